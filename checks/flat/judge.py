#!/usr/bin/env python3
"""Verdicts of the flat timing runs of the row, from the heads of their reports."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from verdict import Verdict  # noqa: E402


def read_head(path):
    """The "name value" lines up to the first blank line."""
    fields = {}
    for line in path.read_text(encoding="utf-8").splitlines():
        if not line.strip():
            break
        name, _, value = line.partition(" ")
        fields[name] = value.strip()
    return fields


def number(fields, name):
    return float(fields[name])


def worst_group(fields, check):
    """Name and slack of the group with the least slack of one check."""
    groups = []
    for name, value in fields.items():
        if name.startswith(check + "_") and name.endswith("_ps") and name not in (
                f"{check}_wns_ps", f"{check}_tns_ps") and value != "none":
            groups.append((float(value), name[len(check) + 1:-3]))
    return min(groups) if groups else (None, "no group")


def judge_run(verdict, directory, run, skew_limit):
    mode, corner = run.split("_")
    keys = [f"flat-{run.replace('_', '-')}-{check}" for check in ("setup", "hold", "coverage")]
    report = directory / f"{run}.rpt"
    if not report.exists():
        for key in keys:
            verdict.item(key, False, f"no report, the run failed (see {directory / run}.log)")
        return None
    try:
        fields = read_head(report)
        figures = {}
        for check in ("setup", "hold"):
            wns = number(fields, f"{check}_wns_ps")
            tns = number(fields, f"{check}_tns_ps")
            slack, group = worst_group(fields, check)
            figures[check] = (wns, tns, group)
        unannotated = int(fields["unannotated_drivers_with_loads"])
        unconstrained = int(fields["unconstrained_endpoints"])
        skew = number(fields, "skew_adjacent_max_ps")
        limit = skew_limit if skew_limit is not None else number(fields, "skew_limit_ps")
        insertion = {name: float(value) for name, value in fields.items()
                     if name.startswith("insertion_") and name.endswith("_core_clk_mean_ps")}
    except (KeyError, ValueError) as error:
        for key in keys:
            verdict.item(key, False, f"{report} unreadable: {error}")
        return None

    for key, check in zip(keys, ("setup", "hold")):
        wns, tns, group = figures[check]
        verdict.item(key, wns >= 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, worst in {group}")
    verdict.item(keys[2], unannotated == 0 and unconstrained == 0,
                 f"{unannotated} loaded nets without parasitics, {unconstrained} unconstrained endpoints")
    return corner, skew, limit, insertion


def read_pins(path):
    """Pin shapes by block master, from a table of block_netlist.tcl."""
    shapes = {}
    for line in path.read_text(encoding="utf-8").splitlines():
        master, pin, *shape = line.split()
        shapes.setdefault(master, set()).add((pin, *shape))
    return shapes


def judge_views(verdict, directory):
    """The row's block views against the blocks as they stand."""
    key = "flat-views"
    try:
        views = read_pins(directory / "switch_row.pins")
        differ = []
        for master in ("switch_tile", "switch_center"):
            current = read_pins(directory / f"{master}.pins").get(master, set())
            used = views.get(master, set())
            if not current or not used:
                raise ValueError(f"no pins of {master}")
            pins = sorted({shape[0] for shape in current ^ used})
            if pins:
                differ.append(f"{master} {len(pins)} ({', '.join(pins[:6])})")
    except (OSError, ValueError) as error:
        verdict.item(key, False, f"not compared: {error}")
        return
    verdict.item(key, not differ, "pins of the views that the row was routed on and of the blocks "
                 + ("agree" if not differ else "differ: " + "; ".join(differ)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("runs", nargs="+", help="MODE_CORNER, for example func_ss")
    parser.add_argument("--skew-limit", type=float, help="ps, the report's own limit by default")
    parser.add_argument("--views", type=pathlib.Path, help="folder of the pin tables, to compare them")
    parser.add_argument("--pending", type=pathlib.Path, help="pending list, signoff/pending by default")
    args = parser.parse_args()

    verdict = Verdict(args.pending) if args.pending else Verdict()
    if args.views:
        judge_views(verdict, args.views)
    skews = {}
    for run in args.runs:
        result = judge_run(verdict, args.directory, run, args.skew_limit)
        corner = run.split("_")[1]
        skews.setdefault(corner, [])
        if result:
            skews[corner].append(result)

    # adjacent blocks' mean register arrivals, the same in both modes
    for corner, results in skews.items():
        key = f"flat-skew-{corner}"
        if not results:
            verdict.item(key, False, f"no {corner.upper()} report to read")
            continue
        _, skew, limit, insertion = max(results, key=lambda result: result[1])
        spread = f"means {min(insertion.values()):.1f} to {max(insertion.values()):.1f} ps" if insertion else "no means"
        verdict.item(key, skew <= limit,
                     f"{skew:.1f} ps between adjacent blocks, at most {limit:.1f} ps, {spread}")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

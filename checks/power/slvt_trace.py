#!/usr/bin/env python3
"""SLVT cells of a block at each stage of its flow, where they came from and their setup slack."""

import argparse
import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "flow"))
from area_report import UNITS  # noqa: E402
from slvt_share import FLAVORS, KIT_CELL, PHYSICAL  # noqa: E402

STAGES = ("synthesis", "floorplan", "grid", "place", "clock", "detail", "eco")
DESIGNS = {"tile": "switch_tile", "center": "switch_center"}
SHORT = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BINS = ("< 0", "0-10", "10-20", "20-50", "> 50", "clock", "none")
NETLIST_CELL = re.compile(r"\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\(")


def flavor(master):
    if PHYSICAL.match(master):
        return None
    match = KIT_CELL.search(master)
    if not match:
        raise ValueError(f"cell {master} has no Vt flavor")
    return FLAVORS[match.group(1)]


def slack_bin(slack):
    if slack is None:
        return "none"
    if slack == "clock":
        return slack
    if slack < 0:
        return "< 0"
    if slack < 10:
        return "0-10"
    if slack <= 20:
        return "10-20"
    if slack <= 50:
        return "20-50"
    return "> 50"


def run_stage(args, stage, listing):
    """One run of the Tcl trace on one stage, with its log beside the listing."""
    env = dict(os.environ, LEVEL=args.level, DESIGN=DESIGNS[args.level], FLOW_DIR="flow",
               FLOW_HOME=args.flow_home, THREADS=str(args.threads), RESULTS=str(args.build / "layout" / args.level),
               NETLIST=str(args.build / "synth" / args.level / "netlist.v"), SDC=f"constraints/{args.level}_func.sdc",
               TRACE_STAGE=stage, TRACE_LISTING=str(listing), TRACE_TIMING="1" if stage == STAGES[-1] else "0")
    listing.unlink(missing_ok=True)
    log = listing.with_suffix(".log")
    command = shlex.split(args.pnr) + ["-exit", "checks/power/slvt_trace.tcl"]
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as out:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT,
                                timeout=args.timeout, check=False)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = log.read_text(encoding="utf-8", errors="replace").splitlines()[-5:]
        raise RuntimeError(f"{stage}: exit {result.returncode} after {seconds:.0f} s\n    " + "\n    ".join(tail))
    return seconds


def read_listing(path, stage):
    """Counted cells of a listing: name -> (master, kind, flavor, slack)."""
    cells = {}
    declared = None
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = re.match(r"# instances (\d+)$", line)
            if match:
                declared = int(match.group(1))
                continue
            if line.startswith("# level "):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] in cells:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            name, master, kind, slack = fields
            if slack in ("-", "none"):
                value = None
            elif slack == "clock":
                value = slack
            elif re.fullmatch(r"-?[0-9]+\.[0-9]+", slack):
                value = float(slack)
            else:
                raise ValueError(f"{path}:{number}: cannot read the slack of '{line}'")
            cells[name] = (master, kind, flavor(master), value)
    if declared is None or declared != len(cells):
        raise ValueError(f"{path}: read {len(cells)} cells of {stage}, the listing declares {declared}")
    # fill, decap and tap cells are not counted
    return {name: cell for name, cell in cells.items() if cell[2] is not None}


def stage_report_share(args, stage):
    """SLVT share that the stage printed in its own report, where it has one."""
    if stage == "synthesis":
        path = args.build / "synth" / args.level / "summary.txt"
    else:
        path = args.build / "layout" / args.level / stage / f"{stage}.rpt"
    if not path.exists():
        return None
    match = re.search(r"^slvt_pct\s+([0-9.]+)", path.read_text(encoding="utf-8"), re.M)
    return float(match.group(1)) if match else None


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def stage_table(stages, listings, args):
    rows = []
    for stage in stages:
        cells = listings[stage]
        flavors = collections.Counter(cell[2] for cell in cells.values())
        total = len(cells)
        own = stage_report_share(args, stage)
        ours = 100 * flavors["SLVT"] / total if total else 0.0
        if own is not None and abs(own - ours) > 0.051:
            raise ValueError(f"{stage}: {ours:.2f}% SLVT counted here, {own}% in the stage's own report")
        rows.append([stage, total, flavors["RVT"], flavors["LVT"], flavors["SLVT"], f"{ours:.1f}",
                     "-" if own is None else f"{own:.1f}"])
    return table(rows, ["stage", "cells", "RVT", "LVT", "SLVT", "SLVT %", "stage report %"])


def kind_table(stages, listings):
    kinds = sorted({cell[1] for stage in stages for cell in listings[stage].values()})
    rows = []
    for kind in kinds:
        row = [kind]
        for stage in stages:
            cells = [cell for cell in listings[stage].values() if cell[1] == kind]
            slvt = sum(1 for cell in cells if cell[2] == "SLVT")
            row.append(f"{slvt}/{len(cells)}" if cells else "-")
        rows.append(row)
    return table(rows, ["kind (SLVT/cells)"] + list(stages))


def change_tables(stages, listings):
    """Cells added, removed and moved to another threshold between stages."""
    summary = []
    directions = collections.Counter()
    by_kind = collections.defaultdict(collections.Counter)
    for before, after in zip(stages, stages[1:]):
        old = listings[before]
        new = listings[after]
        added = [cell for name, cell in new.items() if name not in old]
        removed = [cell for name, cell in old.items() if name not in new]
        to_slvt = from_slvt = 0
        step = f"{before} > {after}"
        for name, cell in new.items():
            if name in old and old[name][2] != cell[2]:
                direction = f"{SHORT[old[name][2]]}>{SHORT[cell[2]]}"
                directions[(step, direction)] += 1
                if cell[2] == "SLVT":
                    to_slvt += 1
                    by_kind[cell[1]][f"{step} swap"] += 1
                if old[name][2] == "SLVT":
                    from_slvt += 1
        for cell in added:
            if cell[2] == "SLVT":
                by_kind[cell[1]][f"{step} new"] += 1
        added_slvt = sum(1 for cell in added if cell[2] == "SLVT")
        removed_slvt = sum(1 for cell in removed if cell[2] == "SLVT")
        net = added_slvt - removed_slvt + to_slvt - from_slvt
        was = sum(1 for cell in old.values() if cell[2] == "SLVT")
        now = sum(1 for cell in new.values() if cell[2] == "SLVT")
        if was + net != now:
            raise ValueError(f"{step}: {was} SLVT cells and {net:+d} do not make {now}")
        summary.append([step, len(added), added_slvt, len(removed), removed_slvt, to_slvt, from_slvt, f"{net:+d}"])

    lines = table(summary, ["step", "added", "added SLVT", "removed", "removed SLVT", "to SLVT", "from SLVT",
                            "SLVT net"])
    lines.append("")
    moves = sorted({direction for _, direction in directions})
    rows = []
    for before, after in zip(stages, stages[1:]):
        step = f"{before} > {after}"
        rows.append([step] + [directions[(step, direction)] for direction in moves])
    lines += table(rows, ["threshold changes"] + moves)
    lines.append("")
    columns = [f"{before} > {after} {how}" for before, after in zip(stages, stages[1:]) for how in ("new", "swap")]
    columns = [column for column in columns if any(counts[column] for counts in by_kind.values())]
    rows = [[kind] + [by_kind[kind][column] for column in columns] for kind in sorted(by_kind)]
    lines += table(rows, ["SLVT gained, by kind"] + columns)
    return lines


def origins(stages, listings):
    """Stage at which each SLVT cell of the last stage took its threshold."""
    last = listings[stages[-1]]
    found = {}
    for name, cell in last.items():
        if cell[2] != "SLVT":
            continue
        origin = stages[0]
        for index in range(len(stages) - 1, 0, -1):
            before = listings[stages[index - 1]].get(name)
            if before is None:
                origin = f"{stages[index]} new"
                break
            if before[2] != "SLVT":
                origin = f"{stages[index]} swap"
                break
        found[name] = origin
    return found


def slack_tables(stages, listings):
    last = listings[stages[-1]]
    origin = origins(stages, listings)
    lines = []
    for title, key in (("SLVT by kind", lambda name, cell: cell[1]),
                       ("SLVT by where it came from", lambda name, cell: origin[name])):
        bins = collections.defaultdict(collections.Counter)
        for name, cell in last.items():
            if cell[2] == "SLVT":
                bins[key(name, cell)][slack_bin(cell[3])] += 1
        rows = []
        for group in sorted(bins):
            counts = bins[group]
            over = counts["20-50"] + counts["> 50"]
            rows.append([group] + [counts[name] for name in BINS] + [sum(counts.values()), over])
        totals = collections.Counter()
        for counts in bins.values():
            totals.update(counts)
        rows.append(["all SLVT"] + [totals[name] for name in BINS]
                    + [sum(totals.values()), totals["20-50"] + totals["> 50"]])
        for other in ("LVT", "RVT"):
            counts = collections.Counter(slack_bin(cell[3]) for cell in last.values() if cell[2] == other)
            rows.append([f"all {other}"] + [counts[name] for name in BINS]
                        + [sum(counts.values()), counts["20-50"] + counts["> 50"]])
        lines += table(rows, [f"{title}, slack ps"] + list(BINS) + ["cells", "> 20"])
        lines.append("")
    return lines


def unit_table(netlists):
    """SLVT share of each unit in netlists whose cell names carry their unit's path."""
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    counts = {}
    for label, path in netlists:
        units = collections.defaultdict(collections.Counter)
        with open(path, encoding="utf-8") as text:
            for line in text:
                match = NETLIST_CELL.match(line)
                if not match:
                    continue
                master, instance = match.groups()
                kind = flavor(master)
                if kind is None:
                    continue
                unit = next(name for name, pattern in patterns if pattern.match(instance))
                units[unit][kind] += 1
        if not units:
            raise ValueError(f"{path}: no cells read")
        counts[label] = units
    header = ["unit"]
    for label, _ in netlists:
        header += [f"{label} cells", f"{label} SLVT", f"{label} %"]
    rows = []
    for name, _ in UNITS + [("total", None)]:
        row = [name]
        for label, _ in netlists:
            units = counts[label]
            if name == "total":
                unit = collections.Counter()
                for value in units.values():
                    unit.update(value)
            else:
                unit = units.get(name, collections.Counter())
            total = sum(unit.values())
            row += [total, unit["SLVT"], percent(unit["SLVT"], total)]
        if any(row[index] for index in range(1, len(row), 3)):
            rows.append(row)
    return table(rows, header)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder with synth/ and layout/")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--pnr", required=True, help="command that runs the layout tool's Tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one stage")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--units", action="append", default=[], metavar="LABEL=NETLIST",
                        help="netlist of a synthesis with the modules kept, for the shares by unit")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    listings = {}
    failures = []
    for stage in STAGES:
        listing = (args.out / f"{stage}.cells").resolve()
        try:
            seconds = run_stage(args, stage, listing)
            listings[stage] = read_listing(listing, stage)
            print(f"{stage}: {len(listings[stage])} counted cells in {seconds:.0f} s")
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            failures.append(f"{stage}: {error}")
            print(f"FAIL  {stage}: {error}")
    if failures:
        print(f"FAIL  slvt trace of the {args.level}: {len(failures)} of {len(STAGES)} stages not measured")
        return 1

    try:
        netlists = []
        for entry in args.units:
            label, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"--units {entry}: expected LABEL=NETLIST")
            netlists.append((label, path))
        lines = [f"level {args.level}", f"build {args.build}", ""]
        lines += stage_table(STAGES, listings, args) + [""]
        lines += kind_table(STAGES, listings) + [""]
        lines += change_tables(STAGES, listings) + [""]
        lines.append(f"{STAGES[-1]}: worst setup slack of each cell over both corners, clock pins left out")
        lines += slack_tables(STAGES, listings)
        if netlists:
            lines += unit_table(netlists) + [""]
    except (OSError, ValueError) as error:
        print(f"FAIL  slvt trace of the {args.level}: {error}")
        return 1

    report = args.out / "trace.rpt"
    report.write_text("\n".join(lines) + "\n", encoding="utf-8")
    print("\n".join(lines))
    print(f"report written to {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

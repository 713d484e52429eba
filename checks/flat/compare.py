#!/usr/bin/env python3
"""Paths inside the blocks, timed alone under each block's own constraints and
flat in the row, paired by endpoint."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from verdict import Verdict  # noqa: E402

PIN_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){2,4})([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)(?:\s+(-?\d+\.\d+))?\s+([a-z].*?)\s*$")


class Unreadable(Exception):
    pass


def read_ends(path):
    """Slack and startpoint by endpoint, from one run's table."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    ends = {}
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        parts = line.split()
        if len(parts) != 3:
            raise Unreadable(f"{path}:{number} is not 'endpoint slack startpoint'")
        try:
            ends[parts[0]] = (float(parts[1]), parts[2])
        except ValueError:
            raise Unreadable(f"{path}:{number} has no slack") from None
    if not ends:
        raise Unreadable(f"{path} holds no endpoint")
    return ends


def local(name, prefix):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def parse_path(text, prefix):
    """Clock arrivals, common-path credit and arcs of one expanded path."""
    start = text.split()[0]
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    launch_cell = local(start, prefix)
    capture_cell = local(end, prefix)
    path = {"start": launch_cell, "end": capture_cell, "launch": [], "capture": [], "values": {}}
    section = "launch"
    for line in text.splitlines():
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            slew = numbers[-3] if len(numbers) >= 3 else None
            point = {"pin": local(match.group(3), prefix), "cell": match.group(4), "slew": slew,
                     "delay": numbers[-2], "time": numbers[-1], "output": len(numbers) == 4,
                     "inside": match.group(3).startswith(prefix)}
            path[section].append(point)
            continue
        match = VALUE_LINE.match(line)
        if match:
            label = match.group(3)
            path["values"].setdefault(label, float(match.group(1)))
            if label == "data arrival time":
                section = "capture"
    # Paths bounded by a delay without clock latency, the crossings between
    # the clocks, carry no clock path on either side.
    for section, cell in (("launch", launch_cell), ("capture", capture_cell)):
        points = path[section]
        index = next((i for i, point in enumerate(points) if point["pin"].startswith(cell + "/")), None)
        path[section + "_index"] = index
        path[section + "_clock"] = None if index is None else points[index]["time"]
    for label in ("slack", "data arrival time"):
        if not any(key.startswith(label) for key in path["values"]):
            raise Unreadable(f"no {label} in the path to {end}")
    if path["launch_index"] is None:
        raise Unreadable(f"no pin of {launch_cell} in the path to {end}")
    path["slack"] = next(value for key, value in path["values"].items() if key.startswith("slack"))
    path["crpr"] = path["values"].get("clock reconvergence pessimism", 0.0)
    path["check"] = next((value for key, value in path["values"].items() if key.startswith("library")), 0.0)
    path["arrival"] = path["values"]["data arrival time"]

    # the first buffer inside the block shows the clock's edge as the block sees it
    clock_points = path["launch"][:path["launch_index"]]
    first = next((point for point in clock_points
                  if point["inside"] and point["cell"] not in (None, "in") and not point["output"]), None)
    path["clock_slew"] = first["slew"] if first else None

    # cell arcs and wires of the data path
    arcs = []
    data = path["launch"][path["launch_index"]:]
    for previous, point in zip(data, data[1:]):
        kind = "cell" if point["output"] else "wire"
        arcs.append({"name": f"{previous['pin']} -> {point['pin']}", "cell": point["cell"] or "",
                     "delay": point["delay"], "slew": previous["slew"], "kind": kind})
    path["arcs"] = arcs
    return path


def read_paths(path, prefix):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    text = path.read_text(encoding="utf-8")
    paths = {}
    for chunk in text.split("Startpoint: ")[1:]:
        parsed = parse_path(chunk, prefix)
        paths[parsed["launch"][-1]["pin"]] = parsed
    return paths


def clock_share(path):
    if path["capture_clock"] is None:
        return None
    return path["capture_clock"] - path["launch_clock"] + path["crpr"]


def data_share(path):
    return path["arrival"] - path["launch_clock"]


def largest_arc(alone, flat):
    """The data arc whose delay differs most, or why none is compared."""
    if alone["start"] != flat["start"]:
        return None, "worst paths start at other registers"
    flat_arcs = {arc["name"]: arc for arc in flat["arcs"]}
    pairs = [(flat_arcs[arc["name"]]["delay"] - arc["delay"], arc, flat_arcs[arc["name"]])
             for arc in alone["arcs"] if arc["name"] in flat_arcs]
    if not pairs:
        return None, "no arc in common"
    largest = max(pairs, key=lambda pair: abs(pair[0]))
    if abs(largest[0]) < 0.01:
        return None, "no arc differs"
    return largest, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--alone", type=pathlib.Path, required=True, help="folder of the block runs")
    parser.add_argument("--flat", type=pathlib.Path, required=True, help="folder of the flat run")
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="MODE_CORNER_CHECK, for example func_ss_setup")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of each run listed")
    parser.add_argument("--margin", type=float, required=True, help="ps a path may lose in the row")
    parser.add_argument("--select", action="store_true", help="write the endpoints to expand and stop")
    parser.add_argument("--expand", type=int, default=10, help="largest differences expanded arc by arc")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, help="pending list, signoff/pending by default")
    args = parser.parse_args()

    verdict = Verdict(args.pending) if args.pending else Verdict()
    lines = []
    for block in args.blocks:
        key = f"flat-compare-{args.run.replace('_', '-')}-{block}"
        try:
            alone = read_ends(args.alone / f"{block}.ends")
            flat = read_ends(args.flat / f"{block}.ends")
        except Unreadable as error:
            verdict.item(key, False, f"not compared: {error}")
            continue
        missing = sorted(set(alone) ^ set(flat))
        common = set(alone) & set(flat)
        worst_alone = sorted(common, key=lambda end: (alone[end][0], end))[:args.count]
        worst_flat = sorted(common, key=lambda end: (flat[end][0], end))[:args.count]
        listed = sorted(set(worst_alone) | set(worst_flat))
        largest = sorted(common, key=lambda end: (flat[end][0] - alone[end][0], end))[:args.expand]

        if args.select:
            selected = sorted(set(listed) | set(largest))
            (args.alone / f"{block}.selected").write_text("\n".join(selected) + "\n", encoding="utf-8")
            (args.flat / f"{block}.selected").write_text("\n".join(selected) + "\n", encoding="utf-8")
            continue

        prefix = f"{block}/"
        try:
            alone_paths = read_paths(args.alone / f"{block}.paths", "")
            flat_paths = read_paths(args.flat / f"{block}.paths", prefix)
        except Unreadable as error:
            verdict.item(key, False, f"not compared: {error}")
            continue

        difference = {end: flat[end][0] - alone[end][0] for end in common}
        below = [end for end in common if difference[end] < -args.margin]
        negative = [end for end in common if flat[end][0] < 0]
        lines.append(f"{block}: {len(common)} endpoints in both runs, {len(missing)} in one run only")
        lines.append(f"worst slack alone {min(s for s, _ in alone.values()):.2f} ps, "
                     f"flat {min(s for s, _ in flat.values()):.2f} ps; "
                     f"difference over all endpoints {min(difference.values()):.2f} to "
                     f"{max(difference.values()):.2f} ps")
        lines.append("")
        lines.append("largest differences, slack in ps; clock and data give the shares of the difference")
        lines.append(f"{'alone':>8} {'flat':>8} {'diff':>7} {'clock':>7} {'data':>7}  endpoint; arc that differs most")
        for end in largest:
            row = f"{alone[end][0]:8.2f} {flat[end][0]:8.2f} {difference[end]:7.2f}"
            if end in alone_paths and end in flat_paths:
                pair_alone, pair_flat = alone_paths[end], flat_paths[end]
                # shares of the slack's difference; a later capture or a
                # shorter data path helps setup and hurts hold
                sign = -1 if args.run.endswith("hold") else 1
                data = -sign * (data_share(pair_flat) - data_share(pair_alone))
                if clock_share(pair_flat) is None or clock_share(pair_alone) is None:
                    clock = f"{'-':>7}"
                else:
                    clock = f"{sign * (clock_share(pair_flat) - clock_share(pair_alone)):7.2f}"
                arc, reason = largest_arc(pair_alone, pair_flat)
                row += f" {clock} {data:7.2f}  {end}; "
                if arc:
                    _, first, second = arc
                    row += (f"{first['name']} ({first['cell']}) {first['delay']:.2f} -> {second['delay']:.2f} ps, "
                            f"input slew {first['slew']:.2f} -> {second['slew']:.2f} ps")
                else:
                    row += reason
            else:
                row += f" {'':>7} {'':>7}  {end}; not expanded"
            lines.append(row)
        lines.append("")

        # arc by arc for the largest differences
        for end in largest[:3]:
            if end not in alone_paths or end not in flat_paths:
                continue
            pair_alone, pair_flat = alone_paths[end], flat_paths[end]
            lines.append(f"arc by arc, alone then flat, in ps: {block}/{end}")
            lines.append(f"  startpoint alone {pair_alone['start']}, flat {pair_flat['start']}")
            for label, name in (("launch clock at the register", "launch_clock"),
                                ("capture clock at the register", "capture_clock"),
                                ("common-path credit", "crpr"), ("setup or hold time", "check"),
                                ("clock slew at the first buffer", "clock_slew")):
                values = [f"{'-':>9}" if pair[name] is None else f"{pair[name]:9.2f}" for pair in (pair_alone, pair_flat)]
                lines.append(f"  {label:32} {values[0]} {values[1]}")
            if pair_alone["start"] != pair_flat["start"]:
                lines.append("  the worst paths start at other registers, so their arcs are not paired")
                lines.append("")
                continue
            flat_arcs = {arc["name"]: arc for arc in pair_flat["arcs"]}
            for arc in pair_alone["arcs"]:
                other = flat_arcs.get(arc["name"])
                if other is None:
                    lines.append(f"  {arc['name']} only alone")
                    continue
                lines.append(f"  {arc['kind']:4} {arc['delay']:8.2f} {other['delay']:8.2f} {other['delay'] - arc['delay']:7.2f}"
                             f"  slew {arc['slew'] or 0:7.2f} {other['slew'] or 0:7.2f}  {arc['name']} {arc['cell']}")
            lines.append("")

        lines.append(f"the worst {args.count} endpoints of either run ({len(listed)}), slack in ps")
        lines.append(f"{'alone':>8} {'flat':>8} {'diff':>7}  endpoint")
        for end in sorted(listed, key=lambda end: (min(alone[end][0], flat[end][0]), end)):
            lines.append(f"{alone[end][0]:8.2f} {flat[end][0]:8.2f} {difference[end]:7.2f}  {end}")
        lines.append("")

        detail = (f"{len(below)} of {len(common)} endpoints read more than {args.margin:.1f} ps worse flat than alone, "
                  f"largest loss {max(0.0, -min(difference.values())):.2f} ps")
        if below:
            worst = min(below, key=lambda end: difference[end])
            detail += f", worst {worst} ({alone[worst][0]:.2f} alone, {flat[worst][0]:.2f} flat)"
        if negative:
            detail += f", {len(negative)} with negative slack flat"
        verdict.item(key, not below and not negative and not missing, detail +
                     (f", {len(missing)} endpoints in one run only" if missing else ""))

    if args.select:
        return 0
    if args.report:
        args.report.write_text("\n".join(lines) + "\n", encoding="utf-8")
    print("\n".join(lines))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

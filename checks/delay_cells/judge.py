#!/usr/bin/env python3
"""Verdicts on the kit's delay cells in the routed blocks: slew and load against
Liberty's and the SDC's limits, slack through them, and what the router and the
sign-off reports say of them."""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from verdict import Verdict  # noqa: E402

COLUMNS = ["name", "master", "x_um", "y_um", "input_slew_ps", "output_slew_ps", "load_slew_ps", "load_pin",
           "load_ff", "fanout", "wire_um", "driver", "port", "port_slew_ps", "hold_slack_ps", "setup_slack_ps",
           "annotated"]
NUMBERS = ["x_um", "y_um", "input_slew_ps", "output_slew_ps", "load_slew_ps", "load_ff", "wire_um", "port_slew_ps",
           "hold_slack_ps", "setup_slack_ps"]
CORNERS = {"ss": "SS", "ff": "FF"}
# M2 tracks of a row, as the flow lays them
M2_TRACKS_UM = [0.045, 0.081, 0.117, 0.153, 0.189, 0.225]
PERCENTILES = (50, 90, 99)


class Unreadable(Exception):
    pass


def read_listing(path):
    """Header fields, with lists for lef and liberty, and one dict a delay cell."""
    header = collections.defaultdict(list)
    cells = []
    declared = None
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text(encoding="utf-8").splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("# delay cells "):
            declared = int(line.split()[-1])
        elif line.startswith("# "):
            words = line[2:].split()
            if words[0] in ("lef", "liberty", "database", "parasitics", "sdc"):
                header[words[0]].append(words[1])
            elif words[0] == "level":
                header.update(dict(zip(words[::2], words[1::2])))
            elif words[0] == "design":
                header["design_setup_ps"] = float(words[2])
                header["design_hold_ps"] = float(words[5])
            elif words[0] == "violators":
                header["slew_violators"] = int(words[2])
                header["capacitance_violators"] = int(words[4])
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        elif line.split("\t") == COLUMNS:
            continue
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            cell = dict(zip(COLUMNS, fields))
            try:
                for name in NUMBERS:
                    cell[name] = None if cell[name] == "none" else float(cell[name])
                cell["fanout"] = int(cell["fanout"])
                cell["annotated"] = cell["annotated"] == "1"
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}") from error
            cells.append(cell)
    if declared is None:
        raise Unreadable(f"{path}: read {len(cells)} delay cells, and the listing ends without its count")
    if declared != len(cells):
        raise Unreadable(f"{path}: read {len(cells)} delay cells, the listing declares {declared}")
    for key in ("corner", "mode", "slew_violators", "liberty", "lef", "sdc"):
        if key not in header:
            raise Unreadable(f"{path}: the header gives no {key}")
    return header, cells


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as text:
        return text.read()


def table_values(block, kind):
    match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*'
                      r'values\s*\((.*?)\);', block, re.S)
    if not match:
        raise Unreadable(f"no {kind} table")
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    slews = [float(value) for value in match.group(1).split(",")]
    return slews, loads, rows


def liberty_limits(paths, masters):
    """Each master's area, input capacitance and limits, with its slew table,
    and the tightest max_transition of the libraries."""
    found = {}
    tightest = None
    for path in paths:
        text = liberty_text(path)
        for value in re.findall(r"\bmax_transition\s*:\s*([0-9.]+)", text):
            tightest = float(value) if tightest is None else min(tightest, float(value))
        for master in masters:
            match = re.search(r"\n\s*cell\s*\(\s*" + re.escape(master) + r"\s*\)\s*\{(.*?)\n  \}\n", text, re.S)
            if not match:
                continue
            block = match.group(1)
            try:
                pin_a = re.search(r"pin\s*\(\s*A\s*\)\s*\{(.*?)\n    \}", block, re.S).group(1)
                pin_y = re.search(r"pin\s*\(\s*Y\s*\)\s*\{(.*?)\n    \}\n", block, re.S).group(1)
                slews, loads, rise = table_values(pin_y, "rise_transition")
                _, _, fall = table_values(pin_y, "fall_transition")
                found[master] = {
                    "area": float(re.search(r"area\s*:\s*([0-9.]+)", block).group(1)),
                    "input_ff": float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", pin_a).group(1)),
                    "input_max_transition": float(re.search(r"max_transition\s*:\s*([0-9.]+)", pin_a).group(1)),
                    "max_capacitance": float(re.search(r"max_capacitance\s*:\s*([0-9.]+)", pin_y).group(1)),
                    "slews": slews, "loads": loads,
                    "transition": [[max(a, b) for a, b in zip(r, f)] for r, f in zip(rise, fall)],
                }
            except (AttributeError, Unreadable) as error:
                raise Unreadable(f"{path}: cell {master} cannot be read ({error})") from error
    missing = [master for master in masters if master not in found]
    if missing:
        raise Unreadable(f"no Liberty file of the corner holds {', '.join(missing)}")
    if tightest is None:
        raise Unreadable("the Liberty files give no max_transition")
    return found, tightest


def load_for_slew(cell, input_slew, limit):
    """Load at which the output slew reaches limit, for an input slew on the table's index."""
    row = cell["transition"][cell["slews"].index(input_slew)]
    loads = cell["loads"]
    for index in range(1, len(loads)):
        if row[index] >= limit:
            return loads[index - 1] + (limit - row[index - 1]) * (loads[index] - loads[index - 1]) / (
                row[index] - row[index - 1])
    return None


def sdc_limits(path):
    """Slew and load limits of the SDC on all outputs; any other form of a limit is refused."""
    limits = {}
    for number, line in enumerate(pathlib.Path(path).read_text(encoding="utf-8").splitlines(), 1):
        if not re.match(r"\s*set_max_(transition|capacitance|fanout)\b", line):
            continue
        match = re.fullmatch(r"\s*set_max_(transition|capacitance)\s+([0-9.]+)\s+\[all_outputs\]\s*", line)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read the limit '{line.strip()}'")
        limits[match.group(1)] = float(match.group(2))
    return limits


def lef_macros(paths, masters):
    """Width and the M2 tracks on which a V1 cut lands inside each signal pin."""
    via = None
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text(encoding="utf-8")
        match = re.search(r"^VIA VIA12\b.*?LAYER M1 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", text, re.S | re.M)
        if match:
            via = [float(value) for value in match.groups()]
        for master in masters:
            match = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}\n", text, re.S | re.M)
            if not match:
                continue
            body = match.group(1)
            width = float(re.search(r"SIZE (\S+) BY", body).group(1))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                pins[pin.group(1)] = [tuple(float(value) for value in rect)
                                      for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", pin.group(2))]
            macros[master] = (width, pins)
    if via is None:
        raise Unreadable("no VIA12 in the LEF files")
    missing = [master for master in masters if master not in macros]
    if missing:
        raise Unreadable(f"no LEF file holds {', '.join(missing)}")
    access = {}
    for master, (width, pins) in macros.items():
        counts = {}
        for pin, rects in pins.items():
            tracks = 0
            for track in M2_TRACKS_UM:
                bottom, top = track + via[1], track + via[3]
                # the cut may sit anywhere along a rectangle that holds the M1 enclosure
                if any(rect[1] <= bottom + 1e-9 and rect[3] >= top - 1e-9 and rect[2] - rect[0] >= via[2] - via[0] - 1e-9
                       for rect in rects):
                    tracks += 1
            counts[pin] = tracks
        access[master] = (width, counts)
    return access


def spread(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "-"
    picks = [values[min(len(values) - 1, int(len(values) * share / 100))] for share in PERCENTILES]
    return " / ".join(f"{value:.1f}" for value in picks + [values[-1]])


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                      for index, value in enumerate(row)).rstrip() for row in [header] + rows]


def worst(cells, key, high=True):
    present = [cell for cell in cells if cell[key] is not None]
    if not present:
        return None
    return max(present, key=lambda cell: cell[key]) if high else min(present, key=lambda cell: cell[key])


def judge_run(verdict, lines, level, run, header, cells, limits, tightest, sdc, slew_override):
    key = f"delay-cells-{level}-{run.replace('_', '-')}"
    lines.append(f"{level} {run}: {len(cells)} delay cells; the block's setup {header['design_setup_ps']:.1f} ps, "
                 f"hold {header['design_hold_ps']:.1f} ps")
    lines += table([[name, spread(cell[name] for cell in cells)] for name in
                    ("input_slew_ps", "output_slew_ps", "load_slew_ps", "load_ff", "fanout", "wire_um",
                     "hold_slack_ps", "setup_slack_ps")],
                   ["figure", "p" + " / p".join(map(str, PERCENTILES)) + " / max"])
    lines.append("")
    if not cells:
        verdict.item(f"{key}-limits", True, "no delay cell in the block")
        return

    # slew at the input against the cell's own limit, at the output and the
    # loads against the kit's tightest, at ports against the SDC's
    over = []
    margins = []
    for cell in cells:
        own = slew_override if slew_override is not None else limits[cell["master"]]["input_max_transition"]
        kit = slew_override if slew_override is not None else tightest
        checks = [(cell["input_slew_ps"], own, "input"), (cell["output_slew_ps"], kit, "output"),
                  (cell["load_slew_ps"], kit, "load")]
        if cell["port"] != "none" and "transition" in sdc:
            checks.append((cell["port_slew_ps"], min(kit, sdc["transition"]), f"port {cell['port']}"))
        for slew, limit, where in checks:
            if slew is None:
                over.append(f"{cell['name']} has no {where} slew")
                continue
            margins.append((slew / limit, slew, limit, where, cell["name"], cell["master"]))
            if slew > limit:
                over.append(f"{cell['name']} {where} {slew:.1f} ps over {limit:.0f}")
    share, slew, limit, where, name, master = max(margins)
    detail = f"{len(over)} over; worst {where} of {name} ({master}) {slew:.1f} ps of {limit:.0f} ps ({100 * share:.0f}%)"
    if over:
        detail += "; " + "; ".join(over[:3])
    verdict.item(f"{key}-slew", not over, detail)

    loads = []
    heavy = []
    for cell in cells:
        limit = limits[cell["master"]]["max_capacitance"]
        if "capacitance" in sdc and cell["port"] != "none":
            limit = min(limit, sdc["capacitance"])
        loads.append((cell["load_ff"] / limit, cell["load_ff"], limit, cell["name"], cell["master"]))
        if cell["load_ff"] > limit:
            heavy.append(cell["name"])
    share, load, limit, name, master = max(loads)
    verdict.item(f"{key}-load", not heavy,
                 f"{len(heavy)} over; worst {name} ({master}) {load:.2f} fF of {limit:.2f} fF ({100 * share:.0f}%)")

    unannotated = [cell["name"] for cell in cells if not cell["annotated"]]
    verdict.item(f"{key}-parasitics", not unannotated,
                 f"{len(unannotated)} delay cells drive nets without parasitics" +
                 (f" ({', '.join(unannotated[:3])})" if unannotated else ""))

    for check, column in (("hold", "hold_slack_ps"), ("setup", "setup_slack_ps")):
        timed = [cell for cell in cells if cell[column] is not None]
        low = worst(timed, column, high=False)
        failing = sum(1 for cell in timed if cell[column] < 0)
        if low is None:
            verdict.item(f"{key}-{check}", False, "no delay cell is timed")
            continue
        verdict.item(f"{key}-{check}", failing == 0,
                     f"{failing} of {len(timed)} timed delay cells on failing paths; worst {low[column]:.1f} ps "
                     f"through {low['name']} ({low['master']})")


def judge_violators(verdict, level, run, path, names, header):
    key = f"delay-cells-{level}-{run.replace('_', '-')}-timer"
    if not path.exists():
        verdict.item(key, False, f"{path} is missing")
        return
    text = path.read_text(encoding="utf-8")
    named = sorted({line.split()[0].split("/")[0] for line in text.splitlines()
                    if line.split() and line.split()[0].split("/")[0] in names})
    total = header["slew_violators"] + header["capacitance_violators"]
    detail = f"the timer's report of slew, load and fanout violators names {len(named)} delay cells ({total} in the block)"
    if named:
        detail += ": " + ", ".join(named[:5])
    verdict.item(key, not named, detail)


def judge_router(verdict, lines, level, layout, stages, names, masters):
    """Lines of the router's logs and reports that name a delay cell or a pin's access."""
    key = f"delay-cells-{level}-router"
    pattern = re.compile("|".join([r"(?i:\baccess)"] + [re.escape(master) for master in masters]))
    hits = []
    read = []
    for stage in stages:
        folder = layout / level / stage
        logs = sorted(folder.glob("*.log"))
        report = folder / "drc.rpt"
        if not logs or not report.exists():
            verdict.item(key, False, f"{folder} holds no log or no drc.rpt")
            return
        for path in logs + [report]:
            read.append(str(path))
            for number, line in enumerate(path.read_text(encoding="utf-8", errors="replace").splitlines(), 1):
                words = set(re.findall(r"[\w$\[\].]+", line))
                if pattern.search(line) or words & names:
                    hits.append(f"{path}:{number}: {line.strip()}")
    lines.append(f"{level}: router logs and reports read: {', '.join(read)}")
    lines += [f"  {hit}" for hit in hits] or ["  no line names a delay cell or a pin's access"]
    lines.append("")
    verdict.item(key, not hits, f"{len(hits)} lines of {len(read)} router logs and reports name a delay cell "
                                f"or a pin's access")


def judge_signoff(verdict, lines, level, signoff, names, masters, boxes):
    key = f"delay-cells-{level}-signoff"
    path = signoff / level / "report.json"
    if not path.exists():
        verdict.item(key, False, f"{path} is missing")
        return
    try:
        report = json.loads(path.read_text(encoding="utf-8"))
        checks = report["checks"]
        named = []
        failing = []
        for check in ("drc", "routing", "electrical"):
            if check not in checks:
                raise KeyError(check)
            for item in checks[check]["items"]:
                words = set(re.findall(r"[\w$\[\].]+", item["text"].replace("/", " ")))
                if words & (names | set(masters)):
                    named.append(f"{check}:{item['name']} {item['status']}: {item['text']}")
                    if item["status"] != "pass":
                        failing.append(f"{check}:{item['name']}")
    except (KeyError, TypeError, ValueError) as error:
        verdict.item(key, False, f"{path} cannot be read ({error})")
        return
    lines.append(f"{level}: items of the sign-off report ({path}) that name a delay cell")
    lines += [f"  {entry}" for entry in named] or ["  none"]
    lines.append("")
    verdict.item(key, not failing, f"{len(named)} items of drc, routing and electrical name a delay cell, "
                                   f"{len(failing)} of them not passed")

    markers = signoff / level / "drc" / "violations.txt"
    if not markers.exists():
        verdict.item(f"{key}-markers", False, f"{markers} is missing")
        return
    judge_markers(verdict, lines, level, markers, boxes, names)


def judge_markers(verdict, lines, level, path, boxes, names):
    """Markers of the DRC deck that touch a delay cell, against those that touch
    other cells of the area that the deck checked. The deck runs on windows, so
    the area is taken as the 5 um squares that hold a marker. The figures are
    for the record: every marker there is of a rule that sign-off leaves to
    stock blocks."""
    key = f"delay-cells-{level}-markers"
    if not boxes:
        verdict.item(key, False, "no cell boxes")
        return
    square = 5.0
    markers = []
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            verdict.item(key, False, f"{path}:{number}: cannot read '{line}'")
            return
        markers.append((fields[0], *map(float, fields[1:])))
    grid = collections.defaultdict(list)
    for marker in markers:
        for column in range(int(marker[1] // square), int(marker[3] // square) + 1):
            for row in range(int(marker[2] // square), int(marker[4] // square) + 1):
                grid[column, row].append(marker)
    touched = {"delay": collections.Counter(), "other": collections.Counter()}
    cells = {"delay": [0, 0], "other": [0, 0]}
    for name, master, left, bottom, right, top in boxes:
        group = "delay" if name in names else "other"
        squares = [(column, row) for column in range(int(left // square), int(right // square) + 1)
                   for row in range(int(bottom // square), int(top // square) + 1)]
        if not any(place in grid for place in squares):
            continue
        cells[group][0] += 1
        hit = False
        seen = set()
        for place in squares:
            for marker in grid.get(place, []):
                if id(marker) in seen:
                    continue
                seen.add(id(marker))
                if marker[1] <= right and marker[3] >= left and marker[2] <= top and marker[4] >= bottom:
                    touched[group][marker[0]] += 1
                    hit = True
        cells[group][1] += hit
    rules = sorted(set(touched["delay"]) | set(touched["other"]))
    rows = [[rule, touched["delay"][rule], f"{touched['delay'][rule] / max(1, cells['delay'][0]):.3f}",
             touched["other"][rule], f"{touched['other'][rule] / max(1, cells['other'][0]):.3f}"] for rule in rules]
    lines.append(f"{level}: markers of the DRC deck ({len(markers)}) that touch cells in the checked area: "
                 f"{cells['delay'][0]} delay cells, {cells['other'][0]} other cells")
    lines += table(rows, ["rule", "on delay cells", "per delay cell", "on other cells", "per other cell"])
    lines.append("")
    delay_share = cells["delay"][1] / max(1, cells["delay"][0])
    other_share = cells["other"][1] / max(1, cells["other"][0])
    lines.append(f"{level}: {100 * delay_share:.1f}% of the checked delay cells touch a marker, against "
                 f"{100 * other_share:.1f}% of other cells. Sign-off judges these rules nowhere.")
    lines.append("")


def judge_access(verdict, lines, directory, level):
    """Pins of the delay cells for which the router's pin access found no way in."""
    key = f"delay-cells-{level}-access"
    path = directory / f"{level}_access.tsv"
    if not path.exists():
        verdict.item(key, False, f"{path} is missing, the pin access run failed")
        return
    rows = []
    declared = None
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        if line.startswith("# masters "):
            declared = int(line.split()[-1])
            continue
        if line.startswith("# "):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not all(field.isdigit() for field in fields[1:]):
            verdict.item(key, False, f"{path}:{number}: cannot read '{line}'")
            return
        rows.append((fields[0], *map(int, fields[1:])))
    if declared is None or declared != len(rows):
        verdict.item(key, False, f"{path}: read {len(rows)} masters, the table declares "
                                 f"{'none' if declared is None else declared}")
        return
    delay = [row for row in rows if row[4]]
    other = [row for row in rows if not row[4]]
    lines.append(f"{level}: pin access on the routed layout")
    lines += table([[name, instances, pins, without] for name, instances, pins, without, _ in delay]
                   + [["other cells", sum(row[1] for row in other), sum(row[2] for row in other),
                       sum(row[3] for row in other)]], ["cell", "instances", "pins", "pins without access"])
    lines.append("")
    blocked = sum(row[3] for row in delay)
    verdict.item(key, blocked == 0, f"{blocked} of {sum(row[2] for row in delay)} pins of {sum(row[1] for row in delay)} "
                                    f"delay cells have no access point ({sum(row[3] for row in other)} of "
                                    f"{sum(row[2] for row in other)} pins of other cells)")


def read_boxes(path):
    boxes = []
    if not path.exists():
        return boxes
    for line in path.read_text(encoding="utf-8").splitlines():
        name, master, *box = line.split("\t")
        boxes.append((name, master, *map(float, box)))
    return boxes


def kit_tables(lines, limits_by_corner, tightest_by_corner, access, compare):
    rows = []
    for corner, limits in sorted(limits_by_corner.items(), reverse=True):
        for master, cell in limits.items():
            slew = 20.0 if 20.0 in cell["slews"] else cell["slews"][0]
            reach = load_for_slew(cell, slew, tightest_by_corner[corner])
            at_limit = cell["transition"][cell["slews"].index(slew)][-1]
            rows.append([master + (" (compared)" if master in compare else ""), corner, f"{cell['area']:.4f}",
                         f"{cell['input_ff']:.3f}", f"{cell['input_max_transition']:.0f}",
                         f"{cell['max_capacitance']:.2f}", f"{at_limit:.0f}",
                         "beyond the table" if reach is None else f"{reach:.1f}"])
    lines.append("kit figures from Liberty: output slew at max_capacitance and the load at which it reaches the "
                 "kit's tightest max_transition, for a 20 ps input slew")
    lines += table(rows, ["cell", "corner", "area um2", "input fF", "input max_transition ps", "max_capacitance fF",
                          "slew at max_capacitance ps", "load at the kit's slew limit fF"])
    lines.append("")
    rows = [[master, f"{width:.3f}"] + [f"{pin} {count} of {len(M2_TRACKS_UM)}" for pin, count in sorted(pins.items())]
            for master, (width, pins) in access.items()]
    lines.append("LEF: width and the M2 tracks on which a V1 lands inside each signal pin")
    lines += table([row + [""] * (4 - len(row)) for row in rows], ["cell", "width um", "pin", "pin"])
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path, help="folder of the listings")
    parser.add_argument("--levels", nargs="+", default=["tile", "center"])
    parser.add_argument("--runs", nargs="+", default=["func_ss", "func_ff"])
    parser.add_argument("--layout", type=pathlib.Path, help="layout folder with the router's logs")
    parser.add_argument("--stages", nargs="+", default=["detail", "eco"], help="routed stages whose logs are read")
    parser.add_argument("--signoff", type=pathlib.Path, help="sign-off folder of the same layouts")
    parser.add_argument("--compare", nargs="*", default=[], help="kit cells shown beside the delay cells")
    parser.add_argument("--max-transition", type=float, help="a slew limit in ps in place of Liberty's")
    parser.add_argument("--access", action="store_true", help="judge the pin access tables alone")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path)
    args = parser.parse_args()

    verdict = Verdict(args.pending) if args.pending else Verdict()
    lines = []
    if args.access:
        for level in args.levels:
            judge_access(verdict, lines, args.directory, level)
        print("\n".join(lines))
        if args.report:
            args.report.write_text("\n".join(lines) + "\n", encoding="utf-8")
        return verdict.finish()
    limits_by_corner = {}
    tightest_by_corner = {}
    access = None
    for level in args.levels:
        names = set()
        masters = set()
        counts = collections.Counter()
        listings = {}
        for run in args.runs:
            path = args.directory / f"{level}_{run}.cells"
            try:
                header, cells = read_listing(path)
                corner = CORNERS[run.rsplit("_", 1)[1]]
                if header["corner"] != corner or f"{header['mode']}_{run.rsplit('_', 1)[1]}" != run:
                    raise Unreadable(f"{path} holds {header['mode']} {header['corner']}, not {run}")
                run_masters = sorted({cell["master"] for cell in cells})
                if corner not in limits_by_corner or set(run_masters) - set(limits_by_corner[corner]):
                    wanted = sorted(set(run_masters) | set(limits_by_corner.get(corner, {})) | set(args.compare))
                    limits_by_corner[corner], tightest_by_corner[corner] = liberty_limits(header["liberty"], wanted)
                if access is None or set(run_masters) - set(access):
                    access = lef_macros(header["lef"], sorted(set(run_masters) | set(args.compare)))
                sdc = sdc_limits(header["sdc"][0])
            except (Unreadable, OSError, KeyError, IndexError) as error:
                verdict.item(f"delay-cells-{level}-{run.replace('_', '-')}-listing", False, str(error))
                continue
            listings[run] = (header, cells, sdc)
            names |= {cell["name"] for cell in cells}
            masters |= set(run_masters)
            counts = collections.Counter(cell["master"] for cell in cells)
            chained = sum(1 for cell in cells if cell["driver"] in run_masters)
            ports = sum(1 for cell in cells if cell["port"] != "none")

        lines.append(f"{level}: {len(names)} delay cells, " +
                     (", ".join(f"{counts[master]} {master}" for master in sorted(counts)) or "none"))
        if listings:
            limits = ", ".join(f"max_{name} {value:g}" for name, value in sorted(sdc.items())) or "none"
            lines.append(f"{level}: {chained} of them are driven by another delay cell, {ports} drive a port "
                         f"(the SDC's limits on outputs: {limits})")
        lines.append("")
        for run, (header, cells, sdc) in listings.items():
            limits = limits_by_corner[header["corner"]]
            judge_run(verdict, lines, level, run, header, cells, limits, tightest_by_corner[header["corner"]], sdc,
                      args.max_transition)
            judge_violators(verdict, level, run, (args.directory / f"{level}_{run}.violators"), names, header)
        judge_router(verdict, lines, level, args.layout, args.stages, names, sorted(masters))
        judge_signoff(verdict, lines, level, args.signoff, names, sorted(masters),
                      read_boxes(args.directory / f"{level}.boxes"))

    if limits_by_corner and access:
        kit_tables(lines, limits_by_corner, tightest_by_corner, access, set(args.compare))
    print("\n".join(lines))
    if args.report:
        args.report.write_text("\n".join(lines) + "\n", encoding="utf-8")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

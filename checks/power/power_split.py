#!/usr/bin/env python3
"""Power budget of the tile and the center by kind, unit and threshold, from the per-instance tables."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "flow"))
from area_report import UNITS  # noqa: E402

CLASSES = {
    "clock_buffer": "clock network",
    "clock_gate": "clock network",
    "register": "registers",
    "logic": "combinational",
    "repair_buffer": "combinational",
    "hold_buffer": "combinational",
    "port_buffer": "combinational",
    "repair_remap": "combinational",
    "tie": "combinational",
    "decap": "physical",
    "fill": "physical",
    "tap": "physical",
}
SPLIT = ("clock network", "registers", "combinational", "leakage")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# kinds that keep their unit: the cells that synthesis named or that its gates feed
UNIT_KINDS = ("register", "clock_gate", "logic")
UNOWNED = "logic that reaches no register"


class Unreadable(Exception):
    pass


def read_table(path):
    rows = []
    notes = []
    header = None
    written = None
    try:
        lines = path.read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        if line.startswith("# instances "):
            written = int(line.split()[2])
            continue
        if line.startswith("# "):
            notes.append(line[2:])
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["instance", "master", "kind", "owner", "internal_w", "switching_w", "leakage_w"]:
                raise Unreadable(f"{path}: unexpected header {line}")
            continue
        if len(fields) != len(header):
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        name, master, kind, owner = fields[:4]
        if kind not in CLASSES:
            raise Unreadable(f"{path} line {number}: unknown kind {kind}")
        try:
            power = [float(value) for value in fields[4:]]
        except ValueError:
            raise Unreadable(f"{path} line {number}: unparsed power {fields[4:]}") from None
        # the kit's internal power tables hold a few negative entries, so a
        # cell's internal power may be slightly below zero, never its total
        if power[1] < 0 or power[2] < 0 or sum(power) < 0:
            raise Unreadable(f"{path} line {number}: negative power for {name}")
        if CLASSES[kind] == "physical" and power[0] + power[1] > 0:
            raise Unreadable(f"{path} line {number}: {kind} cell {name} has dynamic power")
        threshold = THRESHOLD.search(master)
        if not threshold:
            raise Unreadable(f"{path} line {number}: {master} has no threshold suffix")
        rows.append((name, master, kind, owner, THRESHOLDS[threshold.group(1)], *power))
    if not rows:
        raise Unreadable(f"{path} holds no instance")
    if written != len(rows):
        raise Unreadable(f"{path} holds {len(rows)} instances, and its last line does not give that count")
    return rows, notes


def unit_of(owner, patterns):
    if not owner:
        return UNOWNED
    return next(name for name, pattern in patterns if pattern.match(owner))


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def share(part, whole):
    return f"{100 * part / whole:6.1f}%" if whole else "     -"


class Budget:
    def __init__(self, rows):
        patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
        self.split = collections.Counter()
        self.leakage = collections.Counter()
        self.cells = collections.Counter()
        self.kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        self.units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, master, kind, owner, threshold, internal, switching, leakage in rows:
            group = CLASSES[kind]
            if group != "physical":
                self.split[group] += internal + switching
                self.cells[threshold] += 1
            self.split["leakage"] += leakage
            self.leakage[threshold] += leakage
            row = unit_of(owner, patterns) if kind in UNIT_KINDS else kind
            for table, key in ((self.kinds, kind), (self.units, row)):
                entry = table[key]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
        self.total = sum(self.split[group] for group in SPLIT)
        self.unit_order = [name for name, _ in UNITS] + [UNOWNED] + sorted(CLASSES)


def power_table(title, entries, order, total, out):
    out.append(f"{title:40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}")
    for key in order:
        if key not in entries:
            continue
        cells, internal, switching, leakage = entries[key]
        whole = internal + switching + leakage
        out.append(f"{key:40s} {cells:7d} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
                   f"{milliwatts(whole)} {share(whole, total)}")
    sums = [sum(entry[index] for entry in entries.values()) for index in range(4)]
    out.append(f"{'total':40s} {sums[0]:7d} {milliwatts(sums[1])} {milliwatts(sums[2])} {milliwatts(sums[3])} "
               f"{milliwatts(sum(sums[1:]))} {share(sum(sums[1:]), total)}")


def signoff_total(path):
    total = 0.0
    with open(path, encoding="utf-8") as lines:
        header = next(lines).rstrip("\n").split("\t")
        if "total_w" not in header:
            raise Unreadable(f"{path} has no total_w column")
        column = header.index("total_w")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                total += float(fields[column])
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: unparsed") from None
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", nargs=3, action="append", required=True, metavar=("LEVEL", "WORKLOAD", "TABLE"),
                        help="per-instance power of one level under one workload")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "TABLE"),
                        help="the sign-off run's per-instance power of a level, compared with the virus workload")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    budgets = {}
    notes = {}
    try:
        for level, workload, path in arguments.table:
            rows, notes[level, workload] = read_table(pathlib.Path(path))
            budgets[level, workload] = Budget(rows)
        signoff = {level: signoff_total(path) for level, path in arguments.signoff}
    except (OSError, Unreadable) as error:
        print(f"power_split.py: {error}", file=sys.stderr)
        return 1

    out = ["Power at TT (0.7 V, 25 C) on the final layouts with their parasitics, in mW.",
           "The clock network is the clock buffers and gates with the switching of the nets that they drive.",
           "The internal power at the registers' clock pins counts with the registers.",
           "Cell counts leave out fill, decap and tap cells. A gate named by a number alone is counted",
           "in the unit of the first register or named cell that its output reaches. A pin that the",
           "activity file does not cover keeps the activity that the timer propagates to it.", ""]
    levels = list(dict.fromkeys(level for level, _ in budgets))
    for level in levels:
        workloads = [workload for budget_level, workload in budgets if budget_level == level]
        out.append(f"{level}: totals by workload")
        out.append(f"{'workload':12s}" + "".join(f" {group:>14s}" for group in SPLIT) + f" {'total':>9s}")
        for workload in workloads:
            budget = budgets[level, workload]
            out.append(f"{workload:12s}" + "".join(f" {milliwatts(budget.split[group]):>14s}" for group in SPLIT)
                       + f" {milliwatts(budget.total)}")
        out.append("")

    for (level, workload), budget in budgets.items():
        out.append(f"{level}, {workload}")
        out.extend(f"  {note}" for note in notes[level, workload])
        out.append("")
        out.append(f"{'split':40s} {'power':>9s} {'share':>7s}")
        for group in SPLIT:
            out.append(f"{group:40s} {milliwatts(budget.split[group])} {share(budget.split[group], budget.total)}")
        out.append(f"{'total':40s} {milliwatts(budget.total)}")
        if workload == "virus" and level in signoff:
            difference = budget.total - signoff[level]
            out.append(f"{'sign-off table, other activity source':40s} {milliwatts(signoff[level])} "
                       f"{'':7s} difference {difference * 1e3:+.3f} mW ({100 * difference / signoff[level]:+.1f}%)")
        out.append("")
        out.append(f"{'threshold':40s} {'cells':>7s} {'share':>7s} {'leakage uW':>11s} {'share':>7s}")
        cells = sum(budget.cells.values())
        for threshold in THRESHOLDS.values():
            out.append(f"{threshold:40s} {budget.cells[threshold]:7d} {share(budget.cells[threshold], cells)} "
                       f"{budget.leakage[threshold] * 1e6:11.1f} "
                       f"{share(budget.leakage[threshold], budget.split['leakage'])}")
        out.append(f"{'total':40s} {cells:7d} {'':7s} {budget.split['leakage'] * 1e6:11.1f}")
        out.append("")
        power_table("unit", budget.units, budget.unit_order, budget.total, out)
        out.append("")
        power_table("kind", budget.kinds, sorted(CLASSES), budget.total, out)
        out.append("")

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(out) + "\n", encoding="utf-8")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

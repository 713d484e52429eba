#!/usr/bin/env python3
"""Share of SLVT cells at each level of the row, from the final DEF files."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from verdict import Verdict  # noqa: E402

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# fill, decap and tap cells have no function and are not counted
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BLOCKS = {"switch_tile": "tile", "switch_center": "center"}


def settings_limit():
    match = re.search(r"^set slvt_limit ([0-9.]+)", SETTINGS.read_text(encoding="utf-8"), re.M)
    if not match:
        raise ValueError(f"no slvt_limit in {SETTINGS}")
    return float(match.group(1))


def components(path):
    """Masters of the placed components of a DEF file, with their counts,
    and the number of spare cells among them."""
    masters = collections.Counter()
    spares = 0
    inside = False
    declared = None
    with open(path, encoding="utf-8") as lines:
        for line in lines:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                masters[match.group(2)] += 1
                if match.group(1).startswith("spare_"):
                    spares += 1
    if declared is None or sum(masters.values()) != declared:
        raise ValueError(f"{path}: read {sum(masters.values())} components, the file declares {declared}")
    return masters, spares


def flavor_counts(listing):
    masters, spares = listing
    counts = collections.Counter()
    counts["spare"] = spares
    blocks = collections.Counter()
    for master, count in masters.items():
        if master in BLOCKS:
            blocks[BLOCKS[master]] += count
            continue
        if PHYSICAL.match(master):
            counts["physical"] += count
            continue
        match = KIT_CELL.search(master)
        if not match:
            raise ValueError(f"cell {master} has no Vt flavor")
        counts[FLAVORS[match.group(1)]] += count
    return counts, blocks


def share(counts):
    total = sum(counts[flavor] for flavor in FLAVORS.values())
    return (counts["SLVT"] / total if total else float("nan")), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="final DEF of the tile")
    parser.add_argument("--center", required=True, help="final DEF of the center")
    parser.add_argument("--row", required=True, help="final DEF of the row")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, help="largest SLVT share, the flow's setting by default")
    parser.add_argument("--pending", type=pathlib.Path, help="pending list, signoff/pending by default")
    args = parser.parse_args()

    verdict = Verdict(args.pending) if args.pending else Verdict()
    keys = ("slvt-tile", "slvt-center", "slvt-row")
    try:
        limit = args.limit if args.limit is not None else settings_limit()
        levels = {}
        for level in ("tile", "center", "row"):
            levels[level] = flavor_counts(components(getattr(args, level)))
    except (OSError, ValueError) as error:
        for key in keys:
            verdict.item(key, False, f"not measured: {error}")
        return verdict.finish()

    if levels["tile"][1] or levels["center"][1]:
        for key in keys:
            verdict.item(key, False, "a block DEF holds a block")
        return verdict.finish()

    whole = collections.Counter(levels["row"][0])
    for block, instances in levels["row"][1].items():
        for flavor, count in levels[block][0].items():
            whole[flavor] += instances * count
    rows = [
        ("tile", levels["tile"][0]),
        ("center", levels["center"][0]),
        ("row_own", levels["row"][0]),
        ("row", whole),
    ]

    with open(args.report, "w", encoding="utf-8") as out:
        out.write(f"slvt_limit_pct {100 * limit:.1f}\n")
        for name, counts in rows:
            out.write(f"slvt_{name}_pct {100 * share(counts)[0]:.2f}\n")
        out.write("\n")
        # spares are placed cells of the kit, counted among the cells and
        # apart, so that the functional count stands beside the total
        out.write(f"{'level':<8} {'cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'fill, decap, tap':>17}"
                  f" {'spares':>7} {'functional':>10}\n")
        for name, counts in rows:
            total = share(counts)[1]
            out.write(f"{name:<8} {total:>9} {counts['RVT']:>9} {counts['LVT']:>9} {counts['SLVT']:>9}"
                      f" {counts['physical']:>17} {counts['spare']:>7} {total - counts['spare']:>10}\n")
        out.write("\nrow: its own cells and those of its blocks, "
                  + ", ".join(f"{count} x {block}" for block, count in sorted(levels["row"][1].items())) + "\n")

    for key, name in (("slvt-tile", "tile"), ("slvt-center", "center")):
        value, total = share(dict(rows)[name])
        verdict.item(key, value <= limit,
                     f"{100 * value:.1f}% of {total} cells, at most {100 * limit:.0f}%")
    own, own_total = share(levels["row"][0])
    value, total = share(whole)
    verdict.item("slvt-row", value <= limit and own <= limit,
                 f"{100 * value:.1f}% of {total} cells in the whole row, {100 * own:.1f}% of the row's own"
                 f" {own_total}, at most {100 * limit:.0f}%")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

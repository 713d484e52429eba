#!/usr/bin/env python3
"""Verdicts on the utilization of the tile and the center, from the reports of checks/utilization.tcl."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from verdict import Verdict  # noqa: E402

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"


def settings_value(name):
    match = re.search(rf"^set {name} ([0-9.]+)", SETTINGS.read_text(encoding="utf-8"), re.M)
    if not match:
        raise ValueError(f"no {name} in {SETTINGS}")
    return float(match.group(1))


def read_report(path):
    fields = {}
    for line in path.read_text(encoding="utf-8").splitlines():
        name, _, value = line.partition(" ")
        fields[name] = value.strip()
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--limit", type=float, help="largest placed utilization, the flow's setting by default")
    parser.add_argument("--pending", type=pathlib.Path, help="pending list, signoff/pending by default")
    parser.add_argument("--final-stage", default="eco", help="the last stage of the blocks' flow")
    args = parser.parse_args()
    stages = ("floorplan", "place", args.final_stage)

    verdict = Verdict(args.pending) if args.pending else Verdict()
    for level in ("tile", "center"):
        key = f"{level}-utilization"
        try:
            limit = args.limit if args.limit is not None else settings_value("placed_utilization_limit")
            start = settings_value("block_utilization")
            reports = {stage: read_report(args.directory / f"{level}_{stage}.rpt") for stage in stages}
            figures = {stage: float(report["utilization_pct"]) for stage, report in reports.items()}
            times = [int(reports[stage]["database_time"]) for stage in stages]
        except (OSError, KeyError, ValueError) as error:
            verdict.item(key, False, f"not measured: {error}")
            continue
        if times != sorted(times):
            verdict.item(key, False, "the stages' databases are not from one run of the flow (a later stage is older)")
            continue
        # the specification bounds no final figure, so only placement is judged
        verdict.item(key, figures["place"] <= 100 * limit,
                     f"{figures['place']:.1f}% placed, at most {100 * limit:.0f}%, from {figures['floorplan']:.1f}%"
                     f" after the scan swap ({100 * start:.0f}% planned), {figures[args.final_stage]:.1f}% routed and"
                     " filled (not judged)")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

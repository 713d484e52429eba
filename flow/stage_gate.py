#!/usr/bin/env python3
"""Fail a layout stage on the figures at the head of its report."""

import argparse
import fnmatch
import math
import pathlib
import re
import sys

COMMON = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "unconstrained_endpoints",
          "placement_errors", "unconnected_vdd", "unconnected_vss"]
ROUTED = {"route": ["overflow"], "detail": ["overflow", "unrouted_nets", "drc_violations"]}

# item of the pending key, the field, and the test that the value must pass
CHECKS = [
    ("setup", "setup_wns_ps", lambda value: value >= 0),
    ("setup", "setup_tns_ps", lambda value: value >= 0),
    ("hold", "hold_wns_ps", lambda value: value >= 0),
    ("unconstrained", "unconstrained_endpoints", lambda value: value == 0),
    ("placement", "placement_errors", lambda value: value == 0),
    ("supply", "unconnected_vdd", lambda value: value == 0),
    ("supply", "unconnected_vss", lambda value: value == 0),
    ("overflow", "overflow", lambda value: value == 0),
    ("unrouted", "unrouted_nets", lambda value: value == 0),
    ("drc", "drc_violations", lambda value: value == 0),
]


def read_fields(path):
    fields = {}
    with open(path, encoding="utf-8") as report:
        for line in report:
            line = line.strip()
            if not line:
                break
            name, _, value = line.partition(" ")
            fields[name] = value.strip()
    return fields


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text(encoding="utf-8").splitlines():
        parts = line.split(None, 1)
        if not parts or parts[0].startswith("#") or ":" in parts[0]:
            continue
        if len(parts) < 2 or not parts[1].strip():
            print(f"note: pending row {parts[0]} has no reason and covers nothing")
            continue
        rows[parts[0]] = parts[1].strip()
    return rows


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


def judge(path, pending, used, only=None):
    """Return the misses of one report as (key, detail) pairs, after printing each verdict."""
    match = re.search(r"([^/]+)/([^/]+)/[^/]+\.rpt$", str(path))
    level, stage = (match.group(1), match.group(2)) if match else ("unknown", "unknown")
    results = []
    try:
        fields = read_fields(path)
    except (OSError, UnicodeDecodeError) as error:
        results.append(("report", False, f"unreadable: {error}"))
        fields = None
    if fields is not None:
        level = fields.get("level", level)
        stage = fields.get("stage", stage)
        required = COMMON + ROUTED.get(stage, [])
        for item, field, test in CHECKS:
            if only is not None and item not in only:
                continue
            if only is not None and field not in fields:
                results.append((item, False, f"{field} missing"))
                continue
            if field not in required and field not in fields:
                continue
            if field not in fields:
                results.append((item, False, f"{field} missing"))
                continue
            value = number(fields[field])
            if value is None:
                results.append((item, False, f"{field} is {fields[field]!r}, not a number"))
            else:
                results.append((item, test(value), f"{field} {fields[field]}"))

    misses = []
    for item, passed, detail in results:
        key = f"{level}-{stage}-{item}"
        if passed:
            print(f"pass     {key}: {detail}")
            continue
        listed = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if listed:
            used.update(listed)
            print(f"pending  {key}: {detail} ({pending[listed[0]]})")
        else:
            print(f"FAIL     {key}: {detail}")
            misses.append((key, detail))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    parser.add_argument("--only", help="comma-separated items to judge, every one required")
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    only = None
    if arguments.only:
        only = set(arguments.only.split(","))
        unknown = only - {item for item, _, _ in CHECKS}
        if unknown:
            print(f"FAIL     unknown item(s): {', '.join(sorted(unknown))}")
            return 1

    pending = read_pending(arguments.pending)
    used = set()
    misses = []
    for path in arguments.reports:
        misses += judge(path, pending, used, only)
    stage_rows = [row for row in pending if re.fullmatch(r"[\w*?]+-[\w*?]+-[\w*?]+", row)]
    for row in sorted(set(stage_rows) - used):
        print(f"note: pending row {row} covers no miss of these reports")
    if misses:
        keys = list(dict.fromkeys(key for key, _ in misses))
        print(f"{len(keys)} miss(es): " + ", ".join(keys))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Verdicts of the four-state reset runs: no control output unknown after the minimum reset."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from verdict import Verdict  # noqa: E402

CHECKS = {
    "x-reset-rtl": ["rtl_tile", "rtl_center", "rtl_row"],
    "x-reset-tile": ["tile"],
    "x-reset-center": ["center"],
    "x-reset-row": ["row"],
}


def read_number(path):
    try:
        return float(path.read_text().split()[-1])
    except (OSError, ValueError, IndexError):
        return None


# returns (passed, detail) for one run
def judge(directory, run):
    log = directory / f"{run}.log"
    if not log.exists():
        return False, f"{run} has no log"
    text = log.read_text(encoding="utf-8", errors="replace")
    code = read_number(directory / f"{run}.rc")
    seconds = read_number(directory / f"{run}.time")
    took = f"{seconds:.1f} s" if seconds is not None else "time unknown"

    if code is None:
        return False, f"{run} left no exit code"
    if code == 124:
        return False, f"{run} timed out after {took}"

    start = re.search(r"^XCHECK watching (\d+) control outputs, (\d+) unknown before", text, re.MULTILINE)
    if start is None:
        errors = [line for line in text.splitlines() if "error" in line.lower()][:2]
        return False, f"{run} did not start (exit {code:.0f}): {' | '.join(errors) or 'no message'}"
    watched, unknown_at_start = int(start.group(1)), int(start.group(2))
    if watched == 0:
        return False, f"{run} watched no output"
    if unknown_at_start == 0:
        return False, f"{run} did not start from unknown values"

    unknown = re.findall(r"^XCHECK unknown (\S+) = (\S+) at core cycle (-?\d+)", text, re.MULTILINE)
    low = re.findall(r"^XCHECK (\S+) is (\S+) at the end, not high", text, re.MULTILINE)
    summary = re.search(r"^XCHECK (\d+) unknown samples on (\d+) outputs over (\d+) core cycles", text, re.MULTILINE)
    verdict_line = re.search(r"^XCHECK (PASS|FAIL)$", text, re.MULTILINE)

    if unknown:
        released = re.search(r"^XCHECK resets held .* released by core cycle (\d+)", text, re.MULTILINE)
        named = ", ".join(f"{name} = {value} from cycle {cycle}" for name, value, cycle in unknown[:5])
        more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
        after = f" (resets released by cycle {released.group(1)})" if released else ""
        return False, f"{run}: {named}{more}{after}"
    if low:
        named = ", ".join(f"{name} = {value}" for name, value in low[:5])
        return False, f"{run}: not high at the end: {named}"
    if summary is None or verdict_line is None or verdict_line.group(1) != "PASS" or code != 0:
        return False, f"{run} ended without a pass (exit {code:.0f})"
    return True, f"{run}: {watched} outputs known over {summary.group(3)} cycles ({took})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    arguments = parser.parse_args()

    verdict = Verdict()
    for key, runs in CHECKS.items():
        results = [judge(arguments.directory, run) for run in runs]
        passed = all(result[0] for result in results)
        verdict.item(key, passed, "; ".join(result[1] for result in results))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

"""Verdict of one equivalence run from the checker's exit code and report."""

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from verdict import Verdict  # noqa: E402


def judge(run):
    failed = run / "failed"
    if failed.exists():
        return False, failed.read_text(encoding="utf-8").strip().replace("\n", ", ")

    status_file = run / "proof.status"
    if not status_file.exists():
        return False, "the proof did not run"
    status = status_file.read_text(encoding="utf-8").strip()

    try:
        report = json.loads((run / "report.json").read_text(encoding="utf-8"))
    except (OSError, ValueError) as error:
        return False, f"exit code {status}, no readable report ({error})"

    comparison = report.get("comparison", {})
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)
    diagnosis = report.get("diagnosis", {})
    counted = report.get("counted", {})
    resources = report.get("resources", {})

    misses = []
    if status != "0":
        misses.append(f"exit code {status}")
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        misses.append(f"verdict {report.get('verdict')}")
    if compared == 0 or compared != comparable:
        misses.append(f"{compared} of {comparable} points compared")
    if comparison.get("differences_found", 0):
        count = diagnosis.get("failing_found") or comparison["differences_found"]
        misses.append(f"{count} point differs" if count == 1 else f"{count} points differ")
    if diagnosis.get("open") or diagnosis.get("undecided"):
        misses.append("points left open")
    if any(counted.get("instances_dropped", [])) or counted.get("sinks_let_off"):
        misses.append("cells or sinks left out")

    wall = resources.get("wall_s", 0.0)
    memory = resources.get("peak_rss_mb", 0)
    if misses:
        why = report.get("why") or ""
        return False, "; ".join(misses) + (f" ({why})" if why else "")
    registers = counted.get("stores", [0, 0])[-1]
    pins = counted.get("box_pins_compared", 0)
    at_pins = f" ({pins} at block pins)" if pins else ""
    return True, (f"{compared} points proved{at_pins}, {registers} registers, in {wall:.0f} s "
                  f"and {memory} MB")


def judge_fault(run):
    """A changed netlist passes this when its proof ran and did not pass."""
    failed = run / "failed"
    if failed.exists():
        return False, failed.read_text(encoding="utf-8").strip().replace("\n", ", ")
    try:
        report = json.loads((run / "report.json").read_text(encoding="utf-8"))
    except (OSError, ValueError) as error:
        return False, f"no readable report ({error})"
    change = (run / "fault.txt").read_text(encoding="utf-8").split()
    changed = f"{change[1]} made an {change[0]}" if len(change) > 1 else "the changed gate"
    code = report.get("exit_code")
    why = report.get("why") or report.get("verdict")
    # A fault that reaches registers can leave the checker with no relation
    # between them, which ends as exit code 2 with no budget spent.
    if code == 1 or (code == 2 and report.get("budget") is None):
        return True, f"the proof with {changed} ended with exit code {code} ({why})"
    return False, f"the proof with {changed} ended with exit code {code} ({why})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--run", required=True, type=pathlib.Path)
    parser.add_argument("--fault", action="store_true", help="the netlist holds a fault")
    options = parser.parse_args()

    verdict = Verdict()
    passed, detail = (judge_fault if options.fault else judge)(options.run)
    verdict.item(options.key, passed, detail)
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

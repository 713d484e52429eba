"""Verdicts of the row testbench's latency and sustained runs on the final netlist."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from verdict import Verdict  # noqa: E402


def read_number(path):
    try:
        return float(path.read_text().split()[-1])
    except (OSError, ValueError, IndexError):
        return None


# figures, the reason the run cannot be trusted (or None), and its time
def read_run(directory, run):
    log = directory / f"{run}.log"
    if not log.exists():
        return {}, f"{run} has no log", None
    text = log.read_text(encoding="utf-8", errors="replace")
    code = read_number(directory / f"{run}.rc")
    seconds = read_number(directory / f"{run}.time")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.MULTILINE)}

    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    problem = None
    if code is None:
        problem = f"{run} left no exit code"
    elif code == 124:
        problem = f"{run} timed out"
    elif "BENCH PASS" not in lines or "BENCH FAIL" in lines or code != 0:
        errors = [line.strip() for line in lines if line.startswith("ERROR")]
        counts = re.search(r"^(\d+) bench errors, (\d+) scoreboard errors$", text, re.MULTILINE)
        first = f", first {errors[0]}" if errors else ""
        tally = f" ({counts.group(1)} bench errors, {counts.group(2)} scoreboard errors{first})" if counts else first
        problem = f"{run} does not end in BENCH PASS (exit {code:.0f}){tally}"
    return figures, problem, seconds


def bound_item(verdict, key, figures, problem, seconds, figure, bound):
    if figure not in figures:
        verdict.item(key, False, f"no FIGURE {figure} in the run" + (f"; {problem}" if problem else ""))
        return
    value = figures[figure]
    took = f", {seconds:.0f} s" if seconds is not None else ""
    detail = f"{value} cycles against at most {bound}{took}"
    if value > bound or value < 1:
        verdict.item(key, False, f"{detail}; over the bound" if value > bound else f"{detail}; not measured")
    elif problem:
        verdict.item(key, False, f"{detail}; {problem}")
    else:
        verdict.item(key, True, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--forward-max", type=int, required=True)
    parser.add_argument("--reduce-max", type=int, required=True)
    parser.add_argument("--rate-min", type=int, default=100)
    arguments = parser.parse_args()

    verdict = Verdict()
    figures, problem, seconds = read_run(arguments.directory, "latency")
    bound_item(verdict, "netlist-latency-forward", figures, problem, seconds, "fwd_latency_cycles", arguments.forward_max)
    bound_item(verdict, "netlist-latency-reduction", figures, problem, seconds, "reduce_latency_cycles", arguments.reduce_max)

    figures, problem, seconds = read_run(arguments.directory, "sustained")
    rates = {name: figures.get(name) for name in ("link_rate_pct", "reduce_rate_pct")}
    missing = [name for name, value in rates.items() if value is None]
    shown = ", ".join(f"{name} {value}" for name, value in rates.items() if value is not None)
    took = f", {seconds:.0f} s" if seconds is not None else ""
    if missing:
        verdict.item("netlist-sustained", False, f"no FIGURE {' or '.join(missing)}" + (f"; {problem}" if problem else ""))
    elif any(value < arguments.rate_min for value in rates.values()):
        verdict.item("netlist-sustained", False, f"{shown} against at least {arguments.rate_min}{took}")
    elif problem:
        verdict.item("netlist-sustained", False, f"{shown}{took}; {problem}")
    else:
        verdict.item("netlist-sustained", True, f"{shown}{took}")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

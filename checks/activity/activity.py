"""Switching activity of the virus window against the sustained run, on each level's final netlist."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from verdict import Verdict  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')
UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
HEADER = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER"}
VIRUS = re.compile(r"^FIGURE virus_(start|end)_ns (\d+)$", re.MULTILINE)
SUSTAINED = re.compile(r"^sustained traffic from (\d+) ns to (\d+) ns$", re.MULTILINE)


class Unparsed(Exception):
    pass


# the workload and window that a run's log states, in ns
def read_window(text):
    virus = dict(VIRUS.findall(text))
    if "start" in virus and "end" in virus:
        return "virus", int(virus["start"]), int(virus["end"])
    sustained = SUSTAINED.findall(text)
    if len(sustained) == 1:
        return "sustained", int(sustained[0][0]), int(sustained[0][1])
    return None


# Toggle counts of every net under the file's scope, by path, and the file's duration in ps.
# The scope is the first instance that holds nets, and own holds the nets directly in it.
def read_saif(path):
    text = path.read_text(encoding="utf-8", errors="replace")
    tokens = (match.group(0) for match in TOKEN.finditer(text))
    unit = None
    duration = None
    toggles = {}
    own = set()
    scope = None
    instances = []

    def take():
        token = next(tokens, None)
        if token is None:
            raise Unparsed("the file ends inside a form")
        return token

    def close():
        token = take()
        if token != ")":
            raise Unparsed(f"a form is not closed before {token}")

    def net_entry(name):
        count = None
        while True:
            token = take()
            if token == ")":
                break
            if token != "(":
                raise Unparsed(f"net {name} holds {token}")
            key = take()
            value = take()
            close()
            if key == "TC":
                count = int(value)
        if count is None:
            raise Unparsed(f"net {name} has no toggle count")
        return count

    def instance():
        nonlocal scope
        name = take()
        if name in ("(", ")"):
            raise Unparsed("an instance without a name")
        instances.append(name)
        path_name = "/".join(instances)
        while True:
            token = take()
            if token == ")":
                break
            if token != "(":
                raise Unparsed(f"instance {path_name} holds {token}")
            kind = take()
            if kind == "INSTANCE":
                instance()
            elif kind in ("NET", "PORT"):
                if scope is None:
                    scope = path_name
                while (token := take()) != ")":
                    if token != "(":
                        raise Unparsed(f"{kind} of {path_name} holds {token}")
                    key = f"{path_name}/{take()}"
                    if key in toggles:
                        raise Unparsed(f"net {key} is listed twice")
                    toggles[key] = net_entry(key)
                    if path_name == scope:
                        own.add(key)
            else:
                raise Unparsed(f"instance {path_name} holds a {kind} form")
        instances.pop()

    if take() != "(" or take() != "SAIFILE":
        raise Unparsed("no SAIFILE form")
    while True:
        token = take()
        if token == ")":
            break
        if token != "(":
            raise Unparsed(f"the file holds {token} at its top")
        kind = take()
        if kind == "INSTANCE":
            instance()
        elif kind == "TIMESCALE":
            value = take()
            match = re.fullmatch(r"(\d+)([a-z]*)", value)
            if match and not match.group(2):
                value += take()
                match = re.fullmatch(r"(\d+)([a-z]+)", value)
            if not match or match.group(2) not in UNITS_PS:
                raise Unparsed(f"timescale {value}")
            unit = int(match.group(1)) * UNITS_PS[match.group(2)]
            close()
        elif kind == "DURATION":
            duration = float(take())
            close()
        elif kind in HEADER:
            depth = 1
            while depth:
                token = take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        else:
            raise Unparsed(f"a {kind} form at the top")
    if unit is None or duration is None:
        raise Unparsed("no TIMESCALE or DURATION")
    if not toggles:
        raise Unparsed("no net")
    if next(tokens, None) is not None:
        raise Unparsed("text after the SAIFILE form")
    return toggles, own, duration * unit, scope


def read_number(path):
    try:
        return float(path.read_text().split()[-1])
    except (OSError, ValueError, IndexError):
        return None


# one run of the pair: (log window, problem or None, seconds)
def read_run(prefix):
    log = pathlib.Path(f"{prefix}.log")
    name = log.stem
    if not log.exists():
        return None, f"{name} has no log", None
    text = log.read_text(encoding="utf-8", errors="replace")
    code = read_number(pathlib.Path(f"{prefix}.rc"))
    seconds = read_number(pathlib.Path(f"{prefix}.time"))
    window = read_window(text)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if code is None:
        return window, f"{name} left no exit code", seconds
    if code == 124:
        return window, f"{name} timed out", seconds
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines or code != 0:
        errors = [line.strip() for line in lines if line.startswith("ERROR")]
        first = f", first {errors[0]}" if errors else ""
        return window, f"{name} does not end in BENCH PASS (exit {code:.0f}){first}", seconds
    if window is None:
        return None, f"{name} states no window", seconds
    return window, None, seconds


# Toggles in the window, per net, from two runs that record activity from the window's start
# and from its end to the end of the run. Returns a dictionary of figures or a problem.
def window_activity(prefix, period_ns):
    runs = {}
    for edge in ("start", "end"):
        window, problem, seconds = read_run(f"{prefix}_{edge}")
        if problem:
            return None, problem
        runs[edge] = (window, seconds)
    if runs["start"][0] != runs["end"][0]:
        return None, f"{prefix}: the two runs state different windows"
    kind, start_ns, end_ns = runs["start"][0]
    if end_ns <= start_ns:
        return None, f"{prefix}: empty window"

    counts = {}
    for edge, from_ns in (("start", start_ns), ("end", end_ns)):
        path = pathlib.Path(f"{prefix}_{edge}.saif")
        source = pathlib.Path(f"{prefix}_{edge}.from")
        if not path.exists():
            return None, f"{path.name} is missing"
        recorded_from = read_number(source)
        if recorded_from is None:
            return None, f"{source.name} is missing or unreadable"
        if recorded_from != from_ns * 1000:
            return None, f"{path.name} starts at {recorded_from:.0f} ps, not at the window's {edge} ({from_ns} ns)"
        try:
            counts[edge] = read_saif(path)
        except (OSError, ValueError, Unparsed) as error:
            return None, f"{path.name} cannot be read: {error}"

    toggles_start, own, duration_start, scope = counts["start"]
    toggles_end, _, duration_end, scope_end = counts["end"]
    if scope != scope_end or toggles_start.keys() != toggles_end.keys():
        return None, f"{prefix}: the two files hold different nets"
    if abs((duration_start - duration_end) - (end_ns - start_ns) * 1000) > 0.5:
        return None, (f"{prefix}: the files' durations differ by {duration_start - duration_end:.0f} ps, "
                      f"not by the window's {(end_ns - start_ns) * 1000} ps")
    toggles = {}
    for key, count in toggles_start.items():
        toggles[key] = count - toggles_end[key]
        if toggles[key] < 0:
            return None, f"{prefix}: net {key} toggles less from the start than from the end"

    cycles = (end_ns - start_ns) / period_ns
    seconds = sum(value[1] or 0 for value in runs.values())
    return {
        "kind": kind,
        "window": f"{start_ns} to {end_ns} ns",
        "cycles": cycles,
        "scope": scope,
        "nets": len(toggles),
        "own_nets": len(own),
        "rate": sum(toggles.values()) / (len(toggles) * cycles),
        "own_rate": sum(toggles[key] for key in own) / (len(own) * cycles),
        "seconds": seconds,
    }, None


def compare(arguments):
    verdict = Verdict()
    for level, virus_prefix, sustained_prefix in arguments.level:
        results = {}
        for role, prefix in (("virus", virus_prefix), ("sustained", sustained_prefix)):
            figures, problem = window_activity(prefix, arguments.period)
            key = f"netlist-{role}-{level}"
            if problem:
                verdict.item(key, False, problem)
                continue
            verdict.item(key, True, f"{pathlib.Path(prefix).name}: both runs pass, {figures['kind']} window "
                                    f"{figures['window']} ({figures['cycles']:.0f} cycles), {figures['seconds']:.0f} s")
            results[prefix] = figures

        key = f"activity-{level}"
        if len(results) < 2:
            verdict.item(key, False, "a run or its activity is missing, so nothing is compared")
            continue
        virus = results[virus_prefix]
        sustained = results[sustained_prefix]
        if virus["nets"] != sustained["nets"] or virus["scope"] != sustained["scope"]:
            verdict.item(key, False, f"the runs cover different nets ({virus['nets']} in {virus['scope']}, "
                                     f"{sustained['nets']} in {sustained['scope']})")
            continue
        detail = (f"{virus['rate']:.4f} toggles per net per cycle in the {virus['kind']} window against "
                  f"{sustained['rate']:.4f} in the {sustained['kind']} run, {virus['nets']} nets in {virus['scope']}")
        passed = virus["rate"] > sustained["rate"]
        if virus["own_nets"] != virus["nets"]:
            detail += (f"; its own {virus['own_nets']} nets {virus['own_rate']:.4f} against "
                       f"{sustained['own_rate']:.4f}")
            passed = passed and virus["own_rate"] > sustained["own_rate"]
        verdict.item(key, passed, detail)
    return verdict.finish()


# the time in ps from which a run records its activity, from the same run on RTL
def window_edge(arguments):
    text = pathlib.Path(arguments.log).read_text(encoding="utf-8", errors="replace")
    window = read_window(text)
    if window is None:
        print(f"{arguments.log} states no window", file=sys.stderr)
        return 1
    print((window[1] if arguments.edge == "start" else window[2]) * 1000)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edge = commands.add_parser("window")
    edge.add_argument("log")
    edge.add_argument("edge", choices=["start", "end"])
    pairs = commands.add_parser("compare")
    pairs.add_argument("--period", type=float, required=True, help="core clock period in ns")
    pairs.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "VIRUS", "SUSTAINED"),
                       help="level and the path prefixes of its two pairs of runs")
    arguments = parser.parse_args()
    if arguments.command == "window":
        return window_edge(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())

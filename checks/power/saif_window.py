#!/usr/bin/env python3
"""Activity of a workload window as one SAIF file, checked on the way."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from activity.activity import TOKEN, Unparsed  # noqa: E402

TIMES = ("T0", "T1", "TX", "TZ")


# the file as nested lists of tokens
def read_tree(path):
    text = path.read_text(encoding="utf-8", errors="strict")
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise Unparsed("a form closes that was never opened")
            form = stack.pop()
            stack[-1].append(form)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise Unparsed(f"the file ends inside {len(stack) - 1} open forms")
    top = stack[0]
    if len(top) != 1 or not isinstance(top[0], list) or top[0][:1] != ["SAIFILE"]:
        raise Unparsed("the file is not one SAIFILE form")
    return top[0]


def number(token, where):
    try:
        value = int(token)
    except (TypeError, ValueError):
        raise Unparsed(f"{where}: {token} is not a whole number") from None
    if value < 0:
        raise Unparsed(f"{where}: {token} is negative")
    return value


# every net entry under the file's instances by path, with its values
def net_entries(tree):
    entries = {}

    def walk(form, path):
        for item in form[2:]:
            if not isinstance(item, list) or not item:
                raise Unparsed(f"instance {path} holds {item}")
            if item[0] == "INSTANCE":
                if len(item) < 2 or isinstance(item[1], list):
                    raise Unparsed(f"an instance without a name in {path}")
                walk(item, f"{path}/{item[1]}")
            elif item[0] in ("NET", "PORT"):
                for entry in item[1:]:
                    if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
                        raise Unparsed(f"a {item[0]} form of {path} holds {entry}")
                    key = f"{path}/{entry[0]}"
                    if key in entries:
                        raise Unparsed(f"net {key} is listed twice")
                    values = {}
                    for pair in entry[1:]:
                        if not isinstance(pair, list) or len(pair) != 2 or isinstance(pair[1], list):
                            raise Unparsed(f"net {key} holds {pair}")
                        values[pair[0]] = number(pair[1], f"net {key} {pair[0]}")
                    if "TC" not in values or "T0" not in values or "T1" not in values:
                        raise Unparsed(f"net {key} lacks T0, T1 or TC")
                    entries[key] = (entry, values)
            else:
                raise Unparsed(f"instance {path} holds a {item[0]} form")

    for item in tree[1:]:
        if isinstance(item, list) and item[:1] == ["INSTANCE"]:
            if len(item) < 2 or isinstance(item[1], list):
                raise Unparsed("an instance without a name at the top")
            walk(item, item[1])
    if not entries:
        raise Unparsed("no net")
    return entries


def header_value(tree, name):
    for item in tree[1:]:
        if isinstance(item, list) and item[:1] == [name]:
            return item
    raise Unparsed(f"no {name} form")


def read_file(path):
    try:
        tree = read_tree(path)
        duration_form = header_value(tree, "DURATION")
        timescale = " ".join(header_value(tree, "TIMESCALE")[1:])
        if len(duration_form) != 2:
            raise Unparsed("a DURATION form without one value")
        duration = number(duration_form[1], "DURATION")
        entries = net_entries(tree)
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        sys.exit(f"saif_window.py: {path} cannot be read: {error}")
    return tree, duration_form, timescale, duration, entries


# the nets of the first instance that holds nets, the block's own ports among them
def scope_nets(entries):
    scope = min((key.rsplit("/", 1)[0] for key in entries), key=lambda path: path.count("/"))
    return scope, {key.rsplit("/", 1)[1]: values for key, (_, values) in entries.items()
                   if key.rsplit("/", 1)[0] == scope}


def inline(form):
    return "(" + " ".join(inline(item) if isinstance(item, list) else item for item in form) + ")"


def write_tree(form, out):
    if form[0] == "SAIFILE":
        out.write("(SAIFILE\n")
    else:
        out.write(f"(INSTANCE {form[1]}\n")
    for item in form[1 if form[0] == "SAIFILE" else 2:]:
        if item[0] == "INSTANCE":
            write_tree(item, out)
        elif item[0] in ("NET", "PORT"):
            out.write(f"({item[0]}\n")
            for entry in item[1:]:
                out.write(inline(entry) + "\n")
            out.write(")\n")
        else:
            out.write(inline(item) + "\n")
    out.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=pathlib.Path, help="activity from the window's start")
    parser.add_argument("end", type=pathlib.Path, nargs="?", help="activity from the window's end")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("--window", type=float, metavar="PS",
                        help="length of the window in ps, which the file or the difference must match")
    parser.add_argument("--min-window", type=float, metavar="PS", help="shortest window in ps")
    parser.add_argument("--constant", action="append", default=[], metavar="NET=VALUE",
                        help="a net of the block that must hold 0 or 1 over the whole window")
    arguments = parser.parse_args()
    arguments.output.unlink(missing_ok=True)

    tree, duration_form, timescale, duration, entries = read_file(arguments.start)
    # Each file holds the activity from its own start to the end of the run,
    # so the window is the first file less the second.
    if arguments.end:
        _, _, end_timescale, end_duration, end_entries = read_file(arguments.end)
        if timescale != end_timescale:
            sys.exit(f"saif_window.py: timescales differ ({timescale} against {end_timescale})")
        only_start = sorted(entries.keys() - end_entries.keys())
        only_end = sorted(end_entries.keys() - entries.keys())
        if only_start or only_end:
            name = (only_start or only_end)[0]
            sys.exit(f"saif_window.py: {len(only_start)} nets only in {arguments.start.name}, {len(only_end)} "
                     f"only in {arguments.end.name}, first {name}")
        if end_duration >= duration:
            sys.exit(f"saif_window.py: {arguments.end.name} lasts {end_duration}, not less than "
                     f"{arguments.start.name} ({duration})")
        duration -= end_duration
        duration_form[1] = str(duration)
        for key, (entry, values) in entries.items():
            end_values = end_entries[key][1]
            for pair in entry[1:]:
                difference = values[pair[0]] - end_values.get(pair[0], 0)
                if difference < 0:
                    sys.exit(f"saif_window.py: net {key} has {pair[0]} {values[pair[0]]} from the start and "
                             f"{end_values[pair[0]]} from the end, a negative difference")
                values[pair[0]] = difference
                pair[1] = str(difference)

    if arguments.window is not None and abs(duration - arguments.window) > 0.5:
        sys.exit(f"saif_window.py: the window lasts {duration} ({timescale}), not {arguments.window:.0f}")
    if arguments.min_window is not None and duration < arguments.min_window:
        sys.exit(f"saif_window.py: the window lasts {duration} ({timescale}), less than {arguments.min_window:.0f}")
    for key, (_, values) in entries.items():
        covered = sum(values.get(name, 0) for name in TIMES)
        if covered != duration:
            sys.exit(f"saif_window.py: net {key} is accounted for {covered} of the window's {duration}")

    scope, own = scope_nets(entries)
    for rule in arguments.constant:
        name, _, level = rule.partition("=")
        if level not in ("0", "1"):
            sys.exit(f"saif_window.py: --constant {rule} is not NET=0 or NET=1")
        matches = [net for net in own if net.replace("\\", "") == name]
        if not matches:
            sys.exit(f"saif_window.py: {scope} has no net {name}")
        values = own[matches[0]]
        if values["TC"] != 0 or values[f"T{level}"] != duration:
            sys.exit(f"saif_window.py: {name} is not held at {level} over the window "
                     f"(T0 {values['T0']}, T1 {values['T1']}, TC {values['TC']})")

    toggles = sum(values["TC"] for _, values in entries.values())
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w", encoding="utf-8") as out:
        write_tree(tree, out)
    print(f"{arguments.output}: {len(entries)} nets under {scope}, window {duration} ({timescale}), "
          f"{toggles} toggles" + (f", {len(arguments.constant)} nets held" if arguments.constant else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""usage: cut_output.py SOURCE PORT COPY"""

import re
import sys


# every pin connection of the port moves to a new net, so that readers inside
# keep the original driver, and the port itself is assigned X
def cut(text, port):
    name = re.escape(port)
    assign = re.compile(rf"^(\s*assign\s+{name}\s*=).*;\s*$", re.MULTILINE)
    if assign.search(text):
        return assign.sub(r"\1 1'bx;", text, count=1)

    connection = re.compile(rf"\(\s*{name}\s*\)")
    if not connection.search(text):
        raise SystemExit(f"cut_output: no driver of {port} found")
    text = connection.sub(f"({port}_cut)", text)

    header = re.search(r"^\s*module\b.*?\);[ \t]*$", text, re.MULTILINE | re.DOTALL)
    end = text.rfind("endmodule")
    if header is None or end < 0:
        raise SystemExit("cut_output: no module found")
    text = text[:end] + f"  assign {port} = 1'bx;\n" + text[end:]
    return text[: header.end()] + f"\n  wire {port}_cut;" + text[header.end():]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, port, copy = sys.argv[1:]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(cut(text, port))
    print(f"cut_output: {port} of {source} driven by X in {copy}")


if __name__ == "__main__":
    main()

import argparse
import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)


def read_boxes(path):
    boxes = []
    comment = None
    with open(path, encoding="utf-8") as report:
        for line in report:
            found = COMMENT.search(line)
            if found:
                comment = [int(value) for value in found.groups()]
                continue
            found = BOX.search(line)
            if found:
                if comment is None:
                    raise ValueError(f"{path}: box without a capacity line: {line.strip()}")
                boxes.append(([float(value) for value in found.groups()], comment))
                comment = None
    return boxes


def read_die(path):
    with open(path, encoding="utf-8") as text:
        head = text.read(1 << 20)
    units = UNITS.search(head)
    die = DIE.search(head)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def color(over):
    # yellow for one track over, through orange to red at four and more
    steps = [(255, 230, 60), (255, 170, 40), (255, 100, 30), (230, 30, 30)]
    return steps[min(over, len(steps)) - 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--band", type=float, default=6.0, help="edge band height in um")
    args = parser.parse_args()

    try:
        boxes = read_boxes(args.report)
        x0, y0, x1, y1 = read_die(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL congestion map: {error}")
        return 1

    width = max(1, int((x1 - x0) * args.scale))
    height = max(1, int((y1 - y0) * args.scale))
    pixels = [[40, 40, 52] * width for _ in range(height)]
    regions = {"south band": 0, "north band": 0, "middle": 0}
    total = 0
    for (bx0, by0, bx1, by1), (capacity, usage, over) in boxes:
        total += over
        middle = (by0 + by1) / 2 - y0
        if middle < args.band:
            regions["south band"] += over
        elif middle > (y1 - y0) - args.band:
            regions["north band"] += over
        else:
            regions["middle"] += over
        red, green, blue = color(max(1, over))
        for row in range(int((by0 - y0) * args.scale), min(height, int((by1 - y0) * args.scale) + 1)):
            line = pixels[height - 1 - row] if 0 <= row < height else None
            if line is None:
                continue
            for column in range(int((bx0 - x0) * args.scale), min(width, int((bx1 - x0) * args.scale) + 1)):
                line[3 * column:3 * column + 3] = [red, green, blue]
    write_png(args.png, width, height, pixels)
    print(f"overflow {total} tracks on {len(boxes)} gcell edges")
    for name, value in regions.items():
        print(f"  {name:<11} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

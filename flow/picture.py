import fnmatch
import re
import struct
import sys
import zlib

# module groups by the register names that synthesis keeps; logic takes the
# group of the registers that it feeds
GROUPS = {
    "tile": [
        (["*g_buffer[0]*", "*g_input[0]*"], "west"),
        (["*g_buffer[1]*", "*g_input[1]*"], "east"),
        (["*g_buffer[2]*", "*g_input[2]*"], "north"),
        (["*g_buffer[3]*", "*g_input[3]*"], "south"),
        (["*g_output*", "*u_switch_allocator*", "*result_*"], "allocator"),
        (["*u_reduction_unit*"], "reduction"),
        (["*u_config_registers*", "*u_group_table*", "*g_tile_route*"], "configuration"),
    ],
    "center": [
        (["*g_buffer[0]*", "*g_input[0]*"], "west"),
        (["*g_buffer[1]*", "*g_input[1]*"], "east"),
        (["*g_buffer[2]*", "*g_input[2]*"], "noc"),
        (["*u_noc_bridge*"], "bridge"),
        (["*g_output*", "*u_switch_allocator*", "*result_*"], "allocator"),
        (["*u_reduction_unit*"], "reduction"),
        (["*u_config_registers*", "*u_group_table*", "*u_center_route*"], "configuration"),
    ],
    "row": [],
}

COLORS = {
    "background": (16, 16, 24),
    "logic": (110, 110, 120),
    "west": (60, 200, 80),
    "east": (240, 210, 40),
    "north": (40, 200, 220),
    "south": (220, 60, 220),
    "noc": (40, 200, 220),
    "bridge": (220, 60, 220),
    "allocator": (230, 50, 40),
    "reduction": (30, 110, 230),
    "configuration": (250, 140, 30),
    "block": (70, 70, 90),
    "block_edge": (160, 160, 180),
    "clock": (255, 255, 255),
    "spare": (255, 255, 150),
}


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"units": 1000, "die": None, "components": {}, "nets": {}, "clock_wires": []}
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"][name] = (master, int(x), int(y), orient)
                else:
                    read_net(statement, design)
                statement = ""
    return design


def read_net(statement, design):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if not match:
        return
    name = match.group(1)
    head = statement.split("+")[0]
    design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if name.startswith("clock_"):
        for x1, y1, x2, y2 in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["clock_wires"].append((int(x1), int(y1), int(x2), int(y2)))


def group_of(name, groups):
    plain = name.replace("\\", "")
    for patterns, group in groups:
        for pattern in patterns:
            if fnmatch.fnmatchcase(plain, pattern.replace("[", "[[]")):
                return group
    return None


def color_cells(design, masters, groups):
    drivers = {}
    inputs = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            master = masters.get(design["components"].get(instance, ("",))[0])
            if master is None:
                continue
            if pin in master["outputs"]:
                drivers[net] = instance
            else:
                inputs.setdefault(instance, []).append(net)
    color = {}
    queue = []
    for name, (master_name, *_) in design["components"].items():
        master = masters.get(master_name)
        if master and "CLK" in master["pins"]:
            group = group_of(name, groups)
            if group:
                color[name] = group
                queue.append(name)
    while queue:
        following = []
        for name in queue:
            for net in inputs.get(name, []):
                source = drivers.get(net)
                if source is None or source in color:
                    continue
                if "CLK" in masters[design["components"][source][0]]["pins"]:
                    continue
                color[source] = color[name]
                following.append(source)
        queue = following
    return color


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def_file, picture, level, resolution, *arguments = sys.argv[1:]
lefs = [argument for argument in arguments if "=" not in argument]
block_defs = dict(argument.split("=", 1) for argument in arguments if "=" in argument)
masters = read_lefs(lefs)
design = read_def(def_file)

units = design["units"]
step = float(resolution)
x0, y0, x1, y1 = design["die"]
width = int((x1 - x0) / units / step) + 1
height = int((y1 - y0) / units / step) + 1
pixels = bytearray(COLORS["background"] * (width * height))


def fill(left, bottom, right, top, rgb):
    column_low = max(0, int((left - x0) / units / step))
    column_high = min(width - 1, int((right - x0) / units / step))
    row_low = max(0, int((bottom - y0) / units / step))
    row_high = min(height - 1, int((top - y0) / units / step))
    run = bytes(rgb) * (column_high - column_low + 1)
    for row in range(row_low, row_high + 1):
        start = ((height - 1 - row) * width + column_low) * 3
        pixels[start:start + len(run)] = run


block_designs = {}
spares = []


def draw_cells(design, level, offset_x=0, offset_y=0):
    color = color_cells(design, masters, GROUPS.get(level, []))
    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            continue
        x += offset_x
        y += offset_y
        size_x, size_y = (value * units for value in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = master["class"]
        if kind.startswith("BLOCK"):
            fill(x, y, x + size_x, y + size_y, COLORS["block_edge"])
            edge = step * units
            fill(x + edge, y + edge, x + size_x - edge, y + size_y - edge, COLORS["block"])
            if master_name in block_defs:
                if master_name not in block_designs:
                    block_designs[master_name] = read_def(block_defs[master_name])
                draw_cells(block_designs[master_name], master_name.replace("switch_", ""), x, y)
            continue
        if "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind or master_name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name.startswith("spare_"):
            spares.append((x, y, x + size_x, y + size_y))
            continue
        fill(x, y, x + size_x, y + size_y, COLORS[color.get(name, "logic")])
    return color


color = draw_cells(design, level)

# the clock tree over everything, one pixel wider on each side
for left, bottom, right, top in design["clock_wires"]:
    fill(min(left, right) - step * units, min(bottom, top) - step * units,
         max(left, right) + step * units, max(bottom, top) + step * units, COLORS["clock"])

# spare cells over the tree, so that every cluster shows
for left, bottom, right, top in spares:
    fill(left, bottom, right, top, COLORS["spare"])

write_png(picture, width, height, pixels)
print(f"{picture}: {width} by {height} pixels, {len(design['components'])} instances, {len(spares)} spare cells")

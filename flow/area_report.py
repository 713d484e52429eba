#!/usr/bin/env python3
"""Area of a synthesized block by unit, with every flop counted as its scan twin.

usage: area_report.py NETLIST LEF_DIR > REPORT

The netlist is the flat one of a synthesis with the modules kept, so that every
cell name begins with the path of its unit. Flops are counted at the area of
SDFHx1, which the floorplan's width rule also takes.
"""

import re
import sys
from collections import defaultdict

# unit by the start of the instance path, first match wins
UNITS = [
    ("input buffers, forward channel", r"u_switch_core\.g_buffer\[\d+\]\.u_forward_buffer\."),
    ("input buffers, reduction channel", r"u_switch_core\.g_buffer\[\d+\]\.u_reduction_buffer\."),
    ("input registers and receiver credits", r"u_switch_core\.g_input\[\d+\]\."),
    ("allocator", r"u_switch_core\.u_switch_allocator\."),
    ("crossbar and output registers", r"u_switch_core\.g_output\[\d+\]\."),
    ("group table", r"u_switch_core\.u_group_table\."),
    ("configuration and error counters", r"u_switch_core\.u_config_registers\."),
    ("reduction operand queue", r"u_switch_core\.u_reduction_unit\.g_operands\."),
    ("reduction lanes", r"u_switch_core\.u_reduction_unit\.g_lane\[\d+\]\."),
    ("reduction result slots", r"u_switch_core\.u_reduction_unit\.g_slot\[\d+\]\."),
    ("reduction sums and control", r"u_switch_core\.u_reduction_unit\."),
    ("route, join and decoder logic", r"u_switch_core\."),
    ("bridge ingress FIFO", r"u_noc_bridge\.u_ingress_fifo\."),
    ("bridge egress FIFO", r"u_noc_bridge\.u_egress_(even|odd)\."),
    ("bridge beat input registers", r"u_noc_bridge\.u_beat_accept\."),
    ("bridge width conversion, 256 to 128", r"u_noc_bridge\.u_beat_split\."),
    ("bridge width conversion, 128 to 256", r"u_noc_bridge\.u_beat_form\."),
    ("bridge egress receiver and credits", r"u_noc_bridge\.u_flit_accept\."),
    ("bridge resets and other logic", r"u_noc_bridge\."),
    ("reset synchronizer and top", r""),
]

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def cell_areas(lef_dir):
    areas = {}
    for vt in ("L", "R", "SL"):
        name = None
        with open(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef") as lef:
            for line in lef:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    areas[name] = float(match.group(1)) * float(match.group(2))
    return areas


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    netlist, lef_dir = sys.argv[1:]
    areas = cell_areas(lef_dir)
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    totals = defaultdict(lambda: [0, 0, 0.0])
    seen = 0
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\(", line)
            if not match:
                continue
            cell, instance = match.groups()
            if cell not in areas:
                sys.exit(f"area_report.py: no size for {cell}")
            seen += 1
            unit = next(name for name, pattern in patterns if pattern.match(instance))
            total = totals[unit]
            total[0] += 1
            if cell.startswith("DFF"):
                total[1] += 1
                total[2] += areas[SCAN_FLOP]
            else:
                total[2] += areas[cell]
    if seen == 0:
        sys.exit(f"area_report.py: no cells read from {netlist}")

    whole = sum(total[2] for total in totals.values())
    print(f"{'unit':40s} {'cells':>7s} {'flops':>7s} {'um2':>9s} {'share':>6s}")
    for name, _ in UNITS:
        if name in totals:
            cells, flops, area = totals[name]
            print(f"{name:40s} {cells:7d} {flops:7d} {area:9.1f} {100 * area / whole:5.1f}%")
    cells = sum(total[0] for total in totals.values())
    flops = sum(total[1] for total in totals.values())
    print(f"{'total':40s} {cells:7d} {flops:7d} {whole:9.1f} 100.0%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Floorplan generator

import argparse
import glob
import gzip
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
GRID = 0.001

# Targets of the specification
UTILIZATION = {"wbf_slice": 0.46, "wbf_ctrl": 0.58}
# Channels and the band are 44 rows, so that they stay within 12 um on the
# row and site grids
CHANNEL = 11.88
SRAM_INPUTS = 1136
HOLD_BUFFERS_PER_INPUT = 5
# Routed over placed cell area of the control, from its last routed run: the
# clock tree, timing repair and hold buffers that the layout adds
ROUTED_GROWTH = {"wbf_ctrl": 1.148}
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
SRAM = "fakeregfile_64x64"

# Growth known before placement: each flop becomes its scan twin, and the
# rows get a tap cell every 25 um and one at each end
SCAN_TWIN = (r"DFFHQNx(\d)_ASAP7_75t_(\w+)", r"SDFHx\1_ASAP7_75t_\2")
TAP_AREA = 0.108 * 0.270
TAP_DISTANCE = 25.0

# Partition row height, set by the outline: the north row fills the box
# above the band, the strip and the notch
PARTITION_HEIGHT = 148.0

# Partition layout numbers
CORE_MARGIN = 1.08
MACRO_KEEPOUT = 1.08
MACRO_GAP = 2.16
SOUTH_MARGIN = 4.32

# Edge pins: one vertical layer, so that a mirrored slice keeps its pins on
# the top's tracks, a pin a track, and a fifth of the edge left over for the
# split between groups
PIN_PITCH = 0.048
PIN_LAYERS = 1
PIN_FILL = 0.8
PIN_CORNER = 2.0
WIDE_EDGE_PORTS = {
    "wbf_slice": {"north": r"opnd\d_data|(fma0|fma1|perm)_(valid|tag|mask|data)",
                  "south": r"rd_|ld_|clk|reset_in|scan_"},
    "wbf_ctrl": {"north": r"(fma0|fma1|perm|ld)_(valid|tag|mask|credit)|opnd_valid",
                 "south": r"iss_|rd_|cfg_|clk|reset_in|scan_"},
}

# Top outline numbers
EDGE_MARGIN = 4.968
# The band is a row short of the channels, because placing the partitions
# can round their south edge up by 0.13 um over it
BAND = 11.61
STRIP = 14.0
NOTCH_SHARE = 0.25
NOTCH_WEST_FRACTION = 0.3


def snap_up(value, step):
    return round(-(-round(value / GRID) // round(step / GRID)) * step, 4)


def snap_down(value, step):
    return round((round(value / GRID) // round(step / GRID)) * step, 4)


def liberty_areas(paths):
    areas = {}
    pattern = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for cell, area in pattern.findall(handle.read()):
                areas.setdefault(cell, float(area))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def netlist_masters(path, top):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if inside and re.match(r"\s*endmodule", line):
                break
            if not inside:
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
    if not masters:
        sys.exit(f"floorplan: no instances of module {top} found in {path}")
    return masters


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if inside and re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if inside and match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    ports[name.strip().lstrip("\\")] = width
    return ports


def cell_area(masters, areas, skip):
    total = 0.0
    missing = set()
    for master, names in masters.items():
        if master in skip:
            continue
        if master not in areas:
            missing.add(master)
            continue
        total += areas[master] * len(names)
    if missing:
        sys.exit("floorplan: no Liberty area for " + ", ".join(sorted(missing)))
    return total


def scan_growth(masters, areas):
    growth = 0.0
    for master, names in masters.items():
        match = re.match(SCAN_TWIN[0], master)
        if match:
            twin = re.sub(SCAN_TWIN[0], SCAN_TWIN[1], master)
            growth += (areas[twin] - areas[master]) * len(names)
    return growth


def tap_area(core_width, core_height):
    rows = core_height / ROW_HEIGHT
    return rows * (core_width / TAP_DISTANCE + 2) * TAP_AREA


def partition_shape(level, masters, ports, areas, sizes, report):
    synthesized = cell_area(masters, areas, {SRAM})
    scan = scan_growth(masters, areas)
    sram_count = len(masters.get(SRAM, []))
    sram_width, sram_height = sizes[SRAM]
    macro_area = sram_count * sram_width * sram_height
    hold_area = 0.0
    if sram_count:
        hold_area = SRAM_INPUTS * HOLD_BUFFERS_PER_INPUT * areas[HOLD_BUFFER]
    utilization = UTILIZATION[level]
    growth = ROUTED_GROWTH.get(level, 1.0)
    core_height = snap_down(PARTITION_HEIGHT - 2 * CORE_MARGIN, ROW_HEIGHT)
    # Size the core for the cells, their scan and layout growth, taps, hold room and SRAMs
    core_width = 1.0
    for _ in range(5):
        std_area = (synthesized + scan) * growth + tap_area(core_width, core_height)
        core_width = snap_up((std_area + hold_area + macro_area) / utilization / core_height, SITE_WIDTH)

    report.append(f"level                 {level}")
    report.append(f"standard cells        {sum(len(v) for k, v in masters.items() if k != SRAM)}")
    report.append(f"standard cell area    {synthesized:.1f} um2 synthesized, {scan:.1f} um2 scan growth, "
                  f"{(synthesized + scan) * (growth - 1):.1f} um2 layout growth, "
                  f"{std_area - (synthesized + scan) * growth:.1f} um2 taps")
    report.append(f"SRAMs                 {sram_count} x {sram_width} x {sram_height} um = {macro_area:.1f} um2")
    report.append(f"hold buffer room      {SRAM_INPUTS if sram_count else 0} inputs x "
                  f"{HOLD_BUFFERS_PER_INPUT} x {HOLD_BUFFER} = {hold_area:.1f} um2")
    report.append(f"utilization target    {utilization:.0%}")
    # Widen the partition where its north or south edge cannot hold its pins
    for edge, pattern in WIDE_EDGE_PORTS[level].items():
        count = sum(width for name, width in ports.items() if re.match(pattern, name))
        floor = count * PIN_PITCH / PIN_LAYERS / PIN_FILL + 2 * PIN_CORNER
        report.append(f"{edge} edge pins       {count}, needing {floor:.1f} um of edge")
        if floor > core_width + 2 * CORE_MARGIN:
            core_width = snap_up(floor - 2 * CORE_MARGIN, SITE_WIDTH)
            report.append(f"core widened to       {core_width:.3f} um for the {edge} edge pins")

    report.append(f"core                  {core_width:.3f} x {core_height:.3f} um, "
                  f"{(std_area + hold_area + macro_area) / (core_width * core_height):.1%} utilization")

    lines = {}
    lines["fp_sram_keepout"] = MACRO_KEEPOUT
    lines["fp_sram_gap"] = MACRO_GAP
    lines["fp_sram_south"] = SOUTH_MARGIN
    if sram_count:
        # Hold room is a soft strip along each SRAM's pin edge
        strip = hold_area / sram_count / sram_height
        lines["fp_hold_strip"] = snap_up(strip, SITE_WIDTH)
        column = 4 * sram_height + 3 * MACRO_GAP + SOUTH_MARGIN
        report.append(f"SRAM column           {column:.2f} um of {core_height:.2f}, "
                      f"north band {core_height - column:.2f} um")
        report.append(f"central datapath      {core_width - 2 * sram_width:.2f} um wide")
        report.append(f"hold strip per SRAM   {lines['fp_hold_strip']:.3f} um")
    die = (0.0, 0.0, round(core_width + 2 * CORE_MARGIN, 3),
           round(core_height + 2 * CORE_MARGIN, 3))
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3),
            round(CORE_MARGIN + core_height, 3))
    report.append(f"die                   {die[2]:.3f} x {die[3]:.3f} um")
    return die, core, lines


def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def top_shape(revision, sizes, report):
    slice_width, height = sizes["wbf_slice"]
    ctrl_width, ctrl_height = sizes["wbf_ctrl"]
    if abs(ctrl_height - height) > 0.01:
        sys.exit("floorplan: the partitions must share one height")

    # Row west to east under the north channel
    order = [("u_slice0", slice_width, "R0"), ("u_slice1", slice_width, "R0"),
             ("u_ctrl", ctrl_width, "R0"), ("u_slice2", slice_width, "MY"),
             ("u_slice3", slice_width, "MY")]
    width = sum(item[1] for item in order) + CHANNEL * (len(order) - 1) + 2 * EDGE_MARGIN
    width = snap_up(width, SITE_WIDTH)
    upper = CHANNEL + height + BAND + STRIP

    # Notch from the east edge to part of u_slice1, a quarter of the box
    notch_west = EDGE_MARGIN + slice_width + CHANNEL + NOTCH_WEST_FRACTION * slice_width
    notch_west = snap_down(notch_west, SITE_WIDTH)
    notch_width = width - notch_west
    notch_height = NOTCH_SHARE * width * upper / (notch_width - NOTCH_SHARE * width)
    notch_height = snap_up(notch_height, ROW_HEIGHT)
    box_height = snap_up(upper + notch_height, ROW_HEIGHT)
    notch_height = box_height - upper

    # Revision B moves the notch's north edge over the strip
    notch_north = notch_height + (STRIP if revision == "B" else 0.0)
    die = [(0, 0), (notch_west, 0), (notch_west, notch_north), (width, notch_north),
           (width, box_height), (0, box_height)]
    core = [(CORE_MARGIN, CORE_MARGIN), (notch_west - CORE_MARGIN, CORE_MARGIN),
            (notch_west - CORE_MARGIN, notch_north + CORE_MARGIN),
            (width - CORE_MARGIN, notch_north + CORE_MARGIN),
            (width - CORE_MARGIN, box_height - CORE_MARGIN),
            (CORE_MARGIN, box_height - CORE_MARGIN)]
    die = [(round(x, 3), round(y, 3)) for x, y in die]
    core = [(round(x, 3), round(y, 3)) for x, y in core]

    box_area = width * box_height
    outline_a = box_area - notch_width * notch_height
    strip_area = notch_width * STRIP
    report.append(f"level                 wbf, revision {revision}")
    report.append(f"partitions            wbf_slice {slice_width} x {height} um, "
                  f"wbf_ctrl {ctrl_width} x {ctrl_height} um")
    report.append(f"bounding box          {width:.3f} x {box_height:.3f} um")
    report.append(f"notch                 {notch_width:.3f} x {notch_height:.3f} um "
                  f"(revision A), {notch_area_share(notch_width, notch_height, box_area):.1%} of the box")
    report.append(f"strip                 {notch_width:.3f} x {STRIP} um, "
                  f"{strip_area / outline_a:.1%} of the revision A outline")
    report.append(f"outline               {polygon_area(die):.0f} um2 (revision {revision})")

    lines = {"fp_revision": revision, "fp_box_width": width, "fp_box_height": box_height,
             "fp_notch_west": notch_west, "fp_notch_north": notch_north,
             "fp_band_south": notch_height + STRIP, "fp_channel": CHANNEL,
             "fp_strip": STRIP}
    x = EDGE_MARGIN
    y = box_height - CHANNEL - height
    for name, part_width, orientation in order:
        lines[f"fp_place({name})"] = f"{{{x:.3f} {y:.3f} {orientation}}}"
        lines[f"fp_size({name})"] = f"{{{part_width:.3f} {height:.3f}}}"
        report.append(f"{name:<21} at ({x:.3f}, {y:.3f}) {orientation}")
        x = snap_up(x + part_width + CHANNEL, SITE_WIDTH)
    return die, core, lines


def notch_area_share(width, height, box_area):
    return width * height / box_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--revision", default="B", choices=["A", "B"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = []
    for pattern in args.lib:
        libs += sorted(glob.glob(pattern))
    print(f"floorplan: reading {len(libs)} Liberty files and {args.netlist}")
    areas = liberty_areas(libs)
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist, args.level)
    report = []

    if args.level == "wbf":
        die, core, lines = top_shape(args.revision, sizes, report)
        die_text = " ".join(f"{x} {y}" for x, y in die)
        core_text = " ".join(f"{x} {y}" for x, y in core)
        top_cells = cell_area(masters, areas, {"wbf_slice", "wbf_ctrl"})
        report.append(f"top cell area         {top_cells:.1f} um2")
    else:
        ports = netlist_ports(args.netlist, args.level)
        die, core, lines = partition_shape(args.level, masters, ports, areas, sizes, report)
        die_text = " ".join(str(value) for value in die)
        core_text = " ".join(str(value) for value in core)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n")
        handle.write(f"export DIE_AREA = {die_text}\n")
        handle.write(f"export CORE_AREA = {core_text}\n")
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n")
        for name, value in lines.items():
            handle.write(f"set ::{name} {value}\n")
    with open(os.path.join(args.out, "floorplan.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

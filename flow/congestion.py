#!/usr/bin/env python3
# Channel congestion from routing guides

import argparse
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_floorplan(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::(\w+)(\((\w+)\))? (.*)", line.strip())
            if not match:
                continue
            name, _, key, value = match.groups()
            value = value.strip("{}").split()
            if key:
                values.setdefault(name, {})[key] = [float(v) if re.match(r"[\d.-]+$", v) else v
                                                    for v in value]
            else:
                values[name] = float(value[0]) if re.match(r"[\d.-]+$", value[0]) else value[0]
    return values


def read_pitches(path):
    pitches = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*PITCH\s+([\d.]+)", line)
            if match and layer:
                pitches[layer] = float(match.group(1))
    return pitches


def read_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"congestion: no units in {path}")


def read_guides(path, units):
    guides = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net:
                x1, y1, x2, y2 = (int(value) / units for value in words[:4])
                guides.append((net, words[4], x1, y1, x2, y2))
    if not guides:
        sys.exit(f"congestion: no guides in {path}")
    return guides


def crossing(guides, layers, axis, at, low, high):
    """Nets per layer whose guides cross the line axis = at between low and high."""
    nets = {layer: set() for layer in layers}
    for net, layer, x1, y1, x2, y2 in guides:
        if layer not in nets:
            continue
        if axis == "x" and x1 < at < x2 and y2 > low and y1 < high:
            nets[layer].add(net)
        if axis == "y" and y1 < at < y2 and x2 > low and x1 < high:
            nets[layer].add(net)
    return nets


def frange(start, stop, step):
    while start < stop:
        yield start
        start += step


def report_cut(out, title, guides, pitches, layers, axis, at, low, high):
    nets = crossing(guides, layers, axis, at, low, high)
    span = high - low
    total = set().union(*nets.values())
    out.append(f"{title}")
    out.append(f"  cut {axis} = {at:.1f} um over {low:.1f}-{high:.1f} um, {len(total)} nets")
    for layer in layers:
        tracks = span / pitches[layer]
        out.append(f"  {layer}: {len(nets[layer]):4d} nets on {tracks:6.0f} tracks, "
                   f"{len(nets[layer]) / tracks:5.1%}")
    paired = [layer for layer in layers if layer in ("M4", "M6", "M5", "M7")]
    if paired:
        used = sum(len(nets[layer]) for layer in paired)
        tracks = sum(span / pitches[layer] for layer in paired)
        out.append(f"  {' and '.join(paired)}: {used / tracks:5.1%}")
    return len(total)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = read_floorplan(args.floorplan)
    pitches = read_pitches(args.lef)
    units = read_units(args.def_file)
    guides = read_guides(args.guide, units)
    print(f"congestion: {len(guides)} guide boxes read")

    place = plan["fp_place"]
    size = plan["fp_size"]

    def box(name):
        x, y = place[name][0], place[name][1]
        return x, y, x + size[name][0], y + size[name][1]

    slice1 = box("u_slice1")
    slice2 = box("u_slice2")
    ctrl = box("u_ctrl")
    row_south, row_north = ctrl[1], ctrl[3]
    top = plan["fp_box_height"]
    band_south = plan["fp_band_south"]
    out = [f"Top global route, revision {plan['fp_revision']}", ""]

    # North channel over each inner slice
    for name, part in (("u_slice1", slice1), ("u_slice2", slice2)):
        middle = (part[0] + part[2]) / 2
        report_cut(out, f"North channel over {name}", guides, pitches, HORIZONTAL,
                   "x", middle, row_north, top)

    # Band above the notch, west and east of the control
    for title, part in (("west of the control", slice1), ("east of the control", slice2)):
        middle = (part[0] + part[2]) / 2
        report_cut(out, f"Band {title}, under the middle of the inner slice", guides, pitches,
                   HORIZONTAL, "x", middle, band_south, row_south)

    # Channels beside the control, across and along
    for title, west, east in (("west", slice1[2], ctrl[0]), ("east", ctrl[2], slice2[0])):
        middle = (west + east) / 2
        report_cut(out, f"Channel {title} of the control, across", guides, pitches,
                   HORIZONTAL, "x", middle, row_south, row_north)
        busiest = max((len(set().union(*crossing(guides, VERTICAL, "y", y, west, east).values())), y)
                      for y in frange(row_south + 0.5, row_north, 1.0))[1]
        report_cut(out, f"Channel {title} of the control, along, at its busiest height", guides,
                   pitches, VERTICAL, "y", busiest, west, east)

    # Overflow as the router reported it
    out.append("")
    with open(args.log) as handle:
        log = handle.read()
    overflow = re.findall(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", log)
    if not overflow:
        sys.exit(f"congestion: no overflow table in {args.log}")
    out.append(f"Global route overflow: {overflow[-1]} (last table of the log)")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()

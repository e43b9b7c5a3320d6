#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Targets of the specification
UTILIZATION = {"wbf_slice": 0.46, "wbf_ctrl": 0.58}
UTILIZATION_GROWTH = 0.06
HOLD_ROOM_UM2 = {"wbf_slice": 1136 * 5 * 0.0729}
CHAINS = {"wbf_slice": 2, "wbf_ctrl": 2, "wbf": 2}
PLAIN_FLOPS = {"wbf": r".*reset_sync.*"}

# Planned edge of each port, by pattern
PIN_SIDES = {
    "wbf_slice": [
        (r"opnd\d_data", "north"),
        (r"(fma0|fma1|perm)_(valid|tag|mask|data)", "north"),
        (r"sel_(valid|code)", "east north half"),
        (r"(wr_enable|wr_sources|alloc_valid|alloc_entry)", "east south half"),
        (r"gate_enable", "east"),
        (r"(rd_valid|rd_tag|rd_fresh|rd_early|ld_valid|ld_tag|ld_mask|ld_data)", "south"),
        (r"(clk|reset_in|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
    ],
    "wbf_ctrl": [
        (r"(fma0|fma1|perm|ld)_(valid|tag|mask|credit)", "north"),
        (r"opnd_valid", "north"),
        (r"(sel_valid|sel_code)", "west or east north half"),
        (r"(wr_enable|wr_sources|alloc_valid|alloc_entry)", "west or east south half"),
        (r"gate_enable", "west or east"),
        (r"(iss_\w+|rd_valid|rd_tag|rd_fresh|rd_early|cfg_enable|cfg_priority)", "south"),
        (r"(clk|reset_in|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
    ],
    "wbf": [
        (r"(fma0|fma1|perm)_(valid|tag|mask|data|credit)", "north"),
        (r"opnd(\d_data|_valid)", "north"),
        (r"ld_\w+", "notch"),
        (r"iss_\w+", "west"),
        (r"(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
    ],
}

# Orientation of each macro, by master and instance
ORIENTATION = {
    "wbf": {"u_slice0": "N", "u_slice1": "N", "u_ctrl": "N", "u_slice2": "FN", "u_slice3": "FN"},
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Design:
    pass


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design.die = die
    design.box = (min(x for x, _ in die), min(y for _, y in die),
                  max(x for x, _ in die), max(y for _, y in die))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design.rows = [(int(x) / units, int(y) / units, int(n) * int(sx) / units)
                   for x, y, n, _, sx, _ in rows]

    design.components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match:
            name, master, x, y, orient = match.groups()
            design.components[name] = (master, int(x) / units, int(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            design.components[name] = (master, None, None, None)

    design.pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            design.pins[name] = (None, None, None)
            continue
        design.pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    design.nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])

    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    design.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special.group(0))) if special else set()
    return design


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_settings(path):
    settings = {}
    folder = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        include = re.match(r"include \$\(FLOW_DIR\)/(\S+)", line)
        if include:
            settings.update(read_settings_file(os.path.join(folder, include.group(1))))
    settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (\w+)\s*\??=\s*(.*)", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def edge_of(design, x, y, notch):
    x0, y0, x1, y1 = design.box
    tolerance = 0.5
    if abs(y - y1) < tolerance:
        return "north"
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    if notch and (abs(y - notch[1]) < tolerance and x >= notch[0] - tolerance or
                  abs(x - notch[0]) < tolerance and y <= notch[1] + tolerance):
        return "notch"
    if abs(y - y0) < tolerance:
        return "south"
    return "inside"


def notch_corner(design):
    """Inner corner of an L outline, or None for a rectangle."""
    x0, y0, x1, y1 = design.box
    for x, y in design.die:
        if x0 < x < x1 and y0 < y < y1:
            return (x, y)
    return None


def check_utilization(level, design, sizes, report):
    if level not in UTILIZATION:
        report.append("utilization: no target at this level")
        return []
    rows_x0 = min(x for x, _, _ in design.rows)
    rows_x1 = max(x + width for x, _, width in design.rows)
    rows_y0 = min(y for _, y, _ in design.rows)
    rows_y1 = max(y for _, y, _ in design.rows) + 0.27
    core = (rows_x1 - rows_x0) * (rows_y1 - rows_y0)
    area = 0.0
    for name, (master, _, _, _) in design.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height, _ = sizes[master]
        area += width * height
    hold = HOLD_ROOM_UM2.get(level, 0.0)
    placed = area / core
    with_hold = (area + hold) / core
    target = UTILIZATION[level]
    report.append(f"utilization: {placed:.1%} placed, {with_hold:.1%} with hold room, "
                  f"target {target:.0%}, core {rows_x1 - rows_x0:.2f} x {rows_y1 - rows_y0:.2f} um")
    if with_hold > target + UTILIZATION_GROWTH:
        return [f"utilization {with_hold:.1%} with hold room is over {target + UTILIZATION_GROWTH:.0%}"]
    return []


def check_keepouts(design, sizes, settings, report):
    keepout = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    failures = []
    macros = []
    for name, (master, x, y, orient) in design.components.items():
        if sizes[master][2] == "BLOCK":
            width, height, _ = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x - keepout, y - keepout, x + width + keepout, y + height + keepout))
    crowded = 0
    for name, (master, x, y, orient) in design.components.items():
        if sizes[master][2] == "BLOCK" or x is None:
            continue
        width, height, _ = sizes[master]
        for macro, mx0, my0, mx1, my1 in macros:
            if x < mx1 - 1e-3 and x + width > mx0 + 1e-3 and y < my1 - 1e-3 and y + height > my0 + 1e-3:
                crowded += 1
                if crowded <= 5:
                    failures.append(f"keep-out: {name} lies within {keepout} um of {macro}")
    report.append(f"keep-outs: {len(macros)} macros, {keepout} um, {crowded} cells inside")
    return failures


def check_pin_sides(level, design, report):
    notch = notch_corner(design)
    x0, y0, x1, y1 = design.box
    middle = (y0 + y1) / 2
    failures = []
    used = {pattern: 0 for pattern, _ in PIN_SIDES[level]}
    counts = {}
    for name, (layer, x, y) in design.pins.items():
        if x is None:
            failures.append(f"pin sides: {name} is not placed")
            continue
        edge = edge_of(design, x, y, notch)
        counts[edge] = counts.get(edge, 0) + 1
        for pattern, side in PIN_SIDES[level]:
            if not re.match(pattern, name):
                continue
            used[pattern] += 1
            allowed = side.replace(" north half", "").replace(" south half", "").split(" or ")
            if edge not in allowed:
                failures.append(f"pin sides: {name} is on the {edge} edge, planned {side}")
            elif side.endswith("north half") and y < middle or side.endswith("south half") and y > middle:
                failures.append(f"pin sides: {name} is at y {y:.1f}, planned {side}")
            break
        else:
            failures.append(f"pin sides: {name} has no planned edge")
    for pattern, count in used.items():
        if count == 0:
            failures.append(f"pin sides: no pin matches {pattern}")
    lengths = edge_lengths(design, notch)
    densities = ", ".join(f"{edge} {count} ({count / lengths[edge]:.1f}/um)"
                          for edge, count in sorted(counts.items()) if edge in lengths)
    report.append(f"pin sides: {len(design.pins)} pins; {densities}")
    return failures[:20]


def edge_lengths(design, notch):
    x0, y0, x1, y1 = design.box
    lengths = {"north": x1 - x0, "west": y1 - y0, "east": y1 - y0, "south": x1 - x0}
    if notch:
        lengths["south"] = notch[0] - x0
        lengths["east"] = y1 - notch[1]
        lengths["notch"] = (x1 - notch[0]) + (notch[1] - y0)
    return lengths


def check_orientation(level, design, sizes, report):
    failures = []
    if level == "wbf_slice":
        x0, _, x1, _ = design.box
        middle = (x0 + x1) / 2
        rows = {}
        srams = [(name, x, y, orient) for name, (master, x, y, orient) in design.components.items()
                 if master == "fakeregfile_64x64"]
        if len(srams) != 8:
            failures.append(f"macro orientation: {len(srams)} SRAMs, 8 expected")
        width = sizes["fakeregfile_64x64"][0]
        for name, x, y, orient in srams:
            west = x + width / 2 < middle
            # Pins lie on the west edge at N, on the east edge at FN
            wanted = "FN" if west else "N"
            if orient != wanted:
                failures.append(f"macro orientation: {name} is {orient}, its pins must face the middle ({wanted})")
            rows.setdefault(round(y, 1), []).append(west)
        for y, sides in rows.items():
            if sorted(sides) != [False, True]:
                failures.append(f"macro orientation: the SRAMs at y {y} are not one copy on each side")
        report.append(f"macro orientation: {len(srams)} SRAMs in {len(rows)} rows")
    elif level in ORIENTATION:
        for name, wanted in ORIENTATION[level].items():
            if name not in design.components:
                failures.append(f"macro orientation: {name} is missing")
                continue
            orient = design.components[name][3]
            if orient != wanted:
                failures.append(f"macro orientation: {name} is {orient}, planned {wanted}")
        report.append(f"macro orientation: {len(ORIENTATION[level])} partitions")
    else:
        report.append("macro orientation: no macros at this level")
    return failures


def check_chains(level, design, report):
    failures = []
    net_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    scan_flops = {name for name, (master, _, _, _) in design.components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _, _, _) in design.components.items()
             if master.startswith("DFF") and not re.match(PLAIN_FLOPS.get(level, "$^"), name)]
    if plain:
        failures.append(f"chains: {len(plain)} flops without scan, such as {plain[0]}")
    loads = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            loads.setdefault(net, []).append((inst, pin))
    masters = {name: master for name, (master, _, _, _) in design.components.items()}

    def follow(net):
        """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", masters.get(inst, "")) and pin == "A":
                    pending.append(net_of.get((inst, "Y")))
        return found

    seen = set()
    chains = []
    for name in sorted(design.pins):
        if not re.match(r"scan_in\[\d+\]$", name):
            continue
        reached = follow(net_of.get(("PIN", name)))
        length = 0
        end = None
        while reached:
            if len(reached) != 1:
                failures.append(f"chains: {len(reached)} scan inputs follow {reached[0][0]}")
                break
            flop, pin = reached[0]
            if flop == "PIN":
                end = pin
                break
            if flop in seen:
                failures.append(f"chains: {flop} is reached twice")
                break
            seen.add(flop)
            length += 1
            reached = follow(net_of.get((flop, "QN")))
        if length:
            if end is None:
                failures.append(f"chains: the chain from {name} does not reach a scan output")
            chains.append((name, end, length))
    missing = scan_flops - seen
    if missing:
        failures.append(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(chains) != CHAINS[level]:
        failures.append(f"chains: {len(chains)} chains, {CHAINS[level]} planned")
    lengths = ", ".join(f"{start} to {end} {length}" for start, end, length in chains)
    report.append(f"chains: {len(scan_flops)} scan flops; {lengths}")
    return failures


def check_layers(level, design, settings, limits, report):
    failures = []
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    maximum = settings.get("MAX_ROUTING_LAYER")
    if maximum != top:
        failures.append(f"routing layers: MAX_ROUTING_LAYER is {maximum}, the limit is {top}")
    rank = LAYER_ORDER.index
    for name, (layer, _, _) in design.pins.items():
        if layer and rank(layer) > rank(top):
            failures.append(f"routing layers: pin {name} is on {layer}, above {top}")
            break
    high = [layer for layer in design.supply_layers if rank(layer) > rank(supply)]
    if high:
        failures.append(f"routing layers: supply on {', '.join(sorted(high))}, above {supply}")
    if supply not in design.supply_layers:
        failures.append(f"routing layers: no supply straps on {supply}")
    report.append(f"routing layers: signals to {maximum}, supply on {', '.join(sorted(design.supply_layers))}")
    return failures


def check(level, def_path, settings_path, limits_path, lefs):
    print(f"check_floorplan: {level} from {def_path}")
    design = read_def(def_path)
    sizes = read_sizes(lefs)
    settings = read_settings(settings_path)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    unknown = sorted({master for master, _, _, _ in design.components.values()} - set(sizes))
    if unknown:
        return [f"no LEF for {', '.join(unknown[:5])}"]
    report = []
    failures = []
    failures += check_utilization(level, design, sizes, report)
    failures += check_keepouts(design, sizes, settings, report)
    failures += check_pin_sides(level, design, report)
    failures += check_orientation(level, design, sizes, report)
    failures += check_chains(level, design, report)
    failures += check_layers(level, design, settings, limits, report)
    for line in report:
        print(f"  {line}")
    for line in failures:
        print(f"  FAIL {line}")
    return failures


def self_test(folder, lefs):
    """Each bad case must fail on the check that its expect file names."""
    cases = sorted(glob.glob(os.path.join(folder, "*.def")))
    if not cases:
        print(f"check_floorplan: no cases in {folder}")
        return 1
    wrong = 0
    for case in cases:
        stem = case[:-4]
        with open(stem + ".expect") as handle:
            level, settings, expected = [line.strip() for line in handle if line.strip()][:3]
        limits = os.path.join("signoff", f"{level}.limits.toml")
        failures = check(level, case, os.path.join(folder, settings), limits, lefs)
        if expected == "pass":
            hit = not failures
        else:
            hit = any(line.startswith(expected) for line in failures)
        print(f"check_floorplan: case {os.path.basename(case)} expects {expected}: {'ok' if hit else 'WRONG'}")
        wrong += not hit
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--sram-lef")
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--self-test")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(args.sram_lef or os.path.join(PLATFORM_LEF, "fakeregfile_64x64.lef"))
    lefs += args.partition_lef
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        print(f"check_floorplan: missing {', '.join(missing)}")
        return 1

    if args.self_test:
        return self_test(args.self_test, lefs)
    for path in (args.def_file, args.settings):
        if not path or not os.path.exists(path):
            print(f"check_floorplan: missing input {path}")
            return 1
    limits = os.path.join("signoff", f"{args.level}.limits.toml")
    failures = check(args.level, args.def_file, args.settings, limits, lefs)
    print(f"check_floorplan: {args.level} {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

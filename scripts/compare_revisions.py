#!/usr/bin/env python3
"""Revision comparison of the top: partition GDS and outer pins."""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
import tempfile

UNIT_TOLERANCE = 0


def read_def(path):
    """Die polygon, pins and components of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    die = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not placed:
            raise ValueError(f"{path}: pin {name.group(1)} has no shape or place")
        pins[name.group(1)] = (layer.group(1), tuple(map(int, layer.groups()[1:])),
                               (int(placed.group(1)), int(placed.group(2))), placed.group(3))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1), re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return units, die, pins, components


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def rectilinear(points):
    """Corner list of a DIEAREA, given as a rectangle or a polygon."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def compare_pins(def_a, def_b, notch_patterns, strip_um, report):
    units_a, die_a, pins_a, components_a = read_def(def_a)
    units_b, die_b, pins_b, components_b = read_def(def_b)
    failures = []
    if units_a != units_b:
        return [f"DEF units differ: {units_a} and {units_b}"]
    strip = round(strip_um * units_a)
    report.append(f"outline: revision A {polygon_area(rectilinear(die_a)) / units_a ** 2:.1f} um2, "
                  f"revision B {polygon_area(rectilinear(die_b)) / units_b ** 2:.1f} um2, "
                  f"ceded {(polygon_area(rectilinear(die_a)) - polygon_area(rectilinear(die_b))) / units_a ** 2:.1f} um2")
    if set(pins_a) != set(pins_b):
        failures.append(f"pins: {len(set(pins_a) ^ set(pins_b))} ports are in one revision only")
    notch = sorted(name for name in pins_a if any(fnmatch.fnmatch(name, p) for p in notch_patterns))
    outer = sorted(set(pins_a) - set(notch))
    moved = [name for name in outer if name in pins_b and pins_a[name] != pins_b[name]]
    for name in moved[:5]:
        failures.append(f"pins: outer pin {name} moved from {pins_a[name][2]} to {pins_b[name][2]}")
    if len(moved) > 5:
        failures.append(f"pins: {len(moved) - 5} more outer pins moved")
    report.append(f"outer pins: {len(outer)}, unmoved {len(outer) - len(moved)}")

    # Notch pins keep their layer, shape and order along their edge
    edges = {}
    for name in notch:
        if name not in pins_b:
            continue
        layer_a, box_a, (xa, ya), _ = pins_a[name]
        layer_b, box_b, (xb, yb), _ = pins_b[name]
        if layer_a != layer_b or (box_a[2] - box_a[0], box_a[3] - box_a[1]) != (box_b[2] - box_b[0], box_b[3] - box_b[1]):
            failures.append(f"pins: notch pin {name} changed layer or size")
        along = "x" if box_a[2] - box_a[0] < box_a[3] - box_a[1] else "y"
        edges.setdefault((along, layer_a), []).append((name, xa, ya, xb, yb))
    for (along, layer), members in sorted(edges.items()):
        index = 1 if along == "x" else 2
        order_a = [m[0] for m in sorted(members, key=lambda m: (m[index], m[0]))]
        order_b = [m[0] for m in sorted(members, key=lambda m: (m[index + 2], m[0]))]
        if order_a != order_b:
            failures.append(f"pins: the {len(members)} notch pins on {layer} along {along} changed order")
        shifts = sorted({(m[3] - m[1], m[4] - m[2]) for m in members})
        text = ", ".join(f"({dx / units_a:.3f}, {dy / units_a:.3f}) um" for dx, dy in shifts[:3])
        report.append(f"notch pins on {layer} along {along}: {len(members)}, order kept "
                      f"{'yes' if order_a == order_b else 'no'}, moved by {text}")
        if along == "x" and shifts != [(0, strip)]:
            failures.append(f"pins: notch pins on {layer} along x moved by {text}, not by the strip of {strip_um} um")

    # Partitions stay where they are
    partitions = [name for name, value in components_a.items() if value[0] in ("wbf_slice", "wbf_ctrl")]
    for name in partitions:
        if components_b.get(name) != components_a[name]:
            failures.append(f"partitions: {name} is at {components_b.get(name)} in revision B, {components_a[name]} in A")
    report.append(f"partitions: {len(partitions)} in the same place and orientation"
                  if not any(f.startswith("partitions") for f in failures) else "partitions: moved")
    if not partitions:
        failures.append("partitions: none found")
    return failures


def cell_digest(layout, cell, memo):
    """Digest of a cell with everything below it: shapes and placements."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    import klayout.db as db
    digest = hashlib.sha256()
    digest.update(cell.name.encode())
    for layer in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        # A merge that reads a library cell from several files repeats its
        # shapes, so equal shapes count once
        shapes = sorted({str(shape) for shape in cell.shapes(layer).each()})
        if shapes:
            info = layout.get_info(layer)
            digest.update(f"L{info.layer}/{info.datatype}:{len(shapes)}".encode())
            for shape in shapes:
                digest.update(shape.encode())
    placements = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        array = instance.cell_inst
        repeat = f" {array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else ""
        placements.append(f"{cell_digest(layout, child, memo)} {array.cplx_trans}{repeat}")
    for placement in sorted(placements):
        digest.update(placement.encode())
    memo[cell.cell_index()] = digest.hexdigest()
    return memo[cell.cell_index()]


def compare_gds(gds_files, cells, report):
    import klayout.db as db
    digests = {}
    for label, path in gds_files:
        layout = db.Layout()
        layout.read(path)
        memo = {}
        for name in cells:
            cell = layout.cell(name)
            digests[(label, name)] = cell_digest(layout, cell, memo) if cell else None
    failures = []
    for name in cells:
        # The two revisions must hold every cell, a partition's own file its own
        found = {label: digests[(label, name)] for label, _ in gds_files}
        missing = [label for label, _ in gds_files[:2] if found[label] is None]
        if missing:
            failures.append(f"gds: no cell {name} in {', '.join(missing)}")
            continue
        found = {label: digest for label, digest in found.items() if digest is not None}
        same = len(set(found.values())) == 1
        report.append(f"gds {name}: {'identical' if same else 'different'} in "
                      f"{', '.join(found)} (digest {next(iter(found.values()))[:12]})")
        if not same:
            failures.append(f"gds: cell {name} differs between {', '.join(found)}")
    return failures


def self_test():
    """The comparison must fail on a moved outer pin, a reordered notch and a changed cell."""
    import klayout.db as db
    work = tempfile.mkdtemp(prefix="compare_revisions_")
    pins_a = {"clk": (1000, 0), "opnd_a": (5000, 20000), "ld_a": (8000, 10000), "ld_b": (9000, 10000)}

    def write_def(path, pins, die, slice_x=2000):
        lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;",
                 "COMPONENTS 1 ;", f"    - u_slice0 wbf_slice + PLACED ( {slice_x} 12000 ) N ;", "END COMPONENTS",
                 f"PINS {len(pins)} ;"]
        for name, (x, y) in pins.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M5 ( -12 -120 ) ( 12 120 )\n        + PLACED ( {x} {y} ) N ;")
        lines += ["END PINS", "END DESIGN"]
        open(path, "w").write("\n".join(lines) + "\n")

    die_a = [(0, 0), (10000, 0), (10000, 20000), (0, 20000)]
    die_b = [(0, 0), (7000, 0), (7000, 11000), (10000, 11000), (10000, 20000), (0, 20000)]
    write_def(f"{work}/a.def", pins_a, die_a)
    good = dict(pins_a, ld_a=(8000, 11000), ld_b=(9000, 11000))
    write_def(f"{work}/good.def", good, die_b)
    bad_cases = {
        "outer pin moved": dict(good, opnd_a=(5048, 20000)),
        "notch order": dict(good, ld_a=(9000, 11000), ld_b=(8000, 11000)),
        "notch not moved by the strip": dict(pins_a),
    }
    failed = 0
    if compare_pins(f"{work}/a.def", f"{work}/good.def", ["ld_*"], 1.0, []):
        print("compare self-test: the good case fails")
        failed += 1
    for label, pins in bad_cases.items():
        write_def(f"{work}/bad.def", pins, die_b)
        if not compare_pins(f"{work}/a.def", f"{work}/bad.def", ["ld_*"], 1.0, []):
            print(f"compare self-test: '{label}' passes")
            failed += 1
        else:
            print(f"compare self-test: '{label}' fails as it must")
    write_def(f"{work}/moved.def", good, die_b, slice_x=2048)
    if not compare_pins(f"{work}/a.def", f"{work}/moved.def", ["ld_*"], 1.0, []):
        print("compare self-test: 'partition moved' passes")
        failed += 1
    else:
        print("compare self-test: 'partition moved' fails as it must")

    # Two layouts whose partition differs in one shape
    for label, shift in (("a", 0), ("b", 0), ("c", 1)):
        layout = db.Layout()
        layout.dbu = 0.001
        part = layout.create_cell("wbf_slice")
        part.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100 + shift, 50))
        top = layout.create_cell("wbf")
        top.insert(db.CellInstArray(part.cell_index(), db.Trans(db.Point(1000, 0))))
        layout.write(f"{work}/{label}.gds")
    if compare_gds([("A", f"{work}/a.gds"), ("B", f"{work}/b.gds")], ["wbf_slice"], []):
        print("compare self-test: identical cells differ")
        failed += 1
    if not compare_gds([("A", f"{work}/a.gds"), ("B", f"{work}/c.gds")], ["wbf_slice"], []):
        print("compare self-test: 'partition shape changed' passes")
        failed += 1
    else:
        print("compare self-test: 'partition shape changed' fails as it must")
    print("compare self-test: PASS" if failed == 0 else f"compare self-test: FAIL ({failed})")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-a")
    parser.add_argument("--def-b")
    parser.add_argument("--gds", action="append", default=[], help="LABEL=PATH, two or more")
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--notch", action="append", default=[], help="pattern of the notch-edge ports")
    parser.add_argument("--strip", type=float, default=14.0)
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    for path in [args.def_a, args.def_b] + [item.split("=", 1)[1] for item in args.gds]:
        if not path or not os.path.isfile(path):
            print(f"compare: missing input {path}")
            sys.exit(1)
    report = []
    print("compare: pins and partitions of the two DEFs")
    failures = compare_pins(args.def_a, args.def_b, args.notch, args.strip, report)
    print("compare: partition cells of the GDS files")
    failures += compare_gds([tuple(item.split("=", 1)) for item in args.gds], args.cell, report)
    report += failures
    report.append("compare: PASS" if not failures else f"compare: FAIL ({len(failures)})")
    print("\n".join(report))
    if args.out:
        open(args.out, "w").write("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

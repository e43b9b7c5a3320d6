#!/usr/bin/env python3
# Pin table of the top

import argparse
import glob
import os
import re
import sys
import tempfile
import textwrap
from collections import Counter

# Interfaces of the top, by port name
INTERFACES = [
    ("Pipe results", r"(fma0|fma1|perm)_(valid|tag|mask|data)(\[\d+\])?$"),
    ("Load return", r"ld_(valid|tag|mask|data)(\[\d+\])?$"),
    ("Credits", r"(fma0|fma1|perm|ld)_credit$"),
    ("Issue channel", r"iss_(valid|cfg|src_valid|src_tag|ready)(\[\d+\])?$"),
    ("Operands", r"opnd(_valid|\d_data)(\[\d+\])?$"),
    ("Configuration", r"cfg_\w+(\[\d+\])?$"),
    ("Clock, reset and test", r"(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$"),
]
SINGLE_PINS = ["clk", "rst_n", "scan_en", "test_mode"]
EDGES = ["north", "west", "south", "east", "notch north", "notch west"]
ALONG = {"north": "x", "south": "x", "notch north": "x", "west": "y", "east": "y", "notch west": "y"}

# Pins stand up to this far inside their edge: the notch pins sit
# 0.096 um inside it, for the router's spacing to the notch
TOLERANCE_UM = 0.5

# Pin shapes of the eight orientations, as (x, y) of the shape's corner
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class PinTableError(Exception):
    pass


class Outline:
    """Die of a top: a rectangle, or an L whose notch is the missing
    rectangle at the southeast corner."""

    def __init__(self, points):
        points = simplify(points)
        self.points = points
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        x0, y0, x1, y1 = self.box
        inner = [(x, y) for x, y in points if x0 < x < x1 and y0 < y < y1]
        if len(points) == 4 and not inner:
            self.notch = None
        elif len(points) == 6 and len(inner) == 1 and (x1, y0) not in points \
                and (inner[0][0], y0) in points and (x1, inner[0][1]) in points:
            self.notch = (inner[0][0], y0, x1, inner[0][1])
        else:
            raise PinTableError("the die is neither a rectangle nor an L with its notch at the southeast: "
                                + " ".join(f"({x:.3f}, {y:.3f})" for x, y in points))
        self.edges = []
        for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
            if ay == by:
                self.edges.append((self.edge_name("h", ay), "x", ay, min(ax, bx), max(ax, bx)))
            else:
                self.edges.append((self.edge_name("v", ax), "y", ax, min(ay, by), max(ay, by)))

    def edge_name(self, direction, position):
        x0, y0, x1, y1 = self.box
        if direction == "h":
            return {y1: "north", y0: "south"}.get(position, "notch north")
        return {x0: "west", x1: "east"}.get(position, "notch west")

    def inward(self, name):
        """Sign of the step from the edge into the die, across it."""
        return -1 if name in ("north", "east", "notch west") else 1

    def area(self):
        x0, y0, x1, y1 = self.box
        area = (x1 - x0) * (y1 - y0)
        if self.notch:
            nx0, ny0, nx1, ny1 = self.notch
            area -= (nx1 - nx0) * (ny1 - ny0)
        return area

    def classify(self, rectangle, tolerance):
        """Edge that a pin shape stands on, or a reason why it has none."""
        rx0, ry0, rx1, ry1 = rectangle
        centre = ((rx0 + rx1) / 2, (ry0 + ry1) / 2)
        found = []
        for name, along, position, start, end in self.edges:
            if along == "x":
                lengthwise, across, low, high = centre[0], centre[1], ry0, ry1
            else:
                lengthwise, across, low, high = centre[1], centre[0], rx0, rx1
            if not start - 1e-6 <= lengthwise <= end + 1e-6:
                continue
            sign = self.inward(name)
            depth = (across - position) * sign
            near = min((low - position) * sign, (high - position) * sign)
            if depth >= -1e-6 and near <= tolerance:
                found.append(name)
        if len(found) == 1:
            return found[0], None
        if found:
            return None, f"is within {tolerance} um of two edges ({', '.join(found)})"
        return None, f"at ({centre[0]:.3f}, {centre[1]:.3f}) um stands on no edge"


def simplify(points):
    """Corners of a rectilinear outline without repeats or straight joints."""
    corners = []
    for point in points:
        if not corners or corners[-1] != point:
            corners.append(point)
    if len(corners) > 1 and corners[0] == corners[-1]:
        corners.pop()
    changed = True
    while changed and len(corners) > 2:
        changed = False
        for index in range(len(corners)):
            before, here, after = corners[index - 1], corners[index], corners[(index + 1) % len(corners)]
            if before[0] == here[0] == after[0] or before[1] == here[1] == after[1]:
                del corners[index]
                changed = True
                break
    for (ax, ay), (bx, by) in zip(corners, corners[1:] + corners[:1]):
        if ax != bx and ay != by:
            raise PinTableError(f"the die has a slanted edge from ({ax}, {ay}) to ({bx}, {by})")
    return corners


def read_def(path):
    """Units, outline and signal pins of a DEF: name, layer, shape in um."""
    if not os.path.isfile(path):
        raise PinTableError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise PinTableError(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not die:
        raise PinTableError(f"{path} has no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    outline = Outline(points)

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END PINS", text, re.M | re.S)
    if not section:
        raise PinTableError(f"{path} has no pins (no PINS section)")
    declared = int(section.group(1))
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if declared == 0 or not entries:
        raise PinTableError(f"{path} has no pins")
    if len(entries) != declared:
        raise PinTableError(f"{path} declares {declared} pins and holds {len(entries)}")

    pins = {}
    supplies = {}
    for entry in entries:
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise PinTableError(f"{path}: cannot read the pin entry '{entry[:60]}'")
        name = name.group(1)
        supply = re.search(r"\+\s*USE\s+(POWER|GROUND)\b", entry) or re.search(r"\+\s*SPECIAL\b", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers or not place:
                raise PinTableError(f"{path}: pin {name} has no layer shape or no place")
            orient = place.group(3)
            if orient not in ORIENTATIONS:
                raise PinTableError(f"{path}: pin {name} has the unknown orientation {orient}")
            x, y = int(place.group(1)), int(place.group(2))
            # Signal pins are classified by their first shape, supply pins keep all
            for layer in layers if supply else layers[:1]:
                corners = [ORIENTATIONS[orient](int(layer[i]), int(layer[i + 1])) for i in (1, 3)]
                xs = [x + dx for dx, _ in corners]
                ys = [y + dy for _, dy in corners]
                shapes.append((layer[0], (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
        if name in pins or name in supplies:
            raise PinTableError(f"{path}: pin {name} is listed twice")
        if supply:
            supplies[name] = shapes
        else:
            pins[name] = shapes
    if not pins:
        raise PinTableError(f"{path} has no signal pins, only supply pins ({len(supplies)})")
    if not supplies:
        raise PinTableError(f"{path} has no supply pins")
    return outline, pins, supplies


def interface_of(name):
    for interface, pattern in INTERFACES:
        if re.match(pattern, name):
            return interface
    return None


def place_pins(path, tolerance):
    """Interface, edge, layer and centre of every signal pin of a DEF."""
    outline, pins, supplies = read_def(path)
    placed = {}
    failures = []
    for name in sorted(pins):
        interface = interface_of(name)
        if interface is None:
            failures.append(f"pin {name} belongs to no known interface")
            continue
        edges = set()
        for layer, rectangle in pins[name]:
            edge, reason = outline.classify(rectangle, tolerance)
            if edge is None:
                failures.append(f"pin {name} on {layer} {reason}")
            edges.add((edge, layer))
        if len(edges) > 1:
            failures.append(f"pin {name} has shapes on {len(edges)} edges or layers")
        if any(edge is None for edge, _ in edges) or len(edges) > 1:
            continue
        edge, layer = edges.pop()
        x0, y0, x1, y1 = pins[name][0][1]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        placed[name] = (interface, edge, layer, centre)
    if failures:
        shown = failures[:10]
        if len(failures) > 10:
            shown.append(f"and {len(failures) - 10} more")
        raise PinTableError(f"{path}: " + "; ".join(shown))
    return outline, placed, supplies


def group_pins(placed):
    """Count, span along the edge and span across it of each group."""
    groups = {}
    for interface, edge, layer, centre in placed.values():
        groups.setdefault((interface, edge, layer), []).append(centre)
    spans = {}
    for key, centres in groups.items():
        along = 0 if ALONG[key[1]] == "x" else 1
        lengthwise = [centre[along] for centre in centres]
        across = [centre[1 - along] for centre in centres]
        spans[key] = (len(centres), min(lengthwise), max(lengthwise), min(across), max(across))
    return spans


def sort_key(key):
    interface, edge, layer = key
    order = [name for name, _ in INTERFACES]
    return (order.index(interface), EDGES.index(edge), layer)


def span_text(edge, first, last, low, high):
    along = ALONG[edge]
    across = "y" if along == "x" else "x"
    text = f"{along} {first:.3f}" if first == last else f"{along} {first:.3f} to {last:.3f}"
    text += f", {across} {low:.3f}" if low == high else f", {across} {low:.3f} to {high:.3f}"
    return text


def point_text(point):
    return f"({point[0]:.3f}, {point[1]:.3f})"


def strap_text(shapes):
    """Count, centres, pitch, lengths and width of a net's straps."""
    parts = []
    for axis in ("x", "y"):
        # Vertical straps are placed along x, horizontal ones along y
        boxes = [box for _, box in shapes if (box[3] - box[1] > box[2] - box[0]) == (axis == "x")]
        if not boxes:
            continue
        low, high = (0, 2) if axis == "x" else (1, 3)
        centres = sorted(round((box[low] + box[high]) / 2, 3) for box in boxes)
        steps = Counter(round(after - before, 3) for before, after in zip(centres, centres[1:]))
        pitch = f" every {steps.most_common(1)[0][0]:.3f}" if steps else ""
        other = "y" if axis == "x" else "x"
        start, end = (1, 3) if axis == "x" else (0, 2)
        spans = Counter((box[start], box[end]) for box in boxes)
        lengths = " and ".join(f"{count} over {other} {first:.3f} to {last:.3f}"
                               for (first, last), count in sorted(spans.items()))
        widths = sorted({round(box[high] - box[low], 3) for box in boxes})
        parts.append(f"{len(boxes)} {'vertical' if axis == 'x' else 'horizontal'}, {axis} {centres[0]:.3f} to "
                     f"{centres[-1]:.3f}{pitch}, {lengths}, {' or '.join(f'{w:.3f}' for w in widths)} wide")
    return "; ".join(parts)


def outline_text(revision, outline):
    x0, y0, x1, y1 = outline.box
    text = (f"Revision {revision}'s bounding box runs from {point_text((x0, y0))} to {point_text((x1, y1))} um "
            f"({x1 - x0:.3f} x {y1 - y0:.3f} um)")
    if outline.notch is None:
        return text + ", and the die has no notch."
    nx0, ny0, nx1, ny1 = outline.notch
    return (text + f". Its notch is the rectangle from {point_text((nx0, ny0))} to {point_text((nx1, ny1))} um "
            f"({nx1 - nx0:.3f} x {ny1 - ny0:.3f} um), with its inner corner at {point_text((nx0, ny1))} um, "
            f"and the outline covers {outline.area():,.0f} um2.")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_table(revisions, out):
    """The reStructuredText page, one span column for each revision."""
    labels = [label for label, _, _, _, _ in revisions]
    paths = " and ".join(f"{path} (revision {label})" for label, path, _, _, _ in revisions)
    lines = [
        f".. Generated by scripts/pin_table.py from {paths}.",
        ".. Regenerate it with make pin-table and do not edit it by hand.",
        "",
        "Top pins",
        "========",
        "",
    ]
    for label, _, outline, _, _ in revisions:
        lines += textwrap.wrap(outline_text(label, outline), 76) + [""]
    counts = [f"{len(placed):,}" for _, _, _, placed, _ in revisions]
    counts = f"Revision {labels[0]} has {counts[0]} signal pins" + "".join(
        f" and revision {label} {count}" for label, count in zip(labels[1:], counts[1:]))
    text = (f"{counts}, besides the supply pins. Each row gives an "
            "interface's pins on one edge and layer and the span of their centres in um, first along the "
            "edge (x on the north, south and notch north edges, y on the west, east and notch west edges) "
            "and then across it.")
    if len(revisions) > 1:
        text += (f" The columns of revision {', '.join(labels[1:])} say same where the span or centre "
                 f"equals revision {labels[0]}'s.")
    lines += textwrap.wrap(text, 76) + [""]

    grouped = [group_pins(placed) for _, _, _, placed, _ in revisions]
    keys = sorted(set().union(*grouped), key=sort_key)
    header = ["Interface", "Edge", "Layer", "Pins"] + [f"Span, revision {label} (um)" for label in labels]
    rows = []
    for key in keys:
        interface, edge, layer = key
        cells = []
        counts = []
        for index, groups in enumerate(grouped):
            if key not in groups:
                cells.append("none")
                counts.append(None)
                continue
            count, first, last, low, high = groups[key]
            counts.append(count)
            text = span_text(edge, first, last, low, high)
            cells.append("same" if index > 0 and text == cells[0] and counts[0] == count else text)
        present = [count for count in counts if count is not None]
        if len(set(present)) == 1:
            count_text = f"{present[0]:,}"
        else:
            count_text = ", ".join(f"{count or 0:,} ({label})" for label, count in zip(labels, counts))
        rows.append([interface, edge, layer, count_text] + cells)
    lines += list_table("Pins by interface and edge", header, rows)
    lines.append("")

    # List the single pins of the clock, reset and test
    header = ["Pin", "Edge", "Layer"] + [f"Centre, revision {label} (um)" for label in labels]
    rows = []
    for name in SINGLE_PINS:
        found = [placed.get(name) for _, _, _, placed, _ in revisions]
        if not all(found):
            raise PinTableError(f"pin {name} is missing from revision "
                                + ", ".join(label for label, item in zip(labels, found) if not item))
        first = found[0]
        cells = [point_text(first[3])]
        cells += ["same" if item[3] == first[3] else point_text(item[3]) for item in found[1:]]
        rows.append([f"``{name}``", first[1], first[2]] + cells)
    lines += list_table("Clock, reset and test pins", header, rows)
    lines.append("")

    # Sum up the supply straps
    header = ["Net", "Layer"] + [f"Straps, revision {label} (um)" for label in labels]
    rows = []
    for name in sorted(revisions[0][4]):
        cells = []
        for label, _, _, _, supplies in revisions:
            if name not in supplies:
                raise PinTableError(f"supply pin {name} is missing from revision {label}")
            cells.append(strap_text(supplies[name]))
        layers = sorted({layer for layer, _ in revisions[0][4][name]})
        cells = [cells[0]] + ["same" if cell == cells[0] else cell for cell in cells[1:]]
        rows.append([name, ", ".join(layers)] + cells)
    lines += list_table("Supply pins", header, rows)
    lines.append("")

    # Name the interfaces that have no pins of their own
    empty = [name for name, _ in INTERFACES if not any(key[0] == name for key in keys)]
    if "Configuration" in empty:
        lines += textwrap.wrap("Configuration has no pins of its own at the top. Configuration packets "
                               "come on the issue channel with ``iss_cfg`` set.", 76) + [""]
        empty.remove("Configuration")
    if empty:
        raise PinTableError(f"no pins of {', '.join(empty)}")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def build(defs, out, tolerance):
    revisions = []
    for label, path in defs:
        print(f"pin table: reading revision {label} from {path}")
        outline, placed, supplies = place_pins(path, tolerance)
        groups = group_pins(placed)
        print(f"pin table: revision {label}, signal pins {len(placed)}, supply pins {len(supplies)}, "
              f"groups {len(groups)}")
        revisions.append((label, path, outline, placed, supplies))
    write_table(revisions, out)
    print(f"pin table: wrote {out}")


def self_test(folder, tolerance):
    """Every case must end as its first line expects: pass, or a failure
    whose message holds the expected words."""
    cases = sorted(glob.glob(os.path.join(folder, "*.def")))
    if not cases:
        print(f"pin table self-test: FAIL, no cases in {folder}")
        return 1
    wrong = 0
    bad = 0
    for case in cases:
        with open(case) as handle:
            first = handle.readline()
        expected = re.match(r"#\s*expect:\s*(.+)", first)
        if not expected:
            print(f"pin table self-test: {case} has no '# expect:' line")
            wrong += 1
            continue
        expected = expected.group(1).strip()
        bad += expected != "pass"
        with tempfile.TemporaryDirectory() as folder_out:
            try:
                build([("A", case)], os.path.join(folder_out, "pins.rst"), tolerance)
                result = "pass"
            except PinTableError as error:
                result = str(error)
                print(f"pin table self-test: {os.path.basename(case)} stopped with: {result}")
        hit = result == "pass" if expected == "pass" else result != "pass" and expected in result
        print(f"pin table self-test: {os.path.basename(case)} expects {expected}: {'ok' if hit else 'WRONG'}")
        wrong += not hit
    if bad == 0:
        print("pin table self-test: FAIL, no bad case")
        return 1
    print(f"pin table self-test: {'FAIL' if wrong else 'PASS'}, {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="REVISION=PATH")
    parser.add_argument("--out")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_UM)
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test, args.tolerance)
    if not args.defs or not args.out:
        print("pin table: FAIL, give --def REVISION=PATH at least once and --out")
        return 1
    defs = []
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path:
            print(f"pin table: FAIL, --def {item} names no revision")
            return 1
        defs.append((label, path))
    try:
        build(defs, args.out, args.tolerance)
    except PinTableError as error:
        print(f"pin table: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

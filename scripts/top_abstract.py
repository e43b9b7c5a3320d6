#!/usr/bin/env python3
"""Abstract of a level shaped to its die area."""

import argparse
import os
import re
import shutil
import sys
import tempfile
from decimal import Decimal
from fractions import Fraction

DEF_SECTIONS = ("PINS", "SPECIALNETS", "NETS")
DEF_WIRE = re.compile(r"(?:\bROUTED|\bNEW|\bFIXED|\bCOVER|\bLAYER|\bRECT|\bPOLYGON)\s+(\S+)")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class AbstractError(Exception):
    pass


def say(message):
    print(f"top-abstract: {message}", flush=True)


# Rectangles as (x1, y1, x2, y2) of exact fractions of a micron

def area(rectangles):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rectangles)


def cut(rectangle, cutter):
    """The parts of a rectangle outside the cutter, as disjoint rectangles."""
    x1, y1, x2, y2 = rectangle
    a1, b1, a2, b2 = cutter
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rectangle]
    parts = []
    if b1 > y1:
        parts.append((x1, y1, x2, b1))
    if b2 < y2:
        parts.append((x1, b2, x2, y2))
    low, high = max(y1, b1), min(y2, b2)
    if a1 > x1:
        parts.append((x1, low, a1, high))
    if a2 < x2:
        parts.append((a2, low, x2, high))
    return parts


def minus(rectangles, cutters):
    """Disjoint rectangles less every cutter; stops early once nothing is left."""
    left = list(rectangles)
    for cutter in cutters:
        if not left:
            break
        left = [part for rectangle in left for part in cut(rectangle, cutter)]
    return left


def union(rectangles):
    """Disjoint rectangles that cover the same region as the given ones."""
    pieces = []
    for rectangle in rectangles:
        pieces += minus([rectangle], pieces)
    return pieces


def polygon_rectangles(points):
    """A rectilinear polygon as disjoint rectangles, one or more for each band between its vertices' y values."""
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise AbstractError(f"a polygon of {len(points)} points")
    edges = list(zip(points, points[1:] + points[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        raise AbstractError("the polygon has an edge that is neither horizontal nor vertical")
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0] and a[1] != b[1]]
    levels = sorted({y for _, y in points})
    rectangles, open_bands = [], {}
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in vertical if bottom < middle < top)
        if len(crossings) % 2:
            raise AbstractError("the polygon does not close")
        spans = list(zip(crossings[::2], crossings[1::2]))

        # Extend a rectangle of the band below when its span goes on unchanged
        following = {}
        for span in spans:
            if span in open_bands:
                following[span] = open_bands.pop(span)
            else:
                following[span] = low
        for (x1, x2), bottom in open_bands.items():
            rectangles.append((x1, bottom, x2, low))
        open_bands = following
    for (x1, x2), bottom in open_bands.items():
        rectangles.append((x1, bottom, x2, levels[-1]))
    if not rectangles or area(rectangles) <= 0:
        raise AbstractError("the polygon encloses no area")
    return sorted(rectangles, key=lambda rectangle: (rectangle[1], rectangle[0]))


def bounding_box(rectangles):
    return (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
            max(r[2] for r in rectangles), max(r[3] for r in rectangles))


def number_text(value):
    text = format((Decimal(value.numerator) / Decimal(value.denominator)).normalize(), "f")
    if Fraction(text) != value:
        raise AbstractError(f"{float(value)} has no exact decimal form")
    return text


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def square_microns(value):
    value = float(value)
    return f"{value:,.1f} um2" if value >= 10 else f"{value:.4g} um2"


# Technology LEF

def read_tech(path):
    """Layers in order, as (name, type), with commented lines left out, and the database units."""
    if not os.path.isfile(path):
        raise AbstractError(f"technology LEF {path} is missing")
    text = "\n".join(line.split("#", 1)[0] for line in open(path, encoding="latin-1").read().splitlines())
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", match.group(2))
        if not kind:
            raise AbstractError(f"{path}: layer {match.group(1)} has no TYPE")
        layers.append((match.group(1), kind.group(1)))
    if not layers:
        raise AbstractError(f"{path} declares no layer")
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    return layers, int(units.group(1)) if units else None


def routing_stack(layers):
    """Routing and cut layers, bottom up."""
    return [name for name, kind in layers if kind in ("ROUTING", "CUT")]


def layer_range(layers, top):
    """Routing layers from the lowest up to top, with the cut layers between them."""
    stack = routing_stack(layers)
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if top not in routing:
        raise AbstractError(f"{top} is no routing layer of the technology")
    start, end = stack.index(routing[0]), stack.index(top)
    return stack[start:end + 1]


# DEF

def read_def(path, stack):
    """Design name, units, die polygon in microns and the highest layer of stack that its pins and wires use."""
    if not os.path.isfile(path):
        raise AbstractError(f"DEF {path} is missing")
    design = units = die = None
    statement = None
    section = None
    ranks = {name: index for index, name in enumerate(stack)}
    highest = -1
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            # Collect the die area statement, which may span lines
            if statement is not None:
                statement += " " + line.strip()
                if ";" in line:
                    die = statement
                    statement = None
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    statement = line.strip()
                    if ";" in line:
                        die, statement = statement, None
                elif words[0] in DEF_SECTIONS:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for name in DEF_WIRE.findall(line):
                if ranks.get(name, -1) > highest:
                    highest = ranks[name]
    if design is None:
        raise AbstractError(f"{path} names no DESIGN")
    if die is None:
        raise AbstractError(f"{path} has no DIEAREA")
    if units is None:
        raise AbstractError(f"{path} gives no UNITS DISTANCE MICRONS")
    pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)
    if len(pairs) < 2 or len(pairs) == 3:
        raise AbstractError(f"{path}: unreadable DIEAREA '{die}'")
    points = [(Fraction(int(x), units), Fraction(int(y), units)) for x, y in pairs]
    return {"design": design, "units": units, "die": points, "top": stack[highest] if highest >= 0 else None}


# Macro LEF

def tokens_of(text):
    """Tokens with their line numbers, comments left out."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        found += [(token, number) for token in TOKEN.findall(code)]
    return found


def statement_at(tokens, index):
    """The tokens of the statement from index up to its semicolon, and the index after it."""
    end = index
    while end < len(tokens) and tokens[end][0] != ";":
        end += 1
    if end == len(tokens):
        raise AbstractError(f"line {tokens[index][1]}: statement '{tokens[index][0]}' has no semicolon")
    return [token for token, _ in tokens[index:end]], end + 1


def shape_of(words, number):
    """Rectangles of a RECT or POLYGON statement."""
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [Fraction(value) for value in values]
    except ValueError:
        raise AbstractError(f"line {number}: unparsed {words[0]} '{' '.join(words)}'")
    if words[0] == "RECT":
        if len(numbers) != 4:
            raise AbstractError(f"line {number}: a RECT of {len(numbers)} numbers")
        x1, y1, x2, y2 = numbers
        return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    if len(numbers) % 2:
        raise AbstractError(f"line {number}: a POLYGON of an odd count of numbers")
    try:
        return polygon_rectangles(list(zip(numbers[::2], numbers[1::2])))
    except AbstractError as error:
        raise AbstractError(f"line {number}: {error}")


def read_lef(path):
    """Macro name, SIZE, units, pin shapes, obstructions and the lines of the OBS section of a one-macro LEF."""
    if not os.path.isfile(path):
        raise AbstractError(f"LEF {path} is missing")
    text = open(path, encoding="latin-1").read()
    tokens = tokens_of(text)
    macros = [tokens[index + 1][0] for index, (token, _) in enumerate(tokens[:-1]) if token == "MACRO"]
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    name = macros[0]
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    abstract = {"macro": name, "text": text, "units": int(units.group(1)) if units else None, "size": None,
                "pins": {}, "obs": {}, "obs_lines": None}
    index = next(index for index, (token, _) in enumerate(tokens) if token == "MACRO") + 2
    pin, layer, in_obs, obs_start = None, None, False, None
    while index < len(tokens):
        token, number = tokens[index]
        if token == "END":
            label = tokens[index + 1][0] if index + 1 < len(tokens) and tokens[index + 1][1] == number else None
            if label == name:
                break
            if in_obs and label is None:
                abstract["obs_lines"] = (obs_start, number)
                in_obs, layer = False, None
            elif pin is not None and label == pin:
                pin, layer = None, None
            index += 2 if label else 1
        elif token == "PIN":
            pin, layer = tokens[index + 1][0], None
            abstract["pins"].setdefault(pin, [])
            index += 2
        elif token == "OBS":
            if abstract["obs_lines"] is not None or in_obs:
                raise AbstractError(f"{path}:{number}: a second OBS section")
            in_obs, obs_start, layer = True, number, None
            index += 1
        elif token == "PORT":
            layer = None
            index += 1
        elif token == "LAYER" and (pin is not None or in_obs):
            words, index = statement_at(tokens, index)
            layer = words[1]
        elif token in ("RECT", "POLYGON") and (pin is not None or in_obs):
            words, index = statement_at(tokens, index)
            if layer is None:
                raise AbstractError(f"{path}:{number}: {token} before any LAYER")
            shapes = shape_of(words, number)
            if in_obs:
                abstract["obs"].setdefault(layer, []).extend(shapes)
            else:
                abstract["pins"][pin] += [(layer, shape) for shape in shapes]
        elif token == "VIA" and (pin is not None or in_obs):
            raise AbstractError(f"{path}:{number}: VIA shapes are not read, so this abstract cannot be shaped")
        elif token == "SIZE":
            words, index = statement_at(tokens, index)
            if len(words) != 4 or words[2] != "BY":
                raise AbstractError(f"{path}:{number}: unreadable SIZE")
            abstract["size"] = (Fraction(words[1]), Fraction(words[3]))
        else:
            _, index = statement_at(tokens, index)
    else:
        raise AbstractError(f"{path}: MACRO {name} has no END {name}")
    if in_obs:
        raise AbstractError(f"{path}: the OBS section has no END")
    return abstract


def pin_shapes(abstract):
    return [(pin, layer, shape) for pin, shapes in abstract["pins"].items() for layer, shape in shapes]


# Shaping

def shape_abstract(lef_path, def_path, tech_path, out_path, top_layer=None):
    say(f"reading {tech_path}")
    layers, tech_units = read_tech(tech_path)
    stack = routing_stack(layers)
    overlap = [name for name, kind in layers if kind == "OVERLAP"]
    say(f"technology: {len(layers)} layers, {len(stack)} of them routing or cut, "
        + (f"overlap layer {overlap[0]}" if overlap else "no overlap layer"))

    say(f"reading {def_path}")
    layout = read_def(def_path, stack)
    die = polygon_rectangles(layout["die"])
    say(f"die area of {layout['design']}: {len(layout['die'])} vertices, {len(die)} rectangles, "
        f"{square_microns(area(die))}")

    say(f"reading {lef_path}")
    abstract = read_lef(lef_path)
    if abstract["macro"] != layout["design"]:
        raise AbstractError(f"{lef_path} holds MACRO {abstract['macro']}, and {def_path} is of {layout['design']}")
    if abstract["obs_lines"] is None:
        raise AbstractError(f"{lef_path} has no OBS section")
    box = bounding_box(die)
    if box[:2] != (0, 0):
        raise AbstractError(f"the die's lower left corner is at ({float(box[0])}, {float(box[1])}), not at the origin")
    if abstract["size"] != (box[2], box[3]):
        size = abstract["size"] or (0, 0)
        raise AbstractError(f"SIZE {float(size[0])} BY {float(size[1])} is not the die's bounding box "
                            f"{float(box[2])} BY {float(box[3])}")
    units = abstract["units"] or tech_units
    if units and any((value * units).denominator != 1 for point in layout["die"] for value in point):
        raise AbstractError(f"a die vertex lies off the LEF's grid of 1/{units} um")

    # Pins inside the die
    shapes = pin_shapes(abstract)
    outside = [(pin, layer, area(minus([shape], die))) for pin, layer, shape in shapes]
    outside = [item for item in outside if item[2] > 0]
    if outside:
        listed = ", ".join(f"{pin} on {layer} ({square_microns(spill)})" for pin, layer, spill in outside[:5])
        raise AbstractError(f"{plural(len(outside), 'pin shape')} outside the die polygon: {listed}")
    pin_layers = sorted({layer for _, layer, _ in shapes}, key=lambda name: stack.index(name) if name in stack else -1)
    say(f"{len(abstract['pins'])} pins, {len(shapes)} shapes on {', '.join(pin_layers)}, all inside the die")

    # Layers to obstruct
    routed = layout["top"]
    if top_layer is None and routed is None:
        raise AbstractError(f"{def_path} routes no wire and places no pin on a known layer, and no top layer is given")
    chosen = layer_range(layers, top_layer or routed)
    if routed and top_layer and stack.index(routed) > stack.index(top_layer):
        raise AbstractError(f"{def_path} routes on {routed}, above the given top layer {top_layer}")
    unknown = [layer for layer in pin_layers if layer not in stack]
    if unknown:
        raise AbstractError(f"pins on {', '.join(unknown)}, which the technology does not declare")
    say(f"obstructing {chosen[0]} to {chosen[-1]} ({len(chosen)} layers); the DEF's wires and pins reach "
        f"{routed or 'no known layer'}")

    # Leave a pin open where the tool's abstract left it open
    obstructions = {}
    for layer in chosen:
        before = abstract["obs"].get(layer, [])
        open_pins = [shape for _, pin_layer, shape in shapes if pin_layer == layer and minus([shape], before)]
        obstructions[layer] = minus(die, open_pins)
        if open_pins:
            say(f"{layer}: {plural(len(open_pins), 'pin shape')} left open, as in the tool's abstract")
    for layer in overlap:
        obstructions[layer] = die

    # Write the OBS section in place of the tool's
    lines = abstract["text"].splitlines(keepends=True)
    first, last = abstract["obs_lines"]
    indent = re.match(r"\s*", lines[first - 1]).group(0)
    block = [f"{indent}OBS\n"]
    for layer, rectangles in obstructions.items():
        block.append(f"{indent}  LAYER {layer} ;\n")
        block += [f"{indent}   RECT  {' '.join(number_text(value) for value in rectangle)} ;\n"
                  for rectangle in sorted(rectangles, key=lambda rectangle: (rectangle[1], rectangle[0]))]
    block.append(f"{indent}END\n")
    text = "".join(lines[:first - 1] + block + lines[last:])
    folder = os.path.dirname(os.path.abspath(out_path))
    os.makedirs(folder, exist_ok=True)
    handle, staged = tempfile.mkstemp(prefix=".abstract.", dir=folder)
    with os.fdopen(handle, "w", encoding="latin-1") as stream:
        stream.write(text)
    os.chmod(staged, 0o644)
    os.replace(staged, out_path)

    say(f"replaced the tool's OBS on {len(abstract['obs'])} layers over "
        f"{square_microns(area(union(sum(abstract['obs'].values(), []))))}")
    say(f"written: {len(obstructions)} layers over the die polygon, {square_microns(area(die))} each, "
        f"in {out_path}")
    return obstructions


# Self-test on the L-shaped sample in tests/cases/release/l_shape

def same_region(first, second):
    return not minus(first, second) and not minus(second, first)


def refuses(label, action, expect):
    try:
        action()
    except AbstractError as error:
        if expect in str(error):
            say(f"self-test: '{label}' refused as it must ({error})")
            return True
        say(f"self-test: FAIL, '{label}' refused without '{expect}': {error}")
        return False
    say(f"self-test: FAIL, '{label}' was shaped")
    return False


def self_test(cases, tech_path):
    written = os.path.join(cases, "written.lef")
    layout = os.path.join(cases, "wbf_sample.def")
    expected = os.path.join(cases, "wbf_sample.lef")
    overlap_tech = os.path.join(cases, "overlap_tech.lef")
    failed = 0
    scratch = tempfile.mkdtemp(prefix="top_abstract.")
    try:
        # Shape the sample as the flow does, and compare it with the hand-written L
        say("self-test: the L-shaped sample")
        out = os.path.join(scratch, "wbf_sample.lef")
        shape_abstract(written, layout, tech_path, out)
        result, wanted, original = read_lef(out), read_lef(expected), read_lef(written)
        die = polygon_rectangles(read_def(layout, routing_stack(read_tech(tech_path)[0]))["die"])
        faults = []
        if sorted(result["obs"]) != sorted(wanted["obs"]):
            faults.append(f"obstructs {sorted(result['obs'])}, not {sorted(wanted['obs'])}")
        for layer in sorted(set(result["obs"]) & set(wanted["obs"])):
            if not same_region(result["obs"][layer], wanted["obs"][layer]):
                faults.append(f"{layer} differs from the hand-written L")
            if minus(result["obs"][layer], die):
                faults.append(f"{layer} reaches outside the die")
        if result["pins"] != original["pins"] or result["size"] != original["size"]:
            faults.append("a pin or the SIZE changed")
        first, last = original["obs_lines"]
        kept = original["text"].splitlines()
        shaped = result["text"].splitlines()
        tail = len(kept) - last
        if shaped[:first - 1] != kept[:first - 1] or shaped[len(shaped) - tail:] != kept[last:]:
            faults.append("lines outside the OBS section changed")
        for fault in faults:
            say(f"self-test: FAIL, the L-shaped sample {fault}")
        if faults:
            failed += 1
        else:
            say("self-test: the L-shaped sample matches the hand-written L on every layer")

        # An overlap layer in the technology carries the L too
        say("self-test: a technology with an overlap layer")
        out = os.path.join(scratch, "overlap.lef")
        shape_abstract(written, layout, overlap_tech, out)
        obstructions = read_lef(out)["obs"]
        if "OVERLAP" not in obstructions or not same_region(obstructions["OVERLAP"], die):
            say("self-test: FAIL, the overlap layer does not carry the die polygon")
            failed += 1
        else:
            say("self-test: the overlap layer carries the die polygon")

        # Inputs to refuse, each an edited copy of the sample's
        lef_text = open(written).read()
        def_text = open(layout).read()
        bad = [("DEF without DIEAREA", lef_text, re.sub(r"^DIEAREA.*\n", "", def_text, flags=re.M), "no DIEAREA"),
               ("pin shape in the notch", lef_text.replace("RECT  8.064 2.7 8.112 2.844 ;", "RECT  8.064 2.556 8.112 2.7 ;"),
                def_text, "outside the die polygon"),
               ("LEF without OBS", re.sub(r"^  OBS\n.*?^  END\n", "", lef_text, flags=re.M | re.S), def_text,
                "no OBS section"),
               ("MACRO of another name", lef_text.replace("wbf_sample", "wbf_other"), def_text, "holds MACRO wbf_other")]
        for number, (label, lef_edit, def_edit, expect) in enumerate(bad):
            if lef_edit == lef_text and def_edit == def_text:
                say(f"self-test: FAIL, the edit for '{label}' changed nothing")
                failed += 1
                continue
            stem = os.path.join(scratch, f"bad_{number}")
            open(stem + ".lef", "w").write(lef_edit)
            open(stem + ".def", "w").write(def_edit)
            say(f"self-test: {label}")
            if not refuses(label, lambda: shape_abstract(stem + ".lef", stem + ".def", tech_path, stem + "_out.lef"),
                           expect):
                failed += 1
            elif os.path.exists(stem + "_out.lef"):
                say(f"self-test: FAIL, '{label}' left an abstract behind")
                failed += 1
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    say("self-test: PASS" if not failed else f"self-test: FAIL ({failed})")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command")
    testing = commands.add_parser("self-test", help="shape a small L-shaped sample and refuse bad inputs")
    testing.add_argument("--cases", required=True, help="folder of the sample")
    testing.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", help="abstract that the layout tool wrote")
    parser.add_argument("--def", dest="def_file", help="DEF of the same level, for its DIEAREA")
    parser.add_argument("--tech", help="technology LEF, for the order of its layers")
    parser.add_argument("--top-layer", help="highest routing layer to obstruct; by default the DEF's highest")
    parser.add_argument("--out", help="abstract to write")
    args = parser.parse_args()
    try:
        if args.command == "self-test":
            sys.exit(0 if self_test(args.cases, args.tech) else 1)
        missing = [option for option in ("lef", "def_file", "tech", "out") if not getattr(args, option)]
        if missing:
            parser.error(f"give {', '.join('--' + option.replace('_file', '') for option in missing)}")
        shape_abstract(args.lef, args.def_file, args.tech, args.out, args.top_layer)
    except AbstractError as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Release figures of one build, or of two builds side by side."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import sys
import tempfile
import textwrap

# Sources of each level in a build folder
LEVELS = {
    "wbf_slice": {"title": "Slice", "design": "wbf_slice", "flow": "flow",
                  "layout": "views/wbf_slice/wbf_slice"},
    "wbf_ctrl": {"title": "Control", "design": "wbf_ctrl", "flow": "flow",
                 "layout": "views/wbf_ctrl/wbf_ctrl"},
    "wbf": {"title": "Top A", "design": "wbf", "flow": "flow",
            "layout": "eco/views/wbf/wbf"},
    "wbf_b": {"title": "Top B", "design": "wbf", "flow": "flow-b",
              "layout": "eco-b/views/wbf/wbf"},
}
PARTITIONS = ("wbf_slice", "wbf_ctrl")
FABRICS = {"wbf": "Fabric A", "wbf_b": "Fabric B"}
COLUMNS = list(LEVELS) + list(FABRICS.values())

CLOCK = "clk"
CORNERS = ("SS", "TT", "FF")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TREE_BUFFERS = ("clkbuf_", "sram_clock")
CLOCK_DELAY_STAGES = "eco_ctrl_clock_delay"
POWER_TOLERANCE_MW = 0.01
SLACK_TOLERANCE_NS = 1e-9
NOT_APPLICABLE = "n/a"

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases", "figures")


class FiguresError(Exception):
    pass


def say(text):
    print(f"release-figures: {text}", file=sys.stderr)


_hashes = {}


def file_hash(path):
    path = os.path.realpath(path)
    if path not in _hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        _hashes[path] = digest.hexdigest()
    return _hashes[path]


def figure(report, path, key, kind=float):
    """A number from a report's figures, never a default."""
    figures = report["figures"]
    if key not in figures:
        raise FiguresError(f"{path}: figure {key} is missing")
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise FiguresError(f"{path}: figure {key} is {value!r}, not a number")
    if kind is int:
        if value != int(value):
            raise FiguresError(f"{path}: figure {key} is {value}, not a count")
        return int(value)
    return float(value)


def worst_of_corners(report, path, kind):
    """A level's worst slack of one kind, checked against its modes and corners."""
    worst = figure(report, path, f"{kind}_slack_ns")
    pattern = re.compile(rf"^{kind}_slack_[a-z]+_(SS|TT|FF)_ns$")
    corners = [key for key in report["figures"] if pattern.match(key)]
    if not corners:
        raise FiguresError(f"{path}: no {kind}_slack_MODE_CORNER_ns figures behind {kind}_slack_ns")
    lowest = min(figure(report, path, key) for key in corners)
    if abs(lowest - worst) > SLACK_TOLERANCE_NS:
        raise FiguresError(f"{path}: {kind}_slack_ns is {worst}, but its worst mode and corner is {lowest}")
    return worst


def read_report(build, level):
    path = os.path.join(build, "signoff-runs", f"{level}-full", "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}")
    except ValueError as error:
        raise FiguresError(f"{path}: not JSON ({error})")
    if not isinstance(report.get("figures"), dict):
        raise FiguresError(f"{path}: no figures")
    if report.get("top") != LEVELS[level]["design"]:
        raise FiguresError(f"{path}: top is {report.get('top')!r}, not {LEVELS[level]['design']}")
    if not isinstance(report.get("verdict"), str):
        raise FiguresError(f"{path}: no verdict")
    if not isinstance(report.get("inputs"), dict):
        raise FiguresError(f"{path}: no inputs")
    figures = {
        "verdict": report["verdict"],
        "placed": figure(report, path, "placed_cells", int),
        "setup": worst_of_corners(report, path, "setup"),
        "hold": worst_of_corners(report, path, "hold"),
        "power": figure(report, path, "power_mw"),
        "logic": figure(report, path, "logic_cells", int),
    }
    for corner in CORNERS:
        figures[f"insertion_{corner}"] = figure(report, path, f"clock_arrival_{CLOCK}_func_{corner}_ns")
    if level not in PARTITIONS:
        figures["partition_power"] = figure(report, path, "macro_power_mw")
        figures["all_levels"] = figure(report, path, "all_levels_cells", int)
    return path, report, figures


def check_layout(build, level, path, report):
    """The layout in the build folder must be the one the report signed off."""
    layout = LEVELS[level]["layout"] + ".def"
    key = "build/" + layout
    if key not in report["inputs"]:
        raise FiguresError(f"{path}: inputs do not list {key}")
    local = os.path.join(build, layout)
    if not os.path.isfile(local):
        raise FiguresError(f"{local}: no such file")
    if file_hash(local) != report["inputs"][key]:
        raise FiguresError(f"{local} is not the layout that {path} signed off")
    return report["inputs"][key]


def check_partition_reports(build, level, path, report):
    """The top's run must have read the partitions' reports in this build."""
    for partition in PARTITIONS:
        key = f"build/signoff-runs/{partition}-full/report.json"
        local = os.path.join(build, "signoff-runs", f"{partition}-full", "report.json")
        if key not in report["inputs"]:
            raise FiguresError(f"{path}: inputs do not list {key}")
        if os.path.isfile(local) and file_hash(local) != report["inputs"][key]:
            raise FiguresError(f"{path} was signed off against another {partition} report than {local}")


def read_cts_log(build, level):
    design = LEVELS[level]["design"]
    path = os.path.join(build, LEVELS[level]["flow"], design, "logs", "asap7", design, "base", "4_1_cts.log")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}")
    clocks = re.findall(r"\[INFO CTS-0010\]\s+Clock net \"(\S+)\" has (\d+) sinks", text)
    created = [int(count) for count in re.findall(r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers", text)]
    depths = [(int(low), int(high)) for low, high in re.findall(r"\[INFO CTS-0102\]\s+Path depth (\d+) - (\d+)", text)]
    if not clocks:
        raise FiguresError(f"{path}: no clock net line (CTS-0010)")
    if len(created) != len(clocks):
        raise FiguresError(f"{path}: {len(clocks)} clock nets but {len(created)} buffer counts (CTS-0018)")
    if len(depths) != len(clocks):
        raise FiguresError(f"{path}: {len(clocks)} clock nets but {len(depths)} path depths (CTS-0102)")
    return path, {
        "cts_buffers": sum(created),
        "depth": (min(low for low, _ in depths), max(high for _, high in depths)),
    }


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def read_netlist(build, level):
    path = os.path.join(build, LEVELS[level]["layout"] + ".v")
    try:
        handle = open(path)
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}")
    modules = 0
    standard = tree = stages = 0
    others = {}
    with handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in DECLARATIONS:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if STANDARD_CELL.search(cell):
                standard += 1
                tree += name.startswith(TREE_BUFFERS)
                stages += name.startswith(CLOCK_DELAY_STAGES)
            else:
                others[cell] = others.get(cell, 0) + 1
    if modules != 1:
        raise FiguresError(f"{path}: {modules} modules, the routed netlist of one level has exactly one")
    return path, {"cells": standard, "tree_buffers": tree, "clock_stages": stages, "blocks": others}


def read_hold_report(path, root):
    """Buffers by class from a hold report, and the layout it read."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}")
    database = header_count = None
    for line in lines:
        if line.startswith("database "):
            database = line.split(None, 1)[1].strip()
        match = re.match(r"hold buffers\s+(\d+)\b", line)
        if match:
            header_count = int(match.group(1))
    if database is None:
        raise FiguresError(f"{path}: no database line")
    if header_count is None:
        raise FiguresError(f"{path}: no 'hold buffers' line")
    if "Buffers by class" not in lines:
        raise FiguresError(f"{path}: no 'Buffers by class' table")
    start = lines.index("Buffers by class") + 1
    if start >= len(lines) or not lines[start].split()[:2] == ["class", "buffers"]:
        raise FiguresError(f"{path}: the 'Buffers by class' table has no class/buffers header")
    classes = {}
    total = None
    for line in lines[start + 1:]:
        fields = line.split()
        if not fields:
            break
        if len(fields) < 2 or not fields[1].isdigit():
            raise FiguresError(f"{path}: unparsed line in 'Buffers by class': {line.strip()!r}")
        if fields[0] == "total":
            total = int(fields[1])
            break
        if fields[0] in classes:
            raise FiguresError(f"{path}: class {fields[0]} is listed twice")
        classes[fields[0]] = int(fields[1])
    if total is None:
        raise FiguresError(f"{path}: the 'Buffers by class' table has no total")
    if not classes:
        raise FiguresError(f"{path}: the 'Buffers by class' table lists no class")
    if sum(classes.values()) != total:
        raise FiguresError(f"{path}: classes add up to {sum(classes.values())}, the total is {total}")
    if total != header_count:
        raise FiguresError(f"{path}: the table's total is {total}, the report counts {header_count} hold buffers")
    if not os.path.isabs(database):
        database = os.path.join(root, database)
    return {"classes": classes, "total": total, "database": database}


def gather(build, holds, root):
    """Every figure of one build, or every reason it cannot be had."""
    problems = []
    levels = {}
    reports = {}
    for level in LEVELS:
        levels[level] = {}
        try:
            path, report, figures = read_report(build, level)
            levels[level].update(figures)
            reports[level] = (path, report)
        except FiguresError as error:
            problems.append(str(error))
        for reader in (read_cts_log, read_netlist):
            try:
                levels[level].update(reader(build, level)[1])
            except FiguresError as error:
                problems.append(str(error))

        # Hold report against the signed-off layout
        if level not in holds:
            problems.append(f"no hold report given for {level}")
            continue
        try:
            hold = read_hold_report(holds[level], root)
            levels[level]["hold_classes"] = hold["classes"]
            levels[level]["hold_total"] = hold["total"]
            if level in reports:
                signed = check_layout(build, level, *reports[level])
                if not os.path.isfile(hold["database"]):
                    raise FiguresError(f"{holds[level]}: its database {hold['database']} is gone, "
                                       "so it cannot be tied to the signed-off layout")
                if file_hash(hold["database"]) != signed:
                    raise FiguresError(f"{holds[level]}: its database {hold['database']} is not the layout "
                                       f"that {reports[level][0]} signed off")
        except FiguresError as error:
            problems.append(str(error))

    # Placed cells of the report against the routed netlist
    for level, figures in levels.items():
        if "placed" in figures and "cells" in figures and figures["placed"] != figures["cells"]:
            problems.append(f"{os.path.join(build, LEVELS[level]['layout'] + '.v')}: {figures['cells']} "
                            f"standard cells, its report's placed_cells is {figures['placed']}")

    # Fabric of each top, partitions counted from its netlist
    for top in FABRICS:
        figures = levels[top]
        if "blocks" not in figures:
            continue
        counts = {partition: figures["blocks"].get(partition, 0) for partition in PARTITIONS}
        missing = [partition for partition, count in counts.items() if count == 0]
        if missing:
            problems.append(f"{top}: the routed netlist places no {', '.join(missing)}")
            continue
        figures["partitions"] = counts
        if all("logic" in levels[level] for level in (top,) + PARTITIONS) and "all_levels" in figures:
            logic = figures["logic"] + sum(counts[partition] * levels[partition]["logic"] for partition in PARTITIONS)
            figures["all_levels_logic"] = logic == figures["all_levels"]
        if top in reports:
            try:
                check_partition_reports(build, top, *reports[top])
            except FiguresError as error:
                problems.append(str(error))
        if all("power" in levels[partition] for partition in PARTITIONS) and "partition_power" in figures:
            expected = sum(counts[partition] * levels[partition]["power"] for partition in PARTITIONS)
            if abs(expected - figures["partition_power"]) > POWER_TOLERANCE_MW:
                problems.append(f"{reports[top][0]}: macro_power_mw is {figures['partition_power']:.3f}, not the "
                                f"{expected:.3f} mW of its partitions' own runs, so its power_mw is not the fabric's")

    if problems:
        raise FiguresError("\n".join(problems))
    return levels


def fabric(levels, top):
    """Fabric figures of one revision: the top and its partitions."""
    figures = levels[top]
    counts = figures["partitions"]

    def total(key):
        return figures[key] + sum(counts[partition] * levels[partition][key] for partition in PARTITIONS)

    return {
        "placed": total("placed"),
        "hold_total": total("hold_total"),
        "cts_buffers": total("cts_buffers"),
        "tree_buffers": total("tree_buffers"),
        "clock_stages": total("clock_stages"),
        "setup": min(figures["setup"], *(levels[partition]["setup"] for partition in PARTITIONS)),
        "hold": min(figures["hold"], *(levels[partition]["hold"] for partition in PARTITIONS)),
        "power": figures["power"],
    }


def picoseconds(value):
    return f"{value * 1000:.1f}"


def rows_of(class_names):
    """Rows of the table: label, figure key, format, and whether the fabric has it."""
    rows = [("Sign-off verdict (``verdict``)", "verdict", str, False),
            ("Placed cells (``placed_cells``)", "placed", str, True)]
    for name in class_names:
        rows.append((f"Hold buffers, class ``{name}``", ("hold_class", name), str, False))
    rows += [
        ("Hold buffers, total", "hold_total", str, True),
    ]
    for corner in CORNERS:
        rows.append((f"Clock insertion at {corner} (ps, ``clock_arrival_{CLOCK}_func_{corner}_ns``)",
                     f"insertion_{corner}", picoseconds, False))
    rows += [
        ("Clock tree depth at CTS (CTS-0102 path depth)", "depth", lambda depth: f"{depth[0]} to {depth[1]}", False),
        ("Clock buffers made by CTS (CTS-0018)", "cts_buffers", str, True),
        ("Clock tree buffers in the routed netlist (``clkbuf_*``, ``sram_clock*``)", "tree_buffers", str, True),
        ("ECO clock delay stages in the routed netlist (``eco_ctrl_clock_delay*``)", "clock_stages", str, True),
        ("Setup WNS (ps, ``setup_slack_ns``)", "setup", picoseconds, True),
        ("Hold WNS (ps, ``hold_slack_ns``)", "hold", picoseconds, True),
        ("Power at the workload (mW, ``power_mw``)", "power", lambda value: f"{value:.2f}", True),
    ]
    return rows


def class_names(builds):
    """Hold classes in report order. A level must list the same classes in both builds."""
    names = []
    problems = []
    for level in LEVELS:
        sets = [set(levels[level]["hold_classes"]) for _, levels in builds]
        if len(sets) > 1 and sets[0] != sets[1]:
            problems.append(f"{level}: the hold reports' classes differ, "
                            f"{builds[0][0]} has {' '.join(sorted(sets[0]))}, "
                            f"{builds[1][0]} has {' '.join(sorted(sets[1]))}")
        for _, levels in builds:
            for name in levels[level]["hold_classes"]:
                if name not in names:
                    names.append(name)
    if problems:
        raise FiguresError("\n".join(problems))
    return names


def cell(levels, fabrics, column, key, form, on_fabric):
    if column in FABRICS.values():
        if not on_fabric:
            return NOT_APPLICABLE
        return form(fabrics[column][key])
    figures = levels[column]
    if isinstance(key, tuple):
        return str(figures["hold_classes"][key[1]]) if key[1] in figures["hold_classes"] else NOT_APPLICABLE
    if key == "power" and column in FABRICS:
        return form(figures["power"] - figures["partition_power"])
    return form(figures[key])


def table(builds):
    names = class_names(builds)
    fabrics = [{FABRICS[top]: fabric(levels, top) for top in FABRICS} for _, levels in builds]
    titles = {**{level: LEVELS[level]["title"] for level in LEVELS}, **{name: name for name in FABRICS.values()}}
    labels = [label for label, _ in builds]
    caption = (f"Release {labels[-1]} against release {labels[0]}" if len(builds) > 1
               else f"Release {labels[0]}")
    lines = [f".. list-table:: {caption}", "   :header-rows: 1",
             "   :stub-columns: 1", "", "   * - Figure"]
    for column in COLUMNS:
        for label, _ in builds:
            lines.append(f"     - {titles[column]} {label}")
    for label, key, form, on_fabric in rows_of(names):
        lines.append(f"   * - {label}")
        for column in COLUMNS:
            for index, (_, levels) in enumerate(builds):
                lines.append(f"     - {cell(levels, fabrics[index], column, key, form, on_fabric)}")
    # Name the partitions' counts once where every fabric has the same
    placements = {}
    for label, levels in builds:
        for top, name in FABRICS.items():
            counts = levels[top]["partitions"]
            placements.setdefault(" and ".join(
                f"{counts[partition]} {LEVELS[partition]['title'].lower()}{'s' if counts[partition] != 1 else ''}"
                for partition in PARTITIONS), []).append(f"{name} {label}")
    if len(placements) == 1:
        adds = f"A fabric adds {next(iter(placements))} to its top"
    else:
        adds = ". ".join(f"{', '.join(names)} add {parts} to the top" for parts, names in placements.items())
    note = (f"A top's column holds its own cells, so its power is ``power_mw`` less ``macro_power_mw``. "
            f"{adds}, as the top's routed netlist places them. Its power is the top's ``power_mw``, which "
            "counts every partition with the power of its own run, and its WNS is the worst of the top's "
            "and the partitions' own runs. ")
    if all(levels[top]["all_levels_logic"] for _, levels in builds for top in FABRICS):
        note += ("The top's ``all_levels_cells`` is the sum of the levels' ``logic_cells`` of synthesis, "
                 "so it cannot stand for the fabric's placed cells. ")
    note += f"{NOT_APPLICABLE} marks a figure that a level or a fabric does not have."
    lines += [""] + textwrap.wrap(note, 100)
    return "\n".join(lines) + "\n", fabrics


def run(builds):
    """Both builds' figures and their table, or every problem of both."""
    gathered = []
    problems = []
    for label, build, holds, root in builds:
        say(f"reading release {label} from {build}")
        try:
            levels = gather(build, holds, root)
            gathered.append((label, levels))
            for top, name in FABRICS.items():
                figures = levels[top]
                counts = figures["partitions"]
                say(f"release {label}: {name} counts {counts['wbf_slice']} wbf_slice and {counts['wbf_ctrl']} "
                    f"wbf_ctrl from the top's netlist, and the top's own {figures['placed']} placed cells")
                say(f"release {label}: {name} all_levels_cells {figures['all_levels']} "
                    + ("is" if figures["all_levels_logic"] else "is not")
                    + " the sum of the levels' logic_cells")
        except FiguresError as error:
            problems += [f"release {label}: {line}" for line in str(error).splitlines()]
    if problems:
        raise FiguresError("\n".join(problems))
    return table(gathered)


def hold_paths(items, option):
    paths = {}
    for item in items:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            raise FiguresError(f"{option} {item}: give LEVEL=PATH, LEVEL one of {', '.join(LEVELS)}")
        if level in paths:
            raise FiguresError(f"{option} names {level} twice")
        paths[level] = path
    return paths


def self_test():
    """The good case must pass with its figures, every bad one fail with its reason."""
    fixture = os.path.join(CASES, "build")
    cases = sorted(entry for entry in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, entry, "expect")))
    wrong = bad = 0
    for case in cases:
        expected, removals, values = None, [], []
        with open(os.path.join(CASES, case, "expect")) as handle:
            for line in handle:
                key, _, value = line.strip().partition(": ")
                if key == "expect":
                    expected = value
                elif key == "remove":
                    removals.append(value)
                elif key == "value":
                    values.append(value.split(" | "))
        if expected is None:
            print(f"release-figures self-test: {case} has no 'expect:' line")
            wrong += 1
            continue
        bad += expected != "pass"
        with tempfile.TemporaryDirectory() as folder:
            roots = {side: os.path.join(folder, side) for side in ("before", "after")}
            for side, root in roots.items():
                shutil.copytree(fixture, os.path.join(root, "build"))
            overlay = os.path.join(CASES, case)
            for base, _, files in os.walk(overlay):
                for name in files:
                    source = os.path.join(base, name)
                    if source == os.path.join(overlay, "expect"):
                        continue
                    target = os.path.join(roots["after"], "build", os.path.relpath(source, overlay))
                    os.makedirs(os.path.dirname(target), exist_ok=True)
                    shutil.copy(source, target)
            for path in removals:
                os.remove(os.path.join(roots["after"], "build", path))
            builds = []
            for side, root in roots.items():
                build = os.path.join(root, "build")
                holds = {level: os.path.join(build, "hold-report", f"{level}.rpt") for level in LEVELS}
                builds.append((side, build, holds, root))
            _hashes.clear()
            try:
                text, _ = run(builds)
                result = "pass"
            except FiguresError as error:
                result = str(error)
                for line in result.splitlines():
                    print(f"release-figures self-test: {case} stopped with: {line}")
        hit = result == "pass" if expected == "pass" else result != "pass" and expected in result
        if hit and result == "pass":
            for entry in values:
                if len(entry) != 3:
                    print(f"release-figures self-test: {case}: value line {' | '.join(entry)!r} is not ROW | COLUMN | TEXT")
                    hit = False
                    continue
                row, column, value = entry
                shown = row_cell(text, row, column)
                if shown != value:
                    print(f"release-figures self-test: {case}: {row} / {column} is {shown!r}, expected {value!r}")
                    hit = False
        print(f"release-figures self-test: {case} expects {expected}: {'ok' if hit else 'WRONG'}")
        wrong += not hit
    wrong += not single_build_test(fixture)
    if not cases or bad == 0:
        print("release-figures self-test: FAIL, no good or no bad case")
        return 1
    print(f"release-figures self-test: {'FAIL' if wrong else 'PASS'}, {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def single_build_test(fixture):
    """The good build alone gives one column a level, under a caption without a comparison."""
    with tempfile.TemporaryDirectory() as folder:
        build = os.path.join(folder, "build")
        shutil.copytree(fixture, build)
        holds = {level: os.path.join(build, "hold-report", f"{level}.rpt") for level in LEVELS}
        _hashes.clear()
        try:
            text, _ = run([("alone", build, holds, folder)])
        except FiguresError as error:
            print(f"release-figures self-test: one build stopped with: {error}")
            return False
    lines = text.splitlines()
    start = lines.index("   * - Figure")
    titles = [line[len("     - "):] for line in lines[start + 1:start + 1 + len(COLUMNS)]]
    hit = (lines[0] == ".. list-table:: Release alone"
           and titles == [f"{LEVELS[column]['title'] if column in LEVELS else column} alone" for column in COLUMNS]
           and lines[start + 1 + len(COLUMNS)].startswith("   * - "))
    print(f"release-figures self-test: one build expects pass: {'ok' if hit else 'WRONG'}")
    return hit


def row_cell(text, row, column):
    """One cell of a rendered table, by the start of its row label and its column header."""
    records = []
    for line in text.splitlines():
        if line.startswith("   * - "):
            records.append([line[len("   * - "):]])
        elif line.startswith("     - ") and records:
            records[-1].append(line[len("     - "):])
    header = records[0]
    for record in records[1:]:
        if record[0].startswith(row):
            return record[header.index(column)] if column in header else None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", metavar="BUILD", help="build folder of the earlier release")
    parser.add_argument("--after", metavar="BUILD", help="build folder of the later release")
    parser.add_argument("--before-label", default="1.0")
    parser.add_argument("--after-label", default="1.1")
    parser.add_argument("--before-hold", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--after-hold", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.after:
        say("FAIL, give --after, and --before to compare two builds")
        return 1
    try:
        builds = [(args.after_label, args.after, hold_paths(args.after_hold, "--after-hold"), os.getcwd())]
        if args.before:
            builds.insert(0, (args.before_label, args.before, hold_paths(args.before_hold, "--before-hold"),
                              os.getcwd()))
        text, _ = run(builds)
    except FiguresError as error:
        problems = str(error).splitlines()
        for line in problems:
            say(line)
        say(f"FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

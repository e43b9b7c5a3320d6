#!/usr/bin/env python3
# Layout targets check

import argparse
import glob
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan
import gate_netlist

# Targets of the specification
SLVT_LIMIT = 0.28
CHANNEL_LIMIT_UM = 12.0

# Routed utilization stays within this of each partition's target
UTILIZATION_TOLERANCE = 0.02

# Clock plan: each level's mean arrival at its port registers, against the
# mean of the four slices', at both corners
PLANNED_OFFSET_PS = {"u_ctrl": 25.0, "top": 15.0}
PLAN_TOLERANCE_PS = 15.0

PARTITIONS = {"u_slice0": "wbf_slice", "u_slice1": "wbf_slice", "u_slice2": "wbf_slice", "u_slice3": "wbf_slice",
              "u_ctrl": "wbf_ctrl"}
FILL = ("FILLER", "DECAP")
TOLERANCE = 0.005
ROW_HEIGHT_UM = 0.27


def slvt_counts(netlist, level):
    """Cells and SLVT cells of one level's own netlist."""
    module = gate_netlist.read(netlist)[level]
    masters = [master for master, _ in module.instances.values() if master not in PARTITIONS.values()]
    slvt = [master for master in masters if master.endswith("_SL") or "SLVT" in master]
    return len(masters), len(slvt)


def check_slvt(netlists, report):
    """SLVT share per level and of the whole fabric, each partition counted for every instance."""
    failures = []
    counts = {level: slvt_counts(path, level) for level, path in netlists.items()}
    for level, (cells, slvt) in counts.items():
        share = slvt / cells if cells else 0.0
        report.append(f"slvt: {level} {slvt} of {cells} cells, {share:.1%}")
        if share > SLVT_LIMIT:
            failures.append(f"slvt: {level} has {share:.1%} SLVT cells, over {SLVT_LIMIT:.0%}")
    if "wbf" in counts:
        copies = {"wbf": 1, "wbf_slice": 4, "wbf_ctrl": 1}
        cells = sum(counts[level][0] * copies[level] for level in copies if level in counts)
        slvt = sum(counts[level][1] * copies[level] for level in copies if level in counts)
        share = slvt / cells
        report.append(f"slvt: fabric {slvt} of {cells} cells, {share:.1%}")
        if share > SLVT_LIMIT:
            failures.append(f"slvt: the fabric has {share:.1%} SLVT cells, over {SLVT_LIMIT:.0%}")
    return failures


def check_utilization(level, def_path, lefs, report):
    """Cell area over the core, fill and decap aside, against the floorplan check's bound."""
    design = check_floorplan.read_def(def_path)
    sizes = check_floorplan.read_sizes(lefs)
    unknown = sorted({master for master, _, _, _ in design.components.values()} - set(sizes))
    if unknown:
        return [f"utilization: {level} has no LEF for {', '.join(unknown[:5])}"]
    x0 = min(x for x, _, _ in design.rows)
    x1 = max(x + width for x, _, width in design.rows)
    y0 = min(y for _, y, _ in design.rows)
    y1 = max(y for _, y, _ in design.rows) + ROW_HEIGHT_UM
    core = (x1 - x0) * (y1 - y0)
    area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in design.components.values()
               if not master.startswith(FILL))
    share = area / core
    target = check_floorplan.UTILIZATION[level]
    report.append(f"utilization: {level} {share:.1%} of a {x1 - x0:.2f} x {y1 - y0:.2f} um core "
                  f"({area:.1f} um2), target {target:.0%} +/- {UTILIZATION_TOLERANCE * 100:.0f} points")
    if abs(share - target) > UTILIZATION_TOLERANCE + 1e-9:
        return [f"utilization: {level} is at {share:.1%}, more than {UTILIZATION_TOLERANCE * 100:.0f} points "
                f"from its target of {target:.0%}"]
    return []


def read_floorplan(path):
    values = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for name, value in re.findall(r"set ::fp_(\w+) (\S+)", handle.read()):
                values[name] = value
    return values


def check_channels(def_path, lefs, floorplan, report):
    """Widths of the channels around the row of partitions."""
    design = check_floorplan.read_def(def_path)
    sizes = check_floorplan.read_sizes(lefs)
    blocks = []
    for name, (master, x, y, orient) in design.components.items():
        if name in PARTITIONS:
            if master not in sizes:
                return [f"channels: no LEF for {master}"]
            width, height, _ = sizes[master]
            blocks.append((x, y, x + width, y + height, name))
    if len(blocks) != len(PARTITIONS):
        return [f"channels: {len(blocks)} partitions placed, {len(PARTITIONS)} expected"]
    blocks.sort()
    box_x0, box_y0, box_x1, box_y1 = design.box
    notch = check_floorplan.notch_corner(design)
    channels = []
    for left, right in zip(blocks, blocks[1:]):
        channels.append((f"{left[4]} to {right[4]}", right[0] - left[2]))
    channels.append(("west end", blocks[0][0] - box_x0))
    channels.append(("east end", box_x1 - blocks[-1][2]))
    channels.append(("north", box_y1 - max(block[3] for block in blocks)))
    row_south = min(block[1] for block in blocks)
    if notch:
        band = row_south - notch[1]
        name = "band over the notch"
        # Revision A keeps the strip that revision B cedes, so the band ends at the strip
        if floorplan.get("revision") == "A" and "band_south" in floorplan:
            band = row_south - float(floorplan["band_south"])
            name = f"band over the strip (notch {row_south - notch[1]:.2f} um below the row)"
        channels.append((name, band))
    failures = []
    for name, width in channels:
        report.append(f"channels: {name} {width:.2f} um")
        if width > CHANNEL_LIMIT_UM + TOLERANCE:
            failures.append(f"channels: {name} is {width:.2f} um wide, over {CHANNEL_LIMIT_UM} um")
        if width < -TOLERANCE:
            failures.append(f"channels: {name} overlaps by {-width:.2f} um")
    return failures


def read_latency(path):
    """Register, middle of early and late arrival in ps, port direction or '-'."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            name, early, late, port = line.split()[:4]
            registers[name] = ((float(early) + float(late)) / 2, port)
    return registers


def spread(values):
    mean = statistics.fmean(values)
    return min(values), max(values), mean


def check_clock(flat, levels, report):
    """Insertion delay and skew of every level, and the balance of the levels' port registers in the fabric."""
    failures = []
    for corner in ("slow", "fast"):
        alone = {}
        for level in levels:
            path = os.path.join(flat, level, f"func_{corner}.latency")
            if not os.path.exists(path) or os.path.getsize(path) == 0:
                failures.append(f"clock: no clock arrivals in {path}")
                continue
            registers = read_latency(path)
            alone[level] = registers
            low, high, mean = spread([value for value, _ in registers.values()])
            report.append(f"clock: {level} alone {corner}, {len(registers)} registers, insertion {low:.1f} to "
                          f"{high:.1f} ps, mean {mean:.1f}, skew {high - low:.1f}")
            ports = [value for value, port in registers.values() if port != "-"]
            if ports:
                low, high, mean = spread(ports)
                report.append(f"clock: {level} alone {corner}, {len(ports)} port registers, {low:.1f} to "
                              f"{high:.1f} ps, mean {mean:.1f}, skew {high - low:.1f}")
        if "wbf" not in alone:
            continue

        # Port registers of each level, timed in the whole fabric
        groups = {}
        for name, (value, port) in alone["wbf"].items():
            instance, _, inner = name.partition("/")
            level = PARTITIONS.get(instance) if inner else None
            if level:
                if alone.get(level, {}).get(inner, (0, "-"))[1] == "-" and port == "-":
                    continue
                groups.setdefault(instance, []).append(value)
            else:
                groups.setdefault("top", []).append(value)
        every = [value for values in groups.values() for value in values]
        low, high, mean = spread(every)
        report.append(f"clock: fabric {corner}, {len(every)} port registers of all levels, {low:.1f} to "
                      f"{high:.1f} ps, mean {mean:.1f}, skew {high - low:.1f}")
        means = {}
        for group, values in sorted(groups.items()):
            group_low, group_high, means[group] = spread(values)
            report.append(f"clock: fabric {corner}, {group} {len(values)} port registers, {group_low:.1f} to "
                          f"{group_high:.1f} ps, mean {means[group]:.1f}")
        earliest = min(means, key=means.get)
        latest = max(means, key=means.get)
        report.append(f"clock: fabric {corner}, level means {means[latest] - means[earliest]:.1f} ps apart "
                      f"({earliest} to {latest})")
        slices = [means[group] for group in means if group.startswith("u_slice")]
        if not slices:
            failures.append(f"clock: no slice port registers at {corner} to measure the plan from")
            continue
        reference = sum(slices) / len(slices)
        for group, mean in sorted(means.items()):
            planned = PLANNED_OFFSET_PS.get(group, 0.0)
            offset = mean - reference
            report.append(f"clock: fabric {corner}, {group} at {offset:+.1f} ps from the slices, "
                          f"plan {planned:+.1f} +/- {PLAN_TOLERANCE_PS:.0f}")
            if abs(offset - planned) > PLAN_TOLERANCE_PS:
                failures.append(f"clock: {group}'s port registers at {corner} are {offset:+.1f} ps from the "
                                f"slices', off the plan of {planned:+.1f} +/- {PLAN_TOLERANCE_PS:.0f} ps")
    return failures


def platform_lefs(extra):
    lefs = sorted(glob.glob(os.path.join(check_floorplan.PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(check_floorplan.PLATFORM_LEF, "fakeregfile_64x64.lef"))
    return lefs + extra


def run(layouts, flat, levels, partition_lefs):
    report = []
    failures = []
    for path in partition_lefs:
        if not os.path.exists(path):
            failures.append(f"missing {path}")
    netlists = {level: os.path.join(layouts, level, "6_final.v") for level in levels}
    missing = [path for path in netlists.values() if not os.path.exists(path)]
    if missing or failures:
        return failures + [f"missing {path}" for path in missing], report
    print("targets: SLVT share")
    failures += check_slvt(netlists, report)
    for level in levels:
        if level in check_floorplan.UTILIZATION:
            print(f"targets: utilization of {level}")
            failures += check_utilization(level, os.path.join(layouts, level, "6_final.def"), platform_lefs([]), report)
    if "wbf" in levels:
        print("targets: channels of the top")
        floorplan = read_floorplan(os.path.join(layouts, "wbf", "floorplan.tcl"))
        failures += check_channels(os.path.join(layouts, "wbf", "6_final.def"), platform_lefs(partition_lefs),
                                   floorplan, report)
    else:
        report.append("channels: the top is not routed yet")
    print("targets: clock insertion delay and skew")
    failures += check_clock(flat, levels, report)
    return failures, report


def self_test(folder):
    """Each case must fail on the target its line names."""
    wrong = 0
    with open(os.path.join(folder, "cases.txt")) as handle:
        cases = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for target, level, *files in cases:
        paths = [os.path.join(folder, name) for name in files]
        report = []
        if target == "slvt":
            failures = check_slvt({level: paths[0]}, report)
        elif target == "utilization":
            failures = check_utilization(level, paths[0], platform_lefs([]), report)
        elif target == "channels":
            failures = check_channels(paths[0], platform_lefs(paths[1:]), {}, report)
        elif target == "clock":
            failures = check_clock(paths[0], ["wbf", "wbf_slice", "wbf_ctrl"], report)
        else:
            raise SystemExit(f"targets: unknown target {target} in {folder}/cases.txt")
        for line in report + failures:
            print(f"  {line}")
        hit = any(line.startswith(target) for line in failures)
        print(f"targets: case {' '.join(files)} must fail {target}: {'it does' if hit else 'WRONG, it passes'}")
        wrong += not hit
    if wrong or not cases:
        print(f"targets: self-test FAIL, {wrong} of {len(cases)} cases passed a bad input")
        return 1
    print(f"targets: self-test PASS, {len(cases)} bad inputs failed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layouts")
    parser.add_argument("--flat")
    parser.add_argument("--levels", default="wbf_slice wbf_ctrl")
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--self-test")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    failures, report = run(args.layouts, args.flat, args.levels.split(), args.partition_lef)
    for line in report:
        print(f"  {line}")
    for line in failures:
        print(f"  FAIL {line}")
    print(f"targets: {'FAIL' if failures else 'PASS'} on {args.levels}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

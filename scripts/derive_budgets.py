#!/usr/bin/env python3
# Partition minimum budgets

import argparse
import concurrent.futures
import filecmp
import fnmatch
import math
import os
import re
import subprocess
import sys

MODES = ("func", "flow")
CORNERS = ("fast", "slow")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "derive_budgets.tcl")


class BudgetError(Exception):
    pass


# Interface constraints

def tcl_lines(path):
    """Commands of a Tcl file, continuation lines joined, with the comment above each."""
    if not os.path.exists(path):
        raise BudgetError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    heading = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("#"):
            if not heading:
                heading = line.lstrip("# ").strip()
            continue
        if not line:
            heading = ""
            continue
        yield number, line, heading


def port_patterns(text, variables, where):
    """Port patterns of a target such as $name, [get_ports name] or [get_ports {a* b*}]."""
    match = re.fullmatch(r"\$(\w+)", text)
    if match:
        if match.group(1) not in variables:
            raise BudgetError(f"{where}: ${match.group(1)} is not a set of ports")
        return variables[match.group(1)]
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^{}]*)\}|([^\s{}\[\]]+))\]", text)
    if not match:
        raise BudgetError(f"{where}: cannot read the ports of '{text}'")
    patterns = (match.group(1) if match.group(1) is not None else match.group(2)).split()
    if not patterns:
        raise BudgetError(f"{where}: no port pattern in '{text}'")
    return patterns


def read_interface(path):
    """Minimum port delays of an interface SDC: a list of groups in file order."""
    variables = {}
    groups = []
    for number, line, heading in tcl_lines(path):
        where = f"{path}:{number}"
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s.*\])", line)
        if match:
            variables[match.group(1)] = port_patterns(match.group(2), variables, where)
            continue
        match = re.match(r"set_(input|output)_delay\s+(.*)$", line)
        if not match:
            continue
        direction = "in" if match.group(1) == "input" else "out"
        words = match.group(2)
        if re.search(r"(^|\s)-max(\s|$)", words) and not re.search(r"(^|\s)-min(\s|$)", words):
            continue
        value = re.search(r"-min\s+(\S+)", words)
        if value is None or not re.fullmatch(r"-?\d+(\.\d+)?", value.group(1)):
            raise BudgetError(f"{where}: cannot read the minimum delay of '{line}'")
        target = re.search(r"(\$\w+|\[get_ports\s+(?:\{[^{}]*\}|[^\s{}\[\]]+)\])\s*$", words)
        if target is None:
            raise BudgetError(f"{where}: cannot read the ports of '{line}'")
        patterns = port_patterns(target.group(1), variables, where)
        groups.append({"direction": direction, "patterns": patterns, "min": float(value.group(1)),
                       "heading": heading or "Ports", "line": number, "file": path,
                       "variable": target.group(1)[1:] if target.group(1).startswith("$") else ""})
    if not groups:
        raise BudgetError(f"{path}: no minimum port delay found")

    # Name each group by its heading, and by its set or ports where a heading holds several
    for group in groups:
        shared = [other for other in groups if other["heading"] == group["heading"]]
        group["name"] = group["heading"]
        if len(shared) > 1:
            group["name"] += f" (``{group['variable'] or ' '.join(group['patterns'])}``)"
    return groups


def matches(pin, pattern):
    base = pin.split("[", 1)[0]
    pattern = pattern.replace("[", "[[]")
    return fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(base, pattern)


def group_of(pin, direction, groups, level):
    found = [group for group in groups if group["direction"] == direction
             and any(matches(pin, pattern) for pattern in group["patterns"])]
    if not found:
        raise BudgetError(f"{level} {direction}put {pin} is in no group of the interface SDC")
    if len(found) > 1:
        lines = ", ".join(str(group["line"]) for group in found)
        raise BudgetError(f"{level} {direction}put {pin} is in several groups (lines {lines})")
    return found[0]


# Derived pins

def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"{where}: '{text}' is not a number")


def read_flat(path):
    """Reference clocks, input loads and output slacks of one flat session."""
    if not os.path.exists(path):
        raise BudgetError(f"{path} is missing")
    references = {}
    pins = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{line_number}"
            kind = words[0]
            if kind == "reference" and len(words) == 7:
                references[words[1]] = {"level": words[2], "pin": words[3], "early": number(words[4], where),
                                        "late": number(words[5], where), "uncertainty": number(words[6], where)}
                if None in references[words[1]].values():
                    raise BudgetError(f"{where}: incomplete reference")
            elif kind in ("in", "out") and len(words) == 4 and words[3] == "untimed":
                pins[(words[1], words[2])] = {"direction": kind, "timed": False}
            elif kind == "in" and len(words) == 5:
                pins[(words[1], words[2])] = {"direction": "in", "timed": True, "loads": {}, "other": words[4]}
            elif kind == "load" and len(words) == 6 and pins.get((words[1], words[2]), {}).get("timed"):
                pins[(words[1], words[2])]["loads"][words[3]] = (number(words[4], where), number(words[5], where))
            elif kind == "out" and len(words) == 6:
                pins[(words[1], words[2])] = {"direction": "out", "timed": True, "other": words[5],
                                              "slack": (number(words[3], where), number(words[4], where))}
            else:
                raise BudgetError(f"{where}: cannot read '{line.strip()}'")
    if not references or not pins:
        raise BudgetError(f"{path}: no reference or no pin")
    for instance, _ in pins:
        if instance not in references:
            raise BudgetError(f"{path}: {instance} has no reference pin")
    return references, pins


def read_alone(path):
    """What a partition alone adds behind each input and its outputs' arrivals, from its reference."""
    if not os.path.exists(path):
        raise BudgetError(f"{path} is missing")
    entries = {}
    exits = {}
    reference = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{line_number}"
            if words[0] == "reference" and len(words) == 4:
                reference = words[1]
            elif words[0] == "entry" and len(words) == 5:
                entries.setdefault(words[1], {})[words[2]] = (number(words[3], where), number(words[4], where))
            elif words[0] == "exit" and len(words) == 4:
                exits[words[1]] = (number(words[2], where), number(words[3], where))
            else:
                raise BudgetError(f"{where}: cannot read '{line.strip()}'")
    if reference is None or not entries or not exits:
        raise BudgetError(f"{path}: no reference, input or output")
    return reference, entries, exits


def pin_budget(instance, pin, record, reference, alone, where):
    """The -min delay of one partition pin, from the flat top and the partition alone."""
    alone_reference, entries, exits = alone
    if alone_reference != reference["pin"][len(instance) + 1:]:
        raise BudgetError(f"{where}: {instance} counts from {reference['pin']}, the partition alone from {alone_reference}")
    budgets = []
    if record["direction"] == "in":
        for load, flat in record["loads"].items():
            if load not in entries.get(pin, {}):
                raise BudgetError(f"{where}: {instance}/{pin} reaches {load}, which the partition alone does not")
            for flat_arrival, entry in zip(flat, entries[pin][load]):
                if flat_arrival is not None and entry is not None:
                    budgets.append(flat_arrival - reference["early"] - entry)
    else:
        if pin not in exits:
            raise BudgetError(f"{where}: the partition alone has no output {pin}")
        for slack, exit_time in zip(record["slack"], exits[pin]):
            if slack is not None and exit_time is not None:
                budgets.append(slack - exit_time + reference["uncertainty"])
    if not budgets:
        raise BudgetError(f"{where}: no arrival to derive {instance}/{pin} from")
    return min(budgets)


def collect(folder, revisions, modes, corners, interfaces):
    """The lowest budget of every group, by revision, mode and corner."""
    groups = {level: read_interface(path) for level, path in interfaces.items()}
    for revision in revisions:
        for corner in corners:
            alone = {level: read_alone(os.path.join(folder, revision, f"{level}_{corner}.ports")) for level in interfaces}
            for mode in modes:
                path = os.path.join(folder, revision, f"{mode}_{corner}.pins")
                references, pins = read_flat(path)
                for (instance, pin), record in sorted(pins.items()):
                    level = references[instance]["level"]
                    if level not in groups:
                        continue
                    group = group_of(pin, record["direction"], groups[level], level)
                    if not record["timed"]:
                        continue
                    budget = pin_budget(instance, pin, record, references[instance], alone[level], path)
                    key = (revision, mode, corner)
                    lowest = group.setdefault("derived", {}).get(key)
                    if lowest is None or budget < lowest[0]:
                        group["derived"][key] = (budget, f"{instance}/{pin}", record["other"])
    for level, level_groups in groups.items():
        for group in level_groups:
            if not group.get("derived"):
                raise BudgetError(f"{level} {group['name']} ({group['file']}:{group['line']}): "
                                  "no pin of the group is timed in any session")
    return groups


def lowest(group, revisions=None, modes=None, corners=None):
    found = None
    for (revision, mode, corner), figure in group["derived"].items():
        if revisions and revision not in revisions or modes and mode not in modes or corners and corner not in corners:
            continue
        if found is None or figure[0] < found[0]:
            found = figure
    return found


def propose(value, margin, step=5):
    """The figure less the margin, rounded down to whole steps; 0 where that leaves nothing."""
    if value is None or value <= margin:
        return 0
    return int(math.floor((value - margin) / step) * step)


# Sessions

def session_inputs(layouts):
    netlists = [os.path.join(layouts, level, "6_final.v") for level in ("wbf", "wbf_slice", "wbf_ctrl")]
    spefs = [".", os.path.join(layouts, "wbf", "6_final.spef")]
    for instance in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
        spefs += [instance, os.path.join(layouts, "wbf_slice", "6_final.spef")]
    spefs += ["u_ctrl", os.path.join(layouts, "wbf_ctrl", "6_final.spef")]
    return netlists, spefs


def partition_reference(path):
    """The resolved reference pin and hold uncertainty of a partition's routed SDC."""
    if not os.path.exists(path):
        raise BudgetError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text))
    if len(pins) != 1:
        raise BudgetError(f"{path}: {len(pins)} reference pins, expected one")
    uncertainty = re.search(r"set_clock_uncertainty -hold ([\d.]+)", text)
    if uncertainty is None:
        raise BudgetError(f"{path}: no hold uncertainty")
    return pins.pop(), float(uncertainty.group(1))


def session_stamp(environment, inputs):
    """What a session read: its settings and the path, size and date of every input."""
    lines = [f"{key}={environment[key]}" for key in sorted(environment) if key.startswith("BUDGET_") and key != "BUDGET_OUT"]
    for path in inputs:
        status = os.stat(path)
        lines.append(f"{os.path.abspath(path)} {status.st_size} {status.st_mtime_ns}")
    return "\n".join(lines) + "\n"


def run_session(job):
    label, environment, log, output, inputs = job

    # Reuse a session only when it read exactly these inputs
    stamp = session_stamp(environment, inputs)
    stamp_file = os.path.splitext(output)[0] + ".inputs"
    if os.path.exists(output) and os.path.exists(stamp_file):
        with open(stamp_file) as handle:
            if handle.read() == stamp:
                return label, True, "up to date"
    for stale in (stamp_file, output):
        if os.path.exists(stale):
            os.remove(stale)
    with open(log, "w") as handle:
        result = subprocess.run(environment["BUDGET_STA"].split() + ["-no_init", "-threads", "1", "-exit", SCRIPT],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(output):
        with open(log) as handle:
            tail = "".join(handle.readlines()[-5:])
        return label, False, f"failed, see {log}\n{tail}"
    with open(stamp_file, "w") as handle:
        handle.write(stamp)
    return label, True, "done"


def derive(args):
    layouts = dict(item.split("=", 1) for item in args.layouts)
    partitions = dict(item.split("=", 1) for item in args.partition_sdc)
    interfaces = dict(item.split("=", 1) for item in args.interface)
    libraries = dict(item.split("=", 1) for item in args.libs)
    references = {level: partition_reference(path) for level, path in partitions.items()}
    for path in interfaces.values():
        read_interface(path)
    for level, (pin, uncertainty) in references.items():
        print(f"budgets: {level} counts from {pin}, hold uncertainty {uncertainty:g} ps")
    tcl_partitions = " ".join(f"{level} {{{{{pin}}} {uncertainty:g}}}" for level, (pin, uncertainty) in references.items())

    # Check the inputs before any session starts
    jobs = []
    for revision, folder in layouts.items():
        netlists, spefs = session_inputs(folder)
        for path in netlists + spefs[1::2]:
            if not os.path.exists(path):
                raise BudgetError(f"revision {revision}: {path} is missing")

        # The reference pins hold only for the layouts their SDCs were written from
        for level, path in partitions.items():
            written_from = os.path.join(os.path.dirname(path), f"{level}.v")
            if not os.path.exists(written_from):
                raise BudgetError(f"{written_from} is missing, so {path} cannot be matched to a layout")
            if not filecmp.cmp(written_from, os.path.join(folder, level, "6_final.v"), shallow=False):
                raise BudgetError(f"revision {revision}: {folder}/{level}/6_final.v is not the layout of {path}")
        os.makedirs(os.path.join(args.out, revision), exist_ok=True)
        for corner in args.corners:
            if not libraries.get(corner, "").split():
                raise BudgetError(f"no libraries for the {corner} corner")
            common = dict(os.environ, BUDGET_CORNER=corner, BUDGET_LIBS=libraries[corner], BUDGET_STA=args.sta)

            # Each partition alone, with the flow's constraints, which leave scan_en free
            for level, (pin, _) in references.items():
                sdc = os.path.join(args.constraints, level, "flow.sdc")
                netlist = os.path.join(folder, level, "6_final.v")
                spef = os.path.join(folder, level, "6_final.spef")
                stem = os.path.join(args.out, revision, f"{level}_{corner}")
                environment = dict(common, BUDGET_LEVEL=level, BUDGET_MODE="flow", BUDGET_SDC=sdc, BUDGET_OUT=stem + ".ports",
                                   BUDGET_NETLISTS=netlist, BUDGET_SPEFS=f". {spef}", BUDGET_REFERENCE=pin)
                inputs = [netlist, spef, SCRIPT, sdc, os.path.join(args.constraints, level, "interface.sdc")]
                jobs.append((f"{revision} {level} alone {corner}", environment, stem + ".log", stem + ".ports", inputs))

            # The flat top in each mode
            for mode in args.modes:
                sdc = os.path.join(args.constraints, "wbf", f"{mode}.sdc")
                stem = os.path.join(args.out, revision, f"{mode}_{corner}")
                environment = dict(common, BUDGET_LEVEL="wbf", BUDGET_MODE=mode, BUDGET_SDC=sdc, BUDGET_OUT=stem + ".pins",
                                   BUDGET_NETLISTS=" ".join(netlists), BUDGET_SPEFS=" ".join(spefs),
                                   BUDGET_PARTITIONS=tcl_partitions)
                inputs = netlists + spefs[1::2] + list(partitions.values()) + [SCRIPT, sdc, os.path.join(args.constraints, "wbf", "interface.sdc")]
                jobs.append((f"{revision} {mode} {corner}", environment, stem + ".log", stem + ".pins", inputs))

    # Run the sessions side by side
    print(f"budgets: {len(jobs)} sessions, {args.jobs} at a time", flush=True)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for done in concurrent.futures.as_completed([pool.submit(run_session, job) for job in jobs]):
            label, passed, note = done.result()
            print(f"budgets: {label} {note}", flush=True)
            if not passed:
                failed.append(label)
    if failed:
        raise BudgetError(f"sessions failed: {', '.join(failed)}")

    # Tabulate the groups
    groups = collect(args.out, list(layouts), args.modes, args.corners, interfaces)
    write_table(args, groups, list(layouts), references)
    return 0


def figure(value):
    return "" if value is None else f"{value[0]:.1f}"


def write_table(args, groups, revisions, references):
    rows = []
    for level, level_groups in groups.items():
        for group in level_groups:
            modes = [mode for mode in args.modes if lowest(group, modes=[mode])]
            fast = {revision: lowest(group, revisions=[revision], corners=["fast"]) for revision in revisions}
            slow = lowest(group, corners=["slow"])
            everywhere = lowest(group)
            rows.append({"level": level, "group": group, "modes": modes, "fast": fast, "slow": slow,
                         "lowest": everywhere, "proposed": propose(everywhere[0], args.margin)})

    # Print the table
    print(f"{'level':<10} {'dir':<4} {'group':<56} " + " ".join(f"{revision + ' fast':>8}" for revision in revisions)
          + f" {'slow':>8} {'now':>6} {'proposed':>8}  lowest at")
    for row in rows:
        group = row["group"]
        print(f"{row['level']:<10} {group['direction']:<4} {group['name'].replace('``', '')[:56]:<56} "
              + " ".join(f"{figure(row['fast'][revision]):>8}" for revision in revisions)
              + f" {figure(row['slow']):>8} {group['min']:>6g} {row['proposed']:>8}  {row['lowest'][1]}")

    # Write the machine-readable figures
    with open(os.path.join(args.out, "groups.tsv"), "w") as handle:
        handle.write("level\tdirection\tgroup\tports\trevision\tmode\tcorner\tbudget_ps\tpin\tother_end\n")
        for row in rows:
            group = row["group"]
            for (revision, mode, corner), (value, pin, other) in sorted(group["derived"].items()):
                handle.write(f"{row['level']}\t{group['direction']}\t{group['name']}\t{' '.join(group['patterns'])}\t"
                             f"{revision}\t{mode}\t{corner}\t{value:.2f}\t{pin}\t{other}\n")

    # Write the table for the documents
    names = {"wbf_slice": "slice", "wbf_ctrl": "control"}
    lines = [f"Partition minimum budgets from {args.run}, margin {args.margin:g} ps.", "",
             "Reference pins: " + ", ".join(f"``{pin}`` in ``{level}``" for level, (pin, _) in references.items()) + ".", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Ports", "     - Level", "     - Delay", "     - Modes"]
    lines += [f"     - {revision} fast (ps)" for revision in revisions]
    lines += ["     - Slow (ps)", "     - Now (ps)", "     - Proposed (ps)"]
    for row in rows:
        group = row["group"]
        lines += [f"   * - {group['name']}", f"     - {names.get(row['level'], row['level'])}",
                  f"     - {'input' if group['direction'] == 'in' else 'output'}", f"     - {', '.join(row['modes'])}"]
        lines += [f"     - {figure(row['fast'][revision])}" for revision in revisions]
        lines += [f"     - {figure(row['slow'])}", f"     - {group['min']:g}", f"     - {row['proposed']}"]
    with open(os.path.join(args.out, "budgets.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"budgets: table in {os.path.join(args.out, 'budgets.rst')}")


# Check

def check(folder, interfaces, revisions, modes, corners, quiet=False):
    """Faults where an interface SDC's minimum delay exceeds its group's derived budget.
    A minimum of 0 passes where the derivation is negative, because 0 is where every
    budget started and the flat run times those paths with their real delays."""
    groups = collect(folder, revisions, modes, corners, interfaces)
    faults = []
    for level, level_groups in groups.items():
        for group in level_groups:
            value, pin, _ = lowest(group)
            name = group["name"].replace("``", "")
            exceeds = group["min"] > max(value, 0)
            if not quiet:
                verdict = "exceeds" if exceeds else "within"
                if value < 0 and not exceeds:
                    verdict += ", as 0 is the floor"
                print(f"budgets-check: {level} {name}: -min {group['min']:g} ps, derived {value:.1f} ps at {pin}, {verdict}")
            if exceeds:
                faults.append(f"{level} {name} ({group['file']}:{group['line']}): "
                              f"-min {group['min']:g} ps exceeds the derived {value:.1f} ps at {pin}")
    return faults


def run_check(args):
    interfaces = dict(item.split("=", 1) for item in args.interface)
    faults = check(args.pins, interfaces, args.revisions, args.modes, args.corners)
    for fault in faults:
        print(f"budgets-check: FAIL {fault}")
    if faults:
        print(f"budgets-check: FAIL, {len(faults)} groups above their derived budgets")
        return 1
    print("budgets-check: PASS, every minimum delay is within its derived budget")
    return 0


def self_test(folder):
    """Run the check on each case of cases.txt and compare with the outcome the case names."""
    cases_file = os.path.join(folder, "cases.txt")
    if not os.path.exists(cases_file):
        print(f"budgets-self-test: FAIL, {cases_file} is missing")
        return 1
    failures = 0
    cases = 0
    with open(cases_file) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, expected, words, sdc = [field.strip() for field in line.split("|")]
            cases += 1
            interfaces = {"wbf_slice": os.path.join(folder, sdc)}
            try:
                faults = check(folder, interfaces, ["A"], ["func"], ["fast"], quiet=True)
                outcome = "fail" if faults else "pass"
                message = "; ".join(faults)
            except BudgetError as error:
                outcome, message = "error", str(error)
            good = outcome == expected and (words == "-" or words in message)
            print(f"budgets-self-test: {name}: {outcome}{': ' + message if message else ''}")
            if not good:
                print(f"budgets-self-test: FAIL, {name} should {expected} with '{words}'")
                failures += 1
    if cases == 0:
        print("budgets-self-test: FAIL, no case read")
        return 1
    if failures:
        print(f"budgets-self-test: FAIL, {failures} of {cases} cases")
        return 1
    print(f"budgets-self-test: PASS, all {cases} cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", metavar="FOLDER")
    commands = parser.add_subparsers(dest="command")

    run = commands.add_parser("derive")
    run.add_argument("--layouts", action="append", required=True, metavar="REVISION=FOLDER")
    run.add_argument("--partition-sdc", action="append", required=True, metavar="LEVEL=SDC")
    run.add_argument("--interface", action="append", required=True, metavar="LEVEL=SDC")
    run.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES")
    run.add_argument("--constraints", default="constraints")
    run.add_argument("--modes", nargs="+", default=list(MODES))
    run.add_argument("--corners", nargs="+", default=list(CORNERS))
    run.add_argument("--margin", type=float, default=10)
    run.add_argument("--run", default="the project's build")
    run.add_argument("--sta", default="sta")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--out", required=True)

    verify = commands.add_parser("check")
    verify.add_argument("--pins", required=True)
    verify.add_argument("--interface", action="append", required=True, metavar="LEVEL=SDC")
    verify.add_argument("--revisions", nargs="+", default=["A", "B"])
    verify.add_argument("--modes", nargs="+", default=list(MODES))
    verify.add_argument("--corners", nargs="+", default=list(CORNERS))

    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.self_test)
        if args.command == "derive":
            return derive(args)
        if args.command == "check":
            return run_check(args)
    except BudgetError as error:
        print(f"budgets: FAIL, {error}")
        return 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())

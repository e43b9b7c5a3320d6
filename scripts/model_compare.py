#!/usr/bin/env python3
# Timing models against flat timing, port by port

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# Interfaces of the top and the control, first match wins
INTERFACES = [
    ("pipe results", r"(fma0|fma1|perm)_(valid|tag|mask|data)"),
    ("load return", r"ld_(valid|tag|mask|data)"),
    ("credits", r"(fma0|fma1|perm|ld)_credit"),
    ("issue channel", r"iss_"),
    ("operands", r"opnd"),
    ("configuration", r"(rst_n|reset_in|cfg_enable|cfg_priority|test_mode)"),
    ("command buses", r"(gate_enable|sel_valid|sel_code|wr_enable|wr_sources|alloc_valid|alloc_entry|rd_valid|rd_tag|rd_fresh|rd_early)"),
    ("scan", r"scan_(en|in|out)"),
]

HEADER = ("top", "side", "reference", "reference_late_ps", "reference_early_ps")


class ReportError(Exception):
    pass


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise ReportError(f"port {port} belongs to no interface")


def read_ports(path):
    """Header values and {port: (direction, setup, hold)} of one session."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    header = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "port" and len(fields) == 5:
            _, name, direction, setup, hold = fields
            try:
                ports[name] = (direction, slack_value(setup), slack_value(hold))
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable slack in '{line}'")
        elif fields[0] in HEADER and len(fields) == 2:
            header[fields[0]] = fields[1]
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    missing = [key for key in HEADER if key not in header]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    if not ports:
        raise ReportError(f"{path} lists no ports")
    for key in ("reference_late_ps", "reference_early_ps"):
        try:
            header[key] = float(header[key])
        except ValueError:
            raise ReportError(f"{path}: {key} is not a number")
    return header, ports


def slack_value(text):
    return None if text == "none" else float(text)


def aligned(direction, check, slack, flat, model):
    """The model's slack with the port budgets counted from the flat session's reference register.

    Inputs arrive, and outputs are required, at the reference register's
    late clock for setup and its early clock for hold. The model's own
    reference is its clock pin, so the offset moves its slack by the
    difference of the two arrivals.
    """
    if slack is None:
        return None
    key = "reference_late_ps" if check == "setup" else "reference_early_ps"
    offset = flat[key] - model[key]
    later_start = (direction == "input") == (check == "setup")
    return slack - offset if later_start else slack + offset


def compare(label, flat_path, model_path, tolerance, worst):
    """Rows of one comparison and the list of its faults."""
    flat_header, flat_ports = read_ports(flat_path)
    model_header, model_ports = read_ports(model_path)
    if flat_header["side"] != "flat" or model_header["side"] != "model":
        raise ReportError(f"{label}: expected a flat and a model session, got {flat_header['side']} and {model_header['side']}")
    if flat_header["top"] != model_header["top"]:
        raise ReportError(f"{label}: the sessions time {flat_header['top']} and {model_header['top']}")
    faults = []
    lacking = sorted(set(flat_ports) - set(model_ports))
    extra = sorted(set(model_ports) - set(flat_ports))
    if lacking:
        faults.append(f"the model lacks {len(lacking)} ports, first {lacking[0]}")
    if extra:
        faults.append(f"the model has {len(extra)} ports that the netlist lacks, first {extra[0]}")

    # Pair each timed port's slacks
    results = {}
    for port in sorted(set(flat_ports) & set(model_ports)):
        direction, flat_setup, flat_hold = flat_ports[port]
        if model_ports[port][0] != direction:
            faults.append(f"{port} is an {direction} in the netlist and an {model_ports[port][0]} in the model")
            continue
        group = interface_of(port)
        for check, flat_slack, model_slack in (("setup", flat_setup, model_ports[port][1]), ("hold", flat_hold, model_ports[port][2])):
            model_slack = aligned(direction, check, model_slack, flat_header, model_header)
            if flat_slack is None and model_slack is None:
                continue
            if model_slack is None:
                difference = math.inf
            elif flat_slack is None:
                difference = -math.inf
            else:
                difference = model_slack - flat_slack
            results.setdefault((group, check), []).append((port, flat_slack, model_slack, difference))
            if difference > tolerance:
                shown = "untimed" if math.isinf(difference) else f"{difference:+.2f} ps"
                faults.append(f"{check} at {port} ({group}) is optimistic, {shown}")
    if not results:
        raise ReportError(f"{label}: no port is timed in both sessions")

    rows = []
    order = [name for name, _ in INTERFACES]
    for (group, check), entries in sorted(results.items(), key=lambda item: (order.index(item[0][0]), item[0][1] == "hold")):
        timed = [entry for entry in entries if entry[1] is not None]
        timed.sort(key=lambda entry: entry[1])
        largest = max(entries, key=lambda entry: entry[3])
        rows.append({
            "case": label, "interface": group, "check": check, "ports": len(entries),
            "worst": timed[:worst], "largest": largest,
        })
    return rows, faults, flat_header, model_header


def number(value, sign=False):
    if value is None:
        return "untimed"
    if math.isinf(value):
        return "untimed" if value > 0 else "-"
    return f"{value:+.2f}" if sign else f"{value:.2f}"


def report(cases, tolerance, worst):
    """Text of the report and whether every case passed."""
    lines = [f"Model against flat timing, tolerance {tolerance:.1f} ps (positive: the model is optimistic)", ""]
    passed = True
    for label, flat_path, model_path in cases:
        print(f"model compare: {label}", flush=True)
        try:
            rows, faults, flat_header, model_header = compare(label, flat_path, model_path, tolerance, worst)
        except ReportError as error:
            lines += [f"{label}: cannot compare, {error}", ""]
            passed = False
            continue
        lines.append(f"{label}: {flat_header['top']}, flat budgets from {flat_header['reference']} "
                     f"({flat_header['reference_late_ps']:.2f} ps late, {flat_header['reference_early_ps']:.2f} ps early), "
                     f"model budgets from {model_header['reference']} "
                     f"({model_header['reference_late_ps']:.2f} ps late, {model_header['reference_early_ps']:.2f} ps early)")
        lines.append(f"{'interface':<15} {'check':<6} {'ports':>5} {'flat worst':>10} {'model':>9} {'diff':>8}  {'largest diff':>12}  port")
        for row in rows:
            port, flat_slack, model_slack, difference = row["worst"][0] if row["worst"] else (row["largest"][0], None, None, None)
            largest = row["largest"]
            lines.append(f"{row['interface']:<15} {row['check']:<6} {row['ports']:>5} {number(flat_slack):>10} "
                         f"{number(model_slack):>9} {number(difference, True):>8}  {number(largest[3], True):>12}  {largest[0]}")
        lines.append("")
        lines.append(f"{label}: the {worst} worst ports of each interface by flat slack")
        for row in rows:
            for port, flat_slack, model_slack, difference in row["worst"]:
                lines.append(f"  {row['interface']:<15} {row['check']:<6} {port:<22} {number(flat_slack):>9} {number(model_slack):>9} {number(difference, True):>8}")
        if faults:
            passed = False
            lines.append(f"{label}: FAIL, {len(faults)} faults")
            lines += [f"  {fault}" for fault in faults[:20]]
            if len(faults) > 20:
                lines.append(f"  and {len(faults) - 20} more")
        else:
            lines.append(f"{label}: PASS")
        lines.append("")
    lines.append("model compare: PASS" if passed else "model compare: FAIL")
    return "\n".join(lines) + "\n", passed


def shift_model(source, target, rules):
    """Copy a timing model with the check tables of some pins moved by the rules' shifts.

    A rule is (pin pattern, setup or hold, ps); a positive shift lowers the
    requirement, so the model reads better than the layout.
    """
    text = Path(source).read_text().splitlines(keepends=True)
    pin = None
    check = None
    shifting = False
    count = {index: 0 for index in range(len(rules))}
    rule_index = None
    output = []
    for line in text:
        found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if found:
            pin = found.group(1)
            check = None
        if re.match(r"\s*timing\(\)", line):
            check = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            check = found.group(1)
        if re.search(r"\bvalues\(", line) and check in ("setup_rising", "hold_rising") and pin:
            rule_index = next((index for index, (pattern, kind, _) in enumerate(rules)
                               if fnmatch.fnmatchcase(pin, pattern) and check.startswith(kind)), None)
            shifting = rule_index is not None
            if shifting:
                count[rule_index] += 1
        if shifting:
            shift = rules[rule_index][2]
            line = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: f"{float(value.group(0)) - shift:.4f}", line)
            if ");" in line:
                shifting = False
        output.append(line)
    for index, (pattern, kind, shift) in enumerate(rules):
        if not count[index]:
            raise ReportError(f"no {kind} table of a pin like {pattern} in {source}")
        print(f"model compare: {kind} of {pattern} lowered by {shift} ps in {count[index]} tables", flush=True)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(output))


def read_rules(path):
    rules = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ("setup", "hold"):
            raise ReportError(f"{path}: unparsed rule '{line}'")
        rules.append((fields[0], fields[1], float(fields[2])))
    if not rules:
        raise ReportError(f"{path} holds no rule")
    return rules


def self_test(folder):
    """Run the report on the cases in folder and check each verdict."""
    folder = Path(folder)
    expected = folder / "cases.txt"
    failures = 0
    for line in expected.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        verdict, flat, model, reason = fields[0], fields[1], fields[2], " ".join(fields[3:])
        text, passed = report([(f"{flat} {model}", folder / flat, folder / model)], 2.0, 3)
        if passed != (verdict == "pass") or (reason and reason not in text):
            print(text)
            print(f"model compare self-test: {flat} against {model} should {verdict}{' with ' + reason if reason else ''}")
            failures += 1
        else:
            print(f"model compare self-test: {flat} against {model}: {verdict}, as expected")
    if failures:
        print(f"model compare self-test: FAIL, {failures} cases")
        return False
    print("model compare self-test: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model with flat timing, port by port.")
    parser.add_argument("--case", nargs=3, action="append", default=[], metavar=("LABEL", "FLAT", "MODEL"),
                        help="port slacks of a flat and a model session")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest optimism allowed, ps")
    parser.add_argument("--worst", type=int, default=3, help="ports listed for each interface")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--shift", nargs=3, metavar=("MODEL", "RULES", "OUT"), help="write a model with shifted checks")
    parser.add_argument("--self-test", metavar="FOLDER", help="check the report on the cases of FOLDER")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.self_test) else 1
    if args.shift:
        try:
            shift_model(args.shift[0], args.shift[2], read_rules(args.shift[1]))
        except ReportError as error:
            print(f"model compare: {error}")
            return 1
        return 0
    if not args.case:
        print("model compare: no case to compare")
        return 1
    text, passed = report(args.case, args.tolerance, args.worst)
    sys.stdout.write(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

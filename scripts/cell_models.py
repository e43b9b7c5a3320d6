#!/usr/bin/env python3
# Cell models for gate simulation

import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

# Sequential masters and the project's models behind them
SEQUENTIAL = [
    (r"SDFHx\d+_ASAP7_75t_\w+", "wbf_scan_flop",
     {"CLK": "clock", "D": "data", "SE": "scan_enable", "SI": "scan_input", "QN": "data_bar"}),
    (r"DFFHQNx\d+_ASAP7_75t_\w+", "wbf_plain_flop",
     {"CLK": "clock", "D": "data", "QN": "data_bar"}),
    (r"DFFASRHQNx\d+_ASAP7_75t_\w+", "wbf_reset_flop",
     {"CLK": "clock", "D": "data", "RESETN": "clear_n", "SETN": "preset_n", "QN": "data_bar"}),
    (r"ICGx\w+_ASAP7_75t_\w+", "wbf_gate_cell",
     {"CLK": "clock", "ENA": "enable", "SE": "test_enable", "GCLK": "gated_clock"}),
]


def read_liberty(paths):
    """Cells of the libraries: name to (inputs, {output: function}, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
        for index, match in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[match.end():end]
            inputs = []
            outputs = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[match.group(1)] = (inputs, outputs, sequential)
    return cells


def verilog_function(function):
    """A Liberty function as a Verilog expression."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b[01]\b", lambda match: "1'b" + match.group(0), expression)
    return expression


def combinational(name, inputs, outputs):
    lines = [f"module {name} ("]
    ports = [f"  input {pin}" for pin in inputs] + [f"  output {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for pin, function in outputs.items():
        lines.append(f"  assign {pin} = {verilog_function(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def wrapper(name, model, pins, inputs, outputs):
    ports = [f"  input {pin}" for pin in inputs] + [f"  output {pin}" for pin in outputs]
    connections = ", ".join(f".{port}({pin})" for pin, port in pins.items())
    return f"module {name} (\n" + ",\n".join(ports) + f"\n);\n  {model} behaviour ({connections});\nendmodule\n"


def masters_of(paths):
    masters = set()
    defined = set()
    for path in paths:
        for module in gate_netlist.read(path).values():
            defined.add(module.name)
            masters.update(master for master, _ in module.instances.values())
    return masters - defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER=MODEL_FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", required=True, help="list of model files for the simulator")
    args = parser.parse_args()

    libraries = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not libraries:
        print("cell models: no Liberty files")
        return 1
    cells = read_liberty(libraries)
    masters = masters_of(args.netlist)
    macros = dict(item.split("=", 1) for item in args.macro)
    print(f"cell models: {len(masters)} masters in {len(args.netlist)} netlists, {len(cells)} cells in {len(libraries)} libraries")

    # Write a model for every master
    models = []
    missing = []
    kinds = {"combinational": 0, "sequential": 0, "macro": 0}
    for master in sorted(masters):
        if master in macros:
            kinds["macro"] += 1
            continue
        for pattern, model, pins in SEQUENTIAL:
            if re.fullmatch(pattern, master) and master in cells:
                inputs, outputs, _ = cells[master]
                if set(pins) != set(inputs) | set(outputs):
                    missing.append(f"{master} (pins {sorted(inputs + list(outputs))})")
                else:
                    models.append(wrapper(master, model, pins, inputs, outputs))
                    kinds["sequential"] += 1
                break
        else:
            cell = cells.get(master)
            if cell is None or cell[2] or None in cell[1].values() or not cell[1]:
                missing.append(master)
                continue
            models.append(combinational(master, cell[0], cell[1]))
            kinds["combinational"] += 1
    if missing:
        for master in missing[:20]:
            print(f"cell models: no model for {master}")
        print(f"cell models: FAIL, {len(missing)} masters without a model")
        return 1

    # Write the models and the file list
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("// Generated by scripts/cell_models.py from the kit's Liberty functions\n")
        handle.write("`timescale 1ps/1ps\n")
        handle.write("\n".join(models))
    with open(args.files, "w") as handle:
        for path in sorted(set(macros.values())):
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(args.out) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"cell models: {summary}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

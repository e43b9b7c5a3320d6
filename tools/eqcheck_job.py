#!/usr/bin/env python3
"""Equivalence job writer."""

import argparse
import re
import shutil
from pathlib import Path


def without_ports(text, top, ports):
    """The netlist with the named outputs of the top module turned into inner wires."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise SystemExit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"eqcheck_job: the netlist's {top} has no port {', '.join(missing)}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"eqcheck_job: no single output declaration of {port}")
    return f"{text[:header.start()]}module {top}({', '.join(kept)});{body}{text[end:]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    options = parser.parse_args()

    # Work in the real folder, inputs one level below
    folder = Path(options.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    if not (inputs / "ref.v").is_file():
        raise SystemExit(f"eqcheck_job: {inputs / 'ref.v'} is missing")

    # Copy the netlist without the scan outputs
    print(f"eqcheck_job: {options.netlist} into {inputs / 'netlist.v'}")
    text = Path(options.netlist).read_text()
    if options.remove_port:
        text = without_ports(text, options.top, options.remove_port)
    (inputs / "netlist.v").write_text(text)

    # Copy the stages as hints
    hints = []
    if options.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(Path(options.stages).resolve(), inputs / "stages")
        hints = ["in/stages"]

    # Write the job
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in options.constant))
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in options.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: [{', '.join(repr(hint) for hint in hints)}]")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()

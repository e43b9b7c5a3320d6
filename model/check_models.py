#!/usr/bin/env python3
# Murphi model runs

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

MODELS = ("wbf_messages", "wbf_pipeline")
TIME_LIMIT = 300
THREADS = 2

# Each mutant breaks one rule of the specification and must be caught
MUTANTS = (
    ("wbf_messages", "one-bit credit",
     "    total := owed[c] + due[c];\n    credit[c] := total > 0;",
     "    total := owed[c] + due[c];\n    if total > 1 then total := 1; end;\n    credit[c] := total > 0;",
     "credits are conserved"),
    ("wbf_messages", "iss_ready without the skid",
     "iss_ready := owed_cycles() <= 1;", "iss_ready := owed_cycles() <= 2;",
     "packet accepted with the skid full|packet held in the skid"),
    ("wbf_messages", "pin count below the passes",
     "outstanding < GROUP_IDS & passes <= pins", "outstanding < GROUP_IDS & passes <= pins + 1",
     "packet held in the skid"),
    ("wbf_messages", "passes left one short",
     "      count := count + current.passes - current.done;",
     "      count := count + current.passes - current.done - 1;",
     "packet accepted with the skid full|packet held in the skid"),
    ("wbf_messages", "skid served first",
     "  if current.valid & !wait then\n    if current.kind = GROUP then\n      receive_operands(current);",
     "  if skid.valid & !wait then\n    if skid.kind = GROUP then\n      receive_operands(skid);\n    end;\n    clear_group(skid);\n  end;\n"
     "  if current.valid & !wait then\n    if current.kind = GROUP then\n      receive_operands(current);",
     "group overtaken"),
    ("wbf_messages", "setting in force one cycle early",
     "  CONFIG_DELAY: 4;", "  CONFIG_DELAY: 3;",
     "group does not see the setting of its presentation cycle"),
    ("wbf_messages", "skid waits for the next packet",
     "  if !current.valid & skid.valid then\n    current := skid;",
     "  if !current.valid & skid.valid & packet.valid then\n    current := skid;",
     "traffic can drain|packet held in the skid"),
    ("wbf_pipeline", "no old-data collision",
     "  return item.pending | item.granted_last;",
     "  return item.pending;",
     "operand differs from the golden value"),
    ("wbf_pipeline", "entry freed at grant",
     "        entry[e].pending := false;\n        entry[e].granted_last := true;",
     "        new_command.release[e] := true;\n        clear_tracked(entry[e]);",
     "undefined|operand differs"),
    ("wbf_pipeline", "no hold rule",
     "function held(s: source_t): boolean;\nvar item: tracked_t;\nbegin",
     "function held(s: source_t): boolean;\nvar item: tracked_t;\nbegin\n  return false;",
     "operand differs from the golden value|group waits without end"),
    ("wbf_pipeline", "partial cover served",
     "          if !element_full(item.mask) then\n            wait := true;",
     "          if false then\n            wait := true;",
     "select of a partial source|operand differs"),
    ("wbf_pipeline", "passes left one short",
     "      count := count + current.passes - current.current_pass;",
     "      count := count + current.passes - current.current_pass - 1;",
     "packet accepted with the skid full|packet held in the skid"),
    ("wbf_pipeline", "marks ignore the group's own cycle",
     "  item.younger_current := current.valid & !current.fresh;",
     "  item.younger_current := current.valid;",
     "operand differs from the golden value"),
)


def log(message):
    print(message, flush=True)


def build(source, build_dir, name, bound=0):
    c_file = build_dir / f"{name}.c"
    binary = build_dir / name
    subprocess.run(["rumur", "--threads", str(THREADS), "--deadlock-detection", "off",
                    "--bound", str(bound), "--output", str(c_file), str(source)], check=True)
    # Compile with -O3, without which the pipeline model's liveness proof
    # takes about a third longer and comes close to the time limit
    subprocess.run(["gcc", "-O3", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"], check=True)
    return binary


def run(binary, log_file):
    start = time.monotonic()
    try:
        with open(log_file, "w") as output:
            result = subprocess.run([str(binary)], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start
    text = Path(log_file).read_text(errors="replace")
    states = re.search(r"(\d+) states, (\d+) rules fired", text)
    return code, seconds, text, states.group(1) if states else "?"


def check_model(name, source, build_dir, bound=0):
    binary = build(source, build_dir, name, bound)
    code, seconds, text, states = run(binary, build_dir / f"{name}.log")
    if code is None:
        log(f"FAIL {name}: no verdict within {TIME_LIMIT} s")
        return False
    passed = code == 0 and "No error found" in text
    verdict = "PASS" if passed else "FAIL"
    log(f"{verdict} {name}: {states} states in {seconds:.0f} s")
    for line in text.splitlines():
        if line.strip().startswith("cover") or "error" in line.lower() and "found" not in line:
            log(f"    {line.strip()}")
    return passed


def check_mutant(mutant, model_dir, build_dir):
    name, label, old, new, expected = mutant
    text = (model_dir / f"{name}.m").read_text()
    if text.count(old) != 1:
        log(f"FAIL mutant {label}: text to change not found once")
        return False
    source = build_dir / "mutants" / f"{name}_{label.replace(' ', '_')}.m"
    source.parent.mkdir(parents=True, exist_ok=True)
    source.write_text(text.replace(old, new))
    binary = build(source, source.parent, source.stem)
    code, seconds, output, states = run(binary, source.with_suffix(".log"))
    caught = code not in (0, None) and re.search(expected, output) is not None
    verdict = "caught" if caught else "MISSED"
    log(f"{'PASS' if caught else 'FAIL'} mutant {label}: {verdict} in {seconds:.0f} s")
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--mutants", action="store_true")
    arguments = parser.parse_args()

    model_dir = Path(__file__).resolve().parent / "murphi"
    arguments.build.mkdir(parents=True, exist_ok=True)
    results = []
    if not arguments.mutants:
        for name in MODELS:
            log(f"checking {name}")
            results.append(check_model(name, model_dir / f"{name}.m", arguments.build))
    else:
        for mutant in MUTANTS:
            log(f"checking mutant {mutant[1]} of {mutant[0]}")
            results.append(check_mutant(mutant, model_dir, arguments.build))

    failed = results.count(False)
    log(f"{len(results) - failed} of {len(results)} checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan shift run set-up

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

# Top chains that pass through each partition
PARTITION_CHAINS = {0: "u_slice0", 1: "u_slice0", 2: "u_slice1", 3: "u_slice1", 4: "u_ctrl", 5: "u_ctrl",
                    6: "u_slice2", 7: "u_slice2", 8: "u_slice3", 9: "u_slice3"}

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7")


class Hierarchy:
    """A top module and the modules of the other netlists, with load indexes."""

    def __init__(self, paths, top):
        self.modules = {}
        for path in paths:
            self.modules.update(gate_netlist.read(path))
        if top not in self.modules:
            raise SystemExit(f"scan shift: no module {top} in {', '.join(paths)}")
        self.top = top
        self.loads = {}
        for name, module in self.modules.items():
            loads = {}
            for instance, (master, connections) in list(module.instances.items()):
                if master in self.modules:
                    connections = self.bits(module, self.modules[master], connections)
                    module.instances[instance] = (master, connections)
                else:
                    connections = self.macro_bits(connections)
                for pin, net in connections.items():
                    if net is not None:
                        loads.setdefault(net, []).append((instance, pin))
            for left, right in module.assigns:
                loads.setdefault(right, []).append(("=", left))
            self.loads[name] = loads

    def bits(self, parent, child, connections):
        """Connections of a partition instance, one a port bit."""
        expanded = {}
        for pin, net in connections.items():
            inner = gate_netlist.expand(pin, child.ranges)
            if isinstance(net, list):
                outer = net
            elif net is None:
                continue
            else:
                outer = gate_netlist.expand(net, parent.ranges)
            expanded.update(zip(inner, outer))
        return expanded

    def macro_bits(self, connections):
        expanded = {}
        for pin, net in connections.items():
            if isinstance(net, list):
                for index, part in enumerate(reversed(net)):
                    expanded[f"{pin}[{index}]"] = part
            else:
                expanded[pin] = net
        return expanded

    def next_points(self, path, module_name, net):
        """Scan inputs, scan outputs and inverters that a net reaches through buffers and hierarchy."""
        found = []
        pending = [(path, module_name, net, 0)]
        visited = set()
        while pending:
            path, module_name, net, inversions = pending.pop()
            if (path, net) in visited or net is None:
                continue
            visited.add((path, net))
            module = self.modules[module_name]
            if module.ports.get(net) == "output" and net.startswith("scan_out["):
                if not path:
                    found.append(("port", path, net, inversions))
                    continue
                parent_path, instance = path[:-1], path[-1]
                parent = self.owner(parent_path)
                outside = self.modules[parent].instances[instance][1].get(net)
                pending.append((parent_path, parent, outside, inversions))
            for instance, pin in self.loads[module_name].get(net, []):
                if instance == "=":
                    pending.append((path, module_name, pin, inversions))
                    continue
                master, connections = module.instances[instance]
                if master in self.modules:
                    pending.append((path + (instance,), master, pin, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, instance, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((path, module_name, connections.get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((path, module_name, connections.get("Y"), inversions + 1))
        return found

    def owner(self, path):
        module = self.top
        for instance in path:
            module = self.modules[module].instances[instance][0]
        return module

    def trace(self, port):
        """Walk one chain from a scan input port: flop count, inversions, end port, faults."""
        flops = 0
        inversions = 0
        seen = set()
        reached = self.next_points((), self.top, port)
        while True:
            if len(reached) != 1:
                where = "the scan input" if not flops else f"flop {flops}"
                return flops, inversions, None, f"{len(reached)} scan points follow {where}"
            kind, path, name, extra = reached[0]
            inversions += extra
            if kind == "port":
                return flops, inversions, name, None
            key = path + (name,)
            if key in seen:
                return flops, inversions, None, f"{'/'.join(key)} is reached twice"
            seen.add(key)
            flops += 1
            inversions += 1
            module = self.owner(path)
            reached = self.next_points(path, module, module_instance_pin(self.modules[module], name, "QN"))


def module_instance_pin(module, instance, pin):
    return module.instances[instance][1].get(pin)


def stitch_lengths(path):
    """Chain lengths by scan input port, from the router's stitch messages."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"scan stitch: chain \d+ from (scan_in\[\d+\]) to (scan_out\[\d+\]), (\d+) flops", line)
            if match:
                lengths[match.group(1)] = (match.group(2), int(match.group(3)))
    return lengths


def expected_chains(level, stitches):
    """Length of every chain at the level's ports, from the stitch records of the levels."""
    own = stitches[level]
    if level != "wbf":
        return {port: length for port, (_, length) in own.items()}
    chains = {}
    for bit in range(12):
        port = f"scan_in[{bit}]"
        if bit in PARTITION_CHAINS:
            partition = "wbf_ctrl" if PARTITION_CHAINS[bit] == "u_ctrl" else "wbf_slice"
            chains[port] = stitches[partition][f"scan_in[{bit % 2}]"][1]
        elif port in own:
            chains[port] = own[port][1]
    return chains


def raw_connection(text, instance, pin):
    """Span of a pin's net text in an instance statement."""
    escaped = re.escape("\\" + instance + " ") if not re.match(r"^[A-Za-z_]\w*$", instance) else re.escape(instance) + r"\b"
    head = re.search(r"\s%s\s*\(" % escaped, text)
    if not head:
        raise SystemExit(f"scan shift: instance {instance} not found in the netlist text")
    end = text.index(";", head.end())
    match = re.search(r"\.%s\s*\(([^()]*)\)" % pin, text[head.end():end])
    if not match:
        raise SystemExit(f"scan shift: {instance} has no pin {pin}")
    return head.end() + match.start(1), head.end() + match.end(1)


def break_link(path, out_path, hierarchy, level, port):
    """Copy the netlist with one flop of a chain skipped: its scan input takes its predecessor's."""
    module = hierarchy.modules[level]
    order = []
    reached = hierarchy.next_points((), level, port)
    while len(reached) == 1 and reached[0][0] == "flop" and len(order) < 100000:
        order.append(reached[0][2])
        reached = hierarchy.next_points((), level, module_instance_pin(module, order[-1], "QN"))
    if len(order) < 3:
        raise SystemExit(f"scan shift: the chain from {port} has {len(order)} flops, too few to break")
    victim = order[len(order) // 2]
    previous = order[len(order) // 2 - 1]
    with open(path) as handle:
        text = handle.read()
    start, end = raw_connection(text, previous, "SI")
    feed = text[start:end]
    start, end = raw_connection(text, victim, "SI")
    text = text[:start] + feed + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"scan shift: fault copy re-ties {victim}/SI to the scan input of {previous} ({feed.strip()}), "
          f"so the chain from {port} skips flop {len(order) // 2 + 1} of {len(order)}")


def tie_gate_tests(path, out_path, module, enable):
    """Copy the netlist with every clock gate's tied test enable moved to the scan enable."""
    ties = {connections.get("L") for master, connections in module.instances.values() if master.startswith("TIELO")}
    gates = [name for name, (master, connections) in module.instances.items()
             if master.startswith("ICG") and connections.get("SE") in ties]
    with open(path) as handle:
        text = handle.read()
    spans = sorted((raw_connection(text, name, "SE") for name in gates), reverse=True)
    for start, end in spans:
        text = text[:start] + enable + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"scan shift: {len(gates)} clock gates moved from a tie cell to {enable} in {out_path}")


def gate_report(hierarchy):
    """Clock gates whose test enable is tied, per module."""
    lines = []
    for name, module in hierarchy.modules.items():
        ties = {connections.get("L") for master, connections in module.instances.values() if master.startswith("TIELO")}
        gates = [master for master, _ in module.instances.values() if master.startswith("ICG")]
        tied = [instance for instance, (master, connections) in module.instances.items()
                if master.startswith("ICG") and connections.get("SE") in ties]
        lines.append(f"scan shift: {name} has {len(gates)} clock gates, {len(tied)} with the test enable tied low")
    return lines


def write_dut(path, level, module, chains):
    ports = [f"scan_in[{bit}]" for bit in range(chains)]
    missing = [port for port in ports if module.ports.get(port) != "input"]
    if missing:
        raise SystemExit(f"scan shift: {level} lacks {', '.join(missing)}")
    test_mode = "    .test_mode (test_mode),\n" if module.ports.get("test_mode") == "input" else ""
    with open(path, "w") as handle:
        handle.write(f"""// Generated by scripts/scan_shift.py for {level}

module wbf_scan_dut (
  input              clk,
  input              scan_en,
  input              test_mode,
  input  [{chains - 1}:0] scan_in,
  output [{chains - 1}:0] scan_out
);

  {level} level (
    .clk       (clk),
    .scan_en   (scan_en),
{test_mode}    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
""")


def write_expectations(path, level, lengths, inversions):
    chains = len(lengths)
    length_list = ", ".join(str(length) for length in lengths)
    inverted_list = ", ".join(str(parity) for parity in inversions)
    with open(path, "w") as handle:
        handle.write(f"""// Generated by scripts/scan_shift.py for {level}
localparam int CHAINS = {chains};
localparam int LENGTH [CHAINS] = '{{{length_list}}};
localparam bit INVERTED [CHAINS] = '{{{inverted_list}}};
localparam int LONGEST = {max(lengths)};
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST, the level under test first")
    parser.add_argument("--stitch", action="append", required=True, help="LEVEL=LOG with the stitch messages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true", help="break one link of the first chain in a copy")
    parser.add_argument("--gate-test-enable", action="store_true",
                        help="move tied clock gate test enables to scan_en in a copy")
    args = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in args.netlist)
    stitch_logs = dict(item.split("=", 1) for item in args.stitch)
    for path in list(netlists.values()) + list(stitch_logs.values()):
        if not os.path.exists(path):
            print(f"scan shift: FAIL, missing {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)
    print(f"scan shift: {args.level} from {', '.join(netlists.values())}")

    # Expected lengths from the stitch records
    stitches = {level: stitch_lengths(path) for level, path in stitch_logs.items()}
    for level, found in stitches.items():
        if not found:
            print(f"scan shift: FAIL, no stitch messages in {stitch_logs[level]}")
            return 1
    expected = expected_chains(args.level, stitches)
    chains = len(expected)
    ports = [f"scan_in[{bit}]" for bit in range(chains)]
    if sorted(expected) != sorted(ports):
        print(f"scan shift: FAIL, stitch records give chains on {sorted(expected)}")
        return 1

    # Inversions along each chain, from the netlist as built
    hierarchy = Hierarchy(list(netlists.values()), args.level)
    for line in gate_report(hierarchy):
        print(line)
    lengths = []
    inversions = []
    for port in ports:
        flops, inverted, end, fault = hierarchy.trace(port)
        lengths.append(expected[port])
        inversions.append(inverted % 2)
        state = f"ends at {end}" if end else f"breaks: {fault}"
        print(f"scan shift: chain {port} stitched with {expected[port]} flops, netlist walk finds {flops} "
              f"flops and {inverted} inversions, {state}")

    # Netlist copies for the variants
    simulated = dict(netlists)
    if args.gate_test_enable:
        for level, path in netlists.items():
            copy = os.path.join(args.out, f"{level}.gates.v")
            tie_gate_tests(path, copy, hierarchy.modules[level], "scan_en")
            simulated[level] = copy
    if args.fault:
        copy = os.path.join(args.out, f"{args.level}.fault.v")
        variant = Hierarchy([simulated[args.level]], args.level)
        break_link(simulated[args.level], copy, variant, args.level, ports[0])
        simulated[args.level] = copy

    # Files for the simulator
    write_dut(os.path.join(args.out, "wbf_scan_dut.sv"), args.level, hierarchy.modules[args.level], chains)
    write_expectations(os.path.join(args.out, "scan_chains.svh"), args.level, lengths, inversions)
    with open(os.path.join(args.out, "netlists.f"), "w") as handle:
        for path in simulated.values():
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan shift: {chains} chains, {sum(lengths)} flops, set up in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

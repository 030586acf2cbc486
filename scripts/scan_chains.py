#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in through the SI pins."""
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 17
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*$")


def net_name(text):
    return text.strip().lstrip("\\")


def cell_outputs(cell_file):
    outputs = defaultdict(set)
    module = None
    with open(cell_file) as handle:
        for line in handle:
            match = re.match(r"^module (\w+)\(", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"^\s*output (\w+);", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs


class Netlist:
    def __init__(self, netlist_file, outputs):
        self.cell = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        alias = {}
        with open(netlist_file) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
                continue
            match = ASSIGN.match(statement)
            if match:
                alias[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name, connections = match.groups()
            name = net_name(name)
            self.cell[name] = cell
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(connections):
                if not net.strip() or "{" in net:
                    continue
                net = net_name(net)
                self.pins[name][pin] = net
                if pin in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # Assign statements as buffers
        for target, source in alias.items():
            name = "=" + target
            self.cell[name] = "ASSIGN"
            self.pins[name] = {"A": source, "Y": target}
            self.loads[source].append((name, "A"))
            self.drivers[target] = (name, "Y")

    def is_buffer(self, inst):
        return bool(BUFFER.match(self.cell[inst]) or INVERTER.match(self.cell[inst])
                    or self.cell[inst] == "ASSIGN")

    def through_buffers(self, net, depth=64):
        """Loads of a net, seen through buffers and inverters, with the inversion count."""
        found = []
        for inst, pin in self.loads.get(net, []):
            output = self.pins[inst].get("Y")
            if self.is_buffer(inst) and output and depth > 0:
                inverted = 1 if INVERTER.match(self.cell[inst]) else 0
                for load in self.through_buffers(output, depth - 1):
                    found.append((load[0], load[1], load[2] + inverted))
            else:
                found.append((inst, pin, 0))
        return found

    def driver_gate(self, net, depth=16):
        """The first cell other than a buffer or inverter that drives a net, with the inversion count."""
        inversions = 0
        for _ in range(depth):
            driver = self.drivers.get(net)
            if driver is None:
                return net, inversions
            inst = driver[0]
            if not self.is_buffer(inst):
                return inst, inversions
            inversions += 1 if INVERTER.match(self.cell[inst]) else 0
            net = self.pins[inst]["A"]
        return None, inversions


def output_gate(netlist, chain):
    """The scan_mode gate in front of scan_out[chain], its chain input pin, or a problem."""
    gate, inversions = netlist.driver_gate(f"scan_out[{chain}]")
    if gate is None or gate not in netlist.cell:
        return None, None, f"scan_out[{chain}] has no driving gate"
    if inversions % 2:
        return None, None, f"scan_out[{chain}] is inverted after its gate {gate}"
    pins = netlist.pins[gate]
    inputs = [pin for pin in ("A", "B") if pin in pins]
    enabled = [pin for pin in inputs if netlist.driver_gate(pins[pin]) == ("scan_mode", 0)]
    if not netlist.cell[gate].startswith("AND2") or len(enabled) != 1:
        return None, None, f"scan_out[{chain}] comes from {netlist.cell[gate]} {gate}, not an AND with scan_mode"
    return gate, [pin for pin in inputs if pin not in enabled][0], ""


def trace(netlist, chain, gates):
    """Flops and inversions from scan_in[chain] to its output gate, or a problem."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        loads = [load for load in netlist.through_buffers(net)
                 if (load[1] == "SI" and netlist.cell[load[0]].startswith("SDFH"))
                 or (load[0], load[1]) in gates]
        after = flops[-1] if flops else f"scan_in[{chain}]"
        if len(loads) != 1:
            return flops, inversions, f"{len(loads)} scan loads after {after}"
        inst, pin, inverted = loads[0]
        inversions += inverted
        if pin != "SI":
            end = gates[(inst, pin)]
            return flops, inversions, "" if end == chain else f"reaches scan_out[{end}]"
        if inst in flops:
            return flops, inversions, f"loop at {inst}"
        flops.append(inst)
        inversions += 1
        net = netlist.pins[inst].get("QN")
        if net is None:
            return flops, inversions, f"{inst} has no QN net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells")
    parser.add_argument("include", help="SystemVerilog include with the lengths, written here")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, cell_outputs(args.cells))
    scan_flops = {name for name, cell in netlist.cell.items() if cell.startswith("SDFH")}
    failures = 0
    gates = {}
    for chain in range(CHAINS):
        gate, pin, problem = output_gate(netlist, chain)
        if problem:
            print(f"FAIL trace chain {chain}: {problem}")
            failures += 1
        else:
            gates[(gate, pin)] = chain
    seen = {}
    lengths = []
    for chain in range(CHAINS):
        flops, inversions, problem = trace(netlist, chain, gates)
        for flop in flops:
            if flop in seen:
                problem = problem or f"{flop} also on chain {seen[flop]}"
            seen[flop] = chain
        polarity = "inverted" if inversions % 2 else "true"
        detail = f"{len(flops)} flops, {inversions} inversions, {polarity}"
        if problem:
            detail += f", {problem}"
            failures += 1
        print(f"{'FAIL' if problem else 'PASS'} trace chain {chain}: {detail}")
        lengths.append((len(flops), inversions % 2))

    missing = len(scan_flops - set(seen))
    print(f"{'FAIL' if missing else 'PASS'} trace coverage: {len(seen)} of {len(scan_flops)} "
          f"scan flops on chains, {missing} on none")
    failures += missing > 0

    with open(args.include, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {args.netlist}, do not edit\n")
        for chain, (length, inverted) in enumerate(lengths):
            handle.write(f"chain_length[{chain}] = {length}; chain_inverted[{chain}] = {inverted};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

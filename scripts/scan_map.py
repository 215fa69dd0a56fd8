#!/usr/bin/env python3
"""Scan chains traced through the final netlist, held to the map that placement wrote."""

import argparse
import csv
import re
import sys
from pathlib import Path

import check_scan_chains
from layout_reader import InputError, read_def, read_lef, read_verilog

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_MODE = "scan_mode"
CLOCK_PORTS = ("core_clk", "ctl_clk")
SCAN_FLOP = re.compile(r"^SDF")
# Spare flops have their clock and scan input tied until a metal change uses
# them, so they are in no chain; the spare map judges them
SPARE = re.compile(r"^spare_")
LOCKUP = re.compile(r"^DLL")
FALLING_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_GATE = re.compile(r"^AND2")


class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        if net is None:
            raise TraceError(f"{instance}: pin {pin} is not connected")
        return net

    def source(self, net, where):
        """Scan source behind a net through buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        path = []
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise TraceError(f"{where}: net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                return "port", pin, inversions
            if instance == "assign":
                net = pin
                continue
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                path.append(instance)
                net = self.net(instance, "A")
                continue
            if SCAN_FLOP.match(master) and pin == "QN":
                return "flop", instance, inversions + 1
            if LOCKUP.match(master) and pin == "Q":
                return "lockup", instance, inversions
            raise TraceError(f"{where}: net {net} is driven by {instance} ({master}/{pin}), "
                             "which is no buffer, inverter, scan flop or lockup latch")

    def gate(self, net):
        """First cell behind a port that is no buffer or inverter, and the inversions on the way."""
        inversions = 0
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise TraceError(f"net {net} has no driver")
            cell, pin = driver
            if cell == "port":
                raise TraceError(f"net {net} comes straight from port {pin}")
            if cell == "assign":
                net = pin
                continue
            master = self.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.net(cell, "A")
                continue
            return cell, inversions

    def clock(self, instance):
        """Clock port and edge of a flop or latch, through the tree's buffers and gates."""
        net = self.net(instance, "CLK")
        seen = []
        inverted = False
        while net not in self.roots:
            seen.append((net, inverted))
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise TraceError(f"{instance}: clock net {net} has no driver")
            cell, pin = driver
            if cell == "port":
                self.roots[net] = (pin, False)
                seen.pop()
                break
            if cell == "assign":
                net = pin
                continue
            master = self.master(cell)
            if CLOCK_GATE.match(master):
                net = self.net(cell, "CLK")
            elif BUFFER.match(master):
                net = self.net(cell, "A")
            elif INVERTER.match(master):
                net = self.net(cell, "A")
                inverted = not inverted
            else:
                raise TraceError(f"{instance}: clock net {net} is driven by {cell} ({master})")

        # Every net on the way keeps its port and its own inversion to it
        port, root_inverted = self.roots[net]
        total = inverted ^ root_inverted
        for name, inversion in seen:
            self.roots[name] = (port, total ^ inversion)
        if port not in CLOCK_PORTS:
            raise TraceError(f"{instance}: clock comes from port {port}")
        falling = total ^ bool(FALLING_FLOP.match(self.master(instance)))
        return port + ("/fall" if falling else "")


def trace_chains(netlist):
    """Elements of every chain from its scan_in, with the inversions from scan_in to scan_out."""
    tracer = Tracer(netlist)
    following = {}
    flops = []
    faults = []

    # Each scan input back to its source, then the lockup latches found on the way
    pending = []
    for instance, (master, _) in netlist.instances.items():
        if SCAN_FLOP.match(master) and not SPARE.match(instance):
            flops.append(instance)
            pending.append((instance, "SI"))
    while pending:
        instance, pin = pending.pop()
        try:
            kind, source, inversions = tracer.source(tracer.net(instance, pin), f"{instance}/{pin}")
        except TraceError as error:
            faults.append(str(error))
            continue
        if source in following:
            faults.append(f"{source} feeds both {following[source][0]} and {instance}")
            continue
        following[source] = (instance, inversions)
        if kind == "lockup":
            pending.append((source, "D"))

    # Scan outputs back through their gates
    ends = {}
    outputs = [net for net in netlist.driver if net.startswith(f"{SCAN_OUT}[")]
    for net in sorted(outputs, key=lambda name: int(name[len(SCAN_OUT) + 1:-1])):
        chain = int(net[len(SCAN_OUT) + 1:-1])
        try:
            gate, buffering = tracer.gate(net)
            if not OUTPUT_GATE.match(tracer.master(gate)):
                raise TraceError(f"{net} is driven by {gate} ({tracer.master(gate)}), not by an AND gate")
            mode_inputs = 0
            chain_inputs = []
            for gate_input in ("A", "B"):
                kind, source, inversions = tracer.source(tracer.net(gate, gate_input), f"{gate}/{gate_input}")
                if (kind, source, inversions % 2) == ("port", SCAN_MODE, 0):
                    mode_inputs += 1
                elif kind != "port":
                    chain_inputs.append((source, inversions))
            if mode_inputs != 1 or len(chain_inputs) != 1:
                raise TraceError(f"{net}: gate {gate} is not an AND of a chain with {SCAN_MODE}")
            source, inversions = chain_inputs[0]
            ends[source] = (chain, gate, inversions + buffering)
        except TraceError as error:
            faults.append(str(error))

    # Each chain forward from its scan_in
    chains = {}
    placed = set()
    inputs = sorted((net for net, driver in netlist.driver.items() if driver[0] == "port" and net.startswith(f"{SCAN_IN}[")),
                    key=lambda name: int(name[len(SCAN_IN) + 1:-1]))
    for net in inputs:
        chain = int(net[len(SCAN_IN) + 1:-1])
        elements = []
        parity = 0
        current = net
        while current in following:
            current, inversions = following[current]
            if current in placed:
                faults.append(f"chain {chain}: {current} is reached twice")
                break
            placed.add(current)
            parity += inversions
            elements.append(current)
        if not elements:
            faults.append(f"chain {chain}: {net} reaches no scan flop")
            continue
        if current not in ends:
            faults.append(f"chain {chain}: ends on {current}, which drives no scan output")
            continue
        end_chain, gate, inversions = ends[current]
        if end_chain != chain:
            faults.append(f"chain {chain}: {net} reaches {SCAN_OUT}[{end_chain}]")
        chains[chain] = {"elements": elements, "gate": gate, "inverted": (parity + inversions) % 2 == 1}

    missing = [flop for flop in flops if flop not in placed]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")

    # Clock domains
    for chain, entry in chains.items():
        domains = []
        for element in entry["elements"]:
            try:
                domains.append(tracer.clock(element))
            except TraceError as error:
                faults.append(str(error))
                domains.append("unknown")
        entry["domains"] = domains
    return chains, faults


def as_map(netlist, chains):
    """The chains in the form of the placement map: (instance, clock or 'lockup')."""
    elements = {}
    for chain, entry in chains.items():
        elements[chain] = [(element, "lockup" if LOCKUP.match(netlist.instances[element][0]) else domain)
                           for element, domain in zip(entry["elements"], entry["domains"])]
    return elements


def differences(traced, placed):
    """Chains whose order, length or domains differ from the placement map."""
    faults = []
    for chain in sorted(set(traced) | set(placed)):
        if chain not in traced or chain not in placed:
            faults.append(f"chain {chain}: only in the {'placement map' if chain in placed else 'netlist'}")
            continue
        ours, theirs = traced[chain], placed[chain]
        if len(ours) != len(theirs):
            faults.append(f"chain {chain}: {len(ours)} elements traced, {len(theirs)} in the placement map")
        for position, (mine, flow) in enumerate(zip(ours, theirs)):
            if mine != flow:
                faults.append(f"chain {chain}: element {position} is {mine[0]} ({mine[1]}), "
                              f"the placement map has {flow[0]} ({flow[1]})")
                break
    return faults


def summary(netlist, entry):
    """Length, domains in order and lockup latches (name, flops before it) of one chain."""
    length = 0
    domains = []
    lockups = []
    for element, domain in zip(entry["elements"], entry["domains"]):
        if LOCKUP.match(netlist.instances[element][0]):
            lockups.append((element, length))
            continue
        if not domains or domains[-1] != domain:
            domains.append(domain)
        length += 1
    return length, domains, lockups


def write_tables(netlist, chains, components, chain_path, flop_path):
    with open(chain_path, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["chain", "scan_in", "scan_out", "length", "domains", "lockup_latches",
                        "lockup_before_position", "inverted"])
        for chain, entry in sorted(chains.items()):
            length, domains, lockups = summary(netlist, entry)
            table.writerow([chain, f"{SCAN_IN}[{chain}]", f"{SCAN_OUT}[{chain}]", length, " ".join(domains),
                            " ".join(name for name, _ in lockups), " ".join(str(before) for _, before in lockups),
                            "yes" if entry["inverted"] else "no"])

    with open(flop_path, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["chain", "position", "instance", "domain", "x_um", "y_um"])
        for chain, entry in sorted(chains.items()):
            position = 0
            for element, domain in zip(entry["elements"], entry["domains"]):
                if LOCKUP.match(netlist.instances[element][0]):
                    continue
                _, x, y, _ = components[element]
                table.writerow([chain, position, element, domain, f"{x:.3f}", f"{y:.3f}"])
                position += 1


def write_document(netlist, chains, path, netlist_file, def_file, commit):
    header = ["chain", "input", "output", "flops", "clock domains", "lockup latch", "inverted"]
    rows = []
    lengths = []
    for chain, entry in sorted(chains.items()):
        length, domains, lockups = summary(netlist, entry)
        lengths.append(length)
        rows.append([str(chain), f"``{SCAN_IN}[{chain}]``", f"``{SCAN_OUT}[{chain}]``", f"{length:,}",
                     " then ".join(f"``{domain}``" for domain in domains),
                     ", ".join(f"``{name}`` before flop {before:,}" for name, before in lockups) or "none",
                     "yes" if entry["inverted"] else "no"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    lines = [
        f".. Generated by scripts/scan_map.py from {netlist_file} and {def_file} of the layout at commit {commit}.",
        "   Do not edit by hand, run 'make doc-maps' instead.",
        "",
        "Scan chains",
        "===========",
        "",
        f"The final netlist has {len(rows)} scan chains of {min(lengths):,} to {max(lengths):,} flops, "
        f"{sum(lengths):,} in all.",
        "Each chain was traced from its scan input through the netlist to its scan output, and the clock",
        "domain of every flop through the clock tree to its clock pin. Flops are counted from 0 at the",
        "scan input. A chain of odd length returns its pattern inverted, because the scan flop has an",
        "inverted output only. The position and placement of every flop are listed in",
        "``handoff/scan_flops.csv`` beside the final netlist.",
        "",
        rule,
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--map", required=True, help="chain map written at placement")
    parser.add_argument("--report", required=True, help="stitching summary written at placement")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--chains-csv", help="per-chain table to write")
    parser.add_argument("--flops-csv", help="per-flop table to write")
    parser.add_argument("--doc", help="reStructuredText table to write")
    parser.add_argument("--commit", default="unknown", help="commit of the layout, for the document")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlist = read_verilog(args.netlist, masters)
        placed_map = check_scan_chains.read_map(args.map)
        report, total = check_scan_chains.read_report(args.report)
    except (OSError, UnicodeDecodeError, InputError, check_scan_chains.InputError) as error:
        print(f"scan_map: {error}")
        print("SCAN MAP FAIL: the inputs could not be read")
        return 2

    chains, faults = trace_chains(netlist)
    traced = as_map(netlist, chains)
    faults += differences(traced, placed_map)
    try:
        check_scan_chains.compare(traced, report, total)
    except check_scan_chains.InputError as error:
        faults.append(f"against the stitching summary: {error}")

    lengths = [sum(1 for _, domain in elements if domain != "lockup") for elements in traced.values()] or [0]
    lockups = sum(1 for elements in traced.values() for _, domain in elements if domain == "lockup")
    print(f"{len(chains)} chains traced, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{lockups} lockup latches")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    if faults:
        print(f"SCAN MAP FAIL: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in the traced chains")
        return 1

    try:
        wanted = {element for entry in chains.values() for element in entry["elements"]}
        components = read_def(args.def_file, wanted)
        unplaced = sorted(element for element in wanted if element not in components or components[element][1] is None)
        if unplaced:
            raise InputError(f"{args.def_file}: {len(unplaced)} chain elements not placed, first {unplaced[0]}")
    except (OSError, InputError) as error:
        print(f"scan_map: {error}")
        print("SCAN MAP FAIL: the DEF could not be read")
        return 2

    if args.chains_csv and args.flops_csv:
        write_tables(netlist, chains, components, args.chains_csv, args.flops_csv)
    if args.doc:
        write_document(netlist, chains, args.doc, args.netlist, args.def_file, args.commit)
    print(f"SCAN MAP PASS: {len(chains)} chains traced from {SCAN_IN} to {SCAN_OUT}, "
          "the same order, lengths and domains as the placement map")
    return 0


if __name__ == "__main__":
    sys.exit(main())

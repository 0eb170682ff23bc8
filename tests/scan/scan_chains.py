#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the table that the shift simulation expects."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "lib"))
import netlist  # noqa: E402

PASS_THROUGH = ("BUF", "INV", "HB1", "HB2", "HB3", "HB4")
SEARCH_DEPTH = 16


def is_flop(cell):
    return cell.startswith("SDFH")


def step(design, net):
    """Scan inputs and scan_out ports that a net reaches through buffers, inverters and a clamp."""
    front = [(net, 0, False)]
    seen = {net}
    flops = []
    ports = []
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, inversions, clamped in front:
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                ports.append((int(port.group(1)), inversions, clamped))
                continue
            for instance, pin, _bit in design.loads.get(current, []):
                if is_flop(instance.cell) and pin == "SI":
                    flops.append((instance, inversions))
                    continue
                through = instance.cell.startswith(PASS_THROUGH) and pin == "A"
                # The stitch's exit gates (scan_clamp_N, scan_out_gate_N) may have had their
                # inputs swapped by timing repair
                exit_gate = netlist.plain(instance.name).startswith("scan_")
                clamp = instance.cell.startswith("AND2") and (pin == "A" or exit_gate)
                output = instance.net("Y")
                if (through or clamp) and output and output not in seen:
                    seen.add(output)
                    following.append((output, inversions + instance.cell.startswith("INV"), clamped or clamp))
        front = following
        if flops:
            break
    return flops, ports


def trace(design, chain):
    """Flops of one chain in shift order, inversions, and the port reached and whether clamped."""
    net = f"scan_in[{chain}]"
    members = []
    inversions = 0
    visited = set()
    while True:
        flops, ports = step(design, net)
        if len(flops) > 1:
            names = ", ".join(netlist.plain(flop.name) for flop, _ in flops[:3])
            return members, inversions, None, False, f"forks into {len(flops)} scan inputs ({names})"
        if flops:
            flop, extra = flops[0]
            if flop.name in visited:
                return members, inversions, None, False, f"loops back to {netlist.plain(flop.name)}"
            visited.add(flop.name)
            members.append(flop)
            inversions += extra + 1
            net = flop.net("QN")
            if net is None:
                return members, inversions, None, False, f"{netlist.plain(flop.name)} has no QN net"
            continue
        if len(ports) != 1:
            return members, inversions, None, False, "reaches no scan_out port" if not ports else "reaches several ports"
        port, extra, clamped = ports[0]
        return members, inversions + extra, port, clamped, None


def stitch_report(path):
    """Chain lengths, domains and clocks as the flow's stitch reported them."""
    table = {}
    if not path or not os.path.exists(path):
        return table
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Scan chain (\d+): (\d+) flops, (\S+), (\S+)", line)
            if match:
                table[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report", help="flow log with the stitch's 'Scan chain N: M flops' lines")
    parser.add_argument("--out", required=True, help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    design.connect(netlist.cell_directions(args.models))
    chains = sorted(int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in design.inputs) if m)
    if not chains or chains != list(range(len(chains))):
        sys.exit("scan trace: no scan_in bus in the netlist")
    report = stitch_report(args.report)
    if not report:
        print(f"scan trace: no stitch report in {args.report}, the traced lengths are expected")

    lengths = []
    switched = []
    chain_flops = []
    for chain in chains:
        members, inversions, port, clamped, problem = trace(design, chain)
        traced = len(members)
        chain_flops.append(traced)
        if chain in report:
            expected, domain, clock = report[chain]
        elif problem is None:
            switched_chain = members and netlist.plain(members[0].name).startswith("u_core.")
            expected, domain, clock = traced, "VDD_SW" if switched_chain else "VDD", "?"
        else:
            sys.exit(f"scan trace: chain {chain} {problem}, and no stitch report gives its length")
        notes = []
        if problem:
            notes.append(problem)
        elif port != chain:
            notes.append(f"comes out on scan_out[{port}]")
        if traced != expected:
            notes.append(f"{traced} flops traced")
        if problem is None and inversions % 2 != expected % 2:
            notes.append("inversion does not follow the flop count")
        print(f"scan trace: chain {chain:2d} {expected:4d} flops {domain:6s} {clock:8s}"
              + ("" if not notes else "  MISMATCH: " + "; ".join(notes)))
        lengths.append(expected)
        switched.append(1 if domain == "VDD_SW" else 0)
        if domain == "VDD_SW" and problem is None and not clamped:
            print(f"scan trace: chain {chain} leaves VDD_SW without a clamp")

    on_chains = sum(chain_flops)
    scan_flops = sum(1 for i in design.instances.values() if is_flop(i.cell))
    if on_chains != scan_flops:
        print(f"scan trace: {scan_flops - on_chains} of {scan_flops} scan flops are on no traced chain")

    # Functions rather than array parameters, which Icarus does not take
    with open(args.out, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n\n")
        handle.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            handle.write(f"    {chain}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic bit chain_switched(input int chain);\n  case (chain)\n")
        for chain, flag in enumerate(switched):
            handle.write(f"    {chain}: return 1'b{flag};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n")


if __name__ == "__main__":
    main()

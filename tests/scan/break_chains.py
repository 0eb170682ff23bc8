#!/usr/bin/env python3
"""Copy a netlist with two scan faults: a flop cut out of one chain, and two chain exits swapped."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "lib"))
import netlist  # noqa: E402
from scan_chains import trace  # noqa: E402


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist text."""
    start = text.index(f" {instance.name} ")
    end = text.index(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(instance.net(pin)) + r"\s*\)")
    replacement = f".{pin}({netlist.reference(net)})"
    changed, count = pattern.subn(lambda _: replacement, statement)
    if count != 1:
        sys.exit(f"break chains: pin {pin} of {instance.name} not found once")
    return text[:start] + changed + text[end:]


def exit_cell(design, chain):
    """The cell that takes a chain's last flop towards its scan_out port."""
    net = f"scan_out[{chain}]"
    for _ in range(8):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or "A" not in drivers[0][0].pins:
            break
        cell = drivers[0][0]
        source = design.drivers.get(cell.net("A"), [])
        if source and source[0][0].cell.startswith("SDFH"):
            return cell
        net = cell.net("A")
    sys.exit(f"break chains: no exit cell found for chain {chain}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int, default=5)
    parser.add_argument("--swap-chains", type=int, nargs=2, default=[8, 9])
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    design.connect(netlist.cell_directions(args.models))
    with open(args.netlist) as handle:
        text = handle.read()

    # The middle flop's successor takes the middle flop's scan input
    members = trace(design, args.cut_chain)[0]
    middle = len(members) // 2
    text = rewire(text, members[middle + 1], "SI", members[middle].net("SI"))
    print(f"break chains: chain {args.cut_chain} skips {netlist.plain(members[middle].name)}")

    # The last flops of two chains feed each other's exit
    exits = [exit_cell(design, chain) for chain in args.swap_chains]
    nets = [cell.net("A") for cell in exits]
    text = rewire(text, exits[0], "A", nets[1])
    text = rewire(text, exits[1], "A", nets[0])
    print(f"break chains: exits of chains {args.swap_chains[0]} and {args.swap_chains[1]} swapped")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a netlist in which one flop holds its own state, so no reset reaches it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "lib"))
import netlist  # noqa: E402

DATA_PINS = ("A", "A1", "A2", "B", "B1", "B2", "C", "D")


def flop_behind(design, port):
    """The first flop met walking back from an output port along the first input of each gate."""
    net = port
    for _ in range(16):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            break
        cell = drivers[0][0]
        if cell.cell.startswith(("SDFH", "DFFH")):
            return cell
        inputs = [pin for pin in DATA_PINS if pin in cell.pins]
        if not inputs:
            break
        net = cell.net(inputs[0])
    sys.exit(f"lose reset: no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--port", default="irq", help="the flop is the first one behind this output")
    parser.add_argument("--flop", help="the flop by name instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    design.connect(netlist.cell_directions(args.models))
    if args.flop:
        flop = design.instances.get("\\" + args.flop) or design.instances.get(args.flop)
        if flop is None or not flop.cell.startswith(("SDFH", "DFFH")):
            sys.exit(f"lose reset: no flop {args.flop}")
    else:
        flop = flop_behind(design, args.port)
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.index(f" {flop.name} ")
    end = text.index(";", start)
    old = f".D({netlist.reference(flop.net('D'))})"
    if text[start:end].count(old) != 1:
        sys.exit(f"lose reset: D pin of {flop.name} not found")
    statement = text[start:end].replace(old, f".D({netlist.reference(flop.net('QN'))})")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"lose reset: {netlist.plain(flop.name)} now loads its own output")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a netlist in which one clamp passes its input whatever the clamp enable."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "lib"))
import netlist  # noqa: E402



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clamp", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    with open(args.netlist) as handle:
        text = handle.read()
    name = args.clamp
    cell = design.instances.get("\\" + name) or design.instances.get(name)
    if cell is None or not cell.cell.startswith("AND2"):
        sys.exit(f"open clamp: no AND2 clamp {name}")
    start = text.index(f" {cell.name} ")
    end = text.index(";", start)
    pattern = re.compile(r"\.B\(\s*" + re.escape(cell.net("B")) + r"\s*\)")
    replacement = f".B({netlist.reference(cell.net('A'))})"
    statement, count = pattern.subn(lambda _: replacement, text[start:end])
    if count != 1:
        sys.exit(f"open clamp: pin B of {name} not found")
    text = text[:start] + statement + text[end:]
    print(f"open clamp: {name} now passes {netlist.plain(cell.net('A'))} unclamped")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

"""The ECO's synthesized netlist: release 1.0's with the patched blocks resynthesized.

Synthesis maps each block under the top on its own, but yosys numbers its internal objects over
the whole design, so a change in one block reorders ABC's input in the others and remaps them
into different, equal gates. The proof of the ECO's final netlist then has to match restructured
CRC trees that the ECO never touched. This netlist keeps release 1.0's cells for every block that
the patch leaves alone, and takes the patched blocks' cells from the resynthesized netlist, with
their unnamed internal nets renamed so that they cannot meet release 1.0's.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def split_module(text):
    """Header up to the first declaration, statements, and the end of the module."""
    start = text.index(";", text.index("module ")) + 1
    end = text.rindex("endmodule")
    body = text[start:end]
    statements = [part for part in body.split(";") if part.strip()]
    return text[:start], statements, text[end:]


def instance(statement):
    match = STATEMENT.match(statement)
    if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "reg"):
        return None
    return match.group(1), match.group(2), match.group(3)


def connections(body):
    """Pin and net expression of each named connection."""
    pins = []
    for match in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body.strip(), re.S):
        pins.append((match.group(1), match.group(2)))
    return pins


def tie_nets(statements):
    """Nets driven by tie cells, with the cell and pin that drive them."""
    ties = {}
    for statement in statements:
        found = instance(statement)
        if found and found[0].startswith("TIE"):
            for pin, expression in connections(found[2]):
                ties[expression.strip()] = f"{found[0]}/{pin}"
    return ties


def nets_of(expression):
    return [token for token in NET.findall(expression) if not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", token)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--blocks", required=True, help="instance prefixes of the patched blocks, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    prefixes = tuple("\\" + block + "." for block in args.blocks.split(","))

    with open(args.release) as handle:
        release_head, release_statements, release_tail = split_module(handle.read())
    with open(args.patched) as handle:
        _, patched_statements, _ = split_module(handle.read())

    # Nets of the patched blocks that nothing outside them uses
    block_nets = {}
    outside_nets = set()
    for statement in patched_statements:
        found = instance(statement)
        if found:
            inside = found[1].startswith(prefixes)
            for _, expression in connections(found[2]):
                for net in nets_of(expression):
                    if inside:
                        block_nets[net] = True
                    else:
                        outside_nets.add(net)
        elif statement.strip().startswith("assign"):
            outside_nets.update(nets_of(statement.split("=", 1)[1]))
            outside_nets.update(nets_of(statement.split("=", 1)[0].replace("assign", "")))

    # Unnamed nets inside the blocks are renamed. Those that leave them are the shared tie
    # nets, which must be the same tie cell's output in both netlists.
    release_ties = tie_nets(release_statements)
    patched_ties = tie_nets(patched_statements)
    renamed = {}
    for net in block_nets:
        if re.fullmatch(r"_\d+_", net):
            if net in outside_nets:
                if net not in patched_ties or release_ties.get(net) != patched_ties[net]:
                    sys.exit(f"synth netlist: unnamed net {net} joins a patched block to the rest")
                continue
            renamed[net] = f"eco{net}"

    declared = set()
    kept = []
    removed = 0
    for statement in release_statements:
        found = instance(statement)
        if found and found[1].startswith(prefixes):
            removed += 1
            continue
        words = statement.split()
        if words and words[0] in ("wire", "input", "output", "inout"):
            declared.add(words[-1])
        kept.append(statement)

    added = []
    for statement in patched_statements:
        found = instance(statement)
        if not found or not found[1].startswith(prefixes):
            continue
        cell, name, body = found
        pins = []
        for pin, expression in connections(body):
            expression = NET.sub(lambda match: renamed.get(match.group(0), match.group(0)), expression)
            pins.append(f".{pin}({expression} )")
        added.append(f"\n  {cell} {name} ( {', '.join(pins)} )")

    # Declarations for nets that release 1.0's netlist does not have
    new_nets = sorted({renamed.get(net, net) for net in block_nets} - declared)
    declarations = [f"\n  wire {net.split('[')[0] if not net.startswith(chr(92)) else net} " for net in new_nets
                    if not re.search(r"\[\d+\]$", net) or net.startswith("\\")]
    with open(args.out, "w") as handle:
        handle.write("/* Generated by eco/synth_netlist.py: release 1.0's synthesized netlist with the blocks "
                     f"{args.blocks} resynthesized from the patched RTL */\n")
        handle.write(release_head)
        handle.write(";".join(declarations + kept + added))
        handle.write(";\n")
        handle.write(release_tail)
    print(f"synth netlist: {removed} cells of {args.blocks} from release 1.0 replaced by {len(added)}, "
          f"{len(renamed)} internal nets renamed, {len(new_nets)} nets declared")


main()

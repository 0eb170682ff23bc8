#!/usr/bin/env python3
"""Force list and always-on watch list of the isolation testbench, from the netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "lib"))
import netlist  # noqa: E402
from netlist import reference  # noqa: E402

STATE_CELLS = ("SDFH", "DFFH", "DFFASRH", "DFFL", "ICG", "DHL", "DLL")
MACRO_CELLS = ("fakeram", "fakeregfile")
CLOCK_PINS = ("CLK", "clk", "rclk")

# Flops that power up holding a known value rather than an unknown. Each one needs a reason, and
# its reason must still hold in the netlist under test (see own_hold_path). Run 09's netlist needed
# one, u_core.u_seq.cur_line[38]_reg, whose load synthesis built as (q | a) & (!q | b) on its own
# output; the netlists of the current flow build it otherwise and need none.
POWER_UP_KNOWN = {}

# VDD_SW reset from the sequencer, which the engine passes through two more flops
RESET_NET = "sw_reset"

# Pins of the always-on memories: (enable, write enable, address, data), by cell
MEMORY_PINS = {
    "fakeram_256x64": ("ce_in", "we_in", "addr_in", "wd_in"),
    "fakeram_256x128": ("ce_in", "we_in", "addr_in", "wd_in"),
}


def concat(nets):
    return "{" + ", ".join(f"dut.{reference(net)}" for net in nets) + "}"


def clock_parent(design, clock, owner):
    """The clock whose group holds the clock gate behind a gated clock, through buffers."""
    net = clock
    for _ in range(32):
        if net in owner:
            return owner[net]
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell = drivers[0][0]
        if not cell.cell.startswith(("BUF", "INV", "HB")):
            return None
        net = cell.net("A")
    return None


def own_hold_path(design, flop):
    """True when the gate at D reads the flop's output both plain and inverted within two levels."""
    output = flop.net("QN") or flop.net("Q")
    drivers = design.drivers.get(flop.net("D"), [])
    if output is None or len(drivers) != 1:
        return False
    plain_seen = False
    inverted_seen = False
    nets = [net for pin, nets in drivers[0][0].pins.items() if pin not in ("Y", "YN") for net in nets]
    for _ in range(2):
        further = []
        for net in nets:
            if net == output:
                plain_seen = True
                continue
            for cell, pin, _bit in design.drivers.get(net, []):
                if pin not in ("Y", "YN"):
                    continue
                if cell.cell.startswith("INV") and cell.net("A") == output:
                    inverted_seen = True
                else:
                    further.extend(n for p, ns in cell.pins.items() if p not in ("Y", "YN") for n in ns)
        nets = further
    return plain_seen and inverted_seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fence", required=True, help="cells that the database places in the VDD_SW fence")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    direction = netlist.cell_directions(args.models)
    design.connect(direction)
    with open(args.fence) as handle:
        fence_names = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # VDD_SW cells: the fence as placed, which also holds buffers that repair added
    # there, and every u_core cell whatever its place
    switched = []
    outside = 0
    for instance in design.instances.values():
        name = netlist.plain(instance.name)
        if name in fence_names or name.startswith("u_core."):
            switched.append(instance)
            if name not in fence_names:
                outside += 1
    missing = fence_names - {netlist.plain(i.name) for i in design.instances.values()}
    if missing:
        sys.exit(f"domain lists: {len(missing)} fence cells not in the netlist, such as {sorted(missing)[0]}")
    if not switched:
        sys.exit("domain lists: no VDD_SW cell found")

    # Nets that VDD_SW cells drive: state outputs wait for their clock after power-up
    logic_nets = []
    state_nets = {}
    flop_nets = []
    known_nets = {}
    for instance in switched:
        state = instance.cell.startswith(STATE_CELLS)
        clock = next((instance.net(pin) for pin in CLOCK_PINS if pin in instance.pins), None)
        for pin, nets in instance.pins.items():
            if direction(instance.cell, pin) != "output":
                continue
            for net in nets:
                if "'" in net:
                    continue
                if state and clock and not instance.cell.startswith(MACRO_CELLS):
                    state_nets.setdefault(clock, []).append(net)
                    if netlist.plain(instance.name) in POWER_UP_KNOWN:
                        known_nets[netlist.plain(instance.name)] = net
                    elif not instance.cell.startswith("ICG"):
                        flop_nets.append(net)
                else:
                    logic_nets.append(net)
    for net in logic_nets + [n for nets in state_nets.values() for n in nets]:
        if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net):
            sys.exit(f"domain lists: VDD_SW cell drives the port {net} directly")

    if known_nets and RESET_NET not in design.loads:
        sys.exit(f"domain lists: no net {RESET_NET} in the netlist")
    for name, reason in POWER_UP_KNOWN.items():
        if name not in known_nets:
            sys.exit(f"domain lists: power-up exception {name} is not a VDD_SW flop of this netlist")
        if not own_hold_path(design, design.instances.get("\\" + name) or design.instances[name]):
            sys.exit(f"domain lists: {name} no longer reads its own output plain and inverted at D, "
                     "so its power-up exception does not hold")
        print(f"domain lists: {name} powers up known: {reason}")

    memories = [i for i in switched if i.cell.startswith(MACRO_CELLS)]

    # Always-on state: every flop and clock gate outside VDD_SW
    switched_names = {i.name for i in switched}
    always_on = [i for i in design.instances.values()
                 if i.name not in switched_names and i.cell.startswith(STATE_CELLS)]
    watched = []
    for instance in sorted(always_on, key=lambda i: i.name):
        for pin in ("QN", "Q", "GCLK"):
            net = instance.net(pin)
            if net is not None:
                watched.append((netlist.plain(instance.name), net))
                break
    outputs = [port for port in design.outputs if not port.startswith("prdata")]
    ao_memories = [i for i in design.instances.values()
                   if i.name not in switched_names and i.cell in MEMORY_PINS]

    with open(args.out, "w") as out:
        out.write(f"localparam int SWITCHED_NETS = {len(logic_nets) + sum(map(len, state_nets.values()))};\n")
        out.write(f"localparam int WATCHED = {len(watched)};\n")
        out.write(f"localparam int OUTPUTS = {len(outputs)};\n\n")

        out.write("task automatic force_domain();\n")
        for net in logic_nets + [n for nets in state_nets.values() for n in nets]:
            out.write(f"  force dut.{reference(net)} = 1'bx;\n")
        out.write("endtask\n\n")

        # Gate outputs follow their inputs at once; a flop keeps its power-up value and a
        # clock gate an unknown state until its clock rises, as after a real loss of supply.
        # Each clock's group is a process of its own that a gated clock's group waits for,
        # because Icarus loses join_none threads nested in a task.
        owner = {net: clock for clock, nets in state_nets.items() for net in nets}
        groups = sorted(state_nets)
        out.write("event domain_released;\n")
        for index, _ in enumerate(groups):
            out.write(f"event group_released_{index};\n")
        out.write("\n")
        for index, clock in enumerate(groups):
            parent = clock_parent(design, clock, owner)
            trigger = "domain_released" if parent is None else f"group_released_{groups.index(parent)}"
            out.write(f"always @({trigger}) begin\n  @(posedge dut.{reference(clock)});\n  #0.01;\n")
            for net in state_nets[clock]:
                if net not in known_nets.values():
                    out.write(f"  release dut.{reference(net)};\n")
            out.write(f"  -> group_released_{index};\nend\n\n")

        # An exception keeps its power-up value until the engine's own reset has ended, because a
        # flop without a reset holds its value through the reset in silicon, while here the unknown
        # reset and enables of the first cycles would load an unknown into it again.
        owner_of = {net: clock for clock, nets in state_nets.items() for net in nets}
        for name, net in known_nets.items():
            out.write(f"always @(domain_released) begin\n  wait (dut.{RESET_NET} === 1'b1);\n"
                      f"  wait (dut.{RESET_NET} === 1'b0);\n  repeat (3) @(posedge dut.{reference(owner_of[net])});\n"
                      f"  #0.01;\n  release dut.{reference(net)};\nend\n\n")

        # A flop powers up unknown and keeps that until its clock rises. The exceptions take the
        # value given to the task, so that each of them sees both values over the power-ups.
        out.write("task release_domain(input bit known);\n")
        for net in flop_nets:
            out.write(f"  force dut.{reference(net)} = 1'bx;\n")
        for net in known_nets.values():
            out.write(f"  force dut.{reference(net)} = known;\n")
        for net in logic_nets:
            out.write(f"  release dut.{reference(net)};\n")
        out.write("  -> domain_released;\nendtask\n\n")

        out.write("task automatic lose_memories();\n")
        for memory in memories:
            path = f"dut.{reference(memory.name)}"
            output = "rdata_out" if "regfile" in memory.cell else "rd_out"
            words = int(re.search(r"_(\d+)x", memory.cell).group(1))
            out.write(f"  for (int i = 0; i < {words}; i++) {path}.mem[i] = 'x;\n")
            out.write(f"  {path}.{output} = 'x;\n")
        out.write("endtask\n\n")

        out.write(f"wire [WATCHED-1:0] always_on_state = {concat(net for _, net in watched)};\n")
        out.write(f"wire [OUTPUTS-1:0] block_outputs = {concat(outputs)};\n\n")

        out.write("function automatic string watched_name(input int index);\n  case (index)\n")
        for index, (name, _) in enumerate(reversed(watched)):
            out.write(f"    {index}: return \"{name}\";\n")
        out.write("    default: return \"?\";\n  endcase\nendfunction\n\n")
        out.write("function automatic string output_name(input int index);\n  case (index)\n")
        for index, port in enumerate(reversed(outputs)):
            out.write(f"    {index}: return \"{port}\";\n")
        out.write("    default: return \"?\";\n  endcase\nendfunction\n\n")

        # An always-on memory takes an unknown when any pin that its access uses is unknown
        out.write("function automatic string memory_unknown();\n")
        for memory in ao_memories:
            enable, write, address, data = (concat(memory.pins[p]) for p in MEMORY_PINS[memory.cell])
            name = netlist.plain(memory.name)
            out.write(f"  if ($isunknown({enable})) return \"{name} enable\";\n")
            out.write(f"  if ({enable} === 1'b1 && ($isunknown({write}) || $isunknown({address})))"
                      f" return \"{name} write enable or address\";\n")
            out.write(f"  if ({enable} === 1'b1 && {write} === 1'b1 && $isunknown({data}))"
                      f" return \"{name} write data\";\n")
        out.write("  return \"\";\nendfunction\n")

    print(f"domain lists: {len(switched)} VDD_SW cells ({outside} outside the fence), "
          f"{len(logic_nets)} gate and {sum(map(len, state_nets.values()))} state nets forced, "
          f"{len(memories)} memories; {len(watched)} always-on flops and {len(ao_memories)} memories watched")


if __name__ == "__main__":
    main()

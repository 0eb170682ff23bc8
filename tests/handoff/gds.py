"""The hand-off GDS of lex_engine, read in KLayout against the LEF and the power-aware netlist."""
import os
import re
import sys

import klayout.db as kdb

views = os.environ["HANDOFF_OUT"]
sram_masters = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"}
faults = []

layout = kdb.Layout()
layout.read(os.path.join(views, "lex_engine.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lex_engine"]:
    sys.exit(f"gds: top cells {tops}, lex_engine alone expected")
top = layout.top_cell()

# Outline against the abstract
with open(os.path.join(views, "lex_engine.lef")) as lef:
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef.read(), re.M)
if not size:
    sys.exit("gds: no SIZE in the LEF")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    faults.append(f"layout {box} reaches outside the die 0,0 to {width},{height}")

# Instances against the netlist: every cell of it placed once, the SRAM
# macros as the kit's empty abstracts and every other cell with its layout.
# The stream writes the routing's vias as cells of their own (VIA_*).
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_"):
        placed[name] = placed.get(name, 0) + instance.size()
listed = {}
with open(os.path.join(views, "lex_engine_pg.v")) as netlist:
    for line in netlist:
        match = re.match(r"^ (\w+) (\S+|\\\S+ ) \(", line)
        if match:
            listed[match.group(1)] = listed.get(match.group(1), 0) + 1
if placed != listed:
    differing = sorted(name for name in set(placed) | set(listed) if placed.get(name) != listed.get(name))
    faults.append(f"instances differ from the netlist for {len(differing)} cells, first {differing[0]}: "
                  f"{placed.get(differing[0], 0)} in the GDS, {listed.get(differing[0], 0)} in the netlist")
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty())
if set(empty) != sram_masters:
    faults.append(f"empty cells {empty}, the three SRAM macros expected")

if faults:
    for fault in faults:
        print("  " + fault)
    sys.exit(f"gds: {len(faults)} faults")
print(f"Check gds: top cell lex_engine within {width} x {height} um, {sum(placed.values())} instances of "
      f"{len(placed)} cells as the netlist, SRAM macros {', '.join(empty)} empty as the kit ships them")

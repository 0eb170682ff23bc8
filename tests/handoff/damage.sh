#!/usr/bin/env bash
# Damaged copy of the hand-off views, on which every part of make handoff-check must fail,
# or with mode early only the timing of the views
set -euo pipefail
views=$1
out=$2
mode=${3:-1}
rm -rf "$out"
mkdir -p "$out"
cp -a "$views"/lex_engine* "$out"/

python3 - "$out" "$mode" <<'PYTHON'
import gzip
import os
import re
import sys

out = sys.argv[1]
fault = sys.argv[2]

def edit(name, change, count=1):
    path = os.path.join(out, name)
    with open(path) as file:
        text = file.read()
    new, made = change(text)
    if made != count:
        sys.exit(f"damage: {name}: {made} edits, {count} expected")
    os.remove(path)
    with open(path, "w") as file:
        file.write(new)

# Early arc of phy_tx_data[32] from clk_link
# A tool that misses an arc in the min library times min paths with the
# late one, so the earliest arrival goes back to the latest.
if fault == "early":
    def drop_early(text):
        return re.subn(r'(pin\("phy_tx_data\[32\]"\) \{.*?)      timing\(\) \{\n        related_pin : "clk_link";.*?\n      \}\n',
                       r"\1", text, count=1, flags=re.S)
    for corner in ("SS", "TT", "FF"):
        edit(f"lex_engine_{corner}_early.lib", drop_early)
    sys.exit(0)

# Parasitics of the port net phy_rx_data[0]
source = os.path.join(out, "lex_engine.spef.gz")
with gzip.open(source, "rt") as file:
    spef = file.read()
name = re.search(r"^(\*\d+) phy_rx_data\\?\[0\\?\]$", spef, re.M)
if not name:
    sys.exit("damage: phy_rx_data[0] is not in the SPEF name map")
spef, made = re.subn(r"^\*D_NET " + re.escape(name.group(1)) + r" .*?^\*END\n", "", spef, count=1, flags=re.M | re.S)
if made != 1:
    sys.exit("damage: no D_NET of phy_rx_data[0]")
for corner in ("", "_SS", "_TT", "_FF"):
    os.remove(os.path.join(out, f"lex_engine{corner}.spef.gz"))
with gzip.open(source, "wt", compresslevel=1) as file:
    file.write(spef)
for corner in ("_SS", "_TT", "_FF"):
    os.link(source, os.path.join(out, f"lex_engine{corner}.spef.gz"))

# Setup of phy_rx_data[0]
def later_setup(text):
    def shift(match):
        values = re.sub(r"-?[\d.]+", lambda number: f"{float(number.group(0)) + 20:.5f}", match.group(2))
        return match.group(1) + values
    return re.subn(r'(pin\("phy_rx_data\[0\]"\) \{.*?timing_type : setup_rising;.*?rise_constraint\(scalar\) \{\s*values\()("[^"]*")',
                   shift, text, count=1, flags=re.S)
for corner in ("SS", "TT", "FF"):
    edit(f"lex_engine_{corner}.lib", later_setup)

# Abstract, pin order and bump map
edit("lex_engine.lef", lambda text: re.subn(r"(PIN phy_tx_data\[0\]\n(?:.*\n){4}\s*RECT )([\d.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.864:.3f}", text, count=1))
edit("lex_engine_pins.csv", lambda text: re.subn(r"^1,(phy_tx_data\[0\].*)\n2,(phy_tx_data\[1\].*)$", r"1,\2\n2,\1", text, count=1, flags=re.M))
edit("lex_engine_bumps.csv", lambda text: re.subn(r"^(\w+),VDD_SW,", r"\1,VSS,", text, count=1, flags=re.M))

# Power-aware netlist
edit("lex_engine_pg.v", lambda text: re.subn(r"(\\u_core\.u_tx\.\S+\s+\((?:[^;]*?))\.VDD\(VDD_SW\)", r"\1.VDD(VDD)", text, count=1))
edit("lex_engine_pg.v", lambda text: re.subn(r"(\\u_iso\.u_clamp_tx\.g_bit\[5\]\.u_and\s+\(\.A\(([^)]*)\),\s*\.B\()[^)]*\)", r"\1\2)", text, count=1))

# Plain netlist
edit("lex_engine.v", lambda text: re.subn(r"^ fakeregfile_128x64 \\u_core\.u_chk\.u_sb1\.u_macro .*?\);\n", "", text, count=1, flags=re.M | re.S))

# Power intent
for upf in ("lex_engine.upf", "lex_engine_pg.upf"):
    edit(upf, lambda text: re.subn(r"-isolation_sense low", "-isolation_sense high", text, count=1))

# Constraints
for mode in ("func", "domain_off", "scan_shift"):
    edit(f"lex_engine_{mode}.sdc", lambda text: re.subn(r"(create_clock -name clk_link -period )[\d.]+", r"\g<1>1100.0000", text, count=1))
PYTHON
if [ "$mode" = early ]; then
  echo "damage: early arc of phy_tx_data[32] from clk_link removed, views in $out"
  exit 0
fi

# Layout
$PYTHON_EXE - "$out/lex_engine.gds" <<'PYTHON'
import sys
import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx1"):
        instance.delete()
        break
else:
    sys.exit("damage: no INVx1 instance in the GDS")
layout.write(sys.argv[1])
PYTHON
echo "damage: views in $out"

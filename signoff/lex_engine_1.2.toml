# Sign-off configuration of release 1.2 of lex_engine: the ECO for design review S16 and its
# class on the final database of release 1.1. The limits are the same locked ones.
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "build/release-1.2/src/design.json"
patience = 4

# The synthesized netlist is release 1.1's with u_csr and u_pwr resynthesized from the
# patched RTL (make r12-netlist); the rtl check compares the final netlist with the patched
# RTL itself
[files]
synth = "build/release-1.2/lex_engine/synth_eco.v"
odb = "build/release-1.2/lex_engine/final.odb"
gds = "build/release-1.2/lex_engine/final.gds"

# The ECO starts from release 1.1's final database and keeps its ports, pins, pin order,
# outline, placement and clock tree. The patch removes the cells that its cones left without a
# load, two of them buffers that repair had put on the presetn reset net for the synchronizer
# resets that the patch ties off, and adds the two flops of the drain timeout record, which
# hang on the register tree of u_pwr. Fill is taken out before the patch and put back in every
# free site after it, and is not compared.
[frozen]
start = "build/eco/lex_engine/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "load_slew3920",
  "u_csr.g2027",
  "u_csr.g2033",
  "u_csr.g2034",
  "u_pwr.g8060",
  "u_pwr.g8061",
  "u_pwr.g8069",
  "u_pwr.g8070",
  "u_pwr.g8074",
  "u_pwr.g8077",
  "u_pwr.g8079",
  "u_pwr.g8080",
  "u_pwr.g8082",
  "u_pwr.g8185",
  "u_pwr.g8186",
  "u_pwr.g8190",
  "u_pwr.g8191",
  "u_pwr.g8192",
  "u_pwr.g8193",
  "u_pwr.g8194",
  "u_pwr.g8195",
  "u_pwr.g8197",
  "u_pwr.g8199",
  "u_pwr.g8200",
  "u_pwr.g8201",
  "u_pwr.g8202",
  "u_pwr.g8205",
  "u_pwr.g8206",
  "u_pwr.g8207",
  "u_pwr.g8208",
  "u_pwr.g8209",
  "wire3919",
  "u_pwr.timeout_recent[0]_reg", "u_pwr.timeout_recent[1]_reg"
]
reason = "the 32 cells are swept by the patch because the patched cones no longer read them, and the two registers of the drain timeout record are new sinks of the pclk tree"

# Targets of the ECO, from the synthesized patch (make r12-synth, eco/cones.py): the cones of the
# 34 changed and new registers need 44 new cells and two new flops, and leave 32 cells without a
# load. The 22 synchronizer flops that lose their reset keep their cells, with the reset pin
# tied off. Up to 7 more cells are allowed for hold or slew repair on the extracted wires. The
# patch reroutes 372 nets (the changed ones and those with wires over their pins); the routing
# rounds may free up to 128 more where the held wires leave no room.
[[goal]]
figure = "cells_added"
max = 53

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 500

# Hand-off views kept in the repository, against the ones built from this release's final database
[[rebuilt]]
committed = "handoff/lex_engine.lef"
built = "build/handoff/lex_engine.lef"

[[rebuilt]]
committed = "handoff/lex_engine_*.lib"
built = "build/handoff/lex_engine_*.lib"

[[rebuilt]]
committed = "handoff/lex_engine_bumps.csv"
built = "build/handoff/lex_engine_bumps.csv"

[[rebuilt]]
committed = "handoff/lex_engine_pins.csv"
built = "build/handoff/lex_engine_pins.csv"

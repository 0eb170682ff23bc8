# Sign-off configuration of release 1.1 of lex_engine: the ECO for review finding R1b on the
# final database of release 1.0. The limits are the same locked ones as release 1.0's.
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# The synthesized netlist is release 1.0's with u_csr resynthesized from the patched RTL
# (make eco-netlist); the rtl check compares the final netlist with the patched RTL itself
[files]
synth = "build/eco/lex_engine/synth_eco.v"
odb = "build/eco/lex_engine/final.odb"
gds = "build/eco/lex_engine/final.gds"

# The ECO starts from release 1.0's final database and keeps its ports, pins, pin order,
# outline, placement and clock tree. The patch removes the 43 gates that its cones left without
# a load and adds three pclk registers, which hang on the register tree of u_csr. Fill is taken
# out before the patch and put back in every free site after it, and is not compared.
[frozen]
start = "build/lex_engine/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_csr.g1972",
  "u_csr.g1973",
  "u_csr.g1974",
  "u_csr.g1975",
  "u_csr.g1976",
  "u_csr.g1977",
  "u_csr.g1978",
  "u_csr.g1979",
  "u_csr.g1981",
  "u_csr.g1982",
  "u_csr.g1983",
  "u_csr.g1984",
  "u_csr.g1985",
  "u_csr.g1986",
  "u_csr.g2028",
  "u_csr.g2029",
  "u_csr.g3396",
  "u_csr.g3397",
  "u_csr.g3398",
  "u_csr.g3399",
  "u_csr.g3400",
  "u_csr.g3401",
  "u_csr.g3402",
  "u_csr.g3403",
  "u_csr.g3404",
  "u_csr.g3405",
  "u_csr.g3406",
  "u_csr.g3407",
  "u_csr.g3408",
  "u_csr.g3409",
  "u_csr.g3410",
  "u_csr.g3411",
  "u_csr.g3413",
  "u_csr.g3414",
  "u_csr.g3415",
  "u_csr.g3416",
  "u_csr.g3417",
  "u_csr.g5834",
  "u_csr.g5837",
  "u_csr.g5838",
  "u_csr.g5839",
  "u_csr.g5840",
  "u_csr.g5841",
  "u_csr.snap_check[0]_reg", "u_csr.snap_check[1]_reg", "u_csr.snap_cut_reg"
]
reason = "the 43 gates are swept by the patch because the patched cones no longer read them, and the three registers of the copy check are new sinks of the pclk tree"

# Targets of the ECO, from the synthesized patch (make eco-synth, eco/cones.py): the cones of the
# 16 changed and new registers need 63 new cells and leave 43 gates without a load. Up to 7 more
# cells are allowed for hold or slew repair on the extracted wires. The patch reroutes 430
# nets (the changed ones and those with wires over their pins); the routing rounds may free up
# to 170 more where the held wires leave no room.
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 43

[[goal]]
figure = "nets_rerouted"
max = 600

# Hand-off views kept in the repository (release 1.2's), against the ones built from this
# release's final database. Release 1.2's ECO kept the abstract, the bumps and the pin order, so
# those must equal this release's. Its Liberty files differ in their port arcs, so they are not
# compared here; make handoff LEX_BUILD=build/eco/lex_engine HANDOFF_OUT=build/handoff-1.1
# rebuilds this release's.
[[rebuilt]]
committed = "handoff/lex_engine.lef"
built = "build/handoff-1.1/lex_engine.lef"

[[rebuilt]]
committed = "handoff/lex_engine_bumps.csv"
built = "build/handoff-1.1/lex_engine_bumps.csv"

[[rebuilt]]
committed = "handoff/lex_engine_pins.csv"
built = "build/handoff-1.1/lex_engine_pins.csv"

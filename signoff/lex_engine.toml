# Sign-off configuration of release 1.0 of lex_engine; the specification's limits are in the
# first included file
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lex_engine/synth.v"
odb = "build/lex_engine/final.odb"
gds = "build/lex_engine/final.gds"

# Hand-off views kept in the repository (release 1.2's), against the ones built from release 1.0's
# final database. The ECOs kept the abstract, the bumps and the pin order, so those must equal
# release 1.0's. Their Liberty files differ (port arcs moved by up to 28 ps in release 1.1), so
# they are not compared here; make handoff HANDOFF_OUT=build/handoff-1.0 rebuilds release 1.0's.
[[rebuilt]]
committed = "handoff/lex_engine.lef"
built = "build/handoff-1.0/lex_engine.lef"

[[rebuilt]]
committed = "handoff/lex_engine_bumps.csv"
built = "build/handoff-1.0/lex_engine_bumps.csv"

[[rebuilt]]
committed = "handoff/lex_engine_pins.csv"
built = "build/handoff-1.0/lex_engine_pins.csv"


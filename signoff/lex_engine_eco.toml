# Sign-off configuration of release 1.1 of lex_engine: the ECO for review finding R1b on the
# final database of release 1.0. The limits are the same locked ones as release 1.0's.
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/lex_engine/synth.v"
odb = "build/eco/lex_engine/final.odb"
gds = "build/eco/lex_engine/final.gds"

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

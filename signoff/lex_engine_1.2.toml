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

# Release 1.2's RTL with one fault patch of eco/1.2/faults, for make r12-faults only: the bench
# cases listed beside the patch must fail on it
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
name = "lex_engine_1.2_faults-$fault"
design = "build/release-1.2/faults/$fault/design.json"

[vars]
fault = "presetn_holds_power_state"

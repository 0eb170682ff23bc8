# Release 1.0's RTL with release 1.1's bench, for make eco-erratum only: its counter snapshot
# cases must fail there
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "build/eco/erratum/design.json"

# Release 1.1's RTL with release 1.2's bench, for make r12-erratum only: the cases of presetn
# during the power handshake and of the errata of releases 1.0 and 1.1 must fail there
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "build/release-1.2/erratum/design.json"

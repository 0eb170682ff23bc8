# The newest release's patched copy with only the bench runs that are listed as misses, for
# make eco-misses only
include = ["signoff/lex_engine.limits.toml", "signoff/lex_engine.common.toml"]
design = "build/release-1.2/misses/design.json"

# lex_engine ECO rounds on the routed database
# No ECO has been asked for. The stage stops here rather than pass on an
# unchanged database as patched.
error "eco.tcl: no ECO round is written yet"

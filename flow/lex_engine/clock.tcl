# lex_engine clock tree
# The clock tree stage is not written yet. It stops here, so that nothing
# takes the placed database for a clocked one.
error "clock.tcl: the clock tree stage is not written yet"

# Domain-off mode: VDD_SW isolated, only the always-on logic is timed
set link_period 1000
set scan_shift 0
source [file join [file dirname [info script]] clocks.sdc]

# Scan is off in functional use: both test pins are tied low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clamps closed: the enable input of every isolation AND is held low, which
# is the isolation enable at 1, so no path from VDD_SW reaches the always-on
# logic or the pins
set_case_analysis 0 [get_pins {u_iso.u_clamp_*/B}]

source [file join [file dirname [info script]] interfaces.sdc]

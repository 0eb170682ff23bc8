# Functional mode
set link_period 1000
set scan_shift 0
source [file join [file dirname [info script]] clocks.sdc]

# Scan is off in functional use: both test pins are tied low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

# Scan shift mode: both clocks at 10 ns from the tester
set link_period 10000
set scan_shift 1
source [file join [file dirname [info script]] clocks.sdc]

# Shift: scan enable and test mode held high, which also opens every clock
# gate and hands the reset pins straight through the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

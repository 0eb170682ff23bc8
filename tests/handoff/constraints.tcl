# The hand-off constraints of one mode (HANDOFF_MODE), read by STA on the
# hand-off netlist and parasitics at SS
# They must give the worst slacks and the count of check_setup's findings
# that their header records from the mode's own files.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
set mode $::env(HANDOFF_MODE)
set sdc $views/lex_engine_$mode.sdc

read_views
read_timing_libs SS $timing_vts
read_verilog $views/lex_engine.v
link_design lex_engine
read_spef $views/lex_engine_SS.spef.gz

set channel [open $sdc]
set header [read $channel 1000]
close $channel
if {![regexp {worst setup (-?[\d.]+), worst hold (-?[\d.]+), check_setup findings (\d+)} $header -> recorded_setup recorded_hold recorded_findings]} {
  error "constraints: no recorded figures in the header of $sdc"
}
read_sdc $sdc

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [llength [regexp -all -inline -line {^\s+\S+$} [sta::redirect_string_end]]]
if {$findings != $recorded_findings} {
  error "constraints of $mode: check_setup finds $findings, $recorded_findings recorded"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup - $recorded_setup) > 0.5 || abs($hold - $recorded_hold) > 0.5} {
  error [format "constraints of %s: setup %.2f and hold %.2f ps read back, %s and %s recorded" $mode $setup $hold $recorded_setup $recorded_hold]
}
utl::report [format "Check constraints %s: worst setup %.2f ps, hold %.2f ps and %d check_setup findings as recorded" $mode $setup $hold $findings]

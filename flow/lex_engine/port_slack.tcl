# Worst setup and hold slack of each port interface of lex_engine at one
# corner (HANDOFF_CORNER), on the hand-off netlist, parasitics and func constraints
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
set corner $::env(HANDOFF_CORNER)
read_views
read_timing_libs $corner $timing_vts
read_verilog $views/lex_engine.v
link_design lex_engine
read_spef $views/lex_engine_$corner.spef.gz
read_sdc $views/lex_engine_func.sdc

proc worst_slack {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} { error "port slack: no $delay path $direction [get_full_name [lindex $ports 0]]" }
  set worst ""
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [sta::time_sta_ui $worst]
}

set interfaces [list \
  phy_rx from {phy_rx_data* phy_rx_sof} \
  phy_tx to {phy_tx_data* phy_tx_sof} \
  apb_in from {paddr* psel penable pwrite pwdata*} \
  apb_out to {prdata* pready pslverr irq iso_ack}]
set report $::env(HANDOFF_CHECK_OUT)/port_slack_$corner.rpt
set out [open $report w]
puts $out "interface  direction  setup_ps  hold_ps  (func, $corner)"
foreach {name direction patterns} $interfaces {
  set ports [get_ports $patterns]
  puts $out [format "%-10s %-10s %8.1f %8.1f" $name $direction \
    [worst_slack $direction $ports max] [worst_slack $direction $ports min]]
}
close $out


# The plain hand-off netlist of lex_engine, linked against the kit's Liberty
# and the macros' views in Yosys
yosys -import
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl

foreach lib [concat [cell_libs SS $timing_vts] $macro_libs] {
  read_liberty -lib $lib
}
read_verilog $::env(HANDOFF_OUT)/lex_engine.v
hierarchy -check -top lex_engine

# Every instance must be a cell of the kit or a macro
tee -q -o $::env(HANDOFF_RESULTS)/netlist_stat.txt stat
set channel [open $::env(HANDOFF_RESULTS)/netlist_stat.txt]
set report [read $channel]
close $channel
if {![regexp {(\d+)\s+cells\n} $report -> cells]} {
  error "netlist: no cell count in the statistics"
}
set macros 0
foreach master $macro_masters {
  if {[regexp "(\\d+)\\s+$master\\M" $report -> count]} { incr macros $count }
}
if {$macros != 9} {
  error "netlist: $macros SRAM macros, nine expected"
}
puts "Check netlist: $cells cells linked against the kit and the macros, $macros of them SRAM macros"

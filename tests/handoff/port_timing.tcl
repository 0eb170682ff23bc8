# Port timing of lex_engine at one corner, flat from the final database or
# through its hand-off LEF and Liberty in a chip-side wrapper
# HANDOFF_SIDE is flat or model. The model side compares its figures with
# the flat ones of the same corner and fails beyond the tolerance.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set views [file normalize $::env(HANDOFF_OUT)]
set results [file normalize $::env(HANDOFF_RESULTS)]
file mkdir $results

# Tolerance on each port's worst setup and hold slack: half a percent of the
# link period. The model holds the same extracted delays as tables, so only
# interpolation and the slew at the port should part them. Hold at an
# output is reported but not judged: write_timing_model gives one
# clock-to-output arc, the latest, so the model's output hold is optimistic
# by the spread between the earliest and the latest path.
set tolerance_ps 5.0

# The flat side reads the hand-off netlist and parasitics, as a chip-level
# STA of the whole block would
if {$side eq "flat"} {
  read_views
  read_timing_libs $corner $timing_vts
  read_verilog $views/lex_engine.v
  link_design lex_engine
  read_spef $views/lex_engine_$corner.spef.gz
} else {
  read_lef $tech_lef
  read_lef $views/lex_engine.lef
  read_liberty $views/lex_engine_$corner.lib
  read_verilog $project_dir/tests/cases/handoff_wrapper.v
  link_design lex_engine_wrapper
}

# Sample of each interface
# Every scalar port, and of each bus every sixteenth bit and the last one
proc sample {pattern} {
  set picked {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![regexp {\[(\d+)\]$} $name -> bit] || $bit % 16 == 0} { lappend picked $name }
  }
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] { set last $port }
  if {$last ni $picked} { lappend picked $last }
  return $picked
}
source $project_dir/constraints/scan_chains.tcl
set pclk_chains [lmap chain $scan_chains_pclk {expr {"scan_in\[$chain\]"}}]
set groups {
  phy_rx {clk_link {phy_rx_data[*]} phy_rx_sof}
  phy_tx {clk_link {phy_tx_data[*]} phy_tx_sof}
  apb_in {pclk {paddr[*]} psel pwrite {pwdata[*]}}
  apb_out {pclk {prdata[*]} pready pslverr irq iso_ack}
  reset_link {clk_link link_rst_n}
  async_apb {pclk presetn pwr_good iso_req}
  scan_link_in {clk_link scan_en {scan_in[0]} {scan_in[21]}}
  scan_link_out {clk_link {scan_out[0]} {scan_out[21]}}
  scan_apb_in {pclk {scan_in[22]} {scan_in[23]}}
  scan_apb_out {pclk {scan_out[22]} {scan_out[23]}}
}

# Comparison constraints
# The clocks, uncertainty and loads of the model's own constraints, with
# every sampled port at zero delay from its clock at the port and no derate.
# Both sides propagate the clocks: the model gives its tree as clock tree
# path arcs on the clock pins, which an ideal clock ignores.
create_clock -name clk_link -period 1000 [get_ports clk_link]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]
set_load 5 [get_ports {phy_tx_data[*] phy_tx_sof}]
set_propagated_clock [all_clocks]

# Every driver of a loaded net must carry parasitics; the unread inputs, the
# clock tree's dummy loads and unused SRAM outputs drive nothing. A miss
# fails the run once the flat figures are written.
if {$side eq "flat"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "port timing: unreadable parasitic annotation report"
  }
  if {$partial} {
    error "port timing: $partial drivers have parasitics on part of their net only"
  }
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [expr {[string first / $name] >= 0 ? [[get_pins $name] net] : [get_nets $name]}]
    if {$net in {NULL ""}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend missing $name }
  }
}

set measured {}
dict for {group members} $groups {
  set clock [lindex $members 0]
  foreach pattern [lrange $members 1 end] {
    foreach name [sample $pattern] {
      set port [get_ports $name]
      set input [expr {[get_property $port direction] eq "input"}]
      if {$input} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
      dict set measured $name [list $group $clock $input]
    }
  }
}

# Worst slack of the paths through a port that its clock launches or
# captures, in ps; a port without such a path has no figure
proc worst_slack {name clock input side} {
  set through [expr {$input ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $through [get_ports $name] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set path [$end path]
    set own [get_property $end [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
    if {$own in {NULL ""} || [get_full_name $own] ne $clock} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set rows {}
dict for {name info} $measured {
  lassign $info group clock input
  lappend rows [list $name $group $clock [worst_slack $name $clock $input max] [worst_slack $name $clock $input min] $input]
}
set channel [open $results/${side}_$corner.tsv w]
puts $channel "port\tgroup\tclock\tsetup_ps\thold_ps"
foreach row $rows {
  lassign $row name group clock setup hold
  puts $channel [join [list $name $group $clock [expr {$setup eq "" ? "" : [format %.2f $setup]}] \
    [expr {$hold eq "" ? "" : [format %.2f $hold]}]] \t]
}
close $channel
if {$side eq "flat"} {
  utl::report "Port timing: [llength $rows] flat ports at $corner in $results/flat_$corner.tsv"
  if {[llength $missing]} {
    error "port timing: [llength $missing] loaded nets have no parasitics in the hand-off SPEF, first [lindex $missing 0]"
  }
  utl::report "Port timing: parasitics on every loaded net ($unannotated unloaded drivers without)"
  exit
}

# Model against flat
set flat {}
set channel [open $results/flat_$corner.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name group clock setup hold
  dict set flat $name [list $setup $hold]
}
close $channel
set faults 0
set worst {}
set report [open $results/compare_$corner.rpt w]
puts $report [format "%-18s %-14s %9s %9s %7s %9s %9s %7s" port group "setup" "model" "diff" "hold" "model" "diff"]
foreach row $rows {
  lassign $row name group clock setup hold input
  if {![dict exists $flat $name]} {
    puts $report "$name: no flat figure"
    incr faults
    continue
  }
  lassign [dict get $flat $name] flat_setup flat_hold
  set line [format "%-18s %-14s" $name $group]
  foreach {model reference kind} [list $setup $flat_setup setup $hold $flat_hold hold] {
    if {$model eq "" && $reference eq ""} {
      append line [format " %9s %9s %7s" - - -]
      continue
    }
    if {$model eq "" || $reference eq ""} {
      append line [format " %9s %9s %7s" [expr {$reference eq "" ? "-" : $reference}] [expr {$model eq "" ? "-" : [format %.2f $model]}] MISSING]
      incr faults
      continue
    }
    set difference [expr {$model - $reference}]
    set judged [expr {$input || $kind eq "setup"}]
    set key $group/$kind[expr {$judged ? "" : " (not judged)"}]
    if {![dict exists $worst $key] || abs($difference) > abs([dict get $worst $key])} {
      dict set worst $key $difference
    }
    append line [format " %9.2f %9.2f %7.2f" $reference $model $difference]
    if {$judged && abs($difference) > $tolerance_ps} {
      append line " OVER"
      incr faults
    }
  }
  puts $report $line
}
close $report
dict for {key difference} $worst {
  utl::report [format "Port timing at %s: %-34s largest difference %7.2f ps" $corner $key $difference]
}
if {$faults} {
  error "port timing at $corner: $faults figures of the model differ from the flat timing by more than $tolerance_ps ps or are missing (see $results/compare_$corner.rpt)"
}
utl::report "Port timing at $corner: [llength $rows] ports within $tolerance_ps ps of the flat timing"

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

# Tolerance on each port's earliest and latest figure: half a percent of the
# link period. The model holds the same extracted delays as tables, so only
# interpolation and the slew at the port should part them.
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
  read_liberty -max $views/lex_engine_$corner.lib
  read_liberty -min $views/lex_engine_${corner}_early.lib
  read_verilog $project_dir/tests/cases/handoff_wrapper.v
  link_design lex_engine_wrapper
}

# Interface of each port
# Every port has figures but the clock pins and the static test_mode.
set groups {
  phy_rx {{phy_rx_data[*]} phy_rx_sof}
  phy_tx {{phy_tx_data[*]} phy_tx_sof}
  apb_in {{paddr[*]} psel penable pwrite {pwdata[*]}}
  apb_out {{prdata[*]} pready pslverr irq iso_ack}
  reset {link_rst_n presetn}
  power {pwr_good iso_req}
  scan_in {scan_en {scan_in[*]}}
  scan_out {{scan_out[*]}}
}
set port_group {}
dict for {group patterns} $groups {
  foreach port [get_ports $patterns] {
    dict set port_group [get_full_name $port] $group
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {clk_link pclk test_mode} && ![dict exists $port_group $name]} {
    error "port timing: port $name is in no interface"
  }
}
set clocks {clk_link pclk}

# Comparison constraints
# The clocks, uncertainty and loads of the model's own constraints, with
# every port at zero delay from each clock at the port and no derate. The
# clocks are asynchronous, so every path counts from its launching edge.
# Both sides propagate the clocks: the model gives its tree as clock tree
# path arcs on the clock pins, which an ideal clock ignores.
create_clock -name clk_link -period 1000 [get_ports clk_link]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk_link -group pclk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]
set_load 5 [get_ports {phy_tx_data[*] phy_tx_sof}]
set_propagated_clock [all_clocks]
foreach clock $clocks {
  foreach port [get_ports [dict keys $port_group]] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay $port
    } else {
      set_output_delay 0 -clock $clock -add_delay $port
    }
  }
}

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

# Latest or earliest figure of a port for one clock, in ps, from the worst
# setup or hold path through it that the clock launches and captures; a
# port without such a path has none. An output's figure is its arrival, an
# input's the arrival at the port that leaves no slack, which is its
# required time.
proc port_figure {name clock delay} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  if {$worst eq ""} { return "" }
  if {[get_property $port direction] ne "input"} {
    return [sta::time_sta_ui [$worst data_arrival_time]]
  }
  set slack [sta::time_sta_ui [$worst slack]]
  return [expr {$delay eq "max" ? $slack : -$slack}]
}

set rows {}
foreach name [lsort -dictionary [dict keys $port_group]] {
  foreach clock $clocks {
    lappend rows [list $name [dict get $port_group $name] $clock [port_figure $name $clock max] [port_figure $name $clock min]]
  }
}
set channel [open $results/${side}_$corner.tsv w]
puts $channel "port\tgroup\tclock\tlate_ps\tearly_ps"
foreach row $rows {
  puts $channel [join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
}
close $channel
set ports [llength [dict keys $port_group]]
if {$side eq "flat"} {
  utl::report "Port timing: $ports flat ports at $corner in $results/flat_$corner.tsv"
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
  lassign [split $line \t] name group clock late early
  dict set flat $name,$clock [list $late $early]
}
close $channel
set faults 0
set misses {}
set figures 0
set worst {}
set report [open $results/compare_$corner.rpt w]
puts $report [format "%-18s %-9s %-8s %9s %9s %7s %9s %9s %7s" port group clock late model diff early model diff]
foreach row $rows {
  lassign $row name group clock late early
  if {![dict exists $flat $name,$clock]} {
    puts $report "$name $clock: no flat figure"
    lappend misses "Port timing at $corner: $name $clock: not in the flat figures"
    incr faults
    continue
  }
  set line [format "%-18s %-9s %-8s" $name $group $clock]
  foreach model [list $late $early] reference [dict get $flat $name,$clock] kind {late early} {
    if {$model eq "" && $reference eq ""} {
      append line [format " %9s %9s %7s" - - -]
      continue
    }
    if {$model eq "" || $reference eq ""} {
      append line [format " %9s %9s %7s" [expr {$reference eq "" ? "-" : $reference}] [expr {$model eq "" ? "-" : [format %.2f $model]}] MISSING]
      lappend misses "Port timing at $corner: $name $clock $kind: [expr {$model eq "" ? "no figure in the model" : "no flat figure"}]"
      incr faults
      continue
    }
    incr figures
    set difference [expr {$model - $reference}]
    set key "$group $kind"
    if {![dict exists $worst $key] || abs($difference) > abs([dict get $worst $key])} {
      dict set worst $key $difference
    }
    append line [format " %9.2f %9.2f %7.2f" $reference $model $difference]
    if {abs($difference) > $tolerance_ps} {
      append line " OVER"
      lappend misses [format "Port timing at %s: %s %s %s: model %.2f ps, flat %.2f ps, difference %.2f ps over %.1f ps" \
        $corner $name $clock $kind $model $reference $difference $tolerance_ps]
      incr faults
    }
  }
  puts $report $line
}
close $report
dict for {key difference} $worst {
  utl::report [format "Port timing at %s: %-16s largest difference %7.2f ps" $corner $key $difference]
}
foreach miss [lrange $misses 0 9] {
  utl::report $miss
}
if {$faults} {
  error "port timing at $corner: $faults figures of the model differ from the flat timing by more than $tolerance_ps ps or are missing (see $results/compare_$corner.rpt)"
}
utl::report "Port timing at $corner: $figures figures of $ports ports within $tolerance_ps ps of the flat timing"

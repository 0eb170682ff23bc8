# Liberty timing views of lex_engine at one corner (HANDOFF_CORNER), late and
# early, from the final database and its extracted parasitics
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl

set out_dir [file normalize [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$project_dir/build/handoff"}]]
set corner $::env(HANDOFF_CORNER)
set volts [dict get $supply_volts $corner]
file mkdir $out_dir

# One corner in the session: with several loaded, every view would get the
# slow corner's clock-to-output
read_views
read_timing_libs $corner $timing_vts
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Model constraints
# The clocks of the functional mode and its port loads, with no port delay,
# exception or driving cell. A driving cell on the clock port would be
# counted into every arc. The derates are taken off, because the chip
# applies its own to the block's arcs. scan_en stays free, so that the scan
# ports get arcs too; test_mode is static and held low.
set link_period 1000
set scan_shift 0
source $project_dir/constraints/clocks.sdc
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]
set_load 5 [get_ports {phy_tx_data[*] phy_tx_sof}]
set_propagated_clock [all_clocks]

set raw $out_dir/lex_engine_$corner.raw.lib
write_timing_model -library_name lex_engine_$corner -cell_name lex_engine $raw

# Earliest arrival at the outputs
# write_timing_model gives each output arc the latest arrival only. Every
# clock edge and input that has an arc to an output is timed again here for
# its earliest and latest arrival. Each path is captured by its own launch
# clock alone, so that every arrival counts from the launching edge.
# The early arcs go into a view of their own, read as the corner's min
# library, because OpenSTA ignores min_delay_flag and times two arcs of one
# related pin and type both with the first one's tables.
create_clock -name input_launch -period $link_period
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[dict exists $clock_of_port [get_full_name $port]]} continue
  set port
}]
set_input_delay 0 -clock input_launch $data_inputs
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Earliest less latest arrival at an output, by its edge, from a clock edge
# or an input given as find_timing_paths options
proc arrival_spread {from output} {
  set spread {}
  foreach edge {rise fall} {
    set arrivals {}
    foreach delay {min max} {
      set ends [find_timing_paths {*}$from -${edge}_to [get_ports $output] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        lappend arrivals [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
      }
    }
    if {[llength $arrivals] == 2} {
      dict set spread $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    }
  }
  return $spread
}

# Early copy of a late output arc, its delay tables moved by the spread.
# Both arcs end in the same port driver, so the early arc keeps the late
# one's transition tables.
proc early_arc {output arc} {
  global clock_of_port
  set text [join $arc "\n"]
  if {![regexp {related_pin : "([^"]+)"} $text -> related] || ![regexp {timing_type : (\w+)} $text -> type]} {
    error "hand-off: unreadable arc of $output"
  }
  switch $type {
    rising_edge { set from [list -rise_from [dict get $clock_of_port $related]] }
    falling_edge { set from [list -fall_from [dict get $clock_of_port $related]] }
    combinational { set from [list -from [get_ports $related]] }
    default { error "hand-off: $output has a $type arc from $related, which has no early arc" }
  }
  set spread [arrival_spread $from $output]
  set copy {}
  set edge ""
  foreach line $arc {
    regexp {^\s*cell_(rise|fall)\(} $line -> edge
    if {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      if {![dict exists $spread $edge]} {
        error "hand-off: no $edge path from $related to $output for its early arc"
      }
      set shift [dict get $spread $edge]
      if {$shift > 0.001} {
        error "hand-off: earliest $edge arrival at $output from $related is later than the latest"
      }
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
      set edge ""
    }
    lappend copy $line
  }
  return $copy
}

# Supply of each port
# A port belongs to the supply of the cells on its net, and an unread one
# (paddr[1:0], penable) to the top's domain. The UPF puts every port in the
# always-on domain, so a port that reaches a VDD_SW cell directly stops the
# view.
set block [ord::get_db_block]
set port_supply {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set supplies {}
  foreach iterm [$net getITerms] {
    foreach pg [[$iterm getInst] getITerms] {
      if {[[$pg getMTerm] getSigType] eq "POWER" && [$pg getNet] ne "NULL"} {
        lappend supplies [[$pg getNet] getName]
      }
    }
  }
  set supplies [lsort -unique $supplies]
  if {$supplies ni {VDD {}}} {
    error "hand-off: port [$bterm getName] reaches cells on {$supplies}, the UPF puts it on VDD alone"
  }
  dict set port_supply [$bterm getName] VDD
}

# Supply pins and the block's outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# The model lists the supply ports as plain input pins; they are replaced by
# pg_pin groups. Both views get the same lines but for the output arcs, which
# the early view takes from early_arc.
set late {}
set early {}
proc emit {args} {
  global late early
  lappend late {*}$args
  lappend early {*}$args
}
set skipping 0
set output ""
set arc {}
set arc_depth 0
lappend late "/* Generated by flow/lex_engine/handoff_liberty.tcl from the final database of lex_engine at $corner; do not edit */"
lappend early "/* Generated by flow/lex_engine/handoff_liberty.tcl from the final database of lex_engine at $corner, earliest arrivals for min analysis; do not edit */"
foreach line [split [string trimright $text] "\n"] {
  if {$skipping || [regexp {^\s*pin\("(VDD|VDD_SW|VSS)"\)} $line]} {
    incr skipping [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[llength $arc] || ($output ne "" && [regexp {^\s*timing\(\)\s*\{} $line])} {
    lappend arc $line
    incr arc_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$arc_depth} {
      lappend late {*}$arc
      lappend early {*}[early_arc $output $arc]
      set arc {}
    }
    continue
  }
  if {[regexp {^library \((\w+)\)(.*)$} $line -> library rest]} {
    lappend late $line
    lappend early "library (${library}_early)$rest"
    continue
  }
  if {[regexp {^\s*area\s*:} $line]} {
    emit "    area : $area;"
    continue
  }
  emit $line
  if {[regexp {^\s*nom_voltage\s*:} $line]} {
    emit "  voltage_map (VDD, $volts);"
    emit "  voltage_map (VDD_SW, $volts);"
    emit "  voltage_map (VSS, 0);"
  } elseif {[regexp {^\s*is_macro_cell\s*:} $line]} {
    foreach {pg type} {VDD primary_power VDD_SW primary_power VSS primary_ground} {
      emit "    pg_pin ($pg) {"
      emit "      voltage_name : $pg;"
      emit "      pg_type : $type;"
      emit "      direction : input;"
      emit "    }"
    }
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    if {![dict exists $port_supply $name]} {
      error "hand-off: the model has a pin $name that the database lacks"
    }
    set power [dict get $port_supply $name]
    emit "      related_power_pin : $power;"
    emit "      related_ground_pin : VSS;"
    set output ""
    if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} {
      emit "      power_down_function : \"!$power + VSS\";"
      set output $name
    }
    dict unset port_supply $name
  }
}
if {[dict size $port_supply]} {
  error "hand-off: the model leaves out the ports [dict keys $port_supply]"
}
if {[llength $early] != [llength $late]} {
  error "hand-off: the early view does not pair line by line with the late one"
}
set channel [open $out_dir/lex_engine_$corner.lib w]
puts $channel [join $late "\n"]
close $channel
set channel [open $out_dir/lex_engine_${corner}_early.lib w]
puts $channel [join $early "\n"]
close $channel
utl::report "Hand-off: Liberty views at $corner in $out_dir/lex_engine_$corner.lib and lex_engine_${corner}_early.lib"

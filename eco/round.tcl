# Repair round of the release 1.1 ECO, on the patched and routed database
source [file dirname [info script]]/../flow/lib/platform.tcl
source [file dirname [info script]]/../flow/lex_engine/setup.tcl
source [file dirname [info script]]/../flow/lex_engine/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
source $project_dir/flow/lib/extract.tcl
source $project_dir/eco/held_route.tcl
set_thread_count $layout_threads

load_stage_corners route
read_mode_built $timing_mode
set_clock_uncertainty -hold $sram_hold_margin_ps [macro_clock_pins]
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

# Setup, hold and slew misses at each repair corner
# The slew misses are counted from the violator report of each corner, and
# checked against the timer's own count over all corners.
proc corner_figures {stage} {
  global repair_corners
  set figures {}
  set counted {}
  dict for {scene kit} $repair_corners {
    set report [report_file $stage slew_$kit]
    report_check_types -max_slew -violators -scenes $scene > $report
    set file [open $report]
    set misses [regexp -all -line {\(VIOLATED\)$} [read $file]]
    close $file
    lappend counted $misses
    dict set figures $kit [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      $misses]
  }
  set total [sta::max_slew_violation_count]
  if {$total < [tcl::mathfunc::max {*}$counted] || $total > [tcl::mathop::+ {*}$counted]} {
    error "eco: slew misses by corner ($counted) do not add up to the timer's $total"
  }
  return $figures
}

proc report_corner_figures {label figures} {
  dict for {kit values} $figures {
    lassign $values wns tns hold misses
    utl::report [format "ECO: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew misses" \
      $label $kit $wns $tns $hold $misses]
  }
}

# Parasitics of the routed wires from route_spef.tcl's own session, so that
# the wires here stay as the router wrote them
set spef $build_dir/route.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/route.odb]} {
  error "eco: $spef is missing or older than route.odb"
}
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $spef
}
report_stage_timing eco_before
set figures_before [corner_figures eco_before]
report_corner_figures before $figures_before

# A routed database that already meets setup, hold and the electrical
# limits on its extracted wires goes on unchanged
set clean [expr {[sta::max_capacitance_violation_count] == 0}]
dict for {kit values} $figures_before {
  lassign $values wns tns hold misses
  if {$wns < 0 || $hold < 0 || $misses > 0} { set clean 0 }
}
if {$clean} {
  utl::report "ECO: nothing to repair, the routed database goes on unchanged"
  set file [open [report_file eco wires] w]
  puts $file "nets_rerouted 0\nuntouched_nets_changed 0"
  close $file
  save_stage eco
  save_layout_image eco
  report_worst_slack -min > [report_file eco hold]
  report_stage_timing eco
  report_design_figures eco
  exit
}

# Before the round
set cells_before [cell_states]
set pins_before [net_pin_lists]
set wires_before [wire_signatures]
set round_start [clock seconds]

# Repair on the extracted wires
# The global router watches the database from here on, and its incremental
# end routes again only the nets that repair and legalization changed.
# Nets that repair creates have no extracted parasitics, so it estimates
# them with wire load models (EST-0027).
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
global_route -start_incremental
repair_design_test_pins_free test_mode -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2
utl::report "ECO: [join_fence_group $cells_before] new cells joined the fence"
utl::report "ECO: [move_to_domain_side] cells moved to their side of the domain edge"

# Only new, resized and moved cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and every net of
# a new or moved cell or of a resized one whose pin shapes differ. A
# threshold swap keeps the layout, so its wires stay.
set new_cells 0
set moved_cells 0
set resized_cells 0
set reshaped_cells 0
set touched {}
set changed_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set state [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } else {
    set old_state [dict get $cells_before $name]
    if {$old_state eq $state} continue
    set old_master [lindex $old_state 3]
    if {[lrange $old_state 0 2] ne [lrange $state 0 2]} {
      incr moved_cells
    } elseif {$old_master ne [$master getName]} {
      incr resized_cells
      if {[master_shapes [[ord::get_db] findMaster $old_master]] eq [master_shapes $master]} continue
      incr reshaped_cells
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      lappend changed_pins $iterm
    }
  }
}
set removed_cells 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr signal_nets
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
utl::report "ECO: $new_cells cells new, $moved_cells moved, $resized_cells resized ($reshaped_cells with other pin shapes), $removed_cells removed"

# Untouched wires on M1 or M2 over a pin of a new, moved or reshaped cell
# would stand in the way of its new wires once held, so they are routed
# again as well
set untouched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend untouched [$net getName]
  }
}
set in_the_way [wires_over_pins $untouched $changed_pins {M1 M2}]
foreach name $in_the_way {
  dict set touched $name 1
}
utl::report "ECO: [llength $in_the_way] untouched nets have wires over the pins of changed cells"

set port_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} { lappend port_nets $name }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $touched] nets rerouted of $signal_nets, [llength $port_nets] of them on ports ([join $port_nets {, }])"

# The incremental global route destroys the wire of every net that it
# marked, the nets of a threshold swap too, so the untouched wires are set
# aside while it runs
set kept {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [set wire [$net getWire]] ne "NULL"} {
    $wire detach
    dict set kept [$net getName] $wire
  }
}
connect_supplies
check_supplies
global_route -end_incremental -congestion_report_file [report_file eco congestion]
dict for {name wire} $kept {
  $wire attach [$block findNet $name]
}

# Detailed route of the nets without wires, with every other wire held, and
# the router's full check against the patched database
set routed [route_touched [dict keys $touched] $build_dir/route.odb [file rootname [report_file eco route]]]
utl::report "ECO: [dict get $routed rerouted] nets routed, [dict get $routed held] held, [dict get $routed patches] line ends extended"
save_stage eco
save_layout_image eco

# Every net with two pins or more has a wire
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco: [llength $open_nets] nets left without a wire ([lrange $open_nets 0 9])"
}
# Untouched nets whose wires differ from the routed database, on which
# make eco-wires fails
set changed [changed_wires $wires_before [wire_signatures] $touched]
set file [open [report_file eco wires] w]
puts $file "nets_rerouted [dict size $touched]"
puts $file "signal_nets $signal_nets"
puts $file "untouched_nets_changed [llength $changed]"
foreach name $changed {
  puts $file "changed $name"
}
close $file
utl::report "ECO: [dict size $touched] nets rerouted of $signal_nets, [llength $changed] untouched nets with changed wires"

annotate_extracted $build_dir/eco.spef [dict keys $repair_corners]
set figures_after [corner_figures eco]
report_corner_figures before $figures_before
report_corner_figures after $figures_after
utl::report "ECO: round took [expr {[clock seconds] - $round_start}] s"
report_stage_timing eco
report_worst_slack -min > [report_file eco hold]
report_design_figures eco

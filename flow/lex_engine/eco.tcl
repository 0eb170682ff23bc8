# lex_engine ECO round on the routed database
# Extracts the routed wires, repairs slew, setup and hold on them with
# margins, legalizes the new and resized cells while every other cell stays
# locked, then routes the whole block again from a fresh global route. A
# first version routed only the nets whose pins were added or moved; the
# detailed router crashed on it (checkConnectivity on pwdata[0], run 09).
# route.odb in, eco.odb out; final.tcl fills and streams eco.odb.
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
source $project_dir/flow/lib/extract.tcl
set_thread_count $layout_threads

load_stage_corners route
read_mode_built $timing_mode
set_clock_uncertainty -hold $sram_hold_margin_ps [macro_clock_pins]
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]

# Where each cell stands and what it is, to find what the round changes
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

annotate_extracted $build_dir/route.spef [dict keys $repair_corners]
report_stage_timing eco_before

# A routed database that already meets setup, hold and the electrical
# limits on its extracted wires goes on unchanged: the round routes the
# whole block again, which moved setup by up to 36 ps on a trial (run 09)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::report [format "ECO: before the round setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_before $hold_before $slew_misses $cap_misses]
if {$setup_before >= 0 && $hold_before >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  utl::report "ECO: nothing to repair, the routed database goes on unchanged"
  save_stage eco
  save_layout_image eco
  report_worst_slack -min > [report_file eco hold]
  report_stage_timing eco
  report_design_figures eco
  exit
}

set before [cell_states]
repair_design -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2
utl::report "ECO: [join_fence_group $before] new cells joined the fence"
utl::report "ECO: [move_to_domain_side] cells moved to their side of the domain edge"

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what changed, then take every signal wire off and route again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::report "ECO: $changed cells new, resized or moved, $removed removed"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
connect_supplies
check_supplies
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
# The round's cells leave global routing a little short of room where the
# placed database had enough (GRT-0116 after 15 passes, run 09); the
# detailed router is left to clear what overflow remains, and its markers
# are judged below
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file [report_file eco congestion]

set markers [report_file eco drc]
detailed_route -output_drc $markers -droute_end_iter 40 -verbose 1
set violations [detailed_route_num_drvs]
utl::report "ECO: detailed route left $violations violations"
save_stage eco
save_layout_image eco
if {$violations > 0} {
  error "eco: $violations routing violations left, see $markers"
}

annotate_extracted $build_dir/eco.spef [dict keys $repair_corners]
report_stage_timing eco
report_worst_slack -min > [report_file eco hold]
report_design_figures eco

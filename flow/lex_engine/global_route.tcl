# lex_engine global routing and repair on its parasitics
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
set_thread_count $layout_threads

load_stage_corners cts
read_mode_built $timing_mode
# SRAM hold margin, as in the tree stage
set_clock_uncertainty -hold $sram_hold_margin_ps [macro_clock_pins]
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}

# Signals on M2 to M7 (M1 holds the cell pins), the tree from M4; M8 and M9
# carry the power grid only
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
set congestion [report_file grt congestion]
# A route that still overflows after 15 passes is not converging: on this
# design each pass grows slower, from 20 s to over a minute
if {[catch {global_route -congestion_iterations 15 -congestion_report_file $congestion} message]} {
  write_db $build_dir/grt_failed.odb
  save_layout_image grt_failed
  error "global route: $message (congestion in $congestion)"
}
estimate_parasitics -global_routing
report_stage_timing grt_before_repair

# Repair on the routed estimates, then route the changed nets again
set known [instance_names]
repair_design_test_pins_free test_mode -slew_margin $slew_margin_pct -cap_margin 20
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
utl::report "Repair: [join_fence_group $known] new cells joined the fence"
utl::report "Repair: [move_to_domain_side] cells moved to their side of the domain edge"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# The incremental route detours some repaired nets round the crowded
# always-on column (a net of four pins within 25 um took 204 um of guide in
# run 09, run 10), so slew is repaired once more on the final guides
estimate_parasitics -global_routing
set cells_before [llength [instance_names]]
repair_design_test_pins_free test_mode -slew_margin $slew_margin_pct -cap_margin 20
set added [expr {[llength [instance_names]] - $cells_before}]
utl::report "Repair: $added cells added on the rerouted nets, [join_fence_group $known] joined the fence"
utl::report "Repair: [move_to_domain_side] cells moved to their side of the domain edge"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -global_routing
report_clock_skew > [report_file grt skew]
report_stage_timing grt
report_worst_slack -min > [report_file grt hold]
report_design_figures grt
save_stage grt
save_layout_image grt

# Detailed routing starts only from a route with timing nearly met
set route_wns_gate_ps 20
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::report [format "Route gate: WNS %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $wns $hold $slew_misses $cap_misses]
if {$wns < -$route_wns_gate_ps || $hold < -$route_wns_gate_ps || $slew_misses || $cap_misses} {
  error [format "global route: WNS %.1f ps, hold %.1f ps (gate -%s ps), %d slew and %d capacitance misses" \
    $wns $hold $route_wns_gate_ps $slew_misses $cap_misses]
}

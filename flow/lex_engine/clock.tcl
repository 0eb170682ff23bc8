# lex_engine clock tree, clamp enable tree and timing repair
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
set_thread_count $layout_threads

load_stage_corners place
read_mode_strict $timing_mode
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Gate of the engine's clock
# u_core_icg is always-on and drives the whole VDD_SW tree. It goes into
# the south strip beside clk_link, so that the engine's tree starts at the
# root and enters the fence from the south, the way the data paths to the
# pins run.
set clock_pin [[$block findBTerm clk_link] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set strip_row_y [expr {[$core yMin] + round(($strip_height / 2) * $dbu)}]
set core_gate [$block findInst u_core_icg.u_icg]
# Its output runs about 60 um to the engine's tree; the smallest gate gave
# a 377 ps slew there at SS (run 08)
if {![$core_gate swapMaster [[ord::get_db] findMaster $core_gate_master]]} {
  error "clock tree: u_core_icg cannot take $core_gate_master"
}
$core_gate setLocation [expr {$root_x + round(2.0 * $dbu)}] $strip_row_y
$core_gate setPlacementStatus PLACED

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked well before the
# registers, which costs hold buffers at every input. Their clock pins are
# taken off before the tree and hung on the register tree after it.
set macro_clocks [disconnect_macro_clocks $macro_clock_pins]
utl::report "Clock tree: [llength $macro_clocks] SRAM clock pins taken off"

set known [instance_names]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none
foreach line [hang_macro_clocks $macro_clocks] {
  utl::report "Clock tree: $line"
}
# Leaves that the builder spread over the always-on column are halved
utl::report "Clock tree: [split_long_leaves {} $clock_leaf_span] leaf buffers added where a leaf spread over $clock_leaf_span um"
# Buffers whose loads see a slow edge take the next size
utl::report "Clock tree: [upsize_slow_clock_buffers $clock_slew_scene $clock_slew_estimate_ps $clock_buffer_sizes] clock buffers upsized for a slew over $clock_slew_estimate_ps ps at $clock_slew_scene"

# Tree buffers take the domain of their loads
utl::report "Clock tree: [join_tree_to_fence core_clock] tree cells below u_core_icg joined the fence"
utl::report "Clock tree: [join_fence_group $known] other new cells joined the fence"
utl::report "Clock tree: [move_to_domain_side] cells moved to their side of the domain edge"
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_clock_skew > [report_file cts skew_pre_repair]
report_stage_timing cts_tree

# Constraints again, with port budgets from the built tree
read_mode_built $timing_mode
set_clock_uncertainty -hold $sram_hold_margin_ps [macro_clock_pins]
estimate_parasitics -placement

# Clamp enable
# The forced clamp closure reaches 719 AND2 clamps in the strip and the
# column. Placement left a chain of repair buffers on it; it gets a tree of
# its own instead, in groups along the strip and up the column.
set clamp_iterms {}
foreach inst [$block getInsts] {
  # Tie cells that placement gives a clamp's constant input share its name
  if {[string match u_iso.u_clamp_* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} {
    lappend clamp_iterms [$inst findITerm B]
  }
}
set old_buffers [buffers_above $clamp_iterms]
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}
set clamp_net [[lindex $clamp_iterms 0] getNet]
set known [instance_names]
set clamp_added [build_fanout_tree [$clamp_net getName] $clamp_buffer $clamp_group_size clamp_tree]
utl::report "Clamp enable: [llength $clamp_iterms] clamps, [llength $old_buffers] repair buffers removed, $clamp_added tree buffers"

# Repair, slow corner for setup and both for hold
estimate_parasitics -placement
repair_design_test_pins_free test_mode -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
utl::report "Repair: [join_fence_group $known] new cells joined the fence"
utl::report "Repair: [move_to_domain_side] cells moved to their side of the domain edge"
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -placement
report_clock_skew > [report_file cts skew]
report_stage_timing cts
report_worst_slack -min > [report_file cts hold]
report_checks -path_delay min -group_path_count 10 -digits 1 >> [report_file cts hold]
report_design_figures cts
save_stage cts
save_layout_image cts

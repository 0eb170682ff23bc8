# lex_engine placement: global placement, scan stitch, port buffers, repair, detailed placement
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/checks.tcl
set_thread_count 8

load_stage floorplan
read_mode_strict $timing_mode
check_macros
check_supplies

# Ideal clocks with an estimated insertion delay
set_clock_latency $clock_latency_estimate_ps [all_clocks]
set_routing_layers -signal ${min_layer}-${max_layer}
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}

# Global placement
# The fence is an exclusive region, so u_core stays in it and nothing else
# enters it. The placer cannot hold the always-on cells out of it, though:
# those that talk to the engine (the configuration and counter registers,
# the clamps) are pulled over the fence, stay there and make it diverge.
# So the initial placement is taken as it is, the always-on cells over the
# fence move to its nearest edge in the always-on L, and they stay fixed
# while the engine is placed. Detailed placement spreads them later.
global_placement -skip_nesterov_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion sw_domain] getBoundaries] 0]
set group [$block findGroup sw_domain]
set core [$block getCoreArea]
set column_x [expr {[$fence xMax] + round(($domain_gap + 0.5) * $dbu)}]
set strip_y [expr {[$core yMin] + round(($strip_height - 1.0) * $dbu)}]

# Move each placed cell onto its own side of the domain edge: an engine cell
# outside the fence to the nearest point inside it, an always-on cell over
# the fence to the nearer of the column and the strip
proc domain_sides {} {
  global block fence group column_x strip_y
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set inside [expr {$x >= [$fence xMin] && $x + $width <= [$fence xMax] && $y >= [$fence yMin] && $y + $height <= [$fence yMax]}]
    set touching [expr {$x + $width > [$fence xMin] && $x < [$fence xMax] && $y + $height > [$fence yMin] && $y < [$fence yMax]}]
    if {[$inst getGroup] eq $group && !$inside} {
      set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}]
      set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
      $inst setLocation $x $y
      incr moved
    } elseif {[$inst getGroup] ne $group && $touching} {
      if {$column_x - $x < $y - $strip_y} {
        $inst setLocation $column_x $y
      } else {
        $inst setLocation $x $strip_y
      }
      incr moved
    }
  }
  return $moved
}

set always_on {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend always_on $inst
  }
}
set moved [domain_sides]

# Spread the always-on cells over the L in the order that the initial
# placement gave them. Those in the strip go by x over its length. The rest
# fill the column's logic band beside the memories in slabs of rows: by y
# into the slabs, each slab taking its share of the cell area, and by x
# across the band within a slab, so that neighbours stay neighbours in both
# directions. A line down the middle of the band (the first flow) packed
# the configuration and counter registers and their read multiplexer to full
# density, and global routing overflowed there (runs/06-global-route.rst).
# Legalization then only moves them locally.
set band_x1 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    set band_x1 [expr {min($band_x1, [[$inst getBBox] xMin] - round($macro_halo * $dbu))}]
  }
}
set strip_top [expr {[$core yMin] + round($strip_height * $dbu)}]
set column_x0 [expr {[$fence xMax] + round($domain_gap * $dbu)}]
set strip_cells {}
set column_cells {}
foreach inst $always_on {
  lassign [$inst getLocation] x y
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {$y < $strip_top - [[$inst getMaster] getHeight]} {
    lappend strip_cells [list $inst $x $area]
  } else {
    lappend column_cells [list $inst $y $area $x]
  }
}
set edge [expr {round(1.0 * $dbu)}]
proc spread_share {cells low high} {
  set total 0.0
  foreach cell $cells { set total [expr {$total + [lindex $cell 2]}] }
  set done 0.0
  set placed {}
  foreach cell $cells {
    set area [lindex $cell 2]
    lappend placed [list [lindex $cell 0] [expr {round($low + ($high - $low) * ($done + $area / 2) / $total)}]]
    set done [expr {$done + $area}]
  }
  return $placed
}
foreach pair [spread_share [lsort -integer -index 1 $strip_cells] [$core xMin] [expr {[$core xMax] - $edge}]] {
  lassign $pair inst x
  $inst setLocation $x [expr {[$core yMin] + round($strip_height / 2 * $dbu)}]
}
set slab_height [expr {round($column_slab * $dbu)}]
set slabs [expr {max(1, ([$core yMax] - $strip_top) / $slab_height)}]
set total 0.0
foreach cell $column_cells { set total [expr {$total + [lindex $cell 2]}] }
set done 0.0
set slab_cells {}
set slab 0
set column_cells [lsort -integer -index 1 $column_cells]
set last [lindex $column_cells end]
foreach cell $column_cells {
  lappend slab_cells [list [lindex $cell 0] [lindex $cell 3] [lindex $cell 2]]
  set done [expr {$done + [lindex $cell 2]}]
  if {$done >= $total * ($slab + 1) / $slabs || $cell eq $last} {
    set y [expr {$strip_top + $slab * $slab_height + $slab_height / 2}]
    foreach pair [spread_share [lsort -integer -index 1 $slab_cells] [expr {$column_x0 + $edge}] [expr {$band_x1 - $edge}]] {
      lassign $pair inst x
      $inst setLocation $x $y
    }
    set slab_cells {}
    incr slab
  }
}

# The placer takes one density for both regions: the setting, or the fill
# of the fuller region plus a margin where that is higher. Fill is the
# movable cell area over the free row area of the region.
set row_area(fence) 0.0
set row_area(always_on) 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set side [expr {[$box yMin] >= [$fence yMin] && [$box xMax] <= [$fence xMax] ? "fence" : "always_on"}]
  set row_area($side) [expr {$row_area($side) + double([$box dx]) * [$box dy]}]
}
set cell_area(fence) 0.0
set cell_area(always_on) 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$inst isFixed]} {
    set side [expr {[$box yMin] >= [$fence yMin] && [$box xMax] <= [$fence xMax] ? "fence" : "always_on"}]
    set row_area($side) [expr {$row_area($side) - $area}]
  } else {
    set side [expr {[$inst getGroup] ne "NULL" ? "fence" : "always_on"}]
    set cell_area($side) [expr {$cell_area($side) + $area}]
  }
}
set fill(fence) [expr {$cell_area(fence) / $row_area(fence)}]
set fill(always_on) [expr {$cell_area(always_on) / $row_area(always_on)}]
set density [expr {max($place_density, max($fill(fence), $fill(always_on)) + $density_margin)}]
utl::report [format "Placement: fill %.3f in the fence, %.3f always-on, target density %.3f" \
  $fill(fence) $fill(always_on) $density]
foreach inst $always_on {
  $inst setPlacementStatus FIRM
}
set known [instance_names]
global_placement -skip_initial_place {*}[expr {$place_timing_driven ? "-timing_driven" : ""}] \
  -density $density -overflow $place_overflow
foreach inst $always_on {
  $inst setPlacementStatus PLACED
}
utl::report "Placement: [join_fence_group $known] placer buffers joined the fence"
report_stage_timing global_place
save_stage place_global

source $project_dir/flow/lex_engine/scan_stitch.tcl
set known [instance_names]
check_timing_complete $timing_mode

# Tie cells: synthesis leaves one of each kind for the whole block, whose
# nets reached 177 loads and a 6.4 ns slew at SS on the routed layout
# (runs/08-first-signoff.rst). Each load gets a tie cell of its own.
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]/[lindex $tie_high 1]

# Port buffers and electrical repair
# The mode holds the test pins by case analysis, and buffer_ports then
# passes them by, so they are freed for it too
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
repair_design_test_pins_free {test_mode scan_en} -slew_margin 10 -cap_margin 10

# New cells take a domain, and every cell moves to its own side of the
# domain edge before legalization
utl::report "Placement: [join_fence_group $known] new cells joined the fence"
utl::report "Placement: [domain_sides] cells moved to their side of the domain edge"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Setup repair on the placed netlist, then legalize again
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
utl::report "Placement: [join_fence_group $known] repair cells joined the fence"
utl::report "Placement: [domain_sides] cells moved to their side of the domain edge"
detailed_placement
check_placement -verbose

connect_supplies
check_supplies

estimate_parasitics -placement
report_stage_timing place
report_design_figures place
save_stage place
save_layout_image place

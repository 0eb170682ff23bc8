# lex_engine floorplan: outline, fence, macros, rows, taps, pins, power grid
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/reports.tcl
set_thread_count 8

read_views
read_timing_libs $timing_corner $timing_vts
read_verilog $build_dir/synth.v
link_design $design

source $project_dir/flow/lex_engine/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Snap a length in um down, or up, to a grid in um
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Areas after the scan swap
set area(sw_cells) 0.0
set area(ao_cells) 0.0
set area(sw_macros) 0.0
set area(ao_macros) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set side [expr {[string match u_core.* [$inst getName]] ? "sw" : "ao"}]
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  set area(${side}_$kind) [expr {$area(${side}_$kind) + $cell_area}]
}

# Outline
# The outline was derived from the frozen netlist: a core that holds the
# cells, the taps and the macros at the target utilization, in a 1.6:1 die,
# with taps one cell every 25 um of row plus two end caps. That gave the
# frozen die below. The derivation now only checks that the frozen core still
# holds the payload within the allowed fill.
set tap_master_object [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_object getWidth]) * [$tap_master_object getHeight] / $dbu / $dbu}]
set payload [expr {$area(sw_cells) + $area(ao_cells) + $area(sw_macros) + $area(ao_macros)}]
lassign $frozen_die die_width die_height
set margin2 [expr {2.0 * $core_margin}]
set core_width [snap [expr {$die_width - $margin2}] $site_width]
set core_height [expr {$die_height - $margin2}]
set taps [expr {($core_height / $row_height) * ($core_width / 25.0 + 2.0)}]
set fill [expr {($payload + $taps * $tap_area) / ($core_width * $core_height)}]
lassign $frozen_fill_bounds fill_min fill_max
utl::report [format "Floorplan: frozen core %.3f x %.3f um holds %.1f um2 with taps, %.2f%%" \
  $core_width $core_height [expr {$payload + $taps * $tap_area}] [expr {100.0 * $fill}]]
if {$fill < $fill_min || $fill > $fill_max} {
  error [format "floorplan: the frozen core is %.2f%% full, outside %.0f%% to %.0f%%" \
    [expr {100.0 * $fill}] [expr {100.0 * $fill_min}] [expr {100.0 * $fill_max}]]
}
if {abs(fmod($core_height, $row_height)) > 1e-6 && abs(fmod($core_height, $row_height) - $row_height) > 1e-6} {
  error "floorplan: the frozen core height $core_height um is not a whole number of rows"
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_setup

# Synthesis buffers
# ABC buffers high-fanout nets as chains of BUFx2 without knowing where the
# loads will stand: a tag bit reached its compare through five of them in a
# row, 420 ps at SS (run 09). They go, and repair_design at placement builds
# each fanout tree from the placed loads.
set synth_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)g[0-9]+$} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"
      && [string match BUF* [[$inst getMaster] getName]]} {
    lappend synth_buffers [$inst getName]
  }
}
if {[llength $synth_buffers]} {
  remove_buffers {*}$synth_buffers
}
utl::report "Floorplan: [llength $synth_buffers] synthesis buffers removed"

# Fence
# The VDD_SW region lies against the west and north edges. The always-on
# area is the rest: a strip along the south edge and a column along the east
# edge, apart from the fence by a gap in which no row runs. Its width was the
# larger of the domain's share of the core and what leaves the column room
# for the memories, their halos and a band of logic beside their pins; the
# column gave the frozen width. Both are checked against the netlist here.
set fence_y0 [expr {$core_y0 + $strip_height + $domain_gap}]
set fence_height [expr {$core_y1 - $fence_y0}]
set fence_width $frozen_fence_width
set fence_x1 [expr {$core_x0 + $fence_width}]
set memory_width_max 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match u_core.* [$inst getName]]} {
    set memory_width_max [expr {max($memory_width_max, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
}
set column_min [expr {$memory_width_max + 2 * $macro_halo + $column_logic_min}]
if {$core_x1 - $fence_x1 - $domain_gap < $column_min - 1e-6} {
  error [format "floorplan: the frozen fence leaves the column %.3f um, it needs %.3f um" \
    [expr {$core_x1 - $fence_x1 - $domain_gap}] $column_min]
}
set sw_fill [expr {($area(sw_cells) + $area(sw_macros)) / ($fence_width * $fence_height)}]
if {$sw_fill > [lindex $frozen_fill_bounds 1]} {
  error [format "floorplan: the frozen fence is %.2f%% full" [expr {100.0 * $sw_fill}]]
}
set column_x0 [expr {$fence_x1 + $domain_gap}]
set column_width [expr {$core_x1 - $column_x0}]
set fence_y0 [expr {$core_y0 + round(($fence_y0 - $core_y0) / $row_height) * $row_height}]

# The region reaches two rows into the gap below the fence rows: pdngen
# drops the vias of a rail that lies exactly on a region edge (PDN-0195),
# which would leave the bottom fence row without VSS.
set region [odb::dbRegion_create $block sw_domain]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round(($fence_y0 - 2 * $row_height) * $dbu)}] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region sw_domain]
set sw_count 0
foreach inst [$block getInsts] {
  if {[string match u_core.* [$inst getName]]} {
    $group addInst $inst
    incr sw_count
  }
}

# Macros, found by master and ordered by instance name
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place a macro with its lower left corner at x y (um), fixed, with a halo
proc place_fixed {inst x y orient} {
  global dbu macro_halo
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  # A halo box holds the margins on the left, bottom, right and top
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Macros stand on sites in x, and on a 2.16 um grid in y, which is a whole
# number of rows and M4 tracks, so that every macro pin sits on a routing
# track. Macros back to back are apart by their two halos exactly, which
# leaves no sliver of row between them for the grid to fail on.
set macro_grid 2.16

# Replay ring: four 256x128 standing against the north edge of the fence,
# in two mirrored pairs whose pin edges face a shared channel
set rings [macros_of fakeram_256x128]
set ring_width [expr {double([[[lindex $rings 0] getMaster] getWidth]) / $dbu}]
set ring_height [expr {double([[[lindex $rings 0] getMaster] getHeight]) / $dbu}]
set ring_y [snap [expr {$core_y1 - $ring_height}] $macro_grid]
set x $core_x0
foreach {west east} $rings {
  place_fixed $west $x $ring_y MY
  set x [snap_up [expr {$x + $ring_width + $channel_width}] $site_width]
  place_fixed $east $x $ring_y R0
  set x [snap_up [expr {$x + $ring_width + 2 * $macro_halo}] $site_width]
}
set rings_x1 [expr {$x - 2 * $macro_halo}]

# Scoreboard: the two 128x64 register files against the north edge, between
# the ring and the east end of the fence, over the checker, pins facing
# each other across a channel
set banks [macros_of fakeregfile_128x64]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $channel_width}]
set bank_x [snap [expr {($rings_x1 + $fence_x1 - $pair_width) / 2}] $site_width]
set bank_y [snap [expr {$core_y1 - $bank_height}] $macro_grid]
place_fixed [lindex $banks 0] $bank_x $bank_y MY
place_fixed [lindex $banks 1] [snap_up [expr {$bank_x + $bank_width + $channel_width}] $site_width] $bank_y R0

# Always-on memories: scripts over the error log, stacked against the east
# edge of the column with their pins facing west into it. They abut, since
# three of them take nearly the whole height of the column.
set memories {}
foreach inst [macros_of fakeram_256x64] {
  lappend memories [list [expr {[string match *log* [$inst getName]] ? 1 : 0}] [$inst getName] $inst]
}
set memories [lmap entry [lsort -index 0 -integer [lsort -index 1 $memories]] {lindex $entry 2}]
set memory_width [expr {double([[[lindex $memories 0] getMaster] getWidth]) / $dbu}]
set memory_height [expr {double([[[lindex $memories 0] getMaster] getHeight]) / $dbu}]
set memory_x [snap [expr {$core_x1 - $memory_width}] $site_width]
set y [expr {$core_y1 - $memory_height}]
foreach inst $memories {
  set y [snap $y $macro_grid]
  if {$y < $core_y0 + $strip_height} {
    error "floorplan: the always-on column is too short for [llength $memories] memories"
  }
  place_fixed $inst $memory_x $y R0
  set y [expr {$y - $memory_height}]
}

# Rows
# Rows are cut at the fence edge: a fence row stops at the fence, the
# column's row starts a gap further east, and the band under the fence is
# left empty, so the followpins of VDD_SW and VDD never meet.
set strip_y1 [expr {$core_y0 + $strip_height}]
set row_index 0
foreach row [$block getRows] {
  set row_y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
  set orient [$row getOrient]
  if {$row_y + $row_height <= $strip_y1 + 1e-6} {
    set spans [list $core_x0 $core_x1]
  } elseif {$row_y >= $fence_y0 - 1e-6} {
    set spans [list $core_x0 $fence_x1 $column_x0 $core_x1]
  } else {
    set spans [list $column_x0 $core_x1]
  }
  odb::dbRow_destroy $row
  foreach {x0 x1} $spans {
    set sites [expr {int(round(($x1 - $x0) / $site_width))}]
    odb::dbRow_create $block ROW_[incr row_index] $site [expr {round($x0 * $dbu)}] \
      [expr {round($row_y * $dbu)}] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Taps and end caps, rows cut around the macro halos; those on fence rows
# join the fence group, so that the group holds the whole VDD_SW domain
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set fence_box [lindex [$region getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence_box xMin] && [$box xMax] <= [$fence_box xMax] && [$box yMin] >= [$fence_box yMin]} {
    $group addInst $inst
  }
}

# Pins
# South: the PHY lanes in the order of lane_map.csv, spread evenly over the
# core width. North: test, reset, APB and power control over the always-on
# column, where their logic sits.
proc place_edge_pins {names layer_name x0 x1 y} {
  global dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set pitch [expr {double([$layer getPitchX]) / $dbu}]
  set offset [expr {double([$layer getOffsetX]) / $dbu}]
  set step [expr {($x1 - $x0) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "pins: [llength $names] pins do not fit between $x0 and $x1 on $layer_name"
  }
  set x [expr {$x0 + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list $track $y] \
      -pin_size [list $width [expr {20 * $width}]] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set south {}
set channel [open $project_dir/flow/lex_engine/lane_map.csv]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\d+,([^,]+),} $line -> pin]} {
    lappend south $pin
  }
}
close $channel
suppress_message PPL 70
place_edge_pins $south $pin_layer_south $core_x0 $core_x1 0

set north {}
foreach pattern {scan_in* scan_out* scan_en test_mode link_rst_n pclk presetn paddr* psel penable \
    pwrite pwdata* prdata* pready pslverr irq iso_ack pwr_good iso_req} {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    if {$bterm ni $north} { lappend north $bterm }
  }
}
set placed [llength [concat $south $north]]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports have a place"
}
place_edge_pins $north $pin_layer_north [expr {$column_x0 - 10.0}] $core_x1 $die_height

utl::report [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, fence %.3f x %.3f um, column %.3f um, strip %.3f um" \
  $die_width $die_height $core_width $core_height $fence_width $fence_height $column_width $strip_height]
utl::report [format "Floorplan: cells %.1f um2 (VDD_SW %.1f), macros %.1f um2 (VDD_SW %.1f), %d cells in the fence" \
  [expr {$area(sw_cells) + $area(ao_cells)}] $area(sw_cells) [expr {$area(sw_macros) + $area(ao_macros)}] $area(sw_macros) $sw_count]

source $project_dir/flow/lex_engine/pdn.tcl

save_stage floorplan
save_layout_image floorplan

# Power grid: VDD on the always-on L, VDD_SW on the fence, VSS on both
# Sourced by floorplan.tcl once rows, taps and macros are in place.
source $project_dir/flow/lib/supply.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]

connect_supplies

# pdngen knows the default domain only as Core
set_voltage_domain -name Core -power VDD -ground VSS
set_voltage_domain -name SW -region sw_domain -power VDD_SW -ground VSS

# Straps
# Rails on M1 and M2, then a mesh that widens upwards. M8 and M9 carry power
# only and are wide and dense, since every bump feeds a few straps under its
# pad. Both domains get the same mesh, so that the VSS straps of both line up
# and can be joined across the gap.
# pdngen counts a region's strap offsets from the region's corner, so the
# fence offsets are shifted to put its straps on the core's pitch.
set fence_box [lindex [[[ord::get_db_block] findRegion sw_domain] getBoundaries] 0]
set fence_shift_x [expr {double([$fence_box xMin]) / $dbu - $core_x0}]
set fence_shift_y [expr {double([$fence_box yMin]) / $dbu - $core_y0}]
proc strap_offset {offset pitch shift} {
  return [format %.3f [expr {fmod(fmod($offset - $shift, $pitch) + $pitch, $pitch)}]]
}

# Register files
# Each draws about 13.6 mA on 8.36 x 33.6 um, where the mesh gives one or
# two M5 straps of a net and an M7 strap every 10.8 um. Over each of them
# the fence mesh gets a band of extra straps, alternating VDD_SW and VSS
# every half pitch: M5 every 1.35 um, so every M4 supply pin meets four or
# five straps of its net, and M7 every 1.8 um, so no M6 strap runs more
# than a micron to reach M7. Both bands lie off the mesh's own straps by a
# quarter of their pitch. pdngen bounds a strap set across its straps only,
# so the band straps run the height of the fence.
# An instance grid with straps of its own would be the usual way, but
# pdngen builds no straps for one inside the fence's region (PDN-0232).
set regfile_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $regfile_masters} {
    lappend regfile_x [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
if {![llength $regfile_x]} {
  error "power grid: no register file among the macros"
}
# A pair facing each other across its pin channel gets one band over both
# and the channel, where the macros' clock buffers and pin logic sit
set regfile_spans {}
foreach span [lsort -real -index 0 $regfile_x] {
  lassign $span x0 x1
  if {[llength $regfile_spans] && $x0 - [lindex $regfile_spans end 1] <= $channel_width + 2 * $macro_halo} {
    lset regfile_spans end 1 $x1
  } else {
    lappend regfile_spans $span
  }
}
proc add_regfile_band {grid layer width pitch phase x0 x1 shift} {
  global core_x0
  set first [expr {$phase + $pitch * floor(($x0 - $core_x0 - $phase) / $pitch)}]
  set sets [expr {int(ceil(($x1 - $core_x0 - $first) / $pitch))}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [format %.3f [expr {$first - $shift}]] -number_of_straps $sets
}

foreach {grid domain shift_x shift_y} [list core_grid Core 0.0 0.0 sw_grid SW $fence_shift_x $fence_shift_y] {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset [strap_offset 0.3 $m5_pitch $shift_x]
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset [strap_offset 0.513 $m6_pitch $shift_y]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [strap_offset 1.0 $m7_pitch $shift_x]
  add_pdn_stripe -grid $grid -layer M8 -width $top_width -spacing [expr {$m8_pitch / 2 - $top_width}] \
    -pitch $m8_pitch -offset [strap_offset 1.0 $m8_pitch $shift_y]
  add_pdn_stripe -grid $grid -layer M9 -width $top_width -spacing [expr {$m9_pitch / 2 - $top_width}] \
    -pitch $m9_pitch -offset [strap_offset 1.0 $m9_pitch $shift_x]
  if {$domain eq "SW"} {
    foreach span $regfile_spans {
      lassign $span x0 x1
      add_regfile_band $grid M5 $regfile_m5_width $regfile_m5_pitch [expr {0.3 + $regfile_m5_pitch / 4}] $x0 $x1 $shift_x
      add_regfile_band $grid M7 $m7_width $regfile_m7_pitch [expr {1.0 + $regfile_m7_pitch / 4}] $x0 $x1 $shift_x
    }
  }
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # Cut pitches: pdngen's default arrays break the V6 spacing (45 nm) and
  # the M9 wire rules at sign-off.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Macros: supply pins run across them on M4, reached from the M5 straps of
# their domain. pdngen takes the instances as regular expressions.
set domain_macros(Core) {}
set domain_macros(SW) {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set domain [expr {[$inst getGroup] ne "NULL" ? "SW" : "Core"}]
    lappend domain_macros($domain) ^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$
  }
}
foreach {grid domain} {core_macros Core sw_macros SW} {
  define_pdn_grid -name $grid -voltage_domains $domain -macro -instances $domain_macros($domain) \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen

# Shared ground
# pdngen keeps a region's grid apart from the core's, so the VSS straps on
# M8 and M9 that end on either side of the domain gap are joined across it,
# strap to strap on the same track. pdngen ends a strap at the last strap
# that crosses it, so the two ends can lie up to two M9 pitches apart.
set vss [[ord::get_db_block] findNet VSS]
set reach [expr {round(($domain_gap + 2 * $m9_pitch) * $dbu)}]
set ends {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} continue
    lappend ends [list [$layer getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set joins 0
foreach first $ends {
  lassign $first name layer x0 y0 x1 y1
  foreach second $ends {
    lassign $second other - u0 v0 u1 v1
    if {$other ne $name} continue
    if {$name eq "M8" && $y0 == $v0 && $y1 == $v1 && $u0 > $x1 && $u0 - $x1 <= $reach} {
      odb::dbSBox_create $bridge $layer $x1 $y0 $u0 $y1 STRIPE
      incr joins
    } elseif {$name eq "M9" && $x0 == $u0 && $x1 == $u1 && $v0 > $y1 && $v0 - $y1 <= $reach} {
      odb::dbSBox_create $bridge $layer $x0 $y1 $x1 $v0 STRIPE
      incr joins
    }
  }
}
if {!$joins} {
  error "power grid: no VSS strap joins the two domains"
}
utl::report "Power grid: $joins VSS joins across the domain gap"

# Holds the placed lex_engine and the flow's settings to the floorplan and scan targets
# LEX_CHECK_DB names another database to check, LEX_BUMPS another bump map.
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/checks.tcl

set database [expr {[info exists ::env(LEX_CHECK_DB)] ? $::env(LEX_CHECK_DB) : "$build_dir/place.odb"}]
set bump_file [expr {[info exists ::env(LEX_BUMPS)] ? $::env(LEX_BUMPS) : "$project_dir/flow/lex_engine/bumps.csv"}]
read_views
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set region [$block findRegion sw_domain]
set group [$block findGroup sw_domain]
set failed {}

proc verdict {name faults} {
  global failed
  if {[llength $faults]} {
    puts "check $name: FAIL"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    if {[llength $faults] > 20} {
      puts "  ... [expr {[llength $faults] - 20}] more"
    }
    lappend failed $name
  } else {
    puts "check $name: PASS"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

if {$region eq "NULL" || $group eq "NULL"} {
  verdict fence [list "no sw_domain region or group"]
  exit 1
}
set fence [lindex [$region getBoundaries] 0]
set gap [expr {round($domain_gap * $dbu)}]
set strip_top [expr {[$core yMin] + round($strip_height * $dbu)}]

# Utilization: cells, taps and macros over the core, against the target at
# the floorplan plus the growth that repair may add by placement
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set fill [expr {$used / (double([$core dx]) * [$core dy])}]
set faults {}
if {$fill < $utilization - 0.01 || $fill > $utilization + $utilization_growth} {
  lappend faults [format "utilization %.1f%%, allowed %.1f%% to %.1f%%" [expr {100 * $fill}] \
    [expr {100 * ($utilization - 0.01)}] [expr {100 * ($utilization + $utilization_growth)}]]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  lappend faults [format "die aspect %.3f, not %.1f" $ratio $aspect_ratio]
}
verdict utilization $faults
puts [format "  utilization %.2f%%, die %s x %s um, core %s x %s um, fence %s x %s um" [expr {100 * $fill}] \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$fence getDX]] [um [$fence getDY]]]

# Keep-outs: macro halos, the domain gap and the fence
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set halo [$inst getHalo]
    set need [expr {round($macro_halo * $dbu)}]
    if {$halo eq "NULL" || [$halo xMin] < $need || [$halo yMin] < $need || [$halo xMax] < $need || [$halo yMax] < $need} {
      lappend faults "[$inst getName] has no halo of $macro_halo um"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    if {[overlaps $box [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
        [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]} {
      lappend faults "$name is inside the halo of [$macro getName]"
    }
  }
  if {[overlaps $box [$fence xMax] [$fence yMin] [expr {[$fence xMax] + $gap}] [$fence yMax]] ||
      [overlaps $box [$fence xMin] $strip_top [$fence xMax] [$fence yMin]]} {
    lappend faults "$name is in the domain gap"
  }
  set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                    [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
  if {[$inst getGroup] eq $group && !$inside} {
    lappend faults "$name belongs to the fence but lies outside it"
  } elseif {[$inst getGroup] ne $group && [overlaps $box [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]} {
    lappend faults "$name is always-on but lies on the fence"
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core.* [$inst getName]] && [$inst getGroup] ne $group} {
    lappend faults "[$inst getName] is outside the fence group"
  }
}
verdict keep_outs $faults

# Pin sides: the south edge in lane_map.csv order, the rest on the north
# edge near the always-on column, all on signal layers
set faults {}
set south {}
set channel [open $project_dir/flow/lex_engine/lane_map.csv]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\d+,([^,]+),} $line -> pin]} { lappend south $pin }
}
close $channel
set last -1
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend faults "$name has no pin"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    lappend faults "$name is not on the south edge"
  }
  if {[$box xMin] <= $last} {
    lappend faults "$name breaks the lane order at x [um [$box xMin]]"
  }
  set last [$box xMin]
}
set column_x0 [expr {[$fence xMax] + $gap}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend faults "$name has no pin"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]} {
    lappend faults "$name is on $layer, above $max_layer"
  }
  if {$name in $south} continue
  if {[$box yMax] != [$die yMax]} {
    lappend faults "$name is not on the north edge"
  } elseif {[$box xMin] < $column_x0 - round(10.0 * $dbu)} {
    lappend faults "$name lies west of the always-on column"
  }
}
verdict pin_sides $faults

# Macros: legal, ring pairs with pin edges facing a channel, scoreboard pair
# likewise, always-on memories against the east edge facing west. The kit
# macros have every pin on their west edge, so R0 faces west and MY east.
set faults [macro_faults]
proc by_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set channel_need [expr {round(($channel_width - 0.5) * $dbu)}]
foreach {master count} {fakeram_256x128 4 fakeregfile_128x64 2} {
  set row [by_master $master]
  if {[llength $row] != $count} {
    lappend faults "$count $master expected, [llength $row] found"
    continue
  }
  foreach {west east} $row {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "[$west getName] and [$east getName] are [$west getOrient] and [$east getOrient], not MY and R0"
    } elseif {[[$east getBBox] xMin] - [[$west getBBox] xMax] < $channel_need} {
      lappend faults "[$west getName] and [$east getName] face a channel under $channel_width um"
    }
    foreach inst [list $west $east] {
      if {[$inst getGroup] ne $group} {
        lappend faults "[$inst getName] is not in the fence"
      }
      if {[$fence yMax] - [[$inst getBBox] yMax] > round(2.16 * $dbu)} {
        lappend faults "[$inst getName] is not against the north edge"
      }
    }
  }
}
set memories [by_master fakeram_256x64]
if {[llength $memories] != 3} {
  lappend faults "3 fakeram_256x64 expected, [llength $memories] found"
}
foreach inst $memories {
  if {[$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] is [$inst getOrient], pins not facing west"
  }
  if {[$core xMax] - [[$inst getBBox] xMax] > round(0.1 * $dbu)} {
    lappend faults "[$inst getName] is not against the east edge"
  }
  if {[$inst getGroup] ne "NULL"} {
    lappend faults "[$inst getName] is in the fence"
  }
}
verdict macros $faults

# Scan chains, traced from each scan_in: one domain and one clock a chain,
# at most 600 flops, every scan flop on exactly one chain, VDD_SW chains
# leaving through a clamp, and no plain flop left but the synchronizers
source $project_dir/constraints/scan_chains.tcl
source $project_dir/flow/lex_engine/scan_trace.tcl
set faults {}
set chained {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [trace_chain $chain] members exit_cells
  set domains {}
  set clocks {}
  foreach inst $members {
    dict set domains [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}] 1
    dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
    if {[dict exists $chained [$inst getName]]} {
      lappend faults "[$inst getName] sits on two chains"
    }
    dict set chained [$inst getName] $chain
  }
  if {![llength $members]} {
    lappend faults "chain $chain is not stitched"
    continue
  }
  if {[dict size $domains] != 1 || [dict size $clocks] != 1} {
    lappend faults "chain $chain mixes [dict keys $domains] and [dict keys $clocks]"
  }
  set expected [expr {$chain in $scan_chains_pclk ? "pclk" : "clk_link"}]
  if {[dict keys $clocks] ne $expected} {
    lappend faults "chain $chain runs on [dict keys $clocks], the SDC times it on $expected"
  }
  if {[llength $members] > 600} {
    lappend faults "chain $chain holds [llength $members] flops"
  }
  set clamped 0
  foreach cell $exit_cells {
    if {[string match AND2* [[$cell getMaster] getName]] && [$cell getGroup] ne $group} { set clamped 1 }
  }
  if {![llength $exit_cells]} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[dict keys $domains] eq "VDD_SW" && !$clamped} {
    lappend faults "chain $chain leaves VDD_SW without an always-on clamp"
  }
}
if {[dict size $chained] != $scan_flops} {
  lappend faults "[dict size $chained] of $scan_flops scan flops are on a chain"
}
set excluded {}
set channel [open $build_dir/scan_exclude.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set excluded [string map {[ \\[ ] \\]} $name] 1
}
close $channel
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4* $master] || ([string match DFFHQN* $master] && ![dict exists $excluded [$inst getName]])} {
    lappend faults "[$inst getName] is a plain $master, neither scanned nor a synchronizer stage"
  }
}
verdict scan_chains $faults

# Routing layers: signals up to M7 in the settings, M8 and M9 for the
# supply grid only
set faults {}
if {$max_layer ne "M7"} {
  lappend faults "the flow routes signals up to $max_layer"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [llength [$net getSWires]]} {
    lappend faults "signal net [$net getName] has special wires"
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend faults "[$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach name {VDD VDD_SW VSS} {
  set layers {}
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend faults "$name has no straps on $layer"
    }
  }
}
verdict routing_layers $faults

# Supplies: every cell on the supply of its domain, each net with a grid and pins
set faults {}
foreach inst [$block getInsts] {
  set want [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}]
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      set want VDD_SW
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $want : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $expected"
    }
  }
}
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
    lappend faults "$name has no grid or no pins"
  }
}
verdict supplies $faults

# Bump map: a 50 um pitch, VDD_SW only over the fence, VDD only over the
# always-on column and the west end of the strip
set faults {}
set channel [open $bump_file]
set bumps {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(VDD|VDD_SW|VSS),([-\d.]+),([-\d.]+),([\d.]+)} $line -> net x y pad]} {
    lappend bumps [list $net $x $y $pad]
  }
}
close $channel
if {![llength $bumps]} {
  lappend faults "no bumps in $bump_file"
} else {
  lassign [lindex $bumps 0] - x_ref y_ref
  set nets {}
  foreach bump $bumps {
    lassign $bump net x y pad
    dict incr nets $net
    foreach offset [list [expr {$x - $x_ref}] [expr {$y - $y_ref}]] {
      if {abs($offset / 50.0 - round($offset / 50.0)) > 1e-3} {
        lappend faults "$net bump at $x $y is off the 50 um pitch"
      }
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set over_fence [expr {$px >= [$fence xMin] && $px <= [$fence xMax] && $py >= [$fence yMin] && $py <= [$fence yMax]}]
    set over_column [expr {$px >= $column_x0 && $px <= [$die xMax]}]
    set over_strip_west [expr {$py - round($pad / 2 * $dbu) < $strip_top && $px < [$fence xMin] + round(50.0 * $dbu)}]
    if {$net eq "VDD_SW" && !$over_fence} {
      lappend faults "VDD_SW bump at $x $y is not over the fence"
    }
    if {$net eq "VDD" && !$over_column && !$over_strip_west} {
      lappend faults "VDD bump at $x $y is over neither the always-on column nor the strip's west end"
    }
  }
  foreach net {VDD VDD_SW VSS} {
    if {![dict exists $nets $net]} {
      lappend faults "no $net bump"
    }
  }
}
verdict bumps $faults

if {[llength $failed]} {
  puts "flow check: FAIL ([join $failed {, }])"
  exit 1
}
puts "flow check: PASS"

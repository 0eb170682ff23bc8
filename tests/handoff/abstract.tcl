# The hand-off LEF, pin order and bump map of lex_engine against the final
# database they describe
# The LEF is read as a macro beside the database. The supply of every
# instance is written out for the power-aware netlist's check.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
set results [file normalize $::env(HANDOFF_RESULTS)]
file mkdir $results

read_views
read_db $build_dir/final.odb
read_lef $views/lex_engine.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster lex_engine]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}
proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
if {$master eq "NULL"} {
  error "abstract: the LEF has no macro lex_engine"
}
if {[$master getType] ne "BLOCK"} { fault "class [$master getType], not BLOCK" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# Signal pins: each port of the database with its shape, layer and direction
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "$name: no pin in the LEF"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} { fault "$name: [$mterm getIoType], the database has [$bterm getIoType]" }
  set lef_boxes [lsort [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {box_text $box}]]
  set db_boxes [lsort [lmap box [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]] {box_text $box}]]
  if {$lef_boxes ne $db_boxes} { fault "$name: LEF shapes {$lef_boxes}, database {$db_boxes}" }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$block findBTerm [$mterm getName]] eq "NULL"} { fault "[$mterm getName]: a LEF pin that the database lacks" }
}

# Bump map and supply pins
# Every supply shape of the LEF must lie on an M9 strap of its own net, with
# its middle under a bump of that net, and every bump must feed the shapes
# that the map counts.
set bumps {}
set channel [open $views/lex_engine_bumps.csv]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\w+),(VDD|VDD_SW|VSS),([-\d.]+),([-\d.]+),([\d.]+),(\d+)$} $line -> label net x y size count]} {
    dict set bumps $label [list $net $x $y $size $count 0]
  }
}
close $channel
set committed {}
set channel [open $project_dir/flow/lex_engine/bumps.csv]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(VDD|VDD_SW|VSS),([-\d.]+),([-\d.]+),([\d.]+)$} $line -> net x y size]} {
    lappend committed [list $net $x $y $size]
  }
}
close $channel
set listed [lsort [lmap {label bump} $bumps {lrange $bump 0 3}]]
if {$listed ne [lsort $committed]} { fault "bump map: the view and the floorplan's bump table differ" }
foreach {net type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fault "$net: no $type pin in the LEF"
    continue
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
    }
  }
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      set on_strap 0
      foreach strap $straps {
        if {[$box xMin] >= [$strap xMin] && [$box xMax] <= [$strap xMax] && [$box yMin] >= [$strap yMin] && [$box yMax] <= [$strap yMax]} {
          set on_strap 1
        }
      }
      if {!$on_strap || [[$box getTechLayer] getName] ne "M9"} { fault "$net: shape [box_text $box] is on no M9 strap of $net" }
      set fed 0
      dict for {label bump} $bumps {
        lassign $bump bump_net x y size count shapes
        set half [expr {$size / 2.0 * $dbu}]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$bump_net eq $net && abs($middle - $x * $dbu) <= $half
            && [$box yMin] >= $y * $dbu - $half && [$box yMax] <= $y * $dbu + $half} {
          dict set bumps $label [lreplace $bump 5 5 [incr shapes]]
          set fed 1
        }
      }
      if {!$fed} { fault "$net: shape [box_text $box] lies under no $net bump" }
    }
  }
}
dict for {label bump} $bumps {
  lassign $bump net x y size count shapes
  if {$shapes == 0 || $shapes != $count} { fault "bump $label ($net): $shapes LEF shapes, the map gives $count" }
}

# Obstructions: every routing layer that carries pins, straps or signal
# wires is blocked, and no blockage covers a pin of its layer
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $blocked $layer]} { fault "no obstruction on $layer" }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $blocked $layer]} continue
      foreach obstruction [dict get $blocked $layer] {
        if {[$box xMin] < [$obstruction xMax] && [$box xMax] > [$obstruction xMin] && [$box yMin] < [$obstruction yMax] && [$box yMax] > [$obstruction yMin]} {
          fault "[$mterm getName]: under the $layer obstruction"
        }
      }
    }
  }
}

# Pin order: each row at its pin's edge, layer and centre, the south edge in
# the lane map's order
set lanes {}
set channel [open $project_dir/flow/lex_engine/lane_map.csv]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\d+,([^,]+),(\w+),(\d*),(\d*)$} $line -> name direction lane beat_bit]} {
    lappend lanes [list $name $lane $beat_bit]
  }
}
close $channel
set south {}
set rows 0
set channel [open $views/lex_engine_pins.csv]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\d+,} $line]} continue
  lassign [split $line ,] order name direction edge layer x y lane beat_bit
  incr rows
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fault "pin order: $name is no port"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set centre [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
  if {$centre ne [list $x $y] || $layer ne [[$box getTechLayer] getName]} { fault "pin order: $name at $layer $x $y, the database has it on [[$box getTechLayer] getName] at $centre" }
  set side [expr {[$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" : [$box xMin] == [$die xMin] ? "W" : "E"}]
  if {$side ne $edge} { fault "pin order: $name on edge $edge, the database has $side" }
  if {$edge eq "S"} { lappend south [list $name $lane $beat_bit] }
}
close $channel
if {$rows != $signal_pins} { fault "pin order: $rows rows for $signal_pins ports" }
if {$south ne $lanes} { fault "pin order: the south edge does not follow the lane map" }

# Supply of every instance, for the power-aware netlist
set channel [open $results/instance_supplies.tsv w]
foreach inst [$block getInsts] {
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend supplies [[$iterm getMTerm] getName]=[expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
    }
  }
  puts $channel "[$inst getName]\t[lsort $supplies]"
}
close $channel

if {[llength $faults]} {
  foreach text [lrange $faults 0 19] { puts "  $text" }
  error "abstract: [llength $faults] faults"
}
utl::report "Check abstract: $signal_pins signal pins, [dict size $bumps] bumps, size and obstructions as the database"

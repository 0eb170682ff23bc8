# Legality of the macros, shared by the flow and its check

# Every macro fixed, inside the core, on the manufacturing grid, with a halo,
# and clear of every other macro. Returns the faults found.
proc macro_faults {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend faults "$name has no halo"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macros"
  }
  return $faults
}

proc check_macros {} {
  set faults [macro_faults]
  foreach fault $faults {
    utl::warn FLOW 3 $fault
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults"
  }
}

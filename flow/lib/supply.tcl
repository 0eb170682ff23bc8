# Supply connections by domain
# add_global_connection -region leaves cells of a region on the first rule's
# net without an error, so every supply pin is connected here instead: a
# cell of the fence group or one placed inside the fence gets VDD_SW, any
# other VDD, and all of them VSS. The counts are reported and checked.
proc connect_supplies {} {
  set block [ord::get_db_block]
  set region [$block findRegion sw_domain]
  set fence [lindex [$region getBoundaries] 0]
  set nets {}
  foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
    dict set nets $name $net
  }
  set group [$block findGroup sw_domain]
  set count(VDD) 0
  set count(VDD_SW) 0
  foreach inst [$block getInsts] {
    set inside [expr {[$inst getGroup] eq $group}]
    if {!$inside && [$inst isPlaced]} {
      set box [$inst getBBox]
      set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    }
    set power [expr {$inside ? "VDD_SW" : "VDD"}]
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [dict get $nets $power] }
        GROUND { $iterm connect [dict get $nets VSS] }
        default { continue }
      }
    }
    incr count($power)
  }
  utl::report "Supplies: $count(VDD_SW) instances on VDD_SW, $count(VDD) on VDD, all on VSS"
  return [list $count(VDD_SW) $count(VDD)]
}

# Every supply pin on a net of its domain, or the stage stops
proc check_supplies {} {
  set block [ord::get_db_block]
  set group [$block findGroup sw_domain]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr faults] <= 10} {
          utl::warn FLOW 1 "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
      }
    }
  }
  foreach name {VDD VDD_SW VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
      utl::warn FLOW 2 "supply net $name has no grid or no pins"
      incr faults
    }
  }
  if {$faults} {
    error "supplies: $faults unconnected supply pins or nets"
  }
}

# Names of the instances so far, to tell the new ones later
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# New cells join the fence when a cell of the fence drives them, or when
# every cell that they drive is in the fence. Port buffers stay in the
# always-on strip.
# A buffer on a VDD_SW net must stay on VDD_SW, or it would float with the
# domain off; one that drives always-on logic must be always-on, so that the
# clamp enable, for one, never passes a switched cell.
proc join_fence_group {known} {
  set block [ord::get_db_block]
  set group [$block findGroup sw_domain]
  set new {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set port_cell 0
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] ne "NULL" && [llength [$net getBTerms]]} { set port_cell 1 }
    }
    if {!$port_cell} {
      lappend new $inst
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach inst $new {
      set driven_by_fence 0
      set loads 0
      set fence_loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [[$source getInst] getGroup] eq $group} {
              set driven_by_fence 1
            }
          }
        } elseif {[$iterm isOutputSignal]} {
          incr loads [llength [$net getBTerms]]
          foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            incr loads
            if {[[$sink getInst] getGroup] eq $group} { incr fence_loads }
          }
        }
      }
      if {$driven_by_fence || ($loads > 0 && $fence_loads == $loads)} {
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend rest $inst
      }
    }
    set new $rest
  }
  return $joined
}

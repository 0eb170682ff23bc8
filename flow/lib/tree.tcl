# Corners, domain sides and buffer trees, for the stages after placement

# Stage database with the slow and the fast corner loaded
proc load_stage_corners {stage} {
  global build_dir timing_vts macro_libs repair_corners
  read_views
  define_corners {*}[dict keys $repair_corners]
  dict for {corner kit} $repair_corners {
    foreach lib [concat [cell_libs $kit $timing_vts] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$stage.odb
}

# Constraints after the tree: propagated clocks and port budgets from the
# mean arrival of the registers. scan_en is left free in the flow, so that
# the shift paths get hold repair in the same session as the functional
# ones; signoff holds it by case analysis in each mode.
proc read_mode_built {mode} {
  global rc_setup clock_wire_layer
  set ::clock_tree_built 1
  read_mode_strict $mode
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

# Move each movable cell onto its own side of the domain edge: an engine
# cell outside the fence to the nearest point inside it, an always-on cell
# over the fence to the nearer of the east column and the south strip
proc move_to_domain_side {} {
  global domain_gap strip_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fence [lindex [[$block findRegion sw_domain] getBoundaries] 0]
  set group [$block findGroup sw_domain]
  set core [$block getCoreArea]
  set column_x [expr {[$fence xMax] + round(($domain_gap + 0.5) * $dbu)}]
  set strip_y [expr {[$core yMin] + round(($strip_height - 1.0) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside [expr {$x >= [$fence xMin] && $x + $width <= [$fence xMax] && $y >= [$fence yMin] && $y + $height <= [$fence yMax]}]
    set touching [expr {$x + $width > [$fence xMin] && $x < [$fence xMax] && $y + $height > [$fence yMin] && $y < [$fence yMax]}]
    if {[$inst getGroup] eq $group && !$inside} {
      $inst setLocation [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}] \
        [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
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

# Clock pins of the macros: {iterm net} for each, taken off their nets
proc disconnect_macro_clocks {pin_names} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names || [$iterm getNet] eq "NULL"} continue
      lappend taken [list $iterm [$iterm getNet]]
      $iterm disconnect
      incr found
    }
    if {!$found} {
      error "macro [$inst getName] has no clock pin among $pin_names"
    }
  }
  return $taken
}

# Nets of the tree below a net that drive register clock pins, with the
# location of their driver. The walk passes buffers and inverters only, so
# it stops at a clock gate.
proc tree_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
        }
      }
    }
  }
  return $leaves
}

# Each macro gets a clock buffer of its own, beside its clock pins, driven
# from the net above the nearest leaf buffer of its tree. The macro is then
# clocked with the registers around it, and no leaf net takes its pin
# capacitance and its long wire.
proc hang_macro_clocks {taken} {
  set block [ord::get_db_block]
  set by_macro {}
  foreach entry $taken {
    lassign $entry iterm root
    dict lappend by_macro [[$iterm getInst] getName] $entry
  }
  set joined {}
  dict for {name entries} $by_macro {
    lassign [lindex $entries 0] iterm root
    set leaves [tree_leaf_nets $root]
    if {![llength $leaves]} {
      error "no leaf net below [$root getName] for $name"
    }
    lassign [pin_center $iterm] px py
    set best {}
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    set leaf_net [lindex $best 0]
    set leaf_buffer {}
    foreach other [$leaf_net getITerms] {
      if {[$other isOutputSignal]} { set leaf_buffer [$other getInst] }
    }
    set parent_net {}
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal]} { set parent_net [$input getNet] }
    }
    set buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$buffer_name]
    $net setSigType CLOCK
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} { $input connect $parent_net }
      if {[$input isOutputSignal]} { $input connect $net }
    }
    foreach entry $entries {
      [lindex $entry 0] connect $net
      lappend joined "$name/[[[lindex $entry 0] getMTerm] getName] [$net getName] from [$parent_net getName]"
    }
  }
  return $joined
}

# The timer's pin of an instance terminal; the database keeps the brackets
# of instance names escaped, as the pattern needs them
proc timer_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock pins of every macro, for the timer
proc macro_clock_pins {} {
  global macro_clock_pins
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins} { lappend pins [timer_pin $iterm] }
    }
  }
  return $pins
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers that drive a set of pins, up to the first driver that is not a buffer
proc buffers_above {iterms} {
  set found {}
  set nets {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set queue [dict values $nets]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return [dict keys $found]
}

# Fanout tree: the loads of a net in groups of at most size pins, in order
# along the placement (x in the south strip, y elsewhere), one buffer at the
# centre of each group, level after level until the driver has few loads
proc build_fanout_tree {net_name buffer size prefix} {
  global strip_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_top [expr {[[$block getCoreArea] yMin] + round($strip_height * $dbu)}]
  set level 0
  set added 0
  while 1 {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_center $iterm] x y
      set key [expr {$y < $strip_top ? $x : 1000000000 + $y}]
      lappend loads [list $key $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {[llength $loads] <= $size} break
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $size))}]
    set per [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set start 0} {$start < [llength $loads]} {incr start $per} {
      set group [lrange $loads $start [expr {$start + $per - 1}]]
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load - x y inst pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [timer_pin [$inst findITerm $pin]]
      }
      set cx [expr {$sx / [llength $group] / $dbu}]
      set cy [expr {$sy / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins \
        -location [list $cx $cy] -buffer_name ${prefix}_${level}_$start -net_name ${prefix}_${level}_$start
      incr added
    }
    incr level
  }
  return $added
}

# The engine's tree lies behind its clock gate: every buffer, inverter,
# dummy load and gate below that net joins the fence. join_fence_group
# cannot decide a leaf buffer that drives a dummy load, since each of the
# two waits for the other.
proc join_tree_to_fence {net_name} {
  set block [ord::get_db_block]
  set group [$block findGroup sw_domain]
  set joined 0
  set seen {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      dict set seen [$inst getName] 1
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $joined
}

# Split clock leaf nets whose sinks spread over more than max_span um: the
# leaf buffer gets a twin of the same master on the same parent net, and the
# sinks are halved along the longer side of their spread, each half with its
# buffer at its centre. The depth of the tree stays the same, so the halves
# keep their latency, less the wire that no longer runs between them. The
# tree builder leaves such leaves in the always-on column, whose few
# clk_link registers stand far apart. Returns the number of new buffers.
proc split_long_leaves {clock_nets max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_span * $dbu)}]
  set added 0
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
      lappend work $net
    }
  }
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [pin_center $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    # Only leaves: every sink a register or macro clock pin
    set leaf 1
    foreach sink $sinks {
      set sink_master [[[lindex $sink 0] getInst] getMaster]
      if {[string match BUF* [$sink_master getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= $limit} continue
    set index [expr {$dy >= $dx ? 2 : 1}]
    set sinks [lsort -integer -index $index $sinks]
    set half [expr {[llength $sinks] / 2}]
    set input [[$buffer findITerm A] getNet]
    set name clknet_split_$added
    set new_net [odb::dbNet_create $block $name]
    if {$new_net eq "NULL"} {
      error "split_long_leaves: net $name exists already"
    }
    $new_net setSigType CLOCK
    set twin [odb::dbInst_create $block $master ${name}_buf]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $new_net
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    # A half that stands far from the parent buffer gets its buffer half way
    # along, so that the parent's wire and its own share the distance: the
    # column's north registers, 94 um from their parent, came 40 ps after
    # the other always-on registers with the buffer at their centre (run 09)
    set parent ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set parent [pin_center $iterm] }
    }
    foreach {inst group} [list $buffer [lrange $sinks 0 [expr {$half - 1}]] $twin [lrange $sinks $half end]] {
      set sx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]]] / [llength $group])}]
      set sy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]]] / [llength $group])}]
      if {$parent ne ""} {
        lassign $parent px py
        if {abs($sx - $px) + abs($sy - $py) > $limit} {
          set sx [expr {($sx + $px) / 2}]
          set sy [expr {($sy + $py) / 2}]
        }
      }
      $inst setLocation $sx $sy
      $inst setPlacementStatus PLACED
    }
    set group_of [$buffer getGroup]
    if {$group_of ne "NULL"} {
      $group_of addInst $twin
    }
    incr added
    lappend work $net $new_net
  }
  return $added
}

# Upsize each clock buffer whose load pins see more than limit_ps of slew at
# the given scene, one size a round, for up to three rounds. The typical
# corner's clock-pin slew limit is judged on routed wires, which on this
# design added about a quarter to the placement estimate (run 08), so the
# estimate is held well below it. Returns the number of swaps.
proc upsize_slow_clock_buffers {scene_name limit_ps sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scene [sta::find_scene $scene_name]
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach net [$block getNets] {
      if {![string match clknet_* [$net getName]]} continue
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set slew [lindex [$vertex slew_scenes_string rise $scene max 0 3] 0]
        if {$slew > $worst} { set worst $slew }
      }
      if {$driver eq "" || $worst <= $limit_ps} continue
      set inst [$driver getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF[^_]+)_(ASAP7_75t_.*)$} $name -> size flavour]} continue
      set index [lsearch $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set bigger [$db findMaster [lindex $sizes [expr {$index + 1}]]_$flavour]
      if {$bigger ne "NULL" && [$inst swapMaster $bigger]} {
        incr swaps
        incr changed
      }
    }
    if {!$changed} break
  }
  return $swaps
}

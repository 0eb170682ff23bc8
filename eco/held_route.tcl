# Detailed route of an ECO's changed nets with every other wire held
source [file dirname [info script]]/../flow/lib/wires.tcl

# The nets in touched have no wire and have their guides from the
# incremental global route. Every other signal wire is held as special
# wiring during the route, so that the router cannot move it, and put back
# after it. routed_odb is the routed database before the ECO: the router's
# full check must find nothing on the result that it does not find there.
#
# The router does not check corner spacing between its wires and special
# wiring, and leaves line ends level with a held line end, or a few nm from
# it, on the next track. Each such line end is extended one grid
# step past the held one, which makes the corner a parallel run at the
# minimum spacing.
#
# full_check_tilings picks the full check (full_check_markers): 2 by
# default, or 1 for the single tiling with which release 1.1 was routed.
proc route_touched {touched routed_odb report_prefix {iterations 40} {earlier {}}} {
  global full_check_tilings
  set tilings [expr {[info exists full_check_tilings] ? $full_check_tilings : 2}]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set start [clock seconds]

  # Markers of the routed database, kept between rounds while it is unchanged
  set markers_before [full_check_markers $routed_odb \
    [file dirname $report_prefix]/full_check_[file tail [file rootname $routed_odb]].rpt 1 $tilings]

  # Hold
  set rerouted {}
  foreach name $touched {
    dict set rerouted $name 1
  }

  # Nets that an earlier round of the same ECO routed are held now, but their
  # markers against untouched wires are this ECO's as well
  set changed $rerouted
  foreach name $earlier {
    dict set changed $name 1
  }
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  set held [hold_wires $names]
  utl::report "Held route: [dict size $held] nets held, [dict size $rerouted] to route"

  # Route
  set route_start [clock seconds]
  set command [list detailed_route -output_drc ${report_prefix}_drc.rpt -droute_end_iter $iterations -verbose 1]
  if {[catch {tee -file ${report_prefix}_detailed_route.rpt $command} message]} {
    error "route_touched: detailed route stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  set route_time [expr {[clock seconds] - $route_start}]

  # Put back
  dict for {name saved} $held {
    release_wire $name $saved 1
  }
  utl::report "Held route: $violations violations in $route_time s, [dict size $held] wires put back"
  if {$violations > 0} {
    error "route_touched: $violations routing violations left, see ${report_prefix}_drc.rpt"
  }

  # Full check of the result
  set check_odb ${report_prefix}_check.odb
  write_db $check_odb
  set markers [full_check_markers $check_odb ${report_prefix}_check_route.rpt 0 $tilings]
  set added [added_markers $markers_before $markers]
  utl::report "Held route: full check finds [llength $added] markers that the routed database does not have"

  # Line ends at a corner of another net
  set grid [$tech getManufacturingGrid]
  if {$grid < 1} { set grid 1 }
  set patches 0
  set patched {}
  foreach marker $added {
    lassign $marker type sources layer_name x1 y1 x2 y2
    if {$type ne "Corner Spacing"} continue
    # The line end to extend is that of the net routed in this round, or else
    # that of the one net that an earlier round routed
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $rerouted $name]} {
        lappend nets $name
      }
    }
    if {[llength $nets] != 1} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
          lappend nets $name
        }
      }
    }
    if {[llength $nets] != 1} continue
    set name [lindex $nets 0]
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]

    # Shapes of the rerouted net with a corner on the marker, patches
    # included, read from its wire held for a moment
    set saved [dict get [hold_wires [list $name]] $name]
    set ends {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set rects {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          set origin_x [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
          set origin_y [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend rects [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend rects [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach rect $rects {
          lassign $rect rx1 ry1 rx2 ry2
          if {($rx1 == $x2 || $rx2 == $x1) && ($ry1 == $y2 || $ry2 == $y1)} {
            lappend ends $rect
          }
        }
      }
    }
    release_wire $name $saved 1
    if {![llength $ends]} continue

    # The patch runs across the gap and one grid step past the other line
    # end, as wide as the line end. It runs along the layer's direction
    # unless the shapes would then face each other at less than the
    # minimum spacing.
    lassign [lindex $ends 0] rx1 ry1 rx2 ry2
    foreach rect $ends {
      lassign $rect ex1 ey1 ex2 ey2
      set rx1 [expr {min($rx1, $ex1)}]
      set ry1 [expr {min($ry1, $ey1)}]
      set rx2 [expr {max($rx2, $ex2)}]
      set ry2 [expr {max($ry2, $ey2)}]
    }
    set spacing [$layer getSpacing]
    set along_x [expr {$y2 - $y1 >= $spacing}]
    set along_y [expr {$x2 - $x1 >= $spacing}]
    if {$along_x && $along_y} {
      set along_y [expr {[$layer getDirection] ne "HORIZONTAL"}]
    }
    if {$along_y} {
      if {$ry1 >= $y2} {
        set patch [list $rx1 [expr {$y1 - $grid}] $rx2 $y2]
      } else {
        set patch [list $rx1 $y1 $rx2 [expr {$y2 + $grid}]]
      }
    } elseif {$along_x} {
      if {$rx1 >= $x2} {
        set patch [list [expr {$x1 - $grid}] $ry1 $x2 $ry2]
      } else {
        set patch [list $x1 $ry1 [expr {$x2 + $grid}] $ry2]
      }
    } else {
      continue
    }
    if {[dict exists $patched $name,$patch]} continue
    dict set patched $name,$patch 1
    lassign $patch px1 py1 px2 py2
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $px1 $py1
    $encoder addRect 0 0 [expr {$px2 - $px1}] [expr {$py2 - $py1}]
    $encoder end
    incr patches
  }

  # Full check after the patches
  if {$patches > 0} {
    write_db $check_odb
    set markers [full_check_markers $check_odb ${report_prefix}_check_patched.rpt 0 $tilings]
    set added [added_markers $markers_before $markers]
  }
  file delete $check_odb

  # A single tiling also reports its margin markers (full_check_markers),
  # which the routed database has as well, mostly on single nets at
  # stacked vias. There a marker on a rerouted net alone passes where the
  # routed database has one of the same type on the same layer.
  set single_net {}
  set failed $added
  if {$tilings == 1} {
    set single_net_kinds {}
    foreach marker $markers_before {
      lassign $marker type sources layer_name
      if {[llength $sources] == 1} {
        dict set single_net_kinds $type,$layer_name 1
      }
    }
    set failed {}
    foreach marker $added {
      lassign $marker type sources layer_name
      if {[llength $sources] == 1 && [regexp {^net:(.+)$} [lindex $sources 0] -> name]
          && [dict exists $changed $name] && [dict exists $single_net_kinds $type,$layer_name]} {
        lappend single_net $marker
      } else {
        lappend failed $marker
      }
    }
  }
  utl::report "Held route: $patches line ends extended, [llength $added] markers added\
    ([llength $single_net] of them on a rerouted net alone) in [expr {[clock seconds] - $start}] s"
  if {[llength $failed]} {
    set file [open ${report_prefix}_failed_nets.txt w]
    foreach marker $failed {
      foreach source [lindex $marker 1] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          puts $file $name
        }
      }
    }
    close $file
    set dbu [$tech getDbUnitsPerMicron]
    set listed {}
    foreach marker [lrange $failed 0 4] {
      lassign $marker type sources layer_name x1 y1
      lappend listed [format "%s on %s at (%.3f, %.3f) %s" $type $layer_name \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [join $sources]]
    }
    error "route_touched: the full check finds [llength $failed] markers that the routed database does not have: [join $listed {; }]"
  }
  return [dict create held [dict size $held] rerouted [dict size $rerouted] route_time $route_time \
    violations $violations patches $patches single_net [llength $single_net] markers [llength $markers]]
}

# Markers of drt::check_drc on a database file, as {type sources layer x1
# y1 x2 y2} in database units
# The check runs in a separate session. In the routing session it would
# check the router's copy of the design, where the held wires are still
# special, and find nothing. Run ahead of the route, it would leave the
# router the check's copy of the design, without the held wires.
#
# The checker works in tiles of 7 gcells, each loading the shapes within
# 2 um of it, and it reports what it finds in that margin as well. A via
# whose pad on the next layer reaches into the margin is loaded whole,
# while the wire between it and a stacked via is not, so a tile sees a
# gap or a corner there that the layout does not have. With tilings 2
# the check runs again with the gcells moved by half a tile in the
# session's copy, and only the markers that both runs report are kept.
proc full_check_markers {odb report {reuse 0} {tilings 2}} {
  global project_dir
  set key "[file normalize $odb] [file size $odb] [file mtime $odb]"
  if {$tilings == 2} {
    append key " two tilings"
  } elseif {$tilings != 1} {
    error "full check: $tilings tilings, 1 or 2 expected"
  }
  set kept 0
  if {$reuse && [file exists $report] && [file exists $report.key]} {
    set file [open $report.key]
    set kept [expr {[string trim [read $file]] eq $key}]
    close $file
  }
  if {!$kept} {
    file delete $report $report.key $report.first $report.second
    set script [string map [list @PROJECT@ $project_dir @ODB@ $odb @REPORT@ $report @THREADS@ [sta::thread_count] \
      @TILINGS@ $tilings] {
      if {[catch {
        source @PROJECT@/flow/lib/platform.tcl
        source @PROJECT@/flow/lib/db.tcl
        set_thread_count @THREADS@
        read_views
        read_db @ODB@
        drt::check_drc -output_file @REPORT@.first

        # Tiles moved by half a tile
        if {@TILINGS@ == 2} {
          set block [ord::get_db_block]
          set grid [$block getGCellGrid]
          set die [$block getDieArea]
          lassign [$grid getGridPatternX 0] x_origin x_count x_step
          lassign [$grid getGridPatternY 0] y_origin y_count y_step
          set x_origin [expr {$x_origin - 7 * $x_step / 2}]
          set y_origin [expr {$y_origin - 7 * $y_step / 2}]
          $grid resetGrid
          $grid addGridPatternX $x_origin [expr {([$die xMax] - $x_origin + $x_step - 1) / $x_step}] $x_step
          $grid addGridPatternY $y_origin [expr {([$die yMax] - $y_origin + $y_step - 1) / $y_step}] $y_step
          drt::check_drc -output_file @REPORT@.second
        }
      } message]} {
        puts "full check: $message"
        exit 1
      }
      exit 0
    }]
    set openroad [expr {[info exists ::env(LEX_OPENROAD)] ? $::env(LEX_OPENROAD) : "openroad"}]
    if {[catch {exec $openroad -no_init -exit << $script > $report.log 2>@1} message]} {
      error "full check of $odb failed, see $report.log: $message"
    }
    set passes [lrange {first second} 0 [expr {$tilings - 1}]]
    foreach pass $passes {
      if {![file exists $report.$pass]} {
        error "full check of $odb wrote no $report.$pass"
      }
    }

    # Markers of both runs
    if {$tilings == 1} {
      file rename $report.first $report
    } else {
      set second {}
      foreach block [check_report_blocks $report.second] {
        dict incr second [marker_match [lindex $block 0]]
      }
      set file [open $report w]
      foreach block [check_report_blocks $report.first] {
        lassign $block marker text
        set marker [marker_match $marker]
        if {[dict exists $second $marker] && [dict get $second $marker] > 0} {
          dict incr second $marker -1
          puts -nonewline $file $text
        }
      }
      close $file
    }
    set file [open $report.key w]
    puts $file $key
    close $file
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set markers {}
  foreach block [check_report_blocks $report] {
    lassign [lindex $block 0] type sources layer x1 y1 x2 y2
    lappend markers [list $type $sources $layer \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  return $markers
}

# Markers of a check report, each as {{type sources layer x1 y1 x2 y2}
# text} with the box in um as written. Sources keep the report's order;
# compare with marker_match.
proc check_report_blocks {report} {
  set blocks {}
  set text {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
      set text {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> names]} {
      set sources [split [string trim $names] " "]
    }
    append text $line\n
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend blocks [list [list $type $sources $layer $x1 $y1 $x2 $y2] $text]
    }
  }
  close $file
  return $blocks
}

proc marker_match {marker} {
  return [lreplace $marker 1 1 [lsort [lindex $marker 1]]]
}

# Markers of after that before does not have, each counted as often as it
# appears
proc added_markers {before after} {
  set counts {}
  foreach marker $before {
    dict incr counts $marker
  }
  set added {}
  foreach marker $after {
    if {[dict exists $counts $marker] && [dict get $counts $marker] > 0} {
      dict incr counts $marker -1
    } else {
      lappend added $marker
    }
  }
  return $added
}

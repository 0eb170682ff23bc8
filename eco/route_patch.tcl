# Routing round of the release 1.1 ECO patch, in a session of its own
# Round 0 routes the nets that the patch changed, with every other wire held.
# The router cannot move a held wire, so where a rerouted net finds no room
# it stops with markers. The next round then frees the nets named in those
# markers, held ones too, and routes them alone in a new session, since the
# router keeps its own copy of the design within one. Every freed net counts
# as rerouted; every other wire stays as release 1.0 has it.
source [file dirname [info script]]/../flow/lib/platform.tcl
source [file dirname [info script]]/../flow/lex_engine/setup.tcl
source [file dirname [info script]]/../flow/lex_engine/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/eco/held_route.tcl
set_thread_count $layout_threads

# Release 1.1 was routed with the full check in one tiling, whose margin
# markers sent four nets to round 2 (run 24). Its rounds keep it, so that
# the release rebuilds byte for byte; later releases set ECO_FULL_CHECK_TILINGS=2.
set full_check_tilings [expr {[info exists ::env(ECO_FULL_CHECK_TILINGS)] ? $::env(ECO_FULL_CHECK_TILINGS) : 1}]

set release_dir [file normalize $::env(LEX_RELEASE)]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set last_round 5
if {$round == 0} {
  set input $build_dir/patch.odb
  set names_file $build_dir/patch_nets.txt
  file delete {*}[glob -nocomplain $build_dir/patch_round*] $build_dir/patch_routed.txt $build_dir/route.odb
} else {
  set input $build_dir/patch_round$round.odb
  set names_file $build_dir/patch_round$round.txt
}
foreach file [list $input $names_file $release_dir/final.odb $build_dir/patch_release_wires.tcl] {
  if {![file exists $file]} {
    error "eco route: $file is missing"
  }
}

read_views
read_db $input
set block [ord::get_db_block]
set channel [open $names_file]
set names [split [string trim [read $channel]] "\n"]
close $channel
set earlier {}
if {[file exists $build_dir/patch_routed.txt]} {
  set channel [open $build_dir/patch_routed.txt]
  set earlier [split [string trim [read $channel]] "\n"]
  close $channel
}
set channel [open $build_dir/patch_routed.txt a]
puts $channel [join $names "\n"]
close $channel
utl::report "ECO route: round $round, [llength $names] nets to route"

set prefix [file rootname [report_file eco_patch route$round]]
if {[catch {route_touched $names $release_dir/final.odb $prefix 15 $earlier} result]} {
  if {$round == $last_round} {
    error "eco route: round $round: $result"
  }

  # Nets named in the router's markers, or in the markers of its full check
  # that the routed database does not have, rerouted and held alike
  set freed {}
  if {[regexp {routing violations left} $result]} {
    set channel [open ${prefix}_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            dict set freed $name 1
          }
        }
      }
    }
    close $channel
  } elseif {[regexp {the full check finds} $result]} {
    set channel [open ${prefix}_failed_nets.txt]
    foreach name [split [string trim [read $channel]] "\n"] {
      dict set freed $name 1
    }
    close $channel
  } else {
    error "eco route: round $round: $result"
  }
  foreach name [dict keys $freed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      dict unset freed $name
    }
  }
  if {![dict size $freed]} {
    error "eco route: round $round left markers on no signal net, see ${prefix}_drc.rpt"
  }
  foreach name [dict keys $freed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set next [expr {$round + 1}]
  write_db $build_dir/patch_round$next.odb
  set channel [open $build_dir/patch_round$next.txt w]
  puts $channel [join [lsort [dict keys $freed]] "\n"]
  close $channel
  utl::report "ECO route: round $round left markers ([lindex [split $result \n] 0]), [dict size $freed] nets named in them go to round $next"
  exit 3
}
utl::report "ECO route: round $round routed [dict get $result rerouted] nets, [dict get $result patches] line ends extended"

# Every net with two pins or more has a wire
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco route: [llength $open_nets] nets left without a wire ([lrange $open_nets 0 9])"
}

# Wires against release 1.0: every net not routed in a round must keep its
# wire exactly. Nets of swept gates are gone, and are counted apart.
source $build_dir/patch_release_wires.tcl
set routed {}
set channel [open $build_dir/patch_routed.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set routed $name 1
}
close $channel
set after [wire_signatures]
set removed_nets {}
foreach name [dict keys $release_wires] {
  if {![dict exists $after $name]} {
    lappend removed_nets $name
    dict set routed $name 1
  }
}
set changed [changed_wires $release_wires $after $routed]
set rerouted 0
foreach name [dict keys $routed] {
  if {[dict exists $after $name]} { incr rerouted }
}
set file [open [report_file eco_patch wires] w]
puts $file "nets_rerouted $rerouted"
puts $file "nets_removed [llength $removed_nets]"
puts $file "routing_rounds [expr {$round + 1}]"
puts $file "signal_nets [dict size $after]"
puts $file "untouched_nets_changed [llength $changed]"
foreach name $changed {
  puts $file "changed $name"
}
close $file
utl::report "ECO route: $rerouted nets rerouted in [expr {$round + 1}] rounds, [llength $removed_nets] removed with swept gates, [llength $changed] untouched nets with changed wires"
if {[llength $changed]} {
  error "eco route: [llength $changed] untouched nets changed their wires ([lrange $changed 0 9])"
}
save_stage route
save_layout_image route

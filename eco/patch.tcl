# lex_engine functional ECO on the release database, from the plan of eco/cones.py
source [file dirname [info script]]/../flow/lib/platform.tcl
source [file dirname [info script]]/../flow/lex_engine/setup.tcl
source [file dirname [info script]]/../flow/lex_engine/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
source $project_dir/flow/lib/wires.tcl
source $project_dir/flow/lex_engine/scan_trace.tcl
source $project_dir/constraints/scan_chains.tcl
set_thread_count 4

if {![info exists ::env(LEX_RELEASE)]} {
  error "eco patch: LEX_RELEASE names no release build folder"
}
set release_dir [file normalize $::env(LEX_RELEASE)]
set plan_file [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : "$build_dir/cones/plan.txt"}]
set exclude_file [expr {[info exists ::env(ECO_SCAN_EXCLUDE)] ? $::env(ECO_SCAN_EXCLUDE) : "$build_dir/synth/scan_exclude.txt"}]
foreach file [list $release_dir/final.odb $plan_file $exclude_file] {
  if {![file exists $file]} {
    error "eco patch: $file is missing"
  }
}

set times {}
set step_start [clock milliseconds]
proc step_done {name} {
  global times step_start
  set now [clock milliseconds]
  dict set times $name [expr {($now - $step_start) / 1000.0}]
  utl::report [format "ECO patch: %s took %.1f s" $name [expr {($now - $step_start) / 1000.0}]]
  set step_start $now
}

# odb keeps the bus brackets of flat names escaped
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# A failed patch leaves no database behind for the stages after it
file delete $build_dir/patch.odb $build_dir/route.odb $build_dir/route.v
read_views
read_db $release_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set round_start [clock seconds]
step_done load

# Fill
# The release database is filled. Fill goes before the new cells are placed
# and comes back in the fill stage that takes this database.
set file [open [report_file eco_patch fill_removed] w]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match ${fill_prefix}* [$inst getName]] || ![[$inst getMaster] isFiller]} continue
  puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  odb::dbInst_destroy $inst
  incr fill_removed
}
close $file
utl::report "ECO patch: $fill_removed fill cells removed, listed in [report_file eco_patch fill_removed]"
step_done fill

# Database before the patch
# The global router watches the database from here on, so that its
# incremental end routes the nets that the patch changes.
set cells_before [instance_names]
set pins_before [net_pin_lists]
set wires_before [wire_signatures]
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set_global_routing_layer_adjustment ${min_layer}-${max_layer} $route_adjustment
global_route -start_incremental
step_done record

# Plan
set plan_cells {}
set plan_registers {}
set plan_clocks {}
set channel [open $plan_file]
foreach line [split [string trim [read $channel]] "\n"] {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell { lappend plan_cells [lrange $words 1 end] }
    register { lappend plan_registers [lrange $words 1 end] }
    clock { dict set plan_clocks [lindex $words 1] [lrange $words 2 end] }
    default { error "eco patch: cannot read plan line '$line'" }
  }
}
close $channel
if {![llength $plan_registers]} {
  error "eco patch: $plan_file names no register"
}
set block_prefix [lindex [split [lindex $plan_registers 0 0] .] 0].
set scan_excluded {}
set channel [open $exclude_file]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set scan_excluded $name 1
}
close $channel

# Cut points by name
# A register or macro output by its own pin, an input port by the net after
# its port buffer, a shared net by its name and the driver that the plan saw.
# New cells and registers are made first, so that the cones can refer to them.
set faults {}
set fence_group [$block findGroup sw_domain]
proc cut_net {reference} {
  global faults fence_group added tie_high tie_low block_prefix
  set block [ord::get_db_block]
  lassign [split $reference :] kind
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    pin - cell {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set pin [string range $name [expr {$slash + 1}] end]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
        lappend faults "$reference: no such pin in the database"
        return NULL
      }
      if {[set net [$iterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_[string tolower $pin]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} {
        lappend faults "$reference: no such input port"
        return NULL
      }
      set buffers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] != 1} {
        lappend faults "$reference: [llength $buffers] port buffers"
        return NULL
      }
      return [output_net [lindex $buffers 0]]
    }
    net {
      lassign [split $name @] net_name driver
      set net [find_net $net_name]
      set slash [string last / $driver]
      set inst [find_inst [string range $driver 0 [expr {$slash - 1}]]]
      if {$net eq "NULL" || $inst eq "NULL" || [set iterm [$inst findITerm [string range $driver [expr {$slash + 1}] end]]] eq "NULL"
          || [$iterm getNet] ne $net} {
        lappend faults "$reference: no such net and driver in the database"
        return NULL
      }
      if {[$inst getGroup] eq $fence_group} {
        lappend faults "$reference: driven from the VDD_SW fence"
        return NULL
      }
      return $net
    }
    const {
      # A tie cell of its own, placed by its load
      lassign [expr {$name ? $tie_high : $tie_low}] master pin
      set tie_name ${block_prefix}eco_tie[llength $added]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_[string tolower $pin]]
      [$inst findITerm $pin] connect $net
      lappend added $inst
      return $net
    }
    default {
      lappend faults "$reference: unmatched cut point"
      return NULL
    }
  }
}

# Registers keep their synthesized names. New ones take the scan swap's
# master (SDFH for DFFHQN, synchronizer stages excepted).
set new_registers {}
set changed_registers {}
set added {}
foreach entry $plan_registers {
  lassign $entry name status master
  if {$status eq "changed"} {
    if {[find_inst $name] eq "NULL"} {
      lappend faults "$name: changed register missing from the database"
    }
    lappend changed_registers $name
    continue
  }
  if {[find_inst $name] ne "NULL"} {
    lappend faults "$name: new register already in the database"
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour] && ![dict exists $scan_excluded $name]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  [$inst findITerm QN] connect [odb::dbNet_create $block [odb_name $name]_qn]
  lappend new_registers $name
  lappend added $inst
}
foreach entry $plan_cells {
  lassign $entry name master pin
  if {[find_inst $name] ne "NULL"} {
    lappend faults "$name: new cell already in the database"
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  [$inst findITerm $pin] connect [odb::dbNet_create $block [odb_name $name]_[string tolower $pin]]
  lappend added $inst
}

# Cone inputs, then the registers' own pins
set reconnections {}
foreach entry [concat $plan_cells $plan_registers] {
  set inst [find_inst [lindex $entry 0]]
  foreach connection [lrange $entry 3 end] {
    if {[string first = $connection] < 0} continue
    set pin [string range $connection 0 [expr {[string first = $connection] - 1}]]
    set reference [string range $connection [expr {[string first = $connection] + 1}] end]
    set net [cut_net $reference]
    if {$net ne "NULL" && $inst ne "NULL"} {
      lappend reconnections [list $inst $pin $net]
    }
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    utl::warn FLOW 10 $fault
  }
  error "eco patch: [llength $faults] cut points or names not matched"
}
set released {}
foreach entry $reconnections {
  lassign $entry inst pin net
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} continue
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released $old
  }
  $iterm connect $net
}
step_done cones

# Sweep
# Gates whose outputs lost every load go, and then the gates behind them.
# Registers, macros, clamps, clock gates, the clock tree, taps, port cells
# and tie cells with loads stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 0 }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} $name] || [regexp {^(u_iso\.|clkbuf|clkload)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

set removed {}
set queue $released
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![sweepable $driver]} continue
  set outputs_loaded 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set outputs_loaded 1 }
  }
  if {$outputs_loaded} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
      lappend inputs $input_net
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
set file [open [report_file eco_patch cells_removed] w]
puts $file [join $removed "\n"]
close $file
utl::report "ECO patch: [llength $removed] cells swept, [llength $added] added"
step_done sweep

# Seed places
# Each new cell starts at the mean of the pins that it connects to, new
# cells' pins from the previous pass.
set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$other_inst isPlaced] || [dict exists $placed [$other_inst getName]]} {
          lassign [location $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco patch: no seed place for [$inst getName]"
  }
}

# Clock and scan enable of new registers from the nearest register of their
# synthesized clock
foreach name $new_registers {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach mate [dict get $plan_clocks $name] {
    set other [find_inst $mate]
    if {$other eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "eco patch: no clocked register near $name"
  }
  set mate [lindex $best 1]
  [$inst findITerm CLK] connect [[$mate findITerm CLK] getNet]
  if {[$inst findITerm SE] ne "NULL"} {
    [$inst findITerm SE] connect [[$mate findITerm SE] getNet]
  }
  utl::report "ECO patch: $name clocked as [$mate getName] ([[[$mate findITerm CLK] getNet] getName])"
}
step_done seed

# Scan
# A new scan flop joins the always-on pclk chain at the hop where it adds
# the least wire, between two flops, so that the chain's exit stays as it is
set chain_members {}
foreach chain $scan_chains_pclk {
  dict set chain_members $chain [lindex [trace_chain $chain] 0]
}
foreach name $new_registers {
  set inst [find_inst $name]
  if {[$inst findITerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best ""
  dict for {chain members} $chain_members {
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [[lindex $members [expr {$i - 1}]] getLocation] ax ay
      lassign [[lindex $members $i] getLocation] bx by
      set detour [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($bx - $ax) - abs($by - $ay)}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $chain $i]
      }
    }
  }
  if {$best eq ""} {
    error "eco patch: no pclk chain to take $name"
  }
  lassign $best detour chain position
  set members [dict get $chain_members $chain]
  set next [lindex $members $position]
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chain_members $chain [linsert $members $position $inst]
  utl::report [format "ECO patch: %s joins scan chain %d before %s (%.1f um more wire)" \
    $name $chain [$next getName] [expr {double($detour) / $dbu}]]
}

# Every chain traced again from its port, with the stitch's report line
set chain_faults 0
set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [trace_chain $chain] members exit
  set first [lindex $members 0]
  set domain [expr {[$first getGroup] eq $fence_group ? "VDD_SW" : "VDD"}]
  set clock [clock_root [[$first findITerm CLK] getNet]]
  if {![llength $exit]} {
    utl::warn FLOW 11 "scan chain $chain does not reach scan_out\[$chain\]"
    incr chain_faults
  }
  if {[dict exists $chain_members $chain] && [llength $members] != [llength [dict get $chain_members $chain]]} {
    utl::warn FLOW 12 "scan chain $chain traces [llength $members] flops, [llength [dict get $chain_members $chain]] expected"
    incr chain_faults
  }
  foreach member $members {
    if {[lsearch -exact $new_registers [string map {\\ {}} [$member getName]]] >= 0} { incr on_chains }
  }
  utl::report "Scan chain $chain: [llength $members] flops, $domain, $clock"
}
set scanned [llength [lmap name $new_registers {expr {[[find_inst $name] findITerm SI] ne "NULL" ? $name : [continue]}}]]
if {$chain_faults || $on_chains != $scanned} {
  error "eco patch: scan chains broken ($chain_faults faults, $on_chains of $scanned new flops on a chain)"
}
step_done scan

# Legalization of the new cells only
# u_csr is always-on: a new cell must stay outside the exclusive VDD_SW
# fence and out of its group.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO patch: [move_to_domain_side] new cells moved to their side of the domain edge"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set fence [lindex [[$block findRegion sw_domain] getBoundaries] 0]
foreach inst $added {
  set box [$inst getBBox]
  if {[$inst getGroup] ne "NULL" || ([$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax]
      && [$box yMax] > [$fence yMin] && [$box yMin] < [$fence yMax])} {
    error "eco patch: [$inst getName] is in the VDD_SW fence"
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "eco patch: [$inst getName] is not placed"
  }
}
connect_supplies
check_supplies
step_done place

# Nets to route: new nets and nets whose pins changed
set touched {}
set changed_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      lappend changed_pins $iterm
    }
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr signal_nets
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Held M1 or M2 wires over a pin that a rerouted net must reach would stall
# the router, so they are routed again too. Unlike the repair round, the
# patch rewires pins of cells that stay (register D and scan inputs, clock
# and scan enable leaves), so every pin of a rerouted net counts.
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend changed_pins $iterm
  }
}
set untouched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend untouched [$net getName]
  }
}
set in_the_way [wires_over_pins $untouched $changed_pins {M1 M2}]
foreach name $in_the_way {
  dict set touched $name 1
}
utl::report "ECO patch: [llength $in_the_way] untouched nets have wires over the pins of rerouted nets"
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO patch: [dict size $touched] nets to route of $signal_nets"
step_done nets

# The incremental global route destroys the wire of every net that it
# marked, so the untouched wires are set aside while it runs
set kept {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [set wire [$net getWire]] ne "NULL"} {
    $wire detach
    dict set kept [$net getName] $wire
  }
}
global_route -end_incremental -congestion_report_file [report_file eco_patch congestion]
dict for {name wire} $kept {
  $wire attach [$block findNet $name]
}
step_done global_route

# Hand-off to the routing rounds (eco/route_patch.tcl), each in a session of
# its own: the database with the nets to route unrouted, their names, the
# release database's wires and the patch's figures
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  error "eco patch: $unplaced cells not placed"
}
write_db $build_dir/patch.odb
set file [open $build_dir/patch_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $build_dir/patch_release_wires.tcl w]
puts $file [list set release_wires $wires_before]
close $file
set file [open [report_file eco_patch summary] w]
puts $file "registers_new [llength $new_registers]"
puts $file "registers_changed [llength $changed_registers]"
puts $file "cells_added [llength $added]"
puts $file "cells_removed [llength $removed]"
puts $file "fill_removed $fill_removed"
puts $file "nets_to_route [dict size $touched]"
puts $file "signal_nets $signal_nets"
foreach name $new_registers {
  puts $file "register $name new"
}
foreach name $changed_registers {
  puts $file "register $name changed"
}
close $file
step_done save
utl::report "ECO patch: [llength $new_registers] registers new, [llength $changed_registers] changed, [llength $added] cells added, [llength $removed] removed, $fill_removed fill cells removed, [dict size $touched] nets to route, [expr {[clock seconds] - $round_start}] s"

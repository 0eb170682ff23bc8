# Scan stitch by location, after global placement
# Every chain stays within one supply domain and one clock. The pclk chains
# take the indices in constraints/scan_chains.tcl, as the SDC times them; the
# clk_link chains share the rest in proportion to their flops. A chain runs
# in a serpentine over bands of its area, so that its hops stay short.
# A VDD_SW chain leaves through a new clamp of its own, an AND2 on the clamp
# enable like those of lex_iso, so that a powered-down domain never drives
# scan_out. Every chain then ends in an AND2 on scan_en, so that scan_out is
# 0 outside scan shift.

source $project_dir/constraints/scan_chains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_group [$block findGroup sw_domain]

source $project_dir/flow/lex_engine/scan_trace.tcl

# Flops by domain and clock
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [expr {[$inst getGroup] eq $fence_group ? "VDD_SW" : "VDD"}]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_link pclk}} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend groups [list $domain $clock] [list $inst $x $y]
}

# Chain indices for each group
set link_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain ni $scan_chains_pclk} { lappend link_chains $chain }
}
set pclk_groups [lmap key [dict keys $groups] {expr {[lindex $key 1] eq "pclk" ? $key : [continue]}}]
set link_groups [lmap key [dict keys $groups] {expr {[lindex $key 1] eq "clk_link" ? $key : [continue]}}]
set link_flops 0
foreach key $link_groups {
  incr link_flops [llength [dict get $groups $key]]
}
set plan {}
set next 0
foreach key [lsort $link_groups] {
  set flops [llength [dict get $groups $key]]
  set share [expr {max(1, round(double($flops) / $link_flops * [llength $link_chains]))}]
  if {$key eq [lindex [lsort $link_groups] end]} {
    set share [expr {[llength $link_chains] - $next}]
  }
  dict set plan $key [lrange $link_chains $next [expr {$next + $share - 1}]]
  incr next $share
}
set next 0
foreach key [lsort $pclk_groups] {
  set share [expr {[llength $pclk_groups] == 1 ? [llength $scan_chains_pclk] : 1}]
  dict set plan $key [lrange $scan_chains_pclk $next [expr {$next + $share - 1}]]
  incr next $share
}

# Clamp enable, from the clamps that lex_iso already has
set clamp_open NULL
foreach inst [$block getInsts] {
  if {[string match u_iso.u_clamp_ao* [$inst getName]]} {
    set clamp_open [[$inst findITerm B] getNet]
    break
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan stitch: the scan_en port has no net"
}
if {$clamp_open eq "NULL"} {
  error "scan stitch: no clamp enable found under u_iso.u_clamp_ao"
}

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set band [expr {round(5.0 * $dbu)}]
set longest 0
dict for {key chains} $plan {
  lassign $key domain clock
  if {![llength $chains]} {
    error "scan stitch: no chain left for $domain $clock"
  }
  set flops [lsort -integer -index 2 [dict get $groups $key]]
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set longest [expr {max($longest, [llength $members])}]

    # Serpentine over 5 um bands
    set ordered {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {$y / $band}]
      lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      error "scan stitch: no ports for chain $chain"
    }
    set previous [$port_in getNet]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        [$inst findITerm QN] connect $previous
      }
    }

    # Chain output: from VDD_SW through a clamp, then through a gate on
    # scan_en, so that scan_out is 0 outside scan shift (the specification's
    # scan ports)
    $port_out disconnect
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $port_out connect $out_net
    set pin_box [lindex [[lindex [$port_out getBPins] 0] getBoxes] 0]
    if {$domain eq "VDD_SW"} {
      set clamp [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_clamp_$chain]
      [$clamp findITerm A] connect $previous
      [$clamp findITerm B] connect $clamp_open
      set previous [odb::dbNet_create $block scan_clamped_$chain]
      [$clamp findITerm Y] connect $previous
      $clamp setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(3.0 * $dbu)}]
      $clamp setPlacementStatus PLACED
    }
    set driver [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    [$driver findITerm A] connect $previous
    [$driver findITerm B] connect $scan_enable
    [$driver findITerm Y] connect $out_net
    $driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(2.0 * $dbu)}]
    $driver setPlacementStatus PLACED
    utl::report "Scan chain $chain: [llength $members] flops, $domain, $clock"
  }
}

# Tie cells left with no load go away
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}
utl::report "Scan stitch: [dict size $plan] chain groups, longest chain $longest flops"
if {$longest > 600} {
  error "scan stitch: a chain holds $longest flops, more than 600"
}

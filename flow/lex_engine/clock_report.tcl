# Clock skew, insertion delay and clock-pin slew of lex_engine by domain and branch
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
source $project_dir/flow/lib/extract.tcl
set_thread_count $layout_threads

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set stage [setting LEX_CLOCK_STAGE final]

# Limits
# Port registers: ASAP7's port skew, 5% of the period or 30 ps from the
# mean, whichever is wider (signoff's bound was 50 ps in run 08). Skew within a branch and across a clock: our
# own bounds, 60 ps and a tenth of the period, which catch a tree that has
# lost its balance. Slew: the clock-pin limit at the typical corner.
# Each can be set from the environment, to see the report fail.
set port_spread_ps [setting LEX_PORT_SPREAD_PS [expr {max(0.05 * 1000, 30)}]]
set branch_skew_ps [setting LEX_BRANCH_SKEW_PS 60]
set domain_skew_ps [setting LEX_DOMAIN_SKEW_PS 100]
set slew_limit_ps [setting LEX_CLOCK_SLEW_PS 60]

set corners {slow SS typical TT fast FF}
read_views
define_corners {*}[dict keys $corners]
dict for {corner kit} $corners {
  foreach lib [concat [cell_libs $kit $timing_vts] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$stage.odb
read_mode_built $timing_mode
if {$stage in {route eco final}} {
  annotate_extracted $build_dir/clock_report.spef [dict keys $corners]
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set group [$block findGroup sw_domain]

# Root of the branch that clocks a pin: up the tree through buffers and
# inverters to a clock gate or a port
proc branch_of {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
}

# Latency of the rising clock at a pin, midway between its early and late
# arrival, at each corner in ps. The scene of each path is the second field
# of its tag.
proc clock_arrival {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend times $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Registers and SRAM clock pins, each in its domain and branch
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set macro [$master isBlock]
  if {!$macro && ![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} continue
  set domain [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$macro ? $pin_name ni $macro_clock_pins : $pin_name ne "CLK"} continue
    if {[$iterm getNet] eq "NULL"} continue
    set kind [expr {$macro ? "SRAM" : "flops"}]
    dict lappend members "$domain [branch_of $iterm] $kind" [timer_pin $iterm]
  }
}

# Registers on the PHY port paths
set port_registers {}
foreach pin [get_pins -of_objects [get_fanin -to [get_ports {phy_tx_data[*] phy_tx_sof}] -startpoints_only -only_cells] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} { lappend port_registers $pin }
}
foreach cell [get_fanout -from [get_ports {phy_rx_data[*] phy_rx_sof}] -endpoints_only -only_cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { lappend port_registers $pin }
  }
}

set faults {}
set file [open [report_file $stage clocks] w]
proc line {text} {
  global file
  puts $file $text
  puts $text
}
line [format "%-44s %-8s %6s %8s %8s %8s %8s" group corner pins min_ps mean_ps max_ps skew_ps]

# Spread of a set of pins at each corner; pins of another clock are left out
proc spread {label pins limit {clock clk_link}} {
  global faults
  set times {}
  set named {}
  foreach pin $pins {
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clock ni $clocks} continue
    dict for {corner value} [clock_arrival $pin] {
      dict lappend times $corner $value
      dict lappend named $corner [list $value [get_full_name $pin]]
    }
  }
  if {![dict size $times]} {
    lappend faults "$label: no pin of $clock"
    return
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-44s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $label $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$limit ne "" && $high - $low > $limit} {
      lappend faults [format "%s at %s: skew %.1f ps over %s ps" $label $corner [expr {$high - $low}] $limit]
      set ranked [lsort -real -index 0 [dict get $named $corner]]
      foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        lassign $entry value pin
        line [format "  %8.1f ps  %s on %s" $value $pin [get_full_name [get_nets -of_objects [get_pins $pin]]]]
      }
    }
  }
  return $times
}

# Each branch, then each clock domain as a whole
set all_link {}
foreach key [lsort [dict keys $members]] {
  set pins [dict get $members $key]
  set clock [expr {[string match *pclk* $key] ? "pclk" : "clk_link"}]
  if {$clock eq "clk_link"} { lappend all_link {*}$pins }
  spread $key $pins $branch_skew_ps $clock
}
spread "clk_link, every register and SRAM" $all_link $domain_skew_ps
set pclk_pins {}
dict for {key pins} $members {
  if {[string match *pclk* $key]} { lappend pclk_pins {*}$pins }
}
spread "pclk, every register" $pclk_pins $domain_skew_ps pclk

# PHY port registers: each within the port limit of their mean
set times [spread "PHY port registers" $port_registers ""]
set arrivals {}
foreach pin $port_registers {
  if {"clk_link" ni [lmap c [get_property $pin clocks] {get_name $c}]} continue
  dict for {corner value} [clock_arrival $pin] {
    dict lappend arrivals $corner [list $value [get_full_name $pin]]
  }
}
dict for {corner values} $times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_pin ""
  foreach entry [dict get $arrivals $corner] {
    lassign $entry value name
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_pin $name
    }
  }
  line [format "%-44s %-8s worst %.1f ps from the mean at %s, limit %s ps" "PHY port registers" $corner $worst $worst_pin $port_spread_ps]
  if {$worst > $port_spread_ps} {
    lappend faults [format "PHY port registers at %s: %.1f ps from the mean at %s, over %s ps" $corner $worst $worst_pin $port_spread_ps]
  }
}

# Clock-pin slew at the typical corner
set typical [sta::find_scene typical]
set worst_slew 0.0
set worst_pin ""
dict for {key pins} $members {
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [lindex [$vertex slew_scenes_string rise $typical max 0 3] 0]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
line [format "clock-pin slew at typical: worst %.1f ps at %s, limit %s ps" $worst_slew $worst_pin $slew_limit_ps]
if {$worst_slew > $slew_limit_ps} {
  lappend faults [format "clock-pin slew %.1f ps at %s, over %s ps" $worst_slew $worst_pin $slew_limit_ps]
}
close $file

foreach fault $faults {
  utl::warn FLOW 10 $fault
}
if {[llength $faults]} {
  error "clock report: [llength $faults] limits failed"
}

# Static IR drop estimate of lex_engine at the workload's power, fed from the bump map
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/reports.tcl
set_thread_count 3

# The placed database by default; LEX_IR_ODB names another, such as a final one
set odb_file [expr {[info exists ::env(LEX_IR_ODB)] ? $::env(LEX_IR_ODB) : "$build_dir/place.odb"}]
read_views
read_timing_libs TT $timing_vts
read_db $odb_file
read_mode func
estimate_parasitics -placement

# Sheet resistance
# The platform gives M8 and M9 none, which stops the solver. They get M7's
# 0.40 ohm a square, the figure that sign-off's analysis uses for them.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 0
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 0

# Workload activity
# ir_activity.py gives each RTL net its toggle rate and duty in the power
# window. Ports and register outputs take them by name, and the logic
# between them gets propagated activity.
set activity {}
set channel [open $build_dir/ir_activity.txt]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "IR: unreadable activity line '$line'"
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $channel
set per_ns [sta::time_sta_ui 1e-9]

set block [ord::get_db_block]
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $activity $name] || [$bterm getIoType] ne "INPUT"} continue
  lassign [dict get $activity $name] density duty
  set_power_activity -input_ports [get_ports [string map {[ \\[ ] \\]} $name]] \
    -density [expr {$density / $per_ns}] -duty $duty
  incr ports
}

set registers 0
set annotated 0
set done {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  incr registers
  set name [$inst getName]
  if {![regexp {^(.*)_reg$} [string map {\\ {}} $name] -> net] || ![dict exists $activity $net]} continue
  lassign [dict get $activity $net] density duty
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    set pin_duty [expr {$pin_name eq "QN" ? 1.0 - $duty : $duty}]
    set_power_activity -pins [sta::find_pin $name/$pin_name] -density [expr {$density / $per_ns}] -duty $pin_duty
  }
  dict set done $name 1
  incr annotated
}

# Nets that keep their RTL name take its activity at their driver
set named 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $activity $name]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [dict exists $done [[$iterm getInst] getName]]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -density [expr {$density / $per_ns}] -duty $duty
    incr named
  }
}
# Macro inputs take the activity of the model's ports. Note that at
# placement OpenSTA keeps its own activity on the macro clocks behind the
# engine's clock gate, a few percent of the clock's whatever is set, so
# the macros' own power reads low there.
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]].[[$iterm getMTerm] getName]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
      -density [expr {$density / $per_ns}] -duty $duty
    incr macro_pins
  }
}
utl::report "IR: workload activity on $ports input ports, $annotated of $registers registers, $named named nets and $macro_pins macro pins"

# Propagation adds the densities at every XOR input, so deep CRC and PRBS
# trees reach several toggles a cycle. A data net behind clk_link registers
# changes at most once a cycle, glitches aside, which the workload's count
# leaves out too, so propagated data densities are held to that. A second
# pass catches the nets whose inputs the first one lowered.
set period [get_property [get_clocks clk_link] period]
set most_per_second [expr {1.0 / [sta::time_ui_sta $period]}]
set data_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} {
      lappend data_pins $pin
    }
  }
}
set capped 0
for {set pass 0} {$pass < 2} {incr pass} {
  set over {}
  foreach pin $data_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density > $most_per_second} {
      lappend over [list $pin $duty]
    }
  }
  foreach entry $over {
    lassign $entry pin duty
    set_power_activity -pins $pin -density [expr {1.0 / $period}] -duty $duty
  }
  incr capped [llength $over]
}
utl::report "IR: $capped propagated densities held to one toggle a cycle"
# Registers that synthesis renamed or merged keep propagated activity, but a
# poor match means the activity belongs to another netlist
if {$annotated < 0.9 * $registers} {
  error "IR: the workload's activity names only $annotated of $registers registers"
}

# Macro power
# Each macro draws its own Liberty power plus the figure of the limits file,
# which stands for the array that the typical model leaves out. The solver
# adds a power set on an instance to the one that it computes, so only the
# limits' figure is set, and the report gives the sum.
set channel [open $project_dir/signoff/lex_engine.limits.toml]
set limits [read $channel]
close $channel
if {![regexp {\[power\.macro_mw\]\n((?:[^\[\n][^\n]*\n)*)} $limits -> table]} {
  error "IR: no \[power.macro_mw\] table in the limits file"
}
set macro_mw {}
foreach {- master value} [regexp -all -inline -line {^\s*(\w+)\s*=\s*([\d.]+)} $table] {
  dict set macro_mw $master $value
}
set group [$block findGroup sw_domain]
set macro_power(VDD) 0.0
set macro_power(VDD_SW) 0.0
set macros {}
set outlines {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    error "IR: macro [$inst getName] ($master) has no power in the limits file"
  }
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}]
  set watts [expr {$own + [dict get $macro_mw $master] / 1000.0}]
  set net [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}]
  set macro_power($net) [expr {$macro_power($net) + 1000.0 * $watts}]
  lappend macros [list [$inst getName] $master [expr {1000.0 * $watts}]]
  set box [$inst getBBox]
  lappend outlines [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
# Macro outlines for drop_map.py
file mkdir $build_dir/reports
set channel [open $build_dir/reports/ir_macros.txt w]
puts $channel [join $outlines \n]
close $channel

# Power of each supply net, macros with the limits' figure
set net_power(VDD) 0.0
set net_power(VDD_SW) 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set power_net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set power_net [[$iterm getNet] getName]
    }
  }
  if {![info exists net_power($power_net)]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
  set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] / 1000.0}]
  }
  set net_power($power_net) [expr {$net_power($power_net) + 1000.0 * $watts}]
}
set net_power(VSS) [expr {$net_power(VDD) + $net_power(VDD_SW)}]

set supply [dict get $supply_volts TT]
set limit_pct 2.4
set report [open [report_file ir estimate] w]
puts $report "Static IR estimate on [file tail $odb_file], typical corner, supply $supply V, workload activity, limit $limit_pct% of supply"
puts $report ""

# Sources
# A square of the strap's width every 4 um along each M9 strap of the
# bump's net under its pad, the feed points that bump_map.tcl writes for
# sign-off. The solver feeds a net at its block pins, so for this session
# the pins that pdngen made of the M9 straps become plain wires, and one pin
# holds the feed points.
set bumps {}
set channel [open $project_dir/flow/lex_engine/bumps.csv]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(VDD|VDD_SW|VSS),([-\d.]+),([-\d.]+),([\d.]+)} $line -> net x y pad]} {
    lappend bumps [list $net $x $y $pad]
  }
}
close $channel

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {round(4.0 * $dbu)}]
set failed {}
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set volts [expr {$name eq "VSS" ? 0.0 : $supply}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set m9 [[ord::get_db_tech] findLayer M9]
  set points 0
  set sites {}
  foreach bump $bumps {
    lassign $bump bump_net x y pad
    if {$bump_net ne $name} continue
    set x0 [expr {round(($x - $pad / 2) * $dbu)}]
    set x1 [expr {round(($x + $pad / 2) * $dbu)}]
    set y0 [expr {max(round(($y - $pad / 2) * $dbu), [$die yMin])}]
    set y1 [expr {min(round(($y + $pad / 2) * $dbu), [$die yMax])}]
    set count 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set cx [expr {($sx0 + $sx1) / 2}]
      if {$cx < $x0 || $cx > $x1} continue
      set half [expr {($sx1 - $sx0) / 2}]
      for {set py [expr {max($y0, $sy0) + $step / 2}]} {$py <= min($y1, $sy1)} {incr py $step} {
        odb::dbBox_create $feed $m9 $sx0 [expr {$py - $half}] $sx1 [expr {$py + $half}]
        incr count
      }
    }
    incr points $count
    lappend sites [list $x $y $count]
  }
  if {!$points} {
    error "IR: no source point under the $name bumps"
  }
  $feed setPlacementStatus FIRM

  set_pdnsim_net_voltage -net $name -voltage $volts
  set voltage_file $build_dir/reports/ir_${name}_voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $name -voltage_file $voltage_file

  # Worst drop over all pins, its instance, and the worst of the pins nearest each bump
  set channel [open $voltage_file]
  gets $channel
  set worst 0.0
  set worst_at ""
  set site_worst {}
  set site_pins {}
  set pins 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst - - px py voltage
    set drop [expr {abs($voltage - $volts)}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.1f, %.1f)" $inst $px $py]
    }
    set nearest ""
    set distance 1e12
    foreach site $sites {
      lassign $site sx sy
      set d [expr {hypot($px - $sx, $py - $sy)}]
      if {$d < $distance} {
        set distance $d
        set nearest "$sx,$sy"
      }
    }
    if {![dict exists $site_worst $nearest] || $drop > [dict get $site_worst $nearest]} {
      dict set site_worst $nearest $drop
    }
    dict incr site_pins $nearest
  }
  close $channel
  if {!$pins} {
    error "IR: no pin voltage for $name in $voltage_file"
  }
  set pct [expr {100.0 * $worst / $supply}]
  if {$pct > $limit_pct} {
    lappend failed $name
  }
  puts $report [format "%-7s worst drop %6.2f mV  %5.2f%%  %s  at %s  (%.1f mW, %d bumps, %d source points)" $name \
    [expr {1000 * $worst}] $pct [expr {$pct <= $limit_pct ? "within" : "OVER"}] $worst_at $net_power($name) \
    [llength $sites] $points]
  foreach site $sites {
    lassign $site sx sy count
    set key "$sx,$sy"
    set drop [expr {[dict exists $site_worst $key] ? [dict get $site_worst $key] : 0.0}]
    set near [expr {[dict exists $site_pins $key] ? [dict get $site_pins $key] : 0}]
    puts $report [format "        bump %8.3f %8.3f  %2d points  %6d pins nearest  worst %6.2f mV  %5.2f%%" \
      $sx $sy $count $near [expr {1000 * $drop}] [expr {100.0 * $drop / $supply}]]
  }
}

puts $report ""
puts $report [format "Macro power (own Liberty power and the limits' figure): VDD %.1f mW, VDD_SW %.1f mW" \
  $macro_power(VDD) $macro_power(VDD_SW)]
foreach macro [lsort -index 0 $macros] {
  puts $report [format "        %-34s %-20s %5.2f mW" {*}$macro]
}
puts $report "Workload activity on $ports input ports, $annotated of $registers registers, $named named nets and $macro_pins macro pins"
close $report
report_power > [report_file ir power]
if {[llength $failed]} {
  error "IR: [join $failed {, }] over $limit_pct% of the supply"
}

# Static IR drop estimate on the placed lex_engine, fed from the bump map
# Power is the typical corner's with estimated activity: random payload on
# the PHY receive lanes, a tenth elsewhere, propagated through the logic,
# and the SRAM figures of the limits file. The drop of each net is held to
# 2.4% of the supply, which is the 3% limit at 1.25 times this power.
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/reports.tcl
set_thread_count 8

read_views
read_timing_libs TT $timing_vts
read_db $build_dir/place.odb
read_mode func
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform, which stops the solver;
# these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Activity
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {phy_rx_data[*] phy_rx_sof}] -activity 0.5

# Macro power from the limits file
set channel [open $project_dir/signoff/lex_engine.limits.toml]
set limits [read $channel]
close $channel
set macro_mw {}
regexp {\[power\.macro_mw\]\n((?:[^\[\n][^\n]*\n)*)} $limits -> table
foreach {- master value} [regexp -all -inline -line {^\s*(\w+)\s*=\s*([\d.]+)} $table] {
  dict set macro_mw $master $value
}
set block [ord::get_db_block]
set group [$block findGroup sw_domain]
set macro_power(VDD) 0.0
set macro_power(VDD_SW) 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}]
  set net [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}]
  set macro_power($net) [expr {$macro_power($net) + [dict get $macro_mw $master]}]
}

set supply [dict get $supply_volts TT]
set limit_pct 2.4
set report [open [report_file ir estimate] w]
puts $report "Static IR estimate at the placement, typical corner, supply $supply V, limit $limit_pct% of supply"
puts $report ""

# Sources: points every 2 um along each M9 strap of the bump's net under its pad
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
  set file $build_dir/reports/ir_${name}.vsrc
  set out [open $file w]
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
      for {set py [expr {max($y0, $sy0)}]} {$py <= min($y1, $sy1)} {incr py [expr {round(2.0 * $dbu)}]} {
        puts $out [format "%.3f,%.3f,%.3f,%.3f" [expr {double($cx) / $dbu}] [expr {double($py) / $dbu}] 0.5 $volts]
        incr count
      }
    }
    incr points $count
    lappend sites [list $x $y $count]
  }
  close $out
  if {!$points} {
    error "IR: no source point under the $name bumps"
  }

  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $file -voltage_file $build_dir/reports/ir_${name}_voltage.csv

  # Worst drop over all pins, and over the pins nearest each bump of the net
  set channel [open $build_dir/reports/ir_${name}_voltage.csv]
  gets $channel
  set worst 0.0
  set site_worst {}
  set site_pins {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] - - - px py voltage
    set drop [expr {abs($voltage - $volts)}]
    set worst [expr {max($worst, $drop)}]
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
    dict set site_worst $nearest [expr {max($drop, [expr {[dict exists $site_worst $nearest] ? [dict get $site_worst $nearest] : 0.0}])}]
    dict incr site_pins $nearest
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply}]
  puts $report [format "%-7s worst drop %6.2f mV  %5.2f%%  %s  (%d bumps, %d source points)" $name \
    [expr {1000 * $worst}] $pct [expr {$pct <= $limit_pct ? "within" : "OVER"}] [llength $sites] $points]
  foreach site $sites {
    lassign $site sx sy count
    set key "$sx,$sy"
    set drop [expr {[dict exists $site_worst $key] ? [dict get $site_worst $key] : 0.0}]
    set pins [expr {[dict exists $site_pins $key] ? [dict get $site_pins $key] : 0}]
    puts $report [format "        bump %8.3f %8.3f  %2d points  %6d pins nearest  worst %6.2f mV  %5.2f%%" \
      $sx $sy $count $pins [expr {1000 * $drop}] [expr {100.0 * $drop / $supply}]]
  }
}

puts $report ""
puts $report [format "Macro power: VDD %.1f mW, VDD_SW %.1f mW" $macro_power(VDD) $macro_power(VDD_SW)]
close $report
report_power > [report_file ir power]

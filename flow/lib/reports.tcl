# Stage reports under the build folder

proc report_file {stage name} {
  global build_dir
  file mkdir $build_dir/reports
  return $build_dir/reports/${stage}_$name.rpt
}

proc report_stage_timing {stage} {
  set file [report_file $stage timing]
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  utl::report "Timing at $stage: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

# Utilization (cells, taps and macros over the core), cell counts and the
# SLVT share of the standard cells
proc report_design_figures {stage} {
  global max_slvt_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cells 0
  set slvt 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
    } else {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
  set share [expr {double($slvt) / $cells}]
  set file [open [report_file $stage figures] w]
  puts $file [format "core_area_um2 %.1f" $core_area]
  puts $file [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
  puts $file "cells $cells"
  puts $file "macros $macros"
  puts $file [format "slvt_share_pct %.2f" [expr {100.0 * $share}]]
  puts $file [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $file
  utl::report [format "Figures at %s: utilization %.1f%%, %d cells, SLVT %.1f%%" $stage [expr {100.0 * $used / $core_area}] $cells [expr {100.0 * $share}]]
  if {$share > $max_slvt_share} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $max_slvt_share}]]
  }
}

# Layout picture of the stage, without the supply nets that would hide it
proc save_layout_image {stage} {
  global build_dir
  set ::env(QT_QPA_PLATFORM) offscreen
  file mkdir $build_dir/reports
  if {[catch {save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      $build_dir/reports/$stage.png} message]} {
    utl::warn FLOW 4 "no picture of $stage: $message"
  }
}

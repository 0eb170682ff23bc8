# lex_engine global-route estimate against the extraction of the routed database
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/tree.tcl
source $project_dir/flow/lib/extract.tcl
set_thread_count [expr {[info exists ::env(LEX_THREADS)] ? $::env(LEX_THREADS) : $layout_threads}]

set out_dir [file normalize $::env(LEX_RC_OUT)]
set endpoint_count 2000
file mkdir $out_dir

load_stage_corners route
read_mode_built $timing_mode
if {![grt::have_routes]} {
  error "correlation: route.odb holds no global route guides"
}
set block [ord::get_db_block]

# Guide length by layer, net by net
# A guide is a run of global route cells on one layer. Its length along
# the layer's direction, less one cell, is the centre-to-centre length that
# the estimate uses.
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set dbu [$block getDbUnitsPerMicron]
set file [open $out_dir/guides.txt w]
puts $file "gcell_um [expr {double($gcell) / $dbu}]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set span [expr {max([$box dx], [$box dy]) - $gcell}]
    dict incr lengths $layer [expr {max($span, 0)}]
  }
  set fields {}
  dict for {layer length} $lengths {
    lappend fields $layer [format %.3f [expr {double($length) / $dbu}]]
  }
  puts $file "[$net getName] [$net getSigType] $fields"
}
close $file

# Routed wires, for their length by layer
write_def $out_dir/route.def

proc dump_timing {state} {
  global out_dir endpoint_count

  # Worst endpoints
  set file [open $out_dir/${state}_setup.txt w]
  puts $file [format "wns_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "tns_ps %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    puts $file [format "%s %s %.2f %.2f %.2f" $endpoint $startpoint $slack $arrival $launch]
  }
  close $file

  # Slew at every cell pin, the slow corner being the worst
  set file [open $out_dir/${state}_slew.txt w]
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    puts $file [format "%s %.2f" [get_full_name $pin] $slew]
  }
  close $file

  set violations [sta::max_slew_violation_count]
  utl::report [format "Correlation %s: WNS %.2f ps, %d slew misses" $state \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $violations]
}

# Platform figures, the project's, then the extraction
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing -spef_file $out_dir/platform.spef
dump_timing platform

source $rc_setup
estimate_parasitics -global_routing -spef_file $out_dir/corrected.spef
dump_timing corrected

annotate_extracted $out_dir/extracted.spef [dict keys $repair_corners]
dump_timing extracted

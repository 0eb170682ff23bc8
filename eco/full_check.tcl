# Router's full check of one database, as the held route judges its result
source [file dirname [info script]]/../flow/lib/platform.tcl
source [file dirname [info script]]/../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/eco/held_route.tcl
set_thread_count [expr {[info exists ::env(LEX_CHECK_THREADS)] ? $::env(LEX_CHECK_THREADS) : 4}]

set odb [file normalize $::env(LEX_CHECK_ODB)]
set report [file normalize $::env(LEX_CHECK_REPORT)]
file mkdir [file dirname $report]
read_views
set markers [full_check_markers $odb $report]

set counts {}
foreach pass {first second} {
  lappend counts [llength [check_report_blocks $report.$pass]]
}
utl::report "Full check: [llength $markers] markers on $odb, of [lindex $counts 0] and [lindex $counts 1] in the two tilings"
if {[llength $markers]} {
  exit 3
}

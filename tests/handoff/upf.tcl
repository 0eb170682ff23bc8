# The hand-off UPF of lex_engine, read by OpenROAD on the final database
# OpenROAD's read_upf is the only UPF reader installed. Whatever it cannot
# read fails the check.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
read_views
read_db $build_dir/final.odb

# Commands of the file that OpenROAD does not define
set channel [open $views/lex_engine.upf]
set words {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*([a-z_]+)} $line -> word] && $word ni $words} { lappend words $word }
}
close $channel
set unknown {}
foreach word $words {
  if {[info commands $word] eq ""} { lappend unknown $word }
}

if {[catch {read_upf -file $views/lex_engine.upf} message]} {
  error "upf: read_upf stops: $message; of the file's [llength $words] commands OpenROAD lacks [llength $unknown]: $unknown"
}
set block [ord::get_db_block]
set domains [lmap domain [$block getPowerDomains] {$domain getName}]
if {[lsort $domains] ne {PD_AON PD_SW}} {
  error "upf: power domains {$domains} read, PD_AON and PD_SW expected"
}
utl::report "Check upf: read, domains $domains"

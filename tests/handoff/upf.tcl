# The hand-off UPF of lex_engine, read by OpenROAD on the final database
# OpenROAD's read_upf is the only UPF reader installed, and it lacks most of
# the file's commands, so the step fails. A plain reading of the file in a
# safe interpreter then stands in: each command is recorded and its content
# compared with the final database.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
read_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

set channel [open $views/lex_engine.upf]
set text [read $channel]
close $channel

# Commands of the file that OpenROAD does not define
set words {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*([a-z_]+)} $line -> word] && $word ni $words} { lappend words $word }
}
set unknown {}
foreach word $words {
  if {[info commands $word] eq ""} { lappend unknown $word }
}
set read_error ""
if {[catch {read_upf -file $views/lex_engine.upf} message]} {
  set read_error "read_upf stops: $message; of the file's [llength $words] commands OpenROAD lacks [llength $unknown]: $unknown"
  puts "upf: $read_error"
}

# Stand-in reading
set upf_commands {upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
  create_power_domain set_isolation set_level_shifter add_port_state create_pst add_pst_state}
set recorded {}
proc record {command args} {
  global recorded
  lappend recorded [list $command {*}$args]
}
set reader [interp create -safe]
foreach command [$reader eval info commands] {
  $reader hide $command
}
foreach command $upf_commands {
  $reader alias $command record $command
}
set faults {}
if {[catch {$reader eval $text} message]} {
  lappend faults "the file does not read as UPF commands: $message"
}
interp delete $reader

proc option {entry name} {
  set index [lsearch -exact $entry $name]
  return [expr {$index < 0 ? "" : [lindex $entry $index+1]}]
}
proc entries {command} {
  global recorded
  return [lsearch -all -inline -index 0 $recorded $command]
}

# Supply ports against the block's supply pins
set ports [lsort [lmap entry [entries create_supply_port] {lindex $entry 1}]]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { lappend pins [$bterm getName] }
}
if {$ports ne [lsort -unique $pins]} { lappend faults "supply ports {$ports}, the block's supply pins {[lsort -unique $pins]}" }

# Domains: PD_SW is u_core on VDD_SW, the other units on VDD
# Cells that the flow added (taps, tree and repair buffers) carry no unit's
# name and take the supply of the side of the fence where they stand.
set domains [lsort [lmap entry [entries create_power_domain] {lindex $entry 1}]]
if {$domains ne {PD_AON PD_SW}} { lappend faults "power domains {$domains}, PD_AON and PD_SW expected" }
set switched [lsearch -inline -index 1 [entries create_power_domain] PD_SW]
set elements [option $switched -elements]
set sets {}
foreach entry [entries create_supply_set] {
  dict set sets [lindex $entry 1] [lmap function [lsearch -all -inline -exact -not [lrange $entry 2 end] -function] {lindex $function 1}]
}
set switched_supply [lindex [dict get $sets [lindex [option $switched -supply] 1]] 0]
set on_switched 0
foreach inst [$block getInsts] {
  set power ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} { set power [[$iterm getNet] getName] }
  }
  set inside 0
  foreach element $elements {
    if {[string match $element.* [$inst getName]]} { set inside 1 }
  }
  if {$inside && $power ne $switched_supply} { lappend faults "[$inst getName]: in PD_SW ($elements) but on $power" }
  if {!$inside && [string match u_*.* [$inst getName]] && $power eq $switched_supply} {
    lappend faults "[$inst getName]: on $power outside PD_SW"
  }
  incr on_switched $inside
}

# Isolation as built: AND2 clamps in the parent, enabled by clamp_open low
set isolation [lsearch -inline -index 1 [entries set_isolation] ISO_SW_OUT]
set signal [option $isolation -isolation_signal]
if {[option $isolation -location] ne "parent" || [option $isolation -clamp_value] ne "0"
    || [option $isolation -isolation_sense] ne "low" || [$block findNet $signal] eq "NULL"} {
  lappend faults "isolation {$isolation}: clamps to 0 in the parent on $signal low expected, with $signal in the database"
}
set clamps 0
foreach inst [$block getInsts] {
  if {[string match u_iso.u_clamp_* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} { incr clamps }
}
if {$clamps == 0} { lappend faults "no AND2 clamp under u_iso in the database" }

# Power states: VDD_SW may be off with VDD on
set states [lmap entry [entries add_pst_state] {option $entry -state}]
if {{ON OFF GND} ni $states || {ON ON GND} ni $states} { lappend faults "power states {$states}: VDD_SW off and on with VDD on expected" }

if {[llength $faults]} {
  foreach line $faults { puts "  $line" }
  error "upf: stand-in reading finds [llength $faults] faults[expr {$read_error ne "" ? "; $read_error" : ""}]"
}
utl::report "Check upf stand-in: [llength $recorded] commands read, domains $domains, PD_SW $elements with $on_switched instances on $switched_supply, $clamps clamps on $signal, states [llength $states]"
if {$read_error ne ""} {
  error "upf: $read_error"
}
utl::report "Check upf: read, domains $domains"

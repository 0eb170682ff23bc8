# The power-aware netlist of lex_engine, linked against the kit's and the
# macros' LEF, against the supplies of the final database and the UPF
# abstract.tcl writes the database's supply of every instance first.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
set results [file normalize $::env(HANDOFF_RESULTS)]

read_views
read_verilog $views/lex_engine_pg.v
link_design lex_engine
set block [ord::get_db_block]

set expected {}
set channel [open $results/instance_supplies.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name supplies
  dict set expected $name $supplies
}
close $channel

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

# Every instance of the database, on the same supplies
set count(VDD) 0
set count(VDD_SW) 0
set supply_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set supplies {}
  set power none
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
    lappend supplies [[$iterm getMTerm] getName]=$net
    if {[[$iterm getMTerm] getSigType] eq "POWER"} { set power $net }
  }
  if {![dict exists $expected $name]} {
    fault "$name: not in the database"
    continue
  }
  if {[lsort $supplies] ne [dict get $expected $name]} {
    fault "$name: supplies {[lsort $supplies]}, the database has {[dict get $expected $name]}"
  }
  dict unset expected $name
  dict set supply_of $name $power
  if {$power in {VDD VDD_SW}} { incr count($power) }
}
if {[dict size $expected]} { fault "[dict size $expected] instances of the database are missing, first [lindex [dict keys $expected] 0]" }

# Units of the plan on their supplies
# The engine's cells (u_core) are on VDD_SW; the always-on units, the
# clamps and the engine's clock gate on VDD. Cells that the flow added carry
# no unit's name and take the supply of the side of the fence where they
# stand, which the database already gave. The UPF's domains are read back
# against every instance's supply in upf.tcl.
dict for {name power} $supply_of {
  if {[string match u_core.* $name] && $power ne "VDD_SW"} { fault "$name: in PD_SW but on $power" }
  if {[regexp {^(u_csr|u_pwr|u_aomem|u_iso|u_core_icg)\.} $name] && $power ne "VDD"} { fault "$name: in PD_AON but on $power" }
}

# Isolation
# An always-on cell may take a VDD_SW signal only as one input of an AND2
# whose other input is the clamp enable clamp_open. That covers the clamps
# of u_iso and those that scan stitching adds at the ends of the VDD_SW
# chains. Timing repair buffers the enable and clones its gate, so the
# enable is traced back through buffers, and a gate of the same function
# whose inputs come from the same sources counts as the enable's own.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc source_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc gate_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]=[[source_of [$iterm getNet]] getName]
    }
  }
  return [list [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] [lsort $inputs]]
}
set enable_gate [gate_inputs [driver_of [$block findNet clamp_open]]]
proc from_clamp_enable {net} {
  global enable_gate
  set net [source_of $net]
  if {[$net getName] eq "clamp_open"} { return 1 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [gate_inputs $driver] eq $enable_gate}]
}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [dict get $supply_of [$driver getName]] ne "VDD_SW"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict get $supply_of [$load getName]] ne "VDD"} continue
    incr crossings
    set pin [[$iterm getMTerm] getName]
    set clamped 0
    if {[string match AND2* [[$load getMaster] getName]] && $pin in {A B}} {
      set other [$load findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      set clamped [expr {[$other getNet] ne "NULL" && [from_clamp_enable [$other getNet]]}]
    }
    if {!$clamped} {
      fault "[$net getName]: VDD_SW driver [$driver getName] reaches always-on [$load getName]/$pin without a clamp"
    }
  }
}

if {[llength $faults]} {
  foreach text [lrange $faults 0 19] { puts "  $text" }
  error "supplies: [llength $faults] faults"
}
utl::report "Check supplies: $count(VDD_SW) instances on VDD_SW, $count(VDD) on VDD, as the database; $crossings VDD_SW signals into always-on cells, each at a clamp on clamp_open"

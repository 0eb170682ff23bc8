# A hand-off UPF of lex_engine, read with the netlist that it is delivered
# for: HANDOFF_NETLIST=pg reads lex_engine_pg.upf with the power-aware
# netlist lex_engine_pg.v, HANDOFF_NETLIST=plain lex_engine.upf with the
# plain netlist lex_engine.v.
# OpenROAD's read_upf is the only UPF reader installed, and it lacks most of
# the file's commands, so the step fails. A plain reading of the file in a
# safe interpreter then stands in: each command is recorded, and its content
# is compared with the netlist, linked in OpenROAD against the kit's and the
# macros' LEF. Each instance of the netlist must be in the domain whose
# primary supply has the net on its power pin, by the UPF's element lists
# alone, and every element that the UPF names must be an instance of the
# netlist. The plain netlist has no supply pins: its instances take the
# power and ground nets of the instance of the same name in the power-aware
# netlist, which the pg reading writes to upf_pg_power.dict in
# HANDOFF_RESULTS, so the pg reading runs first.
source [file dirname [info script]]/../../flow/lib/platform.tcl
source [file dirname [info script]]/../../flow/lex_engine/setup.tcl
source $project_dir/flow/lib/db.tcl

set views [file normalize $::env(HANDOFF_OUT)]
set results [file normalize $::env(HANDOFF_RESULTS)]
set side $::env(HANDOFF_NETLIST)
switch -- $side {
  pg { set netlist lex_engine_pg.v; set upf lex_engine_pg.upf }
  plain { set netlist lex_engine.v; set upf lex_engine.upf }
  default { error "upf: HANDOFF_NETLIST is {$side}, pg or plain expected" }
}
read_views
read_verilog $views/$netlist
link_design lex_engine
set block [ord::get_db_block]

# Power and ground net of every instance of the power-aware netlist, and its
# supply ports
proc supplies_of_block {block} {
  set power_of {}
  set supplies {}
  foreach inst [$block getInsts] {
    set power {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
      if {$type eq "POWER"} { lappend power $net }
      if {$net ni $supplies} { lappend supplies $net }
    }
    # The database escapes the brackets of a name with a backslash, which the
    # netlist and the UPF do not
    dict set power_of [regsub -all {\\(.)} [$inst getName] {\1}] [lsort -unique $power]
  }
  set ports [lsort [lmap net $supplies {expr {[$block findBTerm $net] eq "NULL" ? "$net (no port)" : $net}}]]
  return [dict create power_of $power_of supply_ports $ports]
}
set table $results/upf_pg_power.dict
if {$side eq "pg"} {
  set supplies [supplies_of_block $block]
  set channel [open $table w]
  puts $channel $supplies
  close $channel
  set power_of [dict get $supplies power_of]
} else {
  # The plain netlist's instances, each with the power net of its namesake
  # in the power-aware netlist
  if {![file exists $table]} {
    error "upf: no $table: the reading of lex_engine_pg.v did not run or stopped before writing it"
  }
  set channel [open $table]
  set supplies [read $channel]
  close $channel
  if {[catch {dict size $supplies}] || ![dict exists $supplies power_of] || ![dict exists $supplies supply_ports]} {
    error "upf: $table is not the table that the reading of lex_engine_pg.v writes"
  }
  set pg_power [dict get $supplies power_of]
  set power_of {}
  set unmatched {}
  foreach inst [$block getInsts] {
    set name [regsub -all {\\(.)} [$inst getName] {\1}]
    if {[dict exists $pg_power $name]} {
      dict set power_of $name [dict get $pg_power $name]
    } else {
      lappend unmatched $name
    }
  }
}

# The UPF
set channel [open $views/$upf]
set text [read $channel]
close $channel

# Commands of the file that OpenROAD does not define
# A command ends at the first line end where the text read so far is
# complete, so the lines of an element list are no commands.
set words {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*([a-z_]+)} $command -> word] && $word ni $words} { lappend words $word }
  set command ""
}
set unknown {}
foreach word $words {
  if {[info commands $word] eq ""} { lappend unknown $word }
}
set read_error ""
if {[catch {read_upf -file $views/$upf} message]} {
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

set supply_ports [dict get $supplies supply_ports]
if {$side eq "plain" && [llength $unmatched]} {
  lappend faults "[llength $unmatched] instances of lex_engine.v are no instance of lex_engine_pg.v: [lrange $unmatched 0 9]"
}

# Supply ports against the power-aware netlist's supply ports
set ports [lsort [lmap entry [entries create_supply_port] {lindex $entry 1}]]
if {$ports ne $supply_ports} { lappend faults "supply ports {$ports}, the netlist's supplies {$supply_ports}" }

# Domains, their elements and their primary supplies
set domains [lsort [lmap entry [entries create_power_domain] {lindex $entry 1}]]
if {[lsort -unique $domains] ne {PD_AON PD_SW}} { lappend faults "power domains {[lsort -unique $domains]}, PD_AON and PD_SW expected" }
set sets {}
foreach entry [entries create_supply_set] {
  set functions {}
  foreach index [lsearch -all -exact $entry -function] {
    lassign [lindex $entry $index+1] function net
    dict set functions $function $net
  }
  dict set sets [lindex $entry 1] $functions
}
set domain_of {}
set scope_domain ""
set primary {}
set named 0
set missing {}
foreach entry [entries create_power_domain] {
  set domain [lindex $entry 1]
  set supply [option $entry -supply]
  if {$supply ne ""} {
    lassign $supply handle set
    if {$handle ne "primary" || ![dict exists $sets $set power]} {
      lappend faults "$domain: supply {$supply}, a primary supply set with a power function expected"
    } else {
      dict set primary $domain [dict get $sets $set power]
    }
  }
  if {"-include_scope" in $entry} {
    if {$scope_domain ne ""} { lappend faults "$domain and $scope_domain both include the scope" }
    set scope_domain $domain
  }
  foreach element [option $entry -elements] {
    incr named
    if {[dict exists $domain_of $element]} {
      lappend faults "$element: named in [dict get $domain_of $element] and $domain"
    } elseif {![dict exists $power_of $element]} {
      lappend missing $element
    }
    dict set domain_of $element $domain
  }
}
if {[llength $missing]} {
  lappend faults "[llength $missing] elements are no instance of the netlist: [lrange $missing 0 9]"
}

# Each instance against its domain's primary supply
set members {}
set wrong {}
dict for {name power} $power_of {
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $scope_domain}]
  if {$domain eq ""} {
    lappend wrong "$name: in no domain, on {$power}"
    continue
  }
  dict incr members $domain
  if {![dict exists $primary $domain]} continue
  if {$power ne [dict get $primary $domain]} {
    lappend wrong "$name: in $domain on [dict get $primary $domain] by the UPF, its power pin on {$power}"
  }
}
if {[llength $wrong]} {
  foreach line [lrange $wrong 0 9] { lappend faults $line }
  lappend faults "[llength $wrong] instances of [dict size $power_of] are not in the domain of their power pin's supply"
}

# Isolation as built: AND2 clamps in the parent, enabled by clamp_open low
set isolation [lsearch -inline -index 1 [entries set_isolation] ISO_SW_OUT]
set signal [option $isolation -isolation_signal]
if {[option $isolation -domain] ne "PD_SW" || [option $isolation -location] ne "parent" || [option $isolation -clamp_value] ne "0"
    || [option $isolation -isolation_sense] ne "low" || [$block findNet $signal] eq "NULL"} {
  lappend faults "isolation {$isolation}: clamps of PD_SW to 0 in the parent on $signal low expected, with $signal in the netlist"
}
set clamps 0
foreach inst [$block getInsts] {
  if {[string match u_iso.u_clamp_* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} {
    incr clamps
    set name [regsub -all {\\(.)} [$inst getName] {\1}]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $scope_domain} {
      lappend faults "$name: a clamp in [dict get $domain_of $name], not in the parent"
    }
  }
}
if {$clamps == 0} { lappend faults "no AND2 clamp under u_iso in the netlist" }

# Power states: VDD_SW may be off with VDD on
set states [lmap entry [entries add_pst_state] {option $entry -state}]
if {{ON OFF GND} ni $states || {ON ON GND} ni $states} { lappend faults "power states {$states}: VDD_SW off and on with VDD on expected" }

set membership [join [lmap domain [lsort [dict keys $members]] {expr {"$domain [dict get $members $domain] on [expr {[dict exists $primary $domain] ? [dict get $primary $domain] : "no supply"}]"}}] ", "]
if {[llength $faults]} {
  foreach line $faults { puts "  $line" }
  error "upf: stand-in reading of $upf with $netlist finds [llength $faults] faults ($membership)[expr {$read_error ne "" ? "; $read_error" : ""}]"
}
utl::report "Check upf stand-in ($upf with $netlist): [llength $recorded] commands read, [dict size $power_of] instances of $netlist each in the domain of its power pin's supply ($membership), $named elements named, $clamps clamps on $signal, states [llength $states]"
if {$read_error ne ""} {
  error "upf: $read_error"
}
utl::report "Check upf ($upf with $netlist): read, domains [lsort -unique $domains]"

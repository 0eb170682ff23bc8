# Scan swap: DFFHQNx* becomes SDFHx* of the same drive and flavour
# The flow's scan_replace fails on ASAP7, so the swap is done here in odb.
# SDFH has only QN, like the flop it replaces, so the chains invert.
# Synchronizer stages (listed by synthesis) and flops with asynchronous set
# or reset (DFFASRHQN) are left as they are, since no ASAP7 scan flop has an
# asynchronous pin.

set block [ord::get_db_block]
set db [ord::get_db]

set excluded {}
set channel [open $build_dir/scan_exclude.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  # odb escapes the bus brackets of flat names
  dict set excluded [string map {[ \\[ ] \\]} $name] 1
}
close $channel

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    incr kept
    continue
  }
  # swapMaster needs equal pin lists, so the scan flop is a new instance
  # under the old name, on the old nets
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_swapped
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}
utl::report "Scan swap: $swapped flops swapped, $kept synchronizer stages kept"

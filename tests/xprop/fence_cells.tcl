# Logic cells in the VDD_SW fence, one name a line
read_db $::env(FENCE_ODB)
set block [ord::get_db_block]
set fence [$block findGroup sw_domain]
if {$fence eq "NULL"} {
  error "fence cells: no group sw_domain in $::env(FENCE_ODB)"
}

set out [open $::env(FENCE_LIST) w]
set count 0
foreach inst [$fence getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  puts $out [$inst getName]
  incr count
}
close $out
puts "fence cells: $count logic cells and macros in the fence"

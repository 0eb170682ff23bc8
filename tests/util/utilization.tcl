# Utilization of the core: standard cells, well taps and macros over the core area
# Fillers, decaps and other spacers are not counted. UTIL_TARGET is the specification's 53%;
# the check passes from one point under it to UTIL_GROWTH points over it, the room that the
# clock tree and repair may add after placement. UTIL_FAULT=1 removes every second standard
# cell in memory first, so that the check can be seen to fail; the database on disk is never
# written.

foreach name {UTIL_ODB UTIL_TARGET UTIL_GROWTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "utilization: $name is not set"
  }
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "utilization: no block in $::env(UTIL_ODB)"
}
set target $::env(UTIL_TARGET)
set growth $::env(UTIL_GROWTH)

proc counted {master} {
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

if {[info exists ::env(UTIL_FAULT)] && $::env(UTIL_FAULT) eq "1"} {
  set removed 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![counted $master] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[incr index] % 2} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "utilization: fault, $removed standard cells removed in memory"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
set count(cells) 0
set count(taps) 0
set count(macros) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} continue
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  set area($kind) [expr {$area($kind) + $size}]
  incr count($kind)
}
if {$count(cells) == 0 || $core_area <= 0} {
  error "utilization: no standard cells or no core in $::env(UTIL_ODB)"
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set pct [expr {100.0 * $used / $core_area}]
puts [format "utilization: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area \
        [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts [format "utilization: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2" \
        $count(cells) $area(cells) $count(taps) $area(taps) $count(macros) $area(macros)]
set low [expr {$target - 1.0}]
set high [expr {$target + $growth}]
puts [format "utilization: %.2f%% (target %s%%, allowed %.1f%% to %.1f%%)" $pct $target $low $high]
if {$pct < $low || $pct > $high} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"

# SLVT share of the standard cells in a database
# Welltaps, fillers, decaps and macros are not counted. SLVT_LIMIT is the cap in percent.
# SLVT_FAULT=1 swaps cells to their SLVT versions in memory first, so that the check can be
# seen to fail; the database on disk is never written.

read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(SLVT_LIMIT)

proc counted {master} {
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![string match DECAP* [$master getName]]}]
}

# Fault: every second RVT or LVT cell that has an SLVT twin becomes SLVT
if {[info exists ::env(SLVT_FAULT)] && $::env(SLVT_FAULT) eq "1"} {
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "slvt share: fault, $swapped cells swapped to SLVT in memory"
}

set cells 0
set slvt 0
set area 0
set slvt_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} continue
  incr cells
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }
}
if {$cells == 0} {
  error "slvt share: no standard cells in $::env(SLVT_ODB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d cells are SLVT, %.2f%% (limit %s%%), %.2f%% of cell area" \
        $slvt $cells $share $limit [expr {100.0 * $slvt_area / $area}]]
if {$share > $limit} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"

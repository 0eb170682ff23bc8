# Walking clock and scan nets, for the stitch and the check

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The scan flop whose SI a net reaches, straight or through the buffers
# that repair put on the net
proc next_on_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master] && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
          lappend next_front $out
        }
      }
    }
    set front $next_front
  }
  return ""
}

# The flops of a chain in order from scan_in, and the cells between its last
# flop and scan_out (buffers and the clamp), or an empty list where the chain
# does not get there
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL" || [$port_in getNet] eq "NULL"} {
    return [list {} {}]
  }
  set net [$port_in getNet]
  set members {}
  set seen {}
  while {$net ne "NULL"} {
    set next [next_on_chain $net]
    if {$next eq "" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] 1
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }

  # From the last flop to the port through buffers, the clamp and the scan_en gate
  # (repair may add a few buffers on a long exit)
  set out_net [$port_out getNet]
  set front [list [list $net {}]]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach entry $front {
      lassign $entry net path
      if {$net eq $out_net} {
        return [list $members $path]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # The stitch's own exit gates may have had their inputs swapped by repair
        set exit_gate [string match scan_* [$inst getName]]
        if {[string match BUF* $master] || ([string match AND2* $master] && ([[$iterm getMTerm] getName] eq "A" || $exit_gate))} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next_front [list $out [concat $path [list $inst]]] }
        }
      }
    }
    set front $next_front
  }
  return [list $members {}]
}

# Pins and routed wires of the signal nets, to tell what an ECO round changes

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins port:[$bterm getName]
  }
  return [lsort $pins]
}

proc net_pin_lists {} {
  set lists {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set lists [$net getName] [net_pins $net]
    }
  }
  return $lists
}

# A checksum of each signal net's wire, taken over its encoded path data
# (opcodes, coordinates, vias and pin references). A net without a wire
# gets the checksum of nothing.
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set data {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [$wire length]
      for {set i 0} {$i < $length} {incr i} {
        append data [$wire getOpcode $i] . [$wire getData $i] ,
      }
    }
    dict set signatures [$net getName] [list [string length $data] [zlib crc32 $data] [zlib adler32 $data]]
  }
  return $signatures
}

# Nets of the first set, other than those named in skip, whose wire is gone
# or differs in the second
proc changed_wires {before after skip} {
  set changed {}
  dict for {name signature} $before {
    if {[dict exists $skip $name]} continue
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# Pin and obstruction shapes of a master on the metal and cut layers, to
# tell whether a resized cell needs its wires again. The threshold flavours
# of a cell differ only in their implant obstructions.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] {*}[box_shape $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list obstruction {*}[box_shape $box]]
    }
  }
  return [lsort $shapes]
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

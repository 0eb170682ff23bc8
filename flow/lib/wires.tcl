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

# Nets among names whose wire has a shape on one of layers over a pin in
# iterms
proc wires_over_pins {names iterms layers} {
  set block [ord::get_db_block]
  set bin 1000
  set bins {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $pin
      }
    }
  }
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    set near 0
    while {!$near && [$iterator getNextPath $path]} {
      while {!$near && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        set on_layer 0
        foreach layer $shape_layers {
          if {$layer in $layers} { set on_layer 1 }
        }
        if {!$on_layer} continue
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$near && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$near && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach pin [dict get $bins $bx,$by] {
              lassign $pin x1 y1 x2 y2
              if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if {$near} { lappend found $name }
  }
  return $found
}

# Held wires for an ECO's detailed route
# The detailed router rips up and reroutes the neighbours of new wires,
# whatever their wire type or dont_touch, but leaves special nets alone. A
# held net therefore becomes special for the route, with every shape of its
# wire as a special wire, and its own wire is detached and kept aside. Its
# pins are disconnected as well, because the router writes an access point
# back for every connected pin and finds none on a special net's pins
# (DRT-0300, or a crash in dbITerm::setAccessPoint). Its guides go too, or
# the router stops on them (DRT-0218). Ports stay connected.
proc hold_wires {names} {
  set block [ord::get_db_block]
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set decoder [odb::dbWireDecoder]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via \
            [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    # Patches are no path shapes. Their offsets come from the encoded wire
    # (opcode 14), and their layer and origin from the decoder, which meets
    # them in the same order (4 and 5 are points, 8 a patch, 12 the end).
    set offsets {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    if {[llength $offsets]} {
      $decoder begin $wire
      set patch 0
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
        } elseif {$opcode == 5} {
          lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == 8} {
          lassign [lindex $offsets $patch] dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire [$decoder getLayer] \
            [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
          incr patch
        }
      }
      if {$patch != [llength $offsets]} {
        error "hold_wires: $name has [llength $offsets] patches, the decoder found $patch"
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $wire detach
    $net setSpecial
    dict set held $name [list $wire $iterms $guides]
  }
  return $held
}

# Gives a held net back its pins and guides as an ordinary net. With keep
# set, its own wire goes back on exactly as it was; without, the wire is
# destroyed and the net is left to the router.
proc release_wire {name saved keep} {
  set net [[ord::get_db_block] findNet $name]
  lassign $saved wire iterms guides
  $net destroySWires
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  if {$keep} {
    $wire attach $net
  } else {
    odb::dbWire_destroy $wire
  }
  # Each new guide goes to the head of the net's list
  set rect [odb::Rect]
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
    $rect init $x1 $y1 $x2 $y2
    set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# edge of an outline that a pin shape touches
proc edge_of {box x0 y0 x1 y1} {
  if {[$box xMin] == $x0} {
    return left
  } elseif {[$box xMax] == $x1} {
    return right
  } elseif {[$box yMin] == $y0} {
    return bottom
  } elseif {[$box yMax] == $y1} {
    return top
  }
  return none
}

proc block_pin_edge {mterm} {
  set master [$mterm getMaster]
  return [edge_of [$mterm getBBox] 0 0 [$master getWidth] [$master getHeight]]
}

proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  return [edge_of [$bterm getBBox] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# shapes as {layer x0 y0 x1 y1 piece}, where the layers of one via share a piece
# and a segment's length is its long side less its width
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set piece 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr piece
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                          segment$piece]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via$piece]
      }
    }
  }
  return $shapes
}

# master shapes moved to the instance, which the trial places unmirrored
proc placed_box {inst box} {
  lassign [$inst getOrigin] x y
  return [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

proc iterm_shapes {iterm piece} {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [concat [placed_box [$iterm getInst] $box] $piece]
    }
  }
  return $shapes
}

proc bterm_shapes {bterm piece} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $piece]
    }
  }
  return $shapes
}

# grid shapes of a supply net: straps, and the bottom and top layers of each via
proc grid_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] strap]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq $bottom || $layer eq $top} {
          lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [expr {$layer eq $bottom ? "landing" : "via"}]]
        }
      }
    }
  }
  return $shapes
}

proc find_root {name} {
  upvar parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

# number of connected groups, shapes that touch on one layer being connected
proc connected_groups {shapes} {
  array set parent {}
  foreach shape $shapes {
    set parent([lindex $shape 5]) [lindex $shape 5]
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer x0 y0 x1 y1 piece
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other_layer u0 v0 u1 v1 other_piece
      if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        set parent([find_root $piece]) [find_root $other_piece]
      }
    }
  }
  set roots {}
  foreach name [array names parent] {
    dict set roots [find_root $name] 1
  }
  return [dict size $roots]
}

proc inside {shape boxes} {
  lassign $shape layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box other_layer u0 v0 u1 v1
    if {$layer eq $other_layer && $u0 <= $x0 && $x1 <= $u1 && $v0 <= $y0 && $y1 <= $v1} {
      return 1
    }
  }
  return 0
}

proc overlaps {shape boxes} {
  lassign $shape layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box other_layer u0 v0 u1 v1
    if {$layer eq $other_layer && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# faults of a routed trial top, with its figures printed
proc trial_faults {inst drc_report} {
  set block [ord::get_db_block]
  set faults {}

  # router violations
  if {![file exists $drc_report]} {
    return [list "no violation report $drc_report"]
  }
  set violations 0
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  if {$violations > 0} {
    lappend faults "$violations router violations in $drc_report"
  }

  # block placement
  if {[$inst getOrient] ne "R0"} {
    return [list "block placed in [$inst getOrient], and the check reads unmirrored blocks only"]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "block is [$inst getPlacementStatus], not fixed"
  }

  set tracks [dict create]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [iterm_shapes $iterm pin] {
      lassign $shape layer_name x0 y0 x1 y1
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      if {![dict exists $tracks $layer_name]} {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          error "no tracks on $layer_name"
        }
        set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        dict set tracks $layer_name [dict create {*}[concat {*}[lmap value $coordinates {list $value 1}]]]
      }
      set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      if {![dict exists [dict get $tracks $layer_name] $centre]} {
        incr off_track
        if {$off_track <= 10} {
          lappend faults [format "block pin %s on %s is off the top's tracks at (%.3f, %.3f)" \
                            [[$iterm getMTerm] getName] $layer_name [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
        }
      }
    }
  }

  # opens: each signal net joins its top port and its block pin in one piece
  # of wire, on the same edge
  set routed 0
  set wire_length 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr nets
    set name [$net getName]
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] != 1 || [llength $iterms] != 1} {
      lappend faults "net $name has [llength $bterms] top ports and [llength $iterms] block pins"
      continue
    }
    set bterm [lindex $bterms 0]
    set iterm [lindex $iterms 0]
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
      lappend faults "net $name has no wire"
      continue
    }
    set pin_edge [block_pin_edge [$iterm getMTerm]]
    set same_edge [expr {[port_edge $bterm] eq $pin_edge}]
    if {!$same_edge} {
      lappend faults "port $name lies on the [port_edge $bterm] edge of the die, its block pin on the $pin_edge edge"
    }
    set groups [connected_groups [concat $shapes [bterm_shapes $bterm port] [iterm_shapes $iterm pin]]]
    if {$groups != 1} {
      lappend faults "net $name falls into $groups pieces"
    }
    if {!$same_edge || $groups != 1} {
      continue
    }
    incr routed
    foreach shape [lsearch -all -inline -glob -index 5 $shapes segment*] {
      lassign $shape - x0 y0 x1 y1
      set wire_length [expr {$wire_length + abs(($x1 - $x0) - ($y1 - $y0))}]
    }
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "block pin [[$iterm getMTerm] getName] has no net"
    }
  }
  puts [format "trial: %d of %d signal nets routed from port to block pin (%d block signal pins, %d off the tracks), %.1f um of wire, %d router violations" \
          $routed $nets $pins $off_track [um $wire_length] $violations]

  # supplies: every shape of the block's supply pins takes a via from the
  # top grid, and the grid stays out of the block's obstructions except
  # where it stands on a pin of its own net
  set obstructions {}
  foreach box [[$inst getMaster] getObstructions] {
    lappend obstructions [placed_box $inst $box]
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set iterm [$inst findITerm $net_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
      lappend faults "block pin $net_name is not on the top net $net_name"
      continue
    }
    set pins [iterm_shapes $iterm pin]
    set grid [grid_shapes $net]
    set landings [lsearch -all -inline -index 5 $grid landing]
    set reached 0
    set vias 0
    foreach pin $pins {
      set pin_vias 0
      foreach landing $landings {
        if {[inside $landing [list $pin]]} {
          incr pin_vias
        }
      }
      if {$pin_vias == 0} {
        lassign $pin layer x0 y0 x1 y1
        lappend faults [format "%s pin shape on %s at (%.3f, %.3f) to (%.3f, %.3f) takes no via from the top grid" \
                          $net_name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
      } else {
        incr reached
      }
      incr vias $pin_vias
    }
    set intruding 0
    foreach shape $grid {
      if {[overlaps $shape $obstructions] && ![inside $shape $pins]} {
        incr intruding
      }
    }
    if {$intruding > 0} {
      lappend faults "$intruding $net_name grid shapes stand in the block's obstructions off its pins"
    }
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend faults "check_power_grid $net_name: $message"
    }
    puts "trial: $net_name pin shapes reached $reached of [llength $pins], by $vias via arrays"
  }
  return $faults
}

# run alone on a written layout
if {[info exists ::env(RXE_TRIAL_LAYOUT)]} {
  set started [clock milliseconds]
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(RXE_TRIAL_LEF)
  read_def $::env(RXE_TRIAL_LAYOUT)
  set inst [[ord::get_db_block] findInst block]
  if {$inst eq "NULL"} {
    error "the layout has no instance named block"
  }
  set faults [trial_faults $inst $::env(RXE_TRIAL_DRC)]
  puts [format "trial check: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
  }
  if {[llength $faults]} {
    puts "abstract trial: [llength $faults] faults"
    exit 1
  }
  puts "abstract trial: passes"
}

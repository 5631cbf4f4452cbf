source flow/common.tcl
read_db $::env(RXE_METAL_START)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# a change in metal alone: no cell is added, removed, resized or moved, and
# the change only moves pins between nets and onto spare cells
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal edit: no instance $name"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal edit: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "metal edit: the name $name is taken"
  }
  return [touch [odb::dbNet_create $::block $name]]
}

# spares, tie cells and their nets are dont-touch, which guards them from
# repair but also from this edit, so the marks are lifted for the move and
# set again
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend marks $other [$other isDoNotTouch]
    }
  }
  foreach {object kept} $marks {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect [touch $net]
  }
  foreach {object kept} $marks {
    $object setDoNotTouch $kept
  }
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "metal edit: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

# a spare gate is free while its output is open
set taken [dict create]
proc nearest_spare {kind near} {
  lassign [center $near] x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z\]+_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $::taken $name]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal edit: no free spare $kind"
  }
  dict set ::taken [$best getName] 1
  puts [format "metal edit: %s takes %s (%s) at %.1f um from %s" $kind [$best getName] \
          [[$best getMaster] getName] $best_distance [$near getName]]
  return $best
}

# a spare NAND2 of two nets and its spare inverter, both nearest a cell,
# with the NAND2 on a new net and the inverter driving the given net
proc spare_and {near first second name output} {
  set nand [nearest_spare nand2 $near]
  set inverter [nearest_spare inv $near]
  set inverted [new_net ${name}_gated_n]
  move_pin [find_pin $nand A] $first
  move_pin [find_pin $nand B] $second
  move_pin [find_pin $nand Y] $inverted
  move_pin [find_pin $inverter A] $inverted
  move_pin [find_pin $inverter Y] $output
  return [list $nand $inverter $inverted]
}

# the logic gate behind an output port, through the port's buffers
proc port_logic {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "metal edit: no net on port $port"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[find_pin $inst A] getNet]
  }
  error "metal edit: no logic gate behind port $port"
}

# output gated by an input pin: the logic gate's output goes to a spare
# NAND2 with the pin, whose spare inverter then drives the gate's old net,
# so that every load of the output, inside the block too, sees it gated
proc gate_with_pin {port pin_port} {
  set driver [port_logic $port]
  set gate [$driver getInst]
  set gated [$driver getNet]
  set pin_net [[$::block findBTerm $pin_port] getNet]
  set ungated [new_net ${port}_ungated]
  move_pin $driver $ungated
  lassign [spare_and $gate $ungated $pin_net $port $gated] nand inverter gated_n
  puts "metal edit: $port = [$gate getName] and $pin_port, by [$nand getName] and [$inverter getName] onto net [$gated getName]"

  # repair may have merged the gate's term into an OR or NOR that reads
  # both of its inputs; the NAND2's output is the complement of the gated
  # term, so such a cell takes it in place of one of those inputs. Any other
  # kind of cell on both inputs is an error, since its function is unknown.
  if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "metal edit: the gate behind $port is [[$gate getMaster] getName], not a NOR2"
  }
  set inputs [lmap pin {A B} {[find_pin $gate $pin] getNet}]
  set readers [dict create]
  foreach iterm [[lindex $inputs 0] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && ![$iterm isOutputSignal]} {
      dict set readers [$inst getName] $inst
    }
  }
  dict for {name inst} $readers {
    set second ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq [lindex $inputs 1] && [$iterm isInputSignal]} {
        set second $iterm
      }
    }
    if {$second eq ""} {
      continue
    }
    if {![regexp {^N?OR[0-9]x} [[$inst getMaster] getName]]} {
      error "metal edit: $name ([[$inst getMaster] getName]) reads both inputs of the gate behind $port"
    }
    move_pin $second $gated_n
    puts "metal edit: $name ([[$inst getMaster] getName]) reads the gated term of $port"
  }
}

# input gated by another input pin: the port's loads move behind a spare
# NAND2 with the pin and its spare inverter, as if the port were low while
# the pin is low
proc gate_input_with_pin {port pin_port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "metal edit: no net on port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    error "metal edit: port $port has no loads"
  }
  set near [[lindex $loads 0] getInst]
  set pin_net [[$::block findBTerm $pin_port] getNet]
  set gated [new_net ${port}_gated]
  foreach load $loads {
    move_pin $load $gated
  }
  lassign [spare_and $near $net $pin_net $port $gated] nand inverter
  puts "metal edit: $port gated by $pin_port for [llength $loads] loads, by [$nand getName] and [$inverter getName]"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal edit: [$inst getName] has no output"
}

# a revision bit moves from its tie cell to the partner of the other kind
proc move_revision_bit {bit} {
  set cells [insts_named "^ahb\\.u_revision\\.bits\\\[$bit\\\]\\."]
  if {[llength $cells] != 1} {
    error "metal edit: [llength $cells] tie cells for revision bit $bit"
  }
  set tie [lindex $cells 0]
  set partner [find_inst spare_revision_$bit]
  if {[[$tie getMaster] getName] eq [[$partner getMaster] getName]} {
    error "metal edit: revision bit $bit and its partner are both [[$tie getMaster] getName]"
  }
  set tie_pin [output_pin $tie]
  set partner_pin [output_pin $partner]
  set net [$tie_pin getNet]
  if {$net eq "NULL" || [$partner_pin getNet] ne "NULL"} {
    error "metal edit: revision bit $bit is not on its tie cell alone"
  }
  move_pin $tie_pin NULL
  move_pin $partner_pin $net
  puts "metal edit: revision bit $bit from [$tie getName] ([[$tie getMaster] getName]) to [$partner getName] ([[$partner getMaster] getName])"
}

# the change: in_ready and rep_valid low while rst_n is low, since the core
# reset register holds its power-up value until the synchronizer has passed
# the pin, and the report queue held as if rep_ready were low, so that no
# word leaves it unseen; and the revision 0x03 to 0x04
gate_with_pin in_ready rst_n
gate_with_pin rep_valid rst_n
gate_input_with_pin rep_ready rst_n
set revision_before 0x03
set revision_after 0x04
for {set bit 0} {$bit < 8} {incr bit} {
  if {(($revision_before ^ $revision_after) >> $bit) & 1} {
    move_revision_bit $bit
  }
}

# the touched nets lose their wires, and are listed for the router
set names [lsort [dict keys $touched]]
set handle [open $build/metal_touched.txt w]
foreach name $names {
  puts $handle $name
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
puts "metal edit: [llength $names] nets touched: $names"
save_stage metal_edit

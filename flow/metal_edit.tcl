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

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal edit: [$inst getName] has no output"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

# a spare gate is free while its output is open
set taken [dict create]
proc nearest_spare_to {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z\]+_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $::taken $name]} {
      continue
    }
    if {[[output_pin $inst] getNet] ne "NULL"} {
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
  return [list $best $best_distance]
}

proc nearest_spare {kind near} {
  lassign [nearest_spare_to $kind {*}[center $near]] best best_distance
  puts [format "metal edit: %s takes %s (%s) at %.1f um from %s" $kind [$best getName] \
          [[$best getMaster] getName] $best_distance [$near getName]]
  return $best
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

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc input_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the pin's new loads, in the order the change makes them
set pin_loads {}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the core reset: the register behind the synchronizer and every net of its
# buffer tree, each with its polarity (1 where it is high in reset)
set reset_register [insts_named {^core_reset_sync\.reset\$}]
if {[llength $reset_register] != 1} {
  error "metal edit: [llength $reset_register] core reset registers"
}
set reset_polarity [dict create]
set queue [list [list [[find_pin [lindex $reset_register 0] QN] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net polarity
  dict set reset_polarity [$net getName] $polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
      continue
    }
    set output [[output_pin $inst] getNet]
    if {$output ne "NULL" && ![dict exists $reset_polarity [$output getName]]} {
      lappend queue [list $output [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
    }
  }
}
puts "metal edit: the core reset tree has [dict size $reset_polarity] nets"

# an output port's gate is a NOR2 of the core reset and the term that the
# reset closes, low while the port may be open. The change closes the term
# with rst_n too: a spare inverter and a spare NAND2 of its output and the
# pin drive the NOR2's term input, so that the port and every load of the
# NOR2 inside the block see the gated term, with no gate added behind the
# NOR2 or on the later core reset
proc gate_term_with_pin {port pin_port} {
  set gate [[port_logic $port] getInst]
  if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "metal edit: the gate behind $port is [[$gate getMaster] getName], not a NOR2"
  }
  set reset_pins {}
  set term_pins {}
  foreach iterm [input_pins $gate] {
    set name [[$iterm getNet] getName]
    if {[dict exists $::reset_polarity $name] && [dict get $::reset_polarity $name]} {
      lappend reset_pins $iterm
    } else {
      lappend term_pins $iterm
    }
  }
  if {[llength $reset_pins] != 1 || [llength $term_pins] != 1} {
    error "metal edit: the gate behind $port has no single input on the core reset"
  }
  set term_pin [lindex $term_pins 0]
  set term_net [$term_pin getNet]

  set nand [nearest_spare nand2 $gate]
  set inverter [nearest_spare inv $nand]
  set term_high [new_net ${port}_term]
  set closed [new_net ${port}_term_or_reset_pin]
  move_pin [find_pin $inverter A] $term_net
  move_pin [find_pin $inverter Y] $term_high
  move_pin [find_pin $nand A] $term_high
  move_pin [find_pin $nand B] [[$::block findBTerm $pin_port] getNet]
  lappend ::pin_loads [find_pin $nand B]
  move_pin [find_pin $nand Y] $closed
  move_pin $term_pin $closed
  puts "metal edit: $port = [$gate getName] of the core reset and [$term_net getName] or not $pin_port,\
        by [$inverter getName] and [$nand getName]"

  # repair may have merged the port's term into an OR or NOR that reads
  # the term and the core reset, and such a cell takes the gated term. Any
  # other cell that reads both is an error, since its function is unknown.
  foreach iterm [input_pins_of $term_net] {
    set inst [$iterm getInst]
    if {$inst eq $gate || $inst eq $inverter} {
      continue
    }
    set reset_reads {}
    foreach other [input_pins $inst] {
      set name [[$other getNet] getName]
      if {[dict exists $::reset_polarity $name]} {
        lappend reset_reads [dict get $::reset_polarity $name]
      }
    }
    if {[llength $reset_reads] == 0} {
      continue
    }
    if {![regexp {^N?OR[0-9]x} [[$inst getMaster] getName]] || 0 in $reset_reads} {
      error "metal edit: [$inst getName] ([[$inst getMaster] getName]) reads the term of $port and the core reset"
    }
    move_pin $iterm $closed
    puts "metal edit: [$inst getName] ([[$inst getMaster] getName]) reads the gated term of $port"
  }
}

# an input port gated by another input pin: its input buffer moves up to
# the port in place of the hold buffers that stood ahead of it, since the
# two gates delay the port's short paths at least as much, and a spare
# NAND2 with the pin and its spare inverter stand behind the input buffer,
# so that the port still meets a buffer first. The hold buffers stay placed
# out of the path, the last of them with its output open.
proc gate_input_with_pin {port pin_port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "metal edit: no net on port $port"
  }
  set port_net [$bterm getNet]
  set net $port_net
  set bypassed {}
  while {[llength [input_pins_of $net]] == 1} {
    set inst [[lindex [input_pins_of $net] 0] getInst]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      break
    }
    lappend bypassed $inst
    set net [[output_pin $inst] getNet]
  }
  set loads [input_pins_of $net]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "metal edit: no single input buffer behind the hold buffers of $port"
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $bypassed] > 0} {
    move_pin [find_pin $buffer A] $port_net
    move_pin [output_pin [lindex $bypassed end]] NULL
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }

  set buffered [[output_pin $buffer] getNet]
  set loads [input_pins_of $buffered]
  set nand [nearest_spare nand2 $buffer]
  set inverter [nearest_spare inv $nand]
  set inverted [new_net ${port}_gated_n]
  set gated [new_net ${port}_gated]
  foreach load $loads {
    move_pin $load $gated
  }
  move_pin [find_pin $nand A] $buffered
  move_pin [find_pin $nand B] [[$::block findBTerm $pin_port] getNet]
  lappend ::pin_loads [find_pin $nand B]
  move_pin [find_pin $nand Y] $inverted
  move_pin [find_pin $inverter A] $inverted
  move_pin [find_pin $inverter Y] $gated
  puts "metal edit: $port gated by $pin_port behind [$buffer getName] for [llength $loads] loads, by [$nand getName]\
        and [$inverter getName], in place of [llength $bypassed] hold buffers [lmap inst $bypassed {$inst getName}]"
}

# the change's loads of the pin go behind spare buffers, so that the pin
# meets a buffer first: those far from it behind the BUFx4 nearest the
# midpoint of the pin and those loads, since the pin's driver alone leaves
# too slow an edge at the far end of so long a net, and the others behind
# the BUFx2 nearest them
proc buffer_pin_loads {pin_port reach} {
  set bterm [$::block findBTerm $pin_port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
  set groups [dict create far {} near {}]
  foreach iterm $::pin_loads {
    lassign [center [$iterm getInst]] x y
    dict lappend groups [expr {abs($x - $pin_x) + abs($y - $pin_y) > $reach ? "far" : "near"}] $iterm
  }

  foreach {group kind} {far bufx4 near buf} {
    set loads [dict get $groups $group]
    if {[llength $loads] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    if {$group eq "far"} {
      set x [expr {($pin_x + $x) / 2.0}]
      set y [expr {($pin_y + $y) / 2.0}]
    }
    lassign [nearest_spare_to $kind $x $y] buffer length
    set branch [new_net ${pin_port}_$group]
    move_pin [find_pin $buffer A] $net
    move_pin [output_pin $buffer] $branch
    foreach iterm $loads {
      move_pin $iterm $branch
    }
    puts [format "metal edit: %s drives %d %s loads through %s, %.1f um from the point it serves" \
            $pin_port [llength $loads] $group [$buffer getName] $length]
  }
  touch $net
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
gate_term_with_pin in_ready rst_n
gate_term_with_pin rep_valid rst_n
gate_input_with_pin rep_ready rst_n
buffer_pin_loads rst_n 100.0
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

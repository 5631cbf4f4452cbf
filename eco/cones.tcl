source flow/common.tcl
read_db $::env(RXE_ECO_START)
source $::env(RXE_ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]

# instances by name without escapes, as the edits name them
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

# nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
  return $net
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "eco: no instance $name"
  }
  return [dict get $::inst_by_name $name]
}

proc add_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  # the database keeps brackets in names escaped, as the frozen cells have them, so that the DEF and the
  # parasitics do not read them as bus bits
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name could not be made"
  }
  dict set ::inst_by_name $name $inst
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# an input port's net is taken behind its input buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

set ties 0
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      return [output_net [find_inst $name] $pin]
    }
    port {
      return [port_net $name]
    }
    constant {
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [add_inst eco_tie_[incr ::ties] $master]
      lappend ::new_insts [$tie getName]
      return [output_net $tie [expr {$name eq "1" ? "H" : "L"}]]
    }
  }
  error "eco: unknown reference $reference"
}

set new_insts {}

# new registers as scan flops, the scan input on their own output until stitched
set scan_enable [$block findNet scan_en]
foreach item $eco_flops {
  lassign $item name master_name clock
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    error "eco: no scan twin for $master_name"
  }
  set flop [add_inst $name SDFHx${drive}_ASAP7_75t_$flavor]
  [$flop findITerm CLK] connect [reference_net $clock]
  lappend new_insts $name
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [output_net $flop QN]
}

# new cells, then their inputs
foreach item $eco_cells {
  lassign $item name master_name
  add_inst $name $master_name
  lappend new_insts $name
}
foreach item $eco_connections {
  lassign $item name pin reference
  [[find_inst $name] findITerm $pin] connect [touch [reference_net $reference]]
}

# a changed input behind repeaters keeps them: where every load of a net moves to one new driver and the net hangs
# from a chain of buffers and inverter pairs, the chain's input moves instead, since the frozen layout sized and
# placed the chain for that wire
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_key {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
set moves [dict create]
foreach item $eco_rewires {
  lassign $item target pin reference
  if {$target ne "port"} {
    dict lappend moves $reference "$target/$pin"
  }
}
set behind_chain [dict create]
set chain_moves {}
dict for {reference keys} $moves {
  set nets [dict create]
  foreach key $keys {
    set slash [string last / $key]
    set iterm [[find_inst [string range $key 0 [expr {$slash - 1}]]] findITerm [string range $key [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set loads {}
    set every 1
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        lappend loads [pin_key $other]
        if {[lsearch -exact $keys [pin_key $other]] < 0} {
          set every 0
        }
      }
    }
    if {!$every || [llength [$net getBTerms]] > 0} {
      continue
    }
    set top NULL
    set inversions 0
    set current $net
    while {true} {
      set driver [net_driver $current]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        incr inversions
      }
      if {$inversions % 2 == 0} {
        set top $input
      }
      set current [$input getNet]
      if {$current eq "NULL" || [llength [$current getITerms]] != 2 || [llength [$current getBTerms]] > 0} {
        break
      }
    }
    if {$top ne "NULL"} {
      foreach key $loads {
        dict set behind_chain $key 1
      }
      lappend chain_moves [list $top $reference]
    }
  }
}

# changed register, gate and macro inputs and output ports move to their new drivers
set released {}
foreach move $chain_moves {
  lassign $move iterm reference
  set net [touch [reference_net $reference]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend released [touch $old]
}
puts "eco cones: [llength $chain_moves] repeater chains kept for [dict size $behind_chain] moved inputs"
foreach item $eco_rewires {
  lassign $item target pin reference
  if {[dict exists $behind_chain "$target/$pin"]} {
    continue
  }
  set net [touch [reference_net $reference]]
  if {$target eq "port"} {
    set bterm [$block findBTerm $pin]
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "eco: output $pin has no output buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set iterm [[find_inst $target] findITerm $pin]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend released [touch $old]
  }
}

# registers that the patch removes
foreach name $eco_removed_flops {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend released [touch $net]
    }
  }
  odb::dbInst_destroy $inst
}

# dead gates: logic whose outputs drive nothing, back from the released nets
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
set swept {}
set work $released
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[catch {$net getName}]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]] || ![drives_nothing $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend work [touch $input]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend swept "[string map {\\ {}} [$inst getName]] [$master getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}

set report [open $build/eco_touched.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $report $name
  }
}
close $report

set report [open $build/eco_new.txt w]
foreach name $new_insts {
  puts $report $name
}
close $report

set report [open $build/eco_swept.txt w]
foreach line $swept {
  puts $report $line
}
close $report
puts "eco cones: [llength $eco_flops] flops and [llength $eco_cells] cells added, [llength $eco_rewires] pins moved, \
[llength $swept] dead cells swept"

global_connect
save_stage eco_cones

source flow/common.tcl
load_stage eco_cones

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc read_lines {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $lines
}

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set new_insts [lmap name [read_lines $build/eco_new.txt] {dict get $inst_by_name $name}]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set touched [dict create]
foreach name [read_lines $build/eco_touched.txt] {
  dict set touched $name 1
}

# fillers are taken out and kept, to be put back where no new cell lands
set fillers [open $build/eco_fillers.txt w]
set filler_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    puts $fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr filler_count
  }
}
close $fillers
puts "eco place: $filler_count fillers taken out"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock gate or port above a clock net, through the tree's buffers
proc clock_group {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# first place of a new cell: the middle of the placed cells that it connects to, over nets of a few pins
proc neighbour_centre {inst {limit 40}} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $new_insts
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {[llength $centre] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
# a cell on wide nets alone goes to the middle of all that it connects to
foreach inst $unplaced {
  set centre [neighbour_centre $inst 1000000]
  if {[llength $centre] > 0} {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
  }
}
# a few rounds of moving each new cell to the middle of its neighbours, now that all have a place
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set centre [neighbour_centre $inst]
    if {[llength $centre] == 0} {
      set centre [neighbour_centre $inst 1000000]
    }
    if {[llength $centre] > 0} {
      $inst setLocation {*}$centre
    }
  }
}
if {[llength $unplaced] > 0} {
  error "eco place: [llength $unplaced] new cells connect to nothing placed, first [[lindex $unplaced 0] getName]"
}

# flops of the layout by clock group and by domain
set flops_by_group [dict create]
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new $inst]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend flops_by_group [clock_group $clock] $inst
  dict lappend flops_by_domain [clock_port $clock] $inst
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach candidate $candidates {
    lassign [$candidate getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# chain positions, to renumber the chain list
set chains {}
set chain_of [dict create]
set current {}
foreach line [read_lines $::env(RXE_ECO_CHAINS)] {
  if {[string match "chain *" $line]} {
    lappend chains [list $line {}]
    continue
  }
  set index [expr {[llength $chains] - 1}]
  lset chains $index 1 [concat [lindex $chains $index 1] [list [string trim $line]]]
}

# each new flop hangs on the leaf of the nearest flop under the same clock gate, and enters the scan chain of
# the nearest flop of its own clock domain, just ahead of it
set stitched {}
foreach inst $new_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [[$inst findITerm CLK] getNet]
  set group [clock_group $root]
  set domain [clock_port $root]
  if {![dict exists $flops_by_group $group] || ![dict exists $flops_by_domain $domain]} {
    error "eco place: no flop of clock group '$group' or domain '$domain' for [$inst getName]"
  }
  set leaf [[[nearest $inst [dict get $flops_by_group $group]] findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1

  set next [nearest $inst [dict get $flops_by_domain $domain]]
  # the test enable from the same branch of its tree as the flop ahead of which it is stitched
  set enable [[$next findITerm SE] getNet]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] 1
  set scan_in [$next findITerm SI]
  set chain_net [$scan_in getNet]
  set own [[$inst findITerm QN] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in disconnect
  $scan_in connect $own
  dict set touched [$chain_net getName] 1
  dict set touched [$own getName] 1

  set name [string map {\\ {}} [$inst getName]]
  set next_name [string map {\\ {}} [$next getName]]
  set found 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set members [lindex $chains $index 1]
    set position [lsearch -exact $members $next_name]
    if {$position >= 0} {
      lset chains $index 1 [linsert $members $position $name]
      set found 1
      break
    }
  }
  if {!$found} {
    error "eco place: $next_name is on no scan chain"
  }
  lappend stitched "$name $domain [string map {\\ {}} [$leaf getName]] ahead of $next_name"
}

set report [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain header members
  lassign $header - index domain scan_in scan_out
  puts $report "chain $index $domain $scan_in $scan_out [llength $members]"
  foreach member $members {
    puts $report "  $member"
  }
}
close $report
foreach line $stitched {
  puts "eco place: flop $line"
}

# new cells legalized around the frozen ones, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of the new cells join the ones to route
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set report [open $build/eco_touched.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $report $name
  }
}
close $report

set moved 0
foreach inst $new_insts {
  set centre [neighbour_centre $inst]
  if {[llength $centre] == 0} {
    set centre [neighbour_centre $inst 1000000]
  }
  lassign $centre x y
  lassign [$inst getLocation] inst_x inst_y
  set moved [expr {max($moved, (abs($inst_x - $x) + abs($inst_y - $y)) / double($unit))}]
}
puts [format "eco place: %d new cells placed, at most %.1f um from the middle of their neighbours" \
        [llength $new_insts] $moved]

global_connect
save_stage eco_place

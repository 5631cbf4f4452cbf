source flow/common.tcl
load_stage eco_place
set ::clock_tree_built 1

set block [ord::get_db_block]

proc read_lines {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $lines
}

# wires from OpenROAD's extraction, as sign-off extracts them
proc extract_wires {name} {
  write_def $::build/${name}_extract.def
  exec env RXE_EXTRACT_DEF=$::build/${name}_extract.def RXE_EXTRACT_SPEF=$::build/$name.spef \
    openroad -no_init -no_splash -exit -threads $::threads flow/extract.tcl > $::build/${name}_extract.log 2>@1
  file delete $::build/${name}_extract.def
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::build/$name.spef
  }
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  return [lsort $pins]
}

proc route_touched {touched round} {
  foreach name $touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # a pin taken off and put back marks the net for the incremental global route, since the edits were
    # made in an earlier stage
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $::build/eco_route_${round}_congestion.rpt
  set stop_file $::build/eco_route.stop
  file delete $stop_file
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::build/eco_route_${round}_drc.rpt \
    -droute_time_limit $::route_time_limit -droute_stop_file $stop_file -verbose 1
  if {![file exists $::build/eco_route_${round}_drc.rpt]} {
    error "the router wrote no violation report"
  }
  set violations 0
  set report [open $::build/eco_route_${round}_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  puts "eco route $round: [llength $touched] nets routed again, $violations violations"
  if {$violations > 0} {
    write_db $::build/eco_failed.odb
    error "$violations routing violations remain"
  }
}

# first round: the nets that the new cells and the moved pins touch
set touched [read_lines $build/eco_touched.txt]
global_route -start_incremental
route_touched $touched first
check_antennas
global_connect

extract_wires eco_first
load_timing
report_corners eco_first
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair only where the change broke timing or a design rule, with the flow's margins
proc misses {} {
  if {[worst_slack -max] < $::setup_margin || [worst_slack -min] < 0} {
    return 1
  }
  foreach kind {max_slew_violation_count max_capacitance_violation_count max_fanout_violation_count} {
    if {[sta::$kind] > 0} {
      return 1
    }
  }
  return 0
}

set new_cells [dict create]
foreach name [read_lines $build/eco_new.txt] {
  dict set new_cells $name 1
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [string map {\\ {}} [$inst getName]]]} {
    lappend frozen_cells $inst
  }
}

# the change adds a few hundred cells to a block of tens of thousands, so area does not limit the repair
set_opt_config -area_per_period 20

set repaired {}
set pinned [dict create]
set cells_start [dict create]
foreach inst [$block getInsts] {
  dict set cells_start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# each round closes most of what is left, so up to five are run
for {set round 1} {$round <= 5 && [misses]} {incr round} {
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # the first round leaves the start cells as they are, and later rounds may also resize them, except those
  # that an earlier round had to set back
  foreach inst $frozen_cells {
    $inst setDoNotTouch [expr {$round == 1 || [dict exists $pinned [$inst getName]]}]
  }
  global_route -start_incremental
  repair_design
  # on a routed block the default setup repair only resizes a few cells and may move others, so the moves are
  # named: sizes, buffers and swaps, and no cell moves. the routed result came out 17 to 34 ps below the repair's
  # estimate on the new paths, so the repair aims 40 ps above the flow's margin
  repair_timing -setup -setup_margin [expr {$setup_margin + 40.0}] -sequence size,buffer,swap,vt_swap -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $frozen_cells {
    $inst setDoNotTouch 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # a resized start cell that the legalizer had to move takes back its master and its place, and the new cells
  # are legalized around it
  set reverted 0
  foreach inst $frozen_cells {
    lassign [dict get $cells_start [$inst getName]] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict set pinned [$inst getName] 1
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr reverted
    }
  }
  if {$reverted > 0} {
    puts "eco repair $round: $reverted resized start cells set back"
    foreach inst $frozen_cells {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $frozen_cells {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      lappend touched $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched [$net getName]
        }
      }
    }
  }
  route_touched [lsort -unique $touched] repair_$round
  check_antennas
  global_connect
  extract_wires eco_repair_$round
  report_corners eco_repair_$round
}
if {[misses]} {
  puts "eco repair: misses remain after [expr {$round - 1}] rounds"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_start $name]} {
    lappend repaired "[string map {\\ {}} $name] $master new"
  } elseif {[dict get $cells_start $name] ne [list $master [$inst getLocation] [$inst getOrient]]} {
    lappend repaired "[string map {\\ {}} $name] $master resized"
  }
}
set report [open $build/eco_repaired.txt w]
foreach line $repaired {
  puts $report $line
}
close $report
puts "eco repair: [llength $repaired] cells added or resized"

save_stage eco
extract_wires eco
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

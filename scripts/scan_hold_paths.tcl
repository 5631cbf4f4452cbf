source flow/common.tcl
set stage $::env(RXE_STAGE)
load_stage $stage
set ::clock_tree_built 1
load_timing

if {[info exists ::env(RXE_SPEF)]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(RXE_SPEF)
  }
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set corner fast
if {[info exists ::env(RXE_PATH_CORNER)]} {
  set corner $::env(RXE_PATH_CORNER)
}

source scripts/clock_branch.tcl

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

# how two neighbours in a chain share their clock
proc pairing {launch capture} {
  lassign $launch leaf_a gate_a tap_a
  lassign $capture leaf_b gate_b tap_b
  if {$leaf_a eq $leaf_b} {
    return same_leaf
  }
  if {$tap_a ne $tap_b} {
    return other_tap
  }
  if {$gate_a eq $gate_b} {
    return [expr {$gate_a eq "-" ? "same_tap_free" : "same_gate"}]
  }
  if {$gate_a eq "-" || $gate_b eq "-"} {
    return gated_free
  }
  return other_gate
}

set scan_pins {}
set branches [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_pins [get_pins [string map {\\ {}} [$inst getName]]/SI]
    dict set branches [string map {\\ {}} [$inst getName]] [clock_branch $inst]
  }
}

set ends [find_timing_paths -path_delay min -corner $corner -to $scan_pins \
            -group_path_count [llength $scan_pins] -endpoint_path_count 1]

set table [open $::env(RXE_PATHS) w]
puts $table [join {endpoint startpoint kind slack_ps launch_ps capture_ps skew_ps path_ps hold_ps crpr_ps \
                     hold_cells data_cells distance_um launch_leaf launch_gate launch_tap capture_leaf capture_gate capture_tap} \t]
set summary [dict create]
foreach end $ends {
  set end_pin [$end pin]
  set end_name [get_full_name [get_cells -of_objects $end_pin]]
  set hold_cells 0
  set data_cells 0
  set start_name -
  set launch_ps 0.0
  foreach pin [lrange [[$end path] pins] 1 end] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      set start_name $name
      break
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match */CLK $name] && [dict exists $branches $cell]} {
      set start_name $cell
      set launch_ps [get_property $pin arrival_min_rise]
      break
    }
    if {[string match */A $name]} {
      incr data_cells
      if {[string match hold* $cell]} {
        incr hold_cells
      }
    }
  }
  set capture [dict get $branches $end_name]
  if {[dict exists $branches $start_name]} {
    set launch [dict get $branches $start_name]
    set kind [pairing $launch $capture]
    lassign [center [$block findInst $start_name]] x0 y0
    lassign [center [$block findInst $end_name]] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  } else {
    set launch {- - -}
    set kind port
    set distance 0.0
  }
  set capture_ps [expr {[$end target_clk_arrival] * 1e12}]
  set slack_ps [expr {[$end slack] * 1e12}]
  # skew net of the pessimism removed on the shared part of the tree
  set skew_ps [expr {$kind eq "port" ? 0.0 : $capture_ps + [$end check_crpr] * 1e12 - $launch_ps}]
  puts $table [join [list $end_name $start_name $kind [format %.2f $slack_ps] [format %.2f $launch_ps] \
                       [format %.2f $capture_ps] [format %.2f $skew_ps] \
                       [format %.2f [expr {[$end data_arrival_time] * 1e12 - $launch_ps}]] [format %.2f [expr {[$end margin] * 1e12}]] \
                       [format %.2f [expr {[$end check_crpr] * 1e12}]] $hold_cells $data_cells [format %.2f $distance] \
                       {*}$launch {*}$capture] \t]
  if {![dict exists $summary $kind]} {
    dict set summary $kind {endpoints 0 buffered 0 hold_cells 0 skew 0.0}
  }
  dict update summary $kind entry {
    dict incr entry endpoints
    dict incr entry hold_cells $hold_cells
    dict incr entry buffered [expr {$hold_cells > 0}]
    dict set entry skew [expr {[dict get $entry skew] + $skew_ps}]
  }
}
close $table

puts "scan hold paths of $stage at $corner: [llength $ends] scan inputs, table $::env(RXE_PATHS)"
puts [format "%-14s %9s %9s %10s %14s" pairing endpoints buffered hold_cells "mean_skew_ps"]
dict for {kind entry} $summary {
  puts [format "%-14s %9d %9d %10d %14.1f" $kind [dict get $entry endpoints] [dict get $entry buffered] \
          [dict get $entry hold_cells] [expr {[dict get $entry skew] / [dict get $entry endpoints]}]]
}

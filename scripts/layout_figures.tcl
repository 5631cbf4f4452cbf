set_thread_count $::env(RXE_THREADS)

# slow corner only, so that every arrival below belongs to it
foreach lef $::env(RXE_LEF) {
  read_lef $lef
}
foreach liberty $::env(RXE_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(RXE_LAYOUT)
read_sdc $::env(RXE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RXE_SPEF)

# utilization of the core by every cell but fill, and of the area that macros leave
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "FIGURE cell_utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# late arrival of each clock at the clock pins of its flops and macros, with the derate of the constraints
foreach clock {clk hclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach {kind arrivals} [list flop $flops macro $macros] {
    set count [llength $arrivals]
    puts "FIGURE ${clock}_${kind}_pins $count"
    if {$count == 0} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
    puts [format "FIGURE ${clock}_${kind}_insertion_ps %.1f %.1f %.1f" [lindex $sorted 0] $mean [lindex $sorted end]]
  }
}

# skew between related registers, as the timer reports it
report_clock_skew -setup
report_clock_skew -hold

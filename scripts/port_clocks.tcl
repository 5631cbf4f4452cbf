source flow/common.tcl
load_stage $::env(RXE_STAGE)
set ::clock_tree_built 1
set ::env(RXE_SCAN_EN) 0
load_timing
read_spef -corner [dict keys $corners] $::env(RXE_SPEF)

# clock arrival midway between early and late, which takes the derate out
proc arrival_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_clock]} {
    return $pin
  }
  set inst [get_cells -of_objects $pin]
  set clock_pins {}
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
      lappend clock_pins $candidate
    }
  }
  if {[llength $clock_pins] != 1} {
    error "no single clock pin on [get_full_name $inst]"
  }
  return $clock_pins
}

# port registers: the flops that an input reaches first and that drive an output
proc port_registers {ports direction} {
  set pins {}
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      dict set pins [get_full_name [clock_pin_of $end]] 1
    }
  }
  if {[dict size $pins] == 0} {
    error "no registers on the ports $ports"
  }
  return [dict keys $pins]
}

lassign [at_mean_arrival clk] - - - reference
set reference_ps [arrival_ps $reference]
puts [format "port clocks %s: reference %s at %.1f ps" [dict keys $corners] [get_full_name $reference] $reference_ps]

set groups {
  "feedthrough first stage, data" {ft_in_data[*]} in
  "feedthrough first stage, valid" {ft_in_valid} in
  "feedthrough second stage" {ft_out_valid ft_out_data[*]} out
  "byte stream inputs" {in_valid in_data[*] in_keep[*] in_flow[*] in_sop in_eop} in
  "byte stream ready" {in_ready} out
  "report outputs" {rep_valid rep_data[*]} out
  "report ready" {rep_ready} in
}
foreach {name ports direction} $groups {
  set arrivals [lmap pin [port_registers $ports $direction] {arrival_ps [get_pins $pin]}]
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "port clocks %s: %-32s %5d flops, %+7.1f %+7.1f %+7.1f ps against the reference" \
          [dict keys $corners] $name [llength $arrivals] [expr {[lindex $sorted 0] - $reference_ps}] \
          [expr {$mean - $reference_ps}] [expr {[lindex $sorted end] - $reference_ps}]]
}

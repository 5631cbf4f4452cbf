foreach file $::env(RXE_CHECK_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(RXE_CHECK_NETLIST)
link_design $::env(RXE_TOP)
read_spef $::env(RXE_CHECK_SPEF)
read_sdc $::env(RXE_CHECK_SDC)
set_propagated_clock [all_clocks]

# a block's timing view leaves clock uncertainty to the design that uses it
set_clock_uncertainty 0 [all_clocks]

# one line a path, in the constraints' time unit
puts "unit [sta::time_sta_ui 1e-12]"
proc cell_at {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_name [[$pin instance] cell]]
}

# the view derates clock-to-output arcs by the cells' factor, which holds only if no sram starts such a path
set outputs {}
foreach port $::env(RXE_CHECK_PORTS) {
  set object [get_ports -quiet $port]
  if {$object ne "" && [get_property $object direction] eq "output"} {
    lappend outputs $object
  }
}
set starts {}
if {[llength $outputs]} {
  set starts [get_fanin -to $outputs -startpoints_only -flat]
}
set macro_starts 0
foreach start $starts {
  if {![$start is_top_level_port] && [string match fakeram* [get_name [[$start instance] cell]]]} {
    puts "macro_start pin=[get_full_name $start]"
    incr macro_starts
  }
}
puts "output_fanin starts=[llength $starts] macros=$macro_starts"

set checked 0
foreach port $::env(RXE_CHECK_PORTS) {
  incr checked
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    puts "missing port=$port"
    continue
  }
  set direction [get_property $object direction]
  set found 0
  set to_output 0
  foreach transition {rise fall} {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${transition}_from $object -path_delay $delay -group_path_count 20]
      } else {
        set ends [find_timing_paths -${transition}_to $object -path_delay $delay -group_path_count 20]
      }
      foreach end $ends {
        set start [[$end path] start_path]
        set clock [$end target_clk]
        if {[$end is_path_delay]} {
          set kind path_delay
          if {[[$end pin] is_top_level_port]} {
            set to_output 1
          }
        } elseif {[$end is_output_delay]} {
          set kind output
        } elseif {[$end is_check]} {
          set kind check
        } else {
          set kind other
        }
        set fields [list port=$port direction=$direction transition=$transition delay=$delay kind=$kind \
                      role=[string map {" " _} [$end check_role]] \
                      clock=[expr {$clock eq "NULL" ? "none" : [get_name $clock]}] \
                      period=[expr {$clock eq "NULL" ? 0 : [get_property $clock period]}] \
                      slack=[sta::time_sta_ui [$end slack]] start_arrival=[sta::time_sta_ui [$start arrival]] \
                      arrival=[sta::time_sta_ui [$end data_arrival_time]] \
                      start_cell=[cell_at [$start pin]] end_cell=[cell_at [$end pin]]]
        puts "path [join $fields]"
        incr found
      }
    }
  }

  # an input with a path to an output under a path exception has a combinational arc in the view, which the
  # check compares with the path's delay; its early paths carry no constraint, so they are searched as such
  if {$direction eq "input" && $to_output} {
    foreach transition {rise fall} {
      foreach delay {max min} {
        foreach end [find_timing_paths -${transition}_from $object -to [all_outputs] -path_delay $delay \
                       -unconstrained -group_path_count 20] {
          set start [[$end path] start_path]
          set fields [list port=$port transition=$transition delay=$delay end=[get_full_name [$end pin]] \
                        end_transition=[expr {[$end end_transition] eq "^" ? "rise" : "fall"}] \
                        start_arrival=[sta::time_sta_ui [$start arrival]] arrival=[sta::time_sta_ui [$end data_arrival_time]]]
          puts "through [join $fields]"
        }
      }
    }
  }

  # a port without paths is told apart by what it reaches, so that the check can judge it
  if {$found == 0} {
    if {$direction eq "input"} {
      set reach [llength [get_fanout -from $object -flat -endpoints_only]]
    } else {
      set reach [llength [get_fanin -to $object -flat -startpoints_only]]
    }
    puts "no_path port=$port direction=$direction reach=$reach"
  }
}
puts "checked ports=$checked"

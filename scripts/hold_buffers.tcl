source flow/common.tcl
load_stage $::env(RXE_STAGE)
set ::clock_tree_built 1
set ::env(RXE_SCAN_EN) 0
load_timing
set block [ord::get_db_block]

source scripts/clock_branch.tcl

proc link_class {launch capture} {
  lassign $launch leaf_a gate_a tap_a
  lassign $capture leaf_b gate_b tap_b
  if {$leaf_a eq $leaf_b} {
    return "same leaf"
  }
  if {$tap_a eq $tap_b && $gate_a eq $gate_b && $gate_a ne "-"} {
    return "same gate"
  }
  return "other gate or tap"
}

proc cell_of {pin} {
  return [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
}

# each buffer that hold repair or the hold split inserted, by the paths it delays
set classes [dict create]
set table [open $::env(RXE_TABLE) w]
puts $table "buffer\tmaster\tclass\tstartpoints\tendpoints\tports"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold(_split_)?[0-9]+$} $name]} {
    continue
  }
  set starts [get_fanin -to [get_pins $name/A] -startpoints_only -flat]
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  set ports {}
  foreach pin [concat $starts $ends] {
    if {[get_property $pin is_port]} {
      lappend ports [get_full_name $pin]
    }
  }
  if {[llength [lsearch -all -glob $ports ft_in_*]] > 0} {
    set class "feedthrough inputs"
  } elseif {[llength $ports] > 0} {
    set class "other ports"
  } elseif {[llength $ends] > 0 && [llength [lsearch -all -not -glob [lmap pin $ends {get_full_name $pin}] */SI]] == 0} {
    set class ""
    foreach start $starts {
      foreach end $ends {
        set kind [link_class [clock_branch [cell_of $start]] [clock_branch [cell_of $end]]]
        if {$class eq "" || $kind eq "other gate or tap" || ($kind eq "same gate" && $class eq "same leaf")} {
          set class $kind
        }
      }
    }
    if {$class eq ""} {
      error "no scan link through $name"
    }
    set class "scan, $class"
  } else {
    set class functional
  }
  dict incr classes $class
  set buses [lsort -unique [lmap port $ports {regsub {\[[0-9]+\]$} $port {}}]]
  puts $table [join [list $name [[$inst getMaster] getName] $class [llength $starts] [llength $ends] [join $buses ,]] \t]
}
close $table

set total 0
foreach class {"scan, same leaf" "scan, same gate" "scan, other gate or tap" "feedthrough inputs" "other ports" functional} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts [format "hold buffers %-24s %6d" $class $count]
  incr total $count
}
if {$total != [tcl::mathop::+ 0 {*}[dict values $classes]]} {
  error "a hold buffer fell in no class"
}
puts [format "hold buffers %-24s %6d" all $total]

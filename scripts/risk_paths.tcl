source flow/common.tcl
load_stage $::env(RXE_STAGE)
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RXE_SPEF)
}
load_timing

# sta objects of odb instances, found by exact name
proc sta_cells {insts} {
  set found {}
  foreach inst $insts {
    lappend found [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]]]
  }
  return $found
}

proc registers {pattern} {
  set found {}
  foreach inst [insts_named $pattern] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no registers match $pattern"
  }
  return [sta_cells $found]
}

proc macro_pins {insts pattern} {
  set found {}
  foreach inst $insts {
    set cell [sta_cells [list $inst]]
    foreach pin [get_pins -of_objects $cell -filter "direction != internal"] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# worst setup path of each corner between two sets, in ps
proc worst {label args} {
  foreach corner [dict keys $::corners] {
    set paths [sta::find_timing_paths -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 \
                 {*}$args]
    if {[llength $paths] == 0} {
      error "no path for $label"
    }
    set path [lindex $paths 0]
    puts [format "risk %s %s: slack %.1f ps, %s to %s" $label $corner [expr {[$path slack] * 1e12}] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

set slots [symbol_slots]
set groups [expr {[dict size $slots] / 4}]

# chain links between neighbouring groups
for {set group 0} {$group < $groups - 1} {incr group} {
  set next [expr {$group + 1}]
  worst "chain group $group to $next" -from [registers "^groups\\\[$group\\\]\\."] \
    -to [registers "^groups\\\[$next\\\]\\."]
}

# byte address from the ingress to its four symbol srams, all and the
# farthest, and every path into the address pins
set ingress [registers {^ingress\.}]
worst "byte address" -from $ingress -to [macro_pins [insts_of $symbol_master] addr_in*]
worst "byte address farthest" -from $ingress \
  -to [macro_pins [list [dict get $slots [list [expr {$groups - 1}] 3]]] addr_in*]
worst "symbol address pins" -to [macro_pins [insts_of $symbol_master] addr_in*]

# symbol sram reads through the four lanes into the hit queue
worst "symbol read" -from [macro_pins [insts_of $symbol_master] rd_out*]

# context bus, save into the store and restore out of it
worst "context save" -to [macro_pins [insts_of $context_master] wd_in*]
worst "context restore" -from [macro_pins [insts_of $context_master] rd_out*]

# feedthrough across the macro field
set first [registers {^feedthrough\.first_}]
set second [registers {^feedthrough\.second_}]
worst "feedthrough in" -from [get_ports {ft_in_*}] -to $first
worst "feedthrough across" -from $first -to $second
worst "feedthrough out" -from $second -to [get_ports {ft_out_*}]

# boxes for the track use of the routed wires: the bands, the middle pair
# of each group and the backs of the pairs between neighbouring groups
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [um_box [dict get $slots {0 0}]] - band_y0 - band_y1
puts [format "risk box north_band %.2f %.2f %.2f %.2f" $core_x0 [expr {$band_y1 + $edge_halo}] $core_x1 $core_y1]
puts [format "risk box south_band %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 [expr {$band_y0 - $edge_halo}]]
for {set group 0} {$group < $groups} {incr group} {
  set west [um_box [dict get $slots [list $group 1]]]
  set east [um_box [dict get $slots [list $group 2]]]
  puts [format "risk box group_%d_middle %.2f %.2f %.2f %.2f" $group [lindex $west 0] $band_y0 [lindex $east 2] $band_y1]
  if {$group < $groups - 1} {
    set west [um_box [dict get $slots [list $group 3]]]
    set east [um_box [dict get $slots [list [expr {$group + 1}] 0]]]
    puts [format "risk box link_%d_%d %.2f %.2f %.2f %.2f" $group [expr {$group + 1}] [lindex $west 0] $band_y0 \
            [lindex $east 2] $band_y1]
  }
}

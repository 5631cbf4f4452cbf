source flow/common.tcl

# a scratch session from the edited DEF, since the router holds no wire of
# a plain net: it rips up and moves neighbours and clock trunks, whatever
# their wire type. Every net that the edit left alone is made special with
# its shapes, so that the router sees them as fixed metal, and only the
# touched nets are routed.
read_def $build/metal_edit.def
set block [ord::get_db_block]

set handle [open $build/metal_touched.txt]
set touched [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {[llength $touched] == 0} {
  error "metal route: no touched nets"
}
set is_touched [dict create]
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "metal route: no net $name"
  }
  dict set is_touched $name 1
}

# held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set unwired 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unwired
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal route: held net [$net getName] has a via that is not a technology via"
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $held_shapes shapes, $unwired held without wires, [llength $touched] nets to route"

# the touched nets, on the signal layers of the base layout
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/metal_route_congestion.rpt -verbose
set stop_file $build/metal_route.stop
file delete $stop_file
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/metal_route_drc.rpt \
  -droute_time_limit $route_time_limit -droute_stop_file $stop_file -verbose 1

if {![file exists $build/metal_route_drc.rpt]} {
  error "the router wrote no violation report"
}
set violations 0
set report [open $build/metal_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "metal route: $violations violations"

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$violations > 0 || [llength $unrouted] > 0} {
  error "metal route: $violations violations, unrouted: $unrouted"
}
write_def $build/metal_route.def

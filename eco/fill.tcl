source flow/common.tcl
load_stage eco

set block [ord::get_db_block]
set db [ord::get_db]

# cells that stand where fill was: new and repair cells
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# the fillers of the frozen layout go back where they fit, the rest of each gap gets new ones
set handle [open $build/eco_fillers.txt]
set restored 0
set dropped 0
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span other_x0 other_x1
      if {$other_x0 < $x1 && $x < $other_x1} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
puts "eco fill: $restored fillers back in place, $dropped under new cells"

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage fill

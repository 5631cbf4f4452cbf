source flow/common.tcl
source scripts/abstract_trial_check.tcl
set started [clock milliseconds]

# block abstract and the top around it
read_lef $::env(RXE_TRIAL_LEF)
read_verilog $::env(RXE_TRIAL_NETLIST)
link_design rxe_trial

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set inst [$block findInst block]
if {$inst eq "NULL"} {
  error "the top netlist has no instance named block"
}
set master [$inst getMaster]
set block_width [expr {[$master getWidth] / double($unit)}]
set block_height [expr {[$master getHeight] / double($unit)}]

# die
# every track pattern of the kit and the row height repeat after 8.64 um, so
# a block origin on that step puts the block's pins on the top's tracks
set origin_step 8.64
set block_margin [expr {2 * $origin_step}]
set die_width [expr {$block_width + 2 * $block_margin}]
set die_height [expr {$block_height + 2 * $block_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# the top holds no standard cells, so it keeps no rows
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

$inst setOrigin [expr {round($block_margin * $unit)}] [expr {round($block_margin * $unit)}]
$inst setPlacementStatus FIRM
puts [format "trial: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $block_margin $block_margin]

# top ports on the edge of their block pin
set edge_ports {}
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
    continue
  }
  set edge [block_pin_edge [$iterm getMTerm]]
  if {$edge eq "none"} {
    error "block pin [[$iterm getMTerm] getName] stands off every edge"
  }
  dict lappend edge_ports $edge [[$iterm getNet] getName]
}
dict for {edge ports} $edge_ports {
  set_io_pin_constraint -pin_names $ports -region $edge:*
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# top grid
# pad is the only layer above the block's m9 straps, so pad straps cross the
# block and land on them through v9, and m8 and m9 straps serve the top around it
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_spacing 2.0
set top_strap_pitch 17.28
set pad_width 2.7
set pad_pitch 21.6
define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -spacing $strap_spacing -pitch $strap_m8_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -spacing $strap_spacing -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer Pad -width $pad_width -spacing $strap_spacing -pitch $pad_pitch -offset 4.0
add_pdn_connect -grid top -layers {M8 M9}
add_pdn_connect -grid top -layers {M9 Pad}

define_pdn_grid -name block -macro -instances [$inst getName] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# signal routes
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $build/rxe_trial_congestion.rpt -verbose
detailed_route -output_drc $build/rxe_trial_drc.rpt -verbose 1
write_def $build/rxe_trial.def
puts [format "trial layout: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]


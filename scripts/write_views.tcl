source flow/common.tcl
load_stage fill
set ::clock_tree_built 1
load_timing
set level $::env(RXE_LEVEL)

# netlists
write_verilog $build/$level.v
write_verilog -include_pwr_gnd $build/${level}_power.v

# block abstract
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# pin table, one row a pin shape, sides found against the die
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        error "pin [$bterm getName] stands off every edge of the die"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
      lappend pins [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] \
                      [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "port [$bterm getName] has no pin shape"
  }
}
set table [open $build/${level}_pins.csv w]
puts $table "port,direction,side,layer,x_um,y_um"
foreach pin [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $pins]]] {
  lassign $pin side along name direction layer x y
  puts $table [join [list $name $direction $side $layer $x $y] ,]
}
close $table
puts "pin table $build/${level}_pins.csv: [llength $pins] pins"

# the platform gives m8 and m9 no resistance, which stops any drop analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# parasitics, from OpenROAD's extraction of the final layout as sign-off extracts it;
# the router's own extraction read the total capacitance of a net a tenth
# higher at the median, and port setup up to 35 ps worse and port hold up to
# 16 ps better than sign-off's extraction (port slack gap of rxe_eco)
# the kit has one set of extraction rules for one process corner, so one spef
# serves both timing views; its header names the rules and their hash
set rules $platform/rcx_patterns.rules
write_def $build/${level}_extract.def
exec env RXE_EXTRACT_DEF=$build/${level}_extract.def RXE_EXTRACT_SPEF=$build/${level}_raw.spef \
  openroad -no_init -no_splash -exit -threads $threads flow/extract.tcl > $build/${level}_extract.log 2>@1
file delete $build/${level}_extract.def
set source [open $build/${level}_raw.spef]
set spef [open $build/$level.spef w]
puts $spef [gets $source]
puts $spef "// extraction rules $rules sha256 [lindex [exec sha256sum $rules] 0]"
puts $spef "// one set of rules and one process corner, read at the corners [join [dict keys $corners] { and }]"
fcopy $source $spef
close $source
close $spef
file delete $build/${level}_raw.spef

# final timing with the extracted parasitics
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/$level.spef
}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_corners views
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

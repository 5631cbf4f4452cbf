source flow/common.tcl
read_def $build/metal_spliced.def
set ::clock_tree_built 1
set block [ord::get_db_block]

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas
save_stage fill

# timing from OpenROAD's extraction, as sign-off extracts; the wires are
# read before the constraints, as in the routed repair
write_def $build/fill_extract.def
exec env RXE_EXTRACT_DEF=$build/fill_extract.def RXE_EXTRACT_SPEF=$build/fill.spef \
  openroad -no_init -no_splash -exit -threads $threads flow/extract.tcl > $build/fill_extract.log 2>@1
file delete $build/fill_extract.def
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/fill.spef
}
load_timing
set_case_analysis 0 [get_ports scan_en]
report_corners metal
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the paths through the spares that the edit took
set handle [open $build/metal_touched.txt]
set touched [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
foreach name $touched {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "metal finish: no net $name"
  }
  foreach corner [dict keys $corners] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $net -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        puts [format "metal path %s %s %s: none" $name $corner $delay]
        continue
      }
      puts [format "metal path %s %s %s: slack %.1f from %s to %s" $name $corner $delay [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# the pin's paths, the registers' paths to the gated ports, and the gated
# input at both corners
report_checks -path_delay max -from [get_ports rst_n] -to [get_ports {in_ready rep_valid}] -fields {slew cap fanout}
foreach port {in_ready rep_valid} {
  report_checks -path_delay max -from [all_registers -clock_pins] -to [get_ports $port] -format full_clock_expanded \
    -fields {slew cap fanout}
}
report_checks -path_delay max -from [get_ports rep_ready] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -from [get_ports rep_ready] -corner fast -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

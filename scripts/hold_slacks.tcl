source flow/common.tcl
load_stage $::env(RXE_STAGE)
set ::clock_tree_built 1

# a top that times the block flat drives the clock pin itself, so that
# reading takes the constraints without their input drivers
if {[info exists ::env(RXE_NO_DRIVERS)] && $::env(RXE_NO_DRIVERS)} {
  set source [open $::env(RXE_SDC)]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
  close $source
  set constraints $build/hold_slacks_[pid].sdc
  set copy [open $constraints w]
  puts $copy [join $lines \n]
  close $copy
  set ::env(RXE_SDC) $constraints
}

# parasitics ahead of the constraints, so that the port reference is
# picked on the extracted wires, as sign-off picks it
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RXE_SPEF)
}
load_timing
if {[info exists constraints]} {
  file delete $constraints
}

# every hold and removal endpoint at the fast corner, in ns
set table [open $::env(RXE_SLACKS) w]
puts $table "role\tport\tslack_ns\tendpoint\tstartpoint"
set count 0
foreach end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1] {
  set startpoint [sta::get_property $end startpoint]
  puts $table [join [list [$end check_role] [[$end pin] is_top_level_port] [format %.6f [expr {[$end slack] * 1e9}]] \
                       [sta::get_full_name [$end pin]] [sta::get_full_name $startpoint]] \t]
  incr count
}
close $table
puts "hold slacks: $count endpoints at the fast corner in $::env(RXE_SLACKS)"

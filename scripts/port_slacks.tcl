source flow/common.tcl
load_stage $::env(RXE_STAGE)
set ::clock_tree_built 1
set ::env(RXE_SCAN_EN) 0

# setup at the slow corner, hold at the fast one, one corner a session
set corner [dict keys $corners]
if {[llength $corner] != 1} {
  error "port slacks take one corner, set RXE_CORNER"
}
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

# parasitics ahead of the constraints, so that the port reference is
# picked on the extracted wires, as sign-off picks it
read_spef -corner $corner $::env(RXE_SPEF)
load_timing

set table [open $::env(RXE_SLACKS) w]
puts $table "port\tdirection\tcheck\tslack_ps\tpath_end"
set timed 0
set ports {}
foreach {direction objects} [list in [all_inputs] out [all_outputs]] {
  foreach object $objects {
    lappend ports [list [get_full_name $object] $direction $object]
  }
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port direction object
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst {}
  foreach path [sta::find_timing_paths $side $object -path_delay $delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set other [expr {$direction eq "in" ? [$path pin] : [sta::get_property $path startpoint]}]
    }
  }

  # a port that no path reaches, such as a clock or the held scan enable
  if {$worst eq {}} {
    puts $table [join [list $port $direction $check - -] \t]
    continue
  }
  puts $table [join [list $port $direction $check [format %.2f $worst] [sta::get_full_name $other]] \t]
  incr timed
}
close $table

puts [format "port slacks %s: %d ports, %d timed, block worst %s %.1f ps, with %s" $corner [llength $ports] \
        $timed $check [worst_slack -$delay -corner $corner] [file tail $::env(RXE_SPEF)]]

source flow/common.tcl
load_stage eco
set ::clock_tree_built 1
load_timing
foreach corner [dict keys $::corners] {
  read_spef -corner $corner $::build/eco.spef
}
set block [ord::get_db_block]

# cells of the cones and of the repair, by the names that the stages wrote
set names {}
foreach path [list $build/eco_new.txt $build/eco_repaired.txt] {
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[llength $line] > 0 && ([llength $line] == 1 || [lindex $line end] eq "new")} {
      lappend names [lindex $line 0]
    }
  }
  close $handle
}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set pins {}
foreach name $names {
  if {![dict exists $by_name $name]} {
    error "eco cell $name is not in the database"
  }
  foreach pin [get_pins -of_objects [get_cells [dict get $by_name $name]]] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
}
puts "eco paths: [llength $names] new cells, [llength $pins] output pins"

foreach corner [dict keys $::corners] {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no timed path through the new cells at $corner for $kind"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
    set path [lindex $worst 1]
    puts [format "eco paths %s %s: worst %.1f ps, %s to %s" $corner $kind [lindex $worst 0] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

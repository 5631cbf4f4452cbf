set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(RXE_BUILD)]
set picture $::env(RXE_PICTURE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $build/fill.def
set block [ord::get_db_block]

# spare groups by band, one ring a group at its centre, and the revision tie cells
set groups [dict create]
set revision {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z]+)_([0-9]+)_} $name -> band index]} {
    dict lappend groups [list $band $index] $inst
  } elseif {[regexp {^spare_revision_} $name] || [regexp {u_revision} $name]} {
    lappend revision $inst
  }
}
if {[dict size $groups] == 0 || [llength $revision] != 16} {
  error "[dict size $groups] spare groups and [llength $revision] revision tie cells in the layout"
}

# the cells drawn dim, the macros in their outline, and every spare group as a ring over it
set hidden {Layers/* Nets/* Tracks/* Misc/Instances/Names Instances/Physical/*}
set options {}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
set die [$block getDieArea]
set area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $corner]
}
save_image -area $area -resolution 0.125 {*}$options $picture

set width 800
set scale [expr {double($width) / ([lindex $area 2] - [lindex $area 0])}]
set height [expr {round(([lindex $area 3] - [lindex $area 1]) * $scale)}]
set colors {north #ff3030 west #ffff00 context #00ffff south #30ff30 channel #ff80ff revision #ffffff}
set counts [dict create north 0 west 0 context 0 south 0 channel 0 revision 0]
set unit [$block getDbUnitsPerMicron]
proc point {x y} {
  return [list [expr {($x / double($::unit) - [lindex $::area 0]) * $::scale}] \
            [expr {$::height - ($y / double($::unit) - [lindex $::area 1]) * $::scale}]]
}
set drawing {}
dict for {key members} $groups {
  set band [lindex $key 0]
  if {![dict exists $colors $band]} {
    error "spare group of unknown band $band"
  }
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign [point [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] px py
  lappend drawing -stroke [dict get $colors $band] -draw [format "circle %.1f,%.1f %.1f,%.1f" $px $py [expr {$px + 3.0}] $py]
  dict incr counts $band
}
foreach inst $revision {
  set box [$inst getBBox]
  lassign [point [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] px py
  lappend drawing -stroke [dict get $colors revision] -draw [format "rectangle %.1f,%.1f %.1f,%.1f" \
    [expr {$px - 1.5}] [expr {$py - 1.5}] [expr {$px + 1.5}] [expr {$py + 1.5}]]
  dict incr counts revision
}
puts "spare picture: $counts"

set legend {}
foreach band {north west context south channel} {
  lappend legend [dict get $colors $band] "$band ([dict get $counts $band])"
}
lappend legend [dict get $colors revision] "revision ties ([dict get $counts revision])"
set column [expr {$width / 6}]
set labels {}
set index 0
foreach {color label} $legend {
  set x [expr {$index * $column + 8}]
  lappend labels -fill $color -draw "rectangle $x 6 [expr {$x + 12}] 18"
  lappend labels -fill #dddddd -annotate +[expr {$x + 18}]+17 $label
  incr index
}
exec convert $picture -resize ${width}x${height}! -modulate 60 -fill none -strokewidth 1.5 {*}$drawing \
  ( -size ${width}x26 xc:black -font DejaVu-Sans -pointsize 11 {*}$labels ) \
  -append -depth 8 +dither -colors 256 -strip PNG8:$picture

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

proc read_names {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] > 0} {
      lappend names [lindex $line 0] [lindex $line end]
    }
  }
  close $handle
  return $names
}

# cells of the cones, cells that the repair added, and start cells that it resized
set kinds [dict create]
foreach {name last} [read_names $build/eco_new.txt] {
  dict set kinds $name cone
}
foreach {name last} [read_names $build/eco_repaired.txt] {
  if {![dict exists $kinds $name]} {
    dict set kinds $name [expr {$last eq "new" ? "repair" : "resized"}]
  }
}

# the cells drawn dim, the macros in their outline, and every eco cell as a ring over it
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
set colors {cone #ff3030 repair #ffff00 resized #00ffff}
set counts [dict create cone 0 repair 0 resized 0]
set drawing {}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
dict for {name kind} $kinds {
  if {![dict exists $by_name $name]} {
    error "eco cell $name is not in the layout"
  }
  set inst [dict get $by_name $name]
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] - [lindex $area 0]) * $scale}]
  set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] - [lindex $area 1]) * $scale}]
  lappend drawing -stroke [dict get $colors $kind] -draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 2.5}] $y]
  dict incr counts $kind
}
puts "eco picture: $counts"

set legend [list \
  #ff3030 "cells of the changed cones ([dict get $counts cone])" \
  #ffff00 "repair buffers ([dict get $counts repair])" \
  #00ffff "resized start cells ([dict get $counts resized])"]
set column [expr {$width / 3}]
set labels {}
set index 0
foreach {color label} $legend {
  set x [expr {$index * $column + 10}]
  lappend labels -fill $color -draw "rectangle $x 6 [expr {$x + 12}] 18"
  lappend labels -fill #dddddd -annotate +[expr {$x + 20}]+17 $label
  incr index
}
exec convert $picture -resize ${width}x${height}! -modulate 60 -fill none -strokewidth 1.5 {*}$drawing \
  ( -size ${width}x26 xc:black -font DejaVu-Sans -pointsize 12 {*}$labels ) \
  -append -depth 8 +dither -colors 256 -strip PNG8:$picture

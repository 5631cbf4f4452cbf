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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# spare gates and revision tie cells that drive a net
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_[a-z]+_[0-9]+_(nand2|nor2|xor2|inv|aoi22|oai22|buf|bufx4|hold)_[0-9]+$} $name]} {
    if {[output_net $inst] ne "NULL"} {
      dict set kinds $inst gate
    }
  } elseif {[regexp {^spare_revision_[0-9]+$} $name]} {
    if {[output_net $inst] ne "NULL"} {
      dict set kinds $inst revision
    }
  }
}

# hold buffers out of every path: a chain of them whose last one drives no net
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]] || [dict exists $kinds $inst]} {
      continue
    }
    set net [output_net $inst]
    set unloaded 1
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set unloaded 0
    } elseif {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && !([dict exists $kinds $load] && [dict get $kinds $load] eq "unloaded")} {
          set unloaded 0
        }
      }
    }
    if {$unloaded} {
      dict set kinds $inst unloaded
      set changed 1
    }
  }
}
if {[dict size $kinds] == 0} {
  error "metal picture: no spare cell of the change in the layout"
}

# the cells drawn dim, the macros in their outline, and each cell of the change marked over it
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
set unit [$block getDbUnitsPerMicron]
set colors {gate #ff3030 revision #ffffff unloaded #00ffff}
set counts [dict create gate 0 revision 0 unloaded 0]
set drawing {}
dict for {inst kind} $kinds {
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $unit - [lindex $area 0]) * $scale}]
  set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 / $unit - [lindex $area 1]) * $scale}]
  lappend drawing -stroke [dict get $colors $kind] -draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 4.0}] $y]
  dict incr counts $kind
}
puts "metal picture: $counts"

set legend [list \
  #ff3030 "spare gates that the change takes ([dict get $counts gate])" \
  #ffffff "revision tie cells that it connects ([dict get $counts revision])" \
  #00ffff "hold buffers taken out of the path ([dict get $counts unloaded])"]
set column [expr {$width / 3}]
set labels {}
set index 0
foreach {color label} $legend {
  set x [expr {$index * $column + 10}]
  lappend labels -fill $color -draw "rectangle $x 6 [expr {$x + 12}] 18"
  lappend labels -fill #dddddd -annotate +[expr {$x + 20}]+17 $label
  incr index
}
exec convert $picture -resize ${width}x${height}! -modulate 60 -fill none -strokewidth 2 {*}$drawing \
  ( -size ${width}x26 xc:black -font DejaVu-Sans -pointsize 12 {*}$labels ) \
  -append -depth 8 +dither -colors 256 -strip PNG8:$picture

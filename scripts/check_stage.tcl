set build $::env(RXE_BUILD)
set stage $::env(RXE_STAGE)
set_thread_count $::env(RXE_THREADS)

# stage database, slow corner and constraints
read_db $build/$stage.odb
foreach library $::env(RXE_LIBERTY) {
    read_liberty $library
}
read_sdc $::env(RXE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the run's own verdict covers placement and supplies once legal, and slack is left to the stages that close it
if {$::env(RXE_LEGAL) eq "1"} {
    check_run {placement power_grid}
} else {
    check_run clocked
}

set faults {}

# constraints
# the run is started so that an sdc command whose objects match nothing ends it during read_sdc above
with_output_to_variable setup_report {
    check_setup -verbose
}
puts $setup_report
if {[regexp -nocase {warning|error} $setup_report]} {
    lappend faults "check_setup reports gaps in the constraints"
}
estimate_parasitics -placement
with_output_to_variable unconstrained_report {
    report_checks -unconstrained -format end -group_path_count 20
}
puts $unconstrained_report
if {[regexp {\(unconstrained\)|unclocked} $unconstrained_report]} {
    lappend faults "report_checks finds unconstrained paths"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "macros checked: [llength $macros]"
if {![llength $macros]} {
    lappend faults "no macro found"
}

# placement legality, once the stage has legalized the cells
if {$::env(RXE_LEGAL) eq "1"} {
    if {[catch {check_placement -verbose} message]} {
        lappend faults "check_placement: $message"
    }
}

# supplies
# before legalization the cells sit off their rails, so only the grid itself is checked then
set grid_options {}
if {$::env(RXE_LEGAL) ne "1"} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend faults "check_power_grid $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}

# verdict
foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    puts "stage $stage: [llength $faults] faults"
    exit 1
}
puts "stage $stage: checks pass"

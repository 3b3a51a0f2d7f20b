source flow/read_design.tcl
read_db $env(RUN_DIR)/global_place.odb
read_sdc $env(CHECK_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

set block [ord::get_db_block]
set faults {}

# Resets carry only a set_max_delay, so missing input delays are not asked about.
set report $env(RUN_DIR)/checks_[file rootname [file tail $env(CHECK_SDC)]].rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
if {[file size $report] > 0} {
    lappend faults "timing setup is not clean, see $report"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Cells are not yet legal, so the grid is checked alone and each supply pin by its net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
        lappend faults "supply $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults"
}
puts "checks passed for $env(CHECK_SDC)"

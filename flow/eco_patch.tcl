define_corners slow fast
foreach lib $env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(ECO_START)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

set_dont_use $env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
source $env(ECO_CELLS)

proc report_slack {stage} {
    puts [format "eco %s: setup %.2f ps, hold %.2f ps, setup tns %.2f ps" $stage \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}

# Each net is known by its pins and the cells' masters, places and orientations.
proc net_marks {block} {
    set marks {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach term [$net getBTerms] {
            lappend pins [$term getName]
        }
        dict set marks [$net getName] [lsort $pins]
    }
    return $marks
}

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[string toupper [$mterm getName]] eq "CLK"} { return 1 }
    }
    return 0
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# An input port is taken after its port buffer, where it has one.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[output_term $inst] getNet]
        }
    }
    return $net
}

proc eco_net {block token} {
    set kind [lindex [split $token :] 0]
    set rest [string range $token [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            set net [$block findNet $rest]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $rest] }
            return $net
        }
        pin {
            set at [string last : $rest]
            set inst [$block findInst [string range $rest 0 [expr {$at - 1}]]]
            if {$inst eq "NULL"} { error "eco: no cell for $token" }
            set net [[$inst findITerm [string range $rest [expr {$at + 1}] end]] getNet]
            if {$net eq "NULL"} { error "eco: $token drives no net" }
            return $net
        }
        port { return [port_net $block $rest] }
    }
    error "eco: net token $token not understood"
}

proc make_cell {db block name master_name pins} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin token} $pins {
        [$inst findITerm $pin] connect [eco_net $block $token]
    }
    return $inst
}

# clock arrival at every leaf sink, to show what the new sinks change
proc leaf_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets clknet_leaf_*]] {
        if {[get_property $pin direction] ne "input"} continue
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

extract_parasitics -ext_model_file $rules -for_timing
report_slack released
set arrivals_before [leaf_arrivals]
set before [net_marks $block]
global_route -start_incremental

# copied cells and new registers
set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    lappend added [make_cell $db $block $name $master $pins]
}
set registers {}
foreach cell $eco_registers {
    lassign $cell name master pins clock
    set inst [make_cell $db $block $name $master $pins]
    lappend added $inst
    lappend registers [list $inst $clock]
}

# changed registers take their new data input, and the old cone is swept
set orphans {}
foreach cell $eco_rewired {
    lassign $cell name pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    foreach {pin token} $pins {
        set term [$inst findITerm $pin]
        lappend orphans [$term getNet]
        $term disconnect
        $term connect [eco_net $block $token]
    }
}
set removed {}
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        if {[sequential $driver]} continue
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend orphans [$term getNet] }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] cells of the old cones removed: $removed"

set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend start_cells $inst }
}

# Each new cell starts at the centre of the cells it connects to, placed ones first.
proc neighbours_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [string match clknet* [$net getName]]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lassign [dict get $placed [$cell getName]] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set centre [neighbours_centre $inst $placed]
        if {[llength $centre]} { dict set placed [$inst getName] $centre }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} { error "eco: [$inst getName] has no placed neighbour" }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# New registers join the nearest leaf of their clock's tree.
foreach entry $registers {
    lassign $entry inst clock
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach net [$block getNets] {
        if {![regexp "^clknet_leaf_\\d+_${clock}\$" [$net getName]]} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [[$term getInst] getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} { error "eco: no leaf net of $clock" }
    [$inst findITerm CLK] connect $best
    puts "eco: [$inst getName] on [$best getName]"
}
global_connect

# Start cells are locked, so only the new cells are legalised.
foreach inst $start_cells { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $start_cells { $inst setPlacementStatus PLACED }
check_placement
set largest 0
foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set largest [expr {max($largest, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco: legalisation moved new cells by at most %.2f um" \
    [expr {double($largest) / [$block getDbUnitsPerMicron]}]]

# nets whose pins changed lose their wires and are routed again
proc reroute {block before drc_report} {
    set after [net_marks $block]
    set rerouted {}
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted $name
    }
    puts "eco: [llength $rerouted] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    return $rerouted
}
set drc_report $env(RUN_DIR)/eco_drc.rpt
set rerouted [reroute $block $before $drc_report]

extract_parasitics -ext_model_file $rules -for_timing
report_slack patched

# The new paths get the release's margins, with start cells locked.
set setup_short [expr {[sta::worst_slack -max] < $env(ECO_SETUP_MARGIN)}]
set hold_short [expr {[sta::worst_slack -min] < $env(ECO_HOLD_MARGIN)}]
if {$setup_short || $hold_short} {
    set before [net_marks $block]
    global_route -start_incremental
    if {$setup_short} {
        repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_pin_swap
    }
    if {$hold_short} {
        unset_dont_use [get_lib_cells $env(HOLD_CELLS)]
        repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
        set_dont_use [get_lib_cells $env(HOLD_CELLS)]
    }
    foreach inst $start_cells { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $start_cells { $inst setPlacementStatus PLACED }
    check_placement
    set rerouted [lsort -unique [concat $rerouted [reroute $block $before $drc_report]]]
    extract_parasitics -ext_model_file $rules -for_timing
    report_slack repaired
}
puts "eco: [llength $rerouted] nets routed in all"

# release sinks on the leaves that the new registers joined
set arrivals_after [leaf_arrivals]
foreach entry $registers {
    lassign $entry inst clock
    set leaf [[$inst findITerm CLK] getNet]
    set largest 0.0
    set sinks 0
    foreach pin [get_pins -of_objects [get_nets [$leaf getName]]] {
        set name [get_full_name $pin]
        if {![dict exists $arrivals_before $name] || ![dict exists $arrivals_after $name]} continue
        set change [expr {[dict get $arrivals_after $name] - [dict get $arrivals_before $name]}]
        if {abs($change) > abs($largest)} { set largest $change }
        incr sinks
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    puts [format "eco: %s on %s at %.1f ps, its %d release sinks moved by at most %.2f ps" \
        [$inst getName] [$leaf getName] $arrival $sinks $largest]
}

set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers router markers are left, see $drc_report"
}

unset_case_analysis [get_ports {scan_en test_mode}]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$slew_misses} {
    error "$slew_misses pins are over their slew limit with the test inputs free"
}

report_design_area
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $env(RUN_DIR)/eco_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $env(RUN_DIR)/eco_ends.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 \
    -fields {slew capacitance fanout} > $env(RUN_DIR)/eco_paths.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 \
    -fields {slew capacitance fanout} >> $env(RUN_DIR)/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/eco_electrical.rpt

write_db $env(RUN_DIR)/eco.odb
write_def $env(RUN_DIR)/eco.def

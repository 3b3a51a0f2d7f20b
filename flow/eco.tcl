define_corners slow fast
foreach lib $env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(RUN_DIR)/detail_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

set_dont_use $env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

proc report_slack {stage} {
    puts [format "eco %s: setup %.2f ps, hold %.2f ps, setup tns %.2f ps" $stage \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}

# Each net is known by its pins and the cells' masters, places and orientations.
# A net whose mark changes in the repair loses its wires and is routed again.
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

extract_parasitics -ext_model_file $rules -for_timing
report_slack routed
set setup_short [expr {[sta::worst_slack -max] < $env(ECO_SETUP_MARGIN)}]
set hold_short [expr {[sta::worst_slack -min] < $env(ECO_HOLD_MARGIN)}]
# Slew is judged with scan_en and test_mode free, as sign-off does in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slew_short [expr {$slew_misses > 0}]
puts "eco routed: $slew_misses pins over their slew limit with the test inputs free"

if {!$setup_short && !$hold_short && !$slew_short} {
    puts "eco: no end misses its margin, the layout stays as routed"
} else {
    set before [net_marks $block]

    # Cells that stand are locked, so only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    if {$slew_short} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_design -slew_margin $env(ECO_SLEW_MARGIN)
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    if {$setup_short} {
        repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_pin_swap
    }
    if {$hold_short} {
        # Hold repair may use the delay cells, which are barred as general buffers.
        unset_dont_use [get_lib_cells $env(HOLD_CELLS)]
        repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
        set_dont_use [get_lib_cells $env(HOLD_CELLS)]
    }
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    check_placement

    set after [net_marks $block]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $env(RUN_DIR)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    extract_parasitics -ext_model_file $rules -for_timing
    report_slack repaired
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
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $env(RUN_DIR)/eco_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $env(RUN_DIR)/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/eco_electrical.rpt
report_clock_skew > $env(RUN_DIR)/eco_skew.rpt

write_db $env(RUN_DIR)/eco.odb
write_def $env(RUN_DIR)/eco.def

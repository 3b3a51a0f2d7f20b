# Sign-off times one corner at a time, and the reference register of the port
# budgets is picked anew at each. This stage therefore loads one corner: the
# slow one to repair setup and slew, the fast one to repair hold.
set corner $env(ECO_CORNER)
foreach lib [expr {$corner eq "slow" ? $env(FLOW_LIBS) : $env(FAST_LIBS)}] {
    read_liberty $lib
}
read_db $env(RUN_DIR)/$env(ECO_FROM).odb
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)
source $env(PNR_HOOKS)

set_dont_use $env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

proc report_slack {stage} {
    puts [format "eco %s %s: setup %.2f ps, hold %.2f ps, setup tns %.2f ps" $::corner $stage \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}

# The port budgets are read after extraction, so the reference register is
# picked on the routed wires, as sign-off picks it.
proc extract_and_constrain {rules} {
    extract_routed $rules
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {$::env(ECO_INPUTS_ALONE)} { time_inputs_alone }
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

proc slew_misses {} {
    # slew is judged with scan_en and test_mode free, as sign-off does in shift mode
    unset_case_analysis [get_ports {scan_en test_mode}]
    set misses [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $misses
}

extract_and_constrain $rules
report_slack routed
set setup_short 0
set hold_short 0
set slew_short 0
if {$corner eq "slow"} {
    set setup_short [expr {[sta::worst_slack -max] < $env(ECO_SETUP_MARGIN)}]
    set slew_short [expr {[slew_misses] > 0}]
}
set hold_short [expr {[sta::worst_slack -min] < $env(ECO_HOLD_MARGIN)}]
if {$env(ECO_CHECK)} {
    # check only: the repaired layout at this corner
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$setup < $env(ECO_SETUP_MARGIN) || $hold < 0} {
        error [format "eco check at the %s corner: setup %.2f ps, hold %.2f ps" $corner $setup $hold]
    }
    set setup_short 0
    set hold_short 0
    set slew_short 0
}

if {!$setup_short && !$hold_short && !$slew_short} {
    puts "eco $corner: no end misses its margin, the layout stays as it is"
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

        # This corner cannot see setup at SS, so the nets that the slow stage
        # found short of setup there are kept from hold repair, which then pads
        # the short branch of such a path instead.
        set kept {}
        if {$corner eq "fast" && $env(ECO_HOLD_KEEP) ne "off"} {
            set file [open $env(RUN_DIR)/$env(ECO_FROM)_kept_nets.txt]
            foreach name [split [string trim [read $file]] "\n"] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isDoNotTouch]} continue
                $net setDoNotTouch 1
                lappend kept $net
            }
            close $file
            puts "eco fast: [llength $kept] nets short of setup at SS kept from hold repair"
        }
        repair_hold $env(ECO_HOLD_MARGIN)
        foreach net $kept { $net setDoNotTouch 0 }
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
    puts "eco $corner: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $env(RUN_DIR)/$env(ECO_TO)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    extract_and_constrain $rules
    report_slack repaired
}

# leakage recovery
# An SLVT cell off the clock nets goes back to RVT, or else LVT, where the slack
# through its output stays above the margin. A neighbour's swap can still slow a
# shared driver, so a repair by threshold voltage alone follows. The flavours
# share their footprint and pins, so no wire changes.
proc recover_vt {margin} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
        set out ""
        set clock 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            if {[[$term getNet] getSigType] eq "CLOCK"} { set clock 1 }
            set out [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
        if {$clock || $out eq ""} continue
        set slack [get_property $out slack_max]
        if {$slack ne "" && $slack >= $margin} {
            lappend candidates [list $slack [$inst getName] $base $out]
        }
    }
    set swapped {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name base out
        set kept 0
        foreach flavour {R L} {
            replace_cell $name ${base}_ASAP7_75t_$flavour
            if {[get_property $out slack_max] >= $margin} {
                set kept 1
                break
            }
        }
        if {$kept} {
            dict set swapped $name $base
        } else {
            replace_cell $name ${base}_ASAP7_75t_SL
        }
    }
    puts [format "eco slow: %d of %d SLVT cells off the clock nets swapped, setup %.2f ps" \
        [dict size $swapped] [llength $candidates] [sta::worst_slack -max]]
    repair_timing -setup -setup_margin $margin -sequence vt_swap

    # The swaps read setup alone, and a slower driver can leave its net over the
    # slew limit. Every swapped driver of such a net goes back to SLVT.
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable report { report_check_types -max_slew -violators -verbose }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set restored 0
    foreach {line pin} [regexp -all -inline -line {^Pin (\S+) } $report] {
        set term [[ord::get_db_block] findITerm [string map {"\\" ""} $pin]]
        if {$term eq "NULL"} continue
        foreach term [[$term getNet] getITerms] {
            set name [[$term getInst] getName]
            if {![$term isOutputSignal] || ![dict exists $swapped $name]} continue
            replace_cell $name [dict get $swapped $name]_ASAP7_75t_SL
            dict unset swapped $name
            incr restored
        }
    }
    puts [format "eco slow: %d swapped drivers of nets over the slew limit back to SLVT, setup %.2f ps" \
        $restored [sta::worst_slack -max]]
}

if {$corner eq "slow" && !$env(ECO_CHECK) && $env(ECO_VT_MARGIN) ne "off"} {
    report_power
    recover_vt $env(ECO_VT_MARGIN)
    report_slack recovered
    report_power
}

if {$corner eq "slow" && [slew_misses]} {
    error "[slew_misses] pins are over their slew limit with the test inputs free"
}

# Nets whose every load is short of setup at SS, for hold repair at FF. Hold
# repair buffers only the loads that miss hold, so a net stays open to it while
# one load has slack to spare, as a scan output does beside its functional loads.
if {$corner eq "slow" && !$env(ECO_CHECK) && $env(ECO_HOLD_KEEP) ne "off"} {
    set kept {}
    foreach net [get_nets *] {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {$loads eq ""} continue
        set short 1
        foreach load $loads {
            set slack [get_property $load slack_max]
            if {$slack eq "" || $slack >= $env(ECO_HOLD_KEEP)} {
                set short 0
                break
            }
        }
        if {$short} { lappend kept [[sta::sta_to_db_net $net] getName] }
    }
    set file [open $env(RUN_DIR)/$env(ECO_TO)_kept_nets.txt w]
    puts $file [join $kept "\n"]
    close $file
    puts "eco slow: [llength $kept] nets under $env(ECO_HOLD_KEEP) ps of setup"
}

set reports $env(RUN_DIR)/$env(ECO_TO)
report_design_area
report_tns
report_checks -path_delay max -group_path_count 10 -format end > ${reports}_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> ${reports}_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > ${reports}_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> ${reports}_paths.rpt
# the port paths, to set beside sign-off's
report_checks -path_delay min -from [all_inputs] -group_path_count 10 -format end > ${reports}_ports.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -format end >> ${reports}_ports.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt
report_clock_skew > ${reports}_skew.rpt

if {!$env(ECO_CHECK)} {
    write_db $env(RUN_DIR)/$env(ECO_TO).odb
    write_def $env(RUN_DIR)/$env(ECO_TO).def
}

source flow/read_design.tcl
read_db $env(ECO_START)
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)
source $env(PNR_HOOKS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc um {value} {
    format %.1f [ord::dbu_to_microns $value]
}

# memory enable pins
set enable_pins {ce_in ren_in wen_in}
set enable_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $enable_pins} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            error "[pin_name $term] is not connected"
        }
        dict lappend enable_nets [$net getName] $term
    }
}
puts "eco_gate: [dict size $enable_nets] enable nets reach [llength [concat {*}[dict values $enable_nets]]] memory enable pins"

# pins to gate
# A buffer that drives nothing but enable pins is gated at its input, so that
# it still drives its long net and that net keeps its wires.
set targets {}
dict for {name terms} $enable_nets {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "enable net $name has no driver"
    }
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
    }
    if {[string match BUF* [$master getName]] && [llength $inputs] == 1 && [llength $loads] == [llength $terms]} {
        set gated $inputs
        set source [[lindex $inputs 0] getNet]
    } else {
        set gated $terms
        set source $net
    }
    set source_driver [driver_of $source]
    if {$source_driver eq ""} {
        error "net [$source getName] ahead of [pin_name [lindex $terms 0]] has no driver"
    }
    set sum_x 0
    set sum_y 0
    foreach term $gated {
        lassign [centre [$term getInst]] x y
        set box [$term getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [$source_driver getBBox]
    lappend targets [dict create name $name source $source gated $gated memory_pins $terms \
        from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
        to [list [expr {$sum_x / [llength $gated]}] [expr {$sum_y / [llength $gated]}]]]
}

# scan enable tree
# Repair put inverter pairs into the tree, so each net's polarity is traced
# and only nets that carry scan_en itself are joined.
set tree {}
set front [list [list [$block findNet scan_en] 0]]
set inverted_nets 0
while {[llength $front]} {
    lassign [lindex $front 0] net inverted
    set front [lrange $front 1 end]
    if {$inverted} {
        incr inverted_nets
    } else {
        lappend tree $net
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set name [[[$term getInst] getMaster] getName]
        if {[string match INV* $name]} {
            set flip 1
        } elseif {[string match BUF* $name]} {
            set flip 0
        } else {
            continue
        }
        foreach out [[$term getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [list [$out getNet] [expr {$inverted ^ $flip}]] }
        }
    }
}
set tree_pins {}
foreach net $tree {
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend tree_pins [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "eco_gate: scan_en reaches [llength $tree_pins] pins over [llength $tree] nets of its own polarity and $inverted_nets inverted nets"

proc nearest_tree_net {place} {
    global tree_pins
    set best ""
    foreach entry $tree_pins {
        lassign $entry net x y
        set cost [distance $place [list $x $y]]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# free spare cells
# A spare cell is free while every input is on its group's tie net and its
# output drives nothing.
proc is_free {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set net [$term getNet]
            if {$net eq "NULL" || ![string match spare_g*_lo [$net getName]]} { return 0 }
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc group_of {inst} {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    return $group
}

# start timing
# Enables are gated in rising order of their setup slack at the slow corner,
# so the tightest one gets the nearest group.
extract_routed $env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

proc pin_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property [find_timing_paths -path_delay max -to [get_pins $pin]] slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set ordered {}
foreach target $targets {
    set pins [lmap term [dict get $target memory_pins] { pin_name $term }]
    dict set target start_slack [pin_slack $pins]
    lappend ordered $target
}
set targets [lsort -real -command {apply {{a b} {
    expr {[dict get $a start_slack] < [dict get $b start_slack] ? -1 : 1}
}}} $ordered]

# The global router follows the edits from here on.
global_route -start_incremental

# gate forms
# drive: an inverter gives scan_en_n, a NAND2 takes the enable and scan_en_n,
# and the group's other inverter drives the pins. The gated path gains two
# stages, and the pins get an INVx2 where the enable's own driver had them.
# ao22: an inverter gives scan_en_n, and the AO22 (B1 and B2 tied low) ANDs it
# with the enable, one stage, but its x1 output is weak.
# nor2: an inverter takes the enable, and the NOR2 takes it and scan_en.
# Memory pins get the drive form first, and a buffer input the AO22 form.
set form_cells {
    drive {INVx2 INVx2 NAND2x1}
    ao22 {INVx2 AO22x1}
    nor2 {INVx2 NOR2x1}
}

proc group_cells {group used} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match ${group}_* [$inst getName]] && [$inst getName] ni $used && [is_free $inst]} {
            dict lappend cells [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] $inst
        }
    }
    return $cells
}

proc take {cells kinds} {
    set taken {}
    foreach kind $kinds {
        if {![dict exists $cells $kind] || ![llength [dict get $cells $kind]]} { return "" }
        set list [dict get $cells $kind]
        lappend taken [lindex $list 0]
        dict set cells $kind [lrange $list 1 end]
    }
    return $taken
}

proc rewire {term net} {
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
}

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_tielo$} [$inst getName] -> group]} { lappend groups $group }
}

set used {}
set nets_touched {}
set gates {}
set index 0
foreach target $targets {
    set from [dict get $target from]
    set to [dict get $target to]
    set on_pins [[[[lindex [dict get $target gated] 0] getInst] getMaster] isBlock]
    set order [expr {$on_pins ? {drive ao22 nor2} : {ao22 nor2 drive}}]
    set best ""
    foreach form $order {
        foreach group $groups {
            set cells [take [group_cells $group $used] [dict get $form_cells $form]]
            if {$cells eq ""} continue
            set place [centre [lindex $cells end]]
            set cost [expr {[distance $from $place] + [distance $place $to]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $form $cells]
                set best_cost $cost
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "no free spare cells for enable net [dict get $target name]"
    }
    lassign $best form cells
    set tie [[[[lindex $cells 0] findITerm A] getNet] getName]
    foreach inst $cells {
        lappend used [$inst getName]
        $inst setDoNotTouch 0
    }
    [$block findNet $tie] setDoNotTouch 0

    set source [dict get $target source]
    set gated_net [odb::dbNet_create $block eco_scan_gate${index}]
    set inner_net [odb::dbNet_create $block eco_scan_gate${index}_n]
    set scan_net [nearest_tree_net [centre [lindex $cells end]]]
    lappend nets_touched [$source getName] [$gated_net getName] [$inner_net getName] [$scan_net getName] $tie
    switch $form {
        drive {
            lassign $cells inverter driver nand
            set nand_net [odb::dbNet_create $block eco_scan_gate${index}_nand]
            lappend nets_touched [$nand_net getName]
            rewire [$inverter findITerm A] $scan_net
            rewire [$inverter findITerm Y] $inner_net
            rewire [$nand findITerm A] $source
            rewire [$nand findITerm B] $inner_net
            rewire [$nand findITerm Y] $nand_net
            rewire [$driver findITerm A] $nand_net
            rewire [$driver findITerm Y] $gated_net
        }
        ao22 {
            lassign $cells inverter gate
            rewire [$inverter findITerm A] $scan_net
            rewire [$inverter findITerm Y] $inner_net
            rewire [$gate findITerm A1] $source
            rewire [$gate findITerm A2] $inner_net
            rewire [$gate findITerm Y] $gated_net
        }
        nor2 {
            lassign $cells inverter gate
            rewire [$inverter findITerm A] $source
            rewire [$inverter findITerm Y] $inner_net
            rewire [$gate findITerm A] $inner_net
            rewire [$gate findITerm B] $scan_net
            rewire [$gate findITerm Y] $gated_net
        }
    }
    foreach term [dict get $target gated] {
        rewire $term $gated_net
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    [$block findNet $tie] setDoNotTouch 1

    set pins [lmap term [dict get $target memory_pins] { pin_name $term }]
    lappend gates [list [dict get $target name] $form [lmap inst $cells { $inst getName }] [$scan_net getName] \
        [lmap term [dict get $target gated] { pin_name $term }] $pins [dict get $target start_slack]]
    puts [format "eco_gate: %s (%.1f ps at the start) gated by %s in the %s form, %s um of wire from the driver through the gate, scan_en from %s" \
        [dict get $target name] [dict get $target start_slack] [join [lmap inst $cells { $inst getName }] " "] $form \
        [um $best_cost] [$scan_net getName]]
    incr index
}

# spare cells used
set handle [open $env(RUN_DIR)/spares_used.txt w]
foreach entry $gates {
    lassign $entry name form cells scan_net gated pins
    foreach inst $cells {
        set cell [$block findInst $inst]
        puts $handle [format "%s %s %s gates %s" $inst [group_of $cell] [[$cell getMaster] getName] [join $pins " "]]
    }
}
close $handle
set left 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match *_tielo [$inst getName]] && [is_free $inst]} { incr left }
}
puts "eco_gate: [llength $used] spare cells used, $left spare cells other than the tie cells left free"

# routing
# Only the nets whose pins changed lose their wires. The signal layers stop at
# M7, so the power layers above are not touched.
set nets_touched [lsort -unique $nets_touched]
foreach name $nets_touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_gate: [llength $nets_touched] nets lose their wires: $nets_touched"
global_route -end_incremental
set drc_report $env(RUN_DIR)/eco_gate_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers router markers are left, see $drc_report"
}
check_placement

write_db $env(RUN_DIR)/final.odb
write_def $env(RUN_DIR)/final.def
write_verilog $env(RUN_DIR)/final.v

# timing at the slow corner
extract_routed $env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns
set reports $env(RUN_DIR)/eco_gate
report_checks -path_delay max -group_path_count 10 -format end > ${reports}_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt
set handle [open ${reports}_enables.rpt w]
foreach entry $gates {
    lassign $entry name form cells scan_net gated pins start_slack
    foreach pin $pins {
        puts $handle [format "%s %s form, setup %.1f ps, %.1f ps at the start" $pin $form [pin_slack $pin] $start_slack]
    }
}
close $handle
puts [exec cat ${reports}_enables.rpt]

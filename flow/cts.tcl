define_corners slow fast
foreach lib $env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(RUN_DIR)/spares.odb
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)
source $env(PNR_HOOKS)

set_dont_use $env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform takes 51 ohm/um for clock wires, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, clocked
# well before the registers, so they are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        if {![sta::is_clock $pin]} continue
        lappend macro_clocks [list $term [$term getNet]]
        $term disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# tree
clock_tree_synthesis -buf_list $env(CTS_BUFFERS) -max_skew $env(CTS_MAX_SKEW) -max_sink_slew $env(CTS_MAX_SLEW)

# The leaves of a clock are the nets below its source, through tree buffers alone,
# that reach register clock pins.
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                    dict set seen [$out getName] 1
                    lappend nets $out
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# macros onto the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net that
# feeds the nearest leaf buffer, so it sits at the depth of the registers. Hung on
# a leaf net directly, a far macro pin broke the slew limit.
set db [ord::get_db]
set macro_buffer [$db findMaster $env(CTS_MACRO_BUFFER)]
set leaves_of {}
set buffer_of {}
foreach entry $macro_clocks {
    lassign $entry term root
    set inst [$term getInst]
    set name [$root getName]
    if {![dict exists $leaves_of $name]} {
        dict set leaves_of $name [clock_leaves $root]
    }
    set key [list [$inst getName] $name]
    if {![dict exists $buffer_of $key]} {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance inf
        foreach leaf [dict get $leaves_of $name] {
            set driver [driver_of $leaf]
            if {$driver eq ""} continue
            lassign [$driver getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no leaf buffer of $name for [$inst getName]"
        }
        set feed [[$best findITerm A] getNet]
        set index [dict size $buffer_of]
        set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_${index}_$name]
        set net [odb::dbNet_create $block clknet_macro_${index}_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        # beside the pin, outside the keep-out, for the legalizer to settle
        set side [expr {$x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? -1 : 1}]
        $buffer setLocation [expr {$x + $side * [ord::microns_to_dbu 3.0]}] $y
        $buffer setPlacementStatus PLACED
        dict set buffer_of $key $net
        puts [format "cts: %s gets %s from %s, %.1f um from its leaf" [$inst getName] [$buffer getName] \
            [$feed getName] [ord::dbu_to_microns $best_distance]]
    }
    $term connect [dict get $buffer_of $key]
}

# port buffers
# Setup repair in detailed placement can take the buffer off a port, and the tree
# hangs its first level on a clock port directly. A port net that holds anything
# but one buffer gets one again, and every port net is kept from later repairs.
set restored 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    set single [expr {[llength $pins] == 1 && [regexp {^(BUF|HB)} [[[[lindex $pins 0] getInst] getMaster] getName]]}]
    if {!$single} {
        set cell [expr {[$net getSigType] eq "CLOCK" ? [lindex $env(CTS_BUFFERS) end] : $env(PORT_BUFFER)}]
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
        puts "cts: [$term getName] gets a buffer again"
        incr restored
    }
    [$term getNet] setDoNotTouch 1
}
puts "cts: $restored port buffers restored"
global_connect

# constraints again, with port delays against the tree's mean arrival
# The reference register is picked from the arrivals at hand, so the wires
# are estimated first, as sign-off reads its parasitics before the constraints.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $env(RUN_DIR)/cts_skew.rpt
report_clock_latency >> $env(RUN_DIR)/cts_skew.rpt
report_cts -out_file $env(RUN_DIR)/cts_tree.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# repair at both corners
repair_design
repair_timing -setup -setup_margin $env(CTS_SETUP_MARGIN)
# Hold repair may use the delay cells, which are barred as general buffers.
unset_dont_use [get_lib_cells $env(HOLD_CELLS)]
repair_hold $env(CTS_HOLD_MARGIN)
set_dont_use [get_lib_cells $env(HOLD_CELLS)]

# clock buffers apart
# Under the virus the leaf buffers of the port registers crowded a few rail
# segments of the edge strips, which carried the worst drop. Padding keeps
# them from abutting on a row when the legalizer settles them.
set clock_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
        lappend clock_buffers [$inst getName]
    }
}
set_placement_padding -instances [get_cells $clock_buffers] -left $env(CTS_BUFFER_PADDING) -right $env(CTS_BUFFER_PADDING)
puts "cts: [llength $clock_buffers] clock buffers padded by $env(CTS_BUFFER_PADDING) sites"
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew >> $env(RUN_DIR)/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format end > $env(RUN_DIR)/cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $env(RUN_DIR)/cts_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $env(RUN_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $env(RUN_DIR)/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/cts_electrical.rpt

write_db $env(RUN_DIR)/cts.odb
write_def $env(RUN_DIR)/cts.def

source flow/read_design.tcl
read_db $env(RUN_DIR)/global_place.odb
read_sdc $env(SDC_FILE)
set_thread_count $env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set max_length 400

# scan flops by clock
set clock_of {}
foreach clock {clk pclk tck} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $clock_of $name]} {
        error "scan flop $name has no clock"
    }
    set clock [dict get $clock_of $name]
    if {$clock ni {clk pclk}} {
        error "scan flop $name is clocked by $clock"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# A flop whose data comes from another clock's register is a synchronizer's
# first stage. No chain ends on one, or its capture would reach scan_out.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return 0 }
        set source [$driver getName]
        if {[dict exists $::clock_of $source]} {
            return [expr {[dict get $::clock_of $source] ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A hop between flops behind different clock gates sees the gates' skew, and
# at 64 subqueues 404 of 421 hold cells on scan inputs sat on such hops.
# Ordered by domain, a half slice takes the flops of one clock net together,
# the nets in the order of their mean height.
proc order_by_domain {members decreasing} {
    set sum {}
    set count {}
    foreach member $members {
        lassign $member inst x y domain
        dict incr count $domain
        dict set sum $domain [expr {([dict exists $sum $domain] ? [dict get $sum $domain] : 0) + $y}]
    }
    set keyed [lmap member $members {
        set domain [lindex $member 3]
        list {*}$member [expr {double([dict get $sum $domain]) / [dict get $count $domain]}]
    }]
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -real {*}[expr {$decreasing ? "-decreasing" : ""}] -index 4 $keyed]
    lmap member $keyed { lrange $member 0 3 }
}

# Each chain takes a vertical slice of its flops, up the left half and down the
# right half, so it starts and ends near the south edge where its ports are.
proc order_chain {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    if {$::env(SCAN_ORDER) eq "domain"} {
        set up [order_by_domain $up 0]
        set down [order_by_domain $down 1]
    }
    lmap member [concat $up $down] { lindex $member 0 }
}

proc split_chains {members count} {
    set members [lsort -integer -index 1 $members]
    set total [llength $members]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [order_chain [lrange $members $from $to]]
    }
    return $chains
}

set clk_flops [dict get $flops clk]
set pclk_flops [dict get $flops pclk]
set clk_chains [expr {min(31, [llength $clk_flops])}]
if {[llength $clk_flops] > 31 * $max_length} {
    error "[llength $clk_flops] clk flops need more than 31 chains"
}
if {[llength $pclk_flops] > $max_length} {
    error "[llength $pclk_flops] pclk flops exceed one chain"
}
set chains {}
set index 0
foreach chain [split_chains $clk_flops $clk_chains] {
    lappend chains [list $index clk $chain]
    incr index
}
if {[llength $pclk_flops]} {
    lappend chains [list 31 pclk [order_chain $pclk_flops]]
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record [open $env(RUN_DIR)/scan_chains.txt w]
foreach entry $chains {
    lassign $entry index clock members
    set last [lindex $members end]
    if {[first_stage $last $clock]} {
        for {set at [expr {[llength $members] - 2}]} {$at >= 0} {incr at -1} {
            set other [lindex $members $at]
            if {![first_stage $other $clock]} {
                set members [lreplace $members $at $at $last]
                set members [lreplace $members end end $other]
                break
            }
        }
    }

    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $scan_in
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach term [$scan_out getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            foreach term [$driver getITerms] {
                if {[$term getNet] eq $scan_out} { $term disconnect }
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $scan_out
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }

    # Every stage passes QN on to the next SI, so a bit reaches scan_out inverted once per flop.
    puts $record "chain $index $clock [llength $members] scan_in\[$index\] scan_out\[$index\] inverted [expr {[llength $members] % 2}]"
    foreach inst $members {
        puts $record "  [$inst getName]"
    }
}
close $record

# constants left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        incr loads [expr {[llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] - 1}]
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
global_connect
puts "scan stitch: [llength $chains] chains, [llength $clk_flops] clk flops, [llength $pclk_flops] pclk flops"

write_db $env(RUN_DIR)/scan_stitch.odb
write_def $env(RUN_DIR)/scan_stitch.def
write_verilog $env(RUN_DIR)/scan_stitch.v

source flow/read_design.tcl
read_db $env(RUN_DIR)/detail_place.odb
set_thread_count $env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]

# group mix
set group_mix {
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
set group_width 0
foreach {kind name} $group_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name is in no LEF"
    }
    foreach pattern $env(DONT_USE) {
        if {[string match $pattern $name]} {
            error "spare master $name matches the dont-use pattern $pattern"
        }
    }
    dict set masters $kind $master
    incr group_width [$master getWidth]
}

# reach of a group
# Every standard cell of the final layout must lie within 30 um of a group
# centre. Later stages add and move cells anywhere in the standard-cell area,
# so the whole area is covered: within 28 um, which leaves 2 um for a group's
# centre to land off its planned place, and within 24 um in the control area,
# where late changes land.
set limit [ord::microns_to_dbu 30.0]
set reach_outer [ord::microns_to_dbu 28.0]
set reach_control [ord::microns_to_dbu 24.0]
set halo [ord::microns_to_dbu 2.0]

# control area
set cluster_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_pool.* [$inst getName]]} {
        set bottom [[$inst getBBox] yMin]
        if {$cluster_bottom eq "" || $bottom < $cluster_bottom} { set cluster_bottom $bottom }
    }
}
if {$cluster_bottom eq ""} {
    error "no pool macro found"
}
set control_top [expr {$cluster_bottom - $halo}]

# standard cells
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend cells [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# row spans
set row_list {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set id [llength $row_list]
    lappend row_list [list $x $y [$row getSpacing] [$row getSiteCount] [$site getHeight] [$row getOrient]]
    dict lappend rows_at $y $id
    set taken($id) {}
}
set row_ys [lsort -integer [dict keys $rows_at]]

proc rows_between {y0 y1} {
    global row_ys
    set first [expr {max(0, [lsearch -sorted -integer -bisect $row_ys $y0])}]
    set last [lsearch -sorted -integer -bisect $row_ys [expr {$y1 - 1}]]
    lrange $row_ys $first $last
}

proc take {x0 y0 x1 y1} {
    global rows_at row_list taken
    foreach y [rows_between $y0 $y1] {
        if {$y + [lindex $row_list [lindex [dict get $rows_at $y] 0] 4] <= $y0} continue
        foreach id [dict get $rows_at $y] {
            lassign [lindex $row_list $id] origin - step count
            set first [expr {max(0, ($x0 - $origin) / $step)}]
            set last [expr {min($count, ($x1 - $origin + $step - 1) / $step)}]
            if {$first < $last} { lappend taken($id) [list $first $last] }
        }
    }
}

proc untaken {} {
    global row_list taken
    set result {}
    foreach id [lsort -integer [array names taken]] {
        set count [lindex $row_list $id 3]
        set spans {}
        set from 0
        foreach span [lsort -integer -index 0 $taken($id)] {
            lassign $span first last
            if {$first > $from} { lappend spans [list $from $first] }
            set from [expr {max($from, $last)}]
        }
        if {$from < $count} { lappend spans [list $from $count] }
        dict set result $id $spans
    }
    return $result
}

# standard-cell area and free sites
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set area [untaken]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
array set free [untaken]
array unset taken

# candidate places
# A candidate's 3 um tile must hold a group's width of free row, and the tiles
# around it three times that, so the group stays close to its place.
set core [$block getCoreArea]
set tile [ord::microns_to_dbu 3.0]
set tiles_x [expr {([$core xMax] - [$core xMin]) / $tile + 1}]
set tiles_y [expr {([$core yMax] - [$core yMin]) / $tile + 1}]
array set room {}
foreach id [array names free] {
    lassign [lindex $row_list $id] origin y step - height
    set ty [expr {($y + $height / 2 - [$core yMin]) / $tile}]
    foreach span $free($id) {
        set x0 [expr {$origin + [lindex $span 0] * $step}]
        set x1 [expr {$origin + [lindex $span 1] * $step}]
        for {set tx [expr {($x0 - [$core xMin]) / $tile}]} {$tx * $tile + [$core xMin] < $x1} {incr tx} {
            set left [expr {max($x0, $tx * $tile + [$core xMin])}]
            set right [expr {min($x1, ($tx + 1) * $tile + [$core xMin])}]
            if {$right > $left} {
                if {![info exists room($tx,$ty)]} { set room($tx,$ty) 0 }
                incr room($tx,$ty) [expr {$right - $left}]
            }
        }
    }
}
set candidates {}
for {set tx 0} {$tx < $tiles_x} {incr tx} {
    for {set ty 0} {$ty < $tiles_y} {incr ty} {
        set total 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[info exists room([expr {$tx + $dx}],[expr {$ty + $dy}])]} {
                    incr total $room([expr {$tx + $dx}],[expr {$ty + $dy}])
                }
            }
        }
        set own [expr {[info exists room($tx,$ty)] ? $room($tx,$ty) : 0}]
        if {$own >= $group_width && $total >= 3 * $group_width} {
            lappend candidates [list [expr {[$core xMin] + $tx * $tile + $tile / 2}] \
                [expr {[$core yMin] + $ty * $tile + $tile / 2}]]
        }
    }
}

# points to cover
# The area is sampled along each row at 1 um. Of the samples in each 2 um bin
# only the extremes of x+y and x-y are kept, since a group that reaches these
# reaches the whole bin.
set step_x [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 2.0]
dict for {id spans} $area {
    lassign [lindex $row_list $id] origin row_y step - height
    set y [expr {$row_y + $height / 2}]
    foreach span $spans {
        set x0 [expr {$origin + [lindex $span 0] * $step}]
        set x1 [expr {$origin + [lindex $span 1] * $step}]
        for {set x $x0} {$x < $x1 + $step_x} {incr x $step_x} {
            set x [expr {min($x, $x1)}]
            set key [expr {$x / $bin}],[expr {$y / $bin}]
            foreach {measure value} [list 0 [expr {$x + $y}] 1 [expr {-$x - $y}] 2 [expr {$x - $y}] 3 [expr {$y - $x}]] {
                if {![info exists extreme($measure,$key)] || $value > [lindex $extreme($measure,$key) 0]} {
                    set extreme($measure,$key) [list $value $x $y]
                }
            }
        }
    }
}
set targets {}
foreach point [lsort -unique [lmap {key value} [array get extreme] {lrange $value 1 2}]] {
    lassign $point x y
    lappend targets [list $x $y [expr {$y < $control_top ? $reach_control : $reach_outer}]]
}
array unset extreme

# which candidate reaches which target
set point 0
foreach target $targets {
    lassign $target x y
    lappend bucket([expr {$x / $tile}],[expr {$y / $tile}]) $point
    incr point
}
set span_tiles [expr {$reach_outer / $tile + 2}]
set coverage {}
set covering [lrepeat [llength $targets] {}]
set index 0
foreach candidate $candidates {
    lassign $candidate x y
    set reached {}
    set cx [expr {$x / $tile}]
    set cy [expr {$y / $tile}]
    for {set bx [expr {$cx - $span_tiles}]} {$bx <= $cx + $span_tiles} {incr bx} {
        set rest [expr {$span_tiles - abs($bx - $cx)}]
        for {set by [expr {$cy - $rest}]} {$by <= $cy + $rest} {incr by} {
            if {![info exists bucket($bx,$by)]} continue
            foreach point $bucket($bx,$by) {
                lassign [lindex $targets $point] px py reach
                if {abs($px - $x) + abs($py - $y) <= $reach} {
                    lappend reached $point
                    lset covering $point [concat [lindex $covering $point] $index]
                }
            }
        }
    }
    lappend coverage $reached
    incr index
}
for {set point 0} {$point < [llength $targets]} {incr point} {
    if {![llength [lindex $covering $point]]} {
        lassign [lindex $targets $point] x y
        error [format "no free room for a group within reach of (%.2f, %.2f)" \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# cover
# The greedy pass takes the point that the fewest candidates reach, and of those
# the candidate that reaches most open points. Each later round drops the groups
# around a random one and covers again, and keeps the result unless it needs more
# groups. The seed is fixed, so a run repeats.
set covered [lrepeat [llength $targets] 0]

proc count_group {candidate delta} {
    global covered coverage
    foreach point [lindex $coverage $candidate] {
        lset covered $point [expr {[lindex $covered $point] + $delta}]
    }
}

proc complete_cover {groups} {
    global covered coverage covering
    while 1 {
        set point -1
        set fewest 0
        set index 0
        foreach count $covered {
            if {!$count} {
                set options [llength [lindex $covering $index]]
                if {$point < 0 || $options < $fewest} {
                    set point $index
                    set fewest $options
                }
            }
            incr index
        }
        if {$point < 0} break
        set best -1
        set best_gain -1
        foreach candidate [lindex $covering $point] {
            set gain [expr {rand()}]
            foreach reached [lindex $coverage $candidate] {
                if {![lindex $covered $reached]} { set gain [expr {$gain + 1}] }
            }
            if {$gain > $best_gain} {
                set best $candidate
                set best_gain $gain
            }
        }
        lappend groups $best
        count_group $best 1
    }
    set sizes {}
    foreach candidate $groups {
        lappend sizes [list $candidate [llength [lindex $coverage $candidate]]]
    }
    set kept {}
    foreach entry [lsort -integer -index 1 $sizes] {
        set candidate [lindex $entry 0]
        set needed 0
        foreach point [lindex $coverage $candidate] {
            if {[lindex $covered $point] == 1} { set needed 1; break }
        }
        if {$needed} {
            lappend kept $candidate
        } else {
            count_group $candidate -1
        }
    }
    return $kept
}

expr {srand(1)}
set groups [complete_cover {}]
set first_count [llength $groups]
set rounds 1500
for {set round 0} {$round < $rounds} {incr round} {
    lassign [lindex $candidates [lindex $groups [expr {int(rand() * [llength $groups])}]]] cx cy
    set radius [ord::microns_to_dbu [lindex {40 55 70} [expr {int(rand() * 3)}]]]
    set kept {}
    foreach candidate $groups {
        lassign [lindex $candidates $candidate] x y
        if {abs($x - $cx) + abs($y - $cy) <= $radius} {
            count_group $candidate -1
        } else {
            lappend kept $candidate
        }
    }
    set trial [complete_cover $kept]
    if {[llength $trial] <= [llength $groups]} {
        set groups $trial
    } else {
        foreach candidate $trial { count_group $candidate -1 }
        foreach candidate $groups { count_group $candidate 1 }
    }
}
puts "spares: [llength $targets] points of the standard-cell area covered by $first_count groups at first, [llength $groups] after $rounds rounds"

# placement
# Each cell, widest first, takes the free sites closest to its group's place,
# within 5 um.
set search [ord::microns_to_dbu 5.0]

proc place_cell {master x y} {
    global rows_at row_list free search
    set width [$master getWidth]
    set best ""
    set best_cost 0
    foreach row_y [rows_between [expr {$y - $search}] [expr {$y + $search}]] {
        set centre_y [expr {$row_y + [lindex $row_list [lindex [dict get $rows_at $row_y] 0] 4] / 2}]
        if {abs($centre_y - $y) > $search} continue
        foreach id [dict get $rows_at $row_y] {
            lassign [lindex $row_list $id] origin - step count
            set sites [expr {($width + $step - 1) / $step}]
            set wanted [expr {round(double($x - $width / 2 - $origin) / $step)}]
            set index 0
            foreach span $free($id) {
                lassign $span first last
                if {$last - $first >= $sites} {
                    set site [expr {min(max($wanted, $first), $last - $sites)}]
                    set cost [expr {abs($origin + $site * $step + $width / 2 - $x) + abs($centre_y - $y)}]
                    if {$cost <= $search && ($best eq "" || $cost < $best_cost)} {
                        set best [list $id $index $site $sites]
                        set best_cost $cost
                    }
                }
                incr index
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best id index site sites
    lassign [lindex $free($id) $index] first last
    set parts {}
    if {$site > $first} { lappend parts [list $first $site] }
    if {$site + $sites < $last} { lappend parts [list [expr {$site + $sites}] $last] }
    set free($id) [lreplace $free($id) $index $index {*}$parts]
    lassign [lindex $row_list $id] origin row_y step - - orient
    return [list [expr {$origin + $site * $step}] $row_y $orient]
}

set places {}
foreach candidate $groups {
    lappend places [lindex $candidates $candidate]
}
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]

set kinds_by_width {}
foreach {kind name} $group_mix {
    lappend kinds_by_width [list $kind [[dict get $masters $kind] getWidth]]
}
set kinds_by_width [lsort -integer -decreasing -index 1 $kinds_by_width]

set group_centres {}
set spare_gates {}
set spare_flops {}
set spare_nets {}
set index 0
foreach place $places {
    lassign $place x y
    set prefix [format "spare_g%02d" $index]
    set net [odb::dbNet_create $block ${prefix}_lo]
    lappend spare_nets ${prefix}_lo
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $kinds_by_width {
        set kind [lindex $entry 0]
        set master [dict get $masters $kind]
        set spot [place_cell $master $x $y]
        if {$spot eq ""} {
            error [format "group %s at (%.2f, %.2f) has no free span for its %s" $prefix \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$master getName]]
        }
        lassign $spot cell_x cell_y orient
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        if {[$master getType] eq "CORE_TIELOW"} {
            [$inst findITerm L] connect $net
        } else {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { $term connect $net }
            }
        }
        if {[string match SDFH* [$master getName]]} {
            lappend spare_flops [$inst getName]
        } else {
            lappend spare_gates [$inst getName]
        }
    }
    set cell_count [llength $kinds_by_width]
    lappend group_centres [list $prefix [expr {round($sum_x / $cell_count)}] [expr {round($sum_y / $cell_count)}]]
    incr index
}
global_connect

# The tree builder stops on a dont-touch flop, so the spare flops are left out.
# Their clock pins are tied, so no tree reaches them.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]

# report
set kinds {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict incr kinds [[$inst getMaster] getName]
    }
}
puts "spares: [llength $group_centres] groups, [expr {[llength $spare_gates] + [llength $spare_flops]}] cells"
dict for {name count} $kinds {
    puts "spares: $count $name"
}
foreach centre $group_centres {
    lassign $centre name x y
    puts [format "spares: %s at (%.2f, %.2f)%s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [expr {$y < $control_top ? ", control area" : ""}]]
}

proc nearest_group {x y} {
    global group_centres
    set best ""
    set best_distance 0
    foreach centre $group_centres {
        lassign $centre name group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# distances on this placement
set worst {0 "" 0 0 ""}
set worst_control 0
foreach cell $cells {
    lassign $cell name x y
    lassign [nearest_group $x $y] group distance
    if {$distance > [lindex $worst 0]} { set worst [list $distance $name $x $y $group] }
    if {$y < $control_top && $distance > $worst_control} { set worst_control $distance }
}
lassign $worst cell_distance name x y group
puts [format "spares: largest distance of a cell %.2f um, from %s at (%.2f, %.2f) to %s" \
    [ord::dbu_to_microns $cell_distance] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $group]
puts [format "spares: largest distance of a cell in the control area %.2f um" [ord::dbu_to_microns $worst_control]]

set worst_area {0 0 0 ""}
set beyond 0
foreach target $targets {
    lassign $target x y reach
    lassign [nearest_group $x $y] group distance
    if {$distance > [lindex $worst_area 0]} { set worst_area [list $distance $x $y $group] }
    if {$distance > $reach} { incr beyond }
}
lassign $worst_area area_distance x y group
puts [format "spares: largest distance of the standard-cell area %.2f um, from (%.2f, %.2f) to %s, %d of %d points past their reach" \
    [ord::dbu_to_microns $area_distance] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $group $beyond [llength $targets]]
if {$cell_distance > $limit || $area_distance > $limit} {
    error "the groups leave part of the standard-cell area over [ord::dbu_to_microns $limit] um away"
}

check_placement
report_design_area

write_db $env(RUN_DIR)/spares.odb
write_def $env(RUN_DIR)/spares.def
write_verilog $env(RUN_DIR)/spares.v

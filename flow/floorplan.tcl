foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
source flow/read_design.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_sdc $env(SDC_FILE)
set_thread_count $env(THREADS)

set block [ord::get_db_block]
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# netlist figures
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { incr macro_inputs }
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
}

# layout allowance
set site_width 0.054
set row_height 0.270
set target_utilization 0.53
set aspect 1.5
set scan_growth [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set hold_buffers [expr {5 * $macro_inputs * [master_area BUFx2_ASAP7_75t_R]}]
set repair_growth [expr {0.12 * $cell_area}]
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set tap_pitch 25.0
set planned [expr {$cell_area + $scan_growth + $hold_buffers + $repair_growth}]

# The tap count follows the outline, so the sizing is repeated once with the first estimate.
set taps 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($planned + $taps + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$aspect * $core_width}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / $tap_pitch) * $tap_area}]
}

# pool cluster
set hdr_width 16.72
set hdr_height 84.0
set desc_height 42.0
set channel 16.0
set halo 2.0
set strip 20.0
set cluster_width [expr {5 * $hdr_width + 3 * $channel}]
set core_width [expr {max($core_width, $cluster_width + 2 * $strip)}]
set core_height [expr {max($core_height, 1.5 * 2 * $hdr_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pool macros: five columns, bank 0 over bank 1, pairs face to face
set cluster_x [expr {$margin + ($core_width - $cluster_width) / 2}]
set cluster_top [expr {$margin + $core_height - 0.1}]
set bank_bottom [dict create 0 [expr {$cluster_top - $hdr_height}] 1 [expr {$cluster_top - 2 * $hdr_height}]]
set column_x [dict create \
    0 $cluster_x \
    1 [expr {$cluster_x + $hdr_width + $channel}] \
    2 [expr {$cluster_x + 2 * $hdr_width + $channel}] \
    3 [expr {$cluster_x + 3 * $hdr_width + 2 * $channel}] \
    desc [expr {$cluster_x + 4 * $hdr_width + 3 * $channel}]]
set column_orient [dict create 0 MY 1 R0 2 MY 3 R0 desc R0]

set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {u_pool.u_bank([01])_hdr([0-3])\.} $name -> bank slice]} {
        set x [dict get $column_x $slice]
        set y [dict get $bank_bottom $bank]
        set orient [dict get $column_orient $slice]
    } elseif {$master eq "fakeram_256x64" && [regexp {u_pool.u_bank([01])_desc\.} $name -> bank]} {
        set x [dict get $column_x desc]
        set y [expr {$bank == 0 ? $cluster_top - $hdr_height : $cluster_top - $hdr_height - $desc_height}]
        set orient R0
    } else {
        continue
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lappend placed $name
}
if {[llength $placed] != 10} {
    error "found [llength $placed] of the 10 pool macros"
}

# link memory copies, face to face in the control area
set link_width 8.36
set link_height 33.6
set control_height [expr {$cluster_top - 2 * $hdr_height - $margin}]
set link_y [expr {$margin + ($control_height - $link_height) / 2}]
set link_x [dict create \
    deq [expr {$margin + $core_width / 2 - $channel / 2 - $link_width}] \
    evict [expr {$margin + $core_width / 2 + $channel / 2}]]
set link_orient [dict create deq MY evict R0]
set linked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {u_link.u_copy_(deq|evict)\.} $name -> copy]} {
        place_macro -macro_name $name -location [list [dict get $link_x $copy] $link_y] -orientation [dict get $link_orient $copy]
        incr linked
    }
}
if {$linked != 2} {
    error "found $linked of the 2 link memory copies"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# rows, taps and keep-outs
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([ord::dbu_to_microns [$core_box xMin]], [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max([ord::dbu_to_microns [$core_box yMin]], [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {min([ord::dbu_to_microns [$core_box xMax]], [ord::dbu_to_microns [$box xMax]] + $halo)}] \
        [expr {min([ord::dbu_to_microns [$core_box yMax]], [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}
tapcell -distance $tap_pitch -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# pins
source flow/pins.tcl

# record
set record [open $env(RUN_DIR)/floorplan.rpt w]
foreach {key value} [list \
    cell_area_um2 $cell_area macro_area_um2 $macro_area flops $flops macro_inputs $macro_inputs \
    scan_growth_um2 $scan_growth hold_buffers_um2 $hold_buffers repair_growth_um2 $repair_growth tap_area_um2 $taps \
    planned_utilization [expr {($planned + $taps + $macro_area) / ($core_width * $core_height)}] \
    target_utilization $target_utilization core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height halo_um $halo channel_um $channel \
    cluster_x_um $cluster_x cluster_bottom_um $cluster_bottom cluster_top_um $cluster_top] {
    puts $record [format "%s %.3f" $key $value]
}
close $record
report_design_area

write_db $env(RUN_DIR)/floorplan.odb
write_def $env(RUN_DIR)/floorplan.def

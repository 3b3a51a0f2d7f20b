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
set flop_growth [expr {[master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R]}]
set scan_growth [expr {$flops * $flop_growth}]
set hold_buffers [expr {5 * $macro_inputs * [master_area BUFx2_ASAP7_75t_R]}]
set repair_growth [expr {0.12 * $cell_area}]
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set tap_pitch 25.0
set planned [expr {$cell_area + $scan_growth + $hold_buffers + $repair_growth}]

# outline at the target utilization
# The tap count follows the outline, so the sizing is repeated once with the first estimate.
set taps 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($planned + $taps + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$aspect * $core_width}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / $tap_pitch) * $tap_area}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# pool cluster
# Bank 1 stands ten M4 pitches below bank 0. Abutted, the lowest M4 pin of a
# bank 0 memory lies closer to the obstruction below it than the spacing rule allows.
set db [ord::get_db]
set hdr_master [$db findMaster fakeram_256x128]
set desc_master [$db findMaster fakeram_256x64]
set link_master [$db findMaster fakeregfile_128x64]
set hdr_width [ord::dbu_to_microns [$hdr_master getWidth]]
set hdr_height [ord::dbu_to_microns [$hdr_master getHeight]]
set desc_height [ord::dbu_to_microns [$desc_master getHeight]]
set link_width [ord::dbu_to_microns [$link_master getWidth]]
set link_height [ord::dbu_to_microns [$link_master getHeight]]
set m4_pitch [ord::dbu_to_microns [[[$db getTech] findLayer M4] getPitch]]
set bank_gap [expr {10 * $m4_pitch}]
set channel 16.0
set halo 2.0
set cluster_width [expr {5 * $hdr_width + 3 * $channel}]
set cluster_height [expr {2 * $hdr_height + $bank_gap}]

set margin 1.08
set cluster_x [expr {$margin + ($core_width - $cluster_width) / 2}]
# Macro origins sit on multiples of the M4 pitch, which puts their M4 pins on tracks.
proc on_track {y pitch} {
    expr {floor($y / $pitch + 1e-6) * $pitch}
}
set cluster_top [on_track [expr {$margin + $core_height - 0.1}] $m4_pitch]
set cluster_bottom [expr {$cluster_top - $cluster_height}]

# room beside and below the cluster
# Each area must hold its own cells at the target utilization: the edge strips
# the enqueue and dequeue registers with their port buffers, the pin channels
# the pool registers and the hold buffers of the macro inputs, and the control
# area all other logic, the taps and the two link memories with their keep-outs.
set port_buffer [master_area $env(PORT_BUFFER)]
set unit_area [dict create u_enq 0.0 u_deq 0.0 u_pool 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(u_enq|u_deq|u_pool)\.} [$inst getName] -> unit]} continue
    set area [master_area [$master getName]]
    if {[string match DFFHQN* [$master getName]]} {
        set area [expr {$area + $flop_growth}]
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set ports [dict create enq 0 deq 0]
foreach port [get_ports *] {
    if {[regexp {^(enq|deq)_} [get_name $port] -> side]} { dict incr ports $side }
}
set west_cells [expr {[dict get $unit_area u_enq] + [dict get $ports enq] * $port_buffer}]
set east_cells [expr {[dict get $unit_area u_deq] + [dict get $ports deq] * $port_buffer}]
set channel_cells [expr {[dict get $unit_area u_pool] + $hold_buffers}]
set control_cells [expr {$planned + $taps - $west_cells - $east_cells - $channel_cells}]

set strip [expr {$cluster_x - $margin}]
set strip_needed [expr {$halo + max($west_cells, $east_cells) / ($target_utilization * $cluster_height)}]
set channel_room [expr {3 * ($channel - 2 * $halo) * $cluster_height}]
set channel_needed [expr {$channel_cells / $target_utilization}]
set control_room [expr {$core_width * ($cluster_bottom - $margin)}]
set control_needed [expr {$control_cells / $target_utilization + 2 * ($link_width + 2 * $halo) * ($link_height + 2 * $halo)}]
if {$strip < $strip_needed} {
    error [format "edge strips of %.1f um, %.1f um needed" $strip $strip_needed]
}
if {$channel_room < $channel_needed} {
    error [format "pin channels hold %.0f um2, %.0f um2 needed" $channel_room $channel_needed]
}
if {$control_room < $control_needed} {
    error [format "control area of %.0f um2, %.0f um2 needed" $control_room $control_needed]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pool macros: five columns, bank 0 over bank 1, pairs face to face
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
        set y [expr {$bank == 0 ? $cluster_top - $hdr_height : $cluster_bottom}]
        set orient [dict get $column_orient $slice]
    } elseif {$master eq "fakeram_256x64" && [regexp {u_pool.u_bank([01])_desc\.} $name -> bank]} {
        set x [dict get $column_x desc]
        set y [expr {$bank == 0 ? $cluster_top - $hdr_height : $cluster_top - $hdr_height - $bank_gap - $desc_height}]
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
set link_y [on_track [expr {$margin + ($cluster_bottom - $margin - $link_height) / 2}] $m4_pitch]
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
    strip_um $strip strip_needed_um $strip_needed channel_cells_um2 $channel_cells channel_room_um2 $channel_room \
    control_needed_um2 $control_needed control_room_um2 $control_room \
    cluster_x_um $cluster_x cluster_bottom_um $cluster_bottom cluster_top_um $cluster_top] {
    puts $record [format "%s %.3f" $key $value]
}
close $record
report_design_area

write_db $env(RUN_DIR)/floorplan.odb
write_def $env(RUN_DIR)/floorplan.def

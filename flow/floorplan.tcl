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

# sizing at the target utilization
# The netlist is sized as it enters placement: the synthesized cells with the
# scan flops swapped in, the taps and the macros.
set site_width 0.054
set row_height 0.270
set target_utilization 0.53
set aspect 1.5
set flop_growth [expr {[master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R]}]
set scan_growth [expr {$flops * $flop_growth}]
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set tap_pitch 25.0
set netlist_area [expr {$cell_area + $scan_growth}]

# The tap count follows the outline, so the sizing is repeated once with the first estimate.
set taps 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($netlist_area + $taps + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$aspect * $core_width}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / $tap_pitch) * $tap_area}]
}
set sized_width [expr {ceil($core_width / $site_width) * $site_width}]
set sized_height [expr {ceil($core_height / $row_height) * $row_height}]

# outline
# Release 2.0 keeps release 1.2's core, so that the chip's floorplan and the
# block's abstract stay as released. The derivative takes the sized core.
if {$env(FLOORPLAN_CORE) eq "sized"} {
    set core_width $sized_width
    set core_height $sized_height
} else {
    set core_width 151.308
    set core_height 227.070
}
set taps [expr {($core_height / $row_height) * (2 + $core_width / $tap_pitch) * $tap_area}]
set planned_utilization [expr {($netlist_area + $taps + $macro_area) / ($core_width * $core_height)}]
puts [format "planned utilization in the %s outline: %.1f%%, the netlist alone sizes a core of %.3f by %.3f um" \
    $env(FLOORPLAN_CORE) [expr {100 * $planned_utilization}] $sized_width $sized_height]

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

# density of each area at the end of the flow
# Repair, the tree and hold fixing come after placement and add to each area's
# own cells, and the hold buffers of the macro inputs go to the pin channels.
# The free map hands out pool addresses and sits with the pool registers.
# No area may then exceed the density ceiling that routing allows.
set repair_growth 0.12
set density_ceiling 0.60
set hold_buffers [expr {5 * $macro_inputs * [master_area BUFx2_ASAP7_75t_R]}]
set port_buffer [master_area $env(PORT_BUFFER)]
set unit_area [dict create u_enq 0.0 u_deq 0.0 u_pool 0.0 u_free 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(u_enq|u_deq|u_pool|u_free)\.} [$inst getName] -> unit]} continue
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
set tap_density [expr {$taps / ($core_width * $core_height)}]
set pool_logic [expr {[dict get $unit_area u_pool] + [dict get $unit_area u_free]}]
set control_logic [expr {$netlist_area - [dict get $unit_area u_enq] - [dict get $unit_area u_deq] - $pool_logic}]

set strip [expr {$cluster_x - $margin}]
set strip_room [expr {($strip - $halo) * $cluster_height}]
set west_cells [expr {(1 + $repair_growth) * [dict get $unit_area u_enq] + [dict get $ports enq] * $port_buffer + $tap_density * $strip_room}]
set east_cells [expr {(1 + $repair_growth) * [dict get $unit_area u_deq] + [dict get $ports deq] * $port_buffer + $tap_density * $strip_room}]
set channel_room [expr {3 * ($channel - 2 * $halo) * $cluster_height}]
set channel_cells [expr {(1 + $repair_growth) * $pool_logic + $hold_buffers + $tap_density * $channel_room}]
set link_keepout [expr {2 * ($link_width + 2 * $halo) * ($link_height + 2 * $halo)}]
set control_room [expr {$core_width * ($cluster_bottom - $halo - $margin) - $link_keepout}]
set control_cells [expr {(1 + $repair_growth) * $control_logic + $tap_density * $control_room}]

# The placer spreads to the ceiling, so control logic beyond what the area
# below the cluster holds there goes to the two edge strips beside it.
set control_spill [expr {max(0.0, $control_cells - $density_ceiling * $control_room)}]
set control_cells [expr {$control_cells - $control_spill}]
set west_cells [expr {$west_cells + $control_spill / 2}]
set east_cells [expr {$east_cells + $control_spill / 2}]

set densities [dict create \
    west [expr {$west_cells / $strip_room}] east [expr {$east_cells / $strip_room}] \
    channels [expr {$channel_cells / $channel_room}] control [expr {$control_cells / $control_room}]]
dict for {area density} $densities {
    puts [format "density at the end of the flow, %s area: %.1f%%" $area [expr {100 * $density}]]
    if {$density > $density_ceiling} {
        error [format "%s area at %.1f%%, over the %.0f%% ceiling" $area [expr {100 * $density}] [expr {100 * $density_ceiling}]]
    }
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The memories' pins are small M4 squares on one edge. Each macro is moved
# towards its pin side until the pin centres lie halfway between two M5
# tracks. With a track over the pins, the router's accesses to neighbouring
# pins collided and left shorts that its own rounds could not remove, and
# moving towards the pin side keeps columns placed back to back apart.
set m5_pattern [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0]
set m5_origin [ord::dbu_to_microns [lindex $m5_pattern 0]]
set m5_pitch [ord::dbu_to_microns [lindex $m5_pattern 2]]
proc pin_depth {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { return [ord::dbu_to_microns [$box getDX]] }
        }
    }
    error "[$master getName] has no signal pin"
}
proc between_tracks {x master orient} {
    global m5_origin m5_pitch
    set width [ord::dbu_to_microns [$master getWidth]]
    set depth [pin_depth $master]
    set centre [expr {$orient eq "MY" ? $x + $width - $depth / 2 : $x + $depth / 2}]
    set tracks [expr {($centre - $m5_origin) / $m5_pitch - 0.5}]
    set tracks [expr {$orient eq "MY" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
    return [expr {$x + $m5_origin + ($tracks + 0.5) * $m5_pitch - $centre}]
}

# pool macros: five columns, bank 0 over bank 1, pairs face to face
set column_x [dict create \
    0 $cluster_x \
    1 [expr {$cluster_x + $hdr_width + $channel}] \
    2 [expr {$cluster_x + 2 * $hdr_width + $channel}] \
    3 [expr {$cluster_x + 3 * $hdr_width + 2 * $channel}] \
    desc [expr {$cluster_x + 4 * $hdr_width + 3 * $channel}]]
set column_orient [dict create 0 MY 1 R0 2 MY 3 R0 desc R0]

# Columns 1 and 2 stand back to back, and their M4 obstructions need the
# 72 nm spacing of wide metal. Where the track rounding leaves less, column 2
# moves one M5 pitch further towards its pins.
set wide_spacing 0.072
set column1_x [between_tracks [dict get $column_x 1] $hdr_master R0]
set column2_x [between_tracks [dict get $column_x 2] $hdr_master MY]
if {$column2_x - $column1_x - $hdr_width < $wide_spacing - 1e-6} {
    dict set column_x 2 [expr {[dict get $column_x 2] + $m5_pitch}]
}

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
    set x [between_tracks $x [$inst getMaster] $orient]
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
        set orient [dict get $link_orient $copy]
        set x [between_tracks [dict get $link_x $copy] $link_master $orient]
        place_macro -macro_name $name -location [list $x $link_y] -orientation $orient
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
    scan_growth_um2 $scan_growth tap_area_um2 $taps \
    planned_utilization $planned_utilization target_utilization $target_utilization \
    sized_core_width_um $sized_width sized_core_height_um $sized_height \
    core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height halo_um $halo channel_um $channel \
    strip_um $strip density_ceiling $density_ceiling \
    west_density [dict get $densities west] east_density [dict get $densities east] \
    channel_density [dict get $densities channels] control_density [dict get $densities control] \
    hold_buffers_um2 $hold_buffers control_cells_um2 $control_cells control_room_um2 $control_room \
    control_spill_um2 $control_spill \
    cluster_x_um $cluster_x cluster_bottom_um $cluster_bottom cluster_top_um $cluster_top] {
    puts $record [format "%s %.3f" $key $value]
}
close $record
report_design_area

write_db $env(RUN_DIR)/floorplan.odb
write_def $env(RUN_DIR)/floorplan.def

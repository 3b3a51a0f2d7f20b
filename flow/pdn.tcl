source flow/read_design.tcl
read_db $env(RUN_DIR)/floorplan.odb
set_thread_count $env(THREADS)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]

# span of the macros, and of the link memories among them
set cluster_left 1e9
set cluster_right 0
set link_left 1e9
set link_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $core_x}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}]
    set cluster_left [expr {min($cluster_left, $left)}]
    set cluster_right [expr {max($cluster_right, $right)}]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set link_left [expr {min($link_left, $left)}]
        set link_right [expr {max($link_right, $right)}]
    }
}

# Vertical straps are laid span by span: the west strip, the cluster with the
# control area below it, and the east strip.
proc vertical_straps {layer width pitch from to} {
    set count [expr {int(floor(($to - $from) / $pitch))}]
    if {$count < 1} return
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $from \
        -number_of_straps $count
}

define_pdn_grid -name core

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 at the dense pitch everywhere. The set over the cluster is not snapped to
# tracks and starts 0.62 um in, so that no strap lands on a macro edge, where
# the M4 supply pins end, or on a row end at the keep-out, where the rails stop.
# Either costs its vias. The edge strips hold the port registers, which draw
# most current under the virus, so they get the dense pitch too.
vertical_straps M5 0.12 2.16 0.5 $cluster_left
vertical_straps M5 0.12 2.16 [expr {$cluster_left + 0.62}] $cluster_right
vertical_straps M5 0.12 2.16 [expr {$cluster_right + 1.0}] $core_width

# M6 keeps 12 of each 84 tracks for supply, so the two 576-bit buses over the cluster
# still find about 2,250 of the 2,625 tracks there.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

# M7
# Without straps of their own the edge strips drew their current sideways
# through M6 from the first strap over the cluster. The link memories draw
# 4.6 mW each at one spot, farther from a VDD bump than any other macro, so
# the straps over their span are as dense as over the strips.
vertical_straps M7 0.544 4.32 1.0 $cluster_left
vertical_straps M7 0.544 10.8 [expr {$cluster_left + 1.0}] [expr {$link_left - 2.0}]
vertical_straps M7 0.544 4.32 [expr {$link_left - 2.0}] [expr {$link_right + 2.0}]
vertical_straps M7 0.544 10.8 [expr {$link_right + 2.0}] $cluster_right
vertical_straps M7 0.544 4.32 [expr {$cluster_right + 1.0}] $core_width

# M8 and M9 carry supply alone, so they are packed as tight as their
# 2 um width and 1 um spacing limits allow. The corners farthest from a bump
# of their own net, in the south-east, lost most of the drop on this mesh.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 cut spacing breaks V6 spacing in the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 cuts break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins on M4
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $env(RUN_DIR)/pdn.odb
write_def $env(RUN_DIR)/pdn.def

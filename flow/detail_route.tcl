define_corners slow fast
foreach lib $env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(RUN_DIR)/global_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)
source $env(PNR_HOOKS)

set drc_report $env(RUN_DIR)/detail_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The router can end with a few markers between two nets that it could not
# pull apart in its own rounds. Those nets lose their wires and are routed again.
proc marker_nets {report} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
        }
    }
    close $handle
    return [lsort -unique $nets]
}
proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set block [ord::get_db_block]
for {set round 1} {$round <= 3 && [marker_count $drc_report]} {incr round} {
    set nets [marker_nets $drc_report]
    puts "detail_route: round $round routes [llength $nets] nets again: $nets"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
set markers [marker_count $drc_report]
if {$markers} {
    error "$markers router markers are left, see $drc_report"
}
check_placement

write_db $env(RUN_DIR)/detail_route.odb
write_def $env(RUN_DIR)/detail_route.def

# timing on extracted wires
extract_routed $env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $env(RUN_DIR)/detail_route_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $env(RUN_DIR)/detail_route_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/detail_route_electrical.rpt

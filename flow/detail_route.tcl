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

detailed_route -output_drc $env(RUN_DIR)/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement

write_db $env(RUN_DIR)/detail_route.odb
write_def $env(RUN_DIR)/detail_route.def

# timing on extracted wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $env(RUN_DIR)/detail_route_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $env(RUN_DIR)/detail_route_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/detail_route_electrical.rpt

define_corners slow fast
foreach lib $env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $env(RUN_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)
source $env(PNR_HOOKS)

set_dont_use $env(DONT_USE)
# M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $env(GRT_ADJUSTMENT)

# first routes
global_route -congestion_report_file $env(RUN_DIR)/global_route_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
# port budgets against the reference register on routed estimates
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on routed estimates
global_route -start_incremental
repair_design
# The functional constraints hold scan_en and test_mode constant, so the trees
# of these nets carry no slew there, while sign-off judges slew in every mode.
# They are repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $env(GRT_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $env(GRT_SETUP_MARGIN)
# Hold repair may use the delay cells, which are barred as general buffers.
unset_dont_use [get_lib_cells $env(HOLD_CELLS)]
repair_hold $env(GRT_HOLD_MARGIN)
set_dont_use [get_lib_cells $env(HOLD_CELLS)]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $env(RUN_DIR)/global_route_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $env(RUN_DIR)/global_route_skew.rpt
report_checks -path_delay max -group_path_count 10 -format end > $env(RUN_DIR)/global_route_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $env(RUN_DIR)/global_route_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $env(RUN_DIR)/global_route_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $env(RUN_DIR)/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/global_route_electrical.rpt

write_guides $env(RUN_DIR)/global_route.guide
write_db $env(RUN_DIR)/global_route.odb
write_def $env(RUN_DIR)/global_route.def

source flow/read_design.tcl
read_db $env(RUN_DIR)/eco.odb
set_thread_count $env(THREADS)

filler_placement $env(FILL_CELLS)
global_connect
check_placement

# router's own check of the finished layout
detailed_route -check_only -output_drc $env(RUN_DIR)/final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
report_design_area

write_db $env(RUN_DIR)/final.odb
write_def $env(RUN_DIR)/final.def
write_verilog $env(RUN_DIR)/final.v

source flow/read_design.tcl
read_db $env(RUN_DIR)/scan_swap.odb
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

set_dont_use $env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -routability_driven -density 0.60 -random_seed 1
report_design_area

write_db $env(RUN_DIR)/global_place.odb
write_def $env(RUN_DIR)/global_place.def

source flow/read_design.tcl
read_db $env(RUN_DIR)/scan_stitch.odb
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

set_dont_use $env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
# buffer_ports leaves out the test inputs, since they are under case analysis.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# port buffers of the clk data inputs
# An input counts from the early clock of the reference register and is
# caught on the late clock of its own, so each of these paths needs about
# 25 ps more at FF. Its port buffer is a delay cell instead of hold cells behind it.
set delayed 0
foreach port [get_ports $env(PORT_HOLD_INPUTS)] {
    set net [[ord::get_db_block] findNet [get_name $port]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        $inst swapMaster [[ord::get_db] findMaster $env(PORT_HOLD_BUFFER)]
        set_dont_touch [get_cells [$inst getName]]
        incr delayed
    }
}
puts "detail place: $delayed input port buffers are $env(PORT_HOLD_BUFFER)"
# scan_en and test_mode sit under case analysis in the functional constraints and
# would keep their whole fan-out unbuffered without -case_ports.
repair_design -case_ports

# legal placement
detailed_placement
improve_placement
check_placement

# setup before the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format end > $env(RUN_DIR)/detail_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $env(RUN_DIR)/detail_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(RUN_DIR)/detail_place_electrical.rpt
check_setup -verbose > $env(RUN_DIR)/detail_place_check_setup.rpt

write_db $env(RUN_DIR)/detail_place.odb
write_def $env(RUN_DIR)/detail_place.def
write_verilog $env(RUN_DIR)/detail_place.v

set_thread_count $env(THREADS)

foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
read_lef {*}$env(LEF_FILES)
set_dont_use $env(DONT_USE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort medium

report_results
report_cell_usage -flat
write_netlist -flat $env(NETLIST)
write_register_record -flat $env(REPORT_DIR)/registers.txt

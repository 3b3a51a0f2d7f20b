foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $env(RUN_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $env(RUN_DIR)/views/$env(DESIGN_TOP)_$env(VIEW_MODE).sdc

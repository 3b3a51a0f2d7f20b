# router-specific forms of two steps that the layout scripts call by name

# extraction of routed wires for timing
proc extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Hold repair pads ends that meet the margin narrowly unless told not to,
# which put 1,500 cells on ends that needed none.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# The router times inputs of one gate that share a net as switching together,
# which read 9 ps of setup below sign-off on one path. Sign-off times each alone.
proc time_inputs_alone {} {
    set_joint_inputs 0
}

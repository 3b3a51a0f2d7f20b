set views $env(RUN_DIR)/views
file mkdir $views

# The block's constraints without the board driver, whose slow-corner cell
# would be counted into every arc of the timing views.
proc inline_sdc {path} {
    set text ""
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [inline_sdc $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line\n
        }
    }
    close $handle
    return $text
}
set sdc $views/$env(DESIGN_TOP)_no_driver.sdc
set handle [open $sdc w]
puts -nonewline $handle [inline_sdc $env(SDC_FILE)]
close $handle

foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $env(RUN_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$env(DESIGN_TOP)_$env(VIEW_CORNER).spef
read_spef $views/$env(DESIGN_TOP)_$env(VIEW_CORNER).spef
report_worst_slack -max
report_worst_slack -min

# The views handed to the chip carry no line that names the tool which wrote them.
proc drop_stamp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub {\A(/\* |# )generated-by: [^\n]*\n} $text {} text
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

write_timing_model -library_name $env(DESIGN_TOP)_$env(VIEW_CORNER) $views/$env(DESIGN_TOP)_$env(VIEW_CORNER).lib
drop_stamp $views/$env(DESIGN_TOP)_$env(VIEW_CORNER).lib
if {$env(VIEW_CORNER) eq "slow"} {
    # Every layer in use is blocked over the die but for the pins, which keeps
    # the abstract small and leaves the chip's router nothing to find inside.
    write_abstract_lef -bloat_occupied_layers $views/$env(DESIGN_TOP).lef
    drop_stamp $views/$env(DESIGN_TOP).lef
    write_verilog $views/$env(DESIGN_TOP).v
}

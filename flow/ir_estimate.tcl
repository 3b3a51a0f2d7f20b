foreach lib $env(IR_LIBS) {
    read_liberty $lib
}
read_db $env(RUN_DIR)/detail_place.odb
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# current map: global activity scaled to the virus power
set virus_watts 0.064
proc total_power {activity} {
    set_power_activity -global -activity $activity
    with_output_to_variable text { report_power }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "no total in report_power"
    }
    return $watts
}
set low [total_power 0.1]
set high [total_power 0.3]
set activity [expr {0.1 + 0.2 * ($virus_watts - $low) / ($high - $low)}]
if {$activity <= 0 || $activity > 1} {
    error "no activity between 0 and 1 gives $virus_watts W ($low W at 0.1, $high W at 0.3)"
}
set watts [total_power $activity]
puts [format "ir estimate: activity %.3f gives %.1f mW" $activity [expr {1000 * $watts}]]
report_power

set_pdnsim_net_voltage -net VDD -voltage $env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $env(RUN_DIR)/bumps.VDD -voltage_file $env(RUN_DIR)/ir_VDD.csv
analyze_power_grid -net VSS -vsrc $env(RUN_DIR)/bumps.VSS -voltage_file $env(RUN_DIR)/ir_VSS.csv

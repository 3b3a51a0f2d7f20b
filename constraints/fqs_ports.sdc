source /opt/signoff/sdc.tcl

# uncertainty
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# board drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram and fakeregfile come with a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# clk: enqueue, west edge
set clk_edge [at_mean_arrival clk]
set enqueue [get_ports {enq_valid enq_hdr[*] enq_desc[*]}]
set_input_delay {*}$clk_edge -max [expr {0.45 * $clk_period}] $enqueue
set_input_delay {*}$clk_edge -min 0 $enqueue

# clk: dequeue, east edge
set_input_delay {*}$clk_edge -max [expr {0.65 * $clk_period}] [get_ports deq_grant]
set_input_delay {*}$clk_edge -min 0 [get_ports deq_grant]

set status [get_ports {deq_nonempty deq_next_len[*]}]
set_output_delay {*}$clk_edge -max [expr {0.65 * $clk_period}] $status
set_output_delay {*}$clk_edge -min 0 $status

set dequeue [get_ports {deq_valid deq_hdr[*] deq_desc[*]}]
set_output_delay {*}$clk_edge -max [expr {0.45 * $clk_period}] $dequeue
set_output_delay {*}$clk_edge -min 0 $dequeue

# clk: telemetry
set telemetry [get_ports {tlm_valid tlm_data[*]}]
set_output_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $telemetry
set_output_delay {*}$clk_edge -min 0 $telemetry

# clk: scan chains 0 to 30
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend chain_in "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] [get_ports $chain_in]
set_input_delay {*}$clk_edge -min 0 [get_ports $chain_in]
set_output_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] [get_ports $chain_out]
set_output_delay {*}$clk_edge -min 0 [get_ports $chain_out]

# pclk: apb
set pclk_edge [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# pclk: scan chain 31
set_input_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] [get_ports {scan_in[31]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$pclk_edge -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[31]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[31]}]

# tck: test access port
set tck_edge [at_mean_arrival tck]
set_input_delay {*}$tck_edge -max [expr {0.30 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max [expr {0.30 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# The three clocks are asynchronous. Each crossing between clk and pclk or tck keeps a
# bound of one clk period, measured without latency, and its synchronizer takes the rest.
# pclk and tck have no path between them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# Hold across the asynchronous crossings has no meaning, the synchronizers cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {pclk tck}]
set_false_path -hold -from [get_clocks {pclk tck}] -to [get_clocks clk]

# Resets are asynchronous to every clock. They keep a bound of their domain's period
# and no hold check, since the synchronizers release them.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# Hold from the asynchronous resets is left to the synchronizers.
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

set clk_period 1111
set pclk_period 10000
set tck_period 20000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]

# The memory test runs from the TAP with the synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# The memory test leaves the scan path off.
set_case_analysis 0 [get_ports scan_en]

source constraints/fqs_ports.sdc

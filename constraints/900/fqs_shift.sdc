set clk_period 10000
set pclk_period 10000
set tck_period 20000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]

# Shift mode bypasses the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan path into every chain.
set_case_analysis 1 [get_ports scan_en]

source constraints/fqs_ports.sdc

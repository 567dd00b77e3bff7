# Group bank, scan capture

# Clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode pins
# Capture holds test_mode high and scan_en low, so the flops take their
# functional inputs while the bank enables stay low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
# Every port is timed at the scan ports' 4 ns against scan_clk.
set port_clock scan_clk
set input_budget 4000
set output_budget 4000

source constraints/group_bank/common.sdc

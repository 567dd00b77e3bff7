# Group bank, scan shift

# Clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode pins
# Shift holds test_mode high, so the bank enables stay low. scan_en stays free
# here, so that the scan-enable network below is built and timed.
set_case_analysis 1 [get_ports test_mode]

# Port budgets
# Every port is timed at the scan ports' 4 ns against scan_clk.
set port_clock scan_clk
set input_budget 4000
set output_budget 4000

source constraints/group_bank/common.sdc

# Scan enable
# The internal scan enable changes just after a phase-3 edge and must reach
# every SE pin within 2.0 ns at the slow corner. The partition takes 900 ps
# of that from its pin, so the input arrives 900 ps before the next edge.
set scan_enable_share 900
set_input_delay {*}$outside -max [expr {10000 - $scan_enable_share}] [get_ports scan_en]

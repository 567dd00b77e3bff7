# Group bank, functional mode

# Clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode pins
# test_mode and scan_en are held low in functional mode, which keeps the banks
# enabled, the scan multiplexers on their data inputs and scan_out at zero.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
# The top's register and channel wire take 55% of the cycle on the way in, and
# the wire and the top's capture register 55% on the way out.
set port_clock core_clk
set input_budget [expr {0.55 * 943}]
set output_budget [expr {0.55 * 943}]

source constraints/group_bank/common.sdc

# Top, functional mode

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Mode
# test_mode low: every clock mux passes its functional clock, and test_clk
# reaches only the scan clock divider.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# The timer's clock network does not follow that constant through the muxes
# and hands test_clk on to every register, so the dead phase arcs are cut.
set_disable_timing -from B1 -to Y [get_cells {u_clock_mux_core/u_mux u_clock_mux_apb/u_mux gen_column*.u_clock_mux/u_mux}]

source constraints/gconv_engine/common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set test [at_mean_arrival test_clk]

# Tile-in and result-out
set stream_inputs [get_ports {tile_in_valid tile_in_data[*] result_out_ready}]
set stream_outputs [get_ports {tile_in_ready result_out_valid result_out_data[*]}]
set_input_delay {*}$core -max 425 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 425 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Weight-load
set weight_inputs [get_ports {weight_load_valid weight_load_data[*]}]
set weight_outputs [get_ports weight_load_ready]
set_input_delay {*}$core -max 470 $weight_inputs
set_input_delay {*}$core -min 0 $weight_inputs
set_output_delay {*}$core -max 470 $weight_outputs
set_output_delay {*}$core -min 0 $weight_outputs

# APB
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*] scan_phase0}]
set_input_delay {*}$test -max 4000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 4000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs

# scan_en is held low in this mode, so scan_in reaches only scan inputs that
# the scan multiplexers do not select. Its paths into the partitions' chains
# are bounded by one shift period, as in the test modes, with no hold check,
# which would otherwise take hold buffers against core_clk (-587 ps at u_bank1).
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Core reset
# core_rst_n is asynchronous: it clears the core's reset synchronizer at once
# and, through it, the handshake outputs. One core period bounds every path from
# it, with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# APB reset
# apb_rst_n is asynchronous too, although it carries the APB budget: it clears
# its synchronizer at once and, through it, apb_pready. Bounded by one APB
# period; it keeps its hold check, since it has an input delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]

# APB to core
# The request passes a two-flop synchronizer, and the held request fields are
# sampled only after it. Bounded by one core period, with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Held request fields
# Write, address and data are launched with the request, and the core takes
# them only at the second edge after the one at which the synchronizer's first
# stage may first see the request, so two core periods bound them.
set held_fields [get_cells {u_apb_core_bridge/core_write$_DFFE_PP_ u_apb_core_bridge/core_address[*]$_DFFE_PP_ u_apb_core_bridge/core_write_data[*]$_DFFE_PP_}]
set_max_delay 1886 -ignore_clock_latency -from $held_fields -to [get_clocks core_clk]

# Core to APB
# The acknowledge passes a two-flop synchronizer, and the held answer is taken
# only after it. Bounded by one APB period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

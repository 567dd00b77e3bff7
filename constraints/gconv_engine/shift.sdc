# Top, scan shift with staggered phases

# Clocks
create_clock -name test_clk -period 2500 [get_ports test_clk]
# Gate N of the divider passes the test_clk pulse at count N, so scan_phN is
# one test_clk pulse wide, rises at test_clk edge N and repeats every 10 ns.
create_generated_clock -name scan_ph0 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins {u_scan_clock_divider/gen_phase\[0\].u_phase_gate/u_icg/GCLK}]
# Phase 1, 2.5 ns after phase 0
create_generated_clock -name scan_ph1 -source [get_ports test_clk] -edges {3 4 11} \
  [get_pins {u_scan_clock_divider/gen_phase\[1\].u_phase_gate/u_icg/GCLK}]
# Phase 2, 5 ns after phase 0
create_generated_clock -name scan_ph2 -source [get_ports test_clk] -edges {5 6 13} \
  [get_pins {u_scan_clock_divider/gen_phase\[2\].u_phase_gate/u_icg/GCLK}]
# Phase 3, 7.5 ns after phase 0
create_generated_clock -name scan_ph3 -source [get_ports test_clk] -edges {7 8 15} \
  [get_pins {u_scan_clock_divider/gen_phase\[3\].u_phase_gate/u_icg/GCLK}]

# The scan-enable retiming register takes scan_en only on the test_clk edges
# that end a count-3 cycle, where scan_ph3 rises in shift, so its output
# changes only there: at 7.5 ns in this 10 ns frame. A clock of its own with
# that edge lets the timer launch the internal enable only where it really
# changes. The edges are proved on the divider's RTL
# (formal/scan_enable_launch.sv, scripts/prove_scan_enable_launch.sh). Its
# name falls under the specification's scan_ph* test clocks of 10 ns.
create_generated_clock -name scan_ph_enable -source [get_ports test_clk] -edges {7 8 15} \
  [get_pins {u_scan_clock_divider/scan_en_retimed*/CLK}]

# test_clk itself ends where the phases enter the clock muxes and at the
# phase-0 marker register, the only loads of the gates' outputs; beyond them
# only the phase clocks exist. A stop at the gates' outputs and at the
# retiming register's clock pin (run record 12) took the generated clocks'
# source latency with it (STA-1062): each phase started at 0 ps at its gate's
# output, which hid phase 0's gate delay of 153.5 ps against 60 ps for the
# others, and scan_ph_enable launched 49 ps early at FF.
set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] \
  [get_pins {u_clock_mux_core/u_mux/B1 u_clock_mux_apb/u_mux/B1 gen_column*.u_clock_mux/u_mux/B1
    u_scan_clock_divider/phase0_toggle*/CLK}]

# Mode
# test_mode high: column c runs on scan_phc, the top's logic on scan_ph0.
set_case_analysis 1 [get_ports test_mode]
# scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The internal scan enable stays free. It leaves the retiming register on
# scan_ph_enable at 7.5 ns, so column 0's SE pins are timed to scan_ph0 at
# 10 ns for setup, and column 3's for hold against scan_ph3 at the same edge,
# the one real same-edge case (the shift's last column-3 pulse as scan_en
# falls).

source constraints/gconv_engine/common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set phase0 [at_mean_arrival scan_ph0]

# Functional ports, test controls and scan outputs on phase 0
set functional_inputs [get_ports {core_clk core_rst_n apb_clk apb_rst_n apb_psel apb_penable apb_pwrite
  apb_paddr[*] apb_pwdata[*] tile_in_valid tile_in_data[*] result_out_ready weight_load_valid
  weight_load_data[*] test_mode scan_en}]
set_input_delay {*}$phase0 -max 4000 $functional_inputs
set_input_delay {*}$phase0 -min 0 $functional_inputs
set_output_delay {*}$phase0 -max 4000 [all_outputs]
set_output_delay {*}$phase0 -min 0 [all_outputs]

# Scan inputs
# Chain i starts in partition i div 4, on that column's phase (i div 8).
foreach phase {0 1 2 3} {
  set chains {}
  for {set chain [expr {8 * $phase}]} {$chain < 8 * $phase + 8} {incr chain} {
    lappend chains "scan_in\[$chain\]"
  }
  set clock [at_mean_arrival scan_ph$phase]
  set_input_delay {*}$clock -max 4000 [get_ports $chains]
  set_input_delay {*}$clock -min 0 [get_ports $chains]
}

# Group bank, shared by every mode (needs port_clock, input_budget, output_budget)

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakerams have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set load_inputs [get_ports {load_valid load_target[*] load_address[*] load_data[*]}]
set read_inputs [get_ports {read_enable read_address[*] read_rotate[*]}]
set gather_inputs [get_ports {gather_valid gather_data[*]}]
set layer_inputs [get_ports {layer_start layer_group_width[*] layer_pixel_count[*] layer_weight_base[*] layer_permutation layer_rotate[*] layer_source_bank}]
set port_outputs [get_ports {scan_out[*] load_credit read_data[*] layer_ready layer_done}]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

foreach group [list $control_inputs $load_inputs $read_inputs $gather_inputs $layer_inputs] {
    set_input_delay {*}$outside -max $input_budget $group
    set_input_delay {*}$outside -min 0 $group
}
set_output_delay {*}$outside -max $output_budget $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs

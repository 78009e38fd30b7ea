# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Scan shift is held off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# RECORD INPUTS
set record_inputs [get_ports {rec*_valid rec*_data[*]}]
set_input_delay {*}$core -max 285 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 285 [get_ports rec*_ready]
set_output_delay {*}$core -min 0 [get_ports rec*_ready]

# SPECTRUM OUTPUT
set spectrum_outputs [get_ports {spec_valid spec_data[*]}]
set_output_delay {*}$core -max 360 $spectrum_outputs
set_output_delay {*}$core -min 0 $spectrum_outputs
set_input_delay {*}$core -max 360 [get_ports spec_ready]
set_input_delay {*}$core -min 0 [get_ports spec_ready]

# REGISTER RING
set_input_delay {*}$ring -max 4500 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# SCAN
# The chains only shift in the shift mode, but the flow times this file with
# scan_en free so that shift paths get hold repair. The scan ports there take
# the lane's scan budget on their chains' clocks. scan_en is static while
# the clocks run, so it takes no budget of its own.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 300 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 300 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[14] scan_out[15]}]

# RESET PINS
# Both reset pins are asynchronous and feed only their synchronizer's first
# stage. The bound keeps the wire from the south edge to the hub short, and
# hold is cut because the synchronizer absorbs a change at any time. The
# zero input delay only gives each pin a clock for the bound to start from.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Scan shift is held off in the functional mode, so the scan muxes pass
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The spectrum SRAM has a typical view only, so its delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: RECORD INPUT
# The top's record slice beside the east edge drives rec_valid and rec_data
# from its registers: clock to output 60 ps, 40 ps of buffered wire, and
# 100 ps for the tip lanes whose slices stand in the channels (200 ps). It
# takes rec_ready into the enables of 130 slice flops, about 40 ps of wire,
# 150 ps of fan-out and 30 ps of setup, rounded up to 350 ps.
set record_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core -max 200 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 350 [get_ports rec_ready]
set_output_delay {*}$core -min 0 [get_ports rec_ready]

# CLK: SPECTRUM OUTPUT
# spec_valid and spec_data run up to 400 um to the merge tree's first
# stage in the hub: about 220 ps of buffered wire, the 4:1 round-robin
# choice and setup (80 ps), and 100 ps of margin (400 ps). spec_ready comes
# from that stage's register over the same distance: 60 ps to the output,
# 220 ps of wire and 80 ps of margin (360 ps).
set spectrum_outputs [get_ports {spec_valid spec_data[*]}]
set_output_delay {*}$core -max 400 $spectrum_outputs
set_output_delay {*}$core -min 0 $spectrum_outputs
set_input_delay {*}$core -max 360 [get_ports spec_ready]
set_input_delay {*}$core -min 0 [get_ports spec_ready]

# CLK: RESET AND SCAN
# rst_n masks rec_ready without a register, so the last register of the
# lane's reset pipeline must stand beside the lane, where its other load,
# the lane's record slice, also is: 60 ps to the output, 60 ps of wire and
# 30 ps of margin (150 ps). That leaves 193 ps for the mask inside the lane.
# scan_en and the scan inputs come from the hub, up to 400 um away (60 ps,
# 220 ps of wire, 20 ps of margin).
set_input_delay {*}$core -max 150 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set core_control [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 300 $core_control
set_input_delay {*}$core -min 0 $core_control
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 300 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# RING_CLK: REGISTER RING
# The ring runs at 100 MHz between neighbouring nodes, so each side takes
# the 4.5 ns that the ring pins of the top take.
set ring_inputs [get_ports {ring_in[*] ring_rst_n scan_in[7]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] scan_out[7]}]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# clk and ring_clk are asynchronous. Every path between them passes the
# ring bridge, whose holding and read-data registers are sampled only after
# a request or acknowledge has crossed a synchronizer. The 1 ns bound keeps
# those data paths far below the two to three cycles that a synchronizer
# takes, and hold is cut because the handshake, not the clock edges, orders
# launch and capture.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

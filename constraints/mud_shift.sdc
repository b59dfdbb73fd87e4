# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical timing view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# The chains shift in this mode, which also holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Both speed grades read this file, so every delay bound takes 800 ps, the longest that the
# 1.25 GHz grade allows, which also meets the 1.125 GHz grade's 889 ps.

# clk: reset
# The compute reset reaches the first stage of its synchronizer, and the clear pins of the port
# synchronizer, which force the handshake outputs low at once.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# Hold is cut on the compute reset because the synchronizers resample it.
set_false_path -hold -from [get_ports rst_n]

set clk_outside [at_mean_arrival clk]

# clk: streams and scan chains 0 to 7
# Every port on clk has 40% of the shift period outside the block, the streams included.
set clk_inputs [get_ports -filter "direction == input" {gram_* prior_* res_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports -filter "direction == output" {gram_* prior_* res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ring_clk: reset
# The ring reset reaches only the first stage of its synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is cut on the ring reset because the synchronizer resamples it.
set_false_path -hold -from [get_ports ring_rst_n]

set ring_outside [at_mean_arrival ring_clk]

# ring_clk: register ring
set ring_inputs [get_ports {ring_sdi ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_sdo]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_sdo]

# ring_clk: scan chain 8
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# crossings
# The clocks are asynchronous. The acknowledge of the configuration handshake enters a two-stage synchronizer, so only its delay is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The request enters a two-stage synchronizer and the offered configuration is held stable while it is sampled, so only the delay is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is cut between the asynchronous clocks because the synchronizers and the stable offer take care of it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is cut between the asynchronous clocks because the synchronizers and the stable offer take care of it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

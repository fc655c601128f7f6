# Top level, both modes

source constraints/margins.sdc

# SRAM derate
# The SRAMs have a typical view only, so their delays take a 10% derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The SRAMs' own input limit of 0.04 ns is met by no driver at the slow
# corner. The flow reads their views without it, and this limit stands in.
set_max_transition 0.75 [current_design]

# Drivers and loads
# The clock recovery macro and the link receivers are taken as drive-4
# buffers.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Track link, receiver adjacent
set track_inputs [get_ports {trk_valid trk_last trk_data*}]
set_input_delay {*}$core_clock -max 5.0 $track_inputs
set_input_delay {*}$core_clock -min 0.0 $track_inputs

# Cone link, receiver across the chip
set cone_inputs [get_ports {cone_valid cone_last cone_data*}]
set_input_delay {*}$core_clock -max 6.2 $cone_inputs
set_input_delay {*}$core_clock -min 0.0 $cone_inputs

# Decision link
set decision_outputs [get_ports {dec_valid dec_data*}]
set_output_delay {*}$core_clock -max 5.6 $decision_outputs
set_output_delay {*}$core_clock -min 0.0 $decision_outputs

# Register ring, 40% of the ring period
set ring_inputs [get_ports {ring_in_frame ring_in_data*}]
set ring_outputs [get_ports {ring_out_frame ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan chains
# Chains 0 to 7 shift on clk, chain 8 on ring_clk, each with 40% of its
# clock's period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Shift enable
# Chain 8 shifts on ring_clk, whose hold checks from a clk input the
# crossing exceptions below remove, so the enable takes a minimum delay on
# ring_clk as well. A maximum there would meet the one-period bound into
# clk. Only shift mode leaves the enable free.
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_en] -add_delay

# Asynchronous resets
# Both resets assert asynchronously and are released through the top's own
# synchronizers, so only their arrival is bounded, at half a core period, and
# hold does not apply.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from $reset_ports
set_false_path -hold -from $reset_ports

# Engine reset pins
# The engines' timing views have no check on their reset pins, which are
# bounded inside each engine, so the top's part of the same bound ends there.
set engine_resets [get_pins {u_engine_*/rst_n u_engine_*/ring_rst_n}]
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from $reset_ports -to $engine_resets

# Clock domain crossings
# clk and ring_clk are asynchronous. The ring nodes' requests and
# acknowledges pass two-stage synchronizers, and their held address and data
# are read only after the request is seen, so each crossing is bounded to one
# core period and its hold check is dropped.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

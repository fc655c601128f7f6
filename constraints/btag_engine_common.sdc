# Cone engine, both modes

source constraints/margins.sdc

# Drivers and loads
# Inputs come from the top's station registers and outputs drive up to
# 600 um of the top's wire, about 30 fF. Timing views are written without
# input drivers, because write_timing_model would count the driver into every
# arc of the view.
if {![info exists abstract_views]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.03 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Broadcast track and cone loads
# Driven by the top's entry and load stations, which sit in the spine right
# under the engine on the same clock branch. Outside: clock to output of the
# station register and up to 600 um of buffered wire, about 2 ns at the slow
# corner. The budget gives the outside 40% of the period (5.0 ns) and leaves
# 7.1 ns after uncertainty for the wire to the engine's input registers.
set bus_inputs [get_ports {bc_valid bc_track* load_valid load_slots* load_set* load_cone*}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $bus_inputs
set_input_delay {*}$core_clock -min 0.0 $bus_inputs

# Result word
# Captured by the slice input register in the spine under the engine, on the
# same budget as the inputs. That register sits behind the slice's clock gate
# and three buffer levels, and flat timing of the first release build had it
# clocked 0.15 ns after the engine's mean arrival at ff, so the outside needs
# the result held 0.1 ns past the mean, besides the hold uncertainty. The
# engine's own path, clock to output and its output buffer, is about 0.27 ns
# there.
set result_outputs [get_ports {res_valid res_data*}]
set result_hold 0.1
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $result_outputs
set_output_delay {*}$core_clock -min [expr {-$result_hold}] $result_outputs

# Register ring
# The previous ring node's output register is at most one engine pitch
# (840 um) away, so the inputs give the outside 40% of the ring period, as
# at the top's ring ports. The outputs serve two kinds of path: the next
# engine's ring input, which takes its own 40% and the wire between, and, for
# the last engine, the top's ring_out ports, which give the outside 40% as
# well and add the top's wire and clock path. The outputs therefore give the
# outside 50%. The engine's own path from its ring register to the pin takes
# about 1.5 ns of the 50 ns left.
set ring_inputs [get_ports {ring_in_frame ring_in_data*}]
set ring_outputs [get_ports {ring_out_frame ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan chains
# Chains 0 and 1 shift on clk, chain 2 on ring_clk.
set core_scan [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan
set_input_delay {*}$core_clock -min 0.0 $core_scan
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[2]}]

# Shift enable
# The enable reaches the engine through the top's own tree, after the 40%
# of the period that the top gives its scan_en pin outside, so the engine
# gives the outside 60% and keeps 16 ns of the shift period for its tree to
# every scan flop and clock gate. Chain 2 shifts on ring_clk, whose hold
# checks from a clk input the crossing exceptions below remove, so the
# enable takes a minimum delay on ring_clk as well. A maximum there would
# meet the one-period bound into clk. Only shift mode leaves the enable free.
set_input_delay {*}$core_clock -max [expr {0.6 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_en] -add_delay

# Asynchronous resets
# Both resets assert asynchronously and are released through the engine's own
# synchronizers, so only their arrival is bounded, at half a core period, and
# hold does not apply.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# clk and ring_clk are asynchronous. The ring node's request and acknowledge
# pass two-stage synchronizers, and its held address and data are read only
# after the request is seen, so each crossing is bounded to one core period
# and its hold check is dropped.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Top level, scan shift mode

# Clocks
set clk_period 40.0
set ring_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan shift
# Shift mode holds the test mode high, which bypasses the reset
# synchronizers. The shift enable is left free, because it switches between
# shift and capture cycles, so that its paths to every scan flop's enable
# and every clock gate's test enable are timed at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

source constraints/btag_top_common.sdc

include = "signoff/btag_engine.limits.toml"
design = "designs/btag_engine.json"

[files]
synth = "build/btag_engine/1_synth.v"
odb = "build/btag_engine/6_final.odb"
gds = "build/btag_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btag_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btag_engine_shift.sdc"]

# Port budgets of the engine, held in all four placements
# The entry and load stations and the slice input registers sit in the spine
# right under each engine, on the same clock branch, so every port gets 40%
# of its clock's period outside the engine, in both modes.
[[timing.port]]
name = "ring_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chained after global placement"

# Kit SRAMs of the top, simulated by the engine's bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Buffer entry marks that only the top reads
[[allow]]
what = "unread_input"
names = ["bc_track[61]", "bc_track[62]"]
reason = "the empty-event and track-loss marks of a buffer entry ride the broadcast word but are used only by the top's decision"

# Resets, through each domain's own synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, asserted asynchronously and released by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset, asserted asynchronously and released by a two-stage synchronizer"

# Resets in the shift mode
# scan_mode bypasses every reset synchronizer, and scan_en is free in this
# mode, so the capture path carries the raw resets into the synchronizer
# stages and the clock-gate enables. The tester drives both resets directly
# and holds them still through every shift and capture cycle.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "shift mode: scan_mode bypasses the reset synchronizers, so the tester drives both resets directly and holds them still through every shift and capture cycle"

# Ring access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_frame.request", "u_ring_node.u_access.acknowledge", "u_ring_node.u_access.armed"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through two stages"

# Data held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_frame.held_addr", "u_ring_node.u_frame.held_write", "u_ring_node.u_frame.held_data"]
reason = "address, command and data are held from the request until the acknowledge returns, and the core uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.read_data"]
reason = "read data is held from the acknowledge until the request falls, and the ring side takes it only after the synchronized acknowledge"

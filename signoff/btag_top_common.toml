# Top, shared by the base and its metal-only change

[[mode]]
name = "func"
sdc = ["constraints/btag_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btag_top_shift.sdc"]

# Ports without a budget of the specification: resets and scan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chained after global placement; each chain then enters an engine's scan input through a lockup latch, which the engines ignore while scan_en is 0"

# Hardened cone engine
[[macro]]
name = "btag_engine"
lef = "build/btag_engine/abstract/btag_engine.lef"
gds = "build/btag_engine/6_final.gds"
lib = { slow = "build/btag_engine/abstract/btag_engine_ss_100C_1v60.lib", typical = "build/btag_engine/abstract/btag_engine_tt_025C_1v80.lib", fast = "build/btag_engine/abstract/btag_engine_ff_n40C_1v95.lib" }

# Kit SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Fields that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["dec_data[12]", "dec_data[13]", "dec_data[14]", "dec_data[15]", "dec_data[16]", "dec_data[17]", "dec_data[18]", "dec_data[19]"]
reason = "tag bits of chip cones 12 to 19, which are 0 with three cones an engine (chip cone capacity 12)"

[[allow]]
what = "unread_input"
names = ["trk_data[36]", "trk_data[37]", "trk_data[38]"]
reason = "the three low bits of the momentum code, which the resolution table's address, pt[7:3], leaves out"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the top's clock tree into an engine's, or from one engine's ring chain into the next; they hold each shifted bit for the clock's high phase"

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

# Resets into the engines
# Each engine takes both raw resets into synchronizers of its own, which its
# own sign-off checks as reset crossings.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
to = ["u_engine_*.rst_n", "u_engine_*.ring_rst_n"]
reason = "raw resets into the engines, each released by the engine's own two-stage synchronizer"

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

# Ring access handshake of the top's node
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

# SRAM input slew
# The kit's SRAM views limit the slew on address and mask pins to 0.04 ns,
# which no cell meets at the slow corner. The top's SDC limit of 0.75 ns
# holds them instead.
[[timing.macro_pin]]
name = ["u_buffer_bank*.u_ram_*/addr*", "u_buffer_bank*.u_ram_*/wmask0*", "u_resolution_ram.u_ram_*/addr*", "u_resolution_ram.u_ram_*/wmask0*", "u_logprob_ram.u_ram/addr*", "u_logprob_ram.u_ram/wmask0*"]
reason = "the kit's 0.04 ns input slew limit on SRAM address and mask pins is met by no cell at the slow corner; the SDC's 0.75 ns limit applies"

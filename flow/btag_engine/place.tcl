# Engine placement

set load_from build/btag_engine/2_floorplan.odb
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# Free the shift enable
# The flow times shift paths at the functional clock too, so repair also
# sees the shift data and enable.
unset_case_analysis [get_ports scan_en]

# Buffer the inputs
# Every port that switches gets a buffer of its own next to its pin, so that
# the engine's pins see the same cell whatever the logic behind them is. The
# input buffers go in ahead of global placement, so that the placer spreads
# the logic around them along the pin row. Inserted after the tree, they
# packed the south edge to 97% with the tree's delay cells and hold buffers.
# The test mode, held in every mode, is left out.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4

# Routing layers, met1 to met4
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source $platform/fastroute.tcl

# Keep tie cells apart from their neighbours, to avoid the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Scan chains
# Two core chains and one ring chain, each within one clock domain.
stitch_scan_chains {
    clk      {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
    ring_clk {{scan_in[2] scan_out[2]}}
}

# Buffer the outputs
# The scan outputs are tied until the chains are stitched, so the outputs
# are buffered after the stitch.
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Spare cells for metal-only changes
source flow/common/spares.tcl

# Check constraints and supplies on the stitched netlist
global_connect
check_constraints build/btag_engine/reports/check_setup.txt
check_supplies
check_macros

# Repair slew, load and setup
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect
check_supplies

write_db build/btag_engine/3_place.odb

estimate_parasitics -placement
report_stage 3_place

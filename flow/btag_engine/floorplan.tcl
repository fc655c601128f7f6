# Engine floorplan

set load_from build/btag_engine/1_synth.v
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

# Die and core
# The engine is 820 um wide, placed at a pitch of 840 um with 20 um channels
# between the four instances. Its height follows from the synthesis at
# CONES_PER_ENGINE = 3: 120,400 um2 of cells, 133,700 um2 once the flops are
# scan flops, and taps at 1.66% of the core. A core of 282,000 um2 holds that
# at 49%, and placement repair brings it to about 50%. The core is inset by
# 6 sites and one row, so 814 um wide by 128 rows (348 um), in a die of
# 820 by 353.6 um.
initialize_floorplan -die_area {0 0 820 353.6} -core_area {2.76 2.72 817.24 350.88} -site unithd
source $platform/make_tracks.tcl

# Swap flops for scan flops
swap_scan_flops

# Pins
# Every pin is on the south edge, in one order for all four instances, with
# clk at the middle. Inputs from the spine's stations lie west of clk and the
# result word east of it. The ring enters at the west end and leaves at the
# east end, because it runs from engine 0 to engine 3. With three cones an
# engine the west row holds 159 pins, about 2.4 um apart on met2 tracks of
# 0.46 um.
set west_ports [ordered_ports {
    ring_in_frame ring_in_data ring_rst_n ring_clk
    scan_mode scan_en scan_in
    load_valid load_slots load_set load_cone
    bc_valid bc_track
}]
set east_ports [ordered_ports {
    rst_n res_valid res_data
    scan_out
    ring_out_frame ring_out_data
}]
place_south_row $west_ports 20.0 400.0 met2
place_south_row {clk} 410.0 410.0 met2
place_south_row $east_ports 420.0 800.0 met2

# Check that the rows left no port unplaced
set placed [llength [concat $west_ports {clk} $east_ports]]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: $placed pins placed, [llength [get_ports *]] ports"
}

# Well taps
set ::env(TAP_CELL_NAME) sky130_fd_sc_hd__tapvpwrvgnd_1
source $platform/tapcell.tcl

# Supply connections
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Power grid
# Rails on met1 and straps on met4, which are the engine's supply pins. The
# top crosses the straps with met5 and joins them there.
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Check the grid
check_power_grid -net VPWR
check_power_grid -net VGND

write_db build/btag_engine/2_floorplan.odb

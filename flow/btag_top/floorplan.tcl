# Top floorplan

set ::env(LEVEL) btag_top
set load_from build/btag_top/1_synth.v
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/common/checks.tcl
source flow/btag_top/util.tcl
file mkdir $build/reports

# Swap flops for scan flops
swap_scan_flops

# Create the die and rows
# The outline follows from the utilization targets (floorplan document). The
# core is inset 10 um on every side, on the site grid (22 sites on the west),
# so it is 40 um wider than the engine row.
set die_width 3400.0
set die_height 1776.0
set inset 10.12
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset 10 [expr {$die_width - $inset}] [expr {$die_height - 10}]]
source $platform/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [dbu_to_um [$core xMin]]
set core_right [dbu_to_um [$core xMax]]
set core_bottom [dbu_to_um [$core yMin]]
set core_top [dbu_to_um [$core yMax]]

# Place the engine row along the north edge
# The row is centred, so its outer engines stand 20 um from the core's west
# and east edges. Their 10 um keep-out leaves less than a tap's 14 um of row
# beside them, so no row is left there.
set channel 20.0
set engines [macros_of btag_engine]
lassign [macro_size [lindex $engines 0]] engine_width engine_height
set row_width [expr {4 * $engine_width + 3 * $channel}]
if {$row_width > $core_right - $core_left} {
    error "engine row of $row_width um does not fit the core"
}
set engine_x [expr {($core_left + $core_right - $row_width) / 2}]
set engine_y [expr {$core_top - $engine_height}]
foreach engine $engines {
    place_fixed $engine [snap_site $engine_x] $engine_y R0
    set engine_x [expr {$engine_x + $engine_width + $channel}]
}

# Keep the channels between engines empty
set keepout 10.0
set blocks [lsort -real -index 0 [lmap engine $engines {macro_box $engine}]]
foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
    odb::dbBlockage_create [ord::get_db_block] \
        [um_to_dbu [lindex $west 2]] [um_to_dbu [expr {$engine_y - $keepout}]] \
        [um_to_dbu [lindex $east 0]] [um_to_dbu $core_top]
}

# Place the table row above the port-0 strip
# Read ports (top edge) face the input band, and lookup addresses pass
# through the 60 um gaps. The row starts 200 um from the die's west edge to
# leave room for the input registers beside the west pins.
set sram_gap 60.0
set port0_strip 60.0
set tables [concat [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8] \
                [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]]
set table_height [tcl::mathfunc::max {*}[lmap sram $tables {lindex [macro_size $sram] 1}]]
set table_top [snap_sram_top [expr {$core_bottom + $port0_strip + $keepout + $table_height}] up]
set sram_x 200.0
foreach sram $tables {
    lassign [macro_size $sram] width height
    place_fixed $sram [snap_site $sram_x] [expr {$table_top - $height}] R0
    set sram_x [expr {$sram_x + $width + $sram_gap}]
}
set table_east [expr {$sram_x - $sram_gap}]

# Place the buffer row under the spine
# The input band and the spine need at least 86 um and 150 um. Height left
# over in the stack is shared equally between them, since the band holds most
# of the logic and the spine most of the long wires.
set input_band 86.0
set spine 150.0
set buffers [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set spare [expr {$engine_y - $table_top - $input_band - $buffer_height - $spine - 4 * $keepout}]
if {$spare < 0} {
    error "stack is $spare um short of the die"
}
set buffer_top [snap_sram_top [expr {$table_top + 2 * $keepout + $input_band + $spare / 2 + $buffer_height}] down]
set buffer_row [expr {4 * $buffer_width + 3 * $sram_gap}]
set sram_x [expr {($core_left + $core_right - $buffer_row) / 2}]
foreach sram $buffers {
    place_fixed $sram [snap_site $sram_x] [expr {$buffer_top - $buffer_height}] R0
    set sram_x [expr {$sram_x + $buffer_width + $sram_gap}]
}

# Cut rows under macros and keep-outs
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14

# Keep logic out of the gaps between SRAMs
# Soft blockages steer global placement away from the gaps, which carry the
# lookup addresses and the clock branch to the spine, while repair buffers
# may still land there.
foreach row [list $tables $buffers] {
    set boxes [lsort -real -index 0 [lmap sram $row {macro_box $sram}]]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set bottom [expr {max([lindex $west 1], [lindex $east 1])}]
        set top [expr {min([lindex $west 3], [lindex $east 3])}]
        set gap [odb::dbBlockage_create [ord::get_db_block] \
            [um_to_dbu [expr {[lindex $west 2] + $keepout}]] [um_to_dbu $bottom] \
            [um_to_dbu [expr {[lindex $east 0] - $keepout}]] [um_to_dbu $top]]
        $gap setSoft
    }
}

# Place the pins
# The west pins sit beside the input band, the decision pins at the spine's
# east end, and the ring, reset and scan pins under the east region. The clock
# enters at the southwest corner, at the south end of the west edge.
set band_bottom [expr {$table_top + $keepout}]
set band_top [expr {$buffer_top - $buffer_height - $keepout}]
set spine_bottom [expr {$buffer_top + $keepout}]
pin_group left [expr {$band_bottom - 50}] [expr {$band_top + 50}] {trk_valid trk_last trk_data}
pin_group left [expr {$band_top + 60}] [expr {$band_top + 180}] {cone_valid cone_last cone_data}
pin_group right [expr {$spine_bottom + 10}] [expr {$engine_y - 20}] {dec_valid dec_data}
pin_group left $core_bottom [expr {$core_bottom + 20}] {clk}
pin_group bottom [expr {$table_east + 40}] [expr {$table_east + 240}] \
    {rst_n ring_clk ring_rst_n ring_in_frame ring_in_data ring_out_frame ring_out_data}
pin_group bottom [expr {$table_east + 260}] [expr {$table_east + 460}] \
    {scan_en scan_mode scan_in scan_out}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# Check that the groups left no port unplaced
set grouped [llength [ordered_ports {
    trk_valid trk_last trk_data cone_valid cone_last cone_data dec_valid dec_data clk
    rst_n ring_clk ring_rst_n ring_in_frame ring_in_data ring_out_frame ring_out_data
    scan_en scan_mode scan_in scan_out
}]]
if {$grouped != [llength [get_ports *]]} {
    error "floorplan: $grouped pins grouped, [llength [get_ports *]] ports"
}

# Insert taps
place_tapcells -master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14

# Build the power grid
source flow/btag_top/pdn.tcl

# Check macros and supplies
check_macros
check_supplies
check_power_grid -net VPWR
check_power_grid -net VGND

# Report and save
report_floorplan $build/reports/2_floorplan.rpt
write_db $build/2_floorplan.odb

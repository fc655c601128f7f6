# Engine clock tree

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/btag_engine"}]
set reports $build_dir/reports
file mkdir $reports
set load_from $build_dir/3_place.odb
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/corner_reports.tcl
source flow/common/clock_tree.tcl

# Routing layers, met1 to met4, with the clock on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep tie cells apart from their neighbours, to avoid the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Ring clock tree
# The ring node's registers sit together, so the stock builder serves.
clock_tree_synthesis \
    -clk_nets ring_clk \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60

# Core clock tree
# Every register sees four levels below the root: a trunk group, its
# branch's end cell (its clock gate, or a clkbuf_8 for ungated registers),
# mids of up to five leaves, and leaves of up to twelve registers within
# 60 um. The stock builder, which puts a second tree behind each clock gate,
# spread the registers over 0.61 ns at the slow corner and ended 0.24 ns
# later. A fifth level, a spine buffer in every branch, added 0.35 ns to the
# insertion, which the top's budget cannot carry. The small leaves keep the
# clock pin slew near 0.07 ns at the typical corner, against the 0.15 ns
# that sign-off allows.
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set levels [list [list 12 60 $leaf_cell] [list 5 1000 $leaf_cell]]

# Build each gate's branch, and move the gate to the centre of its mids
# A gate with more than five mids drives them through a spine buffer.
set gate_clocks {}
set index 0
foreach gate [get_cells -filter "ref_name=~*__sdlclkp_*"] {
    set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction==input"]
    set mids [build_levels $net $loads $levels clk_gate${index}]
    if {[llength $mids] > 5} {
        set mids [buffer_groups $net $mids [llength $mids] 1e6 $leaf_cell clk_gate${index}_spine]
    }
    lassign [pins_centre $mids] x y
    set db_gate [sta::sta_to_db_inst $gate]
    $db_gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lappend gate_clocks [get_pins [get_full_name $gate]/CLK]
    incr index
}

# Build the ungated registers' branches, ending in a buffer for the gate
set free {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction==input"] {
    if {$pin ni $gate_clocks} {
        lappend free $pin
    }
}
lassign [split_spares $free] free spares
build_levels clk $free [concat $levels [list [list 1 1000 sky130_fd_sc_hd__clkbuf_8]]] clk_free
hang_spares $spares clk_free_0_*

# Group the branches under the root at the clock pin
set branches [get_pins -of_objects [get_nets clk] -filter "direction==input"]
set groups [build_levels clk $branches [list [list 5 1000 $leaf_cell]] clk_trunk]
set pin_box [[[ord::get_db_block] findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [$pin_box yMax]] + 4.0}]
insert_buffer -buffer_cell $leaf_cell -net clk -load_pins $groups -location [list $root_x $root_y] \
    -buffer_name clk_root -net_name clk_root_net

# Balance the branches at the slow corner
# A clkbuf_8 adds about 0.25 ns there, so branches within 0.15 ns of the
# latest are left alone.
detailed_placement
set_propagated_clock [all_clocks]
balance_branches $branches sky130_fd_sc_hd__clkbuf_8 0.15
detailed_placement

# Read the constraints again on the built tree
# With the tree in place, at_mean_arrival gives each port budget a reference
# register at the clock's mean arrival, as sign-off does.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
report_clock_tree 4_cts_tree $reports
report_corners 4_cts_tree $reports

# Repair setup in functional mode
# The margins cover the step from estimated to extracted parasitics.
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# Repair hold with the shift enable free
# Hold does not depend on the period, so this also covers the shift paths,
# which functional mode leaves untimed. Every corner is loaded, so hold is
# repaired at the slow and the fast corner alike.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect
check_supplies

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_clock_tree 4_cts $reports
report_corners 4_cts $reports

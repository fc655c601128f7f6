# Top placement

# Time and repair at the slow corner only
set ::env(LEVEL) btag_top
set ::env(CORNERS) ss_100C_1v60
set load_from build/btag_top/2_floorplan.odb
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/btag_top/util.tcl

# Routing layers, met1 to met5
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met5 0.2

# Keep tie cells apart from their neighbours, to avoid the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place globally, driven by timing
# The macros are fixed. A target density of 0.6 keeps each unit's logic
# compact in the sparse top, while leaving room for repair buffers. One
# timing pass at 30% overflow gave the same slack as the default two in half
# the time. The placer's trial buffers are dropped, because kept they made
# repair_design crash after the scan stitch, which removes cells under them.
global_placement -timing_driven -density 0.6 -timing_driven_net_reweight_overflow 30 \
    -keep_resize_below_overflow 0

# Stitch the scan chains by location
# Chains 0 to 7 take the core flops and end in the core chains of the engine
# above them, two to an engine. Chain 8 takes the ring flops and ends in
# engine 0's ring chain. The engines' scan outputs reach the scan outputs as
# the RTL connects them.
set core_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_chains [list "scan_in\[$chain\]" "u_engine_[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"]
}
stitch_scan_chains [dict create clk $core_chains ring_clk {{{scan_in[8]} {u_engine_0/scan_in[2]}}}]

# Join the engines' ring chains through lockup latches
# Each engine's ring registers are clocked later than the top's, and the
# next engine's may be earlier than its neighbour's.
set block [ord::get_db_block]
set ring_clock [[$block findBTerm ring_clk] getNet]
for {set engine 1} {$engine < 4} {incr engine} {
    set target [[$block findInst u_engine_$engine] findITerm {scan_in[2]}]
    set data [[[$block findInst u_engine_[expr {$engine - 1}]] findITerm {scan_out[2]}] getNet]
    add_lockup_latch $data $target $ring_clock scan_lockup_ring_$engine
}

# Give every tie load its own tie cell beside it
# A tie cell drives the SRAMs' constant pins across the die otherwise.
set tie_lib [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/HI

# Drive every SRAM input from a buffer beside its pin
# The SRAMs' address and data nets run up to 1 mm, and at the slow corner
# their slew reached 1.0 ns on sign-off's extraction, over the SDC's 0.75 ns.
# Each input, clocks and tied pins aside, gets a buffer just outside the
# macro's halo in front of its pin, so that the SRAM sees a short wire and
# repair_design buffers the long net ahead of it.
set sram_halo 12.0
set sram_buffers 0
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    foreach sram [macros_of $master] {
        lassign [macro_box $sram] west south east north
        foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction==input"] {
            if {[regexp {^clk[01]$} [get_property $pin lib_pin_name]]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $drivers] != 1 || [string match "*__conb_1" [get_property [get_cells -of_objects $drivers] ref_name]]} {
                continue
            }
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set edges [list [expr {$x - $west}] [expr {$east - $x}] [expr {$y - $south}] [expr {$north - $y}]]
            switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
                0 { set x [expr {$west - $sram_halo}] }
                1 { set x [expr {$east + $sram_halo}] }
                2 { set y [expr {$south - $sram_halo}] }
                3 { set y [expr {$north + $sram_halo}] }
            }
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name $net] -load_pins [list $pin] \
                -location [list $x $y] -buffer_name sram_input -net_name sram_input_net
            incr sram_buffers
        }
    }
}
puts "place: $sram_buffers SRAM inputs buffered beside their pins"

# Spare cells for metal-only changes
source flow/common/spares.tcl

# Check constraints, supplies and macros on the stitched netlist
global_connect
check_constraints $build/reports/3_place_constraints.rpt
check_supplies
check_macros

# Repair slew, load and setup
# The functional constraints hold the shift enable and the test mode low,
# which hides their nets from repair. They are freed for the design repair
# alone, so that their trees across the die are buffered, and held again for
# the timing repair, since shift runs at 25 MHz and its own mode times the
# enable.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
check_placement -verbose

# Join the new cells to the supplies
global_connect
check_supplies

write_db $build/3_place.odb

# Report timing, area and utilization
estimate_parasitics -placement
report_stage 3_place
report_floorplan $build/reports/3_place_floorplan.rpt

# Estimate congestion by global routing
global_route -allow_congestion -verbose -congestion_report_file $build/reports/3_place_congestion.rpt

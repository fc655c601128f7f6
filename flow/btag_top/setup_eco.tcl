# Setup repair on the top's routed database, after the fourth repair round
# It first gives the engines' shift enables a tree of their own, takes out
# clock delay cells that drive long wires and sizes up the slow clock cells
# ahead of the clock's latest sinks (below).
# The top's worst path runs from the sequencer's event number through each
# cone lane's loader into its queue's head event, across the die twice.
# On the base rebuild it missed setup at ss by 0.326 ns after the first
# repair round, with the two clocks only 0.066 ns apart: the loss is the 5%
# derate on the 5.4 ns of clock path that the two ends do not share, and
# balancing cannot remove it. The data path, 10 ns long, has drivers whose
# output slews reach 0.4 to 0.57 ns. This stage sizes them up on the
# extracted wires of round 4, repairs the hold that this costs, and routes
# the touched nets again. Only sizing is allowed: a resized cell keeps its
# nets' extracted parasitics, while a new buffer's net would be timed
# without wire, and a pin swap would change connections that the routing
# below does not redo.

set build_dir build/$::env(LEVEL)
set reports $build_dir/reports
set from_stage 5_6_eco_round4
set to_stage 5_6_eco
set load_from $build_dir/$from_stage.odb

set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/corner_reports.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach corner $corners {
    read_spef -corner $corner $build_dir/${from_stage}_$corner.spef
}
report_corners 5_6_setup_before $reports

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Feed the engines' shift enables by a tree of their own
# The placement's repair buffered the shift enable as one chain of some 45
# buffers from the port, each driving a row of scan flops and the next, and
# engine 0's pin hangs at its end: 16.4 ns from the port at ss. Flat timing
# of the base rebuild's first final top, in the shift mode at ss, then missed
# the one-period bound from the enable into engine 0's ring_clk flops by
# 0.925 ns, while sign-off, which reads the engine's timing model, passed.
# The engines' four pins now hang on buf_16 repeaters from the port's
# buffer: two up from the port to the strip under the engines, then along
# the strip to one for each pair of engines, at most 1,000 um apart there.
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set enable_buffer [$iterm getInst]
    }
}
set enable_net [[$enable_buffer findITerm X] getNet]
set port_box [$enable_buffer getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set engine_pins {}
foreach engine {0 1 2 3} {
    lappend engine_pins [[$block findInst u_engine_$engine] findITerm scan_en]
}
set pin_y [ord::dbu_to_microns [[[lindex $engine_pins 0] getBBox] yMin]]
set pin_x {}
foreach iterm $engine_pins {
    lappend pin_x [ord::dbu_to_microns [[$iterm getBBox] xMin]]
}
set enable_old_nets {}
proc enable_repeater {name x y input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach supply {VPWR VPB} {
        [$inst findITerm $supply] connect [$block findNet VPWR]
    }
    foreach supply {VGND VNB} {
        [$inst findITerm $supply] connect [$block findNet VGND]
    }
    return $net
}
set row_y [expr {$pin_y - 30.0}]
set rise_net [enable_repeater scan_en_rise $port_x [expr {($port_y + $row_y) / 2}] $enable_net]
set spine_net [enable_repeater scan_en_spine $port_x $row_y $rise_net]
foreach {side first second} {west 0 1 east 2 3} {
    set x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
    # A side more than 1,000 um from the spine's repeater gets repeaters
    # between them: on the first try, 1,470 um of wire to the west side and
    # 210 um to the east gave the west repeater's input 0.911 ns of slew at
    # ss, over the 0.75 ns limit.
    set side_net $spine_net
    set steps [expr {int(ceil(abs($x - $port_x) / 1000.0))}]
    for {set step 1} {$step < $steps} {incr step} {
        set side_net [enable_repeater scan_en_${side}_$step [expr {$port_x + ($x - $port_x) * $step / $steps}] $row_y $side_net]
    }
    set side_net [enable_repeater scan_en_$side $x $row_y $side_net]
    foreach engine [list $first $second] {
        set iterm [lindex $engine_pins $engine]
        lappend enable_old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $side_net
    }
}
puts "setup eco: the engines' shift enables moved to their own repeaters, from nets $enable_old_nets"

source flow/btag_top/clock_util.tcl

# Take a delay cell out of the clock tree, as the balance does: its loads
# move to the net ahead of it, which is routed again
# The antenna diodes on both nets go too. They were placed for the old wires,
# beside the cell taken out, and the net ahead must otherwise still reach
# them: on the first build that repaired hold after this stage, a diode left
# 155 um from the delay cell that drove it made that net 0.122 pF, and a
# configuration register's clock arrived at 6.173 ns at ss, over the 6.0 ns
# insertion limit. The antenna repair after routing adds the diodes that the
# new wires need.
set clock_old_nets {}
set diodes_removed 0
proc take_out_delay_cell {name} {
    global block clock_old_nets diodes_removed
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set diodes {}
    foreach net [list $input_net $output_net] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                lappend diodes [$iterm getInst]
            }
        }
    }
    foreach diode [lsort -unique $diodes] {
        odb::dbInst_destroy $diode
        incr diodes_removed
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend clock_old_nets [$input_net getName]
}

# Take out the clock's delay cells that drive a long wire
# The rounds' balance counts each delay cell at the delay of a short net, but
# the legalizer can put one far from its load, in an SRAM gap, and the
# router then detours. On the build of the widened core, round 3 left three
# such clkbuf_8 cells driving 0.33 to 0.37 pF, whose leaf buffers then took
# 1.2 to 1.4 ns, and configuration registers arrived at 7.3 ns against the
# balance's target of 5.75 ns. A delay cell whose net to its single load
# reaches over 0.5 ns of slew at ss is taken out, as the balance takes out
# its cells, and the net ahead of it drives the load.
set long_delays {}
foreach cell [get_cells -quiet clkdelay*] {
    set output [get_pins -quiet [get_full_name $cell]/X]
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 1} {
        set slew [get_property [lindex $loads 0] slew_max]
        if {[string is double -strict $slew] && $slew > 0.5 && $slew < 1e20} {
            lappend long_delays [list [get_full_name $cell] $slew [get_full_name [lindex $loads 0]]]
        }
    }
}
foreach entry $long_delays {
    lassign $entry name slew load
    take_out_delay_cell $name
    puts [format "setup eco: delay cell %s taken out, %.3f ns of slew at %s" $name $slew $load]
}

# Delay again the groups behind the cells taken out
# Taken out, such a cell leaves its group early: on the widened core's build
# two configuration registers came to 4.86 ns, 0.9 ns before the target,
# and the clock's skew to 1.13 ns. Each load of a cell taken out gets the
# clkbuf_8 cells beside it that bring the mean arrival of the registers
# below it nearest 0.2 ns before the target that the balance fixed, as the
# balance delays an early group. The estimate leaves out the wire from the
# cell ahead to the load, which is routed only below: a trial that aimed at
# the target itself put four cells there, and the registers came to 6.06 ns.
set file [open $build_dir/5_3_eco_clock_targets.txt]
set clock_target ""
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "clk"} {
        set clock_target [lindex $line 1]
    }
}
close $file
if {![string is double -strict $clock_target]} {
    error "setup eco: no clk target in $build_dir/5_3_eco_clock_targets.txt"
}
set delay_step 0.25
foreach entry $long_delays {
    set load [get_pins [lindex $entry 2]]
    set sinks [clock_loads [get_cells -of_objects $load]]
    if {![llength $sinks]} {
        set sinks [list $load]
    }
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set aim [expr {$clock_target - 0.2}]
    set count [expr {$aim - $mean > 0.1 ? max(1, round(($aim - $mean) / $delay_step)) : 0}]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_full_name [get_nets -of_objects $load]] \
            -load_pins [list $load] -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clkdelay -net_name clkdelay_net
    }
    puts [format "setup eco: %s: %d registers at %.3f ns on average, %d delay cells beside it" \
        [get_full_name $load] [llength $sinks] $mean $count]
}

# Take one delay cell off the path of each late sink
# The balance of round 3 is the last, and its cells add more delay than it
# counts where they stand apart: on the build of the widened core, groups
# that it delayed arrived up to 0.27 ns after its target of 5.75 ns. A sink
# that still arrives after 5.9 ns at ss, an engine's sinks counted by its
# view's latency, loses the delay cell nearest to it on its clock path,
# about 0.25 ns, where another delay cell drives that cell or the net into
# it spans at most 150 um, in up to three passes, each timed on the edits of the one before. Taking out cells
# behind any net of the tree rerouted long nets through the spine, and
# detailed routing then stopped (DRT-1231) on an untouched register's pin
# without an access point.
set engine_clock_latency [lindex [engine_view_latency clk] 1]
set taken_off 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set shortened {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "btag_engine"} {
            set arrival [expr {$arrival + $engine_clock_latency}]
        }
        if {$arrival <= 5.9} {
            continue
        }
        # Walk up to the first delay cell
        while {[llength [set net [get_nets -quiet -of_objects $pin]]]} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {![llength $driver]} {
                break
            }
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {[string match clkdelay* $cell]} {
                # Only a cell that another delay cell drives, or whose input
                # net spans at most 150 um, goes, so that the net to route
                # again is never a long net of the tree above it
                set ahead [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $cell/A]] -filter "direction==output"]]
                set xs {}
                set ys {}
                foreach iterm [[[[$block findInst $cell] findITerm A] getNet] getITerms] {
                    set box [[$iterm getInst] getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
                set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
                if {$span <= 150.0 || [string match clkdelay* [get_full_name $ahead]]} {
                    dict set shortened $cell 1
                }
                break
            }
            set pin [get_pins -quiet $cell/CLK]
            if {![llength $pin]} {
                set pin [get_pins -quiet $cell/A]
            }
            if {[llength $pin] != 1} {
                break
            }
        }
    }
    foreach name [dict keys $shortened] {
        take_out_delay_cell $name
    }
    incr taken_off [dict size $shortened]
    if {![dict size $shortened]} {
        break
    }
}
puts "setup eco: $taken_off delay cells taken off the paths of sinks after 5.9 ns"
puts "setup eco: $diodes_removed antenna diodes taken off with the delay cells"

# Speed up the clock's latest sinks
# Flat timing holds the clock's insertion delay through both levels to
# 6.0 ns at ss. The rounds' balance puts its delay cells beside a driver, so
# one can be left driving the long wire to a far load: on the build of the
# widened core, round 2 left a clkbuf_8 driving 0.28 pF of wire to a gated
# branch's buffer, which then took 1.04 ns, and two configuration registers
# arrived at 7.1 ns. Every clock cell on the path to a sink that arrives
# after 5.85 ns at ss, an engine's sinks counted by its view's latency, and
# whose output net has over 0.3 ns of slew, takes the smallest stronger size
# of its kind that brings the net to 0.3 ns, or the strongest.
set insertion_aim 5.85
set clock_slew_aim 0.3
proc worst_pin_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew < 1e20} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}
proc late_clock_sinks {} {
    global insertion_aim engine_clock_latency
    set late {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "btag_engine"} {
            set arrival [expr {$arrival + $engine_clock_latency}]
        }
        if {$arrival > $insertion_aim} {
            lappend late [list $pin $arrival]
        }
    }
    return [lsort -real -decreasing -index 1 $late]
}
set late [late_clock_sinks]
set latest [expr {[llength $late] ? [lindex $late 0 1] : 0.0}]
set visited {}
set clock_sized 0
foreach entry $late {
    set pin [lindex $entry 0]
    # Walk from the sink up to the clock port
    while {[llength [set net [get_nets -quiet -of_objects $pin]]]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {![dict exists $visited $name]} {
            dict set visited $name 1
            set master [get_property $cell ref_name]
            if {[worst_pin_slew $net] > $clock_slew_aim && [regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
                foreach size {2 4 8 12 16} {
                    if {$size > $strength && [llength [set lib_cell [get_lib_cells -quiet */$stem$size]]]} {
                        replace_cell $cell [lindex $lib_cell 0]
                        if {[worst_pin_slew $net] <= $clock_slew_aim} {
                            break
                        }
                    }
                }
                if {[get_property $cell ref_name] ne $master} {
                    puts [format "setup eco: clock cell %s %s to %s, %.3f ns of slew on its net" \
                        $name $master [get_property $cell ref_name] [worst_pin_slew $net]]
                    incr clock_sized
                }
            }
        }
        set pin ""
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            if {[llength [get_property $input clocks]]} {
                set pin $input
            }
        }
        if {$pin eq ""} {
            break
        }
    }
}
set late_after [late_clock_sinks]
puts [format "setup eco: %d clock sinks after %.2f ns at ss, latest %.3f ns; %d clock cells sized; then %d, latest %.3f ns" \
    [llength $late] $insertion_aim $latest $clock_sized [llength $late_after] \
    [expr {[llength $late_after] ? [lindex $late_after 0 1] : 0.0}]]

# Size up the drivers of the failing paths, with 0.1 ns to spare for
# sign-off's own extraction, then repair hold with the shift enable free,
# as the repair rounds do
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose

# Keep the hold side of the engines' input budgets
# The engine is signed off on inputs that reach its first cells no earlier
# than its mean clock arrival, and the bus plan measures that side in flat
# timing at ff. The top's hold repair cannot see it: it times an engine input
# against the engine view's hold arc, about 0.45 ns below it. On the build of
# the widened core, the load station under engine 0 had two clock leaves
# 0.06 ns apart at ff, and the early leaf's bits reached the engine 0.005 ns
# before its mean (bus plan, ff), though they held by 0.44 ns. Here an
# input's earliest arrival at its pin at ff is set against the engine's mean:
# the arrival at its clock pin at ff without the early derate of 0.95 that
# the margins give, plus the middle of the fast view's min_clock_tree_path
# and max_clock_tree_path rise values. On that build this estimate came 0.01
# ns below the mean of flat timing. An input of a bus on clk that keeps less
# than 0.06 ns gets one dlygate4sd1_1, about 0.11 ns at ff, beside its pin.
set view [open build/btag_engine/abstract/btag_engine_ff_n40C_1v95.lib]
set view_text [read $view]
close $view
set start [string first {pin("clk")} $view_text]
set fast_latency {}
foreach arc {min_clock_tree_path max_clock_tree_path} {
    set found [string first $arc $view_text $start]
    if {$start < 0 || $found < 0 || ![regexp -start $found {values\("([0-9.]+)"\)} $view_text -> latency]} {
        error "setup eco: no $arc on the fast engine view's clk pin"
    }
    lappend fast_latency $latency
}
set fast_latency [expr {([lindex $fast_latency 0] + [lindex $fast_latency 1]) / 2.0}]
set hold_side_aim 0.06
set hold_side_cells 0
foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
    set clock_early [get_property [get_pins $engine/clk] arrival_min_rise]
    if {![string is double -strict $clock_early] || $clock_early > 1e20} {
        error "setup eco: no clock arrival at $engine/clk"
    }
    set centre [expr {$clock_early / 0.95 + $fast_latency}]
    set engine_box [[$block findInst $engine] getBBox]
    foreach pin [get_pins [lmap bus {bc_valid bc_track* load_valid load_slots* load_set* load_cone*} {string cat $engine/ $bus}]] {
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {$early > 1e20} {
            error "setup eco: no arrival at [get_full_name $pin]"
        }
        if {$early - $centre >= $hold_side_aim} {
            continue
        }
        set pin_box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location [list [ord::dbu_to_microns [$pin_box xMin]] [expr {[ord::dbu_to_microns [$engine_box yMin]] - 5.0}]] \
            -buffer_name budget_hold -net_name budget_hold_net
        incr hold_side_cells
        puts [format "setup eco: %s reaches its pin %.3f ns after the engine's estimated mean at ff, delay cell added" \
            [get_full_name $pin] [expr {$early - $centre}]]
    }
}
puts "setup eco: $hold_side_cells engine inputs delayed for the hold side of their budget"

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Legalize the changed cells, route them again and write the database
set extra_nets [concat $enable_old_nets $clock_old_nets]
set eco_label "setup eco"
source flow/btag_top/eco_route.tcl

# Post-route repair, in four rounds
# Round 1 (5_3_eco) repairs slew, balances the top's clock tree and repairs
# hold on the routed database. Its legalization moves the resized cells, up
# to 37 um in the top's dense logic, and their nets are routed again, some
# with detours: on the first release build, three times the wire on one net
# and over 1.7 ns of slew where 0.63 ns had been. Rounds 2 to 4 (5_4_eco,
# 5_5_eco, 5_6_eco) therefore each read the extraction of the round before
# and repair slew and hold again, with fewer changes each time. The moves are
# longest in the logic between the two SRAM rows, packed to 80 to 92%: on
# the release build's data a repeater there landed 65 um from its place, and
# the fourth round was the first to leave no net over 90% of the limit.

set build_dir build/$::env(LEVEL)
set reports $build_dir/reports
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set from_stage [dict get {1 5_route 2 5_3_eco 3 5_4_eco 4 5_5_eco} $round]
set to_stage [dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco 4 5_6_eco} $round]
set load_from $build_dir/$from_stage.odb

# Load with the tree's mean arrival as the port reference
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/corner_reports.tcl
set block [ord::get_db_block]

# Routing layers, as in routing
set top_layer [dict get {btag_engine met4 btag_top met5} $level]
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Read the routed wires of each corner, extracted in the sessions before
foreach corner $corners {
    read_spef -corner $corner $build_dir/${from_stage}_$corner.spef
}
report_corners ${to_stage}_before $reports

# Note every cell's master, to find what the repair adds or resizes
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set ::clock_eco_nets {}

# Route edits incrementally
global_route -start_incremental

# Repair slew on the extracted wires
# The resizer's own repair ignores extracted wires, and saw none of the
# slews over the limit that sign-off read. Every driver whose net reaches
# 90% of the level's limit at any pin, the kit's 1.5 ns in the engine and
# the SDC's 0.75 ns at the top, takes the smallest stronger cell of its kind
# that brings the net to 80% of the limit, timed on the same extracted
# wires, which a resized cell keeps. Where no size reaches that, the top
# keeps the strongest and adds a repeater on the wire. A clock buffer that is
# already the largest is split instead: copies of it beside it drive its far
# loads, since a buffer behind it would only add delay.
set slew_limit [dict get {btag_engine 1.5 btag_top 0.75} $level]
set slew_threshold [expr {0.9 * $slew_limit}]
set slew_target [expr {0.8 * $slew_limit}]
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst && $slew < 1e20} {
            set worst $slew
        }
    }
    return $worst
}
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc size_up {inst net target} {
    if {![regexp {^(.*_)([0-9]+)$} [get_property $inst ref_name] -> stem strength]} {
        return ""
    }
    set choice ""
    foreach size {1 2 4 8 12 16} {
        if {$size <= $strength || ![llength [get_lib_cells -quiet */$stem$size]]} {
            continue
        }
        replace_cell $inst [lindex [get_lib_cells */$stem$size] 0]
        set choice $stem$size
        if {[net_slew $net] <= $target} {
            break
        }
    }
    return $choice
}
set resized {}
set violations {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        continue
    }
    set slew [net_slew $net]
    if {$slew > $slew_threshold} {
        lappend violations [list $pin $net $slew]
    }
}
puts "eco: round $round, [llength $violations] nets at or over [format %.3f $slew_threshold] ns of slew"
set sized 0
set buffered 0
set split 0
foreach violation $violations {
    lassign $violation pin net slew
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength] || [string match "*sram*" $master]
        || $master eq "btag_engine"} {
        puts "eco: [get_full_name $pin] slew [format %.3f $slew] ns on $master, left"
        continue
    }

    # Leave the balanced clock tree alone below the limit itself
    # A clkbuf_16 buffered by another beside it drives the same load, so it
    # only adds delay: on the first pass that put 0.4 ns on the whole south
    # region after the tree's balance.
    set clocked [llength [get_property $pin clocks]]
    if {$clocked && $slew <= $slew_limit} {
        continue
    }
    if {[size_up $inst $net $slew_target] ne ""} {
        puts "eco: [get_full_name $pin] slew [format %.3f $slew] ns, $master to [get_property $inst ref_name], [format %.3f [net_slew $net]] ns"
        lappend resized [get_full_name $inst]
        incr sized
    }
    if {[net_slew $net] <= $slew_threshold || $level ne "btag_top"} {
        continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set db_net [sta::sta_to_db_net $net]
    set final_master [get_property $inst ref_name]
    if {$final_master eq "sky130_fd_sc_hd__clkbuf_16"} {
        # Split the loads: each load beyond half the distance to the
        # farthest gets a copy of the driver beside it, fed from the
        # driver's input, so that its clock passes the same number of stages
        # over a net of its own. The ring clock's group buffers lie up to
        # 1,300 um apart, so one copy for all far loads was not enough.
        # Copies halfway to their loads put their input wire on the net
        # above: on release 1.3's record build that gave a clock gate's
        # output 1,000 um of wire (0.24 pF, 1.07 ns of slew), and on the
        # base rebuild the root's net, once the spine's copies hung on it
        # halfway to the outer engines, went over the limit in the next
        # round, which split the root and the spine again. Beside the
        # driver, a copy adds only its input pin to the net above.
        set box [$db_inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads {}
        set farthest 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $db_inst
                && ![string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} {
                set lb [[$iterm getInst] getBBox]
                set lx [expr {([$lb xMin] + [$lb xMax]) / 2}]
                set ly [expr {([$lb yMin] + [$lb yMax]) / 2}]
                set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
                set farthest [expr {max($farthest, $distance)}]
                lappend loads [list $distance $iterm $lx $ly]
            }
        }
        if {[llength $loads] < 2} {
            puts "eco: [get_full_name $pin] slew [format %.3f [net_slew $net]] ns, one load, left"
            continue
        }
        set input_net [[$db_inst findITerm A] getNet]
        set copies 0
        foreach entry $loads {
            lassign $entry distance iterm lx ly
            if {$distance * 2 < $farthest} {
                continue
            }
            # Names carry the round, since a copy can be split again later
            set name eco_split_${round}_${split}_$copies
            set copy [odb::dbInst_create $block [$db_inst getMaster] $name]
            if {$copy eq "NULL"} {
                error "eco: cannot create $name"
            }
            $copy setLocation $dx $dy
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $input_net
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm X] connect $copy_net
            $iterm disconnect
            $iterm connect $copy_net
            foreach supply {VPWR VPB} {
                [$copy findITerm $supply] connect [$block findNet VPWR]
            }
            foreach supply {VGND VNB} {
                [$copy findITerm $supply] connect [$block findNet VGND]
            }
            lappend ::clock_eco_nets [$copy_net getName]
            incr copies
        }
        # Each antenna diode follows the load nearest to it. Left on the
        # driver's net, the route stage's diodes beside the outer engines'
        # branch buffers kept the spine's whole wire there on the base
        # rebuild, and the next round split the spine again.
        set moved 0
        foreach iterm [$db_net getITerms] {
            if {![string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set db [[$iterm getInst] getBBox]
            set ix [expr {([$db xMin] + [$db xMax]) / 2}]
            set iy [expr {([$db yMin] + [$db yMax]) / 2}]
            set nearest ""
            set best 1e30
            foreach entry $loads {
                lassign $entry distance load lx ly
                set gap [expr {abs($lx - $ix) + abs($ly - $iy)}]
                if {$gap < $best} {
                    set best $gap
                    set nearest $load
                }
            }
            if {$nearest ne "" && [$nearest getNet] ne $db_net} {
                set target_net [$nearest getNet]
                $iterm disconnect
                $iterm connect $target_net
                incr moved
            }
        }
        lappend ::clock_eco_nets [$db_net getName] [$input_net getName]
        puts "eco: [get_full_name $pin] slew [format %.3f [net_slew $net]] ns, $copies of [llength $loads] loads split to copies beside it, $moved diodes moved with them"
        incr split
    } elseif {[regexp {__sdlclkp_} $final_master]} {
        # A clock gate drives its loads through a clkbuf_16 beside it
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set box [$db_inst getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        puts "eco: [get_full_name $pin] slew [format %.3f [net_slew $net]] ns, $final_master buffered by a clkbuf_16"
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_full_name $net] -load_pins $loads \
            -location $location -buffer_name eco_buffer -net_name eco_buffer_net
        incr buffered
    } else {
        # A long wire gets a repeater halfway to its far loads
        # On the top's long feeds the wire, not the driver, sets the slew at
        # the far end: a buf_16 there still read 0.84 ns. The loads beyond
        # half the distance to the farthest move to a buf_8 placed halfway
        # between the driver and their centre.
        set box [$db_inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads {}
        set farthest 0
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set lb [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
            set distance [expr {abs(([$lb xMin] + [$lb xMax]) / 2 - $dx) + abs(([$lb yMin] + [$lb yMax]) / 2 - $dy)}]
            set farthest [expr {max($farthest, $distance)}]
            lappend loads [list $distance $load]
        }
        set far {}
        foreach entry $loads {
            if {[lindex $entry 0] * 2 >= $farthest} {
                lappend far [lindex $entry 1]
            }
        }
        lassign [centre_of [lmap load $far {sta::sta_to_db_pin $load}]] x y
        set location [list [ord::dbu_to_microns [expr {($dx + $x) / 2}]] [ord::dbu_to_microns [expr {($dy + $y) / 2}]]]
        puts "eco: [get_full_name $pin] slew [format %.3f [net_slew $net]] ns, $final_master, repeater for [llength $far] of [llength $loads] loads [format %.0f [ord::dbu_to_microns $farthest]] um away at most"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name $net] -load_pins $far \
            -location $location -buffer_name eco_repeater -net_name eco_repeater_net
        incr buffered
    }
}

# A resized cell loads its inputs more: size up their drivers in turn where
# that takes their nets over the threshold
foreach name $resized {
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {![llength $net] || $net eq "NULL" || [net_slew $net] <= $slew_threshold} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || [llength [get_property $driver clocks]]} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match "*sram*" $master] || $master eq "btag_engine"} {
            continue
        }
        set slew [net_slew $net]
        if {[size_up $inst $net $slew_target] ne ""} {
            puts "eco: [get_full_name $driver] slew [format %.3f $slew] ns behind a resized cell, $master to [get_property $inst ref_name], [format %.3f [net_slew $net]] ns"
            incr sized
        }
    }
}
puts "eco: $sized drivers sized up, $buffered buffered, $split split"

# Balance the top's clock trees on the extracted wires
# This follows the slew repair, so that it balances the trees as they stay.
# A net that the slew repair splits is timed without its wire until the
# next round's extraction, so rounds 2 and 3 balance both clocks again, and
# round 4 only repairs.
set ::clock_eco_clocks [dict get {1 {clk ring_clk} 2 {clk ring_clk} 3 {clk ring_clk} 4 {}} $round]
if {$level eq "btag_top" && [llength $::clock_eco_clocks]} {
    source flow/btag_top/clock_eco.tcl

    # Read the constraints again, so that each port budget takes the
    # register nearest the new mean clock arrival as its reference, as
    # sign-off does on the final layout
    read_sdc $sdc_file
}

# Buffer the top's ports, and repair hold at every corner
# Sign-off wants a buffer at each port that switches, and the top's place
# stage left 30 ports with logic right behind them. The shift enable
# switches in shift mode, so it is freed before the ports are buffered.
# Hold is repaired with it free, as after the tree, on the extracted wires.
if {$level eq "btag_top"} {
    unset_case_analysis [get_ports scan_en]
    if {$round == 1} {
        buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
    }
    unset_case_analysis [get_ports scan_mode]
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

    # Pad what the hold repair left
    # repair_timing can leave a few endpoints short (RSZ-0064), and one shift
    # path missed by 11 ps at sign-off so. Every register data pin still under
    # 20 ps of hold slack, with a nanosecond of setup to spare, gets a delay
    # cell in front of it.
    set padded 0
    foreach pin [all_registers -data_pins] {
        set hold_slack [get_property $pin slack_min]
        if {$hold_slack >= 0.02 || [get_property $pin slack_max] < 1.0} {
            continue
        }
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        puts "eco: [get_full_name $pin] hold slack [format %.3f $hold_slack] ns, padded"
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name hold_pad -net_name hold_pad_net
        incr padded
    }
    puts "eco: $padded hold endpoints padded"
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Find the new and resized cells and the nets on their pins
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
# Free the cells that break a tie cell's padding
# The route stage's antenna repair places its diodes without the padding,
# and on the release 1.3 build one diode abutted a tie cell, which
# check_placement rejects after this stage's legalization. Such a neighbour
# is legalized and routed again with the repair's cells.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set crowded 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        lassign $left left_min left_max left_inst
        lassign $right right_min right_max right_inst
        if {$right_min - $left_max >= $site} {
            continue
        }
        foreach {tie other} [list $left_inst $right_inst $right_inst $left_inst] {
            if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && $other ni $changed} {
                lappend changed $other
                incr crowded
            }
        }
    }
}
puts "eco: $crowded cells freed from a tie cell's padding"

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $::clock_eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets to route again"

if {[dict size $nets]} {
    # Legalize only what the repair touched
    # At the top the new and resized cells keep a site clear on each side.
    # Legalized against a register, a new cell left its reset pin with no
    # access point, and detailed routing stopped (DRT-1231). The engine's
    # single resized register needs no padding. Freeing the cells within
    # 15 um of each changed cell as well, so that neighbours would shift
    # rather than a grown cell move far, left the detailed router with 2,700
    # violations after four iterations at the top, and was dropped.
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {$level eq "btag_top"} {
        set_placement_padding -instances [get_cells [lmap inst $changed {string map {\\ {}} [$inst getName]}]] -left 1 -right 1
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Route the touched nets again
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/${to_stage}_drc.rpt -droute_end_iter 64 -verbose 1

    # Repair antennas that the new wires broke
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -diode_only
        detailed_route -output_drc $reports/${to_stage}_drc.rpt -droute_end_iter 64 -verbose 1
        incr rounds
    }
}

# Count the router's markers, or keep the count of the stage before where
# nothing was routed again
if {[dict size $nets]} {
    set file [open $reports/${to_stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
} else {
    set file [open $reports/${from_stage}_drc_count.txt]
    set markers [string trim [read $file]]
    close $file
}
set file [open $reports/${to_stage}_drc_count.txt w]
puts $file $markers
close $file
puts "eco: $markers markers after routing"

if {![design_is_routed]} {
    error "eco: some nets are not routed"
}
global_connect
check_supplies

write_db $build_dir/$to_stage.odb

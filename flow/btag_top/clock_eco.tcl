# Clock balance on the extracted wires

# Every change is worked out from one timing of the extracted wires. A net
# whose pins change loses its extracted parasitics, and timing it again
# would read it without wire, so nothing is measured after the first edit.

source flow/btag_top/clock_util.tcl

# Measure a delay cell
# A delay's own delay is its output's arrival less its input's.
proc cell_delay {cell} {
    return [expr {[get_property [get_pins $cell/X] arrival_max_rise] - [get_property [get_pins $cell/A] arrival_max_rise]}]
}

# Find the registers and SRAM clock pins under a cell
# The answer is "engine" where an engine hangs below. Lockup latches move
# with the registers beside them and are not counted.
proc registers_below {cell} {
    set sinks {}
    foreach pin [clock_loads $cell] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "btag_engine"} {
            return engine
        } elseif {![string match "*__dlxtn_*" $master]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Find the delay cells right ahead of an engine pin
proc engine_chain {pin} {
    set chain {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
            break
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![string match clkdelay* $cell]} {
            break
        }
        lappend chain $cell
        set pin [get_pins $cell/A]
    }
    return $chain
}

# Find a tree cell's clock input
proc clock_input {cell} {
    set input [get_pins -quiet $cell/CLK]
    if {![llength $input]} {
        set input [get_pins -quiet $cell/A]
    }
    return $input
}

# Tell whether a clock path runs through a net that this round changed
# Such a net, split or buffered by the slew repair above, has no extracted
# wire until the next round, so the arrivals below it read early. A net
# counts as changed when the slew repair lists it or when it joins a cell
# that this round added (one missing from the masters noted at its start).
# Starts at a pin's own net and walks up to the clock's port.
proc path_changed {pin} {
    while {[llength $pin] == 1} {
        set net [get_nets -of_objects $pin]
        if {[dict exists $::clock_eco_changed [string map {\\ ""} [get_full_name $net]]]} {
            return 1
        }
        foreach other [get_pins -of_objects $net] {
            if {![dict exists $::clock_eco_known [get_full_name [get_cells -of_objects $other]]]} {
                return 1
            }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set pin [clock_input [get_full_name [get_cells -of_objects $driver]]]
    }
    return 0
}

# Sum the delay cells that can go on a sink's clock path
proc path_delay {pin} {
    global removable
    set total 0.0
    while {[llength $pin] == 1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $removable $cell] && [dict get $removable $cell]} {
            set total [expr {$total + [cell_delay $cell]}]
        }
        set pin [clock_input $cell]
    }
    return $total
}

# Balance each clock in turn
# The ring clock's tree is balanced as one with the engines' ring_clk pins,
# as the core clock's is with their clk pins. The clocks share no buffer,
# so an edit on one tree leaves the other's timing as extracted.
set ::clock_eco_changed {}
foreach name $::clock_eco_nets {
    dict set ::clock_eco_changed [string map {\\ ""} $name] 1
}
set ::clock_eco_known {}
foreach name [dict keys $::masters] {
    dict set ::clock_eco_known [string map {\\ ""} $name] 1
}

# Each clock keeps the target of the first round that balanced it
# A round balances a clock only where most of its groups and engines are
# timed on extracted wire. On the base rebuild, the slew repair of rounds 1
# and 2 split the core clock's spine, so every group below it read early
# in both, and round 1's target, set from those early arrivals, let both
# rounds take out delay cells (167 and 107) that no round put back. A later
# round keeps the target, so that it delays only the groups left behind.
# Each line of the file holds a clock, its target and the round that set it;
# a round reads only the lines of the rounds before it, and round 1 none.
set targets_file $build_dir/5_3_eco_clock_targets.txt
set targets {}
set kept {}
if {$round > 1 && [file exists $targets_file]} {
    set file [open $targets_file]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 3 && [lindex $line 2] < $round} {
            dict set targets [lindex $line 0] [lindex $line 1]
            lappend kept $line
        } elseif {[llength $line]} {
            error "clock eco: unexpected line in $targets_file: $line"
        }
    }
    close $file
}
set file [open $targets_file w]
foreach line $kept {
    puts $file $line
}
close $file
foreach clock_name $::clock_eco_clocks {

    # Read the engine's latency from its slow-corner view
    set engine_latency [engine_view_latency $clock_name]

    # Find the window of the engines' registers
    # The late derate of 5% applies inside the engine as at the top.
    set derate 1.05
    set engine_low 1e9
    set engine_high -1e9
    set means {}
    foreach pin [get_pins u_engine_*/$clock_name] {
        set arrival [get_property $pin arrival_max_rise]
        set engine_low [expr {min($engine_low, $arrival + $derate * [lindex $engine_latency 0])}]
        set engine_high [expr {max($engine_high, $arrival + $derate * [lindex $engine_latency 1])}]
        dict set means [get_full_name $pin] [expr {$arrival + $derate * ([lindex $engine_latency 0] + [lindex $engine_latency 1]) / 2}]
    }

    # Group the top's sinks of the clock by the cell that drives them
    # Only drivers whose every load is a sink count, so that a delay moves no
    # other branch. The engines' clock pins, which the timer counts among the
    # register clock pins, are handled on their own.
    set clock_sinks [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]]
    foreach sram [get_cells -filter "ref_name=~sky130_sram_*"] {
        lappend clock_sinks [get_pins [get_full_name $sram]/clk0] [get_pins [get_full_name $sram]/clk1]
    }
    # Spare registers set no target: nothing times against them, and a far
    # spare's own leaf set the target of release 1.3's first such build, which
    # then delayed 615 groups by 639 cells. A group of spares alone is still
    # delayed up to the target like any other, so that a later change that
    # uses a spare register finds it balanced: left alone, the far spares'
    # branch reached its registers 2 ns before the latest sink at ss.
    set sink_arrivals {}
    set spare_sinks {}
    foreach pin $clock_sinks {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "btag_engine"} {
            continue
        }
        if {[string match "spare_*" [get_full_name [get_cells -of_objects $pin]]]} {
            dict set spare_sinks [get_full_name $pin] 1
        }
        if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq $clock_name} {
            dict set sink_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    set groups {}
    set mixed 0
    dict for {name arrival} $sink_arrivals {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $groups $cell]} {
            dict set groups $cell {}
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                if {![dict exists $sink_arrivals [get_full_name $load]]} {
                    dict set groups $cell mixed
                    incr mixed
                    break
                }
            }
        }
        if {[dict get $groups $cell] ne "mixed"} {
            dict lappend groups $cell $name
        }
    }
    # A group or engine whose clock path this round's slew repair changed is
    # left to the next round: on release 1.3's record build, a group behind a
    # split clock-gate net got three delay cells here that it did not need
    # and ended 0.57 ns after the target, and an input register's group four,
    # which set clk insertion at 6.556 ns and the input ports' skew at
    # 0.562 ns at ss. Such a group gets no delay. It still sets a floor,
    # since it reads early and so can only set it too low, and a chain above
    # it may still lose cells (below): left out of both on the record build,
    # the south region's latest group, below a clock gate whose net round 2
    # buffered again, ended 1.4 ns after the target.
    set stale {}
    set stale_sinks {}
    set spare_groups {}
    dict for {cell sinks} $groups {
        if {$sinks ne "mixed" && [path_changed [get_pins [lindex $sinks 0]]]} {
            dict set stale $cell 1
            foreach sink $sinks {
                dict set stale_sinks $sink 1
            }
        }
        if {$sinks ne "mixed"} {
            dict set means $cell [expr {[tcl::mathop::+ {*}[lmap sink $sinks {dict get $sink_arrivals $sink}]] / [llength $sinks]}]
            if {![llength [lmap sink $sinks {expr {[dict exists $spare_sinks $sink] ? [continue] : $sink}}]]} {
                dict set spare_groups $cell 1
            }
        }
    }

    # Measure the delay cells of this clock's tree
    # The median over them is the step that a new one adds.
    set delay_cells {}
    foreach cell [get_cells -quiet clkdelay*] {
        if {$clock_name in [lmap clock [get_property [get_pins [get_full_name $cell]/A] clocks] {get_name $clock}]} {
            lappend delay_cells [get_full_name $cell]
        }
    }
    set step 0.2
    if {[llength $delay_cells]} {
        set sorted [lsort -real [lmap cell $delay_cells {cell_delay $cell}]]
        set step [lindex $sorted [expr {[llength $sorted] / 2}]]
    }

    # Find the delay cells that can go
    # A delay cell can go where no engine hangs below it, or where it is one of
    # a chain of single-load delay cells right ahead of an engine pin.
    set removable {}
    foreach cell $delay_cells {
        set below [registers_below [get_cells $cell]]
        dict set removable $cell [expr {$below ne "engine" && [llength $below] > 0}]
    }
    # Find the floors of the groups and of the engines
    # A floor is the mean arrival less every delay that can go on the clock
    # path, so no group or engine can come earlier. The target is the engines'
    # floor, or the top's latest floor less half the engines' own spread where
    # that is later: the insertion delay is then the top's latest floor at
    # most, and the skew about the engines' own spread.
    set engine_chains {}
    set engine_floor -1e9
    set top_floor -1e9
    dict for {name mean} $means {
        if {[string match u_engine_* $name] && [path_changed [get_pins $name]]} {
            dict set stale $name 1
        }
        if {[string match u_engine_* $name]} {
            set chain [engine_chain [get_pins $name]]
            dict set engine_chains $name $chain
            set engine_floor [expr {max($engine_floor, $mean - [tcl::mathop::+ 0.0 {*}[lmap cell $chain {cell_delay $cell}]])}]
        } elseif {![dict exists $spare_groups $name]} {
            set top_floor [expr {max($top_floor, $mean - [path_delay [clock_input $name]])}]
        }
    }
    if {[dict exists $targets $clock_name]} {
        set clock_target [dict get $targets $clock_name]
        puts [format "clock eco: $clock_name: target %.3f ns kept from an earlier round" $clock_target]
    } elseif {2 * [dict size $stale] > [dict size $means]} {
        puts "clock eco: $clock_name: [dict size $stale] of [dict size $means] groups and engines behind nets changed in this round, clock left to the next round"
        continue
    } else {
        set clock_target [expr {max($engine_floor, $top_floor - ($engine_high - $engine_low) / 2)}]
        set file [open $targets_file a]
        puts $file [list $clock_name $clock_target $round]
        close $file
    }

    # Shorten delay chains that hold subtrees late
    # A chain starts at a delay cell that no single-load delay cell drives.
    # From its head, as many cells go as leave the latest register below at
    # the target less 0.1 ns or later, and the groups that this leaves early are
    # raised again below. Loads move to the chain's input net, which is routed
    # again. Chains over larger subtrees go first, and the registers below
    # count the delay taken out.
    set heads {}
    foreach cell $delay_cells {
        if {![dict get $removable $cell]} {
            continue
        }
        set input_net [get_nets -of_objects [get_pins $cell/A]]
        set driver [get_pins -quiet -of_objects $input_net -filter "direction==output"]
        if {[llength $driver] == 1 && [string match clkdelay* [get_full_name [get_cells -of_objects $driver]]]
            && [llength [get_pins -of_objects $input_net -filter "direction==input"]] == 1} {
            continue
        }
        # A group left to the next round still counts here: it reads early,
        # so the chain keeps more cells than its extracted wire would need,
        # never fewer. On the record build, skipping such chains kept two
        # delay cells (0.55 ns) above the south region's latest group.
        lappend heads [list $cell [lmap pin [registers_below [get_cells $cell]] {get_full_name $pin}]]
    }
    set saved_at {}
    set removed {}
    foreach head [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $heads] {
        lassign $head cell sinks
        set latest -1e9
        foreach sink $sinks {
            set saved_before [expr {[dict exists $saved_at $sink] ? [dict get $saved_at $sink] : 0.0}]
            set latest [expr {max($latest, [get_property [get_pins $sink] arrival_max_rise] - $saved_before)}]
        }
        set chain {}
        set saved 0.0
        set next $cell
        while {[string match clkdelay* $next]} {
            set delay [cell_delay $next]
            if {$latest - $saved - $delay < $clock_target - 0.1} {
                break
            }
            lappend chain $next
            set saved [expr {$saved + $delay}]
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins $next/X]] -filter "direction==input"]
            if {[llength $loads] != 1} {
                break
            }
            set next [get_full_name [get_cells -of_objects $loads]]
        }
        if {![llength $chain]} {
            continue
        }
        foreach sink $sinks {
            dict set saved_at $sink [expr {([dict exists $saved_at $sink] ? [dict get $saved_at $sink] : 0.0) + $saved}]
        }
        lappend removed {*}$chain
    }
    dict for {group sinks_of_group} $groups {
        set first [lindex $sinks_of_group 0]
        if {$sinks_of_group ne "mixed" && [dict exists $saved_at $first]} {
            dict set means $group [expr {[dict get $means $group] - [dict get $saved_at $first]}]
        }
    }

    # Shorten the chains ahead of the engines the same way
    dict for {name chain} $engine_chains {
        if {[dict exists $stale $name]} {
            continue
        }
        set saved 0.0
        foreach cell $chain {
            set delay [cell_delay $cell]
            if {[dict get $means $name] - $saved - $delay < $clock_target - 0.1} {
                break
            }
            lappend removed $cell
            set saved [expr {$saved + $delay}]
        }
        dict set means $name [expr {[dict get $means $name] - $saved}]
    }

    # Take the cells out
    set block [ord::get_db_block]
    foreach name $removed {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend ::clock_eco_nets [$input_net getName]
    }
    set means_after_removal [dict values $means]

    # Delay each early group's driver, or an early engine's pin
    # A group whose mean arrival lies more than 0.1 ns before the target gets
    # the number of clkbuf_8 cells ahead of its driver that brings it nearest
    # the target.
    set delayed 0
    set added 0
    set predicted {}
    dict for {name mean} $means {
        if {[dict exists $stale $name]} {
            continue
        }
        set count [expr {$clock_target - $mean > 0.1 ? max(1, round(($clock_target - $mean) / $step)) : 0}]
        lappend predicted [expr {$mean + $count * $step}]
        if {!$count} {
            continue
        }
        if {[string match u_engine_* $name]} {
            set input [get_pins $name]
            set box [[sta::sta_to_db_pin $input] getBBox]
        } else {
            set input [get_pins -quiet $name/CLK]
            if {![llength $input]} {
                set input [get_pins -quiet $name/A]
            }
            if {[llength $input] != 1} {
                puts "clock eco: $name has no clock input pin, left"
                continue
            }
            set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
        }
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_full_name [get_nets -of_objects $input]] \
                -load_pins [list $input] -location $location -buffer_name clkdelay -net_name clkdelay_net
            incr added
        }
        incr delayed
    }
    puts [format "clock eco: $clock_name: engines' registers %.3f to %.3f ns before, target %.3f ns, delay step %.3f ns" \
        $engine_low $engine_high $clock_target $step]
    puts [format "clock eco: $clock_name: %d groups and engines from %.3f to %.3f ns after %d delay cells taken out" \
        [dict size $means] [tcl::mathfunc::min {*}$means_after_removal] [tcl::mathfunc::max {*}$means_after_removal] [llength $removed]]
    if {[llength $predicted]} {
        puts [format "clock eco: $clock_name: %d delayed by %d cells, predicted from %.3f to %.3f ns, %d drivers with other loads left" \
            $delayed $added [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted] $mixed]
    } else {
        puts "clock eco: $clock_name: none delayed, every group and engine is behind a net changed in this round"
    }
    set stale_names [lsort [dict keys $stale]]
    puts "clock eco: $clock_name: [dict size $stale] groups and engines behind nets changed in this round left as they are[expr {[llength $stale_names] ? {, first: } : {}}][lrange $stale_names 0 19]"
}

# Engine bus slack and port budgets in flat timing

set corner $::env(CORNER)
set reports $::env(REPORTS)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_spef $::env(ENGINE_SPEF)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set buses {
    broadcast clk {bc_valid bc_track*}
    load clk {load_valid load_slots* load_set* load_cone*}
    result clk {res_valid res_data*}
    ring_in ring_clk {ring_in_frame ring_in_data*}
    ring_out ring_clk {ring_out_frame ring_out_data*}
    reset {} {rst_n ring_rst_n}
    scan {} {scan_en scan_mode scan_in* scan_out*}
}
file mkdir $reports

proc note {text} {
    puts "bus slack: $::corner_text $text"
}
set corner_text "func $corner"

# Check the inputs
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_liberty [lsort [glob -nocomplain build/kit/sky130_sram_*.lib]]
set missing {}
foreach file [list $cell_liberty $top_netlist $top_spef $engine_netlist $engine_spef constraints/btag_top_func.sdc] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $sram_liberty] != 3} {
    lappend missing "three SRAM views in build/kit"
}
if {[llength $missing]} {
    note "missing [join $missing {, }]"
    note FAIL
    exit 1
}

# Read the cells, both netlists and the parasitics
# These are the loading steps of the flat timing check: the engine enters as
# its netlist, and each engine copy takes the engine's SPEF under its path.
note "reading $top_netlist and $engine_netlist"
read_liberty $cell_liberty
foreach file $sram_liberty {
    read_liberty $file
}
read_verilog $top_netlist
read_verilog $engine_netlist
link_design btag_top
read_spef $top_spef
foreach engine $engines {
    read_spef -path $engine $engine_spef
}

# Record the annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
    if {[string match Found* $line]} {
        note "parasitics: [string trim $line]"
    }
}

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/btag_top_func.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}
note "timing"
report_checks -path_delay max -digits 3 > $reports/worst_setup.rpt

# Budgets of the engine's ports, from its constraints
# The ring outputs give the outside 50% of the ring period, every other
# port 40%.
set budget(clk,input) [expr {0.4 * 12.5}]
set budget(clk,output) [expr {0.4 * 12.5}]
set budget(ring_clk,input) [expr {0.4 * 100.0}]
set budget(ring_clk,output) [expr {0.5 * 100.0}]
set setup_uncertainty 0.4
set hold_uncertainty 0.05

# Hold past the mean clock arrival that an output keeps for the outside, the
# negative of its minimum output delay: 0.1 ns on the result word, nothing
# elsewhere
set output_hold {result 0.1}
set period(clk) 12.5
set period(ring_clk) 100.0

# Number held by a pin property, or "" where no path passes
proc value {object property} {
    set text [get_property $object $property]
    if {![string is double -strict $text] || abs($text) > 1e20} {
        return ""
    }
    return $text
}

proc smallest {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc largest {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc show {value} {
    return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

# Mean clock arrival at each engine's registers
# The mean of the early and late arrival of the rising edge, over every
# edge-triggered register of the engine, as the engine's port budgets count.
set registers [all_registers -edge_triggered -clock_pins]
foreach engine $engines {
    foreach clock {clk ring_clk} {
        set sum($engine,$clock) 0.0
        set count($engine,$clock) 0
    }
}
foreach pin $registers {
    set name [get_full_name $pin]
    if {![regexp {^(u_engine_\d)/} $name -> engine]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    set early [value $pin arrival_min_rise]
    set late [value $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        continue
    }
    set sum($engine,$clock) [expr {$sum($engine,$clock) + ($early + $late) / 2.0}]
    incr count($engine,$clock)
}
set mean_file [open $reports/mean_arrival.txt w]
foreach engine $engines {
    foreach clock {clk ring_clk} {
        if {!$count($engine,$clock)} {
            note "no register of $engine on $clock"
            note FAIL
            exit 1
        }
        set mean($engine,$clock) [expr {$sum($engine,$clock) / $count($engine,$clock)}]
        set line [format "mean %-10s %-8s %7.3f ns over %d registers" $engine $clock $mean($engine,$clock) $count($engine,$clock)]
        puts $mean_file $line
        note $line
    }
}
close $mean_file

# Leaf pins on the net of an engine pin
# Returns the driver and the loads on the far side of the boundary: the
# loads inside the engine for an input, outside it for an output. Antenna
# diodes are no loads.
proc boundary_pins {pin engine} {
    set inward [expr {[get_property $pin direction] eq "input"}]
    set driver ""
    set loads {}
    foreach leaf [sta::net_connected_pins [get_nets -of_objects $pin]] {
        if {[get_property $leaf is_hierarchical] || [string match *__diode_* [get_property [get_cells -of_objects $leaf] ref_name]]} {
            continue
        }
        set inside [string match $engine/* [get_full_name $leaf]]
        switch [get_property $leaf direction] {
            output {
                if {$inside != $inward} {
                    set driver $leaf
                }
            }
            input {
                if {$inside == $inward} {
                    lappend loads $leaf
                }
            }
        }
    }
    return [list $driver $loads]
}

# Register that drives a pin through repeaters, or ""
proc register_behind {driver} {
    while {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
            return $cell
        }
        set input [get_pins -quiet [get_full_name $cell]/A]
        set driver ""
        foreach leaf [sta::net_connected_pins [get_nets -of_objects $input]] {
            if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "output"} {
                set driver $leaf
            }
        }
    }
    return ""
}

# Slack and budget of each bus at each engine
# Slack is the worst of the loads beyond the boundary, so every path counted
# passes the engine pin. Input budget: the latest arrival at the engine's
# first cells less the engine's mean clock arrival, against 40% of the
# period. Output budget: the engine's mean clock arrival one period later,
# less the setup uncertainty, less the time at which the engine's output
# cell must switch for the paths through the pin, against the same 40%. Both
# count the engine's own wire from its pin as outside, which errs on the
# safe side. On the hold side an input must reach the engine's first cells
# no earlier than the mean, and an output must not be required later than
# the mean, the hold uncertainty and the hold that the output keeps.
set table [open $reports/bus_slack.txt w]
set header [format "%-9s %-10s %-6s %-6s %4s %9s %9s %9s %9s %9s %9s" \
    bus engine leg dir bits setup hold used budget margin hold_side]
puts $table "# func $corner, slack and budget figures in ns"
puts $table $header
note $header
foreach {bus clock patterns} $buses {
    foreach engine $engines {
        set pins {}
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet $engine/$pattern]]
        }
        set setup_values {}
        set hold_values {}
        set used_values {}
        set hold_side_values {}
        set directions {}
        set feed_setup {}
        set feed_hold {}
        foreach pin $pins {
            set direction [get_property $pin direction]
            dict set directions $direction 1
            lassign [boundary_pins $pin $engine] driver loads

            # Take the station's own input as the feed leg
            set station [expr {$direction eq "input" && $driver ne "" ? [register_behind $driver] : ""}]
            if {$station ne "" && [string match *station* [get_full_name $station]]} {
                set data [get_pins -quiet [get_full_name $station]/D]
                foreach edge {rise fall} {
                    lappend feed_setup [value $data slack_max_$edge]
                    lappend feed_hold [value $data slack_min_$edge]
                }
            }

            foreach edge {rise fall} {
                set setup_slack [smallest [lmap load $loads {value $load slack_max_$edge}]]
                set hold_slack [smallest [lmap load $loads {value $load slack_min_$edge}]]
                lappend setup_values $setup_slack
                lappend hold_values $hold_slack
                if {$clock eq ""} {
                    continue
                }
                set centre $mean($engine,$clock)
                if {$direction eq "input"} {
                    set late [largest [lmap load $loads {value $load arrival_max_$edge}]]
                    set early [smallest [lmap load $loads {value $load arrival_min_$edge}]]
                    if {$late ne ""} {
                        lappend used_values [expr {$late - $centre}]
                    }
                    if {$early ne ""} {
                        lappend hold_side_values [expr {$early - $centre}]
                    }
                } elseif {$driver ne ""} {
                    set late [value $driver arrival_max_$edge]
                    set early [value $driver arrival_min_$edge]
                    if {$late ne "" && $setup_slack ne ""} {
                        lappend used_values [expr {$period($clock) + $centre - $setup_uncertainty - ($late + $setup_slack)}]
                    }
                    if {$early ne "" && $hold_slack ne ""} {
                        set held [expr {[dict exists $output_hold $bus] ? [dict get $output_hold $bus] : 0.0}]
                        lappend hold_side_values [expr {$centre + $hold_uncertainty + $held - ($early - $hold_slack)}]
                    }
                }
            }
        }
        set used [largest $used_values]
        set budget_key $clock,[lindex [dict keys $directions] 0]
        set margin [expr {$used eq "" ? "" : $budget($budget_key) - $used}]
        set line [format "%-9s %-10s %-6s %-6s %4d %9s %9s %9s %9s %9s %9s" \
            $bus $engine engine [join [dict keys $directions] /] [llength $pins] \
            [show [smallest $setup_values]] [show [smallest $hold_values]] [show $used] \
            [expr {$clock eq "" ? "-" : [format %.3f $budget($budget_key)]}] [show $margin] \
            [show [smallest $hold_side_values]]]
        puts $table $line
        note $line
        if {[llength $feed_setup]} {
            set line [format "%-9s %-10s %-6s %-6s %4d %9s %9s %9s %9s %9s %9s" \
                $bus $engine feed input [expr {[llength $feed_setup] / 2}] \
                [show [smallest $feed_setup]] [show [smallest $feed_hold]] - - - -]
            puts $table $line
            note $line
        }
    }
}
close $table
note "done, table in $reports/bus_slack.txt"

# Engine bus report

set top_db $::env(TOP_DB)
set engine_db $::env(ENGINE_DB)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set layers {met1 met2 met3 met4 met5}
set buses {
    broadcast {bc_valid bc_track*}
    load {load_valid load_slots* load_set* load_cone*}
    result {res_valid res_data*}
    ring_in {ring_in_frame ring_in_data*}
    ring_out {ring_out_frame ring_out_data*}
    clock {clk ring_clk}
    reset {rst_n ring_rst_n}
    scan {scan_en scan_mode scan_in* scan_out*}
}
set failures 0

proc note {text} {
    puts "bus report: $text"
}

proc fail {text} {
    incr ::failures
    puts "bus report: FAIL $text"
}

# Read the top
note "reading $top_db"
if {![file isfile $top_db]} {
    fail "missing $top_db"
    exit 1
}
read_db $top_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers, inverters and delay cells count as repeaters
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]
}

# Centre of an instance pin or a port, in database units
proc centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Name of the far end, a port, an engine pin or a top instance
proc end_name {term} {
    if {[string match *dbBTerm* $term]} {
        return "port [$term getName]"
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        return "[$inst getName]/[[$term getMTerm] getName]"
    }
    return [$inst getName]
}

# Unit that holds the far end, the first part of its hierarchical name
proc end_unit {term} {
    if {[string match *dbBTerm* $term]} {
        return "port"
    }
    return [string map {\\ {}} [lindex [split [[$term getInst] getName] .] 0]]
}

# Signal input of a repeater
proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Signal output of a repeater
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk back from an input pin through repeaters to the driver
# Returns {driver repeaters nets}, with an empty driver for an open net.
proc trace_back {iterm} {
    set repeaters 0
    set nets {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list {} $repeaters $nets]
        }
        lappend nets $net
        set driver {}
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isOutputSignal]} {
                set driver $other
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} {
            return [list $driver $repeaters $nets]
        }
        incr repeaters
        set iterm [repeater_input [$driver getInst]]
    }
}

# Walk forward from an output pin through repeaters to every load
# Returns {{load repeaters} ...} and the nets passed. Antenna diodes are
# no loads.
proc trace_forward {iterm} {
    set loads {}
    set nets {}
    set pending [list [list $iterm 0]]
    while {[llength $pending]} {
        set pending [lassign $pending head]
        lassign $head driver repeaters
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend nets $net
        foreach other [$net getITerms] {
            if {$other eq $driver || ![$other isInputSignal]} {
                continue
            }
            set inst [$other getInst]
            if {[string match *__diode_* [[$inst getMaster] getName]]} {
                continue
            }
            if {[is_repeater $inst]} {
                lappend pending [list [repeater_output $inst] [expr {$repeaters + 1}]]
            } else {
                lappend loads [list $other $repeaters]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list $bterm $repeaters]
            }
        }
    }
    return [list $loads $nets]
}

# Add the routed length of a net's wire to a layer tally
proc add_wire {net tally_name} {
    upvar 1 $tally_name tally
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            dict incr tally [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    return 1
}

# Wire segments of a net that enter the engine row above the pin strip
# The pins reach 1 um into the engine, so a segment is counted only when it
# goes more than 2 um above an engine's south edge, over an engine or in a
# channel between two.
proc row_segments {net} {
    global engine_row_bottom engine_row_top
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set count 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [$shape yMax] > $engine_row_bottom && [$shape yMin] < $engine_row_top} {
                incr count
            }
        }
    }
    return $count
}

# Check the engine instances
set master ""
set engine_row_bottom 1e12
set engine_row_top 0
foreach name $engines {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name not found"
        exit 1
    }
    if {$master eq ""} {
        set master [$inst getMaster]
    } elseif {[$inst getMaster] ne $master} {
        fail "$name is not an instance of [$master getName]"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "$name is placed in [$inst getOrient], not R0, so its pin order differs"
    }
    set box [$inst getBBox]
    set engine_row_bottom [expr {min($engine_row_bottom, [$box yMin] + 2 * $dbu)}]
    set engine_row_top [expr {max($engine_row_top, [$box yMax])}]
    note [format "%s %s %s at (%.2f, %.2f) um" $name [$master getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    note "no routed wire in the database, layers are reported as unrouted"
}

# Print one leg of a bus with its routed length by layer
proc print_row {bus engine leg directions bits repeater_counts distances units nets} {
    global layers dbu
    set tally {}
    set in_row 0
    foreach net [lsort -unique $nets] {
        add_wire $net tally
        incr in_row [row_segments $net]
    }
    set total 0
    foreach layer $layers {
        set total [expr {$total + ([dict exists $tally $layer] ? [dict get $tally $layer] : 0)}]
    }
    set layer_text unrouted
    set length_text -
    set row_text -
    if {$total > 0} {
        set shares {}
        foreach layer $layers {
            set length [expr {[dict exists $tally $layer] ? [dict get $tally $layer] : 0}]
            lappend shares [format %.0f [expr {100.0 * $length / $total}]]
        }
        set layer_text [join $shares /]
        set length_text [format %.0f [expr {double($total) / $dbu}]]
        set row_text $in_row
    }
    set unit_text {}
    dict for {unit count} $units {
        lappend unit_text "$unit ($count)"
    }
    set distance_text -
    if {[llength $distances]} {
        set distance_text [format "%.0f to %.0f" [expr {double([tcl::mathfunc::min {*}$distances]) / $dbu}] \
            [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}]]
    }
    puts [format "%-9s %-10s %-7s %-6s %4d  %-9s %-12s %-36s %8s  %-13s %s" \
        $bus $engine $leg [join [dict keys $directions] /] $bits \
        "[tcl::mathfunc::min {*}$repeater_counts] to [tcl::mathfunc::max {*}$repeater_counts]" \
        $distance_text [join $unit_text {, }] $length_text $layer_text $row_text]
}

# Report each bus at each engine
# The engine leg runs from the engine pin to the register at its far end. A
# station's own input, from the broadcast or load register, is its feed leg.
puts ""
puts [format "%-9s %-10s %-7s %-6s %4s  %-9s %-12s %-36s %8s  %-13s %s" \
    bus engine leg dir bits repeaters "dist (um)" "far end" "wire (um)" "met1-5 (%)" "in row"]
set joins {}
set shared {}
set unconnected {}
foreach {bus patterns} $buses {
    foreach name $engines {
        set inst [$block findInst $name]
        set iterms {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            foreach pattern $patterns {
                if {[string match $pattern $pin]} {
                    lappend iterms $iterm
                    break
                }
            }
        }
        if {![llength $iterms]} {
            fail "$name has no pin of the $bus bus"
            continue
        }
        set directions {}
        set repeater_counts {}
        set distances {}
        set units {}
        set nets {}
        set feed_repeaters {}
        set feed_distances {}
        set feed_units {}
        set feed_nets {}
        foreach iterm $iterms {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getIoType] eq "INPUT"} {
                dict set directions in 1
                lassign [trace_back $iterm] driver repeaters passed
                lappend repeater_counts $repeaters
                set nets [concat $nets $passed]
                if {$driver eq ""} {
                    lappend unconnected $name/$pin
                    continue
                }
                lappend distances [distance [centre $iterm] [centre $driver]]
                dict incr units [end_unit $driver]
                if {[string match {u_engine_*} [end_unit $driver]]} {
                    lappend joins "[end_name $driver] -> $name/$pin, $repeaters repeaters"
                }
                if {[string match *station* [end_unit $driver]]} {
                    set data [[$driver getInst] findITerm D]
                    lassign [trace_back $data] feed repeaters passed
                    lappend feed_repeaters $repeaters
                    set feed_nets [concat $feed_nets $passed]
                    if {$feed ne ""} {
                        lappend feed_distances [distance [centre $data] [centre $feed]]
                        dict incr feed_units [end_unit $feed]
                    }
                }
            } else {
                dict set directions out 1
                lassign [trace_forward $iterm] loads passed
                set nets [concat $nets $passed]
                if {![llength $loads]} {
                    lappend unconnected $name/$pin
                }
                foreach load $loads {
                    lassign $load end repeaters
                    lappend repeater_counts $repeaters
                    lappend distances [distance [centre $iterm] [centre $end]]
                    dict incr units [end_unit $end]
                }
            }
        }

        # Nets with pins on more than one engine
        foreach net [lsort -unique $nets] {
            set touched {}
            set ring 1
            foreach other [$net getITerms] {
                if {[string match u_engine_* [[$other getInst] getName]]} {
                    lappend touched [[$other getInst] getName]
                    set ring [expr {$ring && [regexp {^(ring_(in|out)_|scan_(in|out)\[2\])} [[$other getMTerm] getName]]}]
                }
            }
            if {!$ring && [llength [lsort -unique $touched]] > 1} {
                dict set shared [$net getName] [lsort -unique $touched]
            }
        }

        print_row $bus $name engine $directions [llength $iterms] $repeater_counts $distances $units $nets
        if {[llength $feed_repeaters]} {
            print_row $bus $name feed {in 1} [llength $feed_repeaters] $feed_repeaters $feed_distances $feed_units $feed_nets
        }
    }
}

# Connections between engines
# The ring and its scan chain run from each engine's output pins to the next
# engine's input pins by design. Any other connection between engines would
# be a path through the top that joins two instances.
puts ""
set expected 0
foreach join $joins {
    set ring [regexp {^u_engine_(\d)/(ring_out_\w+(?:\[\d+\])?|scan_out\[2\]) -> u_engine_(\d)/(ring_in_\w+(?:\[\d+\])?|scan_in\[2\])} $join -> from from_pin to to_pin]
    if {$ring && $to == $from + 1 && [string map {out in} $from_pin] eq $to_pin} {
        incr expected
    } else {
        fail "connection between engines outside the ring: $join"
    }
}
note "$expected ring and ring-chain hops from one engine to the next, [expr {[llength $joins] - $expected}] other connections between engines"
dict for {net touched} $shared {
    note "net $net has pins on [join $touched {, }]"
}

# Engine pins left open
# The engines' core scan chains are joined after placement, so open pins
# fail only on a routed database.
if {[llength $unconnected] && $routed} {
    fail "[llength $unconnected] engine pins unconnected: [join $unconnected {, }]"
} elseif {[llength $unconnected]} {
    note "[llength $unconnected] engine pins not yet connected: [join $unconnected {, }]"
}

# Look for feedthroughs in the engine
# A feedthrough is an engine output driven from an engine input through
# wire and repeaters alone. It would exist in all four instances.
note "reading $engine_db for feedthroughs"
if {![file isfile $engine_db]} {
    fail "missing $engine_db, feedthroughs not checked"
} else {
    set engine_database [odb::dbDatabase_create]
    odb::read_db $engine_database $engine_db
    set engine_block [[$engine_database getChip] getBlock]
    set feedthroughs 0
    foreach bterm [$engine_block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        while {1} {
            if {[llength [lsearch -all -inline -exact [lmap port [$net getBTerms] {$port getIoType}] INPUT]]} {
                fail "feedthrough from an input to output [$bterm getName]"
                incr feedthroughs
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![is_repeater [$driver getInst]]} {
                break
            }
            set net [[repeater_input [$driver getInst]] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
    }
    note "$feedthroughs feedthroughs among [llength [$engine_block getBTerms]] engine pins"
}

# List the engine pin order along the south edge
puts ""
note "pin order of [$master getName], west to east"
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set edge [expr {[$box yMin] == 0 ? "south" : "inside"}]
    if {$edge ne "south"} {
        fail "pin [$mterm getName] is not on the south edge"
    }
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$mterm getName] $layer $edge]
}
set pins [lsort -integer -index 0 $pins]
set index 0
foreach pin $pins {
    lassign $pin x name layer edge
    puts [format "pin %3d  %-18s x %8.3f um  %s %s" $index $name [expr {double($x) / $dbu}] $layer $edge]
    incr index
}

# Summarize the order by port, a bus from its first bit to its last
set groups {}
foreach pin $pins {
    lassign $pin x name layer
    regsub {\[\d+\]$} $name {} port
    if {[llength $groups] && [lindex $groups end 0] eq $port} {
        lset groups end 2 $x
        lset groups end 4 [expr {[lindex $groups end 4] + 1}]
    } else {
        lappend groups [list $port $x $x $layer 1]
    }
}
foreach group $groups {
    lassign $group port first last layer count
    puts [format "pins %-15s %3d  x %8.3f to %8.3f um  %s" $port $count \
        [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] $layer]
}
set clock_x [lindex [lsearch -inline -index 1 $pins clk] 0]
note [format "clk at x %.3f um, the edge is %.3f um long" [expr {double($clock_x) / $dbu}] \
    [expr {double([$master getWidth]) / $dbu}]]

# Check that every instance shows the same order
set order [lmap pin $pins {lindex $pin 1}]
foreach name $engines {
    set inst [$block findInst $name]
    set placed {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lappend placed [list [lindex [centre $iterm] 0] [[$iterm getMTerm] getName]]
    }
    set placed_order [lmap pin [lsort -integer -index 0 $placed] {lindex $pin 1}]
    if {$placed_order ne $order} {
        fail "$name shows another pin order"
    } else {
        note "$name has the pin order above"
    }
}

if {$failures} {
    note "FAIL, $failures problems"
    exit 1
}
note PASS

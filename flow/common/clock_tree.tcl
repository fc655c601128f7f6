# Clock tree by partition

# Centre of a pin's instance in microns
proc pin_location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Mean location of a list of pins
proc pins_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split {x y pin} items into groups of at most size and span (um), halving
# across the wider side
proc partition_pins {items size span} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]

    # Cut so that both halves fill their groups evenly
    set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
    set cut [expr {($groups / 2) * [llength $items] / $groups}]
    return [concat [partition_pins [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [partition_pins [lrange $sorted $cut end] $size $span]]
}

# Drive each group of a net's loads from a new buffer at the group's centre
# Returns the input pins of the new buffers.
proc buffer_groups {net loads size span cell prefix} {
    set items {}
    foreach pin $loads {
        lappend items [concat [pin_location $pin] [list $pin]]
    }
    set inputs {}
    set index 0
    foreach group [partition_pins $items $size $span] {
        set pins {}
        foreach item $group {
            lappend pins [lindex $item 2]
        }
        set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
            -location [pins_centre $pins] -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
        lappend inputs [get_pins [get_full_name $buffer]/A]
        incr index
    }
    return $inputs
}

# Build levels of buffers under a net, from the leaves up
# levels: a list of {size span cell} triples, leaf level first.
proc build_levels {net loads levels prefix} {
    set level 0
    foreach step $levels {
        lassign $step size span cell
        set loads [buffer_groups $net $loads $size $span $cell ${prefix}_$level]
        incr level
    }
    return $loads
}

# Split spare registers' clock pins from a list of loads
# Returns the other loads and the spares' pins.
proc split_spares {pins} {
    set others {}
    set spares {}
    foreach pin $pins {
        if {[string match "spare_*" [get_full_name [get_cells -of_objects $pin]]]} {
            lappend spares $pin
        } else {
            lappend others $pin
        }
    }
    return [list $others $spares]
}

# Hang each spare register on the nearest leaf whose name matches a pattern
# A spare register stands alone among the logic, so grouped with the
# registers it split their leaves: the engine's ungated leaves went from 52
# to 93, 28 of them with one register. The spares join built leaves instead.
proc hang_spares {spares leaf_pattern} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match $leaf_pattern [$inst getName]]} {
            lappend leaves $inst
        }
    }
    if {[llength $spares] && ![llength $leaves]} {
        error "clock tree: no leaf named $leaf_pattern for the spare registers"
    }
    foreach pin $spares {
        lassign [pin_location $pin] x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            set box [$leaf getBBox]
            set distance [expr {abs([ord::dbu_to_microns [$box xMin]] - $x) + abs([ord::dbu_to_microns [$box yMin]] - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
    }
    puts "clock tree: [llength $spares] spare registers hung on leaves $leaf_pattern"
}

# Register clock pins under an instance of the tree
proc sinks_below {inst} {
    set sinks {}
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {[[sta::sta_to_db_pin $output] getNet] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[get_property $pin is_register_clock] && ![string match "*__sdlclkp_*" $master]} {
                lappend sinks $pin
            } else {
                lappend sinks {*}[sinks_below [get_cells -of_objects $pin]]
            }
        }
    }
    return $sinks
}

# Cell area in each 25 um square of the core, keyed by column and row
proc square_fill {} {
    set block [ord::get_db_block]
    set fill [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set key [expr {int([ord::dbu_to_microns [$box xMin]] / 25)}],[expr {int([ord::dbu_to_microns [$box yMin]] / 25)}]
        dict incr fill $key [expr {[$master getWidth] * [$master getHeight]}]
    }
    return $fill
}

# Centre of the least filled 25 um square at or beside a point
# Each step aside counts as a quarter of a square's area, so that a cell
# moves only to a clearly emptier square. fill is updated with the cell.
proc least_filled_spot {fill_name x y area} {
    upvar $fill_name fill
    set core [[ord::get_db_block] getCoreArea]
    set square [expr {[ord::microns_to_dbu 25.0] ** 2}]
    set best {}
    set best_used 1e30
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set column [expr {int($x / 25) + $dx}]
            set row [expr {int($y / 25) + $dy}]
            set cx [expr {$column * 25 + 12.5}]
            set cy [expr {$row * 25 + 12.5}]
            if {$cx < [ord::dbu_to_microns [$core xMin]] || $cx > [ord::dbu_to_microns [$core xMax]]
                || $cy < [ord::dbu_to_microns [$core yMin]] || $cy > [ord::dbu_to_microns [$core yMax]]} {
                continue
            }
            set used [expr {[dict exists $fill $column,$row] ? [dict get $fill $column,$row] : 0}]
            set used [expr {$used + 0.25 * $square * (abs($dx) + abs($dy))}]
            if {$used < $best_used} {
                set best_used $used
                set best [list $cx $cy $column,$row]
            }
        }
    }
    if {![llength $best]} {
        return [list $x $y]
    }
    lassign $best cx cy key
    dict incr fill $key $area
    return [list $cx $cy]
}

# Delay the early branches of the tree until their mean arrivals lie within
# tolerance of the latest
# branches: the input pins of the branches' first cells. Each delay cell
# goes to the least filled square at or beside its branch pin, since stacked
# on the pins they packed the engine's pin row to 97%.
proc balance_branches {branches cell tolerance} {
    set master [[ord::get_db] findMaster $cell]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set means {}
        foreach branch $branches {
            set sinks [sinks_below [get_cells -of_objects $branch]]
            set sum 0.0
            foreach pin $sinks {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            }
            lappend means [expr {$sum / [llength $sinks]}]
        }
        set latest [tcl::mathfunc::max {*}$means]
        set fill [square_fill]
        set added 0
        foreach branch $branches mean $means {
            if {$latest - $mean > $tolerance} {
                insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $branch]] \
                    -load_pins [list $branch] -location [least_filled_spot fill {*}[pin_location $branch] $area] \
                    -buffer_name clkdelay -net_name clkdelay_net
                incr added
            }
        }
        puts [format "clock tree: round %d, branch means %.3f to %.3f ns, %d delay buffers" \
            $round [tcl::mathfunc::min {*}$means] $latest $added]
        if {!$added} {
            break
        }
    }
}

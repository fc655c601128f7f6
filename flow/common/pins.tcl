# Pin placement

# Port names for each pattern, in order, a bus from bit 0 up
proc ordered_ports {patterns} {
    set all {}
    foreach port [get_ports *] {
        lappend all [get_full_name $port]
    }
    set names {}
    foreach pattern $patterns {
        set bits {}
        set bus_bit [format {^%s\[([0-9]+)\]$} $pattern]
        foreach name $all {
            if {[regexp $bus_bit $name -> bit]} {
                lappend bits [list $bit $name]
            } elseif {$name eq $pattern} {
                lappend bits [list -1 $name]
            }
        }
        if {![llength $bits]} {
            error "pins: no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Place ports evenly along the south edge between two x positions (um)
# Each pin lands on a track of the layer, which runs upright there.
proc place_south_row {ports from to layer} {
    set tech [[ord::get_db] getTech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]

    # Stop where two pins would round onto one track
    if {$count > 1 && $step < $pitch} {
        error "pins: $count pins between $from and $to um are [format %.3f $step] um apart, under the $layer pitch of $pitch um"
    }

    set index 0
    foreach port $ports {
        set x [expr {$from + $index * $step}]
        set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $x 0.5] -pin_size {0.28 1.0} -force_to_die_boundary
        incr index
    }
}

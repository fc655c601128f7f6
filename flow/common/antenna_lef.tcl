# Antenna figures of the abstract LEF

# Read the gate and diffusion area of every cell pin
# The figures come from the LEFs that the level is built from, because the
# Tcl binding of dbTechAntennaPinModel cannot return the gate area.
set cell_lefs [list $platform/lef/sky130_fd_sc_hd_merged.lef]
if {$level eq "btag_top"} {
    foreach sram $srams {
        lappend cell_lefs build/kit/$sram.lef
    }
    lappend cell_lefs $engine_views/btag_engine.lef
}
foreach lef $cell_lefs {
    set stream [open $lef]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set cell_known($macro) 1
        }
        regexp {^\s+PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s} $line -> kind]} {
            if {$pin eq "" || ![regexp {AREA\s+([0-9.]+)\s+(LAYER\s+\S+\s+)?;} $line -> area]} {
                error "antenna: unparsed line in $lef: $line"
            }
            # Keep the largest of repeated figures, which differ only by layer
            set key $macro/$pin
            set old [expr {[info exists cell_area($kind,$key)] ? $cell_area($kind,$key) : 0.0}]
            set cell_area($kind,$key) [expr {max($old, $area)}]
        }
    }
    close $stream
}

# Collect the figures of every signal pin of the level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set faults {}
set metal_pins 0
set unconnected {}
set with_diode {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set pin_direction($name) $direction
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend faults "$name: no net"
        continue
    }
    if {[$net getBTermCount] > 1} {
        puts "antenna: $name shares its net with [expr {[$net getBTermCount] - 1}] other pins"
    }

    # Sum the gates and the diffusion on the net
    set gate 0.0
    set diff 0.0
    set diodes 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$mterm getMaster] getName]
        set key $master/[$mterm getName]
        if {![info exists cell_known($master)]} {
            lappend faults "$name: $master is in none of the cell LEFs"
            continue
        }
        set has_gate [info exists cell_area(GATE,$key)]
        set has_diff [info exists cell_area(DIFF,$key)]
        if {[$mterm hasDefaultAntennaModel] && !$has_gate} {
            lappend faults "$name: the database has a gate area on $key that the cell LEF lacks"
        }
        if {$has_diff} {
            set diff [expr {$diff + $cell_area(DIFF,$key)}]
            if {[$mterm getIoType] eq "INPUT" && !$has_gate} {
                incr diodes
            }
        }
        if {[$mterm getIoType] eq "INPUT"} {
            if {$has_gate} {
                set gate [expr {$gate + $cell_area(GATE,$key)}]
            } elseif {!$has_diff} {
                lappend faults "$name: the cell LEF gives no area for $key"
            }
        }
    }

    # Sum the routed wire of the net by layer
    set metal [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $wire_path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    dict incr metal [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
                }
            }
        }
    }

    # Choose the figures that the pin's direction calls for
    # An input with nothing on it inside the level gets a gate area of 0,
    # which the antenna checker takes as no gate. An input whose loads hold
    # no gate, or an output with no diffusion, is a fault.
    set lines {}
    if {$direction eq "INPUT"} {
        if {[$net getITermCount] == 0} {
            lappend unconnected $name
        } elseif {$gate == 0.0} {
            lappend faults "$name: no gate on its net"
            continue
        }
        set gate_area($name) $gate
        lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
        if {$diodes > 0} {
            lappend with_diode $name
            lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
    } elseif {$direction eq "OUTPUT"} {
        if {$diff == 0.0} {
            lappend faults "$name: no driver diffusion on its net"
            continue
        }
        set diff_area($name) $diff
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    } else {
        lappend faults "$name: direction $direction has no antenna figure"
        continue
    }
    if {[dict size $metal]} {
        incr metal_pins
    }
    foreach layer [[$block getTech] getLayers] {
        set layer_name [$layer getName]
        if {[dict exists $metal $layer_name]} {
            set area [expr {double([dict get $metal $layer_name]) / $dbu / $dbu}]
            lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer_name]
            if {![info exists largest_metal] || $area > [lindex $largest_metal 0]} {
                set largest_metal [list $area $name $layer_name]
            }
        }
    }
    set pin_lines($name) $lines
}

# Put the figures into the abstract LEF before each pin's first port
set stream [open $abstract_lef]
set lef_lines [split [read $stream] "\n"]
close $stream
set annotated {}
set pin ""
set in_lef {}
foreach line $lef_lines {
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
        set direction ""
        set placed 0
        lappend in_lef $pin
    }

    # Drop the figures of an earlier pass
    if {$pin ne "" && [regexp {^\s+ANTENNA} $line]} {
        continue
    }
    if {$pin ne ""} {
        regexp {^\s+DIRECTION\s+(\S+)} $line -> direction
    }
    if {$pin ne "" && !$placed && [regexp {^\s+PORT\s*$} $line]} {
        set placed 1
        if {![info exists pin_direction($pin)]} {
            lappend faults "$pin: in the LEF, not in the database"
        } elseif {$direction ne $pin_direction($pin)} {
            lappend faults "$pin: $direction in the LEF, $pin_direction($pin) in the database"
        } elseif {[info exists pin_lines($pin)]} {
            lappend annotated {*}$pin_lines($pin)
        }
    }
    if {[regexp {^  END\s+(\S+)} $line -> name] && $name eq $pin} {
        if {!$placed} {
            lappend faults "$pin: no port in the LEF"
        }
        set pin ""
    }
    lappend annotated $line
}
foreach name [array names pin_direction] {
    if {$name ni $in_lef} {
        lappend faults "$name: in the database, not in the LEF"
    }
}

# Report the pins without a gate and stop on any fault
if {[llength $unconnected]} {
    puts "antenna: [llength $unconnected] inputs have nothing on them inside $level, gate area 0: [join $unconnected { }]"
}
foreach fault $faults {
    puts "antenna: fault $fault"
}
if {[llength $faults]} {
    error "antenna: [llength $faults] faults in $abstract_lef, no figures written"
}
if {![array size gate_area] || ![array size diff_area]} {
    error "antenna: no input or no output figured in $abstract_lef"
}

# Replace the LEF only once every pin has its figures
set stream [open $abstract_lef.antenna w]
puts -nonewline $stream [join $annotated "\n"]
close $stream
file rename -force $abstract_lef.antenna $abstract_lef

# Summarize each class of pin
set gates [lsort -real [lmap name [array names gate_area] {
    if {$name in $unconnected} continue
    set gate_area($name)
}]]
set diffs [lsort -real [lmap name [array names diff_area] {set diff_area($name)}]]
puts [format "antenna: %d inputs, gate area %.4f to %.4f um2, %d with a diode, %d with no gate" \
    [array size gate_area] [lindex $gates 0] [lindex $gates end] [llength $with_diode] [llength $unconnected]]
puts [format "antenna: %d outputs, diffusion area %.4f to %.4f um2" \
    [llength $diffs] [lindex $diffs 0] [lindex $diffs end]]
if {[info exists largest_metal]} {
    puts [format "antenna: partial metal on %d pins, at most %.4f um2 (%s on %s)" \
        $metal_pins {*}$largest_metal]
} else {
    puts "antenna: no partial metal, since no pin net is routed"
}

# Floorplan and scan targets

set level $::env(LEVEL)
set checked_db $::env(CHECK_DB)
read_db $checked_db
source flow/common/scan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set faults 0

proc judge {name passed detail} {
    puts [format "%-4s %-14s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::faults
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Targets of each level
# Pin sides list port patterns by the die edge that they must lie on.
set targets {
    btag_engine {
        utilization 50.0 top_layer met4 chains {clk 2 ring_clk 1}
        sides {south *}
    }
    btag_top {
        utilization 46.0 top_layer met5 chains {clk 8 ring_clk 1}
        sides {
            west {clk trk_* cone_*}
            east {dec_*}
            south {rst_n ring_* scan_*}
        }
    }
}
set target [dict get $targets $level]
set utilization_tolerance 1.0
set keep_out 10.0

# Utilization over the level's own core
# Cells, taps and macros count, and the engines' footprints leave the top's
# core, so hardened engines are neither area nor core. Fill cells of a
# finished layout do not count. The target holds for the placed database,
# after placement repair, from which the outline is derived. The tree, the
# hold cells and the diodes add to it later, so the checked layout's own
# figure is reported beside it.
proc utilization {block} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match "*__fill_*" [$master getName]]} {
            continue
        }
        if {[$master getName] eq "btag_engine"} {
            set core_area [expr {$core_area - $area}]
        } else {
            set used [expr {$used + $area}]
        }
    }
    return [list [expr {100.0 * $used / $core_area}] $core_area]
}
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : $checked_db}]
if {$placed_path eq $checked_db} {
    set placed_block $block
} elseif {[file isfile $placed_path]} {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_path
    set placed_block [[$placed_db getChip] getBlock]
} else {
    set placed_block ""
}
set goal [dict get $target utilization]
if {$placed_block eq ""} {
    judge utilization 0 "placed database $placed_path not found"
} else {
    lassign [utilization $placed_block] percent core_area
    judge utilization [expr {abs($percent - $goal) <= $utilization_tolerance}] \
        [format "%.1f%% of %.0f um2 placed (%s), target %.1f%% within %.1f points" \
            $percent $core_area [file tail $placed_path] $goal $utilization_tolerance]
}
if {$placed_block ne $block} {
    lassign [utilization $block] percent core_area
    puts [format "info %-14s %.1f%% of %.0f um2 in %s" utilization $percent $core_area [file tail $checked_db]]
}

# Channels between engines
# Neighbouring engines stand at most 25 um apart, with no cell but fill
# between them.
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "btag_engine"} {
        set box [$inst getBBox]
        lappend engines [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set engines [lsort -real -index 0 $engines]
set widths {}
set crowded {}
foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
    set left [lindex $west 2]
    set right [lindex $east 0]
    lappend widths [format "%.1f" [expr {$right - $left}]]
    foreach inst [$block getInsts] {
        if {[regexp {__(fill|tapvpwrvgnd)_} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $left && [microns [$box xMin]] < $right && [microns [$box yMax]] > [lindex $west 1]} {
            lappend crowded [$inst getName]
        }
    }
}
if {[llength $engines] > 1} {
    judge channels [expr {[tcl::mathfunc::max {*}$widths] <= 25.0 && ![llength $crowded]}] \
        "widths [join $widths {, }] um, limit 25 um, [llength $crowded] cells inside [join [lrange $crowded 0 4] {, }]"
}

# Macro orientation and SRAM keep-outs
set macros {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[string match "sky130_sram_*" [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
}
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
judge orientation [expr {![llength $turned]}] "[llength $macros] macros, not R0: [join $turned {, }]"

set halo [ord::microns_to_dbu $keep_out]
set intruders {}
foreach sram $srams {
    set box [$sram getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {$inst eq $sram} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < $xh && [$other xMax] > $xl && [$other yMin] < $yh && [$other yMax] > $yl} {
            lappend intruders "[$inst getName] near [$sram getName]"
        }
    }
}
judge keep-outs [expr {![llength $intruders]}] \
    "[llength $srams] SRAMs with $keep_out um, [llength $intruders] intruders [join [lrange $intruders 0 4] {, }]"

# Placement density in 50 um squares
# A square's free area is its part of the core less the macros, grown by the
# keep-out, and the hard blockages. Squares less than a quarter free are
# slivers beside macros and are skipped. Fill and decap cells (masters named
# *fill* or *decap*) are left out, since only the finished layout has them, so
# that placed and final layouts read alike. Taps, clock cells and antenna
# diodes count.

# Area of a union of boxes
proc covered_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box xl yl xh yh
                if {$xl <= $x0 && $x1 <= $xh && $yl <= $y0 && $y1 <= $yh} {
                    incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

set density_limit [expr {[info exists ::env(DENSITY_LIMIT)] ? $::env(DENSITY_LIMIT) : 0.80}]

# Measure the density of one database's squares
# Only the placed database is judged: the later stages add the clock tree,
# repair buffers and antenna diodes, and the limit keeps room for them.
proc square_density {block stage judged} {
    global halo density_limit checked_db
    set density_csv [expr {[info exists ::env(DENSITY_CSV)] && $judged ? $::env(DENSITY_CSV) :
        [file join [file dirname $checked_db] reports density_$stage.csv]}]
    set square [ord::microns_to_dbu 50.0]
    set core [$block getCoreArea]
    set core_xl [$core xMin]
    set core_yl [$core yMin]
    set core_xh [$core xMax]
    set core_yh [$core yMax]
    set columns [expr {([$core dx] + $square - 1) / $square}]
    set rows [expr {([$core dy] + $square - 1) / $square}]

    # Collect macros with keep-outs, hard blockages and cells
    # Soft and partial blockages still take cells, so their area stays free.
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set unplaced {}
    array unset cell_area
    array unset cell_count
    array unset master_kind
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists master_kind($master)]} {
            if {[regexp {fill|decap} [$master getName]]} {
                set master_kind($master) skip
            } elseif {[$master isBlock]} {
                set master_kind($master) macro
            } else {
                set master_kind($master) cell
            }
        }
        if {$master_kind($master) eq "skip"} {
            continue
        }
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
            continue
        }
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        if {$master_kind($master) eq "macro"} {
            lappend obstacles [list [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] [expr {$yh + $halo}]]
            continue
        }

        # Split the cell's area over the squares that it touches
        set column [expr {min($columns - 1, max(0, (($xl + $xh) / 2 - $core_xl) / $square))}]
        set row [expr {min($rows - 1, max(0, (($yl + $yh) / 2 - $core_yl) / $square))}]
        incr cell_count([expr {$row * $columns + $column}])
        for {set row [expr {max(0, ($yl - $core_yl) / $square)}]} \
            {$row <= min($rows - 1, ($yh - 1 - $core_yl) / $square)} {incr row} {
            set dy [expr {min($yh, $core_yl + ($row + 1) * $square, $core_yh) - max($yl, $core_yl + $row * $square)}]
            for {set column [expr {max(0, ($xl - $core_xl) / $square)}]} \
                {$column <= min($columns - 1, ($xh - 1 - $core_xl) / $square)} {incr column} {
                set dx [expr {min($xh, $core_xl + ($column + 1) * $square, $core_xh) - max($xl, $core_xl + $column * $square)}]
                if {$dx > 0 && $dy > 0} {
                    set index [expr {$row * $columns + $column}]
                    if {[info exists cell_area($index)]} {
                        incr cell_area($index) [expr {$dx * $dy}]
                    } else {
                        set cell_area($index) [expr {$dx * $dy}]
                    }
                }
            }
        }
    }

    # Clip the obstacles to the squares
    array unset covered
    foreach obstacle $obstacles {
        lassign $obstacle xl yl xh yh
        for {set row [expr {max(0, ($yl - $core_yl) / $square)}]} \
            {$row <= min($rows - 1, ($yh - 1 - $core_yl) / $square)} {incr row} {
            for {set column [expr {max(0, ($xl - $core_xl) / $square)}]} \
                {$column <= min($columns - 1, ($xh - 1 - $core_xl) / $square)} {incr column} {
                set box [list \
                    [expr {max($xl, $core_xl + $column * $square)}] \
                    [expr {max($yl, $core_yl + $row * $square)}] \
                    [expr {min($xh, $core_xl + ($column + 1) * $square, $core_xh)}] \
                    [expr {min($yh, $core_yl + ($row + 1) * $square, $core_yh)}]]
                if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
                    lappend covered([expr {$row * $columns + $column}]) $box
                }
            }
        }
    }

    # Measure each square
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set lines [list "x_um,y_um,width_um,height_um,free_um2,cell_area_um2,cells,density"]
    set counted {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set index [expr {$row * $columns + $column}]
            set xl [expr {$core_xl + $column * $square}]
            set yl [expr {$core_yl + $row * $square}]
            set width [expr {min($xl + $square, $core_xh) - $xl}]
            set height [expr {min($yl + $square, $core_yh) - $yl}]
            set free [expr {$width * $height}]
            if {[info exists covered($index)]} {
                set free [expr {$free - [covered_area $covered($index)]}]
            }
            set used [expr {[info exists cell_area($index)] ? $cell_area($index) : 0}]
            set cells [expr {[info exists cell_count($index)] ? $cell_count($index) : 0}]
            set density ""
            if {4 * $free >= $square * $square} {
                set density [expr {double($used) / $free}]
                lappend counted [list $density [microns $xl] [microns $yl] $cells]
            }
            lappend lines [format "%.2f,%.2f,%.2f,%.2f,%.1f,%.1f,%d,%s" [microns $xl] [microns $yl] \
                [microns $width] [microns $height] [expr {$free / $um2}] [expr {$used / $um2}] $cells \
                [expr {$density eq "" ? "" : [format "%.4f" $density]}]]
        }
    }

    # Write the table for a density map
    set written [expr {![catch {
        file mkdir [file dirname $density_csv]
        set csv [open $density_csv w]
        puts $csv [join $lines \n]
        close $csv
    } message]}]

    # Report the densest squares
    set counted [lsort -real -decreasing -index 0 $counted]
    foreach entry [lrange $counted 0 9] {
        lassign $entry density x y cells
        puts [format "info %-14s %5.1f%% in the square at (%.2f, %.2f) um in %s, %d cells" density [expr {100.0 * $density}] $x $y $stage $cells]
    }
    if {![string is double -strict $density_limit]} {
        judge density 0 "limit '$density_limit' is not a number"
    } elseif {!$written} {
        judge density 0 "table not written: $message"
    } elseif {[llength $unplaced]} {
        judge density 0 "[llength $unplaced] cells unplaced [join [lrange $unplaced 0 4] {, }]"
    } elseif {![llength $counted]} {
        judge density 0 "no square counted"
    } else {
        set densities [lmap entry $counted {lindex $entry 0}]
        set above 0
        foreach density $densities {
            if {$density > $density_limit} {
                incr above
            }
        }
        puts [format "info %-14s mean %.1f%% over %d squares of 50 um in $stage, %d above %g%%" density \
            [expr {100.0 * [tcl::mathop::+ {*}$densities] / [llength $densities]}] [llength $densities] $above [expr {100.0 * $density_limit}]]
        lassign [lindex $counted 0] density x y
        set text [format "densest square %.1f%% at (%.2f, %.2f) um in %s, limit %g%% when placed, table in %s" \
            [expr {100.0 * $density}] $x $y $stage [expr {100.0 * $density_limit}] $density_csv]
        if {$judged} {
            judge density [expr {$density <= $density_limit}] $text
        } else {
            puts [format "info %-14s %s" density $text]
        }
    }
}

# Judge the placed database, and report the checked one beside it
set checked_stage [file rootname [file tail $checked_db]]
if {$placed_block eq ""} {
    judge density 0 "placed database $placed_path not found"
} elseif {$placed_block eq $block} {
    square_density $block $checked_stage 1
} else {
    square_density $placed_block [file rootname [file tail $placed_path]] 1
    square_density $block $checked_stage 0
}

# Pin sides
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    set wanted ""
    dict for {edge patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on '$side' for '$wanted'"
    }
}
judge pin-sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [join [lrange $misplaced 0 4] {, }]"

# Engine clock pin at the middle of its south edge
if {$level eq "btag_engine"} {
    set box [[$block findBTerm clk] getBBox]
    set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    judge clock-pin [expr {$offset <= 1.0}] "clk $offset um from the middle of the south edge"
}

# Routing layers
set limit [$tech findLayer [dict get $target top_layer]]
set setting [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set above {}
if {[$setting getRoutingLevel] > [$limit getRoutingLevel]} {
    lappend above "router up to [$setting getName]"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
                lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
                lappend above "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
judge layers [expr {![llength $above]}] \
    "router set to [$setting getName], limit [$limit getName] [join [lrange [lsort -unique $above] 0 4] {, }]"

# Scan chains
# Each chain is traced from its scan_in port through SCD pins, and through
# buffers that repair put on the way, to a scan_out port. At the top a chain
# passes lockup latches and the engines' chains, which the engine's own check
# traces, from a scan input pin to the scan output pin of the same index.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match "*__dlxtn_*" $master]} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
                lappend found [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
            } elseif {$pin eq "A" && [regexp {__(buf|inv|clkbuf|dlygate|clkdlybuf)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chains {}
set stitched 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set domains {}
    set length 0
    set latches 0
    set passed {}
    set net [$bterm getNet]
    set end ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "[$bterm getName] forks or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq "block"} {
            lappend passed "[[$item getInst] getName] [[$item getMTerm] getName]"
            set net [$item getNet]
            continue
        }
        dict set domains [clock_source $item] 1
        if {$kind eq "latch"} {
            incr latches
        } else {
            incr length
        }
        set net [[$item findITerm Q] getNet]
    }
    if {$end ne ""} {
        lappend chains [list [$bterm getName] $end [dict keys $domains] $length $latches $passed]
        incr stitched $length
    }
}
set counts {}
foreach chain $chains {
    lassign $chain from to domains length latches passed
    puts "     chain $from -> $to: $length flops and $latches lockup latches on $domains[expr {[llength $passed] ? ", through [join $passed {, }]" : ""}]"
    if {[llength $domains] == 1} {
        dict incr counts $domains
    } else {
        lappend broken "$from mixes $domains"
    }
}
set expected [dict get $target chains]
set same [expr {[dict size $counts] == [dict size $expected]}]
dict for {clock count} $expected {
    if {![dict exists $counts $clock] || [dict get $counts $clock] != $count} {
        set same 0
    }
}
judge scan-chains [expr {$same && ![llength $broken] && $stitched == $scan_flops}] \
    "chains by clock {$counts}, target {$expected}, $stitched of $scan_flops scan flops on chains [join $broken {, }]"

if {$faults} {
    puts "check_floorplan: $level FAIL, $faults targets missed"
    exit 1
}
puts "check_floorplan: $level PASS"

# Spare cells

# Cluster contents
# Each cluster can build any small two-level function and one register. The
# gates' inputs are tied low and their outputs left open. The flop's clock
# pin joins the core clock, so that the tree builder balances it with the
# other registers and a later change can use it without touching the tree.
set spare_mix {
    sky130_fd_sc_hd__inv_2    2
    sky130_fd_sc_hd__buf_2    1
    sky130_fd_sc_hd__nand2_2  2
    sky130_fd_sc_hd__nor2_2   2
    sky130_fd_sc_hd__a21oi_2  2
    sky130_fd_sc_hd__o21ai_2  3
    sky130_fd_sc_hd__mux2_2   1
    sky130_fd_sc_hd__xor2_2   1
    sky130_fd_sc_hd__dfrtp_1  1
}
set spare_share 0.01
set spare_square 100.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the placed logic cells in squares over the core
set core [$block getCoreArea]
set logic_cells 0
array unset square_cells
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {tapvpwrvgnd|fill|decap} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [expr {int(($x - [$core xMin]) / ($spare_square * $dbu))}],[expr {int(($y - [$core yMin]) / ($spare_square * $dbu))}]
    lappend square_cells($key) [list $x $y]
    incr logic_cells
}

# Share the clusters out over the squares by their cell counts
# Largest remainders, so that the total is exact and a square with twice the
# logic gets twice the spares.
set cluster_size 0
foreach {cell count} $spare_mix {
    incr cluster_size $count
}
set clusters [expr {max(1, round($spare_share * $logic_cells / $cluster_size))}]
set shares {}
set given 0
foreach key [lsort [array names square_cells]] {
    set exact [expr {double($clusters) * [llength $square_cells($key)] / $logic_cells}]
    set whole [expr {int($exact)}]
    dict set shares $key $whole
    incr given $whole
    lappend remainders [list $key [expr {$exact - $whole}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$clusters - $given - 1}]] {
    dict incr shares [lindex $item 0]
}

# Find each cluster's site
# A square with several clusters is cut into strips of equal cell count
# along x. A cluster sits at the logic cell nearest its strip's centroid,
# so that it lands among placed logic and not in a macro or a channel.
set sites {}
dict for {key count} $shares {
    if {!$count} {
        continue
    }
    set cells [lsort -integer -index 0 $square_cells($key)]
    set per [expr {double([llength $cells]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $cells [expr {int($part * $per)}] [expr {int(($part + 1) * $per) - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $strip {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set mean_x [expr {$sum_x / [llength $strip]}]
        set mean_y [expr {$sum_y / [llength $strip]}]
        set best ""
        set best_distance 1e30
        foreach cell $strip {
            set distance [expr {abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $cell
            }
        }
        lappend sites [concat $best [list [llength $square_cells($key)]]]
    }
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]

# Create the clusters
# Two tie cells a cluster keep each tie net under 20 loads. Gates and tie
# cells are dont_touch, so that repair leaves them. The flop is left free,
# because the tree builder must move its clock pin.
set clock_net [[$block findBTerm clk] getNet]
set report [open $build/reports/spares.txt w]
puts $report "cluster x_um y_um square_cells"
set index 0
set spares 0
set held_nets {}
foreach site $sites {
    lassign $site x y square_count
    set prefix [format "spare_%02d" $index]
    set ties {}
    foreach tie {a b} {
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie_$tie]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set low [odb::dbNet_create $block ${prefix}_low_$tie]
        [$inst findITerm LO] connect $low
        lappend ties $low
    }
    set high [odb::dbNet_create $block ${prefix}_high]
    [[$block findInst ${prefix}_tie_b] findITerm HI] connect $high

    set cell_index 0
    foreach {cell count} $spare_mix {
        regexp {__([a-z0-9]+)_[0-9]+$} $cell -> kind
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$copy]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set tie [lindex $ties [expr {$cell_index < 9 ? 0 : 1}]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $tie }
                }
            }
            incr cell_index
            incr spares
        }
    }
    lappend held_nets {*}$ties $high
    puts $report [format "%s %.2f %.2f %d" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $square_count]
    incr index
}
close $report

# Hold the gates, ties and tie nets once they are connected
# global_connect skips cells under dont_touch, so their supplies are joined
# first.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dfrtp_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
puts "spares: $spares cells in $index clusters, [format %.2f [expr {100.0 * $spares / $logic_cells}]]% of $logic_cells placed cells"

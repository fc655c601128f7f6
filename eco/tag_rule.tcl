# Two-track tag rule on spare cells

set build_dir build/btag_top_eco
set reports $build_dir/reports
file mkdir $reports
set load_from build/btag_top/6_final.odb
set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]

# Patch of each slot
# The register that holds a slot's evaluated tag takes its present input
# ANDed with N >= 2, which is any of the count's upper four bits, because
# N >= 2 implies the old N >= 1. Two or-and-inverts and a nand2 build it:
#   upper = !((count[4] | count[3]) & tag_in)
#   lower = !((count[2] | count[1]) & tag_in)
#   tag   = !(upper & lower) = tag_in & (count[4] | count[3] | count[2] | count[1])
# The count bits come from the slice input register, result[21 * slot + 16 +: 5].
set slices {0 1 2 3}
set slots {0 1 2}

# Find a register by its RTL name
proc register {name} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string first "${name}\$" $plain] == 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "eco: [llength $matches] registers named $name"
    }
    return [lindex $matches 0]
}

# Centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spares by kind, with their places
set free [dict create o21ai {} nand2 {}]
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_(o21ai|nand2)_[0-9]+$} [$inst getName] -> kind]} {
        dict lappend free $kind $inst
    }
}
puts "eco: [llength [dict get $free o21ai]] spare o21ai and [llength [dict get $free nand2]] spare nand2"

# Take the free spare of a kind nearest to a point
proc nearest_spare {kind x y} {
    global free
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare $kind left"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# Move an instance's pin to a net, freeing it from its tie cell
# The spares and their tie nets are dont_touch, which odb enforces on edits.
set changed_nets [dict create]
proc rewire {inst pin net} {
    global changed_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set changed_nets [$old getName] 1
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
}

set patch [open $reports/eco_cells.txt w]
puts $patch "slice slot tag_register cell spare distance_um"
foreach slice $slices {
    foreach slot $slots {
        set tag [register "u_slice_${slice}.evaluated\[$slot\]"]
        set tag_in [[$tag findITerm D] getNet]
        set counts {}
        foreach bit {4 3 2 1} {
            set count [register "u_slice_${slice}.result\[[expr {21 * $slot + 16 + $bit}]\]"]
            lappend counts [[$count findITerm Q] getNet]
        }
        lassign [centre $tag] x y

        # Take the nearest spares and free them
        set upper [nearest_spare o21ai $x $y]
        set lower [nearest_spare o21ai $x $y]
        set joint [nearest_spare nand2 $x $y]
        foreach inst [list $upper $lower $joint] {
            $inst setDoNotTouch 0
        }

        # Build the condition on new nets
        set prefix eco_slice${slice}_slot${slot}
        set upper_net [odb::dbNet_create $block ${prefix}_upper]
        set lower_net [odb::dbNet_create $block ${prefix}_lower]
        set tag_net [odb::dbNet_create $block ${prefix}_tag]
        rewire $upper A1 [lindex $counts 0]
        rewire $upper A2 [lindex $counts 1]
        rewire $upper B1 $tag_in
        rewire $upper Y $upper_net
        rewire $lower A1 [lindex $counts 2]
        rewire $lower A2 [lindex $counts 3]
        rewire $lower B1 $tag_in
        rewire $lower Y $lower_net
        rewire $joint A $upper_net
        rewire $joint B $lower_net
        rewire $joint Y $tag_net
        rewire $tag D $tag_net

        # Hold the used spares again
        foreach inst [list $upper $lower $joint] {
            $inst setDoNotTouch 1
            lassign [centre $inst] spare_x spare_y
            puts $patch [format "%d %d %s %s %s %.1f" $slice $slot [$tag getName] [[$inst getMaster] getName] [$inst getName] \
                [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
        }
    }
}
close $patch

# Free the changed nets' wires
# Metal fill on met1 to met3 goes too, and is drawn again around the new
# wires. Fill on met4 and met5, like their wires, stays as it is.
set nets {}
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend nets $name
}
set file [open $build_dir/changed_nets.txt w]
puts $file [join $nets "\n"]
close $file
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {met1 met2 met3}} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "eco: [llength $nets] nets to route again, $removed fill shapes removed on met1 to met3"

write_db $build_dir/1_edit.odb
write_def $build_dir/1_edit.def

# Two-track tag rule on spare cells

set build_dir build/btag_top_eco
set reports $build_dir/reports
file mkdir $reports
set load_from $::env(ECO_BASE)
set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]

# Route the edits incrementally on met1 to met3
# The global router keeps met4 and met5, which hold the base's wiring and the
# engines' and SRAMs' pins, but gets no capacity there, so the changed nets'
# guides stay on met1 to met3.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met3 0.2
set_global_routing_layer_adjustment met4-met5 1.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

# Patch of each slot
# The register that holds a slot's evaluated tag takes its present input
# ANDed with N >= 2, which is any of the count's upper four bits, because
# N >= 2 implies the old N >= 1. Synthesis of the changed RTL gives the
# function as tag_in & (count[4] | count[3] | count[2] | count[1]). Each slot
# builds it from one spare cluster, in one of two forms:
#   or_and:   upper = o21ai(count[4], count[3], tag_in)
#             lower = o21ai(count[2], count[1], tag_in)
#             tag   = nand2(upper, lower)
#   nor_aoi:  upper = nor2(count[4], count[3])
#             lower = nor2(count[2], count[1])
#             tag_n = inv(tag_in)
#             tag   = a21oi(upper, lower, tag_n)
# A cluster holds one of each form, so two slots can share it.
# The count bits come from the slice input register, result[21 * slot + 16 +: 5].
set slices {0 1 2 3}
set slots {0 1 2}
set forms {
    or_and  {o21ai 2 nand2 1}
    nor_aoi {nor2 2 inv 1 a21oi 1}
}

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

# Free spares of each cluster by kind, and each cluster's centre
set free [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_(o21ai|nand2|nor2|inv|a21oi)_[0-9]+$} [$inst getName] -> cluster kind]} {
        dict lappend free $cluster $kind $inst
        dict lappend places $cluster [centre $inst]
    }
}
set centres [dict create]
dict for {cluster points} $places {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "eco: [dict size $centres] spare clusters"

# Take a form from the nearest cluster that still holds one
# Returns the form's name and its cells in the order of the form's list.
proc take_form {x y} {
    global free centres forms
    set order {}
    dict for {cluster point} $centres {
        lappend order [list $cluster [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]]
    }
    foreach item [lsort -real -index 1 $order] {
        set cluster [lindex $item 0]
        foreach {form needs} $forms {
            set cells {}
            set left [dict get $free $cluster]
            foreach {kind count} $needs {
                for {set copy 0} {$copy < $count} {incr copy} {
                    set index [lsearch -exact $left $kind]
                    if {$index < 0} {
                        break
                    }
                    lappend cells [lindex $left [expr {$index + 1}]]
                    set left [lreplace $left $index [expr {$index + 1}]]
                }
            }
            if {[llength $cells] == [llength [concat {*}[lmap {kind count} $needs {lrepeat $count $kind}]]]} {
                dict set free $cluster $left
                return [list $form $cells]
            }
        }
    }
    error "eco: no spare cluster left"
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
puts $patch "slice slot tag_register form cell spare distance_um"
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
        lassign [take_form $x $y] form cells
        foreach inst $cells {
            $inst setDoNotTouch 0
        }

        # Build the condition on new nets
        set prefix eco_slice${slice}_slot${slot}
        set upper_net [odb::dbNet_create $block ${prefix}_upper]
        set lower_net [odb::dbNet_create $block ${prefix}_lower]
        set tag_net [odb::dbNet_create $block ${prefix}_tag]
        if {$form eq "or_and"} {
            lassign $cells upper lower joint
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
        } else {
            lassign $cells upper lower invert joint
            set tag_in_net [odb::dbNet_create $block ${prefix}_tag_in_n]
            rewire $upper A [lindex $counts 0]
            rewire $upper B [lindex $counts 1]
            rewire $upper Y $upper_net
            rewire $lower A [lindex $counts 2]
            rewire $lower B [lindex $counts 3]
            rewire $lower Y $lower_net
            rewire $invert A $tag_in
            rewire $invert Y $tag_in_net
            rewire $joint A1 $upper_net
            rewire $joint A2 $lower_net
            rewire $joint B1 $tag_in_net
            rewire $joint Y $tag_net
        }
        rewire $tag D $tag_net

        # Hold the used spares again
        foreach inst $cells {
            $inst setDoNotTouch 1
            lassign [centre $inst] spare_x spare_y
            puts $patch [format "%d %d %s %s %s %s %.1f" $slice $slot [$tag getName] $form [[$inst getMaster] getName] [$inst getName] \
                [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
        }
    }
}
close $patch

# Free the changed nets' wires
# Every changed net is routed again from its pins. A changed net whose old
# wiring used a held layer, via3 to met5, is listed, since that layer then
# changes.
set held_layers {via3 met4 via4 met5}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_layers {wire} {
    global path path_shape
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set layers {}
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict set layers [[$via getTopLayer] getName] 1
                dict set layers [[[$via getTopLayer] getLowerLayer] getName] 1
            } else {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}
set nets {}
set unheld {}
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    lappend nets $name
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set held [lmap layer [wire_layers $wire] {expr {$layer in $held_layers ? $layer : [continue]}}]
    if {[llength $held]} {
        lappend unheld "$name ([join [lsort $held] {, }])"
        puts "eco: $name loses its wiring on [join [lsort $held] {, }]"
    }
    odb::dbWire_destroy $wire
}
set file [open $reports/eco_unheld_nets.txt w]
puts $file [join $unheld "\n"]
close $file
set file [open $build_dir/changed_nets.txt w]
puts $file [join $nets "\n"]
close $file

# Take the fill off met1 to met3
# It is drawn again around the new wires. Fill on met4 and met5, like their
# wires, stays as it is.
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {met1 met2 met3}} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "eco: [llength $nets] nets to route, [llength $unheld] of them lose wiring on a held layer, $removed fill shapes removed on met1 to met3"

# Route the changed nets
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $markers routing markers after detailed routing"
if {$markers} {
    error "eco: the detailed route left $markers markers"
}

write_db $build_dir/2_route.odb

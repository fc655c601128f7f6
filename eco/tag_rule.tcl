# Two-track tag rule on spare cells

# make sets ECO_BASE. ECO_BUILD (another folder), ECO_MET4_ADJUST (the
# global router's met4 adjustment, 0.5 unless set) and ECO_DRY (stop after
# choosing the spares) serve trial runs outside make.
set build_dir [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/btag_top_eco"}]
set reports $build_dir/reports
file mkdir $reports
set load_from $::env(ECO_BASE)
set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]

# Route the edits incrementally on met1 to met4, holding via4 and met5
# The strip under the engines is full on met1 to met3. Kept there, the
# changed nets ran 3 to 6 times their distance, and the router moved
# neighbours on via3 to met5 all the same (closure record, Fifth pass). The
# global router therefore gives the changed nets half of met4's capacity,
# and none of met5's, which holds the base's wiring and the engines' and
# SRAMs' pins. The route starts from the base's routes, so that the guides
# avoid the crowded squares.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met3 0.2
set_global_routing_layer_adjustment met4 [expr {[info exists ::env(ECO_MET4_ADJUST)] ? $::env(ECO_MET4_ADJUST) : 0.5}]
set_global_routing_layer_adjustment met5 1.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental


# Patch of each slot
# The register that holds a slot's evaluated tag takes its present input
# ANDed with N >= 2, which is any of the count's upper four bits, because
# N >= 2 implies the old N >= 1. Synthesis of the changed RTL gives the
# function as tag_in & (count[4] | count[3] | count[2] | count[1]). Each slot
# builds it from one spare cluster, in one of three forms:
#   or_and:   upper = o21ai(count[4], count[3], tag_in)
#             lower = o21ai(count[2], count[1], tag_in)
#             tag   = nand2(upper, lower)
#   nor_aoi:  upper = nor2(count[4], count[3])
#             lower = nor2(count[2], count[1])
#             tag_n = inv(tag_in)
#             tag   = a21oi(upper, lower, tag_n)
#   mux_nand: either = mux2(A0 count[1], A1 count[2], S count[2]), count[2] | count[1]
#             upper  = o21ai(count[4], count[3], tag_in)
#             lower  = a21oi(either, tag_in, B1 on its tie cell's 0), nand of the two
#             tag    = nand2(upper, lower)
# A cluster holds one of each form, so three slots can share it. Slice 2 has
# one cluster within 500 um of its tag registers, so it needs all three.
# The tag net is the long one, and a nand2 drives it harder on the rise than
# an a21oi, whose pull-up has two devices in series, so the slots of a
# cluster take the or_and, mux_nand and nor_aoi forms in that order, the
# farthest slot first.
# The count bits come from the slice input register, result[21 * slot + 16 +: 5].
set slices {0 1 2 3}
set slots {0 1 2}
set forms {
    or_and   {o21ai 2 nand2 1}
    mux_nand {mux2 1 o21ai 1 a21oi 1 nand2 1}
    nor_aoi  {nor2 2 inv 1 a21oi 1}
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
    if {[regexp {^(spare_[0-9]+)_(o21ai|nand2|nor2|inv|a21oi|mux2)_[0-9]+$} [$inst getName] -> cluster kind]} {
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

# Take a form's cells from a cluster
# Returns the cells in the order of the form's list, or an empty list when
# the cluster no longer holds them.
proc take_form {cluster form} {
    global free forms
    set cells {}
    set left [dict get $free $cluster]
    foreach {kind count} [dict get $forms $form] {
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [lsearch -exact $left $kind]
            if {$index < 0} {
                return {}
            }
            lappend cells [lindex $left [expr {$index + 1}]]
            set left [lreplace $left $index [expr {$index + 1}]]
        }
    }
    dict set free $cluster $left
    return $cells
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

# The logic that each slot's patch serves
# A slot's patch joins its four count registers, the driver of its tag
# register's input and the tag register. Its cost at a cluster is the sum of
# the Manhattan distances from the cluster's centre to each of them.
set slot_list {}
foreach slice $slices {
    foreach slot $slots {
        set tag [register "u_slice_${slice}.evaluated\[$slot\]"]
        set tag_in [[$tag findITerm D] getNet]
        set counts {}
        set anchors [list $tag]
        foreach bit {4 3 2 1} {
            set count [register "u_slice_${slice}.result\[[expr {21 * $slot + 16 + $bit}]\]"]
            lappend counts [[$count findITerm Q] getNet]
            lappend anchors $count
        }
        set driver [lindex [lmap iterm [$tag_in getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq ""} {
            error "eco: no driver on the input of [$tag getName]"
        }
        lappend anchors $driver
        lappend slot_list [list $slice $slot $tag $tag_in $counts $anchors]
    }
}

# Give each slot a cluster, cheapest pair first
# The tag register's old input arrives last, some 4 ns after the counts at
# ss, so the tag register and that input's driver weigh 2 each and the four
# count registers half each.
# Taking the cluster nearest each tag register in turn sent slot 2 of slice 0
# 230 um west of its tag register, past the count registers of slot 0, and
# left it -1.02 ns short at ss.
set anchor_weights {2.0 0.5 0.5 0.5 0.5 2.0}
proc cost {anchors cluster} {
    global centres anchor_weights
    lassign [dict get $centres $cluster] cx cy
    set sum 0.0
    foreach inst $anchors weight $anchor_weights {
        lassign [centre $inst] x y
        set sum [expr {$sum + $weight * (abs($cx - $x) + abs($cy - $y))}]
    }
    return $sum
}
set pairs {}
foreach item $slot_list {
    set anchors [lindex $item 5]
    foreach cluster [dict keys $centres] {
        lappend pairs [list [lindex $item 0],[lindex $item 1] $cluster [cost $anchors $cluster]]
    }
}
set chosen [dict create]
set load [dict create]
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair key cluster cost
    if {[dict exists $chosen $key] || ([dict exists $load $cluster] && [llength [dict get $load $cluster]] == [dict size $forms])} {
        continue
    }
    dict set chosen $key $cluster
    dict lappend load $cluster [list $key $cost]
}
dict for {cluster slots_here} $load {
    foreach item [lsort -real -decreasing -index 1 $slots_here] form [dict keys $forms] {
        if {$item eq ""} {
            break
        }
        set cells [take_form $cluster $form]
        if {![llength $cells]} {
            error "eco: cluster $cluster holds no $form form"
        }
        dict set chosen [lindex $item 0] [list $form $cells]
    }
}

# Layers of a wire
# via4 and met5 are held. via3 and met4 are reported as well, because the
# change is meant to leave them where it can.
set held_layers {via4 met5}
set upper_layers {via3 met4 via4 met5}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# Each shape of a wire as {layer via_top x0 y0 x1 y1}: a via's layer is its
# cut and via_top the metal above it, a wire's via_top is empty
proc wire_shapes {wire} {
    global path path_shape
    set shapes {}
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set top [[$via getTopLayer] getName]
                set layer [[[$via getTopLayer] getLowerLayer] getName]
            } else {
                set top ""
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}
# The layers that a wire uses, a via's metal above it included
proc wire_layers {wire} {
    set layers {}
    foreach shape [wire_shapes $wire] {
        dict set layers [lindex $shape 0] 1
        if {[lindex $shape 1] ne ""} {
            dict set layers [lindex $shape 1] 1
        }
    }
    return [dict keys $layers]
}

# Take a count bit from the buffer of it nearest the cluster
# A count register is a small scan flop. Tied to the spares straight from
# its output, slice 2's count register drove 0.20 pF, with a slew of 3 ns at
# ss, into its old loads as well, and that slot missed setup by 1.0 ns. Where
# the register drives buffers, the spares take the bit from the one nearest
# their cluster. A net that gains a load is routed again, so a source whose
# base wiring uses via4 or met5, the held layers, is taken only when no other
# is free of them: the register's own net comes before such a buffer.
# Returns the net to use.
set sources {}
proc held_free {net} {
    global held_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1
    }
    return [expr {![llength [lmap layer [wire_layers $wire] {expr {$layer in $held_layers ? $layer : [continue]}}]]}]
}
proc count_source {net x y} {
    global sources
    set candidates [list [list [held_free $net] 0 0.0 $net]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lassign [centre $inst] bx by
        lappend candidates [list [held_free $output] 1 [expr {abs($bx - $x) + abs($by - $y)}] $output]
    }
    # Free of the held layers first, then a buffer before the register, then
    # the nearest (lsort is stable)
    set candidates [lsort -real -increasing -index 2 $candidates]
    set candidates [lsort -integer -decreasing -index 1 $candidates]
    set candidates [lsort -integer -decreasing -index 0 $candidates]
    lassign [lindex $candidates 0] free_of_held is_buffer distance best
    lappend sources [list [$net getName] [$best getName] [expr {$is_buffer ? [format "%.1f" $distance] : "register"}]]
    return $best
}

set patch [open $reports/eco_cells.txt w]
puts $patch "slice slot tag_register form cell spare to_tag_um to_counts_um"
foreach item $slot_list {
    lassign $item slice slot tag tag_in counts anchors
    if {![dict exists $chosen $slice,$slot]} {
        error "eco: no spare cluster left for slot $slot of slice $slice"
    }
    lassign [dict get $chosen $slice,$slot] form cells
    lassign [centre [lindex $cells 0]] cluster_x cluster_y
    set counts [lmap net $counts {count_source $net $cluster_x $cluster_y}]
    lassign [centre $tag] x y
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
    } elseif {$form eq "mux_nand"} {
        lassign $cells either upper lower joint
        set either_net [odb::dbNet_create $block ${prefix}_either]
        rewire $either A0 [lindex $counts 3]
        rewire $either A1 [lindex $counts 2]
        rewire $either S [lindex $counts 2]
        rewire $either X $either_net
        rewire $upper A1 [lindex $counts 0]
        rewire $upper A2 [lindex $counts 1]
        rewire $upper B1 $tag_in
        rewire $upper Y $upper_net
        rewire $lower A1 $either_net
        rewire $lower A2 $tag_in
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
        set to_counts 0.0
        foreach register [lrange $anchors 1 4] {
            lassign [centre $register] count_x count_y
            set to_counts [expr {$to_counts + (abs($spare_x - $count_x) + abs($spare_y - $count_y)) / 4.0}]
        }
        puts $patch [format "%d %d %s %s %s %s %.1f %.1f" $slice $slot [$tag getName] $form [[$inst getMaster] getName] [$inst getName] \
            [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $to_counts]
    }
}
close $patch
set file [open $reports/eco_count_sources.txt w]
puts $file "count_bit source_net buffer_to_cluster_um"
foreach source $sources {
    puts $file [join $source " "]
}
close $file
if {[info exists ::env(ECO_DRY)]} {
    exit
}

# Free the changed nets' wires
# Every changed net is routed again from its pins. A changed net whose old
# wiring used a held layer is listed, since that layer then changes.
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

# Guides for the changed nets
global_route -end_incremental -allow_congestion -verbose

# Wiring of every net on via3 to met5 before the route
# The router may move any routed net near a marker once its first passes are
# done. Each unchanged net's shapes on via3 to met5 are kept here, so that
# the nets it moves there can be named afterwards, layer by layer.
proc held_shapes {wire} {
    global upper_layers
    set shapes {}
    foreach shape [wire_shapes $wire] {
        lassign $shape layer top x0 y0 x1 y1
        if {$layer in $upper_layers} {
            lappend shapes "$layer $x0 $y0 $x1 $y1"
        }
    }
    return [lsort $shapes]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    dict set before [$net getName] [held_shapes [$net getWire]]
}

# The router does not see fill: the incremental route drew 10 shorts to the
# fill on met4. The fill left on met4 and met5 stands as obstructions for the
# route, and is taken off again afterwards.
set fill_blocks {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend fill_blocks [odb::dbObstruction_create $block [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
puts "eco: [llength $fill_blocks] fill shapes on met4 and met5 stand as obstructions"

# Route the changed nets
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $markers routing markers after detailed routing"

# Take the fill's obstructions off
foreach obstruction $fill_blocks {
    odb::dbObstruction_destroy $obstruction
}

# Nets whose wiring on via3 to met5 changed
set moved {}
dict for {name shapes} $before {
    set wire [[$block findNet $name] getWire]
    set after [expr {$wire eq "NULL" ? {} : [held_shapes $wire]}]
    if {$after ne $shapes} {
        set layers {}
        foreach layer $upper_layers {
            if {[lsearch -all -inline -index 0 $shapes $layer] ne [lsearch -all -inline -index 0 $after $layer]} {
                lappend layers $layer
            }
        }
        lappend moved "$name ([join $layers {, }])"
    }
}
set high {}
foreach name [lsort [dict keys $changed_nets]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        set layers [lsort -unique [lmap shape [held_shapes $wire] {lindex $shape 0}]]
        if {[llength $layers]} {
            lappend high "$name ([join $layers {, }])"
        }
    }
}
set file [open $reports/eco_moved_nets.txt w]
puts $file "# Unchanged nets whose wiring on via3 to met5 the route of the change moved: [llength $moved]"
puts $file [join $moved "\n"]
puts $file "# Changed nets with wiring on via3 to met5: [llength $high]"
puts $file [join $high "\n"]
close $file
puts "eco: the route moved [llength $moved] unchanged nets on via3 to met5, and [llength $high] changed nets use them"

if {$markers} {
    write_db $build_dir/2_route_markers.odb
    error "eco: the detailed route left $markers markers"
}
write_db $build_dir/2_route.odb

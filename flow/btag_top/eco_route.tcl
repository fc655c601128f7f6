# Legalize and route again what a top stage after the fourth repair round
# changed, and write the stage's database
# The caller sets masters (each cell's master before its edits), extra_nets
# (nets to route again besides those of changed cells), eco_label, reports,
# to_stage and build_dir, and has started an incremental global route.

# Legalize only the new and resized cells, with a site clear on each side
# This and the routing below repeat the end of flow/common/eco.tcl.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $extra_nets {
    dict set nets $name [$block findNet $name]
}
puts "$eco_label: [llength $changed] cells added or resized, [dict size $nets] nets to route again"

if {[llength $changed]} {
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -instances [get_cells [lmap inst $changed {string map {\\ {}} [$inst getName]}]] -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Route the touched nets again, and repair the antennas that they break
    # On this build the detailed router stopped (DRT-1231) on a pin without
    # an access point, a slice register's SET_B 68 um from any edited cell,
    # whose net no edit touches: it rips up the net's wire there and cannot
    # reach the pin again. Its net is routed again from scratch with the
    # touched ones, as the sign-off tool's notes on closing advise for ECOs;
    # that routed with no marker. Routing the nets of every cell within 5 um
    # of the edited ones instead did not avoid it, nor did running the pin
    # access analysis first. A pin named here that the design lacks stops the
    # stage.
    foreach pin {{u_slice_0.g_threshold\[0\].threshold\[3\]$_DFF_PN1_/SET_B}} {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
            error "$eco_label: no pin $pin"
        }
        set net [[$inst findITerm [file tail $pin]] getNet]
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/${to_stage}_drc.rpt -droute_end_iter 64 -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -diode_only
        detailed_route -output_drc $reports/${to_stage}_drc.rpt -droute_end_iter 64 -verbose 1
        incr rounds
    }
    set file [open $reports/${to_stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set file [open $reports/${to_stage}_drc_count.txt w]
    puts $file $markers
    close $file
} else {
    # Round 4's count stands where nothing was routed again
    global_route -end_incremental
    set file [open $reports/${to_stage}_drc_count.txt]
    set markers [string trim [read $file]]
    close $file
}
puts "$eco_label: $markers markers after routing"

if {![design_is_routed]} {
    error "$eco_label: some nets are not routed"
}
global_connect
check_supplies
write_db $build_dir/$to_stage.odb

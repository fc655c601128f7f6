# Abstract views

# Drop the input drivers from the timing model's constraints alone, since
# write_timing_model would count them into every arc. The SDC view keeps them.
if {$::env(VIEW) eq "lib"} {
    set abstract_views 1
}
set load_from $::env(VIEW_FROM)
set view_dir $::env(VIEW_DIR)

# Propagate the clock of a level whose tree is built
set ::clock_tree_built [expr {![string match "*3_place*" $load_from]}]
source flow/common/load.tcl
file mkdir $view_dir

# Abstract LEF with antenna figures on its pins
# Every layer that the level uses is blocked outside its pins. The top routes
# over an engine on met5 alone.
set abstract_lef $view_dir/$level.lef
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $abstract_lef
    source flow/common/antenna_lef.tcl
    exit
}

# Annotate a LEF already in the view folder, as the fault check does
if {$::env(VIEW) eq "antenna"} {
    source flow/common/antenna_lef.tcl
    exit
}

# Constraints as the timer holds them, one file a mode
if {$::env(VIEW) eq "sdc"} {
    write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
    exit
}

# Timing model of the one corner loaded
# A routed level is timed on its extracted parasitics, a placed one on wires
# estimated from placement.
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "abstract: write one corner a session, not $corners"
}
set parasitics [file rootname $load_from]_$corner.spef
if {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}

# Free the shift enable
# The functional constraints hold it, but the model serves the top's shift
# mode too, which times the enable into the level and needs its setup and
# hold checks in the model.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

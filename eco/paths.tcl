# Slack of the change's paths

# One database and one corner a session, on its extracted parasitics: the
# count register to the tag register of each slot, setup at the slow corner
# and hold at the fast one.
set ::clock_tree_built 1
set load_from $::env(PATHS_DB)
source flow/common/load.tcl
set corner [lindex $corners 0]
read_spef [file rootname $load_from]_$corner.spef
set check [expr {[string match ss_* $corner] ? "max" : "min"}]

# Find a register by its RTL name
proc register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${name}\$" [string map {\\ ""} [$inst getName]]] == 0} {
            return [$inst getName]
        }
    }
    error "paths: no register named $name"
}

set file [open $::env(PATHS_OUT) w]
puts $file "slice slot check corner slack_ns through"
foreach slice {0 1 2 3} {
    foreach slot {0 1 2} {
        set tag [register "u_slice_${slice}.evaluated\[$slot\]"]
        set counts {}
        foreach bit {4 3 2 1} {
            lappend counts [get_pins [register "u_slice_${slice}.result\[[expr {21 * $slot + 16 + $bit}]\]"]/CLK]
        }
        set path [find_timing_paths -from $counts -to [get_pins $tag/D] -path_delay $check -group_path_count 1]
        if {![llength $path]} {
            error "paths: no path from the count to $tag"
        }
        set through {}
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[string match "spare_*" [get_full_name $cell]]} {
                lappend through [get_full_name $cell]
            }
        }
        set through [lsort -unique $through]
        puts $file [format "%d %d %s %s %.3f %s" $slice $slot [expr {$check eq "max" ? "setup" : "hold"}] $corner \
            [get_property $path slack] [expr {[llength $through] ? [join $through ,] : "-"}]]
    }
}
close $file
puts "paths: [expr {$check eq "max" ? "setup" : "hold"}] at $corner written to $::env(PATHS_OUT)"

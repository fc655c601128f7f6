# Corner reports

# Write setup and hold slack, area and electrical checks at every corner
proc report_corners {stage reports} {
    file mkdir $reports
    set summary $reports/${stage}_corners.txt
    set file [open $summary w]
    puts $file "stage $stage"
    foreach corner $::corners {
        puts $file [format "%-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }

    # Count cells without taps and fill
    set logic 0
    set all 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr all
        if {![regexp {__(tapvpwrvgnd|fill|decap)_} [[$inst getMaster] getName]]} {
            incr logic
        }
    }
    puts $file "cells $logic without taps and fill, $all in all"
    close $file
    report_design_area >> $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

    # Paths at the slow and fast corners
    report_checks -corner ss_100C_1v60 -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.txt
    report_checks -corner ss_100C_1v60 -path_delay max -format end -group_path_count 30 >> $reports/${stage}_setup.txt
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        report_checks -corner $corner -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold_$corner.txt
    }

    set file [open $summary]
    puts [read $file]
    close $file
}

# Latency range of a clock's registers at one corner, as {min max}
proc clock_latency_range {clock corner} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        error "clock report: no latency for $clock at $corner"
    }
    return [list $early $late]
}

# Write each clock's insertion delay, spread and register pin slew at every corner
# The plain figures leave the 5% derate out, to compare with the tree's budget;
# the derated ones are what the timer sees.
proc report_clock_tree {stage reports} {
    file mkdir $reports
    set lines {}
    foreach clock {clk ring_clk} {
        foreach corner $::corners {
            lassign [clock_latency_range $clock $corner] early late
            dict set derated $clock $corner [list $early $late]
        }
    }

    # Drop the derates for the plain figures
    unset_timing_derate
    foreach clock {clk ring_clk} {
        foreach corner $::corners {
            lassign [clock_latency_range $clock $corner] early late
            lassign [dict get $derated $clock $corner] derated_early derated_late
            set slew 0.0
            set scene [list [sta::find_scene $corner]]
            foreach pin [all_registers -clock_pins -clock $clock] {
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 3])}]
                    }
                }
            }
            lappend lines [format "%-8s %-14s insertion %6.3f to %6.3f spread %5.3f  derated %6.3f to %6.3f  pin slew %5.3f ns" \
                $clock $corner $early $late [expr {$late - $early}] $derated_early $derated_late $slew]
        }
    }

    # Read the mode's constraints again
    # The margins alone would leave out the derates that a level's own
    # constraints add, such as the SRAMs' 10% at the top.
    read_sdc $::sdc_file

    set file [open $reports/${stage}_clock.txt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

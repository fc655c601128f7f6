# Flat timing of one mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_spef $::env(ENGINE_SPEF)
set failures 0
file mkdir $reports
set summary [open $reports/summary.txt w]

# Record one result in the log and the summary
proc result {item text status} {
    global mode corner summary failures
    set line [format "%-5s %-12s %-18s %-4s  %s" $mode $corner $item $status $text]
    puts "flat timing: $line"
    puts $summary $line
    flush $summary
    if {$status eq "FAIL"} {
        incr failures
    }
}

# Close the summary with the verdict and leave
proc finish {} {
    global mode corner summary failures
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "flat timing: $mode $corner $verdict"
    close $summary
    exit [expr {$failures ? 1 : 0}]
}

# Run a command and return what it printed
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# Check the inputs
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_liberty [lsort [glob -nocomplain build/kit/sky130_sram_*.lib]]
set sdc_file constraints/${level}_$mode.sdc
set inputs [list $cell_liberty $engine_netlist $sdc_file]
set spef_files [list $engine_spef]
if {$level eq "btag_top"} {
    set top_netlist $::env(TOP_NETLIST)
    set top_spef $::env(TOP_SPEF)
    lappend inputs $top_netlist
    if {[llength $sram_liberty] != 3} {
        result inputs "expected three SRAM views in build/kit, found [llength $sram_liberty]" FAIL
    }
    set spef_files [linsert $spef_files 0 $top_spef]
}
set missing {}
foreach file [concat $inputs $spef_files] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    result inputs "missing [join $missing {, }]" FAIL
} else {
    result inputs "all [expr {[llength $inputs] + [llength $spef_files]}] design and SPEF files found" PASS
}
foreach file $inputs {
    if {![file isfile $file]} {
        finish
    }
}

# Read the cells and the netlists
# The engine enters as its own netlist, never as its timing view, so that
# its paths are timed through the hierarchy.
read_liberty $cell_liberty
if {$level eq "btag_top"} {
    foreach file $sram_liberty {
        read_liberty $file
    }
    read_verilog $top_netlist
}
read_verilog $engine_netlist
if {[catch {captured {link_design $level}} link_log]} {
    result link "link_design $level failed: $link_log" FAIL
    finish
}
puts -nonewline $link_log

# Check that every instance is linked
# A cell without a view becomes a black box, whose paths would drop out of
# the analysis unseen.
set black_boxes [regexp -all -line {Creating black box} $link_log]
set engines {}
if {$level eq "btag_top"} {
    set engines [lsort [lmap cell [get_cells -quiet u_engine_*] {get_full_name $cell}]]
    foreach engine $engines {
        set cell [get_cells $engine]
        if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "btag_engine"} {
            result link "$engine is not linked to the engine netlist" FAIL
        }
    }
    if {$engines ne {u_engine_0 u_engine_1 u_engine_2 u_engine_3}} {
        result link "engine instances found: $engines" FAIL
    }
}
set leaf_count [sta::network_leaf_instance_count]
if {$black_boxes} {
    result link "$black_boxes black boxes among $leaf_count leaf instances" FAIL
} else {
    result link "$leaf_count leaf instances, [llength $engines] engine instances, no black box" PASS
}

# Read the parasitics
# Each engine copy takes the same engine SPEF under its own path.
set spef_read 0
if {$level eq "btag_top"} {
    if {[file isfile $top_spef]} {
        read_spef $top_spef
        incr spef_read
    }
    foreach engine $engines {
        if {[file isfile $engine_spef]} {
            read_spef -path $engine $engine_spef
            incr spef_read
        }
    }
} elseif {[file isfile $engine_spef]} {
    read_spef $engine_spef
    incr spef_read
}

# Check the annotation
# Drivers without a load (spare clock loads, unread input ports, unused tie
# outputs) carry no parasitics and are left out of the count.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set annotation_file [open $reports/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
        set partial $count
        set section partial
        continue
    }
    if {[regexp {Found (\d+) unannotated} $line]} {
        set section unannotated
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend unannotated $name
    }
}
set spef_expected [expr {$level eq "btag_top" ? 1 + [llength $engines] : 1}]
set annotation_text "$spef_read of $spef_expected SPEF reads, [llength $unannotated] loaded drivers unannotated, $partial partially"
if {[llength $unannotated]} {
    append annotation_text " (first [lindex $unannotated 0])"
}
if {$spef_read != $spef_expected || [llength $unannotated] || $partial} {
    result parasitics $annotation_text FAIL
} else {
    result parasitics $annotation_text PASS
}

# Read the constraints of the mode
# The constraints propagate the clocks when clock_tree_built is set. The loop
# after them catches a clock left ideal, whose latency would read as zero.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Count the unconstrained endpoints
set unconstrained_limit $::env(UNCONSTRAINED_LIMIT)
set setup_check [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_check -> unconstrained
set check_file [open $reports/unconstrained.rpt w]
puts $check_file $setup_check
close $check_file
set endpoint_status [expr {$unconstrained > $unconstrained_limit ? "FAIL" : "PASS"}]
result endpoints "$unconstrained unconstrained, limit $unconstrained_limit" $endpoint_status

# Judge setup at the slow corner and hold at the slow and fast corners
# Setup at the fast corner and both checks at the typical corner are
# reported for information.
set judged(setup) [expr {[string match ss_* $corner]}]
set judged(hold) [expr {[string match ss_* $corner] || [string match ff_* $corner]}]
set path_count 10
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/$check.rpt
    report_checks -path_delay $side -group_path_count $path_count -format end -digits 3 > $reports/${check}_endpoints.rpt
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        result $check "no constrained path" FAIL
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set negative [total_negative_slack -$side]
    set text [format "WNS %.3f ns, TNS %.3f ns, worst at %s" $slack $negative $endpoint]
    if {!$judged($check)} {
        result $check $text info
    } elseif {$slack < 0.0} {
        result $check $text FAIL
    } else {
        result $check $text PASS
    }
}

# Return the edge at which a sink samples, from its setup check
proc sample_edge {pin} {
    set edge rise
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
        set arc_set [$iterator next]
        if {[$arc_set role] eq "setup"} {
            set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
            break
        }
    }
    $iterator finish
    return $edge
}

# Return {clock arrival} pairs of the late clock edge at a pin
proc late_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator $edge max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            continue
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
        if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
            dict set found $clock $arrival
        }
    }
    $iterator finish
    return $found
}

# Gather the clock sinks, flip-flops and SRAM clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach port {clk0 clk1} {
        lappend sinks [get_pins [get_full_name $sram]/$port]
    }
}

# Take the late arrival of each sink's sampling edge
# Insertion delay and skew both use the late arrival, with the constraints'
# derate, as the launch of a setup path sees it.
set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
    set found [late_arrivals $pin [sample_edge $pin]]
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
    }
    dict for {clock time} $found {
        dict lappend arrivals $clock [list [expr {$time * 1e9}] [get_full_name $pin]]
    }
}
set sink_text "[llength $sinks] flip-flop and SRAM clock pins, [llength $unclocked] without a propagated clock"
if {[llength $unclocked]} {
    result sinks "$sink_text (first [lindex $unclocked 0])" FAIL
} else {
    result sinks $sink_text PASS
}
set latency_file [open $reports/clock_arrivals.rpt w]
dict for {clock list} $arrivals {
    foreach entry [lsort -real -index 0 $list] {
        puts $latency_file [format "%-9s %8.3f  %s" $clock {*}$entry]
    }
}
close $latency_file

# Judge insertion delay and skew of both clocks
# The clock targets name no clock, so ring_clk is held to the same limits.
set latency_limit $::env(LATENCY_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
foreach clock {clk ring_clk} {
    if {![dict exists $arrivals $clock]} {
        result "$clock insertion" "no sink reached by $clock" FAIL
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set insertion_text [format "%.3f ns late arrival at %s, %d sinks" $latest $latest_pin [llength $sorted]]
    set skew_text [format "%.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
        $skew $earliest $earliest_pin $latest $latest_pin]
    result "$clock insertion" "$insertion_text, limit $latency_limit ns" [expr {$latest > $latency_limit ? "FAIL" : "PASS"}]
    result "$clock skew" "$skew_text, limit $skew_limit ns" [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
}
result "clock slew" "no target, the constraints set no slew limit on clock paths" info

# Report the split of clk's sinks for the clock tree budget
# Engine registers, SRAM clock pins and the top's own registers, each with
# its earliest and latest late arrival.
if {[dict exists $arrivals clk]} {
    foreach group {engine sram top} {
        set times {}
        foreach entry [dict get $arrivals clk] {
            lassign $entry time pin
            set kind [expr {[string match u_engine_* $pin] ? "engine" : [regexp {/clk[01]$} $pin] ? "sram" : "top"}]
            if {$kind eq $group} {
                lappend times $time
            }
        }
        if {[llength $times]} {
            result "clk $group sinks" [format "%.3f to %.3f ns, %d sinks" \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]] info
        }
    }
}

# Report the decision outputs' port timing
set decision_ports [get_ports -quiet dec_*]
if {[llength $decision_ports]} {
    set slacks {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to $decision_ports -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    result "dec ports" "setup WNS [lindex $slacks 0] ns, hold WNS [lindex $slacks 1] ns" info
}

finish

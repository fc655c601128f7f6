# Clock tree helpers

# Read the engine's latency from its slow-corner view
# The view gives the engine's own insertion as a clock pin's
# min_clock_tree_path and max_clock_tree_path arcs, without the derate.
proc engine_view_latency {clock} {
    set view [open build/btag_engine/abstract/btag_engine_ss_100C_1v60.lib]
    set view_text [read $view]
    close $view
    set start [string first "pin(\"$clock\")" $view_text]
    set latencies {}
    foreach arc {min_clock_tree_path max_clock_tree_path} {
        set found [string first $arc $view_text $start]
        if {$start < 0 || $found < 0 || ![regexp -start $found {values\("([0-9.]+)"\)} $view_text -> latency]} {
            error "clock: no $arc on the engine view's $clock pin"
        }
        lappend latencies $latency
    }
    return $latencies
}

# Find the clock sinks under a cell of the tree
# Engine clock pins, SRAM clock pins, latches and registers end the walk.
# Buffers and clock gates are walked through.
proc clock_loads {inst} {
    set sinks {}
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {[[sta::sta_to_db_pin $output] getNet] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(btag_engine|sky130_sram_)|__dlxtn_} $master]} {
                lappend sinks $pin
            } elseif {[get_property $pin is_register_clock] && ![string match "*__sdlclkp_*" $master]} {
                lappend sinks $pin
            } else {
                lappend sinks {*}[clock_loads [get_cells -of_objects $pin]]
            }
        }
    }
    return $sinks
}

# Find the engine whose ring or scan input a lockup latch drives, if any
proc lockup_engine {inst} {
    set output [get_pins -quiet [get_full_name $inst]/Q]
    if {![llength $output] || [[sta::sta_to_db_pin $output] getNet] eq "NULL"} {
        return ""
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set load [get_cells -of_objects $pin]
        if {[get_property $load ref_name] eq "btag_engine"} {
            return [get_full_name $load]
        }
    }
    return ""
}

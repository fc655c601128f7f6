# Scan chain trace

set level $::env(LEVEL)
set work $::env(WORK)
set netlist $::env(NETLIST)

proc fail {message} {
    puts "scan $::level: $message"
    puts "scan $::level: FAIL"
    exit 1
}

# Read the kit cells, the SRAMs and the netlists
# At the top, the engine's netlist is read first. Linking then flattens every
# engine instance into the top, so that each chain is traced through the
# engine's own cells.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set netlists [list $netlist]
if {$level eq "btag_top"} {
    set netlists [list $::env(ENGINE_NETLIST) $netlist]
}
foreach file $netlists {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $sram_views/sky130_sram_*.lef] {
    read_lef $lef
}
foreach file $netlists {
    puts "scan $level: reading $file"
    read_verilog $file
}
link_design $level
set block [ord::get_db_block]

# Clock of each chain, and the engine chains that each top chain passes
# Chains 2e and 2e + 1 run through engine e's chains 0 and 1, and chain 8
# through chain 2 of every engine in turn.
if {$level eq "btag_top"} {
    set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}
    set engine_plan {
        0 {{u_engine_0 0}} 1 {{u_engine_0 1}}
        2 {{u_engine_1 0}} 3 {{u_engine_1 1}}
        4 {{u_engine_2 0}} 5 {{u_engine_2 1}}
        6 {{u_engine_3 0}} 7 {{u_engine_3 1}}
        8 {{u_engine_0 2} {u_engine_1 2} {u_engine_2 2} {u_engine_3 2}}
    }
} else {
    set chain_clocks {0 clk 1 clk 2 ring_clk}
    set engine_plan {0 {} 1 {} 2 {}}
}

# Read the engine's chains, traced before the top
set engine_chains {}
if {$level eq "btag_top"} {
    set file [open $::env(ENGINE_CHAINS)]
    while {[gets $file line] >= 0} {
        lassign $line chain length inverted first last
        dict set engine_chains $chain [list $length $inverted $first $last]
    }
    close $file
}

# Cell classes
proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}]
}

proc is_latch {master} {
    set gated [expr {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
    return [expr {$gated && [$master findMTerm CLK] eq "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc is_repeater {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [$master getName]]
}

# Part of the design that holds an instance: an engine instance or the level
proc owner_of {inst} {
    if {[regexp {^(u_engine_[0-9]+)/} [$inst getName] -> engine]} {
        return $engine
    }
    return $::level
}

# Driver of a net, through buffers and inverters
# The result is {port name}, {cell instance} or {} for an undriven net.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![is_repeater [$driver getMaster]]} {
            return [list cell $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Clock port that reaches a clock pin, through buffers and clock gates
# Results are kept per net, because before the clock tree is built a clock
# net carries thousands of pins.
set net_clocks {}
proc clock_of {iterm} {
    set net [$iterm getNet]
    set visited {}
    set clock "?"
    while {$net ne "NULL"} {
        if {[dict exists $::net_clocks [$net getId]]} {
            set clock [dict get $::net_clocks [$net getId]]
            break
        }
        lappend visited [$net getId]
        lassign [source_of $net] kind object
        if {$kind eq "port"} {
            set clock $object
            break
        }
        if {$kind ne "cell" || [[$object getMaster] findMTerm GCLK] eq "NULL"} {
            break
        }
        set net [[$object findITerm CLK] getNet]
    }
    foreach id $visited {
        dict set ::net_clocks $id $clock
    }
    return $clock
}

# Clock pin of a flop or latch
proc clock_pin {inst} {
    foreach pin {CLK GATE_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Whether a flop is the first stage of a synchronizer
# That is a stage1 register of a reset synchronizer or a synchronizer
# wrapper, or any flop whose data is a constant or comes straight from a flop
# of another clock.
proc first_sync_stage {inst} {
    if {[regexp {(reset|_sync)\.stage1(?![0-9])} [$inst getName]]} {
        return 1
    }
    lassign [source_of [[$inst findITerm D] getNet]] kind object
    if {$kind ne "cell"} {
        return 0
    }
    set master [$object getMaster]
    if {[string match "*__conb_*" [$master getName]]} {
        return 1
    }
    return [expr {[is_register $master] && [clock_of [clock_pin $object]] ne [clock_of [clock_pin $inst]]}]
}

# Find the scan loads of a net, through buffers and inverters
# A load is a list: kind (flop, latch or port), object, inversion.
proc scan_loads {net inverted} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend loads [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst $inverted]
        } elseif {$pin eq "D" && [is_latch $master]} {
            lappend loads [list latch $inst $inverted]
        } elseif {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flip [expr {$inverted ^ [is_inverter $master]}]
                    lappend loads {*}[scan_loads [$output getNet] $flip]
                }
            }
        }
    }
    return $loads
}

# Trace each chain from its scan_in port
# A chain passes flops by SCD and Q and lockup latches by D and Q. Its cells
# are then grouped into parts, each a run of flops of the level or of one
# engine instance.
set faults {}
set on_chain {}
set chains {}
set part_ends 0
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
foreach port [lsort -dictionary $ports] {
    regexp {\[([0-9]+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set inverted 0
    set cells {}
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {[[lindex $load 1] getName]}]
            if {![llength $loads]} {
                lappend faults "chain $chain ends at net [$net getName] after [llength $cells] cells"
            } else {
                lappend faults "chain $chain branches at net [$net getName] to [join $names {, }]"
            }
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend faults "chain $chain meets [$object getName] a second time"
            break
        }
        dict set on_chain [$object getName] $chain
        lappend cells [list $kind $object]
        set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
        lappend faults "chain $chain ends at an open pin after [llength $cells] cells"
    } elseif {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $end"
    }

    # Group the cells into parts
    # A part is a list: owner, flop count, first and last flop names, last
    # flop. A lockup latch is a part of its own.
    set parts {}
    set flops 0
    set clocks {}
    foreach cell $cells {
        lassign $cell kind inst
        dict set clocks [clock_of [clock_pin $inst]] 1
        if {$kind eq "latch"} {
            lappend parts [list latch [$inst getName]]
            if {[$inst findITerm GATE_N] eq "NULL"} {
                lappend faults "chain $chain passes latch [$inst getName], which is open while its clock is high"
            }
            continue
        }
        incr flops
        set owner [owner_of $inst]
        set name [string range [$inst getName] [expr {$owner eq $level ? 0 : [string length $owner] + 1}] end]
        lassign [lindex $parts end] last_owner count first
        if {[llength $parts] && $last_owner eq $owner} {
            lset parts end [list $owner [expr {$count + 1}] $first $name $inst]
        } else {
            lappend parts [list $owner 1 $name $name $inst]
        }
    }

    # Check the clock of every cell
    set clock [dict get $chain_clocks $chain]
    set clocks [dict keys $clocks]
    if {"?" in $clocks} {
        lappend faults "chain $chain has cells whose clock is not traced to a port"
    } elseif {[llength $clocks] > 1 || ([llength $clocks] && [lindex $clocks 0] ne $clock)} {
        lappend faults "chain $chain mixes clocks [join [lsort $clocks] {, }], not $clock alone"
    }

    # Check the end of every part
    foreach part $parts {
        lassign $part owner count first last inst
        if {$owner eq "latch"} {
            continue
        }
        incr part_ends
        if {[first_sync_stage $inst]} {
            lappend faults "chain $chain ends a part on [$inst getName], a synchronizer's first stage"
        }
    }

    # Match the engine parts with the plan and the engine's own chains
    # Every engine part must be the whole of the planned engine chain, and
    # must follow a lockup latch.
    set passed {}
    set described {}
    set previous ""
    foreach part $parts {
        lassign $part owner count first last
        if {$owner eq "latch"} {
            lappend described "latch $count"
        } elseif {$owner eq $level} {
            lappend described "$count in $level"
        } else {
            set index ""
            dict for {engine_chain item} $engine_chains {
                if {$first eq [lindex $item 2]} {
                    set index $engine_chain
                }
            }
            lappend passed [list $owner $index]
            lappend described "$count in $owner chain $index"
            if {$index eq "" || [lindex [dict get $engine_chains $index] 0] != $count || [lindex [dict get $engine_chains $index] 3] ne $last} {
                lappend faults "chain $chain passes $count flops of $owner from $first to $last, which is no whole engine chain"
            }
            if {$previous ne "latch"} {
                lappend faults "chain $chain enters $owner without a lockup latch"
            }
        }
        set previous $owner
    }
    if {$passed ne [dict get $engine_plan $chain]} {
        set through [lmap item $passed {join $item " chain "}]
        set planned [lmap item [dict get $engine_plan $chain] {join $item " chain "}]
        lappend faults "chain $chain passes [expr {[llength $through] ? [join $through {, }] : {no engine chain}}], not [join $planned {, }]"
    }

    # Report the chain
    puts [format "scan %s: chain %-2s on %s, %5d flops%s%s: %s" $level $chain $clock $flops \
        [expr {$inverted ? ", inverted" : ""}] [expr {$end eq "" ? ", broken" : ""}] [join $described {, }]]
    set first ""
    set last ""
    if {[llength $parts]} {
        set first [lindex $parts 0 2]
        set last [lindex $parts end 3]
    }
    lappend chains [list $chain $flops $inverted $first $last]
}

# Every register must be a scan flop on one chain, and every latch a lockup
# latch on one chain
# Spare registers are left out: they hold no state of the design until a
# change uses them, and the chains do not pass them.
set registers 0
set spares 0
set latches 0
set plain {}
set off_chain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_latch $master]} {
        incr latches
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
        continue
    }
    if {![is_register $master]} {
        continue
    }
    if {[string match spare_* [lindex [split [$inst getName] /] end]]} {
        incr spares
        continue
    }
    incr registers
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend plain [$inst getName]
    } elseif {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
if {[llength $plain]} {
    lappend faults "[llength $plain] registers without scan, such as [join [lrange $plain 0 2] {, }]"
}
if {[llength $off_chain]} {
    lappend faults "[llength $off_chain] scan flops or latches on no chain, such as [join [lrange $off_chain 0 2] {, }]"
}
puts "scan $level: $registers registers and $latches latches, [dict size $on_chain] on chains, $spares spare registers left out"
set sync_faults [llength [lsearch -all $faults "*synchronizer's first stage"]]
set clock_faults [llength [lsearch -all $faults "*mixes clocks*"]]
puts "scan $level: $part_ends chain part ends, [expr {$sync_faults ? $sync_faults : "none"}] on a synchronizer's first stage"
puts "scan $level: [llength $chains] chains, [expr {$clock_faults ? $clock_faults : "none"}] mixing clocks"

# Write the chains for the testbench and for the level above
set file [open $work/${level}_chains.txt w]
foreach chain $chains {
    puts $file $chain
}
close $file

# Chain 0 comes last in each vector, as its bit 0
set lengths {}
set inversions {}
foreach chain [lreverse $chains] {
    lassign $chain index flops inverted
    lappend lengths "32'd$flops"
    append inversions $inverted
}
set file [open $work/${level}_chains.vh w]
puts $file "// Scan chains of $level, written by scripts/scan_shift/scan_chains.tcl"
puts $file "localparam integer CHAINS = [llength $chains];"
puts $file "localparam \[32*CHAINS-1:0\] LENGTHS = {[join $lengths {, }]};"
puts $file "localparam \[CHAINS-1:0\] INVERTED = [llength $chains]'b$inversions;"
close $file

# Report the faults
if {[llength $faults]} {
    foreach fault $faults {
        puts "scan $level: $fault"
    }
    puts "scan $level: FAIL"
    exit 1
}
puts "scan $level: chains traced"

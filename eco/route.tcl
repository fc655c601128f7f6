# Route the changed nets on met1 to met3

# Work in a scratch session from the DEF
# Every net that the change leaves alone becomes a special net whose wires
# are special wires, so the router treats them as fixed shapes and routes
# only the changed nets. On the routed database itself the router also
# moved neighbouring wires and clock trunks, on met4 among them. This
# session's wiring of the changed nets is spliced into the patched DEF.
set build_dir build/btag_top_eco
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef build/kit/$sram.lef
}
read_lef build/btag_engine/abstract/btag_engine.lef
read_def $build_dir/1_edit.def

set block [ord::get_db_block]
set file [open $build_dir/changed_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

# Turn every other routed net into a special net
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $changed} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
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
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring, $shapes shapes, [llength $changed] nets to route"

# Route on met1 to met3 only
# The global router checks every net's pins against its top layer, held
# ones too, and the SRAMs' pins lie on met4. It keeps met4 and met5 but
# gets no capacity there, so its guides stay on met1 to met3.
set_routing_layers -signal met1-met5
set_global_routing_layer_adjustment met1-met3 0.2
set_global_routing_layer_adjustment met4-met5 1.0
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/eco_congestion.rpt
set_routing_layers -signal met1-met3
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1

write_def $build_dir/2_route.def

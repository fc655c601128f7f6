# GDS stream

# Stream technology
# Run-time copies of the platform's layer files. The LEF paths are absolute,
# because KLayout reads relative ones from the DEF's folder, and the metal
# fill gets the kit's fill layers (datatype 28 on each metal's mask number),
# which the platform's map leaves out.
set file [open $platform/sky130hd.lyt]
set tech [read $file]
close $file
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
if {$level eq "btag_top"} {
    foreach sram $srams {
        lappend lefs build/kit/$sram.lef
    }
    lappend lefs build/btag_engine/abstract/btag_engine.lef
}
regsub {<base-path>[^<]*</base-path>} $tech "<base-path>[file normalize $build_dir]</base-path>" tech
set lef_entries [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_entries tech
set fill_layers {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';}
regsub {(<lefdef>\s*<read-all-layers>[^<]*</read-all-layers>\s*<layer-map>layer_map\()} $tech "\\1$fill_layers" tech
if {![string match "*met1.FILL*" $tech]} {
    error "finish: the fill layers did not go into the stream map"
}
set file [open $build_dir/sky130hd.lyt w]
puts -nonewline $file $tech
close $file
file copy -force $platform/sky130hd.lyp $build_dir/sky130hd.lyp

# Stream the GDS
file mkdir $build_dir/logs
# The top takes the SRAMs' layouts from the kit and the engine's from its
# own final stage.
set layouts [list $platform/gds/sky130_fd_sc_hd.gds]
if {$level eq "btag_top"} {
    foreach sram $srams {
        lappend layouts $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds
    }
    lappend layouts build/btag_engine/6_final.gds
}
exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $layouts " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$build_dir/sky130hd.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/6_final_stream.log 2>@1
puts "finish: streamed $build_dir/6_final.gds"

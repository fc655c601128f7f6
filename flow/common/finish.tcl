# Finish

set build_dir build/$::env(LEVEL)
set reports $build_dir/reports
set load_from $build_dir/5_6_eco.odb

# Load with the tree's mean arrival as the port reference
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/corner_reports.tcl

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# Fill metal
# The platform's rules fill met5 too, which belongs to the top above the
# engine, so the engine's run-time copy of them leaves it out.
set fill_rules $build_dir/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
if sys.argv[3] == "btag_engine":
    del rules["layers"]["met5"]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform/fill.json $fill_rules $level
density_fill -rules $fill_rules

# Join the fill cells to the supplies
global_connect
check_supplies
check_power_grid -net VPWR
check_power_grid -net VGND

# Stop on open nets, antennas and routing markers
if {![design_is_routed]} {
    error "finish: some nets are not routed"
}
set antennas [check_antennas -report_file $reports/6_final_antennas.txt]
if {$antennas} {
    error "finish: $antennas nets break the antenna rules"
}
set file [open $reports/5_6_eco_drc_count.txt]
set markers [string trim [read $file]]
close $file
puts "finish: $markers routing markers, $antennas antenna nets"
if {$markers} {
    error "finish: the detailed route left $markers markers"
}

# Final views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

source flow/common/stream.tcl

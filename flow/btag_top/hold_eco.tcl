# Hold repair on the top's routed database, after the setup stage
# The setup stage edits the clock tree and times its edits on the wires that
# round 4 extracted, and its routing of the edited nets moves other clock
# wires too. On the build that first delayed the engines' inputs for their
# budgets, a delay cell of a configuration register's clock branch came out
# of that routing with 0.122 pF on its net, against 0.067 pF on the build
# before, and the scan path from lcut_entry[14].value[7] into
# lcut_entry[12].value[7] missed hold at ff by 0.001 ns in sign-off. This
# stage reads the setup stage's own extraction and repairs hold at every
# corner, with the shift enable free, as the repair rounds do.

set build_dir build/$::env(LEVEL)
set reports $build_dir/reports
set from_stage 5_6_eco_setup
set to_stage 5_6_eco
set load_from $build_dir/$from_stage.odb

set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/corner_reports.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach corner $corners {
    read_spef -corner $corner $build_dir/${from_stage}_$corner.spef
}
report_corners 5_6_hold_before $reports

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Legalize the changed cells, route them again and write the database
set extra_nets {}
set eco_label "hold eco"
source flow/btag_top/eco_route.tcl

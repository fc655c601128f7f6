# Final reports

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$::env(LEVEL)"}]
set reports $build_dir/reports
set load_from $build_dir/6_final.odb

# Time the final layout on each corner's extracted parasitics
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/corner_reports.tcl
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_clock_tree 6_final $reports
report_corners 6_final $reports

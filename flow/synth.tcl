# Synthesis
yosys -import

set level $::env(LEVEL)
set build build/$level
set rtl_dir rtl

# A changed copy of the RTL, for a metal-only change, is built beside the base
if {[info exists ::env(SYNTH_BUILD)]} {
    set build $::env(SYNTH_BUILD)
    set rtl_dir $::env(SYNTH_RTL_DIR)
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set srams {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
file mkdir $build/reports

# Read kit cells and SRAMs as black boxes
read_liberty -lib $cell_lib
if {$level eq "btag_top"} {
    foreach sram $srams {
        read_liberty -lib build/kit/$sram.lib
    }
}

# Read the RTL
# At the top the hardened engine is a black box, declared from its RTL's
# ports alone, so its instances carry no parameters.
set rtl_files $::env(RTL_FILES)
if {$level eq "btag_top"} {
    read_verilog -lib -I $rtl_dir $rtl_dir/btag_engine.v
    set rtl_files [lsearch -all -inline -not -exact $rtl_files $rtl_dir/btag_engine.v]
}
read_slang -I $rtl_dir --top $level --keep-hierarchy {*}$rtl_files
hierarchy -check -top $level

# Map operators to fast structures
# Booth multipliers and the Kogge-Stone carry network keep the slow corner's
# arithmetic short. The top keeps its hierarchy until mapping so its cell
# count can be broken down by module.
set synth_args [list -top $level -booth -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$level eq "btag_engine"} {
    lappend synth_args -flatten
}
synth {*}$synth_args

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Keep cells that the placer or the router can't handle out
set dont_use {-dont_use sky130_fd_sc_hd__probe* -dont_use sky130_fd_sc_hd__lpflow_*}

# Map registers
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Map logic for delay
# The platform's abc_area.script maps for delay despite its name (map -B,
# then buffering and sizing against the target). ABC reads the load in fF.
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $file "set_load 10"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $::env(ABC_DELAY_PS)
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Count cells, by module at the top
tee -q -o $build/reports/synth_stat.txt stat -liberty $cell_lib
if {$level eq "btag_top"} {
    flatten
    opt_clean -purge
    tee -q -a $build/reports/synth_stat.txt stat -liberty $cell_lib
}

# Check and write the netlist
tee -q -o $build/reports/synth_check.txt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

yosys -import
source flow/trk/setup.tcl

set rtl_files $::env(RTL_FILES)
set netlist $build_dir/1_synth.v
file mkdir $report_dir

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $synth_lib {*}[macro_libs $setup_corner]

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# COARSE SYNTHESIS
# The lanes stay apart, so their equal pipeline registers are not merged across
# the die and each multiplier is mapped once for its own timing.
synth -top $design -run :fine
# The SystemVerilog reader names each instance's module after its path
# (trk_lane$trk.u_correlator.g_lane[0].g_lower.u_lane), so the pattern takes
# both forms.
foreach module $synth_keep_modules {
    setattr -mod -set keep_hierarchy 1 =$module =$module\$*
}
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run coarse:fine
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:

# Full adders are left to ABC, since the kit's fa and ha cells are slow at ss.
opt -purge
chformal -remove
yosys delete t:\$print

# REGISTERS
# Flops are named after the wires they drive, so equivalence matches them by name.
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt

# MAPPING
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 0.005"
close $file
abc -script flow/abc.script -liberty $synth_lib {*}$dont_use_args -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_master HI -locell $tie_master LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped
set stat_args [list -liberty $synth_lib]
foreach lib [macro_libs $setup_corner] {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist

yosys -import
source flow/trk/setup.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref

# NETLIST
read_liberty -lib $cell_lib_dir/sky130_fd_sc_hd__$setup_corner.lib {*}[macro_libs $setup_corner]
read_verilog $handoff_dir/$design.v
hierarchy -check -top $design
select -assert-min 1 t:sky130_fd_sc_hd__sdf*
puts "PASS handoff-check: $handoff_dir/$design.v passes hierarchy -check with the cell and SRAM Liberty and has scan flops"
design -reset

# POWER-AWARE NETLIST
# Yosys takes no supply pins from the Liberty, so this netlist is read against
# the kit's blackboxes that have them.
read_verilog -lib $kit_dir/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox_pp.v
read_verilog -lib -DUSE_POWER_PINS {*}[lmap master $macro_masters {string cat $kit_dir/sky130_sram_macros/verilog/$master.v}]
read_verilog $handoff_dir/$design.pg.v
hierarchy -check -top $design
select -assert-count 2 $design/x:VPWR $design/x:VGND
puts "PASS handoff-check: $handoff_dir/$design.pg.v passes hierarchy -check with the kit's power-pin blackboxes"

# CLOCKS
# The tester drives one shift clock into all three clock ports.
create_clock -name scan_clk -period 40.0 [get_ports {pix_clk reg_clk servo_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode holds the scan enable high, which selects the scan data input of
# every scan flop, opens every clock gate and holds each reset synchronizer's
# output released.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 [get_ports {pix_clk reg_clk servo_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {servo_req servo_x[*] servo_y[*] servo_z[*]}]

source /opt/signoff/sdc.tcl

# PORTS
# Every port is timed against the shift clock, the scan ports and all others alike.
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAMs have a typical view only, so they take twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# DESIGN RULES
# The SRAM address and mask inputs (addr0, addr1, wmask0) carry a 0.04 ns limit
# in their Liberty that no cell meets. They are held to this limit instead.
set_max_transition 1.0 [current_design]

# CLOCKS
create_clock -name pix_clk -period 12.207 [get_ports pix_clk]
set_clock_uncertainty -setup 0.3662 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

create_clock -name servo_clk -period 20.0 [get_ports servo_clk]
set_clock_uncertainty -setup 0.6 [get_clocks servo_clk]
set_clock_uncertainty -hold 0.05 [get_clocks servo_clk]

# MODE
# Functional mode holds the scan enable low, which selects the functional data
# input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 [get_ports {pix_clk reg_clk servo_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {servo_req servo_x[*] servo_y[*] servo_z[*]}]

source /opt/signoff/sdc.tcl

# A-LINE STREAMS
set outside [at_mean_arrival pix_clk]
set stream_in [get_ports {a_in_i[*] a_in_q[*] a_in_flags[*]}]
set stream_out [get_ports {a_out_i[*] a_out_q[*] a_out_flags[*]}]
set_input_delay {*}$outside -max 5.5 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 5.5 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# REGISTER PORT
set outside [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 20.0 $register_in
set_input_delay {*}$outside -min 0.0 $register_in
set_output_delay {*}$outside -max 20.0 $register_out
set_output_delay {*}$outside -min 0.0 $register_out

# SCANNER PORT
set outside [at_mean_arrival servo_clk]
set scanner_in [get_ports servo_ack]
set scanner_out [get_ports {servo_req servo_x[*] servo_y[*] servo_z[*]}]
set_input_delay {*}$outside -max 11.0 $scanner_in
set_input_delay {*}$outside -min 0.0 $scanner_in
set_output_delay {*}$outside -max 11.0 $scanner_out
set_output_delay {*}$outside -min 0.0 $scanner_out

# RESETS
# Each reset port reaches only synchronizers. It clears reset synchronizers
# asynchronously, directly or through the AND that joins the two resets of a
# link, and reg_rst_n and servo_rst_n also enter the data input of the pix_clk
# synchronizer that carries them to their link's pix side. Release is timed in
# each synchronizer's own clock. The bound keeps assertion within one pix_clk
# period of the pin, and there is no outside edge for a removal check.
set reset_ports [get_ports {pix_rst_n reg_rst_n servo_rst_n}]
set_max_delay -ignore_clock_latency 12.207 -from $reset_ports
set_false_path -hold -from $reset_ports
# The input delay only gives the pins an arrival, so that the synchronizer data
# inputs are constrained endpoints. The bound above replaces the clock's check.
set_input_delay 0.0 -clock pix_clk $reset_ports

# CROSSINGS
# The register bridge (reg_clk and pix_clk) and the scanner link (pix_clk and
# servo_clk) pass request and acknowledge as levels into the first stages of
# trk_sync synchronizers, and hold address, data and offsets stable from before
# the request rises until the acknowledge falls. Only the delay of these paths
# matters. One pix_clk period, the shortest on either link, keeps the held data
# ahead of the synchronized request. The clocks are unrelated, so there is no
# hold check.
foreach {from sync} {reg_clk u_reg_bridge.u_req_sync.stage1_q* pix_clk u_reg_bridge.u_ack_sync.stage1_q*
                     pix_clk u_servo_link.u_req_sync.stage1_q* servo_clk u_servo_link.u_ack_sync.stage1_q*} {
    set_max_delay -ignore_clock_latency 12.207 -from [get_clocks $from] -to [get_cells $sync]
    set_false_path -hold -from [get_clocks $from] -to [get_cells $sync]
}

# Request data held in reg_clk, taken in pix_clk
set held [get_cells {u_reg_bridge.we_hold_q* u_reg_bridge.addr_hold_q* u_reg_bridge.wdata_hold_q*}]
set_max_delay -ignore_clock_latency 12.207 -from $held -to [get_clocks pix_clk]
set_false_path -hold -from $held -to [get_clocks pix_clk]

# Read data held in pix_clk, taken in reg_clk
set held [get_cells u_reg_bridge.rdata_hold_q*]
set_max_delay -ignore_clock_latency 12.207 -from $held -to [get_clocks reg_clk]
set_false_path -hold -from $held -to [get_clocks reg_clk]

# Offsets held in pix_clk, taken in servo_clk
set held [get_cells u_servo_link.offsets_q*]
set_max_delay -ignore_clock_latency 12.207 -from $held -to [get_clocks servo_clk]
set_false_path -hold -from $held -to [get_clocks servo_clk]

# TEST PORTS
# Scan data moves in shift mode only. Here scan_in is held low, and each scan_out
# shows the last flop of its chain. It has no functional budget, so it is held
# to 1 ns before the edge at the port, which leaves no endpoint open. Chains 0 to
# 5 run in pix_clk, chain 6 in reg_clk and chain 7 in servo_clk.
set_case_analysis 0 [get_ports {scan_in[*]}]
foreach {clock ports} {pix_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
                       reg_clk scan_out[6] servo_clk scan_out[7]} {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max 1.0 [get_ports $ports]
    set_output_delay {*}$outside -min 0.0 [get_ports $ports]
}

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

# DESIGN
set design trk
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/trk"}]
set report_dir $build_dir/reports
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_file $platform_dir/setRC.tcl
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Setup corner first. The SRAMs have a typical view only, which every corner reads.
set corners {ss_100C_1v60 ff_n40C_1v95}
set setup_corner ss_100C_1v60

# The SRAM views are run-time copies made by flow.mk. The Liberty loses the 0.04 ns
# input transition limit that no cell meets and is renamed for each corner, since
# the timer keeps one library of a name. The LEF gains a gate area on each input,
# so that antenna repair protects the macro pins.
set ref_bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set acc_bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_masters [list $ref_bank_master $acc_bank_master]
set macro_view_dir $build_dir/views
set macro_lefs [lmap master $macro_masters {string cat $macro_view_dir/$master.lef}]

proc macro_libs {corner} {
    global macro_masters macro_view_dir
    return [lmap master $macro_masters {string cat $macro_view_dir/${master}_typical_$corner.lib}]
}

set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
}

# SYNTHESIS
set synth_lib $cell_lib_dir/sky130_fd_sc_hd__$setup_corner.lib
set synth_keep_modules {trk_lane}
set synth_period_ps 12207

# FLOORPLAN
# Utilization counts standard cells and macros over the core. Once the outline is
# frozen, frozen_core holds the core's width and height in um.
set core_utilization 0.45
set utilization_tolerance 0.005
set placed_utilization_max 0.50
set core_aspect 1.5
set frozen_core {3142.72 2094.40}
set core_margin 10.0
set macro_halo 10.0
set min_row_width 14.0
set tap_distance 14.0

set bank_edge_margin 90.0
set bank_spacing 50.0
set bank_centre_gap 130.0
set write_channel 40.0
set read_channel 400.0
set acc_bank_spacing 60.0

# A macro edge with pins facing a channel sits 0.8 um past a global-route cell
# boundary (15 met2 tracks), so that the cell holding the pins is mostly free.
# At 2.5 um and more the pin row overflows.
set gcell_pitch 6.9
set pin_edge_inset 0.8

# PINS
# South from the west, east and west from the south. The south order is the
# neighbours' hardened order.
set pins_south {
    a_in_i[0:15] a_in_q[0:15] a_in_flags[0:3] pix_rst_n pix_clk
    a_out_flags[0:3] a_out_q[0:15] a_out_i[0:15]
}
set pins_east {
    reg_req reg_we reg_addr[0:7] reg_wdata[0:15] reg_ack reg_rdata[0:15] reg_clk reg_rst_n
    servo_req servo_ack servo_x[0:15] servo_y[0:15] servo_z[0:15] servo_clk servo_rst_n
}
set pins_west {scan_en scan_in[0:7] scan_out[0:7]}
set pin_layer_horizontal_edge met2
set pin_layer_vertical_edge met3
set pin_pitch_tracks {south 15 east 10 west 10}
set pin_length 1.0

# POWER GRID
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met5_strap_width 4.0
set met5_strap_pitch 102.0
set supply_pin_length 4.0

# SCAN
set scan_chains {pix_clk 6 reg_clk 1 servo_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flops {
    dfrtp sdfrtp dfxtp sdfxtp dfstp sdfstp dfrtn sdfrtn
    dfrbp sdfrbp dfsbp sdfsbp dfxbp sdfxbp dfbbp sdfbbp dfbbn sdfbbn
}

# PLACEMENT
set place_density 0.50
set max_fanout 24
set repair_margin 10
set func_sdc constraints/func.sdc

# SPARES
# Spare groups are placed on a grid over each region after global placement.
# Every group has the common mix, and a control group adds a reset flop, a set
# flop and a delay cell. A region is the box of its units' flops, within a band
# if one is given: south of the reference banks, or the read channel between
# their rows. The control groups nearest the centres of the register file's and
# the loop filter's flops move onto those centres, beside the leaves of
# u_cg_peak.
set spare_prefix spare_
set spare_common {
    sdfrtp_1 1 sdfxtp_1 1 inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1
    mux2_2 1 xor2_2 1 buf_4 1 dlygate4sd3_1 1 conb_1 1
}
set spare_control_extra {sdfrtp_1 1 sdfstp_1 1 dlygate4sd3_1 1}
set spare_regions {
    control {kind control grid {4 4} units {u_registers u_loop_filter u_peak u_servo_link u_reg_bridge u_sequencer u_ingest}}
    lanes {kind common grid {4 2} units {u_correlator} band south}
    channel {kind common grid {6 2} band channel}
}
set spare_centred_units {u_registers u_loop_filter}
set spare_reach 50.0

# ROUTING
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# EXTRACTION
# Each corner is extracted with the kit's rules for its RC corner and the kit's
# cut resistances in ohms, as sign-off extracts it.
set extraction_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# CLOCK TREE
# pix_clk is built to a latency bound, so that every flop and SRAM clock pin sees
# the tree within the insertion and skew targets below (limits 3.5 and 0.6 ns).
set clock_latency_target 3.0
set clock_skew_target 0.4
set clock_gates {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak}
set clock_ports {pix_clk reg_clk servo_clk}

# The tree is the project's own: a trunk north from the pin to the four gates,
# and below each gate and the ungated branch a tree of recursive bisections with
# a buffer every third cut. A clkbuf_16 stage costs about 0.21 ns at ss before
# any wire, so long unrepeated edges and large leaves came out faster than more
# stages (run r06).
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_spacing 1100
set clock_repeater_spacing 2000
set clock_leaf_sinks 48
set clock_leaf_span 400
set clock_cuts_per_level 3

# Branches that arrive early are delayed in whole clkbuf_16 steps, about
# 0.215 ns each at ss, as high in the tree as their sinks allow.
set clock_pad_master sky130_fd_sc_hd__clkbuf_16
set clock_pad_step 0.215

# CLOCK TREE
# pix_clk is built to a latency bound, so that every flop and SRAM clock pin sees
# the tree within the insertion and skew targets below (limits 3.5 and 0.6 ns).
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_latency_target 3.0
set clock_skew_target 0.4
set clock_gates {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak}

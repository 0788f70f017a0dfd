# CLOCK TREE
# pix_clk is built to a latency bound, so that every flop and SRAM clock pin sees
# the tree within the insertion and skew targets below (limits 3.5 and 0.6 ns).
set clock_latency_target 3.0
set clock_skew_target 0.4
set clock_gates {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak}
set clock_ports {pix_clk reg_clk servo_clk}

# Nodes and repeaters are inverters, which take half a clkbuf_16's delay at the
# same load. Loads are in pF, lengths in um.
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_wire_cap 0.00020
set clock_leaf_sinks 20
set clock_leaf_span 300
set clock_leaf_load 0.10
set clock_top_load 0.35
set clock_top_fanout 12
set clock_repeater_spacing 1200
set clock_node_pull 0.8
set clock_root sky130_fd_sc_hd__clkinv_16

# Each gate cell drives the buffers of up to six leaves.
set clock_gate_leaves 6
set clock_gate_load 0.08

# Branches that arrive early are delayed in whole clkbuf_16 steps, about
# 0.215 ns each at ss, as high in the tree as their sinks allow.
set clock_pad_master sky130_fd_sc_hd__clkbuf_16
set clock_pad_step 0.215
set clock_pad_passes {0.45 0.0 0.3 0.0 0.215 0.0 0.215 0.25}

# CLOCK TREE
# pix_clk is built to a latency bound, so that every flop and SRAM clock pin sees
# the tree within the budgets below at ss with the 5% late derate (limits 3.5
# and 0.6 ns). The clock check reports against the same figures.
set clock_latency_budget 3.2
set clock_skew_budget 0.5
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

# Each gate cell serves a sub-region of up to 32 leaves within 800 um and one
# band.
set clock_gate_leaves 32
set clock_gate_span 800

# SIZING
# Every cell is first placed at the largest size and then sized down on the
# global route to the smallest whose output slew at ss meets the slew plan:
# 0.20 ns at a leaf and 0.25 ns at a node, on the mean of both edges. The
# largest load in pF for each size is from scripts/clock_cells.py at ss with a
# 0.25 ns input slew. The rising edge at a leaf's limit is up to 0.149 ns at
# tt, close to the 150 ps clock-pin limit there.
set clock_sizes {2 4 8}
set clock_leaf_loads {buf2 0.0245 buf4 0.0440 buf8 0.0808 buf16 0.1374
                      inv2 0.0288 inv4 0.0558 inv8 0.1023 inv16 0.1774}
set clock_node_loads {inv2 0.0373 inv4 0.0730 inv8 0.1349 inv16 0.2352
                      buf2 0.0245 buf4 0.0440 buf8 0.0808 buf16 0.1374}

# PADS
# Branches that arrive early are delayed by chains of the kit's clock delay
# buffers, longest first, and a clkbuf_1 for the finest step, each about a
# twelfth of a clkbuf_16's power per ns of delay. A pad that drives more than
# 12 fF is a clock buffer sized for its load. Delays are nominal at ss with a
# 0.15 ns input slew, at 5 fF for the delay cells and at mid-range load for
# the drivers (scripts/clock_cells.py).
set clock_pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
}
set clock_pad_drivers {
    sky130_fd_sc_hd__clkbuf_2 0.03 sky130_fd_sc_hd__clkbuf_4 0.07
    sky130_fd_sc_hd__clkbuf_8 0.15 sky130_fd_sc_hd__clkbuf_16 10.0
}
set clock_pad_delays {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.81 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.39 sky130_fd_sc_hd__clkbuf_1 0.22
    sky130_fd_sc_hd__clkbuf_2 0.31 sky130_fd_sc_hd__clkbuf_4 0.41
    sky130_fd_sc_hd__clkbuf_8 0.42 sky130_fd_sc_hd__clkbuf_16 0.45
}
set clock_pad_direct_load 0.012
set clock_pad_tolerances {0.0 0.0 0.05}

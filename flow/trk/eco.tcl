# ECO ROUND
# The routed database is repaired on its own extracted wires. The margins are
# wider than placement's, to leave room for sign-off's own extraction.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_hold_margin 0.05
set eco_clock_stages {8_eco 9_eco}
set eco_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}

# Each round pads on its own extracted wires a branch that is early by about
# 0.2 ns or more, the finest pad's nominal delay less the tolerance.
set eco_pad_tolerance 0.02

# Slew bar for nets that the repair leaves because it buffers on a Steiner
# estimate: the SDC's 1.0 ns less the ECO's slew margin.
set eco_long_net_slew 0.8

# A macro output over its capacitance limit is buffered beside its pin
set eco_macro_out_buffer sky130_fd_sc_hd__buf_4

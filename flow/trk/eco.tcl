# ECO ROUND
# The routed database is repaired on its own extracted wires. The margins are
# wider than placement's, to leave room for sign-off's own extraction.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_hold_margin 0.05
set eco_clock_stages {8_eco}
set eco_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}

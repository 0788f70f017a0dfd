# Colborne-TRK specification limits for the level trk (the whole block, flat).
kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling: twice the planned 37,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # met4 and met5 carry power

[power]
corner = "ss_100C_1v60"        # the targets' corner
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Targets: ss 1.60 V 100 C with OCV, hold also at ff.
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks. Uncertainty is [hold, setup]: 50 ps, and 3% of the period.
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 12.207             # 81.92 MHz
uncertainty_ns = [0.05, 0.3662]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "servo_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"              # shift only, on all three clock ports
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports. The first entry that names a port in a mode binds.
[[timing.port]]
name = ["pix_clk", "reg_clk", "servo_clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["a_in_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["a_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[timing.port]]
name = ["servo_*"]
modes = ["func"]
input_ns = [0.0, 11.0]         # the scanner controller is across the die
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Throughput and latency, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_aline_cycles"          # correlator cycles for one tracking A-line
max = 768

[[goal]]
figure = "bench_correction_latency"    # last windowed bin to servo_req, pix_clk cycles
max = 1024

[[goal]]
figure = "hypotheses_per_lane"         # 64 hypotheses at 8 lanes
value = "bench_hypotheses / bench_lanes"
min = 8

[[goal]]
figure = "bench_lanes"
min = 6
max = 12

[[goal]]
figure = "die_area_um2"                # outline fixed at RTL freeze: 3,162.96 x 2,116.16 um, 3:2 at 45%
min = 6692000
max = 6694000

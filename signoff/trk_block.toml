include = "signoff/trk.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the flow's run-time copy of the kit LEF, with antenna gate areas on the inputs
lef = "build/trk/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# the flow's run-time copy of the kit LEF, with antenna gate areas on the inputs
lef = "build/trk/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# PORTS
# In functional mode each scan output shows the last flop of its chain. It has
# no budget of its own, so it is held to 1 ns before the edge at the port.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10.0

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell meets; the SDC holds them to 1.0 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "reg_rst_n", "servo_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in each domain it reaches; a link's outside side takes the AND of its two resets, and its pix_clk side takes the link's own reset into the data input of a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level_q", "u_reg_bridge.ack_level_q", "u_servo_link.req_level_q", "u_servo_link.ack_level_q"]
reason = "request and acknowledge levels of the four-phase handshakes, each into a trk_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.we_hold_q", "u_reg_bridge.addr_hold_q", "u_reg_bridge.wdata_hold_q", "u_reg_bridge.rdata_hold_q", "u_servo_link.offsets_q"]
reason = "held stable from before the request rises until the acknowledge falls, and taken only when the synchronized request or acknowledge says so"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["shift"]
reason = "scan data moves in shift mode only, with one clock on every clock port"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are stitched after synthesis; the RTL ties scan_out low"

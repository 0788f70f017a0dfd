include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trk/1_synth.v"
odb = "build/trk/final.odb"
gds = "build/trk/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# PORTS
# In functional mode each scan output shows the last flop of its chain. It has
# no budget of its own, so it is held to 1 ns before the edge at the port.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10.0

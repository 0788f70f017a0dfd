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

include = "signoff/trk_block.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trk/1_synth.v"
odb = "build/trk/final.odb"
gds = "build/trk/final.gds"

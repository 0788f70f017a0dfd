# Release 1.4.1, the change of STATUS[10] limited in metal on release 1.4
include = "signoff/trk_block.toml"
design = "eco/design.json"
patience = 4

# The plan's database, before routing, is proved equal to the patched
# synthesis with --only equiv -D stage=10_eco_plan.
[vars]
stage = "final"

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/trk/$stage.odb"
gds = "build/eco/trk/final.gds"

# BASE
[frozen]
start = "build/trk/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
reason = "a metal-only change on release 1.4, whose final database make rebuilds and checks against its committed digest; li1 is drawn in the cells and the base, not by the change"

# The change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

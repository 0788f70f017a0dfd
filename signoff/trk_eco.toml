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
# Each entry is a net that the change routes. Its contacts (mcon) are vias
# whose bottom pad lies on li1, so a new or removed contact counts as a li1
# change. `make eco-li1` compares the merged li1 of both layouts: in run r22
# seven pads overhang their cell pin's li1 by 5 to 60 nm, so the li1 mask
# itself changes (signoff/pending, project:eco-li1). Names as trial t26 of
# the same plan on the same base printed them; run r22 matched every one.
except = [
  "eco_limited_*",          # new nets between the used spares
  "_05826_",                # base nets that gain a spare's input pin
  "_06470_",
  "_07452_",
  "net11470",
  "net13360",
  "u_cg_peak_tree_50_net",  # the u_cg_peak leaf that clocks the new register
  "spare_control_11_low",   # tie nets of the two spare groups used; the
  "spare_control_15_low",   # contacts on the pins that left them are cut
]
reason = "a metal-only change on release 1.4, whose final database make rebuilds and checks against its committed digest; li1 is drawn in the cells and the base, and the excepted nets are the change's own, whose contacts on cell pins have their bottom pads on li1"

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

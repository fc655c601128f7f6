include = ["signoff/btag_top.limits.toml", "signoff/btag_top_common.toml", "signoff/btag_top_eco_bench.toml"]
design = "build/btag_top_eco/src/design.json"
patience = 4

[files]
synth = "build/btag_top_eco/1_synth.v"
odb = "build/btag_top_eco/6_final.odb"
gds = "build/btag_top_eco/6_final.gds"

# Metal-only change on the signed-off base
# The change uses spare cells that the base already holds, so every base
# layer and every placed cell stays. The strip under the engines is full on
# met1 to met3, so the change's nets also take met4 and via3 (closure record,
# ECO). via4 and met5 are held: the change costs the masks of met1 to met4
# and their vias up to via3.
[frozen]
start = "build/btag_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
reason = "metal-only change on spare cells; met1 to met4 and the vias up to via3 may change, and via4 and met5 keep their masks, since the strip under the engines leaves the change's nets no room on met1 to met3 alone"

# No cell added: the change is made of spare cells that the base placed
[[goal]]
figure = "cells_added"
max = 0

# No cell removed: the replaced function stays in place and feeds the spares
[[goal]]
figure = "cells_removed"
max = 0

# No cell resized: a new size is a new base layer
[[goal]]
figure = "cells_resized"
max = 0

# No cell moved: a move changes the base layers
[[goal]]
figure = "cells_moved"
max = 0

include = ["signoff/tarweed_rf_compact_eco.limits.toml", "signoff/tarweed_rf_common.toml", "signoff/tarweed_rf_850mhz.toml", "signoff/tarweed_rf_compact_grid.toml"]
design = "build/eco/src/design.json"

[vars]
constraints = "constraints"
layout = "build/compact/eco/pnr"

[files]
synth = "build/eco/syn/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO is a metal-only change of the signed-off base layout: the same cells in the same places,
# fill included, with spares rewired. The macros, the power grid, the pins and the clock tree stay as
# they are; the two wb_half flops are spares that the base already has on the write stage's leaf.
[frozen]
start = "build/compact/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
# layers that carry only the supplies; the M5 to M7 straps are held by scripts/check_supply_wiring
layers = ["V7", "M8", "V8", "M9"]

# the specification's limit on cells added or moved, and none for a metal-only change
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the nets that the change rewires (flow/eco.tcl lists them in eco_nets.txt), and no other
[[goal]]
figure = "nets_rerouted"
max = 52

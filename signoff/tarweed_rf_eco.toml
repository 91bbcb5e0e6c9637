include = ["signoff/tarweed_rf_eco.limits.toml", "signoff/tarweed_rf_common.toml", "signoff/tarweed_rf_850mhz.toml"]
design = "build/eco/src/design.json"

[vars]
constraints = "constraints"
layout = "build/eco/pnr"

[files]
synth = "build/eco/syn/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO starts from the signed-off base layout. Its cells may not move, and the macros, the power
# grid, the pins and the clock tree stay as they are; the new registers join an existing leaf.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# layers that carry only the supplies; the M5 to M7 straps are held by scripts/check_supply_wiring
layers = ["V7", "M8", "V8", "M9"]
except = ["u_write.write_half*"]
reason = "the two wb_half registers are new sinks on the write stage's clock leaf"

[[goal]]
figure = "cells_added"
max = 300

include = ["signoff/tarweed_rf_compact.limits.toml", "signoff/tarweed_rf_common.toml", "signoff/tarweed_rf_850mhz.toml", "signoff/tarweed_rf_compact_grid.toml"]
design = "design.json"

[vars]
constraints = "constraints"
layout = "build/compact/pnr"

[files]
synth = "build/syn/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the packed-write select, which only the packed-write revision reads
[[allow]]
what = "unread_input"
names = ["wb_half"]
reason = "wb_half is reserved in the base revision and read only by the packed-write revision"

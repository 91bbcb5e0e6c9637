include = ["signoff/tarweed_rf_fast.limits.toml", "signoff/tarweed_rf_common.toml", "signoff/tarweed_rf_1ghz.toml"]
design = "build/fast/design.json"

[vars]
constraints = "constraints/fast"
layout = "build/fast/pnr"

[files]
synth = "build/fast/syn/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the packed-write select, which only the packed-write revision reads
[[allow]]
what = "unread_input"
names = ["wb_half"]
reason = "wb_half is reserved in the base revision and read only by the packed-write revision"

include = "signoff/tarweed_rf.limits.toml"
design = "design.json"

[files]
synth = "build/syn/tarweed_rf.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

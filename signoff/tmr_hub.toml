include = "signoff/tmr_hub.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tmr_hub.synth.v"
def = "build/flow/final/tmr_hub.def"
gds = "build/flow/final/tmr_hub.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmr_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_hub.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

include = "signoff/hj_slice.limits.toml"
design = "design.json"

[files]
synth = "build/hj_slice/synth/hj_slice.v"
def = "build/hj_slice/final/hj_slice.def"
gds = "build/hj_slice/final/hj_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hj_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_slice.shift.sdc"]

include = "signoff/hiz_unit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hiz_unit/1_synth.v"
odb = "build/hiz_unit/6_final.odb"
gds = "build/hiz_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

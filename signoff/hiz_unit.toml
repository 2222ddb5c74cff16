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

# Scan chains are stitched after placement, so the RTL has scan_en on its clock gates only
# and drives scan_out with 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

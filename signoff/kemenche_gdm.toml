include = ["signoff/kemenche_gdm.limits.toml", "signoff/kemenche_gdm.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/kemenche_gdm.v"
def = "build/final/kemenche_gdm.def"
gds = "build/final/kemenche_gdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/kemenche_gdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kemenche_gdm.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

include = ["signoff/kemenche_gdm.limits.toml", "signoff/kemenche_gdm.sources.toml", "signoff/kemenche_gdm.common.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/kemenche_gdm.v"
def = "$build/final/kemenche_gdm.def"
gds = "$build/final/kemenche_gdm.gds"

# modes; the shift constraints take nothing from the core period and serve both grades
[[mode]]
name = "func"
sdc = ["constraints/kemenche_gdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kemenche_gdm.shift.sdc"]

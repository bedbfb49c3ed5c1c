include = ["signoff/kemenche_gdm_1g25.limits.toml", "signoff/kemenche_gdm.sources.toml", "signoff/kemenche_gdm.common.toml"]
design = "design_1g25.json"

[vars]
build = "build"

[files]
synth = "$build/synth/kemenche_gdm.v"
def = "$build/final/kemenche_gdm.def"
gds = "$build/final/kemenche_gdm.gds"

# release 2.1's own power target, 25% below release 2.0's 123.4 mW on the same workload, fixed macro figures included
[[goal]]
figure = "power_mw"
max = 92.5

# modes; the shift constraints take nothing from the core period and serve both grades
[[mode]]
name = "func"
sdc = ["constraints/kemenche_gdm_1g25.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kemenche_gdm.shift.sdc"]

# hand-off views, committed and held equal to the ones just built
[[rebuilt]]
committed = "views/kemenche_gdm.lef"
built = "$build/views_1g25/kemenche_gdm.lef"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25_slow.lib"
built = "$build/views_1g25/kemenche_gdm_1g25_slow.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25_fast.lib"
built = "$build/views_1g25/kemenche_gdm_1g25_fast.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25_shift_slow.lib"
built = "$build/views_1g25/kemenche_gdm_1g25_shift_slow.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25_shift_fast.lib"
built = "$build/views_1g25/kemenche_gdm_1g25_shift_fast.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25.func.slow.sdc"
built = "$build/views_1g25/kemenche_gdm_1g25.func.slow.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25.func.fast.sdc"
built = "$build/views_1g25/kemenche_gdm_1g25.func.fast.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25.shift.slow.sdc"
built = "$build/views_1g25/kemenche_gdm_1g25.shift.slow.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm_1g25.shift.fast.sdc"
built = "$build/views_1g25/kemenche_gdm_1g25.shift.fast.sdc"

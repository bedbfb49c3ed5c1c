include = ["signoff/kemenche_gdm_eco.limits.toml", "signoff/kemenche_gdm.sources.toml", "signoff/kemenche_gdm.common.toml"]
design = "$patched/design.json"

# The copy of the tree with eco/'s patches applied, as make patched writes it, and its own build folder. The
# frozen layout is the one that this checkout's flow built.
[vars]
build = "build"
patched = "build/patched"
patched_build = "build/patched/tree/build"

[files]
synth = "$patched_build/synth/kemenche_gdm.v"
def = "$patched_build/final/kemenche_gdm.def"
gds = "$patched_build/final/kemenche_gdm.gds"

# The netlist is kept too, so that the patch's connections are the only ones that change: the spare that it takes and
# the register whose input that spare now drives.
[frozen]
start = "$build/final/kemenche_gdm.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "netlist"]
except = ["spare_c03r0_ao22x1_0", "u_ring.ring_out[0]$_DFF_P_"]
reason = "release 1.2's register ring status fix (eco/release_1_2.toml): the spare AO22 that it takes, and the status register whose D pin that AO22 drives"

# metal-only change: every cell stays as placed, and only the nets that the edit list touches are routed again (the
# spare's four input nets and the net that its output joins)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# hand-off views, committed as make views builds them
[[rebuilt]]
committed = "views/kemenche_gdm.lef"
built = "$patched_build/views/kemenche_gdm.lef"

[[rebuilt]]
committed = "views/kemenche_gdm_slow.lib"
built = "$patched_build/views/kemenche_gdm_slow.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_fast.lib"
built = "$patched_build/views/kemenche_gdm_fast.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_shift_slow.lib"
built = "$patched_build/views/kemenche_gdm_shift_slow.lib"

[[rebuilt]]
committed = "views/kemenche_gdm_shift_fast.lib"
built = "$patched_build/views/kemenche_gdm_shift_fast.lib"

[[rebuilt]]
committed = "views/kemenche_gdm.func.slow.sdc"
built = "$patched_build/views/kemenche_gdm.func.slow.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm.func.fast.sdc"
built = "$patched_build/views/kemenche_gdm.func.fast.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm.shift.slow.sdc"
built = "$patched_build/views/kemenche_gdm.shift.slow.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm.shift.fast.sdc"
built = "$patched_build/views/kemenche_gdm.shift.fast.sdc"

[[rebuilt]]
committed = "views/kemenche_gdm.gray_report.txt"
built = "$patched_build/views/kemenche_gdm.gray_report.txt"

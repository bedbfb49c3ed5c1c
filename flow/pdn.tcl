source [file dirname [info script]]/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The M7 straps are the block's supply pins, where the chip's M8 straps will land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing 0.096 -pitch $PDN_M6_PITCH -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing 0.192 -pitch $PDN_M7_PITCH -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 via arrays put cuts 34 nm apart, under the kit's 45 nm spacing, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_M67_CUT_PITCH

# macro grids
# The SRAM supplies are M4 stripes across each macro, reached by M5 straps laid over the macro. The banks keep the
# core pitch, which leaves M5 tracks for the pass-through nets over them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $PDN_M67_CUT_PITCH

# The lane FIFOs and the 256x32 macros draw two to three times the cells' current density through 8.36 um wide
# macros, and the IR analysis draws each macro's current at its centre, so they get M5 straps at half the pitch with
# one on the centre line.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
    -halo {0 0 0 0}
add_pdn_stripe -grid narrow_macros -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 \
    -pitch $PDN_NARROW_MACRO_M5_PITCH -offset $PDN_NARROW_MACRO_M5_OFFSET
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch $PDN_M67_CUT_PITCH

pdngen

check_supplies

save_stage pdn

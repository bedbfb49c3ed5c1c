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

# macro grid
# The SRAM supplies are M4 stripes across each macro, reached by M5 straps laid over the macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $ADDITIONAL_MACROS \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $PDN_M67_CUT_PITCH

pdngen

check_supplies

save_stage pdn

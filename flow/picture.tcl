source [file dirname [info script]]/settings.tcl

read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $ADDITIONAL_MACROS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $::env(FLOW_IN)

save_image -resolution 0.25 $::env(FLOW_OUT)/layout.png

# The grid covers the cells at this scale, so the second picture goes without it.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution 0.25 $::env(FLOW_OUT)/placement.png

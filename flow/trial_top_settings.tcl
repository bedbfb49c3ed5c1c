source [file dirname [info script]]/settings.tcl

set TOP_NAME kemenche_trial_top
set TOP_INSTANCES {u_gdm0 u_gdm1 u_gdm2}

# outline
# The die keeps a margin round the instances for the turns from their pins to the ports, and a channel between the
# two instances of the lower row for both packet streams. The packet pins now stand about 0.22 um apart, and with
# them a 6 um channel and a 2 um margin left 846 violations at the channel's mouth (run 20), where 10 um and 5 um
# route clean.
set TOP_MARGIN 5.0
set TOP_CHANNEL 10.0

# The third instance stands on the next row east of the mirrored one (diagonal), so that no pass-through side faces
# another instance, or above the first (stacked), where the first's pass-through inputs face it across the channel
# between rows (run 20). A diagonal third faces the mirrored one's lanes with its own, across a channel of 5 um, the
# narrowest that routed clean (3 um left 1,533 violations).
set TOP_ARRANGEMENT diagonal
if {[info exists ::env(TOP_ARRANGEMENT)]} {
    set TOP_ARRANGEMENT $::env(TOP_ARRANGEMENT)
}
set TOP_LANE_CHANNEL 5.0

# chip supply grid
# The strap rows are the integration notes' (section "Power"). M9 joins the M8 rows and carries the top's supply pins.
set TOP_STRAP_PITCH 40.0
set TOP_STRAP_SPLIT 20.0
set TOP_CENTRE_ABOVE_VDD 10.0
set TOP_M8_WIDTH 1.6
set TOP_M9_WIDTH 1.6
set TOP_M9_OFFSET 5.0
set TOP_M78_CUT_PITCH 0.078
set TOP_M89_CUT_PITCH 0.114

# rows and supply of the top's own cells
set TOP_ROW_HALO_X 1.0
set TOP_ROW_HALO_Y 15.0
set TOP_M7_PITCH 10.8

# The kit's RC table stops at M7. These are the extraction rules' values for the two supply layers.
set TOP_M8_RESISTANCE 8.4e-3
set TOP_M9_RESISTANCE 8.9e-3

# repeaters
set TOP_MAX_WIRE_LENGTH 100
set TOP_ESTIMATE_LAYERS {M4 M5}
set TOP_CELL_PADDING 12
set TOP_SETUP_MARGIN 0

# routing
set TOP_MIN_ROUTING_LAYER M2
set TOP_MAX_ROUTING_LAYER M7

# The repeaters' pins are reached on M2 and M3, so the long wires are kept above them.
set TOP_LAYER_ADJUSTMENTS {M2 0.8 M3 0.7 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set TOP_PIN_LAYERS_H {M4 M6}
set TOP_PIN_LAYERS_V {M5 M7}

# Ports stand three tracks apart. At the placer's two, the lane ports of the diagonal arrangement crowd the mouth of
# their channel and the router left 288 violations there. The stacked arrangement keeps two, because its channel
# between rows brings 600 ports to 75 um of the left edge, and at three the router left 1,623 violations.
set TOP_PIN_GAP 3
if {$TOP_ARRANGEMENT eq "stacked"} {
    set TOP_PIN_GAP 2
}

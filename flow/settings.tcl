set DESIGN_NAME kemenche_gdm
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set ADDITIONAL_MACROS {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# floorplan
set CORE_UTILIZATION 53

# The outline was fixed at RTL freeze from the frozen netlist at 53% (8,308.6 um2 of cells after scan replacement and
# 12,874.4 um2 of macros). The floorplan stage still computes the outline from each synthesis and prints both.
set CORE_WIDTH 244.836
set CORE_HEIGHT 163.350
set CORE_ASPECT_RATIO 0.6667
set CORE_MARGIN 1.08
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# tracks: layer, x offset, x pitch, y offset, y pitch
set TRACKS {
    M1 0.009 0.036 0.009 0.036
    M2 0.009 0.036 0.045 0.270
    M2 0.009 0.036 0.081 0.270
    M2 0.009 0.036 0.117 0.270
    M2 0.009 0.036 0.153 0.270
    M2 0.009 0.036 0.189 0.270
    M2 0.009 0.036 0.225 0.270
    M2 0.009 0.036 0.270 0.270
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
}

# macros
set MACRO_PLACE_HALO 2.0
set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0
set MACRO_CHANNEL 12.0
set MACRO_PIN_STRIP 3.0

# pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set IO_PIN_LENGTH 0.4
set CLOCK_PORTS {core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}

# boundary buffers
# Each buffer stands within this distance of the point of the core edge at its pin, measured along x and y.
set BOUNDARY_BUFFER_DISTANCE 3.0

# A port net of the routed block may be at most this long and load its driver with at most this much, wires and
# pins together.
set PORT_NET_LENGTH 6.0
set PORT_NET_LOAD_FF 2.0
set BOUNDARY_INPUT_BUFFER BUFx4_ASAP7_75t_R
set BOUNDARY_OUTPUT_BUFFER BUFx4_ASAP7_75t_R

# The bank row stands this far below the north edge, which leaves the rows halo and five rows for the pt_in buffers.
set NORTH_CORRIDOR 3.5

# power grid
set PDN_RAIL_PITCH 0.54
set PDN_M5_WIDTH 0.12
set PDN_M5_PITCH 5.4
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 5.4
set PDN_M7_WIDTH 0.544

# The chip feeds the block where its M8 straps cross these M7 straps, so a third of the old 10.8 um pitch gives three
# times the feed points and a third of the M7 path to them. The pass-through nets still find M7 tracks between pairs.
set PDN_M7_PITCH 3.6
set PDN_NARROW_MACRO_M5_PITCH 2.7
set PDN_NARROW_MACRO_M5_OFFSET 1.288
set PDN_M67_CUT_PITCH 0.078

# scan
set SCAN_MAX_CHAIN_LENGTH 1200
set SCAN_ENABLE_FANOUT 64

# placement
set PLACE_DENSITY 0.55
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7
set GRT_LAYER_ADJUSTMENTS {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set HOLD_SLACK_MARGIN 10

# The GFP delineator's CRC data term is an XOR tree of about 300 cells in which each data bit reaches half of the 32
# outputs. Packed at the placement density, it needs three times the block's wire per um2 and took the last tracks of
# its gcells (run 36), so its cells are padded in global placement by this many sites on each side.
set CRC_TERM_REGISTERS {u_gfp.term_crc_q* u_gfp.term_check_q*}
set CRC_TERM_PADDING 2

# The deskew's lane rotation is a 4:1 multiplexer on 256 bits beside the lane FIFO column at the west edge, whose
# two select nets each reach 256 cells. Packed at the placement density, it took the last vertical tracks of a gcell
# when the routing reserve was taken off (run 44), so its cells are padded too.
set ROTATION_REGISTERS {u_deskew.frame_data_q*}
set ROTATION_PADDING 2
set SETUP_SLACK_MARGIN 0

# A chip may already spend the block's margin at its core ports on its wires, so the repairs aim at release 2.0's
# margins at these ports: its setup margin at SS of the 1.25 GHz grade on top of each budget, and its hold margin at FF
# below the minimum delay of 0, each with a few ps more for what extraction adds. The packet outputs' hold aim is 11 ps
# more, because their hold margin at SS is the one that binds. Ports, input or output, budget, setup and hold margin,
# in ps.
set PORT_AIM {
    {pt_in_data* pt_in_ctrl*} input 490 58 20
    pkt_ready input 400 56 31
    {pt_out_data* pt_out_ctrl*} output 445 97 40
    {pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*} output 400 127 68
}

# A clock gate's lead on its registers, its own delay and output net, which placement times its enable against.
set CLOCK_GATE_LEAD 30

# spare cells
# A grid region takes a cluster when free rows, outside placement blockages, cover at least SPARE_MIN_ROW_SHARE of it.
# Over the bank row only the pin strips are free, 4 to 15% of a region.
set SPARE_GRID {12 8}
set SPARE_MIN_ROW_SHARE 0.3
set SPARE_CLUSTER_ROWS 4

# ASAP7 has no multiplexer outside the barred xp sizes, so the AO22x1 with one of the inverters serves as a 2:1 mux.
set SPARE_GATES {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1}
set SPARE_FLOP SDFHx1_ASAP7_75t_R
set SPARE_TIE TIELOx1_ASAP7_75t_R
set SPARE_DOMAIN_FLOPS 2

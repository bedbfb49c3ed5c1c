# Excerpt of a placed DEF from the layout flow, cut down by hand and given these faults:
# bank 2 turned MX in place of R180, an inverter inside bank 0's halo, pt_out_data[3] moved to the east edge,
# scan_in[0] stacked on rx_clk0, chain 0 running from a lane flop into a core flop, no other chain stitched,
# and a starting cell area that gives 60% utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kemenche_gdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249642 167130 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4583 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 165780 N DO 4583 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 60702 81960 ) S ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 89422 81960 ) FS ;
    - u_bank2.u_macro fakeram_256x128 + FIXED ( 108142 81960 ) FS ;
    - u_bank3.u_macro fakeram_256x128 + FIXED ( 136862 81960 ) FS ;
    - u_bank4.u_macro fakeram_256x128 + FIXED ( 155582 81960 ) S ;
    - u_bank5.u_macro fakeram_256x128 + FIXED ( 184302 81960 ) FS ;
    - u_bank6.u_macro fakeram_256x128 + FIXED ( 203022 81960 ) S ;
    - u_bank7.u_macro fakeram_256x128 + FIXED ( 231742 81960 ) FS ;
    - u_desc_ram.u_macro fakeram7_256x32 + FIXED ( 219742 1104 ) N ;
    - u_lane_fifo0.u_macro fakeregfile_64x64 + FIXED ( 1080 131472 ) FN ;
    - u_lane_fifo1.u_macro fakeregfile_64x64 + FIXED ( 1080 90192 ) FN ;
    - u_lane_fifo2.u_macro fakeregfile_64x64 + FIXED ( 1080 48960 ) FN ;
    - u_lane_fifo3.u_macro fakeregfile_64x64 + FIXED ( 1080 7728 ) FN ;
    - u_link_ram.u_macro fakeram7_256x32 + FIXED ( 240102 1104 ) N ;
    - u_cell_in_halo INVx2_ASAP7_75t_R + PLACED ( 77962 101960 ) N ;
    - lane_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 130000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 120000 30000 ) N ;
END COMPONENTS

PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 125004 200 ) N ;
    - pkt_valid + NET pkt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 249442 2220 ) N ;
    - pt_in_data[3] + NET pt_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 65532 166930 ) N ;
    - pt_out_data[3] + NET pt_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 249442 20000 ) E ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 146316 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 146316 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 125388 ) N ;
END PINS

NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_flop SI ) ;
    - rx_clk0 ( PIN rx_clk0 ) ( lane_flop CLK ) ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ;
    - lane_q ( lane_flop QN ) ( core_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_flop QN ) ;
END NETS

END DESIGN

module small_group (core_clk, scan_en, enable, d, q);
 input core_clk;
 input scan_en;
 input enable;
 input [2:0] d;
 output [2:0] q;

 wire scan_en_pin;
 wire gated_clk;
 wire gated_macro_clk;
 wire tie_low;

 BUFx4_ASAP7_75t_R pin_buffer_scan_en (.A(scan_en), .Y(scan_en_pin));
 ICGx1_ASAP7_75t_R \u_regs.u_small_gate.u_cell  (.CLK(core_clk), .ENA(enable), .SE(scan_en_pin), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_regs.small_q[0]$_DFF_P_  (.CLK(gated_clk), .D(d[0]), .SE(scan_en_pin), .SI(d[2]), .QN(q[0]));
 SDFHx1_ASAP7_75t_R \u_regs.small_q[1]$_DFF_P_  (.CLK(gated_clk), .D(d[1]), .SE(scan_en_pin), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_R \u_regs.small_q[2]$_DFF_P_  (.CLK(gated_clk), .D(d[2]), .SE(scan_en_pin), .SI(q[1]), .QN(q[2]));
 TIELOx1_ASAP7_75t_R \clockgate$_1_tie  (.L(tie_low));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(core_clk), .ENA(enable), .SE(tie_low), .GCLK(gated_macro_clk));
 fakeram7_256x32 \u_desc_ram.u_macro  (.clk(gated_macro_clk));
endmodule

module pass_through (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] pt_in_data,
  input  logic [7:0]   pt_in_ctrl,
  output logic [255:0] pt_out_data,
  output logic [7:0]   pt_out_ctrl
);

  logic [255:0] stage1_data;
  logic [7:0]   stage1_ctrl;
  logic [255:0] stage2_data;
  logic [7:0]   stage2_ctrl;

  // data stages
  always_ff @(posedge clk) begin
    stage1_data <= pt_in_data;
    stage2_data <= stage1_data;
  end

  // control stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_ctrl <= 8'd0;
      stage2_ctrl <= 8'd0;
    end else begin
      stage1_ctrl <= pt_in_ctrl;
      stage2_ctrl <= stage1_ctrl;
    end
  end

  assign pt_out_data = stage2_data;
  assign pt_out_ctrl = stage2_ctrl;

endmodule

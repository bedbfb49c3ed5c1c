module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic release_stage1_q;
  logic release_stage2_q;
  logic timed_stage1_q;
  logic timed_stage2_q;

  // release synchronizer
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      release_stage1_q <= 1'b0;
      release_stage2_q <= 1'b0;
    end else begin
      release_stage1_q <= 1'b1;
      release_stage2_q <= release_stage1_q;
    end
  end

  // Two plain flops retime the assertion as well as the release, so the
  // domain enters reset on a clock edge and never mid-word at a port.
  always_ff @(posedge clk) begin
    timed_stage1_q <= release_stage2_q;
    timed_stage2_q <= timed_stage1_q;
  end

  // scan shift takes the port directly
  assign reset_n = test_mode ? async_reset_n : timed_stage2_q;

endmodule

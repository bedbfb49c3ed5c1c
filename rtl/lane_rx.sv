module lane_rx #(
  parameter int unsigned LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] rx_data,
  input  logic [6:0]  read_gray,
  input  logic        rd_ready,
  input  logic        rd_using,
  output logic        fifo_write_enable,
  output logic [5:0]  fifo_write_address,
  output logic [63:0] fifo_write_data,
  output logic [6:0]  write_gray,
  output logic        wr_ready,
  output logic        wr_using,
  output logic        locked,
  output logic        order_alarm,
  output logic        overflow
);

  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam logic [1:0]  LANE_NUMBER = 2'(LANE);
  localparam logic [10:0] MARKER_PHASE = 11'(510 * LANE);
  localparam logic [10:0] LAST_PHASE = 11'd2039;
  localparam logic [2:0]  LAST_MISS = 3'd4;

  // Wait out a ready edge still in flight to the core and the using level
  // coming back from it (under 4 lane cycles) before trusting rd_using low.
  localparam logic [2:0]  SETTLE_CYCLES = 3'd6;

  logic [63:0] data_q;
  logic [10:0] phase_q;
  logic        verifying_q;
  logic        locked_q;
  logic [2:0]  miss_count_q;
  logic        order_alarm_q;
  logic        writing_q;
  logic        wr_using_q;
  logic        overflow_q;
  logic        pointer_clean_q;
  logic [2:0]  settle_q;
  logic [6:0]  write_binary_q;
  logic [6:0]  write_gray_q;

  logic        rd_ready_sync;
  logic        rd_using_sync;
  logic [6:0]  read_gray_sync;
  logic [6:0]  read_binary;

  logic        marker;
  logic        lane_match;
  logic        wrong_lane;
  logic        hunting;
  logic        at_marker_phase;
  logic [6:0]  fill;
  logic        full;
  logic        start;
  logic        stop;
  logic        pointer_clear;
  logic [6:0]  write_binary_next;
  logic [6:0]  write_gray_next;

  // crossings from the core
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_gray
    sync_bit u_sync_read_gray (
      .clk      (clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );
  end

  sync_bit u_sync_rd_ready (
    .clk      (clk),
    .data_in  (rd_ready),
    .data_out (rd_ready_sync)
  );

  sync_bit u_sync_rd_using (
    .clk      (clk),
    .data_in  (rd_using),
    .data_out (rd_using_sync)
  );

  // input register
  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  // marker decode
  // The MFAS byte arrives scrambled with key byte FF.
  assign marker = data_q[63:16] == FAS;
  assign lane_match = marker & (~data_q[9:8] == LANE_NUMBER);
  assign wrong_lane = marker & (~data_q[9:8] != LANE_NUMBER);
  assign hunting = ~verifying_q & ~locked_q;
  assign at_marker_phase = phase_q == MARKER_PHASE;

  // phase of the word in data_q
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= 11'd0;
    end else if (hunting & lane_match) begin
      phase_q <= MARKER_PHASE + 11'd1;
    end else if (phase_q == LAST_PHASE) begin
      phase_q <= 11'd0;
    end else begin
      phase_q <= phase_q + 11'd1;
    end
  end

  // marker lock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verifying_q <= 1'b0;
      locked_q <= 1'b0;
      miss_count_q <= 3'd0;
    end else if (hunting) begin
      verifying_q <= lane_match;
    end else if (at_marker_phase & verifying_q) begin
      verifying_q <= 1'b0;
      locked_q <= lane_match;
      miss_count_q <= 3'd0;
    end else if (at_marker_phase & lane_match) begin
      miss_count_q <= 3'd0;
    end else if (at_marker_phase & (miss_count_q == LAST_MISS)) begin
      locked_q <= 1'b0;
      miss_count_q <= 3'd0;
    end else if (at_marker_phase) begin
      miss_count_q <= miss_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_alarm_q <= 1'b0;
    end else if (wrong_lane & ~locked_q) begin
      order_alarm_q <= 1'b1;
    end else if (lane_match) begin
      order_alarm_q <= 1'b0;
    end
  end

  // fill seen against the synchronized read pointer
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_binary
    assign read_binary[bit_index] = ^read_gray_sync[6:bit_index];
  end

  assign fill = write_binary_q - read_binary;
  assign full = fill[6] | ((fill[5:0] == 6'h3F) & writing_q);

  // write control
  // The decision is taken one word ahead, so that the word of phase 0 is
  // written straight from the input register.
  assign start = ~writing_q & locked_q & pointer_clean_q & wr_using_q & rd_ready_sync & (phase_q == LAST_PHASE);
  assign stop = writing_q & (~locked_q | ~rd_ready_sync | full);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing_q <= 1'b0;
      overflow_q <= 1'b0;
    end else if (start) begin
      writing_q <= 1'b1;
      overflow_q <= 1'b0;
    end else if (stop) begin
      writing_q <= 1'b0;
      overflow_q <= full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_using_q <= 1'b0;
    end else begin
      wr_using_q <= rd_ready_sync;
    end
  end

  // pointer clear handshake
  assign pointer_clear = reset_n & ~writing_q & ~pointer_clean_q & (settle_q == 3'd0) & ~rd_using_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_clean_q <= 1'b0;
      settle_q <= SETTLE_CYCLES;
    end else if (start) begin
      pointer_clean_q <= 1'b0;
    end else if (stop) begin
      settle_q <= SETTLE_CYCLES;
    end else if (pointer_clear) begin
      pointer_clean_q <= 1'b1;
    end else if (~writing_q & (settle_q != 3'd0)) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  // write pointer
  // The plain reset leaves the pointer alone, because a jump of several bits
  // would cross as a false Gray value. It follows every macro write, also
  // the one on the edge where a reset arrives.
  always_comb begin
    write_binary_next = write_binary_q;
    if (pointer_clear) begin
      write_binary_next = 7'd0;
    end else if (writing_q) begin
      write_binary_next = write_binary_q + 7'd1;
    end
  end

  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge clk) begin
    write_binary_q <= write_binary_next;
    write_gray_q <= write_gray_next;
  end

  // one bit a clock, but for the clear
  always_ff @(posedge clk) begin
    if (reset_n & ~pointer_clear & (write_gray_q == (write_binary_q ^ (write_binary_q >> 1)))) begin
      assert ($countones(write_gray_q ^ write_gray_next) <= 1);
    end
  end

  // outputs
  assign fifo_write_enable = writing_q;
  assign fifo_write_address = write_binary_q[5:0];
  assign fifo_write_data = data_q;
  assign write_gray = write_gray_q;
  assign wr_ready = writing_q;
  assign wr_using = wr_using_q;
  assign locked = locked_q;
  assign order_alarm = order_alarm_q;
  assign overflow = overflow_q;

endmodule

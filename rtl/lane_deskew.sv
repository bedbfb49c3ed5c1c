module lane_deskew (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [6:0]   write_gray0,
  input  logic [6:0]   write_gray1,
  input  logic [6:0]   write_gray2,
  input  logic [6:0]   write_gray3,
  input  logic [3:0]   wr_ready,
  input  logic [3:0]   wr_using,
  input  logic [3:0]   locked,
  input  logic [3:0]   order_alarm,
  input  logic [3:0]   overflow,
  input  logic [63:0]  fifo_read_data0,
  input  logic [63:0]  fifo_read_data1,
  input  logic [63:0]  fifo_read_data2,
  input  logic [63:0]  fifo_read_data3,
  input  logic         realign_request,
  input  logic         framer_realign,
  output logic         fifo_read_enable,
  output logic [5:0]   fifo_read_address0,
  output logic [5:0]   fifo_read_address1,
  output logic [5:0]   fifo_read_address2,
  output logic [5:0]   fifo_read_address3,
  output logic [6:0]   read_gray0,
  output logic [6:0]   read_gray1,
  output logic [6:0]   read_gray2,
  output logic [6:0]   read_gray3,
  output logic [3:0]   rd_ready,
  output logic [3:0]   rd_using,
  output logic [255:0] frame_data,
  output logic         frame_valid,
  output logic         frame_start,
  output logic         aligned,
  output logic [3:0]   lane_locked,
  output logic [3:0]   lane_writing,
  output logic [3:0]   order_event,
  output logic [3:0]   overflow_event,
  output logic [3:0]   lock_lost_event,
  output logic         spread_event,
  output logic         lane_stop_event,
  output logic         realign_event,
  output logic [6:0]   spread
);

  localparam logic [8:0] LAST_WORD = 9'd509;
  localparam logic [6:0] SPREAD_LIMIT = 7'd48;

  // Wait out a ready edge still in flight to a lane and the using level
  // coming back from it (about 11 core cycles) before trusting wr_using low.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic [6:0]  write_gray_in [4];
  logic [63:0] read_data_in [4];

  logic [6:0]  write_gray_sync [4];
  logic [3:0]  wr_ready_sync;
  logic [3:0]  wr_using_sync;
  logic [3:0]  locked_sync;
  logic [3:0]  order_sync;
  logic [3:0]  overflow_sync;

  logic        stopped_q;
  logic        aligned_q;
  logic [3:0]  settle_q;
  logic [3:0]  rd_ready_q;
  logic [3:0]  rd_using_q;
  logic        fifo_read_enable_q;
  logic [6:0]  read_binary_q [4];
  logic [6:0]  read_gray_q [4];
  logic [8:0]  word_q;
  logic [1:0]  frame_q;

  logic        macro_valid_q;
  logic [1:0]  macro_rotation_q;
  logic        macro_start_q;
  logic [63:0] read_data_q [4];
  logic        data_valid_q;
  logic [1:0]  data_rotation_q [4];
  logic        data_start_q;
  logic [255:0] frame_data_q;
  logic        frame_valid_q;
  logic        frame_start_q;

  logic [6:0]  sample_binary_q [4];
  logic        sample_valid_q;
  logic [6:0]  offset_q [3];
  logic        offset_valid_q;
  logic [6:0]  first_upper_q;
  logic [6:0]  first_lower_q;
  logic [6:0]  second_upper_q;
  logic [6:0]  second_lower_q;
  logic        pair_valid_q;
  logic [6:0]  upper_q;
  logic [6:0]  lower_q;
  logic        bound_valid_q;
  logic [6:0]  spread_q;
  logic        spread_valid_q;

  logic [3:0]  locked_previous_q;
  logic [3:0]  order_previous_q;
  logic [3:0]  overflow_previous_q;

  logic [3:0]  nonempty;
  logic        all_ready;
  logic        all_nonempty;
  logic        lanes_idle;
  logic        lane_dropped;
  logic        spread_alarm;
  logic        realign_start;
  logic        clear;
  logic        read_now;

  assign write_gray_in[0] = write_gray0;
  assign write_gray_in[1] = write_gray1;
  assign write_gray_in[2] = write_gray2;
  assign write_gray_in[3] = write_gray3;

  assign read_data_in[0] = fifo_read_data0;
  assign read_data_in[1] = fifo_read_data1;
  assign read_data_in[2] = fifo_read_data2;
  assign read_data_in[3] = fifo_read_data3;

  // crossings from the lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_gray
      sync_bit u_sync_write_gray (
        .clk      (clk),
        .data_in  (write_gray_in[lane][bit_index]),
        .data_out (write_gray_sync[lane][bit_index])
      );
    end

    sync_bit u_sync_wr_ready (
      .clk      (clk),
      .data_in  (wr_ready[lane]),
      .data_out (wr_ready_sync[lane])
    );

    sync_bit u_sync_wr_using (
      .clk      (clk),
      .data_in  (wr_using[lane]),
      .data_out (wr_using_sync[lane])
    );

    sync_bit u_sync_locked (
      .clk      (clk),
      .data_in  (locked[lane]),
      .data_out (locked_sync[lane])
    );

    sync_bit u_sync_order_alarm (
      .clk      (clk),
      .data_in  (order_alarm[lane]),
      .data_out (order_sync[lane])
    );

    sync_bit u_sync_overflow (
      .clk      (clk),
      .data_in  (overflow[lane]),
      .data_out (overflow_sync[lane])
    );

    // a lane is used only while its wr_ready is seen
    assign nonempty[lane] = write_gray_sync[lane] != read_gray_q[lane];
  end

  // alignment control
  assign all_ready = &wr_ready_sync;
  assign all_nonempty = &nonempty;
  assign lanes_idle = ~|(wr_using_sync | wr_ready_sync);
  assign lane_dropped = aligned_q & ~all_ready;
  assign spread_alarm = aligned_q & spread_valid_q & (spread_q > SPREAD_LIMIT);
  assign realign_start = (~stopped_q & (realign_request | framer_realign)) | lane_dropped | spread_alarm;
  assign clear = stopped_q & (settle_q == 4'd0) & lanes_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped_q <= 1'b1;
      aligned_q <= 1'b0;
      settle_q <= SETTLE_CYCLES;
    end else if (realign_start) begin
      stopped_q <= 1'b1;
      aligned_q <= 1'b0;
      settle_q <= SETTLE_CYCLES;
    end else if (clear) begin
      stopped_q <= 1'b0;
    end else if (stopped_q & (settle_q != 4'd0)) begin
      settle_q <= settle_q - 4'd1;
    end else if (~stopped_q & all_ready & all_nonempty) begin
      aligned_q <= 1'b1;
    end
  end

  // rd_ready rises a cycle after the clear, so a lane that sees it high
  // also sees the cleared read pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_ready_q <= 4'd0;
      rd_using_q <= 4'd0;
    end else begin
      rd_ready_q <= {4{~stopped_q & ~realign_start}};
      rd_using_q <= wr_ready_sync;
    end
  end

  // read all four
  assign read_now = aligned_q & all_ready & all_nonempty & ~fifo_read_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_read_enable_q <= 1'b0;
    end else begin
      fifo_read_enable_q <= read_now;
    end
  end

  // read pointers
  // As on the write side, only the handshake clears a pointer. Each follows
  // every macro read, also the one on the edge of a reset.
  for (genvar lane = 0; lane < 4; lane++) begin : g_pointer
    logic [6:0] binary_next;
    logic [6:0] gray_next;

    always_comb begin
      binary_next = read_binary_q[lane];
      if (clear) begin
        binary_next = 7'd0;
      end else if (fifo_read_enable_q) begin
        binary_next = read_binary_q[lane] + 7'd1;
      end
    end

    assign gray_next = binary_next ^ (binary_next >> 1);

    always_ff @(posedge clk) begin
      read_binary_q[lane] <= binary_next;
      read_gray_q[lane] <= gray_next;
    end

    // one bit a clock, but for the clear
    always_ff @(posedge clk) begin
      if (reset_n & ~clear & (read_gray_q[lane] == (read_binary_q[lane] ^ (read_binary_q[lane] >> 1)))) begin
        assert ($countones(read_gray_q[lane] ^ gray_next) <= 1);
      end
    end
  end

  // common phase of the reads
  always_ff @(posedge clk) begin
    if (!reset_n | clear) begin
      word_q <= 9'd0;
      frame_q <= 2'd0;
    end else if (fifo_read_enable_q & (word_q == LAST_WORD)) begin
      word_q <= 9'd0;
      frame_q <= frame_q + 2'd1;
    end else if (fifo_read_enable_q) begin
      word_q <= word_q + 9'd1;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      frame_valid_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      macro_valid_q <= fifo_read_enable_q;
      data_valid_q <= macro_valid_q;
      frame_valid_q <= data_valid_q;
      frame_start_q <= data_valid_q & data_start_q;
    end
  end

  always_ff @(posedge clk) begin
    macro_rotation_q <= frame_q;
    macro_start_q <= word_q == 9'd0;
    data_start_q <= macro_start_q;
  end

  // The macros hold their output between reads, so the registers next to
  // them load every cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_read_data
    always_ff @(posedge clk) begin
      read_data_q[lane] <= read_data_in[lane];
    end
  end

  // undo the lane rotation
  // Each 64-bit slot has its own copy of the rotation, to keep the select
  // fanout at 64.
  for (genvar slot = 0; slot < 4; slot++) begin : g_rotate
    always_ff @(posedge clk) begin
      data_rotation_q[slot] <= macro_rotation_q;
      frame_data_q[255 - 64 * slot -: 64] <= read_data_q[2'(slot) + data_rotation_q[slot]];
    end
  end

  // spread of the write pointers
  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_bit
      always_ff @(posedge clk) begin
        sample_binary_q[lane][bit_index] <= ^write_gray_sync[lane][6:bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 1; lane < 4; lane++) begin
      offset_q[lane - 1] <= sample_binary_q[lane] - sample_binary_q[0];
    end
    first_upper_q <= $signed(offset_q[0]) > 0 ? offset_q[0] : 7'd0;
    first_lower_q <= $signed(offset_q[0]) < 0 ? offset_q[0] : 7'd0;
    second_upper_q <= $signed(offset_q[1]) > $signed(offset_q[2]) ? offset_q[1] : offset_q[2];
    second_lower_q <= $signed(offset_q[1]) < $signed(offset_q[2]) ? offset_q[1] : offset_q[2];
    upper_q <= $signed(first_upper_q) > $signed(second_upper_q) ? first_upper_q : second_upper_q;
    lower_q <= $signed(first_lower_q) < $signed(second_lower_q) ? first_lower_q : second_lower_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      offset_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      bound_valid_q <= 1'b0;
      spread_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= aligned_q & all_ready;
      offset_valid_q <= aligned_q & sample_valid_q;
      pair_valid_q <= aligned_q & offset_valid_q;
      bound_valid_q <= aligned_q & pair_valid_q;
      spread_valid_q <= aligned_q & bound_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spread_q <= 7'd0;
    end else if (bound_valid_q) begin
      spread_q <= upper_q - lower_q;
    end
  end

  // lane status and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked_previous_q <= 4'd0;
      order_previous_q <= 4'd0;
      overflow_previous_q <= 4'd0;
    end else begin
      locked_previous_q <= locked_sync;
      order_previous_q <= order_sync;
      overflow_previous_q <= overflow_sync;
    end
  end

  assign lane_locked = locked_sync;
  assign lane_writing = wr_ready_sync;
  assign order_event = order_sync & ~order_previous_q;
  assign overflow_event = overflow_sync & ~overflow_previous_q;
  assign lock_lost_event = locked_previous_q & ~locked_sync;
  assign spread_event = spread_alarm;
  assign lane_stop_event = lane_dropped;
  assign realign_event = realign_start;

  // outputs
  assign fifo_read_enable = fifo_read_enable_q;
  assign fifo_read_address0 = read_binary_q[0][5:0];
  assign fifo_read_address1 = read_binary_q[1][5:0];
  assign fifo_read_address2 = read_binary_q[2][5:0];
  assign fifo_read_address3 = read_binary_q[3][5:0];
  assign read_gray0 = read_gray_q[0];
  assign read_gray1 = read_gray_q[1];
  assign read_gray2 = read_gray_q[2];
  assign read_gray3 = read_gray_q[3];
  assign rd_ready = rd_ready_q;
  assign rd_using = rd_using_q;
  assign frame_data = frame_data_q;
  assign frame_valid = frame_valid_q;
  assign frame_start = frame_start_q;
  assign aligned = aligned_q;
  assign spread = spread_q;

endmodule

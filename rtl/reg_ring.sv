module reg_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic [15:0] ring_in,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out,
  output logic        ring_out_frame,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [15:0] access_read_data,
  input  logic        access_error,
  input  logic        core_ready
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_POLL = 2'd3;

  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        in_command;
  logic [1:0]  word_index;
  logic        node_addressed;
  logic [1:0]  command_op;
  logic        poll_done;
  logic        last_done;
  logic        last_error;
  logic [15:0] result_data;

  logic        head_taken;
  logic [7:0]  head_hop;
  logic        head_selected;
  logic        own_word1;
  logic        own_word2;
  logic        own_word3;
  logic        access_op;
  logic        poll_op;
  logic        access_busy;
  logic        access_accept;
  logic        access_end;
  logic [15:0] access_status;
  logic [15:0] poll_status;
  logic [15:0] forward_word;

  // crossing from the core
  sync_bit u_sync_acknowledge (
    .clk      (ring_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_bit u_sync_core_ready (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // command decode
  assign head_taken = ring_in[13];
  assign head_hop = ring_in[7:0];
  assign head_selected = ring_in_frame & ~head_taken & (head_hop == 8'd0);

  assign own_word1 = in_command & node_addressed & ~ring_in_frame & (word_index == 2'd1);
  assign own_word2 = in_command & node_addressed & ~ring_in_frame & (word_index == 2'd2);
  assign own_word3 = in_command & node_addressed & ~ring_in_frame & (word_index == 2'd3);

  assign access_op = (command_op == OP_WRITE) | (command_op == OP_READ);
  assign poll_op = command_op == OP_POLL;

  // access decision
  // A stale acknowledge from an access cut by a ring reset has left the
  // synchronizer before the reset ends, because the core answers a request
  // within one ring cycle. The level handshake relies on that ratio.
  assign access_busy = access_request | acknowledge_sync;
  assign access_accept = own_word3 & access_op & core_ready_sync & ~access_busy;
  assign access_end = access_request & (acknowledge_sync | ~core_ready_sync);

  // status words
  // The request is cleared at the edge on which the node enters reset, so a
  // W3 on that edge must not report the access as accepted.
  assign access_status = {12'd0, 1'b0, ~core_ready_sync, access_busy, access_accept & ring_reset_n};
  assign poll_status = {12'd0, poll_done, poll_done & last_error, 2'b00};

  // forwarded word
  always_comb begin
    forward_word = ring_in;
    if (head_selected) begin
      forward_word[13] = 1'b1;
    end
    if (ring_in_frame & ~head_taken & (head_hop != 8'd0)) begin
      forward_word[7:0] = head_hop - 8'd1;
    end
    if (own_word2 & poll_op) begin
      forward_word = last_done ? result_data : 16'd0;
    end
    if (own_word3 & access_op) begin
      forward_word = access_status;
    end
    if (own_word3 & poll_op) begin
      forward_word = poll_status;
    end
    if (own_word3 & (command_op == 2'd0)) begin
      forward_word = {12'd0, last_done, last_done & last_error, 2'b00};
    end
  end

  // ring register
  always_ff @(posedge ring_clk) begin
    ring_out <= forward_word;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
    end
  end

  // word position
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_command <= 1'b0;
      word_index <= 2'd0;
    end else if (ring_in_frame) begin
      in_command <= 1'b1;
      word_index <= 2'd1;
    end else if (in_command) begin
      in_command <= word_index != 2'd3;
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      node_addressed <= 1'b0;
      command_op <= 2'd0;
    end else if (ring_in_frame) begin
      node_addressed <= head_selected;
      command_op <= ring_in[15:14];
    end
  end

  // A poll reports the done flag that it saw at word 2, so that word 3
  // never claims a completion whose read data word 2 did not carry.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      poll_done <= 1'b0;
    end else if (own_word2) begin
      poll_done <= last_done;
    end
  end

  // Words 1 and 2 are skipped while request is high. If request falls before
  // word 3, the acknowledge is still high in the synchronizer or core_ready is
  // still low, so the skipped words are never issued.
  always_ff @(posedge ring_clk) begin
    if (own_word1 & ~access_request) begin
      access_address <= ring_in;
    end
    if (own_word2 & ~access_request) begin
      access_write_data <= ring_in;
    end
    if (access_accept) begin
      access_write <= command_op == OP_WRITE;
    end
  end

  // request level
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      access_request <= 1'b0;
    end else if (access_accept) begin
      access_request <= 1'b1;
    end else if (access_end) begin
      access_request <= 1'b0;
    end
  end

  // result of the last access
  // An access also ends, with an error, when core_ready falls. The core may
  // have cleared its held read data and error by then, so neither is used.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      last_done <= 1'b0;
      last_error <= 1'b0;
    end else if (access_accept) begin
      last_done <= 1'b0;
      last_error <= 1'b0;
    end else if (access_end) begin
      last_done <= 1'b1;
      last_error <= ~core_ready_sync | access_error;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_end) begin
      result_data <= (access_write | ~core_ready_sync) ? 16'd0 : access_read_data;
    end
  end

endmodule

module otu_framer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] frame_data,
  input  logic         frame_valid,
  input  logic         frame_start,
  input  logic [6:0]   gmp_period,
  input  logic [11:0]  frame_cycles,
  input  logic         aligned,
  output logic [255:0] otu_data,
  output logic         otu_valid,
  output logic [8:0]   otu_word,
  output logic         otu_frame_start,
  output logic [6:0]   otu_omfi,
  output logic [6:0]   otu_period,
  output logic         otu_in_frame,
  output logic         oof,
  output logic         lof,
  output logic         oom,
  output logic [7:0]   mfas,
  output logic [6:0]   omfi_last,
  output logic         oof_event,
  output logic         lof_event,
  output logic         oom_event,
  output logic         framer_realign,
  output logic [6:0]   next_omfi,
  output logic [6:0]   next_period
);

  localparam logic [47:0] FAS = 48'hF6F6F6_282828;
  localparam logic [8:0]  LAST_WORD = 9'd509;
  localparam logic [8:0]  OMFI_WORD = 9'd382;
  localparam logic [6:0]  FULL_PERIOD = 7'd80;
  localparam logic [4:0]  LAST_LOF_PERIOD = 5'd23;

  // A reset loads the timers with the register's reset value from here rather
  // than from the register, which takes the same reset edge on its gated clock.
  localparam logic [11:0] RESET_FRAME_CYCLES = 12'd1314;

  // The key of word 0 is taken to start 48 bits ahead of the MFAS, over the
  // unscrambled FAS, so that every word advances it by 256 bits. The value is
  // the all-ones start of the key run back by 48 steps.
  localparam logic [15:0] KEY_START = 16'h29E3;

  // Each key bit of a word is the XOR of some of the 16 key bits that start
  // it, by k[n] = k[n-1] ^ k[n-3] ^ k[n-12] ^ k[n-16]. Entry 16 + i gives bit
  // i of the word's key and entries 15 to 0 give the start of the next word.
  function automatic logic [271:0][15:0] key_taps();
    logic [271:0][15:0] taps;
    taps = '0;
    for (int i = 0; i < 16; i++) begin
      taps[256 + i] = 16'd1 << i;
    end
    for (int i = 255; i >= 0; i--) begin
      taps[i] = taps[i + 1] ^ taps[i + 3] ^ taps[i + 12] ^ taps[i + 16];
    end
    return taps;
  endfunction

  localparam logic [271:0][15:0] KEY_TAPS = key_taps();

  function automatic logic [6:0] omfi_increment(input logic [6:0] value, input logic [6:0] period);
    logic [7:0] sum;
    sum = {1'b0, value} + 8'd1;
    return (sum >= {1'b0, period}) ? 7'd0 : sum[6:0];
  endfunction

  // A received OMFI of P or more has no successor, so the frame after it is errored too.
  function automatic logic [7:0] omfi_successor(input logic [7:0] value, input logic [6:0] period);
    logic [7:0] sum;
    sum = value + 8'd1;
    if (value >= {1'b0, period}) begin
      return 8'd0;
    end
    return {1'b1, (sum == {1'b0, period}) ? 7'd0 : sum[6:0]};
  endfunction

  logic [8:0]   word_q;
  logic [15:0]  key_state_q;
  logic [8:0]   word_index;
  logic         first_word;
  logic [15:0]  key_state;
  logic [255:0] key;
  logic [15:0]  key_state_next;
  logic [255:0] scramble_mask;

  logic         fas_error;
  logic [2:0]   fas_run_q;
  logic         oof_next;
  logic [2:0]   fas_run_next;
  logic         frame_seen;
  logic [12:0]  gap_left_q;
  logic         frame_timeout;
  logic [11:0]  period_left_q;
  logic [4:0]   period_count_q;
  logic         period_end;
  logic         lof_change;

  logic [6:0]   next_omfi_q;
  logic [6:0]   next_omfi_start;
  logic [6:0]   frame_period;
  logic         period_taken_q;
  logic [6:0]   taken_period_q;
  logic         aligned_q;
  logic         position_q;

  logic         mfas_error_q;
  logic [7:0]   follow_q;
  logic [7:0]   source_follow_q;
  logic [7:0]   successor;
  logic [7:0]   source_successor;
  logic [2:0]   oom_run_q;
  logic [7:0]   mfas_received;
  logic [7:0]   omfi_received;
  logic         omfi_word;
  logic         mfas_in_sequence;
  logic         omfi_in_sequence;
  logic         source_in_sequence;
  logic         take_received;
  logic         take_source;
  logic         followed_q;
  logic         frame_errored;

  // word position
  assign word_index = (frame_start || word_q == LAST_WORD) ? 9'd0 : word_q + 9'd1;
  assign first_word = word_index == 9'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_q <= LAST_WORD;
    end else if (frame_valid) begin
      word_q <= word_index;
    end
  end

  // frame synchronous descrambler
  assign key_state = first_word ? KEY_START : key_state_q;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      key[i] = ^(key_state & KEY_TAPS[16 + i]);
    end
    for (int i = 0; i < 16; i++) begin
      key_state_next[i] = ^(key_state & KEY_TAPS[i]);
    end
  end

  assign scramble_mask = first_word ? {48'd0, {208{1'b1}}} : {256{1'b1}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_state_q <= KEY_START;
    end else if (frame_valid) begin
      key_state_q <= key_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      otu_data <= frame_data ^ (key & scramble_mask);
    end
  end

  // frame alignment
  assign fas_error = frame_data[255:208] != FAS;
  assign frame_seen = frame_valid & first_word;

  always_comb begin
    oof_next = oof;
    fas_run_next = 3'd0;
    if (oof && !fas_error) begin
      fas_run_next = fas_run_q + 3'd1;
      if (fas_run_q == 3'd1) begin
        oof_next = 1'b0;
        fas_run_next = 3'd0;
      end
    end else if (!oof && fas_error) begin
      fas_run_next = fas_run_q + 3'd1;
      if (fas_run_q == 3'd4) begin
        oof_next = 1'b1;
        fas_run_next = 3'd0;
      end
    end
  end

  // missing frame starts
  assign frame_timeout = !frame_seen && gap_left_q == 13'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_left_q <= {RESET_FRAME_CYCLES, 1'b0};
    end else if (frame_seen || frame_timeout) begin
      gap_left_q <= {frame_cycles, 1'b0};
    end else begin
      gap_left_q <= gap_left_q - 13'd1;
    end
  end

  // The deskew is already realigning when frames stop, so an OOF taken on a
  // missing frame start requests no realignment of its own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oof <= 1'b1;
      fas_run_q <= 3'd0;
      oof_event <= 1'b0;
      framer_realign <= 1'b0;
    end else if (frame_seen) begin
      oof <= oof_next;
      fas_run_q <= fas_run_next;
      oof_event <= oof_next && !oof;
      framer_realign <= oof_next && !oof;
    end else if (frame_timeout) begin
      oof <= 1'b1;
      fas_run_q <= 3'd0;
      oof_event <= !oof;
      framer_realign <= 1'b0;
    end else begin
      oof_event <= 1'b0;
      framer_realign <= 1'b0;
    end
  end

  // loss of frame timer
  assign period_end = period_left_q == 12'd1;
  assign lof_change = period_end && period_count_q == LAST_LOF_PERIOD;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_left_q <= RESET_FRAME_CYCLES;
      period_count_q <= 5'd0;
      lof <= 1'b1;
      lof_event <= 1'b0;
    end else if (oof == lof) begin
      period_left_q <= frame_cycles;
      period_count_q <= 5'd0;
      lof_event <= 1'b0;
    end else if (lof_change) begin
      period_left_q <= frame_cycles;
      period_count_q <= 5'd0;
      lof <= oof;
      lof_event <= oof;
    end else if (period_end) begin
      period_left_q <= frame_cycles;
      period_count_q <= period_count_q + 5'd1;
      lof_event <= 1'b0;
    end else begin
      period_left_q <= period_left_q - 12'd1;
      lof_event <= 1'b0;
    end
  end

  // word tags, held between valid words
  assign next_omfi_start = omfi_increment(next_omfi_q, frame_period);
  assign frame_period = (next_omfi_q == 7'd0) ? gmp_period :
                        period_taken_q ? taken_period_q : otu_period;
  assign next_omfi = next_omfi_q;
  assign next_period = frame_period;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      otu_valid <= 1'b0;
      otu_word <= 9'd0;
      otu_frame_start <= 1'b0;
      otu_omfi <= 7'd0;
      otu_period <= FULL_PERIOD;
      otu_in_frame <= 1'b0;
    end else begin
      otu_valid <= frame_valid;
      if (frame_valid) begin
        otu_word <= word_index;
        otu_frame_start <= first_word;
      end
      if (frame_valid && first_word) begin
        otu_omfi <= next_omfi_q;
        otu_period <= frame_period;
      end
      if (frame_timeout) begin
        otu_in_frame <= 1'b0;
      end else if (frame_valid && first_word) begin
        otu_in_frame <= !oof_next && position_q;
      end
    end
  end

  // multiframe alignment
  assign mfas_received = otu_data[207:200];
  assign omfi_received = otu_data[7:0];
  assign omfi_word = otu_valid && otu_word == OMFI_WORD;
  assign mfas_in_sequence = mfas_received == mfas + 8'd1;
  assign omfi_in_sequence = follow_q[7] && omfi_received == {1'b0, follow_q[6:0]};
  assign source_in_sequence = source_follow_q[7] && omfi_received == {1'b0, source_follow_q[6:0]};
  assign successor = omfi_successor(omfi_received, otu_period);
  assign source_successor = omfi_successor(omfi_received, gmp_period);
  assign frame_errored = mfas_error_q || !omfi_in_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mfas <= 8'd0;
      mfas_error_q <= 1'b0;
    end else if (otu_valid && otu_frame_start) begin
      mfas <= mfas_received;
      mfas_error_q <= !mfas_in_sequence;
    end
  end

  // A source that runs GMP_PERIOD while the framer runs another P can keep
  // the expected OMFI away from 0 for good. Once the framer has followed the
  // source, two received values in sequence under GMP_PERIOD and not under
  // the P in use therefore replace the P in use, as they do whenever the
  // framer takes a position.
  assign take_received = omfi_in_sequence && successor[7];
  assign take_source = source_in_sequence && source_successor[7] &&
                       (!position_q || (!take_received && followed_q));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      omfi_last <= 7'd0;
      follow_q <= 8'd0;
      source_follow_q <= 8'd0;
      followed_q <= 1'b0;
    end else if (omfi_word) begin
      omfi_last <= omfi_received[6:0];
      follow_q <= take_source ? source_successor : successor;
      source_follow_q <= source_successor;
      followed_q <= take_received;
    end
  end

  // The expected OMFI runs on by itself and follows the received value only
  // after two in sequence, so one errored OMFI byte moves no period boundary.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_omfi_q <= 7'd0;
      period_taken_q <= 1'b0;
      taken_period_q <= FULL_PERIOD;
    end else if (frame_valid && first_word) begin
      next_omfi_q <= next_omfi_start;
      period_taken_q <= 1'b0;
    end else if (omfi_word && take_source) begin
      next_omfi_q <= source_successor[6:0];
      period_taken_q <= 1'b1;
      taken_period_q <= gmp_period;
    end else if (omfi_word && take_received) begin
      next_omfi_q <= successor[6:0];
    end
  end

  // After an OOF or a loss of alignment no frame is in frame until the
  // expected OMFI has taken a received value. The first frames after a reset
  // count from a multiframe start instead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_q <= 1'b0;
      position_q <= 1'b1;
    end else begin
      aligned_q <= aligned;
      if (oof_event || (aligned_q && !aligned)) begin
        position_q <= 1'b0;
      end else if (omfi_word && !oof && aligned && (take_received || take_source)) begin
        position_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oom <= 1'b0;
      oom_run_q <= 3'd0;
      oom_event <= 1'b0;
    end else if (omfi_word && otu_in_frame) begin
      oom_event <= 1'b0;
      if (oom == frame_errored) begin
        oom_run_q <= 3'd0;
      end else if (oom && oom_run_q == 3'd1) begin
        oom <= 1'b0;
        oom_run_q <= 3'd0;
      end else if (!oom && oom_run_q == 3'd4) begin
        oom <= 1'b1;
        oom_run_q <= 3'd0;
        oom_event <= 1'b1;
      end else begin
        oom_run_q <= oom_run_q + 3'd1;
      end
    end else begin
      oom_event <= 1'b0;
    end
  end

endmodule

// release 1.x's framer, rtl/otu_framer.sv at commit 738dba3 (release 1.3) with the module renamed, for the lockstep case
module otu_framer_release_1 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] frame_data,
  input  logic         frame_valid,
  input  logic         frame_start,
  input  logic [6:0]   gmp_period,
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
  output logic         framer_realign
);

  localparam logic [47:0] FAS = 48'hF6F6F6_282828;
  localparam logic [8:0]  LAST_WORD = 9'd509;
  localparam logic [8:0]  OMFI_WORD = 9'd382;
  localparam logic [6:0]  FULL_PERIOD = 7'd80;
  localparam logic [11:0] LAST_GAP_CYCLE = 12'd2627;
  localparam logic [10:0] LAST_PERIOD_CYCLE = 11'd1313;
  localparam logic [4:0]  LAST_LOF_PERIOD = 5'd23;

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

  function automatic logic [6:0] omfi_increment(input logic [7:0] value, input logic [6:0] period);
    logic [7:0] sum;
    sum = value + 8'd1;
    return (sum >= {1'b0, period}) ? 7'd0 : sum[6:0];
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
  logic [11:0]  frame_gap_q;
  logic         frame_timeout;
  logic [10:0]  period_cycle_q;
  logic [4:0]   period_count_q;
  logic         period_end;
  logic         lof_change;

  logic [6:0]   next_omfi_q;
  logic [6:0]   next_omfi_start;
  logic [6:0]   frame_period;

  logic         mfas_error_q;
  logic [6:0]   omfi_follow_q;
  logic [6:0]   omfi_follow;
  logic [2:0]   oom_run_q;
  logic [7:0]   mfas_received;
  logic [7:0]   omfi_received;
  logic         mfas_in_sequence;
  logic         omfi_in_sequence;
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
  assign frame_timeout = !frame_seen && frame_gap_q == LAST_GAP_CYCLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_gap_q <= 12'd0;
    end else if (frame_seen || frame_timeout) begin
      frame_gap_q <= 12'd0;
    end else begin
      frame_gap_q <= frame_gap_q + 12'd1;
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
  assign period_end = period_cycle_q == LAST_PERIOD_CYCLE;
  assign lof_change = period_end && period_count_q == LAST_LOF_PERIOD;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_cycle_q <= 11'd0;
      period_count_q <= 5'd0;
      lof <= 1'b1;
      lof_event <= 1'b0;
    end else if (oof == lof) begin
      period_cycle_q <= 11'd0;
      period_count_q <= 5'd0;
      lof_event <= 1'b0;
    end else if (lof_change) begin
      period_cycle_q <= 11'd0;
      period_count_q <= 5'd0;
      lof <= oof;
      lof_event <= oof;
    end else if (period_end) begin
      period_cycle_q <= 11'd0;
      period_count_q <= period_count_q + 5'd1;
      lof_event <= 1'b0;
    end else begin
      period_cycle_q <= period_cycle_q + 11'd1;
      lof_event <= 1'b0;
    end
  end

  // word tags, held between valid words
  assign next_omfi_start = omfi_increment({1'b0, next_omfi_q}, frame_period);
  assign frame_period = (next_omfi_q == 7'd0) ? gmp_period : otu_period;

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
        otu_in_frame <= !oof_next;
      end
    end
  end

  // multiframe alignment
  assign mfas_received = otu_data[207:200];
  assign omfi_received = otu_data[7:0];
  assign mfas_in_sequence = mfas_received == mfas + 8'd1;
  assign omfi_in_sequence = omfi_received == {1'b0, omfi_follow_q};
  assign omfi_follow = omfi_increment(omfi_received, otu_period);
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      omfi_last <= 7'd0;
      omfi_follow_q <= 7'd0;
    end else if (otu_valid && otu_word == OMFI_WORD) begin
      omfi_last <= omfi_received[6:0];
      omfi_follow_q <= omfi_follow;
    end
  end

  // The expected OMFI runs on by itself and follows the received value only
  // after two in sequence, so one errored OMFI byte moves no period boundary.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_omfi_q <= 7'd0;
    end else if (frame_valid && first_word) begin
      next_omfi_q <= next_omfi_start;
    end else if (otu_valid && otu_word == OMFI_WORD && omfi_in_sequence) begin
      next_omfi_q <= omfi_follow;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oom <= 1'b0;
      oom_run_q <= 3'd0;
      oom_event <= 1'b0;
    end else if (otu_valid && otu_word == OMFI_WORD && otu_in_frame) begin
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

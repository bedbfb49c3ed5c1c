module odu_deframer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] odu_data,
  input  logic         odu_valid,
  input  logic         odu_compressed,
  input  logic         odu_break,
  output logic [127:0] pay_data,
  output logic         pay_valid,
  output logic         pay_in_frame,
  output logic         bwr_valid,
  output logic         bwr_ind,
  output logic         bwr_rp,
  output logic         bwr_tscc,
  output logic         bwr_ncs,
  output logic         bwr_tsgs,
  output logic         bwr_crc_error,
  output logic         in_frame,
  output logic [7:0]   payload_type,
  output logic         pt_mismatch,
  output logic         oof_event
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  localparam logic [7:0] STANDARD_LAST_WORD = 8'd238;
  localparam logic [7:0] COMPRESSED_LAST_WORD = 8'd29;
  localparam logic [2:0] OOF_MISSES = 3'd5;
  localparam logic [7:0] PT_GFP = 8'h05;
  localparam logic [7:0] CRC_POLYNOMIAL = 8'h0d;

  logic         valid_q;
  logic         primed_q;
  logic         compressed_q;
  logic [127:0] word_q;
  logic [127:0] previous_q;
  logic [1:0]   state_q;
  logic [3:0]   offset_q [5];
  logic [7:0]   word_count_q;
  logic [1:0]   row_q;
  logic [2:0]   misses_q;
  logic         overhead_q;
  logic [1:0]   overhead_row_q;
  logic [7:0]   mfas_q;
  logic [7:0]   bw1_q;
  logic [7:0]   bw2_q;
  logic [7:0]   bw3_q;
  logic         bwr_check_q;
  logic [7:0]   psi_q;
  logic         pt_check_q;

  logic [255:0] window;
  logic [20:0]  byte_f6;
  logic [20:0]  byte_28;
  logic [15:0]  fas_match;
  logic         fas_found;
  logic [3:0]   found_offset;
  logic [7:0]   window_byte [32];
  logic [7:0]   shift8 [24];
  logic [7:0]   shift4 [20];
  logic [7:0]   shift2 [18];
  logic [127:0] aligned;
  logic [7:0]   last_word;
  logic         frame_start;
  logic         fas_good;
  logic [7:0]   overhead_mfas;
  logic [7:0]   overhead_column15;
  logic         bwr_good;

  function automatic logic [7:0] crc8(input logic [15:0] data);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 15; i >= 0; i--) begin
      if (crc[7] ^ data[i]) begin
        crc = {crc[6:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // input words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      primed_q <= 1'b0;
      compressed_q <= 1'b0;
    end else begin
      valid_q <= odu_valid;
      primed_q <= primed_q | valid_q;
      compressed_q <= odu_compressed;
    end
  end

  always_ff @(posedge clk) begin
    if (odu_valid) begin
      word_q <= odu_data;
      previous_q <= word_q;
    end
  end

  // fas at every byte offset of the older word
  assign window = {previous_q, word_q};

  always_comb begin
    for (int b = 0; b < 21; b++) begin
      byte_f6[b] = window[255 - 8 * b -: 8] == 8'hf6;
      byte_28[b] = window[255 - 8 * b -: 8] == 8'h28;
    end
    for (int o = 0; o < 16; o++) begin
      fas_match[o] = byte_f6[o] & byte_f6[o + 1] & byte_f6[o + 2] & byte_28[o + 3] & byte_28[o + 4] & byte_28[o + 5];
    end
  end

  always_comb begin
    found_offset = 4'd0;
    for (int o = 15; o >= 0; o--) begin
      if (fas_match[o]) begin
        found_offset = 4'(o);
      end
    end
  end

  assign fas_found = |fas_match;
  assign fas_good = fas_match[offset_q[0]];

  // frame position
  assign last_word = compressed_q ? COMPRESSED_LAST_WORD : STANDARD_LAST_WORD;
  assign frame_start = (word_count_q == 8'd0) & (row_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= HUNT;
      offset_q <= '{default: 4'd0};
      word_count_q <= 8'd0;
      row_q <= 2'd0;
      misses_q <= 3'd0;
      oof_event <= 1'b0;
    end else if (odu_break) begin
      // The OTU4 stream was cut upstream, so the ODUflex stream has a gap.
      // Hunt again at once, so that a packet across the gap is cut.
      state_q <= HUNT;
      misses_q <= 3'd0;
      oof_event <= state_q == SYNC;
    end else begin
      oof_event <= 1'b0;
      if (valid_q & primed_q) begin
        if (state_q == HUNT) begin
          if (fas_found) begin
            state_q <= PRESYNC;
            offset_q <= '{default: found_offset};
            word_count_q <= 8'd1;
            row_q <= 2'd0;
          end
        end else begin
          if (word_count_q == last_word) begin
            word_count_q <= 8'd0;
            row_q <= row_q + 2'd1;
          end else begin
            word_count_q <= word_count_q + 8'd1;
          end
          if (frame_start & (state_q == PRESYNC)) begin
            state_q <= fas_good ? SYNC : HUNT;
          end
          if (frame_start & (state_q == SYNC)) begin
            if (fas_good) begin
              misses_q <= 3'd0;
            end else if (misses_q == OOF_MISSES - 3'd1) begin
              misses_q <= 3'd0;
              state_q <= HUNT;
              oof_event <= 1'b1;
            end else begin
              misses_q <= misses_q + 3'd1;
            end
          end
        end
      end
    end
  end

  assign in_frame = state_q == SYNC;

  // 16-byte realignment
  // The offset is held in five equal copies: one selects the FAS check and
  // the others each drive a quarter of every shifter stage, to keep fanout low.
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      window_byte[b] = window[255 - 8 * b -: 8];
    end
    for (int b = 0; b < 24; b++) begin
      shift8[b] = offset_q[1 + b / 6][3] ? window_byte[b + 8] : window_byte[b];
    end
    for (int b = 0; b < 20; b++) begin
      shift4[b] = offset_q[1 + b / 5][2] ? shift8[b + 4] : shift8[b];
    end
    for (int b = 0; b < 18; b++) begin
      shift2[b] = offset_q[1 + b / 5][1] ? shift4[b + 2] : shift4[b];
    end
    for (int b = 0; b < 16; b++) begin
      aligned[127 - 8 * b -: 8] = offset_q[1 + b / 4][0] ? shift2[b + 1] : shift2[b];
    end
  end

  always_ff @(posedge clk) begin
    pay_data <= aligned;
  end

  // The first word of every row is overhead. It is dropped from the payload
  // and read from the output register a cycle later. Row 1 of the frame that
  // confirms the alignment is read while still in PRESYNC, so that its BWR
  // overhead counts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pay_valid <= 1'b0;
      pay_in_frame <= 1'b0;
      overhead_q <= 1'b0;
      overhead_row_q <= 2'd0;
    end else begin
      pay_valid <= valid_q & in_frame & (word_count_q != 8'd0);
      pay_in_frame <= in_frame;
      overhead_q <= valid_q & (state_q != HUNT) & (word_count_q == 8'd0);
      overhead_row_q <= row_q;
    end
  end

  // overhead bytes: mfas in column 7, bwr and psi in column 15
  assign overhead_mfas = pay_data[79:72];
  assign overhead_column15 = pay_data[15:8];

  always_ff @(posedge clk) begin
    if (overhead_q & (overhead_row_q == 2'd0)) begin
      mfas_q <= overhead_mfas;
      bw1_q <= overhead_column15;
    end
    if (overhead_q & (overhead_row_q == 2'd1)) begin
      bw2_q <= overhead_column15;
    end
    if (overhead_q & (overhead_row_q == 2'd2)) begin
      bw3_q <= overhead_column15;
    end
    if (overhead_q & (overhead_row_q == 2'd3)) begin
      psi_q <= overhead_column15;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bwr_check_q <= 1'b0;
      pt_check_q <= 1'b0;
    end else begin
      bwr_check_q <= overhead_q & pay_in_frame & (overhead_row_q == 2'd2);
      pt_check_q <= overhead_q & pay_in_frame & (overhead_row_q == 2'd3) & (mfas_q == 8'd0);
    end
  end

  // bwr overhead
  assign bwr_good = crc8({bw1_q, bw2_q}) == bw3_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bwr_valid <= 1'b0;
      bwr_crc_error <= 1'b0;
      bwr_rp <= 1'b0;
      bwr_tscc <= 1'b0;
      bwr_ncs <= 1'b0;
      bwr_tsgs <= 1'b0;
      bwr_ind <= 1'b0;
    end else begin
      bwr_valid <= bwr_check_q & bwr_good;
      bwr_crc_error <= bwr_check_q & ~bwr_good;
      if (bwr_check_q & bwr_good) begin
        bwr_rp <= bw1_q[7];
        bwr_tscc <= bw1_q[6];
        bwr_ncs <= bw1_q[5];
        bwr_tsgs <= bw1_q[4];
        bwr_ind <= bw1_q[3];
      end
    end
  end

  // payload type from psi byte 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_type <= 8'd0;
      pt_mismatch <= 1'b0;
    end else if (pt_check_q) begin
      payload_type <= psi_q;
      pt_mismatch <= psi_q != PT_GFP;
    end
  end

endmodule

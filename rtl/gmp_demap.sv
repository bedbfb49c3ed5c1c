module gmp_demap (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] otu_data,
  input  logic         otu_valid,
  input  logic [8:0]   otu_word,
  input  logic         otu_frame_start,
  input  logic [6:0]   otu_omfi,
  input  logic [6:0]   otu_period,
  input  logic         otu_in_frame,
  input  logic [6:0]   next_omfi,
  input  logic [6:0]   next_period,
  input  logic [79:0]  mask_pending,
  input  logic         mask_pending_valid,
  input  logic [13:0]  predicted_cm,
  output logic         mask_pending_ack,
  output logic [127:0] odu_data,
  output logic         odu_valid,
  output logic         odu_compressed,
  output logic         period_boundary,
  output logic         jc_valid,
  output logic [13:0]  jc_cm,
  output logic         jc_corrected,
  output logic         jc_uncorrectable,
  output logic         lcr_valid,
  output logic [1:0]   lcr_ctrl,
  output logic [6:0]   lcr_tpid,
  output logic         lcr_tsgs,
  output logic         lcr_crc_error,
  output logic [79:0]  active_mask,
  output logic [13:0]  cm_current
);

  localparam logic [1:0] HALF_NONE = 2'd0;
  localparam logic [1:0] HALF_HEAD = 2'd1;
  localparam logic [1:0] HALF_ALL = 2'd2;
  localparam logic [6:0] FULL_PERIOD = 7'd80;
  localparam logic [6:0] SLOTS = 7'd80;

  // CRC-8 with generator x^8 + x^3 + x^2 + 1, most significant bit first
  function automatic logic [7:0] crc8(input logic [15:0] message);
    logic [7:0] remainder;
    remainder = 8'd0;
    for (int i = 15; i >= 0; i--) begin
      remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ message[i]) ? 8'h0D : 8'h00);
    end
    return remainder;
  endfunction

  // slot columns 17 to 3,816 of the four rows, as the upper and lower half of each word
  function automatic logic [3:0] word_halves(input logic [8:0] word);
    if ((word >= 9'd1 && word <= 9'd118) || (word >= 9'd128 && word <= 9'd245) ||
        (word >= 9'd256 && word <= 9'd373) || (word >= 9'd383 && word <= 9'd500)) begin
      return {HALF_ALL, HALF_ALL};
    end else if (word == 9'd119 || word == 9'd374) begin
      return {HALF_HEAD, HALF_NONE};
    end else if (word == 9'd246 || word == 9'd501) begin
      return {HALF_ALL, HALF_HEAD};
    end else if (word == 9'd0 || word == 9'd255) begin
      return {HALF_NONE, HALF_ALL};
    end
    return {HALF_NONE, HALF_NONE};
  endfunction

  function automatic logic [2:0] half_groups(input logic [1:0] half_class);
    case (half_class)
      HALF_ALL: return 3'd2;
      HALF_HEAD: return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  logic             word_start;
  logic             period_start;
  logic             frame_load;
  logic [13:0]      pserver_q;

  logic [6:0]       offset_omfi_q;
  logic [6:0]       offset_period_q;
  logic [13:0]      offset_cm_q;
  logic             offset_busy_q;
  logic             offset_scale_q;
  logic [3:0]       offset_bit_q;
  logic [6:0]       offset_residue_q;
  logic [15:0]      offset_cm_bits;
  logic [7:0]       residue_sum;
  logic [6:0]       residue_less;
  logic [6:0]       residue_least;
  logic [6:0]       residue_next;
  logic [13:0]      frame_offset_q;
  logic [13:0]      start_offset_q;

  logic [3:0]       halves_ahead_q;
  logic [3:0]       halves;
  logic [1:0]       upper_class;
  logic [1:0]       lower_class;
  logic [3:0]       phase_q;
  logic [3:0]       phase_base;
  logic [3:0]       upper_phase;
  logic [3:0]       lower_phase;
  logic [3:0]       phase_sum;

  logic             lower_pending_q;
  logic [3:0]       lower_phase_q;
  logic [1:0]       lower_class_q;
  logic             half_valid_q;
  logic [3:0]       half_phase_q;
  logic [1:0]       half_class_q;
  logic [127:0]     half_data_q;

  logic [95:0]      mask_window;
  logic [15:0]      payload;
  logic             boundary_taken;
  logic [15:0]      select;
  logic             current_data_q;
  logic [14:0]      entity_level_q;
  logic [14:0]      data_step_q;
  logic             entity_first_q;
  logic             entity_pending_q;

  logic [15:0]      select_q;
  logic [15:0][7:0] select_data_q;
  logic [15:0][3:0] gap;
  logic [4:0]       select_count;
  logic [15:0][3:0] gap_q;
  logic [4:0]       select_count_q;
  logic [15:0][7:0] gap_data_q;
  logic [15:0][7:0] packed_data;

  logic [15:0][7:0] compact_data_q;
  logic [4:0]       compact_count_q;
  logic [3:0]       fill_q;
  logic [15:0][7:0] residual_q;
  logic [31:0][7:0] spread;
  logic [31:0][7:0] merged;
  logic [4:0]       fill_total;

  logic [6:0]       highest_slot;
  logic [6:0]       highest_slot_q;
  logic             jc_frame;
  logic [7:0]       rc1_q;
  logic [7:0]       rc2_q;
  logic [7:0]       rc3_q;
  logic [7:0]       jc1_q;
  logic [7:0]       jc2_q;
  logic [7:0]       jc3_q;
  logic             check_q;
  logic             decode_q;
  logic [7:0]       jc_syndrome_q;
  logic [7:0]       lcr_syndrome_q;
  logic [15:0]      jc_flip;
  logic             check_bit_error;
  logic [13:0]      cm_fixed;
  logic             jc_correctable;
  logic             settle_q;
  logic [13:0]      cm_fixed_q;
  logic             jc_correctable_q;
  logic             jc_errored_q;
  logic             lcr_good_q;
  logic             cm_bad;

  // period boundary
  assign word_start = otu_valid && otu_frame_start;
  assign frame_load = word_start && otu_in_frame;
  assign period_start = frame_load && otu_omfi == 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pserver_q <= 14'd15200;
    end else if (word_start) begin
      pserver_q <= otu_period * 14'd190;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_mask <= 80'd0;
      cm_current <= 14'd0;
      odu_compressed <= 1'b0;
      period_boundary <= 1'b0;
      mask_pending_ack <= 1'b0;
    end else begin
      period_boundary <= period_start;
      mask_pending_ack <= period_start && mask_pending_valid;
      if (period_start) begin
        cm_current <= jc_cm;
        odu_compressed <= otu_period != FULL_PERIOD;
      end
      if (period_start && mask_pending_valid) begin
        active_mask <= mask_pending;
      end
    end
  end

  // slot phase of each half
  // The phase is the slot number (k mod 80) of byte 0 of a half, counted as if
  // the overhead bytes ahead of a row's first slot byte were slots too, and
  // kept in units of 8 bytes. Every word carries 0, 8, 16, 24 or 32 slot
  // bytes and rows start at byte 0 or 16 of a word, so no phase falls between.
  // The halves of a word are looked up one word ahead, off the timed path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halves_ahead_q <= {HALF_NONE, HALF_NONE};
    end else if (otu_valid) begin
      halves_ahead_q <= word_halves(otu_word + 9'd1);
    end
  end

  assign halves = otu_frame_start ? word_halves(9'd0) : halves_ahead_q;
  assign upper_class = halves[3:2];
  assign lower_class = halves[1:0];
  assign phase_base = otu_frame_start ? 4'd0 : phase_q;
  assign upper_phase = (upper_class != HALF_NONE) ? phase_base :
                       (phase_base >= 4'd2) ? phase_base - 4'd2 : phase_base + 4'd8;
  assign lower_phase = (upper_phase >= 4'd8) ? upper_phase - 4'd8 : upper_phase + 4'd2;
  assign phase_sum = phase_base + {1'b0, half_groups(upper_class)} + {1'b0, half_groups(lower_class)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= 4'd0;
    end else if (otu_valid) begin
      phase_q <= (phase_sum >= 4'd10) ? phase_sum - 4'd10 : phase_sum;
    end
  end

  // half words
  // The upper half is taken in the cycle of otu_valid and the lower half in
  // the next, because the framer holds otu_data until its next valid word and
  // words are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lower_pending_q <= 1'b0;
      lower_phase_q <= 4'd0;
      lower_class_q <= HALF_NONE;
      half_valid_q <= 1'b0;
      half_phase_q <= 4'd0;
      half_class_q <= HALF_NONE;
    end else begin
      lower_pending_q <= otu_valid && otu_in_frame;
      half_valid_q <= (otu_valid && otu_in_frame) || lower_pending_q;
      if (otu_valid) begin
        lower_phase_q <= lower_phase;
        lower_class_q <= lower_class;
        half_phase_q <= upper_phase;
        half_class_q <= upper_class;
      end else if (lower_pending_q) begin
        half_phase_q <= lower_phase_q;
        half_class_q <= lower_class_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    half_data_q <= lower_pending_q ? otu_data[127:0] : otu_data[255:128];
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) otu_valid |=> !otu_valid);

  // byte selection
  // Byte i of the half is element 15 - i of the vectors from here on. A new
  // entity starts at byte 0 of a half of phase 0 and at byte 8 of phase 9.
  assign mask_window = {active_mask[15:0], active_mask} >> {half_phase_q, 3'd0};

  always_comb begin
    case (half_class_q)
      HALF_ALL: payload = 16'hFFFF;
      HALF_HEAD: payload = 16'hFF00;
      default: payload = 16'h0000;
    endcase
  end

  assign boundary_taken = half_valid_q &&
                          ((half_phase_q == 4'd0 && half_class_q != HALF_NONE) ||
                           (half_phase_q == 4'd9 && half_class_q == HALF_ALL));

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (boundary_taken && (half_phase_q == 4'd0 || i >= 8)) begin
        select[15 - i] = half_valid_q && payload[15 - i] && mask_window[i] && !entity_level_q[14];
      end else begin
        select[15 - i] = half_valid_q && payload[15 - i] && mask_window[i] && current_data_q;
      end
    end
  end

  // start of the running sum of the next frame
  // Frame o of a period ends with entity 190 o, and (190 o Cm) mod Pserver is
  // 190 ((o Cm) mod P). The residue is built one bit of Cm a cycle for the
  // framer's next frame, well before that frame's first word, and kept until
  // the inputs change.
  assign offset_cm_bits = {2'd0, offset_cm_q};
  assign residue_sum = {offset_residue_q, 1'b0} + (offset_cm_bits[offset_bit_q] ? {1'b0, offset_omfi_q} : 8'd0);
  assign residue_less = residue_sum[6:0] - offset_period_q;
  assign residue_least = residue_sum[6:0] - {offset_period_q[5:0], 1'b0};
  assign residue_next = (residue_sum >= {offset_period_q, 1'b0}) ? residue_least :
                        (residue_sum >= {1'b0, offset_period_q}) ? residue_less : residue_sum[6:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset_omfi_q <= 7'd0;
      offset_period_q <= FULL_PERIOD;
      offset_cm_q <= 14'd0;
      offset_busy_q <= 1'b0;
      offset_scale_q <= 1'b0;
      offset_bit_q <= 4'd0;
      offset_residue_q <= 7'd0;
      frame_offset_q <= 14'd0;
    end else if (next_omfi != offset_omfi_q || next_period != offset_period_q || cm_current != offset_cm_q) begin
      offset_omfi_q <= next_omfi;
      offset_period_q <= next_period;
      offset_cm_q <= cm_current;
      offset_busy_q <= 1'b1;
      offset_scale_q <= 1'b0;
      offset_bit_q <= 4'd13;
      offset_residue_q <= 7'd0;
    end else if (offset_busy_q) begin
      offset_residue_q <= residue_next;
      offset_bit_q <= offset_bit_q - 4'd1;
      if (offset_bit_q == 4'd0) begin
        offset_busy_q <= 1'b0;
        offset_scale_q <= 1'b1;
      end
    end else if (offset_scale_q) begin
      offset_scale_q <= 1'b0;
      frame_offset_q <= offset_residue_q * 14'd190;
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   frame_load && otu_omfi != 7'd0 |-> !offset_busy_q && !offset_scale_q && offset_omfi_q == otu_omfi &&
                   offset_period_q == otu_period && offset_cm_q == cm_current);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_offset_q <= 14'd0;
    end else if (frame_load) begin
      start_offset_q <= (otu_omfi == 7'd0) ? 14'd0 : frame_offset_q;
    end
  end

  // data or stuff of each entity
  // The level is (j Cm mod Pserver) + Cm - Pserver for the last entity j that
  // was decided, so entity j + 1 carries data when it is not negative. It
  // advances in the cycle after a boundary, and boundaries are at least four
  // cycles apart. At each frame start in frame it is loaded one cycle ahead
  // of the lower half of word 0, which begins the frame's first entity.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_data_q <= 1'b0;
      entity_level_q <= 15'd0;
      data_step_q <= 15'd0;
      entity_first_q <= 1'b0;
      entity_pending_q <= 1'b0;
    end else begin
      if (boundary_taken) begin
        current_data_q <= !entity_level_q[14];
      end
      if (frame_load) begin
        entity_first_q <= 1'b1;
        entity_pending_q <= 1'b0;
      end else if (entity_first_q) begin
        entity_level_q <= {1'b0, start_offset_q} + {1'b0, cm_current} - {1'b0, pserver_q};
        data_step_q <= {1'b0, cm_current} - {1'b0, pserver_q};
        entity_first_q <= 1'b0;
        entity_pending_q <= boundary_taken;
      end else if (entity_pending_q) begin
        entity_level_q <= entity_level_q + (entity_level_q[14] ? {1'b0, cm_current} : data_step_q);
        entity_pending_q <= boundary_taken;
      end else begin
        entity_pending_q <= boundary_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= 16'd0;
    end else begin
      select_q <= select;
    end
  end

  always_ff @(posedge clk) begin
    select_data_q <= half_data_q;
  end

  // dropped bytes ahead of each selected byte, by a prefix sum over 1, 2, 4 and 8 places
  always_comb begin
    logic [15:0][3:0] prefix;
    logic [15:0][3:0] prefix_next;
    for (int e = 0; e < 16; e++) begin
      prefix[e] = (e < 15 && !select_q[e + 1]) ? 4'd1 : 4'd0;
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int e = 0; e < 16; e++) begin
        prefix_next[e] = (e + step < 16) ? prefix[e] + prefix[e + step] : prefix[e];
      end
      prefix = prefix_next;
    end
    for (int e = 0; e < 16; e++) begin
      gap[e] = select_q[e] ? prefix[e] : 4'd0;
    end
    select_count = 5'd16 - 5'(prefix[0]) - 5'(!select_q[0]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_q <= '0;
      select_count_q <= 5'd0;
    end else begin
      gap_q <= gap;
      select_count_q <= select_count;
    end
  end

  always_ff @(posedge clk) begin
    gap_data_q <= select_data_q;
  end

  // compaction
  // Each selected byte moves ahead by its gap, in steps of 1, 2, 4 and 8
  // bytes. The stale copy that a moved byte leaves behind moves in step with
  // it and never overwrites a kept byte.
  always_comb begin
    logic [15:0][7:0] stage_data;
    logic [15:0][3:0] stage_gap;
    stage_data = gap_data_q;
    stage_gap = gap_q;
    for (int step = 0; step < 4; step++) begin
      for (int e = 15; e >= 0; e--) begin
        if (e >= (1 << step) && stage_gap[e - (1 << step)][step]) begin
          stage_data[e] = stage_data[e - (1 << step)];
          stage_gap[e] = stage_gap[e - (1 << step)];
        end
      end
    end
    packed_data = stage_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compact_count_q <= 5'd0;
    end else begin
      compact_count_q <= select_count_q;
    end
  end

  always_ff @(posedge clk) begin
    compact_data_q <= packed_data;
  end

  // gearbox to 128-bit words
  assign fill_total = {1'b0, fill_q} + compact_count_q;
  assign spread = {compact_data_q, 128'd0} >> {fill_q, 3'd0};

  always_comb begin
    merged = spread;
    for (int j = 0; j < 16; j++) begin
      if (4'(j) < fill_q) begin
        merged[31 - j] = residual_q[15 - j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_q <= 4'd0;
      odu_valid <= 1'b0;
    end else begin
      fill_q <= fill_total[3:0];
      odu_valid <= fill_total[4];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_total[4]) begin
      odu_data <= merged[31:16];
      residual_q <= merged[15:0];
    end else begin
      residual_q <= merged[31:16];
    end
  end

  // justification and LCR overhead
  // highest active slot, by groups of 8
  always_comb begin
    logic [9:0][2:0] group_top;
    for (int group = 0; group < 10; group++) begin
      group_top[group] = 3'd0;
      for (int bit_index = 1; bit_index < 8; bit_index++) begin
        if (active_mask[8 * group + bit_index]) begin
          group_top[group] = 3'(bit_index);
        end
      end
    end
    highest_slot = SLOTS - 7'd1;
    for (int group = 0; group < 10; group++) begin
      if (active_mask[8 * group +: 8] != 8'd0) begin
        highest_slot = {4'(group), group_top[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      highest_slot_q <= SLOTS - 7'd1;
    end else begin
      highest_slot_q <= highest_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (otu_valid && otu_word == 9'd0) begin
      rc1_q <= otu_data[143:136];
      jc1_q <= otu_data[135:128];
    end
    if (otu_valid && otu_word == 9'd127) begin
      rc2_q <= otu_data[15:8];
      jc2_q <= otu_data[7:0];
    end
    if (otu_valid && otu_word == 9'd255) begin
      rc3_q <= otu_data[143:136];
      jc3_q <= otu_data[135:128];
    end
  end

  // At P = 80 the overhead is read in the frame whose OMFI is the highest
  // active slot minus one, with no active slot in the last frame.
  assign jc_frame = otu_omfi == ((otu_period == FULL_PERIOD) ? highest_slot_q : otu_period - 7'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_q <= 1'b0;
      decode_q <= 1'b0;
      settle_q <= 1'b0;
    end else begin
      check_q <= otu_valid && otu_word == 9'd255 && otu_in_frame && jc_frame;
      decode_q <= check_q;
      settle_q <= decode_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      jc_syndrome_q <= crc8({jc1_q, jc2_q}) ^ jc3_q;
      lcr_syndrome_q <= crc8({rc1_q, rc2_q}) ^ rc3_q;
    end
  end

  // single-bit correction
  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    localparam logic [7:0] SYNDROME = crc8(16'd1 << i);
    assign jc_flip[i] = jc_syndrome_q == SYNDROME;
  end

  assign check_bit_error = jc_syndrome_q != 8'd0 && (jc_syndrome_q & (jc_syndrome_q - 8'd1)) == 8'd0;
  assign cm_fixed = {jc1_q, jc2_q[7:2]} ^ jc_flip[15:2];
  assign jc_correctable = jc_syndrome_q == 8'd0 || check_bit_error || jc_flip != 16'd0;

  always_ff @(posedge clk) begin
    if (decode_q) begin
      cm_fixed_q <= cm_fixed;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jc_correctable_q <= 1'b0;
      jc_errored_q <= 1'b0;
      lcr_good_q <= 1'b0;
    end else if (decode_q) begin
      jc_correctable_q <= jc_correctable;
      jc_errored_q <= jc_syndrome_q != 8'd0;
      lcr_good_q <= lcr_syndrome_q == 8'd0;
    end
  end

  assign cm_bad = !jc_correctable_q || cm_fixed_q > pserver_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jc_valid <= 1'b0;
      jc_cm <= 14'd0;
      jc_corrected <= 1'b0;
      jc_uncorrectable <= 1'b0;
      lcr_valid <= 1'b0;
      lcr_crc_error <= 1'b0;
      lcr_ctrl <= 2'd0;
      lcr_tpid <= 7'd0;
      lcr_tsgs <= 1'b0;
    end else begin
      jc_valid <= settle_q;
      jc_corrected <= settle_q && !cm_bad && jc_errored_q;
      jc_uncorrectable <= settle_q && cm_bad;
      lcr_valid <= settle_q && lcr_good_q;
      lcr_crc_error <= settle_q && !lcr_good_q;
      if (settle_q) begin
        jc_cm <= cm_bad ? predicted_cm : cm_fixed_q;
      end
      if (settle_q && lcr_good_q) begin
        lcr_ctrl <= rc1_q[7:6];
        lcr_tpid <= {rc1_q[5:0], rc2_q[7]};
        lcr_tsgs <= rc2_q[6];
      end
    end
  end

endmodule

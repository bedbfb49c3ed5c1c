module gfp_delineator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] pay_data,
  input  logic         pay_valid,
  input  logic         pay_in_frame,
  output logic [127:0] gfp_data,
  output logic         gfp_valid,
  output logic         gfp_sop,
  output logic         gfp_eop,
  output logic [3:0]   gfp_empty,
  output logic         gfp_error,
  output logic [1:0]   state,
  output logic [2:0]   chec_count,
  output logic [2:0]   thec_count,
  output logic         pfcs_error,
  output logic [2:0]   type_drop_count,
  output logic [2:0]   mgmt_count,
  output logic [2:0]   sync_loss_count,
  output logic         packet_event
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  localparam logic [15:0] PLI_MASK = 16'hB6AB;
  localparam logic [15:0] CHEC_MASK = 16'h31E0;
  localparam logic [31:0] FCS_RESIDUE = 32'hC704DD7B;
  localparam logic [15:0] MAX_PACKET = 16'd9600;
  localparam logic [15:0] MIN_PACKET = 16'd8;
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic         packet;
    logic         eop;
    logic [3:0]   empty;
    logic         check;
    logic         cut;
  } word_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         packet;
    logic         eop;
    logic [3:0]   empty;
    logic         check;
    logic         cut;
  } checked_t;

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] remainder;
    remainder = 16'd0;
    for (int i = 15; i >= 0; i--) begin
      remainder = {remainder[14:0], 1'b0} ^ ((remainder[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return remainder;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] start, input logic [127:0] data);
    logic [31:0] remainder;
    remainder = start;
    for (int i = 127; i >= 0; i--) begin
      remainder = {remainder[30:0], 1'b0} ^ ((remainder[31] ^ data[i]) ? 32'h04C11DB7 : 32'h00000000);
    end
    return remainder;
  endfunction

  function automatic logic [31:0] residue_after_zeros(input int zero_bytes);
    logic [31:0] remainder;
    remainder = FCS_RESIDUE;
    for (int i = 0; i < 8 * zero_bytes; i++) begin
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? 32'h04C11DB7 : 32'h00000000);
    end
    return remainder;
  endfunction

  // The CRCs are written as sums over constant masks, so each output bit
  // becomes one balanced XOR tree rather than the serial chain of the loop.
  function automatic logic [15:0][15:0] crc16_masks();
    logic [15:0][15:0] masks;
    logic [15:0]       column;
    for (int b = 0; b < 16; b++) begin
      column = crc16(16'(1) << b);
      for (int i = 0; i < 16; i++) begin
        masks[i][b] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][127:0] crc32_data_masks();
    logic [31:0][127:0] masks;
    logic [31:0]        column;
    for (int b = 0; b < 128; b++) begin
      column = crc32_word(32'd0, 128'(1) << b);
      for (int i = 0; i < 32; i++) begin
        masks[i][b] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] crc32_state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int b = 0; b < 32; b++) begin
      column = crc32_word(32'(1) << b, 128'd0);
      for (int i = 0; i < 32; i++) begin
        masks[i][b] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][15:0] CRC16_MASKS = crc16_masks();
  localparam logic [31:0][127:0] CRC32_DATA_MASKS = crc32_data_masks();
  localparam logic [31:0][31:0] CRC32_STATE_MASKS = crc32_state_masks();

  function automatic logic [15:0] hec(input logic [15:0] data);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(data & CRC16_MASKS[i]);
    end
    return result;
  endfunction

  function automatic logic [31:0] fcs_data_term(input logic [127:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(data & CRC32_DATA_MASKS[i]);
    end
    return result;
  endfunction

  function automatic logic [31:0] fcs_state_term(input logic [31:0] state_in);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(state_in & CRC32_STATE_MASKS[i]);
    end
    return result;
  endfunction

  // input register
  logic         in_valid_q;
  logic         in_flush_q;
  logic [127:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_flush_q <= 1'b0;
    end else begin
      in_valid_q <= pay_valid & pay_in_frame;
      in_flush_q <= ~pay_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= pay_data;
  end

  // core header check at every offset
  // A window is the last three bytes of the previous word and the first
  // thirteen of this one, so every header that starts in it ends in this word.
  logic [23:0]  tail_q;
  logic         tail_valid_q;
  logic [151:0] window;
  logic [15:0]  length [16];
  logic [15:0]  check [16];
  logic [16:0]  next_header [16];
  logic [15:0]  header_ok;
  logic [15:0]  header_far;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      tail_q <= in_data_q[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_valid_q <= 1'b0;
    end else if (in_flush_q) begin
      tail_valid_q <= 1'b0;
    end else if (in_valid_q) begin
      tail_valid_q <= 1'b1;
    end
  end

  assign window = {tail_q, in_data_q};

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      length[p] = window[151 - 8 * p -: 16] ^ PLI_MASK;
      check[p] = window[135 - 8 * p -: 16] ^ CHEC_MASK;
      next_header[p] = 17'(p + 4) + {1'b0, length[p]};
      header_ok[p] = (hec(length[p]) == check[p]) & (tail_valid_q | (p >= 3));
      header_far[p] = next_header[p][16:4] != 13'd0;
    end
  end

  logic         head_valid_q;
  logic         head_flush_q;
  logic [127:0] head_data_q;
  logic [15:0]  head_ok_q;
  logic [15:0]  head_far_q;
  logic [15:0][3:0] head_next_q;
  logic [16:0]  head_count_q [16];
  logic [15:0]  head_idle_q;
  logic [15:0]  head_control_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_flush_q <= 1'b0;
    end else begin
      head_valid_q <= in_valid_q;
      head_flush_q <= in_flush_q;
    end
  end

  always_ff @(posedge clk) begin
    head_data_q <= window[151:24];
    head_ok_q <= header_ok;
    head_far_q <= header_far;
    for (int p = 0; p < 16; p++) begin
      head_next_q[p] <= next_header[p][3:0];
      head_count_q[p] <= {1'b0, length[p]} + 17'(p - 12);
      head_idle_q[p] <= length[p] == 16'd0;
      head_control_q[p] <= (length[p] != 16'd0) & (length[p] < 16'd4);
    end
  end

  // chain tables, one entry per offset
  // entry_exit[p] is the last good header of the chain that starts with a
  // checked header at p, or 16 when the chain ends hunting. entry_sync tells
  // whether that header was reached from a good header rather than found.
  typedef struct packed {
    logic [15:0][4:0] entry_exit;
    logic [15:0]      entry_sync;
    logic [4:0]       hunt_exit;
    logic             hunt_sync;
  } chain_t;

  function automatic chain_t chain_table(input logic [15:0] ok, input logic [15:0] far, input logic [15:0][3:0] next);
    chain_t     result;
    logic [4:0] last;
    logic       last_sync;
    result.hunt_exit = 5'd16;
    result.hunt_sync = 1'b0;
    for (int p = 15; p >= 0; p--) begin
      last = 5'(p);
      last_sync = 1'b0;
      for (int q = p + 4; q < 16; q++) begin
        if (!far[p] && (next[p] == 4'(q))) begin
          last = result.entry_exit[q];
          last_sync = result.entry_sync[q];
        end
      end
      if (ok[p]) begin
        result.entry_exit[p] = last;
        result.entry_sync[p] = far[p] | last_sync;
        result.hunt_exit = last;
        result.hunt_sync = ~far[p] & last_sync;
      end else begin
        result.entry_exit[p] = result.hunt_exit;
        result.entry_sync[p] = result.hunt_sync;
      end
    end
    return result;
  endfunction

  chain_t chain;

  assign chain = chain_table(head_ok_q, head_far_q, head_next_q);

  logic         chain_valid_q;
  logic         chain_flush_q;
  logic [127:0] chain_data_q;
  logic [15:0]  chain_ok_q;
  logic [15:0]  chain_far_q;
  logic [15:0][3:0] chain_next_q;
  logic [12:0]  chain_count_high_q [16];
  logic [3:0]   chain_count_low_q [16];
  logic [15:0]  chain_count_select_q [16];
  logic [15:0]  chain_idle_q;
  logic [15:0]  chain_control_q;
  logic [15:0][4:0] chain_entry_exit_q;
  logic [15:0]  chain_entry_sync_q;
  logic [4:0]   chain_hunt_exit_q;
  logic         chain_hunt_sync_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_valid_q <= 1'b0;
      chain_flush_q <= 1'b0;
    end else begin
      chain_valid_q <= head_valid_q;
      chain_flush_q <= head_flush_q;
    end
  end

  always_ff @(posedge clk) begin
    chain_data_q <= head_data_q;
    chain_ok_q <= head_ok_q;
    chain_far_q <= head_far_q;
    chain_next_q <= head_next_q;
    for (int p = 0; p < 16; p++) begin
      chain_count_high_q[p] <= head_count_q[p][16:4];
      chain_count_low_q[p] <= head_count_q[p][3:0];
      chain_count_select_q[p] <= 16'(17'd1 << head_count_q[p][3:0]);
    end
    chain_idle_q <= head_idle_q;
    chain_control_q <= head_control_q;
    chain_entry_exit_q <= chain.entry_exit;
    chain_entry_sync_q <= chain.entry_sync;
    chain_hunt_exit_q <= chain.hunt_exit;
    chain_hunt_sync_q <= chain.hunt_sync;
  end

  // next-header loop
  // The low four bits of the count are kept one-hot as well, so the entry
  // select is an AND-OR and the loop holds two short selects in series.
  logic [1:0]  sync_state_q;
  logic [12:0] header_high_q;
  logic [3:0]  header_low_q;
  logic [15:0] header_select_q;
  logic        loop_hunt;
  logic        loop_enter;
  logic [4:0]  loop_exit;
  logic        loop_exit_sync;
  logic [15:0] loop_exit_select;
  logic [12:0] loop_exit_high;
  logic [3:0]  loop_exit_low;
  logic [15:0] loop_exit_one_hot;

  always_comb begin
    loop_hunt = sync_state_q == HUNT;
    loop_enter = loop_hunt | (header_high_q == 13'd0);
    loop_exit = loop_hunt ? chain_hunt_exit_q : 5'd0;
    loop_exit_sync = loop_hunt & chain_hunt_sync_q;
    for (int e = 0; e < 16; e++) begin
      if (!loop_hunt && header_select_q[e]) begin
        loop_exit = loop_exit | chain_entry_exit_q[e];
        loop_exit_sync = loop_exit_sync | chain_entry_sync_q[e];
      end
    end
    loop_exit_one_hot = 16'(17'd1 << loop_exit[3:0]);
    loop_exit_high = 13'd0;
    loop_exit_low = 4'd0;
    loop_exit_select = 16'd0;
    for (int p = 0; p < 16; p++) begin
      if (loop_exit_one_hot[p]) begin
        loop_exit_high = loop_exit_high | chain_count_high_q[p];
        loop_exit_low = loop_exit_low | chain_count_low_q[p];
        loop_exit_select = loop_exit_select | chain_count_select_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_state_q <= HUNT;
      header_high_q <= 13'd0;
      header_low_q <= 4'd0;
      header_select_q <= 16'd1;
    end else if (chain_flush_q) begin
      sync_state_q <= HUNT;
    end else if (chain_valid_q) begin
      if (!loop_enter) begin
        header_high_q <= header_high_q - 13'd1;
      end else if (loop_exit[4]) begin
        sync_state_q <= HUNT;
      end else begin
        sync_state_q <= loop_exit_sync ? SYNC : PRESYNC;
        header_high_q <= loop_exit_high;
        header_low_q <= loop_exit_low;
        header_select_q <= loop_exit_select;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot(header_select_q));

  assign state = sync_state_q;

  logic         entry_valid_q;
  logic         entry_flush_q;
  logic         entry_lost_q;
  logic [127:0] entry_data_q;
  logic [15:0]  entry_ok_q;
  logic [15:0]  entry_far_q;
  logic [15:0][3:0] entry_next_q;
  logic [15:0]  entry_idle_q;
  logic [15:0]  entry_control_q;
  logic         entry_start_q;
  logic         entry_hunt_q;
  logic         entry_in_sync_q;
  logic [3:0]   entry_position_q;
  logic [4:0]   entry_exit_q;
  logic [15:0]  entry_exit_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= 1'b0;
      entry_flush_q <= 1'b0;
      entry_lost_q <= 1'b0;
      entry_start_q <= 1'b0;
      entry_hunt_q <= 1'b0;
      entry_in_sync_q <= 1'b0;
      entry_position_q <= 4'd0;
      entry_exit_q <= 5'd16;
    end else begin
      entry_valid_q <= chain_valid_q & ~chain_flush_q;
      entry_flush_q <= chain_flush_q;
      entry_lost_q <= chain_flush_q & (sync_state_q == SYNC);
      entry_start_q <= chain_valid_q & loop_enter;
      entry_hunt_q <= loop_hunt;
      entry_in_sync_q <= sync_state_q == SYNC;
      entry_position_q <= loop_hunt ? 4'd0 : header_low_q;
      entry_exit_q <= loop_enter ? loop_exit : 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    entry_data_q <= chain_data_q;
    entry_ok_q <= chain_ok_q;
    entry_far_q <= chain_far_q;
    entry_next_q <= chain_next_q;
    entry_idle_q <= chain_idle_q;
    entry_control_q <= chain_control_q;
    entry_exit_count_q <= {loop_exit_high[11:0], loop_exit_low};
  end

  // path through the word
  logic [15:0] walk_reach;
  logic [15:0] walk_hunted;
  logic [15:0] reach;
  logic [15:0] hunted;
  logic [15:0] accepted;
  logic [15:0] found;
  logic [15:0] errored;
  logic [15:0] lost;
  logic [15:0] type_start;
  logic [15:0] control_frame;
  logic        in_sync;
  logic [3:0]  carry_type_q;
  logic        candidate;
  logic [3:0]  candidate_position;
  logic [15:0] candidate_length;

  // a byte is visited when a header is checked there or the hunt passes it
  function automatic logic [31:0] path_walk(input logic start, input logic [3:0] position, input logic [15:0] ok, input logic [15:0] far, input logic [15:0][3:0] next);
    logic [15:0] visit;
    logic [15:0] by_hunt;
    visit = 16'd0;
    by_hunt = 16'd0;
    for (int q = 0; q < 16; q++) begin
      if (q > 0) begin
        by_hunt[q] = visit[q - 1] & ~ok[q - 1];
      end
      visit[q] = (start && (position == 4'(q))) || by_hunt[q];
      for (int p = 0; p + 4 <= q; p++) begin
        if (visit[p] && ok[p] && !far[p] && (next[p] == 4'(q))) begin
          visit[q] = 1'b1;
        end
      end
    end
    return {visit, by_hunt};
  endfunction

  assign {walk_reach, walk_hunted} = path_walk(entry_start_q, entry_position_q, entry_ok_q, entry_far_q, entry_next_q);

  logic         walk_valid_q;
  logic         walk_flush_q;
  logic         walk_lost_q;
  logic [127:0] walk_data_q;
  logic [15:0]  walk_ok_q;
  logic [15:0]  walk_idle_q;
  logic [15:0]  walk_control_q;
  logic         walk_hunt_q;
  logic         walk_in_sync_q;
  logic [4:0]   walk_exit_q;
  logic [15:0]  walk_reach_q;
  logic [15:0]  walk_hunted_q;
  logic [15:0]  walk_payload_q;
  logic [15:0]  walk_candidate_length_q;
  logic [2:0]   carry_header_q;
  logic [15:0]  walk_header_start;
  logic [15:0]  walk_header_byte;

  always_comb begin
    walk_header_start = walk_reach & entry_ok_q;
    walk_header_byte = walk_header_start | (walk_header_start << 1) | (walk_header_start << 2) | (walk_header_start << 3) | {13'd0, carry_header_q};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_header_q <= 3'd0;
    end else if (entry_flush_q) begin
      carry_header_q <= 3'd0;
    end else if (entry_valid_q) begin
      carry_header_q[0] <= walk_header_start[13] | walk_header_start[14] | walk_header_start[15];
      carry_header_q[1] <= walk_header_start[14] | walk_header_start[15];
      carry_header_q[2] <= walk_header_start[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid_q <= 1'b0;
      walk_flush_q <= 1'b0;
      walk_lost_q <= 1'b0;
      walk_hunt_q <= 1'b0;
      walk_in_sync_q <= 1'b0;
      walk_exit_q <= 5'd16;
      walk_reach_q <= 16'd0;
      walk_hunted_q <= 16'd0;
    end else begin
      walk_valid_q <= entry_valid_q;
      walk_flush_q <= entry_flush_q;
      walk_lost_q <= entry_lost_q;
      walk_hunt_q <= entry_hunt_q & entry_start_q;
      walk_in_sync_q <= entry_in_sync_q;
      walk_exit_q <= entry_exit_q;
      walk_reach_q <= walk_reach;
      walk_hunted_q <= walk_hunted;
    end
  end

  always_ff @(posedge clk) begin
    walk_data_q <= entry_data_q;
    walk_ok_q <= entry_ok_q;
    walk_idle_q <= entry_idle_q;
    walk_control_q <= entry_control_q;
    walk_payload_q <= ~walk_reach & ~walk_header_byte;
    walk_candidate_length_q <= entry_exit_count_q + 16'd12 - {12'd0, entry_exit_q[3:0]};
  end

  assign reach = walk_reach_q;
  assign hunted = walk_hunted_q;


  always_comb begin
    for (int q = 0; q < 16; q++) begin
      accepted[q] = reach[q] & walk_ok_q[q] & ~hunted[q] & ~(walk_hunt_q & (q == 0));
      found[q] = reach[q] & walk_ok_q[q] & (hunted[q] | (walk_hunt_q & (q == 0)));
      errored[q] = reach[q] & ~walk_ok_q[q] & ~hunted[q] & ~(walk_hunt_q & (q == 0));
      control_frame[q] = accepted[q] & walk_control_q[q];
    end
    payload = walk_payload_q;
  end

  // a header check fails after SYNC only when the last good header was accepted
  always_comb begin
    in_sync = pack_in_sync_q;
    for (int q = 0; q < 16; q++) begin
      lost[q] = pack_errored_q[q] & in_sync;
      if (pack_accepted_q[q]) begin
        in_sync = 1'b1;
      end else if (pack_broken_q[q]) begin
        in_sync = 1'b0;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (q < 4) begin
        type_start[q] = carry_type_q[q];
      end else begin
        type_start[q] = accepted[q - 4] & ~walk_idle_q[q - 4] & ~walk_control_q[q - 4];
      end
    end
  end

  // the last header of the word is the only one that can carry a packet
  always_comb begin
    candidate_position = walk_exit_q[3:0];
    candidate = ~walk_exit_q[4] & accepted[candidate_position] & ~walk_idle_q[candidate_position] & ~walk_control_q[candidate_position];
    candidate_length = walk_candidate_length_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_type_q <= 4'd0;
    end else if (walk_flush_q) begin
      carry_type_q <= 4'd0;
    end else if (walk_valid_q) begin
      for (int q = 0; q < 4; q++) begin
        carry_type_q[q] <= accepted[12 + q] & ~walk_idle_q[12 + q] & ~walk_control_q[12 + q];
      end
    end
  end

  logic         path_valid_q;
  logic         path_flush_q;
  logic [127:0] path_data_q;
  logic [15:0]  path_payload_q;
  logic [15:0]  path_type_start_q;
  logic         path_candidate_q;
  logic [3:0]   path_candidate_position_q;
  logic [15:0]  path_candidate_length_q;
  logic [2:0]   path_chec_q;
  logic         path_lost_q;
  logic [15:0]  path_accepted_q;
  logic [15:0]  path_broken_q;
  logic [15:0]  path_errored_q;
  logic         path_in_sync_q;
  logic [2:0]   path_control_q;
  logic [3:0]   path_gap_q [16];
  logic [4:0]   path_count_q;
  logic [15:0]  payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      path_valid_q <= 1'b0;
      path_flush_q <= 1'b0;
      path_type_start_q <= 16'd0;
      path_candidate_q <= 1'b0;
      path_chec_q <= 3'd0;
      path_lost_q <= 1'b0;
      path_accepted_q <= 16'd0;
      path_broken_q <= 16'd0;
      path_errored_q <= 16'd0;
      path_in_sync_q <= 1'b0;
      path_control_q <= 3'd0;
    end else begin
      path_valid_q <= walk_valid_q;
      path_flush_q <= walk_flush_q;
      path_type_start_q <= walk_valid_q ? type_start : 16'd0;
      path_candidate_q <= walk_valid_q & candidate;
      path_chec_q <= walk_valid_q ? 3'($countones(errored)) : 3'd0;
      path_lost_q <= walk_lost_q;
      path_accepted_q <= walk_valid_q ? accepted : 16'd0;
      path_broken_q <= walk_valid_q ? (found | errored) : 16'd0;
      path_errored_q <= walk_valid_q ? errored : 16'd0;
      path_in_sync_q <= walk_in_sync_q;
      path_control_q <= walk_valid_q ? 3'($countones(control_frame)) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    path_data_q <= walk_data_q;
    path_payload_q <= payload;
    for (int p = 0; p < 16; p++) begin
      path_gap_q[p] <= 4'($countones(~payload & 16'((17'd1 << p) - 17'd1)));
    end
    path_count_q <= 5'($countones(payload));
    path_candidate_position_q <= candidate_position;
    path_candidate_length_q <= candidate_length;
  end

  function automatic logic length_ok(input logic [15:0] frame_length, input logic with_fcs);
    logic [15:0] information;
    information = frame_length - (with_fcs ? 16'd8 : 16'd4);
    return (frame_length >= (with_fcs ? 16'd8 : 16'd4)) && (information >= MIN_PACKET) && (information <= MAX_PACKET);
  endfunction

  // payload descrambler
  // Payload bytes are packed to the front, descrambled against the six
  // previous payload bytes and put back in place, because the x^43 + 1
  // history skips the core headers.
  logic [47:0] history_q;
  logic [7:0]  pack_byte [5][16];
  logic [3:0]  pack_gap [5][16];
  logic        pack_valid [5][16];
  logic [7:0]  sequence_byte [22];
  logic [7:0]  plain_packed [16];
  logic [7:0]  unpack_byte [5][16];
  logic [3:0]  unpack_gap [5][16];
  logic        unpack_valid [5][16];
  logic [127:0] plain_word;
  logic [47:0] history_next;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pack_byte[0][p] = path_data_q[127 - 8 * p -: 8];
      pack_gap[0][p] = path_gap_q[p];
      pack_valid[0][p] = path_payload_q[p];
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        if ((i + (1 << k) < 16) && pack_valid[k][(i + (1 << k)) % 16] && pack_gap[k][(i + (1 << k)) % 16][k]) begin
          pack_byte[k + 1][i] = pack_byte[k][(i + (1 << k)) % 16];
          pack_gap[k + 1][i] = pack_gap[k][(i + (1 << k)) % 16];
          pack_valid[k + 1][i] = 1'b1;
        end else begin
          pack_byte[k + 1][i] = pack_byte[k][i];
          pack_gap[k + 1][i] = pack_gap[k][i];
          pack_valid[k + 1][i] = pack_valid[k][i] & ~pack_gap[k][i][k];
        end
      end
    end
  end

  logic         pack_valid_q;
  logic         pack_flush_q;
  logic [127:0] pack_data_q;
  logic [15:0]  pack_payload_q;
  logic [4:0]   pack_count_q;
  logic [7:0]   pack_byte_q [16];
  logic [3:0]   pack_gap_q [16];
  logic [15:0]  pack_alive_q;
  logic [15:0]  pack_type_start_q;
  logic         pack_candidate_q;
  logic [3:0]   pack_candidate_position_q;
  logic [15:0]  pack_candidate_length_q;
  logic [2:0]   pack_control_q;
  logic         pack_lost_q;
  logic [15:0]  pack_accepted_q;
  logic [15:0]  pack_broken_q;
  logic [15:0]  pack_errored_q;
  logic         pack_in_sync_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_valid_q <= 1'b0;
      pack_flush_q <= 1'b0;
      pack_type_start_q <= 16'd0;
      pack_candidate_q <= 1'b0;
      pack_control_q <= 3'd0;
      pack_lost_q <= 1'b0;
      pack_accepted_q <= 16'd0;
      pack_broken_q <= 16'd0;
      pack_errored_q <= 16'd0;
      pack_in_sync_q <= 1'b0;
    end else begin
      pack_valid_q <= path_valid_q;
      pack_flush_q <= path_flush_q;
      pack_type_start_q <= path_type_start_q;
      pack_candidate_q <= path_candidate_q;
      pack_control_q <= path_control_q;
      pack_lost_q <= path_lost_q;
      pack_accepted_q <= path_accepted_q;
      pack_broken_q <= path_broken_q;
      pack_errored_q <= path_errored_q;
      pack_in_sync_q <= path_in_sync_q;
    end
  end

  always_ff @(posedge clk) begin
    pack_data_q <= path_data_q;
    pack_payload_q <= path_payload_q;
    pack_count_q <= path_count_q;
    for (int j = 0; j < 16; j++) begin
      pack_byte_q[j] <= pack_byte[4][j];
      pack_gap_q[j] <= pack_gap[4][j];
      pack_alive_q[j] <= pack_valid[4][j];
    end
    pack_candidate_position_q <= path_candidate_position_q;
    pack_candidate_length_q <= path_candidate_length_q;
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      sequence_byte[i] = history_q[47 - 8 * i -: 8];
    end
    for (int j = 0; j < 16; j++) begin
      sequence_byte[6 + j] = pack_byte_q[j];
    end
    for (int j = 0; j < 16; j++) begin
      plain_packed[j] = pack_byte_q[j] ^ {sequence_byte[j][2:0], sequence_byte[j + 1][7:3]};
    end
    for (int i = 0; i < 6; i++) begin
      history_next[47 - 8 * i -: 8] = sequence_byte[i];
      for (int n = 1; n <= 16; n++) begin
        if (pack_count_q == 5'(n)) begin
          history_next[47 - 8 * i -: 8] = sequence_byte[i + n];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      unpack_byte[4][j] = plain_packed[j];
      unpack_gap[4][j] = pack_gap_q[j];
      unpack_valid[4][j] = pack_alive_q[j];
    end
    for (int k = 3; k >= 0; k--) begin
      for (int i = 0; i < 16; i++) begin
        if ((i >= (1 << k)) && unpack_valid[k + 1][(i + 16 - (1 << k)) % 16] && unpack_gap[k + 1][(i + 16 - (1 << k)) % 16][k]) begin
          unpack_byte[k][i] = unpack_byte[k + 1][(i + 16 - (1 << k)) % 16];
          unpack_gap[k][i] = unpack_gap[k + 1][(i + 16 - (1 << k)) % 16];
          unpack_valid[k][i] = 1'b1;
        end else begin
          unpack_byte[k][i] = unpack_byte[k + 1][i];
          unpack_gap[k][i] = unpack_gap[k + 1][i];
          unpack_valid[k][i] = unpack_valid[k + 1][i] & ~unpack_gap[k + 1][i][k];
        end
      end
    end
    for (int p = 0; p < 16; p++) begin
      plain_word[127 - 8 * p -: 8] = pack_payload_q[p] ? unpack_byte[0][p] : pack_data_q[127 - 8 * p -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_q <= 48'd0;
    end else if (pack_valid_q) begin
      history_q <= history_next;
    end
  end

  logic         plain_valid_q;
  logic         plain_flush_q;
  logic [127:0] plain_data_q;
  logic [15:0]  plain_type_start_q;
  logic         plain_candidate_q;
  logic [3:0]   plain_candidate_position_q;
  logic         plain_fit_q;
  logic         plain_fit_fcs_q;
  logic [13:0]  plain_message_q;
  logic [13:0]  plain_information_q;
  logic [2:0]   plain_control_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plain_valid_q <= 1'b0;
      plain_flush_q <= 1'b0;
      plain_type_start_q <= 16'd0;
      plain_candidate_q <= 1'b0;
      plain_control_q <= 3'd0;
    end else begin
      plain_valid_q <= pack_valid_q;
      plain_flush_q <= pack_flush_q;
      plain_type_start_q <= pack_type_start_q;
      plain_candidate_q <= pack_candidate_q;
      plain_control_q <= pack_control_q;
    end
  end

  always_ff @(posedge clk) begin
    plain_data_q <= plain_word;
    plain_candidate_position_q <= pack_candidate_position_q;
    plain_fit_q <= length_ok(pack_candidate_length_q, 1'b0);
    plain_fit_fcs_q <= length_ok(pack_candidate_length_q, 1'b1);
    plain_message_q <= 14'(pack_candidate_length_q - 16'd4);
    plain_information_q <= 14'(pack_candidate_length_q - 16'd8);
  end

  // type header check
  // The view starts three bytes before the word, so every type header that
  // ends in this word is checked here. View index i is word offset i - 3.
  logic [23:0]  type_tail_q;
  logic [2:0]   type_tail_start_q;
  logic         pending_q;
  logic [2:0]   pending_index_q;
  logic [13:0]  pending_message_q;
  logic [13:0]  pending_information_q;
  logic         pending_fit_q;
  logic         pending_fit_fcs_q;
  logic [151:0] view;
  logic [15:0]  view_start;
  logic [15:0]  view_ok;
  logic [15:0]  view_data;
  logic [15:0]  view_mgmt;
  logic [15:0]  view_fcs;
  logic         now_valid;
  logic [3:0]   now_index;
  logic         pending_hit;
  logic         now_hit;
  logic         pending_fcs;
  logic         now_fcs;
  logic [15:0]  packet_here;
  logic         packet_start;
  logic [4:0]   packet_offset;
  logic         packet_check;
  logic [13:0]  message_bytes;
  logic [13:0]  packet_bytes;

  assign view = {type_tail_q, plain_data_q};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] first_byte;
      logic [7:0] upi;
      first_byte = view[151 - 8 * i -: 8];
      upi = view[143 - 8 * i -: 8];
      view_start[i] = (i < 3) ? type_tail_start_q[i % 3] : plain_type_start_q[(i + 13) % 16];
      view_ok[i] = hec(view[151 - 8 * i -: 16]) == view[135 - 8 * i -: 16];
      view_mgmt[i] = first_byte[7:5] == 3'd4;
      view_data[i] = (first_byte[7:5] == 3'd0) && (first_byte[3:0] == 4'd0) && (upi == 8'h01);
      view_fcs[i] = first_byte[4];
    end
  end

  always_comb begin
    now_valid = plain_candidate_q & (plain_candidate_position_q <= 4'd8);
    now_index = plain_candidate_position_q + 4'd7;
    pending_fcs = view_fcs[{1'b0, pending_index_q}];
    now_fcs = view_fcs[now_index];
    pending_hit = pending_q & view_ok[{1'b0, pending_index_q}] & view_data[{1'b0, pending_index_q}] & (pending_fcs ? pending_fit_fcs_q : pending_fit_q);
    now_hit = now_valid & view_ok[now_index] & view_data[now_index] & (now_fcs ? plain_fit_fcs_q : plain_fit_q);
    packet_here = 16'd0;
    if (pending_hit) begin
      packet_here[{1'b0, pending_index_q}] = 1'b1;
    end
    if (now_hit) begin
      packet_here[now_index] = 1'b1;
    end
    packet_start = pending_hit | now_hit;
    packet_offset = pending_hit ? {2'd0, pending_index_q} + 5'd1 : {1'b0, now_index} + 5'd1;
    packet_check = pending_hit ? pending_fcs : now_fcs;
    message_bytes = pending_hit ? pending_message_q : plain_message_q;
    if (pending_hit) begin
      packet_bytes = pending_fcs ? pending_information_q : pending_message_q;
    end else begin
      packet_bytes = now_fcs ? plain_information_q : plain_message_q;
    end
  end

  always_ff @(posedge clk) begin
    if (plain_valid_q) begin
      type_tail_q <= plain_data_q[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      type_tail_start_q <= 3'd0;
      pending_q <= 1'b0;
      pending_index_q <= 3'd0;
      pending_message_q <= 14'd0;
      pending_information_q <= 14'd0;
      pending_fit_q <= 1'b0;
      pending_fit_fcs_q <= 1'b0;
    end else if (plain_flush_q) begin
      type_tail_start_q <= 3'd0;
      pending_q <= 1'b0;
    end else if (plain_valid_q) begin
      type_tail_start_q <= plain_type_start_q[15:13];
      pending_q <= plain_candidate_q & (plain_candidate_position_q >= 4'd9);
      pending_index_q <= 3'(plain_candidate_position_q - 4'd9);
      pending_message_q <= plain_message_q;
      pending_information_q <= plain_information_q;
      pending_fit_q <= plain_fit_q;
      pending_fit_fcs_q <= plain_fit_fcs_q;
    end
  end

  logic         type_valid_q;
  logic         type_flush_q;
  logic [127:0] type_data_q;
  logic         type_packet_q;
  logic [4:0]   type_offset_q;
  logic [13:0]  type_message_q;
  logic [13:0]  type_bytes_q;
  logic         type_check_q;
  logic [15:0]  type_thec_q;
  logic [15:0]  type_mgmt_q;
  logic [15:0]  type_drop_q;
  logic [2:0]   type_control_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      type_valid_q <= 1'b0;
      type_flush_q <= 1'b0;
      type_packet_q <= 1'b0;
      type_offset_q <= 5'd0;
      type_message_q <= 14'd0;
      type_bytes_q <= 14'd0;
      type_check_q <= 1'b0;
      type_thec_q <= 16'd0;
      type_mgmt_q <= 16'd0;
      type_drop_q <= 16'd0;
      type_control_q <= 3'd0;
    end else begin
      type_valid_q <= plain_valid_q;
      type_flush_q <= plain_flush_q;
      type_packet_q <= plain_valid_q & packet_start;
      type_offset_q <= packet_offset;
      type_message_q <= message_bytes;
      type_bytes_q <= packet_bytes;
      type_check_q <= packet_check;
      type_control_q <= plain_control_q;
      if (plain_valid_q) begin
        type_thec_q <= view_start & ~view_ok;
        type_mgmt_q <= view_start & view_ok & view_mgmt;
        type_drop_q <= view_start & view_ok & ~view_mgmt & ~packet_here;
      end else begin
        type_thec_q <= 16'd0;
        type_mgmt_q <= 16'd0;
        type_drop_q <= 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    type_data_q <= plain_data_q;
  end

  // packet realignment
  // Words are cut at the packet start offset. A message is the payload
  // information with its pFCS, and its last word can follow the eop word.
  logic               gear_active_q;
  logic [3:0]         gear_offset_q;
  logic               gear_started_q;
  logic               gear_sent_q;
  logic               gear_check_q;
  logic signed [14:0] gear_message_q;
  logic signed [14:0] gear_packet_q;
  logic [127:0]       gear_hold_q;

  logic               run_active;
  logic [3:0]         run_offset;
  logic               run_started;
  logic               run_sent;
  logic               run_check;
  logic signed [14:0] run_message;
  logic signed [14:0] run_packet;
  logic [127:0]       rotated;
  logic [127:0]       joined;
  logic [127:0]       early;
  logic               emit_joined;
  logic               joined_last;
  logic signed [14:0] message_after;
  logic signed [14:0] packet_after;
  logic               emit_rotated;
  logic               rotated_last;
  logic               run_done;
  logic               follow_start;
  logic               cut;
  word_t              word_joined;
  word_t              word_rotated;
  word_t              word_cut;
  word_t              push_first;
  word_t              push_second;
  logic               push_first_valid;
  logic               push_second_valid;

  function automatic word_t make_word(input logic [127:0] data, input logic first, input logic last, input logic signed [14:0] message_left, input logic signed [14:0] packet_left, input logic check_fcs);
    word_t result;
    result.data = data;
    result.first = first;
    result.last = last;
    result.bytes = (message_left >= 15'sd16) ? 5'd16 : 5'(message_left);
    result.packet = packet_left > 15'sd0;
    result.eop = (packet_left > 15'sd0) && (packet_left <= 15'sd16);
    result.empty = 4'(15'sd0 - packet_left);
    result.check = check_fcs;
    result.cut = 1'b0;
    return result;
  endfunction

  always_comb begin
    run_active = gear_active_q | (type_packet_q & (type_offset_q != 5'd16));
    run_offset = gear_active_q ? gear_offset_q : type_offset_q[3:0];
    run_started = gear_active_q & gear_started_q;
    run_sent = gear_active_q & gear_sent_q;
    run_check = gear_active_q ? gear_check_q : type_check_q;
    run_message = gear_active_q ? gear_message_q : {1'b0, type_message_q};
    run_packet = gear_active_q ? gear_packet_q : {1'b0, type_bytes_q};

    for (int j = 0; j < 16; j++) begin
      rotated[127 - 8 * j -: 8] = type_data_q[127 - 8 * int'(4'(4'(j) + run_offset)) -: 8];
      joined[127 - 8 * j -: 8] = (j < 16 - int'(run_offset)) ? gear_hold_q[127 - 8 * j -: 8] : rotated[127 - 8 * j -: 8];
    end

    // the new packet's bytes after a packet that ended in this word
    early = 128'd0;
    for (int j = 0; j < 7; j++) begin
      for (int offset = 9; offset < 16; offset++) begin
        if ((type_offset_q == 5'(offset)) && (j < 16 - offset)) begin
          early[127 - 8 * j -: 8] = type_data_q[127 - 8 * (offset + j) -: 8];
        end
      end
    end

    emit_joined = type_valid_q & run_active & run_started & (run_offset != 4'd0);
    joined_last = emit_joined & (run_message <= 15'sd16);
    message_after = emit_joined ? run_message - 15'sd16 : run_message;
    packet_after = emit_joined ? run_packet - 15'sd16 : run_packet;
    emit_rotated = type_valid_q & run_active & ~joined_last & ((run_offset == 4'd0) | (message_after <= 15'sd16 - 15'($unsigned(run_offset))));
    rotated_last = emit_rotated & (message_after <= 15'sd16);
    run_done = joined_last | rotated_last;
    follow_start = type_packet_q & gear_active_q;
    cut = type_flush_q & gear_active_q & gear_sent_q;

    word_joined = make_word(joined, ~run_sent, joined_last, run_message, run_packet, run_check);
    word_rotated = make_word(rotated, ~run_sent & ~emit_joined, rotated_last, message_after, packet_after, run_check);
    word_cut = make_word(gear_hold_q, 1'b0, 1'b1, 15'sd16, 15'sd16, 1'b0);
    word_cut.cut = 1'b1;

    push_first_valid = cut | emit_joined | emit_rotated;
    push_second_valid = ~cut & emit_joined & emit_rotated;
    if (cut) begin
      push_first = word_cut;
    end else if (emit_joined) begin
      push_first = word_joined;
    end else begin
      push_first = word_rotated;
    end
    push_second = word_rotated;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gear_active_q <= 1'b0;
      gear_offset_q <= 4'd0;
      gear_started_q <= 1'b0;
      gear_sent_q <= 1'b0;
      gear_check_q <= 1'b0;
      gear_message_q <= 15'sd0;
      gear_packet_q <= 15'sd0;
    end else if (type_flush_q) begin
      gear_active_q <= 1'b0;
    end else if (type_valid_q) begin
      if (follow_start || (type_packet_q && (type_offset_q == 5'd16))) begin
        gear_active_q <= 1'b1;
        gear_offset_q <= type_offset_q[3:0];
        gear_started_q <= type_offset_q != 5'd16;
        gear_sent_q <= 1'b0;
        gear_check_q <= type_check_q;
        gear_message_q <= {1'b0, type_message_q};
        gear_packet_q <= {1'b0, type_bytes_q};
      end else if (run_active) begin
        gear_active_q <= ~run_done;
        gear_offset_q <= run_offset;
        gear_started_q <= 1'b1;
        gear_sent_q <= run_sent | emit_joined | emit_rotated;
        gear_check_q <= run_check;
        gear_message_q <= ((run_offset == 4'd0) && emit_rotated) ? message_after - 15'sd16 : message_after;
        gear_packet_q <= ((run_offset == 4'd0) && emit_rotated) ? packet_after - 15'sd16 : packet_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (type_valid_q) begin
      gear_hold_q <= follow_start ? early : rotated;
    end
  end

  // output queue
  word_t      fifo_q [FIFO_DEPTH];
  logic [1:0] fifo_write_q;
  logic [1:0] fifo_read_q;
  logic [2:0] fifo_fill_q;
  logic       fifo_pop;
  logic [2:0] fifo_fill_next;
  word_t      head;

  assign fifo_pop = fifo_fill_q != 3'd0;
  assign head = fifo_q[fifo_read_q];
  assign fifo_fill_next = fifo_fill_q + {2'd0, push_first_valid} + {2'd0, push_second_valid} - {2'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (push_first_valid) begin
      fifo_q[fifo_write_q] <= push_first;
    end
    if (push_second_valid) begin
      fifo_q[fifo_write_q + 2'd1] <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_fill_q <= 3'd0;
    end else begin
      fifo_write_q <= fifo_write_q + {1'b0, push_first_valid} + {1'b0, push_second_valid};
      fifo_read_q <= fifo_read_q + {1'b0, fifo_pop};
      fifo_fill_q <= fifo_fill_next;
    end
  end

  // the input averages under 0.8 words a cycle, so four words cover the
  // extra eop word of each short packet
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) fifo_fill_next <= 3'(FIFO_DEPTH));

  // a new packet may start only in the word where the previous one ends
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) type_valid_q && follow_start |-> run_done);

  // pFCS check and output
  // The CRC runs in two steps: the term of the data word alone, then the
  // state update. The residue that the last word must leave is folded into
  // a second term, so the compare is a zero test.
  checked_t     pop_word_q;
  logic         pop_valid_q;
  logic [127:0] pop_crc_data_q;
  logic [31:0]  pop_start_q;
  logic [31:0]  pop_residue_q;
  checked_t     term_word_q;
  logic         term_valid_q;
  logic [31:0]  term_crc_q;
  logic [31:0]  term_check_q;
  logic [31:0]  pop_term;
  logic [31:0]  carried;
  logic [31:0]  crc_q;
  logic [31:0]  crc_next;
  logic         crc_ok;
  logic [31:0]  residue [16];
  logic [31:0]  first_state;
  logic         held_q;
  logic [127:0] held_data_q;
  logic         held_first_q;
  logic [3:0]   held_empty_q;
  logic         emit;
  logic [127:0] emit_data;
  logic         emit_sop;
  logic         emit_eop;
  logic [3:0]   emit_empty;
  logic         emit_error;
  logic         emit_fcs_error;
  logic         hold_head;

  for (genvar z = 0; z < 16; z++) begin : g_residue
    assign residue[z] = residue_after_zeros(z);
  end

  assign first_state = crc32_word(32'hFFFFFFFF, 128'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else begin
      pop_valid_q <= fifo_pop;
      term_valid_q <= pop_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pop_word_q.data <= head.data;
    pop_word_q.first <= head.first;
    pop_word_q.last <= head.last;
    pop_word_q.packet <= head.packet;
    pop_word_q.eop <= head.eop;
    pop_word_q.empty <= head.empty;
    pop_word_q.check <= head.check;
    pop_word_q.cut <= head.cut;
    for (int j = 0; j < 16; j++) begin
      pop_crc_data_q[127 - 8 * j -: 8] <= (5'(j) < head.bytes) ? head.data[127 - 8 * j -: 8] : 8'd0;
    end
    pop_start_q <= head.first ? first_state : 32'd0;
    pop_residue_q <= residue[4'(5'd16 - head.bytes)] ^ (head.first ? first_state : 32'd0);
    term_word_q <= pop_word_q;
    term_crc_q <= pop_term ^ pop_start_q;
    term_check_q <= pop_term ^ pop_residue_q;
  end

  assign pop_term = fcs_data_term(pop_crc_data_q);

  always_comb begin
    carried = term_word_q.first ? 32'd0 : fcs_state_term(crc_q);
    crc_next = carried ^ term_crc_q;
    crc_ok = (carried ^ term_check_q) == 32'd0;
  end

  always_comb begin
    emit = 1'b0;
    emit_data = term_word_q.data;
    emit_sop = term_word_q.first;
    emit_eop = term_word_q.eop;
    emit_empty = term_word_q.eop ? term_word_q.empty : 4'd0;
    emit_error = 1'b0;
    emit_fcs_error = 1'b0;
    hold_head = 1'b0;
    if (term_valid_q) begin
      if (term_word_q.cut) begin
        emit = 1'b1;
        emit_error = 1'b1;
        emit_eop = 1'b1;
        emit_empty = 4'd0;
        emit_sop = 1'b0;
        if (held_q) begin
          emit_data = held_data_q;
          emit_sop = held_first_q;
          emit_empty = held_empty_q;
        end
      end else if (term_word_q.packet & term_word_q.eop & ~term_word_q.last) begin
        hold_head = 1'b1;
      end else if (term_word_q.packet) begin
        emit = 1'b1;
        emit_fcs_error = term_word_q.eop & term_word_q.check & ~crc_ok;
        emit_error = emit_fcs_error;
      end else if (held_q) begin
        emit = 1'b1;
        emit_data = held_data_q;
        emit_sop = held_first_q;
        emit_eop = 1'b1;
        emit_empty = held_empty_q;
        emit_fcs_error = ~crc_ok;
        emit_error = emit_fcs_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid_q & ~term_word_q.cut) begin
      crc_q <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_q <= 1'b0;
      held_first_q <= 1'b0;
      held_empty_q <= 4'd0;
    end else if (hold_head) begin
      held_q <= 1'b1;
      held_first_q <= term_word_q.first;
      held_empty_q <= term_word_q.empty;
    end else if (emit) begin
      held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_head) begin
      held_data_q <= term_word_q.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gfp_valid <= 1'b0;
      gfp_sop <= 1'b0;
      gfp_eop <= 1'b0;
      gfp_empty <= 4'd0;
      gfp_error <= 1'b0;
      pfcs_error <= 1'b0;
      packet_event <= 1'b0;
    end else begin
      gfp_valid <= emit;
      gfp_sop <= emit & emit_sop;
      gfp_eop <= emit & emit_eop;
      gfp_empty <= emit ? emit_empty : 4'd0;
      gfp_error <= emit & emit_error;
      pfcs_error <= emit & emit_fcs_error;
      packet_event <= emit & emit_eop & ~emit_error;
    end
  end

  always_ff @(posedge clk) begin
    gfp_data <= emit_data;
  end

  // event counts
  // A word can hold several headers, so each cycle passes the number of
  // events to the register file, which adds them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chec_count <= 3'd0;
      sync_loss_count <= 3'd0;
      thec_count <= 3'd0;
      mgmt_count <= 3'd0;
      type_drop_count <= 3'd0;
    end else begin
      chec_count <= path_chec_q;
      sync_loss_count <= 3'($countones(lost)) + 3'(pack_lost_q);
      thec_count <= 3'($countones(type_thec_q));
      mgmt_count <= 3'($countones(type_mgmt_q));
      type_drop_count <= 3'($countones(type_drop_q)) + type_control_q;
    end
  end

endmodule

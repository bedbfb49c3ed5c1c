module queue_writer #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [127:0]            gfp_data,
  input  logic                    gfp_valid,
  input  logic                    gfp_sop,
  input  logic                    gfp_eop,
  input  logic [3:0]              gfp_empty,
  input  logic                    gfp_error,
  input  logic [NUM_QUEUES*9-1:0] page_limit,
  output logic [8:0]              free_pages,
  output logic [NUM_QUEUES*9-1:0] queue_pages,
  output logic [NUM_QUEUES*9-1:0] queue_packets,
  output logic [NUM_QUEUES-1:0]   queue_waiting,
  output logic [NUM_QUEUES-1:0]   rx_packet,
  output logic [NUM_QUEUES-1:0]   drop_packet,
  output logic                    error_drop,
  output logic                    no_page_drop,
  input  logic                    read_enable,
  input  logic [2:0]              read_bank,
  input  logic [7:0]              read_page,
  input  logic [NUM_QUEUES-1:0]   tx_packet,
  input  logic                    take_request,
  input  logic [2:0]              take_queue,
  output logic                    take_grant,
  output logic [7:0]              take_page,
  input  logic                    link_read_request,
  input  logic [7:0]              link_read_page,
  output logic                    link_read_grant,
  input  logic                    free_request,
  input  logic [7:0]              free_page,
  input  logic [2:0]              free_queue,
  output logic                    free_grant,
  output logic [7:0]              bank_clock_enable,
  output logic [7:0]              bank_enable,
  output logic [7:0]              bank_write,
  output logic [63:0]             bank_address,
  output logic [127:0]            bank_write_data,
  output logic                    desc_clock_enable,
  output logic                    desc_enable,
  output logic                    desc_write,
  output logic [7:0]              desc_address,
  output logic [31:0]             desc_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             desc_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    link_clock_enable,
  output logic                    link_enable,
  output logic                    link_write,
  output logic [7:0]              link_address,
  output logic [31:0]             link_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             link_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int STAGE_DEPTH = 8;
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);
  localparam logic [6:0] MAX_PACKET_PAGES = 7'd75;

  // staging pointer step
  function automatic logic [STAGE_BITS-1:0] stage_step(input logic [STAGE_BITS-1:0] ptr, input logic [STAGE_BITS-1:0] steps);
    return ptr + steps;
  endfunction

  // 802.1Q priority to queue
  function automatic logic [2:0] queue_of_priority(input logic [2:0] pcp);
    return 3'((32'(pcp) * NUM_QUEUES) / 8);
  endfunction

  logic                   input_discard;
  logic                   input_tagged;
  logic [2:0]             input_queue;
  logic                   input_take;
  logic                   input_loss;

  logic [127:0]           stage_data [STAGE_DEPTH];
  logic [3:0]             stage_empty [STAGE_DEPTH];
  logic [2:0]             stage_queue [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] stage_sop;
  logic [STAGE_DEPTH-1:0] stage_eop;
  logic [STAGE_DEPTH-1:0] stage_error;
  logic [STAGE_BITS-1:0]  stage_write_ptr;
  logic [STAGE_BITS-1:0]  stage_read_ptr;
  logic [STAGE_BITS-1:0]  stage_last_ptr;
  logic [STAGE_BITS:0]    stage_count;
  logic                   stage_full;
  logic                   stage_push;
  logic                   stage_truncate;

  logic                   head_valid;
  logic                   head_written;
  logic [STAGE_BITS-1:0]  second_ptr;
  logic                   second_valid;
  logic                   second_written;
  logic                   write_ahead;
  logic [2:0]             write_bank_next;
  logic                   ahead_possible;
  logic                   advance_two;
  logic [STAGE_BITS:0]    stage_pops;
  logic                   head_sop;
  logic                   head_eop;
  logic                   head_error;
  logic [3:0]             head_empty;
  logic [2:0]             head_queue;

  logic                   packet_open;
  logic                   packet_drop;
  logic                   packet_limit_drop;
  logic [2:0]             packet_queue;
  logic [2:0]             packet_word;
  logic [6:0]             packet_pages;
  logic [7:0]             packet_first;
  logic [7:0]             packet_page;
  logic [13:0]            packet_bytes;

  logic [2:0]             word_index;
  logic [2:0]             word_queue;
  logic [6:0]             held_pages;
  logic [13:0]            bytes_before;
  logic [13:0]            packet_length;
  logic                   dropping;
  logic                   error_end;
  logic                   page_needed;
  logic                   no_page;
  logic                   fail_no_page;
  logic                   fail_limit;
  logic                   store_word;
  logic                   page_wait;
  logic                   bank_busy;
  logic                   commit_wait;
  logic                   advance;
  logic                   page_pop;
  logic                   write_go;
  logic [7:0]             write_page;
  logic                   packet_end;
  logic                   drop_now;
  logic                   commit_now;
  logic                   rollback;
  logic                   drop_for_limit;
  logic                   drop_for_no_page;
  logic                   drop_for_error;
  logic [2:0]             error_backlog;
  logic [2:0]             error_total;

  logic [8:0]             free_count;
  logic [7:0]             free_head;
  logic [7:0]             ahead_first;
  logic [7:0]             ahead_second;
  logic [1:0]             ahead_count;
  logic [1:0]             ahead_kept;
  logic [7:0]             chain_end;
  logic [7:0]             arrival;
  logic                   arrival_valid;
  logic [7:0]             free_tail;
  logic [7:0]             fresh_page;
  logic                   prefetch_wait;
  logic                   prefetch_request;
  logic                   reader_link_request;
  logic                   writer_link_grant;
  logic                   reader_link_grant;
  logic                   link_prefer_reader;
  logic                   fresh_write;
  logic                   list_drained;

  logic [8:0]             page_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]  waiting_plural;
  logic [7:0]             queue_head [NUM_QUEUES];
  logic [7:0]             queue_tail [NUM_QUEUES];
  logic [13:0]            queue_tail_length [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]  limit_reached;
  logic [NUM_QUEUES-1:0]  queue_empty;
  logic                   word_queue_limited;

  logic                   commit_pending;
  logic                   commit_linking;
  logic [7:0]             commit_first;
  logic [13:0]            commit_length;
  logic [2:0]             commit_queue;
  logic                   commit_queue_empty;
  logic [7:0]             commit_tail;
  logic [13:0]            commit_tail_length;
  logic                   commit_request;
  logic                   commit_grant;
  logic                   commit_to_empty;
  logic                   commit_to_tail;
  logic                   commit_done;
  logic                   desc_prefer_reader;
  logic                   take_advance;
  logic [2:0]             take_advance_queue;
  logic                   take_queue_has_next;
  logic                   take_queue_waiting;

  // classification
  assign input_tagged = (gfp_data[31:16] == 16'h8100) & (~gfp_eop | (gfp_empty < 4'd2));
  assign input_queue = input_tagged ? queue_of_priority(gfp_data[15:13]) : 3'd0;

  // staging fifo input
  // A word that finds the fifo full cuts its packet. The newest stored word
  // of that packet takes eop and error, so the writer drops and counts it.
  // A packet that loses its first word is counted here instead.
  assign input_take = gfp_valid & (gfp_sop | ~input_discard);
  assign stage_full = stage_count == (STAGE_BITS + 1)'(STAGE_DEPTH);
  assign stage_push = input_take & ~stage_full;
  assign stage_truncate = input_take & stage_full & ~gfp_sop;
  assign input_loss = input_take & stage_full & gfp_sop;
  assign stage_last_ptr = stage_step(stage_write_ptr, STAGE_BITS'(STAGE_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_discard <= 1'b0;
    end else if (input_take & stage_full) begin
      input_discard <= ~gfp_eop;
    end else if (gfp_valid & (gfp_sop | gfp_eop)) begin
      input_discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_data[stage_write_ptr] <= gfp_data;
      stage_empty[stage_write_ptr] <= gfp_empty;
      stage_queue[stage_write_ptr] <= input_queue;
      stage_sop[stage_write_ptr] <= gfp_sop;
      stage_eop[stage_write_ptr] <= gfp_eop;
      stage_error[stage_write_ptr] <= gfp_error;
    end
    if (stage_truncate) begin
      stage_eop[stage_last_ptr] <= 1'b1;
      stage_error[stage_last_ptr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_write_ptr <= '0;
      stage_read_ptr <= '0;
      stage_count <= '0;
    end else begin
      if (stage_push) begin
        stage_write_ptr <= stage_step(stage_write_ptr, STAGE_BITS'(1));
      end
      stage_read_ptr <= stage_step(stage_read_ptr, STAGE_BITS'(stage_pops));
      stage_count <= stage_count + (STAGE_BITS + 1)'(stage_push) - stage_pops;
    end
  end

  // head of the staging fifo
  assign head_valid = stage_count != '0;
  assign head_sop = stage_sop[stage_read_ptr];
  assign head_eop = stage_eop[stage_read_ptr];
  assign head_error = stage_error[stage_read_ptr];
  assign head_empty = stage_empty[stage_read_ptr];
  assign head_queue = stage_queue[stage_read_ptr];
  assign second_ptr = stage_step(stage_read_ptr, STAGE_BITS'(1));
  assign second_valid = stage_count > (STAGE_BITS + 1)'(1);
  assign bank_write_data = write_ahead ? stage_data[second_ptr] : stage_data[stage_read_ptr];

  // per-queue limits and levels
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      limit_reached[q] = page_count[q] >= page_limit[q*9 +: 9];
      queue_empty[q] = ~queue_waiting[q];
    end
  end

  always_comb begin
    word_queue_limited = 1'b0;
    commit_queue_empty = 1'b0;
    commit_tail = '0;
    commit_tail_length = '0;
    take_page = '0;
    take_queue_has_next = 1'b0;
    take_queue_waiting = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (word_queue == 3'(q)) begin
        word_queue_limited = limit_reached[q];
      end
      if (commit_queue == 3'(q)) begin
        commit_queue_empty = queue_empty[q];
        commit_tail = queue_tail[q];
        commit_tail_length = queue_tail_length[q];
      end
      if (take_queue == 3'(q)) begin
        take_page = queue_head[q];
        take_queue_has_next = waiting_plural[q];
        take_queue_waiting = queue_waiting[q];
      end
    end
  end

  // word decision
  assign word_index = head_sop ? 3'd0 : packet_word;
  assign word_queue = head_sop ? head_queue : packet_queue;
  assign held_pages = head_sop ? 7'd0 : packet_pages;
  assign bytes_before = head_sop ? 14'd0 : packet_bytes;
  assign packet_length = bytes_before + 14'd16 - 14'(head_empty);
  assign dropping = ~head_sop & packet_drop;
  assign error_end = head_eop & head_error;
  assign page_needed = (word_index == 3'd0) & ~dropping & ~error_end;
  assign no_page = (free_count == 9'd0) | (held_pages == MAX_PACKET_PAGES);
  assign fail_no_page = page_needed & no_page;
  assign fail_limit = page_needed & ~no_page & word_queue_limited;
  assign store_word = ~dropping & ~error_end & ~fail_no_page & ~fail_limit;
  assign page_wait = store_word & page_needed & (free_count > 9'd1) & (ahead_count == 2'd0);
  assign bank_busy = store_word & ~head_written & read_enable & (read_bank == word_index);
  assign commit_wait = store_word & head_eop & commit_pending;
  assign advance = head_valid & ~page_wait & ~bank_busy & ~commit_wait;
  assign page_pop = advance & store_word & page_needed;
  assign write_go = advance & store_word & ~head_written;
  assign write_page = page_needed ? free_head : packet_page;
  assign packet_end = advance & head_eop;
  assign drop_now = packet_end & ~store_word;
  assign commit_now = packet_end & store_word;
  assign rollback = drop_now & (held_pages != 7'd0);

  // A reader that issues every other cycle can hold the writer one bank
  // behind it on every word. While the head waits, the next word of the same
  // page goes to its own bank, which puts the writer ahead of the reader.
  assign write_ahead = second_valid & ~head_sop & ~packet_drop & ~head_written & ~head_eop & read_enable & (read_bank == packet_word) & (packet_word != 3'd0) & (packet_word != 3'd7) & ~stage_sop[second_ptr] & ~stage_eop[second_ptr] & ~second_written;

  // the word written ahead leaves with the head
  assign advance_two = write_go & second_written & ~stage_eop[second_ptr];
  assign stage_pops = (STAGE_BITS + 1)'(advance) + (STAGE_BITS + 1)'(advance_two);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_written <= 1'b0;
      second_written <= 1'b0;
    end else if (advance) begin
      head_written <= second_written & ~advance_two;
      second_written <= 1'b0;
    end else if (write_ahead) begin
      second_written <= 1'b1;
    end
  end

  // drop reasons, the first one of the packet counts
  assign drop_for_limit = drop_now & (dropping ? packet_limit_drop : fail_limit);
  assign drop_for_no_page = drop_now & (dropping ? ~packet_limit_drop : fail_no_page);
  assign drop_for_error = drop_now & ~dropping & error_end;

  // packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_drop <= 1'b0;
      packet_limit_drop <= 1'b0;
      packet_queue <= 3'd0;
      packet_word <= 3'd0;
      packet_pages <= 7'd0;
    end else if (advance) begin
      packet_open <= ~head_eop;
      packet_drop <= dropping | fail_no_page | fail_limit;
      packet_limit_drop <= dropping ? packet_limit_drop : fail_limit;
      packet_queue <= word_queue;
      packet_word <= word_index + (advance_two ? 3'd2 : 3'd1);
      packet_pages <= held_pages + 7'(page_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      packet_bytes <= bytes_before + (advance_two ? 14'd32 : 14'd16);
    end
    if (page_pop) begin
      packet_page <= free_head;
    end
    if (page_pop & head_sop) begin
      packet_first <= free_head;
    end
  end

  // bank ports, reads first
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = ~(read_enable & (read_bank == 3'(b)));
      bank_enable[b] = ~bank_write[b] | (write_go & (word_index == 3'(b))) | (write_ahead & (word_index + 3'd1 == 3'(b)));
      bank_address[b*8 +: 8] = bank_write[b] ? write_page : read_page;
    end
  end

  // bank clocks
  // Each bank's clock runs in the cycles in which the reader's issued word
  // or the head word, or the word behind it, may go to that bank. The terms
  // come from registers alone, so the late write decision stays off the
  // clock gates, and they hold every cycle in which bank_enable is high.
  assign write_bank_next = head_sop ? 3'd0 : packet_word;
  assign ahead_possible = second_valid & ~head_sop & read_enable & (read_bank == packet_word);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_clock_enable[b] = (read_enable & (read_bank == 3'(b))) | (head_valid & (write_bank_next == 3'(b))) | (ahead_possible & (packet_word + 3'd1 == 3'(b)));
    end
  end

  // free list
  // Up to two pages beyond the head are read ahead from the link macro, so a
  // page can be taken in two cycles in a row. Pages above fresh_page have
  // never been linked since reset. Their link is taken as the next page
  // number and written when the page reaches the end of the known chain, so
  // the list needs no initial pass over the link macro.
  assign chain_end = (ahead_count == 2'd0) ? free_head : ahead_first;
  assign prefetch_request = ~prefetch_wait & (ahead_count != 2'd2) & (free_count > 9'(ahead_count) + 9'd1);
  assign reader_link_request = link_read_request | free_request;
  assign writer_link_grant = prefetch_request & ~(reader_link_request & link_prefer_reader);
  assign reader_link_grant = reader_link_request & ~writer_link_grant;
  assign link_read_grant = reader_link_grant & link_read_request;
  assign free_grant = reader_link_grant & ~link_read_request;
  assign fresh_write = writer_link_grant & (chain_end == fresh_page) & (fresh_page != 8'd255);
  assign list_drained = (free_count == 9'd0) | ((free_count == 9'd1) & page_pop);

  assign link_enable = writer_link_grant | reader_link_grant;
  assign link_write = fresh_write | free_grant;
  assign link_address = writer_link_grant ? chain_end : (link_read_grant ? link_read_page : free_tail);
  assign link_write_data = {24'd0, writer_link_grant ? chain_end + 8'd1 : free_page};

  // link clock, open for every request
  assign link_clock_enable = prefetch_request | reader_link_request;

  // pages read ahead, shifted by a pop and extended by an arrival
  assign arrival = fresh_write ? chain_end + 8'd1 : link_read_data[7:0];
  assign arrival_valid = fresh_write | prefetch_wait;
  assign ahead_kept = ahead_count - 2'(page_pop & (free_count > 9'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= 9'd256;
      free_head <= 8'd0;
      free_tail <= 8'd255;
      fresh_page <= 8'd0;
      ahead_count <= 2'd0;
      prefetch_wait <= 1'b0;
      link_prefer_reader <= 1'b0;
    end else begin
      free_count <= free_count - 9'(page_pop) + 9'(free_grant) + (rollback ? 9'(held_pages) : 9'd0);
      if (rollback) begin
        free_head <= packet_first;
      end else if (page_pop & (free_count > 9'd1)) begin
        free_head <= ahead_first;
      end else if (free_grant & list_drained) begin
        free_head <= free_page;
      end
      if (free_grant) begin
        free_tail <= free_page;
      end
      if (fresh_write) begin
        fresh_page <= fresh_page + 8'd1;
      end
      if (rollback) begin
        ahead_count <= 2'd0;
      end else begin
        ahead_count <= ahead_kept + 2'(arrival_valid);
      end
      prefetch_wait <= writer_link_grant & ~fresh_write & ~rollback;
      if (writer_link_grant) begin
        link_prefer_reader <= 1'b1;
      end else if (reader_link_grant) begin
        link_prefer_reader <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_kept != ahead_count) begin
      ahead_first <= (arrival_valid & (ahead_kept == 2'd0)) ? arrival : ahead_second;
    end else if (arrival_valid & (ahead_kept == 2'd0)) begin
      ahead_first <= arrival;
    end
    if (arrival_valid & (ahead_kept == 2'd1)) begin
      ahead_second <= arrival;
    end
  end

  // commit, descriptor first, then the link from the queue tail
  assign commit_request = commit_pending & (~commit_linking | ~commit_queue_empty);
  assign commit_grant = commit_request & ~(take_request & desc_prefer_reader);
  assign take_grant = take_request & ~commit_grant;
  assign commit_to_empty = commit_pending & commit_queue_empty & (commit_linking | commit_grant);
  assign commit_to_tail = commit_linking & commit_grant;
  assign commit_done = commit_to_empty | commit_to_tail;

  assign desc_enable = commit_grant | take_grant;
  assign desc_write = commit_grant;
  assign desc_address = commit_grant ? (commit_linking ? commit_tail : commit_first) : take_page;
  assign desc_write_data = commit_linking ? {2'd0, commit_tail_length, 8'd0, commit_first} : {2'd0, commit_length, 16'd0};

  // descriptor clock, open for every request
  assign desc_clock_enable = commit_pending | take_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      commit_linking <= 1'b0;
      commit_queue <= 3'd0;
      desc_prefer_reader <= 1'b0;
      take_advance <= 1'b0;
      take_advance_queue <= 3'd0;
    end else begin
      if (commit_now) begin
        commit_pending <= 1'b1;
        commit_linking <= 1'b0;
        commit_queue <= word_queue;
      end else if (commit_done) begin
        commit_pending <= 1'b0;
      end else if (commit_grant) begin
        commit_linking <= 1'b1;
      end
      if (commit_grant) begin
        desc_prefer_reader <= 1'b1;
      end else if (take_grant) begin
        desc_prefer_reader <= 1'b0;
      end
      take_advance <= take_grant & take_queue_has_next;
      take_advance_queue <= take_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now) begin
      commit_first <= head_sop ? free_head : packet_first;
      commit_length <= packet_length;
    end
  end

  // queue registers
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic        page_add;
    logic        page_free;
    logic        page_return;
    logic        packet_add;
    logic        packet_take;
    logic        packet_sent;
    logic [8:0]  waiting_q;
    logic        waiting_flag;
    logic        waiting_many;
    logic [8:0]  pages_q;
    logic [8:0]  packets_q;
    logic [7:0]  head_q;
    logic [7:0]  tail_q;
    logic [13:0] tail_length_q;

    assign page_add = page_pop & (word_queue == 3'(q));
    assign page_free = free_grant & (free_queue == 3'(q));
    assign page_return = rollback & (word_queue == 3'(q));
    assign packet_add = commit_done & (commit_queue == 3'(q));
    assign packet_take = take_grant & (take_queue == 3'(q));
    assign packet_sent = tx_packet[q];
    assign waiting_many = waiting_q > 9'd1;

    // counts step by one, so the late grants only pick a precomputed value
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pages_q <= 9'd0;
        packets_q <= 9'd0;
        waiting_q <= 9'd0;
        waiting_flag <= 1'b0;
      end else begin
        if (page_return) begin
          pages_q <= pages_q - 9'(held_pages) - 9'(page_free);
        end else if (page_add & ~page_free) begin
          pages_q <= pages_q + 9'd1;
        end else if (page_free & ~page_add) begin
          pages_q <= pages_q - 9'd1;
        end
        if (packet_add & ~packet_sent) begin
          packets_q <= packets_q + 9'd1;
        end else if (packet_sent & ~packet_add) begin
          packets_q <= packets_q - 9'd1;
        end
        if (packet_add & ~packet_take) begin
          waiting_q <= waiting_q + 9'd1;
        end else if (packet_take & ~packet_add) begin
          waiting_q <= waiting_q - 9'd1;
        end
        waiting_flag <= packet_add | waiting_many | (waiting_flag & ~packet_take);
      end
    end

    always_ff @(posedge clk) begin
      if (commit_to_empty & (commit_queue == 3'(q))) begin
        head_q <= commit_first;
      end else if (take_advance & (take_advance_queue == 3'(q))) begin
        head_q <= desc_read_data[7:0];
      end
      if (packet_add) begin
        tail_q <= commit_first;
        tail_length_q <= commit_length;
      end
    end

    assign page_count[q] = pages_q;
    assign waiting_plural[q] = waiting_many;
    assign queue_head[q] = head_q;
    assign queue_tail[q] = tail_q;
    assign queue_tail_length[q] = tail_length_q;
    assign queue_pages[q*9 +: 9] = pages_q;
    assign queue_packets[q*9 +: 9] = packets_q;
    assign queue_waiting[q] = waiting_flag;
  end

  assign free_pages = free_count;

  // event pulses
  // A packet lost at the fifo input and a drop at the head can fall in one
  // cycle, so error drops pass through a short backlog.
  assign error_total = error_backlog + 3'(drop_for_error) + 3'(input_loss);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_packet <= '0;
      drop_packet <= '0;
      error_drop <= 1'b0;
      no_page_drop <= 1'b0;
      error_backlog <= 3'd0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        rx_packet[q] <= commit_done & (commit_queue == 3'(q));
        drop_packet[q] <= drop_for_limit & (word_queue == 3'(q));
      end
      error_drop <= error_total != 3'd0;
      no_page_drop <= drop_for_no_page;
      error_backlog <= error_total - 3'(error_total != 3'd0);
    end
  end

  // invariants
  logic [9:0] page_total;

  always_comb begin
    page_total = 10'(free_count);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      page_total = page_total + 10'(page_count[q]);
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) page_total == 10'd256);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~(stage_push & stage_full));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~take_grant | take_queue_waiting);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~take_grant | ~take_advance | (take_queue != take_advance_queue));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) 10'(ahead_count) + 10'(prefetch_wait) + 10'(free_count != 9'd0) <= 10'(free_count));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~page_wait | prefetch_wait | prefetch_request);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~free_grant | (free_count < 9'd256));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~page_pop | (free_count != 9'd0));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~(head_valid & ~head_sop) | packet_open);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) error_backlog != 3'd7);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (bank_enable & ~bank_clock_enable) == 8'd0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~desc_enable | desc_clock_enable);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~link_enable | link_clock_enable);

endmodule

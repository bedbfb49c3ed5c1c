module queue_reader #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  output logic [127:0]            pkt_data,
  output logic                    pkt_valid,
  output logic                    pkt_sop,
  output logic                    pkt_eop,
  output logic [3:0]              pkt_empty,
  input  logic                    pkt_ready,
  output logic [NUM_QUEUES-1:0]   tx_packet,
  input  logic [NUM_QUEUES-1:0]   queue_waiting,
  output logic                    take_request,
  output logic [2:0]              take_queue,
  input  logic                    take_grant,
  input  logic [7:0]              take_page,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             desc_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    link_read_request,
  output logic [7:0]              link_read_page,
  input  logic                    link_read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             link_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    free_request,
  output logic [7:0]              free_page,
  output logic [2:0]              free_queue,
  input  logic                    free_grant,
  output logic                    read_enable,
  output logic [2:0]              read_bank,
  output logic [7:0]              read_page,
  input  logic [1023:0]           bank_read_data
);

  // Words in flight from the issue to the output register. Five cover the
  // loop from an issue decision to the credit returned by pkt_ready.
  localparam int CREDITS = 5;
  localparam int OUT_DEPTH = CREDITS - 1;

  logic              queue_ready;

  logic              slot_valid;
  logic              slot_loading;
  logic [7:0]        slot_page;
  logic [2:0]        slot_queue;
  logic [9:0]        slot_words;
  logic [3:0]        slot_empty;
  logic              slot_ready;
  logic [13:0]       desc_length;

  logic              cur_valid;
  logic              cur_sop;
  logic [7:0]        cur_page;
  logic [2:0]        cur_word;
  logic [9:0]        cur_remaining;
  logic [3:0]        cur_empty;
  logic [2:0]        cur_queue;
  logic [7:0]        next_page;
  logic              next_page_valid;
  logic              link_wait;

  logic              last_word;
  logic              cross_page;
  logic              page_end;
  logic              more_pages;
  logic              credit_ok;
  logic              issue;
  logic              load_cur;

  logic [1:0]        free_level;
  logic              free_full;
  logic              free_push;
  logic [7:0]        free_page_next;
  logic [2:0]        free_queue_next;

  logic [2:0]        credit_count;
  logic              transfer;

  logic              read_sop;
  logic              read_eop;
  logic [3:0]        read_empty;
  logic [2:0]        read_queue;
  logic              macro_valid;
  logic [2:0]        macro_bank;
  logic              macro_sop;
  logic              macro_eop;
  logic [3:0]        macro_empty;
  logic [2:0]        macro_queue;
  logic [127:0]      channel_data [4];
  logic              channel_valid;
  logic [1:0]        channel_pair;
  logic              channel_sop;
  logic              channel_eop;
  logic [3:0]        channel_empty;
  logic [2:0]        channel_queue;
  logic [127:0]      channel_word;

  logic [127:0]      skid_data [OUT_DEPTH];
  logic              skid_sop [OUT_DEPTH];
  logic              skid_eop [OUT_DEPTH];
  logic [3:0]        skid_empty [OUT_DEPTH];
  logic [2:0]        skid_queue [OUT_DEPTH];
  logic [1:0]        skid_read_ptr;
  logic [1:0]        skid_write_ptr;
  logic [2:0]        skid_level;
  logic              skid_has;
  logic              skid_push;
  logic              out_free;
  logic [2:0]        pkt_queue;

  // strict priority, highest queue first
  always_comb begin
    queue_ready = 1'b0;
    take_queue = 3'd0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue_waiting[q]) begin
        queue_ready = 1'b1;
        take_queue = 3'(q);
      end
    end
  end

  assign take_request = ~slot_valid & queue_ready;

  // descriptor prefetch
  assign desc_length = desc_read_data[29:16];
  assign slot_ready = slot_valid & ~slot_loading;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_loading <= 1'b0;
    end else begin
      if (take_grant) begin
        slot_valid <= 1'b1;
      end else if (load_cur) begin
        slot_valid <= 1'b0;
      end
      slot_loading <= take_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (take_grant) begin
      slot_page <= take_page;
      slot_queue <= take_queue;
    end
    if (slot_loading) begin
      slot_words <= 10'((desc_length + 14'd15) >> 4);
      slot_empty <= 4'd0 - desc_length[3:0];
    end
  end

  // read engine
  assign last_word = cur_remaining == 10'd1;
  assign cross_page = ~last_word & (cur_word == 3'd7);
  assign page_end = last_word | (cur_word == 3'd7);
  assign more_pages = (11'(cur_remaining) + 11'(cur_word)) > 11'd8;
  assign credit_ok = credit_count < 3'(CREDITS);
  assign issue = cur_valid & credit_ok & (~cross_page | next_page_valid) & (~page_end | ~free_full);
  assign load_cur = slot_ready & (~cur_valid | (issue & last_word));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_valid <= 1'b0;
    end else if (load_cur) begin
      cur_valid <= 1'b1;
    end else if (issue & last_word) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_cur) begin
      cur_sop <= 1'b1;
      cur_page <= slot_page;
      cur_word <= 3'd0;
      cur_remaining <= slot_words;
      cur_empty <= slot_empty;
      cur_queue <= slot_queue;
    end else if (issue) begin
      cur_sop <= 1'b0;
      cur_word <= cur_word + 3'd1;
      cur_remaining <= cur_remaining - 10'd1;
      if (cross_page) begin
        cur_page <= next_page;
      end
    end
  end

  // next page of the packet
  assign link_read_request = cur_valid & more_pages & ~next_page_valid & ~link_wait;
  assign link_read_page = cur_page;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_wait <= 1'b0;
      next_page_valid <= 1'b0;
    end else begin
      link_wait <= link_read_grant;
      if (load_cur | (issue & cross_page)) begin
        next_page_valid <= 1'b0;
      end else if (link_wait) begin
        next_page_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_wait) begin
      next_page <= link_read_data[7:0];
    end
  end

  // pages to free, two deep
  assign free_push = issue & page_end;
  assign free_full = free_level == 2'd2;
  assign free_request = free_level != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_level <= 2'd0;
    end else begin
      free_level <= free_level + 2'(free_push) - 2'(free_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (free_grant) begin
      free_page <= (free_level == 2'd2) ? free_page_next : cur_page;
      free_queue <= (free_level == 2'd2) ? free_queue_next : cur_queue;
    end else if (free_push & (free_level == 2'd0)) begin
      free_page <= cur_page;
      free_queue <= cur_queue;
    end
    if (free_push & (free_level == (free_grant ? 2'd2 : 2'd1))) begin
      free_page_next <= cur_page;
      free_queue_next <= cur_queue;
    end
  end

  // bank read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      macro_valid <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      read_enable <= issue;
      macro_valid <= read_enable;
      channel_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= cur_word;
    read_page <= cur_page;
    read_sop <= cur_sop;
    read_eop <= last_word;
    read_empty <= last_word ? cur_empty : 4'd0;
    read_queue <= cur_queue;
    macro_bank <= read_bank;
    macro_sop <= read_sop;
    macro_eop <= read_eop;
    macro_empty <= read_empty;
    macro_queue <= read_queue;
    channel_pair <= macro_bank[2:1];
    channel_sop <= macro_sop;
    channel_eop <= macro_eop;
    channel_empty <= macro_empty;
    channel_queue <= macro_queue;
  end

  // read data registered at the foot of each bank pair's channel
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      channel_data[pair] <= macro_bank[0] ? bank_read_data[(2*pair+1)*128 +: 128] : bank_read_data[2*pair*128 +: 128];
    end
  end

  assign channel_word = channel_data[channel_pair];

  // skid buffer and output register
  assign transfer = pkt_valid & pkt_ready;
  assign out_free = ~pkt_valid | pkt_ready;
  assign skid_has = skid_level != 3'd0;
  assign skid_push = channel_valid & ~(out_free & ~skid_has);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write_ptr] <= channel_word;
      skid_sop[skid_write_ptr] <= channel_sop;
      skid_eop[skid_write_ptr] <= channel_eop;
      skid_empty[skid_write_ptr] <= channel_empty;
      skid_queue[skid_write_ptr] <= channel_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_read_ptr <= 2'd0;
      skid_write_ptr <= 2'd0;
      skid_level <= 3'd0;
      pkt_valid <= 1'b0;
      credit_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= skid_write_ptr + 2'd1;
      end
      if (out_free & skid_has) begin
        skid_read_ptr <= skid_read_ptr + 2'd1;
      end
      skid_level <= skid_level + 3'(skid_push) - 3'(out_free & skid_has);
      if (out_free) begin
        pkt_valid <= skid_has | channel_valid;
      end
      credit_count <= credit_count + 3'(issue) - 3'(transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      pkt_data <= skid_has ? skid_data[skid_read_ptr] : channel_word;
      pkt_queue <= skid_has ? skid_queue[skid_read_ptr] : channel_queue;
    end
  end

  // The word flags are control outputs, so they are cleared by reset and
  // stay 0 while no word is presented.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pkt_sop <= 1'b0;
      pkt_eop <= 1'b0;
      pkt_empty <= 4'd0;
    end else if (out_free) begin
      pkt_sop <= skid_has ? skid_sop[skid_read_ptr] : channel_valid & channel_sop;
      pkt_eop <= skid_has ? skid_eop[skid_read_ptr] : channel_valid & channel_eop;
      pkt_empty <= skid_has ? skid_empty[skid_read_ptr] : (channel_valid ? channel_empty : 4'd0);
    end
  end

  // sent packets
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_packet <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        tx_packet[q] <= transfer & pkt_eop & (pkt_queue == 3'(q));
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~(skid_push & (skid_level == 3'(OUT_DEPTH))));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credit_count <= 3'(CREDITS));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~(free_push & free_full & ~free_grant));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~free_grant | free_request);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~take_grant | take_request);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ~link_read_grant | link_read_request);

endmodule

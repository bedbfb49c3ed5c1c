`timescale 1ns / 1ps

module queue_tb;

  localparam int NUM_QUEUES = 4;
  localparam int PAGES = 256;
  localparam int PAGE_WORDS = 8;
  localparam int PAGE_BYTES = 128;
  localparam real PERIOD_NS = 0.8888;
  localparam int RESET_HOLD = 8;
  localparam int QUIET_EDGES = 3;
  localparam int DRAIN_LIMIT = 20000;
  localparam int MESSAGES_PER_CASE = 4;
  localparam real WATCHDOG_NS = 2.0e6;

  // writer, reader and their macros

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  longint edge_count = 0;

  // the clock's period, PERIOD_NS unless +period_ns gives another
  function automatic real period_plusarg();
    real value;
    value = PERIOD_NS;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real period_ns = period_plusarg();

  always #(period_ns / 2.0) clk = ~clk;

  logic [127:0] gfp_data = '0;
  logic         gfp_valid = 1'b0;
  logic         gfp_sop = 1'b0;
  logic         gfp_eop = 1'b0;
  logic [3:0]   gfp_empty = '0;
  logic         gfp_error = 1'b0;
  logic         pkt_ready = 1'b0;

  logic [NUM_QUEUES*9-1:0] page_limit;
  logic [8:0]              free_pages;
  logic [NUM_QUEUES*9-1:0] queue_pages;
  logic [NUM_QUEUES*9-1:0] queue_packets;
  logic [NUM_QUEUES-1:0]   queue_waiting;
  logic [NUM_QUEUES-1:0]   rx_packet;
  logic [NUM_QUEUES-1:0]   drop_packet;
  logic                    error_drop;
  logic                    no_page_drop;
  logic                    read_enable;
  logic [2:0]              read_bank;
  logic [7:0]              read_page;
  logic [NUM_QUEUES-1:0]   tx_packet;
  logic                    take_request;
  logic [2:0]              take_queue;
  logic                    take_grant;
  logic [7:0]              take_page;
  logic                    link_read_request;
  logic [7:0]              link_read_page;
  logic                    link_read_grant;
  logic                    free_request;
  logic [7:0]              free_page;
  logic [2:0]              free_queue;
  logic                    free_grant;
  logic [7:0]              bank_clock_enable;
  logic [7:0]              bank_enable;
  logic [7:0]              bank_write;
  logic [63:0]             bank_address;
  logic [127:0]            bank_write_data;
  logic [1023:0]           bank_read_data;
  logic                    desc_clock_enable;
  logic                    desc_enable;
  logic                    desc_write;
  logic [7:0]              desc_address;
  logic [31:0]             desc_write_data;
  logic [31:0]             desc_read_data;
  logic                    link_clock_enable;
  logic                    link_enable;
  logic                    link_write;
  logic [7:0]              link_address;
  logic [31:0]             link_write_data;
  logic [31:0]             link_read_data;

  logic [127:0] pkt_data;
  logic         pkt_valid;
  logic         pkt_sop;
  logic         pkt_eop;
  logic [3:0]   pkt_empty;

  queue_writer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_writer (
    .clk               (clk),
    .reset_n           (reset_n),
    .gfp_data          (gfp_data),
    .gfp_valid         (gfp_valid),
    .gfp_sop           (gfp_sop),
    .gfp_eop           (gfp_eop),
    .gfp_empty         (gfp_empty),
    .gfp_error         (gfp_error),
    .page_limit        (page_limit),
    .free_pages        (free_pages),
    .queue_pages       (queue_pages),
    .queue_packets     (queue_packets),
    .queue_waiting     (queue_waiting),
    .rx_packet         (rx_packet),
    .drop_packet       (drop_packet),
    .error_drop        (error_drop),
    .no_page_drop      (no_page_drop),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_page         (read_page),
    .tx_packet         (tx_packet),
    .take_request      (take_request),
    .take_queue        (take_queue),
    .take_grant        (take_grant),
    .take_page         (take_page),
    .link_read_request (link_read_request),
    .link_read_page    (link_read_page),
    .link_read_grant   (link_read_grant),
    .free_request      (free_request),
    .free_page         (free_page),
    .free_queue        (free_queue),
    .free_grant        (free_grant),
    .bank_clock_enable (bank_clock_enable),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .desc_clock_enable (desc_clock_enable),
    .desc_enable       (desc_enable),
    .desc_write        (desc_write),
    .desc_address      (desc_address),
    .desc_write_data   (desc_write_data),
    .desc_read_data    (desc_read_data),
    .link_clock_enable (link_clock_enable),
    .link_enable       (link_enable),
    .link_write        (link_write),
    .link_address      (link_address),
    .link_write_data   (link_write_data),
    .link_read_data    (link_read_data)
  );

  queue_reader #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_reader (
    .clk               (clk),
    .reset_n           (reset_n),
    .pkt_data          (pkt_data),
    .pkt_valid         (pkt_valid),
    .pkt_sop           (pkt_sop),
    .pkt_eop           (pkt_eop),
    .pkt_empty         (pkt_empty),
    .pkt_ready         (pkt_ready),
    .tx_packet         (tx_packet),
    .queue_waiting     (queue_waiting),
    .take_request      (take_request),
    .take_queue        (take_queue),
    .take_grant        (take_grant),
    .take_page         (take_page),
    .desc_read_data    (desc_read_data),
    .link_read_request (link_read_request),
    .link_read_page    (link_read_page),
    .link_read_grant   (link_read_grant),
    .link_read_data    (link_read_data),
    .free_request      (free_request),
    .free_page         (free_page),
    .free_queue        (free_queue),
    .free_grant        (free_grant),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_page         (read_page),
    .bank_read_data    (bank_read_data)
  );

  // register file, for PAGE_LIMIT and the queue counters

  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [15:0] access_write_data = '0;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic        access_error;
  logic        core_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        realign_request;
  logic        apply_mask;
  logic [11:0] frame_cycles;
  logic [6:0]  gmp_period;
  logic [79:0] ts_mask_new;
  logic [13:0] cm_step_max;
  logic [6:0]  resize_tpid;
  /* verilator lint_on UNUSEDSIGNAL */

  reg_file #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (1'b0),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .core_ready         (core_ready),
    .realign_request    (realign_request),
    .apply_mask         (apply_mask),
    .frame_cycles       (frame_cycles),
    .gmp_period         (gmp_period),
    .ts_mask_new        (ts_mask_new),
    .cm_step_max        (cm_step_max),
    .resize_tpid        (resize_tpid),
    .page_limit         (page_limit),
    .lane_locked        (4'd0),
    .lane_writing       (4'd0),
    .aligned            (1'b0),
    .spread             (7'd0),
    .order_event        (4'd0),
    .overflow_event     (4'd0),
    .lock_lost_event    (4'd0),
    .spread_event       (1'b0),
    .lane_stop_event    (1'b0),
    .realign_event      (1'b0),
    .oof                (1'b0),
    .lof                (1'b0),
    .oom                (1'b0),
    .mfas               (8'd0),
    .omfi_last          (7'd0),
    .oof_event          (1'b0),
    .lof_event          (1'b0),
    .oom_event          (1'b0),
    .active_mask        (80'd0),
    .cm_current         (14'd0),
    .predicted_cm       (14'd0),
    .jc_corrected       (1'b0),
    .jc_uncorrectable   (1'b0),
    .period_boundary    (1'b0),
    .lcr_crc_error      (1'b0),
    .apply_pending      (1'b0),
    .resize_state       (4'd0),
    .last_ctrl          (2'd0),
    .last_bwr_ind       (1'b0),
    .resize_alarm       (1'b0),
    .cm_alarm           (1'b0),
    .bwr_crc_error      (1'b0),
    .switch_event       (1'b0),
    .odu_in_frame       (1'b0),
    .pt_mismatch        (1'b0),
    .payload_type       (8'd0),
    .odu_oof_event      (1'b0),
    .gfp_state          (2'd0),
    .chec_count         (3'd0),
    .thec_count         (3'd0),
    .pfcs_error         (1'b0),
    .type_drop_count    (3'd0),
    .mgmt_count         (3'd0),
    .sync_loss_count    (3'd0),
    .packet_event       (1'b0),
    .free_pages         (free_pages),
    .queue_pages        (queue_pages),
    .queue_packets      (queue_packets),
    .rx_packet          (rx_packet),
    .drop_packet        (drop_packet),
    .tx_packet          (tx_packet),
    .error_drop         (error_drop),
    .no_page_drop       (no_page_drop)
  );

  for (genvar bank = 0; bank < PAGE_WORDS; bank++) begin : g_bank
    sram_sp_256x128 u_bank (
      .clk          (clk),
      .clock_enable (bank_clock_enable[bank]),
      .test_enable  (1'b0),
      .enable       (bank_enable[bank]),
      .write        (bank_write[bank]),
      .address      (bank_address[8*bank +: 8]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[128*bank +: 128])
    );
  end

  sram_sp_256x32 u_desc_ram (
    .clk          (clk),
    .clock_enable (desc_clock_enable),
    .test_enable  (1'b0),
    .enable       (desc_enable),
    .write        (desc_write),
    .address      (desc_address),
    .write_data   (desc_write_data),
    .read_data    (desc_read_data)
  );

  sram_sp_256x32 u_link_ram (
    .clk          (clk),
    .clock_enable (link_clock_enable),
    .test_enable  (1'b0),
    .enable       (link_enable),
    .write        (link_write),
    .address      (link_address),
    .write_data   (link_write_data),
    .read_data    (link_read_data)
  );

  // packets

  typedef struct {
    int          id;
    int          queue;
    int          length;
    int          first_page;
    byte unsigned data [$];
  } packet_t;

  int next_id = 0;

  function automatic int words_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic int pages_of(int length);
    return (length + PAGE_BYTES - 1) / PAGE_BYTES;
  endfunction

  // Bytes 12 and 13 carry the 802.1Q tag, byte 14 the PCP. Queue 0 is also reached untagged.
  function automatic packet_t make_packet(int queue, int length);
    packet_t packet;
    int pcp;
    packet.id = next_id++;
    packet.queue = queue;
    packet.length = length;
    packet.first_page = -1;
    pcp = 2 * queue + $urandom_range(0, 1);
    for (int index = 0; index < length; index++)
      packet.data.push_back(8'($urandom));
    packet.data[0] = 8'(packet.id >> 8);
    packet.data[1] = 8'(packet.id);
    if (queue == 0 && $urandom_range(0, 1) == 0) begin
      packet.data[12] = 8'h08;
      packet.data[13] = 8'h00;
    end else begin
      packet.data[12] = 8'h81;
      packet.data[13] = 8'h00;
      packet.data[14] = 8'(pcp << 5);
    end
    return packet;
  endfunction

  function automatic logic [127:0] packet_word(packet_t packet, int word);
    logic [127:0] value;
    value = '0;
    for (int index = 0; index < 16; index++) begin
      if (16 * word + index < packet.length)
        value[127 - 8 * index -: 8] = packet.data[16 * word + index];
    end
    return value;
  endfunction

  function automatic logic [127:0] used_mask(int length, int word);
    logic [127:0] mask;
    mask = '0;
    for (int index = 0; index < 16; index++) begin
      if (16 * word + index < length)
        mask[127 - 8 * index -: 8] = 8'hFF;
    end
    return mask;
  endfunction

  // case bookkeeping

  string case_name = "";
  string first_failure = "";
  int case_failures = 0;

  function automatic void fail(string message);
    if (case_failures < MESSAGES_PER_CASE)
      $display("queue: %s: cycle %0d: %s", case_name, edge_count, message);
    if (case_failures == 0)
      first_failure = message;
    case_failures++;
  endfunction

  // reference queues

  packet_t input_packets [$];
  packet_t stored [NUM_QUEUES][$];
  packet_t taken [$];
  int output_word = 0;
  int packet_index = 0;
  bit input_busy = 1'b0;

  int model_packets [NUM_QUEUES];
  int rx_count [NUM_QUEUES];
  int tx_expected [NUM_QUEUES];
  int tx_seen [NUM_QUEUES];
  int free_count [NUM_QUEUES];
  int pages_entered [NUM_QUEUES];
  int pages_sent [NUM_QUEUES];
  int quiet_edges = 0;

  // Each input word is kept in its bank's list until the writer writes that bank, so a bank read that falls on a
  // word's uncontended write cycle shows a collision. The uncontended latency is the least seen.
  typedef struct {
    longint arrival;
    int     id;
    int     queue;
    bit     page_start;
  } pending_word_t;

  pending_word_t pending_words [PAGE_WORDS][$];
  int write_latency = 1 << 20;

  // what the directed cases must reach
  int bank_collisions = 0;
  int delayed_words = 0;
  int free_with_page_start = 0;
  int rx_with_tx = 0;
  int rx_after_tx = 0;
  logic [NUM_QUEUES-1:0] tx_before = '0;
  int rx_with_last_take = 0;
  int rx_after_last_take = 0;
  longint emptied_at [NUM_QUEUES] = '{default: -1};
  int reuse_while_sending = 0;

  logic [127:0] held_data;
  logic [5:0]   held_flags;
  bit           held = 1'b0;

  // drops by the page limit, allowed only where a case lowers it
  bit limit_drops_allowed = 1'b0;
  int limit_drops [NUM_QUEUES];
  int watched_queue = -1;
  int watched_pages = 0;
  int watched_peak = 0;
  longint page_takes [$];
  longint last_rx_edge = -1;

  function automatic void model_reset();
    input_packets.delete();
    foreach (stored[queue])
      stored[queue].delete();
    taken.delete();
    output_word = 0;
    held = 1'b0;
    quiet_edges = 0;
    foreach (model_packets[queue]) begin
      limit_drops[queue] = 0;
      model_packets[queue] = 0;
      rx_count[queue] = 0;
      tx_expected[queue] = 0;
      tx_seen[queue] = 0;
      free_count[queue] = 0;
      pages_entered[queue] = 0;
      pages_sent[queue] = 0;
    end
    foreach (pending_words[bank])
      pending_words[bank].delete();
  endfunction

  function automatic int queue_field(logic [NUM_QUEUES*9-1:0] value, int queue);
    return int'(value[9 * queue +: 9]);
  endfunction

  function automatic bit page_of_sending(int page);
    foreach (taken[index]) begin
      if (taken[index].first_page == page)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A dropped packet gives back every page that its words reached.
  function automatic void note_limit_drop();
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (!drop_packet[queue])
        continue;
      if (input_packets.size() == 0 || (input_busy && input_packets.size() == 1)) begin
        fail($sformatf("queue %0d drops a packet that has not ended", queue));
        continue;
      end
      if (input_packets[0].queue != queue)
        fail($sformatf("packet %0d of queue %0d dropped in queue %0d", input_packets[0].id, input_packets[0].queue,
                       queue));
      pages_entered[input_packets[0].queue] -= pages_of(input_packets[0].length);
      foreach (pending_words[bank])
        pending_words[bank] = pending_words[bank].find(word) with (word.id != input_packets[0].id);
      void'(input_packets.pop_front());
      limit_drops[queue]++;
    end
  endfunction

  function automatic void check_edge();
    int total;
    bit event_seen;

    if ($isunknown({free_pages, queue_pages, queue_packets, rx_packet, drop_packet, error_drop, no_page_drop,
                    tx_packet, pkt_valid, take_grant, free_grant}))
      fail("unknown output of the writer or the reader");

    // page counts
    total = int'(free_pages);
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      total += queue_field(queue_pages, queue);
    if (total != PAGES)
      fail($sformatf("FREE_PAGES %0d and the queues' PAGES add up to %0d", free_pages, total));

    if (error_drop || no_page_drop || (drop_packet != '0 && !limit_drops_allowed))
      fail($sformatf("packet dropped (drop %b, error %b, no page %b) where none may be", drop_packet, error_drop,
                     no_page_drop));
    else if (drop_packet != '0)
      note_limit_drop();

    // pages of the watched queue, from the edge at which PAGES changes
    if (watched_queue >= 0) begin
      if (queue_field(queue_pages, watched_queue) > watched_pages)
        page_takes.push_back(edge_count - 1);
      watched_pages = queue_field(queue_pages, watched_queue);
      if (watched_pages > watched_peak)
        watched_peak = watched_pages;
    end
    if (rx_packet[NUM_QUEUES - 1])
      last_rx_edge = edge_count;

    // bank accesses, the reader's first
    if (read_enable && !(bank_enable[read_bank] && !bank_write[read_bank]
                         && bank_address[8 * read_bank +: 8] == read_page))
      fail($sformatf("the reader's read of bank %0d row %0d is not at the bank in its own cycle", read_bank,
                     read_page));
    for (int bank = 0; bank < PAGE_WORDS; bank++) begin
      if (!bank_enable[bank])
        continue;
      if (bank_write[bank]) begin
        if (pending_words[bank].size() == 0) begin
          fail($sformatf("bank %0d written with no word waiting for it", bank));
        end else begin
          if (edge_count - pending_words[bank][0].arrival > write_latency)
            delayed_words++;
          if (edge_count - pending_words[bank][0].arrival < write_latency)
            write_latency = int'(edge_count - pending_words[bank][0].arrival);
          if (pending_words[bank][0].page_start && page_of_sending(int'(bank_address[8 * bank +: 8])))
            reuse_while_sending++;
          void'(pending_words[bank].pop_front());
        end
      end else if (pending_words[bank].size() != 0
                   && pending_words[bank][0].arrival + write_latency == edge_count) begin
        bank_collisions++;
      end
    end
    if (desc_enable && desc_write && page_of_sending(int'(desc_address)))
      reuse_while_sending++;

    // frees
    if (free_request && free_grant) begin
      free_count[free_queue]++;
      foreach (pending_words[bank]) begin
        if (pending_words[bank].size() != 0 && pending_words[bank][0].page_start
            && pending_words[bank][0].arrival + write_latency == edge_count)
          free_with_page_start++;
      end
    end

    // A packet queued in the cycle of a take goes behind the packets that wait, so it is added first.
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (!rx_packet[queue])
        continue;
      if (tx_packet[queue])
        rx_with_tx++;
      if (tx_before[queue])
        rx_after_tx++;
      if (emptied_at[queue] == edge_count - 1)
        rx_after_last_take++;
      if (input_packets.size() == 0 || (input_busy && input_packets.size() == 1)) begin
        fail($sformatf("queue %0d counts a packet that is not stored whole", queue));
        continue;
      end
      if (input_packets[0].queue != queue)
        fail($sformatf("packet %0d of queue %0d queued in queue %0d", input_packets[0].id, input_packets[0].queue,
                       queue));
      stored[queue].push_back(input_packets.pop_front());
      rx_count[queue]++;
    end

    if (take_request && take_grant) begin
      if (stored[take_queue].size() == 0) begin
        fail($sformatf("reader took a packet of queue %0d, which holds none", take_queue));
      end else begin
        if (rx_packet[take_queue] && stored[take_queue].size() == 2)
          rx_with_last_take++;
        if (stored[take_queue].size() == 1)
          emptied_at[take_queue] = edge_count;
        stored[take_queue][0].first_page = int'(take_page);
        taken.push_back(stored[take_queue].pop_front());
      end
    end
    // output stream
    if (held && !(pkt_valid && {pkt_sop, pkt_eop, pkt_empty} == held_flags && pkt_data == held_data))
      fail("pkt_valid fell or the word changed before its transfer");
    held = pkt_valid && !pkt_ready;
    held_data = pkt_data;
    held_flags = {pkt_sop, pkt_eop, pkt_empty};
    if (pkt_valid && pkt_ready) begin
      if (taken.size() == 0) begin
        fail("word sent with no packet taken");
      end else begin
        packet_t packet;
        int words;
        packet = taken[0];
        words = words_of(packet.length);
        if (pkt_sop !== (output_word == 0) || pkt_eop !== (output_word == words - 1))
          fail($sformatf("packet %0d word %0d: sop %b eop %b", packet.id, output_word, pkt_sop, pkt_eop));
        if ((pkt_data & used_mask(packet.length, output_word)) !== packet_word(packet, output_word))
          fail($sformatf("packet %0d of queue %0d word %0d: %h where %h was stored", packet.id, packet.queue,
                         output_word, pkt_data, packet_word(packet, output_word)));
        if (pkt_eop && pkt_empty !== 4'(16 * words - packet.length))
          fail($sformatf("packet %0d: pkt_empty %0d for %0d bytes", packet.id, pkt_empty, packet.length));
        if (!pkt_eop && pkt_empty !== 4'd0)
          fail("pkt_empty not 0 on a word before the eop");
        output_word++;
        if (pkt_eop || output_word == words) begin
          tx_expected[packet.queue]++;
          pages_sent[packet.queue] += pages_of(packet.length);
          void'(taken.pop_front());
          output_word = 0;
        end
      end
    end
    tx_before = tx_packet;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (tx_packet[queue])
        tx_seen[queue]++;
      if (tx_seen[queue] > tx_expected[queue] || tx_expected[queue] - tx_seen[queue] > 1)
        fail($sformatf("tx_packet of queue %0d does not follow its eop transfers", queue));
    end

    // PACKETS and PAGES, once the events of a few cycles have settled. A page counts from its first word's arrival
    // until the reader frees it.
    event_seen = rx_packet != '0 || tx_packet != '0 || drop_packet != '0 || (pkt_valid && pkt_ready && pkt_eop)
                 || gfp_valid
                 || (bank_enable & bank_write) != '0 || free_request;
    quiet_edges = event_seen ? 0 : quiet_edges + 1;
    if (quiet_edges >= QUIET_EDGES) begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        if (queue_field(queue_pages, queue) != pages_entered[queue] - free_count[queue])
          fail($sformatf("PAGES of queue %0d reads %0d where %0d pages have arrived and are not freed", queue,
                         queue_field(queue_pages, queue), pages_entered[queue] - free_count[queue]));
      end
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      model_packets[queue] = rx_count[queue] - tx_expected[queue];
    if (quiet_edges >= QUIET_EDGES) begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        if (queue_field(queue_packets, queue) != model_packets[queue])
          fail($sformatf("PACKETS of queue %0d reads %0d where %0d are stored and not sent", queue,
                         queue_field(queue_packets, queue), model_packets[queue]));
      end
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (reset_n) begin
      check_edge();
      if (gfp_valid) begin
        pending_word_t word;
        int index;
        index = packet_index;
        word.arrival = edge_count;
        word.queue = input_packets.size() == 0 ? 0 : input_packets[$].queue;
        word.id = input_packets.size() == 0 ? -1 : input_packets[$].id;
        word.page_start = index % PAGE_WORDS == 0;
        if (word.page_start)
          pages_entered[word.queue]++;
        pending_words[index % PAGE_WORDS].push_back(word);
      end
    end
  end

  // input and output drivers

  real input_rate = 1.0;

  task automatic send(packet_t packet, real rate = -1.0);
    int words;
    real chance;
    chance = rate < 0.0 ? input_rate : rate;
    words = words_of(packet.length);
    @(negedge clk);
    input_packets.push_back(packet);
    input_busy = 1'b1;
    for (int word = 0; word < words; word++) begin
      while (real'($urandom_range(0, 999)) >= chance * 1000.0) begin
        gfp_valid = 1'b0;
        @(negedge clk);
      end
      gfp_valid = 1'b1;
      gfp_sop = word == 0;
      gfp_eop = word == words - 1;
      gfp_empty = word == words - 1 ? 4'(16 * words - packet.length) : 4'd0;
      gfp_data = packet_word(packet, word);
      packet_index = word;
      @(negedge clk);
    end
    gfp_valid = 1'b0;
    gfp_sop = 1'b0;
    gfp_eop = 1'b0;
    input_busy = 1'b0;
  endtask

  typedef enum {
    READY_OFF,
    READY_ON,
    READY_RANDOM,
    READY_ALTERNATE
  } ready_mode_t;

  ready_mode_t ready_mode = READY_OFF;
  int ready_chance = 100;

  always @(negedge clk) begin
    case (ready_mode)
      READY_OFF: pkt_ready = 1'b0;
      READY_ON: pkt_ready = 1'b1;
      READY_ALTERNATE: pkt_ready = edge_count % 2 == 0;
      default: pkt_ready = $urandom_range(0, 99) < ready_chance;
    endcase
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_free_pages(int least);
    int waited;
    waited = 0;
    while (free_pages < least && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (free_pages < least)
      fail($sformatf("FREE_PAGES stays below %0d", least));
  endtask

  // Every packet stored leaves, and then the buffer is empty again.
  task automatic drain();
    int waited;
    ready_mode = READY_ON;
    waited = 0;
    while (waited < DRAIN_LIMIT && (taken.size() != 0 || input_packets.size() != 0
           || stored[0].size() + stored[1].size() + stored[2].size() + stored[3].size() != 0)) begin
      @(negedge clk);
      waited++;
    end
    idle(20);
    if (input_packets.size() != 0)
      fail($sformatf("%0d packets never queued, the first %0d", input_packets.size(), input_packets[0].id));
    if (taken.size() != 0 || stored[0].size() + stored[1].size() + stored[2].size() + stored[3].size() != 0)
      fail($sformatf("%0d packets taken and %0d queued never left", taken.size(),
                     stored[0].size() + stored[1].size() + stored[2].size() + stored[3].size()));
    if (free_pages != PAGES)
      fail($sformatf("FREE_PAGES reads %0d with every packet sent", free_pages));
    for (int bank = 0; bank < PAGE_WORDS; bank++) begin
      if (pending_words[bank].size() != 0)
        fail($sformatf("%0d words never written to bank %0d", pending_words[bank].size(), bank));
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (queue_field(queue_pages, queue) != 0 || queue_field(queue_packets, queue) != 0)
        fail($sformatf("queue %0d holds %0d pages and %0d packets with every packet sent", queue,
                       queue_field(queue_pages, queue), queue_field(queue_packets, queue)));
      if (free_count[queue] != pages_sent[queue])
        fail($sformatf("queue %0d freed %0d pages for packets of %0d pages", queue, free_count[queue],
                       pages_sent[queue]));
      if (tx_seen[queue] != tx_expected[queue])
        fail($sformatf("queue %0d: %0d tx_packet for %0d packets sent", queue, tx_seen[queue],
                       tx_expected[queue]));
    end
  endtask

  // register accesses over the core side of the ring crossing

  localparam int ACCESS_LIMIT = 40;
  localparam int READY_LIMIT = 200;
  localparam int SEND_DELAY = 12;
  localparam int CALIBRATION_OFFSETS = 10;
  localparam int LIMIT_QUEUE = 2;

  // The access takes effect at the request's first sampling edge plus access_cycle.
  int access_cycle = -1;

  function automatic logic [15:0] queue_register(int queue, int offset);
    return 16'h0100 + 16'(16 * queue + offset);
  endfunction

  task automatic wait_edge(longint at);
    while (edge_count < at)
      @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (core_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (core_ready !== 1'b1)
      fail("core_ready did not rise");
  endtask

  // The request is raised between edges, so that request_edge is the first edge to sample it.
  task automatic access(bit write, logic [15:0] address, logic [15:0] data, longint request_edge,
                        output logic [15:0] value);
    if (edge_count >= request_edge)
      $fatal(1, "queue: access to 0x%04h planned for edge %0d at edge %0d", address, request_edge, edge_count);
    wait_edge(request_edge - 1);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b1 && edge_count < request_edge + ACCESS_LIMIT);
    value = access_read_data;
    if (access_acknowledge !== 1'b1)
      fail($sformatf("no acknowledge for the access to 0x%04h", address));
    else if (access_error !== 1'b0)
      fail($sformatf("access to 0x%04h completed with error", address));
    access_request = 1'b0;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b0 && edge_count < request_edge + 2 * ACCESS_LIMIT);
  endtask

  task automatic write_at(logic [15:0] address, logic [15:0] data, longint request_edge);
    logic [15:0] value;
    access(1'b1, address, data, request_edge, value);
  endtask

  task automatic write_now(logic [15:0] address, logic [15:0] data);
    write_at(address, data, edge_count + 2);
  endtask

  task automatic read_now(logic [15:0] address, output logic [15:0] value);
    access(1'b0, address, 16'd0, edge_count + 2, value);
  endtask

  task automatic expect_register(logic [15:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    read_now(address, value);
    if (value !== expected)
      fail($sformatf("0x%04h reads %0d %s, where it must read %0d", address, value, what, expected));
  endtask

  // cases

  // A one-page packet of the last queue, sent to an empty buffer, is counted in RX_PACKETS_LO, and a clear of that
  // counter is requested at offsets swept over the event's edge. A clear performed in the event's cycle or before
  // leaves 1, a later one 0, so the least lead that leaves 1 is the number of cycles from a request's first sampling
  // edge to its write.
  task automatic find_access_cycle();
    logic [15:0] counted [$];
    int lead [$];
    logic [15:0] address;
    longint start;
    longint request;
    int delay;
    int least_one;
    int most_zero;
    address = queue_register(NUM_QUEUES - 1, 3);
    ready_mode = READY_OFF;
    access_cycle = -1;

    start = edge_count;
    last_rx_edge = -1;
    idle(SEND_DELAY);
    send(make_packet(NUM_QUEUES - 1, 64), 1.0);
    idle(40);
    delay = int'(last_rx_edge - start);
    if (last_rx_edge < 0 || delay < CALIBRATION_OFFSETS + 2) begin
      fail($sformatf("a one-page packet counted %0d cycles after its send", delay));
      return;
    end

    drain();
    for (int offset = 0; offset < CALIBRATION_OFFSETS; offset++) begin
      logic [15:0] value;
      ready_mode = READY_OFF;
      start = edge_count;
      request = start + delay - offset;
      last_rx_edge = -1;
      fork
        begin
          idle(SEND_DELAY);
          send(make_packet(NUM_QUEUES - 1, 64), 1.0);
        end
        write_at(address, 16'hFFFF, request);
      join
      idle(20);
      read_now(address, value);
      if (last_rx_edge < 0) begin
        fail("a one-page packet was not counted");
        continue;
      end
      lead.push_back(int'(last_rx_edge - request));
      counted.push_back(value);
      drain();
    end

    least_one = 1 << 20;
    most_zero = -(1 << 20);
    foreach (lead[index]) begin
      if (counted[index] == 16'd1 && lead[index] < least_one)
        least_one = lead[index];
      else if (counted[index] == 16'd0 && lead[index] > most_zero)
        most_zero = lead[index];
      else if (counted[index] > 16'd1)
        fail($sformatf("RX_PACKETS_LO reads %0d after a clear with one event", counted[index]));
    end
    if (least_one == 1 << 20 || most_zero == -(1 << 20)) begin
      fail($sformatf("the clears left 1 from a lead of %0d and 0 up to a lead of %0d, so the sweep missed the write's cycle",
                     least_one, most_zero));
      return;
    end
    if (most_zero != least_one - 1) begin
      fail($sformatf("RX_PACKETS_LO reads 0 after a clear requested %0d cycles before its event and 1 after one %0d cycles before",
                     most_zero, least_one));
      return;
    end
    access_cycle = least_one;
    $display("queue: writes take effect at the edge %0d after the request is first sampled", access_cycle);
  endtask

  // Two packets of two pages wait in the queue, so its PAGES is 4, and a third of three pages arrives at full rate.
  // PAGE_LIMIT is written to 5 at an edge swept over the takes of the third packet's pages. Each page is checked
  // against the limit in force in the cycle of its take, the value that a read in that cycle returns. A write
  // performed before the second page's take drops the packet there, one performed before the third page's take drops
  // it at that page, and a later one leaves it stored.
  typedef enum {
    DROPPED_AT_SECOND,
    DROPPED_AT_THIRD,
    STORED
  } limit_outcome_t;

  int limit_outcomes [3];

  task automatic limit_trial(longint write_offset, output longint takes [$], output int peak, output int dropped,
                             output longint write_edge);
    longint start;
    int drops_before;
    logic [15:0] pages;
    ready_mode = READY_OFF;
    send(make_packet(LIMIT_QUEUE, 256), 1.0);
    send(make_packet(LIMIT_QUEUE, 256), 1.0);
    idle(40);
    read_now(queue_register(LIMIT_QUEUE, 1), pages);
    if (pages != 16'd4)
      fail($sformatf("PAGES of queue %0d reads %0d with two packets of two pages stored", LIMIT_QUEUE, pages));

    drops_before = limit_drops[LIMIT_QUEUE];
    watched_queue = LIMIT_QUEUE;
    watched_pages = queue_field(queue_pages, LIMIT_QUEUE);
    watched_peak = watched_pages;
    page_takes.delete();
    limit_drops_allowed = 1'b1;
    start = edge_count;
    write_edge = -1;
    fork
      begin
        idle(SEND_DELAY);
        send(make_packet(LIMIT_QUEUE, 384), 1.0);
      end
      if (write_offset >= 0) begin
        write_at(queue_register(LIMIT_QUEUE, 0), 16'd5, start + write_offset - access_cycle);
        write_edge = start + write_offset;
      end
    join
    idle(40);
    watched_queue = -1;
    takes = page_takes;
    foreach (takes[index])
      takes[index] -= start;
    if (write_edge >= 0)
      write_edge -= start;
    peak = watched_peak;
    dropped = limit_drops[LIMIT_QUEUE] - drops_before;

    write_now(queue_register(LIMIT_QUEUE, 0), 16'd256);
    drain();
    limit_drops_allowed = 1'b0;
  endtask

  task automatic page_limit_sweep();
    longint takes [$];
    longint reference [$];
    longint write_edge;
    int peak;
    int dropped;
    int expected_peak;
    limit_outcome_t expected;
    logic [15:0] drops_before;
    logic [15:0] drops_after;

    limit_outcomes = '{0, 0, 0};
    if (access_cycle < 0) begin
      fail("no access cycle was found, so no write can be placed");
      return;
    end

    // the takes with the limit left at 256
    limit_trial(-1, reference, peak, dropped, write_edge);
    if (reference.size() != 3 || dropped != 0 || peak != 7) begin
      fail($sformatf("with no limit the three-page packet made %0d takes, PAGES peaked at %0d and %0d drops",
                     reference.size(), peak, dropped));
      return;
    end
    if (reference[0] < access_cycle + 6) begin
      fail($sformatf("the first page is taken %0d cycles after the trial starts, too soon to place a write",
                     reference[0]));
      return;
    end

    for (longint offset = reference[0] - 3; offset <= reference[2] + 3; offset++) begin
      read_now(queue_register(LIMIT_QUEUE, 5), drops_before);
      limit_trial(offset, takes, peak, dropped, write_edge);
      if (write_edge < reference[1]) begin
        expected = DROPPED_AT_SECOND;
        expected_peak = 5;
      end else if (write_edge < reference[2]) begin
        expected = DROPPED_AT_THIRD;
        expected_peak = 6;
      end else begin
        expected = STORED;
        expected_peak = 7;
      end
      if (peak != expected_peak || dropped != (expected == STORED ? 0 : 1))
        fail($sformatf("PAGE_LIMIT written at edge %0d, pages taken at %0d, %0d and %0d: PAGES peaked at %0d with %0d drops, where the packet must be %s",
                       write_edge, reference[0], reference[1], reference[2], peak, dropped,
                       expected == DROPPED_AT_SECOND ? "dropped at its second page"
                       : expected == DROPPED_AT_THIRD ? "dropped at its third page" : "stored"));
      else
        limit_outcomes[expected]++;
      for (int index = 0; index < takes.size() && index < reference.size(); index++) begin
        if (takes[index] != reference[index])
          fail($sformatf("page %0d taken at edge %0d with PAGE_LIMIT written at %0d, %0d with no write", index + 1,
                         takes[index], write_edge, reference[index]));
      end
      read_now(queue_register(LIMIT_QUEUE, 5), drops_after);
      if (drops_after != drops_before + 16'(dropped))
        fail($sformatf("DROP_PACKETS_LO of queue %0d went from %0d to %0d over %0d drops", LIMIT_QUEUE,
                       drops_before, drops_after, dropped));
    end
  endtask

  // PAGE_LIMIT is written below the PAGES of its queue. The packets stored stay and leave whole, a new packet of the
  // queue is dropped at its first page, and after the queue has drained the limit holds again.
  task automatic page_limit_below_pages();
    logic [15:0] drops_before;
    logic [15:0] drops_after;
    int drops;
    ready_mode = READY_OFF;
    limit_drops_allowed = 1'b1;
    drops = limit_drops[LIMIT_QUEUE];
    read_now(queue_register(LIMIT_QUEUE, 5), drops_before);
    for (int count = 0; count < 3; count++)
      send(make_packet(LIMIT_QUEUE, 256), 1.0);
    idle(40);
    expect_register(queue_register(LIMIT_QUEUE, 1), 16'd6, "with three packets of two pages stored");
    write_now(queue_register(LIMIT_QUEUE, 0), 16'd2);
    idle(40);
    expect_register(queue_register(LIMIT_QUEUE, 1), 16'd6, "after PAGE_LIMIT was written to 2");
    expect_register(queue_register(LIMIT_QUEUE, 2), 16'd3, "after PAGE_LIMIT was written to 2");
    send(make_packet(LIMIT_QUEUE, 64), 1.0);
    send(make_packet(LIMIT_QUEUE - 1, 256), 1.0);
    idle(40);
    if (limit_drops[LIMIT_QUEUE] - drops != 1)
      fail($sformatf("%0d drops of a one-page packet that met PAGES 6 above PAGE_LIMIT 2",
                     limit_drops[LIMIT_QUEUE] - drops));
    expect_register(queue_register(LIMIT_QUEUE, 1), 16'd6, "after a packet was dropped by the limit");
    drain();

    // the limit again from an empty queue: two pages pass, a third does not
    ready_mode = READY_OFF;
    send(make_packet(LIMIT_QUEUE, 256), 1.0);
    send(make_packet(LIMIT_QUEUE, 64), 1.0);
    idle(40);
    if (limit_drops[LIMIT_QUEUE] - drops != 2)
      fail($sformatf("%0d drops after a packet of two pages and one of one page met PAGE_LIMIT 2",
                     limit_drops[LIMIT_QUEUE] - drops));
    read_now(queue_register(LIMIT_QUEUE, 5), drops_after);
    if (drops_after != drops_before + 16'd2)
      fail($sformatf("DROP_PACKETS_LO of queue %0d went from %0d to %0d over two drops", LIMIT_QUEUE, drops_before,
                     drops_after));
    write_now(queue_register(LIMIT_QUEUE, 0), 16'd256);
    drain();
    limit_drops_allowed = 1'b0;
  endtask

  // The first packet meets an idle reader, so its words give the writer's uncontended latency.
  task automatic calibrate();
    write_latency = 1 << 20;
    ready_mode = READY_OFF;
    send(make_packet(0, 1024), 1.0);
    idle(40);
    if (write_latency > 64)
      fail("no bank write for the calibration packet");
    drain();
  endtask

  // A long packet streams out while another comes in at one word a cycle, its start swept over two pages so that
  // every bank offset meets the reader.
  task automatic bank_sweep(bit alternate);
    for (int offset = 0; offset < 2 * PAGE_WORDS; offset++) begin
      ready_mode = READY_OFF;
      send(make_packet(1, 2048), 1.0);
      idle(30);
      ready_mode = alternate ? READY_ALTERNATE : READY_ON;
      idle(20 + offset);
      send(make_packet(1, 512 + 16 * $urandom_range(0, 8)), 1.0);
      drain();
    end
  endtask

  // The queue's own pages are freed and taken in the same cycles: a packet of the queue streams out while the next
  // comes in at the reader's rate, with the phase between them swept over a page.
  task automatic free_take_sweep();
    for (int offset = 0; offset < 2 * PAGE_WORDS; offset++) begin
      ready_mode = READY_OFF;
      send(make_packet(2, 1536), 1.0);
      idle(30);
      ready_mode = READY_ON;
      idle(offset);
      send(make_packet(2, 1536), 1.0);
      drain();
    end
  endtask

  // The stream and a new packet of the same queue start at offsets swept over each other, so that a packet is
  // counted in and another out of PACKETS in one cycle.
  task automatic rx_tx_sweep();
    for (int offset = -12; offset <= 12; offset++) begin
      ready_mode = READY_OFF;
      send(make_packet(3, 256), 1.0);
      idle(20);
      fork
        begin
          idle(offset < 0 ? -offset : 0);
          ready_mode = READY_ON;
        end
        begin
          idle(offset > 0 ? offset : 0);
          send(make_packet(3, 256), 1.0);
        end
      join
      drain();
    end
  endtask

  // The reader holds its prefetch full while pkt_ready is 0, so it takes the last waiting packet only when the
  // stream moves again. That moment is swept over the eop of a new packet of the same queue.
  task automatic last_take_sweep();
    for (int offset = -24; offset <= 24; offset++) begin
      ready_mode = READY_OFF;
      for (int count = 0; count < 4; count++)
        send(make_packet(1, 64), 1.0);
      idle(40);
      fork
        begin
          idle(offset < 0 ? -offset : 0);
          ready_mode = READY_ON;
        end
        begin
          idle(offset > 0 ? offset : 0);
          send(make_packet(1, 64), 1.0);
        end
      join
      drain();
    end
  endtask

  // The buffer is filled to its last page with pkt_ready at 0. Then the stream moves slowly, and each page that is
  // freed is taken at once by a one-page packet, while the three-page packet that held it is still being sent.
  task automatic first_page_reuse();
    int queue;
    ready_mode = READY_OFF;
    while (free_pages >= 3) begin
      queue = $urandom_range(0, NUM_QUEUES - 1);
      send(make_packet(queue, 3 * PAGE_BYTES - 16 * $urandom_range(0, 7)), 1.0);
      idle(2);
    end
    while (free_pages > 0) begin
      send(make_packet(0, 64), 1.0);
      idle(4);
    end
    idle(20);
    ready_chance = 20;
    ready_mode = READY_RANDOM;
    repeat (40) begin
      wait_free_pages(1);
      send(make_packet($urandom_range(0, NUM_QUEUES - 1), 64), 1.0);
      idle(2);
    end
    drain();
  endtask

  // random traffic of every length and queue, with bursts and stalls on both sides
  task automatic random_traffic(int packets);
    int length;
    bit sending;
    sending = 1'b1;
    fork
      begin
        for (int index = 0; index < packets; index++) begin
          case ($urandom_range(0, 9))
            0: length = 64;
            1, 2, 3: length = $urandom_range(64, 256);
            4, 5, 6, 7: length = $urandom_range(64, 1600);
            default: length = $urandom_range(1600, 4096);
          endcase
          while (free_pages < pages_of(length) + 1)
            @(negedge clk);
          send(make_packet($urandom_range(0, NUM_QUEUES - 1), length), real'($urandom_range(50, 100)) / 100.0);
          if ($urandom_range(0, 3) == 0)
            idle($urandom_range(1, 40));
        end
        sending = 1'b0;
      end
      begin
        while (sending) begin
          case ($urandom_range(0, 5))
            0: ready_mode = READY_OFF;
            1: ready_mode = READY_ON;
            2: ready_mode = READY_ALTERNATE;
            default: begin
              ready_mode = READY_RANDOM;
              ready_chance = $urandom_range(10, 95);
            end
          endcase
          idle($urandom_range(1, 300));
        end
      end
    join
    drain();
  endtask

  // plan

  string plan [$] = '{"calibrate", "bank_collision", "bank_collision_alternate", "free_take_same_cycle",
                      "packets_in_and_out", "stored_at_last_take", "first_page_reused", "access_cycle",
                      "page_limit_in_packet", "page_limit_below_pages", "random_traffic"};

  task automatic run_case(string name);
    int collisions;
    int delayed;
    int free_takes;
    int in_out;
    int out_in;
    int last_takes;
    int after_takes;
    int reuses;
    string reached;

    case_name = name;
    case_failures = 0;
    first_failure = "";
    collisions = bank_collisions;
    delayed = delayed_words;
    free_takes = free_with_page_start;
    in_out = rx_with_tx;
    out_in = rx_after_tx;
    last_takes = rx_with_last_take;
    after_takes = rx_after_last_take;
    reuses = reuse_while_sending;

    case (name)
      "calibrate": calibrate();
      "bank_collision": bank_sweep(1'b0);
      "bank_collision_alternate": bank_sweep(1'b1);
      "free_take_same_cycle": free_take_sweep();
      "packets_in_and_out": rx_tx_sweep();
      "stored_at_last_take": last_take_sweep();
      "first_page_reused": first_page_reuse();
      "access_cycle": find_access_cycle();
      "page_limit_in_packet": page_limit_sweep();
      "page_limit_below_pages": page_limit_below_pages();
      "random_traffic": random_traffic(400);
      default: fail("no such case");
    endcase

    collisions = bank_collisions - collisions;
    delayed = delayed_words - delayed;
    free_takes = free_with_page_start - free_takes;
    in_out = rx_with_tx - in_out;
    out_in = rx_after_tx - out_in;
    last_takes = rx_with_last_take - last_takes;
    after_takes = rx_after_last_take - after_takes;
    reuses = reuse_while_sending - reuses;
    case (name)
      "bank_collision", "bank_collision_alternate":
        if (collisions == 0 || delayed == 0)
          fail($sformatf("%0d bank collisions and %0d delayed writes reached", collisions, delayed));
      "free_take_same_cycle":
        if (free_takes == 0)
          fail("no page freed in the cycle of a page's first word");
      "packets_in_and_out":
        if (in_out == 0 || out_in == 0)
          fail($sformatf("%0d packets counted in the cycle of another's tx_packet and %0d a cycle after it", in_out,
                         out_in));
      "stored_at_last_take":
        if (last_takes + after_takes == 0)
          fail($sformatf("%0d packets counted in the cycle of the last waiting packet's take and %0d a cycle later",
                         last_takes, after_takes));
      "first_page_reused":
        if (reuses == 0)
          fail("no first page written again while its packet was sent");
      "page_limit_in_packet":
        if (limit_outcomes[DROPPED_AT_SECOND] == 0 || limit_outcomes[DROPPED_AT_THIRD] == 0
            || limit_outcomes[STORED] == 0)
          fail($sformatf("%0d packets dropped at the second page, %0d at the third and %0d stored",
                         limit_outcomes[DROPPED_AT_SECOND], limit_outcomes[DROPPED_AT_THIRD], limit_outcomes[STORED]));
      default: ;
    endcase

    reached = $sformatf("%0d bank collisions, %0d delayed writes, %0d frees at a page start, %0d in and out, %0d in after out, %0d at the last take, %0d after it, %0d reused first pages",
                        collisions, delayed, free_takes, in_out, out_in, last_takes, after_takes, reuses);
    if (name == "page_limit_in_packet")
      reached = $sformatf("%s, %0d packets dropped at the second page, %0d at the third and %0d stored", reached,
                          limit_outcomes[DROPPED_AT_SECOND], limit_outcomes[DROPPED_AT_THIRD], limit_outcomes[STORED]);
    if (case_failures == 0)
      $display("case %s PASS %s, latency %0d", name, reached, write_latency);
    else
      $display("case %s FAIL %s (%0d failed checks; %s)", name, first_failure, case_failures, reached);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("queue: watchdog at cycle %0d in case %s", edge_count, case_name);
    $display("BENCH FAIL");
    $fatal(1, "queue: watchdog");
  end

  initial begin
    int seed;
    int passed;
    int failed;
    string names;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    names = "";
    foreach (plan[index])
      names = {names, " ", plan[index]};
    $display("plan%s", names);

    model_reset();
    case_name = plan[0];
    repeat (RESET_HOLD) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (page_limit !== {NUM_QUEUES{9'd256}})
      fail("PAGE_LIMIT is not 256 after the reset");
    if (free_pages !== 9'(PAGES) || queue_pages !== '0 || queue_packets !== '0 || pkt_valid !== 1'b0)
      fail($sformatf("after the reset FREE_PAGES reads %0d, PAGES %h, PACKETS %h and pkt_valid %b", free_pages,
                     queue_pages, queue_packets, pkt_valid));

    wait_ready();

    passed = 0;
    failed = 0;
    foreach (plan[index]) begin
      run_case(plan[index]);
      if (case_failures == 0)
        passed++;
      else
        failed++;
    end

    $display("queue: %0d of %0d cases passed in %0d cycles of %0.4f ns, seed %0d", passed, passed + failed, edge_count,
             period_ns, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "queue: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

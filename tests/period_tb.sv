`timescale 1ns / 1ps

module period_tb;

  import kemenche_tb_pkg::*;

  localparam real PERIOD_NS = 0.8888;
  localparam real LANE_PERIOD_NS = 2.2893;
  localparam int NUM_QUEUES = 4;
  localparam int RESET_HOLD = 8;
  localparam int ACCESS_LIMIT = 40;
  localparam int READY_LIMIT = 200;
  localparam int MESSAGES_PER_CASE = 4;
  localparam int CALIBRATION_LEADS = 10;
  localparam int BOUNDARY_LIMIT = 4;
  localparam int FIRST_OFFSET = -10;
  localparam int LAST_OFFSET = 3;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam real RULE_FRAME_NS = 1167.70;
  localparam int OMFI_BYTE = 3 * OTU_COLUMNS + 15;
  localparam int OMFI_WORD = OMFI_BYTE / 32;
  localparam int STOP_FRAMES = 16;

  localparam logic [15:0] CONTROL = 16'h0002;
  localparam logic [15:0] FRAME_CYCLES = 16'h0023;
  localparam logic [15:0] GMP_PERIOD = 16'h0030;
  localparam logic [15:0] TS_MASK_NEW0 = 16'h0031;
  localparam logic [15:0] TS_MASK_ACTIVE0 = 16'h0036;
  localparam logic [15:0] PERIOD_COUNT = 16'h0041;
  localparam logic [15:0] RESIZE_STATE = 16'h0050;
  localparam logic [15:0] RESIZE_COUNT = 16'h0055;

  // clock and reset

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

  // an OTU4 frame of 510 lane words, in cycles of this clock
  real lane_frame_cycles = LANE_WORDS_PER_FRAME * LANE_PERIOD_NS / period_plusarg();

  always #(period_ns / 2.0) clk = ~clk;

  // framer, demapper, resize controller and register file

  logic [255:0] frame_data = '0;
  logic         frame_valid = 1'b0;
  logic         frame_start = 1'b0;

  // the deskew's alignment, for the framer's aligned input
  logic         aligned = 1'b1;

  logic [255:0] otu_data;
  logic         otu_valid;
  logic [8:0]   otu_word;
  logic         otu_frame_start;
  logic [6:0]   otu_omfi;
  logic [6:0]   otu_period;
  logic         otu_in_frame;
  logic [6:0]   next_omfi;
  logic [6:0]   next_period;
  logic         oof;
  logic         lof;
  logic         oom;
  logic [7:0]   mfas;
  logic [6:0]   omfi_last;
  logic         oof_event;
  logic         lof_event;
  logic         oom_event;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         framer_realign;
  logic [127:0] odu_data;
  logic         odu_valid;
  logic         odu_compressed;
  logic         lcr_tsgs;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [79:0]  mask_pending;
  logic         mask_pending_valid;
  logic         mask_pending_ack;
  logic [13:0]  predicted_cm;
  logic         period_boundary;
  logic         jc_valid;
  logic [13:0]  jc_cm;
  logic         jc_corrected;
  logic         jc_uncorrectable;
  logic         lcr_valid;
  logic [1:0]   lcr_ctrl;
  logic [6:0]   lcr_tpid;
  logic         lcr_crc_error;
  logic [79:0]  active_mask;
  logic [13:0]  cm_current;

  logic         apply_pending;
  logic [3:0]   resize_state;
  logic [1:0]   last_ctrl;
  logic         last_bwr_ind;
  logic         resize_alarm;
  logic         cm_alarm;
  logic         switch_event;

  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [15:0] access_write_data = '0;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic        access_error;
  logic        core_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                    realign_request;
  logic [NUM_QUEUES*9-1:0] page_limit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    apply_mask;
  logic [11:0]             frame_cycles;
  logic [6:0]              gmp_period;
  logic [79:0]             ts_mask_new;
  logic [13:0]             cm_step_max;
  logic [6:0]              resize_tpid;

  otu_framer u_framer (
    .clk             (clk),
    .reset_n         (reset_n),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .frame_cycles    (frame_cycles),
    .gmp_period      (gmp_period),
    .aligned         (aligned),
    .otu_data        (otu_data),
    .otu_valid       (otu_valid),
    .otu_word        (otu_word),
    .otu_frame_start (otu_frame_start),
    .otu_omfi        (otu_omfi),
    .otu_period      (otu_period),
    .otu_in_frame    (otu_in_frame),
    .oof             (oof),
    .lof             (lof),
    .oom             (oom),
    .mfas            (mfas),
    .omfi_last       (omfi_last),
    .oof_event       (oof_event),
    .lof_event       (lof_event),
    .oom_event       (oom_event),
    .framer_realign  (framer_realign),
    .next_omfi       (next_omfi),
    .next_period     (next_period)
  );

  gmp_demap u_gmp (
    .clk                (clk),
    .reset_n            (reset_n),
    .otu_data           (otu_data),
    .otu_valid          (otu_valid),
    .otu_word           (otu_word),
    .otu_frame_start    (otu_frame_start),
    .otu_omfi           (otu_omfi),
    .otu_period         (otu_period),
    .otu_in_frame       (otu_in_frame),
    .next_omfi          (next_omfi),
    .next_period        (next_period),
    .mask_pending       (mask_pending),
    .mask_pending_valid (mask_pending_valid),
    .predicted_cm       (predicted_cm),
    .mask_pending_ack   (mask_pending_ack),
    .odu_data           (odu_data),
    .odu_valid          (odu_valid),
    .odu_compressed     (odu_compressed),
    .period_boundary    (period_boundary),
    .jc_valid           (jc_valid),
    .jc_cm              (jc_cm),
    .jc_corrected       (jc_corrected),
    .jc_uncorrectable   (jc_uncorrectable),
    .lcr_valid          (lcr_valid),
    .lcr_ctrl           (lcr_ctrl),
    .lcr_tpid           (lcr_tpid),
    .lcr_tsgs           (lcr_tsgs),
    .lcr_crc_error      (lcr_crc_error),
    .active_mask        (active_mask),
    .cm_current         (cm_current)
  );

  // No BWR overhead reaches the controller, and the LCR overhead carries a TPID that RESIZE_TPID never takes, so
  // the controller stays in IDLE.
  resize_ctrl u_resize (
    .clk                (clk),
    .reset_n            (reset_n),
    .jc_valid           (jc_valid),
    .jc_cm              (jc_cm),
    .lcr_valid          (lcr_valid),
    .lcr_ctrl           (lcr_ctrl),
    .lcr_tpid           (lcr_tpid),
    .lcr_tsgs           (lcr_tsgs),
    .lcr_crc_error      (lcr_crc_error),
    .period_boundary    (period_boundary),
    .mask_pending_ack   (mask_pending_ack),
    .bwr_valid          (1'b0),
    .bwr_ind            (1'b0),
    .bwr_rp             (1'b0),
    .bwr_tscc           (1'b0),
    .bwr_ncs            (1'b0),
    .bwr_tsgs           (1'b0),
    .bwr_crc_error      (1'b0),
    .ts_mask_new        (ts_mask_new),
    .resize_tpid        (resize_tpid),
    .cm_step_max        (cm_step_max),
    .apply_mask         (apply_mask),
    .mask_pending       (mask_pending),
    .mask_pending_valid (mask_pending_valid),
    .apply_pending      (apply_pending),
    .predicted_cm       (predicted_cm),
    .state              (resize_state),
    .last_ctrl          (last_ctrl),
    .last_bwr_ind       (last_bwr_ind),
    .resize_alarm       (resize_alarm),
    .cm_alarm           (cm_alarm),
    .switch_event       (switch_event)
  );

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
    .aligned            (1'b1),
    .spread             (7'd0),
    .order_event        (4'd0),
    .overflow_event     (4'd0),
    .lock_lost_event    (4'd0),
    .spread_event       (1'b0),
    .lane_stop_event    (1'b0),
    .realign_event      (1'b0),
    .oof                (oof),
    .lof                (lof),
    .oom                (oom),
    .mfas               (mfas),
    .omfi_last          (omfi_last),
    .oof_event          (oof_event),
    .lof_event          (lof_event),
    .oom_event          (oom_event),
    .active_mask        (active_mask),
    .cm_current         (cm_current),
    .predicted_cm       (predicted_cm),
    .jc_corrected       (jc_corrected),
    .jc_uncorrectable   (jc_uncorrectable),
    .period_boundary    (period_boundary),
    .lcr_crc_error      (lcr_crc_error),
    .apply_pending      (apply_pending),
    .resize_state       (resize_state),
    .last_ctrl          (last_ctrl),
    .last_bwr_ind       (last_bwr_ind),
    .resize_alarm       (resize_alarm),
    .cm_alarm           (cm_alarm),
    .bwr_crc_error      (1'b0),
    .switch_event       (switch_event),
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
    .free_pages         (9'd256),
    .queue_pages        ('0),
    .queue_packets      ('0),
    .rx_packet          ('0),
    .drop_packet        ('0),
    .tx_packet          ('0),
    .error_drop         (1'b0),
    .no_page_drop       (1'b0)
  );

  // case bookkeeping

  string case_name = "";
  string first_failure = "";
  int case_failures = 0;

  function automatic void fail(string message);
    if (case_failures < MESSAGES_PER_CASE)
      $display("period: %s: edge %0d: %s", case_name, edge_count, message);
    if (case_failures == 0)
      first_failure = message;
    case_failures++;
  endfunction

  // OTU4 frames at the line rate
  // The source keeps P = 1, so every frame carries OMFI 0. The sink counts its own multiframe at any other P, and
  // its periods follow GMP_PERIOD alone.

  otu_source source;
  longint first_frame_edge = 200;
  longint current_frame = -1;

  // cleared for the cases that drive frames of their own
  bit free_running = 1'b1;
  bit free_idle = 1'b0;

  // Frame k starts at a fixed edge, and its 510 words follow at most one in two cycles.
  function automatic longint frame_edge(longint frame);
    return first_frame_edge + longint'($floor(lane_frame_cycles * frame));
  endfunction

  initial begin
    longint frame;
    int word;
    int slot;
    real credit;
    source = new();
    source.configure(1, {80{1'b1}}, 15000.0, 8'd0, 0);
    frame = 0;
    while (free_running) begin
      while (free_running && edge_count < frame_edge(frame) - 1)
        @(negedge clk);
      if (!free_running)
        break;
      source.build_frame();
      slot = (source.frame_count - 1) % 4;
      word = 0;
      credit = 1.0;
      while (word < LANE_WORDS_PER_FRAME) begin
        if (credit >= 1.0 && !frame_valid) begin
          for (int index = 0; index < 32; index++)
            frame_data[255 - 8 * index -: 8] = source.frames[slot][32 * word + index];
          frame_valid = 1'b1;
          frame_start = word == 0;
          if (word == 0)
            current_frame = frame;
          credit -= 1.0;
          word++;
        end else begin
          frame_valid = 1'b0;
          frame_start = 1'b0;
        end
        credit += real'(LANE_WORDS_PER_FRAME) / (lane_frame_cycles - 8.0);
        @(negedge clk);
      end
      frame_valid = 1'b0;
      frame_start = 1'b0;
      frame++;
    end
    free_idle = 1'b1;
  end

  // frames of the cases that reset the core and drive a source of their own
  // Each frame sent keeps its ODUflex bytes with the word of each, the edge of each word and the framer's tags.

  class frame_record;
    int number;
    int slot;
    int omfi;
    int period;
    bit free;
    byte unsigned data [$];
    int word_of [$];
    longint word_edge [LANE_WORDS_PER_FRAME];
    bit seen;
    logic tag_in_frame;
    logic tag_oof;
    logic [6:0] tag_omfi;
    bit boundary;
    logic [6:0] boundary_period;
    bit in_frame;
    int demap_words;
    string reason;

    function new();
      foreach (word_edge[word])
        word_edge[word] = -1;
      free = 1'b0;
      seen = 1'b0;
      boundary = 1'b0;
      in_frame = 1'b0;
      demap_words = 0;
      reason = "";
    endfunction

    function int words_sent();
      int count;
      count = 0;
      while (count < LANE_WORDS_PER_FRAME && word_edge[count] >= 0)
        count++;
      return count;
    endfunction
  endclass

  otu_source feed;
  real feed_edge = 0.0;
  real feed_step = 2.0;
  bit watching = 1'b0;
  frame_record records [$];
  frame_record awaiting_tags [$];
  frame_record last_tagged;
  longint oof_rises [$];
  longint aligned_falls [$];
  byte unsigned odu_stream [$];
  logic oof_watched = 1'b1;
  longint reset_edge = 0;

  // tags of each frame start, period boundaries, OOF and the demapper's bytes
  function automatic void watch_case();
    frame_record record;
    if (otu_valid === 1'b1 && otu_frame_start === 1'b1 && awaiting_tags.size() > 0) begin
      record = awaiting_tags.pop_front();
      record.seen = 1'b1;
      record.tag_in_frame = otu_in_frame;
      record.tag_oof = oof;
      record.tag_omfi = otu_omfi;
      last_tagged = record;
    end
    if (period_boundary === 1'b1 && last_tagged != null) begin
      last_tagged.boundary = 1'b1;
      last_tagged.boundary_period = otu_period;
    end
    if (oof === 1'b1 && oof_watched !== 1'b1)
      oof_rises.push_back(edge_count);
    oof_watched = oof;
    if (odu_valid === 1'b1)
      for (int index = 0; index < 16; index++)
        odu_stream.push_back(odu_data[127 - 8 * index -: 8]);
  endfunction

  // boundaries and slot sets, as the registers see them
  // Values seen at an edge are those of the cycle that the edge ends, which a register read performed at that edge
  // returns and a counter counts at that edge. A boundary begins at the edge at which PERIOD_COUNT counts it.
  longint boundaries [$];
  longint mask_changes [$];
  logic [79:0] mask_seen [$];
  logic [79:0] mask_before = '0;
  longint frame_at_boundary [$];

  always @(posedge clk) begin
    edge_count++;
    if (reset_n === 1'b1) begin
      if (period_boundary === 1'b1) begin
        boundaries.push_back(edge_count);
        frame_at_boundary.push_back(current_frame);
      end
      if (active_mask !== mask_before) begin
        mask_changes.push_back(edge_count);
        mask_seen.push_back(active_mask);
      end
      if ($isunknown({period_boundary, active_mask, apply_pending, resize_state}))
        fail("unknown output of the demapper or the resize controller");
      if (resize_state !== 4'd0)
        fail($sformatf("the resize controller left IDLE for state %0d", resize_state));
      if (watching)
        watch_case();
    end
    mask_before = active_mask;
  end

  // register accesses over the core side of the ring crossing

  // The access takes effect at the request's first sampling edge plus access_cycle.
  int access_cycle = -1;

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

  task automatic access(bit write, logic [15:0] address, logic [15:0] data, longint request_edge,
                        output logic [15:0] value);
    if (edge_count >= request_edge)
      $fatal(1, "period: access to 0x%04h planned for edge %0d at edge %0d", address, request_edge, edge_count);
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
      fail($sformatf("0x%04h reads 0x%04h %s, where it must read 0x%04h", address, value, what, expected));
  endtask

  // boundary prediction
  // A boundary begins a fixed number of edges after the first word of its frame is driven.

  int boundary_latency = -1;

  task automatic wait_boundaries(int count);
    int seen;
    longint limit;
    seen = boundaries.size();
    limit = edge_count + longint'(lane_frame_cycles * 90 * count);
    while (boundaries.size() < seen + count && edge_count < limit)
      @(negedge clk);
    if (boundaries.size() < seen + count)
      fail($sformatf("%0d boundaries seen where %0d were awaited", boundaries.size() - seen, count));
  endtask

  task automatic find_boundary_latency();
    wait_boundaries(2);
    boundary_latency = int'(boundaries[$] - frame_edge(frame_at_boundary[$]));
    for (int index = 1; index < boundaries.size(); index++) begin
      if (boundaries[index] - frame_edge(frame_at_boundary[index]) != boundary_latency)
        fail($sformatf("boundary at edge %0d is %0d edges after its frame's first word, another %0d",
                       boundaries[index], boundaries[index] - frame_edge(frame_at_boundary[index]),
                       boundary_latency));
    end
  endtask

  // the edge of the boundary that begins the period of frame k, for frames far enough ahead
  function automatic longint boundary_of_frame(longint frame);
    return frame_edge(frame) + boundary_latency;
  endfunction

  // With P frames to a period, the next boundary that begins at least lead edges from now.
  function automatic longint next_boundary_frame(int frames_per_period, int lead);
    longint frame;
    frame = frame_at_boundary[$];
    while (boundary_of_frame(frame) < edge_count + lead)
      frame += frames_per_period;
    return frame;
  endfunction

  // cases

  // A clear of PERIOD_COUNT swept over a boundary leaves 1 when the core performs it in the boundary's cycle or
  // before, and 0 later. The least lead that leaves 1 is the number of edges from a request to its write.
  task automatic find_access_cycle();
    logic [15:0] value;
    longint frame;
    longint boundary;
    access_cycle = -1;
    find_boundary_latency();
    for (int lead = 0; lead < CALIBRATION_LEADS; lead++) begin
      frame = next_boundary_frame(1, 40);
      boundary = boundary_of_frame(frame);
      write_at(PERIOD_COUNT, 16'hFFFF, boundary - lead);
      wait_edge(boundary + 4);
      if (boundaries[$] != boundary)
        fail($sformatf("the boundary planned for edge %0d came at %0d", boundary, boundaries[$]));
      read_now(PERIOD_COUNT, value);
      if (value > 16'd1)
        fail($sformatf("PERIOD_COUNT reads %0d after a clear with one boundary", value));
      else if (value == 16'd1 && access_cycle < 0)
        access_cycle = lead;
      else if (value == 16'd0 && access_cycle >= 0)
        fail($sformatf("PERIOD_COUNT reads 0 after a clear requested %0d edges before a boundary, 1 after one %0d before",
                       lead, access_cycle));
    end
    if (access_cycle <= 0) begin
      fail("no clear of PERIOD_COUNT kept the boundary of its own cycle");
      access_cycle = -1;
      return;
    end
    $display("period: writes take effect at the edge %0d after the request is first sampled, boundaries %0d edges after their frame",
             access_cycle, boundary_latency);
  endtask

  // the frames of each period, from the boundaries seen since edge from
  function automatic void period_lengths(longint from, output longint starts [$], output int lengths [$]);
    starts.delete();
    lengths.delete();
    for (int index = 0; index + 1 < boundaries.size(); index++) begin
      if (boundaries[index + 1] < from)
        continue;
      starts.push_back(boundaries[index]);
      lengths.push_back(int'(frame_at_boundary[index + 1] - frame_at_boundary[index]));
    end
  endfunction

  // the first boundary that begins at least BOUNDARY_LIMIT edges after edge perform
  function automatic longint latest_allowed(longint perform);
    foreach (boundaries[index])
      if (boundaries[index] >= perform + BOUNDARY_LIMIT)
        return boundaries[index];
    return -1;
  endfunction

  int period_offset_last_same [2];

  // GMP_PERIOD goes from one P to another, performed at an offset from a boundary of the old P. Every period is
  // whole, of the old P up to the boundary where the new one takes effect and of the new P after it. That boundary
  // begins after the write, and at the latest at the first boundary that begins BOUNDARY_LIMIT or more edges after it.
  task automatic period_trial(int from, int to, int offset);
    longint target;
    longint perform;
    longint starts [$];
    longint allowed;
    longint effect;
    int lengths [$];
    string name;

    target = boundary_of_frame(next_boundary_frame(from, 60 - FIRST_OFFSET));
    perform = target + offset;
    name = $sformatf("GMP_PERIOD %0d to %0d performed %0d edges from a boundary", from, to, offset);
    write_at(GMP_PERIOD, 16'(to), perform - access_cycle);
    wait_boundaries(2 + 2 * (from > to ? from : to) / to);
    period_lengths(perform - longint'(lane_frame_cycles * from) - 2, starts, lengths);
    allowed = latest_allowed(perform);

    effect = -1;
    foreach (lengths[index]) begin
      if (effect < 0 && lengths[index] == to && starts[index] > perform - longint'(lane_frame_cycles))
        effect = starts[index];
      if (effect < 0 && lengths[index] != from)
        fail($sformatf("%s: the period that begins at edge %0d is %0d frames long", name, starts[index],
                       lengths[index]));
      else if (effect >= 0 && lengths[index] != to)
        fail($sformatf("%s: the period that begins at edge %0d is %0d frames long after P %0d took effect at %0d", name,
                       starts[index], lengths[index], to, effect));
    end
    if (effect < 0)
      fail($sformatf("%s: P %0d never took effect", name, to));
    else if (effect <= perform)
      fail($sformatf("%s: P %0d took effect at the boundary at edge %0d, before the write at %0d", name, to, effect,
                     perform));
    else if (allowed < 0 || effect > allowed)
      fail($sformatf("%s: P %0d took effect at edge %0d, after the boundary at %0d that begins %0d edges after the write",
                     name, to, effect, allowed, allowed - perform));
    if (effect == target && offset > period_offset_last_same[from < to])
      period_offset_last_same[from < to] = offset;
  endtask

  task automatic period_sweep();
    if (access_cycle < 0) begin
      fail("no access cycle was found, so no write can be placed");
      return;
    end
    period_offset_last_same = '{-1000, -1000};
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      period_trial(1, 3, offset);
      period_trial(3, 1, offset);
    end
    expect_register(GMP_PERIOD, 16'd1, "after the sweep");
    $display("period: P took effect at the boundary of the write up to an offset of %0d edges (1 to 3) and %0d (3 to 1)",
             period_offset_last_same[1], period_offset_last_same[0]);
  endtask

  // CONTROL.apply_mask in IDLE, performed at an offset from a boundary. TS_MASK_ACTIVE changes once, at a boundary
  // after the write, and at the latest at the first boundary that begins BOUNDARY_LIMIT or more edges after it.
  int apply_offset_last_same = -1000;

  task automatic apply_trial(logic [79:0] mask, int offset);
    logic [15:0] count_before;
    logic [15:0] count_after;
    longint target;
    longint perform;
    longint allowed;
    longint effect;
    int changes;
    bit at_boundary;
    string name;

    for (int word = 0; word < 5; word++)
      write_now(TS_MASK_NEW0 + 16'(word), mask[16 * word +: 16]);
    read_now(RESIZE_COUNT, count_before);
    target = boundary_of_frame(next_boundary_frame(1, 60 - FIRST_OFFSET));
    perform = target + offset;
    name = $sformatf("CONTROL.apply_mask performed %0d edges from a boundary", offset);
    changes = mask_changes.size();
    write_at(CONTROL, 16'h0002, perform - access_cycle);
    wait_boundaries(3);
    allowed = latest_allowed(perform);

    if (mask_changes.size() != changes + 1) begin
      fail($sformatf("%s: TS_MASK_ACTIVE changed %0d times", name, mask_changes.size() - changes));
      return;
    end
    effect = mask_changes[$];
    at_boundary = 1'b0;
    foreach (boundaries[index])
      if (boundaries[index] == effect)
        at_boundary = 1'b1;
    if (mask_seen[$] !== mask)
      fail($sformatf("%s: TS_MASK_ACTIVE took %h, where TS_MASK_NEW is %h", name, mask_seen[$], mask));
    if (!at_boundary)
      fail($sformatf("%s: TS_MASK_ACTIVE changed at edge %0d, where no boundary begins", name, effect));
    else if (effect <= perform)
      fail($sformatf("%s: the slot set changed at the boundary at edge %0d, before the write at %0d", name, effect,
                     perform));
    else if (allowed < 0 || effect > allowed)
      fail($sformatf("%s: the slot set changed at edge %0d, after the boundary at %0d that begins %0d edges after the write",
                     name, effect, allowed, allowed - perform));
    if (effect == target && offset > apply_offset_last_same)
      apply_offset_last_same = offset;

    expect_register(CONTROL, 16'd0, $sformatf("%s, after the switch", name));
    for (int word = 0; word < 5; word++)
      expect_register(TS_MASK_ACTIVE0 + 16'(word), mask[16 * word +: 16], $sformatf("%s, after the switch", name));
    read_now(RESIZE_COUNT, count_after);
    if (count_after != count_before + 16'd1)
      fail($sformatf("%s: RESIZE_COUNT went from %0d to %0d over one switch", name, count_before, count_after));
  endtask

  task automatic apply_sweep();
    logic [79:0] mask;
    if (access_cycle < 0) begin
      fail("no access cycle was found, so no write can be placed");
      return;
    end
    expect_register(RESIZE_STATE, 16'd0, "before the apply_mask sweep");
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      mask = {$urandom, $urandom, $urandom};
      if (mask == active_mask)
        mask[0] = ~mask[0];
      apply_trial(mask, offset);
    end
    $display("period: the slot set switched at the boundary of the write up to an offset of %0d edges",
             apply_offset_last_same);
  endtask

  // cases with frames of their own

  int bench_seed = 1;
  string case_summary = "";
  int frame_cycles_value = int'($ceil(RULE_FRAME_NS / period_plusarg()));

  task automatic own_frames();
    free_running = 1'b0;
    while (!free_idle)
      @(negedge clk);
    watching = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset_n = 1'b0;
    repeat (RESET_HOLD) @(negedge clk);
    records.delete();
    awaiting_tags.delete();
    last_tagged = null;
    oof_rises.delete();
    aligned_falls.delete();
    odu_stream.delete();
    oof_watched = 1'b1;
    aligned = 1'b1;
    reset_n = 1'b1;
    reset_edge = edge_count;
    wait_ready();
  endtask

  function automatic logic [79:0] random_mask(int count);
    logic [79:0] mask;
    mask = '0;
    while (otu_source::count_slots(mask) < count)
      mask[$urandom_range(0, 79)] = 1'b1;
    return mask;
  endfunction

  task automatic apply_slots(logic [79:0] mask);
    for (int word = 0; word < 5; word++)
      write_now(TS_MASK_NEW0 + 16'(word), mask[16 * word +: 16]);
    write_now(CONTROL, 16'h0002);
  endtask

  // FRAME_CYCLES for the core period, P when period is not 0, and a slot set when mask is not 0, applied at the
  // first boundary
  task automatic write_setup(int period, logic [79:0] mask);
    write_now(FRAME_CYCLES, 16'(frame_cycles_value));
    if (period != 0)
      write_now(GMP_PERIOD, 16'(period));
    if (mask != '0)
      apply_slots(mask);
  endtask

  // A source of constant Cm whose first frame carries OMFI first_omfi and starts 200 edges from now. Its packets
  // fill the ODUflex payload with data that differs from frame to frame.
  task automatic start_source(int period, logic [79:0] mask, int cm, int first_omfi);
    feed = new();
    feed.traffic_on = 1'b1;
    feed.configure(period, mask, (cm + 1.0e-6) * otu_source::count_slots(mask) / period, 8'($urandom), first_omfi);
    if (feed.cm != cm)
      $fatal(1, "period: the source's Cm is %0d, where the case set %0d", feed.cm, cm);
    feed_step = (lane_frame_cycles - 8.0) / LANE_WORDS_PER_FRAME;
    feed_edge = real'(edge_count + 200);
  endtask

  function automatic frame_record build_case_frame();
    frame_record record;
    longint entity;
    int index;
    int k;
    bit data;
    record = new();
    feed.build_frame();
    record.number = records.size();
    record.slot = (feed.frame_count - 1) % 4;
    record.omfi = feed.frames[record.slot][OMFI_BYTE] ^ feed.key[OMFI_BYTE];
    record.period = feed.period;

    // data entities of the frame's OMFI, with the period's Cm
    k = 0;
    data = 1'b0;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 3800; column++) begin
        if (k % 80 == 0) begin
          entity = longint'(record.omfi) * ENTITIES_PER_FRAME + k / 80 + 1;
          data = (entity * feed.cm) % (ENTITIES_PER_FRAME * feed.period) < feed.cm;
        end
        index = OTU_COLUMNS * row + 16 + column;
        if (data && feed.mask[k % 80]) begin
          record.data.push_back(feed.frames[record.slot][index] ^ feed.key[index]);
          record.word_of.push_back(index / 32);
        end
        k++;
      end
    end
    records.push_back(record);
    return record;
  endfunction

  // words first to last - 1 of a frame whose first word is taken at edge feed_edge
  task automatic feed_words(frame_record record, int first, int last);
    longint at;
    for (int word = first; word < last; word++) begin
      at = longint'($floor(feed_edge + word * feed_step));
      if (edge_count > at - 1)
        $fatal(1, "period: word %0d of frame %0d missed its edge %0d at edge %0d", word, record.number, at, edge_count);
      wait_edge(at - 1);
      for (int index = 0; index < 32; index++)
        frame_data[255 - 8 * index -: 8] = feed.frames[record.slot][32 * word + index];
      frame_valid = 1'b1;
      frame_start = word == 0;
      if (word == 0)
        awaiting_tags.push_back(record);
      record.word_edge[word] = at;
      @(negedge clk);
      frame_valid = 1'b0;
      frame_start = 1'b0;
    end
  endtask

  task automatic feed_frame();
    frame_record record;
    record = build_case_frame();
    feed_words(record, 0, LANE_WORDS_PER_FRAME);
    feed_edge += lane_frame_cycles;
  endtask

  task automatic drain();
    wait_edge(edge_count + 100);
  endtask

  task automatic write_later(logic [15:0] address, logic [15:0] data, longint request_edge);
    fork
      write_at(address, data, request_edge);
    join_none
  endtask

  function automatic int successor(int value, int period);
    if (value + 1 < period)
      return value + 1;
    if (value + 1 == period)
      return 0;
    return -1;
  endfunction

  function automatic bit oof_between(longint from_edge, longint to_edge);
    foreach (oof_rises[index])
      if (oof_rises[index] > from_edge && oof_rises[index] <= to_edge)
        return 1'b1;
    return 1'b0;
  endfunction

  // in-frame rule
  // After a reset, an OOF or a fall of aligned, frames are not in frame until one that starts with OOF clear
  // carries the successor of the OMFI received in the frame ahead of it, and the frames after it are. A frame in
  // frame gives the bytes of its words up to the first OOF or fall of aligned after its start.
  function automatic void judge_in_frame();
    frame_record record;
    bit hold;
    string reason;
    int omfi_ahead;
    int received;
    longint previous;
    longint start;
    longint limit;
    hold = 1'b1;
    reason = "after the reset";
    omfi_ahead = -1;
    previous = -1;
    foreach (records[index]) begin
      record = records[index];
      start = record.word_edge[0];
      foreach (oof_rises[rise])
        if (oof_rises[rise] > previous + 1 && oof_rises[rise] <= start + 1) begin
          hold = 1'b1;
          reason = "after OOF";
        end
      foreach (aligned_falls[fall])
        if (aligned_falls[fall] > previous && aligned_falls[fall] <= start) begin
          hold = 1'b1;
          reason = "after aligned fell";
        end
      record.in_frame = record.seen && !hold && record.tag_oof === 1'b0;
      record.reason = reason;

      // An OOF seen at an edge was set at the edge before it, and holds back the words taken from then on.
      limit = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (oof_rises[rise])
        if (oof_rises[rise] > start + 1 && oof_rises[rise] - 1 < limit)
          limit = oof_rises[rise] - 1;
      foreach (aligned_falls[fall])
        if (aligned_falls[fall] > start && aligned_falls[fall] < limit)
          limit = aligned_falls[fall];
      record.demap_words = 0;
      if (record.in_frame)
        while (record.demap_words < LANE_WORDS_PER_FRAME && record.word_edge[record.demap_words] >= 0 &&
               record.word_edge[record.demap_words] < limit)
          record.demap_words++;
      received = (record.word_edge[OMFI_WORD] >= 0 && record.word_edge[OMFI_WORD] < limit) ? record.omfi : -1;
      if (record.tag_oof === 1'b0 && received >= 0 && omfi_ahead >= 0 && received == successor(omfi_ahead, record.period))
        hold = 1'b0;
      omfi_ahead = received;
      previous = start;
    end
  endfunction

  // the first frame from which every byte is judged, of OMFI 0 and in frame, with the frame ahead of it, which
  // carries the JC, in frame as well
  function automatic int first_judged();
    for (int index = 1; index < records.size(); index++)
      if (records[index].omfi == 0 && records[index].in_frame && records[index - 1].in_frame &&
          records[index - 1].omfi == records[index - 1].period - 1)
        return index;
    return -1;
  endfunction

  // the ODUflex bytes of words first to last - 1 that were sent
  function automatic byte_queue_t frame_bytes(frame_record record, int first, int last);
    byte_queue_t bytes;
    foreach (record.data[index])
      if (record.word_of[index] >= first && record.word_of[index] < last && record.word_edge[record.word_of[index]] >= 0)
        bytes.push_back(record.data[index]);
    return bytes;
  endfunction

  // the number of leading bytes of wanted that the output holds from position at
  function automatic int run_length(int at, byte_queue_t wanted);
    int count;
    count = 0;
    while (count < wanted.size() && at + count < odu_stream.size() && odu_stream[at + count] == wanted[count])
      count++;
    return count;
  endfunction

  // the first position from first to last at which the output holds wanted, as far as the output goes
  function automatic int find_run(int first, int last, byte_queue_t wanted);
    int available;
    for (int at = first; at <= last && at < odu_stream.size(); at++) begin
      available = odu_stream.size() - at < wanted.size() ? odu_stream.size() - at : wanted.size();
      if (available < 64)
        return -1;
      if (run_length(at, wanted) >= available)
        return at;
    end
    return -1;
  endfunction

  function automatic string frame_name(frame_record record);
    return $sformatf("frame %0d (OMFI %0d, expected OMFI %0d)", record.number, record.omfi, record.tag_omfi);
  endfunction

  function automatic string prefixed(string label, string message);
    return label == "" ? message : {label, ": ", message};
  endfunction

  // A mismatch at byte offset of frame index. A frame ahead of it that the rule keeps out but the framer marked in
  // frame, or the words of a frame after its cut, gave the bytes in between.
  function automatic void diagnose(int first, int index, int offset, int position, string label);
    frame_record record;
    frame_record ahead;
    byte_queue_t wanted;
    record = records[index];
    if (offset == 0) begin
      for (int back = index - 1; back >= first && back >= index - 4; back--) begin
        ahead = records[back];
        if (!ahead.free && !ahead.in_frame && ahead.tag_in_frame === 1'b1) begin
          fail(prefixed(label, $sformatf("%s was demapped at a position other than its own, though the in-frame rule keeps it out %s",
                                         frame_name(ahead), ahead.reason)));
          return;
        end
        if (!ahead.free && ahead.in_frame && ahead.demap_words < ahead.words_sent()) begin
          fail(prefixed(label, $sformatf("the words of %s from word %0d on, which came after its cut, were demapped",
                                         frame_name(ahead), ahead.demap_words)));
          return;
        end
      end
    end
    wanted = frame_bytes(record, 0, record.demap_words);
    fail(prefixed(label, $sformatf("%s is not demapped at its own position: its ODUflex byte %0d, in word %0d, came out as %02h where the source sent %02h",
                                   frame_name(record), offset, record.word_of[offset], odu_stream[position + offset],
                                   wanted[offset])));
  endfunction

  // The demapper's bytes, from frame first on, must be the ODUflex bytes of the words that the in-frame rule lets
  // through, in order. Frames marked free may give any bytes, and the output is searched for the next frame after
  // them. A frame that the rule keeps out but that was demapped at its own position is reported after the frames
  // that follow it, so that a wrong position further on comes first.
  function automatic void judge_bytes(int first, string label);
    frame_record record;
    byte_queue_t wanted;
    byte_queue_t skipped;
    string held [$];
    string message;
    int position;
    int free_frames;
    int found;
    int count;
    int matched;
    bit elsewhere;
    bit lost;
    position = 0;
    lost = 1'b1;
    free_frames = first + 1;
    for (int index = first; index < records.size(); index++) begin
      record = records[index];
      if (record.free) begin
        lost = 1'b1;
        free_frames++;
        continue;
      end
      wanted = frame_bytes(record, 0, record.in_frame ? record.demap_words : 0);
      if (wanted.size() > 0 && lost) begin
        found = find_run(position, position + 2 * SLOT_AREA_BYTES * free_frames, wanted);
        if (found < 0) begin
          fail(prefixed(label, $sformatf("the bytes of %s are nowhere in the ODUflex output after the frames ahead of it",
                                         frame_name(record))));
          foreach (held[line])
            fail(held[line]);
          return;
        end
        position = found;
        lost = 1'b0;
        free_frames = 0;
      end
      if (lost)
        continue;
      count = run_length(position, wanted);
      if (count < wanted.size() && position + count < odu_stream.size()) begin
        diagnose(first, index, count, position, label);
        foreach (held[line])
          fail(held[line]);
        return;
      end
      position += wanted.size();

      // bytes that the frame must not give, of the words after its cut or of all its words out of frame
      skipped = frame_bytes(record, record.in_frame ? record.demap_words : 0, LANE_WORDS_PER_FRAME);
      if (skipped.size() >= 16 && run_length(position, skipped) >= 16) begin
        matched = run_length(position, skipped);
        elsewhere = matched < skipped.size() && position + matched < odu_stream.size();
        if (record.in_frame) begin
          fail(prefixed(label, $sformatf("the words of %s from word %0d on, which came %s, were demapped%s",
                                         frame_name(record), record.demap_words,
                                         oof_between(record.word_edge[0] + 1, record.word_edge[record.words_sent() - 1] + 1) ?
                                         "after OOF" : "after aligned fell",
                                         elsewhere ? " at a position other than their own" : "")));
          foreach (held[line])
            fail(held[line]);
          return;
        end
        message = $sformatf("%s was demapped%s, though the in-frame rule keeps it out %s", frame_name(record),
                            elsewhere ? " at a position other than its own" : "", record.reason);
        if (elsewhere) begin
          fail(prefixed(label, message));
          foreach (held[line])
            fail(held[line]);
          return;
        end
        held.push_back(prefixed(label, message));
        position += skipped.size();
      end
    end
    foreach (held[line])
      fail(held[line]);
    if (lost)
      return;
    if (odu_stream.size() > position)
      fail(prefixed(label, $sformatf("the demapper gave %0d bytes more than the frames in frame carry",
                                     odu_stream.size() - position)));
    else if (odu_stream.size() + 16 <= position)
      fail(prefixed(label, $sformatf("the demapper gave %0d bytes fewer than the frames in frame carry",
                                     position - odu_stream.size())));
  endfunction

  // framer tags of the frames from first on, which must follow the in-frame rule and carry their own OMFI
  function automatic void judge_tags(int first, string label);
    frame_record record;
    for (int index = first; index < records.size(); index++) begin
      record = records[index];
      if (record.free)
        continue;
      if (!record.seen)
        fail(prefixed(label, $sformatf("frame %0d never came out of the framer", record.number)));
      else if (record.tag_in_frame === 1'b1 && !record.in_frame)
        fail(prefixed(label, $sformatf("%s is marked in frame %s, before a frame with OOF clear has carried the successor of the OMFI ahead of it",
                                       frame_name(record), record.reason)));
      else if (record.tag_in_frame !== 1'b1 && record.in_frame)
        fail(prefixed(label, $sformatf("%s is not marked in frame, where the frame ahead of it carried the successor of the OMFI before",
                                       frame_name(record))));
      if (record.seen && record.tag_in_frame === 1'b1 && record.tag_omfi != 7'(record.omfi))
        fail(prefixed(label, $sformatf("frame %0d is demapped at OMFI %0d, where the source sent it at OMFI %0d",
                                       record.number, record.tag_omfi, record.omfi)));
    end
  endfunction

  // Frames in frame from first on start a period exactly when they carry OMFI 0, with the source's P.
  function automatic void judge_boundaries(int first, int last, string label);
    frame_record record;
    for (int index = first; index < last && index < records.size(); index++) begin
      record = records[index];
      if (!record.in_frame)
        continue;
      if (record.omfi == 0 && !record.boundary)
        fail(prefixed(label, $sformatf("frame %0d, OMFI 0 at P = %0d, is not a period start", record.number,
                                       record.period)));
      else if (record.omfi == 0 && record.boundary_period != 7'(record.period))
        fail(prefixed(label, $sformatf("frame %0d, OMFI 0 at P = %0d, starts a period with P = %0d", record.number,
                                       record.period, record.boundary_period)));
      else if (record.omfi != 0 && record.boundary)
        fail(prefixed(label, $sformatf("frame %0d, OMFI %0d at P = %0d, starts a period with P = %0d", record.number,
                                       record.omfi, record.period, record.boundary_period)));
    end
  endfunction

  // The lane words stop in a frame for 16 frame periods and go on at the same phase. OOF is declared while they
  // stop, and the rest of the cut frame must not be demapped.
  task automatic oof_cuts_frame_case();
    frame_record record;
    logic [79:0] mask;
    int period;
    int cut;
    int first;
    period = $urandom_range(2, 5);
    mask = random_mask(50);
    own_frames();
    core_reset();
    write_setup(period, mask);
    start_source(period, mask, 171 * period - 1, $urandom_range(0, period - 1));
    repeat (3 + 2 * period) feed_frame();

    record = build_case_frame();
    cut = $urandom_range(30, LANE_WORDS_PER_FRAME - 30);
    feed_words(record, 0, cut);
    feed_edge += STOP_FRAMES * lane_frame_cycles;
    feed_words(record, cut, LANE_WORDS_PER_FRAME);
    feed_edge += lane_frame_cycles;
    repeat (5) feed_frame();
    drain();

    judge_in_frame();
    first = first_judged();
    if (!oof_between(record.word_edge[cut - 1], record.word_edge[cut]))
      fail("set-up: OOF was not declared while the lane words stopped");
    if (first < 0 || first >= record.number) begin
      fail("set-up: no period start in frame ahead of the cut");
      return;
    end
    judge_bytes(first, "");
    judge_tags(first, "");
    case_summary = $sformatf("P = %0d, Cm %0d, 50 slots: words stopped after word %0d for %0d frame periods, %0d bytes compared",
                             period, 171 * period - 1, cut - 1, STOP_FRAMES, odu_stream.size());
  endtask

  // aligned falls after the last word before word cut, missing frames are lost and the deskew brings a new frame
  // start later
  task automatic realign_feed(int missing, output int cut);
    frame_record record;
    real spread;
    record = build_case_frame();
    do
      cut = $urandom_range(20, LANE_WORDS_PER_FRAME - 10);
    while (cut >= OMFI_WORD - 1 && cut <= OMFI_WORD + 1);
    feed_words(record, 0, cut);
    aligned = 1'b0;
    aligned_falls.push_back(edge_count + 1);
    repeat (missing) feed.build_frame();

    // The frame start wait is about 2.0005 frames, so a gap of under 1.5 frames from the cut frame's start declares
    // no OOF and one of over 2.2 declares it.
    spread = real'(missing == 0 ? $urandom_range(10, 50) : $urandom_range(20, 50)) / 100.0;
    feed_edge = real'(record.word_edge[0]) + (missing + 1 + spread) * lane_frame_cycles;
    if (feed_edge < real'(edge_count + 16))
      feed_edge = real'(edge_count + 16);
    wait_edge(longint'($floor(feed_edge)) - 5);
    aligned = 1'b1;
    if (oof_between(record.word_edge[0] + 1, edge_count) != (missing > 0))
      fail($sformatf("set-up: OOF %s in a realignment with %0d frames missing", missing > 0 ? "not declared" : "declared",
                     missing));
  endtask

  // Realignments 3 to 6 frames apart at P of 2 to 5, with Cm not a multiple of P, so that the data entities of a
  // frame depend on its OMFI.
  task automatic realign_position_case();
    logic [79:0] mask;
    int missing [4];
    int period;
    int cut;
    int first;
    int frames;
    string rounds;
    period = 2 + (bench_seed - 1) % 4;
    mask = random_mask(50);
    own_frames();
    core_reset();
    write_setup(period, mask);
    start_source(period, mask, 171 * period - 1, $urandom_range(0, period - 1));
    repeat (3 + 2 * period) feed_frame();

    foreach (missing[round])
      missing[round] = round % 2 == 0 ? 0 : $urandom_range(1, 2);
    rounds = "";
    foreach (missing[round]) begin
      realign_feed(missing[round], cut);
      frames = $urandom_range(3, 6);
      repeat (frames - 1) feed_frame();
      rounds = {rounds, $sformatf(" %0d:%0d:%0d", cut, missing[round], frames)};
    end
    repeat (3) feed_frame();
    drain();

    judge_in_frame();
    first = first_judged();
    if (first < 0 || first > 3 + 2 * period) begin
      fail("set-up: no period start in frame ahead of the first realignment");
      return;
    end
    judge_bytes(first, "");
    judge_tags(first, "");
    case_summary = $sformatf("P = %0d, Cm %0d, 50 slots, realignments (cut word:frames missing:frames to the next)%s, %0d bytes compared",
                             period, 171 * period - 1, rounds, odu_stream.size());
  endtask

  // From frame n on the source's OMFI runs one ahead. Frames n and n + 1 may be demapped wrong, and every frame
  // from n + 2 on must be right.
  task automatic omfi_jump_case();
    int first;
    int jump;
    int frame;
    own_frames();
    core_reset();
    write_setup(20, {80{1'b1}});
    start_source(20, {80{1'b1}}, 3419, 16);
    jump = $urandom_range(2, 12);
    while (!(records.size() > 4 && feed.frame_in_period == jump))
      feed_frame();
    frame = records.size();
    feed.frame_in_period++;
    feed_frame();
    feed_frame();
    records[frame].free = 1'b1;
    records[frame + 1].free = 1'b1;
    repeat (6) feed_frame();
    drain();

    judge_in_frame();
    first = first_judged();
    if (first < 0 || first >= frame) begin
      fail("set-up: no period start in frame ahead of the OMFI jump");
      return;
    end
    judge_bytes(first, "after the OMFI jump");
    judge_tags(first, "after the OMFI jump");
    case_summary = $sformatf("P = 20, Cm 3419, 80 slots: OMFI %0d where %0d was due, %0d bytes compared", jump + 1, jump,
                             odu_stream.size());
  endtask

  // the first frame from first on that starts a period with P period, or -1
  function automatic int first_boundary(int first, int period);
    for (int index = first; index < records.size(); index++)
      if (records[index].boundary && records[index].boundary_period == 7'(period))
        return index;
    return -1;
  endfunction

  function automatic int frame_after(longint at);
    foreach (records[index])
      if (records[index].word_edge[0] > at)
        return index;
    return records.size();
  endfunction

  // The first period start with P = 3 must come within two multiframes of the GMP_PERIOD write, at OMFI 0, and
  // no frame may start a period ahead of it.
  function automatic int judge_new_period(longint write_edge, string label);
    int first;
    int after;
    real frames;
    after = frame_after(write_edge);
    first = first_boundary(after, 3);
    if (first < 0) begin
      fail(prefixed(label, $sformatf("no period start with P = 3 in the %0d frames after the GMP_PERIOD write",
                                     records.size() - after)));
      return -1;
    end
    frames = real'(records[first].word_edge[0] - write_edge) / lane_frame_cycles;
    if (frames > 6.0)
      fail(prefixed(label, $sformatf("the first period start with P = 3 came %0.2f frames after the GMP_PERIOD write, more than two multiframes",
                                     frames)));
    for (int index = 0; index < first; index++)
      if (records[index].boundary)
        fail(prefixed(label, $sformatf("frame %0d, OMFI %0d, starts a period with P = %0d ahead of the first with P = 3",
                                       index, records[index].omfi, records[index].boundary_period)));
    judge_boundaries(first, records.size(), label);
    return first;
  endfunction

  // The source sends P = 3 from the reset, and software writes GMP_PERIOD = 3 and the slot set once the framer is
  // in frame.
  task automatic period_after_in_frame(output string result);
    logic [79:0] mask;
    longint write_edge;
    int first;
    mask = random_mask(40);
    own_frames();
    core_reset();
    write_setup(0, '0);
    start_source(3, mask, 512, $urandom_range(0, 2));
    repeat (2) feed_frame();
    while (oof !== 1'b0 && records.size() < 6)
      feed_frame();
    write_edge = edge_count + 2 + longint'($urandom_range(0, 3 * int'(lane_frame_cycles)));
    fork
      begin
        write_at(GMP_PERIOD, 16'd3, write_edge);
        apply_slots(mask);
      end
    join_none
    repeat (13) feed_frame();
    drain();

    judge_in_frame();
    first = judge_new_period(write_edge, "P = 3 written in frame");
    if (first >= 0 && active_mask !== mask)
      fail("P = 3 written in frame: the slot set written with apply_mask is not active");
    if (first >= 0 && first + 3 < records.size())
      judge_bytes(first + 3, "P = 3 written in frame");
    result = first < 0 ? "none" : $sformatf("%0.2f", real'(records[first].word_edge[0] - write_edge) / lane_frame_cycles);
  endtask

  // GMP_PERIOD = 3 written 0.4 us after the reset ends, before the first frame
  task automatic period_before_frames(output string result);
    logic [79:0] mask;
    longint write_edge;
    int first;
    mask = random_mask(40);
    own_frames();
    core_reset();
    write_edge = reset_edge + longint'($ceil(400.0 / period_ns));
    write_at(GMP_PERIOD, 16'd3, write_edge);
    write_setup(0, mask);
    start_source(3, mask, 512, $urandom_range(0, 2));
    repeat (10) feed_frame();
    drain();

    judge_in_frame();
    first = judge_new_period(write_edge, "P = 3 written before the frames");
    result = first < 0 ? "none" : $sformatf("%0.2f", real'(records[first].word_edge[0] - write_edge) / lane_frame_cycles);
  endtask

  // A planned change of GMP_PERIOD from from to to, written in the source's last period at P = from. The source's
  // first frame at P = to must start a period with P = to.
  task automatic planned_change(int from, int to, output string result);
    logic [79:0] mask;
    longint write_edge;
    int target;
    int first;
    int write_omfi;
    string label;
    label = $sformatf("GMP_PERIOD %0d to %0d in the last period", from, to);
    mask = random_mask(40);
    own_frames();
    core_reset();
    write_setup(from == 80 ? 0 : from, mask);
    // The write lands in the frame of OMFI 38 to 44 at P = 80, and anywhere in the last period after its first
    // frame start at P = 4.
    if (from == 80) begin
      start_source(80, mask, 13660, 32);
      feed.period_next = to;
      write_omfi = $urandom_range(38, 44);
      while (feed.frame_in_period < write_omfi)
        feed_frame();
      write_edge = longint'(feed_edge) + longint'($urandom_range(100, int'(lane_frame_cycles) - 100));
      write_later(GMP_PERIOD, 16'(to), write_edge);
    end else begin
      start_source(from, mask, 683, $urandom_range(0, from - 1));
      while (!(records.size() > 6 && (feed.frame_in_period == 0 || feed.frame_in_period >= feed.period)))
        feed_frame();
      write_edge = longint'(feed_edge) + 100 + longint'($urandom_range(0, int'((from - 0.2) * lane_frame_cycles) - 100));
      write_later(GMP_PERIOD, 16'(to), write_edge);
      feed_frame();
      feed.period_next = to;
    end
    while (!(records.size() > 0 && records[$].period == to))
      feed_frame();
    repeat (to == 4 ? 12 : 4) feed_frame();
    drain();

    judge_in_frame();
    target = -1;
    foreach (records[index])
      if (target < 0 && records[index].period == to)
        target = index;
    first = -1;
    foreach (records[index])
      if (first < 0 && records[index].in_frame)
        first = index;
    if (first < 0 || first >= target) begin
      fail(prefixed(label, "set-up: no frame in frame ahead of the change"));
      return;
    end
    if (records[target].omfi != 0)
      $fatal(1, "period: the source's first frame at P = %0d carries OMFI %0d", to, records[target].omfi);
    if (!records[target].boundary)
      fail(prefixed(label, $sformatf("the source's first frame of its P = %0d multiframe is not a period start", to)));
    judge_boundaries(first, records.size(), label);
    result = $sformatf("%0.2f", real'(records[target].word_edge[0] - write_edge) / lane_frame_cycles);
  endtask

  task automatic period_from_source_case();
    string in_frame_write;
    string early_write;
    string up;
    string down;
    period_after_in_frame(in_frame_write);
    period_before_frames(early_write);
    planned_change(4, 80, up);
    planned_change(80, 4, down);
    case_summary = $sformatf("P = 3 from the source: first period start %s frames after a write in frame, %s after a write before the frames; planned changes 4 to 80 and 80 to 4 written %s and %s frames ahead",
                             in_frame_write, early_write, up, down);
  endtask

  // plan

  string plan [$] = '{"access_cycle", "gmp_period_boundary", "apply_mask_boundary", "oof_cuts_frame",
                      "realign_position", "omfi_jump", "period_from_source"};

  task automatic run_case(string name);
    case_name = name;
    case_failures = 0;
    first_failure = "";
    case_summary = "";
    case (name)
      "access_cycle": find_access_cycle();
      "gmp_period_boundary": period_sweep();
      "apply_mask_boundary": apply_sweep();
      "oof_cuts_frame": oof_cuts_frame_case();
      "realign_position": realign_position_case();
      "omfi_jump": omfi_jump_case();
      "period_from_source": period_from_source_case();
      default: fail("no such case");
    endcase
    if (case_failures == 0 && name == "gmp_period_boundary")
      $display("case %s PASS %0d writes each way, the new P at the boundary of the write up to an offset of %0d and %0d edges",
               name, LAST_OFFSET - FIRST_OFFSET + 1, period_offset_last_same[1], period_offset_last_same[0]);
    else if (case_failures == 0 && name == "apply_mask_boundary")
      $display("case %s PASS %0d writes, the switch at the boundary of the write up to an offset of %0d edges", name,
               LAST_OFFSET - FIRST_OFFSET + 1, apply_offset_last_same);
    else if (case_failures == 0 && case_summary != "")
      $display("case %s PASS %s", name, case_summary);
    else if (case_failures == 0)
      $display("case %s PASS", name);
    else
      $display("case %s FAIL %s (%0d failed checks)", name, first_failure, case_failures);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("period: watchdog at edge %0d in case %s", edge_count, case_name);
    $display("BENCH FAIL");
    $fatal(1, "period: watchdog");
  end

  initial begin
    int seed;
    int passed;
    int failed;
    string names;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench_seed = seed;
    names = "";
    foreach (plan[index])
      names = {names, " ", plan[index]};
    $display("plan%s", names);

    case_name = plan[0];
    repeat (RESET_HOLD) @(negedge clk);
    reset_n = 1'b1;
    wait_ready();
    write_now(GMP_PERIOD, 16'd1);

    passed = 0;
    failed = 0;
    foreach (plan[index]) begin
      run_case(plan[index]);
      if (case_failures == 0)
        passed++;
      else
        failed++;
    end

    $display("period: %0d of %0d cases passed in %0d edges of %0.4f ns, seed %0d", passed, passed + failed, edge_count,
             period_ns, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "period: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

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

  localparam logic [15:0] CONTROL = 16'h0002;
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

  logic [255:0] otu_data;
  logic         otu_valid;
  logic [8:0]   otu_word;
  logic         otu_frame_start;
  logic [6:0]   otu_omfi;
  logic [6:0]   otu_period;
  logic         otu_in_frame;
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
    .framer_realign  (framer_realign)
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
    forever begin
      while (edge_count < frame_edge(frame) - 1)
        @(negedge clk);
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
  end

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

  // plan

  string plan [$] = '{"access_cycle", "gmp_period_boundary", "apply_mask_boundary"};

  task automatic run_case(string name);
    case_name = name;
    case_failures = 0;
    first_failure = "";
    case (name)
      "access_cycle": find_access_cycle();
      "gmp_period_boundary": period_sweep();
      "apply_mask_boundary": apply_sweep();
      default: fail("no such case");
    endcase
    if (case_failures == 0 && name == "gmp_period_boundary")
      $display("case %s PASS %0d writes each way, the new P at the boundary of the write up to an offset of %0d and %0d edges",
               name, LAST_OFFSET - FIRST_OFFSET + 1, period_offset_last_same[1], period_offset_last_same[0]);
    else if (case_failures == 0 && name == "apply_mask_boundary")
      $display("case %s PASS %0d writes, the switch at the boundary of the write up to an offset of %0d edges", name,
               LAST_OFFSET - FIRST_OFFSET + 1, apply_offset_last_same);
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

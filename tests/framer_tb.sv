`timescale 1ns / 1ps

module framer_tb;

  localparam real PERIOD_NS = 0.8888;
  localparam real LANE_PERIOD_NS = 2.28938;
  localparam real LANE_PPM = 100.0;
  localparam real RULE_FRAME_NS = 1167.70;
  localparam int WORDS_PER_FRAME = 510;
  localparam int OMFI_WORD = 382;
  localparam int NUM_QUEUES = 4;
  localparam int RESET_HOLD = 8;
  localparam int ACCESS_LIMIT = 40;
  localparam int READY_LIMIT = 200;
  localparam int MESSAGES_PER_CASE = 4;
  localparam int LOF_PERIODS = 24;
  localparam int WAIT_PERIODS = 2;
  localparam int WRITE_BOUND = 4;
  localparam int MOST_FRAME_CYCLES = 4095;
  localparam int RESET_FRAME_CYCLES = 1314;
  localparam int OTHER_GRADE_CYCLES = 1460;
  localparam int LOCKSTEP_EPISODES = 400;
  localparam longint WATCHDOG_CYCLES = 64'd12_000_000;

  localparam logic [15:0] FRAMER_STATUS = 16'h0020;
  localparam logic [15:0] FRAME_CYCLES = 16'h0023;
  localparam logic [15:0] GMP_PERIOD = 16'h0030;

  localparam logic [47:0] FAS = 48'hF6F6F6_282828;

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

  always #(period_ns / 2.0) clk = ~clk;

  // frame times
  // A lane slow by LANE_PPM has the longest frame, the rule's 1,167.70 ns rounded, and a fast one the shortest.

  function automatic real lane_frame_ns(real ppm);
    return WORDS_PER_FRAME * LANE_PERIOD_NS * (1.0 + ppm * 1.0e-6);
  endfunction

  real slow_frame_ns = lane_frame_ns(LANE_PPM);
  real fast_frame_ns = lane_frame_ns(-LANE_PPM);
  real nominal_frame_ns = lane_frame_ns(0.0);

  // the grade's FRAME_CYCLES for this core period
  int grade_cycles = int'($ceil(RULE_FRAME_NS / period_plusarg()));

  // framer, release 1.x's framer and register file

  logic [255:0] frame_data = '0;
  logic         frame_valid = 1'b0;
  logic         frame_start = 1'b0;

  // the deskew's alignment, for the framer's aligned input
  logic         aligned = 1'b1;

  logic [11:0]  frame_cycles;

  logic [255:0] otu_data;
  logic         otu_valid;
  logic [8:0]   otu_word;
  logic         otu_frame_start;
  logic [6:0]   otu_omfi;
  logic [6:0]   otu_period;
  logic         otu_in_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   next_omfi;
  logic [6:0]   next_period;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         oof;
  logic         lof;
  logic         oom;
  logic [7:0]   mfas;
  logic [6:0]   omfi_last;
  logic         oof_event;
  logic         lof_event;
  logic         oom_event;
  logic         framer_realign;

  logic [255:0] release_otu_data;
  logic         release_otu_valid;
  logic [8:0]   release_otu_word;
  logic         release_otu_frame_start;
  logic [6:0]   release_otu_period;
  logic         release_oof;
  logic         release_lof;
  logic [7:0]   release_mfas;
  logic [6:0]   release_omfi_last;
  logic         release_oof_event;
  logic         release_lof_event;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   release_otu_omfi;
  logic         release_otu_in_frame;
  logic         release_oom;
  logic         release_oom_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         release_framer_realign;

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
  logic                    apply_mask;
  logic [79:0]             ts_mask_new;
  logic [13:0]             cm_step_max;
  logic [6:0]              resize_tpid;
  logic [NUM_QUEUES*9-1:0] page_limit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]              gmp_period;

  otu_framer u_framer (
    .clk             (clk),
    .reset_n         (reset_n),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .gmp_period      (gmp_period),
    .frame_cycles    (frame_cycles),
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

  otu_framer_release_1 u_release (
    .clk             (clk),
    .reset_n         (reset_n),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .gmp_period      (gmp_period),
    .otu_data        (release_otu_data),
    .otu_valid       (release_otu_valid),
    .otu_word        (release_otu_word),
    .otu_frame_start (release_otu_frame_start),
    .otu_omfi        (release_otu_omfi),
    .otu_period      (release_otu_period),
    .otu_in_frame    (release_otu_in_frame),
    .oof             (release_oof),
    .lof             (release_lof),
    .oom             (release_oom),
    .mfas            (release_mfas),
    .omfi_last       (release_omfi_last),
    .oof_event       (release_oof_event),
    .lof_event       (release_lof_event),
    .oom_event       (release_oom_event),
    .framer_realign  (release_framer_realign)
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
      $display("framer: %s: cycle %0d: %s", case_name, edge_count, message);
    if (case_failures == 0)
      first_failure = message;
    case_failures++;
  endfunction

  // scrambler key of the OMFI byte
  // The key runs from the first MFAS bit, and the OMFI byte is the last byte of word 382.
  function automatic logic [7:0] omfi_key();
    localparam int FIRST = OMFI_WORD * 256 + 248 - 48;
    bit key [FIRST + 8];
    logic [7:0] value;
    for (int index = 0; index < FIRST + 8; index++)
      key[index] = (index < 16) ? 1'b1 : key[index - 1] ^ key[index - 3] ^ key[index - 12] ^ key[index - 16];
    for (int index = 0; index < 8; index++)
      value[7 - index] = key[FIRST + index];
    return value;
  endfunction

  logic [7:0] omfi_mask = omfi_key();

  // frame words as the deskew delivers them
  // Word n of a run of the stream reaches the framer in the first core cycle that its lane word has reached, one
  // lane word every word_step core cycles from the run's first edge. A run begins with a frame start. Controls set
  // between edges act from the second cycle after.

  real word_step = LANE_PERIOD_NS / PERIOD_NS;
  bit stream_on = 1'b0;
  longint stream_base = 0;
  longint stream_words = 0;
  int next_word = 0;
  int frame_end = WORDS_PER_FRAME;
  bit stop_after_start = 1'b0;
  int fas_errors = 0;
  int mfas_errors = 0;
  logic [7:0] mfas_sent = 8'd0;
  int omfi_sent = 0;

  // OMFI count of the frames and the values sent in place of the next frames' OMFI
  int omfi_modulus = 80;
  int omfi_carried [$];
  int omfi_now = 0;

  // frames followed through the framer, with the OMFI counted and the one carried
  typedef struct {
    int omfi;
    int carried;
  } sent_frame_t;

  sent_frame_t frames_sent [$];
  bit tracking = 1'b0;

  function automatic void set_lane_ppm(real ppm);
    word_step = LANE_PERIOD_NS * (1.0 + ppm * 1.0e-6) / period_ns;
  endfunction

  function automatic longint word_edge(longint word);
    return stream_base + longint'($ceil(real'(word) * word_step));
  endfunction

  // the edge of the next frame start that is not yet driven
  function automatic longint next_start_edge();
    if (next_word == 0)
      return word_edge(stream_words);
    return word_edge(stream_words + frame_end - next_word);
  endfunction

  function automatic void start_stream(longint first_edge);
    if (first_edge < edge_count + 2)
      $fatal(1, "framer: stream planned for edge %0d at edge %0d", first_edge, edge_count);
    stream_on = 1'b1;
    stream_base = first_edge;
    stream_words = 0;
    next_word = 0;
    frame_end = WORDS_PER_FRAME;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int index = 0; index < 8; index++)
      value[32 * index +: 32] = $urandom;
    return value;
  endfunction

  // the word driven in the next cycle
  function automatic void drive_next();
    logic [255:0] value;
    logic [47:0] flip;
    bit corrupt;
    frame_valid <= 1'b0;
    frame_start <= 1'b0;
    if (!stream_on)
      return;
    if (word_edge(stream_words) < edge_count + 1)
      $fatal(1, "framer: word %0d of the stream missed its edge %0d", stream_words, word_edge(stream_words));
    if (word_edge(stream_words) != edge_count + 1)
      return;
    value = random_word();
    if (next_word == 0) begin
      corrupt = mfas_errors > 0;
      mfas_sent = mfas_sent + 8'd1;
      omfi_sent = (omfi_sent + 1) % omfi_modulus;
      omfi_now = omfi_carried.size() > 0 ? omfi_carried.pop_front() : omfi_sent;
      if (tracking)
        frames_sent.push_back('{omfi_sent, omfi_now});
      if (fas_errors > 0) begin
        do
          flip = {$urandom, $urandom} & {$urandom, $urandom};
        while (flip == '0);
        value[255:208] = FAS ^ flip;
        fas_errors--;
      end else begin
        value[255:208] = FAS;
      end
      value[207:200] = (mfas_sent ^ 8'hFF) ^ (corrupt ? 8'(1 + $urandom_range(0, 254)) : 8'd0);
      if (mfas_errors > 0)
        mfas_errors--;
    end else if (next_word == OMFI_WORD) begin
      value[7:0] = 8'(omfi_now) ^ omfi_mask;
    end
    frame_data <= value;
    frame_valid <= 1'b1;
    frame_start <= next_word == 0;
    if (next_word == 0 && stop_after_start) begin
      stop_after_start = 1'b0;
      stream_on = 1'b0;
    end
    stream_words++;
    next_word++;
    if (next_word >= frame_end) begin
      next_word = 0;
      frame_end = WORDS_PER_FRAME;
    end
  endfunction

  // monitor
  // A cycle is numbered by the edge that ends it, and values seen at an edge are those of that cycle.

  logic oof_now = 1'b1;
  logic lof_now = 1'b1;
  longint oof_changed = -1;
  longint lof_changed = -1;
  longint last_start = -1;
  longint oof_rises = 0;
  bit compare_release = 1'b0;
  longint compared_cycles = 0;
  int mismatches = 0;
  int lof_events_seen = 0;
  int oom_events_seen = 0;
  int timeouts_seen = 0;
  int resets_seen = 0;

  // The in-frame mark, the expected OMFI and OOM follow rules that have changed since release 1.x, and the cases
  // oof_in_frame, realign_in_frame and omfi_out_of_range judge them. The lockstep compares the rest.
  function automatic void compare_outputs();
    string which;
    which = "";
    if (otu_data !== release_otu_data) which = {which, " otu_data"};
    if (otu_valid !== release_otu_valid) which = {which, " otu_valid"};
    if (otu_word !== release_otu_word) which = {which, " otu_word"};
    if (otu_frame_start !== release_otu_frame_start) which = {which, " otu_frame_start"};
    if (otu_period !== release_otu_period) which = {which, " otu_period"};
    if (oof !== release_oof) which = {which, " oof"};
    if (lof !== release_lof) which = {which, " lof"};
    if (mfas !== release_mfas) which = {which, " mfas"};
    if (omfi_last !== release_omfi_last) which = {which, " omfi_last"};
    if (oof_event !== release_oof_event) which = {which, " oof_event"};
    if (lof_event !== release_lof_event) which = {which, " lof_event"};
    if (framer_realign !== release_framer_realign) which = {which, " framer_realign"};
    compared_cycles++;
    if (which != "") begin
      mismatches++;
      fail($sformatf("outputs differ from release 1.x's framer:%s (OOF %b/%b, LOF %b/%b)", which, oof,
                     release_oof, lof, release_lof));
    end
  endfunction

  // in-frame rule
  // After a reset, an OOF or a fall of aligned, frame starts are marked not in frame until a frame that starts with
  // OOF clear carries the successor of the OMFI received in the frame before it. The frames after it are in frame.

  typedef struct {
    int omfi;
    int carried;
    bit expected;
    logic in_frame;
  } tracked_frame_t;

  tracked_frame_t frames_tracked [$];
  int oom_rise_frames [$];
  bit judging = 1'b0;
  bit check_tags = 1'b1;
  int track_period = 80;
  bit hold = 1'b1;
  string hold_reason = "after the reset";
  longint hold_edge = 0;
  logic aligned_before = 1'b1;
  logic oof_tracked = 1'b1;
  logic oom_tracked = 1'b0;
  int omfi_before = -1;
  int omfi_here = -1;
  sent_frame_t frame_here;
  logic oof_here = 1'b1;
  longint start_here = 0;
  bit oof_episode = 1'b0;

  function automatic int successor(int value, int period);
    if (value + 1 < period)
      return value + 1;
    if (value + 1 == period)
      return 0;
    return -1;
  endfunction

  function automatic void start_tracking(int period);
    frames_sent.delete();
    frames_tracked.delete();
    oom_rise_frames.delete();
    omfi_carried.delete();
    tracking = 1'b1;
    judging = 1'b0;
    check_tags = 1'b1;
    track_period = period;
    hold = 1'b1;
    hold_reason = "after the reset";
    hold_edge = edge_count;
    aligned_before = aligned;
    oof_tracked = oof;
    oom_tracked = oom;
    omfi_before = -1;
    omfi_here = -1;
    oof_here = 1'b1;
    oof_episode = 1'b0;
  endfunction

  function automatic void track_outputs();
    tracked_frame_t seen;
    if (judging && oof === 1'b1 && otu_in_frame !== 1'b0) begin
      if (!oof_episode)
        fail("otu_in_frame is 1 while OOF is declared");
      oof_episode = 1'b1;
    end else begin
      oof_episode = 1'b0;
    end

    if (otu_valid === 1'b1 && otu_frame_start === 1'b1) begin
      if (frames_sent.size() == 0)
        $fatal(1, "framer: a frame start came out that the bench did not send, cycle %0d", edge_count);
      frame_here = frames_sent.pop_front();
      omfi_before = omfi_here;
      omfi_here = -1;
      oof_here = oof;
      start_here = edge_count;
      seen = '{frame_here.omfi, frame_here.carried, !hold && oof === 1'b0 && aligned_before === 1'b1, otu_in_frame};
      frames_tracked.push_back(seen);
      if (judging && otu_in_frame === 1'b1 && !seen.expected && oof === 1'b0 && aligned_before === 1'b1)
        fail($sformatf("the frame of OMFI %0d is marked in frame %s, before a frame with OOF clear has carried the successor of the OMFI ahead of it",
                       seen.omfi, hold_reason));
      else if (judging && otu_in_frame !== 1'b1 && seen.expected)
        fail($sformatf("the frame of OMFI %0d is not marked in frame, where the frame ahead of it carried the successor of the OMFI received before",
                       seen.omfi));
      if (judging && check_tags && otu_in_frame === 1'b1 && otu_omfi !== 7'(seen.omfi))
        fail($sformatf("the frame of OMFI %0d carries expected OMFI %0d", seen.omfi, otu_omfi));
    end

    // The OMFI word of a frame that began before the last OOF or fall of aligned takes no frame back in frame.
    if (otu_valid === 1'b1 && otu_word == OMFI_WORD && aligned_before === 1'b1 && frames_tracked.size() > 0) begin
      omfi_here = frame_here.carried;
      if (oof_here === 1'b0 && oof === 1'b0 && start_here > hold_edge && omfi_before >= 0 &&
          omfi_here == successor(omfi_before, track_period))
        hold = 1'b0;
    end

    if (oom === 1'b1 && oom_tracked !== 1'b1)
      oom_rise_frames.push_back(frames_tracked.size() - 1);
    if (oof === 1'b1 && oof_tracked !== 1'b1) begin
      hold = 1'b1;
      hold_reason = "after OOF";
      hold_edge = edge_count;
    end
    if (aligned === 1'b0) begin
      hold = 1'b1;
      hold_reason = "after aligned fell";
      hold_edge = edge_count;
    end
    oof_tracked = oof;
    oom_tracked = oom;
    aligned_before = aligned;
  endfunction

  logic valid_before = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (frame_valid && valid_before)
      $fatal(1, "framer: frame words in adjacent cycles at cycle %0d", edge_count);
    valid_before = frame_valid;
    if (reset_n === 1'b1) begin
      if ($isunknown({oof, lof, oom, oof_event, lof_event, oom_event, framer_realign}))
        fail("unknown framer status output");
      if (frame_valid && frame_start)
        last_start = edge_count;
      if (oof !== oof_now) begin
        oof_now = oof;
        oof_changed = edge_count;
        if (oof === 1'b1)
          oof_rises++;
        if (oof === 1'b1 && last_start != edge_count - 1)
          timeouts_seen++;
      end
      if (lof !== lof_now) begin
        lof_now = lof;
        lof_changed = edge_count;
      end
      if (lof_event === 1'b1)
        lof_events_seen++;
      if (oom_event === 1'b1)
        oom_events_seen++;
      if (compare_release)
        compare_outputs();
      if (tracking)
        track_outputs();
    end else begin
      oof_now = oof;
      lof_now = lof;
    end
    drive_next();
  end

  // register accesses over the core side of the ring crossing

  // cycles from the first cycle of a request to the cycle in which the core performs it
  int access_delay = -1;

  task automatic wait_edge(longint at);
    while (edge_count < at)
      @(negedge clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_edge(edge_count + count);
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

  task automatic core_reset(int cycles);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (cycles) @(negedge clk);
    reset_n = 1'b1;
    resets_seen++;
    wait_ready();
  endtask

  // An access whose request is first seen in cycle request_cycle. The core performs it in the cycle at whose end
  // the acknowledge rises.
  task automatic access(bit write, logic [15:0] address, logic [15:0] data, longint request_cycle,
                        output logic [15:0] value, output longint perform);
    longint limit;
    if (edge_count >= request_cycle)
      $fatal(1, "framer: access to 0x%04h planned for cycle %0d at cycle %0d", address, request_cycle, edge_count);
    wait_edge(request_cycle - 1);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    limit = request_cycle + ACCESS_LIMIT;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b1 && edge_count < limit);
    value = access_read_data;
    perform = access_acknowledge === 1'b1 ? edge_count : -1;
    if (access_acknowledge !== 1'b1)
      fail($sformatf("no acknowledge for the access to 0x%04h", address));
    else if (access_error !== 1'b0)
      fail($sformatf("access to 0x%04h completed with error", address));
    access_request = 1'b0;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b0 && edge_count < limit + ACCESS_LIMIT);
  endtask

  task automatic write_register(logic [15:0] address, logic [15:0] data);
    logic [15:0] value;
    longint perform;
    access(1'b1, address, data, edge_count + 2, value, perform);
  endtask

  task automatic read_register(logic [15:0] address, output logic [15:0] value);
    longint perform;
    access(1'b0, address, 16'd0, edge_count + 2, value, perform);
  endtask

  // a write of FRAME_CYCLES that the core performs in cycle perform
  task automatic write_performed_at(logic [15:0] data, longint perform);
    logic [15:0] value;
    longint seen;
    if (access_delay < 0)
      $fatal(1, "framer: no access delay measured");
    access(1'b1, FRAME_CYCLES, data, perform - access_delay, value, seen);
    if (seen != perform)
      fail($sformatf("a write planned for cycle %0d was performed in cycle %0d", perform, seen));
  endtask

  task automatic find_access_delay();
    logic [15:0] value;
    longint request_cycle;
    longint perform;
    request_cycle = edge_count + 2;
    access(1'b0, FRAME_CYCLES, 16'd0, request_cycle, value, perform);
    access_delay = int'(perform - request_cycle);
    if (perform < 0 || access_delay < 1 || access_delay > ACCESS_LIMIT) begin
      fail("no perform cycle seen for a read of FRAME_CYCLES");
      access_delay = -1;
    end
  endtask

  task automatic expect_frame_cycles(int expected, string what);
    logic [15:0] value;
    read_register(FRAME_CYCLES, value);
    if (value[15:12] !== 4'd0)
      fail($sformatf("FRAME_CYCLES reads 0x%04h %s, with bits 15:12 set", value, what));
    if (value !== 16'(expected))
      fail($sformatf("FRAME_CYCLES reads 0x%04h %s, where it must read 0x%04h", value, what, 16'(expected)));
  endtask

  // frames and their timers

  int frame_cycles_now = RESET_FRAME_CYCLES;

  task automatic set_frame_cycles(int value);
    write_register(FRAME_CYCLES, 16'(value));
    frame_cycles_now = value;
  endtask

  function automatic real frames_of(longint cycles, real frame_ns);
    return real'(cycles) * period_ns / frame_ns;
  endfunction

  function automatic string in_frames(longint cycles);
    return $sformatf("%0d cycles, %0.4f frames (%0.4f to %0.4f)", cycles, frames_of(cycles, nominal_frame_ns),
                     frames_of(cycles, slow_frame_ns), frames_of(cycles, fast_frame_ns));
  endfunction

  // A time of n periods, measured with latency cycles of the bench, is at least n frames of the slowest lane and at
  // most n periods of the rule's value and the latency, over a frame of the fastest lane.
  function automatic void check_frames(string what, longint cycles, int periods, int latency);
    real lowest;
    real highest;
    lowest = frames_of(cycles, slow_frame_ns);
    highest = frames_of(cycles, fast_frame_ns);
    if (lowest < real'(periods))
      fail($sformatf("%s %0.4f frames of the slowest lane (%0d cycles), below %0d", what, lowest, cycles, periods));
    if (highest > frames_of(longint'(periods) * grade_cycles + latency, fast_frame_ns))
      fail($sformatf("%s %0.4f frames of the fastest lane (%0d cycles), above %0.4f", what, highest, cycles,
                     frames_of(longint'(periods) * grade_cycles + latency, fast_frame_ns)));
  endfunction

  task automatic resume_frames(real ppm);
    set_lane_ppm(ppm);
    start_stream(edge_count + 4);
  endtask

  task automatic stop_frames();
    stream_on = 1'b0;
    wait_cycles(2);
  endtask

  task automatic wait_oof(logic value, longint limit, string what, output longint at);
    longint deadline;
    deadline = edge_count + limit;
    while (oof_now !== value && edge_count < deadline)
      @(negedge clk);
    at = oof_changed;
    if (oof_now !== value) begin
      fail($sformatf("OOF not %s within %0d cycles, %s", value ? "declared" : "cleared", limit, what));
      at = -1;
    end
  endtask

  task automatic wait_lof(logic value, longint limit, string what, output longint at);
    longint deadline;
    deadline = edge_count + limit;
    while (lof_now !== value && edge_count < deadline)
      @(negedge clk);
    at = lof_changed;
    if (lof_now !== value) begin
      fail($sformatf("LOF not %s within %0d cycles, %s", value ? "declared" : "cleared", limit, what));
      at = -1;
    end
  endtask

  function automatic longint wait_limit();
    return longint'(WAIT_PERIODS) * MOST_FRAME_CYCLES + 64;
  endfunction

  function automatic longint lof_limit();
    return longint'(LOF_PERIODS) * MOST_FRAME_CYCLES + 64;
  endfunction

  // Frames with a good FAS from a stop or a reset, until OOF clears at the second.
  task automatic bring_in_frame(real ppm, string what, output longint cleared);
    if (oof_now !== 1'b1) begin
      fail($sformatf("OOF is not declared before frames resume, %s", what));
      cleared = -1;
      return;
    end
    fas_errors = 0;
    resume_frames(ppm);
    wait_oof(1'b0, 4 * frame_cycles_now + 64, what, cleared);
  endtask

  // The frame start wait as the RTL counts it, from the cycle of the last frame start to the cycle at whose end OOF
  // is set. Frames stop right after the next frame start and resume once OOF is declared.
  task automatic measure_wait(real ppm, string what, output longint cycles, output longint start);
    longint declared;
    longint cleared;
    cycles = -1;
    start = -1;
    if (oof_now !== 1'b0 || !stream_on) begin
      fail($sformatf("frames are not in frame before the wait, %s", what));
      return;
    end
    stop_after_start = 1'b1;
    while (stream_on)
      @(negedge clk);
    wait_cycles(2);
    start = last_start;
    wait_oof(1'b1, wait_limit(), what, declared);
    if (declared >= 0)
      cycles = declared - 1 - start;
    bring_in_frame(ppm, what, cleared);
  endtask

  // cases

  // FRAME_CYCLES at its reset value, with no write since the core reset: counts and their frames.
  task automatic reset_value_counts(string when, output longint wait_cycles_seen, output longint lof_cycles_seen,
                                    output longint clear_cycles_seen);
    longint cleared;
    longint lof_cleared;
    longint declared;
    longint lof_declared;
    longint start;
    wait_cycles_seen = -1;
    lof_cycles_seen = -1;
    clear_cycles_seen = -1;
    frame_cycles_now = RESET_FRAME_CYCLES;
    expect_frame_cycles(RESET_FRAME_CYCLES, when);

    bring_in_frame(0.0, when, cleared);
    wait_lof(1'b0, lof_limit(), when, lof_cleared);
    if (cleared < 0 || lof_cleared < 0)
      return;
    clear_cycles_seen = lof_cleared - cleared;
    if (clear_cycles_seen != LOF_PERIODS * RESET_FRAME_CYCLES)
      fail($sformatf("LOF cleared %0d cycles after OOF cleared %s, where %0d x %0d = %0d", clear_cycles_seen, when,
                     LOF_PERIODS, RESET_FRAME_CYCLES, LOF_PERIODS * RESET_FRAME_CYCLES));

    measure_wait(0.0, when, wait_cycles_seen, start);
    if (wait_cycles_seen >= 0 && wait_cycles_seen != WAIT_PERIODS * RESET_FRAME_CYCLES)
      fail($sformatf("the frame start wait is %0d cycles %s, where %0d x %0d = %0d", wait_cycles_seen, when,
                     WAIT_PERIODS, RESET_FRAME_CYCLES, WAIT_PERIODS * RESET_FRAME_CYCLES));

    stop_frames();
    wait_oof(1'b1, wait_limit(), when, declared);
    wait_lof(1'b1, lof_limit(), when, lof_declared);
    if (declared < 0 || lof_declared < 0)
      return;
    lof_cycles_seen = lof_declared - declared;
    if (lof_cycles_seen != LOF_PERIODS * RESET_FRAME_CYCLES)
      fail($sformatf("LOF declared %0d cycles after OOF %s, where %0d x %0d = %0d", lof_cycles_seen, when,
                     LOF_PERIODS, RESET_FRAME_CYCLES, LOF_PERIODS * RESET_FRAME_CYCLES));
  endtask

  string case_summary = "";

  task automatic reset_value_case();
    longint wait_seen;
    longint lof_seen;
    longint clear_seen;
    reset_value_counts("at the reset value with no write", wait_seen, lof_seen, clear_seen);
    $display("framer: reset value: frame start wait %0d cycles, OOF %s after the frame start; LOF %s after OOF; LOF cleared %s after OOF",
             wait_seen, in_frames(wait_seen + 1), in_frames(lof_seen), in_frames(clear_seen));
    case_summary = $sformatf("wait %0d cycles (OOF %0.4f frames after the frame start), LOF %0d cycles, %0.4f frames after OOF, cleared %0d cycles after OOF",
                             wait_seen, frames_of(wait_seen + 1, nominal_frame_ns), lof_seen,
                             frames_of(lof_seen, nominal_frame_ns), clear_seen);
  endtask

  task automatic before_write_case();
    longint wait_seen;
    longint lof_seen;
    longint clear_seen;
    longint start;
    set_frame_cycles(grade_cycles);
    bring_in_frame(0.0, "with the grade's value written", start);
    measure_wait(0.0, "with the grade's value written", wait_seen, start);
    if (wait_seen >= 0 && wait_seen != WAIT_PERIODS * grade_cycles)
      fail($sformatf("the frame start wait is %0d cycles with %0d written, where it must be %0d", wait_seen,
                     grade_cycles, WAIT_PERIODS * grade_cycles));
    stop_frames();
    core_reset(RESET_HOLD + $urandom_range(0, 7));
    reset_value_counts("after a core reset with no write", wait_seen, lof_seen, clear_seen);
    $display("framer: before the write: frame start wait %0d cycles, OOF %s after the frame start; LOF %s after OOF; LOF cleared %s after OOF",
             wait_seen, in_frames(wait_seen + 1), in_frames(lof_seen), in_frames(clear_seen));
    case_summary = $sformatf("after a core reset with no write: wait %0d cycles (OOF %0.2f frames after the frame start), LOF %0d cycles, %0.1f frames after OOF",
                             wait_seen, frames_of(wait_seen + 1, nominal_frame_ns), lof_seen,
                             frames_of(lof_seen, nominal_frame_ns));
  endtask

  // With the grade's value written, the wait and LOF in frames, with the lanes slow and fast.
  task automatic frames_case();
    longint cleared;
    longint lof_cleared;
    longint declared;
    longint lof_declared;
    longint rises;
    longint wait_seen;
    longint start;
    longint stopped_lof;
    longint errored_lof;
    longint slow_clear;
    longint fast_clear;
    longint cycles;
    slow_clear = -1;
    fast_clear = -1;
    stopped_lof = -1;
    errored_lof = -1;
    wait_seen = -1;

    set_frame_cycles(grade_cycles);
    expect_frame_cycles(grade_cycles, "after the grade's value was written");

    // in frame, with the lanes slow
    bring_in_frame(LANE_PPM, "with the lanes slow", cleared);
    rises = oof_rises;
    wait_lof(1'b0, lof_limit(), "with the lanes slow", lof_cleared);
    if (cleared >= 0 && lof_cleared >= 0) begin
      slow_clear = lof_cleared - cleared;
      check_frames("LOF cleared", slow_clear, LOF_PERIODS, 0);
    end
    wait_cycles(2 * WORDS_PER_FRAME * word_step);
    if (oof_rises != rises)
      fail("OOF declared in steady traffic with the lanes slow");

    // frames stopped, as with the lanes lost
    stop_frames();
    start = last_start;
    wait_oof(1'b1, wait_limit(), "with frames stopped", declared);
    wait_lof(1'b1, lof_limit(), "with frames stopped", lof_declared);
    if (declared >= 0) begin
      wait_seen = declared - 1 - start;
      if (wait_seen != WAIT_PERIODS * grade_cycles)
        fail($sformatf("the frame start wait is %0d cycles with %0d written, where it must be %0d", wait_seen,
                       grade_cycles, WAIT_PERIODS * grade_cycles));
      check_frames("OOF on missing frame starts", wait_seen + 1, WAIT_PERIODS, 1);
    end
    if (declared >= 0 && lof_declared >= 0) begin
      stopped_lof = lof_declared - declared;
      check_frames("LOF after OOF on missing frame starts", stopped_lof, LOF_PERIODS, 0);
    end

    // in frame, with the lanes fast
    bring_in_frame(-LANE_PPM, "with the lanes fast", cleared);
    rises = oof_rises;
    wait_lof(1'b0, lof_limit(), "with the lanes fast", lof_cleared);
    if (cleared >= 0 && lof_cleared >= 0) begin
      fast_clear = lof_cleared - cleared;
      check_frames("LOF cleared", fast_clear, LOF_PERIODS, 0);
    end
    if (oof_rises != rises)
      fail("OOF declared in steady traffic with the lanes fast");

    // errored FAS while frames arrive
    fas_errors = 1000;
    wait_oof(1'b1, 8 * grade_cycles, "on errored FAS", declared);
    wait_lof(1'b1, lof_limit(), "on errored FAS", lof_declared);
    if (declared >= 0 && lof_declared >= 0) begin
      errored_lof = lof_declared - declared;
      check_frames("LOF after OOF on errored FAS", errored_lof, LOF_PERIODS, 0);
    end
    if (!stream_on)
      fail("frames stopped while their FAS was errored");
    fas_errors = 0;
    stop_frames();

    $display("framer: frames: FRAME_CYCLES %0d; frame start wait %0d cycles, OOF %s after the frame start; LOF %s after OOF on stopped frames, %s on errored FAS",
             grade_cycles, wait_seen, in_frames(wait_seen + 1), in_frames(stopped_lof), in_frames(errored_lof));
    $display("framer: frames: LOF cleared %s with the lanes slow, %s with them fast", in_frames(slow_clear),
             in_frames(fast_clear));
    cycles = wait_seen + 1;
    case_summary = $sformatf("FRAME_CYCLES %0d: OOF %0d cycles, %0.4f frames after the last frame start, LOF %0d cycles, %0.4f frames after OOF (stopped and errored FAS), cleared %0.4f after in frame",
                             grade_cycles, cycles, frames_of(cycles, nominal_frame_ns), stopped_lof,
                             frames_of(stopped_lof, nominal_frame_ns), frames_of(slow_clear, nominal_frame_ns));
  endtask

  // write while the timers run

  // The LOF count after OOF changes in cycle changed, with a write of new_value performed in cycle perform. A
  // period that begins in the cycle of the write or before it keeps the old value, and one that begins WRITE_BOUND
  // or more cycles after it takes the new one. Between these the design may take either, as long as it does so for
  // every write alike, so a lag of 1 to WRITE_BOUND cycles is allowed.
  function automatic longint count_length(longint perform_offset, int old_value, int new_value, int lag);
    longint begins;
    begins = 0;
    for (int period = 0; period < LOF_PERIODS; period++)
      begins += (begins - perform_offset >= lag) ? new_value : old_value;
    return begins;
  endfunction

  function automatic int count_lag(longint length, longint perform_offset, int old_value, int new_value);
    for (int lag = 1; lag <= WRITE_BOUND; lag++)
      if (count_length(perform_offset, old_value, new_value, lag) == length)
        return lag;
    return -1;
  endfunction

  function automatic string allowed_counts(longint perform_offset, int old_value, int new_value);
    longint earliest;
    longint latest;
    earliest = count_length(perform_offset, old_value, new_value, 1);
    latest = count_length(perform_offset, old_value, new_value, WRITE_BOUND);
    if (earliest == latest)
      return $sformatf("%0d", latest);
    if (earliest > latest)
      return $sformatf("%0d or %0d", latest, earliest);
    return $sformatf("%0d or %0d", earliest, latest);
  endfunction

  function automatic string cycles_text(longint count);
    return $sformatf("%0d cycle%s", count, count == 1 ? "" : "s");
  endfunction

  int taken_before_oof [int];
  int taken_before_start [int];

  // OOF declared on missing frame starts (frames stopped) or cleared on good frames (frames resume), with a write
  // of new_value performed lead cycles before the first cycle of the new OOF, or in period period of the count.
  task automatic count_trial(bit declare, int lead, int period, int new_value);
    int old_value;
    longint predicted;
    longint changed;
    longint perform;
    longint changed_lof;
    longint length;
    int lag;
    string what;
    string where;

    old_value = frame_cycles_now;
    if (declare) begin
      if (oof_now !== 1'b0 || lof_now !== 1'b0 || !stream_on) begin
        fail("frames are not in frame with LOF clear before a declaring count");
        return;
      end
      stop_frames();
      predicted = last_start + WAIT_PERIODS * old_value + 1;
    end else begin
      if (oof_now !== 1'b1 || lof_now !== 1'b1 || stream_on) begin
        fail("frames are not stopped with LOF declared before a clearing count");
        return;
      end
      fas_errors = 0;
      resume_frames(0.0);
      predicted = word_edge(WORDS_PER_FRAME) + 1;
    end
    what = declare ? "declared" : "cleared";

    perform = -1;
    if (lead > 0) begin
      perform = predicted - lead;
      where = $sformatf("performed %s before OOF was %s", cycles_text(lead), what);
      write_performed_at(16'(new_value), perform);
      wait_oof(declare, predicted - edge_count + wait_limit(), where, changed);
    end else begin
      where = $sformatf("in period %0d of the count after OOF was %s", period, what);
      wait_oof(declare, predicted - edge_count + wait_limit(), where, changed);
      if (changed >= 0) begin
        perform = changed + longint'(period - 1) * old_value + old_value / 2;
        write_performed_at(16'(new_value), perform);
      end
    end
    frame_cycles_now = new_value;
    if (changed < 0)
      return;
    if (changed != predicted)
      fail($sformatf("OOF was %s in cycle %0d, where the bench predicted %0d", what, changed, predicted));

    wait_lof(declare, lof_limit(), where, changed_lof);
    if (changed_lof < 0)
      return;
    length = changed_lof - changed;
    lag = count_lag(length, perform - changed, old_value, new_value);
    if (lag < 0)
      fail($sformatf("a write of %0d %s: LOF %s %0d cycles after OOF, where it must be %s", new_value, where, what,
                     length, allowed_counts(perform - changed, old_value, new_value)));
    else if (lead > 0)
      taken_before_oof[lead] = changed - perform >= lag;
    $display("framer: write running: %0d to %0d %s: LOF %s %0d cycles after OOF", old_value, new_value, where, what,
             length);
  endtask

  // A write of new_value performed lead cycles before a frame start, after which frames stop.
  task automatic wait_trial(int lead, int new_value);
    int old_value;
    longint start;
    longint perform;
    longint declared;
    longint cleared;
    longint cycles;
    string where;

    old_value = frame_cycles_now;
    if (oof_now !== 1'b0 || !stream_on) begin
      fail("frames are not in frame before a wait with a write");
      return;
    end
    while (next_start_edge() - lead - access_delay < edge_count + 4)
      @(negedge clk);
    start = next_start_edge();
    perform = start - lead;
    where = $sformatf("a write of %0d performed %s before a frame start", new_value, cycles_text(lead));
    stop_after_start = 1'b1;
    write_performed_at(16'(new_value), perform);
    frame_cycles_now = new_value;
    while (stream_on)
      @(negedge clk);
    wait_cycles(2);
    if (last_start != start)
      fail($sformatf("the last frame start came in cycle %0d, where the bench planned %0d", last_start, start));
    wait_oof(1'b1, wait_limit(), where, declared);
    if (declared >= 0) begin
      cycles = declared - 1 - last_start;
      if (cycles == WAIT_PERIODS * new_value)
        taken_before_start[lead] = 1;
      else if (cycles == WAIT_PERIODS * old_value && lead < WRITE_BOUND)
        taken_before_start[lead] = 0;
      else
        fail($sformatf("%s: the wait is %0d cycles, where it must be %0d%s", where, cycles, WAIT_PERIODS * new_value,
                       lead < WRITE_BOUND ? $sformatf(" or %0d", WAIT_PERIODS * old_value) : ""));
      $display("framer: write running: %0d to %0d %0d cycles before a frame start: wait %0d cycles", old_value,
               new_value, lead, cycles);
    end
    bring_in_frame(0.0, where, cleared);
    wait_cycles(WORDS_PER_FRAME * word_step);
  endtask

  function automatic string taken_list(int taken [int]);
    string text;
    text = "";
    foreach (taken[lead])
      text = {text, $sformatf(" %0d:%s", lead, taken[lead] ? "new" : "old")};
    return text;
  endfunction

  function automatic int other_value(int values [2]);
    return frame_cycles_now == values[0] ? values[1] : values[0];
  endfunction

  task automatic write_running_case();
    int values [2];
    longint cleared;
    values = '{grade_cycles, grade_cycles == RESET_FRAME_CYCLES ? OTHER_GRADE_CYCLES : RESET_FRAME_CYCLES};
    taken_before_oof.delete();
    taken_before_start.delete();
    set_frame_cycles(values[0]);

    // OOF cleared and declared in turn, with writes 1 to 6 cycles before it changes
    for (int lead = 1; lead <= 6; lead++)
      count_trial(lead % 2 == 0, lead, 0, other_value(values));

    // writes 1 to 6 cycles before a frame start
    bring_in_frame(0.0, "before the frame start writes", cleared);
    wait_cycles(WORDS_PER_FRAME * word_step);
    for (int lead = 1; lead <= 6; lead++)
      wait_trial(lead, other_value(values));

    // writes in the middle of period k of the count
    stop_frames();
    wait_oof(1'b1, wait_limit(), "before the writes during the count", cleared);
    wait_lof(1'b1, lof_limit(), "before the writes during the count", cleared);
    count_trial(1'b0, 0, 1, other_value(values));
    count_trial(1'b1, 0, 12, other_value(values));
    count_trial(1'b0, 0, 23, other_value(values));
    stop_frames();

    $display("framer: write running: taken before OOF changed (cycles:value)%s; before a frame start%s",
             taken_list(taken_before_oof), taken_list(taken_before_start));
    case_summary = $sformatf("writes of %0d and %0d, taken before OOF changed%s and before a frame start%s",
                             values[0], values[1], taken_list(taken_before_oof), taken_list(taken_before_start));
  endtask

  // values outside 1,024 to 4,095 are ignored without error, values inside are taken
  task automatic ignored_values_case();
    logic [15:0] ignored [4] = '{16'h0000, 16'h03FF, 16'h1000, 16'hFFFF};
    logic [15:0] taken [3] = '{16'h0400, 16'h0800, 16'h0FFF};
    longint cycles;
    longint start;
    longint cleared;
    longint declared;
    longint lof_declared;
    longint lof_cleared;
    longint rises;
    string what;

    set_frame_cycles(grade_cycles);
    bring_in_frame(0.0, "before the ignored values", cleared);
    foreach (ignored[index]) begin
      what = $sformatf("after a write of 0x%04h", ignored[index]);
      write_register(FRAME_CYCLES, ignored[index]);
      expect_frame_cycles(grade_cycles, what);
      measure_wait(0.0, what, cycles, start);
      if (cycles >= 0 && cycles != WAIT_PERIODS * grade_cycles)
        fail($sformatf("the frame start wait is %0d cycles %s, where it must stay %0d", cycles, what,
                       WAIT_PERIODS * grade_cycles));
    end
    wait_lof(1'b0, lof_limit(), "after the ignored values", lof_cleared);
    if (lof_cleared >= 0 && lof_cleared - oof_changed != LOF_PERIODS * grade_cycles)
      fail($sformatf("LOF cleared %0d cycles after OOF after the ignored values, where it must stay %0d",
                     lof_cleared - oof_changed, LOF_PERIODS * grade_cycles));
    stop_frames();
    wait_oof(1'b1, wait_limit(), "after the ignored values", declared);
    wait_lof(1'b1, lof_limit(), "after the ignored values", lof_declared);
    if (declared >= 0 && lof_declared >= 0 && lof_declared - declared != LOF_PERIODS * grade_cycles)
      fail($sformatf("LOF declared %0d cycles after OOF after the ignored values, where it must stay %0d",
                     lof_declared - declared, LOF_PERIODS * grade_cycles));

    foreach (taken[index]) begin
      what = $sformatf("after a write of 0x%04h", taken[index]);
      write_register(FRAME_CYCLES, taken[index]);
      frame_cycles_now = int'(taken[index]);
      expect_frame_cycles(int'(taken[index]), what);
      if (oof_now === 1'b1)
        bring_in_frame(LANE_PPM, what, cleared);
      else
        cleared = -1;
      rises = oof_rises;
      wait_cycles(3 * WORDS_PER_FRAME * word_step);
      if (oof_rises != rises)
        fail($sformatf("OOF declared in steady traffic with the lanes slow %s", what));
      if (index == 0) begin
        wait_lof(1'b0, lof_limit(), what, lof_cleared);
        if (cleared >= 0 && lof_cleared >= 0 && lof_cleared - cleared != LOF_PERIODS * int'(taken[index]))
          fail($sformatf("LOF cleared %0d cycles after OOF %s, where it must be %0d", lof_cleared - cleared, what,
                         LOF_PERIODS * int'(taken[index])));
      end
      measure_wait(LANE_PPM, what, cycles, start);
      if (cycles >= 0 && cycles != WAIT_PERIODS * int'(taken[index]))
        fail($sformatf("the frame start wait is %0d cycles %s, where it must be %0d", cycles, what,
                       WAIT_PERIODS * int'(taken[index])));
    end
    set_frame_cycles(grade_cycles);
    expect_frame_cycles(grade_cycles, "after the grade's value was written again");
    stop_frames();
    case_summary = "0x0000, 0x03FF, 0x1000 and 0xFFFF ignored; 0x0400, 0x0800 and 0x0FFF taken";
  endtask

  // lockstep with release 1.x's framer

  int count_edges_hit = 0;
  int wait_edges_hit = 0;

  // OOF back to the value of LOF a few cycles either side of the cycle in which the count would change LOF.
  task automatic lockstep_count_edge(int offset);
    longint changed;
    longint target;
    longint last;
    longint first;
    bit moved;
    fas_errors = 0;
    if (oof_now === lof_now) begin
      if (oof_now === 1'b0)
        stop_frames();
      else if (!stream_on)
        resume_frames(0.0);
      wait_oof(!lof_now, wait_limit() + 4 * RESET_FRAME_CYCLES, "before a count edge", changed);
      if (changed < 0)
        return;
    end
    target = oof_changed + LOF_PERIODS * RESET_FRAME_CYCLES + offset;
    moved = 1'b0;
    if (oof_now === 1'b1) begin
      // two good frame starts, OOF clearing in the cycle after the second
      stream_on = 1'b0;
      wait_cycles(2);
      set_lane_ppm(0.0);
      first = target - 1 - longint'($ceil(WORDS_PER_FRAME * word_step));
      if (first < edge_count + 4) begin
        first = edge_count + 4;
        moved = 1'b1;
      end
      start_stream(first);
    end else begin
      // a lone frame start whose wait runs out so that OOF is set in the cycle before target
      last = target - 1 - WAIT_PERIODS * RESET_FRAME_CYCLES;
      if (stream_on) begin
        while (stream_on && next_start_edge() < last - 2000)
          @(negedge clk);
        stop_after_start = 1'b1;
        while (stream_on)
          @(negedge clk);
      end
      if (last < edge_count + 4) begin
        last = edge_count + 4;
        moved = 1'b1;
      end
      start_stream(last);
      stop_after_start = 1'b1;
    end
    if (!moved)
      count_edges_hit++;
    wait_edge(target + 8);
  endtask

  // a frame start at a gap from the last one a few cycles either side of the wait
  task automatic lockstep_wait_edge(int offset);
    longint changed;
    if (oof_now === 1'b1 || !stream_on) begin
      fas_errors = 0;
      if (!stream_on)
        resume_frames(0.0);
      wait_oof(1'b0, 4 * RESET_FRAME_CYCLES + 64, "before a wait edge", changed);
    end
    stop_after_start = 1'b1;
    while (stream_on)
      @(negedge clk);
    wait_cycles(2);
    start_stream(last_start + WAIT_PERIODS * RESET_FRAME_CYCLES + offset);
    wait_edges_hit++;
    wait_cycles(3 * WORDS_PER_FRAME * word_step);
  endtask

  function automatic real random_ppm();
    return real'($urandom_range(0, 200)) - LANE_PPM;
  endfunction

  task automatic lockstep_frames(int frames);
    if (!stream_on)
      resume_frames(random_ppm());
    wait_cycles(frames * WORDS_PER_FRAME * word_step);
  endtask

  task automatic lockstep_case();
    int choice;
    int count;
    frame_cycles_now = RESET_FRAME_CYCLES;
    expect_frame_cycles(RESET_FRAME_CYCLES, "before the lockstep");
    mismatches = 0;
    compared_cycles = 0;
    lof_events_seen = 0;
    oom_events_seen = 0;
    timeouts_seen = 0;
    resets_seen = 0;
    count_edges_hit = 0;
    wait_edges_hit = 0;
    compare_release = 1'b1;
    resume_frames(0.0);

    for (int episode = 0; episode < LOCKSTEP_EPISODES; episode++) begin
      choice = $urandom_range(0, 99);
      if (choice < 18) begin
        lockstep_frames($urandom_range(1, 6));
      end else if (choice < 26) begin
        // long enough for LOF to clear
        lockstep_frames($urandom_range(22, 30));
      end else if (choice < 38) begin
        count = $urandom_range(1, 8);
        fas_errors = count;
        lockstep_frames(count + 1);
      end else if (choice < 43) begin
        // long enough for LOF while frames arrive
        count = $urandom_range(26, 34);
        fas_errors = count;
        lockstep_frames(count + 1);
      end else if (choice < 57) begin
        // frames stop for a while
        stream_on = 1'b0;
        case ($urandom_range(0, 3))
          0: wait_cycles($urandom_range(1, 2000));
          1: wait_cycles($urandom_range(2000, 6000));
          2: wait_cycles($urandom_range(6000, 20000));
          default: wait_cycles($urandom_range(30000, 40000));
        endcase
        resume_frames(random_ppm());
      end else if (choice < 65) begin
        // a frame start moved into the frame
        lockstep_frames(0);
        wait_cycles($urandom_range(1, 2000));
        if (next_word + 1 < WORDS_PER_FRAME)
          frame_end = $urandom_range(next_word + 1, WORDS_PER_FRAME - 1);
        wait_cycles(2 * WORDS_PER_FRAME * word_step);
      end else if (choice < 72) begin
        count = $urandom_range(1, 7);
        mfas_errors = count;
        lockstep_frames(count + 1);
      end else if (choice < 82) begin
        wait_cycles($urandom_range(0, 3000));
        core_reset($urandom_range(RESET_HOLD, 15));
      end else if (choice < 92) begin
        lockstep_wait_edge($urandom_range(0, 4) - 2);
      end else begin
        lockstep_count_edge($urandom_range(0, 3) - 2);
      end
    end
    stream_on = 1'b0;
    wait_cycles(8);
    compare_release = 1'b0;
    $display("framer: lockstep: %0d cycles compared, %0d mismatches, %0d LOF events, %0d OOM events, %0d timeouts, %0d core resets, %0d frame starts placed at the wait's end and %0d OOF changes at the count's",
             compared_cycles, mismatches, lof_events_seen, oom_events_seen, timeouts_seen, resets_seen,
             wait_edges_hit, count_edges_hit);
    case_summary = $sformatf("%0d cycles, %0d LOF events, %0d OOM events, %0d timeouts, %0d core resets, %0d and %0d placed at the wait's and the count's end",
                             compared_cycles, lof_events_seen, oom_events_seen, timeouts_seen, resets_seen,
                             wait_edges_hit, count_edges_hit);
    if (lof_events_seen == 0 || timeouts_seen == 0 || resets_seen == 0 || oom_events_seen == 0)
      fail("the lockstep saw no LOF, no timeout, no OOM or no core reset");
  endtask

  // in frame after OOF, a realignment and errored OMFI

  task automatic wait_frames(int count);
    int target;
    longint limit;
    target = frames_tracked.size() + count;
    limit = edge_count + longint'($ceil((count + 2) * WORDS_PER_FRAME * word_step)) + 64;
    while (frames_tracked.size() < target && edge_count < limit)
      @(negedge clk);
    if (frames_tracked.size() < target)
      fail($sformatf("%0d frames came out where %0d were awaited", count + frames_tracked.size() - target, count));
  endtask

  // the first frame marked in frame from frame first on, counted from first, or -1
  function automatic int first_in_frame(int first);
    for (int index = first; index < frames_tracked.size(); index++)
      if (frames_tracked[index].in_frame === 1'b1)
        return index - first;
    return -1;
  endfunction

  // The lane words stop before word cut of a frame for cycles cycles and then go on at the same phase.
  task automatic pause_stream(int cut, longint cycles);
    while (!(stream_on && next_word == cut && word_edge(stream_words) > edge_count + 2))
      @(negedge clk);
    stream_base += cycles;
  endtask

  task automatic oof_in_frame_case();
    int cut;
    int resumed;
    int first;
    longint pause;
    longint start;
    longint declared;
    longint cleared;
    start_tracking(80);
    set_frame_cycles(grade_cycles);
    bring_in_frame(0.0, "before the lane words stop", cleared);
    wait_frames(4);
    judging = 1'b1;

    cut = $urandom_range(20, WORDS_PER_FRAME - 20);
    pause = longint'($ceil(16 * WORDS_PER_FRAME * word_step));
    pause_stream(cut, pause);
    start = last_start;
    wait_oof(1'b1, wait_limit(), "with the lane words stopped in a frame", declared);
    resumed = frames_tracked.size();
    wait_oof(1'b0, pause + 4 * frame_cycles_now, "after the lane words went on", cleared);
    wait_frames(4);
    first = first_in_frame(resumed);
    if (first < 0)
      fail("no frame came back in frame after the lane words went on");
    stop_frames();
    case_summary = $sformatf("words stopped before word %0d for 16 frame periods, OOF declared %0d cycles after the last frame start, frame %0d after the cut frame the first in frame",
                             cut, declared - start, first + 1);
  endtask

  // aligned falls after word cut - 1 of a frame, one more word comes from the deskew's read pipeline, frames go
  // missing and a new frame start comes
  task automatic realign_stream(int missing, output string result);
    int cut;
    int from;
    int first;
    int frames;
    longint start;
    longint restart;
    real spread;
    do
      cut = $urandom_range(60, WORDS_PER_FRAME - 10);
    while (cut == OMFI_WORD);
    while (!(stream_on && next_word == cut && word_edge(stream_words - 1) <= edge_count))
      @(negedge clk);
    start = last_start;
    aligned = 1'b0;
    while (stream_on && next_word == cut)
      @(negedge clk);
    stream_on = 1'b0;

    // A gap of under 1.5 frames from the cut frame's start declares no OOF, and one of over 2.2 frames does.
    spread = real'(missing == 0 ? $urandom_range(10, 50) : $urandom_range(20, 50)) / 100.0;
    restart = start + longint'($ceil((missing + 1 + spread) * WORDS_PER_FRAME * word_step));
    if (restart < edge_count + 16)
      restart = edge_count + 16;
    omfi_sent = (omfi_sent + missing) % omfi_modulus;
    mfas_sent = mfas_sent + 8'(missing);
    from = frames_tracked.size();
    start_stream(restart);
    wait_edge(restart - 4);
    aligned = 1'b1;
    frames = $urandom_range(3, 6);
    wait_frames(frames);
    first = first_in_frame(from);
    if (first < 0)
      fail($sformatf("no frame in frame within %0d frames of a realignment with %0d frames missing", frames, missing));
    result = $sformatf(" %0d:%0d:%0d", cut, missing, first + 1);
  endtask

  task automatic realign_in_frame_case();
    int missing [3];
    string result;
    longint cleared;
    start_tracking(80);
    set_frame_cycles(grade_cycles);
    bring_in_frame(0.0, "before the realignments", cleared);
    wait_frames(3);
    judging = 1'b1;
    foreach (missing[round])
      missing[round] = round % 2 == 0 ? 0 : $urandom_range(1, 2);
    case_summary = "realignments (cut word:frames missing:first frame in frame)";
    foreach (missing[round]) begin
      realign_stream(missing[round], result);
      case_summary = {case_summary, result};
    end
    stop_frames();
  endtask

  // The frames of OMFI 4 to 7 at P = 8 carry 9, 0, 0 and 0, five errored frames in a row, which declare OOM.
  task automatic omfi_out_of_range_case();
    int errored;
    int rise;
    longint cleared;
    start_tracking(8);
    check_tags = 1'b0;
    set_frame_cycles(grade_cycles);
    write_register(GMP_PERIOD, 16'd8);
    omfi_modulus = 8;
    omfi_sent = $urandom_range(0, 7);
    bring_in_frame(0.0, "at P = 8", cleared);
    wait_frames(10);
    judging = 1'b1;
    if (oom !== 1'b0)
      fail("OOM is declared before the errored OMFI bytes");

    while (!(stream_on && omfi_sent == 3 && next_word > 0))
      @(negedge clk);
    omfi_carried = '{9, 0, 0, 0};
    wait_frames(9);
    errored = -1;
    foreach (frames_tracked[index])
      if (errored < 0 && frames_tracked[index].carried == 9)
        errored = index;
    if (errored < 0) begin
      fail("no frame came out with OMFI 9");
      return;
    end
    rise = -1;
    foreach (oom_rise_frames[index])
      if (rise < 0 && oom_rise_frames[index] >= errored)
        rise = oom_rise_frames[index] - errored;
    if (rise < 0)
      fail("OOM not declared after the OMFI bytes 9, 0, 0, 0 in the frames of OMFI 4 to 7 at P = 8, five errored frames in a row");
    else if (rise < 4)
      fail($sformatf("OOM declared in errored frame %0d of five", rise + 1));
    else if (rise > 5)
      fail($sformatf("OOM declared %0d frames after the fifth errored frame", rise - 4));
    if (oom !== 1'b0)
      fail("OOM not cleared by the good frames after the errored ones");
    stop_frames();
    case_summary = $sformatf("OMFI 9, 0, 0, 0 in place of 4 to 7 at P = 8: OOM declared in the frame %0d after the first errored one and cleared",
                             rise);
  endtask

  // The frames of OMFI 2, 3, 0 and 1 at P = 4 carry 5, 0, 0 and 0, and every expected OMFI must stay the true one.
  task automatic omfi_out_of_range_expected_case();
    int checked;
    int errored;
    longint cleared;
    start_tracking(4);
    set_frame_cycles(grade_cycles);
    write_register(GMP_PERIOD, 16'd4);
    omfi_modulus = 4;
    omfi_sent = $urandom_range(0, 3);
    bring_in_frame(0.0, "at P = 4", cleared);
    wait_frames(8);
    judging = 1'b1;
    errored = frames_tracked.size();

    while (!(stream_on && omfi_sent == 1 && next_word > 0))
      @(negedge clk);
    omfi_carried = '{5, 0, 0, 0};
    wait_frames(8);
    checked = 0;
    for (int index = errored; index < frames_tracked.size(); index++)
      if (frames_tracked[index].in_frame === 1'b1)
        checked++;
    if (checked < 8)
      fail($sformatf("only %0d frames in frame around the errored OMFI bytes", checked));
    stop_frames();
    case_summary = $sformatf("OMFI 5, 0, 0, 0 in place of 2, 3, 0, 1 at P = 4: %0d frames in frame, each with its own OMFI expected",
                             checked);
  endtask

  // plan

  string plan [$] = '{"reset_value", "lockstep", "frames", "write_running", "ignored_values", "before_write",
                      "oof_in_frame", "realign_in_frame", "omfi_out_of_range", "omfi_out_of_range_expected"};

  task automatic run_case(string name);
    case_name = name;
    case_failures = 0;
    first_failure = "";
    case_summary = "";
    if (name != plan[0]) begin
      stream_on = 1'b0;
      aligned = 1'b1;
      core_reset(RESET_HOLD);
      frame_cycles_now = RESET_FRAME_CYCLES;
    end
    case (name)
      "reset_value": reset_value_case();
      "lockstep": lockstep_case();
      "frames": frames_case();
      "write_running": write_running_case();
      "ignored_values": ignored_values_case();
      "before_write": before_write_case();
      "oof_in_frame": oof_in_frame_case();
      "realign_in_frame": realign_in_frame_case();
      "omfi_out_of_range": omfi_out_of_range_case();
      "omfi_out_of_range_expected": omfi_out_of_range_expected_case();
      default: fail("no such case");
    endcase
    tracking = 1'b0;
    judging = 1'b0;
    aligned = 1'b1;
    omfi_modulus = 80;
    omfi_carried.delete();
    if (case_failures == 0)
      $display("case %s PASS %s", name, case_summary);
    else
      $display("case %s FAIL %s (%0d failed checks)", name, first_failure, case_failures);
  endtask

  initial begin
    #(WATCHDOG_CYCLES * period_ns);
    $display("framer: watchdog at cycle %0d in case %s", edge_count, case_name);
    $display("BENCH FAIL");
    $fatal(1, "framer: watchdog");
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
    set_lane_ppm(0.0);
    if (word_step <= 2.0)
      $fatal(1, "framer: a lane word every %0.3f core cycles is faster than the deskew reads", word_step);
    $display("framer: core period %0.4f ns, FRAME_CYCLES %0d for it, frames of %0.3f to %0.3f ns", period_ns,
             grade_cycles, fast_frame_ns, slow_frame_ns);

    case_name = plan[0];
    repeat (RESET_HOLD) @(negedge clk);
    reset_n = 1'b1;
    wait_ready();
    find_access_delay();

    passed = 0;
    failed = 0;
    foreach (plan[index]) begin
      run_case(plan[index]);
      if (case_failures == 0)
        passed++;
      else
        failed++;
    end

    $display("framer: %0d of %0d cases passed in %0d cycles of %0.4f ns, seed %0d", passed, passed + failed,
             edge_count, period_ns, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "framer: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

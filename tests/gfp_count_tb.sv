`timescale 1ns / 1ps

module gfp_count_tb;

  import kemenche_tb_pkg::*;

  localparam real PERIOD_NS = 0.8888;
  localparam int RESET_HOLD = 8;
  localparam int HISTORY = 1024;
  localparam int ACCESS_LIMIT = 40;
  localparam int READY_LIMIT = 200;
  localparam int SYNC_LIMIT = 400;
  localparam int DRAIN = 64;
  localparam int BURST = 400;
  localparam int MESSAGES_PER_CASE = 4;
  localparam real WATCHDOG_NS = 1.0e6;

  // counters at 0x0071 to 0x0077
  localparam int NUM_KINDS = 7;
  localparam int CHEC = 0;
  localparam int THEC = 1;
  localparam int PFCS = 2;
  localparam int TYPE = 3;
  localparam int MGMT = 4;
  localparam int SYNC_LOSS = 5;
  localparam int PACKETS = 6;

  localparam string KIND_NAMES [NUM_KINDS] = '{"GFP_CHEC_ERRORS", "GFP_THEC_ERRORS", "GFP_PFCS_ERRORS",
                                               "GFP_TYPE_DROPS", "GFP_MGMT_FRAMES", "GFP_SYNC_LOSS", "GFP_PACKETS"};

  function automatic logic [15:0] counter_address(int kind);
    return 16'h0071 + 16'(kind);
  endfunction

  // delineator and register file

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

  logic [127:0] pay_data = '0;
  logic         pay_valid = 1'b0;
  logic         pay_in_frame = 1'b0;

  logic [127:0] gfp_data;
  logic         gfp_valid;
  logic         gfp_sop;
  logic         gfp_eop;
  logic [3:0]   gfp_empty;
  logic         gfp_error;
  logic [1:0]   gfp_state;
  logic [2:0]   chec_count;
  logic [2:0]   thec_count;
  logic         pfcs_error;
  logic [2:0]   type_drop_count;
  logic [2:0]   mgmt_count;
  logic [2:0]   sync_loss_count;
  logic         packet_event;

  gfp_delineator u_gfp (
    .clk             (clk),
    .reset_n         (reset_n),
    .pay_data        (pay_data),
    .pay_valid       (pay_valid),
    .pay_in_frame    (pay_in_frame),
    .gfp_data        (gfp_data),
    .gfp_valid       (gfp_valid),
    .gfp_sop         (gfp_sop),
    .gfp_eop         (gfp_eop),
    .gfp_empty       (gfp_empty),
    .gfp_error       (gfp_error),
    .state           (gfp_state),
    .chec_count      (chec_count),
    .thec_count      (thec_count),
    .pfcs_error      (pfcs_error),
    .type_drop_count (type_drop_count),
    .mgmt_count      (mgmt_count),
    .sync_loss_count (sync_loss_count),
    .packet_event    (packet_event)
  );

  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [15:0] access_write_data = '0;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic        access_error;
  logic        core_ready;

  logic        realign_request;
  logic        apply_mask;
  logic [11:0] frame_cycles;
  logic [6:0]  gmp_period;
  logic [79:0] ts_mask_new;
  logic [13:0] cm_step_max;
  logic [6:0]  resize_tpid;
  logic [35:0] page_limit;

  reg_file #(
    .NUM_QUEUES (4)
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
    .odu_in_frame       (1'b1),
    .pt_mismatch        (1'b0),
    .payload_type       (8'h05),
    .odu_oof_event      (1'b0),
    .gfp_state          (gfp_state),
    .chec_count         (chec_count),
    .thec_count         (thec_count),
    .pfcs_error         (pfcs_error),
    .type_drop_count    (type_drop_count),
    .mgmt_count         (mgmt_count),
    .sync_loss_count    (sync_loss_count),
    .packet_event       (packet_event),
    .free_pages         (9'd256),
    .queue_pages        ('0),
    .queue_packets      ('0),
    .rx_packet          (4'd0),
    .drop_packet        (4'd0),
    .tx_packet          (4'd0),
    .error_drop         (1'b0),
    .no_page_drop       (1'b0)
  );

  // case bookkeeping

  string case_name = "";
  string first_failure = "";
  int case_failures = 0;

  function automatic void fail(string message);
    if (case_failures < MESSAGES_PER_CASE)
      $display("gfp count: %s: cycle %0d: %s", case_name, edge_count, message);
    if (case_failures == 0)
      first_failure = message;
    case_failures++;
  endfunction

  // payload stream
  // Three words in four are valid, below the input rate that the delineator sustains for packets.

  otu_source source;
  bit feeding = 1'b0;

  always @(negedge clk) begin
    pay_in_frame = feeding;
    pay_valid = feeding && $urandom_range(0, 3) != 0;
    if (pay_valid)
      for (int index = 15; index >= 0; index--)
        pay_data[8 * index +: 8] = source.gfp_next_byte();
  end

  // delineator counts, totalled per cycle
  longint totals [NUM_KINDS];
  longint total_history [NUM_KINDS][HISTORY];
  longint packet_words = 0;

  always @(posedge clk) begin
    int slot;
    int counts [NUM_KINDS];
    edge_count++;
    slot = int'(edge_count % HISTORY);
    counts = '{int'(chec_count), int'(thec_count), int'(pfcs_error), int'(type_drop_count), int'(mgmt_count),
               int'(sync_loss_count), int'(packet_event)};
    for (int kind = 0; kind < NUM_KINDS; kind++) begin
      total_history[kind][slot] = totals[kind];
      if (reset_n === 1'b1)
        totals[kind] += counts[kind];
    end
    if (reset_n === 1'b1 && gfp_valid === 1'b1)
      packet_words++;
  end

  function automatic longint total_at(int kind, longint at);
    return total_history[kind][at % HISTORY];
  endfunction

  // register accesses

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

  task automatic access(bit write, logic [15:0] address, logic [15:0] data, output logic [15:0] value,
                        output longint request_edge, output longint done_edge);
    @(negedge clk);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    request_edge = edge_count + 1;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b1 && edge_count < request_edge + ACCESS_LIMIT);
    done_edge = edge_count;
    value = access_read_data;
    if (access_acknowledge !== 1'b1)
      fail($sformatf("no acknowledge for the access to 0x%04h", address));
    else if (access_error !== 1'b0)
      fail($sformatf("the access to 0x%04h returned error", address));
    access_request = 1'b0;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b0 && edge_count < request_edge + 2 * ACCESS_LIMIT);
    if (access_acknowledge !== 1'b0)
      fail($sformatf("acknowledge stayed high after the access to 0x%04h", address));
  endtask

  // A read or clear takes effect in one cycle between its request and its acknowledge, so a register is compared
  // with the delineator's totals over that window.
  longint base [NUM_KINDS];

  function automatic bit in_window(int kind, longint first, longint last, longint value, longint offset);
    for (longint at = first; at <= last; at++)
      if (total_at(kind, at) - offset == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_registers();
    logic [15:0] value;
    longint request_edge;
    longint done_edge;
    for (int kind = 0; kind < NUM_KINDS; kind++) begin
      access(1'b0, counter_address(kind), 16'd0, value, request_edge, done_edge);
      if (!in_window(kind, request_edge, done_edge, value, base[kind]))
        fail($sformatf("%s reads %0d where the delineator passed %0d since its clear", KIND_NAMES[kind], value,
                       totals[kind] - base[kind]));
    end
  endtask

  task automatic clear_registers();
    logic [15:0] value;
    longint request_edge;
    longint done_edge;
    for (int kind = 0; kind < NUM_KINDS; kind++) begin
      access(1'b1, counter_address(kind), 16'd0, value, request_edge, done_edge);
      base[kind] = totals[kind];
    end
  endtask

  // frames

  typedef enum {
    MANAGEMENT_8,
    CONTROL_5,
    CONTROL_6,
    CONTROL_7
  } frame_t;

  function automatic void queue_frame(frame_t frame);
    packet frame_packet;
    frame_packet = new();
    if (frame == MANAGEMENT_8) begin
      frame_packet.kind = KIND_MANAGEMENT;
    end else begin
      frame_packet.kind = KIND_CONTROL;
      frame_packet.control_length = frame == CONTROL_5 ? 1 : frame == CONTROL_6 ? 2 : 3;
    end
    source.pending.push_back(frame_packet);
  endfunction

  task automatic wait_sent();
    while (source.pending.size() != 0 || source.gfp_bytes.size() != 0)
      @(negedge clk);
    repeat (DRAIN) @(negedge clk);
  endtask

  task automatic wait_count(int kind, longint count);
    longint limit;
    limit = edge_count + 20 * BURST;
    while (totals[kind] < count && edge_count < limit)
      @(negedge clk);
  endtask

  // A read and a clear of one counter are requested once the delineator has passed half of the burst.
  task automatic burst(int management, int control [3], int cleared = -1, bit read_between = 1'b0);
    frame_t frames [$];
    longint start [NUM_KINDS];
    longint expected [NUM_KINDS];
    longint sent;
    logic [15:0] value;
    longint request_edge;
    longint done_edge;
    longint read_value;
    longint read_first;
    longint read_last;
    longint clear_first;
    longint clear_last;

    repeat (management) frames.push_back(MANAGEMENT_8);
    for (int length = 0; length < 3; length++)
      repeat (control[length]) frames.push_back(frame_t'(CONTROL_5 + length));
    frames.shuffle();
    foreach (expected[kind])
      expected[kind] = 0;
    expected[MGMT] = management;
    expected[TYPE] = control[0] + control[1] + control[2];
    start = totals;
    sent = source.sent.size();

    @(negedge clk);
    foreach (frames[index])
      queue_frame(frames[index]);

    if (cleared >= 0) begin
      wait_count(cleared, start[cleared] + expected[cleared] / 2);
      if (read_between) begin
        access(1'b0, counter_address(cleared), 16'd0, value, read_first, read_last);
        read_value = value;
      end
      access(1'b1, counter_address(cleared), 16'd0, value, clear_first, clear_last);
      if (totals[cleared] - start[cleared] >= expected[cleared])
        fail($sformatf("%s was cleared after the burst, not in it", KIND_NAMES[cleared]));
    end
    wait_sent();

    if (source.sent.size() - sent != frames.size())
      fail($sformatf("the source sent %0d frames of %0d", source.sent.size() - sent, frames.size()));
    for (int kind = 0; kind < NUM_KINDS; kind++)
      if (totals[kind] - start[kind] != expected[kind])
        fail($sformatf("the delineator counted %0d in %s for %0d management and %0d control frames",
                       totals[kind] - start[kind], KIND_NAMES[kind], management, expected[TYPE]));
    if (packet_words != 0)
      fail($sformatf("%0d packet words passed", packet_words));
    if (gfp_state !== 2'd2)
      fail($sformatf("state %0d after the burst, where it must stay in SYNC", gfp_state));

    if (cleared >= 0) begin
      if (read_between && !in_window(cleared, read_first, read_last, read_value, base[cleared]))
        fail($sformatf("%s read %0d in the burst, not a value of its window", KIND_NAMES[cleared], read_value));
      access(1'b0, counter_address(cleared), 16'd0, value, request_edge, done_edge);
      if (!in_window(cleared, clear_first, clear_last, totals[cleared] - value, 0))
        fail($sformatf("%s reads %0d after a clear in the burst, which no cycle of the clear's window gives",
                       KIND_NAMES[cleared], value));
      base[cleared] = totals[cleared] - value;
    end
    check_registers();
    clear_registers();
  endtask

  // plan

  string plan [$] = '{"sync", "management_8", "control_5", "control_7", "control_mixed", "management_cleared",
                      "control_cleared"};

  task automatic case_sync();
    int waited;
    feeding = 1'b1;
    waited = 0;
    while (gfp_state !== 2'd2 && waited < SYNC_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (gfp_state !== 2'd2) begin
      fail($sformatf("no SYNC after %0d cycles of idle frames", SYNC_LIMIT));
      return;
    end
    repeat (DRAIN) @(negedge clk);
    for (int kind = 0; kind < NUM_KINDS; kind++)
      if (totals[kind] != 0)
        fail($sformatf("%s counted %0d on idle frames", KIND_NAMES[kind], totals[kind]));
    check_registers();
  endtask

  task automatic run_case(string name);
    case_name = name;
    case_failures = 0;
    first_failure = "";
    if (name != "sync" && gfp_state !== 2'd2)
      fail("the delineator is not in SYNC");
    case (name)
      "sync": case_sync();
      "management_8": burst(BURST, '{0, 0, 0});
      "control_5": burst(0, '{BURST, 0, 0});
      "control_7": burst(0, '{0, 0, BURST});
      "control_mixed": burst(100, '{100, 100, 100});
      "management_cleared": burst(BURST, '{0, 0, 0}, MGMT, 1'b1);
      "control_cleared": burst(0, '{BURST / 2, 0, BURST / 2}, TYPE, 1'b1);
      default: fail("no such case");
    endcase
    if (case_failures == 0)
      $display("case %s PASS %0d cycles, %0d management frames and %0d control frames counted so far", name,
               edge_count, totals[MGMT], totals[TYPE]);
    else
      $display("case %s FAIL %s (%0d failed checks)", name, first_failure, case_failures);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("gfp count: watchdog at cycle %0d in case %s", edge_count, case_name);
    $display("BENCH FAIL");
    $fatal(1, "gfp count: watchdog");
  end

  initial begin
    int seed;
    int passed;
    int failed;
    string names;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    source = new();
    foreach (totals[kind]) begin
      totals[kind] = 0;
      base[kind] = 0;
    end
    names = "";
    foreach (plan[index])
      names = {names, " ", plan[index]};
    $display("plan%s", names);

    case_name = plan[0];
    repeat (RESET_HOLD) @(negedge clk);
    reset_n = 1'b1;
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

    $display("gfp count: %0d of %0d cases passed in %0d cycles of %0.4f ns, seed %0d", passed, passed + failed,
             edge_count, period_ns, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "gfp count: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

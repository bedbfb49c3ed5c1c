`timescale 1ns / 1ps

module lanes_tb;

  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam logic [15:0] PAYLOAD_TAG = 16'hC35A;
  localparam longint PHASES = 2040;
  localparam longint FRAME_WORDS = 510;
  localparam real LANE_PERIOD_NS = 2.2893;
  localparam real CORE_PERIOD_NS = 0.8888;
  localparam int NUM_QUEUES = 4;
  localparam int RESET_HOLD = 8;
  localparam int ACCESS_LIMIT = 40;
  localparam int READY_LIMIT = 400;
  localparam int MESSAGES_PER_CASE = 4;
  localparam int ROUNDS = 8;

  // a lane locks on its second marker and starts at the phase 0 after it, once the deskew has cleared
  localparam real ALIGN_LIMIT_NS = 5.0 * PHASES * LANE_PERIOD_NS;
  localparam real WATCHDOG_NS = 3.0e6;

  localparam logic [15:0] CONTROL = 16'h0002;
  localparam logic [15:0] LANE_STATUS = 16'h0010;
  localparam logic [15:0] LANE_ALARMS = 16'h0011;
  localparam logic [15:0] REALIGN_COUNT = 16'h0012;
  localparam int LANE_STOPPED_BIT = 13;

  // clocks

  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  // the core clock's period, CORE_PERIOD_NS unless +period_ns gives another
  function automatic real core_period_plusarg();
    real value;
    value = CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real core_period_ns = core_period_plusarg();

  always #(core_period_ns / 2.0) core_clk = ~core_clk;

  function automatic int core_cycles_of_words(real words);
    return $rtoi($ceil(words * LANE_PERIOD_NS / core_period_ns));
  endfunction

  // Every lane runs at the same rate from its own phase.
  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      #(0.1 + 0.5 * lane);
      forever #(LANE_PERIOD_NS / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Lane L carries its marker at phase 510 L with its own number in the low MFAS bits. A lane may be given the
  // number of another lane, or no markers at all.
  longint stream_word [4];
  logic [63:0] rx_data [4];
  int marker_lane [4] = '{0, 1, 2, 3};
  bit markers_off [4] = '{0, 0, 0, 0};

  function automatic logic [63:0] lane_word(int lane, longint word);
    logic [13:0] quad;
    logic [1:0] number;
    if (word % PHASES == FRAME_WORDS * lane && !markers_off[lane]) begin
      quad = 14'(word / PHASES);
      number = 2'(marker_lane[lane]);
      return {FAS, ~{quad[5:0], number}, quad[13:6]};
    end
    return {PAYLOAD_TAG, 2'(lane), 46'(word)};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_stream
    always @(negedge rx_clk[lane]) begin
      stream_word[lane]++;
      rx_data[lane] = lane_word(lane, stream_word[lane]);
    end
  end

  // four lanes, their FIFOs, the deskew and the register file

  logic       core_reset_n;
  logic [3:0] rx_reset_n;

  logic [3:0]  fifo_write_enable;
  logic [5:0]  fifo_write_address [4];
  logic [63:0] fifo_write_data [4];
  logic [6:0]  write_gray [4];
  logic [3:0]  wr_ready;
  logic [3:0]  wr_using;
  logic [3:0]  locked;
  logic [3:0]  order_alarm;
  logic [3:0]  overflow;

  logic         fifo_read_enable;
  logic [5:0]   fifo_read_address [4];
  logic [63:0]  fifo_read_data [4];
  logic [6:0]   read_gray [4];
  logic [3:0]   rd_ready;
  logic [3:0]   rd_using;
  logic [255:0] frame_data;
  logic         frame_valid;
  logic         frame_start;
  logic         aligned;
  logic [3:0]   lane_locked;
  logic [3:0]   lane_writing;
  logic [3:0]   order_event;
  logic [3:0]   overflow_event;
  logic [3:0]   lock_lost_event;
  logic         spread_event;
  logic         lane_stop_event;
  logic         realign_event;
  logic [6:0]   spread;
  logic         realign_request;
  logic         framer_realign = 1'b0;

  reset_sync u_core_reset (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_sync u_rx_reset (
      .clk           (rx_clk[lane]),
      .async_reset_n (rx_rst_n[lane]),
      .test_mode     (1'b0),
      .reset_n       (rx_reset_n[lane])
    );

    lane_rx #(
      .LANE (lane)
    ) u_lane (
      .clk                (rx_clk[lane]),
      .reset_n            (rx_reset_n[lane]),
      .rx_data            (rx_data[lane]),
      .read_gray          (read_gray[lane]),
      .rd_ready           (rd_ready[lane]),
      .rd_using           (rd_using[lane]),
      .fifo_write_enable  (fifo_write_enable[lane]),
      .fifo_write_address (fifo_write_address[lane]),
      .fifo_write_data    (fifo_write_data[lane]),
      .write_gray         (write_gray[lane]),
      .wr_ready           (wr_ready[lane]),
      .wr_using           (wr_using[lane]),
      .locked             (locked[lane]),
      .order_alarm        (order_alarm[lane]),
      .overflow           (overflow[lane])
    );

    sram_2c_64x64 u_fifo (
      .write_clk     (rx_clk[lane]),
      .write_enable  (fifo_write_enable[lane]),
      .write_address (fifo_write_address[lane]),
      .write_data    (fifo_write_data[lane]),
      .read_clk      (core_clk),
      .test_enable   (1'b0),
      .read_enable   (fifo_read_enable),
      .read_address  (fifo_read_address[lane]),
      .read_data     (fifo_read_data[lane])
    );
  end

  lane_deskew u_deskew (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .write_gray0        (write_gray[0]),
    .write_gray1        (write_gray[1]),
    .write_gray2        (write_gray[2]),
    .write_gray3        (write_gray[3]),
    .wr_ready           (wr_ready),
    .wr_using           (wr_using),
    .locked             (locked),
    .order_alarm        (order_alarm),
    .overflow           (overflow),
    .fifo_read_data0    (fifo_read_data[0]),
    .fifo_read_data1    (fifo_read_data[1]),
    .fifo_read_data2    (fifo_read_data[2]),
    .fifo_read_data3    (fifo_read_data[3]),
    .realign_request    (realign_request),
    .framer_realign     (framer_realign),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address0 (fifo_read_address[0]),
    .fifo_read_address1 (fifo_read_address[1]),
    .fifo_read_address2 (fifo_read_address[2]),
    .fifo_read_address3 (fifo_read_address[3]),
    .read_gray0         (read_gray[0]),
    .read_gray1         (read_gray[1]),
    .read_gray2         (read_gray[2]),
    .read_gray3         (read_gray[3]),
    .rd_ready           (rd_ready),
    .rd_using           (rd_using),
    .frame_data         (frame_data),
    .frame_valid        (frame_valid),
    .frame_start        (frame_start),
    .aligned            (aligned),
    .lane_locked        (lane_locked),
    .lane_writing       (lane_writing),
    .order_event        (order_event),
    .overflow_event     (overflow_event),
    .lock_lost_event    (lock_lost_event),
    .spread_event       (spread_event),
    .lane_stop_event    (lane_stop_event),
    .realign_event      (realign_event),
    .spread             (spread)
  );

  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [15:0] access_write_data = '0;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic        access_error;
  logic        core_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        apply_mask;
  logic [11:0] frame_cycles;
  logic [6:0]  gmp_period;
  logic [79:0] ts_mask_new;
  logic [13:0] cm_step_max;
  logic [6:0]  resize_tpid;
  logic [NUM_QUEUES*9-1:0] page_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  reg_file #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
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
    .lane_locked        (lane_locked),
    .lane_writing       (lane_writing),
    .aligned            (aligned),
    .spread             (spread),
    .order_event        (order_event),
    .overflow_event     (overflow_event),
    .lock_lost_event    (lock_lost_event),
    .spread_event       (spread_event),
    .lane_stop_event    (lane_stop_event),
    .realign_event      (realign_event),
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
      $display("lanes: %s: %0.3f ns: %s", case_name, $realtime, message);
    if (case_failures == 0)
      first_failure = message;
    case_failures++;
  endfunction

  // Core edges are counted from the last rise of core_rst_n. The register file leaves its reset at the fourth, so
  // the first event it can take is the one it samples at the fifth.
  longint core_edges_since_rise = 1 << 30;
  int order_event_edge [4];
  int overflow_event_edge [4];
  int rd_ready_falls = 0;
  int lane_stop_events = 0;
  int resets_stopped = 0;
  int resets_waiting = 0;
  int resets_met_alignment = 0;
  logic rd_ready_before = 1'b0;

  always @(posedge core_rst_n) begin
    core_edges_since_rise = 0;
    foreach (order_event_edge[lane]) begin
      order_event_edge[lane] = -1;
      overflow_event_edge[lane] = -1;
    end
  end

  // Each core edge is numbered, and the values seen at an edge are those that a register read performed at that
  // edge returns.
  longint core_edge = 0;
  longint realign_edges [$];
  longint writing_rises [4][$];
  longint writing_falls [4][$];
  longint aligned_rises [$];
  logic [3:0] writing_before = '0;
  logic aligned_before = 1'b0;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_reset_n === 1'b1 && realign_event === 1'b1)
      realign_edges.push_back(core_edge);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_writing[lane] === 1'b1 && writing_before[lane] !== 1'b1)
        writing_rises[lane].push_back(core_edge);
      if (lane_writing[lane] !== 1'b1 && writing_before[lane] === 1'b1)
        writing_falls[lane].push_back(core_edge);
    end
    if (aligned === 1'b1 && aligned_before !== 1'b1)
      aligned_rises.push_back(core_edge);
    writing_before = lane_writing;
    aligned_before = aligned;
  end

  always @(posedge core_clk) begin
    core_edges_since_rise++;
    for (int lane = 0; lane < 4; lane++) begin
      if (core_edges_since_rise >= 5 && order_event[lane] === 1'b1 && order_event_edge[lane] < 0)
        order_event_edge[lane] = int'(core_edges_since_rise);
      if (core_edges_since_rise >= 5 && overflow_event[lane] === 1'b1 && overflow_event_edge[lane] < 0)
        overflow_event_edge[lane] = int'(core_edges_since_rise);
    end
    if (rd_ready_before === 1'b1 && rd_ready[0] === 1'b0)
      rd_ready_falls++;
    if (core_reset_n === 1'b1 && lane_stop_event === 1'b1)
      lane_stop_events++;
    rd_ready_before = rd_ready[0];
  end

  // register accesses over the core side of the ring crossing

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (core_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (core_ready !== 1'b1)
      fail("core_ready did not rise");
  endtask

  task automatic access(bit write, logic [15:0] address, logic [15:0] data, output logic [15:0] value);
    int waited;
    @(negedge core_clk);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (access_acknowledge !== 1'b1 && waited < ACCESS_LIMIT);
    value = access_read_data;
    if (access_acknowledge !== 1'b1)
      fail($sformatf("no acknowledge for the access to 0x%04h", address));
    else if (access_error !== 1'b0)
      fail($sformatf("access to 0x%04h completed with error", address));
    access_request = 1'b0;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (access_acknowledge !== 1'b0 && waited < ACCESS_LIMIT);
  endtask

  task automatic read(logic [15:0] address, output logic [15:0] value);
    access(1'b0, address, 16'd0, value);
  endtask

  // The request is raised between edges, so that request_edge is the first edge to sample it.
  task automatic write_at(logic [15:0] address, logic [15:0] data, longint request_edge);
    logic [15:0] value;
    @(negedge core_clk);
    if (core_edge > request_edge - 2)
      $fatal(1, "lanes: write of 0x%04h planned for edge %0d at edge %0d", address, request_edge, core_edge);
    while (core_edge < request_edge - 2)
      @(negedge core_clk);
    access(1'b1, address, data, value);
  endtask

  task automatic write(logic [15:0] address, logic [15:0] data);
    logic [15:0] value;
    access(1'b1, address, data, value);
  endtask

  // stimulus

  task automatic lane_reset(int lane, int hold);
    @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b0;
    repeat (hold) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic core_reset(int hold);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (hold) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_aligned(string what);
    real limit_ns;
    limit_ns = $realtime + ALIGN_LIMIT_NS;
    while (aligned !== 1'b1 && $realtime < limit_ns)
      @(posedge core_clk);
    if (aligned !== 1'b1)
      fail($sformatf("not aligned %s", what));
  endtask

  task automatic expect_status(string what);
    logic [15:0] status;
    read(LANE_STATUS, status);
    if (status !== 16'h01FF)
      fail($sformatf("LANE_STATUS reads 0x%04h %s, where every lane is locked and writing and aligned", status,
                     what));
  endtask

  // A realignment is started by CONTROL.realign or by a lane reset while aligned. One or two more lane resets
  // follow, either a few cycles after rd_ready fell, with the deskew stopped, or later, while it waits for the
  // lanes. None of them may start or count another realignment or set bit 13 of LANE_ALARMS.
  task automatic reset_in_realignment(bit by_lane, bit stopped_mode);
    logic [15:0] count_before;
    logic [15:0] count_after;
    logic [15:0] alarms;
    int first_lane;
    int falls;
    int stops;
    int resets;
    int met;

    wait_aligned("before the case");
    write(LANE_ALARMS, 16'hFFFF);
    read(REALIGN_COUNT, count_before);
    first_lane = $urandom_range(0, 3);
    falls = rd_ready_falls;
    stops = lane_stop_events;
    met = resets_met_alignment;

    fork
      begin
        if (by_lane)
          lane_reset(first_lane, $urandom_range(RESET_HOLD, 60));
        else
          write(CONTROL, 16'h0001);
      end
      if (stopped_mode) begin
        wait (rd_ready[0] === 1'b0);
        repeat ($urandom_range(0, 8)) @(negedge core_clk);
        lane_reset_in_realignment();
      end
    join

    // The first reset's own bit 13 is cleared, so that a second setting shows.
    if (by_lane && !stopped_mode) begin
      repeat (40) @(negedge core_clk);
      read(LANE_ALARMS, alarms);
      if (!alarms[LANE_STOPPED_BIT])
        fail($sformatf("LANE_ALARMS reads 0x%04h after lane %0d was reset while aligned", alarms, first_lane));
      write(LANE_ALARMS, 16'(1 << LANE_STOPPED_BIT));
    end

    resets = stopped_mode ? $urandom_range(0, 1) : $urandom_range(1, 2);
    for (int index = 0; index < resets && aligned !== 1'b1; index++) begin
      if ($urandom_range(0, 1) == 0)
        repeat ($urandom_range(0, 400)) @(negedge core_clk);
      else
        repeat ($urandom_range(400, 2 * PHASES)) @(negedge rx_clk[0]);
      if (aligned === 1'b1)
        break;
      lane_reset_in_realignment();
    end

    wait_aligned("after the lane resets in the realignment");
    repeat (40) @(negedge core_clk);
    read(REALIGN_COUNT, count_after);
    read(LANE_ALARMS, alarms);
    met = resets_met_alignment - met;
    if (count_after !== count_before + 16'(1 + met))
      fail($sformatf("REALIGN_COUNT went from %0d to %0d, where it must count %0d", count_before, count_after, 1 + met));
    if (alarms[LANE_STOPPED_BIT] && !(by_lane && stopped_mode) && met == 0)
      fail($sformatf("LANE_ALARMS bit 13 set again (0x%04h) by a lane reset during the realignment", alarms));
    if (lane_stop_events - stops != int'(by_lane) + met)
      fail($sformatf("%0d lane stop events for a realignment started by %s", lane_stop_events - stops,
                     by_lane ? "a lane reset" : "CONTROL.realign"));
    if (rd_ready_falls - falls != 1 + met)
      fail($sformatf("rd_ready fell %0d times, where %0d realignments were started", rd_ready_falls - falls, 1 + met));
    expect_status("at the end of the realignment");
  endtask

  // A lane reset reaches the deskew at the lane's third edge and through the core's synchronizer. If the deskew
  // aligns before that, the reset met an aligned deskew and rightly starts another realignment.
  task automatic lane_reset_in_realignment();
    int lane;
    int hold;
    bit met;
    bit waiting;
    bit arrived;

    lane = $urandom_range(0, 3);
    hold = $urandom_range(RESET_HOLD, 60);
    @(negedge rx_clk[lane]);
    if (aligned === 1'b1)
      return;
    waiting = rd_ready[0] === 1'b1;
    rx_rst_n[lane] = 1'b0;
    met = 1'b0;
    arrived = 1'b0;
    fork
      begin
        repeat (hold) @(negedge rx_clk[lane]);
        rx_rst_n[lane] = 1'b1;
      end
      begin
        repeat (3) @(posedge rx_clk[lane]);
        repeat (6) @(posedge core_clk);
        arrived = 1'b1;
      end
      while (!arrived) begin
        @(posedge core_clk);
        if (aligned === 1'b1)
          met = 1'b1;
      end
    join
    if (met)
      resets_met_alignment++;
    else if (waiting)
      resets_waiting++;
    else
      resets_stopped++;
  endtask

  // A lane carries the next lane's number and hunts again, so it holds its lane order alarm through a core reset.
  task automatic core_reset_order();
    int lane;

    lane = $urandom_range(0, 3);
    marker_lane[lane] = (lane + 1) % 4;
    lane_reset(lane, RESET_HOLD);
    repeat (3 * PHASES) @(negedge rx_clk[lane]);
    if (order_alarm[lane] !== 1'b1)
      fail($sformatf("lane %0d does not hold its order alarm with the markers of lane %0d", lane,
                     marker_lane[lane]));
    repeat ($urandom_range(0, PHASES)) @(negedge rx_clk[0]);
    core_reset($urandom_range(RESET_HOLD, 60));
    check_alarm_after_reset(lane, 1'b1, order_alarm[lane] === 1'b1);

    marker_lane[lane] = lane;
    lane_reset(lane, RESET_HOLD);
    wait_aligned("after the lane order fault was removed");
    write(LANE_ALARMS, 16'hFFFF);
  endtask

  // Lane 0 sends no markers, so the deskew never reads and the other lanes fill their FIFOs, stop for overflow
  // and start again at each phase 0. The core reset ends while some of them are stopped.
  task automatic core_reset_overflow();
    logic [3:0] stopped;
    int lane;

    markers_off[0] = 1'b1;
    lane_reset(0, RESET_HOLD);
    repeat (3 * PHASES) @(negedge rx_clk[0]);
    do
      @(negedge core_clk);
    while (overflow[3:1] == 3'b000);
    repeat ($urandom_range(0, 200)) @(negedge core_clk);
    stopped = overflow;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat ($urandom_range(RESET_HOLD, 60)) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    stopped = overflow & ~wr_ready;
    if (stopped == 4'd0)
      fail("no lane stopped for overflow at the end of the core reset");
    lane = 0;
    while (!stopped[lane])
      lane++;
    check_alarm_after_reset(lane, 1'b0, 1'b1);

    markers_off[0] = 1'b0;
    wait_aligned("after lane 0 has its markers again");
    write(LANE_ALARMS, 16'hFFFF);
  endtask

  // The bit must be set by an event in the first cycle after the reset, the one that ends at the fifth edge after
  // the port rises, and read 1 once the ring may read it.
  task automatic check_alarm_after_reset(int lane, bit order, bit held);
    logic [15:0] alarms;
    int bit_index;
    int edge_seen;
    string name;

    name = order ? "order" : "overflow";
    bit_index = order ? lane : 4 + lane;
    if (!held)
      fail($sformatf("lane %0d no longer holds its %s stop at the end of the core reset", lane, name));
    wait_ready();
    read(LANE_ALARMS, alarms);
    if (!alarms[bit_index])
      fail($sformatf("LANE_ALARMS reads 0x%04h after the core reset, without the %s bit of lane %0d", alarms, name,
                     lane));
    edge_seen = order ? order_event_edge[lane] : overflow_event_edge[lane];
    if (edge_seen != 5)
      fail($sformatf("the %s event of lane %0d came at edge %0d after core_rst_n rose, not in the first cycle after the reset (edge 5)",
                     name, lane, edge_seen));
  endtask

  // The framer's loss of frame is raised for the one cycle that ends at edge at.
  task automatic framer_pulse(longint at);
    while (core_edge < at - 1)
      @(negedge core_clk);
    framer_realign = 1'b1;
    @(negedge core_clk);
    framer_realign = 1'b0;
  endtask

  // A loss of frame while aligned is counted in REALIGN_COUNT at the edge that ends its cycle. A clear of that
  // counter requested at leads swept over the event leaves 1 when the core performs it in the event's cycle or
  // before, and 0 later, which gives the cycle in which the core performs a write. A CONTROL.realign write is then
  // counted in the cycle after the core performs it.
  localparam int CALIBRATION_LEADS = 10;
  localparam int FRAMER_LEAD = 24;

  int access_cycle = -1;
  int control_count_delay = -1;

  task automatic find_access_cycle();
    logic [15:0] value;
    longint event_edge;
    longint request;
    int count;
    access_cycle = -1;
    for (int lead = 0; lead < CALIBRATION_LEADS; lead++) begin
      wait_aligned("before a loss of frame");
      @(negedge core_clk);
      event_edge = core_edge + FRAMER_LEAD;
      request = event_edge - lead;
      count = realign_edges.size();
      fork
        framer_pulse(event_edge);
        write_at(REALIGN_COUNT, 16'hFFFF, request);
      join
      if (realign_edges.size() != count + 1 || realign_edges[$] != event_edge)
        fail($sformatf("a loss of frame at edge %0d gave %0d realignment events", event_edge,
                       realign_edges.size() - count));
      read(REALIGN_COUNT, value);
      if (value > 16'd1)
        fail($sformatf("REALIGN_COUNT reads %0d after a clear with one realignment", value));
      else if (value == 16'd1 && access_cycle < 0)
        access_cycle = lead;
      else if (value == 16'd0 && access_cycle >= 0)
        fail($sformatf("REALIGN_COUNT reads 0 after a clear requested %0d cycles before the event, 1 after one %0d before",
                       lead, access_cycle));
    end
    if (access_cycle <= 0) begin
      fail($sformatf("no clear of REALIGN_COUNT kept the event of its own cycle (%0d)", access_cycle));
      access_cycle = -1;
      return;
    end
    $display("lanes: writes take effect at the edge %0d after the request is first sampled", access_cycle);

    wait_aligned("before CONTROL.realign");
    @(negedge core_clk);
    request = core_edge + 4;
    count = realign_edges.size();
    write_at(CONTROL, 16'h0001, request);
    if (realign_edges.size() != count + 1)
      fail($sformatf("CONTROL.realign while aligned gave %0d realignment events", realign_edges.size() - count));
    else
      control_count_delay = int'(realign_edges[$] - request - access_cycle);
    if (control_count_delay != 1)
      fail($sformatf("CONTROL.realign counted %0d cycles after the core performs it, not in the cycle after",
                     control_count_delay));
  endtask

  // A loss of frame starts a realignment, counted at edge start. CONTROL.realign is written so that the core
  // performs it at start plus an offset. Within 16 cycles it is taken into the realignment in progress and not
  // counted; from 32 cycles on, while bit 8 of LANE_STATUS still reads 0, it starts the realignment again and is
  // counted. In every case each lane starts writing after the write, before bit 8 reads 1.
  localparam int NEAR_LIMIT = 16;
  localparam int FAR_LIMIT = 32;

  int realign_merged = 0;
  int realign_counted = 0;
  int realign_between [2];
  int realign_far = 0;
  int merge_last = -1 << 20;
  int count_first = 1 << 20;

  function automatic bit writing_at(int lane, longint at);
    longint rise;
    longint fall;
    rise = -1;
    fall = -1;
    foreach (writing_rises[lane][index])
      if (writing_rises[lane][index] <= at)
        rise = writing_rises[lane][index];
    foreach (writing_falls[lane][index])
      if (writing_falls[lane][index] <= at)
        fall = writing_falls[lane][index];
    return rise > fall;
  endfunction

  int realign_part_started = 0;

  // With first_start_delay at 0 or more, the write is requested that many cycles after the first lane is seen to
  // start writing again, so that it can meet lanes of which some write and some wait.
  task automatic realign_in_realignment(int offset, int first_start_delay = -1);
    logic [15:0] count_before;
    logic [15:0] count_after;
    longint start;
    longint perform;
    longint done;
    int counted;
    int writing;
    bit late;

    wait_aligned("before the loss of frame");
    read(REALIGN_COUNT, count_before);
    @(negedge core_clk);
    start = core_edge + FRAMER_LEAD;
    if (first_start_delay < 0) begin
      perform = start + offset;
      fork
        framer_pulse(start);
        write_at(CONTROL, 16'h0001, perform - access_cycle);
      join
    end else begin
      framer_pulse(start);
      while (!(writing_rises[0].size() > 0 && writing_rises[0][$] > start) && !(writing_rises[1].size() > 0
             && writing_rises[1][$] > start) && !(writing_rises[2].size() > 0 && writing_rises[2][$] > start)
             && !(writing_rises[3].size() > 0 && writing_rises[3][$] > start) && aligned !== 1'b1)
        @(negedge core_clk);
      perform = core_edge + 3 + first_start_delay + access_cycle;
      offset = int'(perform - start);
      write_at(CONTROL, 16'h0001, perform - access_cycle);
    end
    late = aligned === 1'b1;
    wait_aligned("after CONTROL.realign in a realignment");
    @(negedge core_clk);
    if (aligned_rises.size() == 0)
      return;
    done = aligned_rises[$];
    repeat (40) @(negedge core_clk);
    read(REALIGN_COUNT, count_after);
    counted = int'(count_after - count_before);

    writing = 0;
    for (int lane = 0; lane < 4; lane++)
      writing += writing_at(lane, perform);
    if (!late && writing != 0 && writing != 4)
      realign_part_started++;

    if (late) begin
      if (counted != 2)
        fail($sformatf("REALIGN_COUNT counted %0d for a loss of frame and a CONTROL.realign performed after the lanes had aligned again",
                       counted));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      int found;
      found = 0;
      foreach (writing_rises[lane][index])
        if (writing_rises[lane][index] > perform && writing_rises[lane][index] <= done)
          found++;
      if (found == 0)
        fail($sformatf("CONTROL.realign performed %0d cycles after a realignment began: lane %0d did not start writing again before bit 8 of LANE_STATUS rose",
                       offset, lane));
    end
    if (done <= perform)
      fail($sformatf("bit 8 of LANE_STATUS rose at edge %0d, before the CONTROL.realign performed at %0d", done, perform));

    if (counted != 1 && counted != 2)
      fail($sformatf("REALIGN_COUNT counted %0d for a loss of frame and a CONTROL.realign %0d cycles later", counted,
                     offset));
    else if (offset < NEAR_LIMIT && counted != 1)
      fail($sformatf("CONTROL.realign performed %0d cycles after a realignment began was counted", offset));
    else if (offset >= FAR_LIMIT && counted != 2)
      fail($sformatf("CONTROL.realign performed %0d cycles after a realignment began was not counted", offset));
    if (counted == 1) begin
      realign_merged++;
      merge_last = offset > merge_last ? offset : merge_last;
    end else begin
      realign_counted++;
      count_first = offset < count_first ? offset : count_first;
    end
    if (offset >= FAR_LIMIT)
      realign_far++;
    else if (offset >= NEAR_LIMIT)
      realign_between[counted - 1]++;
  endtask

  task automatic realign_sweep();
    if (access_cycle < 0 || control_count_delay != 1) begin
      fail("no access cycle was found, so no write can be placed");
      return;
    end
    for (int offset = -2; offset <= FAR_LIMIT + 4; offset++)
      realign_in_realignment(offset);
    repeat (ROUNDS) realign_in_realignment($urandom_range(FAR_LIMIT + 5, core_cycles_of_words(2.5 * FRAME_WORDS)));
    for (int words = 0; words < 24; words += 3)
      realign_in_realignment(0, core_cycles_of_words(words));
    if (realign_part_started == 0)
      fail("no CONTROL.realign was performed while some lanes wrote and others waited");
    if (merge_last >= count_first)
      fail($sformatf("CONTROL.realign counted at an offset of %0d cycles, and taken into the realignment at %0d",
                     count_first, merge_last));
  endtask

  // plan

  string plan [$] = '{"reset_after_control_realign", "reset_after_lane_reset", "core_reset_order_alarm",
                      "core_reset_overflow", "access_cycle", "realign_in_realignment"};

  task automatic run_case(string name);
    int stopped;
    int waiting;
    int met;

    case_name = name;
    case_failures = 0;
    first_failure = "";
    stopped = resets_stopped;
    waiting = resets_waiting;
    met = resets_met_alignment;
    case (name)
      "reset_after_control_realign":
        for (int round = 0; round < ROUNDS; round++)
          reset_in_realignment(1'b0, round % 2 == 0);
      "reset_after_lane_reset":
        for (int round = 0; round < ROUNDS; round++)
          reset_in_realignment(1'b1, round % 2 == 0);
      "core_reset_order_alarm": repeat (ROUNDS / 2) core_reset_order();
      "core_reset_overflow": repeat (ROUNDS / 2) core_reset_overflow();
      "access_cycle": find_access_cycle();
      "realign_in_realignment": realign_sweep();
      default: fail("no such case");
    endcase
    stopped = resets_stopped - stopped;
    waiting = resets_waiting - waiting;
    met = resets_met_alignment - met;
    if (name.substr(0, 5) == "reset_" && (stopped == 0 || waiting == 0))
      fail($sformatf("%0d lane resets with the deskew stopped and %0d with it waiting for the lanes", stopped,
                     waiting));
    if (case_failures == 0 && name.substr(0, 5) == "reset_")
      $display("case %s PASS %0d lane resets in a realignment with the deskew stopped, %0d with it waiting, %0d that met the alignment",
               name, stopped, waiting, met);
    else if (case_failures == 0 && name == "realign_in_realignment")
      $display("case %s PASS %0d writes taken into the realignment, up to an offset of %0d, %0d counted, from %0d; %0d and %0d between the bounds, %0d beyond, %0d with some lanes writing",
               name, realign_merged, merge_last, realign_counted, count_first, realign_between[0],
               realign_between[1], realign_far, realign_part_started);
    else if (case_failures == 0)
      $display("case %s PASS", name);
    else
      $display("case %s FAIL %s (%0d failed checks)", name, first_failure, case_failures);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("lanes: watchdog at %0.3f ns in case %s", $realtime, case_name);
    $display("BENCH FAIL");
    $fatal(1, "lanes: watchdog");
  end

  initial begin
    int seed;
    int passed;
    int failed;
    string names;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      stream_word[lane] = $urandom_range(0, 4 * PHASES) + 0;
      rx_data[lane] = lane_word(lane, stream_word[lane]);
    end
    // up to 40 words of skew between the lanes
    for (int lane = 1; lane < 4; lane++)
      stream_word[lane] = stream_word[0] + $urandom_range(0, 40);
    stream_word[1 + seed % 3] = stream_word[0] + 40;
    names = "";
    foreach (plan[index])
      names = {names, " ", plan[index]};
    $display("plan%s", names);

    case_name = plan[0];
    #(20 * LANE_PERIOD_NS);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    wait_ready();
    wait_aligned("after the first reset");

    passed = 0;
    failed = 0;
    foreach (plan[index]) begin
      run_case(plan[index]);
      if (case_failures == 0)
        passed++;
      else
        failed++;
    end

    $display("lanes: %0d of %0d cases passed at a core period of %0.4f ns, seed %0d", passed, passed + failed,
             core_period_ns, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lanes: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

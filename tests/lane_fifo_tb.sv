`timescale 1ns / 1ps

module lane_fifo_tb;

  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam logic [15:0] PAYLOAD_TAG = 16'hC35A;
  localparam longint PHASES = 2040;
  localparam longint FRAME_WORDS = 510;
  localparam real LANE_PERIOD_NS = 2.2893;
  localparam real CORE_PERIOD_NS = 0.8888;

  localparam int LANE_SETTLE = 6;
  localparam int CORE_SETTLE = 15;
  localparam int FILL_LIMIT = 46;
  localparam int RESET_HOLD = 8;
  localparam int STEADY_READS = 1200;
  localparam int MESSAGES_PER_CASE = 4;

  // a lane locks on its second marker and starts at the phase 0 after it
  localparam longint LOCK_EDGES = 2 * PHASES + 8;
  localparam longint START_EDGES = 3 * PHASES + 400;

  localparam real WATCHDOG_NS = 8.0e6;

  // Every crossing's extra delay stays within the 700 ps that the pointer buses are given.
  localparam real CROSSING_NS = 0.7;
  localparam int CROSSING_ROUNDS = 32;

  // clocks and lane words

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic [63:0] rx_data = '0;

  // the core clock's nominal period, CORE_PERIOD_NS unless +period_ns gives another
  function automatic real core_period_plusarg();
    real value;
    value = CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real core_nominal_ns = core_period_plusarg();
  real lane_period_ns = LANE_PERIOD_NS;
  real core_period_ns = core_period_plusarg();
  real lane_shift_ns = 0.0;
  real core_shift_ns = 0.0;
  bit lane_clock_on = 1'b1;
  bit core_clock_on = 1'b1;
  logic realign_request = 1'b0;
  real crossing_ns = 0.0;

  // Edges follow an accumulated ideal time, so a ppm offset below the time step still gives the right mean rate.
  // A stopped clock is parked low and restarts on the next half-period slot.
  initial begin
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns += core_period_ns / 2.0 + core_shift_ns;
      core_shift_ns = 0.0;
      #(edge_ns - $realtime);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_clock_on)
        core_clk = 1'b1;
    end
  end

  initial begin
    real edge_ns;
    edge_ns = 0.3;
    forever begin
      edge_ns += lane_period_ns / 2.0 + lane_shift_ns;
      lane_shift_ns = 0.0;
      #(edge_ns - $realtime);
      if (rx_clk)
        rx_clk = 1'b0;
      else if (lane_clock_on)
        rx_clk = 1'b1;
    end
  end

  // Word w of the stream has phase w mod 2040. A marker carries its quad number in the free MFAS bits and byte 7,
  // and every other word carries w, so a read word tells its own place in the stream. The marker of a quad listed
  // as missing is sent as an ordinary word.
  bit missing_markers [longint];

  function automatic logic [63:0] lane_word(longint word);
    logic [13:0] quad;
    logic [47:0] position;
    if (word % PHASES == 0 && !missing_markers.exists(word / PHASES)) begin
      quad = 14'(word / PHASES);
      return {FAS, ~{quad[5:0], 2'b00}, quad[13:6]};
    end
    position = 48'(word);
    return {PAYLOAD_TAG, position};
  endfunction

  function automatic longint word_position(logic [63:0] data);
    logic [7:0] mfas;
    longint word;
    if ($isunknown(data))
      return -1;
    if (data[63:16] == FAS) begin
      mfas = ~data[15:8];
      word = longint'({data[7:0], mfas[7:2]}) * PHASES;
    end else begin
      word = longint'(data[47:0]);
    end
    return lane_word(word) === data ? word : -1;
  endfunction

  longint stream_word = 0;

  always @(negedge rx_clk) begin
    stream_word++;
    rx_data = lane_word(stream_word);
  end

  // one lane and the core

  logic rx_reset_n;
  logic core_reset_n;

  logic        fifo_write_enable;
  logic [5:0]  fifo_write_address;
  logic [63:0] fifo_write_data;
  logic [6:0]  write_gray;
  logic        wr_ready;
  logic        wr_using;
  logic        locked;
  logic        order_alarm;
  logic        overflow;

  logic         fifo_read_enable;
  logic [5:0]   fifo_read_address [4];
  logic [63:0]  fifo_read_data;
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

  // Each level, pointer and lane status reaches the far side's synchronizer through a delay drawn anew at each
  // change. With crossing_ns at 0 the far side sees the near side's own signals.
  logic       wr_ready_late;
  logic       wr_using_late;
  logic [6:0] write_gray_late;
  logic       rd_ready_late;
  logic       rd_using_late;
  logic [6:0] read_gray_late;
  logic       wr_ready_far;
  logic       wr_using_far;
  logic [6:0] write_gray_far;
  logic       rd_ready_far;
  logic       rd_using_far;
  logic [6:0] read_gray_far;
  logic [2:0] status_late;
  logic [2:0] status_far;

  lane_fifo_crossing #(.WIDTH (1), .INDEX (0)) u_wr_ready_late (.source (wr_ready), .most_ns (crossing_ns),
                                                                .late (wr_ready_late));
  lane_fifo_crossing #(.WIDTH (1), .INDEX (1)) u_wr_using_late (.source (wr_using), .most_ns (crossing_ns),
                                                                .late (wr_using_late));
  lane_fifo_crossing #(.WIDTH (7), .INDEX (2)) u_write_gray_late (.source (write_gray), .most_ns (crossing_ns),
                                                                  .late (write_gray_late));
  lane_fifo_crossing #(.WIDTH (1), .INDEX (3)) u_rd_ready_late (.source (rd_ready[0]), .most_ns (crossing_ns),
                                                                .late (rd_ready_late));
  lane_fifo_crossing #(.WIDTH (1), .INDEX (4)) u_rd_using_late (.source (rd_using[0]), .most_ns (crossing_ns),
                                                                .late (rd_using_late));
  lane_fifo_crossing #(.WIDTH (7), .INDEX (5)) u_read_gray_late (.source (read_gray[0]), .most_ns (crossing_ns),
                                                                 .late (read_gray_late));

  lane_fifo_crossing #(.WIDTH (3), .INDEX (6)) u_status_late (.source ({locked, order_alarm, overflow}),
                                                              .most_ns (crossing_ns), .late (status_late));

  assign status_far = crossing_ns > 0.0 ? status_late : {locked, order_alarm, overflow};
  assign wr_ready_far = crossing_ns > 0.0 ? wr_ready_late : wr_ready;
  assign wr_using_far = crossing_ns > 0.0 ? wr_using_late : wr_using;
  assign write_gray_far = crossing_ns > 0.0 ? write_gray_late : write_gray;
  assign rd_ready_far = crossing_ns > 0.0 ? rd_ready_late : rd_ready[0];
  assign rd_using_far = crossing_ns > 0.0 ? rd_using_late : rd_using[0];
  assign read_gray_far = crossing_ns > 0.0 ? read_gray_late : read_gray[0];

  reset_sync u_rx_reset (
    .clk           (rx_clk),
    .async_reset_n (rx_rst_n),
    .test_mode     (1'b0),
    .reset_n       (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  lane_rx #(
    .LANE (0)
  ) u_lane (
    .clk                (rx_clk),
    .reset_n            (rx_reset_n),
    .rx_data            (rx_data),
    .read_gray          (read_gray_far),
    .rd_ready           (rd_ready_far),
    .rd_using           (rd_using_far),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .write_gray         (write_gray),
    .wr_ready           (wr_ready),
    .wr_using           (wr_using),
    .locked             (locked),
    .order_alarm        (order_alarm),
    .overflow           (overflow)
  );

  sram_2c_64x64 u_fifo (
    .write_clk     (rx_clk),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (core_clk),
    .test_enable   (1'b0),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address[0]),
    .read_data     (fifo_read_data)
  );

  // The deskew reads only when all four lanes are ready and non-empty, so the one lane stands in for all four.
  lane_deskew u_deskew (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .write_gray0        (write_gray_far),
    .write_gray1        (write_gray_far),
    .write_gray2        (write_gray_far),
    .write_gray3        (write_gray_far),
    .wr_ready           ({4{wr_ready_far}}),
    .wr_using           ({4{wr_using_far}}),
    .locked             ({4{status_far[2]}}),
    .order_alarm        ({4{status_far[1]}}),
    .overflow           ({4{status_far[0]}}),
    .fifo_read_data0    (fifo_read_data),
    .fifo_read_data1    (fifo_read_data),
    .fifo_read_data2    (fifo_read_data),
    .fifo_read_data3    (fifo_read_data),
    .realign_request    (realign_request),
    .framer_realign     (1'b0),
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

  // case bookkeeping

  string case_name = "";
  string first_failure = "";
  int case_failures = 0;

  bit steady = 1'b0;
  bit expect_overflow = 1'b0;

  function automatic void fail(string message);
    if (case_failures < MESSAGES_PER_CASE)
      $display("lane fifo: %s: %0.3f ns: %s", case_name, $realtime, message);
    if (case_failures == 0)
      first_failure = message;
    case_failures++;
  endfunction

  function automatic logic [6:0] to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int index = 5; index >= 0; index--)
      result[index] = result[index + 1] ^ value[index];
    return result;
  endfunction

  function automatic logic [6:0] gray_step(logic [6:0] value);
    return to_gray(from_gray(value) + 7'd1);
  endfunction

  function automatic logic [5:0] gray_address(logic [6:0] value);
    logic [6:0] binary;
    binary = from_gray(value);
    return binary[5:0];
  endfunction

  // Each port reset is counted in edges of its own clock: the domain is in reset from the third edge after the port
  // falls to the fourth edge after it rises. Ports are driven between edges, so the count is never ambiguous.
  longint lane_edges_since_fall = 1 << 30;
  longint lane_edges_since_rise = 1 << 30;
  longint core_edges_since_fall = 1 << 30;
  longint core_edges_since_rise = 1 << 30;

  always @(negedge rx_rst_n) lane_edges_since_fall = 0;
  always @(posedge rx_rst_n) lane_edges_since_rise = 0;
  always @(negedge core_rst_n) core_edges_since_fall = 0;
  always @(posedge core_rst_n) core_edges_since_rise = 0;

  // lane side

  typedef struct {
    logic        wr_ready;
    logic        wr_using;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [6:0]  write_gray;
    logic        locked;
    logic        overflow;
    logic        order_alarm;
    logic        ready_seen;
    logic        using_seen;
    logic [6:0]  read_gray_seen;
    bit          reset_edge;
  } lane_view_t;

  // two-flop views of the core's levels and pointer, as the lane's synchronizers hold them
  logic       lane_ready_stage;
  logic       lane_ready_seen;
  logic       lane_using_stage;
  logic       lane_using_seen;
  logic [6:0] lane_gray_stage;
  logic [6:0] lane_gray_seen;

  longint lane_edge = 0;
  longint lane_quiet_start = 0;
  longint lane_unlock_start = 0;
  int lane_misses = 0;
  bit lane_defined = 1'b0;
  bit lane_gray_known = 1'b0;
  bit lane_clear_allowed = 1'b0;
  bit lane_clean_due = 1'b0;
  bit lane_lock_late = 1'b0;
  longint lane_last_written = -1;
  longint lane_written = 0;
  int lane_overflows = 0;

  lane_view_t lane_before;
  lane_view_t lane_now;
  bit lane_before_valid = 1'b0;

  function automatic void check_lane(lane_view_t earlier, lane_view_t later);
    longint transition;
    longint position;
    bit marker;
    logic [6:0] ahead;

    transition = lane_edge - 1;

    // write pointer
    if (lane_gray_known) begin
      if (earlier.write_enable) begin
        if (later.write_gray !== gray_step(earlier.write_gray))
          fail("write pointer did not advance by one Gray step with a write");
      end else if (later.write_gray !== earlier.write_gray) begin
        if (later.write_gray !== 7'd0)
          fail("write pointer moved without a write or a clear");
        if (earlier.reset_edge)
          fail("the lane reset moved the write pointer");
        else if (earlier.using_seen !== 1'b0 || transition - lane_quiet_start < LANE_SETTLE)
          fail("write pointer cleared while the core may use it");
      end
    end else if (!$isunknown(later.write_gray)) begin
      if (later.write_gray !== 7'd0)
        fail("write pointer first known at a value other than a clear");
      if (earlier.using_seen !== 1'b0 || transition - lane_quiet_start < LANE_SETTLE)
        fail("write pointer cleared while the core may use it");
      lane_gray_known = 1'b1;
    end
    if (lane_gray_known && later.write_address !== gray_address(later.write_gray))
      fail("fifo_write_address does not match the write pointer");

    // reset values
    if (earlier.reset_edge) begin
      lane_defined = 1'b1;
      lane_quiet_start = transition;
      lane_unlock_start = transition;
      lane_misses = 0;
      lane_clear_allowed = 1'b0;
      lane_clean_due = 1'b0;
      lane_lock_late = 1'b0;
      if ({later.wr_ready, later.wr_using, later.write_enable, later.locked, later.overflow,
           later.order_alarm} !== 6'b0)
        fail("lane outputs not at their reset values during the lane reset");
      return;
    end
    if (!lane_defined)
      return;

    if ($isunknown({later.wr_ready, later.wr_using, later.write_enable, later.locked, later.overflow,
                    later.order_alarm, later.write_data}))
      fail("unknown lane output");
    if (lane_gray_known && $isunknown({later.write_gray, later.write_address}))
      fail("write pointer unknown after its first clear");

    if (later.order_alarm)
      fail("lane order alarm with every marker on its own lane");

    // levels
    if (later.write_enable !== later.wr_ready)
      fail("fifo_write_enable differs from wr_ready");
    if (later.wr_using !== earlier.ready_seen)
      fail("wr_using is not the synchronized rd_ready");
    if (later.wr_ready && !(earlier.ready_seen === 1'b1 && earlier.locked))
      fail("lane writes without lock or without seeing rd_ready high");
    if (earlier.wr_ready && !later.wr_ready && earlier.ready_seen && earlier.locked && !later.overflow)
      fail("wr_ready fell with the lane locked, rd_ready seen and no overflow");
    if (earlier.wr_ready && !later.wr_ready) begin
      lane_quiet_start = transition;
      lane_clear_allowed = 1'b0;
      lane_clean_due = 1'b0;
    end

    // start at phase 0
    position = word_position(earlier.write_data);
    if (!earlier.wr_ready && later.wr_ready) begin
      if (position % PHASES != PHASES - 1)
        fail("lane started writing off phase 0");
      if (earlier.write_gray !== 7'd0 || later.write_address !== 6'd0)
        fail("lane started with its write pointer not cleared");
      if (!lane_clear_allowed)
        fail("lane started before rd_using allowed its pointer clear");
    end
    if (!earlier.wr_ready && !later.wr_ready && earlier.locked && earlier.ready_seen === 1'b1 && earlier.wr_using
        && lane_clean_due && position % PHASES == PHASES - 1)
      fail("lane missed the phase 0 after lock, pointer clear and rd_ready");

    // The clear is allowed at the sixth edge after wr_ready fell with rd_using seen low, and is due one edge
    // later at the latest.
    if (!earlier.wr_ready && earlier.using_seen === 1'b0 && transition - lane_quiet_start >= LANE_SETTLE)
      lane_clear_allowed = 1'b1;
    if (!earlier.wr_ready && earlier.using_seen === 1'b0 && transition - lane_quiet_start > LANE_SETTLE)
      lane_clean_due = 1'b1;
    if (lane_clean_due && lane_gray_known && !later.wr_ready && later.write_gray !== 7'd0)
      fail("lane kept its write pointer with rd_using seen low");

    // lock
    marker = position % PHASES == 0 && earlier.write_data[63:16] == FAS;
    if (earlier.locked && position % PHASES == 0) begin
      lane_misses = marker ? 0 : lane_misses + 1;
      if (lane_misses < 5 && !later.locked)
        fail($sformatf("lane lost lock at %0d missing markers in a row", lane_misses));
      if (lane_misses >= 5 && later.locked)
        fail("lane kept lock after five missing markers in a row");
    end else if (earlier.locked && !later.locked) begin
      fail("lane lost lock between markers");
    end
    if (!earlier.locked && later.locked) begin
      lane_misses = 0;
      if (!marker)
        fail("lane locked on a word that is not its marker");
    end
    if (earlier.locked && !later.locked || !earlier.locked && position % PHASES == 0 && !marker)
      lane_unlock_start = transition;
    if (!later.locked && !lane_lock_late && transition - lane_unlock_start > LOCK_EDGES) begin
      fail("lane not locked two marker periods after its reset or its last missing marker");
      lane_lock_late = 1'b1;
    end

    // overflow
    if (later.overflow && !earlier.overflow) begin
      lane_overflows++;
      if (!(earlier.wr_ready && !later.wr_ready))
        fail("overflow alarm without a stop");
      ahead = from_gray(earlier.write_gray) - from_gray(earlier.read_gray_seen);
      if (ahead < 7'd63)
        fail($sformatf("lane stopped for overflow with %0d words ahead of the read pointer it sees", ahead));
      if (!expect_overflow)
        fail("overflow alarm at a lane rate that the core reads");
    end
    if (later.write_enable && lane_gray_known && !$isunknown(later.read_gray_seen)) begin
      ahead = from_gray(later.write_gray) - from_gray(later.read_gray_seen);
      if (ahead > 7'd63)
        fail("lane writes 64 words ahead of the read pointer it sees");
    end

    // words written
    if (later.write_enable) begin
      position = word_position(later.write_data);
      if (position < 0)
        fail("lane wrote a word that is not from its input");
      else if (earlier.write_enable && position != lane_last_written + 1)
        fail($sformatf("lane wrote word %0d after %0d", position, lane_last_written));
      lane_last_written = position;
      lane_written++;
    end
  endfunction

  always @(posedge rx_clk) begin
    lane_edge++;
    lane_edges_since_fall++;
    lane_edges_since_rise++;

    lane_now.wr_ready = wr_ready;
    lane_now.wr_using = wr_using;
    lane_now.write_enable = fifo_write_enable;
    lane_now.write_address = fifo_write_address;
    lane_now.write_data = fifo_write_data;
    lane_now.write_gray = write_gray;
    lane_now.locked = locked;
    lane_now.overflow = overflow;
    lane_now.order_alarm = order_alarm;
    lane_now.ready_seen = lane_ready_seen;
    lane_now.using_seen = lane_using_seen;
    lane_now.read_gray_seen = lane_gray_seen;
    lane_now.reset_edge = lane_edges_since_fall >= 3 && (!rx_rst_n || lane_edges_since_rise <= 4);

    if (lane_before_valid)
      check_lane(lane_before, lane_now);

    lane_ready_seen = lane_ready_stage;
    lane_ready_stage = rd_ready_far;
    lane_using_seen = lane_using_stage;
    lane_using_stage = rd_using_far;
    lane_gray_seen = lane_gray_stage;
    lane_gray_stage = read_gray_far;

    lane_before = lane_now;
    lane_before_valid = 1'b1;
  end

  // core side

  typedef struct {
    logic [3:0]   rd_ready;
    logic [3:0]   rd_using;
    logic [6:0]   read_gray [4];
    logic [5:0]   read_address [4];
    logic         read_enable;
    logic         aligned;
    logic         frame_valid;
    logic         frame_start;
    logic [255:0] frame_data;
    logic [3:0]   lock_lost;
    logic         lane_stop;
    logic [3:0]   overflow_alarm;
    logic         realign;
    logic         request;
    logic         lane_writing;
    logic         lane_locked;
    logic         ready_seen;
    logic         using_seen;
    logic         locked_seen;
    logic [6:0]   write_gray_seen;
    bit           reset_edge;
  } core_view_t;

  logic       core_ready_stage;
  logic       core_ready_seen;
  logic       core_using_stage;
  logic       core_using_seen;
  logic       core_locked_stage;
  logic       core_locked_seen;
  logic [6:0] core_gray_stage;
  logic [6:0] core_gray_seen;

  longint core_edge = 0;
  longint core_drop_edge = 0;
  longint core_reset_end = 0;
  bit core_defined = 1'b0;
  bit core_gray_known = 1'b0;
  bit core_clear_allowed = 1'b0;
  int core_due_edges = 0;
  int core_idle_edges = 0;

  // reads seen at the deskew output
  bit expect_session_start = 1'b1;
  longint core_last_read = -1;
  longint core_reads = 0;
  int session_index = 0;
  longint session_reads = 0;
  int session_ends = 0;
  int lock_lost_events = 0;
  int lane_stop_events = 0;
  int overflow_events = 0;
  int split_edges = 0;

  core_view_t core_before;
  core_view_t core_now;
  bit core_before_valid = 1'b0;

  function automatic void check_read(core_view_t later);
    logic [63:0] word;
    longint position;

    word = later.frame_data[255 -: 64];
    if (later.frame_data !== {4{word}})
      fail("frame word slots differ or are unknown");
    position = word_position(word);
    if (position < 0) begin
      fail($sformatf("read word %h is not a lane word", word));
      return;
    end
    if (expect_session_start) begin
      if (position % PHASES != 0)
        fail($sformatf("first read after a clear is word %0d, not at phase 0", position));
      if (position <= core_last_read)
        fail($sformatf("first read after a clear is word %0d, read before", position));
      expect_session_start = 1'b0;
      session_index++;
      session_reads = 0;
    end else if (position != core_last_read + 1) begin
      fail($sformatf("read word %0d after %0d", position, core_last_read));
    end
    if (later.frame_start !== (position % FRAME_WORDS == 0))
      fail("frame_start does not mark the frame starts");
    if (!expect_overflow && lane_last_written - position > FILL_LIMIT)
      fail($sformatf("FIFO level of %0d words", lane_last_written - position));
    core_last_read = position;
    core_reads++;
    session_reads++;
  endfunction

  function automatic bit core_clear_ok(core_view_t earlier, longint transition);
    return !earlier.rd_ready[0] && earlier.ready_seen === 1'b0 && earlier.using_seen === 1'b0
           && transition - core_drop_edge >= CORE_SETTLE;
  endfunction

  function automatic void check_core(core_view_t earlier, core_view_t later);
    longint transition;
    bit nonempty;
    bit due;

    transition = core_edge - 1;

    // read pointer
    if (core_gray_known) begin
      if (earlier.read_enable) begin
        if (later.read_gray[0] !== gray_step(earlier.read_gray[0]))
          fail("read pointer did not advance by one Gray step with a read");
      end else if (later.read_gray[0] !== earlier.read_gray[0]) begin
        if (later.read_gray[0] !== 7'd0)
          fail("read pointer moved without a read or a clear");
        if (earlier.reset_edge)
          fail("the core reset moved the read pointer");
        else if (!core_clear_ok(earlier, transition))
          fail("read pointer cleared while the lane may use it");
      end
    end else if (!$isunknown(later.read_gray[0])) begin
      if (later.read_gray[0] !== 7'd0)
        fail("read pointer first known at a value other than a clear");
      if (!core_clear_ok(earlier, transition))
        fail("read pointer cleared while the lane may use it");
      core_gray_known = 1'b1;
    end
    if (core_gray_known && later.read_address[0] !== gray_address(later.read_gray[0]))
      fail("fifo_read_address does not match the read pointer");

    // reset values
    if (earlier.reset_edge) begin
      core_defined = 1'b1;
      core_reset_end = transition;
      core_due_edges = 0;
      core_idle_edges = 0;
      if (earlier.rd_ready[0] === 1'b1) begin
        core_drop_edge = transition;
        core_clear_allowed = 1'b0;
        session_ends++;
      end
      if ({later.rd_ready, later.rd_using, later.read_enable, later.aligned, later.frame_valid,
           later.frame_start} !== '0)
        fail("core outputs not at their reset values during the core reset");
      return;
    end
    if (!core_defined)
      return;

    if ($isunknown({later.rd_ready, later.rd_using, later.read_enable, later.aligned, later.frame_valid,
                    later.frame_start, later.lock_lost, later.lane_stop, later.overflow_alarm, later.realign}))
      fail("unknown core output");
    for (int lane = 1; lane < 4; lane++) begin
      if (later.read_gray[lane] !== later.read_gray[0] || later.read_address[lane] !== later.read_address[0])
        fail("the four read pointers differ");
    end
    if (later.rd_ready !== {4{later.rd_ready[0]}} || later.rd_using !== {4{later.rd_using[0]}})
      fail("the four lanes' levels differ");
    if (core_gray_known && $isunknown({later.read_gray[0], later.read_address[0]}))
      fail("read pointer unknown after its first clear");

    // levels
    if (later.rd_using[0] !== earlier.ready_seen)
      fail("rd_using is not the synchronized wr_ready");
    if (later.lane_writing !== later.ready_seen || later.lane_locked !== later.locked_seen)
      fail("lane status is not the synchronized wr_ready and lock");

    // reads
    nonempty = earlier.write_gray_seen !== earlier.read_gray[0];
    if (later.read_enable
        && !(earlier.ready_seen === 1'b1 && earlier.rd_ready[0] && nonempty && !earlier.read_enable))
      fail("core read without wr_ready seen, from an empty FIFO or twice in two cycles");
    if (earlier.rd_ready[0] && earlier.ready_seen === 1'b1 && nonempty && !earlier.read_enable && !later.read_enable)
      core_idle_edges++;
    else
      core_idle_edges = 0;
    if (core_idle_edges == 4)
      fail("core leaves a non-empty FIFO unread with wr_ready seen");

    if (!earlier.aligned && later.aligned && !(earlier.ready_seen === 1'b1 && nonempty))
      fail("deskew aligned without wr_ready seen and a non-empty FIFO");

    // rd_ready
    if (!earlier.rd_ready[0] && later.rd_ready[0]) begin
      if (earlier.read_gray[0] !== 7'd0 || later.read_gray[0] !== 7'd0)
        fail("rd_ready rose before the read pointer was cleared");
      if (!core_clear_allowed)
        fail("rd_ready rose without wr_ready and wr_using seen low 15 cycles after it fell");
      expect_session_start = 1'b1;
    end
    if (core_clear_ok(earlier, transition))
      core_clear_allowed = 1'b1;
    if (earlier.rd_ready[0] && !later.rd_ready[0]) begin
      if (!(earlier.aligned && earlier.ready_seen === 1'b0) && !earlier.request)
        fail("rd_ready fell with no reset, no lane stop and no request");
      if (steady)
        fail("traffic stopped in a case where it must go on");
      core_drop_edge = transition;
      core_clear_allowed = 1'b0;
      session_ends++;
    end
    if (earlier.aligned && earlier.ready_seen === 1'b0 && later.rd_ready[0])
      fail("rd_ready stayed high after wr_ready was seen low");
    if (earlier.request && earlier.rd_ready[0] && (later.rd_ready[0] || !earlier.realign))
      fail("a realignment request with rd_ready high did not start a realignment");
    due = !earlier.rd_ready[0] && earlier.ready_seen === 1'b0 && earlier.using_seen === 1'b0
          && transition - core_drop_edge > CORE_SETTLE && transition - core_reset_end > CORE_SETTLE;
    if (due && !later.rd_ready[0])
      core_due_edges++;
    else
      core_due_edges = 0;
    if (core_due_edges == 3)
      fail("rd_ready stays low with wr_ready and wr_using seen low");

    // the core waiting with wr_using seen low and wr_ready still seen high
    if (!earlier.rd_ready[0] && earlier.using_seen === 1'b0 && earlier.ready_seen === 1'b1)
      split_edges++;

    // events
    if (later.lock_lost != 4'd0)
      lock_lost_events++;
    if (later.lane_stop)
      lane_stop_events++;
    if (later.overflow_alarm != 4'd0)
      overflow_events++;

    if (later.frame_valid)
      check_read(later);
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    core_edges_since_fall++;
    core_edges_since_rise++;

    core_now.rd_ready = rd_ready;
    core_now.rd_using = rd_using;
    core_now.read_gray = read_gray;
    core_now.read_address = fifo_read_address;
    core_now.read_enable = fifo_read_enable;
    core_now.aligned = aligned;
    core_now.frame_valid = frame_valid;
    core_now.frame_start = frame_start;
    core_now.frame_data = frame_data;
    core_now.lock_lost = lock_lost_event;
    core_now.lane_stop = lane_stop_event;
    core_now.overflow_alarm = overflow_event;
    core_now.realign = realign_event;
    core_now.request = realign_request;
    core_now.lane_writing = lane_writing[0];
    core_now.lane_locked = lane_locked[0];
    core_now.locked_seen = core_locked_seen;
    core_now.ready_seen = core_ready_seen;
    core_now.using_seen = core_using_seen;
    core_now.write_gray_seen = core_gray_seen;
    core_now.reset_edge = core_edges_since_fall >= 3 && (!core_rst_n || core_edges_since_rise <= 4);

    if (core_before_valid)
      check_core(core_before, core_now);

    core_ready_seen = core_ready_stage;
    core_ready_stage = wr_ready_far;
    core_using_seen = core_using_stage;
    core_using_stage = wr_using_far;
    core_locked_seen = core_locked_stage;
    core_locked_stage = status_far[2];
    core_gray_seen = core_gray_stage;
    core_gray_stage = write_gray_far;

    core_before = core_now;
    core_before_valid = 1'b1;
  end

  // stimulus

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1_000_000)) / 1.0e6;
  endfunction

  task automatic lane_reset(bit value);
    if (lane_clock_on)
      @(negedge rx_clk);
    rx_rst_n = value;
  endtask

  task automatic core_reset(bit value);
    @(negedge core_clk);
    core_rst_n = value;
  endtask

  task automatic stop_lane_clock();
    lane_clock_on = 1'b0;
    #(lane_period_ns);
  endtask

  // wait for a read session after the given one that has passed the given number of reads
  task automatic wait_traffic(int after_session, longint reads, string what);
    real limit_ns;
    real word_ns;
    word_ns = lane_period_ns > 2.0 * core_period_ns ? lane_period_ns : 2.0 * core_period_ns;
    limit_ns = $realtime + START_EDGES * lane_period_ns + 2.0 * reads * word_ns;
    while (!(session_index > after_session && session_reads >= reads)) begin
      @(posedge core_clk);
      if ($realtime > limit_ns) begin
        fail($sformatf("no traffic %s", what));
        return;
      end
    end
  endtask

  task automatic wait_reads(longint reads, string what);
    real limit_ns;
    longint target;
    target = core_reads + reads;
    limit_ns = $realtime + 4.0 * reads * lane_period_ns;
    while (core_reads < target) begin
      @(posedge core_clk);
      if ($realtime > limit_ns) begin
        fail($sformatf("reads stopped %s", what));
        return;
      end
    end
  endtask

  // lane reset release, core reset release and lane clock start in a given order
  localparam string EVENT_NAMES [3] = '{"lane", "core", "clock"};

  typedef enum {
    IDLE,
    STALE,
    HUNTING
  } state_t;

  localparam string STATE_NAMES [3] = '{"idle", "stale", "hunting"};

  task automatic release_in_order(int order [3], state_t state);
    int first;

    // Stale: the lane clock stops while the lane writes, and both resets come while it is stopped. Hunting: it
    // stops while the lane sees rd_ready high but has not started.
    if (state == STALE) begin
      stop_lane_clock();
      rx_rst_n = 1'b0;
      core_reset(1'b0);
    end else if (state == HUNTING) begin
      lane_reset(1'b0);
      repeat (RESET_HOLD + 4) @(posedge rx_clk);
      lane_reset(1'b1);
      repeat (100) @(posedge rx_clk);
      repeat ($urandom_range(10, 1000)) @(posedge rx_clk);
      if (wr_ready !== 1'b0 || wr_using !== 1'b1)
        fail("lane not hunting with rd_ready seen before its clock stops");
      stop_lane_clock();
      rx_rst_n = 1'b0;
      core_reset(1'b0);
    end else begin
      lane_reset(1'b0);
      core_reset(1'b0);
      repeat (RESET_HOLD + 4) @(posedge rx_clk);
      stop_lane_clock();
    end
    repeat (RESET_HOLD + $urandom_range(0, 40)) @(posedge core_clk);

    first = session_index;
    foreach (order[index]) begin
      #(uniform(40.0, 1200.0));
      case (order[index])
        0: lane_reset(1'b1);
        1: core_reset(1'b1);
        default: lane_clock_on = 1'b1;
      endcase
    end
    steady = 1'b1;
    wait_traffic(first, STEADY_READS, "after the last release");
  endtask

  task automatic release_together();
    int first;

    stop_lane_clock();
    rx_rst_n = 1'b0;
    core_reset(1'b0);
    repeat (RESET_HOLD + 20) @(posedge core_clk);
    first = session_index;
    @(negedge core_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lane_clock_on = 1'b1;
    steady = 1'b1;
    wait_traffic(first, STEADY_READS, "after the common release");
  endtask

  task automatic clock_stops(int stops, real low_ns, real high_ns);
    steady = 1'b1;
    repeat (stops) begin
      repeat ($urandom_range(100, 1500)) @(posedge core_clk);
      #(uniform(0.0, 1.0));
      lane_clock_on = 1'b0;
      #(uniform(low_ns, high_ns));
      lane_clock_on = 1'b1;
      wait_reads(600, "after the lane clock restarted");
    end
  endtask

  task automatic lane_reset_alone(int hold);
    int first;
    int stops;
    int lost;

    stops = lane_stop_events;
    lost = lock_lost_events;
    first = session_index;
    repeat ($urandom_range(100, 1500)) @(posedge core_clk);
    lane_reset(1'b0);
    repeat (2) @(posedge rx_clk);
    @(negedge rx_clk);
    if (wr_ready !== 1'b1)
      fail("lane left wr_ready before the third edge of its reset");
    repeat (hold - 2) @(negedge rx_clk);
    lane_reset(1'b1);
    wait_traffic(first, STEADY_READS, "after the lane reset");
    if (lane_stop_events == stops)
      fail("no lane stop event for a lane reset while aligned");
    if (lock_lost_events == lost)
      fail("no loss of lock event for a lane reset");
  endtask

  task automatic core_reset_alone(int hold);
    int first;

    first = session_index;
    repeat ($urandom_range(100, 1500)) @(posedge core_clk);
    core_reset(1'b0);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    if (rd_ready[0] !== 1'b1)
      fail("core left rd_ready before the third edge of its reset");
    repeat (hold - 2) @(negedge core_clk);
    core_reset(1'b1);
    wait_traffic(first, STEADY_READS, "after the core reset");
  endtask

  // The core clock stops until the lane has stopped for overflow, so the lane must wait for rd_using to fall.
  task automatic core_clock_stop(real stop_ns);
    int first;
    int overflows;

    first = session_index;
    overflows = lane_overflows;
    repeat ($urandom_range(100, 1500)) @(posedge core_clk);
    core_clock_on = 1'b0;
    #(stop_ns);
    if (lane_overflows == overflows || wr_ready !== 1'b0)
      fail("lane did not stop for overflow while the core clock stood");
    core_clock_on = 1'b1;
    wait_traffic(first, STEADY_READS, "after the core clock restarted");
  endtask

  task automatic request_realign(bit counted, string what);
    @(negedge core_clk);
    realign_request = 1'b1;
    @(posedge core_clk);
    if (realign_event !== counted)
      fail($sformatf("realignment request %s %s", what, counted ? "not counted" : "counted"));
    @(negedge core_clk);
    realign_request = 1'b0;
  endtask

  // Requests while reading, while stopped before the clear, and while the deskew waits for the lane. The first
  // comes early in a marker period, so that the lane waits long for its next phase 0. The last takes rd_ready
  // away one lane edge before the lane's start at phase 0.
  task automatic realign_requests();
    int first;

    first = session_index;
    do
      @(posedge rx_clk);
    while (word_position(fifo_write_data) % PHASES != $urandom_range(20, 200));
    request_realign(1'b1, "while reading");
    repeat (4) @(posedge core_clk);
    request_realign(1'b0, "before the clear");
    repeat (200) @(posedge rx_clk);
    if (rd_ready[0] !== 1'b1 || wr_using !== 1'b1 || wr_ready !== 1'b0) begin
      fail("deskew not waiting for the lane 200 lane cycles after a realignment");
      return;
    end
    do
      @(posedge rx_clk);
    while (word_position(fifo_write_data) % PHASES != PHASES - 4);
    request_realign(1'b1, "while the deskew waits");
    wait_traffic(first, STEADY_READS, "after the realignment requests");
    if (session_index != first + 1)
      fail("the lane started between the realignments");
  endtask

  // Four missing markers in a row keep the lock. Five drop it, and one missing after the next good marker delays
  // the new lock by a marker period.
  task automatic marker_misses();
    longint quad;
    int first;
    int lost;

    steady = 1'b1;
    quad = stream_word / PHASES + 2;
    for (longint index = 0; index < 4; index++)
      missing_markers[quad + index] = 1'b1;
    wait (stream_word > (quad + 5) * PHASES);
    steady = 1'b0;

    first = session_index;
    lost = lock_lost_events;
    quad = stream_word / PHASES + 2;
    for (longint index = 0; index < 5; index++)
      missing_markers[quad + index] = 1'b1;
    missing_markers[quad + 6] = 1'b1;
    wait (stream_word > (quad + 7) * PHASES);
    wait_traffic(first, STEADY_READS, "after the lock was lost");
    if (lock_lost_events == lost)
      fail("no loss of lock event after five missing markers");
  endtask

  task automatic clock_ratio(real lane_ns, real core_ns, bit overflow_case);
    int first;
    int order;
    int overflows;

    lane_reset(1'b0);
    core_reset(1'b0);
    repeat (RESET_HOLD + 4) @(posedge rx_clk);
    lane_period_ns = lane_ns;
    core_period_ns = core_ns;
    lane_shift_ns = uniform(0.0, lane_ns);
    core_shift_ns = uniform(0.0, core_ns);
    repeat (RESET_HOLD + 4) @(posedge rx_clk);
    repeat (RESET_HOLD + 4) @(posedge core_clk);

    first = session_index;
    order = $urandom_range(0, 1);
    if (order == 0) begin
      core_reset(1'b1);
      #(uniform(0.0, 200.0));
      lane_reset(1'b1);
    end else begin
      lane_reset(1'b1);
      #(uniform(0.0, 200.0));
      core_reset(1'b1);
    end

    if (!overflow_case) begin
      steady = 1'b1;
      wait_traffic(first, 2 * STEADY_READS, "at this clock ratio");
      return;
    end

    // A lane faster than the reads must stop before its FIFO overflows and start again at a phase 0.
    overflows = lane_overflows;
    wait_traffic(first, 32, "at this clock ratio");
    first = session_index;
    wait_traffic(first + 1, 32, "after two overflows");
    if (lane_overflows - overflows < 2)
      fail($sformatf("%0d overflow stops where two were expected", lane_overflows - overflows));
    if (overflow_events == 0)
      fail("no overflow event in the core");
  endtask

  // The same disturbances with every crossing delayed anew at each change and the two clocks drifting against
  // each other. Each round stops the lane clock while the lane writes and releases the core before the clock, so
  // the core waits while the lane's reset drops wr_ready and wr_using on one lane edge, which the core then sees
  // on the same or on different edges.
  task automatic crossing_delays(int rounds);
    int first;
    int order [3];
    int splits;

    lane_reset(1'b0);
    core_reset(1'b0);
    repeat (RESET_HOLD + 4) @(posedge rx_clk);
    lane_period_ns = ppm(LANE_PERIOD_NS, 1000.0);
    core_period_ns = ppm(core_nominal_ns, 1000.0);
    crossing_ns = CROSSING_NS;
    repeat (RESET_HOLD + 4) @(posedge rx_clk);
    first = session_index;
    core_reset(1'b1);
    lane_reset(1'b1);
    wait_traffic(first, STEADY_READS, "with delayed crossings");

    splits = split_edges;
    for (int round = 0; round < rounds; round++) begin
      steady = 1'b0;
      case ($urandom_range(0, 2))
        0: order = '{1, 0, 2};
        1: order = '{1, 2, 0};
        default: order = '{0, 1, 2};
      endcase
      release_in_order(order, STALE);
      steady = 1'b0;
      case ($urandom_range(0, 3))
        0: lane_reset_alone($urandom_range(RESET_HOLD, 60));
        1: core_reset_alone($urandom_range(RESET_HOLD, 60));
        2: realign_requests();
        default: ;
      endcase
    end

    if (split_edges == splits)
      fail("the core never waited with wr_using seen low and wr_ready seen high");

    steady = 1'b0;
    lane_reset(1'b0);
    core_reset(1'b0);
    repeat (RESET_HOLD + 4) @(posedge rx_clk);
    crossing_ns = 0.0;
    lane_period_ns = LANE_PERIOD_NS;
    core_period_ns = core_nominal_ns;
    repeat (RESET_HOLD + 4) @(posedge rx_clk);
    first = session_index;
    core_reset(1'b1);
    lane_reset(1'b1);
    wait_traffic(first, STEADY_READS, "after the crossings returned to zero delay");
  endtask

  // plan

  typedef enum {
    ORDER,
    TOGETHER,
    CLOCK_STOP,
    CORE_CLOCK_STOP,
    REALIGN,
    MARKERS,
    LANE_RESET,
    CORE_RESET,
    RATIO,
    CROSSING
  } kind_t;

  typedef struct {
    string name;
    kind_t kind;
    int    order [3];
    state_t state;
    int    count;
    real   low_ns;
    real   high_ns;
    real   lane_ns;
    real   core_ns;
    bit    overflow_case;
  } plan_t;

  plan_t plan [$];

  function automatic void add_order(int first, int second, int third, state_t state);
    plan_t entry;
    entry.kind = ORDER;
    entry.order = '{first, second, third};
    entry.state = state;
    entry.name = $sformatf("order_%s_%s_%s_%s", EVENT_NAMES[first], EVENT_NAMES[second], EVENT_NAMES[third],
                           STATE_NAMES[state]);
    plan.push_back(entry);
  endfunction

  function automatic void add_case(string name, kind_t kind, int count = 0, real low_ns = 0.0,
                                   real high_ns = 0.0);
    plan_t entry;
    entry.name = name;
    entry.kind = kind;
    entry.count = count;
    entry.low_ns = low_ns;
    entry.high_ns = high_ns;
    plan.push_back(entry);
  endfunction

  function automatic void add_ratio(string name, real lane_ns, real core_ns, bit overflow_case = 1'b0);
    plan_t entry;
    entry.name = name;
    entry.kind = RATIO;
    entry.lane_ns = lane_ns;
    entry.core_ns = core_ns;
    entry.overflow_case = overflow_case;
    plan.push_back(entry);
  endfunction

  function automatic real ppm(real period_ns, real limit_ppm);
    return period_ns * (1.0 + uniform(-limit_ppm, limit_ppm) * 1.0e-6);
  endfunction

  function automatic void make_plan();
    // Idle: the lane clock stops after the lane has taken its reset.
    for (int state = IDLE; state <= HUNTING; state++) begin
      add_order(0, 1, 2, state_t'(state));
      add_order(0, 2, 1, state_t'(state));
      add_order(1, 0, 2, state_t'(state));
      add_order(1, 2, 0, state_t'(state));
      add_order(2, 0, 1, state_t'(state));
      add_order(2, 1, 0, state_t'(state));
    end
    add_case("release_together", TOGETHER);
    add_case("clock_stop_short", CLOCK_STOP, 4, 3.0, 300.0);
    add_case("clock_stop_long", CLOCK_STOP, 1, 5000.0, 8000.0);
    add_case("core_clock_stop", CORE_CLOCK_STOP, 0, 6000.0);
    add_case("realign_requests", REALIGN);
    add_case("marker_misses", MARKERS);
    add_case("lane_reset_short", LANE_RESET, RESET_HOLD);
    add_case("lane_reset_long", LANE_RESET, $urandom_range(RESET_HOLD + 1, 60));
    add_case("core_reset_short", CORE_RESET, RESET_HOLD);
    add_case("core_reset_long", CORE_RESET, $urandom_range(RESET_HOLD + 1, 60));
    add_ratio("ratio_nominal", LANE_PERIOD_NS, core_nominal_ns);
    for (int index = 0; index < 4; index++)
      add_ratio($sformatf("ratio_100ppm_%0d", index), ppm(LANE_PERIOD_NS, 100.0), ppm(core_nominal_ns, 100.0));
    add_ratio("ratio_1000ppm", ppm(LANE_PERIOD_NS, 1000.0), ppm(core_nominal_ns, 1000.0));
    add_ratio("ratio_3_percent", ppm(LANE_PERIOD_NS, 30000.0), ppm(core_nominal_ns, 30000.0));
    for (int index = 0; index < 3; index++)
      add_ratio($sformatf("ratio_random_%0d", index), core_nominal_ns * uniform(2.05, 4.5), core_nominal_ns);
    add_ratio("ratio_read_limit", core_nominal_ns * 2.01, core_nominal_ns);
    add_ratio("overflow_fast_lane", core_nominal_ns * 1.7, core_nominal_ns, 1'b1);
    add_ratio("overflow_slow_core", LANE_PERIOD_NS, LANE_PERIOD_NS / 1.8, 1'b1);
    add_case("crossing_delays", CROSSING, CROSSING_ROUNDS);
  endfunction

  task automatic run_case(plan_t entry);
    longint reads;
    longint written;
    int sessions;
    int splits;

    case_name = entry.name;
    case_failures = 0;
    first_failure = "";
    steady = 1'b0;
    expect_overflow = entry.overflow_case || entry.kind == CORE_CLOCK_STOP;
    reads = core_reads;
    written = lane_written;
    sessions = session_ends;
    splits = split_edges;

    case (entry.kind)
      ORDER: release_in_order(entry.order, entry.state);
      TOGETHER: release_together();
      CLOCK_STOP: clock_stops(entry.count, entry.low_ns, entry.high_ns);
      CORE_CLOCK_STOP: core_clock_stop(entry.low_ns);
      REALIGN: realign_requests();
      MARKERS: marker_misses();
      LANE_RESET: lane_reset_alone(entry.count);
      CORE_RESET: core_reset_alone(entry.count);
      CROSSING: crossing_delays(entry.count);
      default: clock_ratio(entry.lane_ns, entry.core_ns, entry.overflow_case);
    endcase
    steady = 1'b0;

    if (case_failures == 0)
      $display("case %s PASS lane %0.4f ns, core %0.4f ns, %0d words written, %0d read, %0d read sessions ended, %0d core edges with wr_using low and wr_ready high seen",
               entry.name, lane_period_ns, core_period_ns, lane_written - written, core_reads - reads,
               session_ends - sessions, split_edges - splits);
    else
      $display("case %s FAIL %s (%0d failed checks)", entry.name, first_failure, case_failures);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("lane fifo: watchdog at %0.3f ns in case %s", $realtime, case_name);
    $display("BENCH FAIL");
    $fatal(1, "lane fifo: watchdog");
  end

  initial begin
    int seed;
    string only;
    string names;
    int passed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    only = "";
    void'($value$plusargs("case=%s", only));

    stream_word = $urandom_range(0, 4 * PHASES);
    rx_data = lane_word(stream_word);
    make_plan();
    names = "";
    foreach (plan[index]) begin
      if (only == "" || plan[index].name == only)
        names = {names, " ", plan[index].name};
    end
    $display("plan%s", names);

    // both resets from the start, with every clock running
    case_name = plan[0].name;
    #0.05;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;

    passed = 0;
    failed = 0;
    foreach (plan[index]) begin
      if (only != "" && plan[index].name != only)
        continue;
      run_case(plan[index]);
      if (case_failures == 0)
        passed++;
      else
        failed++;
    end

    $display("lane fifo: %0d of %0d cases passed, seed %0d", passed, passed + failed, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane fifo: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

module lane_fifo_crossing #(
  parameter int WIDTH = 1,
  parameter int INDEX = 0
) (
  input  logic [WIDTH-1:0] source,
  input  real              most_ns,
  output logic [WIDTH-1:0] late
);

  int state;
  real due_ns = 0.0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = 7919 * seed + 104729 * INDEX;
    late = source;
  end

  // A change never overtakes the one before it.
  always @(source) begin
    logic [WIDTH-1:0] value;
    real wait_ns;
    value = source;
    wait_ns = most_ns * real'($dist_uniform(state, 0, 1000)) / 1000.0;
    if ($realtime + wait_ns <= due_ns)
      wait_ns = due_ns - $realtime + 0.001;
    due_ns = $realtime + wait_ns;
    fork
      begin
        automatic logic [WIDTH-1:0] held = value;
        automatic real delay_ns = wait_ns;
        #(delay_ns) late = held;
      end
    join_none
  end

endmodule

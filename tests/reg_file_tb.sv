`timescale 1ns / 1ps

module reg_file_tb;

  localparam int NUM_QUEUES = 4;
  localparam int NUM_COUNTERS = 19;
  localparam int NUM_WIDE = 3 * NUM_QUEUES;
  localparam int NUM_METERS = NUM_COUNTERS + NUM_WIDE;
  localparam int NUM_ALARMS = 17;
  localparam real PERIOD_NS = 0.8888;

  localparam int HISTORY = 1024;
  localparam int RESET_HOLD = 8;
  localparam int ACCESS_LIMIT = 40;
  localparam int READY_LIMIT = 200;
  localparam int SWEEP_OFFSETS = 10;
  localparam int MESSAGES_PER_CASE = 4;
  localparam longint HALF = 65536;
  localparam int WRAP_SPACING = 100;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_ONE = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_FULL = 3;

  localparam real WATCHDOG_NS = 2.0e6;

  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [15:0] FRAME_CYCLES = 16'h0023;
  localparam logic [15:0] VERSION_VALUE = 16'h0200;
  localparam logic [15:0] FRAME_CYCLES_RESET = 16'd1314;

  // counters of the register map

  typedef struct {
    string       name;
    logic [15:0] address;
    int          most;
  } meter_t;

  meter_t meters [NUM_METERS];

  function automatic void make_meters();
    string names [NUM_COUNTERS] = '{"REALIGN_COUNT", "JC_CORRECTED", "JC_UNCORRECTABLE", "CM_ALARM", "PERIOD_COUNT",
                                    "RESIZE_ALARM", "LCR_CRC_ERRORS", "BWR_CRC_ERRORS", "RESIZE_COUNT",
                                    "ODU_OOF_COUNT", "GFP_CHEC_ERRORS", "GFP_THEC_ERRORS", "GFP_PFCS_ERRORS",
                                    "GFP_TYPE_DROPS", "GFP_MGMT_FRAMES", "GFP_SYNC_LOSS", "GFP_PACKETS",
                                    "ERROR_DROPS", "NO_PAGE_DROPS"};
    logic [15:0] addresses [NUM_COUNTERS] = '{16'h0012, 16'h003E, 16'h003F, 16'h0040, 16'h0041, 16'h0052, 16'h0053,
                                              16'h0054, 16'h0055, 16'h0061, 16'h0071, 16'h0072, 16'h0073, 16'h0074,
                                              16'h0075, 16'h0076, 16'h0077, 16'h0081, 16'h0082};
    string kinds [3] = '{"RX_PACKETS", "DROP_PACKETS", "TX_PACKETS"};
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      meters[index].name = names[index];
      meters[index].address = addresses[index];
      meters[index].most = (index inside {10, 11, 13, 14, 15}) ? 7 : 1;
    end
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      meters[NUM_COUNTERS + wide].name = $sformatf("%s_LO of queue %0d", kinds[wide % 3], wide / 3);
      meters[NUM_COUNTERS + wide].address = low_address(wide);
      meters[NUM_COUNTERS + wide].most = 1;
    end
  endfunction

  function automatic logic [15:0] low_address(int wide);
    return 16'h0103 + 16'(16 * (wide / 3) + 2 * (wide % 3));
  endfunction

  function automatic bit is_gfp(int meter);
    return meter < NUM_COUNTERS && meters[meter].most == 7;
  endfunction

  // register map
  function automatic bit mapped(logic [15:0] address);
    if (address <= 16'h0004 || address inside {[16'h0010 : 16'h0013], [16'h0020 : 16'h0023],
                                               [16'h0030 : 16'h0041], [16'h0050 : 16'h0055],
                                               [16'h0060 : 16'h0061], [16'h0070 : 16'h0077],
                                               [16'h0080 : 16'h0082]})
      return 1'b1;
    return address[15:8] == 8'h01 && address[7:4] < NUM_QUEUES && address[3:0] <= 4'd8;
  endfunction

  function automatic int meter_at(logic [15:0] address);
    foreach (meters[index])
      if (meters[index].address == address)
        return index;
    return -1;
  endfunction

  function automatic int high_at(logic [15:0] address);
    for (int wide = 0; wide < NUM_WIDE; wide++)
      if (low_address(wide) + 16'd1 == address)
        return wide;
    return -1;
  endfunction

  // register file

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

  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [15:0] access_write_data = '0;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic        access_error;
  logic        core_ready;

  logic [2:0]            counter_drive [NUM_COUNTERS];
  logic [NUM_WIDE-1:0]   wide_drive = '0;
  logic [NUM_ALARMS-1:0] alarm_drive = '0;
  logic [NUM_QUEUES-1:0] rx_packet;
  logic [NUM_QUEUES-1:0] drop_packet;
  logic [NUM_QUEUES-1:0] tx_packet;

  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    assign rx_packet[queue] = wide_drive[3 * queue];
    assign drop_packet[queue] = wide_drive[3 * queue + 1];
    assign tx_packet[queue] = wide_drive[3 * queue + 2];
  end

  logic                    realign_request;
  logic                    apply_mask;
  logic [11:0]             frame_cycles;
  logic [6:0]              gmp_period;
  logic [79:0]             ts_mask_new;
  logic [13:0]             cm_step_max;
  logic [6:0]              resize_tpid;
  logic [NUM_QUEUES*9-1:0] page_limit;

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
    .order_event        (alarm_drive[3:0]),
    .overflow_event     (alarm_drive[7:4]),
    .lock_lost_event    (alarm_drive[11:8]),
    .spread_event       (alarm_drive[12]),
    .lane_stop_event    (alarm_drive[13]),
    .realign_event      (counter_drive[0][0]),
    .oof                (1'b0),
    .lof                (1'b0),
    .oom                (1'b0),
    .mfas               (8'd0),
    .omfi_last          (7'd0),
    .oof_event          (alarm_drive[14]),
    .lof_event          (alarm_drive[15]),
    .oom_event          (alarm_drive[16]),
    .active_mask        (80'd0),
    .cm_current         (14'd0),
    .predicted_cm       (14'd0),
    .jc_corrected       (counter_drive[1][0]),
    .jc_uncorrectable   (counter_drive[2][0]),
    .period_boundary    (counter_drive[4][0]),
    .lcr_crc_error      (counter_drive[6][0]),
    .apply_pending      (1'b0),
    .resize_state       (4'd0),
    .last_ctrl          (2'd0),
    .last_bwr_ind       (1'b0),
    .resize_alarm       (counter_drive[5][0]),
    .cm_alarm           (counter_drive[3][0]),
    .bwr_crc_error      (counter_drive[7][0]),
    .switch_event       (counter_drive[8][0]),
    .odu_in_frame       (1'b0),
    .pt_mismatch        (1'b0),
    .payload_type       (8'd0),
    .odu_oof_event      (counter_drive[9][0]),
    .gfp_state          (2'd0),
    .chec_count         (counter_drive[10]),
    .thec_count         (counter_drive[11]),
    .pfcs_error         (counter_drive[12][0]),
    .type_drop_count    (counter_drive[13]),
    .mgmt_count         (counter_drive[14]),
    .sync_loss_count    (counter_drive[15]),
    .packet_event       (counter_drive[16][0]),
    .free_pages         (9'd256),
    .queue_pages        ('0),
    .queue_packets      ('0),
    .rx_packet          (rx_packet),
    .drop_packet        (drop_packet),
    .tx_packet          (tx_packet),
    .error_drop         (counter_drive[17][0]),
    .no_page_drop       (counter_drive[18][0])
  );

  // case bookkeeping

  string case_name = "";
  int case_failures [string];
  string case_first [string];

  function automatic void fail(string message);
    if (!case_failures.exists(case_name)) begin
      case_failures[case_name] = 0;
      case_first[case_name] = message;
    end
    if (case_failures[case_name] < MESSAGES_PER_CASE)
      $display("reg file: %s: cycle %0d: %s", case_name, edge_count, message);
    case_failures[case_name]++;
  endfunction

  // event drive
  // Events are planned by the edge that samples them and driven between edges. Traffic adds to the plan.

  int traffic_mode [NUM_COUNTERS];
  int wide_mode [NUM_WIDE];
  longint wide_start [NUM_WIDE];
  longint wide_random_from [NUM_WIDE];

  int counter_plan [NUM_COUNTERS][longint];
  int wide_plan [NUM_WIDE][longint];
  logic [NUM_ALARMS-1:0] alarm_plan [longint];

  function automatic void plan_event(int meter, longint at, int count);
    if (meter < NUM_COUNTERS) begin
      if (counter_plan[meter].exists(at))
        counter_plan[meter][at] += count;
      else
        counter_plan[meter][at] = count;
    end else begin
      wide_plan[meter - NUM_COUNTERS][at] = count;
    end
  endfunction

  function automatic int traffic_count(int mode, int most);
    case (mode)
      TRAFFIC_ONE: return 1;
      TRAFFIC_RANDOM: return $urandom_range(0, most);
      TRAFFIC_FULL: return most;
      default: return 0;
    endcase
  endfunction

  always @(negedge clk) begin
    longint next;
    int count;
    next = edge_count + 1;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      count = traffic_count(traffic_mode[index], meters[index].most);
      if (counter_plan[index].exists(next)) begin
        count += counter_plan[index][next];
        counter_plan[index].delete(next);
      end
      counter_drive[index] = 3'(count > meters[index].most ? meters[index].most : count);
    end
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      count = 0;
      if (wide_mode[wide] == TRAFFIC_ONE && next >= wide_start[wide])
        count = (next >= wide_random_from[wide]) ? int'($urandom_range(0, 3) != 0) : 1;
      if (wide_plan[wide].exists(next)) begin
        count += wide_plan[wide][next];
        wide_plan[wide].delete(next);
      end
      wide_drive[wide] = count != 0;
    end
    alarm_drive = '0;
    if (alarm_plan.exists(next)) begin
      alarm_drive = alarm_plan[next];
      alarm_plan.delete(next);
    end
  end

  // model
  // The history holds each value as it stands before an edge, which is what an access in that cycle sees. Clears,
  // copies and W1C writes are noted in advance for the edge where they take effect.

  int access_cycle = -1;

  int counter_model [NUM_COUNTERS];
  logic [31:0] wide_model [NUM_WIDE];
  logic [15:0] copy_model [NUM_WIDE];
  logic [NUM_ALARMS-1:0] alarm_model;
  logic [15:0] frame_cycles_model;

  int counter_history [NUM_COUNTERS][HISTORY];
  logic [31:0] wide_history [NUM_WIDE][HISTORY];
  logic [15:0] copy_history [NUM_WIDE][HISTORY];
  logic [NUM_ALARMS-1:0] alarm_history [HISTORY];
  logic [15:0] frame_cycles_history [HISTORY];

  longint counter_clear_at [NUM_COUNTERS];
  longint wide_clear_at [NUM_WIDE];
  longint copy_at [NUM_WIDE];
  longint w1c_at = -1;
  logic [NUM_ALARMS-1:0] w1c_mask = '0;
  longint frame_cycles_at = -1;
  logic [15:0] frame_cycles_written = '0;

  longint wide_events [NUM_WIDE];

  function automatic void model_reset();
    alarm_model = '0;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      counter_model[index] = 0;
      counter_clear_at[index] = -1;
    end
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      wide_model[wide] = '0;
      copy_model[wide] = '0;
      wide_clear_at[wide] = -1;
      copy_at[wide] = -1;
    end
    w1c_at = -1;
    frame_cycles_model = FRAME_CYCLES_RESET;
    frame_cycles_at = -1;
  endfunction

  always @(posedge clk) begin
    int slot;
    int step;
    edge_count++;
    slot = int'(edge_count % HISTORY);
    for (int index = 0; index < NUM_COUNTERS; index++)
      counter_history[index][slot] = counter_model[index];
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      wide_history[wide][slot] = wide_model[wide];
      copy_history[wide][slot] = copy_model[wide];
    end
    alarm_history[slot] = alarm_model;
    frame_cycles_history[slot] = frame_cycles_model;

    if (reset_n !== 1'b1) begin
      model_reset();
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        step = int'(counter_drive[index]);
        if (counter_clear_at[index] == edge_count)
          counter_model[index] = step;
        else
          counter_model[index] = (counter_model[index] + step > 16'hFFFF) ? 16'hFFFF : counter_model[index] + step;
      end
      for (int wide = 0; wide < NUM_WIDE; wide++) begin
        if (copy_at[wide] == edge_count)
          copy_model[wide] = wide_model[wide][31:16];
        if (wide_clear_at[wide] == edge_count)
          wide_model[wide] = 32'(wide_drive[wide]);
        else
          wide_model[wide] = wide_model[wide] + 32'(wide_drive[wide]);
        wide_events[wide] += wide_drive[wide];
      end
      if (w1c_at == edge_count)
        alarm_model = alarm_model & ~w1c_mask;
      alarm_model = alarm_model | alarm_drive;
      if (frame_cycles_at == edge_count)
        frame_cycles_model = frame_cycles_written;
    end
  end

  // the framer's period follows the register
  always @(negedge clk)
    if (reset_n === 1'b1 && {4'd0, frame_cycles} !== frame_cycles_model)
      fail($sformatf("frame_cycles output %0d where FRAME_CYCLES holds %0d", frame_cycles, frame_cycles_model));

  function automatic void note_access(bit write, logic [15:0] address, logic [15:0] data, longint at);
    int meter;
    meter = meter_at(address);
    if (write && meter >= 0 && meter < NUM_COUNTERS)
      counter_clear_at[meter] = at;
    if (meter >= NUM_COUNTERS) begin
      if (write)
        wide_clear_at[meter - NUM_COUNTERS] = at;
      else
        copy_at[meter - NUM_COUNTERS] = at;
    end
    if (write && address == 16'h0011) begin
      w1c_at = at;
      w1c_mask = {3'd0, data[13:0]};
    end
    if (write && address == 16'h0021) begin
      w1c_at = at;
      w1c_mask = {data[2:0], 14'd0};
    end
    if (write && address == FRAME_CYCLES && data inside {[16'd1024 : 16'd4095]}) begin
      frame_cycles_at = at;
      frame_cycles_written = data;
    end
  endfunction

  // modelled value at an edge
  function automatic bit model_value(logic [15:0] address, longint at, output logic [15:0] value);
    int slot;
    int meter;
    int wide;
    slot = int'(at % HISTORY);
    value = '0;
    if (at <= edge_count - HISTORY || at > edge_count)
      return 1'b0;
    meter = meter_at(address);
    wide = high_at(address);
    if (meter >= 0 && meter < NUM_COUNTERS)
      value = 16'(counter_history[meter][slot]);
    else if (meter >= NUM_COUNTERS)
      value = wide_history[meter - NUM_COUNTERS][slot][15:0];
    else if (wide >= 0)
      value = copy_history[wide][slot];
    else if (address == 16'h0011)
      value = {2'd0, alarm_history[slot][13:0]};
    else if (address == 16'h0021)
      value = {13'd0, alarm_history[slot][16:14]};
    else if (address == VERSION)
      value = VERSION_VALUE;
    else if (address == FRAME_CYCLES)
      value = frame_cycles_history[slot];
    else
      return 1'b0;
    return 1'b1;
  endfunction

  // accesses

  longint last_perform = -1;
  int access_cycles = 0;

  function automatic longint soon();
    return edge_count + 2;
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

  // The request is raised between edges so that the edge numbered request_edge is the first to sample it. With
  // the access cycle known, the access is expected to take effect at request_edge plus that cycle.
  task automatic access(bit write, logic [15:0] address, logic [15:0] data, longint request_edge,
                        output logic [15:0] value, output logic error);
    if (edge_count >= request_edge)
      $fatal(1, "reg file: access to 0x%04h planned for edge %0d at edge %0d", address, request_edge, edge_count);
    wait_edge(request_edge - 1);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    last_perform = access_cycle >= 0 ? request_edge + access_cycle : -1;
    if (access_cycle >= 0)
      note_access(write, address, data, last_perform);
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b1 && edge_count < request_edge + ACCESS_LIMIT);
    value = access_read_data;
    error = access_error;
    if (access_acknowledge !== 1'b1) begin
      fail($sformatf("no acknowledge for the access to 0x%04h", address));
      error = 1'bx;
    end
    access_request = 1'b0;
    do
      @(negedge clk);
    while (access_acknowledge !== 1'b0 && edge_count < request_edge + 2 * ACCESS_LIMIT);
    if (access_acknowledge !== 1'b0)
      fail($sformatf("acknowledge stayed high after the access to 0x%04h", address));
    access_cycles = int'(edge_count - request_edge + 1);
  endtask

  task automatic read(logic [15:0] address, longint request_edge, output logic [15:0] value);
    logic error;
    logic [15:0] expected;
    access(1'b0, address, 16'd0, request_edge, value, error);
    if (error !== !mapped(address))
      fail($sformatf("read of 0x%04h returned error %b", address, error));
    else if (last_perform >= 0 && model_value(address, last_perform, expected) && value !== expected)
      fail($sformatf("read of 0x%04h returned 0x%04h where its value in the access cycle is 0x%04h", address, value,
                     expected));
  endtask

  task automatic write(logic [15:0] address, logic [15:0] data, longint request_edge);
    logic error;
    logic [15:0] value;
    access(1'b1, address, data, request_edge, value, error);
    if (error !== !mapped(address))
      fail($sformatf("write of 0x%04h returned error %b", address, error));
  endtask

  task automatic read_now(logic [15:0] address, output logic [15:0] value);
    read(address, soon(), value);
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset_n = 1'b0;
    repeat (RESET_HOLD) @(negedge clk);
    reset_n = 1'b1;
    wait_ready();
  endtask

  // access cycle

  int write_step [NUM_METERS];
  int read_step [NUM_METERS];

  function automatic int sweep_count(int meter, int offset);
    return meters[meter].most == 7 ? 1 + (offset + meter) % 7 : 1;
  endfunction

  // clear sweep
  task automatic clear_sweep(int meter);
    logic [15:0] value;
    logic [15:0] after [SWEEP_OFFSETS];
    longint request;
    write_step[meter] = -1;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      request = edge_count + 4;
      plan_event(meter, request - 2, 1);
      plan_event(meter, request + offset, sweep_count(meter, offset));
      write(meters[meter].address, 16'hFFFF, request);
      wait_edge(request + offset);
      read_now(meters[meter].address, after[offset]);
      if (write_step[meter] < 0 && after[offset] != 0)
        write_step[meter] = offset;
    end
    if (write_step[meter] < 0) begin
      fail($sformatf("%s: an event in any of %0d cycles after the write's request is lost", meters[meter].name,
                     SWEEP_OFFSETS));
      return;
    end
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      if (offset < write_step[meter] && after[offset] != 0)
        fail($sformatf("%s: %0d after a write with an event %0d cycles before its cycle, where it must be 0",
                       meters[meter].name, after[offset], write_step[meter] - offset));
      if (offset >= write_step[meter] && after[offset] != 16'(sweep_count(meter, offset)))
        fail($sformatf("%s: %0d after a write with %0d events %0d cycles after its cycle", meters[meter].name,
                       after[offset], sweep_count(meter, offset), offset - write_step[meter]));
    end
  endtask

  // read sweep
  task automatic read_sweep(int meter);
    logic [15:0] value;
    logic [15:0] start_value;
    logic [15:0] seen [SWEEP_OFFSETS];
    longint request;
    read_step[meter] = -1;
    read_now(meters[meter].address, start_value);
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      request = edge_count + 4;
      plan_event(meter, request + offset, sweep_count(meter, offset));
      read(meters[meter].address, request, value);
      wait_edge(request + offset);
      seen[offset] = value - start_value;
      if (read_step[meter] < 0 && seen[offset] == 0)
        read_step[meter] = offset;
      start_value += 16'(sweep_count(meter, offset));
    end
    read_now(meters[meter].address, value);
    if (value != start_value)
      fail($sformatf("%s: %0d after the sweep, where %0d events give %0d", meters[meter].name, value,
                     SWEEP_OFFSETS, start_value));
    if (read_step[meter] < 0) begin
      fail($sformatf("%s: every read saw the event planned after its request", meters[meter].name));
      return;
    end
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      if (offset < read_step[meter] && seen[offset] != 16'(sweep_count(meter, offset)))
        fail($sformatf("%s: a read missed %0d events %0d cycles before its cycle", meters[meter].name,
                       sweep_count(meter, offset), read_step[meter] - offset));
      if (offset >= read_step[meter] && seen[offset] != 0)
        fail($sformatf("%s: a read saw %0d events from %0d cycles after its cycle", meters[meter].name,
                       seen[offset], offset - read_step[meter]));
    end
  endtask

  task automatic case_clear_in_event_cycle();
    for (int meter = 0; meter < NUM_METERS; meter++)
      clear_sweep(meter);
  endtask

  // The write's cycle is the one in which an event survives the clear. A read in that cycle returns the value
  // before its event, so the first event it misses must be in the same cycle.
  task automatic case_read_in_event_cycle();
    int cycle;
    for (int meter = 0; meter < NUM_METERS; meter++)
      read_sweep(meter);
    cycle = write_step[0];
    for (int meter = 0; meter < NUM_METERS; meter++) begin
      if (write_step[meter] != cycle)
        fail($sformatf("%s: writes take effect %0d cycles after the request, %s %0d", meters[meter].name,
                       write_step[meter], meters[0].name, cycle));
      if (read_step[meter] != write_step[meter])
        fail($sformatf("%s: a read misses events from %0d cycles after its request, a write clears before %0d",
                       meters[meter].name, read_step[meter], write_step[meter]));
    end
    if (cycle >= 0) begin
      access_cycle = cycle;
      $display("reg file: accesses take effect at the edge %0d after the request is first sampled", cycle);
    end
  endtask

  task automatic require_access_cycle();
    if (access_cycle < 0)
      fail("no access cycle was found, so the values cannot be compared");
  endtask

  task automatic case_reset_values();
    logic [15:0] value;
    require_access_cycle();
    core_reset();
    model_reset();
    for (int meter = 0; meter < NUM_METERS; meter++) begin
      read_now(meters[meter].address, value);
      if (value !== 16'd0)
        fail($sformatf("%s: 0x%04h after a core reset", meters[meter].name, value));
    end
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      read_now(low_address(wide) + 16'd1, value);
      if (value !== 16'd0)
        fail($sformatf("high half of %s: 0x%04h after a core reset", meters[NUM_COUNTERS + wide].name, value));
    end
    read_now(16'h0011, value);
    if (value !== 16'd0)
      fail($sformatf("LANE_ALARMS: 0x%04h after a core reset", value));
    read_now(16'h0021, value);
    if (value !== 16'd0)
      fail($sformatf("FRAMER_ALARMS: 0x%04h after a core reset", value));
    read_now(VERSION, value);
    if (value !== VERSION_VALUE)
      fail($sformatf("VERSION: 0x%04h", value));
    read_now(FRAME_CYCLES, value);
    if (value !== FRAME_CYCLES_RESET)
      fail($sformatf("FRAME_CYCLES: 0x%04h after a core reset", value));
  endtask

  // FRAME_CYCLES takes 1,024 to 4,095 and ignores other values without error
  task automatic case_frame_cycles_range();
    logic [15:0] taken [3] = '{16'h0400, 16'h0800, 16'h0FFF};
    logic [15:0] ignored [4] = '{16'h0000, 16'h03FF, 16'h1000, 16'hFFFF};
    logic [15:0] value;
    require_access_cycle();
    foreach (taken[index]) begin
      write(FRAME_CYCLES, taken[index], soon());
      read_now(FRAME_CYCLES, value);
      if (value !== taken[index])
        fail($sformatf("FRAME_CYCLES: 0x%04h after writing 0x%04h", value, taken[index]));
    end
    foreach (ignored[index]) begin
      write(FRAME_CYCLES, ignored[index], soon());
      read_now(FRAME_CYCLES, value);
      if (value !== 16'h0FFF)
        fail($sformatf("FRAME_CYCLES: 0x%04h after writing 0x%04h, where 0x0FFF stays", value, ignored[index]));
    end
    write(FRAME_CYCLES, FRAME_CYCLES_RESET, soon());
  endtask

  // W1C against its own event
  task automatic case_w1c_in_event_cycle();
    logic [15:0] value;
    logic [15:0] address;
    int bit_index;
    longint request;
    require_access_cycle();
    for (int alarm = 0; alarm < NUM_ALARMS; alarm++) begin
      address = alarm < 14 ? 16'h0011 : 16'h0021;
      bit_index = alarm < 14 ? alarm : alarm - 14;
      for (int offset = -3; offset <= 3; offset++) begin
        request = edge_count + 6;
        alarm_plan[request - 3] = alarm < 14 ? 17'h03FFF : 17'h1C000;
        alarm_plan[request + access_cycle + offset] = 17'(1) << alarm;
        write(address, 16'(1) << bit_index, request);
        wait_edge(request + access_cycle + offset);
        read_now(address, value);
        if (value[bit_index] !== (offset >= 0))
          fail($sformatf("0x%04h bit %0d is %b after a W1C write with its event %0d cycles from the write's cycle",
                         address, bit_index, value[bit_index], offset));
        write(address, 16'hFFFF, soon());
        read_now(address, value);
        if (value !== 16'd0)
          fail($sformatf("0x%04h is 0x%04h after writing ones with no event", address, value));
      end
    end
  endtask

  // GFP counts of 0 to 7 a cycle
  task automatic case_gfp_counts_add();
    logic [15:0] value;
    int meter;
    int gfp [5] = '{10, 11, 13, 14, 15};
    require_access_cycle();
    for (int index = 0; index < NUM_COUNTERS; index++)
      traffic_mode[index] = TRAFFIC_RANDOM;
    for (int step = 0; step < 400; step++) begin
      meter = $urandom_range(0, 3) != 0 ? gfp[$urandom_range(0, 4)] : $urandom_range(0, NUM_COUNTERS - 1);
      if ($urandom_range(0, 3) == 0)
        write(meters[meter].address, 16'($urandom), soon() + $urandom_range(0, 3));
      else
        read(meters[meter].address, soon() + $urandom_range(0, 3), value);
    end
    for (int index = 0; index < NUM_COUNTERS; index++)
      traffic_mode[index] = TRAFFIC_OFF;
    repeat (4) @(negedge clk);
    for (int index = 0; index < NUM_COUNTERS; index++)
      read_now(meters[index].address, value);
  endtask

  // GFP saturation and clear
  task automatic case_gfp_saturate();
    logic [15:0] value;
    longint request;
    int count;
    int gfp [5] = '{10, 11, 13, 14, 15};
    require_access_cycle();
    foreach (gfp[index])
      traffic_mode[gfp[index]] = TRAFFIC_FULL;
    while (counter_model[14] < 16'hFFFF - 200) begin
      foreach (gfp[index])
        read_now(meters[gfp[index]].address, value);
    end
    foreach (gfp[index])
      traffic_mode[gfp[index]] = TRAFFIC_RANDOM;
    repeat (40) begin
      foreach (gfp[index])
        read_now(meters[gfp[index]].address, value);
    end
    foreach (gfp[index]) begin
      if (counter_model[gfp[index]] != 16'hFFFF)
        fail($sformatf("%s: the bench drove it to %0d only", meters[gfp[index]].name, counter_model[gfp[index]]));
      read_now(meters[gfp[index]].address, value);
      if (value !== 16'hFFFF)
        fail($sformatf("%s: 0x%04h under traffic after more than 65,535 events", meters[gfp[index]].name, value));
    end
    foreach (gfp[index])
      traffic_mode[gfp[index]] = TRAFFIC_OFF;
    foreach (gfp[index]) begin
      count = $urandom_range(1, 7);
      request = edge_count + 4;
      plan_event(gfp[index], request + access_cycle, count);
      write(meters[gfp[index]].address, 16'd0, request);
      read_now(meters[gfp[index]].address, value);
      if (value !== 16'(count))
        fail($sformatf("%s: %0d after a write at 0xFFFF in a cycle with %0d events", meters[gfp[index]].name,
                       value, count));
    end
  endtask

  // 32-bit pairs

  typedef struct {
    longint request;
    int     wide;
    bit     write;
    int     offset;
  } target_t;

  target_t targets [$];
  logic [31:0] pair_last [NUM_WIDE];
  bit pair_seen [NUM_WIDE];

  // pair read, low half first
  task automatic read_pair(int wide, longint request, output logic [31:0] pair);
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] expected;
    longint at;
    read(low_address(wide), request, low);
    at = last_perform;
    read(low_address(wide) + 16'd1, soon(), high);
    pair = {high, low};
    expected = wide_history[wide][at % HISTORY];
    if (pair !== expected)
      fail($sformatf("%s: pair 0x%08h where the counter was 0x%08h in the low half's cycle",
                     meters[NUM_COUNTERS + wide].name, pair, expected));
    if (pair_seen[wide] && pair < pair_last[wide])
      fail($sformatf("%s: pair 0x%08h stepped back from 0x%08h", meters[NUM_COUNTERS + wide].name, pair,
                     pair_last[wide]));
    pair_last[wide] = pair;
    pair_seen[wide] = 1'b1;
  endtask

  function automatic longint next_target();
    return targets.size() == 0 ? longint'(1) << 60 : targets[0].request;
  endfunction

  // Wide counter k starts 100k cycles after the first, so each low half wraps in a cycle of its own. Reads land
  // on the wrap and up to four cycles either side, and clears up to one cycle either side, after a copy made
  // before the wrap. The cleared counters run through a second wrap, so that every high half is 1 or more at
  // the end.
  task automatic case_wide_traffic();
    logic [15:0] value;
    logic [31:0] pair;
    longint first;
    longint wrap;
    longint finish;
    int turn;
    string outer;
    require_access_cycle();
    outer = case_name;
    if (access_cycle < 0) begin
      case_name = "wide_read_at_wrap";
      require_access_cycle();
      case_name = "wide_clear_at_wrap";
      require_access_cycle();
      case_name = outer;
      return;
    end
    core_reset();
    for (int wide = 0; wide < NUM_WIDE; wide++)
      wide_events[wide] = 0;
    first = edge_count + 100;
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      target_t target;
      wide_start[wide] = first + WRAP_SPACING * wide;
      wrap = wide_start[wide] + HALF - 1;
      wide_random_from[wide] = wrap + 200;
      wide_mode[wide] = TRAFFIC_ONE;
      target.wide = wide;
      target.write = wide >= 9;
      target.offset = wide < 9 ? wide - 4 : wide - 10;
      target.request = wrap + target.offset - access_cycle;
      if (target.write)
        wide_random_from[wide] = wrap + target.offset + HALF + 200;
      targets.push_back(target);
      pair_seen[wide] = 1'b0;
    end
    for (int index = 0; index < NUM_COUNTERS; index++)
      traffic_mode[index] = meters[index].most == 7 ? TRAFFIC_RANDOM : TRAFFIC_ONE;
    finish = wide_start[NUM_WIDE - 1] + 2 * HALF + 2000;
    turn = 0;
    while (edge_count < finish) begin
      if (next_target() - edge_count < 8 * access_cycles + 8) begin
        target_t target;
        target = targets.pop_front();
        case_name = target.write ? "wide_clear_at_wrap" : "wide_read_at_wrap";
        if (target.write) begin
          logic [15:0] copy;
          read_pair(target.wide, target.request - 5 * access_cycles, pair);
          write(low_address(target.wide), 16'd0, target.request);
          read_now(low_address(target.wide) + 16'd1, copy);
          if (copy !== pair[31:16])
            fail($sformatf("%s: high half 0x%04h after a clear %0d cycles from the wrap, where the copy was 0x%04h",
                           meters[NUM_COUNTERS + target.wide].name, copy, target.offset, pair[31:16]));
          pair_seen[target.wide] = 1'b0;
          read_pair(target.wide, soon(), pair);
          if (pair >= 32'(4 * access_cycles))
            fail($sformatf("%s: pair 0x%08h soon after a clear %0d cycles from the wrap",
                           meters[NUM_COUNTERS + target.wide].name, pair, target.offset));
        end else begin
          read_pair(target.wide, target.request, pair);
          if (pair !== 32'(HALF - 1 + target.offset))
            fail($sformatf("%s: pair 0x%08h read %0d cycles from the wrap", meters[NUM_COUNTERS + target.wide].name,
                           pair, target.offset));
        end
        case_name = outer;
      end else begin
        if (turn < NUM_COUNTERS)
          read_now(meters[turn].address, value);
        else
          read_pair(turn - NUM_COUNTERS, soon(), pair);
        turn = (turn + 1) % NUM_METERS;
      end
    end
    for (int index = 0; index < NUM_COUNTERS; index++)
      traffic_mode[index] = TRAFFIC_OFF;
    for (int wide = 0; wide < NUM_WIDE; wide++)
      wide_mode[wide] = TRAFFIC_OFF;
    repeat (4) @(negedge clk);
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      if (wide_events[wide] <= HALF)
        fail($sformatf("%s: only %0d events driven", meters[NUM_COUNTERS + wide].name, wide_events[wide]));
      read_pair(wide, soon(), pair);
    end
    if (targets.size() != 0)
      fail($sformatf("%0d accesses at a wrap were not made", targets.size()));
  endtask

  task automatic case_counters_saturate();
    logic [15:0] value;
    require_access_cycle();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      read_now(meters[index].address, value);
      if (value !== 16'hFFFF)
        fail($sformatf("%s: 0x%04h after more than 65,535 events", meters[index].name, value));
    end
  endtask

  // copy kept by a clear
  task automatic case_copy_kept_by_clear();
    logic [15:0] value;
    logic [15:0] copy;
    require_access_cycle();
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      read_now(low_address(wide), value);
      read_now(low_address(wide) + 16'd1, copy);
      if (copy == 16'd0)
        fail($sformatf("%s: high half 0 after more than 65,536 events", meters[NUM_COUNTERS + wide].name));
      write(low_address(wide), 16'd0, soon());
      read_now(low_address(wide) + 16'd1, value);
      if (value !== copy)
        fail($sformatf("%s: high half 0x%04h after a write of the low half, where the copy was 0x%04h",
                       meters[NUM_COUNTERS + wide].name, value, copy));
    end
  endtask

  // copies of the high halves
  function automatic string copies_changed(logic [15:0] seen [NUM_WIDE]);
    string changed;
    changed = "";
    for (int wide = 0; wide < NUM_WIDE; wide++)
      if (seen[wide] !== copy_model[wide])
        changed = {changed, $sformatf(" %s (0x%04h, model 0x%04h)", meters[NUM_COUNTERS + wide].name, seen[wide],
                                      copy_model[wide])};
    return changed;
  endfunction

  task automatic read_copies(output logic [15:0] seen [NUM_WIDE]);
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      logic error;
      access(1'b0, low_address(wide) + 16'd1, 16'd0, soon(), seen[wide], error);
      if (error !== 1'b0)
        fail($sformatf("read of 0x%04h returned error %b", low_address(wide) + 16'd1, error));
    end
  endtask

  // Every counter holds a copy that differs from its high half, so a copy made by a wrong address is seen.
  task automatic case_snapshot_address_probes();
    logic [15:0] value;
    logic [15:0] seen [NUM_WIDE];
    logic error;
    bit probes [logic [15:0]];
    string changed;
    require_access_cycle();
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      if (copy_model[wide] == wide_model[wide][31:16])
        fail($sformatf("%s: the copy equals the high half, so a copy would not be seen",
                       meters[NUM_COUNTERS + wide].name));
      for (int event_index = 0; event_index <= wide; event_index++)
        plan_event(NUM_COUNTERS + wide, edge_count + 2 + event_index, 1);
      for (int bit_index = 0; bit_index < 16; bit_index++)
        probes[low_address(wide) ^ (16'd1 << bit_index)] = 1'b1;
    end
    for (int address = 16'h0100; address < 16'h0180; address++)
      probes[16'(address)] = 1'b1;
    for (int wide = 0; wide < NUM_WIDE; wide++)
      probes.delete(low_address(wide));
    repeat (NUM_WIDE + 4) @(negedge clk);

    foreach (probes[address]) begin
      access(1'b0, address, 16'd0, soon(), value, error);
      if (error !== !mapped(address))
        fail($sformatf("read of 0x%04h returned error %b", address, error));
      read_copies(seen);
      changed = copies_changed(seen);
      if (changed != "") begin
        fail($sformatf("a read of 0x%04h copied:%s", address, changed));
        for (int wide = 0; wide < NUM_WIDE; wide++)
          copy_model[wide] = seen[wide];
      end
    end
  endtask

  // clear address probes
  task automatic case_clear_address_probes();
    logic [15:0] value;
    logic [31:0] held [NUM_WIDE];
    bit probes [logic [15:0]];
    require_access_cycle();
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++)
        probes[low_address(wide) ^ (16'd1 << bit_index)] = 1'b1;
      held[wide] = wide_model[wide];
    end
    for (int address = 16'h0100; address < 16'h0180; address++)
      probes[16'(address)] = 1'b1;
    for (int wide = 0; wide < NUM_WIDE; wide++)
      probes.delete(low_address(wide));
    foreach (probes[address])
      write(address, 16'h0000, soon());
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      read_now(low_address(wide), value);
      if (value !== held[wide][15:0])
        fail($sformatf("%s: %0d after writes to the probe addresses, where it held %0d",
                       meters[NUM_COUNTERS + wide].name, value, held[wide][15:0]));
    end
  endtask

  // A copy of a counter already read is not seen, so the order is reversed once the high halves are raised again.
  task automatic own_copies(bit reverse);
    logic [15:0] value;
    logic [15:0] seen [NUM_WIDE];
    string changed;
    int wide;
    require_access_cycle();
    for (int index = 0; index < NUM_WIDE; index++) begin
      wide = reverse ? NUM_WIDE - 1 - index : index;
      if (copy_model[wide] == wide_model[wide][31:16])
        fail($sformatf("%s: the copy equals the high half before its read", meters[NUM_COUNTERS + wide].name));
      read_now(low_address(wide), value);
      read_copies(seen);
      changed = copies_changed(seen);
      if (changed != "") begin
        fail($sformatf("after a read of 0x%04h the copies differ:%s", low_address(wide), changed));
        for (int other = 0; other < NUM_WIDE; other++)
          copy_model[other] = seen[other];
      end
    end
  endtask

  task automatic raise_high_halves();
    longint first;
    first = edge_count + 4;
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      wide_start[wide] = first;
      wide_random_from[wide] = longint'(1) << 60;
      wide_mode[wide] = TRAFFIC_ONE;
    end
    wait_edge(first + HALF + 50);
    for (int wide = 0; wide < NUM_WIDE; wide++)
      wide_mode[wide] = TRAFFIC_OFF;
    repeat (4) @(negedge clk);
  endtask

  task automatic case_own_copy_forward();
    own_copies(1'b0);
  endtask

  task automatic case_own_copy_reverse();
    require_access_cycle();
    raise_high_halves();
    own_copies(1'b1);
  endtask

  task automatic case_core_reset_copy();
    logic [15:0] value;
    require_access_cycle();
    for (int wide = 0; wide < NUM_WIDE; wide++)
      if (copy_model[wide] == 16'd0)
        fail($sformatf("%s: copy 0 before the reset", meters[NUM_COUNTERS + wide].name));
    core_reset();
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      read_now(low_address(wide) + 16'd1, value);
      if (value !== 16'd0)
        fail($sformatf("%s: high half 0x%04h after a core reset", meters[NUM_COUNTERS + wide].name, value));
    end
  endtask

  // plan

  string plan [$] = '{"clear_in_event_cycle", "read_in_event_cycle", "reset_values", "frame_cycles_range",
                      "w1c_in_event_cycle", "gfp_counts_add", "gfp_saturate", "wide_pairs_in_traffic",
                      "wide_read_at_wrap", "wide_clear_at_wrap", "counters_saturate", "copy_kept_by_clear",
                      "snapshot_address_probes", "own_copy_forward", "clear_address_probes", "own_copy_reverse",
                      "core_reset_copy"};

  task automatic run_case(string name);
    case_name = name;
    case (name)
      "clear_in_event_cycle": case_clear_in_event_cycle();
      "read_in_event_cycle": case_read_in_event_cycle();
      "reset_values": case_reset_values();
      "frame_cycles_range": case_frame_cycles_range();
      "w1c_in_event_cycle": case_w1c_in_event_cycle();
      "gfp_counts_add": case_gfp_counts_add();
      "gfp_saturate": case_gfp_saturate();
      "wide_pairs_in_traffic": case_wide_traffic();
      "counters_saturate": case_counters_saturate();
      "copy_kept_by_clear": case_copy_kept_by_clear();
      "snapshot_address_probes": case_snapshot_address_probes();
      "own_copy_forward": case_own_copy_forward();
      "clear_address_probes": case_clear_address_probes();
      "own_copy_reverse": case_own_copy_reverse();
      "core_reset_copy": case_core_reset_copy();
      default: ;
    endcase
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("reg file: watchdog at cycle %0d in case %s", edge_count, case_name);
    $display("BENCH FAIL");
    $fatal(1, "reg file: watchdog");
  end

  initial begin
    int seed;
    int passed;
    int failed;
    string names;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    make_meters();
    model_reset();
    for (int index = 0; index < NUM_COUNTERS; index++)
      traffic_mode[index] = TRAFFIC_OFF;
    for (int wide = 0; wide < NUM_WIDE; wide++) begin
      wide_mode[wide] = TRAFFIC_OFF;
      wide_events[wide] = 0;
    end
    names = "";
    foreach (plan[index])
      names = {names, " ", plan[index]};
    $display("plan%s", names);

    case_name = plan[0];
    repeat (RESET_HOLD) @(negedge clk);
    reset_n = 1'b1;
    wait_ready();

    foreach (plan[index])
      if (plan[index] != "wide_read_at_wrap" && plan[index] != "wide_clear_at_wrap")
        run_case(plan[index]);

    passed = 0;
    failed = 0;
    foreach (plan[index]) begin
      if (case_failures.exists(plan[index])) begin
        $display("case %s FAIL %s (%0d failed checks)", plan[index], case_first[plan[index]],
                 case_failures[plan[index]]);
        failed++;
      end else begin
        $display("case %s PASS", plan[index]);
        passed++;
      end
    end
    $display("reg file: %0d of %0d cases passed in %0d cycles of %0.4f ns, seed %0d", passed, passed + failed, edge_count,
             period_ns, seed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "reg file: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

module reg_file #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // ring crossing
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [15:0]               access_write_data,
  output logic                      access_acknowledge,
  output logic [15:0]               access_read_data,
  output logic                      access_error,
  output logic                      core_ready,

  // configuration
  output logic                      realign_request,
  output logic                      apply_mask,
  output logic [11:0]               frame_cycles,
  output logic [6:0]                gmp_period,
  output logic [79:0]               ts_mask_new,
  output logic [13:0]               cm_step_max,
  output logic [6:0]                resize_tpid,
  output logic [NUM_QUEUES*9-1:0]   page_limit,

  // lanes
  input  logic [3:0]                lane_locked,
  input  logic [3:0]                lane_writing,
  input  logic                      aligned,
  input  logic [6:0]                spread,
  input  logic [3:0]                order_event,
  input  logic [3:0]                overflow_event,
  input  logic [3:0]                lock_lost_event,
  input  logic                      spread_event,
  input  logic                      lane_stop_event,
  input  logic                      realign_event,

  // framer
  input  logic                      oof,
  input  logic                      lof,
  input  logic                      oom,
  input  logic [7:0]                mfas,
  input  logic [6:0]                omfi_last,
  input  logic                      oof_event,
  input  logic                      lof_event,
  input  logic                      oom_event,

  // gmp and resize
  input  logic [79:0]               active_mask,
  input  logic [13:0]               cm_current,
  input  logic [13:0]               predicted_cm,
  input  logic                      jc_corrected,
  input  logic                      jc_uncorrectable,
  input  logic                      period_boundary,
  input  logic                      lcr_crc_error,
  input  logic                      apply_pending,
  input  logic [3:0]                resize_state,
  input  logic [1:0]                last_ctrl,
  input  logic                      last_bwr_ind,
  input  logic                      resize_alarm,
  input  logic                      cm_alarm,
  input  logic                      bwr_crc_error,
  input  logic                      switch_event,

  // oduflex and gfp
  input  logic                      odu_in_frame,
  input  logic                      pt_mismatch,
  input  logic [7:0]                payload_type,
  input  logic                      odu_oof_event,
  input  logic [1:0]                gfp_state,
  input  logic [2:0]                chec_count,
  input  logic [2:0]                thec_count,
  input  logic                      pfcs_error,
  input  logic [2:0]                type_drop_count,
  input  logic [2:0]                mgmt_count,
  input  logic [2:0]                sync_loss_count,
  input  logic                      packet_event,

  // queues
  input  logic [8:0]                free_pages,
  input  logic [NUM_QUEUES*9-1:0]   queue_pages,
  input  logic [NUM_QUEUES*9-1:0]   queue_packets,
  input  logic [NUM_QUEUES-1:0]     rx_packet,
  input  logic [NUM_QUEUES-1:0]     drop_packet,
  input  logic [NUM_QUEUES-1:0]     tx_packet,
  input  logic                      error_drop,
  input  logic                      no_page_drop
);

  localparam int NUM_COUNTERS = 19;
  localparam int NUM_WIDE = 3 * NUM_QUEUES;

  // counter slots
  localparam int C_REALIGN = 0;
  localparam int C_JC_CORRECTED = 1;
  localparam int C_JC_UNCORRECTABLE = 2;
  localparam int C_CM_ALARM = 3;
  localparam int C_PERIOD = 4;
  localparam int C_RESIZE_ALARM = 5;
  localparam int C_LCR_CRC = 6;
  localparam int C_BWR_CRC = 7;
  localparam int C_RESIZE = 8;
  localparam int C_ODU_OOF = 9;
  localparam int C_CHEC = 10;
  localparam int C_THEC = 11;
  localparam int C_PFCS = 12;
  localparam int C_TYPE = 13;
  localparam int C_MGMT = 14;
  localparam int C_SYNC_LOSS = 15;
  localparam int C_PACKETS = 16;
  localparam int C_ERROR_DROPS = 17;
  localparam int C_NO_PAGE = 18;

  logic        request_sync;
  logic        request_seen_q;
  logic        ready_q;
  logic [5:0]  ready_delay_q;
  logic        capture_q;
  logic        perform_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [15:0] write_data_q;
  logic        acknowledge_q;
  logic [15:0] read_data_q;
  logic        error_q;

  logic        write_strobe;
  logic        read_strobe;
  logic        mapped;
  logic [15:0] read_value;

  logic [15:0] scratch_q;
  logic [11:0] frame_cycles_q;
  logic [6:0]  gmp_period_q;
  logic [79:0] ts_mask_new_q;
  logic [13:0] cm_step_max_q;
  logic [6:0]  resize_tpid_q;
  logic [8:0]  page_limit_q [NUM_QUEUES];
  logic        realign_q;
  logic        apply_q;
  logic [13:0] lane_alarms_q;
  logic [2:0]  framer_alarms_q;

  logic [2:0]              count_step [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] count_address;
  logic [NUM_COUNTERS-1:0] count_clear;
  logic [15:0]             count_q [NUM_COUNTERS];

  logic [NUM_WIDE-1:0]     wide_event;
  logic [NUM_WIDE-1:0]     wide_clear;
  logic [NUM_WIDE-1:0]     wide_snapshot;
  logic [15:0]             wide_low_q [NUM_WIDE];
  logic [15:0]             wide_high_q [NUM_WIDE];
  logic [NUM_WIDE-1:0]     wide_carry_q;
  logic [15:0]             wide_hold_q [NUM_WIDE];

  logic                    config_clk;
  logic                    config_write;

  // request crossing
  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_sync)
  );

  // The core becomes ready only after it has seen the request level low, so
  // that a request raised before a core reset is never performed afterwards.
  // It also stays low for 48 cycles after the reset, so that the ring sees
  // every core reset, however short, on its synchronized core_ready.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_delay_q <= 6'd0;
    end else if (ready_delay_q != 6'd47) begin
      ready_delay_q <= ready_delay_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else if (!request_sync && ready_delay_q == 6'd47) begin
      ready_q <= 1'b1;
    end
  end

  // access handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen_q <= 1'b0;
      capture_q <= 1'b0;
      perform_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      capture_q <= 1'b0;
      perform_q <= capture_q;
      if (ready_q && request_sync && !request_seen_q) begin
        request_seen_q <= 1'b1;
        capture_q <= 1'b1;
      end
      if (perform_q) begin
        acknowledge_q <= 1'b1;
      end
      if (acknowledge_q && !request_sync) begin
        acknowledge_q <= 1'b0;
        request_seen_q <= 1'b0;
      end
    end
  end

  // held access, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (capture_q) begin
      write_q <= access_write;
      address_q <= access_address;
      write_data_q <= access_write_data;
    end
  end

  assign write_strobe = perform_q && write_q;
  assign read_strobe = perform_q && !write_q;

  always_ff @(posedge clk) begin
    if (perform_q) begin
      read_data_q <= write_q ? 16'd0 : read_value;
      error_q <= !mapped;
    end
  end

  assign access_acknowledge = acknowledge_q;
  assign access_read_data = read_data_q;
  assign access_error = error_q;
  assign core_ready = ready_q;

  // configuration clock, opened only by a register write
  assign config_write = write_strobe && mapped;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      scratch_q <= 16'd0;
      frame_cycles_q <= 12'd1314;
      gmp_period_q <= 7'd80;
      ts_mask_new_q <= 80'd0;
      cm_step_max_q <= 14'd32;
      resize_tpid_q <= 7'd0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        page_limit_q[queue] <= 9'd256;
      end
    end else begin
      if (address_q == 16'h0004) begin
        scratch_q <= write_data_q;
      end
      if (address_q == 16'h0023 && write_data_q[15:12] == 4'd0 && write_data_q[11:10] != 2'd0) begin
        frame_cycles_q <= write_data_q[11:0];
      end
      if (address_q == 16'h0030 && write_data_q[6:0] != 7'd0 && write_data_q[6:0] <= 7'd80 && write_data_q[15:7] == 9'd0) begin
        gmp_period_q <= write_data_q[6:0];
      end
      for (int word = 0; word < 5; word++) begin
        if (address_q == 16'h0031 + 16'(word)) begin
          ts_mask_new_q[16*word +: 16] <= write_data_q;
        end
      end
      if (address_q == 16'h003D) begin
        cm_step_max_q <= write_data_q[13:0];
      end
      if (address_q == 16'h0051) begin
        resize_tpid_q <= write_data_q[6:0];
      end
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        if (address_q == 16'h0100 + 16'(16 * queue)) begin
          page_limit_q[queue] <= write_data_q[8:0];
        end
      end
    end
  end

  assign frame_cycles = frame_cycles_q;
  assign gmp_period = gmp_period_q;
  assign ts_mask_new = ts_mask_new_q;
  assign cm_step_max = cm_step_max_q;
  assign resize_tpid = resize_tpid_q;

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      page_limit[9*queue +: 9] = page_limit_q[queue];
    end
  end

  // control pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      realign_q <= 1'b0;
      apply_q <= 1'b0;
    end else begin
      realign_q <= write_strobe && address_q == 16'h0002 && write_data_q[0];
      apply_q <= write_strobe && address_q == 16'h0002 && write_data_q[1];
    end
  end

  assign realign_request = realign_q;
  assign apply_mask = apply_q;

  // sticky alarms
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_alarms_q <= 14'd0;
      framer_alarms_q <= 3'd0;
    end else begin
      lane_alarms_q <= (lane_alarms_q & ~((write_strobe && address_q == 16'h0011) ? write_data_q[13:0] : 14'd0))
                     | {lane_stop_event, spread_event, lock_lost_event, overflow_event, order_event};
      framer_alarms_q <= (framer_alarms_q & ~((write_strobe && address_q == 16'h0021) ? write_data_q[2:0] : 3'd0))
                       | {oom_event, lof_event, oof_event};
    end
  end

  // saturating counters
  // The GFP counters can take several events in one cycle and add them.
  always_comb begin
    count_step[C_REALIGN] = {2'd0, realign_event};
    count_step[C_JC_CORRECTED] = {2'd0, jc_corrected};
    count_step[C_JC_UNCORRECTABLE] = {2'd0, jc_uncorrectable};
    count_step[C_CM_ALARM] = {2'd0, cm_alarm};
    count_step[C_PERIOD] = {2'd0, period_boundary};
    count_step[C_RESIZE_ALARM] = {2'd0, resize_alarm};
    count_step[C_LCR_CRC] = {2'd0, lcr_crc_error};
    count_step[C_BWR_CRC] = {2'd0, bwr_crc_error};
    count_step[C_RESIZE] = {2'd0, switch_event};
    count_step[C_ODU_OOF] = {2'd0, odu_oof_event};
    count_step[C_CHEC] = chec_count;
    count_step[C_THEC] = thec_count;
    count_step[C_PFCS] = {2'd0, pfcs_error};
    count_step[C_TYPE] = type_drop_count;
    count_step[C_MGMT] = mgmt_count;
    count_step[C_SYNC_LOSS] = sync_loss_count;
    count_step[C_PACKETS] = {2'd0, packet_event};
    count_step[C_ERROR_DROPS] = {2'd0, error_drop};
    count_step[C_NO_PAGE] = {2'd0, no_page_drop};
  end

  always_comb begin
    count_address[C_REALIGN] = address_q == 16'h0012;
    count_address[C_JC_CORRECTED] = address_q == 16'h003E;
    count_address[C_JC_UNCORRECTABLE] = address_q == 16'h003F;
    count_address[C_CM_ALARM] = address_q == 16'h0040;
    count_address[C_PERIOD] = address_q == 16'h0041;
    count_address[C_RESIZE_ALARM] = address_q == 16'h0052;
    count_address[C_LCR_CRC] = address_q == 16'h0053;
    count_address[C_BWR_CRC] = address_q == 16'h0054;
    count_address[C_RESIZE] = address_q == 16'h0055;
    count_address[C_ODU_OOF] = address_q == 16'h0061;
    count_address[C_CHEC] = address_q == 16'h0071;
    count_address[C_THEC] = address_q == 16'h0072;
    count_address[C_PFCS] = address_q == 16'h0073;
    count_address[C_TYPE] = address_q == 16'h0074;
    count_address[C_MGMT] = address_q == 16'h0075;
    count_address[C_SYNC_LOSS] = address_q == 16'h0076;
    count_address[C_PACKETS] = address_q == 16'h0077;
    count_address[C_ERROR_DROPS] = address_q == 16'h0081;
    count_address[C_NO_PAGE] = address_q == 16'h0082;
  end

  assign count_clear = count_address & {NUM_COUNTERS{write_strobe}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        count_q[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        if (count_clear[index]) begin
          count_q[index] <= {13'd0, count_step[index]};
        end else if (count_q[index] > 16'hFFFF - {13'd0, count_step[index]}) begin
          count_q[index] <= 16'hFFFF;
        end else begin
          count_q[index] <= count_q[index] + {13'd0, count_step[index]};
        end
      end
    end
  end

  // per-queue counters, split in halves with a registered carry
  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      wide_event[3*queue] = rx_packet[queue];
      wide_event[3*queue+1] = drop_packet[queue];
      wide_event[3*queue+2] = tx_packet[queue];
      for (int kind = 0; kind < 3; kind++) begin
        wide_clear[3*queue+kind] = write_strobe && address_q == 16'h0103 + 16'(16 * queue + 2 * kind);
        wide_snapshot[3*queue+kind] = read_strobe && address_q == 16'h0103 + 16'(16 * queue + 2 * kind);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int index = 0; index < NUM_WIDE; index++) begin
        wide_low_q[index] <= 16'd0;
        wide_high_q[index] <= 16'd0;
        wide_carry_q[index] <= 1'b0;
        wide_hold_q[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < NUM_WIDE; index++) begin
        if (wide_clear[index]) begin
          wide_low_q[index] <= {15'd0, wide_event[index]};
          wide_high_q[index] <= 16'd0;
          wide_carry_q[index] <= 1'b0;
        end else begin
          {wide_carry_q[index], wide_low_q[index]} <= {1'b0, wide_low_q[index]} + {16'd0, wide_event[index]};
          wide_high_q[index] <= wide_high_q[index] + {15'd0, wide_carry_q[index]};
        end
        if (wide_snapshot[index]) begin
          wide_hold_q[index] <= wide_high_q[index] + {15'd0, wide_carry_q[index]};
        end
      end
    end
  end

  // read decode
  always_comb begin
    read_value = 16'd0;
    mapped = 1'b1;
    case (address_q)
      16'h0000: read_value = 16'h4B47;
      16'h0001: read_value = 16'h0200;
      16'h0002: read_value = {14'd0, apply_pending, 1'b0};
      16'h0003: read_value = 16'(NUM_QUEUES);
      16'h0004: read_value = scratch_q;
      16'h0010: read_value = {7'd0, aligned, lane_writing, lane_locked};
      16'h0011: read_value = {2'd0, lane_alarms_q};
      16'h0012: read_value = count_q[C_REALIGN];
      16'h0013: read_value = {9'd0, spread};
      16'h0020: read_value = {mfas, 5'd0, oom, lof, oof};
      16'h0021: read_value = {13'd0, framer_alarms_q};
      16'h0022: read_value = {9'd0, omfi_last};
      16'h0023: read_value = {4'd0, frame_cycles_q};
      16'h0030: read_value = {9'd0, gmp_period_q};
      16'h0031: read_value = ts_mask_new_q[15:0];
      16'h0032: read_value = ts_mask_new_q[31:16];
      16'h0033: read_value = ts_mask_new_q[47:32];
      16'h0034: read_value = ts_mask_new_q[63:48];
      16'h0035: read_value = ts_mask_new_q[79:64];
      16'h0036: read_value = active_mask[15:0];
      16'h0037: read_value = active_mask[31:16];
      16'h0038: read_value = active_mask[47:32];
      16'h0039: read_value = active_mask[63:48];
      16'h003A: read_value = active_mask[79:64];
      16'h003B: read_value = {2'd0, cm_current};
      16'h003C: read_value = {2'd0, predicted_cm};
      16'h003D: read_value = {2'd0, cm_step_max_q};
      16'h003E: read_value = count_q[C_JC_CORRECTED];
      16'h003F: read_value = count_q[C_JC_UNCORRECTABLE];
      16'h0040: read_value = count_q[C_CM_ALARM];
      16'h0041: read_value = count_q[C_PERIOD];
      16'h0050: read_value = {9'd0, last_bwr_ind, last_ctrl, resize_state};
      16'h0051: read_value = {9'd0, resize_tpid_q};
      16'h0052: read_value = count_q[C_RESIZE_ALARM];
      16'h0053: read_value = count_q[C_LCR_CRC];
      16'h0054: read_value = count_q[C_BWR_CRC];
      16'h0055: read_value = count_q[C_RESIZE];
      16'h0060: read_value = {payload_type, 6'd0, pt_mismatch, odu_in_frame};
      16'h0061: read_value = count_q[C_ODU_OOF];
      16'h0070: read_value = {14'd0, gfp_state};
      16'h0071: read_value = count_q[C_CHEC];
      16'h0072: read_value = count_q[C_THEC];
      16'h0073: read_value = count_q[C_PFCS];
      16'h0074: read_value = count_q[C_TYPE];
      16'h0075: read_value = count_q[C_MGMT];
      16'h0076: read_value = count_q[C_SYNC_LOSS];
      16'h0077: read_value = count_q[C_PACKETS];
      16'h0080: read_value = {7'd0, free_pages};
      16'h0081: read_value = count_q[C_ERROR_DROPS];
      16'h0082: read_value = count_q[C_NO_PAGE];
      default: begin
        mapped = 1'b0;
        for (int queue = 0; queue < NUM_QUEUES; queue++) begin
          if (address_q[15:4] == 12'h010 + 12'(queue) && address_q[3:0] <= 4'd8) begin
            mapped = 1'b1;
            case (address_q[3:0])
              4'd0: read_value = {7'd0, page_limit_q[queue]};
              4'd1: read_value = {7'd0, queue_pages[9*queue +: 9]};
              4'd2: read_value = {7'd0, queue_packets[9*queue +: 9]};
              4'd3: read_value = wide_low_q[3*queue];
              4'd4: read_value = wide_hold_q[3*queue];
              4'd5: read_value = wide_low_q[3*queue+1];
              4'd6: read_value = wide_hold_q[3*queue+1];
              4'd7: read_value = wide_low_q[3*queue+2];
              default: read_value = wide_hold_q[3*queue+2];
            endcase
          end
        end
      end
    endcase
  end

endmodule

module resize_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        jc_valid,
  input  logic [13:0] jc_cm,
  input  logic        lcr_valid,
  input  logic [1:0]  lcr_ctrl,
  input  logic [6:0]  lcr_tpid,
  input  logic        period_boundary,
  input  logic        mask_pending_ack,
  input  logic        bwr_valid,
  input  logic        bwr_ind,
  /* verilator lint_off UNUSEDSIGNAL */
  // The sink states follow CTRL and BWR_IND only, and the register file counts CRC errors itself.
  input  logic        lcr_tsgs,
  input  logic        lcr_crc_error,
  input  logic        bwr_rp,
  input  logic        bwr_tscc,
  input  logic        bwr_ncs,
  input  logic        bwr_tsgs,
  input  logic        bwr_crc_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0] ts_mask_new,
  input  logic [6:0]  resize_tpid,
  input  logic [13:0] cm_step_max,
  input  logic        apply_mask,
  output logic [79:0] mask_pending,
  output logic        mask_pending_valid,
  output logic        apply_pending,
  output logic [13:0] predicted_cm,
  output logic [3:0]  state,
  output logic [1:0]  last_ctrl,
  output logic        last_bwr_ind,
  output logic        resize_alarm,
  output logic        cm_alarm,
  output logic        switch_event
);

  localparam logic [1:0] CTRL_IDLE = 2'd0;
  localparam logic [1:0] CTRL_ADD = 2'd1;
  localparam logic [1:0] CTRL_REMOVE = 2'd2;
  localparam logic [1:0] CTRL_NORM = 2'd3;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] ADD = 4'd1;
  localparam logic [3:0] SWITCH_UP = 4'd2;
  localparam logic [3:0] WAIT_RAMP_UP = 4'd3;
  localparam logic [3:0] RAMP_UP = 4'd4;
  localparam logic [3:0] WAIT_IDLE = 4'd5;
  localparam logic [3:0] RAMP_DOWN = 4'd6;
  localparam logic [3:0] WAIT_REMOVE = 4'd7;
  localparam logic [3:0] REMOVE = 4'd8;
  localparam logic [3:0] SWITCH_DOWN = 4'd9;

  localparam logic [13:0] CM_MAX = 14'h3fff;

  logic        lcr_q;
  logic [1:0]  lcr_ctrl_q;
  logic        bwr_q;
  logic        bwr_ind_q;
  logic        jc_q;
  logic [13:0] jc_cm_q;
  logic [3:0]  state_q;
  logic        apply_queued_q;
  logic        apply_written_q;
  logic [1:0]  history_q;
  logic        sample_q;
  logic        extend_q;
  logic        check_q;
  logic        compare_q;
  logic [13:0] cm_current_q;
  logic [13:0] cm_previous_q;
  logic [7:0]  above_low_q;
  logic [7:0]  below_low_q;
  logic [13:0] above_q;
  logic        above_negative_q;
  logic [13:0] below_q;
  logic [8:0]  extend_low_q;

  logic [3:0]  entry_state;
  logic [1:0]  repeat_ctrl;
  logic        repeat_bwr;
  logic        take_bwr;
  logic [3:0]  lcr_state;
  logic        lcr_alarm;
  logic [3:0]  bwr_state;
  logic        bwr_alarm;
  logic        norm_write;
  logic        apply_write;
  logic        pending_write;
  logic [7:0]  above_high;
  logic [6:0]  below_high;
  logic [13:0] error_magnitude;
  logic        error_above_step;
  logic [7:0]  extend_high;
  logic [13:0] predicted_next;

  // message capture
  // Both overheads can land in one cycle. The LCR goes first and the BWR
  // waits one cycle, which is safe because LCRs come once a period.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lcr_q <= 1'b0;
      bwr_q <= 1'b0;
      jc_q <= 1'b0;
    end else begin
      lcr_q <= lcr_valid & (lcr_tpid == resize_tpid);
      bwr_q <= bwr_valid | (bwr_q & lcr_q);
      jc_q <= jc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lcr_valid) begin
      lcr_ctrl_q <= lcr_ctrl;
    end
    if (bwr_valid) begin
      bwr_ind_q <= bwr_ind;
    end
    if (jc_valid) begin
      jc_cm_q <= jc_cm;
    end
  end

  // the boundary of a switch comes before a message of the same cycle
  always_comb begin
    entry_state = state_q;
    if (mask_pending_ack & (state_q == SWITCH_UP)) begin
      entry_state = WAIT_RAMP_UP;
    end
    if (mask_pending_ack & (state_q == SWITCH_DOWN)) begin
      entry_state = WAIT_IDLE;
    end
  end

  // messages that keep each state
  always_comb begin
    case (entry_state)
      IDLE, RAMP_DOWN, WAIT_REMOVE: repeat_ctrl = CTRL_IDLE;
      ADD: repeat_ctrl = CTRL_ADD;
      REMOVE: repeat_ctrl = CTRL_REMOVE;
      default: repeat_ctrl = CTRL_NORM;
    endcase
  end

  assign repeat_bwr = (entry_state == RAMP_UP) | (entry_state == RAMP_DOWN);

  // lcr transitions
  always_comb begin
    lcr_state = entry_state;
    lcr_alarm = 1'b0;
    if (lcr_ctrl_q != repeat_ctrl) begin
      if ((entry_state == IDLE) & (lcr_ctrl_q == CTRL_ADD)) begin
        lcr_state = ADD;
      end else if ((entry_state == ADD) & (lcr_ctrl_q == CTRL_NORM)) begin
        lcr_state = SWITCH_UP;
      end else if ((entry_state == WAIT_IDLE) & (lcr_ctrl_q == CTRL_IDLE)) begin
        lcr_state = IDLE;
      end else if ((entry_state == WAIT_REMOVE) & (lcr_ctrl_q == CTRL_REMOVE)) begin
        lcr_state = REMOVE;
      end else if ((entry_state == REMOVE) & (lcr_ctrl_q == CTRL_NORM)) begin
        lcr_state = SWITCH_DOWN;
      end else begin
        lcr_state = IDLE;
        lcr_alarm = 1'b1;
      end
    end
  end

  // bwr transitions
  always_comb begin
    bwr_state = entry_state;
    bwr_alarm = 1'b0;
    if (bwr_ind_q != repeat_bwr) begin
      if ((entry_state == IDLE) & bwr_ind_q) begin
        bwr_state = RAMP_DOWN;
      end else if ((entry_state == WAIT_RAMP_UP) & bwr_ind_q) begin
        bwr_state = RAMP_UP;
      end else if ((entry_state == RAMP_UP) & ~bwr_ind_q) begin
        bwr_state = WAIT_IDLE;
      end else if ((entry_state == RAMP_DOWN) & ~bwr_ind_q) begin
        bwr_state = WAIT_REMOVE;
      end else begin
        bwr_state = IDLE;
        bwr_alarm = 1'b1;
      end
    end
  end

  assign take_bwr = bwr_q & ~lcr_q;

  // sink state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      resize_alarm <= 1'b0;
      last_ctrl <= CTRL_IDLE;
      last_bwr_ind <= 1'b0;
    end else begin
      if (lcr_q) begin
        state_q <= lcr_state;
        last_ctrl <= lcr_ctrl_q;
      end else if (take_bwr) begin
        state_q <= bwr_state;
        last_bwr_ind <= bwr_ind_q;
      end else begin
        state_q <= entry_state;
      end
      resize_alarm <= (lcr_q & lcr_alarm) | (take_bwr & bwr_alarm);
    end
  end

  assign state = state_q;

  // pending mask
  // CONTROL.apply_mask is taken only in IDLE, so that the NORM of a resize
  // always finds the pending flag clear and switches at its own boundary.
  assign norm_write = lcr_q & (lcr_ctrl_q == CTRL_NORM) & ((entry_state == ADD) | (entry_state == REMOVE));
  assign apply_write = apply_queued_q & (state_q == IDLE) & ~mask_pending_valid;
  assign pending_write = norm_write | apply_write;

  // The mask follows TS_MASK_NEW while no switch is pending, which loads it
  // in the cycle of the write without a wide enable from the message logic.
  always_ff @(posedge clk) begin
    if (!mask_pending_valid) begin
      mask_pending <= ts_mask_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_pending_valid <= 1'b0;
      apply_queued_q <= 1'b0;
      apply_written_q <= 1'b0;
      switch_event <= 1'b0;
    end else begin
      mask_pending_valid <= (mask_pending_valid & ~mask_pending_ack) | pending_write;
      apply_queued_q <= (apply_queued_q & ~apply_write) | apply_mask;
      apply_written_q <= (apply_written_q & ~mask_pending_ack) | apply_write;
      switch_event <= mask_pending_ack;
    end
  end

  assign apply_pending = apply_queued_q | apply_written_q;

  // rate loop samples
  // A switch restarts the loop. The Cm that comes with the NORM already
  // belongs to the new slot set, so it is kept as the first sample.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_q <= 2'd0;
      sample_q <= 1'b0;
      extend_q <= 1'b0;
      check_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      if (pending_write) begin
        history_q <= {1'b0, jc_q};
      end else if (jc_q & (history_q != 2'd2)) begin
        history_q <= history_q + 2'd1;
      end
      sample_q <= jc_q;
      extend_q <= sample_q;
      check_q <= jc_q & ~pending_write & (history_q == 2'd2);
      compare_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (jc_q) begin
      cm_current_q <= jc_cm_q;
      cm_previous_q <= cm_current_q;
    end
  end

  // Each subtraction is split into halves with a registered borrow, so that
  // no stage holds a carry chain of more than 8 bits.

  // prediction error, low halves
  always_ff @(posedge clk) begin
    if (jc_q) begin
      above_low_q <= {1'b0, jc_cm_q[6:0]} - {1'b0, predicted_cm[6:0]};
      below_low_q <= {1'b0, predicted_cm[6:0]} - {1'b0, jc_cm_q[6:0]};
    end
  end

  // prediction error, high halves
  assign above_high = {1'b0, jc_cm_q[13:7]} - {1'b0, predicted_cm[13:7]} - {7'd0, above_low_q[7]};
  assign below_high = predicted_cm[13:7] - jc_cm_q[13:7] - {6'd0, below_low_q[7]};

  always_ff @(posedge clk) begin
    if (sample_q) begin
      above_q <= {above_high[6:0], above_low_q[6:0]};
      above_negative_q <= above_high[7];
      below_q <= {below_high, below_low_q[6:0]};
    end
  end

  // alarm against CM_STEP_MAX
  assign error_magnitude = above_negative_q ? below_q : above_q;
  assign error_above_step = (error_magnitude[13:7] > cm_step_max[13:7])
                          | ((error_magnitude[13:7] == cm_step_max[13:7]) & (error_magnitude[6:0] > cm_step_max[6:0]));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cm_alarm <= 1'b0;
    end else begin
      cm_alarm <= compare_q & error_above_step;
    end
  end

  // extrapolation 2 Cm(n) - Cm(n-1)
  always_ff @(posedge clk) begin
    if (sample_q) begin
      extend_low_q <= {1'b0, cm_current_q[6:0], 1'b0} - {1'b0, cm_previous_q[7:0]};
    end
  end

  assign extend_high = {1'b0, cm_current_q[13:7]} - {2'b00, cm_previous_q[13:8]} - {7'd0, extend_low_q[8]};

  always_comb begin
    predicted_next = predicted_cm;
    if (history_q == 2'd1) begin
      predicted_next = cm_current_q;
    end
    if (history_q == 2'd2) begin
      if (extend_high[7]) begin
        predicted_next = 14'd0;
      end else if (extend_high[6]) begin
        predicted_next = CM_MAX;
      end else begin
        predicted_next = {extend_high[5:0], extend_low_q[7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      predicted_cm <= 14'd0;
    end else if (extend_q) begin
      predicted_cm <= predicted_next;
    end
  end

  // handshake rules
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!mask_pending_ack || (mask_pending_valid && period_boundary));
      assert (!(norm_write && mask_pending_valid));
      assert (!(bwr_valid && bwr_q && lcr_q));
    end
  end

endmodule

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 100;
  localparam int OUTPUTS = 10;
  localparam int CONTROL_OUTPUTS = 7;

  // domains: lanes 0 to 3, ring, core
  localparam real CORE_PERIOD_NS = 0.8888;

  // the core clock's period, CORE_PERIOD_NS unless +period_ns gives another
  function automatic real core_period_plusarg();
    real value;
    value = CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real half_period_ns [6] = '{1.14465, 1.14465, 1.14465, 1.14465, 5.0, core_period_plusarg() / 2.0};
  localparam string DOMAIN_NAMES [6] = '{"rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk", "core_clk"};

  localparam string OUTPUT_NAMES [OUTPUTS] = '{"pkt_valid", "pkt_sop", "pkt_eop", "pkt_empty", "pt_out_ctrl",
                                               "ring_out_frame", "scan_out", "pkt_data", "pt_out_data", "ring_out"};

  logic [5:0] clocks = '0;
  logic [5:0] resets_n = '0;

  logic [15:0]  ring_out;
  logic         ring_out_frame;
  logic [255:0] pt_out_data;
  logic [7:0]   pt_out_ctrl;
  logic [127:0] pkt_data;
  logic         pkt_valid;
  logic         pkt_sop;
  logic         pkt_eop;
  logic [3:0]   pkt_empty;
  logic [19:0]  scan_out;

  for (genvar domain = 0; domain < 6; domain++) begin : g_clock
    initial begin
      #(0.13 * domain);
      forever #(half_period_ns[domain]) clocks[domain] = ~clocks[domain];
    end
  end

  kemenche_gdm dut (
    .rx_clk0        (clocks[0]),
    .rx_clk1        (clocks[1]),
    .rx_clk2        (clocks[2]),
    .rx_clk3        (clocks[3]),
    .rx_rst_n0      (resets_n[0]),
    .rx_rst_n1      (resets_n[1]),
    .rx_rst_n2      (resets_n[2]),
    .rx_rst_n3      (resets_n[3]),
    .rx_data0       (64'd0),
    .rx_data1       (64'd0),
    .rx_data2       (64'd0),
    .rx_data3       (64'd0),
    .core_clk       (clocks[5]),
    .core_rst_n     (resets_n[5]),
    .ring_clk       (clocks[4]),
    .ring_rst_n     (resets_n[4]),
    .ring_in        (16'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .pt_in_data     (256'd0),
    .pt_in_ctrl     (8'd0),
    .pt_out_data    (pt_out_data),
    .pt_out_ctrl    (pt_out_ctrl),
    .pkt_data       (pkt_data),
    .pkt_valid      (pkt_valid),
    .pkt_sop        (pkt_sop),
    .pkt_eop        (pkt_eop),
    .pkt_empty      (pkt_empty),
    .pkt_ready      (1'b1),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // unknown samples of each output
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  real last_unknown_ns [OUTPUTS];

  function automatic void note(int index, logic unknown);
    samples[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      last_unknown_ns[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  // Outputs are sampled at the falling edge of their own clock, so the first sample lies in the cycle that ends at
  // the fifth rising edge after the reset port rises.
  logic [5:0] checking = '0;
  int released = 0;
  bit done = 1'b0;

  for (genvar domain = 0; domain < 6; domain++) begin : g_domain
    initial begin
      repeat (RESET_CYCLES) @(posedge clocks[domain]);
      @(negedge clocks[domain]);
      resets_n[domain] = 1'b1;
      repeat (4) @(posedge clocks[domain]);
      checking[domain] = 1'b1;
      repeat (RUN_CYCLES) @(posedge clocks[domain]);
      released++;
    end

    always @(negedge clocks[domain]) begin
      if (checking[domain] && !done) begin
        if (domain < 4) begin
          note(6, $isunknown(scan_out[domain]));
        end else if (domain == 4) begin
          note(5, $isunknown(ring_out_frame));
          note(6, $isunknown(scan_out[4]));
          note(9, $isunknown(ring_out));
        end else begin
          note(0, $isunknown(pkt_valid));
          note(1, $isunknown(pkt_sop));
          note(2, $isunknown(pkt_eop));
          note(3, $isunknown(pkt_empty));
          note(4, $isunknown(pt_out_ctrl));
          note(6, $isunknown(scan_out[19:5]));
          note(7, $isunknown(pkt_data));
          note(8, $isunknown(pt_out_data));
        end
      end
    end
  end

  // verdict
  initial begin
    int failed;

    wait (released == 6);
    done = 1'b1;
    failed = 0;
    $display("core period %0.4f ns", 2.0 * half_period_ns[5]);
    for (int index = 0; index < OUTPUTS; index++) begin
      string kind;
      string outcome;

      kind = index < CONTROL_OUTPUTS ? "control" : "data";
      if (samples[index] == 0) begin
        outcome = "FAIL";
        failed++;
      end else if (unknowns[index] == 0) begin
        outcome = "PASS";
      end else if (index < CONTROL_OUTPUTS) begin
        outcome = "FAIL";
        failed++;
      end else begin
        outcome = "REPORTED";
      end
      if (unknowns[index] == 0) begin
        $display("%s %s samples %0d unknown 0 %s", kind, OUTPUT_NAMES[index], samples[index], outcome);
      end else begin
        $display("%s %s samples %0d unknown %0d from %0.3f ns to %0.3f ns %s", kind, OUTPUT_NAMES[index],
                 samples[index], unknowns[index], first_unknown_ns[index], last_unknown_ns[index], outcome);
      end
    end
    if (failed != 0) begin
      $error("%0d outputs unknown after reset", failed);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

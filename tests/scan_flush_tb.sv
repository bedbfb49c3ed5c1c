`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 20;
  localparam int FILL_GAP = 8;
  localparam real HALF_PERIOD_NS = 5.0;

  // clocks of the shift mode, all at 100 MHz
  // Each domain gets its own phase, because the domains are asynchronous in shift as well.
  logic [5:0] clocks = '0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  for (genvar domain = 0; domain < 6; domain++) begin : g_clock
    initial begin
      #(0.7 * domain);
      forever #(HALF_PERIOD_NS) clocks[domain] = ~clocks[domain];
    end
  end

  kemenche_gdm dut (
    .rx_clk0        (clocks[0]),
    .rx_clk1        (clocks[1]),
    .rx_clk2        (clocks[2]),
    .rx_clk3        (clocks[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (64'd0),
    .rx_data1       (64'd0),
    .rx_data2       (64'd0),
    .rx_data3       (64'd0),
    .core_clk       (clocks[5]),
    .core_rst_n     (core_rst_n),
    .ring_clk       (clocks[4]),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (16'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (),
    .ring_out_frame (),
    .pt_in_data     (256'd0),
    .pt_in_ctrl     (8'd0),
    .pt_out_data    (),
    .pt_out_ctrl    (),
    .pkt_data       (),
    .pkt_valid      (),
    .pkt_sop        (),
    .pkt_eop        (),
    .pkt_empty      (),
    .pkt_ready      (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // resets from their ports
  logic start = 1'b0;

  initial begin
    #(20 * HALF_PERIOD_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    #(8 * HALF_PERIOD_NS);
    start = 1'b1;
  end

  // A test input only: +reset_pulse_ns=N pulls core_rst_n low for one shift period N ns after shift starts, which the
  // monitor below must refuse.
  int reset_pulse_ns;

  initial begin
    if ($value$plusargs("reset_pulse_ns=%d", reset_pulse_ns)) begin
      wait (start);
      #(reset_pulse_ns);
      core_rst_n = 1'b0;
      #(2 * HALF_PERIOD_NS);
      core_rst_n = 1'b1;
    end
  end

  // The shift constraints hold every reset inactive, so a reset seen asserted while the chains shift fails the flush.
  int reset_errors = 0;

  always @(core_rst_n or ring_rst_n or rx_rst_n) begin
    if (start && finished < CHAINS && !(core_rst_n && ring_rst_n && &rx_rst_n)) begin
      $display("reset asserted during shift at %0t: core_rst_n %b ring_rst_n %b rx_rst_n %b", $time, core_rst_n,
               ring_rst_n, rx_rst_n);
      reset_errors++;
    end
  end

  // one shifter and checker a chain
  // The chain is first filled with 0011 repeated, then a lone one follows after FILL_GAP zeros. The last one seen at
  // scan_out gives the measured length whatever the expected one.
  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int measured [CHAINS];
  int finished = 0;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < length[chain]) begin
      return logic'((cycle / 2) % 2);
    end
    return logic'(cycle == length[chain] + FILL_GAP);
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int DOMAIN = chain < 5 ? chain : 5;

    initial begin
      int cycles;
      logic expected;
      logic seen;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $error("chain %0d: no +length%0d or +invert%0d", chain, chain, chain);
        $display("BENCH FAIL");
        $finish;
      end
      measured[chain] = -1;
      cycles = 2 * length[chain] + FILL_GAP + 8;
      wait (start);

      for (int cycle = 0; cycle <= cycles; cycle++) begin
        @(negedge clocks[DOMAIN]);
        if (cycle >= length[chain]) begin
          seen = scan_out[chain] ^ logic'(invert[chain]);
          expected = pattern(chain, cycle - length[chain]);
          if (seen !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected ^ logic'(invert[chain]));
            end
            errors[chain]++;
          end
          if (seen === 1'b1 && cycle >= length[chain] + FILL_GAP) begin
            measured[chain] = cycle - length[chain] - FILL_GAP;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      finished++;
    end
  end

  // verdict
  initial begin
    int failed;

    wait (start);
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;

      passed = errors[chain] == 0 && measured[chain] == length[chain];
      failed += int'(!passed);
      $display("chain %0d length %0d invert %0d measured %0d errors %0d %s", chain, length[chain], invert[chain],
               measured[chain], errors[chain], passed ? "PASS" : "FAIL");
    end
    if (failed != 0 || reset_errors != 0) begin
      $error("%0d chains failed to shift, %0d reset assertions during shift", failed, reset_errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * HALF_PERIOD_NS * 3000);
    $error("watchdog: the flush did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int SEGMENT = LONGEST + 16;
  localparam int PATTERN = 4 * SEGMENT;
  localparam int CYCLES = PATTERN + LONGEST;

  // one tester source drives both clock pins
  logic test_clock = 1'b0;
  always #(PERIOD_NS / 2.0) test_clock = ~test_clock;

  logic reset_n;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  mica_ssc dut (
    .clk(test_clock),
    .pclk(test_clock),
    .rst_n(reset_n),
    .presetn(reset_n),
    .scan_en(scan_enable),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_i(4'd0),
    .smp_q(4'd0),
    .prm_valid(1'b0),
    .prm_first(1'b0),
    .prm_last(1'b0),
    .prm_data(64'd0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .prm_ready(),
    .res_valid(),
    .res_i(),
    .res_q(),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr()
  );

  bit pattern [CHAINS][CYCLES];
  int walking_one [CHAINS];
  int walking_zero [CHAINS];
  int first_known [CHAINS];
  int one_seen [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unsigned seed = 1;
  int failed;
  int bits;
  int functional_high;

  // Each chain gets a walking one, a walking zero and random bits, with the walking bits at
  // positions of its own, so that a link into another chain shows as well as a wrong length.
  task automatic make_patterns(int unsigned seed);
    int unsigned state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      walking_one[chain] = 8 + 3 * chain;
      walking_zero[chain] = SEGMENT + 8 + 5 * chain;
      for (int t = 0; t < CYCLES; t++) begin
        if (t < SEGMENT)
          pattern[chain][t] = (t == walking_one[chain]);
        else if (t < 2 * SEGMENT)
          pattern[chain][t] = (t != walking_zero[chain]);
        else begin
          state = state * 1664525 + 1013904223;
          pattern[chain][t] = state[31];
        end
      end
    end
  endtask

  function automatic logic expected(int chain, int t);
    return pattern[chain][t - CHAIN_FLOPS[chain] + 1] ^ CHAIN_INVERTS[chain];
  endfunction

  initial begin
    reset_n = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    // the resets are held steady while the chains shift, released unless +reset_asserted
    if ($test$plusargs("reset_asserted"))
      reset_n = 1'b0;
    make_patterns(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      one_seen[chain] = -1;
    end

    // sample 3 ns after each shift edge, then drive the next bit
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][t];
      @(posedge test_clock);
      #(PERIOD_NS * 0.3);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = t;
        if (one_seen[chain] < 0 && t < SEGMENT + CHAIN_FLOPS[chain] - 1 && scan_out[chain] === !CHAIN_INVERTS[chain])
          one_seen[chain] = t;
        if (t >= CHAIN_FLOPS[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== expected(chain, t)) begin
            if (mismatches[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, t, scan_out[chain], expected(chain, t));
            mismatches[chain]++;
          end
        end
      end
    end

    // with scan_en low the chains capture, and every scan_out must stay low
    scan_enable = 1'b0;
    for (int t = 0; t < 16; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'b1;
      @(posedge test_clock);
      #(PERIOD_NS * 0.3);
      if (scan_out !== '0)
        functional_high++;
    end

    // a chain's length shows twice: shifts until its output is known, and shifts of the walking one
    $display("chain  flops  inverts  to known  one took  checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %8d  %8d  %7d  %10d", chain, CHAIN_FLOPS[chain], CHAIN_INVERTS[chain],
               first_known[chain] + 1, one_seen[chain] - walking_one[chain] + 1, checked[chain], mismatches[chain]);
      bits += checked[chain];
      if (mismatches[chain] || first_known[chain] + 1 != CHAIN_FLOPS[chain]
          || one_seen[chain] - walking_one[chain] + 1 != CHAIN_FLOPS[chain])
        failed++;
    end
    $display("scan_out not low in %0d of 16 cycles with scan_en low", functional_high);
    if (failed || functional_high)
      $error("SCAN FAIL: %0d of %0d chains, %0d cycles with scan_out high, seed %0d, resets %s", failed, CHAINS,
             functional_high, seed, reset_n ? "released" : "asserted");
    else
      $display("SCAN PASS: %0d chains, %0d bits checked, seed %0d, resets %s", CHAINS, bits, seed, reset_n ? "released" : "asserted");
    $finish;
  end

endmodule

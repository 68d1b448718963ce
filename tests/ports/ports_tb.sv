`ifndef PORTS_TOP
`define PORTS_TOP mica_ssc
`endif

module ports_tb;
  timeunit 1ns;
  timeprecision 1fs;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic smp_valid;
  logic [3:0] smp_i;
  logic [3:0] smp_q;
  logic res_valid;
  logic [7:0] res_i;
  logic [7:0] res_q;
  logic prm_valid;
  logic prm_first;
  logic prm_last;
  logic [63:0] prm_data;
  logic prm_ready;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `PORTS_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .res_valid(res_valid),
    .res_i(res_i),
    .res_q(res_q),
    .prm_valid(prm_valid),
    .prm_first(prm_first),
    .prm_last(prm_last),
    .prm_data(prm_data),
    .prm_ready(prm_ready),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] LATE_COUNT = 12'h014;
  localparam logic [11:0] REPLACE_COUNT = 12'h018;
  localparam logic [11:0] FORMAT_COUNT = 12'h01C;
  localparam logic [11:0] UNMAPPED = 12'h028;
  localparam logic [31:0] CONTROL_RESET = 32'h0008_0501;

  // power-up: pclk stands still until PCLK_START
  localparam longint PRESETN_RISE_FS = 64'd19_300_000;
  localparam longint PCLK_START_FS = 64'd143_700_000;
  localparam longint PCLK_FS = 64'd10_000_000;

  // The APB side learns of the core's release through its own synchronizer, so accesses wait for the
  // seventh pclk edge after pclk starts.
  localparam longint APB_START_FS = PCLK_START_FS + 8 * PCLK_FS;

  // core time base: rst_n rises a quarter cycle after edge CORE_RISE, the first strobe is sampled at
  // edge FIRST_STROBE, and the residual of sample 0 leaves 16,400 cycles after it
  localparam int CORE_RISE = 20;
  localparam int FIRST_STROBE = 43;
  localparam int FIRST_RESIDUAL = FIRST_STROBE + 16400;
  localparam logic [3:0] SAMPLE_I = 4'd7;
  localparam logic [3:0] SAMPLE_Q = 4'b1000;
  localparam int CASE_PERIODS = 24;

  // The interface gives no cycle for the end of a hold after the activation. The bench allows the 8 edges
  // in which the pending flag may follow the visit, and one more for the flop that drives prm_ready.
  localparam int RELEASE_CYCLES = 8;

  // in the order in which they run
  localparam string TEST_NAMES[5] = '{"c", "b", "d", "e", "a"};

  string tests;
  real period_ns;
  longint clock_fs;
  int lanes;
  logic [31:0] id_value;

  int cycle;
  int failures[string];
  int checks[string];

  // outcome bookkeeping
  function automatic logic selected(input string name);
    for (int at = 0; at < tests.len(); at++) begin
      if (tests.substr(at, at) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic expect_true(input string name, input logic condition, input string text);
    checks[name]++;
    if (condition !== 1'b1) begin
      failures[name]++;
      if (failures[name] <= 20) $display("PORTS ERROR %s (cycle %0d): %s", name, cycle, text);
    end
  endtask

  // clocks
  // cycle n ends at clk edge n, and the first edge is edge 0
  always @(posedge clk) cycle = cycle + 1;

  // the middle of a cycle where a task last waited
  realtime middle_time;

  task automatic next_negedge();
    @(negedge clk);
    middle_time = $realtime;
  endtask

  // wait for the middle of cycle n
  task automatic at_cycle(input int n, input string name);
    if (cycle == n && middle_time == $realtime) return;
    if (cycle > n || cycle == n && clk === 1'b0) expect_true(name, 1'b0, $sformatf("cycle %0d has passed", n));
    wait (cycle >= n);
    next_negedge();
  endtask

  // sample strobes
  initial begin
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    forever begin
      @(negedge clk);
      if (cycle >= FIRST_STROBE && (cycle - FIRST_STROBE) % 16 == 0) begin
        smp_valid = 1'b1;
        smp_i = SAMPLE_I;
        smp_q = SAMPLE_Q;
      end else begin
        smp_valid = 1'b0;
        smp_i = '0;
        smp_q = '0;
      end
    end
  end

  // APB master, driven at the falling edge of pclk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output logic done);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 32'd0;
    @(negedge pclk);
    apb_enable = 1'b1;
    done = 1'b0;
    waited = 0;
    while (!done && waited < 12) begin
      @(negedge pclk);
      waited++;
      if (apb_ready === 1'b1) begin
        done = 1'b1;
        rdata = apb_rdata;
        slverr = apb_slverr;
      end
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
  endtask

  task automatic apb_read(input string name, input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    logic done;
    apb_access(1'b0, address, 32'd0, rdata, slverr, done);
    expect_true(name, done, $sformatf("read of 0x%03h never completed", address));
    expect_true(name, slverr === 1'b0, $sformatf("read of 0x%03h completed with apb_slverr %b", address, slverr));
  endtask

  task automatic apb_write_register(input string name, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    logic done;
    apb_access(1'b1, address, wdata, rdata, slverr, done);
    expect_true(name, done && slverr === 1'b0, $sformatf("write of 0x%03h failed (done %b, slverr %b)", address, done, slverr));
  endtask

  function automatic logic apb_quiet();
    return apb_ready === 1'b0 && apb_slverr === 1'b0 && apb_rdata === 32'd0;
  endfunction

  // test c: power-up with pclk standing still
  task automatic power_up_checks();
    longint now_fs;
    logic [31:0] rdata;
    now_fs = 0;
    #100ps;
    now_fs = 100_000;
    while (now_fs < APB_START_FS) begin
      expect_true("c", apb_quiet(), $sformatf("APB outputs ready %b slverr %b rdata %h at power-up", apb_ready,
                                              apb_slverr, apb_rdata));
      if (cycle < CORE_RISE)
        expect_true("c", prm_ready === 1'b0 && res_valid === 1'b0 && res_i === 8'd0 && res_q === 8'd0,
                    $sformatf("core outputs prm_ready %b res_valid %b res_i %h res_q %h in the power-up reset",
                              prm_ready, res_valid, res_i, res_q));
      #250ps;
      now_fs += 250_000;
    end
    apb_read("c", ID, rdata);
    expect_true("c", rdata === id_value, $sformatf("ID read 0x%08h after power-up", rdata));
  endtask

  // test b: presetn falls 100 ps after the pclk edge that raises apb_ready, for width_fs
  task automatic apb_reset_case(input logic [11:0] address, input logic [31:0] expected, input logic expected_error,
                                input longint width_fs);
    int waited;
    logic found;
    logic [31:0] rdata;
    logic released;
    string what;
    what = $sformatf("read of 0x%03h, presetn low %0d ps", address, width_fs / 1000);

    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    found = 1'b0;
    waited = 0;
    while (!found && waited < 12) begin
      @(posedge pclk);
      #50ps;
      waited++;
      found = apb_ready === 1'b1;
    end
    expect_true("b", found, {what, ": no completion"});
    if (!found) return;
    expect_true("b", apb_slverr === expected_error && (expected_error || apb_rdata === expected),
                $sformatf("%s: completion with slverr %b rdata %h", what, apb_slverr, apb_rdata));

    // the access is abandoned with the reset
    #50ps;
    presetn = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    #10ps;
    expect_true("b", apb_quiet(), $sformatf("%s: ready %b slverr %b rdata %h just after the fall", what, apb_ready,
                                            apb_slverr, apb_rdata));
    released = 1'b0;
    fork
      begin
        #((width_fs - 10_000) * 1fs);
        presetn = 1'b1;
        released = 1'b1;

        // an access in the first cycle after the release
        apb_read("b", ID, rdata);
        expect_true("b", rdata === id_value, $sformatf("%s: ID read 0x%08h after the release", what, rdata));
      end
      begin
        @(posedge pclk);
        expect_true("b", apb_quiet(), $sformatf("%s: ready %b slverr %b rdata %h at the next pclk edge", what,
                                                apb_ready, apb_slverr, apb_rdata));
      end
      while (!released) begin
        #100ps;
        expect_true("b", apb_quiet(), $sformatf("%s: ready %b slverr %b rdata %h in the reset", what, apb_ready,
                                                apb_slverr, apb_rdata));
      end
    join
  endtask

  task automatic apb_reset_checks();
    longint widths[5] = '{64'd1_000_000, 64'd3_000_000, 64'd7_000_000, 64'd12_000_000, 64'd30_000_000};
    foreach (widths[at]) begin
      apb_reset_case(ID, id_value, 1'b0, widths[at]);
      apb_reset_case(CONTROL, CONTROL_RESET, 1'b0, widths[at]);
      apb_reset_case(UNMAPPED, 32'd0, 1'b1, widths[at]);
    end
  endtask

  // test d: the last beat of a second set against the start of the due window of a pending set
  typedef struct {
    int slot;
    int channel;
    logic in_window;
    int period;
    int window_start;
    int activation;
    int offered;
    int taken;
  } stream_case;

  stream_case cases[$];
  logic stream_watch;
  int held_first;
  int held_last;
  int held_taken;

  function automatic logic [63:0] header(input int channel, input logic [15:0] stamp);
    return {32'd0, stamp, 10'd0, 6'(channel)};
  endfunction

  // offer a beat from cycle n until it is transferred; returns the edge of the transfer
  task automatic offer_beat(input logic first, input logic last, input logic [63:0] data, input int n,
                            input int limit, output int taken, input string name = "d");
    at_cycle(n, name);
    prm_valid = 1'b1;
    prm_first = first;
    prm_last = last;
    prm_data = data;
    taken = -1;
    while (taken < 0 && cycle <= n + limit) begin
      if (prm_ready === 1'b1) taken = cycle;
      else next_negedge();
    end
    next_negedge();
    prm_valid = 1'b0;
    prm_first = 1'b0;
    prm_last = 1'b0;
    prm_data = '0;
  endtask

  task automatic send_set(input int channel, input logic [15:0] stamp, input int n, output int taken);
    int edge_taken;
    offer_beat(1'b1, 1'b0, header(channel, stamp), n, 4, edge_taken);
    offer_beat(1'b0, 1'b0, 64'd0, cycle, 4, edge_taken);
    offer_beat(1'b0, 1'b0, 64'd0, cycle, 4, edge_taken);
    offer_beat(1'b0, 1'b1, 64'd0, cycle, 4, taken);
    expect_true("d", taken >= 0, $sformatf("set for channel %0d not taken", channel));
  endtask

  // prm_ready in test d: low from the window start to the activation, open up to the transfer of the
  // held beat, high in every other cycle
  always @(negedge clk) begin
    if (stream_watch) begin
      if (cycle >= held_first && cycle <= held_last)
        expect_true("d", prm_ready === 1'b0, $sformatf("prm_ready %b in cycle %0d, inside the hold %0d to %0d", prm_ready,
                                                    cycle, held_first, held_last));
      else if (!(cycle > held_last && (held_taken < 0 || cycle <= held_taken)))
        expect_true("d", prm_ready === 1'b1, $sformatf("prm_ready %b in cycle %0d", prm_ready, cycle));
    end
  end

  task automatic stream_checks();
    logic [31:0] rdata;
    int first_period;
    int replaced;
    int failed_before;
    int taken;
    int start;
    int settle;
    logic [15:0] stamp;

    // channels: for each slot, one whose last beat comes in the window and one a cycle before it
    for (int slot = 0; slot < 16; slot++) begin
      for (int variant = 0; variant < 2; variant++) begin
        stream_case item;
        item.slot = slot;
        item.channel = 16 * ((slot + variant) % lanes) + slot;
        item.in_window = variant == 0;
        cases.push_back(item);
      end
    end
    foreach (cases[index]) apb_write_register("d", 12'h400 + 12'(16 * cases[index].channel), 32'd1);

    // pending sets, each due from slot 0 of its case's period, activated two periods later
    start = cycle + 2;
    first_period = (start + 4 * cases.size() + 64 - FIRST_STROBE) / 16 + 2;
    foreach (cases[index]) begin
      cases[index].period = first_period + CASE_PERIODS * index;
      cases[index].window_start = FIRST_STROBE + 16 * cases[index].period + 1;
      cases[index].activation = FIRST_STROBE + 16 * (cases[index].period + 2) + cases[index].slot;
      cases[index].offered = cases[index].in_window ? cases[index].window_start : cases[index].window_start - 1;
    end
    held_first = -1;
    held_last = -2;
    held_taken = -1;
    at_cycle(start, "d");
    stream_watch = 1'b1;
    foreach (cases[index]) begin
      send_set(cases[index].channel, 16'(cases[index].period - 1020), cycle, taken);
    end

    replaced = 0;
    foreach (cases[index]) begin
      stream_case item;
      string what;
      item = cases[index];
      what = $sformatf("channel %0d (slot %0d), last beat in cycle %0d, window from %0d, activation %0d",
                       item.channel, item.slot, item.offered, item.window_start, item.activation);
      stamp = 16'(item.period - 1020 + 4096);
      failed_before = failures["d"];
      if (item.in_window) begin
        held_first = item.window_start;
        held_last = item.activation;
        held_taken = -1;
      end
      offer_beat(1'b1, 1'b0, header(item.channel, stamp), item.window_start - 12, 0, taken);
      expect_true("d", taken == item.window_start - 12, {what, ": header not taken at once"});
      offer_beat(1'b0, 1'b0, 64'd0, item.window_start - 11, 0, taken);
      expect_true("d", taken == item.window_start - 11, {what, ": beat 1 not taken at once"});
      offer_beat(1'b0, 1'b0, 64'd0, item.window_start - 10, 0, taken);
      expect_true("d", taken == item.window_start - 10, {what, ": beat 2 not taken at once"});
      offer_beat(1'b0, 1'b1, 64'd0, item.offered, item.activation + RELEASE_CYCLES - item.offered + 1, taken);
      cases[index].taken = taken;
      if (item.in_window) begin
        held_taken = taken;
        expect_true("d", taken != item.offered, $sformatf("%s: last beat taken in the first cycle of the window", what));
        expect_true("d", taken > item.activation && taken <= item.activation + 1 + RELEASE_CYCLES,
                    $sformatf("%s: last beat taken at edge %0d", what, taken));
        $display("FIGURE release_cycles slot %0d channel %0d %0d", item.slot, item.channel, taken - item.activation);
      end else begin
        expect_true("d", taken == item.offered, $sformatf("%s: last beat taken at edge %0d", what, taken));
      end

      // counters and flags once the set is judged and the visit is past
      settle = (taken > item.activation ? taken : item.activation) + 24;
      at_cycle(settle, "d");
      // each case is held to its own count, so that a miss does not spill into the next
      apb_read("d", REPLACE_COUNT, rdata);
      expect_true("d", rdata === 32'(replaced + !item.in_window), $sformatf("%s: REPLACE_COUNT %0d, expected %0d", what,
                                                                        rdata, replaced + !item.in_window));
      replaced = rdata;
      apb_read("d", 12'h408 + 12'(16 * item.channel), rdata);
      if (item.in_window)
        expect_true("d", rdata[2:0] === 3'b011, $sformatf("%s: flags %b, expected active and pending", what, rdata[3:0]));
      else
        expect_true("d", rdata[2:0] === 3'b010, $sformatf("%s: flags %b, expected pending and not active", what,
                                                          rdata[3:0]));
      held_first = -1;
      held_last = -2;
      held_taken = -1;
      $display("PORTS CASE d slot %0d channel %0d last beat %s %s", item.slot, item.channel,
               item.in_window ? "in the window" : "a cycle before it", failures["d"] == failed_before ? "PASS" : "FAIL");
    end
    stream_watch = 1'b0;

    apb_read("d", LATE_COUNT, rdata);
    expect_true("d", rdata === 32'd0, $sformatf("LATE_COUNT %0d", rdata));
    apb_read("d", FORMAT_COUNT, rdata);
    expect_true("d", rdata === 32'd0, $sformatf("FORMAT_COUNT %0d", rdata));

    // Cancellation goes off for the rest of the run, because the held channels are active and their
    // gain updates would move the residual that test a reads.
    apb_write_register("d", CONTROL, CONTROL_RESET & ~32'd1);
  endtask

  // test e: a second set for a channel while the channel's first set, not due, is posted
  localparam int PAUSES[5] = '{1, 3, 5, 7, 9};
  localparam int STAMP_AHEAD = 400;
  localparam int SECOND_LAST = 24;

  logic replace_watch;
  int first_end;

  // no set in this test is ever due, so the stream must never stall
  always @(negedge clk) begin
    if (replace_watch)
      expect_true("e", prm_ready === 1'b1, $sformatf("prm_ready %b in cycle %0d, %0d cycles after a first set ended",
                                                  prm_ready, cycle, cycle - first_end));
  end

  task automatic replace_checks();
    logic [31:0] rdata;
    logic [31:0] replaced;
    logic [31:0] late;
    logic [31:0] format;
    int channels[$];
    int pauses[$];
    int failed_before;
    int taken;
    int start;
    logic [15:0] stamp;

    // each lane takes every pause, on its own channel
    foreach (PAUSES[index]) begin
      for (int lane = 0; lane < lanes; lane++) begin
        channels.push_back(16 * lane + 3 * index + lane);
        pauses.push_back(PAUSES[index]);
      end
    end

    // disabled, so that no pending set is left from an earlier test and no activation changes a residual
    foreach (channels[index]) apb_write_register("e", 12'h400 + 12'(16 * channels[index]), 32'd0);
    apb_read("e", REPLACE_COUNT, replaced);
    apb_read("e", LATE_COUNT, late);
    apb_read("e", FORMAT_COUNT, format);

    first_end = 0;
    at_cycle(cycle + 2, "e");
    replace_watch = 1'b1;
    foreach (channels[index]) begin
      string what;
      failed_before = failures["e"];
      what = $sformatf("channel %0d, pause %0d", channels[index], pauses[index]);
      start = cycle + 1;

      // first set, stamped well ahead of the current visit
      stamp = 16'((start - FIRST_STROBE - 1) / 16 - 1023 + 1 + STAMP_AHEAD);
      offer_beat(1'b1, 1'b0, header(channels[index], stamp), start, 0, taken, "e");
      offer_beat(1'b0, 1'b0, 64'd0, start + 1, 0, taken, "e");
      offer_beat(1'b0, 1'b0, 64'd0, start + 2, 0, taken, "e");
      offer_beat(1'b0, 1'b1, 64'd0, start + 3, 0, taken, "e");
      expect_true("e", taken == start + 3, {what, ": first set not taken at once"});
      first_end = start + 3;

      // second set from the next cycle, its middle beats after the pause and its last beat well after the post
      offer_beat(1'b1, 1'b0, header(channels[index], stamp + 16'd16), first_end + 1, 0, taken, "e");
      expect_true("e", taken == first_end + 1, {what, ": header of the second set not taken at once"});
      offer_beat(1'b0, 1'b0, 64'd0, first_end + 1 + pauses[index], 0, taken, "e");
      expect_true("e", taken == first_end + 1 + pauses[index], {what, ": beat 1 of the second set not taken at once"});
      offer_beat(1'b0, 1'b0, 64'd0, first_end + 2 + pauses[index], 0, taken, "e");
      expect_true("e", taken == first_end + 2 + pauses[index], {what, ": beat 2 of the second set not taken at once"});
      offer_beat(1'b0, 1'b1, 64'd0, first_end + SECOND_LAST, 0, taken, "e");
      expect_true("e", taken == first_end + SECOND_LAST, {what, ": last beat of the second set not taken at once"});

      // one replacement for the case, once the counter has taken it
      at_cycle(first_end + SECOND_LAST + 12, "e");
      apb_read("e", REPLACE_COUNT, rdata);
      expect_true("e", rdata === replaced + 32'd1, $sformatf("%s: REPLACE_COUNT %0d, expected %0d", what, rdata,
                                                           replaced + 32'd1));
      replaced = rdata;
      $display("PORTS CASE e lane %0d channel %0d pause %0d %s", channels[index] / 16, channels[index], pauses[index],
               failures["e"] == failed_before ? "PASS" : "FAIL");
    end
    replace_watch = 1'b0;

    foreach (channels[index]) begin
      apb_read("e", 12'h408 + 12'(16 * channels[index]), rdata);
      expect_true("e", rdata[2:0] === 3'b010, $sformatf("channel %0d: flags %b, expected pending and not active",
                                                        channels[index], rdata[3:0]));
    end
    apb_read("e", LATE_COUNT, rdata);
    expect_true("e", rdata === late, $sformatf("LATE_COUNT %0d, %0d before the test", rdata, late));
    apb_read("e", FORMAT_COUNT, rdata);
    expect_true("e", rdata === format, $sformatf("FORMAT_COUNT %0d, %0d before the test", rdata, format));
  endtask

  // test a: rst_n falls 80 ps after an edge at which res_valid rises, while a beat is offered
  task automatic core_reset_checks();
    int fall;
    int rise;
    fall = FIRST_RESIDUAL - 1;
    while (fall < cycle + 2) fall += 16;
    rise = fall + 20;
    wait (cycle > fall);
    #30ps;
    prm_valid = 1'b1;
    prm_first = 1'b1;
    prm_last = 1'b0;
    prm_data = header(0, 16'd100);
    #20ps;
    expect_true("a", prm_ready === 1'b1 && res_valid === 1'b1, $sformatf(
                "before the fall: prm_ready %b res_valid %b, both must be high", prm_ready, res_valid));
    expect_true("a", res_i === 8'(8 * 7) && res_q === 8'(-64), $sformatf(
                "residual i %0d q %0d, expected 56 and -64", $signed(res_i), $signed(res_q)));
    #30ps;
    rst_n = 1'b0;
    #10ps;
    expect_true("a", prm_ready === 1'b0, $sformatf("prm_ready %b just after the fall of rst_n", prm_ready));
    expect_true("a", res_valid === 1'b0 && res_i === 8'd0 && res_q === 8'd0, $sformatf(
                "res_valid %b res_i %h res_q %h just after the fall of rst_n", res_valid, res_i, res_q));
    #((clock_fs - 120_000 - 20_000) * 1fs);
    expect_true("a", prm_ready === 1'b0, $sformatf("prm_ready %b just before the next edge, a beat would be taken",
                                                   prm_ready));
    @(posedge clk);
    #50ps;
    prm_valid = 1'b0;
    prm_first = 1'b0;
    prm_data = '0;

    // in reset and after the release; rst_n rises a quarter cycle after edge rise
    fork
      begin
        wait (cycle > rise);
        #((clock_fs / 4) * 1fs);
        rst_n = 1'b1;
      end
    join_none
    for (int n = fall + 2; n <= rise + 24; n++) begin
      at_cycle(n, "a");
      expect_true("a", res_valid === 1'b0 && res_i === 8'd0 && res_q === 8'd0, $sformatf(
                  "res_valid %b res_i %h res_q %h in cycle %0d after the core reset", res_valid, res_i, res_q, n));
      // prm_ready rises at the third edge after the release
      if (n <= rise + 3)
        expect_true("a", prm_ready === 1'b0, $sformatf("prm_ready %b in cycle %0d of the core reset", prm_ready, n));
      else
        expect_true("a", prm_ready === 1'b1, $sformatf("prm_ready %b in cycle %0d after the release", prm_ready, n));
    end
  endtask

  // run
  initial begin
    longint half_fs;
    if (!$value$plusargs("tests=%s", tests)) tests = "cbdea";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9546;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 4;
    if (!$value$plusargs("id=%h", id_value)) id_value = 32'h55C0_0003 | (32'(lanes) << 8);
    clock_fs = longint'($rtoi(period_ns * 1.0e6 + 0.5));
    foreach (TEST_NAMES[at]) begin
      failures[TEST_NAMES[at]] = 0;
      checks[TEST_NAMES[at]] = 0;
    end
    half_fs = clock_fs / 2;
    $display("PORTS RUN tests %s, %0d lanes, ID 0x%08h, clk %0d fs", tests, lanes, id_value, clock_fs);

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    prm_valid = 1'b0;
    prm_first = 1'b0;
    prm_last = 1'b0;
    prm_data = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    stream_watch = 1'b0;
    replace_watch = 1'b0;
    held_first = -1;
    held_last = -2;
    held_taken = -1;

    fork
      forever #(half_fs * 1fs) clk = ~clk;
      begin
        #(PCLK_START_FS * 1fs);
        forever begin
          pclk = ~pclk;
          #((PCLK_FS / 2) * 1fs);
        end
      end
      begin
        #(PRESETN_RISE_FS * 1fs);
        presetn = 1'b1;
      end
      begin
        wait (cycle > CORE_RISE);
        #((clock_fs / 4) * 1fs);
        rst_n = 1'b1;
      end
    join_none

    if (selected("c")) power_up_checks();
    else #(APB_START_FS * 1fs);
    if (selected("b")) apb_reset_checks();
    if (selected("d")) stream_checks();
    if (selected("e")) replace_checks();
    if (selected("a")) core_reset_checks();
    finish_run();
  end

  // watchdog, past the last check of test a
  initial begin
    #1ns;
    #((FIRST_RESIDUAL + 20000) * clock_fs * 1fs);
    $display("PORTS ERROR watchdog: the run did not finish");
    for (int at = 0; at < tests.len(); at++) failures[tests.substr(at, at)]++;
    finish_run();
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    foreach (TEST_NAMES[at]) begin
      string name;
      name = TEST_NAMES[at];
      if (!selected(name)) continue;
      if (failures[name] > 0 || checks[name] == 0) begin
        $display("PORTS TEST %s FAIL (%0d of %0d checks failed)", name, failures[name], checks[name]);
        failed++;
      end else begin
        $display("PORTS TEST %s PASS (%0d checks)", name, checks[name]);
      end
    end
    if (failed > 0) begin
      $display("PORTS FAIL");
      $error("%0d tests failed", failed);
    end else begin
      $display("PORTS PASS");
    end
    $finish;
  endtask

endmodule

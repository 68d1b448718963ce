`timescale 1ns/1ps

module id_read_tb;

  localparam real CLOCK_PERIOD_NS = 0.9546;
  localparam real APB_PERIOD_NS = 10.0;
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL = 12'h004;
  localparam logic [31:0] CONTROL_RESET = 32'h0008_0501;
  // revision 3, the trial's bit 0 moved to its twin, with LANES = 4
  localparam logic [31:0] EXPECTED_ID = 32'h55C0_0403;
  localparam int READY_TIMEOUT = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(CLOCK_PERIOD_NS / 2.0) clk = ~clk;
  always #(APB_PERIOD_NS / 2.0) pclk = ~pclk;

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  mica_ssc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(),
    .smp_valid(1'b0),
    .smp_i(4'd0),
    .smp_q(4'd0),
    .prm_valid(1'b0),
    .prm_first(1'b0),
    .prm_last(1'b0),
    .prm_data(64'd0),
    .prm_ready(),
    .res_valid(),
    .res_i(),
    .res_q(),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  int failures;

  // Inputs change 1 ns after a pclk edge, and outputs are sampled at the edge, before the
  // register models' output delay.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          output bit completed);
    int cycles = 0;
    completed = 1'b0;
    @(posedge pclk);
    #1 apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = address;
    @(posedge pclk);
    #1 apb_enable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < READY_TIMEOUT);
    data = apb_rdata;
    error = apb_slverr;
    completed = (apb_ready === 1'b1);
    #1 apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    bit completed;
    apb_read(address, data, error, completed);
    if (!completed) begin
      $display("%s at 0x%03h: no apb_ready within %0d pclk cycles", name, address, READY_TIMEOUT);
      failures++;
    end else if (data !== expected || error !== 1'b0) begin
      $display("%s at 0x%03h reads 0x%08h, slverr %b; expected 0x%08h, slverr 0", name, address, data, error, expected);
      failures++;
    end else begin
      $display("%s at 0x%03h reads 0x%08h, slverr 0", name, address, data);
    end
  endtask

  initial begin
    repeat (8) @(posedge pclk);
    #1 rst_n = 1'b1;
    presetn = 1'b1;

    // every access is served from the seventh pclk edge after the core reset ends
    repeat (12) @(posedge pclk);

    expect_read("CONTROL", OFFSET_CONTROL, CONTROL_RESET);
    expect_read("ID", OFFSET_ID, EXPECTED_ID);
    expect_read("ID", OFFSET_ID, EXPECTED_ID);

    if (failures == 0)
      $display("TRIAL PASS: ID reads 0x%08h (revision %0d)", EXPECTED_ID, EXPECTED_ID[7:0]);
    else
      $error("TRIAL FAIL: %0d of 3 reads differ", failures);
    $finish;
  end

endmodule

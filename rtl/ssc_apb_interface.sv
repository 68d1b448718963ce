module ssc_apb_interface (
  input  logic        pclk,
  input  logic        rst,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        core_reset,
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic core_reset_seen;
  logic core_in_reset;
  logic waiting;
  logic raised;
  logic raise_next;
  logic transfer_start;
  logic ready_reg;
  logic slverr_reg;
  logic [31:0] rdata_reg;

  ssc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // core reset mark, kept until the state machine has seen it
  ssc_sync u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_reset_seen),
    .data_out (core_in_reset)
  );

  // asynchronous set, so that a core reset pulse shorter than a pclk cycle is still marked
  always_ff @(posedge pclk or posedge core_reset) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b0;
    end
  end

  // a new transfer is never taken in the cycle that completes the previous one
  assign transfer_start = apb_sel && apb_enable && !waiting && !ready_reg;

  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      request_address <= apb_addr[11:2];
      request_write <= apb_write;
      request_write_data <= apb_wdata;
    end
  end

  // Four-phase handshake, where a request waits for the previous acknowledge to fall. raised follows
  // the request as the state machine sets it, so the request is raised at most once for an access
  // and never read back here.
  always_comb begin
    raise_next = raised;
    if (transfer_start) begin
      raise_next = !core_in_reset && !acknowledge_sync;
    end else if (waiting) begin
      if (core_in_reset) begin
        raise_next = 1'b0;
      end else if (!raised) begin
        raise_next = !acknowledge_sync;
      end else if (acknowledge_sync) begin
        raise_next = 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      waiting <= 1'b0;
      raised <= 1'b0;
      ready_reg <= 1'b0;
      slverr_reg <= 1'b0;
      rdata_reg <= 32'd0;
    end else begin
      raised <= raise_next;
      ready_reg <= 1'b0;
      slverr_reg <= 1'b0;
      rdata_reg <= 32'd0;
      if (transfer_start) begin
        if (core_in_reset) begin
          ready_reg <= 1'b1;
          slverr_reg <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end else if (waiting) begin
        if (core_in_reset) begin
          waiting <= 1'b0;
          ready_reg <= 1'b1;
          slverr_reg <= 1'b1;
        end else if (raised && acknowledge_sync) begin
          waiting <= 1'b0;
          ready_reg <= 1'b1;
          slverr_reg <= response_error;
          rdata_reg <= response_read_data;
        end
      end
    end
  end

  // The outputs are zero from the moment that the APB reset rises, before the registers take it at
  // the next edge, so that no transfer completes while the interface is in reset.
  assign apb_ready = ready_reg && !rst;
  assign apb_slverr = slverr_reg && !rst;
  assign apb_rdata = rst ? 32'd0 : rdata_reg;

  // asynchronous clear, so that the core never finds a request from before its reset
  always_ff @(posedge pclk or posedge core_reset) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (rst) begin
      request <= 1'b0;
    end else begin
      request <= raise_next && !core_reset_seen;
    end
  end

endmodule

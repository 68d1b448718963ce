module mica_ssc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  output logic        res_valid,
  output logic [7:0]  res_i,
  output logic [7:0]  res_q,
  input  logic        prm_valid,
  input  logic        prm_first,
  input  logic        prm_last,
  input  logic [63:0] prm_data,
  output logic        prm_ready,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                    rst;
  logic                    apb_rst;
  logic                    apb_core_reset;

  // time base
  logic                    running;
  logic [3:0]              slot;
  logic [15:0]             sample_count;
  logic                    filled;
  logic [7:0]              sample;
  logic                    strobe_error;
  logic [LANES-1:0]        lane_running;

  // column chains
  logic [7:0]              delay_out;
  logic [LANES-1:0][7:0]   delayed;
  logic [LANES-1:0][18:0]  chain_i;
  logic [LANES-1:0][18:0]  chain_q;
  logic                    head_valid;
  logic [7:0]              head_i;
  logic [7:0]              head_q;
  logic [LANES-1:0]        residual_valid;
  logic [LANES-1:0][7:0]   residual_i;
  logic [LANES-1:0][7:0]   residual_q;
  logic                    saturation;

  // parameter staging
  logic [LANES-1:0][15:0]  activation_soon;
  logic [3:0]              query_channel;
  logic [LANES-1:0][12:0]  query_config;
  logic [LANES-1:0]        query_pending;
  logic [LANES-1:0]        set_cancel;
  logic [LANES-1:0][3:0]   set_cancel_channel;
  logic [LANES-1:0]        stage_write;
  logic                    stage_word;
  logic [3:0]              stage_channel;
  logic [63:0]             stage_data;
  logic [LANES-1:0]        stage_post;
  logic [15:0]             stage_stamp;
  logic [LANES-1:0]        stage_late;
  logic                    late_event;
  logic                    replace_event;
  logic                    format_event;

  // registers and handshake
  logic                    cancel;
  logic [3:0]              scale;
  logic [4:0]              gain_shift;
  logic [LANES-1:0][31:0]  reg_read_data;
  logic                    request;
  logic [11:2]             request_address;
  logic                    request_write;
  logic [31:0]             request_write_data;
  logic                    acknowledge;
  logic [31:0]             response_read_data;
  logic                    response_error;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  ssc_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (rst)
  );

  ssc_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_rst)
  );

  // the core reset as the APB side sees it, for a pulse of any width
  ssc_reset_sync u_core_reset_apb (
    .clk       (pclk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (apb_core_reset)
  );

  // samples in
  ssc_sample_input #(
    .LANES (LANES)
  ) u_sample_in (
    .clk               (clk),
    .rst               (rst),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .running           (running),
    .slot              (slot),
    .sample_count      (sample_count),
    .filled            (filled),
    .sample            (sample),
    .strobe_error      (strobe_error),
    .lane_running      (lane_running)
  );

  ssc_delay_buffer u_delay (
    .clk          (clk),
    .rst          (rst),
    .running      (running),
    .slot         (slot),
    .sample_count (sample_count),
    .sample       (sample),
    .delayed      (delay_out)
  );

  // replica lanes, west to east
  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic [7:0]  lane_delayed_in;
    logic [18:0] lane_chain_i_in;
    logic [18:0] lane_chain_q_in;
    logic        lane_residual_valid_in;
    logic [7:0]  lane_residual_i_in;
    logic [7:0]  lane_residual_q_in;

    if (L == 0) begin : g_west
      assign lane_delayed_in = delay_out;
      assign lane_chain_i_in = 19'd0;
      assign lane_chain_q_in = 19'd0;
    end else begin : g_chain
      assign lane_delayed_in = delayed[L-1];
      assign lane_chain_i_in = chain_i[L-1];
      assign lane_chain_q_in = chain_q[L-1];
    end

    if (L == LANES - 1) begin : g_east
      assign lane_residual_valid_in = head_valid;
      assign lane_residual_i_in = head_i;
      assign lane_residual_q_in = head_q;
    end else begin : g_broadcast
      assign lane_residual_valid_in = residual_valid[L+1];
      assign lane_residual_i_in = residual_i[L+1];
      assign lane_residual_q_in = residual_q[L+1];
    end

    ssc_lane #(
      .LANE (L)
    ) u_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .running            (lane_running[L]),
      .gain_shift         (gain_shift),
      .delayed_in         (lane_delayed_in),
      .delayed_out        (delayed[L]),
      .chain_i_in         (lane_chain_i_in),
      .chain_q_in         (lane_chain_q_in),
      .chain_i_out        (chain_i[L]),
      .chain_q_out        (chain_q[L]),
      .residual_valid_in  (lane_residual_valid_in),
      .residual_i_in      (lane_residual_i_in),
      .residual_q_in      (lane_residual_q_in),
      .residual_valid_out (residual_valid[L]),
      .residual_i_out     (residual_i[L]),
      .residual_q_out     (residual_q[L]),
      .stage_write        (stage_write[L]),
      .stage_word         (stage_word),
      .stage_channel      (stage_channel),
      .stage_data         (stage_data),
      .stage_post         (stage_post[L]),
      .stage_stamp        (stage_stamp),
      .stage_late         (stage_late[L]),
      .set_cancel         (set_cancel[L]),
      .set_cancel_channel (set_cancel_channel[L]),
      .activation_soon    (activation_soon[L]),
      .query_channel      (query_channel),
      .query_config       (query_config[L]),
      .query_pending      (query_pending[L]),
      .request            (request),
      .request_address    (request_address),
      .request_write      (request_write),
      .request_write_data (request_write_data),
      .reg_read_data      (reg_read_data[L])
    );
  end

  // residuals out, timed by the east lane's copy of the running flag
  ssc_output u_output (
    .clk            (clk),
    .rst            (rst),
    .running        (lane_running[LANES-1]),
    .filled         (filled),
    .cancel         (cancel),
    .scale          (scale),
    .delayed        (delayed[LANES-1]),
    .chain_i        (chain_i[LANES-1]),
    .chain_q        (chain_q[LANES-1]),
    .res_valid      (res_valid),
    .res_i          (res_i),
    .res_q          (res_q),
    .residual_valid (head_valid),
    .residual_i     (head_i),
    .residual_q     (head_q),
    .saturation     (saturation)
  );

  // parameter stream
  ssc_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk                     (clk),
    .rst                     (rst),
    .prm_valid               (prm_valid),
    .prm_first               (prm_first),
    .prm_last                (prm_last),
    .prm_data                (prm_data),
    .prm_ready               (prm_ready),
    .slot                    (slot),
    .sample_count            (sample_count),
    .lane_activation_soon    (activation_soon),
    .query_channel           (query_channel),
    .lane_query_config       (query_config),
    .lane_query_pending      (query_pending),
    .lane_set_cancel         (set_cancel),
    .lane_set_cancel_channel (set_cancel_channel),
    .stage_write             (stage_write),
    .stage_word              (stage_word),
    .stage_channel           (stage_channel),
    .stage_data              (stage_data),
    .stage_post              (stage_post),
    .stage_stamp             (stage_stamp),
    .stage_late              (stage_late),
    .late_event              (late_event),
    .replace_event           (replace_event),
    .format_event            (format_event)
  );

  // registers
  ssc_apb_interface u_apb (
    .pclk               (pclk),
    .rst                (apb_rst),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .core_reset         (apb_core_reset),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  ssc_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                (clk),
    .rst                (rst),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .cancel             (cancel),
    .scale              (scale),
    .gain_shift         (gain_shift),
    .sample_count       (sample_count),
    .strobe_error_event (strobe_error),
    .saturation_event   (saturation),
    .late_event         (late_event),
    .replace_event      (replace_event),
    .format_event       (format_event),
    .reg_read_data      (reg_read_data)
  );

endmodule

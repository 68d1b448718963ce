module ssc_output (
  input  logic               clk,
  input  logic               rst,
  input  logic               running,
  input  logic               filled,
  input  logic               cancel,
  input  logic [3:0]         scale,
  input  logic [7:0]         delayed,
  input  logic signed [18:0] chain_i,
  input  logic signed [18:0] chain_q,
  output logic               res_valid,
  output logic [7:0]         res_i,
  output logic [7:0]         res_q,
  output logic               residual_valid,
  output logic [7:0]         residual_i,
  output logic [7:0]         residual_q,
  output logic               saturation
);

  localparam logic signed [18:0] RESIDUAL_MAX = 19'sd127;
  localparam logic signed [18:0] RESIDUAL_MIN = -19'sd127;
  localparam logic [3:0] FIRST_SLOT = 4'd3;
  localparam logic [3:0] TAKE_SLOT = 4'd12;

  logic               running_copy;
  logic               res_valid_reg;
  logic [7:0]         res_i_reg;
  logic [7:0]         res_q_reg;
  logic [3:0]         slot;
  logic               filled_copy;
  logic               cancel_copy;
  logic [3:0]         scale_copy;
  logic [7:0]         delayed_sample;
  logic signed [18:0] chain_sum_i;
  logic signed [18:0] chain_sum_q;
  logic signed [18:0] input_i;
  logic signed [18:0] input_q;
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [19:0] doubled_i;
  logic signed [19:0] doubled_q;
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  logic signed [7:0]  rounded_i;
  logic signed [7:0]  rounded_q;
  logic               clip_i;
  logic               clip_q;
  logic               output_strobe;

  // shifted holds 2 e / 2^scale, so that one more shift after adding 1 rounds with ties upward
  function automatic logic [8:0] round_and_clip(input logic signed [19:0] shifted);
    logic signed [19:0] biased;
    logic signed [18:0] rounded;
    biased = shifted + 20'sd1;
    rounded = biased[19:1];
    if (rounded > RESIDUAL_MAX) begin
      round_and_clip = {1'b1, RESIDUAL_MAX[7:0]};
    end else if (rounded < RESIDUAL_MIN) begin
      round_and_clip = {1'b1, RESIDUAL_MIN[7:0]};
    end else begin
      round_and_clip = {1'b0, rounded[7:0]};
    end
  endfunction

  // Slot counter and settings, kept here so that the output strobe and the subtractor see no wire
  // from the far side of the die. The running flag comes in slot 2 of the first period.
  always_ff @(posedge clk) begin
    running_copy <= running;
    filled_copy <= filled;
    cancel_copy <= cancel;
    scale_copy <= scale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= FIRST_SLOT;
    end else if (running_copy) begin
      slot <= slot + 4'd1;
    end
  end

  // chain sum and delayed sample of the east column, taken in slot 12
  always_ff @(posedge clk) begin
    if (slot == TAKE_SLOT) begin
      delayed_sample <= delayed;
      chain_sum_i <= chain_i;
      chain_sum_q <= chain_q;
    end
  end

  // subtractor, slot 13
  assign input_i = {{7{delayed_sample[7]}}, delayed_sample[7:4], 8'd0};
  assign input_q = {{7{delayed_sample[3]}}, delayed_sample[3:0], 8'd0};

  always_ff @(posedge clk) begin
    difference_i <= input_i - (cancel_copy ? chain_sum_i : 19'sd0);
    difference_q <= input_q - (cancel_copy ? chain_sum_q : 19'sd0);
  end

  // requantizer, slots 14 and 15
  assign doubled_i = {difference_i, 1'b0};
  assign doubled_q = {difference_q, 1'b0};

  always_ff @(posedge clk) begin
    shifted_i <= doubled_i >>> scale_copy;
    shifted_q <= doubled_q >>> scale_copy;
  end

  assign {clip_i, rounded_i} = round_and_clip(shifted_i);
  assign {clip_q, rounded_q} = round_and_clip(shifted_q);

  // output registers and broadcast head, loaded at the end of slot 15
  assign output_strobe = slot == 4'd15 && filled_copy;

  // The ports are zero from the moment that the core reset rises, before the registers take it at the
  // next edge.
  assign res_valid = res_valid_reg && !rst;
  assign res_i = rst ? 8'd0 : res_i_reg;
  assign res_q = rst ? 8'd0 : res_q_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_reg <= 1'b0;
      res_i_reg <= 8'd0;
      res_q_reg <= 8'd0;
      residual_valid <= 1'b0;
      residual_i <= 8'd0;
      residual_q <= 8'd0;
      saturation <= 1'b0;
    end else begin
      res_valid_reg <= output_strobe;
      res_i_reg <= output_strobe ? rounded_i : 8'd0;
      res_q_reg <= output_strobe ? rounded_q : 8'd0;
      residual_valid <= output_strobe;
      residual_i <= output_strobe ? rounded_i : 8'd0;
      residual_q <= output_strobe ? rounded_q : 8'd0;
      saturation <= output_strobe && (clip_i || clip_q);
    end
  end

endmodule

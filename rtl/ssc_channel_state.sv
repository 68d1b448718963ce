module ssc_channel_state (
  input  logic              clk,
  input  logic              rst,
  input  logic              reg_write,
  input  logic [3:0]        reg_channel,
  input  logic [1:0]        reg_field,
  input  logic [31:0]       reg_write_data,
  input  logic              post_valid,
  input  logic              late_valid,
  input  logic [3:0]        stage_channel,
  input  logic [15:0]       post_stamp,
  input  logic [3:0]        channel_s2,
  input  logic              activate_s2,
  input  logic              active_s2,
  input  logic              block_end_s2,
  input  logic              underrun_set_s2,
  input  logic [15:0]       update_select,
  input  logic              update_s5,
  input  logic [15:0]       new_gain_i,
  input  logic [15:0]       new_gain_q,
  output logic [15:0]       enable,
  output logic [15:0][1:0]  system,
  output logic [15:0][10:0] code_select,
  output logic [15:0][15:0] gain_i,
  output logic [15:0][15:0] gain_q,
  output logic [15:0]       active,
  output logic [15:0]       first_block,
  output logic [15:0]       pending,
  output logic [15:0]       pending_next,
  output logic [15:0][15:0] stamp,
  output logic [15:0]       bank,
  output logic [15:0]       late,
  output logic [15:0]       underrun
);

  logic [15:0] config_write;
  logic [15:0] gain_write;
  logic [15:0] flags_write;
  logic [15:0] post_hit;
  logic [15:0] late_hit;
  logic [15:0] visit_hit;
  logic [15:0] gain_written;

  // one-hot strobes per channel
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      config_write[c] = reg_write && reg_field == 2'd0 && reg_channel == 4'(c);
      gain_write[c] = reg_write && reg_field == 2'd1 && reg_channel == 4'(c);
      flags_write[c] = reg_write && reg_field == 2'd2 && reg_channel == 4'(c);
      post_hit[c] = post_valid && stage_channel == 4'(c);
      late_hit[c] = late_valid && stage_channel == 4'(c);
      visit_hit[c] = channel_s2 == 4'(c);
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        enable[c] <= 1'b0;
        system[c] <= 2'd0;
        code_select[c] <= 11'd0;
      end else if (config_write[c]) begin
        enable[c] <= reg_write_data[0];
        system[c] <= reg_write_data[5:4];
        code_select[c] <= reg_write_data[26:16];
      end
    end
  end

  // gains, where a register write wins over the block-end update
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        gain_i[c] <= 16'd0;
        gain_q[c] <= 16'd0;
      end else if (gain_write[c]) begin
        gain_i[c] <= reg_write_data[15:0];
        gain_q[c] <= reg_write_data[31:16];
      end else if (update_select[c] && update_s5 && !gain_written[c]) begin
        gain_i[c] <= new_gain_i;
        gain_q[c] <= new_gain_q;
      end
    end
  end

  // a gain write since the last update point discards the next update
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (gain_write[c]) begin
        gain_written[c] <= 1'b1;
      end else if (update_select[c]) begin
        gain_written[c] <= 1'b0;
      end
    end
  end

  // activation and visit write-back
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        active[c] <= 1'b0;
      end else if (config_write[c] && !reg_write_data[0]) begin
        active[c] <= 1'b0;
      end else if (visit_hit[c] && activate_s2) begin
        active[c] <= enable[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (visit_hit[c] && activate_s2 && !active_s2) begin
        first_block[c] <= 1'b1;
      end else if (visit_hit[c] && block_end_s2) begin
        first_block[c] <= 1'b0;
      end
    end
  end

  // The pending flags as they stand after this edge, which the visit control reads ahead of the
  // flags; a write of enable 0 wins over a post in the same cycle.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        pending_next[c] = 1'b0;
      end else if (config_write[c] && !reg_write_data[0]) begin
        pending_next[c] = 1'b0;
      end else if (post_hit[c]) begin
        pending_next[c] = 1'b1;
      end else if (visit_hit[c] && activate_s2) begin
        pending_next[c] = 1'b0;
      end else begin
        pending_next[c] = pending[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        bank[c] <= 1'b0;
      end else if (visit_hit[c] && activate_s2) begin
        bank[c] <= ~bank[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (post_hit[c]) begin
        stamp[c] <= post_stamp;
      end
    end
  end

  // sticky flags, where setting wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        late[c] <= 1'b0;
        underrun[c] <= 1'b0;
      end else begin
        if (late_hit[c]) begin
          late[c] <= 1'b1;
        end else if (flags_write[c] && reg_write_data[2]) begin
          late[c] <= 1'b0;
        end
        if (visit_hit[c] && underrun_set_s2) begin
          underrun[c] <= 1'b1;
        end else if (flags_write[c] && reg_write_data[3]) begin
          underrun[c] <= 1'b0;
        end
      end
    end
  end

endmodule

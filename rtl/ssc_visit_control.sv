module ssc_visit_control (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,
  input  logic              running,
  input  logic [3:0]        slot,
  input  logic [15:0]       pending,
  input  logic [15:0]       pending_next,
  input  logic [15:0][15:0] stamp,
  input  logic [15:0]       bank,
  input  logic [15:0]       active,
  input  logic [15:0]       first_block,
  input  logic              post_valid,
  input  logic [3:0]        post_channel,
  input  logic [15:0]       post_stamp,
  output logic              memory_enable,
  output logic [3:0]        read_channel,
  output logic [1:0]        parameter_select,
  output logic [3:0]        channel_s1,
  output logic [3:0]        channel_s2,
  output logic [3:0]        channel_s3,
  output logic [3:0]        channel_s4,
  output logic [15:0]       update_select,
  output logic              activate_s2,
  output logic              active_s2,
  output logic              block_end_s2,
  output logic              update_s5,
  output logic [15:0]       activation_soon
);

  // v + 1 after a reset, above the first visit's sample -1023
  localparam logic [15:0] FIRST_STAMP = 16'hFC02;

  logic [3:0]  fetch_channel;
  logic [15:0] activation_sample;
  logic        activation_ready;
  logic [15:0] match;
  logic        posted;
  logic        activate;
  logic        activate_s0;
  logic        activate_s1;
  logic        block_end_s1;
  logic        first_block_s2;
  logic        update_s3;
  logic        update_s4;
  logic [15:0] next_visit;
  logic [15:0] activation_distance;
  logic [15:0] post_distance;
  logic        post_soon;
  logic [15:0] soon;

  // The column counts the visits itself from its slot, so that no adder hangs on the long wires from
  // the sample counter. activation_sample is v + 1 of the visit whose address is presented next
  // cycle, and next_visit is v + 1 of the visit in this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      activation_sample <= FIRST_STAMP;
      next_visit <= FIRST_STAMP;
    end else begin
      if (slot == 4'd14) begin
        activation_sample <= activation_sample + 16'd1;
      end
      next_visit <= activation_sample;
    end
  end

  // A pending set that activates in the next cycle's period or one of the two after it, registered
  // before it leaves the column, so that the flag shows the cycle in which the set is due. It is
  // formed from the pending flags and stamps as they stand after this edge, with the stamp of a post
  // in this cycle in place of the channel's.
  assign post_distance = post_stamp - activation_sample;
  assign post_soon = post_distance <= 16'd2;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      activation_distance = stamp[c] - activation_sample;
      if (post_valid && post_channel == 4'(c)) begin
        soon[c] = pending_next[c] && post_soon;
      end else begin
        soon[c] = pending_next[c] && activation_distance <= 16'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      activation_soon <= '0;
    end else begin
      activation_soon <= soon;
    end
  end

  // channel of the visit whose address is presented next cycle, registered a cycle ahead; this holds
  // only while the slot counter runs, so no visit activates until the counter has run one cycle
  always_ff @(posedge clk) begin
    fetch_channel <= slot + 4'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      activation_ready <= 1'b0;
    end else begin
      activation_ready <= running;
    end
  end

  // Every channel's stamp is compared in parallel, so that the fetch channel selects a single bit. A
  // post registered this cycle lands at the same edge as the address, so it is bypassed.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      match[c] = pending[c] && stamp[c] == activation_sample;
    end
  end

  assign posted = post_valid && post_channel == fetch_channel;
  assign activate = activation_ready && (posted ? post_stamp == activation_sample : match[fetch_channel]);

  // read addresses: words 0 to 15 of the state memories, {bank, word, channel} of the parameter memory
  always_ff @(posedge gated_clk) begin
    read_channel <= fetch_channel;
    parameter_select <= {bank[fetch_channel] ^ activate, activate};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      activate_s0 <= 1'b0;
      activate_s1 <= 1'b0;
      activate_s2 <= 1'b0;
      active_s2 <= 1'b0;
      update_s3 <= 1'b0;
      update_s4 <= 1'b0;
      update_s5 <= 1'b0;
    end else begin
      memory_enable <= running;
      activate_s0 <= activate;
      activate_s1 <= activate_s0;
      activate_s2 <= activate_s1;
      active_s2 <= active[channel_s1];
      update_s3 <= block_end_s2 && active_s2 && !first_block_s2;
      update_s4 <= update_s3;
      update_s5 <= update_s4;
    end
  end

  // Stage 5 holds its channel one-hot, decoded a cycle ahead, because it selects the gain registers
  // that take the update.
  always_ff @(posedge clk) begin
    channel_s1 <= slot;
    channel_s2 <= channel_s1;
    channel_s3 <= channel_s2;
    channel_s4 <= channel_s3;
    update_select <= 16'd1 << channel_s4;
  end

  // block end: (v - 3) mod 512 = 511
  always_ff @(posedge clk) begin
    block_end_s1 <= next_visit[8:0] == 9'd3;
    block_end_s2 <= block_end_s1;
    first_block_s2 <= first_block[channel_s1];
  end

endmodule

module ssc_delay_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        running,
  input  logic [3:0]  slot,
  input  logic [15:0] sample_count,
  input  logic [7:0]  sample,
  output logic [7:0]  delayed
);

  logic [1:0]  word_position;
  logic        read_slot;
  logic        write_slot;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] packed_word;
  logic [31:0] read_data;
  logic [31:0] read_word;

  assign word_position = sample_count[1:0];

  // four samples to a word, the oldest in bits 7:0
  // Each byte is written through a constant select. A variable select is netlisted as a
  // part-select that starts below bit 0, which the simulator reads as if it started at bit 0.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (slot == 4'd2 && word_position == 2'(position)) begin
        packed_word[8 * position +: 8] <= sample;
      end
    end
  end

  // read the word in slot 1 of its first period, overwrite it in slot 3 of its last
  assign read_slot = running && slot == 4'd0 && word_position == 2'd0;
  assign write_slot = slot == 4'd2 && word_position == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= read_slot || write_slot;
      memory_write <= write_slot;
    end
  end

  // enabled only for a read that read_word takes next, or for the write of a full word
  assert property (@(posedge clk) disable iff (rst)
    memory_enable && !memory_write |=> slot == 4'd2 && word_position == 2'd0)
    else $error("delay memory read that no register takes");

  assert property (@(posedge clk) disable iff (rst)
    memory_enable && memory_write |-> slot == 4'd3 && word_position == 2'd3)
    else $error("delay memory written outside slot 3 of a word's last period");

  always_ff @(posedge clk) begin
    memory_address <= sample_count[9:2];
  end

  ssc_mem_sp256x32 u_mem (
    .clk     (clk),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (packed_word),
    .rd_out  (read_data)
  );

  always_ff @(posedge clk) begin
    if (slot == 4'd2 && word_position == 2'd0) begin
      read_word <= read_data;
    end
  end

  // sample n - 1024, from slot 4 of period n to slot 3 of the next
  always_ff @(posedge clk) begin
    if (slot == 4'd3) begin
      delayed <= read_word[8 * word_position +: 8];
    end
  end

endmodule

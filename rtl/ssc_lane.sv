module ssc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        running,
  input  logic [4:0]  gain_shift,
  input  logic [7:0]  delayed_in,
  output logic [7:0]  delayed_out,
  input  logic [18:0] chain_i_in,
  input  logic [18:0] chain_q_in,
  output logic [18:0] chain_i_out,
  output logic [18:0] chain_q_out,
  input  logic        residual_valid_in,
  input  logic [7:0]  residual_i_in,
  input  logic [7:0]  residual_q_in,
  output logic        residual_valid_out,
  output logic [7:0]  residual_i_out,
  output logic [7:0]  residual_q_out,
  input  logic        stage_write,
  input  logic        stage_word,
  input  logic [3:0]  stage_channel,
  input  logic [63:0] stage_data,
  input  logic        stage_post,
  input  logic [15:0] stage_stamp,
  input  logic        stage_late,
  output logic        set_cancel,
  output logic [3:0]  set_cancel_channel,
  output logic [15:0] activation_soon,
  input  logic [3:0]  query_channel,
  output logic [12:0] query_config,
  output logic        query_pending,
  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic [31:0] reg_read_data
);

  localparam logic [1:0] LANE_INDEX = 2'(LANE);
  localparam logic [3:0] FIRST_SLOT = 4'd3;

  logic              running_copy;
  logic [3:0]        slot;
  logic              lane_clk;
  logic              lane_active;

  logic              request_sync;
  logic              access_busy;
  logic              access_start;
  logic              reg_write;
  logic              reg_access;
  logic [3:0]        reg_channel;
  logic [1:0]        reg_field;
  logic [31:0]       reg_write_data;

  logic [15:0]       enable;
  logic [15:0]       pending;
  logic [15:0]       pending_next;
  logic [15:0][1:0]  system;
  logic [15:0][10:0] code_select;
  logic [15:0][15:0] gain_i;
  logic [15:0][15:0] gain_q;
  logic [15:0]       active;
  logic [15:0]       first_block;
  logic [15:0][15:0] stamp;
  logic [15:0]       bank;
  logic [15:0]       late;
  logic [15:0]       underrun;

  logic              parameter_write_enable;
  logic [5:0]        parameter_write_address;
  logic [63:0]       parameter_write_data;
  logic              post_valid;
  logic [15:0]       post_stamp;
  logic              late_valid;
  logic [1:0]        cancel_age;
  logic              post_blocked;
  logic              post_accepted;

  logic              memory_enable;
  logic [3:0]        read_channel;
  logic [1:0]        parameter_select;
  logic [3:0]        channel_s1;
  logic [3:0]        channel_s2;
  logic [3:0]        channel_s3;
  logic [3:0]        channel_s4;
  logic [15:0]       update_select;
  logic              activate_s2;
  logic              active_s2;
  logic              block_end_s2;
  logic              update_s5;

  logic [63:0]       phase_read_data;
  logic [63:0]       code_read_data;
  logic [63:0]       parameter_read_data;
  logic [3:0]        write_channel;
  logic [63:0]       phase_write_data;
  logic [63:0]       code_write_data;

  logic signed [20:0] stored_correlation_i;
  logic signed [20:0] stored_correlation_q;
  logic signed [20:0] correlation_i;
  logic signed [20:0] correlation_q;
  logic               sigma;
  logic [5:0]         carrier_index;
  logic               underrun_set;
  logic [7:0]         unit_entry;
  logic [7:0]         delayed_entry;

  logic signed [12:0] replica_i;
  logic signed [12:0] replica_q;
  logic signed [16:0] lane_total_i;
  logic signed [16:0] lane_total_q;
  logic signed [15:0] new_gain_i;
  logic signed [15:0] new_gain_q;

  // Slot counter of the column. The running flag comes in slot 2 of the first period, so its copy here
  // starts the count at slot 3.
  always_ff @(posedge clk) begin
    running_copy <= running;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= FIRST_SLOT;
    end else if (running_copy) begin
      slot <= slot + 4'd1;
    end
  end

  // Register access through the column's own synchronizer, so that the request fans out only inside
  // the column. reg_read_data is loaded once, at the edge where a write lands, and held until the
  // register block takes it.
  ssc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign access_start = request_sync && !access_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_busy <= 1'b0;
      reg_write <= 1'b0;
      reg_access <= 1'b0;
    end else begin
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (!request_sync) begin
        access_busy <= 1'b0;
      end
      reg_write <= access_start && request_write && request_address[11:10] == 2'b01
                   && request_address[9:8] == LANE_INDEX && request_address[3:2] != 2'b11;
      reg_access <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      reg_channel <= request_address[7:4];
      reg_field <= request_address[3:2];
      reg_write_data <= request_write_data;
    end
  end

  // A write of enable 0 cancels the channel's sets in the staging unit, which registers the strobe at
  // the edge after the write and holds back every later post from the edge after that. A post sent
  // before then sets post_valid at most two edges after the write, so posts of the channel are
  // ignored for three cycles from the write on. reg_channel holds the channel until the next access.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_cancel <= 1'b0;
      cancel_age <= 2'd0;
    end else begin
      set_cancel <= reg_write && reg_field == 2'd0 && !reg_write_data[0];
      cancel_age <= {cancel_age[0], set_cancel};
    end
  end

  assign set_cancel_channel = reg_channel;
  assign post_blocked = (set_cancel || cancel_age != 2'd0) && parameter_write_address[3:0] == reg_channel;
  assign post_accepted = post_valid && !post_blocked;

  // clock gate of the datapath, the state memories and the parameter read port
  ssc_lane_clock_control u_clock_control (
    .clk          (clk),
    .rst          (rst),
    .running      (running_copy),
    .enable       (enable),
    .pending      (pending),
    .stage_write  (stage_write),
    .reg_write    (reg_write),
    .clock_enable (lane_active)
  );

  ssc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The gate enable is high exactly in the 80 cycles after any activity. Reset and the cycles before
  // the slot counter starts count as activity, because the countdown waits for the counter. The
  // window is written out term by term, since the bench simulator takes no sequence repetition.
  let lane_busy = (|enable) || (|pending) || stage_write || reg_write || rst || !running_copy;
  let busy_ago(cycles) = $past(lane_busy, cycles);
  let busy_in_4(first) = busy_ago(first) || busy_ago(first + 1) || busy_ago(first + 2) || busy_ago(first + 3);
  let busy_in_16(first) = busy_in_4(first) || busy_in_4(first + 4) || busy_in_4(first + 8)
                          || busy_in_4(first + 12);
  let busy_in_80 = busy_in_16(1) || busy_in_16(17) || busy_in_16(33) || busy_in_16(49) || busy_in_16(65);

  assert property (@(posedge clk) disable iff (rst) busy_in_80 |-> lane_active)
    else $error("lane %0d clock gate closed within 80 cycles of activity", LANE);

  assert property (@(posedge clk) disable iff (rst) lane_active |-> busy_in_80)
    else $error("lane %0d clock gate still open after 80 idle cycles", LANE);

  // per-channel state, free-running
  ssc_stage_input u_stage_input (
    .clk           (clk),
    .rst           (rst),
    .stage_write   (stage_write),
    .stage_word    (stage_word),
    .stage_channel (stage_channel),
    .stage_data    (stage_data),
    .stage_post    (stage_post),
    .stage_stamp   (stage_stamp),
    .stage_late    (stage_late),
    .bank          (bank),
    .write_enable  (parameter_write_enable),
    .write_address (parameter_write_address),
    .write_data    (parameter_write_data),
    .post_valid    (post_valid),
    .post_stamp    (post_stamp),
    .late_valid    (late_valid)
  );

  ssc_channel_state u_state (
    .clk             (clk),
    .rst             (rst),
    .reg_write       (reg_write),
    .reg_channel     (reg_channel),
    .reg_field       (reg_field),
    .reg_write_data  (reg_write_data),
    .post_valid      (post_accepted),
    .late_valid      (late_valid),
    .stage_channel   (parameter_write_address[3:0]),
    .post_stamp      (post_stamp),
    .channel_s2      (channel_s2),
    .activate_s2     (activate_s2),
    .active_s2       (active_s2),
    .block_end_s2    (block_end_s2),
    .underrun_set_s2 (underrun_set),
    .update_select   (update_select),
    .update_s5       (update_s5),
    .new_gain_i      (new_gain_i),
    .new_gain_q      (new_gain_q),
    .enable          (enable),
    .system          (system),
    .code_select     (code_select),
    .gain_i          (gain_i),
    .gain_q          (gain_q),
    .active          (active),
    .first_block     (first_block),
    .pending         (pending),
    .pending_next    (pending_next),
    .stamp           (stamp),
    .bank            (bank),
    .late            (late),
    .underrun        (underrun)
  );

  ssc_register_read u_register_read (
    .clk           (clk),
    .reg_access    (reg_access),
    .reg_channel   (reg_channel),
    .reg_field     (reg_field),
    .query_channel (query_channel),
    .enable        (enable),
    .system        (system),
    .code_select   (code_select),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .active        (active),
    .pending       (pending),
    .late          (late),
    .underrun      (underrun),
    .reg_read_data (reg_read_data),
    .query_config  (query_config),
    .query_pending (query_pending)
  );

  // visit pipeline
  ssc_visit_control u_visit_control (
    .clk              (clk),
    .gated_clk        (lane_clk),
    .rst              (rst),
    .running          (running_copy),
    .slot             (slot),
    .pending          (pending),
    .pending_next     (pending_next),
    .stamp            (stamp),
    .bank             (bank),
    .active           (active),
    .first_block      (first_block),
    .post_valid       (post_accepted),
    .post_channel     (parameter_write_address[3:0]),
    .post_stamp       (post_stamp),
    .memory_enable    (memory_enable),
    .read_channel     (read_channel),
    .parameter_select (parameter_select),
    .channel_s1       (channel_s1),
    .channel_s2       (channel_s2),
    .channel_s3       (channel_s3),
    .channel_s4       (channel_s4),
    .update_select    (update_select),
    .activate_s2      (activate_s2),
    .active_s2        (active_s2),
    .block_end_s2     (block_end_s2),
    .update_s5        (update_s5),
    .activation_soon  (activation_soon)
  );

  ssc_mem_tp64x64 u_ram0 (
    .read_clk      (lane_clk),
    .read_enable   (memory_enable),
    .read_address  ({2'd0, read_channel}),
    .read_data     (phase_read_data),
    .write_clk     (lane_clk),
    .write_enable  (memory_enable),
    .write_address ({2'd0, write_channel}),
    .write_data    (phase_write_data)
  );

  ssc_mem_tp64x64 u_ram1 (
    .read_clk      (lane_clk),
    .read_enable   (memory_enable),
    .read_address  ({2'd0, read_channel}),
    .read_data     (code_read_data),
    .write_clk     (lane_clk),
    .write_enable  (memory_enable),
    .write_address ({2'd0, write_channel}),
    .write_data    (code_write_data)
  );

  // the write port stays on the free clock so that a set for an idle lane is kept
  ssc_mem_tp64x64 u_ram2 (
    .read_clk      (lane_clk),
    .read_enable   (memory_enable),
    .read_address  ({parameter_select, read_channel}),
    .read_data     (parameter_read_data),
    .write_clk     (clk),
    .write_enable  (parameter_write_enable),
    .write_address (parameter_write_address),
    .write_data    (parameter_write_data)
  );

  ssc_visit_datapath u_datapath (
    .gated_clk            (lane_clk),
    .phase_read_data      (phase_read_data),
    .code_read_data       (code_read_data),
    .parameter_read_data  (parameter_read_data),
    .system               (system[channel_s1]),
    .code_select          (code_select[channel_s1]),
    .channel_s2           (channel_s2),
    .activate_s2          (activate_s2),
    .active_s2            (active_s2),
    .block_end_s2         (block_end_s2),
    .correlation_i_s2     (correlation_i),
    .correlation_q_s2     (correlation_q),
    .stored_correlation_i (stored_correlation_i),
    .stored_correlation_q (stored_correlation_q),
    .sigma                (sigma),
    .carrier_index        (carrier_index),
    .underrun_set         (underrun_set),
    .write_channel        (write_channel),
    .phase_write_data     (phase_write_data),
    .code_write_data      (code_write_data)
  );

  // replica and lane sum
  ssc_replica u_replica (
    .gated_clk     (lane_clk),
    .gain_i_top    (gain_i[channel_s2][15:8]),
    .gain_q_top    (gain_q[channel_s2][15:8]),
    .carrier_index (carrier_index),
    .sigma         (sigma),
    .active        (active_s2),
    .replica_i     (replica_i),
    .replica_q     (replica_q)
  );

  ssc_lane_sum u_lane_sum (
    .clk          (clk),
    .gated_clk    (lane_clk),
    .channel_s4   (channel_s4),
    .replica_i    (replica_i),
    .replica_q    (replica_q),
    .lane_total_i (lane_total_i),
    .lane_total_q (lane_total_q)
  );

  // prompt correlator and gain update
  assign unit_entry = {active_s2, sigma, carrier_index};

  ssc_unit_delay u_unit_delay (
    .gated_clk (lane_clk),
    .entry_in  (unit_entry),
    .entry_out (delayed_entry)
  );

  ssc_correlator u_correlator (
    .clk                  (clk),
    .gated_clk            (lane_clk),
    .rst                  (rst),
    .slot                 (slot),
    .residual_valid       (residual_valid_in),
    .residual_i           (residual_i_in),
    .residual_q           (residual_q_in),
    .unit_entry           (delayed_entry),
    .stored_correlation_i (stored_correlation_i),
    .stored_correlation_q (stored_correlation_q),
    .correlation_i        (correlation_i),
    .correlation_q        (correlation_q)
  );

  ssc_gain_update u_gain_update (
    .gated_clk     (lane_clk),
    .gain_shift    (gain_shift),
    .correlation_i (correlation_i),
    .correlation_q (correlation_q),
    .gain_i        (gain_i[channel_s3]),
    .gain_q        (gain_q[channel_s3]),
    .new_gain_i    (new_gain_i),
    .new_gain_q    (new_gain_q)
  );

  // chain adder and pass-through registers
  ssc_lane_column #(
    .LANE (LANE)
  ) u_column (
    .clk                (clk),
    .rst                (rst),
    .slot               (slot),
    .lane_active        (lane_active),
    .lane_total_i       (lane_total_i),
    .lane_total_q       (lane_total_q),
    .delayed_in         (delayed_in),
    .delayed_out        (delayed_out),
    .chain_i_in         (chain_i_in),
    .chain_q_in         (chain_q_in),
    .chain_i_out        (chain_i_out),
    .chain_q_out        (chain_q_out),
    .residual_valid_in  (residual_valid_in),
    .residual_i_in      (residual_i_in),
    .residual_q_in      (residual_q_in),
    .residual_valid_out (residual_valid_out),
    .residual_i_out     (residual_i_out),
    .residual_q_out     (residual_q_out)
  );

endmodule

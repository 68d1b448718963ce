module ssc_staging #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   prm_valid,
  input  logic                   prm_first,
  input  logic                   prm_last,
  input  logic [63:0]            prm_data,
  output logic                   prm_ready,
  input  logic [3:0]             slot,
  input  logic [15:0]            sample_count,
  input  logic [LANES-1:0][15:0] lane_activation_soon,
  output logic [3:0]             query_channel,
  input  logic [LANES-1:0][12:0] lane_query_config,
  input  logic [LANES-1:0]       lane_query_pending,
  input  logic [LANES-1:0]       lane_set_cancel,
  input  logic [LANES-1:0][3:0]  lane_set_cancel_channel,
  output logic [LANES-1:0]       stage_write,
  output logic                   stage_word,
  output logic [3:0]             stage_channel,
  output logic [63:0]            stage_data,
  output logic [LANES-1:0]       stage_post,
  output logic [15:0]            stage_stamp,
  output logic [LANES-1:0]       stage_late,
  output logic                   late_event,
  output logic                   replace_event,
  output logic                   format_event
);

  localparam int CHANNELS = 16 * LANES;
  localparam int RECORDS = 2;
  localparam logic [2:0] RECORD_LIFE = 3'd6;

  // beat framing at the pins
  logic        transfer;
  logic        discarding;
  logic [1:0]  beat;
  logic        header_transfer;
  logic [5:0]  header_channel;

  // input registers, and the framing of the beat that they hold
  logic        input_valid;
  logic        input_ready;
  logic        input_first;
  logic        input_last;
  logic [63:0] input_data;
  logic        input_discarding;
  logic [1:0]  input_beat;
  logic        input_transfer;
  logic        in_set;
  logic        header_beat;
  logic        stray_beat;
  logic        channel_valid;
  logic        set_complete;
  logic        set_end;

  // fields of the set being received
  logic [15:0] header_stamp;
  logic [15:0] code_phase;
  logic [10:0] chip_index;
  logic [28:0] code_rate;
  logic        jump_start;
  logic [15:0] carrier_phase;
  logic [23:0] carrier_rate;

  // configuration lookup and jump-ahead
  logic                    header_loaded;
  logic [LANES-1:0][12:0]  lane_configuration;
  logic [12:0]             configuration;
  logic [10:0]             jump_g1;
  logic [10:0]             jump_g2;

  // copies of the time base and of the lanes' pending flags
  logic [3:0]              slot_copy;
  logic [15:0]             count_copy;
  logic                    count_behind;
  logic [LANES-1:0]        pending_copy;
  logic [CHANNELS-1:0]     soon;

  // lateness
  logic signed [4:0] slot_distance;
  logic [15:0] periods_ahead;
  logic [15:0] lateness_margin;
  logic        on_time;
  logic        pending_now;

  // sets cancelled by a write of enable 0
  logic [LANES-1:0]        cancel_copy;
  logic [LANES-1:0][3:0]   cancel_channel_copy;
  logic                    open_cancel_hit;
  logic                    commit_cancel_hit;
  logic [RECORDS-1:0]      record_cancel_hit;
  logic                    set_cancelled;
  logic                    open_cancelled;
  logic                    commit_cancelled;
  logic                    commit_live;

  // decided sets
  logic        apply;
  logic        late;
  logic [2:0]  apply_delay;
  logic [5:0]  commit_channel;
  logic [15:0] commit_stamp;
  logic [15:0] commit_code_phase;
  logic [15:0] commit_carrier_phase;
  logic [9:0]  commit_signs;

  // applied sets not yet visible in the lanes' flags
  logic                     record_push;
  logic [RECORDS-1:0]       record_valid;
  logic [RECORDS-1:0][5:0]  record_channel;
  logic [RECORDS-1:0][15:0] record_stamp;
  logic [RECORDS-1:0][2:0]  record_age;
  logic [RECORDS-1:0]       record_due;
  logic [RECORDS-1:0]       aged_valid;
  logic [RECORDS-1:0][2:0]  aged_age;
  logic                     ending_due;
  logic                     applied_due;

  // stall for a set due for activation
  logic        header_due;
  logic        set_due;
  logic        set_middle;
  logic        stall_next;
  logic        ready_reg;

  // A set due within two periods has (stamp - 1 - v) mod 2^16 <= 2, where v = sample_count - 1023.
  // The copy of the count is one behind in the first cycle of a period.
  function automatic logic stamp_due(input logic [15:0] stamp, input logic [15:0] copy, input logic behind);
    logic [15:0] distance;
    distance = stamp - copy + (behind ? 16'd1021 : 16'd1022);
    stamp_due = distance <= 16'd2;
  endfunction

  // Framing at the pins, which only the stall and the configuration query need: the beat count, the
  // discard state and the header's channel. Everything else is decoded a cycle later from the input
  // registers, so that no pin drives more than these few flops and prm_ready. A beat count of zero
  // outside the discard state means that a header is due after a complete set.
  assign transfer = prm_valid && prm_ready;
  assign header_transfer = transfer && prm_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b1;
      beat <= 2'd0;
    end else if (header_transfer) begin
      discarding <= prm_last;
      beat <= prm_last ? 2'd0 : 2'd1;
    end else if (transfer && !discarding) begin
      if (beat == 2'd3 && prm_last) begin
        discarding <= !channel_valid;
        beat <= 2'd0;
      end else if (beat == 2'd0 || beat == 2'd3 || prm_last) begin
        discarding <= 1'b1;
        beat <= 2'd0;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_transfer) begin
      header_channel <= prm_data[5:0];
    end
  end

  // input registers, with the framing state in which their beat came
  always_ff @(posedge clk) begin
    input_valid <= prm_valid;
    input_ready <= prm_ready;
    input_first <= prm_first;
    input_last <= prm_last;
    input_data <= prm_data;
    input_discarding <= discarding;
    input_beat <= beat;
  end

  // beats 1 to 3 of an open set, and a beat without prm_first where a header was due
  assign input_transfer = input_valid && input_ready;
  assign header_beat = input_transfer && input_first;
  assign in_set = input_transfer && !input_first && input_beat != 2'd0;
  assign stray_beat = input_transfer && !input_first && !input_discarding && input_beat == 2'd0;
  assign channel_valid = 32'(header_channel[5:4]) < LANES;
  assign set_complete = in_set && input_beat == 2'd3 && input_last && channel_valid;

  // A header that cuts an open set short, a short or long set, a complete one for a channel that
  // does not exist, or a stray beat. A header with prm_last that also cuts a set counts once.
  always_ff @(posedge clk) begin
    if (rst) begin
      format_event <= 1'b0;
      set_end <= 1'b0;
      jump_start <= 1'b0;
      header_loaded <= 1'b0;
    end else begin
      format_event <= header_beat && (input_last || input_beat != 2'd0)
                      || in_set && (input_last ? input_beat != 2'd3 || !channel_valid : input_beat == 2'd3)
                      || stray_beat;
      set_end <= set_complete;
      jump_start <= in_set && input_beat == 2'd1;
      header_loaded <= header_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      header_stamp <= input_data[31:16];
    end
    if (in_set && input_beat == 2'd1) begin
      code_phase <= input_data[15:0];
      chip_index <= input_data[26:16];
      code_rate <= input_data[60:32];
    end
    if (in_set && input_beat == 2'd2) begin
      carrier_phase <= input_data[15:0];
      carrier_rate <= input_data[55:32];
    end
  end

  // Configuration and pending flag of the header's channel. Every lane registers the query channel
  // and looks it up in the next cycle, and its answers are registered here, one copy a lane, before
  // the lane is selected. The jump-ahead starts with beat 1, two edges after the header at the
  // earliest.
  assign query_channel = header_channel[3:0];

  always_ff @(posedge clk) begin
    if (header_loaded) begin
      lane_configuration <= lane_query_config;
    end
  end

  always_comb begin
    configuration = lane_configuration[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (header_channel[5:4] == 2'(lane)) begin
        configuration = lane_configuration[lane];
      end
    end
  end

  ssc_jump_ahead u_jump (
    .clk         (clk),
    .rst         (rst),
    .start       (jump_start),
    .system      (configuration[12:11]),
    .code_select (configuration[10:0]),
    .chip_index  (chip_index),
    .g1          (jump_g1),
    .g2          (jump_g2)
  );

  // the sample count, slot and pending flags, each registered once where they arrive
  always_ff @(posedge clk) begin
    slot_copy <= slot;
    count_copy <= sample_count;
    pending_copy <= lane_query_pending;
  end

  assign count_behind = slot_copy == 4'd15;

  // First visit of the channel whose slot cycle ends at least 8 edges after the last beat, from the
  // slot and sample count of the cycle that the last beat ends, which the copies hold one cycle later.
  assign slot_distance = 5'(header_channel[3:0]) - 5'(slot_copy);
  assign periods_ahead = slot_distance >= 5'sd8 ? 16'd0 : slot_distance >= -5'sd8 ? 16'd1 : 16'd2;
  assign lateness_margin = header_stamp - count_copy + 16'd1022 - periods_ahead;

  always_ff @(posedge clk) begin
    on_time <= !lateness_margin[15];
  end

  // the set is committed as its last beat is decoded, before the next header can arrive
  always_ff @(posedge clk) begin
    if (set_complete) begin
      commit_channel <= header_channel;
      commit_stamp <= header_stamp;
      commit_code_phase <= code_phase;
      commit_carrier_phase <= carrier_phase;
      commit_signs <= input_data[9:0] ^ input_data[25:16];
    end
  end

  // Sets of a channel that a lane has written with enable 0. The strobes cross columns, so they are
  // registered here before the compares.
  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_copy <= '0;
    end else begin
      cancel_copy <= lane_set_cancel;
    end
  end

  always_ff @(posedge clk) begin
    cancel_channel_copy <= lane_set_cancel_channel;
  end

  always_comb begin
    open_cancel_hit = 1'b0;
    commit_cancel_hit = 1'b0;
    record_cancel_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cancel_copy[lane] && header_channel == {2'(lane), cancel_channel_copy[lane]}) begin
        open_cancel_hit = 1'b1;
      end
      if (cancel_copy[lane] && commit_channel == {2'(lane), cancel_channel_copy[lane]}) begin
        commit_cancel_hit = 1'b1;
      end
      for (int r = 0; r < RECORDS; r++) begin
        if (cancel_copy[lane] && record_channel[r] == {2'(lane), cancel_channel_copy[lane]}) begin
          record_cancel_hit[r] = 1'b1;
        end
      end
    end
  end

  // The open set's mark follows header_channel, which a header loads a cycle before it is decoded
  // here. A cancelled set is judged and counted as usual, but it is neither posted nor recorded.
  always_ff @(posedge clk) begin
    if (header_beat) begin
      set_cancelled <= open_cancel_hit;
    end else if (open_cancel_hit) begin
      set_cancelled <= 1'b1;
    end
  end

  assign open_cancelled = set_cancelled || open_cancel_hit;

  always_ff @(posedge clk) begin
    if (set_complete) begin
      commit_cancelled <= open_cancelled;
    end else if (commit_cancel_hit) begin
      commit_cancelled <= 1'b1;
    end
  end

  assign commit_live = !commit_cancelled && !commit_cancel_hit;

  // pending in the lane, or applied and not yet visible there
  always_comb begin
    pending_now = pending_copy[commit_channel[5:4]];
    for (int r = 0; r < RECORDS; r++) begin
      if (record_valid[r] && record_channel[r] == commit_channel) begin
        pending_now = 1'b1;
      end
    end
  end

  assign apply = set_end && on_time;
  assign late = set_end && !on_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_delay <= 3'd0;
    end else begin
      apply_delay <= {apply_delay[1:0], apply};
    end
  end

  // rates word two edges after the last beat, load word and post five edges after it
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= '0;
      stage_post <= '0;
      stage_late <= '0;
      late_event <= 1'b0;
      replace_event <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        stage_write[lane] <= (apply || apply_delay[2]) && commit_channel[5:4] == 2'(lane);
        stage_post[lane] <= apply_delay[2] && commit_live && commit_channel[5:4] == 2'(lane);
        stage_late[lane] <= late && commit_channel[5:4] == 2'(lane);
      end
      late_event <= late;
      replace_event <= apply && pending_now;
    end
  end

  // the channel leads the strobes by a cycle, so that a lane can register it before its bank lookup
  always_ff @(posedge clk) begin
    if (set_complete) begin
      stage_channel <= header_channel[3:0];
    end
    if (apply_delay[1]) begin
      stage_channel <= commit_channel[3:0];
    end
    if (apply) begin
      stage_word <= 1'b0;
      stage_data <= {11'd0, carrier_rate, code_rate};
    end
    if (apply_delay[2]) begin
      stage_word <= 1'b1;
      stage_data <= {commit_signs, jump_g2, jump_g1, commit_carrier_phase, commit_code_phase};
      stage_stamp <= commit_stamp;
    end
  end

  // an applied set is recorded from the edge after its decision until its post shows in the soon flags
  assign record_push = apply && commit_live;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      record_due[r] = stamp_due(record_stamp[r], count_copy, count_behind);
      aged_valid[r] = record_valid[r] && record_age[r] != RECORD_LIFE && !record_cancel_hit[r];
      aged_age[r] = record_age[r] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      record_age <= '0;
    end else if (record_push) begin
      record_valid <= {aged_valid[RECORDS-2:0], 1'b1};
      record_age <= {aged_age[RECORDS-2:0], 3'd0};
    end else begin
      record_valid <= aged_valid;
      record_age <= aged_age;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_channel <= {record_channel[RECORDS-2:0], commit_channel};
      record_stamp <= {record_stamp[RECORDS-2:0], commit_stamp};
    end
  end

  // A set that ends counts before it is recorded: in the cycle after its last beat, by the lateness
  // found in that cycle, and in the cycle of its decision.
  assign ending_due = set_complete && !open_cancelled && !lateness_margin[15]
                      && stamp_due(header_stamp, count_copy, count_behind);
  assign applied_due = apply && commit_live && stamp_due(commit_stamp, count_copy, count_behind);

  // Hold the rest of a set whose channel has a set due, until that activation is done. The lanes
  // register their soon flags, which are read here without a copy, because a copy would move the
  // hold by a cycle; the pins select them late in the cycle in any case.
  assign soon = lane_activation_soon;

  always_comb begin
    header_due = 32'(prm_data[5:0]) < CHANNELS && soon[prm_data[5:0]];
    set_due = 32'(header_channel) < CHANNELS && soon[header_channel];
    if (ending_due && header_channel == prm_data[5:0]) begin
      header_due = 1'b1;
    end
    if (applied_due && commit_channel == prm_data[5:0]) begin
      header_due = 1'b1;
    end
    if (applied_due && commit_channel == header_channel) begin
      set_due = 1'b1;
    end
    for (int r = 0; r < RECORDS; r++) begin
      if (record_valid[r] && record_due[r] && record_channel[r] == prm_data[5:0]) begin
        header_due = 1'b1;
      end
      if (record_valid[r] && record_due[r] && record_channel[r] == header_channel) begin
        set_due = 1'b1;
      end
    end
  end

  // A header at the pins is checked by its own channel, and a set already open by the channel of its
  // header, which stays open after this cycle unless it ends now or a new header cuts it short.
  assign set_middle = !discarding && beat != 2'd0;
  assign stall_next = header_transfer && !prm_last && header_due
                      || set_middle && set_due && !(transfer && (prm_first || prm_last || beat == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= !stall_next;
    end
  end

  // The port is low from the moment that the core reset rises, before the register takes it at the
  // next edge, so that no beat is transferred while the unit is in reset.
  assign prm_ready = ready_reg && !rst;

endmodule

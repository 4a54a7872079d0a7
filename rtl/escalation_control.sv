module escalation_control (
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_valid,
  input  logic [103:0] cfg_bundle,
  input  logic         cfg_clear,
  output logic         cfg_held,

  input  logic         load_start,
  input  logic         load_done,
  input  logic         load_slot,
  input  logic [7:0]   load_tag,
  output logic [1:0]   slot_free,

  output logic         phase,
  output logic         dec_active,
  output logic         dec_slot,
  output logic [7:0]   dec_tag,
  output logic         soft_open,
  input  logic         soft_complete,

  output logic         out_valid,
  output logic         out_slot,
  output logic [31:0]  out_status,
  input  logic         out_accept,
  input  logic         out_release,
  input  logic         release_slot,

  output logic [15:0]  sreq_data,
  output logic         sreq_valid,
  input  logic         sreq_ready,

  output logic [15:0]  count_success,
  output logic [15:0]  count_failure,
  output logic [15:0]  count_soft_request,
  output logic         sticky_failure,

  output logic         read_valid,
  output logic [5:0]   read_word,
  output logic         read_syndrome,
  output logic         squash,
  output logic         constants_load,
  output logic [3:0]   threshold,
  output logic         soft_weights,
  output logic [15:0]  weight_table,
  output logic         count_start,
  input  logic         bank_zero,
  input  logic [11:0]  weight,
  input  logic         weight_valid
);

  // slot states, one-hot
  localparam int FREE = 0;
  localparam int LOADING = 1;
  localparam int READY = 2;
  localparam int DECODING = 3;
  localparam int DONE = 4;
  localparam int OUTPUT = 5;

  // schedule, in cycles from the first read of a pass
  localparam logic [7:0] SYNDROME_TEST = 8'd133;
  localparam logic [7:0] SYNDROME_END = 8'd137;
  localparam logic [7:0] PASS_END = 8'd127;
  localparam logic [7:0] SAMPLE_POSITION = 8'd117;
  localparam logic [7:0] OVERLAP_TEST = 8'd5;
  localparam logic [7:0] FINAL_TEST = 8'd133;
  localparam logic [7:0] CONSTANTS_POSITION = 8'd1;

  // configuration bundle
  logic [103:0] pending_bundle;
  logic [103:0] active_bundle;

  logic [11:0] bound_1;
  logic [11:0] bound_2;
  logic [11:0] bound_3;
  logic [15:0] hard_thresholds;
  logic [15:0] soft_thresholds;
  logic [3:0]  soft_count;
  logic [11:0] soft_level;
  logic [3:0]  limit;

  assign bound_1 = active_bundle[11:0];
  assign bound_2 = active_bundle[23:12];
  assign bound_3 = active_bundle[35:24];
  assign hard_thresholds = active_bundle[51:36];
  assign soft_thresholds = active_bundle[67:52];
  assign weight_table = active_bundle[83:68];
  assign soft_count = active_bundle[91:88];
  assign soft_level = active_bundle[103:92];

  // a programmed limit of 0 acts as 1
  assign limit = active_bundle[87:84] == 4'd0 ? 4'd1 : active_bundle[87:84];

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_bundle <= cfg_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_held <= 1'b0;
    end else if (cfg_valid) begin
      cfg_held <= 1'b1;
    end
  end

  // cycle parity
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // sequencer
  logic       running;
  logic [3:0] pass;
  logic [7:0] position;
  logic       syndrome_pass;
  logic       last_pass;
  logic       sample_due;
  logic       test_due;
  logic       final_test;
  logic       end_now;
  logic [3:0] sample_index;
  logic [3:0] iterations_now;
  logic       start;
  logic       start_slot;
  logic       started;
  logic       finished;
  logic       finished_success;
  logic [3:0] finished_iterations;
  logic       finished_slot;
  logic [1:0][5:0] slot_state;
  logic [1:0][7:0] slot_tag;
  logic       oldest;

  assign syndrome_pass = pass == 4'd0;
  assign last_pass = pass == limit;

  assign sample_due = running
                    & (syndrome_pass ? position == SYNDROME_TEST : (position == SAMPLE_POSITION) & ~last_pass);
  assign final_test = running & last_pass & (position == FINAL_TEST);

  // iteration k is tested at position 5 of pass k + 1, or at 133 of the last pass
  assign test_due = final_test
                  | (running & syndrome_pass & (position == SYNDROME_TEST))
                  | (running & (pass >= 4'd2) & (position == OVERLAP_TEST));
  assign end_now = (test_due & bank_zero) | final_test;

  assign sample_index = syndrome_pass ? 4'd0 : pass;
  assign iterations_now = syndrome_pass ? 4'd0 : (position == OVERLAP_TEST ? pass - 4'd1 : pass);

  // decodes start on even cycles, in the order that the slots became ready
  assign start_slot = slot_state[oldest][READY] ? oldest : ~oldest;
  assign start = phase & cfg_held & slot_state[start_slot][READY] & (~running | end_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (end_now) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= 4'd0;
      position <= 8'd0;
    end else if (running) begin
      if (syndrome_pass & (position == SYNDROME_END)) begin
        pass <= 4'd1;
        position <= 8'd0;
      end else if (~syndrome_pass & ~last_pass & (position == PASS_END)) begin
        pass <= pass + 4'd1;
        position <= 8'd0;
      end else begin
        position <= position + 8'd1;
      end
    end
  end

  // only the first read of a decode hangs on the zero test before it, so the tag, the bundle and the slot
  // state are taken at the end of D0, off that path
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_slot <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= start;
      if (start) begin
        dec_slot <= start_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_tag <= 8'd0;
    end else if (started) begin
      dec_tag <= slot_tag[dec_slot];
    end
  end

  // a bundle received in D0 itself stays pending for the next decode
  always_ff @(posedge clk) begin
    if (started) begin
      active_bundle <= pending_bundle;
    end
  end

  // the end of a decode is recorded in the cycle after its zero test
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (end_now) begin
      finished_success <= bank_zero;
      finished_iterations <= iterations_now;
      finished_slot <= dec_slot;
    end
  end

  assign dec_active = running;

  // pipeline controls
  assign read_valid = running & ~position[0] & ~position[7];
  assign read_word = position[6:1];
  assign read_syndrome = syndrome_pass;
  assign squash = end_now;
  assign constants_load = running & ~syndrome_pass & (position == CONSTANTS_POSITION);
  assign count_start = sample_due | test_due;

  // soft phase, decided at a sample for the thresholds and the weights together
  logic       soft_begun;
  logic [3:0] first_soft;
  logic [1:0] band;

  always_ff @(posedge clk) begin
    if (started) begin
      soft_begun <= 1'b0;
    end else if (sample_due & soft_complete & ~soft_begun) begin
      soft_begun <= 1'b1;
      first_soft <= sample_index + 4'd1;
    end
  end

  assign soft_weights = soft_begun;
  assign threshold = soft_begun ? soft_thresholds[4*band +: 4] : hard_thresholds[4*band +: 4];

  // weight results: a sample, the final weight of a decode that ended, or both
  logic       tracked_sample;
  logic       tracked_final;
  logic       tracked_slot;
  logic [3:0] tracked_index;

  always_ff @(posedge clk) begin
    if (count_start) begin
      tracked_sample <= sample_due & ~end_now;
      tracked_final <= end_now;
      tracked_slot <= dec_slot;
      tracked_index <= sample_index;
    end
  end

  logic       evaluate;
  logic       above_level;
  logic [3:0] next_run;
  logic [3:0] high_run;
  logic       requested;
  logic       decide;
  logic [3:0] request_index;
  logic [2:0] request_level;
  logic       zero_request;

  assign evaluate = weight_valid & tracked_sample;
  assign above_level = weight >= soft_level;
  assign next_run = ~above_level ? 4'd0 : (high_run == 4'd15 ? 4'd15 : high_run + 4'd1);
  assign decide = evaluate & ~requested & (soft_count != 4'd0) & (next_run >= soft_count);

  // a zero syndrome still takes sample 0, whose weight is then known to be 0
  assign zero_request = (finished_iterations == 4'd0) & (soft_count == 4'd1) & (soft_level == 12'd0);

  always_ff @(posedge clk) begin
    if (started) begin
      high_run <= 4'd0;
      requested <= 1'b0;
    end else if (evaluate) begin
      high_run <= next_run;
      band <= 2'(weight >= bound_1) + 2'(weight >= bound_2) + 2'(weight >= bound_3);
      if (decide) begin
        requested <= 1'b1;
        request_index <= tracked_index;
        request_level <= weight[11:8] >= 4'd7 ? 3'd7 : weight[10:8];
      end
    end
  end

  // soft-read request port, raised seven cycles after the sample held
  // A request whose decode ends in the cycle in which it would rise is withdrawn. Only
  // sreq_valid looks at the end, since sreq_data means nothing while sreq_valid is low.
  logic       request_delay;
  logic       waiting;
  logic       raise;
  logic       transfer;
  logic       port_current;

  assign transfer = sreq_valid & sreq_ready;
  assign raise = waiting & (~sreq_valid | sreq_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_delay <= 1'b0;
      waiting <= 1'b0;
      sreq_valid <= 1'b0;
      port_current <= 1'b0;
      soft_open <= 1'b0;
    end else begin
      request_delay <= decide & ~end_now;
      waiting <= ~end_now & ((waiting & ~raise) | request_delay);
      sreq_valid <= (raise & ~end_now) | (sreq_valid & ~sreq_ready);
      port_current <= ~end_now & (raise | (port_current & ~transfer));
      soft_open <= running & ~end_now & (soft_open | (transfer & port_current));
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      sreq_data <= {request_level, request_index, dec_slot, dec_tag};
    end
  end

  // status of each slot, complete once the final weight is counted
  logic [1:0][31:0] slot_status;
  logic [1:0]       status_complete;
  logic             soft_used;
  logic             requested_final;

  assign soft_used = soft_begun & (first_soft <= finished_iterations);
  assign requested_final = requested | zero_request;

  always_ff @(posedge clk) begin
    if (finished) begin
      slot_status[finished_slot] <= {requested_final, 12'd0, soft_used ? first_soft : 4'd0, soft_used,
                                     finished_iterations, finished_success, finished_slot, slot_tag[finished_slot]};
    end
    if (weight_valid & tracked_final) begin
      slot_status[tracked_slot][30:19] <= weight;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_complete <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (finished & (finished_slot == 1'(s))) begin
          status_complete[s] <= 1'b0;
        end else if (weight_valid & tracked_final & (tracked_slot == 1'(s))) begin
          status_complete[s] <= 1'b1;
        end
      end
    end
  end

  // egress takes done slots in decode order
  assign out_slot = slot_state[oldest][DONE] ? oldest : ~oldest;
  assign out_valid = slot_state[out_slot][DONE] & status_complete[out_slot];
  assign out_status = slot_status[out_slot];

  // slot states
  logic release_due;
  logic release_which;

  // the release waits a cycle, so a hard beat taken with the last egress beat still finds the slot busy
  always_ff @(posedge clk) begin
    if (rst) begin
      release_due <= 1'b0;
    end else begin
      release_due <= out_release;
    end
  end

  always_ff @(posedge clk) begin
    release_which <= release_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= 6'd1 << FREE;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_due & (release_which == 1'(s)) & slot_state[s][OUTPUT]) begin
          slot_state[s] <= 6'd1 << FREE;
        end else if (load_start & (load_slot == 1'(s)) & slot_state[s][FREE]) begin
          slot_state[s] <= load_done ? 6'd1 << READY : 6'd1 << LOADING;
        end else if (load_done & (load_slot == 1'(s)) & slot_state[s][LOADING]) begin
          slot_state[s] <= 6'd1 << READY;
        end else if (started & (dec_slot == 1'(s))) begin
          slot_state[s] <= 6'd1 << DECODING;
        end else if (finished & (finished_slot == 1'(s))) begin
          slot_state[s] <= 6'd1 << DONE;
        end else if (out_accept & (out_slot == 1'(s)) & slot_state[s][DONE]) begin
          slot_state[s] <= 6'd1 << OUTPUT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start & slot_state[load_slot][FREE]) begin
      slot_tag[load_slot] <= load_tag;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_free
    assign slot_free[s] = slot_state[s][FREE];
  end

  // age order of the codewords held
  logic becomes_ready;
  logic other_holds;

  assign becomes_ready = load_done & (slot_state[load_slot][LOADING] | (load_start & slot_state[load_slot][FREE]));
  assign other_holds = |slot_state[~load_slot][OUTPUT:READY];

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 1'b0;
    end else if (release_due) begin
      oldest <= ~release_which;
    end else if (becomes_ready) begin
      oldest <= other_holds ? ~load_slot : load_slot;
    end
  end

  // counters and sticky status, cleared ahead of an event in the same cycle
  logic success_event;
  logic failure_event;
  logic soft_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      success_event <= 1'b0;
      failure_event <= 1'b0;
      soft_event <= 1'b0;
    end else begin
      success_event <= end_now & bank_zero;
      failure_event <= end_now & ~bank_zero;
      soft_event <= decide | (finished & zero_request);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_success <= 16'd0;
      count_failure <= 16'd0;
      count_soft_request <= 16'd0;
      sticky_failure <= 1'b0;
    end else begin
      count_success <= cfg_clear ? 16'(success_event) : count_success + 16'(success_event);
      count_failure <= cfg_clear ? 16'(failure_event) : count_failure + 16'(failure_event);
      count_soft_request <= cfg_clear ? 16'(soft_event) : count_soft_request + 16'(soft_event);
      sticky_failure <= (~cfg_clear & sticky_failure) | failure_event;
    end
  end

endmodule

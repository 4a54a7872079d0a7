module ingest_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] ing_axis_tdata,
  input  logic [10:0]  ing_axis_tuser,
  input  logic         ing_axis_tlast,
  input  logic         ing_axis_tvalid,
  output logic         ing_axis_tready,

  input  logic         cfg_held,
  input  logic         cfg_clear,
  input  logic [1:0]   slot_free,
  input  logic         phase,
  input  logic         dec_slot,
  input  logic [7:0]   dec_tag,
  input  logic         soft_open,
  output logic         load_start,
  output logic         load_done,
  output logic         load_slot,
  output logic [7:0]   load_tag,
  output logic         soft_complete,

  output logic [1:0]   load_write,
  output logic [5:0]   load_address,
  output logic [255:0] load_data,

  output logic         merge_slot,
  output logic         weight1_write,
  output logic [5:0]   weight1_address,
  output logic [255:0] weight1_data,
  output logic         weight0_write,
  output logic [5:0]   weight0_address,
  output logic [255:0] weight0_data,

  output logic [3:0]   sticky,
  output logic [15:0]  count_soft_drop,
  output logic [15:0]  count_hard_drop,
  output logic [15:0]  count_framing
);

  // holding register
  logic         ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_plane;
  logic         beat_slot;
  logic [7:0]   beat_tag;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= cfg_held;
      beat_valid <= ing_axis_tvalid & ing_axis_tready;
    end
  end

  assign ing_axis_tready = ready & ~rst;

  always_ff @(posedge clk) begin
    beat_data <= ing_axis_tdata;
    beat_plane <= ing_axis_tuser[1:0];
    beat_slot <= ing_axis_tuser[2];
    beat_tag <= ing_axis_tuser[10:3];
    beat_last <= ing_axis_tlast;
  end

  // frame positions of each slot and plane, advanced by every beat, stored or dropped
  logic       hard_beat;
  logic       soft_beat;
  logic       soft_plane;
  logic [6:0] hard_count [2];
  logic [6:0] soft_count [2][2];
  logic [6:0] column;
  logic       odd_column;
  logic       frame_end;
  logic       framing_error;

  assign hard_beat = beat_valid & (beat_plane == 2'd0);
  assign soft_beat = beat_valid & (beat_plane == 2'd1 || beat_plane == 2'd2);

  // plane 1 goes to weight 0 and plane 2 to weight 1
  assign soft_plane = beat_plane[1];
  assign column = (beat_plane == 2'd0) ? hard_count[beat_slot] : soft_count[beat_slot][soft_plane];
  assign odd_column = column[0];
  assign frame_end = beat_last | (column == 7'd127);

  // hard load
  logic       hard_start;
  logic       hard_store;
  logic       hard_drop;
  logic [1:0] loading;

  // slot_free rises in the second cycle after the last egress beat, so a
  // hard beat transferred with that beat is still judged against a busy slot
  assign hard_start = hard_beat & ~loading[beat_slot] & slot_free[beat_slot];
  assign hard_store = hard_beat & (loading[beat_slot] | hard_start);
  assign hard_drop = hard_beat & ~hard_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 2'b00;
      hard_count[0] <= 7'd0;
      hard_count[1] <= 7'd0;
    end else if (hard_beat) begin
      hard_count[beat_slot] <= frame_end ? 7'd0 : column + 7'd1;
      if (hard_store)
        loading[beat_slot] <= ~frame_end;
    end
  end

  assign load_start = hard_start;
  assign load_done = hard_store & frame_end;
  assign load_slot = beat_slot;
  assign load_tag = beat_tag;

  // hard staging, one even column per slot
  logic [127:0] hard_even [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_hard_stage
    logic         stage_enable;
    logic         stage_clk;
    logic [127:0] even;

    assign stage_enable = (hard_store & ~odd_column & (beat_slot == 1'(slot))) | rst;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      even <= beat_data;
    end

    assign hard_even[slot] = even;
  end

  // a frame that ends on an even column writes that column into both halves
  // of its word, so the odd column of the word is not kept
  // a load that starts on an odd column writes whatever the staging register
  // holds as the even column of its first word
  logic hard_word;

  assign hard_word = hard_store & (odd_column | frame_end);
  assign load_write[0] = hard_word & ~beat_slot;
  assign load_write[1] = hard_word & beat_slot;
  assign load_address = column[6:1];
  assign load_data[255:128] = beat_data;
  assign load_data[127:0] = odd_column ? hard_even[beat_slot] : beat_data;

  // soft beats of the decoding codeword
  logic       soft_store;
  logic       soft_drop;
  logic [1:0] complete;
  logic [1:0] complete_next;

  assign soft_store = soft_beat & soft_open & (beat_slot == dec_slot) & (beat_tag == dec_tag)
                    & ~complete[soft_plane];
  assign soft_drop = soft_beat & ~soft_store;

  always_comb begin
    complete_next = complete;
    if (soft_store & frame_end)
      complete_next[soft_plane] = 1'b1;
    if (!soft_open)
      complete_next = 2'b00;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 2'b00;
      soft_complete <= 1'b0;
    end else begin
      complete <= complete_next;
      soft_complete <= &complete_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 2; slot++)
        for (int plane = 0; plane < 2; plane++)
          soft_count[slot][plane] <= 7'd0;
    end else if (soft_beat) begin
      soft_count[beat_slot][soft_plane] <= frame_end ? 7'd0 : column + 7'd1;
    end
  end

  // framing is judged on stored frames
  assign framing_error = (hard_store | soft_store) & (beat_last != (column == 7'd127));

  // soft staging, one even column per plane
  logic [127:0] soft_even [2];

  for (genvar plane = 0; plane < 2; plane++) begin : g_soft_stage
    logic         stage_enable;
    logic         stage_clk;
    logic [127:0] even;

    assign stage_enable = (soft_store & ~odd_column & (soft_plane == 1'(plane))) | rst;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      even <= beat_data;
    end

    assign soft_even[plane] = even;
  end

  // merge writes fall on odd cycles only
  // an odd column judged in an odd cycle is written at once, and every other
  // finished word waits for the next odd cycle with its last column held
  logic         soft_word;
  logic         write_now;
  logic         write_later;
  logic [1:0]   pending;
  logic [5:0]   pending_address [2];
  logic         soft_slot;
  logic [127:0] odd_hold;
  logic         odd_hold_enable;
  logic         odd_hold_clk;
  logic [1:0]   merge_write;
  logic [5:0]   merge_address [2];
  logic [255:0] merge_data [2];

  assign soft_word = soft_store & (odd_column | frame_end);
  assign write_now = soft_word & odd_column & phase;
  assign write_later = soft_word & ~write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'b00;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        if (pending[plane] & phase)
          pending[plane] <= 1'b0;
        if (write_later & (soft_plane == 1'(plane)))
          pending[plane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_later)
      pending_address[soft_plane] <= column[6:1];
    if (soft_store)
      soft_slot <= beat_slot;
  end

  assign odd_hold_enable = write_later | rst;

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_hold_enable),
    .scan_en   (scan_en),
    .gated_clk (odd_hold_clk)
  );

  always_ff @(posedge odd_hold_clk) begin
    odd_hold <= beat_data;
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_merge
    logic direct;

    assign direct = write_now & (soft_plane == 1'(plane));
    assign merge_write[plane] = direct | (pending[plane] & phase);
    assign merge_address[plane] = direct ? column[6:1] : pending_address[plane];
    assign merge_data[plane][255:128] = pending[plane] ? odd_hold : beat_data;
    assign merge_data[plane][127:0] = soft_even[plane];
  end

  assign merge_slot = soft_store ? beat_slot : soft_slot;
  assign weight0_write = merge_write[0];
  assign weight0_address = merge_address[0];
  assign weight0_data = merge_data[0];
  assign weight1_write = merge_write[1];
  assign weight1_address = merge_address[1];
  assign weight1_data = merge_data[1];

  // drop and framing counters
  logic plane3_beat;
  logic hard_event;

  assign plane3_beat = beat_valid & (beat_plane == 2'd3);
  assign hard_event = hard_drop | plane3_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 4'd0;
      count_soft_drop <= 16'd0;
      count_hard_drop <= 16'd0;
      count_framing <= 16'd0;
    end else begin
      sticky <= (cfg_clear ? 4'd0 : sticky) | {framing_error, soft_drop, plane3_beat, hard_drop};
      count_soft_drop <= (cfg_clear ? 16'd0 : count_soft_drop) + {15'd0, soft_drop};
      count_hard_drop <= (cfg_clear ? 16'd0 : count_hard_drop) + {15'd0, hard_event};
      count_framing <= (cfg_clear ? 16'd0 : count_framing) + {15'd0, framing_error};
    end
  end

endmodule

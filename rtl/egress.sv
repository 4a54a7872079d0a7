module egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic         out_slot,
  input  logic [31:0]  out_status,
  output logic         out_accept,
  output logic         out_release,
  output logic         release_slot,

  output logic         read_enable,
  output logic         read_slot,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,

  output logic [127:0] egr_axis_tdata,
  output logic [31:0]  egr_axis_tuser,
  output logic         egr_axis_tlast,
  output logic         egr_axis_tvalid,
  input  logic         egr_axis_tready
);

  localparam logic [5:0] LAST_WORD = 6'd55;

  logic         sending;
  logic         reading;
  logic         in_flight;
  logic         in_flight_last;
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic         half;
  logic [255:0] word [2];
  logic [1:0]   word_last;
  logic         beat_valid;
  logic         beat_last;
  logic         push;
  logic         pop;
  logic         beat_load;
  logic         transfer;

  // frame start
  assign out_accept = out_valid & ~sending & ~rst;

  logic status_enable;
  logic status_clk;

  assign status_enable = out_accept | rst;

  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_enable),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    read_slot <= out_slot;
    egr_axis_tuser <= out_status;
  end

  // word reads
  // a read is issued only if the buffer can take its word even when no beat
  // leaves before it arrives, so the ready input never reaches the macro
  assign read_enable = reading & (count + {1'b0, in_flight} <= 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      in_flight <= 1'b0;
      read_address <= 6'd0;
    end else begin
      in_flight <= read_enable;
      if (out_accept) begin
        reading <= 1'b1;
        read_address <= 6'd0;
      end else if (read_enable) begin
        reading <= read_address != LAST_WORD;
        read_address <= read_address + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_flight_last <= read_address == LAST_WORD;
  end

  // two-word buffer
  assign push = in_flight;
  assign beat_load = (count != 2'd0) & (~beat_valid | egr_axis_tready);
  assign pop = beat_load & half;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic         entry_enable;
    logic         entry_clk;
    logic [255:0] data;
    logic         last;

    assign entry_enable = (push & (write_pointer == 1'(entry))) | rst;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
      last <= in_flight_last;
    end

    assign word[entry] = data;
    assign word_last[entry] = last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      half <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      if (beat_load)
        half <= ~half;
    end
  end

  // output register
  logic beat_clk;
  logic beat_enable;

  assign beat_enable = beat_load | rst;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    egr_axis_tdata <= half ? word[read_pointer][255:128] : word[read_pointer][127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      if (beat_load) begin
        beat_valid <= 1'b1;
        beat_last <= half & word_last[read_pointer];
      end else if (egr_axis_tready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  assign egr_axis_tvalid = beat_valid & ~rst;
  assign egr_axis_tlast = beat_last;

  // frame end
  assign transfer = egr_axis_tvalid & egr_axis_tready;
  assign out_release = transfer & beat_last;
  assign release_slot = read_slot;

  always_ff @(posedge clk) begin
    if (rst)
      sending <= 1'b0;
    else if (out_accept)
      sending <= 1'b1;
    else if (out_release)
      sending <= 1'b0;
  end

endmodule

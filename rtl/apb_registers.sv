module apb_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         config_request,
  output logic [103:0] config_bundle,
  output logic         config_apply,
  output logic         config_clear,
  input  logic         config_acknowledge,
  input  logic         config_need,

  output logic         status_request,
  input  logic         status_acknowledge,
  input  logic [101:0] status_snapshot
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

  localparam logic [11:0] DEFAULT_B1 = 12'd16;
  localparam logic [11:0] DEFAULT_B2 = 12'd128;
  localparam logic [11:0] DEFAULT_B3 = 12'd512;
  localparam logic [15:0] DEFAULT_THRESHOLDS = 16'h3322;
  localparam logic [15:0] DEFAULT_WEIGHTS = 16'hE4E4;
  localparam logic [3:0]  DEFAULT_LIMIT = 4'd15;
  localparam logic [3:0]  DEFAULT_SOFT_COUNT = 4'd3;
  localparam logic [11:0] DEFAULT_SOFT_LEVEL = 12'd32;

  localparam logic [103:0] DEFAULT_BUNDLE = {DEFAULT_SOFT_LEVEL, DEFAULT_SOFT_COUNT, DEFAULT_LIMIT,
                                             DEFAULT_WEIGHTS, DEFAULT_THRESHOLDS, DEFAULT_THRESHOLDS,
                                             DEFAULT_B3, DEFAULT_B2, DEFAULT_B1};

  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] BOUND_LOW = 10'd1;
  localparam logic [9:0] BOUND_HIGH = 10'd2;
  localparam logic [9:0] THRESH_HARD = 10'd3;
  localparam logic [9:0] THRESH_SOFT = 10'd4;
  localparam logic [9:0] WEIGHT_TABLE = 10'd5;
  localparam logic [9:0] DECODE_CTRL = 10'd6;
  localparam logic [9:0] APPLY = 10'd7;
  localparam logic [9:0] STATUS = 10'd8;
  localparam logic [9:0] COUNT_DECODE = 10'd9;
  localparam logic [9:0] COUNT_SOFT = 10'd10;
  localparam logic [9:0] COUNT_ERROR = 10'd11;

  // address decode
  logic [9:0] index;
  logic       mapped;
  logic       write_access;

  assign index = apb_paddr[11:2];
  assign mapped = index <= 10'd11;
  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;

  // programmed registers, one clock gate each
  logic [11:0] b1;
  logic [11:0] b2;
  logic [11:0] b3;
  logic [15:0] thresh_hard;
  logic [15:0] thresh_soft;
  logic [15:0] weight_table;
  logic [3:0]  limit;
  logic [3:0]  soft_count;
  logic [11:0] soft_level;
  logic [6:1]  register_clk;

  for (genvar register = 1; register <= 6; register++) begin : g_register_gate
    logic enable;

    assign enable = (write_access & (index == 10'(register))) | rst;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (register_clk[register])
    );
  end

  always_ff @(posedge register_clk[BOUND_LOW]) begin
    if (rst) begin
      b1 <= DEFAULT_B1;
      b2 <= DEFAULT_B2;
    end else begin
      b1 <= apb_pwdata[11:0];
      b2 <= apb_pwdata[27:16];
    end
  end

  always_ff @(posedge register_clk[BOUND_HIGH]) begin
    if (rst)
      b3 <= DEFAULT_B3;
    else
      b3 <= apb_pwdata[11:0];
  end

  always_ff @(posedge register_clk[THRESH_HARD]) begin
    if (rst)
      thresh_hard <= DEFAULT_THRESHOLDS;
    else
      thresh_hard <= apb_pwdata[15:0];
  end

  always_ff @(posedge register_clk[THRESH_SOFT]) begin
    if (rst)
      thresh_soft <= DEFAULT_THRESHOLDS;
    else
      thresh_soft <= apb_pwdata[15:0];
  end

  always_ff @(posedge register_clk[WEIGHT_TABLE]) begin
    if (rst)
      weight_table <= DEFAULT_WEIGHTS;
    else
      weight_table <= apb_pwdata[15:0];
  end

  always_ff @(posedge register_clk[DECODE_CTRL]) begin
    if (rst) begin
      limit <= DEFAULT_LIMIT;
      soft_count <= DEFAULT_SOFT_COUNT;
      soft_level <= DEFAULT_SOFT_LEVEL;
    end else begin
      limit <= apb_pwdata[3:0];
      soft_count <= apb_pwdata[7:4];
      soft_level <= apb_pwdata[27:16];
    end
  end

  // applied copy
  logic [103:0] applied;
  logic         apply_write;
  logic         clear_write;
  logic         applied_enable;
  logic         applied_clk;

  assign apply_write = write_access & (index == APPLY) & apb_pwdata[0];
  assign clear_write = write_access & (index == APPLY) & apb_pwdata[1];
  assign applied_enable = apply_write | rst;

  clock_gate u_applied_gate (
    .clk       (clk),
    .enable    (applied_enable),
    .scan_en   (scan_en),
    .gated_clk (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (rst)
      applied <= DEFAULT_BUNDLE;
    else
      applied <= {soft_level, soft_count, limit, weight_table, thresh_soft, thresh_hard, b3, b2, b1};
  end

  // bundle crossing, sending side
  logic config_acknowledge_sync;
  logic config_need_sync;
  logic pending_apply;
  logic pending_clear;
  logic send;
  logic busy;

  sync_2ff u_config_acknowledge_sync (
    .clk (clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  sync_2ff u_config_need_sync (
    .clk (clk),
    .d   (config_need),
    .q   (config_need_sync)
  );

  assign send = ~config_request & ~config_acknowledge_sync
              & (pending_apply | pending_clear | config_need_sync);
  assign busy = pending_apply | pending_clear | config_request | config_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_apply <= 1'b0;
      pending_clear <= 1'b0;
      config_request <= 1'b0;
    end else begin
      pending_apply <= apply_write | (pending_apply & ~send);
      pending_clear <= clear_write | (pending_clear & ~send);
      if (send)
        config_request <= 1'b1;
      else if (config_acknowledge_sync)
        config_request <= 1'b0;
    end
  end

  // the sending register has an enable rather than a clock gate, because a
  // gate forced open by the reset would let it change at the edge that drops
  // the request, while the core may still be taking it
  always_ff @(posedge clk) begin
    if (!config_request) begin
      config_bundle <= applied;
      config_apply <= pending_apply | config_need_sync;
      config_clear <= pending_clear;
    end
  end

  // snapshot crossing, receiving side
  logic         status_acknowledge_sync;
  logic         snapshot_copy;
  logic         snapshot_enable;
  logic         snapshot_clk;
  logic [101:0] snapshot;

  sync_2ff u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  assign snapshot_copy = status_request & status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst)
      status_request <= 1'b0;
    else if (!status_request && !status_acknowledge_sync)
      status_request <= 1'b1;
    else if (snapshot_copy)
      status_request <= 1'b0;
  end

  assign snapshot_enable = snapshot_copy | rst;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_enable),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst)
      snapshot <= 102'd0;
    else
      snapshot <= status_snapshot;
  end

  // snapshot fields
  logic [4:0]  sticky;
  logic        held;
  logic [15:0] count_success;
  logic [15:0] count_failure;
  logic [15:0] count_soft_request;
  logic [15:0] count_soft_drop;
  logic [15:0] count_hard_drop;
  logic [15:0] count_framing;

  assign sticky = snapshot[4:0];
  assign held = snapshot[5];
  assign count_success = snapshot[21:6];
  assign count_failure = snapshot[37:22];
  assign count_soft_request = snapshot[53:38];
  assign count_soft_drop = snapshot[69:54];
  assign count_hard_drop = snapshot[85:70];
  assign count_framing = snapshot[101:86];

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (index)
      ID:           read_value = BLOCK_ID;
      BOUND_LOW:    read_value = {4'd0, b2, 4'd0, b1};
      BOUND_HIGH:   read_value = {20'd0, b3};
      THRESH_HARD:  read_value = {16'd0, thresh_hard};
      THRESH_SOFT:  read_value = {16'd0, thresh_soft};
      WEIGHT_TABLE: read_value = {16'd0, weight_table};
      DECODE_CTRL:  read_value = {4'd0, soft_level, 8'd0, soft_count, limit};
      APPLY:        read_value = {31'd0, busy};
      STATUS:       read_value = {23'd0, held, 3'd0, sticky};
      COUNT_DECODE: read_value = {count_failure, count_success};
      COUNT_SOFT:   read_value = {count_soft_drop, count_soft_request};
      COUNT_ERROR:  read_value = {count_framing, count_hard_drop};
      default:      read_value = 32'd0;
    endcase
  end

  // access phase outputs
  // they are loaded in every selected cycle, so an access held through a
  // reset still finds its data when the reset ends
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= apb_psel;
      if (apb_psel) begin
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        apb_pslverr <= ~mapped;
      end
    end
  end

  assign apb_pready = ready & ~rst;

endmodule

module weight_monitor #(
  parameter int BITS_PER_CYCLE = 128
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [15:0][BITS_PER_CYCLE-1:0] bank,
  input  logic                            count_start,
  output logic                            bank_zero,
  output logic [11:0]                     weight,
  output logic                            weight_valid
);

  localparam int GROUPS = 128;
  localparam int GROUP_BITS = 16 * BITS_PER_CYCLE / GROUPS;
  localparam int PARTS = 32;
  localparam int GROUPS_PER_PART = GROUPS / PARTS;
  localparam int QUARTERS = 4;
  localparam int PARTS_PER_QUARTER = PARTS / QUARTERS;

  logic [16*BITS_PER_CYCLE-1:0] bits;

  assign bits = bank;

  // zero test
  assign bank_zero = ~|bits;

  // first stage: 16-bit groups, each a balanced tree of pair sums
  logic [GROUPS-1:0][7:0][1:0] sum_2;
  logic [GROUPS-1:0][3:0][2:0] sum_4;
  logic [GROUPS-1:0][1:0][3:0] sum_8;
  logic [GROUPS-1:0][4:0]      group_sum;

  always_comb begin
    for (int n = 0; n < GROUPS; n++) begin
      for (int i = 0; i < 8; i++) begin
        sum_2[n][i] = 2'(bits[GROUP_BITS*n + 2*i]) + 2'(bits[GROUP_BITS*n + 2*i + 1]);
      end
      for (int i = 0; i < 4; i++) begin
        sum_4[n][i] = 3'(sum_2[n][2*i]) + 3'(sum_2[n][2*i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        sum_8[n][i] = 4'(sum_4[n][2*i]) + 4'(sum_4[n][2*i + 1]);
      end
      group_sum[n] = 5'(sum_8[n][0]) + 5'(sum_8[n][1]);
    end
  end

  logic                   first_clk;
  logic [GROUPS-1:0][4:0] group_count;
  logic                   first_valid;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (count_start | rst),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    group_count <= group_sum;
  end

  // second stage: four groups to a part
  logic [PARTS-1:0][1:0][5:0] pair_count;
  logic [PARTS-1:0][6:0]      part_sum;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        pair_count[p][i] = 6'(group_count[GROUPS_PER_PART*p + 2*i]) + 6'(group_count[GROUPS_PER_PART*p + 2*i + 1]);
      end
      part_sum[p] = 7'(pair_count[p][0]) + 7'(pair_count[p][1]);
    end
  end

  logic                  second_clk;
  logic [PARTS-1:0][6:0] part_count;
  logic                  second_valid;

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    part_count <= part_sum;
  end

  // third stage: eight parts to a quarter
  logic [QUARTERS-1:0][3:0][7:0] part_pair;
  logic [QUARTERS-1:0][1:0][8:0] part_quad;
  logic [QUARTERS-1:0][9:0]      quarter_sum;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      for (int i = 0; i < 4; i++) begin
        part_pair[q][i] = 8'(part_count[PARTS_PER_QUARTER*q + 2*i]) + 8'(part_count[PARTS_PER_QUARTER*q + 2*i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        part_quad[q][i] = 9'(part_pair[q][2*i]) + 9'(part_pair[q][2*i + 1]);
      end
      quarter_sum[q] = 10'(part_quad[q][0]) + 10'(part_quad[q][1]);
    end
  end

  logic                     third_clk;
  logic [QUARTERS-1:0][9:0] quarter_count;
  logic                     third_valid;

  clock_gate u_third_gate (
    .clk       (clk),
    .enable    (second_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (third_clk)
  );

  always_ff @(posedge third_clk) begin
    quarter_count <= quarter_sum;
  end

  // fourth stage: the weight
  logic [1:0][10:0] quarter_pair;
  logic [11:0]      total;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      quarter_pair[i] = 11'(quarter_count[2*i]) + 11'(quarter_count[2*i + 1]);
    end
    total = 12'(quarter_pair[0]) + 12'(quarter_pair[1]);
  end

  logic fourth_clk;

  clock_gate u_fourth_gate (
    .clk       (clk),
    .enable    (third_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (fourth_clk)
  );

  always_ff @(posedge fourth_clk) begin
    weight <= total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      first_valid <= count_start;
      second_valid <= first_valid;
      third_valid <= second_valid;
      weight_valid <= third_valid;
    end
  end

endmodule

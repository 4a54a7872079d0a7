module syndrome_bank #(
  parameter int BITS_PER_CYCLE = 128
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [BITS_PER_CYCLE-1:0]            flips,

  input  logic                                 write_valid,
  input  logic                                 write_clear,
  input  logic [3:0][3:0]                      write_row,
  input  logic [3:0][6:0]                      write_shift,

  input  logic [3:0][3:0]                      read_row,
  input  logic [3:0][6:0]                      read_shift,
  input  logic [3:0][6:0]                      bypass_shift,
  input  logic [3:0]                           bypass_enable,
  output logic [3:0][BITS_PER_CYCLE-1:0]       check_view,

  output logic [15:0][BITS_PER_CYCLE-1:0]      bank
);

  localparam int GROUPS = 4;
  localparam int ROWS_PER_GROUP = 4;

  logic [GROUPS-1:0][BITS_PER_CYCLE-1:0] write_flips;
  logic [GROUPS-1:0][BITS_PER_CYCLE-1:0] read_rows;
  logic [GROUPS-1:0][BITS_PER_CYCLE-1:0] read_rotated;
  logic [GROUPS-1:0][BITS_PER_CYCLE-1:0] bypass_rotated;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    // write side
    circulant_rotator #(.WIDTH(BITS_PER_CYCLE)) u_write_rotator (
      .data    (flips),
      .amount  (write_shift[g]),
      .rotated (write_flips[g])
    );

    for (genvar r = 0; r < ROWS_PER_GROUP; r++) begin : g_row
      localparam int ROW = ROWS_PER_GROUP * g + r;

      logic selected;
      logic row_enable;
      logic row_clk;
      logic [BITS_PER_CYCLE-1:0] row_bits;

      assign selected = write_row[g][r];

      // the first column of a syndrome pass also clears the rows that it does not set
      assign row_enable = rst | (write_valid & (write_clear | selected));

      clock_gate u_row_gate (
        .clk       (clk),
        .enable    (row_enable),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_bits <= (write_clear ? '0 : row_bits) ^ (selected ? write_flips[g] : '0);
      end

      assign bank[ROW] = row_bits;
    end

    // read side, rows selected one-hot
    always_comb begin
      read_rows[g] = '0;
      for (int r = 0; r < ROWS_PER_GROUP; r++) begin
        read_rows[g] = read_rows[g] | ({BITS_PER_CYCLE{read_row[g][r]}} & bank[ROWS_PER_GROUP * g + r]);
      end
    end

    circulant_rotator #(.WIDTH(BITS_PER_CYCLE)) u_read_rotator (
      .data    (read_rows[g]),
      .amount  (read_shift[g]),
      .rotated (read_rotated[g])
    );

    // bypass of the column two back, whose flips are not yet in the bank
    circulant_rotator #(.WIDTH(BITS_PER_CYCLE)) u_bypass_rotator (
      .data    (flips),
      .amount  (bypass_shift[g]),
      .rotated (bypass_rotated[g])
    );

    assign check_view[g] = read_rotated[g] ^ (bypass_enable[g] ? bypass_rotated[g] : '0);
  end

endmodule

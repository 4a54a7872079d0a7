module code_table (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [6:0]      column,
  output logic [3:0][3:0] row,
  output logic [3:0][6:0] shift,
  output logic [3:0][6:0] previous_delta,
  output logic [3:0]      previous_same,
  output logic [3:0][6:0] second_delta,
  output logic [3:0]      second_same
);

  `include "ldpc_code_table.svh"

  localparam int COLUMNS = 128;
  localparam int GROUPS = 4;
  localparam int ENTRY_BITS = 108;

  // per column: one-hot rows, shifts, and the shift differences and row matches against the two columns before
  function automatic logic [COLUMNS-1:0][ENTRY_BITS-1:0] build_entries();
    logic [COLUMNS-1:0][ENTRY_BITS-1:0] entries;
    for (int j = 0; j < COLUMNS; j++) begin
      logic [3:0][3:0] rows;
      logic [3:0][6:0] shifts;
      logic [3:0][6:0] deltas_1;
      logic [3:0]      same_1;
      logic [3:0][6:0] deltas_2;
      logic [3:0]      same_2;
      logic [6:0] previous;
      logic [6:0] second;
      previous = 7'(j + COLUMNS - 1);
      second = 7'(j + COLUMNS - 2);
      for (int g = 0; g < GROUPS; g++) begin
        rows[g] = 4'b0001 << CODE_ROW[g][j];
        shifts[g] = CODE_SHIFT[g][j];
        deltas_1[g] = CODE_SHIFT[g][j] - CODE_SHIFT[g][previous];
        same_1[g] = CODE_ROW[g][j] == CODE_ROW[g][previous];
        deltas_2[g] = CODE_SHIFT[g][j] - CODE_SHIFT[g][second];
        same_2[g] = CODE_ROW[g][j] == CODE_ROW[g][second];
      end
      entries[j] = {same_2, deltas_2, same_1, deltas_1, shifts, rows};
    end
    return entries;
  endfunction

  localparam logic [COLUMNS-1:0][ENTRY_BITS-1:0] ENTRIES = build_entries();

  logic gated_clk;
  logic [ENTRY_BITS-1:0] entry;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    entry <= ENTRIES[column];
  end

  assign {second_same, second_delta, previous_same, previous_delta, shift, row} = entry;

endmodule

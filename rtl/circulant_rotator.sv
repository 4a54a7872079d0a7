module circulant_rotator #(
  parameter int WIDTH = 128,
  parameter int SHIFT_BITS = 7
) (
  input  logic [WIDTH-1:0]      data,
  input  logic [SHIFT_BITS-1:0] amount,
  output logic [WIDTH-1:0]      rotated
);

  // rotated[i] = data[(i + amount) mod WIDTH], one mux level per amount bit
  logic [SHIFT_BITS:0][WIDTH-1:0] level;

  assign level[0] = data;

  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_level
    localparam int STEP = 1 << k;

    assign level[k+1] = amount[k] ? {level[k][STEP-1:0], level[k][WIDTH-1:STEP]} : level[k];
  end

  assign rotated = level[SHIFT_BITS];

endmodule

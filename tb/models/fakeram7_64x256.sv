module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic [255:0] word;
  logic [255:0] noise;
  logic         read_done;

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      word <= memory[addr_in];
    read_done <= ce_in && !we_in;
  end

  // the xor keeps x in four-state simulators and gives a random word where
  // x is folded to a constant, so data used after its cycle fails either way
  always @(posedge clk) begin
    for (int part = 0; part < 8; part++)
      noise[32 * part +: 32] <= $urandom ^ 32'bx;
  end

  assign rd_out = read_done ? word : noise;

endmodule

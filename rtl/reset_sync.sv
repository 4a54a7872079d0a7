module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic q1;
  logic q2;

  // assertion is synchronized as well as release, so every port and clock
  // gate enable of the domain changes at a clock edge
  always_ff @(posedge clk) begin
    q1 <= rst_n;
    q2 <= q1;
  end

  // scan drives the reset pin directly
  assign rst = test_mode ? ~rst_n : ~q2;

endmodule

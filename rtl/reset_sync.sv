module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic q1;
  logic q2;
  logic test_mode_n;

  // assertion is synchronized as well as release, so every port and clock
  // gate enable of the domain changes at a clock edge
  always_ff @(posedge clk) begin
    q1 <= rst_n;
    q2 <= q1;
  end

  // scan drives the reset pin directly
  // rst = test_mode ? ~rst_n : ~q2, built from kit cells as
  // ~((~test_mode | rst_n) & (test_mode | q2)). With test_mode low the first
  // sum is held at 1, so rst_n has no path to rst in functional operation; a
  // mux left to synthesis gained a consensus term (~rst_n & ~q2) that keeps
  // such a path in the netlist.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OAI22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode_n),
    .A2 (rst_n),
    .B1 (test_mode),
    .B2 (q2),
    .Y  (rst)
  );

endmodule

module status_cdc #(
  parameter int WIDTH = 102
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             request,
  input  logic [WIDTH-1:0] status,
  output logic             acknowledge,
  output logic [WIDTH-1:0] snapshot
);

  logic capture;

  cdc_handshake u_handshake (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .acknowledge (acknowledge),
    .capture     (capture)
  );

  always_ff @(posedge clk) begin
    if (capture)
      snapshot <= status;
  end

endmodule

module config_cdc (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic apply,
  input  logic clear,
  output logic acknowledge,
  output logic need,
  output logic cfg_valid,
  output logic cfg_clear
);

  logic capture;

  cdc_handshake u_handshake (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .acknowledge (acknowledge),
    .capture     (capture)
  );

  // the bundle itself stays in the sending register, which holds while the
  // request is high, and the engine takes it in the cfg_valid cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      need <= 1'b1;
      cfg_valid <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_valid <= capture & apply;
      cfg_clear <= capture & clear;
      if (capture & apply)
        need <= 1'b0;
    end
  end

endmodule

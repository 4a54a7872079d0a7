module cdc_handshake (
  input  logic clk,
  input  logic rst,
  input  logic request,
  output logic acknowledge,
  output logic capture
);

  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // acknowledge resets high, so a request that was already raised when the
  // reset came is acknowledged without a capture and never taken half done
  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b1;
    else
      acknowledge <= request_sync;
  end

  assign capture = request_sync & ~acknowledge;

endmodule

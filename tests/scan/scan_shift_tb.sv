`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;

  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) apb_clk = ~apb_clk;

  // shift mode with both resets released
  ldpc_decoder dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .apb_clk         (apb_clk),
    .apb_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_axis_tdata  (128'd0),
    .ing_axis_tuser  (11'd0),
    .ing_axis_tlast  (1'b0),
    .ing_axis_tvalid (1'b0),
    .ing_axis_tready (),
    .egr_axis_tdata  (),
    .egr_axis_tuser  (),
    .egr_axis_tlast  (),
    .egr_axis_tvalid (),
    .egr_axis_tready (1'b0),
    .sreq_data       (),
    .sreq_valid      (),
    .sreq_ready      (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     ()
  );

  // one stimulus word in and one response word out a cycle
  // scan_out is sampled just before scan_in changes, with the clocks low, so response
  // word k holds what the chains show after k rising edges
  initial begin
    string stimulus_name;
    string response_name;
    int stimulus;
    int response;
    int cycles;
    logic [15:0] word;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name))
      $fatal(1, "scan_shift_tb needs +stimulus=FILE and +response=FILE");
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0)
      $fatal(1, "cannot read %s", stimulus_name);
    response = $fopen(response_name, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_name);

    cycles = 0;
    while ($fscanf(stimulus, "%h\n", word) == 1) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = word;
      cycles++;
      #(2 * HALF_PERIOD);
    end
    $fdisplay(response, "%b", scan_out);
    $fclose(stimulus);
    $fclose(response);

    if (cycles == 0)
      $fatal(1, "%s holds no stimulus", stimulus_name);
    $display("scan_shift_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule

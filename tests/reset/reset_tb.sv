`timescale 1ps/1ps

module reset_tb;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // func periods, both clocks starting low; the core period follows the speed grade
  // (+core_period_ps, release 1.0's 889 ps when not given), high for its longer half
  function automatic int given_core_period_ps();
    int value = 889;
    void'($value$plusargs("core_period_ps=%d", value));
    return value;
  endfunction
  int core_period_ps = given_core_period_ps();

  always begin
    #(core_period_ps - core_period_ps / 2) core_clk = 1'b1;
    #(core_period_ps / 2) core_clk = 1'b0;
  end

  always #2500 apb_clk = ~apb_clk;

  wire ing_axis_tready;
  wire egr_axis_tvalid;
  wire egr_axis_tlast;
  wire sreq_valid;
  wire apb_pready;
  wire apb_pslverr;

  // apb idle, egress stalled, functional mode
  ldpc_decoder dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (),
    .ing_axis_tdata  (128'd0),
    .ing_axis_tuser  (11'd0),
    .ing_axis_tlast  (1'b0),
    .ing_axis_tvalid (1'b0),
    .ing_axis_tready (ing_axis_tready),
    .egr_axis_tdata  (),
    .egr_axis_tuser  (),
    .egr_axis_tlast  (egr_axis_tlast),
    .egr_axis_tvalid (egr_axis_tvalid),
    .egr_axis_tready (1'b0),
    .sreq_data       (),
    .sreq_valid      (sreq_valid),
    .sreq_ready      (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // expected internal resets
  // two flops a domain follow the reset inputs as the synchronizers do, so bit 1 is
  // x until the second edge, 0 while the domain is in reset and 1 once it is out
  logic [1:0] core_sync = 2'bxx;
  logic [1:0] apb_sync = 2'bxx;

  always @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
  always @(posedge apb_clk) apb_sync <= {apb_sync[0], apb_rst_n};

  int errors = 0;
  int core_reset_samples = 0;
  int core_run_samples = 0;
  int apb_reset_samples = 0;
  int apb_run_samples = 0;

  task automatic complain(input string message);
    errors++;
    if (errors <= 20)
      $error("%0t ps: %s", $time, message);
  endtask

  // core control outputs
  always @(negedge core_clk) begin
    if (core_sync[1] === 1'b0) begin
      core_reset_samples++;
      if (ing_axis_tready !== 1'b0) complain($sformatf("ing_axis_tready is %b in the core reset", ing_axis_tready));
      if (egr_axis_tvalid !== 1'b0) complain($sformatf("egr_axis_tvalid is %b in the core reset", egr_axis_tvalid));
      if (sreq_valid !== 1'b0) complain($sformatf("sreq_valid is %b in the core reset", sreq_valid));
    end else if (core_sync[1] === 1'b1) begin
      core_run_samples++;
      if ($isunknown(ing_axis_tready)) complain($sformatf("ing_axis_tready is %b", ing_axis_tready));
      if ($isunknown(egr_axis_tvalid)) complain($sformatf("egr_axis_tvalid is %b", egr_axis_tvalid));
      if ($isunknown(egr_axis_tlast)) complain($sformatf("egr_axis_tlast is %b", egr_axis_tlast));
      if ($isunknown(sreq_valid)) complain($sformatf("sreq_valid is %b", sreq_valid));
    end
  end

  // apb control outputs
  always @(negedge apb_clk) begin
    if (apb_sync[1] === 1'b0) begin
      apb_reset_samples++;
      if (apb_pready !== 1'b0) complain($sformatf("apb_pready is %b in the apb reset", apb_pready));
    end else if (apb_sync[1] === 1'b1) begin
      apb_run_samples++;
      if ($isunknown(apb_pready)) complain($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) complain($sformatf("apb_pslverr is %b", apb_pslverr));
    end
  end

  int core_reset_cycles = 4;
  int joint_core_reset_cycles;
  int apb_reset_cycles = 4;
  int check_cycles = 400;

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic apb_reset();
    apb_rst_n = 1'b0;
    repeat (apb_reset_cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
  endtask

  // both resets from x, then each alone
  // held together, the core reset must outlast the register file's third edge (20 ns),
  // so by default it lasts the apb reset's time in whole core periods (23 at 889 ps)
  // a reset is asserted and released at falling edges, so it is low for exactly the
  // given number of periods and rising edges
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    if (!$value$plusargs("joint_core_reset_cycles=%d", joint_core_reset_cycles))
      joint_core_reset_cycles = (apb_reset_cycles * 5000 + core_period_ps - 1) / core_period_ps;
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("reset_tb: core period %0d ps, core reset %0d cycles (%0d with the apb reset), apb reset %0d cycles, %0d cycles checked after each",
             core_period_ps, core_reset_cycles, joint_core_reset_cycles, apb_reset_cycles, check_cycles);

    fork
      begin
        core_reset(joint_core_reset_cycles);
        repeat (check_cycles) @(negedge core_clk);
      end
      begin
        apb_reset();
        repeat (check_cycles) @(negedge apb_clk);
      end
    join

    @(negedge core_clk);
    core_reset(core_reset_cycles);
    repeat (check_cycles) @(negedge core_clk);

    @(negedge apb_clk);
    apb_reset();
    repeat (check_cycles) @(negedge apb_clk);

    $display("reset_tb: core %0d samples in reset and %0d after, apb %0d in reset and %0d after",
             core_reset_samples, core_run_samples, apb_reset_samples, apb_run_samples);
    if (core_run_samples < 2 * check_cycles || apb_run_samples < 2 * check_cycles)
      complain("fewer samples after the resets than cycles run");
    if (errors == 0)
      $display("reset_tb: PASS");
    else
      $display("reset_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule

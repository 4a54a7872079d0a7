module apb_crossing_tb;

  localparam logic [103:0] DEFAULT_BUNDLE = {12'd32, 4'd3, 4'd15, 16'hE4E4, 16'h3322, 16'h3322,
                                             12'd512, 12'd128, 12'd16};
  localparam real CORE_HALF = 0.4445;
  localparam real APB_HALF = 2.5;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // design
  logic         core_rst;
  logic         apb_rst;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         config_request;
  logic [103:0] config_bundle;
  logic         config_apply;
  logic         config_clear;
  logic         config_acknowledge;
  logic         config_need;
  logic         cfg_valid;
  logic         cfg_clear;
  logic         status_request;
  logic         status_acknowledge;
  logic [101:0] status_core;
  logic [101:0] status_snapshot;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  apb_registers u_registers (
    .clk                (apb_clk),
    .rst                (apb_rst),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .config_request     (config_request),
    .config_bundle      (config_bundle),
    .config_apply       (config_apply),
    .config_clear       (config_clear),
    .config_acknowledge (config_acknowledge),
    .config_need        (config_need),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_snapshot    (status_snapshot)
  );

  config_cdc u_config_cdc (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (config_request),
    .apply       (config_apply),
    .clear       (config_clear),
    .acknowledge (config_acknowledge),
    .need        (config_need),
    .cfg_valid   (cfg_valid),
    .cfg_clear   (cfg_clear)
  );

  status_cdc #(
    .WIDTH (102)
  ) u_status_cdc (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (status_request),
    .status      (status_core),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot)
  );

  // checks start once both resets have acted, since registers may start in any state
  bit core_armed = 0;
  bit apb_armed = 0;

  always @(posedge core_clk) begin
    if (core_rst)
      core_armed <= 1;
  end

  always @(posedge apb_clk) begin
    if (apb_rst)
      apb_armed <= 1;
  end

  // core model: holds the last bundle, every bundle must be one that was applied
  bit           legal [logic [103:0]];
  logic [103:0] core_bundle;
  logic         held;
  int           bundles_received = 0;
  int           clears_received = 0;
  longint       core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst) begin
      held <= 1'b0;
    end else begin
      if (cfg_valid) begin
        check(legal.exists(config_bundle), $sformatf("bundle %h was never applied", config_bundle));
        core_bundle <= config_bundle;
        held <= 1'b1;
        bundles_received++;
      end
      if (cfg_clear)
        clears_received++;
    end
  end

  // status seen by the core: the six counters all carry the same stamp
  logic [15:0] stamp;
  logic [4:0]  core_sticky = 5'h15;

  always @(posedge core_clk) begin
    stamp <= 16'(core_cycle);
  end

  assign status_core = {stamp, stamp, stamp, stamp, stamp, stamp, held, core_sticky};

  // the snapshot taken into the register file is never torn
  always @(posedge apb_clk) begin
    if (apb_armed && core_armed && !apb_rst && u_registers.snapshot != '0) begin
      logic [15:0] first;
      first = u_registers.snapshot[21:6];
      check(u_registers.snapshot[101:86] == first && u_registers.snapshot[85:70] == first &&
            u_registers.snapshot[69:54] == first && u_registers.snapshot[53:38] == first &&
            u_registers.snapshot[37:22] == first, "snapshot torn");
    end
  end

  // the sending register holds while its request is high
  logic [105:0] sent;
  logic         requested;

  always @(posedge apb_clk) begin
    if (apb_armed && requested && config_request)
      check({config_apply, config_clear, config_bundle} == sent, "sending register changed during a transfer");
    sent <= {config_apply, config_clear, config_bundle};
    requested <= config_request;
  end

  // the holding register changes only on a capture
  logic [101:0] held_snapshot;
  logic         acknowledged;

  always @(posedge core_clk) begin
    if (core_armed && acknowledged && status_acknowledge)
      check(status_snapshot == held_snapshot, "holding register changed while acknowledged");
    held_snapshot <= status_snapshot;
    acknowledged <= status_acknowledge;
  end

  // pready follows the select of the cycle before, and stays low in reset
  logic selected;

  always @(posedge apb_clk) begin
    selected <= apb_psel && !apb_rst;
  end

  always @(negedge apb_clk) begin
    if (apb_armed)
      check(apb_pready == (selected && !apb_rst), "pready outside its cycle");
  end

  // apb master, inputs change and outputs are sampled at the falling edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready)
      @(negedge apb_clk);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 0);
    logic [31:0] unused;
    logic        error;
    access(1'b1, address, data, unused, error);
    check(error == error_expected, $sformatf("write %h: pslverr %b", address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
    logic error;
    access(1'b0, address, 32'd0, data, error);
    check(error == error_expected, $sformatf("read %h: pslverr %b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  // bundle fields and registers
  function automatic logic [31:0] register_of(input logic [103:0] bundle, input int index);
    case (index)
      1: return {4'd0, bundle[23:12], 4'd0, bundle[11:0]};
      2: return {20'd0, bundle[35:24]};
      3: return {16'd0, bundle[51:36]};
      4: return {16'd0, bundle[67:52]};
      5: return {16'd0, bundle[83:68]};
      6: return {4'd0, bundle[103:92], 8'd0, bundle[91:88], bundle[87:84]};
      default: return 32'd0;
    endcase
  endfunction

  task automatic program_registers(input logic [103:0] bundle);
    for (int index = 1; index <= 6; index++)
      write_register(12'(4 * index), register_of(bundle, index));
  endtask

  task automatic apply(input logic [103:0] bundle, input logic [1:0] bits = 2'b01);
    if (bits[0])
      legal[bundle] = 1'b1;
    write_register(12'h01C, {30'd0, bits});
  endtask

  task automatic wait_idle(input int limit = 200);
    logic [31:0] data;
    int          polls = 0;
    do begin
      read_register(12'h01C, data);
      polls++;
    end while (data[0] && polls < limit);
    check(!data[0], "APPLY stays busy");
  endtask

  function automatic logic [103:0] random_bundle();
    logic [103:0] bundle;
    for (int part = 0; part < 4; part++)
      bundle[32 * part +: 32] = $urandom;
    return bundle;
  endfunction

  // apb reset with a check of pready from the second edge on
  task automatic apb_reset_pulse(input int cycles);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    @(posedge apb_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge apb_clk);
      check(!apb_pready, "pready high in apb reset");
      if (cycle < cycles - 1)
        @(posedge apb_clk);
    end
    apb_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [103:0] bundle;
  logic [103:0] second;
  int received;
  int clears_before;
  logic [11:0] unmapped [7] = '{12'h030, 12'h034, 12'h03C, 12'h100, 12'h400, 12'h7F0, 12'hFFC};

  initial begin
    legal[DEFAULT_BUNDLE] = 1'b1;

    // both resets, the core released first waits for the register file
    repeat (6) @(negedge apb_clk);
    core_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    check(!held && bundles_received == 0, "core took a bundle while the register file was in reset");
    apb_rst_n = 1'b1;
    wait_idle();
    repeat (4) @(negedge apb_clk);
    check(held && core_bundle == DEFAULT_BUNDLE, "defaults not delivered after reset");
    check(bundles_received == 1, $sformatf("%0d bundles after reset", bundles_received));

    // defaults
    expect_register(12'h000, 32'h4C44_5043);
    expect_register(12'h004, 32'h0080_0010);
    expect_register(12'h008, 32'h0000_0200);
    expect_register(12'h00C, 32'h0000_3322);
    expect_register(12'h010, 32'h0000_3322);
    expect_register(12'h014, 32'h0000_E4E4);
    expect_register(12'h018, 32'h0020_003F);
    expect_register(12'h01C, 32'h0000_0000);
    expect_register(12'h020, 32'h0000_0115);

    // field widths
    for (int index = 1; index <= 6; index++)
      write_register(12'(4 * index), 32'hFFFF_FFFF);
    expect_register(12'h004, 32'h0FFF_0FFF);
    expect_register(12'h008, 32'h0000_0FFF);
    expect_register(12'h00C, 32'h0000_FFFF);
    expect_register(12'h010, 32'h0000_FFFF);
    expect_register(12'h014, 32'h0000_FFFF);
    expect_register(12'h018, 32'h0FFF_00FF);
    check(bundles_received == 1, "register writes sent a bundle");

    // read and write
    repeat (8) begin
      bundle = random_bundle();
      program_registers(bundle);
      for (int index = 1; index <= 6; index++)
        expect_register(12'(4 * index), register_of(bundle, index));
    end

    // byte lanes of the address are ignored
    expect_register(12'h007, register_of(bundle, 1));
    expect_register(12'h01A, register_of(bundle, 6));

    // read-only registers ignore writes without an error
    write_register(12'h000, 32'h1234_5678);
    write_register(12'h020, 32'hFFFF_FFFF);
    write_register(12'h024, 32'hFFFF_FFFF);
    expect_register(12'h000, 32'h4C44_5043);
    expect_register(12'h020, 32'h0000_0115);

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      read_register(address, data, 1'b1);
      check(data == 32'd0, $sformatf("unmapped %h reads %h", address, data));
      write_register(address, 32'hFFFF_FFFF, 1'b1);
    end
    for (int index = 1; index <= 6; index++)
      expect_register(12'(4 * index), register_of(bundle, index));

    // apply delivers the whole bundle once
    received = bundles_received;
    apply(bundle);
    wait_idle();
    check(bundles_received == received + 1, "apply gave no single bundle");
    check(core_bundle == bundle, $sformatf("core holds %h, applied %h", core_bundle, bundle));

    // apply while a transfer is in progress is sent after it
    repeat (6) begin
      received = bundles_received;
      bundle = random_bundle();
      second = random_bundle();
      program_registers(bundle);
      apply(bundle);
      program_registers(second);
      apply(second);
      wait_idle();
      check(core_bundle == second, "second apply not delivered");
      check(bundles_received >= received + 1 && bundles_received <= received + 2, "bundle count");
    end

    // back to back, the second apply lands while the first transfer runs
    repeat (6) begin
      bit landed_busy;
      received = bundles_received;
      bundle = random_bundle();
      program_registers(bundle);
      apply(bundle);
      second = bundle;
      second[11:0] = ~bundle[11:0];
      write_register(12'h004, register_of(second, 1));
      landed_busy = u_registers.config_request | u_registers.config_acknowledge_sync;
      apply(second);
      check(landed_busy, "second apply did not meet a transfer");
      wait_idle();
      check(core_bundle == second, "apply during a transfer not sent after it");
      check(bundles_received == received + 2, $sformatf("%0d bundles for two applies", bundles_received - received));
    end

    // clear alone keeps the bundle, clear with apply sends one transfer
    received = bundles_received;
    clears_before = clears_received;
    bundle = core_bundle;
    apply(bundle, 2'b10);
    wait_idle();
    check(clears_received == clears_before + 1, "clear not delivered");
    check(bundles_received == received && core_bundle == bundle, "clear alone changed the bundle");
    second = random_bundle();
    program_registers(second);
    apply(second, 2'b11);
    wait_idle();
    check(clears_received == clears_before + 2 && bundles_received == received + 1, "apply with clear");
    check(core_bundle == second, "apply with clear lost the bundle");
    write_register(12'h01C, 32'd0);
    wait_idle();
    check(bundles_received == received + 1, "APPLY of 0 sent a bundle");

    // snapshot age, at most 16 apb cycles
    repeat (40) begin
      longint stamp_now;
      repeat ($urandom_range(0, 7)) @(negedge apb_clk);
      read_register(12'h024, data);
      stamp_now = core_cycle;
      check(data[15:0] == data[31:16], "COUNT_DECODE halves differ");
      check(16'(stamp_now) - data[15:0] <= 16'(int'(16.0 * 2.0 * APB_HALF / (2.0 * CORE_HALF))),
            $sformatf("snapshot %0d core cycles old", 16'(stamp_now) - data[15:0]));
    end
    expect_register(12'h020, {23'd0, 1'b1, 3'd0, core_sticky});

    // apb reset at each cycle offset of a transfer
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] waited;
      logic        waited_error;
      bundle = random_bundle();
      program_registers(bundle);
      legal[bundle] = 1'b1;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = 12'h01C;
      apb_pwdata = 32'd1;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(posedge apb_clk);
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (offset) @(posedge apb_clk);
      fork
        apb_reset_pulse(4);
        begin
          repeat (2) @(negedge apb_clk);
          access(1'b0, 12'h000, 32'd0, waited, waited_error);
          check(waited == 32'h4C44_5043 && !waited_error, "access across the apb reset");
        end
      join
      repeat (30) @(negedge apb_clk);
      check(held, "core lost its bundle in an apb reset");
      check(core_bundle == bundle || core_bundle == second, $sformatf("offset %0d: core holds %h", offset, core_bundle));
      expect_register(12'h004, 32'h0080_0010);
      expect_register(12'h018, 32'h0020_003F);
      expect_register(12'h01C, 32'd0);
      second = core_bundle;
    end

    // a later apply of the defaults reaches the core
    apply(DEFAULT_BUNDLE);
    wait_idle();
    check(core_bundle == DEFAULT_BUNDLE, "defaults not applied after apb reset");

    // core reset at each cycle offset of a transfer, answered with the applied copy
    for (int offset = 0; offset < 40; offset++) begin
      bundle = random_bundle();
      program_registers(bundle);
      legal[bundle] = 1'b1;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = 12'h01C;
      apb_pwdata = 32'd1;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(posedge apb_clk);
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (offset) @(posedge core_clk);
      core_reset_pulse(4);
      repeat (3) @(negedge core_clk);
      check(!held, "bundle kept through a core reset");
      repeat (12) @(negedge apb_clk);
      wait_idle();
      check(held && core_bundle == bundle, $sformatf("offset %0d: core holds %h after reset, applied %h",
                                                     offset, core_bundle, bundle));
    end

    // need answered while the register file is idle
    received = bundles_received;
    core_reset_pulse(6);
    repeat (20) @(negedge apb_clk);
    check(held && core_bundle == bundle && bundles_received == received + 1, "need not answered");

    if (errors == 0)
      $display("PASS apb_crossing_tb");
    else
      $fatal(1, "FAIL apb_crossing_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL apb_crossing_tb: watchdog");
  end

endmodule

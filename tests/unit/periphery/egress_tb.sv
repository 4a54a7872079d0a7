module egress_tb;

  localparam real CORE_HALF = 0.4445;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  logic         rst;
  logic         out_valid = 1'b0;
  logic         out_slot = 1'b0;
  logic [31:0]  out_status = '0;
  logic         out_accept;
  logic         out_release;
  logic         release_slot;
  logic         read_enable;
  logic         read_slot;
  logic [5:0]   read_address;
  logic [255:0] read_data;
  logic [127:0] tdata;
  logic [31:0]  tuser;
  logic         tlast;
  logic         tvalid;
  logic         tready = 1'b0;
  logic         other_read = 1'b0;
  logic [5:0]   other_address = '0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  egress u_egress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_slot        (out_slot),
    .out_status      (out_status),
    .out_accept      (out_accept),
    .out_release     (out_release),
    .release_slot    (release_slot),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_address    (read_address),
    .read_data       (read_data),
    .egr_axis_tdata  (tdata),
    .egr_axis_tuser  (tuser),
    .egr_axis_tlast  (tlast),
    .egr_axis_tvalid (tvalid),
    .egr_axis_tready (tready)
  );

  // the decoder reads the other slot meanwhile, so that a read of the wrong
  // slot meets the slot's own check
  logic [255:0] decision [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [255:0] read_hard;
    logic [255:0] read_weight1;
    logic [255:0] read_weight0;

    codeword_slot u_slot (
      .clk                   (clk),
      .rst                   (rst),
      .decoder_read          (other_read & output_busy & (current.slot != 1'(slot))),
      .decoder_read_address  (other_address),
      .decoder_write         (1'b0),
      .decoder_write_address (6'd0),
      .decoder_write_data    (256'd0),
      .load_write            (1'b0),
      .load_address          (6'd0),
      .load_data             (256'd0),
      .weight1_write         (1'b0),
      .weight1_address       (6'd0),
      .weight1_write_data    (256'd0),
      .weight0_write         (1'b0),
      .weight0_address       (6'd0),
      .weight0_write_data    (256'd0),
      .egress_read           (read_enable & (read_slot == 1'(slot))),
      .egress_address        (read_address),
      .read_decision         (decision[slot]),
      .read_hard             (read_hard),
      .read_weight1          (read_weight1),
      .read_weight0          (read_weight0)
    );
  end

  assign read_data = decision[read_slot];

  // engine model: done codewords wait in decode order
  typedef struct {
    logic        slot;
    logic [31:0] status;
  } codeword_t;

  codeword_t done [$];
  codeword_t sent [$];
  bit        output_busy = 0;
  codeword_t current;
  logic [127:0] columns [2][112];

  task automatic fill_slot(input int slot);
    for (int word = 0; word < 64; word++) begin
      logic [255:0] value;
      for (int part = 0; part < 8; part++)
        value[32 * part +: 32] = $urandom;
      if (slot)
        g_slot[1].u_slot.u_decision.u_macro.memory[word] = value;
      else
        g_slot[0].u_slot.u_decision.u_macro.memory[word] = value;
      if (word < 56) begin
        columns[slot][2 * word] = value[127:0];
        columns[slot][2 * word + 1] = value[255:128];
      end
    end
  endtask

  always @(negedge clk) begin
    out_valid = done.size() > 0 && !rst;
    out_slot = done.size() > 0 ? done[0].slot : 1'b0;
    out_status = done.size() > 0 ? done[0].status : 32'd0;
    other_read = $urandom_range(0, 1);
    other_address = 6'($urandom);
  end

  // sink
  int           beat = 0;
  int           frames = 0;
  int           released = 0;
  int           ready_percent = 100;
  bit           was_waiting = 0;
  logic [160:0] waiting_payload;
  longint       cycle = 0;
  longint       accept_cycle;
  longint       release_cycle;
  longint       longest_frame = 0;

  // checks start once the reset has acted, since registers may start in any state
  bit armed = 0;

  always @(posedge clk) begin
    if (rst)
      armed <= 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst || !armed) begin
      beat = 0;
      was_waiting = 0;
      output_busy = 0;
    end else begin
      // a waiting beat holds its content
      if (was_waiting)
        check(tvalid && {tdata, tuser, tlast} == waiting_payload, "beat changed before its transfer");
      was_waiting = tvalid && !tready;
      waiting_payload = {tdata, tuser, tlast};

      if (out_accept) begin
        check(out_valid && !output_busy, "accept without a waiting codeword");
        current = done.pop_front();
        output_busy = 1;
        accept_cycle = cycle;
      end

      if (read_enable)
        check(output_busy && read_slot == current.slot, "read of a slot that is not the output slot");

      if (tvalid && tready) begin
        check(output_busy, "beat outside a frame");
        check(tdata == columns[current.slot][beat], $sformatf("frame %0d beat %0d data %h, expected %h", frames,
                                                              beat, tdata, columns[current.slot][beat]));
        check(tuser == current.status, $sformatf("frame %0d beat %0d status %h", frames, beat, tuser));
        check(tlast == (beat == 111), $sformatf("frame %0d beat %0d tlast %b", frames, beat, tlast));
        check(out_release == (beat == 111), $sformatf("release at beat %0d", beat));
        if (beat == 111) begin
          check(release_slot == current.slot, "released slot");
          check(sent.size() > 0 && sent[0].status == current.status, "codewords out of order");
          void'(sent.pop_front());
          output_busy = 0;
          frames++;
          released++;
          release_cycle = cycle;
          if (cycle - accept_cycle > longest_frame)
            longest_frame = cycle - accept_cycle;
          beat = 0;
        end else begin
          beat++;
        end
      end else begin
        check(!out_release, "release without the last transfer");
      end
    end
  end

  always @(negedge clk) begin
    tready = $urandom_range(1, 100) <= ready_percent;
  end

  task automatic queue_codeword(input int slot);
    codeword_t one;
    one.slot = 1'(slot);
    one.status = $urandom;
    one.status[8] = 1'(slot);
    fill_slot(slot);
    done.push_back(one);
    sent.push_back(one);
  endtask

  task automatic wait_frames(input int count, input int limit);
    int cycles = 0;
    while (frames < count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(frames >= count, $sformatf("%0d of %0d frames", frames, count));
  endtask

  int     densities [4] = '{70, 30, 5, 50};
  longint full_rate;

  initial begin
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // full rate: one beat a cycle once the first word is in
    ready_percent = 100;
    for (int frame = 0; frame < 4; frame++) begin
      queue_codeword(frame % 2);
      wait_frames(frame + 1, 400);
    end
    check(longest_frame <= 116, $sformatf("frame of %0d cycles at full rate", longest_frame));
    full_rate = longest_frame;

    // two codewords waiting, the second follows the first
    queue_codeword(0);
    queue_codeword(1);
    wait_frames(frames + 2, 800);
    check(release_cycle - accept_cycle <= 116, "second frame slower than the first");

    // backpressure at several densities, codewords waiting back to back
    foreach (densities[index]) begin
      int target;
      ready_percent = densities[index];
      target = frames + 2;
      queue_codeword(0);
      wait_frames(target - 1, 6000);
      queue_codeword(1);
      wait_frames(target, 6000);
    end

    // reset in the middle of a frame
    ready_percent = 60;
    queue_codeword(1);
    repeat (50) @(negedge clk);
    @(negedge clk);
    core_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    check(!tvalid, "valid high from the second edge of a reset");
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    done.delete();
    sent.delete();
    repeat (3) @(negedge clk);
    check(!tvalid, "valid after a reset");
    queue_codeword(0);
    wait_frames(frames + 1, 2000);

    if (errors == 0)
      $display("PASS egress_tb (%0d frames, %0d cycles from accept to release at full rate)", frames, full_rate);
    else
      $fatal(1, "FAIL egress_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "FAIL egress_tb: watchdog");
  end

endmodule

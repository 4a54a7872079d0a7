module ingest_tb;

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

  // engine side, driven by the bench
  logic       rst;
  logic       cfg_held = 1'b0;
  logic       cfg_clear = 1'b0;
  logic [1:0] slot_free = 2'b11;
  logic       phase;
  logic       dec_slot = 1'b0;
  logic [7:0] dec_tag = 8'd0;
  logic       soft_open = 1'b0;
  logic       decoder_reading = 1'b0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  always @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // stream
  logic [127:0] tdata = '0;
  logic [10:0]  tuser = '0;
  logic         tlast = 1'b0;
  logic         tvalid = 1'b0;
  logic         tready;

  // design
  logic         load_start;
  logic         load_done;
  logic         load_slot;
  logic [7:0]   load_tag;
  logic         soft_complete;
  logic [1:0]   load_write;
  logic [5:0]   load_address;
  logic [255:0] load_data;
  logic         merge_slot;
  logic         weight1_write;
  logic [5:0]   weight1_address;
  logic [255:0] weight1_data;
  logic         weight0_write;
  logic [5:0]   weight0_address;
  logic [255:0] weight0_data;
  logic [3:0]   sticky;
  logic [15:0]  count_soft_drop;
  logic [15:0]  count_hard_drop;
  logic [15:0]  count_framing;

  ingest_merge u_ingest (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ing_axis_tdata  (tdata),
    .ing_axis_tuser  (tuser),
    .ing_axis_tlast  (tlast),
    .ing_axis_tvalid (tvalid),
    .ing_axis_tready (tready),
    .cfg_held        (cfg_held),
    .cfg_clear       (cfg_clear),
    .slot_free       (slot_free),
    .phase           (phase),
    .dec_slot        (dec_slot),
    .dec_tag         (dec_tag),
    .soft_open       (soft_open),
    .load_start      (load_start),
    .load_done       (load_done),
    .load_slot       (load_slot),
    .load_tag        (load_tag),
    .soft_complete   (soft_complete),
    .load_write      (load_write),
    .load_address    (load_address),
    .load_data       (load_data),
    .merge_slot      (merge_slot),
    .weight1_write   (weight1_write),
    .weight1_address (weight1_address),
    .weight1_data    (weight1_data),
    .weight0_write   (weight0_write),
    .weight0_address (weight0_address),
    .weight0_data    (weight0_data),
    .sticky          (sticky),
    .count_soft_drop (count_soft_drop),
    .count_hard_drop (count_hard_drop),
    .count_framing   (count_framing)
  );

  // the decoder reads the decoding slot on even cycles, so that a merge write
  // in an even cycle meets the slot's own check
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [255:0] read_decision;
    logic [255:0] read_hard;
    logic [255:0] read_weight1;
    logic [255:0] read_weight0;

    codeword_slot u_slot (
      .clk                   (clk),
      .rst                   (rst),
      .decoder_read          (decoder_reading & ~phase & (dec_slot == 1'(slot))),
      .decoder_read_address  (6'd0),
      .decoder_write         (1'b0),
      .decoder_write_address (6'd0),
      .decoder_write_data    (256'd0),
      .load_write            (load_write[slot]),
      .load_address          (load_address),
      .load_data             (load_data),
      .weight1_write         (weight1_write & (merge_slot == 1'(slot))),
      .weight1_address       (weight1_address),
      .weight1_write_data    (weight1_data),
      .weight0_write         (weight0_write & (merge_slot == 1'(slot))),
      .weight0_address       (weight0_address),
      .weight0_write_data    (weight0_data),
      .egress_read           (1'b0),
      .egress_address        (6'd0),
      .read_decision         (read_decision),
      .read_hard             (read_hard),
      .read_weight1          (read_weight1),
      .read_weight0          (read_weight0)
    );
  end

  function automatic logic [127:0] stored_column(input int slot, input int plane, input int column);
    logic [255:0] word;
    case (plane)
      0: word = slot ? g_slot[1].u_slot.u_decision.u_macro.memory[column / 2]
                     : g_slot[0].u_slot.u_decision.u_macro.memory[column / 2];
      1: word = slot ? g_slot[1].u_slot.u_hard.u_macro.memory[column / 2]
                     : g_slot[0].u_slot.u_hard.u_macro.memory[column / 2];
      2: word = slot ? g_slot[1].u_slot.u_weight0.u_macro.memory[column / 2]
                     : g_slot[0].u_slot.u_weight0.u_macro.memory[column / 2];
      default: word = slot ? g_slot[1].u_slot.u_weight1.u_macro.memory[column / 2]
                           : g_slot[0].u_slot.u_weight1.u_macro.memory[column / 2];
    endcase
    return (column % 2) ? word[255:128] : word[127:0];
  endfunction

  // checks start once the reset has acted, since registers may start in any state
  bit armed = 0;

  always @(posedge clk) begin
    if (rst)
      armed <= 1;
  end

  // reference of the ingest rules, judged one cycle after the transfer
  longint       cycle = 0;
  bit           held_valid = 0;
  logic [127:0] held_data;
  logic [10:0]  held_user;
  logic         held_last;
  longint       held_cycle;
  int           hard_position [2];
  int           soft_position [2];
  bit           loading [2];
  bit           complete [2];
  longint       last_transfer [2];
  logic [127:0] expected [2][4][128];
  bit           known [2][4][128];
  int           hard_drops = 0;
  int           soft_drops = 0;
  int           framings = 0;
  logic [3:0]   sticky_expected = 4'd0;
  int           stored_beats = 0;
  int           starts = 0;
  int           dones = 0;

  task automatic forget_slot(input int slot);
    for (int plane = 0; plane < 4; plane++)
      for (int column = 0; column < 128; column++)
        known[slot][plane][column] = 0;
  endtask

  always @(posedge clk) begin
    bit          judged;
    bit          start;
    bit          done;
    bit          hard_drop;
    bit          soft_drop;
    bit          framing;
    bit          plane3;
    int          column;
    bit          frame_end;
    int          plane;
    int          slot;

    cycle <= cycle + 1;
    start = 0;
    done = 0;
    hard_drop = 0;
    soft_drop = 0;
    framing = 0;
    plane3 = 0;

    if (rst || !armed) begin
      held_valid = 0;
      hard_position = '{0, 0};
      soft_position = '{0, 0};
      loading = '{0, 0};
      complete = '{0, 0};
      hard_drops = 0;
      soft_drops = 0;
      framings = 0;
      sticky_expected = 4'd0;
    end else begin
      if (cfg_clear) begin
        hard_drops = 0;
        soft_drops = 0;
        framings = 0;
        sticky_expected = 4'd0;
      end

      if (held_valid) begin
        plane = held_user[1:0];
        slot = held_user[2];
        column = plane == 0 ? hard_position[slot] : soft_position[plane / 2];
        frame_end = held_last || column == 127;
        if (plane == 0) begin
          if (loading[slot] || slot_free[slot]) begin
            framing = held_last != (column == 127);
            hard_position[slot] = frame_end ? 0 : column + 1;
            start = !loading[slot];
            done = frame_end;
            loading[slot] = !frame_end;
            expected[slot][0][column] = held_data;
            expected[slot][1][column] = held_data;
            known[slot][0][column] = 1;
            known[slot][1][column] = 1;
            if (frame_end && column % 2 == 0 && column < 127) begin
              known[slot][0][column + 1] = 0;
              known[slot][1][column + 1] = 0;
            end
            stored_beats++;
          end else begin
            hard_drop = 1;
          end
        end else if (plane == 3) begin
          plane3 = 1;
        end else begin
          if (soft_open && slot == dec_slot && held_user[10:3] == dec_tag && !complete[plane - 1]) begin
            framing = held_last != (column == 127);
            soft_position[plane / 2] = frame_end ? 0 : column + 1;
            expected[slot][plane + 1][column] = held_data;
            known[slot][plane + 1][column] = 1;
            if (frame_end && column % 2 == 0 && column < 127)
              known[slot][plane + 1][column + 1] = 0;
            if (frame_end) begin
              complete[plane - 1] = 1;
              last_transfer[plane - 1] = held_cycle;
            end
            stored_beats++;
          end else begin
            soft_drop = 1;
          end
        end
      end

      // load events of the judge cycle
      check(load_start == start, $sformatf("load_start %b, expected %b", load_start, start));
      check(load_done == done, $sformatf("load_done %b, expected %b", load_done, done));
      if (start || done)
        check(load_slot == held_user[2], "load_slot");
      if (start)
        check(load_tag == held_user[10:3], "load_tag");
      starts += start;
      dones += done;

      hard_drops += hard_drop || plane3;
      soft_drops += soft_drop;
      framings += framing;
      sticky_expected |= {framing, soft_drop, plane3, hard_drop};

      // soft planes count as complete two cycles after their last transfer
      if (!soft_open) begin
        complete = '{0, 0};
        soft_position = '{0, 0};
      end
      check(soft_complete == (soft_open_before && last_transfer[0] <= cycle - 2 && last_transfer[1] <= cycle - 2),
            $sformatf("soft_complete %b at cycle %0d, last beats %0d and %0d", soft_complete, cycle,
                      last_transfer[0], last_transfer[1]));
      if (!soft_open) begin
        last_transfer[0] = 64'h7fff_ffff_ffff_ffff;
        last_transfer[1] = 64'h7fff_ffff_ffff_ffff;
      end

      // merge writes in odd cycles only
      check(!(weight0_write || weight1_write) || phase, "merge write in an even cycle");

      held_valid = tvalid && tready;
      held_data = tdata;
      held_user = tuser;
      held_last = tlast;
      held_cycle = cycle;
    end
  end

  bit soft_open_before = 0;

  always @(posedge clk) begin
    soft_open_before <= soft_open && !rst;
  end

  // counters trail the judge cycle by one edge
  always @(negedge clk) begin
    if (armed && !rst) begin
      check(count_hard_drop == 16'(hard_drops), $sformatf("hard drops %0d, expected %0d", count_hard_drop, hard_drops));
      check(count_soft_drop == 16'(soft_drops), $sformatf("soft drops %0d, expected %0d", count_soft_drop, soft_drops));
      check(count_framing == 16'(framings), $sformatf("framing errors %0d, expected %0d", count_framing, framings));
      check(sticky == sticky_expected, $sformatf("sticky %b, expected %b", sticky, sticky_expected));
    end
  end

  task automatic compare_memory(input string label);
    int compared = 0;
    for (int slot = 0; slot < 2; slot++)
      for (int plane = 0; plane < 4; plane++)
        for (int column = 0; column < 128; column++)
          if (known[slot][plane][column]) begin
            compared++;
            check(stored_column(slot, plane, column) === expected[slot][plane][column],
                  $sformatf("%s: slot %0d plane %0d column %0d holds %h, expected %h", label, slot, plane,
                            column, stored_column(slot, plane, column), expected[slot][plane][column]));
          end
    check(compared > 0, {label, ": nothing to compare"});
  endtask

  // sender
  typedef struct {
    logic [127:0] data;
    logic [10:0]  user;
    logic         last;
    int           gap;
  } beat_t;

  beat_t beats [$];

  function automatic logic [127:0] random_column();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [10:0] user_of(input int plane, input int slot, input logic [7:0] tag);
    return {tag, 1'(slot), 2'(plane)};
  endfunction

  // a frame of n beats, TLAST on beat last_at (or none if last_at is -1)
  task automatic frame(input int plane, input int slot, input logic [7:0] tag, input int beat_count,
                       input int last_at, ref beat_t frames [$]);
    for (int beat = 0; beat < beat_count; beat++) begin
      beat_t one;
      one.data = random_column();
      one.user = user_of(plane, slot, tag);
      one.last = beat == last_at;
      one.gap = 0;
      frames.push_back(one);
    end
  endtask

  // interleaves several frames beat by beat in random order, keeping each in order
  task automatic interleave(ref beat_t first [$], ref beat_t second [$], ref beat_t third [$], input int gaps);
    while (first.size() + second.size() + third.size() > 0) begin
      int pick;
      beat_t one;
      pick = $urandom_range(0, 2);
      if (pick == 0 && first.size() > 0)
        one = first.pop_front();
      else if (pick == 1 && second.size() > 0)
        one = second.pop_front();
      else if (third.size() > 0)
        one = third.pop_front();
      else if (first.size() > 0)
        one = first.pop_front();
      else
        one = second.pop_front();
      one.gap = gaps ? $urandom_range(0, gaps) : 0;
      beats.push_back(one);
    end
  endtask

  task automatic send_all();
    while (beats.size() > 0) begin
      beat_t one;
      one = beats.pop_front();
      repeat (one.gap) begin
        @(negedge clk);
        tvalid = 1'b0;
      end
      @(negedge clk);
      tvalid = 1'b1;
      tdata = one.data;
      tuser = one.user;
      tlast = one.last;
      @(posedge clk);
      while (!tready)
        @(posedge clk);
    end
    @(negedge clk);
    tvalid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic send(input beat_t one);
    beats.push_back(one);
    send_all();
  endtask

  beat_t first [$];
  beat_t second [$];
  beat_t third [$];
  int    expected_starts;
  int    received_framings;

  initial begin
    foreach (last_transfer[plane])
      last_transfer[plane] = 64'h7fff_ffff_ffff_ffff;

    // ready stays low in reset and until a bundle is held
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    tvalid = 1'b1;
    repeat (10) begin
      @(negedge clk);
      check(!tready, "ready before a bundle is held");
    end
    tvalid = 1'b0;
    cfg_held = 1'b1;
    repeat (3) @(negedge clk);
    check(tready, "ready low with a bundle held");

    // two hard loads interleaved beat by beat
    frame(0, 0, 8'h11, 128, 127, first);
    frame(0, 1, 8'h22, 128, 127, second);
    interleave(first, second, third, 2);
    send_all();
    check(starts == 2 && dones == 2, $sformatf("%0d starts and %0d dones for two loads", starts, dones));
    compare_memory("interleaved loads");

    // a slot that is not free drops its load
    slot_free = 2'b00;
    frame(0, 0, 8'h33, 128, 127, first);
    interleave(first, second, third, 0);
    send_all();
    check(hard_drops == 128 && sticky[0], "load without its credit");

    // a slot freed in the middle of a load without its credit takes the next frame only
    frame(0, 0, 8'h34, 128, 127, first);
    for (int beat = 0; beat < 10; beat++)
      beats.push_back(first.pop_front());
    send_all();
    slot_free = 2'b01;
    interleave(first, second, third, 0);
    send_all();
    check(hard_drops == 138 && starts == 3, "load not taken in the middle of a frame");
    slot_free = 2'b00;

    // soft planes of the decoding codeword beside the next hard load
    @(negedge clk);
    dec_slot = 1'b0;
    dec_tag = 8'h11;
    decoder_reading = 1'b1;
    slot_free = 2'b10;
    forget_slot(1);
    soft_open = 1'b1;
    frame(1, 0, 8'h12, 8, 7, first);
    frame(2, 1, 8'h11, 8, 7, second);
    frame(3, 0, 8'h11, 8, 7, third);
    interleave(first, second, third, 0);
    send_all();
    check(soft_drops == 16 && !soft_complete, "soft beats of another tag or slot");
    frame(1, 0, 8'h11, 128, 127, first);
    frame(2, 0, 8'h11, 128, 127, second);
    frame(0, 1, 8'h44, 128, 127, third);
    interleave(first, second, third, 1);
    send_all();
    check(soft_complete, "soft planes not complete");
    compare_memory("soft merge");

    // soft data after the plane is complete, wrong tag, wrong slot, plane 3
    frame(1, 0, 8'h11, 4, 3, first);
    frame(2, 0, 8'h12, 4, 3, second);
    frame(1, 1, 8'h11, 4, 3, third);
    interleave(first, second, third, 0);
    frame(3, 0, 8'h11, 6, 5, first);
    interleave(first, second, third, 1);
    send_all();
    check(soft_drops == 28, $sformatf("%0d soft drops", soft_drops));
    check(sticky[1] && sticky[2], "plane 3 and soft drops not sticky");

    // the decode ends, and soft data is dropped
    @(negedge clk);
    soft_open = 1'b0;
    repeat (2) @(negedge clk);
    check(!soft_complete, "soft_complete after the decode");
    frame(1, 0, 8'h11, 4, 3, first);
    interleave(first, second, third, 0);
    send_all();
    check(soft_drops == 32, "soft beat stored after the decode");

    // soft_complete against the transfer of the last beats, at each phase
    for (int offset = 0; offset < 6; offset++) begin
      @(negedge clk);
      dec_slot = 1'b1;
      dec_tag = 8'(8'h50 + offset);
      soft_open = 1'b1;
      forget_slot(0);
      frame(1, 1, dec_tag, 128, 127, first);
      frame(2, 1, dec_tag, 128, 127, second);
      frame(offset % 2 + 1, 1, dec_tag + 8'd1, 128, 127, third);
      interleave(first, second, third, offset % 3);
      send_all();
      compare_memory($sformatf("soft pass %0d", offset));
      @(negedge clk);
      soft_open = 1'b0;
      repeat (offset) @(negedge clk);
    end

    // a plane cut short by the end of its decode starts over in the next one
    @(negedge clk);
    dec_tag = 8'h5F;
    soft_open = 1'b1;
    forget_slot(0);
    frame(1, 1, dec_tag, 128, 127, first);
    for (int beat = 0; beat < 10; beat++)
      beats.push_back(first.pop_front());
    first.delete();
    send_all();
    soft_open = 1'b0;
    repeat (2) @(negedge clk);
    dec_tag = 8'h60;
    soft_open = 1'b1;
    frame(1, 1, dec_tag, 128, 127, first);
    frame(2, 1, dec_tag, 128, 127, second);
    interleave(first, second, third, 0);
    send_all();
    check(soft_complete, "planes after a cut decode not complete");
    compare_memory("planes after a cut decode");
    @(negedge clk);
    soft_open = 1'b0;

    // framing: early TLAST on even and odd columns, missing TLAST
    @(negedge clk);
    decoder_reading = 1'b0;
    slot_free = 2'b11;
    forget_slot(0);
    forget_slot(1);
    expected_starts = starts + 2;
    received_framings = framings;
    frame(0, 0, 8'h61, 40, 39, first);
    frame(0, 1, 8'h62, 41, 40, second);
    interleave(first, second, third, 1);
    send_all();
    check(starts == expected_starts && dones == expected_starts, "short loads");
    compare_memory("short loads");
    check(framings == received_framings + 2, $sformatf("%0d framing errors", framings - received_framings));
    frame(0, 1, 8'h63, 128, -1, first);
    interleave(first, second, third, 0);
    send_all();
    check(framings == received_framings + 3 && dones == expected_starts + 1, "missing TLAST");
    compare_memory("load without TLAST");

    // soft frames that end early, on an even and an odd column
    @(negedge clk);
    dec_slot = 1'b0;
    dec_tag = 8'h70;
    decoder_reading = 1'b1;
    soft_open = 1'b1;
    forget_slot(0);
    frame(1, 0, 8'h70, 31, 30, first);
    frame(2, 0, 8'h70, 32, 31, second);
    interleave(first, second, third, 0);
    send_all();
    compare_memory("short soft planes");
    check(soft_complete, "short soft planes not complete");
    @(negedge clk);
    soft_open = 1'b0;
    decoder_reading = 1'b0;

    // a beat is judged against the slot state of the cycle after its transfer
    for (int delay = 0; delay < 2; delay++) begin
      @(negedge clk);
      slot_free = 2'b00;
      forget_slot(0);
      expected_starts = starts + (delay == 0);
      tvalid = 1'b1;
      tdata = random_column();
      tuser = user_of(0, 0, 8'(8'h80 + delay));
      tlast = 1'b1;
      @(posedge clk);
      #0.05;
      tvalid = 1'b0;
      repeat (delay) @(posedge clk);
      #0.05;
      slot_free = 2'b01;
      repeat (4) @(negedge clk);
      check(starts == expected_starts, $sformatf("slot freed %0d cycles after the transfer: load %s", delay + 1,
                                                 delay == 0 ? "dropped" : "taken"));
    end
    compare_memory("load against a freed slot");

    // a clear goes first, an event of the same cycle counts after it
    @(negedge clk);
    slot_free = 2'b00;
    tvalid = 1'b1;
    tuser = user_of(3, 0, 8'h00);
    tlast = 1'b1;
    @(negedge clk);
    tvalid = 1'b0;
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    @(negedge clk);
    check(count_hard_drop == 16'd1 && count_framing == 16'd0 && sticky == 4'b0010, "clear with an event");

    // a core reset drops the open frames
    frame(0, 1, 8'h90, 128, 127, first);
    slot_free = 2'b11;
    for (int beat = 0; beat < 20; beat++)
      beats.push_back(first.pop_front());
    first.delete();
    send_all();
    @(negedge clk);
    core_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    check(!tready, "ready high from the second edge of a reset");
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(count_hard_drop == 0 && count_framing == 0 && sticky == 0, "counters kept through a reset");
    forget_slot(1);
    expected_starts = starts + 1;
    frame(0, 1, 8'h91, 128, 127, first);
    interleave(first, second, third, 0);
    send_all();
    check(starts == expected_starts && framings == 0, "load after a reset");
    compare_memory("load after a reset");

    if (errors == 0)
      $display("PASS ingest_tb (%0d beats stored)", stored_beats);
    else
      $fatal(1, "FAIL ingest_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "FAIL ingest_tb: watchdog");
  end

endmodule

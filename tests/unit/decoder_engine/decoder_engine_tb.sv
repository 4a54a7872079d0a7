`timescale 1ns/1ps

module decoder_engine_tb;

  localparam int MAX_CODEWORDS = 16;
  localparam int VARIANTS = 16;
  localparam int INPUT_LINES = 384;
  localparam int VARIANT_LINES = 114;
  localparam int USER_WORDS = 56;
  localparam int HARD = 1;
  localparam int WEIGHT1 = 2;
  localparam int WEIGHT0 = 3;
  localparam int DECISION = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         cfg_valid = 1'b0;
  logic [103:0] cfg_bundle = '0;
  logic         cfg_clear = 1'b0;
  logic         cfg_held;
  logic         load_start = 1'b0;
  logic         load_done = 1'b0;
  logic         load_slot = 1'b0;
  logic [7:0]   load_tag = '0;
  logic [1:0]   slot_free;
  logic         phase;
  logic         dec_active;
  logic         dec_slot;
  logic [7:0]   dec_tag;
  logic         soft_open;
  logic         soft_complete = 1'b0;
  logic         mem_rd_en;
  logic [5:0]   mem_rd_addr;
  logic [255:0] mem_rd_decision;
  logic [255:0] mem_rd_hard;
  logic [255:0] mem_rd_weight1;
  logic [255:0] mem_rd_weight0;
  logic         mem_wr_en;
  logic [5:0]   mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic         out_valid;
  logic         out_slot;
  logic [31:0]  out_status;
  logic         out_accept = 1'b0;
  logic         out_release = 1'b0;
  logic         release_slot = 1'b0;
  logic [15:0]  sreq_data;
  logic         sreq_valid;
  logic         sreq_ready = 1'b0;
  logic [15:0]  count_success;
  logic [15:0]  count_failure;
  logic [15:0]  count_soft_request;
  logic         sticky_failure;

  decoder_engine dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .cfg_valid          (cfg_valid),
    .cfg_bundle         (cfg_bundle),
    .cfg_clear          (cfg_clear),
    .cfg_held           (cfg_held),
    .load_start         (load_start),
    .load_done          (load_done),
    .load_slot          (load_slot),
    .load_tag           (load_tag),
    .slot_free          (slot_free),
    .phase              (phase),
    .dec_active         (dec_active),
    .dec_slot           (dec_slot),
    .dec_tag            (dec_tag),
    .soft_open          (soft_open),
    .soft_complete      (soft_complete),
    .mem_rd_en          (mem_rd_en),
    .mem_rd_addr        (mem_rd_addr),
    .mem_rd_decision    (mem_rd_decision),
    .mem_rd_hard        (mem_rd_hard),
    .mem_rd_weight1     (mem_rd_weight1),
    .mem_rd_weight0     (mem_rd_weight0),
    .mem_wr_en          (mem_wr_en),
    .mem_wr_addr        (mem_wr_addr),
    .mem_wr_data        (mem_wr_data),
    .out_valid          (out_valid),
    .out_slot           (out_slot),
    .out_status         (out_status),
    .out_accept         (out_accept),
    .out_release        (out_release),
    .release_slot       (release_slot),
    .sreq_data          (sreq_data),
    .sreq_valid         (sreq_valid),
    .sreq_ready         (sreq_ready),
    .count_success      (count_success),
    .count_failure      (count_failure),
    .count_soft_request (count_soft_request),
    .sticky_failure     (sticky_failure)
  );

  // the top routes the decoder's accesses to the decoding slot
  slot_memory u_memory (
    .clk           (clk),
    .read_enable   (mem_rd_en),
    .read_address  (mem_rd_addr),
    .read_slot     (dec_slot),
    .read_decision (mem_rd_decision),
    .read_hard     (mem_rd_hard),
    .read_weight1  (mem_rd_weight1),
    .read_weight0  (mem_rd_weight0),
    .write_enable  (mem_wr_en),
    .write_address (mem_wr_addr),
    .write_slot    (dec_slot),
    .write_data    (mem_wr_data)
  );

  // vectors
  string        set_name;
  string        folder;
  int           codewords;
  int           stall;
  int           seed;
  logic [31:0]  config_words [8];
  logic [127:0] input_lines [MAX_CODEWORDS * INPUT_LINES];
  logic [127:0] expect_lines [MAX_CODEWORDS * VARIANTS * VARIANT_LINES];
  logic [103:0] bundle;
  logic [103:0] wrong_bundle;
  int           limit;

  function automatic logic [127:0] expected(int n, int variant, int line);
    return expect_lines[(n * VARIANTS + variant) * VARIANT_LINES + line];
  endfunction

  function automatic logic [127:0] column_of(int n, int plane, int column);
    return input_lines[n * INPUT_LINES + plane * 128 + column];
  endfunction

  // results
  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // per codeword
  int          variant_of [MAX_CODEWORDS];
  bit          early_of [MAX_CODEWORDS];
  logic [7:0]  tag_of [MAX_CODEWORDS];
  int          load_end_of [MAX_CODEWORDS];
  int          codeword_in_slot [2];
  int          loaded = 0;
  int          decoded = 0;
  int          delivered = 0;
  int          ready_order [MAX_CODEWORDS + 2];
  int          overlap;
  int          egress_wait;
  string       order_text;
  int          load_order [MAX_CODEWORDS + 2];
  int          next_load = 0;
  int          withdrawn = 0;
  int          clear_at;
  int          clear_cycle = -1;
  bit          success_now;
  bit          requested_now;
  int          request_cycle = -1;
  int          crossed_loads = 0;
  int          chained_starts = 0;
  int          started_loads = 0;
  int          start_rank [MAX_CODEWORDS];
  int          successes = 0;
  int          failures = 0;
  int          requests = 0;
  int          delivered_successes = 0;
  int          delivered_requests = 0;

  // decode in progress, as the schedule says it must run
  bit          running = 1'b0;
  int          current;
  int          start_cycle;
  int          end_cycle;
  int          previous_end = -1000;
  int          iterations;
  logic        current_slot;
  int          soft_write_cycle;
  int          soft_complete_cycle;
  logic        previous_active = 1'b0;
  logic        previous_slot = 1'b0;
  bit          traffic = 1'b0;

  function automatic int sample_cycle(int start, int k);
    return k == 0 ? start + 133 : start + 127 + 128 * k;
  endfunction

  function automatic int iteration_start(int start, int k);
    return start + 138 + 128 * (k - 1);
  endfunction

  // soft-read port as the interface specification gives it
  bit          pending = 1'b0;
  int          pending_due;
  int          pending_end;
  logic [15:0] pending_data;
  bit          port_valid = 1'b0;
  logic [15:0] port_data;
  int          port_end;
  int          hold;
  int          open_from = 0;
  int          open_until = 0;
  logic        previous_sreq_valid = 1'b0;
  bit          previous_transfer = 1'b0;

  task automatic begin_decode();
    logic [31:0] status;
    logic [31:0] info;
    int          variant;
    int          k;
    int          expected_start;

    if (running) begin
      fail("a decode started before the previous one ended");
    end
    current = codeword_in_slot[dec_slot];
    if (decoded >= loaded || current != ready_order[decoded]) begin
      fail($sformatf("codeword %0d decoded out of load order", current));
    end
    decoded++;
    if (phase != 1'b0) begin
      fail("decode started on an odd cycle");
    end

    // an idle decoder starts on the first even cycle two after the load ends, a busy one as its drain ends
    expected_start = load_end_of[current] + 2;
    if (expected_start % 2 != cycle % 2) begin
      expected_start++;
    end
    if (previous_end > expected_start) begin
      expected_start = previous_end;
    end
    if (cycle == previous_end) begin
      chained_starts++;
    end
    if (cycle != expected_start) begin
      fail($sformatf("codeword %0d started at %0d, %0d expected", current, cycle, expected_start));
    end

    variant = variant_of[current];
    status = expected(current, variant, 0);
    info = expected(current, variant, 1);
    iterations = int'(status[13:10]);
    start_cycle = cycle;
    current_slot = dec_slot;
    end_cycle = iterations == 0 ? cycle + 134 : iteration_start(cycle, iterations) + 134;
    running = 1'b1;

    success_now = status[9];
    requested_now = status[31];
    request_cycle = -1;
    if (decoded - 1 == clear_at) begin
      clear_cycle = end_cycle;
    end

    if (info[0]) begin
      k = int'(info[7:4]);
      request_cycle = iterations == 0 ? end_cycle : sample_cycle(cycle, k) + 5;
      pending = 1'b1;
      pending_due = sample_cycle(cycle, k) + 7;
      pending_end = end_cycle;
      pending_data = {info[19:16] >= 4'd7 ? 3'd7 : info[18:16], info[7:4], dec_slot, tag_of[current]};
    end

    if (variant != 0) begin
      soft_complete_cycle = early_of[current] ? sample_cycle(cycle, variant - 2) + 1 : sample_cycle(cycle, variant - 1);
      soft_write_cycle = soft_complete_cycle % 2 != cycle % 2 ? soft_complete_cycle : soft_complete_cycle - 1;
    end else begin
      soft_complete_cycle = -1;
      soft_write_cycle = -1;
    end
  endtask

  task automatic check_schedule();
    int  t;
    bit  read_due;
    int  read_word;
    bit  write_due;
    int  write_word;
    bit  failed;
    int  first_read;

    t = cycle - start_cycle;
    read_due = 1'b0;
    read_word = 0;
    if (t < 128) begin
      read_due = t % 2 == 0;
      read_word = t / 2;
    end else if (t >= 138) begin
      int pass;
      int position;
      pass = (t - 138) / 128 + 1;
      position = (t - 138) % 128;
      read_due = (position % 2 == 0) && (pass <= limit);
      read_word = position / 2;
    end

    write_due = 1'b0;
    write_word = 0;
    for (int pass = 0; pass <= iterations; pass++) begin
      int offset;
      first_read = pass == 0 ? 0 : 138 + 128 * (pass - 1);
      offset = t - first_read - 7;
      if (offset >= 0 && offset <= 126 && offset % 2 == 0) begin
        write_due = 1'b1;
        write_word = offset / 2;
      end
    end

    failed = mem_rd_en != read_due || (read_due && mem_rd_addr != 6'(read_word));
    if (failed) begin
      fail($sformatf("codeword %0d at D0 + %0d: read %b word %0d, %b word %0d expected",
                     current, t, mem_rd_en, mem_rd_addr, read_due, read_word));
    end
    failed = mem_wr_en != write_due || (write_due && mem_wr_addr != 6'(write_word));
    if (failed) begin
      fail($sformatf("codeword %0d at D0 + %0d: write %b word %0d, %b word %0d expected",
                     current, t, mem_wr_en, mem_wr_addr, write_due, write_word));
    end
    if (!dec_active || dec_slot != current_slot) begin
      fail($sformatf("codeword %0d at D0 + %0d: the decode is not active on its slot", current, t));
    end
    if (t > 0 && dec_tag != tag_of[current]) begin
      fail($sformatf("codeword %0d at D0 + %0d: dec_tag %h, %h expected", current, t, dec_tag, tag_of[current]));
    end
  endtask

  task automatic drive_soft();
    if (cycle == soft_write_cycle) begin
      if (!soft_open) begin
        fail("soft data due while soft_open is low");
      end
      for (int w = 0; w < 64; w++) begin
        u_memory.store(dec_slot, WEIGHT1, w, {column_of(current, 2, 2 * w + 1), column_of(current, 2, 2 * w)});
        u_memory.store(dec_slot, WEIGHT0, w, {column_of(current, 1, 2 * w + 1), column_of(current, 1, 2 * w)});
      end
    end
    if (cycle == soft_complete_cycle) begin
      soft_complete = 1'b1;
    end
  endtask

  task automatic drive_bundles();
    if (!traffic) begin
      return;
    end
    cfg_valid = 1'b0;
    if (running && (cycle == start_cycle || cycle == end_cycle - 2)) begin
      cfg_valid = 1'b1;
      cfg_bundle = wrong_bundle;
    end
    if (running && (cycle == start_cycle + 1 || cycle == end_cycle - 1)) begin
      cfg_valid = 1'b1;
      cfg_bundle = bundle;
    end
  endtask

  task automatic check_port();
    bit transfer;

    // responder, which takes each request after a few cycles or after the stall
    if (sreq_valid && (!previous_sreq_valid || previous_transfer)) begin
      hold = stall + int'($urandom_range(0, 3));
    end
    sreq_ready = 1'b0;
    if (sreq_valid) begin
      if (hold > 0) begin
        hold--;
      end else begin
        sreq_ready = 1'b1;
      end
    end

    if (sreq_valid != port_valid || (port_valid && sreq_data != port_data)) begin
      fail($sformatf("sreq_valid %b data %h, %b %h expected", sreq_valid, sreq_data, port_valid, port_data));
    end
    if (soft_open != (cycle >= open_from && cycle < open_until)) begin
      fail($sformatf("soft_open %b, expected from %0d to %0d", soft_open, open_from, open_until));
    end

    transfer = port_valid && sreq_ready;
    if (transfer) begin
      port_valid = 1'b0;
      if (port_end == end_cycle && running && cycle + 1 < end_cycle) begin
        open_from = cycle + 1;
        open_until = end_cycle;
      end
    end
    if (pending && cycle + 1 > pending_end) begin
      pending = 1'b0;
      withdrawn++;
    end else if (pending && cycle + 1 >= pending_due && !port_valid) begin
      pending = 1'b0;
      port_valid = 1'b1;
      port_data = pending_data;
      port_end = pending_end;
    end

    previous_sreq_valid = sreq_valid;
    previous_transfer = sreq_valid && sreq_ready;
  endtask

  // every cycle, at the falling edge
  always @(negedge clk) begin
    if (rst) begin
      running = 1'b0;
      previous_end = -1000;
      previous_active = 1'b0;
      pending = 1'b0;
      port_valid = 1'b0;
      open_until = 0;
      soft_complete = 1'b0;
      sreq_ready = 1'b0;
      cfg_valid = 1'b0;
      successes = 0;
      failures = 0;
      requests = 0;
    end else begin
      // counter events: decode ends and request decisions, a clear in the same cycle going first
      cfg_clear = cycle == clear_cycle;
      if (cycle == clear_cycle) begin
        successes = 0;
        failures = 0;
        requests = 0;
      end
      if (running && cycle == request_cycle) begin
        requests++;
      end
      if (running && cycle == end_cycle) begin
        running = 1'b0;
        previous_end = end_cycle;
        soft_complete = 1'b0;
        if (success_now) begin
          successes++;
        end else begin
          failures++;
        end
      end
      if (dec_active && (!previous_active || dec_slot != previous_slot)) begin
        begin_decode();
      end else if (dec_active && !running) begin
        fail("the decode runs past its end");
      end
      previous_active = dec_active;
      previous_slot = dec_slot;
      if (running) begin
        check_schedule();
        drive_soft();
      end else if (mem_rd_en || mem_wr_en) begin
        fail("macro access outside a decode");
      end
      if (mem_rd_en && phase) begin
        fail("read on an odd cycle");
      end
      if (mem_wr_en && !phase) begin
        fail("write on an even cycle");
      end
      drive_bundles();
      check_port();
    end
  end

  // ingest side: one beat a cycle, with two hard frames interleaved under +overlap
  task automatic load_all(int target);
    int  beat [2];
    int  word_of [2];
    bit  active [2];
    bit  chosen;
    int  slot;
    active[0] = 1'b0;
    active[1] = 1'b0;
    while (loaded < target) begin
      for (int s = 0; s < 2; s++) begin
        bit may_start;
        may_start = next_load < target && slot_free[s] && !active[s] && $urandom_range(0, 3) == 0;
        if (may_start && (overlap != 0 || (!active[0] && !active[1]))) begin
          active[s] = 1'b1;
          beat[s] = 0;
          word_of[s] = load_order[next_load];
          codeword_in_slot[s] = load_order[next_load];
          start_rank[load_order[next_load]] = started_loads;
          started_loads++;
          next_load++;
        end
      end

      chosen = 1'b0;
      slot = $urandom_range(0, 1);
      if (!active[slot]) begin
        slot = 1 - slot;
      end
      if (active[slot] && $urandom_range(0, 7) != 0) begin
        chosen = 1'b1;
      end

      load_start = chosen && beat[slot] == 0;
      load_done = chosen && beat[slot] == 127;
      load_slot = 1'(slot);
      load_tag = tag_of[word_of[slot]];
      if (chosen) begin
        if (beat[slot] % 2 == 1) begin
          logic [255:0] word;
          word = {column_of(word_of[slot], 0, beat[slot]), column_of(word_of[slot], 0, beat[slot] - 1)};
          u_memory.store(slot, DECISION, beat[slot] / 2, word);
          u_memory.store(slot, HARD, beat[slot] / 2, word);
        end
        if (beat[slot] == 127) begin
          active[slot] = 1'b0;
          load_end_of[word_of[slot]] = cycle;
          ready_order[loaded] = word_of[slot];
          if (start_rank[word_of[slot]] != loaded - next_load + started_loads) begin
            crossed_loads++;
          end
          loaded++;
        end
        beat[slot]++;
      end
      @(negedge clk);
      if (chosen && beat[slot] == 1 && slot_free[slot]) begin
        fail("slot still free after its first hard beat");
      end
    end
    load_start = 1'b0;
    load_done = 1'b0;
  endtask

  // egress side
  task automatic deliver();
    int          slot;
    int          n;
    int          release_cycle;
    logic [31:0] status;
    while (!out_valid) begin
      @(negedge clk);
    end
    repeat (egress_wait + $urandom_range(0, 3)) @(negedge clk);
    if (!out_valid) begin
      fail("out_valid fell before out_accept");
    end
    slot = int'(out_slot);
    n = codeword_in_slot[slot];
    status = expected(n, variant_of[n], 0) | 32'(tag_of[n]) | (32'(slot) << 8);
    if (n != ready_order[delivered]) begin
      fail($sformatf("codeword %0d offered out of order", n));
    end
    if (out_status != status) begin
      fail($sformatf("codeword %0d variant %0d: status %h, %h expected", n, variant_of[n], out_status, status));
    end
    for (int w = 0; w < USER_WORDS; w++) begin
      logic [255:0] word;
      logic [255:0] want;
      word = u_memory.fetch(slot, DECISION, w);
      want = {expected(n, variant_of[n], 2 + 2 * w + 1), expected(n, variant_of[n], 2 + 2 * w)};
      if (word != want) begin
        fail($sformatf("codeword %0d variant %0d: decision word %0d differs", n, variant_of[n], w));
      end
    end
    delivered_successes += int'(status[9]);
    delivered_requests += int'(status[31]);
    out_accept = 1'b1;
    @(negedge clk);
    out_accept = 1'b0;
    if (out_valid && out_slot == 1'(slot)) begin
      fail("slot still offered after out_accept");
    end
    repeat (110 + $urandom_range(0, 20)) @(negedge clk);
    out_release = 1'b1;
    release_slot = 1'(slot);
    release_cycle = cycle;
    @(negedge clk);
    out_release = 1'b0;
    if (slot_free[slot]) begin
      fail("slot free in the cycle after its last egress beat");
    end
    @(negedge clk);
    if (!slot_free[slot]) begin
      fail($sformatf("slot %0d not free two cycles after the release in %0d", slot, release_cycle));
    end
    delivered++;
  endtask

  task automatic run_codewords(int target);
    load_all(target);
    while (delivered < target) begin
      @(negedge clk);
    end
  endtask

  // egress takes every codeword offered
  initial begin
    forever begin
      deliver();
    end
  end

  function automatic logic [103:0] bundle_of(logic [31:0] words [8]);
    return {words[5][27:16], words[5][7:4], words[5][3:0], words[4][15:0], words[3][15:0], words[2][15:0],
            words[1][11:0], words[0][27:16], words[0][11:0]};
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", set_name)) begin
      set_name = "workload";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("overlap=%d", overlap)) begin
      overlap = 0;
    end
    if (!$value$plusargs("order=%s", order_text)) begin
      order_text = "";
    end
    if (!$value$plusargs("egress_wait=%d", egress_wait)) begin
      egress_wait = 0;
    end
    if (!$value$plusargs("clear=%d", clear_at)) begin
      clear_at = -1;
    end
    void'($urandom(seed));
    $readmemh($sformatf("%s/%s_config.hex", folder, set_name), config_words);
    $readmemh($sformatf("%s/%s_input.hex", folder, set_name), input_lines);
    $readmemh($sformatf("%s/%s_expect.hex", folder, set_name), expect_lines);
    codewords = int'(config_words[6]);
    if (codewords < 1 || codewords > MAX_CODEWORDS) begin
      $fatal(1, "BENCH FAIL: %0d codewords in %s", codewords, set_name);
    end
    bundle = bundle_of(config_words);

    // load order, by default that of the file; +order gives it as hex digits
    for (int n = 0; n < codewords; n++) begin
      load_order[n] = n;
    end
    if (order_text.len() != 0) begin
      if (order_text.len() != codewords) begin
        $fatal(1, "BENCH FAIL: +order names %0d codewords, the set has %0d", order_text.len(), codewords);
      end
      for (int n = 0; n < codewords; n++) begin
        string digit;
        digit = order_text.substr(n, n);
        load_order[n] = digit.atohex();
      end
    end
    limit = config_words[5][3:0] == 4'd0 ? 1 : int'(config_words[5][3:0]);
    wrong_bundle = 104'({$urandom, $urandom, $urandom, $urandom});

    // soft variants: the soft phase from a sample after the request, none under a stalled port
    for (int n = 0; n < codewords; n++) begin
      logic [31:0] info;
      int first;
      tag_of[n] = 8'($urandom);
      info = expected(n, 0, 1);
      variant_of[n] = 0;
      early_of[n] = 1'b0;
      if (info[0] && stall == 0) begin
        first = int'(info[7:4]) + 2 + (n + seed) % 6;
        if (first <= limit && first < VARIANTS) begin
          variant_of[n] = first;
          early_of[n] = n % 2 == 1 && first >= int'(info[7:4]) + 3;
        end
      end
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (cfg_held || slot_free != 2'b11 || sreq_valid || dec_active || out_valid) begin
      fail("outputs after reset");
    end

    // the last bundle received wins
    cfg_valid = 1'b1;
    cfg_bundle = wrong_bundle;
    @(negedge clk);
    cfg_bundle = bundle;
    @(negedge clk);
    cfg_valid = 1'b0;
    traffic = 1'b1;
    if (!cfg_held) begin
      fail("cfg_held low after a bundle");
    end

    run_codewords(codewords);

    // a reset in the middle of a decode, then the same codeword once more
    load_order[codewords] = 0;
    load_order[codewords + 1] = 0;
    load_all(codewords + 1);
    while (!dec_active) begin
      @(negedge clk);
    end
    repeat (60) @(negedge clk);
    if (!dec_active) begin
      fail("the decode to be reset has ended");
    end
    rst = 1'b1;
    traffic = 1'b0;
    repeat (3) @(negedge clk);
    if (cfg_held || slot_free != 2'b11 || sreq_valid || dec_active || out_valid || soft_open || mem_wr_en
        || mem_rd_en) begin
      fail("outputs in reset");
    end
    if (count_success != 0 || count_failure != 0 || count_soft_request != 0 || sticky_failure) begin
      fail("counters in reset");
    end
    rst = 1'b0;
    decoded = loaded;
    delivered = loaded;
    repeat (3) @(negedge clk);
    if (slot_free != 2'b11 || cfg_held) begin
      fail("state after reset");
    end
    cfg_valid = 1'b1;
    cfg_bundle = bundle;
    @(negedge clk);
    cfg_valid = 1'b0;
    traffic = 1'b1;
    run_codewords(codewords + 2);

    repeat (4) @(negedge clk);
    if (count_success != 16'(successes) || count_failure != 16'(failures) || count_soft_request != 16'(requests)) begin
      fail($sformatf("counters %0d %0d %0d, %0d %0d %0d expected", count_success, count_failure, count_soft_request,
                     successes, failures, requests));
    end
    if (sticky_failure != (failures != 0)) begin
      fail("sticky failure bit");
    end
    $display("%s: %0d codewords delivered, %0d successes, %0d soft requests", set_name, delivered, delivered_successes,
             delivered_requests);
    for (int n = 0; n < codewords; n++) begin
      $display("  codeword %0d: variant %0d%s", n, variant_of[n], early_of[n] ? ", soft data complete early" : "");
    end
    $display("loads finished out of start order %0d, decodes started as the drain ended %0d, clear in cycle %0d",
             crossed_loads, chained_starts, clear_at >= 0 ? clear_cycle : -1);
    $display("requests withdrawn %0d", withdrawn);
    clear_cycle = cycle;
    @(negedge clk);
    @(negedge clk);
    if (count_success != 0 || count_failure != 0 || count_soft_request != 0 || sticky_failure) begin
      fail("counters after a clear");
    end
    if (slot_free != 2'b11 || dec_active) begin
      fail("slots not free at the end");
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "BENCH FAIL: watchdog at cycle %0d", cycle);
  end

endmodule

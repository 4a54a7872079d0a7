`timescale 1ns/1ps

module ldpc_decoder_tb;

  import ldpc_tb_pkg::*;

  localparam int USER_BITS = 14336;
  localparam int MAX_JOBS = 400;
  localparam int MAX_CANDIDATES = 36;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BOUND_LOW = 12'h004;
  localparam logic [11:0] REG_BOUND_HIGH = 12'h008;
  localparam logic [11:0] REG_THRESH_HARD = 12'h00C;
  localparam logic [11:0] REG_THRESH_SOFT = 12'h010;
  localparam logic [11:0] REG_WEIGHT_TABLE = 12'h014;
  localparam logic [11:0] REG_DECODE_CTRL = 12'h018;
  localparam logic [11:0] REG_APPLY = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_COUNT_DECODE = 12'h024;
  localparam logic [11:0] REG_COUNT_SOFT = 12'h028;
  localparam logic [11:0] REG_COUNT_ERROR = 12'h02C;
  localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

  typedef enum int {QUEUED, LOADING, LOADED, DONE, LOST} job_state_t;

  typedef enum int {
    SOFT_NORMAL, SOFT_SAME_CYCLE, SOFT_TIMED, SOFT_EARLY, SOFT_WRONG_TAG, SOFT_WRONG_SLOT,
    SOFT_LATE, SOFT_AFTER_DONE, SOFT_HOLD_NEXT
  } soft_policy_t;

  typedef struct {
    bit requested;
    bit rise_ambiguous;
    longint rise_cycle;
    longint grant_cycle;
    int sample;
    bit frames_started;
    int early_planes;
    bit plane_done [2];
    longint plane_last [2];
  } request_t;

  typedef struct {
    int set;
    int index;
    bundle_t bundle [2];
    int bundles;
    logic [7:0] tag;
    logic slot;
    job_state_t state;
    soft_policy_t policy;
    int early_last;
    bit no_last;
    bit hold_last;
    bit withdrawn;
    request_t request;
    int target_sample;
    int target_lead;
    longint load_end;
    int matched_bundle;
    int predicted_soft;
    logic [31:0] status_seen;
    bit passed;
  } job_t;

  typedef enum int {FRAME_HARD, FRAME_SOFT, FRAME_EXTRA} frame_kind_t;

  typedef struct {
    int id;
    int job;
    frame_kind_t kind;
    int plane;
    logic slot;
    logic [7:0] tag;
    int beats;
    int last_beat;
    int next;
    longint start_cycle;
    longint release_cycle;
    bit urgent;
    bit early;
    int after;
  } frame_t;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [127:0] ing_axis_tdata = '0;
  logic [10:0] ing_axis_tuser = '0;
  logic ing_axis_tlast = 1'b0;
  logic ing_axis_tvalid = 1'b0;
  logic ing_axis_tready;
  logic [127:0] egr_axis_tdata;
  logic [31:0] egr_axis_tuser;
  logic egr_axis_tlast;
  logic egr_axis_tvalid;
  logic egr_axis_tready = 1'b1;
  logic [15:0] sreq_data;
  logic sreq_valid;
  logic sreq_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  ldpc_decoder dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_axis_tdata  (ing_axis_tdata),
    .ing_axis_tuser  (ing_axis_tuser),
    .ing_axis_tlast  (ing_axis_tlast),
    .ing_axis_tvalid (ing_axis_tvalid),
    .ing_axis_tready (ing_axis_tready),
    .egr_axis_tdata  (egr_axis_tdata),
    .egr_axis_tuser  (egr_axis_tuser),
    .egr_axis_tlast  (egr_axis_tlast),
    .egr_axis_tvalid (egr_axis_tvalid),
    .egr_axis_tready (egr_axis_tready),
    .sreq_data       (sreq_data),
    .sreq_valid      (sreq_valid),
    .sreq_ready      (sreq_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.889;
  real apb_period = 5.0;
  real apb_phase = 1.3;
  bit clocks_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.889;
    apb_phase = 0.37 + 0.29 * (seed % 15);
    random::seed(seed);
    clocks_ready = 1'b1;
  end

  // clocks
  initial begin : core_clock
    int total_ps;
    real high;
    real low;
    wait (clocks_ready);
    total_ps = int'(core_period * 1000.0);
    high = (total_ps / 2) / 1000.0;
    low = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (clocks_ready);
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      #(apb_period / 2.0) apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // error accounting
  int error_count = 0;
  bit finished = 1'b0;
  bit started = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 80) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    if (!finished) $display("cycle %0d: %s", cycle, message);
  endfunction

  task automatic load_set(int set);
    if (!vectors::load(set)) fail(vectors::problem);
    else note($sformatf("vector set %s: %0d codewords, DECODE_CTRL %08h", set_name(set), vectors::size[set],
                        vectors::bundle[set].decode_ctrl));
  endtask

  function automatic void check_reference(int set, int index, int first_soft);
    if (!vectors::agrees(set, index, first_soft)) fail(vectors::problem);
  endfunction

  function automatic int find_codeword(int set, int iterations_low, int iterations_high, bit success,
                                       bit allow_request, int skip);
    int index;
    index = vectors::find(set, iterations_low, iterations_high, success, allow_request, skip);
    if (index >= 0) return index;
    fail($sformatf("no %s codeword with %0d to %0d iterations", set_name(set), iterations_low, iterations_high));
    return 0;
  endfunction

  // jobs and frames
  job_t jobs [MAX_JOBS];
  job_t blank_job;
  request_t blank_request;
  int job_count = 0;
  int jobs_open = 0;
  int tag_job [256];
  logic [7:0] next_tag = 8'hA5;
  int submit_queue [$];

  frame_t hard_queue [$];
  frame_t hard_frame;
  bit hard_active = 1'b0;
  frame_t extra_frames [$];
  int frame_serial = 0;
  bit present_valid = 1'b0;
  int present_id = -1;
  bit credit [2];
  logic next_slot = 1'b0;
  logic last_loaded_slot = 1'b0;
  int loads_done = 0;
  real extra_done_time = 0.0;
  int egress_order [$];
  int rotation = 0;

  // traffic options
  int ingest_gap_percent = 0;
  int egress_ready_percent = 100;
  int sreq_ready_percent = 100;
  bit sreq_idle_ready = 1'b1;
  bit soft_priority = 1'b0;
  bit require_soft_used = 1'b0;
  int probe_job = -1;
  int probe_state = 0;
  int probe_frame = -1;

  // egress scoreboard
  int egress_beat = 0;
  int egress_job = -1;
  logic [31:0] egress_user = '0;
  int candidates = 0;
  logic [31:0] cand_status [MAX_CANDIDATES];
  logic [31:0] cand_info [MAX_CANDIDATES];
  int cand_bundle [MAX_CANDIDATES];
  int cand_soft [MAX_CANDIDATES];
  bit cand_ok [MAX_CANDIDATES];
  int cand_first_bad [MAX_CANDIDATES];
  logic [127:0] cand_data [MAX_CANDIDATES][OUT_BEATS];
  int frames_checked = 0;
  int frames_passed = 0;
  int frames_lost = 0;
  real frame_end_time [$];
  longint frame_end_cycle [$];

  // soft-read port
  int requests_seen = 0;
  longint last_grant_cycle = -10;

  // port history at the core clock
  logic [2:0] core_reset_history = 3'b000;
  bit core_checks = 1'b0;
  bit awaiting_ready = 1'b1;
  bit reset_handled = 1'b0;
  int high_edges = 0;
  bit work_at_release = 1'b0;
  real ready_seen_time = 0.0;
  logic prev_egr_valid = 1'b0;
  logic prev_egr_ready = 1'b0;
  logic [127:0] prev_egr_data = '0;
  logic [31:0] prev_egr_user = '0;
  logic prev_egr_last = 1'b0;
  logic prev_sreq_valid = 1'b0;
  logic prev_sreq_ready = 1'b0;
  logic [15:0] prev_sreq_data = '0;

  function automatic int make_job(int set, int index, bundle_t bundle);
    int j;
    j = job_count;
    if (job_count < MAX_JOBS - 1) job_count++;
    else fail("job table full");
    jobs[j].set = set;
    jobs[j].index = index;
    jobs[j].bundle[0] = bundle;
    jobs[j].tag = next_tag;
    tag_job[next_tag] = j;
    // an odd step visits every tag value before any repeats
    next_tag = next_tag + 8'h4D;
    return j;
  endfunction

  function automatic void allow_bundle(int j, bundle_t bundle);
    jobs[j].bundle[1] = bundle;
    jobs[j].bundles = 2;
  endfunction

  function automatic void submit(int j);
    submit_queue.push_back(j);
    jobs_open++;
  endfunction

  function automatic frame_t hard_load(int j);
    frame_t frame;
    frame.id = frame_serial++;
    frame.job = j;
    frame.kind = FRAME_HARD;
    frame.plane = 0;
    frame.slot = 1'b0;
    frame.tag = jobs[j].tag;
    frame.beats = jobs[j].early_last >= 0 ? jobs[j].early_last + 1 : IN_BEATS;
    frame.last_beat = jobs[j].no_last ? -1 : frame.beats - 1;
    frame.next = 0;
    frame.start_cycle = 0;
    frame.release_cycle = jobs[j].hold_last ? NEVER : 0;
    frame.urgent = 1'b0;
    frame.early = 1'b0;
    frame.after = -1;
    return frame;
  endfunction

  function automatic frame_t side_frame(int j, frame_kind_t kind, int plane, logic slot, logic [7:0] tag,
                                        int beats, longint start);
    frame_t frame;
    frame.id = frame_serial++;
    frame.job = j;
    frame.kind = kind;
    frame.plane = plane;
    frame.slot = slot;
    frame.tag = tag;
    frame.beats = beats;
    frame.last_beat = beats - 1;
    frame.next = 0;
    frame.start_cycle = start;
    frame.release_cycle = 0;
    frame.urgent = 1'b0;
    frame.early = 1'b0;
    frame.after = -1;
    return frame;
  endfunction

  function automatic void push_planes(int j, frame_kind_t kind, logic slot, logic [7:0] tag, longint start,
                                      bit early);
    frame_t frame;
    for (int plane = 1; plane <= 2; plane++) begin
      frame = side_frame(j, kind, plane, slot, tag, IN_BEATS, start);
      frame.early = early;
      extra_frames.push_back(frame);
    end
  endfunction

  // cycle of sample m, from the rise of the request decided at sample k
  function automatic longint sample_cycle(int j, int m);
    longint decided;
    longint start;
    decided = jobs[j].request.rise_cycle - 7;
    start = jobs[j].request.sample == 0 ? decided - 133 : decided - 127 - 128 * jobs[j].request.sample;
    return m == 0 ? start + 133 : start + 127 + 128 * m;
  endfunction

  function automatic longint last_soft_beat(int j);
    return jobs[j].request.plane_last[0] > jobs[j].request.plane_last[1] ? jobs[j].request.plane_last[0] :
                                                                            jobs[j].request.plane_last[1];
  endfunction

  function automatic int predict_first_soft(int j, bundle_t bundle);
    if (!jobs[j].request.requested || !jobs[j].request.plane_done[0] || !jobs[j].request.plane_done[1]) return 0;
    for (int m = 0; m < limit_of(bundle); m++)
      if (last_soft_beat(j) <= sample_cycle(j, m) - 2) return m + 1;
    return 0;
  endfunction

  function automatic void add_candidate(int j, int b, int first_soft);
    if (candidates >= MAX_CANDIDATES) return;
    vectors::fetch(jobs[j].set, jobs[j].index, jobs[j].bundle[b], first_soft);
    cand_status[candidates] = vectors::status;
    cand_info[candidates] = vectors::info;
    cand_bundle[candidates] = b;
    cand_soft[candidates] = first_soft;
    cand_ok[candidates] = 1'b1;
    cand_first_bad[candidates] = -1;
    for (int i = 0; i < OUT_BEATS; i++) cand_data[candidates][i] = vectors::data[i];
    candidates++;
  endfunction

  function automatic void build_candidates(int j);
    int first;
    bit complete;
    candidates = 0;
    complete = jobs[j].request.plane_done[0] && jobs[j].request.plane_done[1];
    for (int b = 0; b < jobs[j].bundles; b++) begin
      first = predict_first_soft(j, jobs[j].bundle[b]);
      if (b == 0) jobs[j].predicted_soft = first;
      add_candidate(j, b, first);
      // a request that rose in the cycle after another grant may have waited behind it, so its
      // samples can lie earlier than its rise gives and any later F is possible
      if (jobs[j].request.rise_ambiguous && complete) begin
        for (int f = (first == 0 ? 1 : first + 1); f <= limit_of(jobs[j].bundle[b]); f++) add_candidate(j, b, f);
        if (first != 0) add_candidate(j, b, 0);
      end
    end
  endfunction

  function automatic void finish_frame();
    int j;
    int found;
    string verdict;
    frames_checked++;
    frame_end_time.push_back($realtime);
    frame_end_cycle.push_back(cycle);
    if (egress_job < 0) return;
    j = egress_job;
    jobs[j].state = DONE;
    jobs_open--;
    jobs[j].status_seen = egress_user;
    if (egress_user[7:0] != jobs[j].tag || egress_user[8] != jobs[j].slot)
      fail($sformatf("frame of %s codeword %0d: tag/slot %02h/%0d, %02h/%0d expected", set_name(jobs[j].set),
                     jobs[j].index, egress_user[7:0], egress_user[8], jobs[j].tag, jobs[j].slot));
    if (require_soft_used && !egress_user[14])
      fail($sformatf("frame of %s codeword %0d: soft used is 0 (status %08h)", set_name(jobs[j].set),
                     jobs[j].index, egress_user));
    found = -1;
    for (int c = 0; c < candidates; c++)
      if (found < 0 && cand_ok[c] && egress_user[31:9] == cand_status[c][31:9] &&
          (jobs[j].request.requested == cand_info[c][0] || (jobs[j].withdrawn && !jobs[j].request.requested)))
        found = c;
    if (found >= 0) begin
      jobs[j].passed = 1'b1;
      jobs[j].matched_bundle = cand_bundle[found];
      frames_passed++;
      verdict = "ok";
    end else begin
      verdict = "MISMATCH";
      fail($sformatf("frame of %s codeword %0d (tag %02h): status %08h, expected %08h (F %0d%s), request seen %0d expected %0d, first wrong beat %0d",
                     set_name(jobs[j].set), jobs[j].index, jobs[j].tag, egress_user,
                     {cand_status[0][31:9], jobs[j].slot, jobs[j].tag}, cand_soft[0],
                     candidates > 1 ? $sformatf(", first of %0d candidates", candidates) : "",
                     jobs[j].request.requested, cand_info[0][0], cand_first_bad[0]));
    end
    note($sformatf("frame %s#%0d tag %02h slot %0d status %08h iterations %0d F %0d predicted F %0d bundle %0d %s",
                   set_name(jobs[j].set), jobs[j].index, jobs[j].tag, jobs[j].slot, egress_user,
                   egress_user[13:10], egress_user[18:15], jobs[j].predicted_soft, jobs[j].matched_bundle, verdict));
    if (jobs[j].policy == SOFT_AFTER_DONE) push_planes(j, FRAME_EXTRA, jobs[j].slot, jobs[j].tag, cycle + 1, 1'b0);
  endfunction

  function automatic void sample_egress();
    if (!(egr_axis_tvalid && egr_axis_tready)) return;
    if (egress_beat == 0) begin
      egress_user = egr_axis_tuser;
      if (egress_order.size() == 0) begin
        fail($sformatf("egress frame with status %08h that no load accounts for", egr_axis_tuser));
        egress_job = -1;
      end else begin
        egress_job = egress_order.pop_front();
        build_candidates(egress_job);
      end
    end else if (egr_axis_tuser != egress_user) begin
      fail($sformatf("egr_axis_tuser changed within a frame at beat %0d: %08h after %08h", egress_beat,
                     egr_axis_tuser, egress_user));
    end
    if (egr_axis_tlast != (egress_beat == OUT_BEATS - 1))
      fail($sformatf("egr_axis_tlast is %0d on beat %0d", egr_axis_tlast, egress_beat));
    if (egress_job >= 0)
      for (int c = 0; c < candidates; c++)
        if (cand_ok[c] && egr_axis_tdata != cand_data[c][egress_beat]) begin
          cand_ok[c] = 1'b0;
          cand_first_bad[c] = egress_beat;
        end
    egress_beat++;
    if (egr_axis_tlast || egress_beat == OUT_BEATS) begin
      if (egress_beat != OUT_BEATS) begin
        fail($sformatf("egress frame ended after %0d beats", egress_beat));
        for (int c = 0; c < candidates; c++) cand_ok[c] = 1'b0;
      end
      finish_frame();
      credit[egr_axis_tuser[8]] = 1'b1;
      foreach (extra_frames[i])
        if (extra_frames[i].kind == FRAME_EXTRA && extra_frames[i].plane == 0 &&
            extra_frames[i].slot == egr_axis_tuser[8] && extra_frames[i].id != probe_frame)
          fail("a creditless hard frame was still open when its slot was freed");
      egress_beat = 0;
      egress_job = -1;
    end
  endfunction

  function automatic int weight_field(logic [31:0] info);
    return info[19:8] >= 12'd1792 ? 7 : int'(info[19:8]) / 256;
  endfunction

  function automatic void start_soft(int j, logic slot, logic [7:0] tag, bit urgent_first);
    frame_t first;
    frame_t second;
    longint target;
    jobs[j].request.frames_started = 1'b1;
    case (jobs[j].policy)
      SOFT_WRONG_TAG: push_planes(j, FRAME_EXTRA, slot, tag ^ 8'h80, cycle + 1, 1'b0);
      SOFT_WRONG_SLOT: push_planes(j, FRAME_EXTRA, !slot, tag, cycle + 1, 1'b0);
      SOFT_LATE, SOFT_HOLD_NEXT: begin
        push_planes(j, FRAME_EXTRA, slot, tag, cycle + 1, 1'b0);
        return;
      end
      default: ;
    endcase
    first = side_frame(j, FRAME_SOFT, 1, slot, tag, IN_BEATS, cycle + 1);
    second = side_frame(j, FRAME_SOFT, 2, slot, tag, IN_BEATS, cycle + 1);
    first.urgent = urgent_first;
    // two frames of one slot and plane never interleave
    if (jobs[j].policy == SOFT_WRONG_TAG) begin
      first.after = extra_frames[extra_frames.size() - 2].id;
      second.after = extra_frames[extra_frames.size() - 1].id;
    end
    if (jobs[j].policy == SOFT_TIMED) begin
      target = sample_cycle(j, jobs[j].target_sample) - jobs[j].target_lead;
      if (target < cycle + 2 * IN_BEATS + 8)
        note($sformatf("tag %02h: sample %0d is too close for a lead of %0d", tag, jobs[j].target_sample,
                       jobs[j].target_lead));
      // the later of the two planes ends on the target, alternately plane 1 and plane 2
      if (j % 2 == 0) begin
        first.release_cycle = target;
        second.release_cycle = target - 1 - (j % 4);
      end else begin
        second.release_cycle = target;
        first.release_cycle = target - 1 - (j % 3);
      end
    end
    extra_frames.push_back(first);
    extra_frames.push_back(second);
  endfunction

  function automatic void sample_soft_request();
    int j;
    bit rise;
    bit expected;
    logic [31:0] info;
    rise = sreq_valid && (!prev_sreq_valid || prev_sreq_ready);
    if (rise) begin
      j = tag_job[sreq_data[7:0]];
      if (j < 0 || jobs[j].state != LOADED) begin
        fail($sformatf("soft request %04h for a tag that is not decoding", sreq_data));
      end else begin
        if (jobs[j].slot != sreq_data[8])
          fail($sformatf("soft request %04h names slot %0d, the codeword is in slot %0d", sreq_data,
                         sreq_data[8], jobs[j].slot));
        if (jobs[j].request.requested) fail($sformatf("second soft request for tag %02h", sreq_data[7:0]));
        expected = 1'b0;
        for (int b = 0; b < jobs[j].bundles; b++) begin
          vectors::fetch(jobs[j].set, jobs[j].index, jobs[j].bundle[b], 0);
          info = vectors::info;
          if (info[0] && info[7:4] == sreq_data[12:9] && weight_field(info) == int'(sreq_data[15:13]))
            expected = 1'b1;
        end
        if (!expected)
          fail($sformatf("soft request %04h for %s codeword %0d: sample %0d weight field %0d, model request %08h",
                         sreq_data, set_name(jobs[j].set), jobs[j].index, sreq_data[12:9], sreq_data[15:13], info));
        jobs[j].request.requested = 1'b1;
        jobs[j].request.rise_cycle = cycle;
        jobs[j].request.rise_ambiguous = last_grant_cycle == cycle - 1;
        jobs[j].request.sample = int'(sreq_data[12:9]);
        requests_seen++;
      end
    end
    if (sreq_valid && sreq_ready) begin
      last_grant_cycle = cycle;
      j = tag_job[sreq_data[7:0]];
      if (j >= 0 && jobs[j].request.requested && jobs[j].request.grant_cycle < 0) begin
        jobs[j].request.grant_cycle = cycle;
        if (!jobs[j].request.frames_started) start_soft(j, sreq_data[8], sreq_data[7:0], 1'b0);
      end
    end
  endfunction

  function automatic void frame_finished(frame_t frame);
    int j;
    j = frame.job;
    if (frame.kind == FRAME_HARD) begin
      jobs[j].state = LOADED;
      jobs[j].load_end = cycle;
      egress_order.push_back(j);
      last_loaded_slot = frame.slot;
      loads_done++;
    end else if (frame.kind == FRAME_SOFT && j >= 0) begin
      jobs[j].request.plane_done[frame.plane - 1] = 1'b1;
      jobs[j].request.plane_last[frame.plane - 1] = cycle;
    end
    if (frame.early && j >= 0) jobs[j].request.early_planes++;
    if (frame.kind == FRAME_EXTRA) extra_done_time = $realtime;
  endfunction

  function automatic void sample_ingest();
    if (!(present_valid && ing_axis_tvalid && ing_axis_tready)) return;
    present_valid = 1'b0;
    if (hard_active && hard_frame.id == present_id) begin
      hard_frame.next++;
      if (hard_frame.next == hard_frame.beats) begin
        hard_active = 1'b0;
        frame_finished(hard_frame);
      end
      return;
    end
    for (int i = 0; i < extra_frames.size(); i++)
      if (extra_frames[i].id == present_id) begin
        extra_frames[i].next++;
        extra_frames[i].urgent = 1'b0;
        if (extra_frames[i].next == extra_frames[i].beats) begin
          frame_finished(extra_frames[i]);
          extra_frames.delete(i);
        end
        return;
      end
  endfunction

  function automatic bit eligible(frame_t frame);
    if (frame.start_cycle > cycle + 1) return 1'b0;
    if (frame.after >= 0)
      foreach (extra_frames[i])
        if (extra_frames[i].id == frame.after) return 1'b0;
    if (frame.next == frame.beats - 1 && frame.release_cycle > cycle + 1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_beat(frame_t frame);
    if (frame.job >= 0 && frame.plane <= 2)
      ing_axis_tdata <= vectors::column(jobs[frame.job].set, jobs[frame.job].index, frame.plane, frame.next);
    else
      ing_axis_tdata <= random::column();
    ing_axis_tvalid <= 1'b1;
    ing_axis_tuser <= {frame.tag, frame.slot, frame.plane[1:0]};
    ing_axis_tlast <= frame.next == frame.last_beat;
    present_valid = 1'b1;
    present_id = frame.id;
  endfunction

  function automatic void drive_idle();
    ing_axis_tvalid <= 1'b0;
    ing_axis_tdata <= random::column();
    ing_axis_tuser <= random::word();
    ing_axis_tlast <= random::word() & 1;
  endfunction

  function automatic void decide_ingest();
    int choices [$];
    int pick;
    logic slot;
    bit urgent;

    while (submit_queue.size() > 0) begin
      pick = submit_queue.pop_front();
      jobs[pick].state = QUEUED;
      jobs[pick].request = blank_request;
      hard_queue.push_back(hard_load(pick));
    end
    if (present_valid) return;

    // next hard load, once its slot's credit is back
    if (!hard_active && hard_queue.size() > 0 && hard_queue[0].start_cycle <= cycle + 1) begin
      slot = next_slot;
      if (credit[slot]) begin
        hard_frame = hard_queue.pop_front();
        hard_frame.slot = slot;
        credit[slot] = 1'b0;
        next_slot = !slot;
        hard_active = 1'b1;
        jobs[hard_frame.job].slot = slot;
        jobs[hard_frame.job].state = LOADING;
      end
    end

    urgent = 1'b0;
    foreach (extra_frames[i])
      if (extra_frames[i].urgent && eligible(extra_frames[i]) && !urgent) begin
        pick = i;
        urgent = 1'b1;
      end
    if (urgent) begin
      drive_beat(extra_frames[pick]);
      return;
    end

    if (ingest_gap_percent > 0 && random::chance(ingest_gap_percent)) begin
      drive_idle();
      return;
    end

    foreach (extra_frames[i])
      if (eligible(extra_frames[i])) choices.push_back(i);
    if (hard_active && eligible(hard_frame) && !(soft_priority && choices.size() > 0)) choices.push_back(-1);
    if (choices.size() == 0) begin
      drive_idle();
      return;
    end
    pick = choices[rotation % choices.size()];
    rotation++;
    if (pick < 0) drive_beat(hard_frame);
    else drive_beat(extra_frames[pick]);
  endfunction

  function automatic void decide_soft_ready();
    int j;
    bit ready;
    ready = random::chance(sreq_ready_percent);
    if (!(sreq_valid && !sreq_ready)) begin
      if (!sreq_idle_ready) ready = 1'b0;
    end else begin
      j = tag_job[sreq_data[7:0]];
      if (j >= 0)
        case (jobs[j].policy)
          SOFT_SAME_CYCLE:
            if (!jobs[j].request.frames_started && jobs[j].request.requested) begin
              // the first soft beat goes out in the cycle of the grant
              start_soft(j, sreq_data[8], sreq_data[7:0], 1'b1);
              ready = 1'b1;
            end
          SOFT_EARLY: ready = jobs[j].request.early_planes >= 2;
          SOFT_LATE: ready = jobs[j].state == DONE;
          SOFT_HOLD_NEXT: ready = jobs[j + 1].state == DONE;
          default: ;
        endcase
    end
    sreq_ready <= ready;
  endfunction

  function automatic void decide_egress_ready();
    bit ready;
    frame_t probe;
    ready = random::chance(egress_ready_percent);
    if (probe_job >= 0 && egress_job == probe_job && egress_beat == OUT_BEATS - 1) begin
      if (probe_state == 0) begin
        ready = 1'b0;
        probe_state = 1;
      end else if (probe_state == 1) begin
        ready = 1'b0;
        if (egr_axis_tvalid) begin
          // a hard beat for the slot in the cycle of its last egress beat, as a whole one-beat frame
          probe = side_frame(-1, FRAME_EXTRA, 0, jobs[probe_job].slot, 8'h5C, 1, cycle + 1);
          probe.urgent = 1'b1;
          probe_frame = probe.id;
          extra_frames.push_back(probe);
          ready = 1'b1;
          probe_state = 2;
        end
      end else begin
        ready = 1'b1;
      end
    end
    egr_axis_tready <= ready;
  endfunction

  function automatic void abandon_traffic();
    int lost;
    lost = 0;
    if (hard_active) begin
      jobs[hard_frame.job].state = QUEUED;
      hard_queue.push_front(hard_load(hard_frame.job));
      hard_active = 1'b0;
    end
    extra_frames.delete();
    present_valid = 1'b0;
    while (egress_order.size() > 0) begin
      jobs[egress_order[0]].state = LOST;
      void'(egress_order.pop_front());
      lost++;
    end
    if (egress_job >= 0) begin
      jobs[egress_job].state = LOST;
      lost++;
    end
    foreach (hard_queue[i]) jobs[hard_queue[i].job].request = blank_request;
    jobs_open -= lost;
    frames_lost += lost;
    egress_job = -1;
    egress_beat = 0;
    credit[0] = 1'b1;
    credit[1] = 1'b1;
    next_slot = 1'b0;
    probe_job = -1;
    probe_state = 0;
    if (lost > 0) note($sformatf("core reset: %0d codewords in flight are lost", lost));
  endfunction

  function automatic void check_core_ports();
    bit in_effect;
    core_reset_history = {core_reset_history[1:0], !core_rst_n};
    in_effect = core_reset_history[2];
    if (in_effect) core_checks = 1'b1;
    if (!core_checks) return;
    if (in_effect) begin
      if (ing_axis_tready) fail("ing_axis_tready is high while the core is in reset");
      if (egr_axis_tvalid) fail("egr_axis_tvalid is high while the core is in reset");
      if (sreq_valid) fail("sreq_valid is high while the core is in reset");
      awaiting_ready = 1'b1;
      return;
    end
    if (ing_axis_tready) awaiting_ready = 1'b0;
    if (!ing_axis_tready && !awaiting_ready) fail("ing_axis_tready is low outside a core reset");
    if (prev_egr_valid && !prev_egr_ready) begin
      if (!egr_axis_tvalid) fail("egr_axis_tvalid fell before its beat was taken");
      else if (egr_axis_tdata != prev_egr_data || egr_axis_tuser != prev_egr_user || egr_axis_tlast != prev_egr_last)
        fail("egress beat changed while it waited for egr_axis_tready");
    end
    if (prev_sreq_valid && !prev_sreq_ready) begin
      if (!sreq_valid) fail("sreq_valid fell before the request was taken");
      else if (sreq_data != prev_sreq_data) fail("sreq_data changed while the request waited");
    end
  endfunction

  // ingest sender, egress sink and flash sequencer
  always @(posedge core_clk) begin
    if (!finished) begin
      check_core_ports();
      if (!core_rst_n) begin
        // the sender and the sink share core_rst_n with the block
        if (!reset_handled) abandon_traffic();
        reset_handled = 1'b1;
        high_edges = 0;
        drive_idle();
        egr_axis_tready <= 1'b1;
        sreq_ready <= 1'b1;
      end else begin
        reset_handled = 1'b0;
        high_edges++;
        if (high_edges == 1) work_at_release = submit_queue.size() > 0 || hard_queue.size() > 0 || hard_active;
        if (high_edges == 2 && work_at_release && !ing_axis_tvalid)
          fail("the sender offered no beat in the first cycle after the reset");
        sample_egress();
        sample_soft_request();
        sample_ingest();
        decide_soft_ready();
        decide_egress_ready();
        decide_ingest();
      end
      prev_egr_valid = egr_axis_tvalid;
      prev_egr_ready = egr_axis_tready;
      prev_egr_data = egr_axis_tdata;
      prev_egr_user = egr_axis_tuser;
      prev_egr_last = egr_axis_tlast;
      prev_sreq_valid = sreq_valid;
      prev_sreq_ready = sreq_ready;
      prev_sreq_data = sreq_data;
    end
  end

  // register file port
  logic [2:0] apb_reset_history = 3'b000;
  bit apb_checks = 1'b0;
  int apb_reset_activity = 0;
  longint apb_done_cycle = 0;
  real apb_done_time = 0.0;
  int apb_last_waits = 0;
  real apb_release_time = 0.0;
  bit apb_request = 1'b0;
  bit apb_client = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;

  always @(posedge apb_clk) begin
    apb_reset_history = {apb_reset_history[1:0], !apb_rst_n};
    if (apb_reset_history != 3'b000) apb_reset_activity++;
    if (apb_reset_history[2]) apb_checks = 1'b1;
    if (apb_checks && apb_reset_history[2] && apb_pready && !finished)
      fail("apb_pready is high while the register file is in reset");
  end

  // one process drives every APB access
  initial begin : apb_master
    int waits;
    int activity;
    forever begin
      wait (apb_request);
      activity = apb_reset_activity;
      @(posedge apb_clk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_write ? apb_request_data : random::word();
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready) break;
        waits++;
        if (waits > 4000) begin
          fail($sformatf("APB access to %03h never completed", apb_request_address));
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_last_waits = waits;
      if (waits > 0 && activity == apb_reset_activity)
        fail($sformatf("APB access to %03h took %0d wait states outside a reset", apb_request_address, waits));
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= random::word();
      apb_done_cycle = cycle;
      apb_done_time = $realtime;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    wait (!apb_client);
    apb_client = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_result_data;
    slverr = apb_result_error;
    apb_client = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error) fail($sformatf("PSLVERR on a write to %03h", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, value, error);
    if (error) fail($sformatf("PSLVERR on a read of %03h", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s reads %08h, %08h expected", name, value, expected));
  endtask

  task automatic program_bundle(bundle_t bundle);
    write_register(REG_BOUND_LOW, bundle.bound_low);
    write_register(REG_BOUND_HIGH, bundle.bound_high);
    write_register(REG_THRESH_HARD, bundle.thresh_hard);
    write_register(REG_THRESH_SOFT, bundle.thresh_soft);
    write_register(REG_WEIGHT_TABLE, bundle.weight_table);
    write_register(REG_DECODE_CTRL, bundle.decode_ctrl);
  endtask

  task automatic wait_apply_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(REG_APPLY, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0]) fail("APPLY still shows a bundle transfer after 200 reads");
  endtask

  task automatic apply_bundle(bundle_t bundle);
    program_bundle(bundle);
    write_register(REG_APPLY, 32'h1);
    wait_apply_idle();
  endtask

  // STATUS and the counters are snapshots at most 16 APB cycles old
  task automatic wait_snapshot();
    repeat (40) @(posedge apb_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit traffic_open();
    return jobs_open != 0 || extra_frames.size() != 0 || hard_active || hard_queue.size() != 0 ||
           submit_queue.size() != 0 || sreq_valid;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (traffic_open() && waited <= limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (traffic_open())
      fail($sformatf("%s: traffic still open after %0d cycles (%0d codewords, %0d frames)", what, limit,
                     jobs_open, extra_frames.size()));
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(ing_axis_tready && core_rst_n) && waited < limit);
    ready_seen_time = $realtime;
    if (!ing_axis_tready) fail($sformatf("%s: ing_axis_tready still low after %0d cycles", what, limit));
  endtask

  task automatic wait_state(int j, job_state_t state, int limit);
    int waited;
    waited = 0;
    while (jobs[j].state != state && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (jobs[j].state != state) fail($sformatf("codeword job %0d did not reach %s", j, state.name()));
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge apb_clk);
    #(apb_period * 0.3);
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #(apb_period * 0.3);
    apb_rst_n = 1'b1;
    apb_release_time = $realtime;
  endtask

  // after a joint assertion core_rst_n is held 4 apb_clk cycles (20 ns), because the register file resets
  // its handshake only on the third apb_clk edge and would otherwise answer the core's first request
  task automatic end_joint_core_reset(real asserted);
    repeat (4) @(posedge core_clk);
    while ($realtime + core_period * 0.3 < asserted + 4 * apb_period) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(int apb_cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    fork
      begin
        core_rst_n = 1'b0;
        end_joint_core_reset($realtime);
      end
      begin
        apb_rst_n = 1'b0;
        repeat (apb_cycles) @(posedge apb_clk);
        #(apb_period * 0.3);
        apb_rst_n = 1'b1;
        apb_release_time = $realtime;
      end
    join
  endtask

  // both resets at their minimum lengths open every run
  task automatic start_up();
    fork
      end_joint_core_reset(0.0);
      begin
        repeat (4) @(posedge apb_clk);
        #(apb_period * 0.3);
        apb_rst_n = 1'b1;
        apb_release_time = $realtime;
      end
    join
    wait_ready(3000, "start-up");
    // the core waits for the register file while both are in reset
    if (ready_seen_time < apb_release_time + apb_period)
      fail($sformatf("ing_axis_tready rose at %0.3f ns, before the register file left reset at %0.3f ns",
                     ready_seen_time, apb_release_time));
  endtask

  task automatic expect_counters(logic [31:0] status, logic [31:0] count_decode, logic [31:0] count_soft,
                                 logic [31:0] count_error);
    wait_snapshot();
    expect_register(REG_STATUS, status, "STATUS");
    expect_register(REG_COUNT_DECODE, count_decode, "COUNT_DECODE");
    expect_register(REG_COUNT_SOFT, count_soft, "COUNT_SOFT");
    expect_register(REG_COUNT_ERROR, count_error, "COUNT_ERROR");
  endtask

  function automatic int count_results(int first, int last, bit success);
    int total;
    total = 0;
    for (int j = first; j < last; j++)
      if (jobs[j].state == DONE && jobs[j].status_seen[9] == success) total++;
    return total;
  endfunction

  function automatic void expect_frames(int first, int last, string what);
    int missing;
    missing = 0;
    for (int j = first; j < last; j++)
      if (jobs[j].state != DONE || !jobs[j].passed) missing++;
    if (missing > 0) fail($sformatf("%s: %0d of %0d codewords not seen or not correct", what, missing, last - first));
  endfunction

  task automatic run_jobs(int set, int first, int count, bundle_t bundle, int limit, string what);
    int start;
    start = job_count;
    for (int n = 0; n < count; n++) submit(make_job(set, (first + n) % vectors::size[set], bundle));
    wait_quiet(limit, what);
    expect_frames(start, job_count, what);
  endtask

  // runs
  task automatic test_workload();
    real elapsed;
    real throughput;
    int frames;
    load_set(WORKLOAD);
    apply_bundle(vectors::bundle[WORKLOAD]);
    run_jobs(WORKLOAD, 0, vectors::size[WORKLOAD], vectors::bundle[WORKLOAD], 20000, "workload");
    frames = frame_end_time.size();
    if (frames != 12) fail($sformatf("workload: %0d frames, 12 expected", frames));
    if (requests_seen != 0) fail("workload: soft requests with N = 0");
    if (frames >= 2) begin
      elapsed = frame_end_time[frames - 1] - frame_end_time[0];
      throughput = USER_BITS * (frames - 1) / elapsed * 1000.0;
      $display("FIGURE throughput_mbps %0d", int'(throughput));
      $display("FIGURE cycles %0d", int'((frame_end_cycle[frames - 1] - frame_end_cycle[0]) / (frames - 1)));
    end
  endtask

  task automatic test_soft();
    bundle_t bundle;
    int start;
    int injected_slot;
    frame_t frame;
    int successes;
    load_set(SOFT);
    bundle = vectors::bundle[SOFT];
    apply_bundle(bundle);
    require_soft_used = 1'b1;
    sreq_idle_ready = 1'b0;
    start = job_count;
    for (int n = 0; n < vectors::size[SOFT]; n++) begin
      int j;
      j = make_job(SOFT, n, bundle);
      jobs[j].policy = n % 2 == 1 ? SOFT_SAME_CYCLE : SOFT_NORMAL;
      submit(j);
    end

    // both slots taken and no load open: a creditless hard load and a plane-3 beat
    while (!(loads_done >= 3 && !hard_active && !credit[0] && !credit[1])) @(posedge core_clk);
    injected_slot = last_loaded_slot;
    frame = side_frame(-1, FRAME_EXTRA, 0, last_loaded_slot, 8'hE7, IN_BEATS, cycle + 2);
    extra_frames.push_back(frame);
    frame = side_frame(-1, FRAME_EXTRA, 3, random::word() & 1, random::word(), 1, cycle + 2);
    frame.last_beat = -1;
    extra_frames.push_back(frame);
    note($sformatf("creditless hard load for slot %0d and a plane-3 beat injected", injected_slot));

    wait_quiet(30000, "soft");
    expect_frames(start, job_count, "soft");
    successes = count_results(start, job_count, 1'b1);
    expect_counters(32'h0000_0103, {16'(vectors::size[SOFT] - successes), 16'(successes)},
                    {16'd0, 16'(requests_seen)}, {16'd0, 16'(IN_BEATS + 1)});
    if (requests_seen != vectors::size[SOFT]) fail($sformatf("soft: %0d requests for %0d codewords", requests_seen, vectors::size[SOFT]));
  endtask

  task automatic test_stall();
    bundle_t bundle;
    load_set(MIXED);
    bundle = vectors::bundle[MIXED];
    apply_bundle(bundle);
    ingest_gap_percent = 35;
    egress_ready_percent = 55;
    sreq_ready_percent = 40;
    sreq_idle_ready = 1'b0;
    run_jobs(MIXED, 0, 2 * vectors::size[MIXED], bundle, 60000, "stall");
    if (requests_seen == 0) fail("stall: no soft request was exercised");
  endtask

  task automatic test_limit();
    bundle_t bundle;
    int start;
    load_set(LIMIT);
    bundle = vectors::bundle[LIMIT];
    apply_bundle(bundle);
    start = job_count;
    run_jobs(LIMIT, 0, vectors::size[LIMIT], bundle, 10000, "limit");
    for (int j = start; j < job_count; j++)
      if (jobs[j].status_seen[9] || int'(jobs[j].status_seen[13:10]) != limit_of(bundle) ||
          jobs[j].status_seen[30:19] == 12'd0)
        fail($sformatf("limit: status %08h does not report a failure after %0d iterations", jobs[j].status_seen,
                       limit_of(bundle)));
    expect_counters(32'h0000_0110, {16'(vectors::size[LIMIT]), 16'd0}, 32'h0, 32'h0);
  endtask

  task automatic test_errors();
    bundle_t bundle;
    int start;
    int j;
    int clean;
    int ordinary [4];
    int first;
    int second;
    int fails;
    int successes;
    logic [31:0] value;
    load_set(SOFT);
    load_set(MIXED);
    bundle = vectors::bundle[SOFT];
    apply_bundle(bundle);
    // the port stays not ready while idle, so that the holds below take effect from the rise
    sreq_idle_ready = 1'b0;
    start = job_count;

    // soft beats before the grant
    j = make_job(SOFT, 0, bundle);
    jobs[j].policy = SOFT_EARLY;
    submit(j);
    wait_state(j, LOADED, 3000);
    wait_core(4);
    push_planes(j, FRAME_EXTRA, jobs[j].slot, jobs[j].tag, cycle + 1, 1'b1);
    wait_quiet(8000, "soft beats before the grant");

    // wrong tag and wrong slot
    j = make_job(SOFT, 1, bundle);
    jobs[j].policy = SOFT_WRONG_TAG;
    submit(j);
    j = make_job(SOFT, 2, bundle);
    jobs[j].policy = SOFT_WRONG_SLOT;
    submit(j);
    wait_quiet(12000, "wrong tag and slot");

    // a request granted after its decode ended
    j = make_job(SOFT, 3, bundle);
    jobs[j].policy = SOFT_LATE;
    submit(j);
    wait_quiet(8000, "late grant");

    // soft beats after the decode ended
    j = make_job(SOFT, 4, bundle);
    jobs[j].policy = SOFT_AFTER_DONE;
    submit(j);
    wait_quiet(8000, "soft beats after the decode");
    fails = count_results(start, job_count, 1'b0);
    successes = count_results(start, job_count, 1'b1);

    // framing errors, under the default bundle
    bundle = vectors::bundle[MIXED];
    apply_bundle(bundle);
    clean = find_codeword(MIXED, 0, 0, 1'b1, 1'b0, 0);
    for (int n = 0; n < 4; n++) ordinary[n] = find_codeword(MIXED, 1, 6, 1'b1, 1'b0, n % 3);
    first = make_job(MIXED, clean, bundle);
    submit(first);
    submit(make_job(MIXED, ordinary[0], bundle));
    // an early TLAST leaves columns 70 to 127 stale, and the same clean codeword stands in them
    second = make_job(MIXED, clean, bundle);
    jobs[second].early_last = 69;
    submit(second);
    j = make_job(MIXED, ordinary[1], bundle);
    jobs[j].no_last = 1'b1;
    submit(j);
    wait_quiet(8000, "framing errors");
    if (jobs[first].slot != jobs[second].slot) fail("the early-TLAST codeword did not reuse its slot");
    successes = count_results(start, job_count, 1'b1);
    fails = count_results(start, job_count, 1'b0);
    expect_counters({23'd0, 1'b1, 3'b000, fails > 0, 4'b1100}, {16'(fails), 16'(successes)},
                    {16'(5 * 2 * IN_BEATS), 16'(requests_seen)}, {16'd2, 16'd0});

    // a hard beat in the cycle of the slot's last egress beat
    j = make_job(MIXED, ordinary[2], bundle);
    probe_job = j;
    probe_state = 0;
    submit(j);
    submit(make_job(MIXED, ordinary[3], bundle));
    submit(make_job(MIXED, ordinary[0], bundle));
    wait_quiet(8000, "credit edge");
    if (probe_state != 2) fail("the credit-edge beat was not sent");
    probe_job = -1;
    expect_frames(start, job_count, "errors");

    // the probe frame ends on its own TLAST and is dropped, so it adds one hard drop and no framing error
    successes = count_results(start, job_count, 1'b1);
    fails = count_results(start, job_count, 1'b0);
    wait_snapshot();
    expect_register(REG_STATUS, {23'd0, 1'b1, 3'b000, fails > 0, 4'b1101}, "STATUS");
    expect_register(REG_COUNT_DECODE, {16'(fails), 16'(successes)}, "COUNT_DECODE");
    expect_register(REG_COUNT_ERROR, {16'd2, 16'd1}, "COUNT_ERROR after the credit-edge beat");

    // clear, then one more codeword
    write_register(REG_APPLY, 32'h2);
    expect_counters(32'h0000_0100, 32'h0, 32'h0, 32'h0);
    start = job_count;
    run_jobs(MIXED, ordinary[1], 1, bundle, 3000, "after the clear");
    expect_counters(32'h0000_0100, 32'h1, 32'h0, 32'h0);

    // a request decided while the port is held by an earlier one, and withdrawn at the end of its decode
    bundle = vectors::bundle[SOFT];
    apply_bundle(bundle);
    start = job_count;
    first = make_job(SOFT, 5, bundle);
    jobs[first].policy = SOFT_HOLD_NEXT;
    second = make_job(SOFT, 6, bundle);
    jobs[second].withdrawn = 1'b1;
    submit(first);
    submit(second);
    wait_quiet(10000, "withdrawn request");
    expect_frames(start, job_count, "withdrawn request");
    if (jobs[second].request.requested) fail("a request whose decode had ended reached sreq_valid");
    note($sformatf("withdrawn request: status %08h, soft read requested bit %0d", jobs[second].status_seen,
                   jobs[second].status_seen[31]));
    wait_snapshot();
    expect_register(REG_COUNT_DECODE, {16'd2, 16'd1}, "COUNT_DECODE");
    read_register(REG_COUNT_SOFT, value);
    if (value[31:16] != 16'(2 * IN_BEATS) || (value[15:0] != 16'd1 && value[15:0] != 16'd2))
      fail($sformatf("COUNT_SOFT reads %08h, 01000001 or 01000002 expected", value));
    note($sformatf("COUNT_SOFT with a withdrawn request: %08h", value));

    // a read may lag the core by 16 APB cycles, so a read registered later than that shows the event
    begin
      frame_t frame;
      real event_time;
      real registered;
      int reads;
      frame = side_frame(-1, FRAME_EXTRA, 3, 1'b0, 8'h3C, 1, cycle + 2);
      frame.last_beat = -1;
      extra_frames.push_back(frame);
      event_time = extra_done_time;
      while (extra_done_time == event_time) @(posedge core_clk);
      event_time = extra_done_time + 2.0 * core_period;
      reads = 0;
      do begin
        read_register(REG_COUNT_ERROR, value);
        registered = apb_done_time - apb_period;
        reads++;
        if (value[15:0] != 16'd1 && registered > event_time + 16.0 * apb_period)
          fail($sformatf("COUNT_ERROR reads %08h %0.1f ns after a dropped beat", value, registered - event_time));
      end while (registered <= event_time + 16.0 * apb_period + 2.0 * apb_period);
      note($sformatf("snapshot: %0d reads of COUNT_ERROR up to 18 APB cycles after a dropped beat", reads));
    end
  endtask

  task automatic test_apb();
    logic [11:0] address [6];
    logic [31:0] mask [6];
    logic [11:0] readonly [5];
    logic [11:0] unmapped [8];
    logic [31:0] value;
    bit error;
    bundle_t old_bundle;
    bundle_t new_bundle;
    bundle_t last_bundle;
    bundle_t from_bundle;
    bundle_t to_bundle;
    int picks [$];
    int j;
    int offset;
    int trials;
    int offsets [$];
    int took_new [$];
    int latest_old;
    int earliest_new;
    bit seen_old;
    bit seen_new;
    longint base;
    string text;

    address = '{REG_BOUND_LOW, REG_BOUND_HIGH, REG_THRESH_HARD, REG_THRESH_SOFT, REG_WEIGHT_TABLE, REG_DECODE_CTRL};
    mask = '{32'h0FFF_0FFF, 32'h0000_0FFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0FFF_00FF};
    readonly = '{REG_ID, REG_STATUS, REG_COUNT_DECODE, REG_COUNT_SOFT, REG_COUNT_ERROR};
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h804, 12'hFFC};

    // defaults
    wait_snapshot();
    expect_register(REG_ID, BLOCK_ID, "ID");
    expect_register(REG_BOUND_LOW, DEFAULTS.bound_low, "BOUND_LOW");
    expect_register(REG_BOUND_HIGH, DEFAULTS.bound_high, "BOUND_HIGH");
    expect_register(REG_THRESH_HARD, DEFAULTS.thresh_hard, "THRESH_HARD");
    expect_register(REG_THRESH_SOFT, DEFAULTS.thresh_soft, "THRESH_SOFT");
    expect_register(REG_WEIGHT_TABLE, DEFAULTS.weight_table, "WEIGHT_TABLE");
    expect_register(REG_DECODE_CTRL, DEFAULTS.decode_ctrl, "DECODE_CTRL");
    expect_register(REG_APPLY, 32'h0, "APPLY");
    expect_register(REG_STATUS, 32'h0000_0100, "STATUS");
    expect_register(REG_COUNT_DECODE, 32'h0, "COUNT_DECODE");
    expect_register(REG_COUNT_SOFT, 32'h0, "COUNT_SOFT");
    expect_register(REG_COUNT_ERROR, 32'h0, "COUNT_ERROR");
    for (int low = 1; low < 4; low++) expect_register(REG_ID | 12'(low), BLOCK_ID, "ID with address bits 1:0 set");

    // read and write
    for (int r = 0; r < 6; r++) begin
      write_register(address[r], 32'hFFFF_FFFF);
      expect_register(address[r], mask[r], $sformatf("register %03h after all ones", address[r]));
      write_register(address[r], 32'h0);
      expect_register(address[r], 32'h0, $sformatf("register %03h after zero", address[r]));
      value = random::word();
      write_register(address[r], value);
      expect_register(address[r], value & mask[r], $sformatf("register %03h after %08h", address[r], value));
    end
    for (int r = 0; r < 5; r++) begin
      apb_access(1'b1, readonly[r], 32'hFFFF_FFFF, value, error);
      if (error) fail($sformatf("PSLVERR on a write to read-only %03h", readonly[r]));
    end
    expect_register(REG_ID, BLOCK_ID, "ID after a write");
    expect_register(REG_STATUS, 32'h0000_0100, "STATUS after a write");
    expect_register(REG_COUNT_DECODE, 32'h0, "COUNT_DECODE after a write");
    program_bundle(DEFAULTS);
    for (int u = 0; u < 8; u++) begin
      apb_access(1'b0, unmapped[u], '0, value, error);
      if (!error || value != 32'h0) fail($sformatf("read of unmapped %03h: data %08h PSLVERR %0d", unmapped[u], value, error));
      apb_access(1'b1, unmapped[u], 32'hFFFF_FFFF, value, error);
      if (!error) fail($sformatf("write to unmapped %03h gave no PSLVERR", unmapped[u]));
    end
    expect_register(REG_BOUND_LOW, DEFAULTS.bound_low, "BOUND_LOW after unmapped writes");
    expect_register(REG_DECODE_CTRL, DEFAULTS.decode_ctrl, "DECODE_CTRL after unmapped writes");
    expect_register(REG_APPLY, 32'h0, "APPLY with no transfer");

    // bundles for the apply sweep
    load_set(MIXED);
    old_bundle = vectors::bundle[MIXED];
    new_bundle = '{32'h0060_0018, 32'h0000_0190, 32'h0000_4433, 32'h0000_2211, 32'h0000_1B1B, 32'h0010_000A};
    for (int n = 0; n < vectors::size[MIXED]; n++) begin
      check_reference(MIXED, n, 0);
      if (vectors::model_status(MIXED, n, 0)[9] && vectors::model_status(MIXED, n, 0)[13:10] >= 4'd1 && !vectors::model_info(MIXED, n)[0] &&
          vectors::bundles_differ(MIXED, n, old_bundle, new_bundle))
        picks.push_back(n);
    end
    if (picks.size() == 0) begin
      fail("apb: no codeword tells the two bundles apart");
      picks.push_back(0);
    end
    note($sformatf("apb: %0d codewords tell the bundles apart, first %0d", picks.size(), picks[0]));

    // registers written without APPLY leave the core's bundle alone
    program_bundle(new_bundle);
    run_jobs(MIXED, picks[0], 1, old_bundle, 4000, "registers without APPLY");

    // APPLY at many offsets from the end of a load into an idle decoder
    from_bundle = old_bundle;
    to_bundle = new_bundle;
    trials = 0;
    // one-cycle steps where the bundle choice changes, coarser steps on either side
    for (offset = -30; offset <= 30; offset += (offset >= -8 && offset < 14) ? 1 : 6) begin
      program_bundle(to_bundle);
      j = make_job(MIXED, picks[trials % picks.size()], from_bundle);
      allow_bundle(j, to_bundle);
      jobs[j].hold_last = 1'b1;
      submit(j);
      while (!(hard_active && hard_frame.job == j && hard_frame.next == IN_BEATS - 1)) @(posedge core_clk);
      // a write started at an APB edge completes three APB edges later
      if (offset >= -12) begin
        @(posedge apb_clk);
        hard_frame.release_cycle = cycle + longint'(3.0 * apb_period / core_period) + offset;
      end else begin
        hard_frame.release_cycle = 0;
        wait_state(j, LOADED, 1000);
        while (cycle < jobs[j].load_end - offset - longint'(3.0 * apb_period / core_period)) @(posedge core_clk);
      end
      write_register(REG_APPLY, 32'h1);
      base = apb_done_cycle;
      wait_quiet(6000, "apply sweep");
      offsets.push_back(int'(jobs[j].load_end - base));
      took_new.push_back(jobs[j].matched_bundle);
      if (jobs[j].matched_bundle >= 0) begin
        last_bundle = from_bundle;
        from_bundle = to_bundle;
        to_bundle = last_bundle;
      end
      trials++;
    end

    latest_old = -1000;
    earliest_new = 1000;
    seen_old = 1'b0;
    seen_new = 1'b0;
    for (int t = 0; t < offsets.size(); t++) begin
      if (took_new[t] == 0) begin
        seen_old = 1'b1;
        if (offsets[t] > latest_old) latest_old = offsets[t];
      end
      if (took_new[t] == 1) begin
        seen_new = 1'b1;
        if (offsets[t] < earliest_new) earliest_new = offsets[t];
      end
    end
    text = "";
    foreach (offsets[t]) text = {text, $sformatf(" %0d:%s", offsets[t], took_new[t] == 1 ? "new" : "old")};
    note($sformatf("apb: load end minus APPLY completion, in cycles, with the bundle used:%s", text));
    note($sformatf("apb: %0d APPLY offsets, old bundle up to %0d cycles, new from %0d cycles", offsets.size(),
                   latest_old, earliest_new));
    if (!seen_old || !seen_new) fail("apb: the APPLY sweep did not cross the decode start");
    if (latest_old - earliest_new > 3)
      fail($sformatf("apb: bundle choice is not monotonic in the APPLY offset (old at %0d, new at %0d)", latest_old,
                     earliest_new));

    // the last of several bundles, one of them written during a transfer
    last_bundle = new_bundle;
    last_bundle.thresh_hard = 32'h0000_5544;
    last_bundle.decode_ctrl = 32'h0010_0002;
    if (!vectors::bundles_differ(MIXED, picks[0], new_bundle, last_bundle)) fail("apb: the last bundle tells nothing apart");
    program_bundle(new_bundle);
    write_register(REG_APPLY, 32'h1);
    write_register(REG_DECODE_CTRL, last_bundle.decode_ctrl);
    write_register(REG_APPLY, 32'h1);
    read_register(REG_APPLY, value);
    note($sformatf("apb: APPLY reads %08h right after two applies", value));
    wait_apply_idle();
    run_jobs(MIXED, picks[0], 1, last_bundle, 6000, "last of several bundles");

    // counters clear
    wait_snapshot();
    read_register(REG_COUNT_DECODE, value);
    if (value == 32'h0) fail("apb: COUNT_DECODE is zero after decodes");
    write_register(REG_APPLY, 32'h2);
    expect_counters(32'h0000_0100, 32'h0, 32'h0, 32'h0);
    expect_register(REG_DECODE_CTRL, last_bundle.decode_ctrl, "DECODE_CTRL after a clear");
  endtask

  task automatic test_core_reset();
    bundle_t bundle;
    bundle_t other;
    bundle_t current;
    bundle_t soft_bundle;
    int start;
    int j;
    int first;
    longint resume_cycle;
    logic [31:0] value;
    load_set(LIMIT);
    bundle = vectors::bundle[LIMIT];
    other = bundle;
    other.thresh_hard = 32'h0000_4433;
    other.bound_low = 32'h0050_0020;
    other.decode_ctrl = 32'h0020_0005;
    for (int n = 0; n < vectors::size[LIMIT]; n++) begin
      check_reference(LIMIT, n, 0);
      if (!vectors::bundles_differ(LIMIT, n, bundle, DEFAULTS) || !vectors::bundles_differ(LIMIT, n, bundle, other))
        fail($sformatf("core_reset: limit codeword %0d does not tell the bundles apart", n));
    end
    apply_bundle(bundle);

    // during a hard load
    start = job_count;
    for (int n = 0; n < 3; n++) submit(make_job(LIMIT, n, bundle));
    j = start + 1;
    while (!(hard_active && hard_frame.job == j && hard_frame.next >= 60)) @(posedge core_clk);
    note("core reset during a hard load");
    fork
      pulse_core_reset();
      begin
        // an APB access in the first cycle after the core reset ends
        wait (core_rst_n == 1'b0);
        wait (core_rst_n == 1'b1);
        read_register(REG_DECODE_CTRL, value);
        if (value != bundle.decode_ctrl) fail("DECODE_CTRL changed by a core reset");
      end
    join
    wait_quiet(12000, "after a reset during a load");
    expect_frames(start + 1, job_count, "after a reset during a load");

    // during a decode
    j = make_job(LIMIT, 3, bundle);
    submit(j);
    wait_state(j, LOADED, 3000);
    wait_core(300);
    note("core reset during a decode");
    pulse_core_reset();
    if (jobs[j].state != LOST) fail("the decoding codeword survived a core reset");
    first = job_count;
    run_jobs(LIMIT, 3, 2, bundle, 6000, "after a reset during a decode");

    // during egress
    start = job_count;
    submit(make_job(LIMIT, 0, bundle));
    submit(make_job(LIMIT, 1, bundle));
    while (!(egress_job == start && egress_beat >= 50)) @(posedge core_clk);
    note("core reset during egress");
    pulse_core_reset();
    wait_quiet(6000, "after a reset during egress");
    run_jobs(LIMIT, 2, 2, bundle, 6000, "after a reset during egress");

    // registers written but not applied are not the core's bundle after a reset
    program_bundle(other);
    pulse_core_reset();
    run_jobs(LIMIT, 0, 1, bundle, 4000, "registers not applied");
    program_bundle(bundle);

    // a core reset at each cycle offset of a bundle transfer
    current = bundle;
    for (int offset = 0; offset < 28; offset++) begin
      current = current == bundle ? other : bundle;
      program_bundle(current);
      write_register(REG_APPLY, 32'h1);
      resume_cycle = apb_done_cycle + offset;
      while (cycle < resume_cycle) @(posedge core_clk);
      pulse_core_reset();
      wait_ready(2000, "bundle transfer offset");
      if (offset % 7 == 6) run_jobs(LIMIT, offset % 4, 1, current, 4000, "after a reset in a bundle transfer");
    end

    // a second core reset at each cycle offset of the bundle request that follows a reset
    for (int offset = 0; offset < 20; offset++) begin
      pulse_core_reset();
      resume_cycle = cycle + offset;
      while (cycle < resume_cycle) @(posedge core_clk);
      pulse_core_reset();
      wait_ready(2000, "bundle request offset");
      if (offset % 5 == 4) run_jobs(LIMIT, offset % 4, 1, current, 4000, "after a reset in a bundle request");
    end
    wait_apply_idle();
    run_jobs(LIMIT, 0, vectors::size[LIMIT], current, 12000, "core_reset final traffic");

    // a core reset between samples 0 and 1 of a decode that would request soft data at sample 1 (level 0,
    // N = 2) leaves no codeword decoding, so the soft-read port must stay idle
    soft_bundle = bundle;
    soft_bundle.decode_ctrl = 32'h0000_0024;
    apply_bundle(soft_bundle);
    for (int offset = 140; offset <= 290; offset += 30) begin
      j = make_job(LIMIT, (offset / 30) % vectors::size[LIMIT], soft_bundle);
      submit(j);
      wait_state(j, LOADED, 3000);
      wait_core(offset);
      pulse_core_reset();
      if (jobs[j].state != LOST) fail("the decoding codeword survived a core reset");
      for (int c = 0; c < 200; c++) begin
        @(posedge core_clk);
        if (sreq_valid) begin
          fail($sformatf("sreq_valid rose %0d cycles after a core reset with no codeword decoding (%04h)", c,
                         sreq_data));
          break;
        end
      end
      wait_ready(2000, "core reset between samples");
    end
    start = job_count;
    run_jobs(LIMIT, 0, vectors::size[LIMIT], soft_bundle, 16000, "soft requests after the resets");
    for (j = start; j < job_count; j++)
      if (!jobs[j].request.requested)
        fail($sformatf("core_reset: limit codeword %0d made no request at sample 1", jobs[j].index));
  endtask

  task automatic test_apb_reset();
    bundle_t bundle;
    int start;
    int fails;
    int took_old;
    int took_new;
    logic [31:0] value;
    load_set(LIMIT);
    load_set(MIXED);
    bundle = vectors::bundle[LIMIT];
    for (int n = 0; n < vectors::size[LIMIT]; n++) check_reference(LIMIT, n, 0);
    apply_bundle(bundle);

    // APB reset while the core decodes
    start = job_count;
    for (int n = 0; n < vectors::size[LIMIT]; n++) submit(make_job(LIMIT, n, bundle));
    while (!(jobs[start].state == DONE && jobs[start + 1].state == LOADED)) @(posedge core_clk);
    note("APB reset in mid-traffic");
    fork
      pulse_apb_reset(4);
      begin
        // this access meets the reset and waits for it by PREADY
        @(posedge apb_clk);
        read_register(REG_BOUND_LOW, value);
        if (value != DEFAULTS.bound_low) fail($sformatf("BOUND_LOW read across the reset gives %08h", value));
      end
    join
    read_register(REG_DECODE_CTRL, value);
    if (value != DEFAULTS.decode_ctrl) fail($sformatf("DECODE_CTRL after the reset reads %08h", value));

    // STATUS is a register-file copy, so an access that waits through the reset reads its default
    wait_snapshot();
    read_register(REG_STATUS, value);
    if (value == 32'h0) fail("STATUS reads 0 before the second APB reset, so the check below cannot fail");
    fork
      pulse_apb_reset(4);
      begin
        @(posedge apb_clk);
        read_register(REG_STATUS, value);
        if (apb_last_waits == 0) fail("the STATUS read did not wait through the APB reset");
        if (value != 32'h0) fail($sformatf("STATUS read across the reset gives %08h, the default 0 expected", value));
      end
    join
    wait_quiet(12000, "through the APB reset");
    expect_frames(start, job_count, "through the APB reset");

    expect_register(REG_ID, BLOCK_ID, "ID after the APB reset");
    expect_register(REG_BOUND_LOW, DEFAULTS.bound_low, "BOUND_LOW after the APB reset");
    expect_register(REG_BOUND_HIGH, DEFAULTS.bound_high, "BOUND_HIGH after the APB reset");
    expect_register(REG_THRESH_HARD, DEFAULTS.thresh_hard, "THRESH_HARD after the APB reset");
    expect_register(REG_THRESH_SOFT, DEFAULTS.thresh_soft, "THRESH_SOFT after the APB reset");
    expect_register(REG_WEIGHT_TABLE, DEFAULTS.weight_table, "WEIGHT_TABLE after the APB reset");
    expect_register(REG_DECODE_CTRL, DEFAULTS.decode_ctrl, "DECODE_CTRL after the APB reset");
    expect_register(REG_APPLY, 32'h0, "APPLY after the APB reset");
    // the core's counters and sticky bits are not in the register file's reset
    fails = count_results(start, job_count, 1'b0);
    expect_counters(32'h0000_0110, {16'(fails), 16'd0}, 32'h0, 32'h0);

    // applying the defaults changes the results
    write_register(REG_APPLY, 32'h1);
    wait_apply_idle();
    run_jobs(LIMIT, 0, 2, DEFAULTS, 8000, "limit codewords under the defaults");
    run_jobs(MIXED, 0, 2, DEFAULTS, 6000, "mixed codewords under the defaults");

    // APB reset at core-cycle steps from the APPLY access: the core keeps the old bundle or takes the new one whole
    took_old = 0;
    took_new = 0;
    for (int step = 0; step < 26; step++) begin
      int j;
      program_bundle(bundle);
      fork
        write_register(REG_APPLY, 32'h1);
        begin
          #(step * core_period);
          apb_rst_n = 1'b0;
          repeat (4) @(posedge apb_clk);
          #(apb_period * 0.3);
          apb_rst_n = 1'b1;
          apb_release_time = $realtime;
        end
      join
      wait_core(60);
      j = make_job(LIMIT, step % 2, DEFAULTS);
      allow_bundle(j, bundle);
      submit(j);
      wait_quiet(6000, "APB reset in a bundle transfer");
      expect_frames(j, j + 1, "APB reset in a bundle transfer");
      if (jobs[j].matched_bundle == 1) begin
        took_new++;
        // the register file is back at its defaults, so this returns the core to them
        write_register(REG_APPLY, 32'h1);
        wait_apply_idle();
      end else begin
        took_old++;
      end
    end
    note($sformatf("apb_reset: %0d bundles taken, %0d cut off by the APB reset", took_new, took_old));
    if (took_new == 0 || took_old == 0) fail("apb_reset: the reset steps did not cross the bundle transfer");
    run_jobs(MIXED, 2, 2, DEFAULTS, 8000, "apb_reset final traffic");
  endtask

  task automatic test_both_reset();
    bundle_t bundle;
    longint resume_cycle;
    real apb_low_end;
    load_set(MIXED);
    load_set(LIMIT);
    bundle = vectors::bundle[LIMIT];
    if (vectors::bundle[MIXED] != DEFAULTS) fail("the mixed set does not use the default registers");
    run_jobs(MIXED, 0, 3, DEFAULTS, 8000, "after a random start");

    // both resets at each cycle offset of a bundle transfer; the applied copy returns to the defaults
    for (int offset = 0; offset < 24; offset++) begin
      program_bundle(bundle);
      write_register(REG_APPLY, 32'h1);
      resume_cycle = apb_done_cycle + offset;
      while (cycle < resume_cycle) @(posedge core_clk);
      pulse_both_resets(4);
      wait_ready(3000, "both resets in a bundle transfer");
      if (offset % 8 == 7) run_jobs(MIXED, offset % 8, 1, DEFAULTS, 6000, "after both resets");
    end

    // the core waits for the register file while it is held in reset
    pulse_both_resets(12);
    apb_low_end = apb_release_time;
    wait_ready(3000, "long APB reset");
    // the wait starts after the release, so a ready that rose in the reset is seen within an apb_clk cycle of it
    if (ready_seen_time < apb_low_end + apb_period)
      fail("ing_axis_tready rose while the register file was still in reset");

    // both resets in mid-traffic
    submit(make_job(MIXED, 3, DEFAULTS));
    submit(make_job(MIXED, 4, DEFAULTS));
    wait_core(400);
    pulse_both_resets(4);
    wait_quiet(8000, "both resets in mid-traffic");
    run_jobs(MIXED, 0, vectors::size[MIXED], DEFAULTS, 20000, "both_reset final traffic");
  endtask

  task automatic test_dr5();
    bundle_t bundle;
    int start;
    int j;
    int leads_hit [17];
    longint last;
    int lead;
    load_set(DR5);
    bundle = vectors::bundle[DR5];
    apply_bundle(bundle);
    soft_priority = 1'b1;
    start = job_count;
    // the soft planes can only be complete at sample 3, the last one before the limit
    for (int t = 0; t < 32; t++) begin
      j = make_job(DR5, t % vectors::size[DR5], bundle);
      jobs[j].policy = SOFT_TIMED;
      jobs[j].target_sample = limit_of(bundle) - 1;
      jobs[j].target_lead = 1 + (t / 2) % 16;
      submit(j);
    end
    wait_quiet(40000, "dr5");
    expect_frames(start, job_count, "dr5");
    foreach (leads_hit[i]) leads_hit[i] = 0;
    for (j = start; j < job_count; j++) begin
      if (!jobs[j].request.requested || !jobs[j].request.plane_done[0] || !jobs[j].request.plane_done[1]) begin
        fail($sformatf("dr5: job %0d has no complete soft planes", j));
        continue;
      end
      last = last_soft_beat(j);
      lead = int'(sample_cycle(j, jobs[j].target_sample) - last);
      if (lead != jobs[j].target_lead)
        fail($sformatf("dr5: last soft beat %0d cycles before the sample, %0d intended", lead, jobs[j].target_lead));
      else leads_hit[lead]++;
      if (jobs[j].status_seen[18:15] != (lead >= 2 ? 4'(jobs[j].target_sample + 1) : 4'd0))
        fail($sformatf("dr5: lead %0d gives F %0d", lead, jobs[j].status_seen[18:15]));
    end
    for (int l = 1; l <= 16; l++)
      if (leads_hit[l] == 0) fail($sformatf("dr5: no soft plane ended %0d cycles before a sample", l));
    expect_counters(32'h0000_0100, {16'd0, 16'(job_count - start)}, {16'd0, 16'(job_count - start)}, 32'h0);
  endtask

  task automatic test_directed();
    int odd_errors;
    int start;
    logic [127:0] wrong;
    load_set(DR7);
    load_set(DR8);
    load_set(MIXED);
    apply_bundle(vectors::bundle[DR7]);
    run_jobs(DR7, 0, vectors::size[DR7], vectors::bundle[DR7], 6000, "dr7");
    apply_bundle(vectors::bundle[DR8]);
    run_jobs(DR8, 0, vectors::size[DR8], vectors::bundle[DR8], 6000, "dr8");
    apply_bundle(vectors::bundle[MIXED]);
    if (vectors::bundle[MIXED] != DEFAULTS) fail("the mixed set does not use the default registers");
    start = job_count;
    submit(make_job(MIXED, find_codeword(MIXED, 0, 0, 1'b1, 1'b1, 0), vectors::bundle[MIXED]));
    for (int n = 0; n < vectors::size[MIXED]; n++)
      if (vectors::model_status(MIXED, n, 0)[9] && vectors::model_status(MIXED, n, 0)[13:10] != 4'd0)
        submit(make_job(MIXED, n, vectors::bundle[MIXED]));
    wait_quiet(12000, "directed mixed");
    expect_frames(start, job_count, "directed mixed");

    // the converging codewords carry errors in odd columns from 5 on
    odd_errors = 0;
    for (int j = start; j < job_count; j++) begin
      for (int column = 5; column < OUT_BEATS; column += 2) begin
        wrong = vectors::column(jobs[j].set, jobs[j].index, 0, column) ^
                vectors::expected_column(jobs[j].set, jobs[j].index, column);
        odd_errors += $countones(wrong);
      end
    end
    note($sformatf("directed: %0d corrected bits in odd columns from 5 on", odd_errors));
    if (odd_errors == 0) fail("directed: no errors in odd columns were exercised");
  endtask


  // thresholds near the defaults, so that most decodes converge, with an occasional outlier
  function automatic logic [31:0] random_thresholds();
    logic [3:0] outliers [4] = '{4'd0, 4'd1, 4'd5, 4'hF};
    logic [31:0] value;
    int step;
    value = DEFAULTS.thresh_hard;
    for (int band = 0; band < 4; band++) begin
      step = random::word() % 8;
      if (step == 0) value[4 * band +: 4] = outliers[random::word() % 4];
      else if (step == 1) value[4 * band +: 4] = value[4 * band +: 4] + 4'd1;
      else if (step == 2 && value[4 * band +: 4] > 4'd2) value[4 * band +: 4] = value[4 * band +: 4] - 4'd1;
    end
    return value;
  endfunction

  function automatic bundle_t random_bundle();
    bundle_t bundle;
    int bound1;
    int bound2;
    int bound3;
    bound1 = 8 + random::word() % 120;
    bound2 = bound1 + random::word() % 300;
    bound3 = bound2 + random::word() % 500;
    bundle.bound_low = {4'd0, 12'(bound2), 4'd0, 12'(bound1)};
    bundle.bound_high = {20'd0, 12'(bound3)};
    bundle.thresh_hard = random_thresholds();
    bundle.thresh_soft = random_thresholds();
    bundle.weight_table = {16'd0, 16'(random::word())};
    bundle.decode_ctrl = {4'd0, 12'(50 + random::word() % 250), 8'd0, 4'(random::word() % 3),
                          4'(6 + random::word() % 10)};
    return bundle;
  endfunction

  // bounds span the weight of a noise word from its syndrome pass (about 1,024) down to its later samples,
  // so the band moves between samples, and T = 1 in the low bands keeps the flips going where T = 2 settles
  function automatic bundle_t noise_bundle(int limit);
    bundle_t bundle;
    bundle = DEFAULTS;
    bundle.bound_low = {4'd0, 12'(600 + random::word() % 300), 4'd0, 12'(150 + random::word() % 200)};
    bundle.bound_high = {20'd0, 12'(1000 + random::word() % 100)};
    bundle.thresh_hard = {16'd0, 4'(2 + random::word() % 2), 4'(1 + random::word() % 2), 8'h11};
    bundle.decode_ctrl = {28'd0, 4'(limit)};
    return bundle;
  endfunction

  task automatic test_random();
    logic [127:0] first [128];
    logic [127:0] second [128];
    int clean [$];
    int index;
    int start;
    int successes;
    int pick_first;
    int pick_second;
    bundle_t bundle;

    // the reference decoder against every variant of every vector set
    for (int set = 0; set < GENERATED; set++) begin
      load_set(set);
      for (int n = 0; n < vectors::size[set]; n++)
        for (int f = 0; f < VARIANTS; f++) check_reference(set, n, f);
    end
    for (int n = 0; n < vectors::size[MIXED]; n++)
      if (vectors::model_status(MIXED, n, 0)[13:9] == 5'b00001) clean.push_back(n);
    if (clean.size() < 2) begin
      fail("random: fewer than two clean codewords in the mixed set");
      return;
    end

    ingest_gap_percent = 20;
    egress_ready_percent = 70;
    sreq_ready_percent = 60;
    start = job_count;
    index = 0;
    for (int group = 0; group < 5; group++) begin
      bundle = group == 0 ? DEFAULTS : random_bundle();
      note($sformatf("random bundle %08h %08h %08h %08h %08h %08h", bundle.bound_low, bundle.bound_high,
                     bundle.thresh_hard, bundle.thresh_soft, bundle.weight_table, bundle.decode_ctrl));
      apply_bundle(bundle);
      for (int n = 0; n < 8; n++) begin
        pick_first = clean[random::word() % clean.size()];
        pick_second = random::word() % 3 == 0 ? -1 : clean[random::word() % clean.size()];
        for (int j = 0; j < 128; j++) begin
          first[j] = vectors::column(MIXED, pick_first, 0, j);
          second[j] = pick_second < 0 ? '0 : vectors::column(MIXED, pick_second, 0, j);
        end
        vectors::generate_codeword(index, first, second, random::word() % 140);
        submit(make_job(GENERATED, index, bundle));
        index++;
      end
      wait_quiet(40000, "random");
    end
    expect_frames(start, job_count, "random");
    successes = count_results(start, job_count, 1'b1);
    note($sformatf("random: %0d of %0d generated codewords converged", successes, job_count - start));
    if (successes == 0 || successes == job_count - start) fail("random: the decodes did not both converge and fail");

    // noise words under low thresholds fail at the limit with many bits flipped, so a wrong count in any
    // lane changes the decisions or the final weight
    start = job_count;
    for (int limit = 2; limit <= 4; limit++) begin
      bundle = noise_bundle(limit);
      note($sformatf("noise bundle %08h %08h %08h %08h", bundle.bound_low, bundle.bound_high, bundle.thresh_hard,
                     bundle.decode_ctrl));
      apply_bundle(bundle);
      for (int n = 0; n < 3; n++) begin
        vectors::generate_noise(index);
        submit(make_job(GENERATED, index, bundle));
        index++;
      end
      wait_quiet(20000, "noise");
    end
    expect_frames(start, job_count, "noise");
    for (int j = start; j < job_count; j++) begin
      vectors::decode(GENERATED, jobs[j].index, jobs[j].bundle[0], 0);
      note($sformatf("noise word %0d: %0d flips in %0d iterations, status %08h", jobs[j].index, vectors::flip_count,
                     jobs[j].status_seen[13:10], jobs[j].status_seen));
      if (jobs[j].status_seen[9] || vectors::flip_count < 1000 * int'(jobs[j].status_seen[13:10]))
        fail($sformatf("noise word %0d converged or made only %0d flips", jobs[j].index, vectors::flip_count));
    end
  endtask

  task automatic finish_run();
    int open;
    finished = 1'b1;
    open = 0;
    for (int j = 0; j < job_count; j++)
      if (jobs[j].state != DONE && jobs[j].state != LOST) open++;
    if (open > 0) fail($sformatf("%0d codewords were submitted but never came out", open));
    if (frames_passed == 0) fail("no frame was checked");
    $display("test %s: %0d frames checked, %0d correct, %0d lost to resets, %0d soft requests, %0d errors",
             test_name, frames_checked, frames_passed, frames_lost, requests_seen, error_count);
    #(0.01);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    real limit_ns;
    foreach (tag_job[i]) tag_job[i] = -1;
    credit[0] = 1'b1;
    credit[1] = 1'b1;
    blank_request.requested = 1'b0;
    blank_request.rise_ambiguous = 1'b0;
    blank_request.rise_cycle = -1;
    blank_request.grant_cycle = -1;
    blank_request.sample = 0;
    blank_request.frames_started = 1'b0;
    blank_request.early_planes = 0;
    blank_request.plane_done[0] = 1'b0;
    blank_request.plane_done[1] = 1'b0;
    blank_request.plane_last[0] = -1;
    blank_request.plane_last[1] = -1;
    blank_job.set = 0;
    blank_job.index = 0;
    blank_job.bundle[0] = DEFAULTS;
    blank_job.bundle[1] = DEFAULTS;
    blank_job.bundles = 1;
    blank_job.tag = '0;
    blank_job.slot = 1'b0;
    blank_job.state = QUEUED;
    blank_job.policy = SOFT_NORMAL;
    blank_job.early_last = -1;
    blank_job.no_last = 1'b0;
    blank_job.hold_last = 1'b0;
    blank_job.withdrawn = 1'b0;
    blank_job.request = blank_request;
    blank_job.target_sample = 0;
    blank_job.target_lead = 0;
    blank_job.load_end = -1;
    blank_job.matched_bundle = -1;
    blank_job.predicted_soft = -1;
    blank_job.status_seen = '0;
    blank_job.passed = 1'b0;
    // jobs are never reused, so they are cleared once here
    foreach (jobs[j]) jobs[j] = blank_job;
    wait (clocks_ready);

    limit_ns = 200000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    start_up();
    started = 1'b1;
  end

  // one process per run keeps each compiled coroutine small
  initial begin : workload_run
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : soft_run
    wait (started);
    if (test_name == "soft") begin
      test_soft();
      finish_run();
    end
  end

  initial begin : stall_run
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin : limit_run
    wait (started);
    if (test_name == "limit") begin
      test_limit();
      finish_run();
    end
  end

  initial begin : errors_run
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin : apb_run
    wait (started);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin : core_reset_run
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : apb_reset_run
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin : both_reset_run
    wait (started);
    if (test_name == "both_reset") begin
      test_both_reset();
      finish_run();
    end
  end

  initial begin : dr5_run
    wait (started);
    if (test_name == "dr5") begin
      test_dr5();
      finish_run();
    end
  end

  initial begin : directed_run
    wait (started);
    if (test_name == "directed") begin
      test_directed();
      finish_run();
    end
  end

  initial begin : random_run
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin : unknown_run
    wait (started);
    case (test_name)
      "workload", "soft", "stall", "limit", "errors", "apb", "core_reset", "apb_reset", "both_reset", "dr5",
      "directed", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule

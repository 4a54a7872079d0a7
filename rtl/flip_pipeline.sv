module flip_pipeline #(
  parameter int BITS_PER_CYCLE = 128
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            phase,

  input  logic                            fetch_valid,
  input  logic [5:0]                      fetch_word,
  input  logic                            fetch_syndrome,
  input  logic                            squash,

  input  logic [2*BITS_PER_CYCLE-1:0]     read_decision,
  input  logic [2*BITS_PER_CYCLE-1:0]     read_hard,
  input  logic [2*BITS_PER_CYCLE-1:0]     read_weight1,
  input  logic [2*BITS_PER_CYCLE-1:0]     read_weight0,

  input  logic                            constants_load,
  input  logic [3:0]                      threshold,
  input  logic                            soft_weights,
  input  logic [15:0]                     weight_table,

  output logic                            table_enable,
  output logic [6:0]                      table_column,
  input  logic [3:0][3:0]                 table_row,
  input  logic [3:0][6:0]                 table_shift,
  input  logic [3:0][6:0]                 table_previous_delta,
  input  logic [3:0]                      table_previous_same,
  input  logic [3:0]                      table_second_same,

  input  logic [3:0][BITS_PER_CYCLE-1:0]  check_view,
  output logic [3:0]                      bypass_enable,

  output logic [BITS_PER_CYCLE-1:0]       flips,
  output logic                            write_valid,
  output logic                            write_clear,
  output logic [3:0][3:0]                 write_row,
  output logic [3:0][6:0]                 write_shift,

  output logic                            mem_wr_en,
  output logic [5:0]                      mem_wr_addr,
  output logic [2*BITS_PER_CYCLE-1:0]     mem_wr_data
);

  localparam int B = BITS_PER_CYCLE;
  localparam int GROUPS = 4;

  // offset codes: flip when the count u reaches the code, 0 always flips and 5 never does
  localparam logic [2:0] CODE_ALWAYS = 3'd0;
  localparam logic [2:0] CODE_NEVER = 3'd5;

  function automatic logic [2:0] clip_offset(logic signed [5:0] offset);
    if (offset <= 0) begin
      return CODE_ALWAYS;
    end
    if (offset >= 5) begin
      return CODE_NEVER;
    end
    return offset[2:0];
  endfunction

  // the soft bits of the hard phase may be unknown, so the lookup is a tree of selects
  function automatic logic [1:0] weight_of(logic [15:0] table_bits, logic h, logic s1, logic s0);
    logic [1:0] low;
    logic [1:0] high;
    low = s1 ? (s0 ? table_bits[7:6] : table_bits[5:4]) : (s0 ? table_bits[3:2] : table_bits[1:0]);
    high = s1 ? (s0 ? table_bits[15:14] : table_bits[13:12]) : (s0 ? table_bits[11:10] : table_bits[9:8]);
    return h ? high : low;
  endfunction

  // iteration constants
  logic                     constants_clk;
  logic [1:0][3:0][2:0]     offset_code;
  logic [15:0]              active_weights;

  clock_gate u_constants_gate (
    .clk       (clk),
    .enable    (constants_load | rst),
    .scan_en   (scan_en),
    .gated_clk (constants_clk)
  );

  logic signed [5:0]        threshold_wide;
  logic [1:0][3:0][2:0]     next_offset_code;

  // t = T + w where decision and hard bit agree, T - w where they differ
  assign threshold_wide = {{2{threshold[3]}}, threshold};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic signed [5:0] step;
      step = 6'(w);
      next_offset_code[0][w] = clip_offset(threshold_wide + step);
      next_offset_code[1][w] = clip_offset(threshold_wide - step);
    end
  end

  // every entry weighs 1 in the hard phase
  always_ff @(posedge constants_clk) begin
    offset_code <= next_offset_code;
    active_weights <= soft_weights ? weight_table : 16'h5555;
  end

  // arrival of the word read in the cycle before
  logic       arrive_valid;
  logic [5:0] arrive_word;
  logic       arrive_syndrome;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_word <= fetch_word;
    arrive_syndrome <= fetch_syndrome;
  end

  // stage M: the whole word of every plane, captured in the cycle that it arrives
  logic           m_clk;
  logic [2*B-1:0] m_decision;
  logic [2*B-1:0] m_hard;
  logic [2*B-1:0] m_weight1;
  logic [2*B-1:0] m_weight0;
  logic [5:0]     m_word;
  logic           m_syndrome;
  logic           m_valid;

  clock_gate u_m_gate (
    .clk       (clk),
    .enable    (arrive_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_decision <= read_decision;
    m_hard <= read_hard;
    m_weight1 <= read_weight1;
    m_weight0 <= read_weight0;
    m_word <= arrive_word;
    m_syndrome <= arrive_syndrome;
  end

  // a word serves two cycles, the even column first
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else if (phase) begin
      m_valid <= arrive_valid & ~squash;
    end else begin
      m_valid <= m_valid & ~squash;
    end
  end

  // stage P: column select, weight lookup and offset code
  logic [B-1:0] column_decision;
  logic [B-1:0] column_hard;
  logic [B-1:0] column_weight1;
  logic [B-1:0] column_weight0;
  logic [B-1:0] next_p_decision;
  logic [B-1:0][2:0] next_p_code;

  assign column_decision = phase ? m_decision[2*B-1:B] : m_decision[B-1:0];
  assign column_hard = phase ? m_hard[2*B-1:B] : m_hard[B-1:0];
  assign column_weight1 = phase ? m_weight1[2*B-1:B] : m_weight1[B-1:0];
  assign column_weight0 = phase ? m_weight0[2*B-1:B] : m_weight0[B-1:0];

  always_comb begin
    for (int i = 0; i < B; i++) begin
      logic [1:0] weight;
      logic differ;
      weight = weight_of(active_weights, column_hard[i], column_weight1[i], column_weight0[i]);
      differ = column_decision[i] ^ column_hard[i];
      if (m_syndrome) begin
        next_p_decision[i] = 1'b0;
        next_p_code[i] = column_hard[i] ? CODE_ALWAYS : CODE_NEVER;
      end else begin
        next_p_decision[i] = column_decision[i];
        next_p_code[i] = offset_code[differ][weight];
      end
    end
  end

  assign table_enable = m_valid;
  assign table_column = {m_word, phase};

  logic              p_clk;
  logic [B-1:0]      p_decision;
  logic [B-1:0][2:0] p_code;
  logic [5:0]        p_word;
  logic              p_syndrome;
  logic              p_first;
  logic              p_valid;

  clock_gate u_p_gate (
    .clk       (clk),
    .enable    (m_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_decision <= next_p_decision;
    p_code <= next_p_code;
    p_word <= m_word;
    p_syndrome <= m_syndrome;
    p_first <= m_syndrome & (m_word == '0) & ~phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= m_valid & ~squash;
    end
  end

  // stage S: rotated bank rows with the bypass, and the flip mask of each bit
  logic                     s_clk;
  logic [GROUPS-1:0][B-1:0] s_view;
  logic [B-1:0][4:0]        s_mask;
  logic [B-1:0]             s_decision;
  logic [5:0]               s_word;
  logic                     s_syndrome;
  logic                     s_first;
  logic                     s_valid;
  logic [3:0][6:0]          loop_shift;
  logic [3:0]               loop_enable;
  logic [3:0][3:0]          s_row;
  logic [3:0][6:0]          s_shift;
  logic                     flip_valid;
  logic                     flip_syndrome;

  // corrections come only from iteration columns in flight, so the first column after a gap sees the bank alone
  assign bypass_enable = table_second_same & {4{flip_valid & ~flip_syndrome}};

  clock_gate u_s_gate (
    .clk       (clk),
    .enable    (p_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (s_clk)
  );

  // bit u of the mask is set where a count of u flips the bit
  logic [B-1:0][4:0] next_s_mask;

  always_comb begin
    for (int i = 0; i < B; i++) begin
      for (int u = 0; u < 5; u++) begin
        next_s_mask[i][u] = p_code[i] <= 3'(u);
      end
    end
  end

  always_ff @(posedge s_clk) begin
    s_view <= check_view;
    s_mask <= next_s_mask;
    s_decision <= p_decision;
    s_word <= p_word;
    s_syndrome <= p_syndrome;
    s_first <= p_first;
    loop_shift <= table_previous_delta;
    loop_enable <= table_previous_same & {4{s_valid & ~s_syndrome}};
    s_row <= table_row;
    s_shift <= table_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= p_valid & ~squash;
    end
  end

  // stage F: the one-cycle loop through the in-loop rotators
  logic [GROUPS-1:0][B-1:0] loop_rotated;
  logic [B-1:0]             next_flips;

  for (genvar g = 0; g < GROUPS; g++) begin : g_loop
    circulant_rotator #(.WIDTH(B)) u_loop_rotator (
      .data    (flips),
      .amount  (loop_shift[g]),
      .rotated (loop_rotated[g])
    );
  end

  always_comb begin
    for (int i = 0; i < B; i++) begin
      logic [3:0] unsatisfied;
      logic at_least_1;
      logic at_least_2;
      logic at_least_3;
      logic at_least_4;
      for (int g = 0; g < GROUPS; g++) begin
        unsatisfied[g] = s_view[g][i] ^ (loop_enable[g] & loop_rotated[g][i]);
      end
      at_least_1 = |unsatisfied;
      at_least_2 = (unsatisfied[0] & unsatisfied[1]) | (unsatisfied[0] & unsatisfied[2])
                 | (unsatisfied[0] & unsatisfied[3]) | (unsatisfied[1] & unsatisfied[2])
                 | (unsatisfied[1] & unsatisfied[3]) | (unsatisfied[2] & unsatisfied[3]);
      at_least_3 = (unsatisfied[0] & unsatisfied[1] & unsatisfied[2])
                 | (unsatisfied[0] & unsatisfied[1] & unsatisfied[3])
                 | (unsatisfied[0] & unsatisfied[2] & unsatisfied[3])
                 | (unsatisfied[1] & unsatisfied[2] & unsatisfied[3]);
      at_least_4 = &unsatisfied;
      next_flips[i] = s_mask[i][0]
                    | (s_mask[i][1] & at_least_1)
                    | (s_mask[i][2] & at_least_2)
                    | (s_mask[i][3] & at_least_3)
                    | (s_mask[i][4] & at_least_4);
    end
  end

  logic         f_clk;
  logic [B-1:0] flip_decision;
  logic [5:0]   flip_word;
  logic         flip_first;

  clock_gate u_f_gate (
    .clk       (clk),
    .enable    (s_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (f_clk)
  );

  always_ff @(posedge f_clk) begin
    flips <= next_flips;
    flip_decision <= s_decision;
    flip_word <= s_word;
    flip_syndrome <= s_syndrome;
    flip_first <= s_first;
    write_row <= s_row;
    for (int g = 0; g < GROUPS; g++) begin
      write_shift[g] <= 7'd0 - s_shift[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= s_valid & ~squash;
    end
  end

  // stage W: the bank takes the flip register
  assign write_valid = flip_valid;
  assign write_clear = flip_first;

  // stage D: decision write-back, even column in an odd cycle and odd column in an even one
  logic         low_clk;
  logic         high_clk;
  logic [B-1:0] low_column;
  logic [B-1:0] high_column;

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    ((flip_valid & phase) | rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    ((flip_valid & ~phase) | rst),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_column <= flip_decision ^ flips;
  end

  always_ff @(posedge high_clk) begin
    high_column <= flip_decision ^ flips;
    mem_wr_addr <= flip_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wr_en <= 1'b0;
    end else begin
      mem_wr_en <= flip_valid & ~phase;
    end
  end

  assign mem_wr_data = {high_column, low_column};

endmodule

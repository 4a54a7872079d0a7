package ldpc_tb_pkg;

  `include "ldpc_code_table.svh"

  localparam int SETS = 8;
  localparam int WORKLOAD = 0;
  localparam int SOFT = 1;
  localparam int LIMIT = 2;
  localparam int DR5 = 3;
  localparam int DR7 = 4;
  localparam int DR8 = 5;
  localparam int MIXED = 6;
  localparam int GENERATED = 7;

  localparam int MAX_CODEWORDS = 16;
  localparam int MAX_GENERATED = 64;
  localparam int INPUT_LINES = 384;
  localparam int VARIANTS = 16;
  localparam int EXPECT_LINES = 114;
  localparam int IN_BEATS = 128;
  localparam int OUT_BEATS = 112;

  typedef struct packed {
    logic [31:0] bound_low;
    logic [31:0] bound_high;
    logic [31:0] thresh_hard;
    logic [31:0] thresh_soft;
    logic [31:0] weight_table;
    logic [31:0] decode_ctrl;
  } bundle_t;

  localparam bundle_t DEFAULTS = '{
    bound_low: 32'h0080_0010, bound_high: 32'h0000_0200, thresh_hard: 32'h0000_3322,
    thresh_soft: 32'h0000_3322, weight_table: 32'h0000_E4E4, decode_ctrl: 32'h0020_003F};

  function automatic int limit_of(bundle_t bundle);
    return bundle.decode_ctrl[3:0] == 4'd0 ? 1 : int'(bundle.decode_ctrl[3:0]);
  endfunction

  function automatic string set_name(int set);
    case (set)
      WORKLOAD: return "workload";
      SOFT: return "soft";
      LIMIT: return "limit";
      DR5: return "dr5";
      DR7: return "dr7";
      DR8: return "dr8";
      MIXED: return "mixed";
      default: return "generated";
    endcase
  endfunction

  // xorshift stimulus source, seeded by the bench rather than the simulator
  class random;
    static int unsigned state = 32'h1;

    static function void seed(int value);
      state = 32'h9E37_79B9 ^ (value * 32'h0101_0101 + 32'd17);
      if (state == 0) state = 1;
    endfunction

    static function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function bit chance(int percent);
      if (percent >= 100) return 1'b1;
      if (percent <= 0) return 1'b0;
      return (word() % 100) < percent;
    endfunction

    static function logic [127:0] column();
      return {word(), word(), word(), word()};
    endfunction
  endclass

  // model vectors and the reference decoder; classes keep this code out of line
  class vectors;
    static logic [127:0] inputs [SETS * MAX_CODEWORDS * INPUT_LINES];
    static logic [127:0] generated [MAX_GENERATED * INPUT_LINES];
    static logic [127:0] expects [SETS * MAX_CODEWORDS * VARIANTS * EXPECT_LINES];
    static bundle_t bundle [SETS];
    static int size [SETS];
    static bit loaded [SETS] = '{default: 1'b0};
    static string problem;

    // result of the last look-up or decode
    static logic [31:0] status;
    static logic [31:0] info;
    static int flip_count;
    static logic [127:0] data [OUT_BEATS];

    static function int input_base(int set, int index);
      return (set * MAX_CODEWORDS + index) * INPUT_LINES;
    endfunction

    static function int expect_base(int set, int index, int variant);
      return ((set * MAX_CODEWORDS + index) * VARIANTS + variant) * EXPECT_LINES;
    endfunction

    static function logic [127:0] column(int set, int index, int plane, int beat);
      if (set == GENERATED) return generated[index * INPUT_LINES + 128 * plane + beat];
      return inputs[input_base(set, index) + 128 * plane + beat];
    endfunction

    static function logic [127:0] expected_column(int set, int index, int beat);
      return expects[expect_base(set, index, 0) + 2 + beat];
    endfunction

    static function logic [31:0] model_status(int set, int index, int variant);
      return expects[expect_base(set, index, variant)][31:0];
    endfunction

    static function logic [31:0] model_info(int set, int index);
      return expects[expect_base(set, index, 0) + 1][31:0];
    endfunction

    static function int count_lines(string path);
      int handle;
      int lines;
      string text;
      handle = $fopen(path, "r");
      if (handle == 0) return -1;
      lines = 0;
      while ($fgets(text, handle) > 0)
        if (text.len() > 1) lines++;
      $fclose(handle);
      return lines;
    endfunction

    // returns 0 and sets problem if a file is missing or has the wrong length
    static function bit load(int set);
      string stem;
      string path;
      logic [31:0] words [8];
      int lines;
      int count;
      if (loaded[set]) return 1'b1;
      stem = {"tests/cases/", set_name(set)};
      path = {stem, "_config.hex"};
      lines = count_lines(path);
      if (lines != 8) begin
        problem = $sformatf("%s has %0d lines, 8 expected (-1: cannot be opened)", path, lines);
        return 1'b0;
      end
      $readmemh(path, words);
      count = int'(words[6]);
      if (count < 1 || count > MAX_CODEWORDS) begin
        problem = $sformatf("%s gives %0d codewords", path, count);
        return 1'b0;
      end
      bundle[set] = '{words[0], words[1], words[2], words[3], words[4], words[5]};
      size[set] = count;
      path = {stem, "_input.hex"};
      lines = count_lines(path);
      if (lines != count * INPUT_LINES) begin
        problem = $sformatf("%s has %0d lines, %0d expected", path, lines, count * INPUT_LINES);
        return 1'b0;
      end
      $readmemh(path, inputs, input_base(set, 0), input_base(set, count) - 1);
      path = {stem, "_expect.hex"};
      lines = count_lines(path);
      if (lines != count * VARIANTS * EXPECT_LINES) begin
        problem = $sformatf("%s has %0d lines, %0d expected", path, lines, count * VARIANTS * EXPECT_LINES);
        return 1'b0;
      end
      $readmemh(path, expects, expect_base(set, 0, 0), expect_base(set, count, 0) - 1);
      loaded[set] = 1'b1;
      return 1'b1;
    endfunction

    static function logic [127:0] rotate_up(logic [127:0] value, int shift);
      if (shift == 0) return value;
      return (value << shift) | (value >> (128 - shift));
    endfunction

    static function logic [127:0] rotate_down(logic [127:0] value, int shift);
      if (shift == 0) return value;
      return (value >> shift) | (value << (128 - shift));
    endfunction

    static function logic [127:0] at_least(logic [127:0] a, logic [127:0] b, logic [127:0] c, logic [127:0] d,
                                           int count);
      if (count <= 0) return '1;
      case (count)
        1: return a | b | c | d;
        2: return (a & b) | (a & c) | (a & d) | (b & c) | (b & d) | (c & d);
        3: return (a & b & c) | (a & b & d) | (a & c & d) | (b & c & d);
        4: return a & b & c & d;
        default: return '0;
      endcase
    endfunction

    static function int bank_weight(logic [127:0] bank [16]);
      int weight;
      weight = 0;
      for (int r = 0; r < 16; r++) weight += $countones(bank[r]);
      return weight;
    endfunction

    // the decoding rule of the specification, bit-parallel over the 128 bits of a column
    static function void decode(int set, int index, bundle_t config_bundle, int first_soft);
      logic [127:0] bank [16];
      logic [127:0] decision [128];
      logic [127:0] rows [4];
      logic [127:0] weight_mask [4];
      logic [127:0] hard;
      logic [127:0] soft0;
      logic [127:0] soft1;
      logic [127:0] differ;
      logic [127:0] flips;
      logic [127:0] member;
      logic [3:0] nibble;
      int limit, soft_count, level, weight, sample_weight, band, threshold;
      int count, iterations, request_sample, request_weight, first_weight;
      int bound1, bound2, bound3, row;
      bit requested, soft_phase, success, soft_used;

      // syndrome pass
      for (int r = 0; r < 16; r++) bank[r] = '0;
      for (int j = 0; j < 128; j++) begin
        decision[j] = column(set, index, 0, j);
        for (int g = 0; g < 4; g++) begin
          row = 4 * g + int'(CODE_ROW[g][j]);
          bank[row] ^= rotate_up(decision[j], int'(CODE_SHIFT[g][j]));
        end
      end

      limit = limit_of(config_bundle);
      soft_count = int'(config_bundle.decode_ctrl[7:4]);
      level = int'(config_bundle.decode_ctrl[27:16]);
      bound1 = int'(config_bundle.bound_low[11:0]);
      bound2 = int'(config_bundle.bound_low[27:16]);
      bound3 = int'(config_bundle.bound_high[11:0]);

      weight = bank_weight(bank);
      first_weight = weight;
      sample_weight = weight;
      success = weight == 0;
      iterations = 0;
      count = 0;
      requested = 1'b0;
      request_sample = 0;
      request_weight = 0;
      soft_phase = 1'b0;
      flip_count = 0;

      // sample 0
      if (!success) begin
        count = weight >= level ? 1 : 0;
        if (soft_count != 0 && count >= soft_count) begin
          requested = 1'b1;
          request_weight = weight;
        end
      end

      // iterations
      while (!success && iterations < limit) begin
        if (first_soft != 0 && iterations + 1 >= first_soft) soft_phase = 1'b1;
        band = (sample_weight >= bound1 ? 1 : 0) + (sample_weight >= bound2 ? 1 : 0) +
               (sample_weight >= bound3 ? 1 : 0);
        nibble = soft_phase ? config_bundle.thresh_soft[4 * band +: 4] : config_bundle.thresh_hard[4 * band +: 4];
        threshold = int'($signed(nibble));
        iterations++;
        for (int j = 0; j < 128; j++) begin
          hard = column(set, index, 0, j);
          soft0 = column(set, index, 1, j);
          soft1 = column(set, index, 2, j);
          for (int g = 0; g < 4; g++)
            rows[g] = rotate_down(bank[4 * g + int'(CODE_ROW[g][j])], int'(CODE_SHIFT[g][j]));
          for (int v = 0; v < 4; v++) weight_mask[v] = '0;
          if (soft_phase) begin
            for (int e = 0; e < 8; e++) begin
              member = (e[2] ? hard : ~hard) & (e[1] ? soft1 : ~soft1) & (e[0] ? soft0 : ~soft0);
              weight_mask[int'(config_bundle.weight_table[2 * e +: 2])] |= member;
            end
          end else begin
            weight_mask[1] = '1;
          end
          // flip where u + w or u - w reaches T
          differ = decision[j] ^ hard;
          flips = '0;
          for (int v = 0; v < 4; v++) begin
            flips |= weight_mask[v] & differ & at_least(rows[0], rows[1], rows[2], rows[3], threshold - v);
            flips |= weight_mask[v] & ~differ & at_least(rows[0], rows[1], rows[2], rows[3], threshold + v);
          end
          decision[j] ^= flips;
          flip_count += $countones(flips);
          for (int g = 0; g < 4; g++) begin
            row = 4 * g + int'(CODE_ROW[g][j]);
            bank[row] ^= rotate_up(flips, int'(CODE_SHIFT[g][j]));
          end
          if (j == 111 && iterations < limit) begin
            sample_weight = bank_weight(bank);
            count = sample_weight >= level ? count + 1 : 0;
            if (soft_count != 0 && count >= soft_count && !requested) begin
              requested = 1'b1;
              request_sample = iterations;
              request_weight = sample_weight;
            end
          end
        end
        weight = bank_weight(bank);
        success = weight == 0;
      end

      soft_used = first_soft != 0 && iterations >= first_soft;
      status = '0;
      status[31] = requested;
      status[30:19] = success ? 12'd0 : weight[11:0];
      status[18:15] = soft_used ? first_soft[3:0] : 4'd0;
      status[14] = soft_used;
      status[13:10] = iterations[3:0];
      status[9] = success;
      info = '0;
      if (requested) begin
        info[0] = 1'b1;
        info[7:4] = request_sample[3:0];
        info[19:8] = request_weight[11:0];
        info[31:20] = first_weight[11:0];
      end
      for (int j = 0; j < OUT_BEATS; j++) data[j] = decision[j];
    endfunction

    // the model's vectors for the set's own bundle, else the reference decoder
    static function void fetch(int set, int index, bundle_t config_bundle, int first_soft);
      int base;
      if (set != GENERATED && config_bundle == bundle[set]) begin
        base = expect_base(set, index, first_soft);
        status = expects[base][31:0];
        info = expects[base + 1][31:0];
        for (int j = 0; j < OUT_BEATS; j++) data[j] = expects[base + 2 + j];
      end else begin
        decode(set, index, config_bundle, first_soft);
      end
    endfunction

    // the reference decoder must reproduce the model before it stands in for it
    static function bit agrees(int set, int index, int first_soft);
      int base;
      bit same;
      base = expect_base(set, index, first_soft);
      decode(set, index, bundle[set], first_soft);
      same = status == expects[base][31:0] && info == expects[base + 1][31:0];
      for (int j = 0; j < OUT_BEATS; j++)
        if (data[j] != expects[base + 2 + j]) same = 1'b0;
      if (!same)
        problem = $sformatf("reference decoder disagrees with the model on %s codeword %0d variant %0d (status %08h, model %08h)",
                            set_name(set), index, first_soft, status, expects[base][31:0]);
      return same;
    endfunction

    static function bit bundles_differ(int set, int index, bundle_t first, bundle_t second);
      logic [31:0] first_status;
      logic [31:0] first_info;
      logic [127:0] first_data [OUT_BEATS];
      bit differ;
      fetch(set, index, first, 0);
      first_status = status;
      first_info = info;
      for (int j = 0; j < OUT_BEATS; j++) first_data[j] = data[j];
      fetch(set, index, second, 0);
      differ = first_status != status || first_info != info;
      for (int j = 0; j < OUT_BEATS; j++)
        if (first_data[j] != data[j]) differ = 1'b1;
      return differ;
    endfunction

    // a codeword with random errors on the sum of clean model codewords; error bits get soft
    // confidence 0 or 1, the others mostly 3
    static function void generate_codeword(int index, logic [127:0] first [128], logic [127:0] second [128],
                                           int errors);
      logic [127:0] flips [128];
      int column_index;
      int bit_index;
      int draw;
      int confidence;
      for (int j = 0; j < 128; j++) flips[j] = '0;
      for (int e = 0; e < errors; e++) begin
        column_index = random::word() % 128;
        bit_index = random::word() % 128;
        flips[column_index][bit_index] = 1'b1;
      end
      for (int j = 0; j < 128; j++) begin
        generated[index * INPUT_LINES + j] = first[j] ^ second[j] ^ flips[j];
        for (int i = 0; i < 128; i++) begin
          draw = random::word() % 100;
          if (flips[j][i]) confidence = draw < 80 ? 0 : 1;
          else confidence = draw < 1 ? 0 : draw < 3 ? 1 : draw < 10 ? 2 : 3;
          generated[index * INPUT_LINES + 128 + j][i] = confidence[0];
          generated[index * INPUT_LINES + 256 + j][i] = confidence[1];
        end
      end
    endfunction

    // random hard and soft planes, far from every codeword
    static function void generate_noise(int index);
      for (int line = 0; line < INPUT_LINES; line++) generated[index * INPUT_LINES + line] = random::column();
    endfunction

    // a codeword by its variant-0 result, or -1
    static function int find(int set, int iterations_low, int iterations_high, bit success, bit allow_request,
                             int skip);
      logic [31:0] result;
      for (int n = 0; n < size[set]; n++) begin
        result = model_status(set, n, 0);
        if (int'(result[13:10]) >= iterations_low && int'(result[13:10]) <= iterations_high &&
            result[9] == success && (allow_request || !model_info(set, n)[0])) begin
          if (skip == 0) return n;
          skip--;
        end
      end
      return -1;
    endfunction
  endclass

endpackage

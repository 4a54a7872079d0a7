module decoder_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [103:0] cfg_bundle,
  input  logic         cfg_clear,
  output logic         cfg_held,

  input  logic         load_start,
  input  logic         load_done,
  input  logic         load_slot,
  input  logic [7:0]   load_tag,
  output logic [1:0]   slot_free,
  output logic         phase,
  output logic         dec_active,
  output logic         dec_slot,
  output logic [7:0]   dec_tag,
  output logic         soft_open,
  input  logic         soft_complete,

  output logic         mem_rd_en,
  output logic [5:0]   mem_rd_addr,
  input  logic [255:0] mem_rd_decision,
  input  logic [255:0] mem_rd_hard,
  input  logic [255:0] mem_rd_weight1,
  input  logic [255:0] mem_rd_weight0,
  output logic         mem_wr_en,
  output logic [5:0]   mem_wr_addr,
  output logic [255:0] mem_wr_data,

  output logic         out_valid,
  output logic         out_slot,
  output logic [31:0]  out_status,
  input  logic         out_accept,
  input  logic         out_release,
  input  logic         release_slot,

  output logic [15:0]  sreq_data,
  output logic         sreq_valid,
  input  logic         sreq_ready,

  output logic [15:0]  count_success,
  output logic [15:0]  count_failure,
  output logic [15:0]  count_soft_request,
  output logic         sticky_failure
);

  localparam int BITS_PER_CYCLE = 128;

  logic                                 read_syndrome;
  logic                                 squash;
  logic                                 constants_load;
  logic [3:0]                           threshold;
  logic                                 soft_weights;
  logic [15:0]                          weight_table;
  logic                                 count_start;
  logic                                 bank_zero;
  logic [11:0]                          weight;
  logic                                 weight_valid;

  logic                                 table_enable;
  logic [6:0]                           table_column;
  logic [3:0][3:0]                      table_row;
  logic [3:0][6:0]                      table_shift;
  logic [3:0][6:0]                      table_previous_delta;
  logic [3:0]                           table_previous_same;
  logic [3:0][6:0]                      table_second_delta;
  logic [3:0]                           table_second_same;

  logic [BITS_PER_CYCLE-1:0]            flips;
  logic                                 write_valid;
  logic                                 write_clear;
  logic [3:0][3:0]                      write_row;
  logic [3:0][6:0]                      write_shift;
  logic [3:0]                           bypass_enable;
  logic [3:0][BITS_PER_CYCLE-1:0]       check_view;
  logic [15:0][BITS_PER_CYCLE-1:0]      bank;

  escalation_control u_control (
    .clk                (clk),
    .rst                (rst),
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
    .sticky_failure     (sticky_failure),
    .read_valid         (mem_rd_en),
    .read_word          (mem_rd_addr),
    .read_syndrome      (read_syndrome),
    .squash             (squash),
    .constants_load     (constants_load),
    .threshold          (threshold),
    .soft_weights       (soft_weights),
    .weight_table       (weight_table),
    .count_start        (count_start),
    .bank_zero          (bank_zero),
    .weight             (weight),
    .weight_valid       (weight_valid)
  );

  code_table u_code_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable         (table_enable),
    .column         (table_column),
    .row            (table_row),
    .shift          (table_shift),
    .previous_delta (table_previous_delta),
    .previous_same  (table_previous_same),
    .second_delta   (table_second_delta),
    .second_same    (table_second_same)
  );

  flip_pipeline #(.BITS_PER_CYCLE(BITS_PER_CYCLE)) u_pipeline (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .phase                (phase),
    .fetch_valid          (mem_rd_en),
    .fetch_word           (mem_rd_addr),
    .fetch_syndrome       (read_syndrome),
    .squash               (squash),
    .read_decision        (mem_rd_decision),
    .read_hard            (mem_rd_hard),
    .read_weight1         (mem_rd_weight1),
    .read_weight0         (mem_rd_weight0),
    .constants_load       (constants_load),
    .threshold            (threshold),
    .soft_weights         (soft_weights),
    .weight_table         (weight_table),
    .table_enable         (table_enable),
    .table_column         (table_column),
    .table_row            (table_row),
    .table_shift          (table_shift),
    .table_previous_delta (table_previous_delta),
    .table_previous_same  (table_previous_same),
    .table_second_same    (table_second_same),
    .check_view           (check_view),
    .bypass_enable        (bypass_enable),
    .flips                (flips),
    .write_valid          (write_valid),
    .write_clear          (write_clear),
    .write_row            (write_row),
    .write_shift          (write_shift),
    .mem_wr_en            (mem_wr_en),
    .mem_wr_addr          (mem_wr_addr),
    .mem_wr_data          (mem_wr_data)
  );

  syndrome_bank #(.BITS_PER_CYCLE(BITS_PER_CYCLE)) u_bank (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .flips         (flips),
    .write_valid   (write_valid),
    .write_clear   (write_clear),
    .write_row     (write_row),
    .write_shift   (write_shift),
    .read_row      (table_row),
    .read_shift    (table_shift),
    .bypass_shift  (table_second_delta),
    .bypass_enable (bypass_enable),
    .check_view    (check_view),
    .bank          (bank)
  );

  weight_monitor #(.BITS_PER_CYCLE(BITS_PER_CYCLE)) u_weight (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank         (bank),
    .count_start  (count_start),
    .bank_zero    (bank_zero),
    .weight       (weight),
    .weight_valid (weight_valid)
  );

endmodule

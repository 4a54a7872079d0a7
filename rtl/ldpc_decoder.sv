module ldpc_decoder (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [127:0] ing_axis_tdata,
  input  logic [10:0]  ing_axis_tuser,
  input  logic         ing_axis_tlast,
  input  logic         ing_axis_tvalid,
  output logic         ing_axis_tready,
  output logic [127:0] egr_axis_tdata,
  output logic [31:0]  egr_axis_tuser,
  output logic         egr_axis_tlast,
  output logic         egr_axis_tvalid,
  input  logic         egr_axis_tready,
  output logic [15:0]  sreq_data,
  output logic         sreq_valid,
  input  logic         sreq_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic apb_rst;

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

  // engine
  logic         cfg_valid;
  logic [103:0] cfg_bundle;
  logic         cfg_clear;
  logic         cfg_held;
  logic         load_start;
  logic         load_done;
  logic         load_slot;
  logic [7:0]   load_tag;
  logic [1:0]   slot_free;
  logic         phase;
  logic         dec_active;
  logic         dec_slot;
  logic [7:0]   dec_tag;
  logic         soft_open;
  logic         soft_complete;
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
  logic         out_accept;
  logic         out_release;
  logic         release_slot;
  logic         engine_sreq_valid;
  logic [15:0]  count_success;
  logic [15:0]  count_failure;
  logic [15:0]  count_soft_request;
  logic         sticky_failure;

  decoder_engine u_engine (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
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
    .sreq_valid         (engine_sreq_valid),
    .sreq_ready         (sreq_ready),
    .count_success      (count_success),
    .count_failure      (count_failure),
    .count_soft_request (count_soft_request),
    .sticky_failure     (sticky_failure)
  );

  // the port drops at the edge that raises the internal reset
  assign sreq_valid = engine_sreq_valid & ~core_rst;

  // ingest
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
  logic [3:0]   ingest_sticky;
  logic [15:0]  count_soft_drop;
  logic [15:0]  count_hard_drop;
  logic [15:0]  count_framing;

  ingest_merge u_ingest (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ing_axis_tdata  (ing_axis_tdata),
    .ing_axis_tuser  (ing_axis_tuser),
    .ing_axis_tlast  (ing_axis_tlast),
    .ing_axis_tvalid (ing_axis_tvalid),
    .ing_axis_tready (ing_axis_tready),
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
    .sticky          (ingest_sticky),
    .count_soft_drop (count_soft_drop),
    .count_hard_drop (count_hard_drop),
    .count_framing   (count_framing)
  );

  // egress
  logic         egress_read;
  logic         egress_slot;
  logic [5:0]   egress_address;
  logic [255:0] egress_data;

  egress u_egress (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_slot        (out_slot),
    .out_status      (out_status),
    .out_accept      (out_accept),
    .out_release     (out_release),
    .release_slot    (release_slot),
    .read_enable     (egress_read),
    .read_slot       (egress_slot),
    .read_address    (egress_address),
    .read_data       (egress_data),
    .egr_axis_tdata  (egr_axis_tdata),
    .egr_axis_tuser  (egr_axis_tuser),
    .egr_axis_tlast  (egr_axis_tlast),
    .egr_axis_tvalid (egr_axis_tvalid),
    .egr_axis_tready (egr_axis_tready)
  );

  // codeword slots
  logic [255:0] read_decision [2];
  logic [255:0] read_hard [2];
  logic [255:0] read_weight1 [2];
  logic [255:0] read_weight0 [2];

  codeword_slot u_slot0 (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .decoder_read          (mem_rd_en & ~dec_slot),
    .decoder_read_address  (mem_rd_addr),
    .decoder_write         (mem_wr_en & ~dec_slot),
    .decoder_write_address (mem_wr_addr),
    .decoder_write_data    (mem_wr_data),
    .load_write            (load_write[0]),
    .load_address          (load_address),
    .load_data             (load_data),
    .weight1_write         (weight1_write & ~merge_slot),
    .weight1_address       (weight1_address),
    .weight1_write_data    (weight1_data),
    .weight0_write         (weight0_write & ~merge_slot),
    .weight0_address       (weight0_address),
    .weight0_write_data    (weight0_data),
    .egress_read           (egress_read & ~egress_slot),
    .egress_address        (egress_address),
    .read_decision         (read_decision[0]),
    .read_hard             (read_hard[0]),
    .read_weight1          (read_weight1[0]),
    .read_weight0          (read_weight0[0])
  );

  codeword_slot u_slot1 (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .decoder_read          (mem_rd_en & dec_slot),
    .decoder_read_address  (mem_rd_addr),
    .decoder_write         (mem_wr_en & dec_slot),
    .decoder_write_address (mem_wr_addr),
    .decoder_write_data    (mem_wr_data),
    .load_write            (load_write[1]),
    .load_address          (load_address),
    .load_data             (load_data),
    .weight1_write         (weight1_write & merge_slot),
    .weight1_address       (weight1_address),
    .weight1_write_data    (weight1_data),
    .weight0_write         (weight0_write & merge_slot),
    .weight0_address       (weight0_address),
    .weight0_write_data    (weight0_data),
    .egress_read           (egress_read & egress_slot),
    .egress_address        (egress_address),
    .read_decision         (read_decision[1]),
    .read_hard             (read_hard[1]),
    .read_weight1          (read_weight1[1]),
    .read_weight0          (read_weight0[1])
  );

  // read data follows the slot of the read, one cycle back
  logic read_slot;

  always_ff @(posedge core_clk) begin
    read_slot <= dec_slot;
  end

  assign mem_rd_decision = read_decision[read_slot];
  assign mem_rd_hard = read_hard[read_slot];
  assign mem_rd_weight1 = read_weight1[read_slot];
  assign mem_rd_weight0 = read_weight0[read_slot];
  assign egress_data = read_decision[egress_slot];

  // crossings
  logic         config_request;
  logic [103:0] config_bundle;
  logic         config_apply;
  logic         config_clear;
  logic         config_acknowledge;
  logic         config_need;
  logic         status_request;
  logic         status_acknowledge;
  logic [101:0] status_core;
  logic [101:0] status_snapshot;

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

  assign cfg_bundle = config_bundle;

  assign status_core = {count_framing, count_hard_drop, count_soft_drop, count_soft_request,
                        count_failure, count_success, cfg_held, sticky_failure, ingest_sticky};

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

  // register file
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

endmodule

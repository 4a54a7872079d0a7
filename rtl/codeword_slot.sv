module codeword_slot (
  input  logic         clk,
  input  logic         rst,

  input  logic         decoder_read,
  input  logic [5:0]   decoder_read_address,
  input  logic         decoder_write,
  input  logic [5:0]   decoder_write_address,
  input  logic [255:0] decoder_write_data,

  input  logic         load_write,
  input  logic [5:0]   load_address,
  input  logic [255:0] load_data,

  input  logic         weight1_write,
  input  logic [5:0]   weight1_address,
  input  logic [255:0] weight1_write_data,
  input  logic         weight0_write,
  input  logic [5:0]   weight0_address,
  input  logic [255:0] weight0_write_data,

  input  logic         egress_read,
  input  logic [5:0]   egress_address,

  output logic [255:0] read_decision,
  output logic [255:0] read_hard,
  output logic [255:0] read_weight1,
  output logic [255:0] read_weight0
);

  logic         decision_enable;
  logic         decision_write;
  logic [5:0]   decision_address;
  logic [255:0] decision_data;
  logic         hard_enable;
  logic [5:0]   hard_address;
  logic         weight1_enable;
  logic [5:0]   weight1_port_address;
  logic         weight0_enable;
  logic [5:0]   weight0_port_address;

  // decision plane
  assign decision_enable = decoder_read | decoder_write | load_write | egress_read;
  assign decision_write = decoder_write | load_write;
  assign decision_data = decoder_write ? decoder_write_data : load_data;

  always_comb begin
    if (decoder_read)
      decision_address = decoder_read_address;
    else if (decoder_write)
      decision_address = decoder_write_address;
    else if (load_write)
      decision_address = load_address;
    else
      decision_address = egress_address;
  end

  sram_64x256 u_decision (
    .clk   (clk),
    .ce    (decision_enable),
    .we    (decision_write),
    .addr  (decision_address),
    .wdata (decision_data),
    .rdata (read_decision)
  );

  // hard read plane
  assign hard_enable = decoder_read | load_write;
  assign hard_address = load_write ? load_address : decoder_read_address;

  sram_64x256 u_hard (
    .clk   (clk),
    .ce    (hard_enable),
    .we    (load_write),
    .addr  (hard_address),
    .wdata (load_data),
    .rdata (read_hard)
  );

  // weight planes
  assign weight1_enable = decoder_read | weight1_write;
  assign weight1_port_address = weight1_write ? weight1_address : decoder_read_address;
  assign weight0_enable = decoder_read | weight0_write;
  assign weight0_port_address = weight0_write ? weight0_address : decoder_read_address;

  sram_64x256 u_weight1 (
    .clk   (clk),
    .ce    (weight1_enable),
    .we    (weight1_write),
    .addr  (weight1_port_address),
    .wdata (weight1_write_data),
    .rdata (read_weight1)
  );

  sram_64x256 u_weight0 (
    .clk   (clk),
    .ce    (weight0_enable),
    .we    (weight0_write),
    .addr  (weight0_port_address),
    .wdata (weight0_write_data),
    .rdata (read_weight0)
  );

  // one request per macro and cycle
  // the check starts with the first reset, because the requesting registers
  // may start in any state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && !rst) begin
      assert ($onehot0({decoder_read, decoder_write, load_write, egress_read}))
        else $error("decision plane: two requests in one cycle");
      assert ($onehot0({decoder_read, load_write}))
        else $error("hard plane: two requests in one cycle");
      assert ($onehot0({decoder_read, weight1_write}))
        else $error("weight 1 plane: two requests in one cycle");
      assert ($onehot0({decoder_read, weight0_write}))
        else $error("weight 0 plane: two requests in one cycle");
    end
    if (rst)
      checking <= 1'b1;
  end

endmodule

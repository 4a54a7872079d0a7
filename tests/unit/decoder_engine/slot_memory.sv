module slot_memory (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         read_slot,
  output logic [255:0] read_decision,
  output logic [255:0] read_hard,
  output logic [255:0] read_weight1,
  output logic [255:0] read_weight0,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic         write_slot,
  input  logic [255:0] write_data
);

  localparam int DECISION = 0;
  localparam int HARD = 1;
  localparam int WEIGHT1 = 2;
  localparam int WEIGHT0 = 3;

  logic [255:0] plane [2][4][64];
  logic [3:0][255:0] word;
  logic [3:0][255:0] noise;
  logic read_done;

  // a word is valid only in the cycle after its read, as on the macro. The outputs
  // carry noise the rest of the time (x under four states, random under two), so a
  // late use fails.
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int part = 0; part < 8; part++) begin
        noise[p][32 * part +: 32] <= $urandom ^ 32'bx;
      end
    end
    if (read_enable) begin
      for (int p = 0; p < 4; p++) begin
        word[p] <= plane[read_slot][p][read_address];
      end
    end
    if (write_enable) begin
      plane[write_slot][DECISION][write_address] <= write_data;
    end
    read_done <= read_enable;
  end

  assign read_decision = read_done ? word[DECISION] : noise[DECISION];
  assign read_hard = read_done ? word[HARD] : noise[HARD];
  assign read_weight1 = read_done ? word[WEIGHT1] : noise[WEIGHT1];
  assign read_weight0 = read_done ? word[WEIGHT0] : noise[WEIGHT0];

  // bench side, as ingest and egress reach the slots
  task automatic store(input int slot, input int plane_index, input int address, input logic [255:0] data);
    plane[slot][plane_index][address] = data;
  endtask

  function automatic logic [255:0] fetch(input int slot, input int plane_index, input int address);
    return plane[slot][plane_index][address];
  endfunction

  initial begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        for (int a = 0; a < 64; a++) begin
          for (int part = 0; part < 8; part++) begin
            plane[s][p][a][32 * part +: 32] = $urandom;
          end
        end
      end
    end
  end

endmodule

// Operand staging: the gathered vector register and two weight-set buffers.
// Slot k computes with buffer k mod 2, so the sequencer fetches the next slot's
// set into the other buffer while the current slot runs. A set arrives as two
// 64-bit weight-bank words (low word = lanes 0 to LANES/2-1).
module operand_staging #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // vector from the gather lane permutation
  input  logic               vector_valid,
  input  logic [8*LANES-1:0] vector_data,
  input  logic [3:0]         vector_slot,
  input  logic [7:0]         vector_address,
  input  logic               vector_last,

  // weight-set fill from the weight bank
  input  logic               set_load,
  input  logic               set_buffer,
  input  logic               set_half,
  input  logic [4*LANES-1:0] set_data,

  output logic               operand_valid,
  output logic [8*LANES-1:0] operand_data,
  output logic [8*LANES-1:0] operand_weights,
  output logic [3:0]         operand_slot,
  output logic [7:0]         operand_address,
  output logic               operand_last
);

  logic [8*LANES-1:0] weight_set [2];

  // Vector register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= vector_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_data <= vector_data;
    operand_slot <= vector_slot;
    operand_address <= vector_address;
    operand_last <= vector_last;
  end

  // Weight-set buffers
  always_ff @(posedge clk) begin
    if (set_load) begin
      if (set_half) begin
        weight_set[set_buffer][8*LANES-1:4*LANES] <= set_data;
      end else begin
        weight_set[set_buffer][4*LANES-1:0] <= set_data;
      end
    end
  end

  assign operand_weights = weight_set[operand_slot[0]];

endmodule

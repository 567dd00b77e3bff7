// Assembly buffer: collects the requantizer bytes of up to 8 pixels over the
// slots of a block. Output byte o of a pixel arrives at slot o mod g from
// requantizer lane o div g. In the last slot the completed word goes straight
// to the destination bank in the cycle its last bytes arrive. Pixels of a block
// are consecutive and at most 8, so the low address bits select the entry.
module assembly_buffer #(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic [1:0]               group_code,

  input  logic                     result_valid,
  input  logic [LANES/2-1:0][7:0]  result,
  input  logic [3:0]               result_slot,
  input  logic [7:0]               result_address,
  input  logic                     result_last,

  output logic                     write_enable,
  output logic [7:0]               write_address,
  output logic [8*LANES-1:0]       write_data,
  output logic                     layer_complete
);

  localparam int ENTRIES = 8;

  logic [8*LANES-1:0] entry [ENTRIES];
  logic [8*LANES-1:0] current;
  logic [3:0]         slot_mask;
  logic [LANES-1:0]   byte_hit;
  logic [8*LANES-1:0] byte_value;

  assign slot_mask = 4'((2 << group_code) - 1);
  assign current = entry[result_address[2:0]];

  // Byte scatter
  for (genvar index = 0; index < LANES; index++) begin : gen_byte
    assign byte_hit[index] = result_valid && ((4'(index) & slot_mask) == result_slot);

    always_comb begin
      case (group_code)
        2'd0: byte_value[8*index +: 8] = result[index/2];
        2'd1: byte_value[8*index +: 8] = result[index/4];
        2'd2: byte_value[8*index +: 8] = result[index/8];
        default: byte_value[8*index +: 8] = result[index/16];
      endcase
    end

    assign write_data[8*index +: 8] = byte_hit[index] ? byte_value[8*index +: 8] : current[8*index +: 8];
  end

  // Entry update
  always_ff @(posedge clk) begin
    for (int word = 0; word < ENTRIES; word++) begin
      for (int index = 0; index < LANES; index++) begin
        if (byte_hit[index] && result_address[2:0] == 3'(word)) begin
          entry[word][8*index +: 8] <= byte_value[8*index +: 8];
        end
      end
    end
  end

  // Bank write in the last slot
  assign write_enable = result_valid && result_slot == slot_mask;
  assign write_address = result_address;
  assign layer_complete = write_enable && result_last;

endmodule

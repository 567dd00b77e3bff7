// Overlap of a weight load [a, a+n) with a layer's words [W, W+16+2g), both modulo 256
module weight_overlap (
  input  logic [7:0] load_address,
  input  logic [7:0] load_last_offset,
  input  logic [7:0] layer_weight_base,
  input  logic [1:0] layer_group_code,
  output logic       overlap
);

  logic [7:0] layer_word_count;
  logic [7:0] base_from_load;
  logic [7:0] load_from_base;

  always_comb begin
    case (layer_group_code)
      2'd0: layer_word_count = 8'd20;
      2'd1: layer_word_count = 8'd24;
      2'd2: layer_word_count = 8'd32;
      default: layer_word_count = 8'd48;
    endcase
  end

  // Either the layer base lies in the load range or the load start lies in the layer range.
  assign base_from_load = layer_weight_base - load_address;
  assign load_from_base = load_address - layer_weight_base;
  assign overlap = (base_from_load <= load_last_offset) | (load_from_base < layer_word_count);

endmodule

// Size of the next pixel block from the pixels left in the layer
module block_sizer (
  input  logic [8:0] remaining,
  output logic [3:0] block_size
);

  logic [3:0] half_rounded_up;

  assign half_rounded_up = {1'b0, remaining[3:1]} + {3'd0, remaining[0]};

  always_comb begin
    if (remaining >= 9'd16 || remaining == 9'd8) begin
      block_size = 4'd8;
    end else if (remaining > 9'd8) begin
      block_size = half_rounded_up;
    end else begin
      block_size = remaining[3:0];
    end
  end

endmodule

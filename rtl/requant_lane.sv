// Requantizer lane: 24-bit accumulator times 16-bit scale, rounding shift and
// INT8 clamp in three register stages. The scale is split into two bytes so that
// each first-stage multiply has eight partial-product rows. Rounding to nearest
// with ties away from zero is folded into one add before a flooring shift:
// floor((p + 2^(s-1) - [p < 0]) / 2^s) equals sign(p) * floor((|p| + 2^(s-1)) / 2^s).
module requant_lane (
  input  logic        clk,
  input  logic [23:0] accumulator,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  output logic [7:0]  result
);

  logic signed [23:0] accumulator_value;
  logic signed [8:0]  scale_low;
  logic signed [8:0]  scale_high;
  logic [30:0]        half_step;
  logic [30:0]        below_half;
  logic [30:0]        rounding;
  logic signed [32:0] rounding_term;

  logic signed [32:0] partial_low;
  logic signed [31:0] partial_high;
  logic [4:0]         partial_shift;

  logic signed [40:0] low_extended;
  logic signed [40:0] high_scaled;
  logic signed [40:0] total;
  logic [4:0]         total_shift;

  logic [7:0]         kept_byte;
  logic [33:0]        above_sign;
  logic [33:0]        kept_mask;
  logic               in_range;

  // Partial products and rounding constant
  // The constant is 2^(s-1), less one for a negative product, decoded straight
  // from the shift so that it joins the partial-product tree early. The sign is
  // taken from the accumulator alone: with a zero scale the product is 0 and the
  // smaller constant still floors to 0.
  assign accumulator_value = accumulator;
  assign scale_low = {1'b0, scale[7:0]};
  assign scale_high = {1'b0, scale[15:8]};
  assign half_step = 31'd1 << (shift - 5'd1);
  assign below_half = ~({31{1'b1}} << (shift - 5'd1));
  assign rounding = (shift == 5'd0) ? 31'd0 : (accumulator[23] ? below_half : half_step);
  assign rounding_term = {2'b00, rounding};

  always_ff @(posedge clk) begin
    partial_low <= accumulator_value * scale_low + rounding_term;
    partial_high <= accumulator_value * scale_high;
    partial_shift <= shift;
  end

  // Product plus rounding constant
  assign low_extended = {{8{partial_low[32]}}, partial_low};
  assign high_scaled = {partial_high[31], partial_high, 8'd0};

  always_ff @(posedge clk) begin
    total <= low_extended + high_scaled;
    total_shift <= partial_shift;
  end

  // Shift and clamp
  // The range check looks at the bits above the kept byte in parallel with the shifter.
  assign kept_byte = 8'(total >>> total_shift);
  assign above_sign = total[40:7] ^ {34{total[40]}};
  assign kept_mask = {34{1'b1}} << total_shift;
  assign in_range = (above_sign & kept_mask) == 34'd0;

  always_ff @(posedge clk) begin
    if (in_range) begin
      result <= kept_byte;
    end else begin
      result <= total[40] ? 8'h80 : 8'h7f;
    end
  end

endmodule

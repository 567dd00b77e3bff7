// Read-side byte-lane rotator and the partition's read-data register
module lane_rotator #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               enable,
  input  logic [3:0]         rotate,
  input  logic [8*LANES-1:0] word,
  output logic [8*LANES-1:0] rotated
);

  logic [8*LANES-1:0] stage [5];

  // Stored lane l moves to lane (l + rotate) mod LANES, one rotate bit per stage
  assign stage[0] = word;

  for (genvar step = 0; step < 4; step++) begin : gen_step
    localparam int BITS = 8 << step;
    assign stage[step+1] = rotate[step] ? {stage[step][8*LANES-1-BITS:0], stage[step][8*LANES-1 -: BITS]} : stage[step];
  end

  // Macro output is undefined outside a read, so capture under enable
  always_ff @(posedge clk) begin
    if (enable) begin
      rotated <= stage[4];
    end
  end

endmodule

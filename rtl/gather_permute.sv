// Gather lane permutation: crossbar lane order back to local channel order
module gather_permute #(
  parameter int LANES = 16
) (
  input  logic               permutation,
  input  logic [3:0]         rotate,
  input  logic [8*LANES-1:0] gathered,
  output logic [8*LANES-1:0] ordered
);

  logic [8*LANES-1:0] stage [5];
  logic [8*LANES-1:0] rotated;
  logic [8*LANES-1:0] interleaved;

  // Rotate back: lane l moves to lane (l - rotate) mod LANES
  assign stage[0] = gathered;

  for (genvar step = 0; step < 4; step++) begin : gen_step
    localparam int BITS = 8 << step;
    assign stage[step+1] = rotate[step] ? {stage[step][BITS-1:0], stage[step][8*LANES-1:BITS]} : stage[step];
  end

  assign rotated = stage[4];

  // Lane 2s+b moves to lane (LANES/2)*b+s
  for (genvar source = 0; source < LANES / 2; source++) begin : gen_source
    for (genvar half = 0; half < 2; half++) begin : gen_half
      assign interleaved[8*((LANES/2)*half+source) +: 8] = rotated[8*(2*source+half) +: 8];
    end
  end

  assign ordered = permutation ? interleaved : gathered;

endmodule

// Requantizer: the 16 per-channel parameter registers and LANES/2 requantizer
// lanes. At slot k, lane q serves output channel q*g+k, so each lane picks its
// bias, scale and shift from the tables one stage ahead of their use. The bias
// goes back to the MAC array for its accumulator stage.
module requantizer #(
  parameter int LANES = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   group_code,

  // parameter word load: [23:0] bias, [39:24] scale, [44:40] shift
  input  logic                         parameter_load,
  input  logic [3:0]                   parameter_index,
  input  logic [44:0]                  parameter_word,

  input  logic [3:0]                   bias_slot,
  output logic [LANES/2-1:0][23:0]     bias,

  input  logic                         accumulator_valid,
  input  logic [LANES/2-1:0][23:0]     accumulator,
  input  logic [3:0]                   accumulator_slot,
  input  logic [7:0]                   accumulator_address,
  input  logic                         accumulator_last,

  output logic                         result_valid,
  output logic [LANES/2-1:0][7:0]      result,
  output logic [3:0]                   result_slot,
  output logic [7:0]                   result_address,
  output logic                         result_last
);

  localparam int CHANNELS = LANES;
  localparam int OUTPUTS = LANES / 2;

  logic [23:0] bias_table [CHANNELS];
  logic [15:0] scale_table [CHANNELS];
  logic [4:0]  shift_table [CHANNELS];

  logic [3:0]  scale_slot;
  logic [15:0] scale [OUTPUTS];
  logic [4:0]  shift [OUTPUTS];

  logic [2:0]  stage_valid;
  logic [3:0]  stage_slot [3];
  logic [7:0]  stage_address [3];
  logic [2:0]  stage_last;

  // Parameter registers
  always_ff @(posedge clk) begin
    if (parameter_load) begin
      bias_table[parameter_index] <= parameter_word[23:0];
      scale_table[parameter_index] <= parameter_word[39:24];
      shift_table[parameter_index] <= parameter_word[44:40];
    end
  end

  // Per-lane parameter select
  always_ff @(posedge clk) begin
    scale_slot <= bias_slot;
  end

  for (genvar lane = 0; lane < OUTPUTS; lane++) begin : gen_select
    logic [3:0] bias_channel;
    logic [3:0] scale_channel;

    assign bias_channel = channel_of(lane, group_code, bias_slot);
    assign scale_channel = channel_of(lane, group_code, scale_slot);

    always_ff @(posedge clk) begin
      bias[lane] <= bias_table[bias_channel];
      scale[lane] <= scale_table[scale_channel];
      shift[lane] <= shift_table[scale_channel];
    end
  end

  // Lanes
  for (genvar lane = 0; lane < OUTPUTS; lane++) begin : gen_lane
    requant_lane u_lane (
      .clk         (clk),
      .accumulator (accumulator[lane]),
      .scale       (scale[lane]),
      .shift       (shift[lane]),
      .result      (result[lane])
    );
  end

  // Vector tags through the lane stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], accumulator_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= accumulator_slot;
    stage_address[0] <= accumulator_address;
    stage_last[0] <= accumulator_last;
    for (int stage = 1; stage < 3; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
      stage_address[stage] <= stage_address[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
  end

  assign result_valid = stage_valid[2];
  assign result_slot = stage_slot[2];
  assign result_address = stage_address[2];
  assign result_last = stage_last[2];

  // Channel q*g+k of lane q at slot k. Lanes unused at width g take the
  // width-2 channel, which keeps each lane's select mux small.
  function automatic logic [3:0] channel_of(input int lane, input logic [1:0] code, input logic [3:0] slot);
    logic [3:0] channel;
    channel = 4'(2 * lane) | {3'b000, slot[0]};
    if (code == 2'd1 && lane < 4) begin
      channel = 4'(4 * lane) | {2'b00, slot[1:0]};
    end
    if (code == 2'd2 && lane < 2) begin
      channel = 4'(8 * lane) | {1'b0, slot[2:0]};
    end
    if (code == 2'd3 && lane < 1) begin
      channel = slot;
    end
    return channel;
  endfunction

endmodule

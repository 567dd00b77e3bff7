// Dispatch of the command queue head.
// The head command leaves the queue in the cycle its engine can take it, at most one a cycle and in
// order. A LOAD waits while a running or pending layer uses any weight word it would overwrite. Tile-in
// and result-out wait for the layer chain, and a layer waits for every earlier stream to finish.
module bank_arbiter (
  input  logic        head_valid,
  input  logic [31:0] head,
  input  logic        load_idle,
  input  logic        tile_in_idle,
  input  logic        tile_in_bank,
  input  logic        result_out_idle,
  input  logic        result_out_bank,
  input  logic        pending_valid,
  input  logic [7:0]  pending_weight_base,
  input  logic [1:0]  pending_group_code,
  input  logic        running_valid,
  input  logic [7:0]  running_weight_base,
  input  logic [1:0]  running_group_code,
  output logic        pop,
  output logic        load_start,
  output logic        tile_in_start,
  output logic        result_out_start,
  output logic        layer_dispatch,
  output logic [2:0]  load_partition,
  output logic [7:0]  load_address,
  output logic [7:0]  load_last_offset,
  output logic        stream_bank,
  output logic [8:0]  stream_pixel_count,
  output logic [1:0]  layer_group_code,
  output logic        layer_permutation,
  output logic        layer_source_bank,
  output logic [7:0]  layer_weight_base,
  output logic [8:0]  layer_pixel_count
);

  localparam logic [1:0] OPCODE_LOAD = 2'b00;
  localparam logic [1:0] OPCODE_TILE_IN = 2'b01;
  localparam logic [1:0] OPCODE_LAYER = 2'b10;
  localparam logic [1:0] OPCODE_RESULT_OUT = 2'b11;

  logic [1:0] opcode;
  logic       layer_busy;
  logic       running_overlap;
  logic       pending_overlap;
  logic       load_ready;
  logic       tile_in_ready;
  logic       result_out_ready;
  logic       layer_ready;

  // field decode
  assign opcode = head[31:30];
  assign load_partition = head[29:27];
  assign load_address = head[26:19];
  assign load_last_offset = head[17:10];
  assign stream_bank = head[0];
  assign stream_pixel_count = head[16:8];
  assign layer_group_code = head[1:0];
  assign layer_permutation = head[2];
  assign layer_source_bank = head[3];
  assign layer_weight_base = head[11:4];
  assign layer_pixel_count = head[20:12];

  // weight range overlap
  weight_overlap u_running_overlap (
    .load_address(load_address),
    .load_last_offset(load_last_offset),
    .layer_weight_base(running_weight_base),
    .layer_group_code(running_group_code),
    .overlap(running_overlap)
  );

  weight_overlap u_pending_overlap (
    .load_address(load_address),
    .load_last_offset(load_last_offset),
    .layer_weight_base(pending_weight_base),
    .layer_group_code(pending_group_code),
    .overlap(pending_overlap)
  );

  // dispatch rules
  assign layer_busy = pending_valid | running_valid;
  assign load_ready = load_idle & ~(running_valid & running_overlap) & ~(pending_valid & pending_overlap);
  assign tile_in_ready = ~layer_busy & tile_in_idle & (result_out_idle | (result_out_bank != stream_bank));
  assign result_out_ready = ~layer_busy & result_out_idle & (tile_in_idle | (tile_in_bank != stream_bank));
  assign layer_ready = ~pending_valid & load_idle & tile_in_idle & result_out_idle;

  assign load_start = head_valid & (opcode == OPCODE_LOAD) & load_ready;
  assign tile_in_start = head_valid & (opcode == OPCODE_TILE_IN) & tile_in_ready;
  assign result_out_start = head_valid & (opcode == OPCODE_RESULT_OUT) & result_out_ready;
  assign layer_dispatch = head_valid & (opcode == OPCODE_LAYER) & layer_ready;
  assign pop = load_start | tile_in_start | result_out_start | layer_dispatch;

endmodule

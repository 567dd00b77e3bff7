// Tile-swap control with the single pending layer slot.
// A dispatched layer waits in the pending slot until every partition reports the running layer done.
// We then pulse layer_start with the layer fields, wait until every partition has dropped and raised
// layer_ready again, and release the schedule generator. The gap between the last read issue of one
// layer and the first of the next is counted here for the performance counters.
module swap_control (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   layer_dispatch,
  input  logic [1:0]             dispatch_group_code,
  input  logic                   dispatch_permutation,
  input  logic                   dispatch_source_bank,
  input  logic [7:0]             dispatch_weight_base,
  input  logic [8:0]             dispatch_pixel_count,
  input  logic                   result_out_start,
  input  logic                   result_out_bank,
  input  logic                   stream_dispatch,
  input  logic                   first_issue,
  input  logic                   last_issue,
  input  logic [7:0]             partition_layer_ready,
  input  logic [7:0]             partition_layer_done,
  output logic                   pending_valid,
  output logic [7:0]             pending_weight_base,
  output logic [1:0]             pending_group_code,
  output logic                   running_valid,
  output logic [7:0]             running_weight_base,
  output logic [1:0]             running_group_code,
  output logic                   running_permutation,
  output logic [8:0]             running_pixel_count,
  output logic                   layer_prepare,
  output logic                   layer_go,
  output logic                   gap_valid,
  output logic [31:0]            gap_cycles,
  output logic [7:0]             layer_start,
  output logic [7:0][1:0]        layer_group_width,
  output logic [7:0][8:0]        layer_pixel_count,
  output logic [7:0][7:0]        layer_weight_base,
  output logic [7:0]             layer_permutation,
  output logic [7:0][3:0]        layer_rotate,
  output logic [7:0]             layer_source_bank
);

  localparam logic [1:0] PHASE_PREPARE = 2'd0;
  localparam logic [1:0] PHASE_ISSUE = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  logic        pending_permutation;
  logic        pending_source_bank;
  logic [8:0]  pending_pixel_count;
  logic [1:0]  running_phase;
  logic [7:0]  ready_q;
  logic [7:0]  done_q;
  logic [7:0]  ready_seen_low;
  logic        running_finished;
  logic        start;
  logic        gap_armed;
  logic [31:0] gap_count;
  logic [7:0]       early_start;
  logic [7:0][1:0]  early_group_width;
  logic [7:0][8:0]  early_pixel_count;
  logic [7:0][7:0]  early_weight_base;
  logic [7:0]       early_permutation;
  logic [7:0][3:0]  early_rotate;

  // partition status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 8'd0;
      done_q <= 8'hff;
    end else begin
      ready_q <= partition_layer_ready;
      done_q <= partition_layer_done;
    end
  end

  assign running_finished = running_valid & (running_phase == PHASE_DRAIN) & (&done_q);
  assign start = pending_valid & (~running_valid | running_finished);
  assign layer_go = running_valid & (running_phase == PHASE_PREPARE) & (&ready_seen_low) & (&ready_q);

  // pending slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (layer_dispatch) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_dispatch) begin
      pending_group_code <= dispatch_group_code;
      pending_permutation <= dispatch_permutation;
      pending_source_bank <= dispatch_source_bank;
      pending_weight_base <= dispatch_weight_base;
      pending_pixel_count <= dispatch_pixel_count;
    end
  end

  // running layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      running_phase <= PHASE_PREPARE;
      ready_seen_low <= 8'd0;
    end else if (start) begin
      running_valid <= 1'b1;
      running_phase <= PHASE_PREPARE;
      ready_seen_low <= 8'd0;
    end else if (running_finished) begin
      running_valid <= 1'b0;
    end else if (layer_go) begin
      running_phase <= PHASE_ISSUE;
    end else if (last_issue) begin
      running_phase <= PHASE_DRAIN;
    end else begin
      ready_seen_low <= ready_seen_low | ~ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      running_group_code <= pending_group_code;
      running_permutation <= pending_permutation;
      running_weight_base <= pending_weight_base;
      running_pixel_count <= pending_pixel_count;
    end
  end

  // partition layer ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_start <= 8'd0;
      layer_prepare <= 1'b0;
      layer_source_bank <= 8'd0;
    end else begin
      early_start <= {8{start}};
      layer_prepare <= start;
      if (start) begin
        layer_source_bank <= {8{pending_source_bank}};
      end else if (result_out_start) begin
        layer_source_bank <= {8{result_out_bank}};
      end
    end
  end

  for (genvar part = 0; part < 8; part++) begin : gen_layer_port
    always_ff @(posedge clk) begin
      if (start) begin
        early_group_width[part] <= pending_group_code;
        early_pixel_count[part] <= pending_pixel_count;
        early_weight_base[part] <= pending_weight_base;
        early_permutation[part] <= pending_permutation;
        early_rotate[part] <= pending_permutation ? 4'(2 * part) : 4'd0;
      end
    end

    // The first stage stays with the control cluster at the west end, so this second stage
    // takes the run along the spine to the far columns. layer_source_bank keeps one stage,
    // since result-out switches it only one cycle ahead of its first read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        layer_start[part] <= 1'b0;
      end else begin
        layer_start[part] <= early_start[part];
      end
    end

    always_ff @(posedge clk) begin
      layer_group_width[part] <= early_group_width[part];
      layer_pixel_count[part] <= early_pixel_count[part];
      layer_weight_base[part] <= early_weight_base[part];
      layer_permutation[part] <= early_permutation[part];
      layer_rotate[part] <= early_rotate[part];
    end
  end

  // swap gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_armed <= 1'b0;
      gap_count <= 32'd0;
    end else if (last_issue) begin
      gap_armed <= 1'b1;
      gap_count <= 32'd0;
    end else if (stream_dispatch | first_issue) begin
      gap_armed <= 1'b0;
    end else if (gap_armed & ~(&gap_count)) begin
      gap_count <= gap_count + 32'd1;
    end
  end

  assign gap_valid = first_issue & gap_armed;
  assign gap_cycles = gap_count;

endmodule

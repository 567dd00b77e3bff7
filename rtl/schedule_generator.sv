// Read schedule for layers and result-out.
// For a layer we walk blocks of up to 8 pixels and, within each block, slots 0 to g-1, issuing one
// read of the same pixel to all eight partitions per cycle. The last 8+r pixels form two short blocks,
// and a single-pixel layer idles one cycle after each read. For result-out we read one partition per
// cycle in beat order while the output FIFO has room. A delay line carries each read to the crossbar
// stages and to gather_valid, which reaches the partition with the vector 5 cycles after the read port.
module schedule_generator (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   layer_prepare,
  input  logic                   layer_go,
  input  logic [1:0]             group_code,
  input  logic                   permutation,
  input  logic [8:0]             pixel_count,
  input  logic                   result_start,
  input  logic [8:0]             result_pixel_count,
  input  logic                   result_read_allowed,
  output logic                   result_read_issue,
  output logic [7:0]             read_enable,
  output logic [7:0][7:0]        read_address,
  output logic [7:0][3:0]        read_rotate,
  output logic [7:0]             capture_enable,
  output logic                   select_load,
  output logic                   select_shuffle,
  output logic                   select_result,
  output logic [2:0]             select_source,
  output logic                   gather_stage4,
  output logic                   result_stage4,
  output logic                   result_write,
  output logic                   first_issue,
  output logic                   last_issue,
  output logic                   layer_cycle,
  output logic                   vector_issue
);

  // layer walk state
  logic [8:0] block_start;
  logic [8:0] remaining;
  logic [3:0] block_size;
  logic [3:0] pixel_index;
  logic [3:0] slot;
  logic [7:0] address;
  logic       single_pixel;
  logic       idle_cycle;
  logic       first_pending;
  logic       layer_active;

  // result walk state
  logic       result_active;
  logic [7:0] result_word;
  logic [2:0] result_partition;
  logic [7:0] result_last_word;

  // delay line
  logic       gather_stage [6];
  logic       result_stage [6];
  logic [2:0] source_stage [4];
  logic       shuffle_stage [4];
  logic [7:0] enable_stage [4];

  logic       layer_issue;
  logic       block_end;
  logic       slot_end;
  logic       layer_end;
  logic [3:0] slot_last;
  logic [8:0] remaining_next;
  logic [3:0] next_block_size;
  logic [3:0] first_block_size;
  logic       result_end;

  assign slot_last = (4'd2 << group_code) - 4'd1;
  assign layer_issue = (layer_active | layer_go) & ~idle_cycle;
  assign block_end = (pixel_index == block_size - 4'd1);
  assign slot_end = (slot == slot_last);
  assign layer_end = block_end & slot_end & (remaining == {5'd0, block_size});
  assign remaining_next = remaining - {5'd0, block_size};

  // Blocks are 8 pixels, except that 9 to 15 remaining pixels split into two nearly equal blocks.
  block_sizer u_next_block (
    .remaining(remaining_next),
    .block_size(next_block_size)
  );

  block_sizer u_first_block (
    .remaining(pixel_count),
    .block_size(first_block_size)
  );

  // layer walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_active <= 1'b0;
      idle_cycle <= 1'b0;
      first_pending <= 1'b0;
    end else if (layer_prepare) begin
      layer_active <= 1'b0;
      idle_cycle <= 1'b0;
      first_pending <= 1'b1;
    end else if (layer_issue) begin
      layer_active <= ~layer_end;
      idle_cycle <= single_pixel;
      first_pending <= 1'b0;
    end else begin
      idle_cycle <= 1'b0;
    end
  end

  // The walk is set up while the partitions prepare, so the first read issues with layer_go.
  always_ff @(posedge clk) begin
    if (layer_prepare) begin
      block_start <= 9'd0;
      remaining <= pixel_count;
      block_size <= first_block_size;
      pixel_index <= 4'd0;
      slot <= 4'd0;
      address <= 8'd0;
      single_pixel <= (pixel_count == 9'd1);
    end else if (layer_issue) begin
      if (!block_end) begin
        pixel_index <= pixel_index + 4'd1;
        address <= address + 8'd1;
      end else if (!slot_end) begin
        pixel_index <= 4'd0;
        slot <= slot + 4'd1;
        address <= block_start[7:0];
      end else begin
        pixel_index <= 4'd0;
        slot <= 4'd0;
        address <= address + 8'd1;
        block_start <= block_start + {5'd0, block_size};
        remaining <= remaining_next;
        block_size <= next_block_size;
      end
    end
  end

  // result walk
  assign result_read_issue = result_active & result_read_allowed & ~layer_active;
  assign result_end = (result_word == result_last_word) & (result_partition == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_active <= 1'b0;
    end else if (result_start) begin
      result_active <= 1'b1;
    end else if (result_read_issue & result_end) begin
      result_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      result_word <= 8'd0;
      result_partition <= 3'd0;
      result_last_word <= 8'(result_pixel_count - 9'd1);
    end else if (result_read_issue) begin
      result_partition <= result_partition + 3'd1;
      if (result_partition == 3'd7) begin
        result_word <= result_word + 8'd1;
      end
    end
  end

  // read ports
  for (genvar part = 0; part < 8; part++) begin : gen_read_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[part] <= 1'b0;
      end else begin
        read_enable[part] <= layer_issue | (result_read_issue & (result_partition == 3'(part)));
      end
    end

    always_ff @(posedge clk) begin
      if (layer_issue) begin
        read_address[part] <= address;
        read_rotate[part] <= permutation ? 4'(2 * part) : 4'd0;
      end else if (result_read_issue) begin
        read_address[part] <= result_word;
        read_rotate[part] <= 4'd0;
      end
    end
  end

  // delay line to the crossbar and gather_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 6; stage++) begin
        gather_stage[stage] <= 1'b0;
        result_stage[stage] <= 1'b0;
      end
      for (int stage = 0; stage < 4; stage++) begin
        enable_stage[stage] <= 8'd0;
      end
    end else begin
      gather_stage[0] <= layer_issue;
      result_stage[0] <= result_read_issue;
      enable_stage[0] <= {8{layer_issue}} | ({7'd0, result_read_issue} << result_partition);
      for (int stage = 1; stage < 6; stage++) begin
        gather_stage[stage] <= gather_stage[stage - 1];
        result_stage[stage] <= result_stage[stage - 1];
      end
      for (int stage = 1; stage < 4; stage++) begin
        enable_stage[stage] <= enable_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    source_stage[0] <= result_partition;
    shuffle_stage[0] <= permutation;
    for (int stage = 1; stage < 4; stage++) begin
      source_stage[stage] <= source_stage[stage - 1];
      shuffle_stage[stage] <= shuffle_stage[stage - 1];
    end
  end

  assign capture_enable = enable_stage[3];
  assign select_load = gather_stage[3] | result_stage[3];
  assign select_shuffle = shuffle_stage[3];
  assign select_result = result_stage[3];
  assign select_source = source_stage[3];
  assign gather_stage4 = gather_stage[4];
  assign result_stage4 = result_stage[4];
  assign result_write = result_stage[5];

  // counter events, aligned with the read port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_issue <= 1'b0;
      last_issue <= 1'b0;
      layer_cycle <= 1'b0;
    end else begin
      first_issue <= layer_issue & first_pending;
      last_issue <= layer_issue & layer_end;
      layer_cycle <= layer_active | layer_go;
    end
  end

  assign vector_issue = gather_stage[0];

endmodule

// Local sequencer of the group bank. After layer_start it reads the 16 parameter
// words and slot 0's weight set (layer preparation), then raises layer_ready.
// While the layer runs it follows gather_valid through pixels, slots and blocks,
// tags each vector with its slot and pixel address, and fetches the next slot's
// weight set into the other staging buffer during the first two cycles of a slot.
module bank_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       memory_enable,

  // layer fields (port registers)
  input  logic       layer_start,
  input  logic [1:0] layer_group_width,
  input  logic [8:0] layer_pixel_count,
  input  logic [7:0] layer_weight_base,
  input  logic       layer_permutation,
  input  logic [3:0] layer_rotate,
  input  logic       layer_source_bank,
  input  logic       gather_valid,

  // layer configuration
  output logic [1:0] group_code,
  output logic       permutation,
  output logic [3:0] rotate,
  output logic       destination_bank,

  // tags of the vector in the partition-in register
  output logic       vector_valid,
  output logic [3:0] vector_slot,
  output logic [7:0] vector_address,
  output logic       vector_last,

  // weight-bank reads and where their data lands a cycle later
  output logic       weight_read,
  output logic [7:0] weight_read_address,
  output logic       parameter_load,
  output logic [3:0] parameter_index,
  output logic       set_load,
  output logic       set_buffer,
  output logic       set_half,

  input  logic       layer_complete,
  output logic       layer_ready,
  output logic       layer_done
);

  localparam logic [4:0] PREPARE_READS = 5'd18;
  localparam logic [4:0] PARAMETER_WORDS = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN
  } phase_t;

  phase_t     phase;
  logic [4:0] prepare_count;
  logic       prepare_finish;
  logic [7:0] weight_base;

  logic [8:0] remaining;
  logic [3:0] block_size;
  logic [3:0] next_block_size;
  logic [7:0] block_start;
  logic [2:0] pixel_index;
  logic [3:0] slot;
  logic [7:0] pixel_address;

  logic       fetch_pending;
  logic       fetch_buffer;
  logic [7:0] fetch_address;

  logic [3:0] slot_mask;
  logic [3:0] next_slot;
  logic       accept;
  logic       block_end;
  logic       slot_end;
  logic       last_block;
  logic       prefetch;
  logic [7:0] prefetch_address;
  logic [7:0] prepare_address;

  // Block size from the pixels left at the block start
  // Full blocks of 8, the last 9 to 15 pixels split into ceil and floor halves.
  function automatic logic [3:0] block_size_of(input logic [8:0] pixels);
    logic [3:0] size;
    if (pixels >= 9'd16) begin
      size = 4'd8;
    end else if (pixels >= 9'd9) begin
      size = 4'((pixels + 9'd1) >> 1);
    end else begin
      size = pixels[3:0];
    end
    return size;
  endfunction

  // Position decode
  assign slot_mask = 4'((2 << group_code) - 1);
  assign next_slot = (slot + 4'd1) & slot_mask;
  assign accept = phase == RUN && gather_valid;
  assign block_end = {1'b0, pixel_index} == block_size - 4'd1;
  assign slot_end = slot == slot_mask;
  assign last_block = remaining == {5'd0, block_size};

  assign vector_valid = accept;
  assign vector_slot = slot;
  assign vector_address = pixel_address;
  assign vector_last = slot_end && block_end && last_block;

  // Weight-bank reads
  // A slot lasts at least two cycles, so a prefetch never meets its own second read.
  assign prefetch = accept && pixel_index == 3'd0 && !(slot_end && last_block);
  assign prefetch_address = weight_base + 8'd16 + {3'd0, next_slot, 1'b0};
  assign prepare_address = weight_base + {3'd0, prepare_count};
  assign weight_read = phase == PREPARE || prefetch || fetch_pending;

  always_comb begin
    if (phase == PREPARE) begin
      weight_read_address = prepare_address;
    end else if (fetch_pending) begin
      weight_read_address = fetch_address;
    end else begin
      weight_read_address = prefetch_address;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      prepare_count <= '0;
      prepare_finish <= 1'b0;
      pixel_index <= '0;
      slot <= '0;
      fetch_pending <= 1'b0;
      parameter_load <= 1'b0;
      set_load <= 1'b0;
      layer_ready <= 1'b0;
      layer_done <= 1'b1;
    end else begin
      parameter_load <= memory_enable && phase == PREPARE && prepare_count < PARAMETER_WORDS;
      set_load <= memory_enable && ((phase == PREPARE && prepare_count >= PARAMETER_WORDS) || prefetch || fetch_pending);
      prepare_finish <= phase == PREPARE && prepare_count == PREPARE_READS - 5'd1;
      fetch_pending <= prefetch;

      if (prepare_finish) begin
        layer_ready <= 1'b1;
      end

      if (layer_complete) begin
        layer_done <= 1'b1;
      end

      if (phase == PREPARE) begin
        prepare_count <= prepare_count + 5'd1;
        if (prepare_count == PREPARE_READS - 5'd1) begin
          phase <= RUN;
        end
      end

      if (accept) begin
        if (block_end) begin
          pixel_index <= '0;
          if (slot_end) begin
            slot <= '0;
            if (last_block) begin
              phase <= IDLE;
            end
          end else begin
            slot <= slot + 4'd1;
          end
        end else begin
          pixel_index <= pixel_index + 3'd1;
        end
      end

      if (layer_start) begin
        phase <= PREPARE;
        prepare_count <= '0;
        prepare_finish <= 1'b0;
        pixel_index <= '0;
        slot <= '0;
        fetch_pending <= 1'b0;
        layer_ready <= 1'b0;
        layer_done <= 1'b0;
      end
    end
  end

  // Layer fields and block position
  always_ff @(posedge clk) begin
    next_block_size <= block_size_of(remaining - {5'd0, block_size});
    parameter_index <= prepare_count[3:0];

    if (phase == PREPARE) begin
      set_buffer <= 1'b0;
      set_half <= prepare_count[0];
    end else if (fetch_pending) begin
      set_buffer <= fetch_buffer;
      set_half <= 1'b1;
    end else begin
      set_buffer <= next_slot[0];
      set_half <= 1'b0;
    end

    if (prefetch) begin
      fetch_buffer <= next_slot[0];
      fetch_address <= prefetch_address + 8'd1;
    end

    if (accept) begin
      if (block_end) begin
        if (slot_end) begin
          block_start <= block_start + {4'd0, block_size};
          pixel_address <= block_start + {4'd0, block_size};
          remaining <= remaining - {5'd0, block_size};
          block_size <= next_block_size;
        end else begin
          pixel_address <= block_start;
        end
      end else begin
        pixel_address <= pixel_address + 8'd1;
      end
    end

    if (layer_start) begin
      group_code <= layer_group_width;
      permutation <= layer_permutation;
      rotate <= layer_rotate;
      destination_bank <= !layer_source_bank;
      weight_base <= layer_weight_base;
      remaining <= layer_pixel_count;
      block_size <= block_size_of(layer_pixel_count);
      block_start <= '0;
      pixel_address <= '0;
    end
  end

endmodule

// Weight-load stream and the eight partition load ports.
// Weight beats of the active LOAD wait in a 2-entry buffer and go to partition p's load port in any
// cycle the tile-in stream does not use that port. Each accepted beat takes one of p's four credits,
// and each load_credit pulse returns one. The load is complete when every beat was sent and every
// credit returned, so the words have landed in the weight bank.
module weight_load_port (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [2:0]             start_partition,
  input  logic [7:0]             start_address,
  input  logic [7:0]             start_last_offset,
  input  logic                   weight_load_valid,
  input  logic [63:0]            weight_load_data,
  output logic                   ready,
  output logic                   active,
  input  logic                   tile_bank,
  input  logic                   tile_beat_valid,
  input  logic [2:0]             tile_beat_partition,
  input  logic [7:0]             tile_beat_address,
  input  logic [127:0]           tile_beat_data,
  input  logic [7:0]             partition_load_credit,
  output logic [7:0]             load_valid,
  output logic [7:0][1:0]        load_target,
  output logic [7:0][7:0]        load_address,
  output logic [7:0][127:0]      load_data
);

  logic [2:0]       partition;
  logic [7:0]       word_address;
  logic [8:0]       accept_remaining;
  logic [8:0]       send_remaining;
  logic [7:0][2:0]  credit;
  logic [7:0]       credit_return;
  logic [63:0]      buffer_data [2];
  logic             buffer_write_pointer;
  logic             buffer_read_pointer;
  logic [1:0]       buffer_count;
  logic             accept;
  logic             send;
  logic             finish;
  logic [1:0]       buffer_count_next;
  logic [7:0][2:0]  credit_next;

  assign accept = weight_load_valid & ready;
  assign send = (buffer_count != 2'd0) & ~(tile_beat_valid & (tile_beat_partition == partition));
  assign finish = active & (send_remaining == 9'd0) & (credit[partition] == 3'd4);
  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, send};

  // Ready for the next cycle, worked out for both outcomes of this cycle's beat so that
  // weight_load_valid only selects between them.
  logic       credit_kept;
  logic [1:0] buffer_after_send;
  logic       ready_after_accept;
  logic       ready_without_accept;

  assign credit_kept = (credit[partition] != 3'd0) | credit_return[partition];
  assign buffer_after_send = buffer_count - {1'b0, send};
  assign ready_after_accept = active & (accept_remaining > 9'd1) & (buffer_after_send == 2'd0) & ((credit[partition] > 3'd1) | credit_return[partition]);
  assign ready_without_accept = active & (accept_remaining != 9'd0) & ~buffer_after_send[1] & credit_kept;

  // credit return inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 8'd0;
    end else begin
      credit_return <= partition_load_credit;
    end
  end

  // credits
  // Both outcomes of this cycle's beat come from registers, so weight_load_valid only selects between them.
  for (genvar part = 0; part < 8; part++) begin : gen_credit
    logic [2:0] credit_kept_count;
    logic [2:0] credit_taken_count;

    assign credit_kept_count = credit[part] + {2'd0, credit_return[part]};
    assign credit_taken_count = credit_kept_count - {2'd0, partition == 3'(part)};
    assign credit_next[part] = accept ? credit_taken_count : credit_kept_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[part] <= 3'd4;
      end else begin
        credit[part] <= credit_next[part];
      end
    end
  end

  // command state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ready <= 1'b0;
      accept_remaining <= 9'd0;
      send_remaining <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      ready <= 1'b1;
      accept_remaining <= {1'b0, start_last_offset} + 9'd1;
      send_remaining <= {1'b0, start_last_offset} + 9'd1;
    end else begin
      if (accept) begin
        accept_remaining <= accept_remaining - 9'd1;
      end
      if (send) begin
        send_remaining <= send_remaining - 9'd1;
      end
      ready <= accept ? ready_after_accept : ready_without_accept;
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      partition <= start_partition;
      word_address <= start_address;
    end else if (send) begin
      word_address <= word_address + 8'd1;
    end
  end

  // beat buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (accept) begin
        buffer_write_pointer <= ~buffer_write_pointer;
      end
      if (send) begin
        buffer_read_pointer <= ~buffer_read_pointer;
      end
      buffer_count <= buffer_count_next;
    end
  end

  // The entry at the write pointer is free unless the buffer is full and keeps its beat, so it loads
  // every such cycle and an accept only moves the pointer past it.
  always_ff @(posedge clk) begin
    if (~buffer_count[1] | send) begin
      buffer_data[buffer_write_pointer] <= weight_load_data;
    end
  end

  // partition load ports, tile-in first
  for (genvar part = 0; part < 8; part++) begin : gen_load_port
    logic tile_hit;
    logic weight_hit;

    assign tile_hit = tile_beat_valid & (tile_beat_partition == 3'(part));
    assign weight_hit = send & (partition == 3'(part));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_valid[part] <= 1'b0;
      end else begin
        load_valid[part] <= tile_hit | weight_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (tile_hit) begin
        load_target[part] <= {1'b0, tile_bank};
        load_address[part] <= tile_beat_address;
        load_data[part] <= tile_beat_data;
      end else if (weight_hit) begin
        load_target[part] <= 2'd2;
        load_address[part] <= word_address;
        load_data[part][63:0] <= buffer_data[buffer_read_pointer];
      end
    end
  end

endmodule

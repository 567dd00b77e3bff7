// Tile-in stream port: beat i goes to partition i mod 8, pixel i div 8
module tile_in_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         start_bank,
  input  logic [8:0]   start_pixel_count,
  input  logic         tile_in_valid,
  input  logic [127:0] tile_in_data,
  output logic         ready,
  output logic         active,
  output logic         bank,
  output logic         beat_valid,
  output logic [2:0]   beat_partition,
  output logic [7:0]   beat_address,
  output logic [127:0] beat_data
);

  logic [11:0] beat_total;
  logic [11:0] beat_count;
  logic        accept;
  logic        more_after_accept;
  logic        more_without_accept;

  // Both outcomes come from registers, so tile_in_valid only selects between them.
  assign accept = tile_in_valid & ready;
  assign more_after_accept = active & (beat_count + 12'd1 != beat_total);
  assign more_without_accept = active & (beat_count != beat_total);

  // command state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ready <= 1'b0;
      beat_count <= 12'd0;
    end else if (start) begin
      active <= 1'b1;
      ready <= 1'b1;
      beat_count <= 12'd0;
    end else begin
      if (accept) begin
        beat_count <= beat_count + 12'd1;
      end
      ready <= accept ? more_after_accept : more_without_accept;
      if (active & (beat_count == beat_total) & ~beat_valid) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= start_bank;
      beat_total <= {start_pixel_count, 3'd0};
    end
  end

  // input register, drained into a partition load port in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_partition <= beat_count[2:0];
      beat_address <= beat_count[10:3];
    end
  end

  // The data register loads every cycle and is read only with beat_valid, so
  // tile_in_valid drives 11 enables rather than 139.
  always_ff @(posedge clk) begin
    beat_data <= tile_in_data;
  end

endmodule

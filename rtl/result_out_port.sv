// Result-out stream port with its 8-deep output FIFO.
// Reads are issued only while FIFO entries plus reads in flight stay within 8, so a read never finds
// the FIFO full. The command ends when all 8P beats have been taken by the sink.
module result_out_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         start_bank,
  input  logic [8:0]   start_pixel_count,
  input  logic         read_issue,
  output logic         read_allowed,
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         result_out_ready,
  output logic         valid,
  output logic [127:0] data,
  output logic         active,
  output logic         bank
);

  logic [127:0] entry [8];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic [3:0]   reserved;
  logic [11:0]  beat_total;
  logic [11:0]  beat_count;
  logic         transfer;

  logic [3:0]   count_after_write;
  logic         valid_after_transfer;
  logic         valid_without_transfer;

  // result_out_ready only selects between two outcomes worked out from registers.
  assign transfer = valid & result_out_ready;
  assign count_after_write = count + {3'd0, write};
  assign count_next = count_after_write - {3'd0, transfer};
  assign valid_after_transfer = (count_after_write > 4'd1);
  assign valid_without_transfer = (count_after_write != 4'd0);
  assign read_allowed = ~reserved[3];

  // storage
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  assign data = entry[read_pointer];

  // pointers, level and reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      reserved <= 4'd0;
      valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (transfer) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      reserved <= reserved + {3'd0, read_issue} - {3'd0, transfer};
      valid <= transfer ? valid_after_transfer : valid_without_transfer;
    end
  end

  // command state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat_count <= 12'd0;
    end else if (start) begin
      active <= 1'b1;
      beat_count <= 12'd0;
    end else begin
      if (transfer) begin
        beat_count <= beat_count + 12'd1;
      end
      if (active & (beat_count == beat_total)) begin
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

endmodule

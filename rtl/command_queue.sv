// Command FIFO, 16 entries, with a registered copy of the head entry
module command_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        full,
  output logic        not_empty,
  output logic [4:0]  level,
  output logic [31:0] head
);

  logic [31:0] entry [16];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [4:0]  count;
  logic [4:0]  count_after_pop;
  logic [3:0]  read_pointer_next;
  logic [31:0] head_q;

  assign read_pointer_next = read_pointer + 4'd1;
  assign count_after_pop = count - {4'd0, pop};

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      count <= count_after_pop + {4'd0, push};
    end
  end

  // The head copy takes the pushed word when the queue would be empty, because that word is not
  // in the storage before the edge.
  always_ff @(posedge clk) begin
    if (count_after_pop == 5'd0) begin
      head_q <= push_data;
    end else if (pop) begin
      head_q <= entry[read_pointer_next];
    end
  end

  assign full = count[4];
  assign not_empty = (count != 5'd0);
  assign level = count;
  assign head = head_q;

endmodule

// Load port: port registers of the tile-load interface and the weight-write FIFO.
// Bank A and B beats go straight to the activation banks. Weight-bank beats wait
// in a 4-entry FIFO that drains in cycles when the sequencer leaves the weight
// bank free, and every drained entry returns a credit to the top.
module load_port #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               load_valid,
  input  logic [1:0]         load_target,
  input  logic [7:0]         load_address,
  input  logic [8*LANES-1:0] load_data,
  output logic               load_credit,

  // activation bank write
  output logic               bank_write,
  output logic               bank_select,
  output logic [7:0]         bank_address,
  output logic [8*LANES-1:0] bank_data,

  // weight bank write
  input  logic               weight_bank_free,
  output logic               weight_write,
  output logic [7:0]         weight_address,
  output logic [4*LANES-1:0] weight_data
);

  localparam int DEPTH = 4;

  logic               beat_valid;
  logic [1:0]         beat_target;
  logic [7:0]         beat_address;
  logic [8*LANES-1:0] beat_data;

  logic [7:0]         entry_address [DEPTH];
  logic [4*LANES-1:0] entry_data [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         level;
  logic               push;
  logic               pop;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_target <= load_target;
    beat_address <= load_address;
    beat_data <= load_data;
  end

  // Activation bank beats
  assign bank_write = beat_valid && !beat_target[1];
  assign bank_select = beat_target[0];
  assign bank_address = beat_address;
  assign bank_data = beat_data;

  // Weight-write FIFO
  // The top holds one credit per entry, so a push never finds the FIFO full.
  assign push = beat_valid && beat_target == 2'd2;
  assign pop = level != 3'd0 && weight_bank_free;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_address[write_pointer] <= beat_address;
      entry_data[write_pointer] <= beat_data[4*LANES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      load_credit <= 1'b0;
    end else begin
      load_credit <= pop;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        level <= level + 3'd1;
      end else if (pop && !push) begin
        level <= level - 3'd1;
      end
    end
  end

  assign weight_write = pop;
  assign weight_address = entry_address[read_pointer];
  assign weight_data = entry_data[read_pointer];

endmodule

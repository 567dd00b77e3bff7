// Core-domain register file and performance counters
module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic [31:0] read_data,
  output logic        error,
  input  logic        queue_full,
  input  logic        queue_not_empty,
  input  logic [4:0]  queue_level,
  output logic        command_push,
  output logic [31:0] command_data,
  input  logic        layer_busy,
  input  logic        load_active,
  input  logic        tile_in_active,
  input  logic        result_out_active,
  input  logic        vector_issue,
  input  logic        layer_cycle,
  input  logic        gap_valid,
  input  logic [31:0] gap_cycles
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_PERF_CONTROL = 12'h00c;
  localparam logic [11:0] ADDRESS_PERF_BUSY_CYCLES = 12'h010;
  localparam logic [11:0] ADDRESS_PERF_LAYER_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_PERF_VECTORS = 12'h018;
  localparam logic [11:0] ADDRESS_PERF_SWAP_MAX = 12'h01c;
  localparam logic [11:0] ADDRESS_PERF_SWAP_TOTAL = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4743_0100;

  logic        busy;
  logic [31:0] status;
  logic [8:0]  command_pixel_count;
  logic        command_reserved;
  logic        command_write;
  logic        perf_clear;
  logic [31:0] busy_cycles;
  logic [31:0] layer_cycles;
  logic [31:0] vectors;
  logic [31:0] swap_max;
  logic [31:0] swap_total;
  logic [32:0] busy_cycles_sum;
  logic [32:0] layer_cycles_sum;
  logic [32:0] vectors_sum;
  logic [32:0] swap_total_sum;

  // status
  assign busy = queue_not_empty | layer_busy | load_active | tile_in_active | result_out_active;
  assign status = {19'd0, queue_level, 3'd0, result_out_active, tile_in_active, load_active, layer_busy, busy};

  // command check: P must be 1 to 256
  always_comb begin
    case (request_write_data[31:30])
      2'b01: command_pixel_count = request_write_data[16:8];
      2'b10: command_pixel_count = request_write_data[20:12];
      2'b11: command_pixel_count = request_write_data[16:8];
      default: command_pixel_count = 9'd1;
    endcase
  end

  assign command_reserved = (command_pixel_count == 9'd0) | (command_pixel_count > 9'd256);
  assign command_write = request & request_write & (request_address == ADDRESS_COMMAND);
  assign command_push = command_write & ~queue_full & ~command_reserved;
  assign command_data = request_write_data;
  assign perf_clear = request & request_write & (request_address == ADDRESS_PERF_CONTROL) & request_write_data[0];

  // read data and error
  always_comb begin
    read_data = 32'd0;
    error = 1'b0;
    case (request_address)
      ADDRESS_ID: read_data = request_write ? 32'd0 : ID_VALUE;
      ADDRESS_STATUS: read_data = request_write ? 32'd0 : status;
      ADDRESS_COMMAND: error = request_write & (queue_full | command_reserved);
      ADDRESS_PERF_CONTROL: read_data = 32'd0;
      ADDRESS_PERF_BUSY_CYCLES: read_data = request_write ? 32'd0 : busy_cycles;
      ADDRESS_PERF_LAYER_CYCLES: read_data = request_write ? 32'd0 : layer_cycles;
      ADDRESS_PERF_VECTORS: read_data = request_write ? 32'd0 : vectors;
      ADDRESS_PERF_SWAP_MAX: read_data = request_write ? 32'd0 : swap_max;
      ADDRESS_PERF_SWAP_TOTAL: read_data = request_write ? 32'd0 : swap_total;
      default: error = 1'b1;
    endcase
  end

  // performance counters, saturating
  assign busy_cycles_sum = {1'b0, busy_cycles} + {32'd0, busy};
  assign layer_cycles_sum = {1'b0, layer_cycles} + {32'd0, layer_cycle};
  assign vectors_sum = {1'b0, vectors} + {29'd0, vector_issue, 3'd0};
  assign swap_total_sum = {1'b0, swap_total} + {1'b0, gap_cycles};

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      busy_cycles <= 32'd0;
      layer_cycles <= 32'd0;
      vectors <= 32'd0;
      swap_max <= 32'd0;
      swap_total <= 32'd0;
    end else begin
      busy_cycles <= busy_cycles_sum[32] ? 32'hffff_ffff : busy_cycles_sum[31:0];
      layer_cycles <= layer_cycles_sum[32] ? 32'hffff_ffff : layer_cycles_sum[31:0];
      vectors <= vectors_sum[32] ? 32'hffff_ffff : vectors_sum[31:0];
      if (gap_valid) begin
        swap_total <= swap_total_sum[32] ? 32'hffff_ffff : swap_total_sum[31:0];
        if (gap_cycles > swap_max) begin
          swap_max <= gap_cycles;
        end
      end
    end
  end

endmodule

// 8x8 byte-lane gather crossbar.
// Each source's read word is captured beside its partition, crosses the spine through one 8:1 byte-lane
// mux per destination lane pair, and is captured beside the destination as gather_data. Lanes 2m and 2m+1
// always come from the same source, so one select serves a lane pair. Under the standard shuffle,
// destination j takes lane pair m from source (m - j) mod 8. Result-out borrows destination 0, whose
// pairs all take the source being read, so the result FIFO needs no mux of its own.
module gather_crossbar (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0][127:0]      read_data,
  input  logic [7:0]             capture_enable,
  input  logic                   select_load,
  input  logic                   select_shuffle,
  input  logic                   select_result,
  input  logic [2:0]             select_source,
  input  logic                   gather_stage4,
  input  logic                   result_stage4,
  output logic [7:0][127:0]      gather_data,
  output logic [7:0]             gather_valid
);

  logic [7:0][127:0]    crossbar_in;
  logic [7:0][7:0][2:0] pair_select;

  // crossbar-in registers
  for (genvar source = 0; source < 8; source++) begin : gen_source
    always_ff @(posedge clk) begin
      if (capture_enable[source]) begin
        crossbar_in[source] <= read_data[source];
      end
    end
  end

  for (genvar destination = 0; destination < 8; destination++) begin : gen_destination
    logic       out_enable;
    logic [2:0] result_pair_source;

    assign result_pair_source = (destination == 0) ? select_source : 3'(destination);
    assign out_enable = gather_stage4 | (result_stage4 & (destination == 0));

    // lane-pair selects
    for (genvar pair = 0; pair < 8; pair++) begin : gen_pair
      always_ff @(posedge clk) begin
        if (select_load) begin
          if (select_result) begin
            pair_select[destination][pair] <= result_pair_source;
          end else if (select_shuffle) begin
            pair_select[destination][pair] <= 3'(pair - destination);
          end else begin
            pair_select[destination][pair] <= 3'(destination);
          end
        end
      end

      // 8:1 lane-pair mux and crossbar-out registers
      logic [15:0] candidate [8];

      for (genvar source = 0; source < 8; source++) begin : gen_candidate
        assign candidate[source] = crossbar_in[source][16*pair +: 16];
      end

      always_ff @(posedge clk) begin
        if (out_enable) begin
          gather_data[destination][16*pair +: 16] <= candidate[pair_select[destination][pair]];
        end
      end
    end

    // gather_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gather_valid[destination] <= 1'b0;
      end else begin
        gather_valid[destination] <= gather_stage4;
      end
    end
  end

endmodule

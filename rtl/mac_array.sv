// MAC array: LANES signed INT8 products and a reduction tree for group widths
// 2, 4, 8 and 16. Output lane q carries the sum of group q (lanes q*g to q*g+g-1)
// plus the bias of its output channel, wrapped to 24 bits. Four register stages:
// products, pair and quad sums, group sums, accumulator with bias.
module mac_array #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    group_code,

  input  logic                          operand_valid,
  input  logic [8*LANES-1:0]            operand_data,
  input  logic [8*LANES-1:0]            operand_weights,
  input  logic [3:0]                    operand_slot,
  input  logic [7:0]                    operand_address,
  input  logic                          operand_last,

  // slot of the group-sum stage input, and the bias selected for it
  output logic [3:0]                    bias_slot,
  input  logic [LANES/2-1:0][23:0]      bias,

  output logic                          accumulator_valid,
  output logic [LANES/2-1:0][23:0]      accumulator,
  output logic [3:0]                    accumulator_slot,
  output logic [7:0]                    accumulator_address,
  output logic                          accumulator_last
);

  localparam int PAIRS = LANES / 2;
  localparam int QUADS = LANES / 4;

  logic signed [7:0]  data_byte [LANES];
  logic signed [7:0]  weight_byte [LANES];
  logic signed [15:0] product [LANES];
  logic signed [16:0] pair_sum [PAIRS];
  logic signed [17:0] quad_sum [QUADS];
  logic signed [19:0] group_total [PAIRS];
  logic signed [19:0] group_next [PAIRS];
  logic signed [23:0] bias_value [PAIRS];

  logic       product_valid;
  logic [3:0] product_slot;
  logic [7:0] product_address;
  logic       product_last;
  logic       partial_valid;
  logic [3:0] partial_slot;
  logic [7:0] partial_address;
  logic       partial_last;
  logic       group_valid;
  logic [3:0] group_slot;
  logic [7:0] group_address;
  logic       group_last;

  // Products
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_product
    assign data_byte[lane] = operand_data[8*lane +: 8];
    assign weight_byte[lane] = operand_weights[8*lane +: 8];

    always_ff @(posedge clk) begin
      product[lane] <= data_byte[lane] * weight_byte[lane];
    end
  end

  // Pair and quad sums
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    always_ff @(posedge clk) begin
      pair_sum[pair] <= 17'(product[2*pair]) + 17'(product[2*pair+1]);
    end
  end

  for (genvar quad = 0; quad < QUADS; quad++) begin : gen_quad
    always_ff @(posedge clk) begin
      quad_sum[quad] <= 18'(product[4*quad]) + 18'(product[4*quad+1]) + 18'(product[4*quad+2]) + 18'(product[4*quad+3]);
    end
  end

  // Group sums
  // Lanes beyond LANES/g are unused at width g and take the width-2 sum.
  for (genvar lane = 0; lane < PAIRS; lane++) begin : gen_group
    // Each lane stores only the bits that its widest sum can reach. Repeated
    // sign bits would be equal registers, which synthesis merges.
    localparam int WIDTH = lane == 0 ? 20 : lane < QUADS / 2 ? 19 : lane < QUADS ? 18 : 17;

    logic signed [WIDTH-1:0] group_sum;
    logic signed [19:0] quad_term;
    logic signed [19:0] octet_term;
    logic signed [19:0] full_term;

    if (lane < QUADS) begin : gen_quad_term
      assign quad_term = 20'(quad_sum[lane]);
    end else begin : gen_quad_unused
      assign quad_term = 20'(pair_sum[lane]);
    end

    if (lane < QUADS / 2) begin : gen_octet_term
      assign octet_term = 20'(quad_sum[2*lane]) + 20'(quad_sum[2*lane+1]);
    end else begin : gen_octet_unused
      assign octet_term = 20'(pair_sum[lane]);
    end

    if (lane == 0) begin : gen_full_term
      always_comb begin
        full_term = '0;
        for (int quad = 0; quad < QUADS; quad++) begin
          full_term = full_term + 20'(quad_sum[quad]);
        end
      end
    end else begin : gen_full_unused
      assign full_term = 20'(pair_sum[lane]);
    end

    always_comb begin
      case (group_code)
        2'd0: group_next[lane] = 20'(pair_sum[lane]);
        2'd1: group_next[lane] = quad_term;
        2'd2: group_next[lane] = octet_term;
        default: group_next[lane] = full_term;
      endcase
    end

    always_ff @(posedge clk) begin
      group_sum <= WIDTH'(group_next[lane]);
    end

    assign group_total[lane] = 20'(group_sum);
  end

  // Accumulator from the bias
  for (genvar lane = 0; lane < PAIRS; lane++) begin : gen_accumulator
    assign bias_value[lane] = bias[lane];

    always_ff @(posedge clk) begin
      accumulator[lane] <= bias_value[lane] + 24'(group_total[lane]);
    end
  end

  // Vector tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      group_valid <= 1'b0;
      accumulator_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      partial_valid <= product_valid;
      group_valid <= partial_valid;
      accumulator_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= operand_slot;
    product_address <= operand_address;
    product_last <= operand_last;
    partial_slot <= product_slot;
    partial_address <= product_address;
    partial_last <= product_last;
    group_slot <= partial_slot;
    group_address <= partial_address;
    group_last <= partial_last;
    accumulator_slot <= group_slot;
    accumulator_address <= group_address;
    accumulator_last <= group_last;
  end

  assign bias_slot = partial_slot;

endmodule

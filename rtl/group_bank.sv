// Group bank partition: channels 16p to 16p+15 of every pixel in two activation
// banks, the layer's weights and requantizer parameters in a weight bank, and the
// datapath of one grouped 1x1 convolution. The source bank is read out through
// the lane rotator, the gathered vector comes back through the gather lane
// permutation into staging, and the MAC array and requantizer write each output
// word into the other bank. Every port passes a register at the boundary.
module group_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         load_valid,
  input  logic [1:0]   load_target,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,
  output logic         load_credit,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [3:0]   read_rotate,
  output logic [127:0] read_data,

  input  logic         gather_valid,
  input  logic [127:0] gather_data,

  input  logic         layer_start,
  input  logic [1:0]   layer_group_width,
  input  logic [8:0]   layer_pixel_count,
  input  logic [7:0]   layer_weight_base,
  input  logic         layer_permutation,
  input  logic [3:0]   layer_rotate,
  input  logic         layer_source_bank,
  output logic         layer_ready,
  output logic         layer_done
);

  // One MAC lane per byte of the 128-bit bank word
  localparam int LANES = 16;

  logic         reset_n;
  logic         memory_enable;

  logic         read_enable_q;
  logic [7:0]   read_address_q;
  logic [3:0]   read_rotate_q;
  logic         gather_valid_q;
  logic [127:0] gather_data_q;
  logic         layer_start_q;
  logic [1:0]   layer_group_width_q;
  logic [8:0]   layer_pixel_count_q;
  logic [7:0]   layer_weight_base_q;
  logic         layer_permutation_q;
  logic [3:0]   layer_rotate_q;
  logic         layer_source_bank_q;

  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [1:0]   requant_hit;
  logic [1:0]   load_hit;
  logic [1:0]   read_hit;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_write_data [2];
  logic [127:0] bank_read_data [2];
  logic         read_grant;
  logic         bank_read_q;
  logic         read_bank_q;
  logic [3:0]   read_rotate_d;
  logic [127:0] read_word;

  logic         weight_ce;
  logic         weight_we;
  logic [7:0]   weight_address;
  logic [63:0]  weight_read_data;

  logic         load_bank_write;
  logic         load_bank_select;
  logic [7:0]   load_bank_address;
  logic [127:0] load_bank_data;
  logic         fifo_write;
  logic [7:0]   fifo_address;
  logic [63:0]  fifo_data;

  logic [1:0]   group_code;
  logic         permutation;
  logic [3:0]   rotate;
  logic         destination_bank;
  logic         vector_valid;
  logic [3:0]   vector_slot;
  logic [7:0]   vector_address;
  logic         vector_last;
  logic [127:0] vector_data;
  logic         sequencer_read;
  logic [7:0]   sequencer_address;
  logic         parameter_load;
  logic [3:0]   parameter_index;
  logic         set_load;
  logic         set_buffer;
  logic         set_half;

  logic         operand_valid;
  logic [127:0] operand_data;
  logic [127:0] operand_weights;
  logic [3:0]   operand_slot;
  logic [7:0]   operand_address;
  logic         operand_last;

  logic [3:0]               bias_slot;
  logic [LANES/2-1:0][23:0] bias;
  logic                     accumulator_valid;
  logic [LANES/2-1:0][23:0] accumulator;
  logic [3:0]               accumulator_slot;
  logic [7:0]               accumulator_address;
  logic                     accumulator_last;

  logic                     result_valid;
  logic [LANES/2-1:0][7:0]  result;
  logic [3:0]               result_slot;
  logic [7:0]               result_address;
  logic                     result_last;

  logic         assembly_write;
  logic [7:0]   assembly_address;
  logic [127:0] assembly_data;
  logic         layer_complete;

  // Port registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
      gather_valid_q <= 1'b0;
      layer_start_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      gather_valid_q <= gather_valid;
      layer_start_q <= layer_start;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    read_rotate_q <= read_rotate;
    gather_data_q <= gather_data;
    layer_group_width_q <= layer_group_width;
    layer_pixel_count_q <= layer_pixel_count;
    layer_weight_base_q <= layer_weight_base;
    layer_permutation_q <= layer_permutation;
    layer_rotate_q <= layer_rotate;
    layer_source_bank_q <= layer_source_bank;
  end

  // Macros are disabled in shift and capture
  assign memory_enable = !test_mode;

  // Activation bank access
  // Requantizer writes go to the destination bank and load beats to their own
  // bank, which the top keeps apart from any read, so the priority never matters.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_access
    assign requant_hit[bank] = assembly_write && destination_bank == 1'(bank);
    assign load_hit[bank] = load_bank_write && load_bank_select == 1'(bank);
    assign read_hit[bank] = read_enable_q && layer_source_bank_q == 1'(bank);
    assign bank_we[bank] = requant_hit[bank] || load_hit[bank];
    assign bank_ce[bank] = memory_enable && (bank_we[bank] || read_hit[bank]);

    always_comb begin
      if (requant_hit[bank]) begin
        bank_address[bank] = assembly_address;
        bank_write_data[bank] = assembly_data;
      end else if (load_hit[bank]) begin
        bank_address[bank] = load_bank_address;
        bank_write_data[bank] = load_bank_data;
      end else begin
        bank_address[bank] = read_address_q;
        bank_write_data[bank] = load_bank_data;
      end
    end
  end

  activation_bank u_bank_a (
    .clk     (clk),
    .ce_in   (bank_ce[0]),
    .we_in   (bank_we[0]),
    .addr_in (bank_address[0]),
    .wd_in   (bank_write_data[0]),
    .rd_out  (bank_read_data[0])
  );

  activation_bank u_bank_b (
    .clk     (clk),
    .ce_in   (bank_ce[1]),
    .we_in   (bank_we[1]),
    .addr_in (bank_address[1]),
    .wd_in   (bank_write_data[1]),
    .rd_out  (bank_read_data[1])
  );

  // Read-out
  assign read_grant = memory_enable && read_enable_q && !bank_we[layer_source_bank_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_read_q <= 1'b0;
    end else begin
      bank_read_q <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= layer_source_bank_q;
    read_rotate_d <= read_rotate_q;
  end

  assign read_word = read_bank_q ? bank_read_data[1] : bank_read_data[0];

  lane_rotator #(
    .LANES (LANES)
  ) u_lane_rotator (
    .clk     (clk),
    .enable  (bank_read_q),
    .rotate  (read_rotate_d),
    .word    (read_word),
    .rotated (read_data)
  );

  // Load port
  load_port #(
    .LANES (LANES)
  ) u_load_port (
    .clk              (clk),
    .rst_n            (reset_n),
    .load_valid       (load_valid),
    .load_target      (load_target),
    .load_address     (load_address),
    .load_data        (load_data),
    .load_credit      (load_credit),
    .bank_write       (load_bank_write),
    .bank_select      (load_bank_select),
    .bank_address     (load_bank_address),
    .bank_data        (load_bank_data),
    .weight_bank_free (memory_enable && !sequencer_read),
    .weight_write     (fifo_write),
    .weight_address   (fifo_address),
    .weight_data      (fifo_data)
  );

  // Weight bank access
  // Sequencer reads take the bank; the write FIFO drains in the other cycles.
  assign weight_ce = memory_enable && (sequencer_read || fifo_write);
  assign weight_we = !sequencer_read;
  assign weight_address = sequencer_read ? sequencer_address : fifo_address;

  weight_bank u_weight_bank (
    .clk     (clk),
    .ce_in   (weight_ce),
    .we_in   (weight_we),
    .addr_in (weight_address),
    .wd_in   (fifo_data),
    .rd_out  (weight_read_data)
  );

  // Sequencer
  bank_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .memory_enable       (memory_enable),
    .layer_start         (layer_start_q),
    .layer_group_width   (layer_group_width_q),
    .layer_pixel_count   (layer_pixel_count_q),
    .layer_weight_base   (layer_weight_base_q),
    .layer_permutation   (layer_permutation_q),
    .layer_rotate        (layer_rotate_q),
    .layer_source_bank   (layer_source_bank_q),
    .gather_valid        (gather_valid_q),
    .group_code          (group_code),
    .permutation         (permutation),
    .rotate              (rotate),
    .destination_bank    (destination_bank),
    .vector_valid        (vector_valid),
    .vector_slot         (vector_slot),
    .vector_address      (vector_address),
    .vector_last         (vector_last),
    .weight_read         (sequencer_read),
    .weight_read_address (sequencer_address),
    .parameter_load      (parameter_load),
    .parameter_index     (parameter_index),
    .set_load            (set_load),
    .set_buffer          (set_buffer),
    .set_half            (set_half),
    .layer_complete      (layer_complete),
    .layer_ready         (layer_ready),
    .layer_done          (layer_done)
  );

  // Gather lane permutation and operand staging
  gather_permute #(
    .LANES (LANES)
  ) u_gather_permute (
    .permutation (permutation),
    .rotate      (rotate),
    .gathered    (gather_data_q),
    .ordered     (vector_data)
  );

  operand_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk             (clk),
    .rst_n           (reset_n),
    .vector_valid    (vector_valid),
    .vector_data     (vector_data),
    .vector_slot     (vector_slot),
    .vector_address  (vector_address),
    .vector_last     (vector_last),
    .set_load        (set_load),
    .set_buffer      (set_buffer),
    .set_half        (set_half),
    .set_data        (weight_read_data),
    .operand_valid   (operand_valid),
    .operand_data    (operand_data),
    .operand_weights (operand_weights),
    .operand_slot    (operand_slot),
    .operand_address (operand_address),
    .operand_last    (operand_last)
  );

  // A staged vector of a running layer must come from this partition's bank read
  // five cycles earlier (the specification allows six). Read-out for the result
  // stream also uses the bank, so the check holds only while a layer runs. The
  // property is written without an implication so that every tool in the flow
  // parses it; synthesis drops it.
  gather_latency : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(operand_valid && !layer_done) || $past(bank_read_q, 5)
  );

  // MAC array, requantizer and assembly
  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk                 (clk),
    .rst_n               (reset_n),
    .group_code          (group_code),
    .operand_valid       (operand_valid),
    .operand_data        (operand_data),
    .operand_weights     (operand_weights),
    .operand_slot        (operand_slot),
    .operand_address     (operand_address),
    .operand_last        (operand_last),
    .bias_slot           (bias_slot),
    .bias                (bias),
    .accumulator_valid   (accumulator_valid),
    .accumulator         (accumulator),
    .accumulator_slot    (accumulator_slot),
    .accumulator_address (accumulator_address),
    .accumulator_last    (accumulator_last)
  );

  requantizer #(
    .LANES (LANES)
  ) u_requantizer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .group_code          (group_code),
    .parameter_load      (parameter_load),
    .parameter_index     (parameter_index),
    .parameter_word      (weight_read_data[44:0]),
    .bias_slot           (bias_slot),
    .bias                (bias),
    .accumulator_valid   (accumulator_valid),
    .accumulator         (accumulator),
    .accumulator_slot    (accumulator_slot),
    .accumulator_address (accumulator_address),
    .accumulator_last    (accumulator_last),
    .result_valid        (result_valid),
    .result              (result),
    .result_slot         (result_slot),
    .result_address      (result_address),
    .result_last         (result_last)
  );

  assembly_buffer #(
    .LANES (LANES)
  ) u_assembly_buffer (
    .clk            (clk),
    .group_code     (group_code),
    .result_valid   (result_valid),
    .result         (result),
    .result_slot    (result_slot),
    .result_address (result_address),
    .result_last    (result_last),
    .write_enable   (assembly_write),
    .write_address  (assembly_address),
    .write_data     (assembly_data),
    .layer_complete (layer_complete)
  );

  // Scan outputs
  // Scan insertion stitches the chains and uses scan_en; in the RTL each output
  // is its chain input gated by test_mode, so it stays constant in functional mode.
  for (genvar chain = 0; chain < 4; chain++) begin : gen_scan_out
    scan_gate u_scan_gate (
      .a (scan_in[chain]),
      .b (test_mode),
      .y (scan_out[chain])
    );
  end

endmodule

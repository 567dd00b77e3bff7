// Grouped-convolution engine top.
// Eight group banks sit around the gather spine. Commands written over APB cross into the core domain,
// queue, and are dispatched to the load, tile-in, result-out and layer engines. A running layer reads
// all eight partitions each cycle, the crossbar applies the channel shuffle, and the tile swap starts
// the next layer on the bank the previous one wrote.
module gconv_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tile_in_valid,
  output logic         tile_in_ready,
  input  logic [127:0] tile_in_data,
  output logic         result_out_valid,
  input  logic         result_out_ready,
  output logic [127:0] result_out_data,
  input  logic         weight_load_valid,
  output logic         weight_load_ready,
  input  logic [63:0]  weight_load_data,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  output logic         scan_phase0
);

  // clocks and test
  logic [3:0]        scan_phase;
  logic              scan_enable_internal;
  logic              core_top_clk;
  logic              apb_top_clk;
  logic [3:0]        column_clk;

  // resets
  logic              core_reset_n;
  logic              apb_reset_n;
  logic [3:0]        partition_rst_n;

  // APB crossing
  logic              request_start;
  logic              request_write;
  logic [11:0]       request_address;
  logic [31:0]       request_write_data;
  logic              bridge_idle;
  logic              response_valid;
  logic [31:0]       response_read_data;
  logic              response_error;
  logic              core_request;
  logic              core_write;
  logic [11:0]       core_address;
  logic [31:0]       core_write_data;
  logic [31:0]       core_read_data;
  logic              core_error;
  logic              apb_pready_q;

  // command queue and dispatch
  logic              command_push;
  logic [31:0]       command_data;
  logic              queue_full;
  logic              queue_not_empty;
  logic [4:0]        queue_level;
  logic [31:0]       queue_head;
  logic              queue_pop;
  logic              load_start;
  logic              tile_in_start;
  logic              result_out_start;
  logic              layer_dispatch;
  logic [2:0]        dispatch_load_partition;
  logic [7:0]        dispatch_load_address;
  logic [7:0]        dispatch_load_last_offset;
  logic              dispatch_stream_bank;
  logic [8:0]        dispatch_stream_pixel_count;
  logic [1:0]        dispatch_group_code;
  logic              dispatch_permutation;
  logic              dispatch_source_bank;
  logic [7:0]        dispatch_weight_base;
  logic [8:0]        dispatch_layer_pixel_count;

  // layers
  logic              pending_valid;
  logic [7:0]        pending_weight_base;
  logic [1:0]        pending_group_code;
  logic              running_valid;
  logic [7:0]        running_weight_base;
  logic [1:0]        running_group_code;
  logic              running_permutation;
  logic [8:0]        running_pixel_count;
  logic              layer_prepare;
  logic              layer_go;
  logic              gap_valid;
  logic [31:0]       gap_cycles;
  logic              first_issue;
  logic              last_issue;
  logic              layer_cycle;
  logic              vector_issue;

  // streams
  logic              load_active;
  logic              weight_ready_q;
  logic              tile_in_active;
  logic              tile_in_bank;
  logic              tile_ready_q;
  logic              tile_beat_valid;
  logic [2:0]        tile_beat_partition;
  logic [7:0]        tile_beat_address;
  logic [127:0]      tile_beat_data;
  logic              result_out_active;
  logic              result_out_bank;
  logic              result_valid_q;
  logic              result_read_issue;
  logic              result_read_allowed;
  logic              result_write;

  // crossbar controls
  logic [7:0]        capture_enable;
  logic              select_load;
  logic              select_shuffle;
  logic              select_result;
  logic [2:0]        select_source;
  logic              gather_stage4;
  logic              result_stage4;

  // partition ports
  logic [7:0]        load_valid;
  logic [7:0][1:0]   load_target;
  logic [7:0][7:0]   load_address;
  logic [7:0][127:0] load_data;
  logic [7:0]        load_credit;
  logic [7:0]        read_enable;
  logic [7:0][7:0]   read_address;
  logic [7:0][3:0]   read_rotate;
  logic [7:0][127:0] read_data;
  logic [7:0]        gather_valid;
  logic [7:0][127:0] gather_data;
  logic [7:0]        layer_start;
  logic [7:0][1:0]   layer_group_width;
  logic [7:0][8:0]   layer_pixel_count;
  logic [7:0][7:0]   layer_weight_base;
  logic [7:0]        layer_permutation;
  logic [7:0][3:0]   layer_rotate;
  logic [7:0]        layer_source_bank;
  logic [7:0]        layer_ready;
  logic [7:0]        layer_done;
  /* verilator lint_off UNUSEDSIGNAL */
  // Partition chain outputs are connected when the chains are stitched.
  logic [7:0][3:0]   partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // scan clock divider
  scan_clock_divider u_scan_clock_divider (
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_phase(scan_phase),
    .scan_enable_internal(scan_enable_internal),
    .scan_phase0(scan_phase0)
  );

  // clock muxes
  clock_mux u_clock_mux_core (
    .clock_a(core_clk),
    .clock_b(scan_phase[0]),
    .select(test_mode),
    .clock_out(core_top_clk)
  );

  clock_mux u_clock_mux_apb (
    .clock_a(apb_clk),
    .clock_b(scan_phase[0]),
    .select(test_mode),
    .clock_out(apb_top_clk)
  );

  for (genvar column = 0; column < 4; column++) begin : gen_column
    clock_mux u_clock_mux (
      .clock_a(core_clk),
      .clock_b(scan_phase[column]),
      .select(test_mode),
      .clock_out(column_clk[column])
    );
  end

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_top_clk),
    .reset_n_in(core_rst_n),
    .reset_n_out(core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_top_clk),
    .reset_n_in(apb_rst_n),
    .reset_n_out(apb_reset_n)
  );

  // Partition reset registers, one per column. keep stops synthesis from merging the four
  // copies, which must each sit beside their own column.
  for (genvar column = 0; column < 4; column++) begin : gen_partition_reset
    (* keep *)
    always_ff @(posedge core_top_clk) begin
      partition_rst_n[column] <= core_reset_n;
    end
  end

  // scan outputs
  for (genvar chain = 0; chain < 32; chain++) begin : gen_scan_out
    scan_gate u_scan_out_gate (
      .a(scan_in[chain]),
      .b(test_mode),
      .y(scan_out[chain])
    );
  end

  // APB block
  apb_registers u_apb_registers (
    .clk(apb_top_clk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .pready(apb_pready_q),
    .pslverr(apb_pslverr),
    .prdata(apb_prdata),
    .request_start(request_start),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .bridge_idle(bridge_idle),
    .response_valid(response_valid),
    .response_read_data(response_read_data),
    .response_error(response_error)
  );

  apb_core_bridge u_apb_core_bridge (
    .apb_clk(apb_top_clk),
    .apb_rst_n(apb_reset_n),
    .request_start(request_start),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .bridge_idle(bridge_idle),
    .response_valid(response_valid),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .core_clk(core_top_clk),
    .core_rst_n(core_reset_n),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_read_data(core_read_data),
    .core_error(core_error)
  );

  core_registers u_core_registers (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .request(core_request),
    .request_write(core_write),
    .request_address(core_address),
    .request_write_data(core_write_data),
    .read_data(core_read_data),
    .error(core_error),
    .queue_full(queue_full),
    .queue_not_empty(queue_not_empty),
    .queue_level(queue_level),
    .command_push(command_push),
    .command_data(command_data),
    .layer_busy(pending_valid | running_valid),
    .load_active(load_active),
    .tile_in_active(tile_in_active),
    .result_out_active(result_out_active),
    .vector_issue(vector_issue),
    .layer_cycle(layer_cycle),
    .gap_valid(gap_valid),
    .gap_cycles(gap_cycles)
  );

  // command queue and dispatch
  command_queue u_command_queue (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .push(command_push),
    .push_data(command_data),
    .pop(queue_pop),
    .full(queue_full),
    .not_empty(queue_not_empty),
    .level(queue_level),
    .head(queue_head)
  );

  bank_arbiter u_bank_arbiter (
    .head_valid(queue_not_empty),
    .head(queue_head),
    .load_idle(~load_active),
    .tile_in_idle(~tile_in_active),
    .tile_in_bank(tile_in_bank),
    .result_out_idle(~result_out_active),
    .result_out_bank(result_out_bank),
    .pending_valid(pending_valid),
    .pending_weight_base(pending_weight_base),
    .pending_group_code(pending_group_code),
    .running_valid(running_valid),
    .running_weight_base(running_weight_base),
    .running_group_code(running_group_code),
    .pop(queue_pop),
    .load_start(load_start),
    .tile_in_start(tile_in_start),
    .result_out_start(result_out_start),
    .layer_dispatch(layer_dispatch),
    .load_partition(dispatch_load_partition),
    .load_address(dispatch_load_address),
    .load_last_offset(dispatch_load_last_offset),
    .stream_bank(dispatch_stream_bank),
    .stream_pixel_count(dispatch_stream_pixel_count),
    .layer_group_code(dispatch_group_code),
    .layer_permutation(dispatch_permutation),
    .layer_source_bank(dispatch_source_bank),
    .layer_weight_base(dispatch_weight_base),
    .layer_pixel_count(dispatch_layer_pixel_count)
  );

  // tile swap and read schedule
  swap_control u_swap_control (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .layer_dispatch(layer_dispatch),
    .dispatch_group_code(dispatch_group_code),
    .dispatch_permutation(dispatch_permutation),
    .dispatch_source_bank(dispatch_source_bank),
    .dispatch_weight_base(dispatch_weight_base),
    .dispatch_pixel_count(dispatch_layer_pixel_count),
    .result_out_start(result_out_start),
    .result_out_bank(dispatch_stream_bank),
    .stream_dispatch(tile_in_start | result_out_start),
    .first_issue(first_issue),
    .last_issue(last_issue),
    .partition_layer_ready(layer_ready),
    .partition_layer_done(layer_done),
    .pending_valid(pending_valid),
    .pending_weight_base(pending_weight_base),
    .pending_group_code(pending_group_code),
    .running_valid(running_valid),
    .running_weight_base(running_weight_base),
    .running_group_code(running_group_code),
    .running_permutation(running_permutation),
    .running_pixel_count(running_pixel_count),
    .layer_prepare(layer_prepare),
    .layer_go(layer_go),
    .gap_valid(gap_valid),
    .gap_cycles(gap_cycles),
    .layer_start(layer_start),
    .layer_group_width(layer_group_width),
    .layer_pixel_count(layer_pixel_count),
    .layer_weight_base(layer_weight_base),
    .layer_permutation(layer_permutation),
    .layer_rotate(layer_rotate),
    .layer_source_bank(layer_source_bank)
  );

  schedule_generator u_schedule_generator (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .layer_prepare(layer_prepare),
    .layer_go(layer_go),
    .group_code(running_group_code),
    .permutation(running_permutation),
    .pixel_count(running_pixel_count),
    .result_start(result_out_start),
    .result_pixel_count(dispatch_stream_pixel_count),
    .result_read_allowed(result_read_allowed),
    .result_read_issue(result_read_issue),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_rotate(read_rotate),
    .capture_enable(capture_enable),
    .select_load(select_load),
    .select_shuffle(select_shuffle),
    .select_result(select_result),
    .select_source(select_source),
    .gather_stage4(gather_stage4),
    .result_stage4(result_stage4),
    .result_write(result_write),
    .first_issue(first_issue),
    .last_issue(last_issue),
    .layer_cycle(layer_cycle),
    .vector_issue(vector_issue)
  );

  gather_crossbar u_gather_crossbar (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .read_data(read_data),
    .capture_enable(capture_enable),
    .select_load(select_load),
    .select_shuffle(select_shuffle),
    .select_result(select_result),
    .select_source(select_source),
    .gather_stage4(gather_stage4),
    .result_stage4(result_stage4),
    .gather_data(gather_data),
    .gather_valid(gather_valid)
  );

  // stream ports
  tile_in_port u_tile_in_port (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .start(tile_in_start),
    .start_bank(dispatch_stream_bank),
    .start_pixel_count(dispatch_stream_pixel_count),
    .tile_in_valid(tile_in_valid),
    .tile_in_data(tile_in_data),
    .ready(tile_ready_q),
    .active(tile_in_active),
    .bank(tile_in_bank),
    .beat_valid(tile_beat_valid),
    .beat_partition(tile_beat_partition),
    .beat_address(tile_beat_address),
    .beat_data(tile_beat_data)
  );

  weight_load_port u_weight_load_port (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .start(load_start),
    .start_partition(dispatch_load_partition),
    .start_address(dispatch_load_address),
    .start_last_offset(dispatch_load_last_offset),
    .weight_load_valid(weight_load_valid),
    .weight_load_data(weight_load_data),
    .ready(weight_ready_q),
    .active(load_active),
    .tile_bank(tile_in_bank),
    .tile_beat_valid(tile_beat_valid),
    .tile_beat_partition(tile_beat_partition),
    .tile_beat_address(tile_beat_address),
    .tile_beat_data(tile_beat_data),
    .partition_load_credit(load_credit),
    .load_valid(load_valid),
    .load_target(load_target),
    .load_address(load_address),
    .load_data(load_data)
  );

  result_out_port u_result_out_port (
    .clk(core_top_clk),
    .rst_n(core_reset_n),
    .start(result_out_start),
    .start_bank(dispatch_stream_bank),
    .start_pixel_count(dispatch_stream_pixel_count),
    .read_issue(result_read_issue),
    .read_allowed(result_read_allowed),
    .write(result_write),
    .write_data(gather_data[0]),
    .result_out_ready(result_out_ready),
    .valid(result_valid_q),
    .data(result_out_data),
    .active(result_out_active),
    .bank(result_out_bank)
  );

  // Handshake outputs fall with the asynchronously asserted reset, not at the next clock edge.
  reset_gate u_tile_in_ready_gate (
    .handshake(tile_ready_q),
    .reset_n(core_reset_n),
    .gated(tile_in_ready)
  );

  reset_gate u_weight_load_ready_gate (
    .handshake(weight_ready_q),
    .reset_n(core_reset_n),
    .gated(weight_load_ready)
  );

  reset_gate u_result_out_valid_gate (
    .handshake(result_valid_q),
    .reset_n(core_reset_n),
    .gated(result_out_valid)
  );

  reset_gate u_apb_pready_gate (
    .handshake(apb_pready_q),
    .reset_n(apb_reset_n),
    .gated(apb_pready)
  );

  // group banks
  group_bank u_bank0 (
    .clk(column_clk[0]),
    .rst_n(partition_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[3:0]),
    .scan_out(partition_scan_out[0]),
    .load_valid(load_valid[0]),
    .load_target(load_target[0]),
    .load_address(load_address[0]),
    .load_data(load_data[0]),
    .load_credit(load_credit[0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_rotate(read_rotate[0]),
    .read_data(read_data[0]),
    .gather_valid(gather_valid[0]),
    .gather_data(gather_data[0]),
    .layer_start(layer_start[0]),
    .layer_group_width(layer_group_width[0]),
    .layer_pixel_count(layer_pixel_count[0]),
    .layer_weight_base(layer_weight_base[0]),
    .layer_permutation(layer_permutation[0]),
    .layer_rotate(layer_rotate[0]),
    .layer_source_bank(layer_source_bank[0]),
    .layer_ready(layer_ready[0]),
    .layer_done(layer_done[0])
  );

  group_bank u_bank1 (
    .clk(column_clk[0]),
    .rst_n(partition_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[7:4]),
    .scan_out(partition_scan_out[1]),
    .load_valid(load_valid[1]),
    .load_target(load_target[1]),
    .load_address(load_address[1]),
    .load_data(load_data[1]),
    .load_credit(load_credit[1]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_rotate(read_rotate[1]),
    .read_data(read_data[1]),
    .gather_valid(gather_valid[1]),
    .gather_data(gather_data[1]),
    .layer_start(layer_start[1]),
    .layer_group_width(layer_group_width[1]),
    .layer_pixel_count(layer_pixel_count[1]),
    .layer_weight_base(layer_weight_base[1]),
    .layer_permutation(layer_permutation[1]),
    .layer_rotate(layer_rotate[1]),
    .layer_source_bank(layer_source_bank[1]),
    .layer_ready(layer_ready[1]),
    .layer_done(layer_done[1])
  );

  group_bank u_bank2 (
    .clk(column_clk[1]),
    .rst_n(partition_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[11:8]),
    .scan_out(partition_scan_out[2]),
    .load_valid(load_valid[2]),
    .load_target(load_target[2]),
    .load_address(load_address[2]),
    .load_data(load_data[2]),
    .load_credit(load_credit[2]),
    .read_enable(read_enable[2]),
    .read_address(read_address[2]),
    .read_rotate(read_rotate[2]),
    .read_data(read_data[2]),
    .gather_valid(gather_valid[2]),
    .gather_data(gather_data[2]),
    .layer_start(layer_start[2]),
    .layer_group_width(layer_group_width[2]),
    .layer_pixel_count(layer_pixel_count[2]),
    .layer_weight_base(layer_weight_base[2]),
    .layer_permutation(layer_permutation[2]),
    .layer_rotate(layer_rotate[2]),
    .layer_source_bank(layer_source_bank[2]),
    .layer_ready(layer_ready[2]),
    .layer_done(layer_done[2])
  );

  group_bank u_bank3 (
    .clk(column_clk[1]),
    .rst_n(partition_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[15:12]),
    .scan_out(partition_scan_out[3]),
    .load_valid(load_valid[3]),
    .load_target(load_target[3]),
    .load_address(load_address[3]),
    .load_data(load_data[3]),
    .load_credit(load_credit[3]),
    .read_enable(read_enable[3]),
    .read_address(read_address[3]),
    .read_rotate(read_rotate[3]),
    .read_data(read_data[3]),
    .gather_valid(gather_valid[3]),
    .gather_data(gather_data[3]),
    .layer_start(layer_start[3]),
    .layer_group_width(layer_group_width[3]),
    .layer_pixel_count(layer_pixel_count[3]),
    .layer_weight_base(layer_weight_base[3]),
    .layer_permutation(layer_permutation[3]),
    .layer_rotate(layer_rotate[3]),
    .layer_source_bank(layer_source_bank[3]),
    .layer_ready(layer_ready[3]),
    .layer_done(layer_done[3])
  );

  group_bank u_bank4 (
    .clk(column_clk[2]),
    .rst_n(partition_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[19:16]),
    .scan_out(partition_scan_out[4]),
    .load_valid(load_valid[4]),
    .load_target(load_target[4]),
    .load_address(load_address[4]),
    .load_data(load_data[4]),
    .load_credit(load_credit[4]),
    .read_enable(read_enable[4]),
    .read_address(read_address[4]),
    .read_rotate(read_rotate[4]),
    .read_data(read_data[4]),
    .gather_valid(gather_valid[4]),
    .gather_data(gather_data[4]),
    .layer_start(layer_start[4]),
    .layer_group_width(layer_group_width[4]),
    .layer_pixel_count(layer_pixel_count[4]),
    .layer_weight_base(layer_weight_base[4]),
    .layer_permutation(layer_permutation[4]),
    .layer_rotate(layer_rotate[4]),
    .layer_source_bank(layer_source_bank[4]),
    .layer_ready(layer_ready[4]),
    .layer_done(layer_done[4])
  );

  group_bank u_bank5 (
    .clk(column_clk[2]),
    .rst_n(partition_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[23:20]),
    .scan_out(partition_scan_out[5]),
    .load_valid(load_valid[5]),
    .load_target(load_target[5]),
    .load_address(load_address[5]),
    .load_data(load_data[5]),
    .load_credit(load_credit[5]),
    .read_enable(read_enable[5]),
    .read_address(read_address[5]),
    .read_rotate(read_rotate[5]),
    .read_data(read_data[5]),
    .gather_valid(gather_valid[5]),
    .gather_data(gather_data[5]),
    .layer_start(layer_start[5]),
    .layer_group_width(layer_group_width[5]),
    .layer_pixel_count(layer_pixel_count[5]),
    .layer_weight_base(layer_weight_base[5]),
    .layer_permutation(layer_permutation[5]),
    .layer_rotate(layer_rotate[5]),
    .layer_source_bank(layer_source_bank[5]),
    .layer_ready(layer_ready[5]),
    .layer_done(layer_done[5])
  );

  group_bank u_bank6 (
    .clk(column_clk[3]),
    .rst_n(partition_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[27:24]),
    .scan_out(partition_scan_out[6]),
    .load_valid(load_valid[6]),
    .load_target(load_target[6]),
    .load_address(load_address[6]),
    .load_data(load_data[6]),
    .load_credit(load_credit[6]),
    .read_enable(read_enable[6]),
    .read_address(read_address[6]),
    .read_rotate(read_rotate[6]),
    .read_data(read_data[6]),
    .gather_valid(gather_valid[6]),
    .gather_data(gather_data[6]),
    .layer_start(layer_start[6]),
    .layer_group_width(layer_group_width[6]),
    .layer_pixel_count(layer_pixel_count[6]),
    .layer_weight_base(layer_weight_base[6]),
    .layer_permutation(layer_permutation[6]),
    .layer_rotate(layer_rotate[6]),
    .layer_source_bank(layer_source_bank[6]),
    .layer_ready(layer_ready[6]),
    .layer_done(layer_done[6])
  );

  group_bank u_bank7 (
    .clk(column_clk[3]),
    .rst_n(partition_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_enable_internal),
    .scan_in(scan_in[31:28]),
    .scan_out(partition_scan_out[7]),
    .load_valid(load_valid[7]),
    .load_target(load_target[7]),
    .load_address(load_address[7]),
    .load_data(load_data[7]),
    .load_credit(load_credit[7]),
    .read_enable(read_enable[7]),
    .read_address(read_address[7]),
    .read_rotate(read_rotate[7]),
    .read_data(read_data[7]),
    .gather_valid(gather_valid[7]),
    .gather_data(gather_data[7]),
    .layer_start(layer_start[7]),
    .layer_group_width(layer_group_width[7]),
    .layer_pixel_count(layer_pixel_count[7]),
    .layer_weight_base(layer_weight_base[7]),
    .layer_permutation(layer_permutation[7]),
    .layer_rotate(layer_rotate[7]),
    .layer_source_bank(layer_source_bank[7]),
    .layer_ready(layer_ready[7]),
    .layer_done(layer_done[7])
  );
endmodule

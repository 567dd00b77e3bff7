`timescale 1ns/1ps

// Self-checking testbench of the group bank partition, driven at its own ports

module group_bank_tb;

  // Bench timing
  localparam real SAMPLE_NS = 0.05;
  localparam real DRIVE_NS = 0.1;
  localparam real SETTLE_NS = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_LIMIT = 4;
  localparam int READY_LIMIT = 200;
  localparam int DONE_LIMIT = 400;
  localparam int LOAD_LIMIT = 2000;
  localparam int SCAN_SAMPLES = 32;

  // Gather pipeline, in cycles after the bench drives read_enable
  localparam int READ_DATA_DELAY = 3;
  localparam int GATHER_DELAY = 5;
  localparam int HISTORY = 8;

  localparam int PARTITIONS = 8;
  localparam int LANES = 16;
  localparam int CREDITS = 4;
  localparam int VECTOR_LIMIT = 4096;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;
  logic load_valid = 1'b0;
  logic [1:0] load_target = 2'd0;
  logic [7:0] load_address = 8'd0;
  logic [127:0] load_data = 128'd0;
  wire load_credit;
  logic read_enable = 1'b0;
  logic [7:0] read_address = 8'd0;
  logic [3:0] read_rotate = 4'd0;
  wire [127:0] read_data;
  logic gather_valid = 1'b0;
  logic [127:0] gather_data = 128'd0;
  logic layer_start = 1'b0;
  logic [1:0] layer_group_width = 2'd0;
  logic [8:0] layer_pixel_count = 9'd1;
  logic [7:0] layer_weight_base = 8'd0;
  logic layer_permutation = 1'b0;
  logic [3:0] layer_rotate = 4'd0;
  logic layer_source_bank = 1'b0;
  wire layer_ready;
  wire layer_done;

  group_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .load_valid        (load_valid),
    .load_target       (load_target),
    .load_address      (load_address),
    .load_data         (load_data),
    .load_credit       (load_credit),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_rotate       (read_rotate),
    .read_data         (read_data),
    .gather_valid      (gather_valid),
    .gather_data       (gather_data),
    .layer_start       (layer_start),
    .layer_group_width (layer_group_width),
    .layer_pixel_count (layer_pixel_count),
    .layer_weight_base (layer_weight_base),
    .layer_permutation (layer_permutation),
    .layer_rotate      (layer_rotate),
    .layer_source_bank (layer_source_bank),
    .layer_ready       (layer_ready),
    .layer_done        (layer_done)
  );

  // The partition's gather latency assertion is held off until the first reset has acted,
  // because from a random start its registered reset may read high before that.
  initial
    $assertoff;

  // Run state
  string test_name = "";
  real period_ns = 0.943;
  int failures = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (run %s, cycle %0d)", message, test_name, cycle);
    if (failures >= 10) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $error("group_bank_tb: too many failures");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    failures++;
    $display("BENCH FAIL %s (run %s, cycle %0d)", message, test_name, cycle);
    $error("group_bank_tb: %s", message);
    $finish;
  endfunction

  // Clock
  initial begin : clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #high_ns;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Bank and weight images as the partition should hold them
  logic [127:0] bank_model [2][256];
  bit bank_known [2][256];
  logic [63:0] weight_model [256];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Stored lane l goes to lane (l + amount) mod 16
  function automatic logic [127:0] rotate_lanes(logic [127:0] word, int amount);
    logic [127:0] rotated;
    for (int lane = 0; lane < LANES; lane++)
      rotated[8*((lane + amount) % LANES) +: 8] = word[8*lane +: 8];
    return rotated;
  endfunction

  // Load port driver
  // Tile beats go first. A weight beat goes only against one of the four credits, as the top sends them.
  int tile_target [$];
  int tile_address [$];
  logic [127:0] tile_data [$];
  int weight_address [$];
  logic [63:0] weight_data [$];
  int credits = CREDITS;
  int credit_pulses = 0;
  bit load_hold = 1'b0;

  always @(posedge clk) begin : load_driver
    #DRIVE_NS;
    load_valid = 1'b0;
    load_target = 2'($urandom);
    load_address = 8'($urandom);
    load_data = random_word();
    if (!load_hold) begin
      if (tile_target.size() > 0) begin
        load_valid = 1'b1;
        load_target = 2'(tile_target.pop_front());
        load_address = 8'(tile_address.pop_front());
        load_data = tile_data.pop_front();
      end
      else if (weight_address.size() > 0 && credits > 0) begin
        load_valid = 1'b1;
        load_target = 2'd2;
        load_address = 8'(weight_address.pop_front());
        load_data = {$urandom, $urandom, weight_data.pop_front()};
        credits--;
      end
    end
  end

  task automatic push_tile_beat(input int target, input int address, input logic [127:0] data);
    tile_target.push_back(target);
    tile_address.push_back(address);
    tile_data.push_back(data);
  endtask

  task automatic store_word(input bit bank, input int address, input logic [127:0] data);
    bank_model[bank][address] = data;
    bank_known[bank][address] = 1'b1;
    push_tile_beat(int'(bank), address, data);
  endtask

  task automatic store_weight(input int address, input logic [63:0] data);
    weight_model[address % 256] = data;
    weight_address.push_back(address % 256);
    weight_data.push_back(data);
  endtask

  // Monitor, sampled just after each edge
  // read_data may change only two edges after the port register took read_enable, and the
  // layer levels may fall only after layer_start or a reset.
  bit monitors_on = 1'b0;
  bit scan_gated = 1'b0;
  bit scan_reported = 1'b0;
  bit read_taken [HISTORY];
  bit start_taken [HISTORY];
  bit reset_taken [HISTORY];
  logic [127:0] last_read_data;
  logic last_ready;
  logic last_done;

  function automatic bit recent(bit taken [HISTORY], int from_back, int to_back);
    for (int back = from_back; back <= to_back; back++)
      if (taken[(cycle - back) % HISTORY])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin : monitor
    #SAMPLE_NS;
    read_taken[cycle % HISTORY] = read_enable === 1'b1;
    start_taken[cycle % HISTORY] = layer_start === 1'b1;
    reset_taken[cycle % HISTORY] = rst_n !== 1'b1;
    if (monitors_on) begin
      if (read_data !== last_read_data && !read_taken[(cycle - 2) % HISTORY])
        fail($sformatf("read_data changed without a read (%h -> %h)", last_read_data, read_data));
      if (last_ready === 1'b1 && layer_ready !== 1'b1 && !recent(start_taken, 1, 3) && !recent(reset_taken, 1, 3))
        fail("layer_ready fell without layer_start or reset");
      if (last_done === 1'b1 && layer_done !== 1'b1 && !recent(start_taken, 1, 3) && !recent(reset_taken, 1, 3))
        fail("layer_done fell without layer_start or reset");
      if (load_credit === 1'b1) begin
        credit_pulses++;
        credits++;
        if (credits > CREDITS)
          fail("load_credit pulse beyond the weight beats sent");
      end
      else if (load_credit !== 1'b0)
        fail($sformatf("load_credit %b", load_credit));
      if (scan_gated && !test_mode && scan_out !== 4'd0 && !scan_reported) begin
        scan_reported = 1'b1;
        fail($sformatf("scan_out %b with test_mode low", scan_out));
      end
    end
    last_read_data = read_data;
    last_ready = layer_ready;
    last_done = layer_done;
  end

  // Cycle steps
  // Inputs that no valid bit or layer_start qualifies get random values in every idle cycle.
  // layer_source_bank is the exception, since it must stay stable while a layer or a read-out runs.
  task automatic next_cycle();
    @(posedge clk);
    #DRIVE_NS;
    read_enable = 1'b0;
    read_address = 8'($urandom);
    read_rotate = 4'($urandom);
    gather_valid = 1'b0;
    gather_data = random_word();
    layer_start = 1'b0;
    layer_group_width = 2'($urandom);
    layer_pixel_count = 9'($urandom);
    layer_weight_base = 8'($urandom);
    layer_permutation = 1'($urandom);
    layer_rotate = 4'($urandom);
    if (!test_mode)
      scan_in = 4'($urandom);
  endtask

  task automatic idle(input int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic wait_loads(input string label);
    int waited = 0;
    while (tile_target.size() > 0 || weight_address.size() > 0 || credits != CREDITS) begin
      next_cycle();
      waited++;
      if (waited > LOAD_LIMIT)
        fatal($sformatf("%s: loads not drained after %0d cycles (%0d weight beats queued, %0d credits)",
                        label, waited, weight_address.size(), credits));
    end
    idle(3);
  endtask

  task automatic select_bank(input bit bank);
    if (layer_source_bank !== bank) begin
      layer_source_bank = bank;
      idle(2);
    end
  endtask

  // Reset
  // The reset acts at the second edge after rst_n falls, and the outputs then read
  // layer_done 1, layer_ready 0 and load_credit 0 until it is released.
  task automatic check_reset_values(input string label);
    if (layer_done !== 1'b1 || layer_ready !== 1'b0 || load_credit !== 1'b0)
      fail($sformatf("%s: layer_done %b, layer_ready %b, load_credit %b in reset", label,
                     layer_done, layer_ready, load_credit));
  endtask

  task automatic reset_partition(input string label);
    load_hold = 1'b1;
    rst_n = 1'b0;
    idle(2);
    if (monitors_on)
      check_reset_values(label);
    for (int count = 0; count < RESET_CYCLES; count++) begin
      next_cycle();
      check_reset_values(label);
    end
    credits = CREDITS;
    tile_target.delete();
    tile_address.delete();
    tile_data.delete();
    weight_address.delete();
    weight_data.delete();
    rst_n = 1'b1;
    load_hold = 1'b0;
    idle(2);
    check_reset_values({label, ", after release"});
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    idle(4);
    reset_partition("power-up reset");
    $asserton;
    monitors_on = 1'b1;
  endtask

  // Scan outputs
  // In the RTL each scan_out bit is its scan_in bit ANDed with test_mode. Stitching rewires the
  // bits to the chain ends, and then no bit follows scan_in. Either way all four chains behave
  // alike, so a mix fails.
  task automatic scan_check();
    logic [3:0] follows = 4'hF;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int sample = 0; sample < SCAN_SAMPLES; sample++) begin
      next_cycle();
      scan_in = sample < 2 ? {4{sample[0]}} : 4'($urandom);
      #SETTLE_NS;
      for (int chain = 0; chain < 4; chain++)
        if (scan_out[chain] !== scan_in[chain])
          follows[chain] = 1'b0;
    end
    if (follows != 4'h0 && follows != 4'hF)
      fail($sformatf("scan_out bits %b follow scan_in in test mode and the others do not", follows));
    scan_gated = follows == 4'hF;
    $display("scan outputs: bits following scan_in in test mode %b", follows);
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (scan_gated)
      for (int sample = 0; sample < 4; sample++) begin
        next_cycle();
        #SETTLE_NS;
        if (scan_out !== 4'd0)
          fail($sformatf("scan_out %b for scan_in %b just after test_mode fell", scan_out, scan_in));
      end
  endtask

  // Read port
  // read_data carries the stored word rotated by read_rotate two edges after the port
  // register takes read_enable, that is three cycles after the bench drives it.
  task automatic read_words(input bit bank, input int first, input int count, input int gap_pct,
                            input string label);
    int planned_address [HISTORY];
    int planned_rotate [HISTORY];
    bit planned [HISTORY];
    int issued = 0;
    int checked = 0;
    int mismatches = 0;
    int slot;
    logic [127:0] expected;
    select_bank(bank);
    for (int index = 0; index < HISTORY; index++)
      planned[index] = 1'b0;
    while (checked < count) begin
      next_cycle();
      slot = int'((cycle - READ_DATA_DELAY) % HISTORY);
      if (planned[slot]) begin
        expected = rotate_lanes(bank_model[bank][planned_address[slot]], planned_rotate[slot]);
        if (read_data !== expected) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: bank %0d word %0d rotated by %0d: expected %h, got %h", label, bank,
                           planned_address[slot], planned_rotate[slot], expected, read_data));
        end
        checked++;
      end
      planned[cycle % HISTORY] = 1'b0;
      if (issued < count && $urandom_range(99) >= gap_pct) begin
        planned_address[cycle % HISTORY] = (first + issued) % 256;
        planned_rotate[cycle % HISTORY] = $urandom_range(LANES - 1);
        planned[cycle % HISTORY] = 1'b1;
        read_enable = 1'b1;
        read_address = 8'((first + issued) % 256);
        read_rotate = 4'(planned_rotate[cycle % HISTORY]);
        issued++;
      end
    end
    $display("%s: bank %0d read at %0d addresses, %0d wrong", label, bank, count, mismatches);
  endtask

  // Layer arithmetic, as the specification states it
  logic [127:0] source_word [PARTITIONS][256];
  logic [127:0] expected_word [256];
  int block_sizes [$];
  int ready_cycles = -1;

  function automatic logic [7:0] requantize(longint accumulator, longint scale, int shift);
    longint wrapped;
    longint product;
    longint magnitude;
    longint rounded;
    wrapped = accumulator & 64'hFF_FFFF;
    if (wrapped >= 64'sh80_0000)
      wrapped -= 64'sh100_0000;
    product = wrapped * scale;
    if (shift == 0)
      rounded = product;
    else begin
      magnitude = product < 0 ? -product : product;
      rounded = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
      if (product < 0)
        rounded = -rounded;
    end
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return 8'(rounded);
  endfunction

  // Local input channel m of destination j: channel 16j+m as stored, or under the shuffle
  // original channel 16s+2j+b for m = 8b+s
  function automatic logic [7:0] input_channel(int position, bit shuffle, int pixel, int channel);
    int source;
    int half;
    if (!shuffle)
      return source_word[position][pixel][8*channel +: 8];
    source = channel % 8;
    half = channel / 8;
    return source_word[source][pixel][8*(2*position + half) +: 8];
  endfunction

  function automatic logic [127:0] layer_output(int group_code, int base, int position, bit shuffle, int pixel);
    int width;
    int group;
    int slot;
    int lane;
    longint accumulator;
    logic [63:0] parameter_value;
    logic [127:0] weight_set;
    logic [127:0] word;
    width = 2 << group_code;
    for (int channel = 0; channel < LANES; channel++) begin
      group = channel / width;
      slot = channel % width;
      parameter_value = weight_model[(base + channel) % 256];
      weight_set = {weight_model[(base + 17 + 2 * slot) % 256], weight_model[(base + 16 + 2 * slot) % 256]};
      accumulator = longint'($signed(parameter_value[23:0]));
      for (int input_index = 0; input_index < width; input_index++) begin
        lane = group * width + input_index;
        accumulator += longint'($signed(weight_set[8*lane +: 8])) *
                       longint'($signed(input_channel(position, shuffle, pixel, lane)));
      end
      word[8*channel +: 8] = requantize(accumulator, longint'(parameter_value[39:24]), int'(parameter_value[44:40]));
    end
    return word;
  endfunction

  // Crossbar output for destination j: lane l comes from lane l of source (l div 2 - j) mod 8,
  // whose read word is rotated by 2s. The partition's own lanes come from its read_data.
  function automatic logic [127:0] crossbar_word(int position, bit shuffle, int pixel, logic [127:0] own_read);
    logic [127:0] word;
    logic [127:0] rotated;
    int source;
    if (!shuffle)
      return own_read;
    for (int lane = 0; lane < LANES; lane++) begin
      source = (lane / 2 - position + PARTITIONS) % PARTITIONS;
      rotated = source == position ? own_read : rotate_lanes(source_word[source][pixel], 2 * source);
      word[8*lane +: 8] = rotated[8*lane +: 8];
    end
    return word;
  endfunction

  // Blocks of 8 pixels, with the last 8+r split into halves when P > 8
  function automatic void plan_blocks(int pixels);
    int rest;
    block_sizes.delete();
    if (pixels <= 8) begin
      block_sizes.push_back(pixels);
      return;
    end
    rest = pixels % 8;
    for (int count = 0; count < (rest == 0 ? pixels / 8 : pixels / 8 - 1); count++)
      block_sizes.push_back(8);
    if (rest != 0) begin
      block_sizes.push_back((8 + rest + 1) / 2);
      block_sizes.push_back((8 + rest) / 2);
    end
  endfunction

  // Parameter word: bias [23:0], scale [39:24], shift [44:40], the rest zero
  // Most words take a shift that brings a typical accumulator of the width into the middle of
  // the output range, so that few outputs saturate. The others test wrapping and saturation.
  function automatic logic [63:0] parameter_word(int group_code);
    int root_width_tenths [4] = '{14, 20, 28, 40};
    logic [23:0] bias;
    logic [15:0] scale;
    logic [4:0] shift;
    longint typical;
    case ($urandom_range(9))
      0: begin
        bias = 24'($urandom);
        scale = 16'($urandom);
        shift = 5'($urandom);
      end
      1: begin
        bias = 24'($urandom_range(4000)) - 24'd2000;
        scale = 16'($urandom_range(3, 1));
        shift = 5'd0;
      end
      default: begin
        bias = 24'($urandom_range(8191)) - 24'd4096;
        scale = 16'($urandom_range(1023, 1));
        typical = (longint'(550 * root_width_tenths[group_code]) + 2400) * longint'(scale);
        shift = 5'($clog2(typical / 48) + $urandom_range(2) - 1);
      end
    endcase
    return {19'd0, shift, scale, bias};
  endfunction

  task automatic store_layer_image(input int base, input int group_code);
    for (int channel = 0; channel < LANES; channel++)
      store_weight(base + channel, parameter_word(group_code));
    for (int word = 0; word < 2 * (2 << group_code); word++)
      store_weight(base + 16 + word, {$urandom, $urandom});
  endtask

  task automatic store_tile(input bit bank, input int pixels);
    for (int pixel = 0; pixel < pixels; pixel++)
      store_word(bank, pixel, random_word());
  endtask

  // Layer
  // The fields are driven only in the layer_start cycle and take random values in every other
  // cycle, so the partition must run on the fields it took at layer_start. Reads of the source
  // bank come back through an emulated crossbar and reach gather_data five cycles after the
  // read was driven, as the gather pipeline places the partition's input register. With
  // abort_after at 0 or more, rst_n falls once that many vectors have been driven.
  task automatic run_layer(input int group_code, input int pixels, input int base, input bit shuffle,
                           input int position, input bit source, input int gap_pct, input string label,
                           input int abort_after = -1);
    int width;
    int total;
    int issued = 0;
    int gathered = 0;
    int vector_pixel [$];
    logic [127:0] loop_word [VECTOR_LIMIT];
    int issued_vector [HISTORY];
    int slot;
    int vector;
    int rotate;
    int waited;
    int start_cycle;
    int mismatches = 0;
    longint last_issue = -10;
    longint last_gather_cycle;
    logic [127:0] expected;

    width = 2 << group_code;
    rotate = shuffle ? 2 * position : 0;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      if (!bank_known[source][pixel])
        fatal($sformatf("%s: source word %0d not loaded", label, pixel));
      for (int partition = 0; partition < PARTITIONS; partition++)
        source_word[partition][pixel] = partition == position ? bank_model[source][pixel] : random_word();
    end
    for (int pixel = 0; pixel < pixels; pixel++)
      expected_word[pixel] = layer_output(group_code, base, position, shuffle, pixel);

    // Schedule: slots 0 to g-1 of each block, pixels of the block in each slot
    plan_blocks(pixels);
    begin
      int block_start = 0;
      foreach (block_sizes[block]) begin
        for (int slot_index = 0; slot_index < width; slot_index++)
          for (int pixel = block_start; pixel < block_start + block_sizes[block]; pixel++)
            vector_pixel.push_back(pixel);
        block_start += block_sizes[block];
      end
    end
    total = vector_pixel.size();

    // Start and preparation
    select_bank(source);
    next_cycle();
    layer_start = 1'b1;
    layer_group_width = 2'(group_code);
    layer_pixel_count = 9'(pixels);
    layer_weight_base = 8'(base);
    layer_permutation = shuffle;
    layer_rotate = 4'(rotate);
    start_cycle = int'(cycle);
    waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > CLEAR_LIMIT)
        fatal($sformatf("%s: layer_start did not clear layer_ready %b and layer_done %b", label,
                        layer_ready, layer_done));
    end while (layer_ready !== 1'b0 || layer_done !== 1'b0);
    do begin
      next_cycle();
      if (int'(cycle) - start_cycle > READY_LIMIT)
        fatal($sformatf("%s: no layer_ready %0d cycles after layer_start", label, READY_LIMIT));
      if (layer_done !== 1'b0)
        fail($sformatf("%s: layer_done %b during preparation", label, layer_done));
    end while (layer_ready !== 1'b1);
    if (ready_cycles < 0)
      ready_cycles = int'(cycle) - start_cycle;
    else if (int'(cycle) - start_cycle != ready_cycles)
      fail($sformatf("%s: layer_ready %0d cycles after layer_start, %0d in the first layer", label,
                     int'(cycle) - start_cycle, ready_cycles));

    // Gather
    for (int index = 0; index < HISTORY; index++)
      issued_vector[index] = -1;
    while (gathered < total) begin
      next_cycle();
      if (layer_done !== 1'b0)
        fail($sformatf("%s: layer_done %b after %0d of %0d vectors", label, layer_done, gathered, total));
      slot = int'((cycle - READ_DATA_DELAY) % HISTORY);
      vector = issued_vector[slot];
      if (vector >= 0) begin
        loop_word[vector] = read_data;
        expected = rotate_lanes(bank_model[source][vector_pixel[vector]], rotate);
        if (read_data !== expected) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: vector %0d, read of word %0d: expected %h, got %h", label, vector,
                           vector_pixel[vector], expected, read_data));
        end
      end
      slot = int'((cycle - GATHER_DELAY) % HISTORY);
      vector = issued_vector[slot];
      if (vector >= 0) begin
        gather_valid = 1'b1;
        gather_data = crossbar_word(position, shuffle, vector_pixel[vector], loop_word[vector]);
        gathered++;
      end
      issued_vector[cycle % HISTORY] = -1;

      // A layer of one pixel leaves an idle cycle after each vector
      if (issued < total && !(pixels == 1 && last_issue == cycle - 1) && $urandom_range(99) >= gap_pct) begin
        issued_vector[cycle % HISTORY] = issued;
        read_enable = 1'b1;
        read_address = 8'(vector_pixel[issued]);
        read_rotate = 4'(rotate);
        last_issue = cycle;
        issued++;
      end

      if (gathered == abort_after) begin
        for (int pixel = 0; pixel < pixels; pixel++)
          bank_known[!source][pixel] = 1'b0;
        mid_layer_reset(label);
        return;
      end
    end
    last_gather_cycle = cycle;

    // Completion
    while (layer_done !== 1'b1) begin
      next_cycle();
      if (cycle - last_gather_cycle > DONE_LIMIT)
        fatal($sformatf("%s: no layer_done %0d cycles after the last vector", label, DONE_LIMIT));
      if (layer_ready !== 1'b1)
        fail($sformatf("%s: layer_ready %b while the layer runs", label, layer_ready));
    end
    $display("%s: g=%0d P=%0d W=%0d %0s at position %0d, bank %0d to %0d: %0d vectors, ready %0d cycles after layer_start, done %0d after the last vector",
             label, width, pixels, base, shuffle ? "shuffle" : "identity", position, source, !source, total,
             ready_cycles, cycle - last_gather_cycle);
    for (int pixel = 0; pixel < pixels; pixel++) begin
      bank_model[!source][pixel] = expected_word[pixel];
      bank_known[!source][pixel] = 1'b1;
    end
    read_words(!source, 0, pixels, 25, {label, " output"});
  endtask

  task automatic mid_layer_reset(input string label);
    rst_n = 1'b0;
    load_hold = 1'b1;
    next_cycle();
    if (layer_done !== 1'b0 || layer_ready !== 1'b1)
      fail($sformatf("%s: layer_done %b, layer_ready %b one edge after rst_n fell, before the reset acts",
                     label, layer_done, layer_ready));
    next_cycle();
    check_reset_values({label, ", second edge after rst_n fell"});
    reset_partition({label, " reset"});
    $display("%s: reset in the middle of the layer", label);
  endtask

  // Runs
  task automatic ports_run();
    int address;
    logic [127:0] kept;
    int pulses;

    // Activation banks through the load port and the read port
    for (int index = 0; index < 24; index++) begin
      store_word(1'b0, 200 + index, random_word());
      store_word(1'b1, 60 + index, random_word());
    end
    wait_loads("bank loads");
    read_words(1'b0, 200, 24, 0, "bank A back to back");
    read_words(1'b1, 60, 24, 0, "bank B back to back");
    read_words(1'b0, 200, 24, 60, "bank A with gaps");
    read_words(1'b1, 60, 24, 60, "bank B with gaps");

    // Test mode holds the macros disabled: a bank beat writes nothing and the weight-write
    // FIFO does not drain until test_mode falls
    address = 205;
    kept = bank_model[0][address];
    test_mode = 1'b1;
    scan_en = 1'b0;
    idle(2);
    pulses = credit_pulses;
    push_tile_beat(0, address, ~kept);
    store_weight(130, parameter_word(0));
    store_weight(131, parameter_word(0));
    idle(20);
    if (credit_pulses != pulses)
      fail($sformatf("%0d load_credit pulses in test mode", credit_pulses - pulses));
    if (credits != CREDITS - 2)
      fail($sformatf("%0d credits held in test mode, expected %0d", credits, CREDITS - 2));
    test_mode = 1'b0;
    wait_loads("weight beats after test mode");
    if (credit_pulses != pulses + 2)
      fail($sformatf("%0d load_credit pulses after test mode, expected 2", credit_pulses - pulses));
    read_words(1'b0, address, 1, 0, "bank A after a beat in test mode");

    // A layer that uses the two weight words loaded in test mode
    store_tile(1'b0, 5);
    for (int word = 0; word < 20; word++)
      if (120 + word != 130 && 120 + word != 131)
        store_weight(120 + word, word < 16 ? parameter_word(0) : {$urandom, $urandom});
    wait_loads("layer image");
    run_layer(0, 5, 120, 1'b1, 5, 1'b0, 20, "ports layer");
  endtask

  task automatic identity_run();
    int group_code;
    int base;
    int pixels [5] = '{1, 9, 3, 17, 16};
    bit source;
    for (int layer = 0; layer < 5; layer++) begin
      group_code = (layer + 1) % 4;
      base = layer == 3 ? 240 : 48 * layer;
      source = layer[0];
      store_tile(source, pixels[layer]);
      store_layer_image(base, group_code);
      wait_loads("identity loads");
      run_layer(group_code, pixels[layer], base, 1'b0, $urandom_range(7), source, layer * 10,
                $sformatf("identity layer %0d", layer));
    end
  endtask

  task automatic shuffle_run();
    int group_codes [4] = '{3, 0, 1, 2};
    int pixels [4] = '{8, 12, 2, 25};
    int positions [4] = '{3, 7, 0, 6};
    int base;
    for (int layer = 0; layer < 4; layer++) begin
      base = 250 - 60 * layer;
      store_tile(layer[0], pixels[layer]);
      store_layer_image(base, group_codes[layer]);
      wait_loads("shuffle loads");
      run_layer(group_codes[layer], pixels[layer], base, 1'b1, positions[layer], layer[0], 15,
                $sformatf("shuffle layer %0d", layer));
    end
  endtask

  // Each layer reads the bank that the previous one wrote, and the next image is loaded
  // while a layer runs, through the FIFO in the cycles without sequencer reads.
  task automatic layer_with_loads(input int group_code, input int pixels, input int base, input bit shuffle,
                                  input int position, input bit source, input int next_base, input int next_code,
                                  input string label);
    store_layer_image(next_base, next_code);
    run_layer(group_code, pixels, base, shuffle, position, source, 10, label);
    wait_loads({label, " image loads"});
  endtask

  task automatic chain_run();
    int position = 4;
    store_tile(1'b1, 20);
    store_layer_image(0, 2);
    wait_loads("chain loads");
    layer_with_loads(2, 20, 0, 1'b1, position, 1'b1, 40, 1, "chain layer 0");
    layer_with_loads(1, 20, 40, 1'b0, position, 1'b0, 80, 0, "chain layer 1");
    layer_with_loads(0, 20, 80, 1'b1, position, 1'b1, 120, 3, "chain layer 2");
    run_layer(3, 20, 120, 1'b0, position, 1'b0, 10, "chain layer 3");
  endtask

  // A reset in the middle of a layer leaves the banks' contents, so the same layer runs again
  // from the same source. Entries waiting in the weight-write FIFO at a reset are lost: they
  // are held there by test mode, and the layer afterwards must still see the old words.
  task automatic reset_run();
    int pulses;
    store_tile(1'b0, 16);
    store_layer_image(64, 2);
    wait_loads("reset loads");
    run_layer(2, 16, 64, 1'b1, 2, 1'b0, 10, "interrupted layer", 40);

    test_mode = 1'b1;
    scan_en = 1'b0;
    idle(2);
    pulses = credit_pulses;
    weight_address.push_back(64);
    weight_data.push_back(~weight_model[64]);
    weight_address.push_back(64 + 16);
    weight_data.push_back(~weight_model[64 + 16]);
    idle(10);
    reset_partition("reset with the FIFO held");
    test_mode = 1'b0;
    idle(20);
    if (credit_pulses != pulses)
      fail($sformatf("%0d load_credit pulses for weight beats lost in a reset", credit_pulses - pulses));
    run_layer(2, 16, 64, 1'b1, 2, 1'b0, 10, "layer after reset");
    store_weight(64 + 17, {$urandom, $urandom});
    wait_loads("weight beat after reset");
    run_layer(2, 16, 64, 1'b0, 2, 1'b1, 30, "layer after a reset, reversed");
  endtask

  // Watchdog
  initial begin : watchdog
    #100000.0;
    fatal("watchdog: run still going after 100 us");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ports";
    idle(2);
    scan_check();
    power_up();
    case (test_name)
      "ports":
        ports_run();
      "identity":
        identity_run();
      "shuffle":
        shuffle_run();
      "chain":
        chain_run();
      "reset":
        reset_run();
      default:
        fatal($sformatf("unknown run %s", test_name));
    endcase
    idle(10);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("group_bank_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule

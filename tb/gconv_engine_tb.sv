`timescale 1ns/1ps

// Self-checking top-level testbench of the grouped-convolution engine

module gconv_engine_tb;

  // Case array limits
  localparam int COMMAND_LIMIT = 1024;
  localparam int TILE_LIMIT = 16384;
  localparam int WEIGHT_LIMIT = 8192;
  localparam int RESULT_LIMIT = 16384;
  localparam int SIZE_WORDS = 7;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_PERF_CONTROL = 12'h00C;
  localparam logic [11:0] ADDRESS_PERF_BUSY = 12'h010;
  localparam logic [11:0] ADDRESS_PERF_LAYER = 12'h014;
  localparam logic [11:0] ADDRESS_PERF_VECTORS = 12'h018;
  localparam logic [11:0] ADDRESS_PERF_SWAP_MAX = 12'h01C;
  localparam logic [11:0] ADDRESS_PERF_SWAP_TOTAL = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4743_0100;
  localparam int QUEUE_DEPTH = 16;

  // Bench timing
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real CORE_STROBE_NS = 0.05;
  localparam real CORE_RESET_AT_NS = 0.25;
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real APB_STROBE_NS = 0.5;
  localparam real APB_SETTLE_NS = APB_HALF_NS - APB_STROBE_NS;
  localparam real TEST_HALF_NS = 1.25;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int RESET_ACCESS_WAIT_LIMIT = 5;
  localparam int ANSWER_WAIT_MIN = 4;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tile_in_valid = 1'b0;
  wire tile_in_ready;
  logic [127:0] tile_in_data = 128'd0;
  wire result_out_valid;
  logic result_out_ready = 1'b0;
  wire [127:0] result_out_data;
  logic weight_load_valid = 1'b0;
  wire weight_load_ready;
  logic [63:0] weight_load_data = 64'd0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = 32'd0;
  wire [31:0] scan_out;
  wire scan_phase0;

  gconv_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .tile_in_valid     (tile_in_valid),
    .tile_in_ready     (tile_in_ready),
    .tile_in_data      (tile_in_data),
    .result_out_valid  (result_out_valid),
    .result_out_ready  (result_out_ready),
    .result_out_data   (result_out_data),
    .weight_load_valid (weight_load_valid),
    .weight_load_ready (weight_load_ready),
    .weight_load_data  (weight_load_data),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_phase0       (scan_phase0)
  );

  // The gather latency (bank read to operand staging, at most 6 cycles) is not visible at the
  // top's ports. It is checked by the concurrent assertion in the partition RTL, which fires in
  // every run of this bench. Assertions are held off until the power-up reset has reached the
  // partitions, because from a random start their registered reset may read high before that.
  initial
    $assertoff;

  // Run state
  string test_name = "";
  real period_ns = 0.943;
  int failures = 0;
  bit monitors_on = 1'b0;
  bit scan_noise = 1'b0;
  longint core_cycles = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (run %s, %0.3f ns)", message, test_name, $realtime);
    if (failures >= 10) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $error("gconv_engine_tb: too many failures");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    failures++;
    $display("BENCH FAIL %s (run %s, %0.3f ns)", message, test_name, $realtime);
    $error("gconv_engine_tb: %s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s (%0.3f ns)", message, $realtime);
  endfunction

  // Clocks
  real core_high_ns;
  real core_low_ns;
  real core_settle_ns;
  logic core_strobe = 1'b0;
  logic apb_strobe = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_settle_ns = core_low_ns - CORE_STROBE_NS;
    forever begin
      #core_settle_ns;
      core_strobe = 1'b1;
      #CORE_STROBE_NS;
      core_clk = 1'b1;
      core_strobe = 1'b0;
      #core_high_ns;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // The APB clock starts 1.3 ns late so that its edges stay clear of the core edges
  initial begin : apb_clock
    #1.3;
    forever begin
      #APB_SETTLE_NS;
      apb_strobe = 1'b1;
      #APB_STROBE_NS;
      apb_clk = 1'b1;
      apb_strobe = 1'b0;
      #APB_HALF_NS;
      apb_clk = 1'b0;
    end
  end

  // test_clk runs in the workload run with test_mode low, and in the scan_clocks run while it enters
  // and leaves test mode. It stops low.
  bit test_clock_run = 1'b0;

  initial begin : test_clock
    if ($test$plusargs("test=workload"))
      test_clock_run = 1'b1;
    forever begin
      wait (test_clock_run);
      #TEST_HALF_NS;
      test_clk = 1'b1;
      #TEST_HALF_NS;
      test_clk = 1'b0;
    end
  end

  // Stream state
  logic [127:0] tile_beats [TILE_LIMIT];
  logic [63:0] weight_beats [WEIGHT_LIMIT];
  logic [127:0] result_beats [RESULT_LIMIT];
  int tile_total = 0;
  int tile_sent = 0;
  int tile_allowed = 0;
  int tile_gap_pct = 0;
  longint tile_first_cycle = 0;
  longint tile_last_cycle = 0;
  int weight_total = 0;
  int weight_sent = 0;
  int weight_allowed = 0;
  int weight_gap_pct = 0;
  longint weight_first_cycle = 0;
  longint weight_last_cycle = 0;
  int result_total = 0;
  int result_received = 0;
  int result_allowed = 0;
  int result_ready_pct = 100;
  longint result_first_cycle = 0;
  longint result_last_cycle = 0;
  bit tile_fire = 1'b0;
  bit weight_fire = 1'b0;
  bit result_fire = 1'b0;
  bit tile_stalled = 1'b0;
  bit weight_stalled = 1'b0;
  bit result_stalled = 1'b0;
  logic [127:0] tile_held = 128'd0;
  logic [63:0] weight_held = 64'd0;
  logic [127:0] result_held = 128'd0;
  bit quiet_reported = 1'b0;
  longint tile_ready_first_cycle = -1;

  // With result_tally set, wrong result beats are counted for the caller instead of failed one by one
  bit result_tally = 1'b0;
  int result_mismatches = 0;
  int result_first_mismatch = -1;
  logic [127:0] result_first_data = 128'd0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Stream monitor, sampled just before each core edge
  always @(posedge core_strobe) begin : stream_monitor
    tile_fire = tile_in_valid && tile_in_ready;
    weight_fire = weight_load_valid && weight_load_ready;
    result_fire = result_out_valid && result_out_ready;
    if (monitors_on) begin
      if (!quiet_reported && (scan_out !== 32'd0 || scan_phase0 !== 1'b0)) begin
        quiet_reported = 1'b1;
        fail($sformatf("scan_out %h / scan_phase0 %b not held low with test_mode low", scan_out, scan_phase0));
      end
      if (!core_rst_n && (tile_in_ready || weight_load_ready || result_out_valid))
        fail("handshake output high while core_rst_n is low");
      if (tile_in_ready && tile_ready_first_cycle < 0)
        tile_ready_first_cycle = core_cycles;

      // valid/ready rules
      if (tile_stalled && (!tile_in_valid || tile_in_data !== tile_held))
        fail("tile-in beat dropped or changed while stalled");
      if (weight_stalled && (!weight_load_valid || weight_load_data !== weight_held))
        fail("weight-load beat dropped or changed while stalled");
      if (result_stalled && !result_out_valid)
        fail("result_out_valid withdrawn without a transfer");
      if (result_stalled && result_out_valid && result_out_data !== result_held)
        fail($sformatf("result_out_data changed while stalled: %h -> %h", result_held, result_out_data));

      // transfers
      if (tile_fire) begin
        if (tile_sent >= tile_allowed)
          fail($sformatf("tile-in beat %0d accepted beyond the TILE_IN commands pushed", tile_sent));
        if (tile_sent == 0)
          tile_first_cycle = core_cycles;
        tile_sent++;
        tile_last_cycle = core_cycles;
      end
      if (weight_fire) begin
        if (weight_sent >= weight_allowed)
          fail($sformatf("weight-load beat %0d accepted beyond the LOAD commands pushed", weight_sent));
        if (weight_sent == 0)
          weight_first_cycle = core_cycles;
        weight_sent++;
        weight_last_cycle = core_cycles;
      end
      if (result_fire) begin
        if (result_received >= result_allowed)
          fail($sformatf("result-out beat %0d sent beyond the RESULT_OUT commands pushed", result_received));
        else if (result_received >= result_total)
          fail($sformatf("result-out beat %0d not expected by the case", result_received));
        else if (result_out_data !== result_beats[result_received]) begin
          if (result_tally) begin
            if (result_mismatches == 0) begin
              result_first_mismatch = result_received;
              result_first_data = result_out_data;
            end
            result_mismatches++;
          end
          else
            fail($sformatf("result-out beat %0d (partition %0d, word %0d): expected %h, got %h",
                           result_received, result_received % 8, result_received / 8,
                           result_beats[result_received], result_out_data));
        end
        if (result_received == 0)
          result_first_cycle = core_cycles;
        result_received++;
        result_last_cycle = core_cycles;
      end
    end
    tile_stalled = tile_in_valid && !tile_in_ready && core_rst_n;
    weight_stalled = weight_load_valid && !weight_load_ready && core_rst_n;
    result_stalled = result_out_valid && !result_out_ready && core_rst_n;
    tile_held = tile_in_data;
    weight_held = weight_load_data;
    result_held = result_out_data;
  end

  // A core reset drops stalled beats legally
  always @(negedge core_rst_n) begin
    tile_stalled = 1'b0;
    weight_stalled = 1'b0;
    result_stalled = 1'b0;
  end

  // Stream drivers, changed just after each core edge
  always @(posedge core_clk) begin : stream_driver
    #CORE_DRIVE_NS;
    if (!(tile_in_valid && !tile_fire)) begin
      if (tile_sent < tile_total && $urandom_range(99) >= tile_gap_pct) begin
        tile_in_valid = 1'b1;
        tile_in_data = tile_beats[tile_sent];
      end
      else begin
        tile_in_valid = 1'b0;
        tile_in_data = random_word();
      end
    end
    if (!(weight_load_valid && !weight_fire)) begin
      if (weight_sent < weight_total && $urandom_range(99) >= weight_gap_pct) begin
        weight_load_valid = 1'b1;
        weight_load_data = weight_beats[weight_sent];
      end
      else begin
        weight_load_valid = 1'b0;
        weight_load_data = 64'(random_word());
      end
    end
    result_out_ready = $urandom_range(99) < result_ready_pct;
    if (scan_noise)
      scan_in = $urandom;
  end

  // Reset edges of the handshake outputs
  realtime tile_ready_fall = -1.0;
  realtime weight_ready_fall = -1.0;
  realtime result_valid_fall = -1.0;
  realtime pready_fall = -1.0;

  always @(negedge tile_in_ready)
    tile_ready_fall = $realtime;
  always @(negedge weight_load_ready)
    weight_ready_fall = $realtime;
  always @(negedge result_out_valid)
    result_valid_fall = $realtime;
  always @(negedge apb_pready)
    pready_fall = $realtime;

  always @(posedge apb_strobe)
    if (monitors_on && !apb_rst_n && apb_pready)
      fail("apb_pready high while apb_rst_n is low");

  // Stream control
  task automatic stream_clear();
    @(posedge core_clk);
    #CORE_RESET_AT_NS;
    tile_total = 0;
    tile_sent = 0;
    tile_allowed = 0;
    tile_in_valid = 1'b0;
    tile_stalled = 1'b0;
    tile_fire = 1'b0;
    weight_total = 0;
    weight_sent = 0;
    weight_allowed = 0;
    weight_load_valid = 1'b0;
    weight_stalled = 1'b0;
    weight_fire = 1'b0;
    result_total = 0;
    result_received = 0;
    result_allowed = 0;
    result_stalled = 1'b0;
    result_fire = 1'b0;
  endtask

  function automatic bit streams_complete();
    return tile_sent == tile_total && weight_sent == weight_total && result_received == result_total;
  endfunction

  // APB3 master
  int last_apb_waits = 0;
  int answer_waits_min = APB_WAIT_LIMIT;
  int answer_waits_max = 0;
  longint access_cycle = 0;
  longint ready_cycle = 0;

  // The request rises at the first edge of the access phase, and the core's acknowledge then
  // crosses two apb_clk flops before pready is registered. An answer therefore takes at least
  // four wait states at any clock ratio. Accesses cut short by a core reset end with PSLVERR.
  function automatic void check_answer_waits(bit error, int waits, logic [11:0] address);
    if (error)
      return;
    if (waits < answer_waits_min)
      answer_waits_min = waits;
    if (waits > answer_waits_max)
      answer_waits_max = waits;
    if (waits < ANSWER_WAIT_MIN)
      fail($sformatf("access to %h answered after %0d wait states, before the core's answer could cross", address, waits));
  endfunction

  // Setup phase
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
  endtask

  // Access phase, from penable to the apb_clk edge that takes pready
  task automatic apb_access_phase(input string label, input logic [11:0] address, output logic [31:0] read_data,
                                  output bit error, output int waits);
    apb_penable = 1'b1;
    access_cycle = core_cycles;
    waits = 0;
    forever begin
      @(posedge apb_strobe);
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fatal($sformatf("%s got no pready in %0d cycles", label, waits));
    end
    ready_cycle = core_cycles;
    read_data = apb_prdata;
    error = apb_pslverr;
    check_answer_waits(error, waits, address);
    @(posedge apb_clk);
    #APB_DRIVE_NS;
  endtask

  task automatic apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
  endtask

  function automatic string apb_label(bit write, logic [11:0] address);
    return $sformatf("APB %s of %h", write ? "write" : "read", address);
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit start_now = 1'b0,
                            input string label = "");
    int waits;
    if (!start_now) begin
      @(posedge apb_clk);
      #APB_DRIVE_NS;
    end
    apb_setup(write, address, data);
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_access_phase(label == "" ? apb_label(write, address) : label, address, read_data, error, waits);
    last_apb_waits = waits;
    apb_release();
  endtask

  // Transfers with no idle cycle between them: psel stays high into the next setup phase
  task automatic apb_back_to_back(input int count, input bit write [8], input logic [11:0] address [8],
                                  input logic [31:0] data [8], output logic [31:0] read_data [8],
                                  output bit error [8]);
    int waits;
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    for (int index = 0; index < count; index++) begin
      apb_setup(write[index], address[index], data[index]);
      @(posedge apb_clk);
      #APB_DRIVE_NS;
      apb_access_phase($sformatf("back-to-back transfer %0d", index), address[index], read_data[index],
                       error[index], waits);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with PSLVERR", value, address));
  endtask

  function automatic void check_status(logic [31:0] status);
    bit any_active;
    any_active = status[1] || status[2] || status[3] || status[4] || status[12:8] != 5'd0;
    if (status[31:13] != 19'd0 || status[7:5] != 3'd0 || status[12:8] > 5'd16)
      fail($sformatf("STATUS %h has reserved bits set or a queue level above 16", status));
    if (any_active && !status[0])
      fail($sformatf("STATUS %h shows activity with busy low", status));
  endfunction

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDRESS_STATUS, status);
    check_status(status);
  endtask

  // Commands
  function automatic bit pixel_count_valid(logic [8:0] pixels);
    return pixels >= 9'd1 && pixels <= 9'd256;
  endfunction

  function automatic void account_command(logic [31:0] command, int sign);
    case (command[31:30])
      2'b00: weight_allowed += sign * (int'(command[17:10]) + 1);
      2'b01: if (pixel_count_valid(command[16:8])) tile_allowed += sign * 8 * int'(command[16:8]);
      2'b11: if (pixel_count_valid(command[16:8])) result_allowed += sign * 8 * int'(command[16:8]);
      default: ;
    endcase
  endfunction

  task automatic push_command(input logic [31:0] command, output bit error);
    logic [31:0] unused;
    account_command(command, 1);
    apb_access(1'b1, ADDRESS_COMMAND, command, unused, error);
    if (error)
      account_command(command, -1);
  endtask

  function automatic logic [31:0] load_command(int partition, int address, int words);
    return {2'b00, 3'(partition), 8'(address), 1'b0, 8'(words - 1), 10'd0};
  endfunction

  function automatic logic [31:0] tile_in_command(int bank, int pixels);
    return {2'b01, 13'd0, 9'(pixels), 7'd0, 1'(bank)};
  endfunction

  function automatic logic [31:0] result_out_command(int bank, int pixels);
    return {2'b11, 13'd0, 9'(pixels), 7'd0, 1'(bank)};
  endfunction

  function automatic logic [31:0] layer_command(int width_code, int shuffle, int source, int base, int pixels);
    return {2'b10, 9'd0, 9'(pixels), 8'(base), 1'(source), 1'(shuffle), 2'(width_code)};
  endfunction

  // Cases
  logic [31:0] case_commands [COMMAND_LIMIT];
  logic [31:0] case_sizes [SIZE_WORDS];
  int case_command_count = 0;
  int case_layer_count = 0;
  int case_last_layer = -1;
  int case_swap_count = 0;

  // Fill value that shows a word the case files did not provide
  localparam logic [127:0] UNREAD = 128'h5A3C_A5C3_5A3C_A5C3_5A3C_A5C3_5A3C_A5C3;

  task automatic load_case(string name);
    string base;
    longint tile_count;
    longint weight_count;
    longint result_count;
    longint vectors;
    longint cycles_low;
    longint cycles_high;
    logic [31:0] command;
    logic [1:0] bank_streamed [2];
    bit chained;
    int pixels;
    int width;
    base = {"tests/cases/", name};
    foreach (case_sizes[i])
      case_sizes[i] = 32'hFFFF_FFFF;
    foreach (case_commands[i])
      case_commands[i] = 32'hFFFF_FFFF;
    foreach (tile_beats[i])
      tile_beats[i] = UNREAD;
    foreach (weight_beats[i])
      weight_beats[i] = UNREAD[63:0];
    foreach (result_beats[i])
      result_beats[i] = UNREAD;
    $readmemh({base, ".sizes.hex"}, case_sizes);
    if (case_sizes[0] > COMMAND_LIMIT || case_sizes[1] > TILE_LIMIT || case_sizes[2] > WEIGHT_LIMIT ||
        case_sizes[3] > RESULT_LIMIT || case_sizes[6] == 32'hFFFF_FFFF)
      fatal($sformatf("case %s: sizes file missing words or beyond the bench's arrays", name));
    $readmemh({base, ".commands.hex"}, case_commands);
    $readmemh({base, ".tile_in.hex"}, tile_beats);
    $readmemh({base, ".weights.hex"}, weight_beats);
    $readmemh({base, ".result.hex"}, result_beats);
    case_command_count = int'(case_sizes[0]);
    if (case_command_count == 0 || case_commands[case_command_count - 1] == 32'hFFFF_FFFF ||
        (case_sizes[1] > 0 && tile_beats[case_sizes[1] - 1] == UNREAD) ||
        (case_sizes[2] > 0 && weight_beats[case_sizes[2] - 1] == UNREAD[63:0]) ||
        (case_sizes[3] > 0 && result_beats[case_sizes[3] - 1] == UNREAD))
      fatal($sformatf("case %s: a file in tests/cases is missing or shorter than its sizes", name));

    // Cross-check the case against its own commands
    bank_streamed = '{2'b00, 2'b00};
    tile_count = 0;
    weight_count = 0;
    result_count = 0;
    vectors = 0;
    cycles_low = 0;
    cycles_high = 0;
    case_layer_count = 0;
    case_last_layer = -1;
    case_swap_count = 0;
    chained = 1'b0;
    for (int index = 0; index < case_command_count; index++) begin
      command = case_commands[index];
      case (command[31:30])
        2'b00: begin
          if (command[18] || command[9:0] != 10'd0)
            fail($sformatf("case %s command %0d (%h): LOAD with bits outside its fields", name, index, command));
          weight_count += longint'(command[17:10]) + 1;
        end
        2'b01, 2'b11: begin
          if (!pixel_count_valid(command[16:8]) || command[29:17] != 13'd0 || command[7:1] != 7'd0)
            fail($sformatf("case %s command %0d (%h): reserved field", name, index, command));
          if (command[31:30] == 2'b01)
            tile_count += 8 * int'(command[16:8]);
          else
            result_count += 8 * int'(command[16:8]);

          // Only a LAYER orders tile-in and result-out on one bank
          if (bank_streamed[command[0]] != 2'b00 && bank_streamed[command[0]] != command[31:30])
            note($sformatf("case %s command %0d (%h): tile-in and result-out meet on bank %0d with no LAYER between",
                           name, index, command, command[0]));
          bank_streamed[command[0]] = command[31:30];
          chained = 1'b0;
        end
        default: begin
          if (!pixel_count_valid(command[20:12]) || command[29:21] != 9'd0)
            fail($sformatf("case %s command %0d (%h): reserved field", name, index, command));
          pixels = int'(command[20:12]);
          width = 2 << command[1:0];
          vectors += 8 * width * pixels;
          cycles_low += pixels == 1 ? 2 * width - 1 : width * pixels;
          cycles_high += pixels == 1 ? 2 * width : width * pixels;
          if (chained)
            case_swap_count++;
          chained = 1'b1;
          case_layer_count++;
          case_last_layer = index;
          bank_streamed = '{2'b00, 2'b00};
        end
      endcase
    end
    if (tile_count != longint'(case_sizes[1]) || weight_count != longint'(case_sizes[2]) ||
        result_count != longint'(case_sizes[3]) ||
        case_layer_count != case_sizes[6])
      fail($sformatf("case %s: sizes (%0d tile, %0d weight, %0d result beats, %0d layers) disagree with its commands (%0d, %0d, %0d, %0d)",
                     name, case_sizes[1], case_sizes[2], case_sizes[3], case_sizes[6],
                     tile_count, weight_count, result_count, case_layer_count));
    if (vectors != longint'(case_sizes[4]))
      fail($sformatf("case %s: expected PERF_VECTORS %0d, but its layers gather %0d vectors", name, case_sizes[4], vectors));
    if (longint'(case_sizes[5]) < cycles_low || longint'(case_sizes[5]) > cycles_high)
      fail($sformatf("case %s: expected PERF_LAYER_CYCLES %0d, but its layers span %0d to %0d cycles",
                     name, case_sizes[5], cycles_low, cycles_high));
    $display("case %s: %0d commands, %0d layers (%0d swaps), %0d tile, %0d weight, %0d result beats",
             name, case_command_count, case_layer_count, case_swap_count, tile_count, weight_count, result_count);
  endtask

  // Engine idle and stream completion
  longint idle_cycle = 0;

  task automatic wait_idle(input bit with_streams, input string label);
    logic [31:0] status;
    int idle_polls;
    bit early_noted;
    bit inputs_done;
    int stalled_reads;
    stalled_reads = 0;
    idle_polls = 0;
    early_noted = 1'b0;
    forever begin
      inputs_done = tile_sent == tile_total && weight_sent == weight_total;
      read_status(status);
      // A dispatch can leave one cycle with nothing active, so only two reads in a row count
      if (measure_chain && !with_streams && inputs_done && status[0] && status[4:1] == 4'd0) begin
        stalled_reads++;
        if (stalled_reads == 2)
          fail($sformatf("%s: STATUS %h busy in the chain without a layer running or pending", label, status));
      end
      else
        stalled_reads = 0;
      if (status == 32'd0) begin
        idle_cycle = core_cycles;
        if (!with_streams || streams_complete())
          break;
        if (result_received < result_total && !early_noted) begin
          early_noted = 1'b1;
          note($sformatf("%s: STATUS idle with %0d result beats still to come", label, result_total - result_received));
        end
        idle_polls++;
        if (idle_polls > 40) begin
          fail($sformatf("%s: engine idle but streams stopped (tile %0d/%0d, weight %0d/%0d, result %0d/%0d)",
                         label, tile_sent, tile_total, weight_sent, weight_total, result_received, result_total));
          break;
        end
      end
    end
  endtask

  // Performance counters
  logic [31:0] perf_busy;
  logic [31:0] perf_layer;
  logic [31:0] perf_vectors;
  logic [31:0] perf_swap_max;
  logic [31:0] perf_swap_total;
  longint perf_clear_cycle = 0;

  task automatic read_counters();
    apb_read(ADDRESS_PERF_BUSY, perf_busy);
    apb_read(ADDRESS_PERF_LAYER, perf_layer);
    apb_read(ADDRESS_PERF_VECTORS, perf_vectors);
    apb_read(ADDRESS_PERF_SWAP_MAX, perf_swap_max);
    apb_read(ADDRESS_PERF_SWAP_TOTAL, perf_swap_total);
  endtask

  task automatic clear_counters();
    perf_clear_cycle = core_cycles;
    apb_write(ADDRESS_PERF_CONTROL, 32'd1);
  endtask

  // Each counted gap lasts at least one cycle and at most PERF_SWAP_MAX
  function automatic void check_swaps(string label);
    if (case_swap_count == 0 && (perf_swap_max != 0 || perf_swap_total != 0))
      fail($sformatf("%s: swap counters %0d / %0d with no layer-to-layer swap in the case",
                     label, perf_swap_max, perf_swap_total));
    if (case_swap_count > 0 && (longint'(perf_swap_total) < longint'(case_swap_count) ||
                                longint'(perf_swap_total) > longint'(case_swap_count) * perf_swap_max))
      fail($sformatf("%s: PERF_SWAP_TOTAL %0d does not fit %0d swaps of at most PERF_SWAP_MAX %0d",
                     label, perf_swap_total, case_swap_count, perf_swap_max));
  endfunction

  task automatic check_counters(input string label);
    longint elapsed;
    read_counters();
    elapsed = core_cycles - perf_clear_cycle;
    if (perf_vectors != case_sizes[4])
      fail($sformatf("%s: PERF_VECTORS %0d, expected %0d", label, perf_vectors, case_sizes[4]));
    if (perf_layer != case_sizes[5])
      fail($sformatf("%s: PERF_LAYER_CYCLES %0d, expected %0d", label, perf_layer, case_sizes[5]));
    if (perf_swap_max > perf_swap_total)
      fail($sformatf("%s: PERF_SWAP_MAX %0d above PERF_SWAP_TOTAL %0d", label, perf_swap_max, perf_swap_total));
    check_swaps(label);
    if (perf_busy < perf_layer || longint'(perf_busy) > elapsed)
      fail($sformatf("%s: PERF_BUSY_CYCLES %0d outside [PERF_LAYER_CYCLES %0d, %0d cycles since clear]",
                     label, perf_busy, perf_layer, elapsed));
    $display("%s: PERF busy %0d layer %0d vectors %0d swap max %0d total %0d",
             label, perf_busy, perf_layer, perf_vectors, perf_swap_max, perf_swap_total);
  endtask

  task automatic check_counters_zero(input string label);
    read_counters();
    if (perf_busy != 0 || perf_layer != 0 || perf_vectors != 0 || perf_swap_max != 0 || perf_swap_total != 0)
      fail($sformatf("%s: counters not cleared (busy %0d layer %0d vectors %0d swap max %0d total %0d)",
                     label, perf_busy, perf_layer, perf_vectors, perf_swap_max, perf_swap_total));
  endtask

  // APB reset injection, used by the apb_reset run while commands are queued
  int apb_cut_points [2] = '{-1, -1};

  // Chain measurement of the workload
  bit measure_chain = 1'b0;

  task automatic report_chain();
    longint chain_start;
    longint chain_cycles;
    real rate;
    chain_start = tile_last_cycle > weight_last_cycle ? tile_last_cycle : weight_last_cycle;
    chain_cycles = idle_cycle - chain_start;
    read_counters();
    if (perf_vectors != case_sizes[4])
      fail($sformatf("chain: PERF_VECTORS %0d, expected %0d", perf_vectors, case_sizes[4]));
    if (perf_layer != case_sizes[5])
      fail($sformatf("chain: PERF_LAYER_CYCLES %0d, expected %0d", perf_layer, case_sizes[5]));
    if (perf_swap_max > perf_swap_total)
      fail($sformatf("chain: PERF_SWAP_MAX %0d above PERF_SWAP_TOTAL %0d", perf_swap_max, perf_swap_total));
    check_swaps("chain");
    if (longint'(perf_layer) + longint'(perf_swap_total) > chain_cycles)
      fail($sformatf("chain: PERF_LAYER_CYCLES %0d + PERF_SWAP_TOTAL %0d exceed the %0d chain cycles measured",
                     perf_layer, perf_swap_total, chain_cycles));
    if (perf_layer == 0)
      fatal("chain: PERF_LAYER_CYCLES is 0");
    rate = 100.0 * real'(perf_vectors) / (8.0 * real'(perf_layer));
    $display("chain from cycle %0d (%0.1f ns) to idle at cycle %0d (%0.1f ns)",
             chain_start, chain_start * period_ns, idle_cycle, idle_cycle * period_ns);
    $display("FIGURE gather_rate_pct %0.2f", rate);
    $display("FIGURE swap_bubble_cycles %0d", perf_swap_max);
    $display("FIGURE cycles %0d", chain_cycles);
    $display("power window inside the first layer (g = 2): %0.1f ns to %0.1f ns",
             (chain_start + 100) * period_ns, (chain_start + 400) * period_ns);
  endtask

  // Full case: streams from the case files, commands pushed as the queue has room
  task automatic run_case(input string name);
    logic [31:0] status;
    int free;
    int hold_from;
    bit error;
    stream_clear();
    load_case(name);
    tile_total = int'(case_sizes[1]);
    weight_total = int'(case_sizes[2]);
    result_total = int'(case_sizes[3]);
    clear_counters();
    hold_from = measure_chain ? case_last_layer + 1 : case_command_count;
    free = 0;
    for (int index = 0; index < case_command_count; index++) begin
      if (index == hold_from) begin
        wait_idle(1'b0, {name, " chain"});
        report_chain();
      end
      while (free == 0) begin
        read_status(status);
        free = QUEUE_DEPTH - int'(status[12:8]);
      end
      if (index == apb_cut_points[1]) begin
        account_command(case_commands[index], 1);
        apb_reset_at_ready(case_commands[index]);
      end
      else begin
        push_command(case_commands[index], error);
        if (error)
          fail($sformatf("case %s: command %0d (%h) ended with PSLVERR", name, index, case_commands[index]));
      end
      free--;
      if (index == apb_cut_points[0])
        apb_reset_mid_access();
    end
    if (hold_from == case_command_count && measure_chain) begin
      wait_idle(1'b0, {name, " chain"});
      report_chain();
    end
    wait_idle(1'b1, name);
    if (!streams_complete())
      fail($sformatf("case %s: streams incomplete (tile %0d/%0d, weight %0d/%0d, result %0d/%0d)",
                     name, tile_sent, tile_total, weight_sent, weight_total, result_received, result_total));
    check_counters({"case ", name});
    $display("case %s: %0d result beats checked", name, result_received);
    $display("case %s: tile-in cycles %0d to %0d, weight-load %0d to %0d, result-out %0d to %0d",
             name, tile_first_cycle, tile_last_cycle, weight_first_cycle, weight_last_cycle,
             result_first_cycle, result_last_cycle);
  endtask

  // Power-up and resets
  task automatic power_up();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #CORE_DRIVE_NS;
    core_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    $asserton;
    monitors_on = 1'b1;
    check_idle_after_reset("power-up");
  endtask

  task automatic check_idle_after_reset(input string label);
    logic [31:0] value;
    apb_read(ADDRESS_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("%s: ID reads %h", label, value));
    read_status(value);
    if (value != 32'd0)
      fail($sformatf("%s: STATUS %h, expected idle", label, value));
    check_counters_zero(label);
  endtask

  task automatic assert_core_reset(input string label);
    realtime start;
    bit tile_high;
    bit weight_high;
    bit result_high;
    tile_high = tile_in_ready;
    weight_high = weight_load_ready;
    result_high = result_out_valid;
    start = $realtime;
    core_rst_n = 1'b0;
    tile_allowed = tile_sent;
    weight_allowed = weight_sent;
    result_allowed = result_received;
    #0.001;
    if (tile_in_ready || weight_load_ready || result_out_valid)
      fail($sformatf("%s: handshake output still high after core_rst_n fell", label));
    if (tile_high && tile_ready_fall != start)
      fail($sformatf("%s: tile_in_ready did not fall with core_rst_n", label));
    if (weight_high && weight_ready_fall != start)
      fail($sformatf("%s: weight_load_ready did not fall with core_rst_n", label));
    if (result_high && result_valid_fall != start)
      fail($sformatf("%s: result_out_valid did not fall with core_rst_n", label));
    $display("%s: core reset at %0.3f ns (tile_in_ready %0b, weight_load_ready %0b, result_out_valid %0b before)",
             label, start, tile_high, weight_high, result_high);
  endtask

  // While the core is in reset every access ends with PSLVERR after the usual wait states
  task automatic access_in_core_reset(input string label);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, ADDRESS_ID, 32'd0, value, error);
    if (!error || last_apb_waits > RESET_ACCESS_WAIT_LIMIT)
      fail($sformatf("%s: ID read in core reset: PSLVERR %0b after %0d wait states", label, error, last_apb_waits));
    apb_access(1'b1, ADDRESS_COMMAND, tile_in_command(0, 1), value, error);
    if (!error || last_apb_waits > RESET_ACCESS_WAIT_LIMIT)
      fail($sformatf("%s: COMMAND write in core reset: PSLVERR %0b after %0d wait states", label, error, last_apb_waits));
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #CORE_DRIVE_NS;
    core_rst_n = 1'b1;
  endtask

  // The APB side sees the core leave reset a few APB cycles after the port
  task automatic wait_core_reachable(input string label);
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b0, ADDRESS_ID, 32'd0, value, error);
      if (!error)
        break;
      tries++;
      if (tries > 8) begin
        fail($sformatf("%s: accesses still end with PSLVERR long after core reset", label));
        break;
      end
    end
    if (!error && value != ID_VALUE)
      fail($sformatf("%s: ID reads %h", label, value));
  endtask

  task automatic hold_core_reset_and_release(input string label);
    repeat (2) @(posedge apb_clk);
    access_in_core_reset(label);
    repeat (3) @(posedge core_clk);
    release_core_reset();
    repeat (60) @(posedge core_clk);
    wait_core_reachable(label);
    check_idle_after_reset(label);
  endtask

  task automatic wait_handshake(input string which, input int after);
    int cycles;
    cycles = 0;
    forever begin
      @(posedge core_clk);
      #CORE_RESET_AT_NS;
      if (which == "tile" && tile_sent >= after && tile_in_valid && tile_in_ready)
        break;
      if (which == "weight" && weight_sent >= after && weight_load_valid && weight_load_ready)
        break;
      if (which == "result" && result_received >= after && result_out_valid && result_out_ready)
        break;
      cycles++;
      if (cycles > 20000)
        fatal($sformatf("no %s handshake to interrupt", which));
    end
  endtask

  task automatic core_reset_run();
    logic [31:0] value;
    bit error;
    bit done;
    int accepted;

    // Mid tile-in
    stream_clear();
    for (int i = 0; i < 128; i++)
      tile_beats[i] = random_word();
    tile_total = 128;
    push_command(tile_in_command(0, 16), error);
    if (error)
      fail("TILE_IN rejected");
    wait_handshake("tile", 40);
    assert_core_reset("mid tile-in");
    hold_core_reset_and_release("mid tile-in");
    if (tile_sent != tile_allowed)
      fail("tile-in beats accepted after core reset");

    // Mid weight-load
    stream_clear();
    for (int i = 0; i < 64; i++)
      weight_beats[i] = 64'(random_word());
    weight_total = 64;
    push_command(load_command(5, 100, 64), error);
    if (error)
      fail("LOAD rejected");
    wait_handshake("weight", 20);
    assert_core_reset("mid weight-load");
    hold_core_reset_and_release("mid weight-load");

    // Mid result-out, reading back a tile just loaded
    stream_clear();
    for (int i = 0; i < 64; i++) begin
      tile_beats[i] = random_word();
      result_beats[i] = tile_beats[i];
    end
    tile_total = 64;
    result_total = 64;
    result_ready_pct = 60;
    push_command(tile_in_command(1, 8), error);
    wait_idle(1'b0, "tile for result-out");
    if (tile_sent != 64)
      fail($sformatf("TILE_IN of 8 pixels took %0d beats", tile_sent));
    push_command(result_out_command(1, 8), error);
    wait_handshake("result", 20);
    assert_core_reset("mid result-out");
    hold_core_reset_and_release("mid result-out");
    result_ready_pct = 100;

    // The bank keeps the tile through the core reset
    stream_clear();
    result_total = 64;
    push_command(result_out_command(1, 8), error);
    wait_idle(1'b1, "bank after core reset");

    // Mid APB access
    stream_clear();
    done = 1'b0;
    fork
      begin
        apb_access(1'b1, ADDRESS_COMMAND, tile_in_command(0, 1), value, error);
        done = 1'b1;
      end
    join_none
    wait (apb_psel && apb_penable);
    #1.7;
    assert_core_reset("mid APB access");
    wait (done);
    $display("mid APB access: COMMAND write ended with PSLVERR %0b after %0d wait states", error, last_apb_waits);
    repeat (2) @(posedge apb_clk);
    access_in_core_reset("mid APB access");

    // First cycle after reset: beats presented and a COMMAND written as the reset ends
    for (int i = 0; i < 8; i++)
      tile_beats[i] = random_word();
    tile_total = 8;
    weight_beats[0] = 64'(random_word());
    weight_total = 1;
    @(posedge apb_clk);
    @(posedge core_clk);
    #CORE_DRIVE_NS;
    core_rst_n = 1'b1;
    tile_allowed = tile_sent + 8;
    apb_access(1'b1, ADDRESS_COMMAND, tile_in_command(0, 1), value, error, 1'b1);
    $display("first cycle after core reset: COMMAND write ended with PSLVERR %0b after %0d wait states",
             error, last_apb_waits);
    if (error)
      tile_allowed = tile_sent;
    repeat (200) @(posedge core_clk);
    wait_core_reachable("first cycle after core reset");
    accepted = tile_sent;
    if (accepted != (error ? 0 : 8))
      fail($sformatf("first cycle after core reset: %0d tile-in beats accepted with PSLVERR %0b", accepted, error));
    if (weight_sent != 0)
      fail("first cycle after core reset: weight beat accepted with no LOAD");
    read_status(value);
    if (value != 32'd0)
      fail($sformatf("first cycle after core reset: STATUS %h, expected idle", value));

    // Clean case afterwards
    stream_clear();
    tile_gap_pct = 10;
    result_ready_pct = 80;
    run_case("short");
  endtask

  // Core reset sweep: a COMMAND write meets a core reset of three core edges at each core cycle of
  // its access in turn. With or without PSLVERR, the reset must leave no trace of the write
  // (Interface specification, sections APB access and Resets): STATUS reads 0 at every read from
  // the end of the write until a whole uncut run of the same command has had time to end after the
  // reset, no handshake rises, the write and the next access end after the usual wait states, and
  // bank B keeps its tile where the write ended with PSLVERR. Where the core answered before the
  // reset, the command may have started and been cut, and the words that it writes are not valid
  // (section Resets, partitions), so bank B is only read back there.
  localparam int SWEEP_POSITIONS = 48;
  localparam int SWEEP_RESET_EDGES = 3;
  localparam int SWEEP_WATCH_CYCLES = 120;
  localparam int SWEEP_OFFERED_BEATS = 32;
  localparam int SWEEP_TILE_PIXELS = 64;
  localparam real APB_PERIOD_NS = 2.0 * APB_HALF_NS;
  localparam real SWEEP_AFTER_APB_NS = 0.1;

  logic [127:0] sweep_tile [8 * SWEEP_TILE_PIXELS];
  bit sweep_watch = 1'b0;
  string sweep_seen = "";
  longint sweep_release_cycle = 0;
  realtime core_edge_time = 0.0;
  int sweep_moved = 0;
  int sweep_errors = 0;
  int sweep_failed = 0;
  int sweep_waits_max = 0;
  int sweep_reads = 0;
  int sweep_bank_changed = 0;
  // Core cycles from the end of an uncut write of each command until STATUS reads 0
  int sweep_run_cycles [string];

  always @(posedge core_clk)
    core_edge_time = $realtime;

  // Handshakes from the reset on, sampled with the stream monitor
  always @(posedge core_strobe)
    if (sweep_watch && sweep_seen == "" && (tile_in_ready || weight_load_ready || result_out_valid))
      sweep_seen = $sformatf("%0d core cycles after the reset tile_in_ready %0b, weight_load_ready %0b, result_out_valid %0b",
                             core_cycles - sweep_release_cycle, tile_in_ready, weight_load_ready, result_out_valid);

  // Known tile in bank B
  task automatic sweep_load_bank(input string label);
    bit error;
    stream_clear();
    for (int i = 0; i < 8 * SWEEP_TILE_PIXELS; i++) begin
      sweep_tile[i] = random_word();
      tile_beats[i] = sweep_tile[i];
    end
    tile_total = 8 * SWEEP_TILE_PIXELS;
    push_command(tile_in_command(1, SWEEP_TILE_PIXELS), error);
    if (error)
      fail($sformatf("%s: TILE_IN of bank B ended with PSLVERR", label));
    wait_idle(1'b1, label);
  endtask

  // Bank B read back, with what differs in seen
  task automatic sweep_check_bank(input string label, output string seen);
    bit error;
    seen = "";
    stream_clear();
    for (int i = 0; i < 8 * SWEEP_TILE_PIXELS; i++)
      result_beats[i] = sweep_tile[i];
    result_total = 8 * SWEEP_TILE_PIXELS;
    result_mismatches = 0;
    result_tally = 1'b1;
    push_command(result_out_command(1, SWEEP_TILE_PIXELS), error);
    if (error) begin
      result_tally = 1'b0;
      seen = "RESULT_OUT of bank B ended with PSLVERR";
      return;
    end
    wait_idle(1'b1, label);
    result_tally = 1'b0;
    if (result_mismatches != 0)
      seen = $sformatf("bank B lost its tile, %0d of %0d words differ, first beat %0d (partition %0d, pixel %0d) %h instead of %h",
                       result_mismatches, result_total, result_first_mismatch, result_first_mismatch % 8,
                       result_first_mismatch / 8, result_first_data, sweep_tile[result_first_mismatch]);
  endtask

  // core_rst_n falls just after the core edge that ends core cycle `position` of the access phase,
  // counted from its first apb_clk edge. Where the pulse would span an apb_clk edge it falls just
  // after that edge instead, so that fall and rise always lie in one APB period; no position is
  // skipped.
  task automatic sweep_position(input string kind, input logic [31:0] command, input int position);
    string label;
    string seen;
    string bank_seen;
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit id_error;
    bit done;
    int waits;
    realtime first_edge;
    realtime fall;
    realtime apb_edge;
    realtime next_core_edge;
    real offset;
    int edge_index;

    label = $sformatf("core reset sweep, %s position %0d", kind, position);
    stream_clear();
    sweep_seen = "";
    done = 1'b0;
    fork
      begin
        apb_access(1'b1, ADDRESS_COMMAND, command, value, error, 1'b0, label);
        done = 1'b1;
      end
    join_none

    // First edge of the access phase
    wait (apb_psel && apb_penable);
    @(posedge apb_clk);
    first_edge = $realtime;

    // Reset pulse
    repeat (position + 1)
      @(posedge core_clk);
    fall = $realtime + CORE_DRIVE_NS;
    edge_index = int'($ceil((fall - first_edge) / APB_PERIOD_NS - 1.0e-6));
    apb_edge = first_edge + edge_index * APB_PERIOD_NS;
    if (apb_edge <= fall + SWEEP_RESET_EDGES * period_ns + 1.0e-6) begin
      @(posedge apb_clk);

      // A fall at a core edge would race that edge, so it moves 50 ps later when a core edge is
      // within 20 ps of it
      next_core_edge = core_edge_time + period_ns;
      if (next_core_edge <= $realtime)
        next_core_edge += period_ns;
      offset = SWEEP_AFTER_APB_NS;
      if (next_core_edge - $realtime > offset - 0.02 && next_core_edge - $realtime < offset + 0.02)
        offset += 0.05;
      #offset;
      label = $sformatf("%s, moved after access edge %0d", label, edge_index);
      sweep_moved++;
    end
    else
      #CORE_DRIVE_NS;
    fall = $realtime;
    assert_core_reset(label);
    sweep_watch = 1'b1;
    repeat (SWEEP_RESET_EDGES - 1)
      @(posedge core_clk);
    release_core_reset();
    sweep_release_cycle = core_cycles;

    // The DMA offers beats from the end of the reset. The watch judges any handshake, so the
    // monitor lets these beats through rather than failing each one.
    for (int i = 0; i < SWEEP_OFFERED_BEATS; i++) begin
      tile_beats[i] = random_word();
      weight_beats[i] = 64'(random_word());
    end
    tile_total = SWEEP_OFFERED_BEATS;
    tile_allowed = SWEEP_OFFERED_BEATS;
    weight_total = SWEEP_OFFERED_BEATS;
    weight_allowed = SWEEP_OFFERED_BEATS;

    wait (done);
    waits = last_apb_waits;
    if (error)
      sweep_errors++;
    if (waits > sweep_waits_max)
      sweep_waits_max = waits;

    // Next access, then STATUS at every read until an uncut run of the command would have ended
    // after the reset, and a while longer
    seen = "";
    apb_access(1'b0, ADDRESS_ID, 32'd0, value, id_error, 1'b0, {label, ", next access"});
    if (id_error || value != ID_VALUE)
      seen = {seen, $sformatf("; next access read ID %h with PSLVERR %0b", value, id_error)};
    do begin
      read_status(status);
      sweep_reads++;
      if (status != 32'd0) begin
        seen = {seen, $sformatf("; STATUS %h %0d core cycles after the reset", status, core_cycles - sweep_release_cycle)};
        wait_idle(1'b0, label);
        break;
      end
    end while (core_cycles - sweep_release_cycle < sweep_run_cycles[kind] + SWEEP_WATCH_CYCLES);
    sweep_watch = 1'b0;
    if (sweep_seen != "")
      seen = {seen, "; ", sweep_seen, $sformatf(", %0d tile-in and %0d weight beats taken", tile_sent, weight_sent)};

    // Bank B after every LAYER position, judged where the write ended with PSLVERR
    if (kind == "LAYER") begin
      sweep_check_bank(label, bank_seen);
      if (bank_seen != "") begin
        if (error)
          seen = {seen, "; ", bank_seen};
        else begin
          sweep_bank_changed++;
          $display("%s: answered before the reset, so the cut layer's words are not valid: %s", label, bank_seen);
        end
        sweep_load_bank({label, ", bank B reloaded"});
      end
    end

    $display("%s: reset from %0.3f ns after the first access edge, write ended with PSLVERR %0b after %0d wait states",
             label, fall - first_edge, error, waits);
    if (seen != "") begin
      sweep_failed++;
      fail($sformatf("%s, reset from %0.3f ns after the first access edge, PSLVERR %0b: %s",
                     label, fall - first_edge, error, seen.substr(2, seen.len() - 1)));
    end
  endtask

  // Uncut run of a command: core cycles from the end of its write until STATUS reads 0, with
  // every beat that it takes offered
  task automatic sweep_uncut_run(input string kind, input logic [31:0] command, input int beats);
    bit error;
    longint written;
    stream_clear();
    for (int i = 0; i < beats; i++) begin
      tile_beats[i] = random_word();
      weight_beats[i] = 64'(random_word());
    end
    tile_total = kind == "TILE_IN" ? beats : 0;
    weight_total = kind == "LOAD" ? beats : 0;
    push_command(command, error);
    written = core_cycles;
    if (error)
      fail($sformatf("core reset sweep: uncut %s ended with PSLVERR", kind));
    wait_idle(1'b1, {"core reset sweep, uncut ", kind});
    sweep_run_cycles[kind] = int'(idle_cycle - written);
    $display("core reset sweep: uncut %s busy for %0d core cycles after its write", kind, sweep_run_cycles[kind]);
  endtask

  // TILE_IN (bank A, P = 4), LAYER (g = 16, identity, source A, W = 0, P = 64) and LOAD
  // (partition 0, 8 words) take turns at each position, with tile-in and weight beats offered from
  // the end of the reset. The layer would write pixels 0 to 63 of bank B, which holds a known tile.
  task automatic core_reset_sweep_run();
    string seen;
    sweep_uncut_run("TILE_IN", tile_in_command(0, 4), 32);
    sweep_uncut_run("LAYER", layer_command(3, 0, 0, 0, 64), 0);
    sweep_uncut_run("LOAD", load_command(0, 0, 8), 8);
    sweep_load_bank("core reset sweep, bank B");
    sweep_check_bank("core reset sweep, bank B", seen);
    if (seen != "")
      fail($sformatf("core reset sweep before the first reset: %s", seen));
    for (int position = 0; position < SWEEP_POSITIONS; position++) begin
      sweep_position("TILE_IN", tile_in_command(0, 4), position);
      sweep_position("LAYER", layer_command(3, 0, 0, 0, 64), position);
      sweep_position("LOAD", load_command(0, 0, 8), position);
    end
    // Every write cut by a reset ends after the usual wait states: no more than any access
    // without a reset took in this run
    if (sweep_waits_max > answer_waits_max) begin
      sweep_failed++;
      fail($sformatf("core reset sweep: a cut write took %0d wait states, an access without a reset at most %0d",
                     sweep_waits_max, answer_waits_max));
    end
    $display("core reset sweep: %0d positions of each command, %0d moved after an apb_clk edge, %0d writes ended with PSLVERR, at most %0d wait states (%0d without a reset), %0d STATUS reads after the resets, bank B changed after %0d layers answered before the reset, %0d failures",
             SWEEP_POSITIONS, sweep_moved, sweep_errors, sweep_waits_max, answer_waits_max, sweep_reads,
             sweep_bank_changed, sweep_failed);
  endtask

  // APB reset cut into an access before pready, with an access started as the reset ends
  task automatic apb_reset_mid_access();
    logic [31:0] value;
    bit error;
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_ID;
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_penable = 1'b1;
    #3.3;
    assert_apb_reset("mid access");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_rst_n = 1'b1;
    apb_access(1'b0, ADDRESS_ID, 32'd0, value, error, 1'b1);
    if (error || value != ID_VALUE)
      fail($sformatf("first access after APB reset: ID %h, PSLVERR %0b", value, error));
    $display("first access after APB reset: %0d wait states", last_apb_waits);
  endtask

  // APB reset in the cycle where pready is high, so that the transfer does not complete on the
  // bus. The core answered the COMMAND write already, so the command must still execute.
  task automatic apb_reset_at_ready(input logic [31:0] command);
    logic [31:0] value;
    bit error;
    int waits;
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_setup(1'b1, ADDRESS_COMMAND, command);
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      #2.0;
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fatal("COMMAND write got no pready before the APB reset");
    end
    if (apb_pslverr)
      fail($sformatf("COMMAND %h cut by the APB reset: PSLVERR", command));
    assert_apb_reset("pready high");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_rst_n = 1'b1;
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, value, error, 1'b1);
    if (error)
      fail("first access after APB reset: STATUS read ended with PSLVERR");
    check_status(value);
    $display("first access after APB reset: STATUS %h after %0d wait states", value, last_apb_waits);
  endtask

  task automatic assert_apb_reset(input string label);
    realtime start;
    bit ready_high;
    ready_high = apb_pready;
    start = $realtime;
    apb_rst_n = 1'b0;
    #0.001;
    if (apb_pready)
      fail($sformatf("APB reset %s: apb_pready still high", label));
    if (ready_high && pready_fall != start)
      fail($sformatf("APB reset %s: apb_pready did not fall with apb_rst_n", label));
    $display("APB reset %s at %0.3f ns (apb_pready %0b before)", label, start, ready_high);
  endtask

  // APB3 transfer whose setup phase lasts 1 + setup_extra cycles. With abandon set, psel falls
  // after the setup phase and no access phase follows. pready must stay low through the setup
  // phase and the wait states, and be high for exactly one cycle.
  task automatic apb_phased_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int setup_extra, input bit abandon,
                                   output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge apb_clk);
    #APB_DRIVE_NS;
    apb_setup(write, address, data);
    for (int cycle = 0; cycle <= setup_extra; cycle++) begin
      @(posedge apb_strobe);
      if (apb_pready)
        fail($sformatf("access to %h: apb_pready high in setup cycle %0d", address, cycle));
      @(posedge apb_clk);
      #APB_DRIVE_NS;
    end

    // Setup phase alone
    if (abandon) begin
      apb_release();
      repeat (4) begin
        @(posedge apb_strobe);
        if (apb_pready)
          fail($sformatf("setup phase alone to %h: apb_pready rose", address));
      end
      read_data = 32'd0;
      error = 1'b0;
      return;
    end

    // Access phase
    apb_access_phase(apb_label(write, address), address, read_data, error, waits);
    last_apb_waits = waits;
    apb_release();
    @(posedge apb_strobe);
    if (apb_pready)
      fail($sformatf("access to %h: apb_pready high for more than one cycle", address));
  endtask

  // A COMMAND write takes effect in the core during its wait states: tile_in_ready must stay low
  // through the setup phase, however long, and be high once pready is.
  task automatic check_command_timing(input string label);
    if (tile_ready_first_cycle >= 0 && tile_ready_first_cycle <= access_cycle)
      fail($sformatf("%s: tile_in_ready rose at cycle %0d, before the access phase at cycle %0d",
                     label, tile_ready_first_cycle, access_cycle));
    else if (tile_ready_first_cycle < 0 || tile_ready_first_cycle > ready_cycle)
      fail($sformatf("%s: tile_in_ready not high when pready rose at cycle %0d", label, ready_cycle));
    else
      $display("%s: access phase at cycle %0d, tile_in_ready at %0d, pready at %0d after %0d wait states",
               label, access_cycle, tile_ready_first_cycle, ready_cycle, last_apb_waits);
  endtask

  task automatic apb_phase_check();
    localparam logic [31:0] STATUS_TILE_IN = 32'h0000_0009;
    logic [31:0] value;
    logic [31:0] busy_before;
    bit error;

    stream_clear();
    for (int i = 0; i < 16; i++)
      tile_beats[i] = random_word();

    // Write and read with wait states
    tile_ready_first_cycle = -1;
    account_command(tile_in_command(0, 1), 1);
    apb_phased_access(1'b1, ADDRESS_COMMAND, tile_in_command(0, 1), 0, 1'b0, value, error);
    if (error)
      fail("COMMAND write with wait states ended with PSLVERR");
    check_command_timing("COMMAND write");
    apb_phased_access(1'b0, ADDRESS_STATUS, 32'd0, 0, 1'b0, value, error);
    if (error || value != STATUS_TILE_IN)
      fail($sformatf("STATUS read with wait states: prdata %h, PSLVERR %0b, expected %h", value, error, STATUS_TILE_IN));

    // Setup phase alone
    apb_phased_access(1'b1, ADDRESS_COMMAND, load_command(3, 10, 1), 3, 1'b1, value, error);
    repeat (40) @(posedge core_clk);
    if (weight_load_ready)
      fail("COMMAND setup phase alone: weight_load_ready rose");
    apb_phased_access(1'b0, ADDRESS_STATUS, 32'd0, 2, 1'b0, value, error);
    if (error || value != STATUS_TILE_IN)
      fail($sformatf("STATUS after a COMMAND setup phase alone: prdata %h, PSLVERR %0b, expected %h",
                     value, error, STATUS_TILE_IN));
    tile_total = 8;
    wait_idle(1'b1, "tile-in of the APB phase check");

    // Counter clear in a setup phase alone, then with a held setup phase
    apb_read(ADDRESS_PERF_BUSY, busy_before);
    if (busy_before == 32'd0)
      fail("PERF_BUSY_CYCLES is 0 after a TILE_IN");
    apb_phased_access(1'b1, ADDRESS_PERF_CONTROL, 32'd1, 2, 1'b1, value, error);
    repeat (40) @(posedge core_clk);
    apb_read(ADDRESS_PERF_BUSY, value);
    if (value != busy_before)
      fail($sformatf("PERF_CONTROL setup phase alone: PERF_BUSY_CYCLES %0d, expected %0d", value, busy_before));
    apb_phased_access(1'b1, ADDRESS_PERF_CONTROL, 32'd1, 3, 1'b0, value, error);
    if (error)
      fail("PERF_CONTROL write after a held setup phase ended with PSLVERR");
    check_counters_zero("PERF_CONTROL after a held setup phase");

    // COMMAND with a held setup phase
    tile_ready_first_cycle = -1;
    account_command(tile_in_command(1, 1), 1);
    apb_phased_access(1'b1, ADDRESS_COMMAND, tile_in_command(1, 1), 4, 1'b0, value, error);
    if (error)
      fail("COMMAND write after a held setup phase ended with PSLVERR");
    check_command_timing("COMMAND after a held setup phase");
    apb_phased_access(1'b0, ADDRESS_STATUS, 32'd0, 3, 1'b0, value, error);
    if (error || value != STATUS_TILE_IN)
      fail($sformatf("STATUS read after a held setup phase: prdata %h, PSLVERR %0b, expected %h",
                     value, error, STATUS_TILE_IN));
    tile_total = 16;
    wait_idle(1'b1, "second tile-in of the APB phase check");
    stream_clear();
    clear_counters();
  endtask

  // Register block
  task automatic apb_run();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] reserved [7] = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] rejected [7];
    bit error;
    bit burst_write [8];
    logic [11:0] burst_address [8];
    logic [31:0] burst_data [8];
    logic [31:0] burst_read [8];
    logic [31:0] burst_expected [8];
    bit burst_error [8];
    logic [11:0] read_only [7] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_PERF_BUSY, ADDRESS_PERF_LAYER,
                                   ADDRESS_PERF_VECTORS, ADDRESS_PERF_SWAP_MAX, ADDRESS_PERF_SWAP_TOTAL};
    logic [159:0] snapshot;
    logic [31:0] unused;

    apb_phase_check();

    // Reserved addresses
    foreach (reserved[i]) begin
      apb_access(1'b0, reserved[i], 32'd0, value, error);
      if (!error || value != 32'd0)
        fail($sformatf("read of reserved %h: PSLVERR %0b, prdata %h", reserved[i], error, value));
      apb_access(1'b1, reserved[i], 32'hFFFF_FFFF, value, error);
      if (!error)
        fail($sformatf("write to reserved %h: no PSLVERR", reserved[i]));
    end

    // Write-only registers read as 0
    apb_read(ADDRESS_COMMAND, value);
    if (value != 32'd0)
      fail($sformatf("COMMAND reads %h", value));
    apb_read(ADDRESS_PERF_CONTROL, value);
    if (value != 32'd0)
      fail($sformatf("PERF_CONTROL reads %h", value));
    check_idle_after_reset("register reads");

    // Back-to-back transfers
    burst_write = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    burst_address = '{ADDRESS_ID, ADDRESS_STATUS, 12'h024, ADDRESS_COMMAND, ADDRESS_PERF_CONTROL,
                      ADDRESS_ID, 12'h030, ADDRESS_PERF_VECTORS};
    burst_data = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'hFFFF_FFFF, 32'd0};
    apb_back_to_back(8, burst_write, burst_address, burst_data, burst_read, burst_error);
    burst_expected = '{ID_VALUE, 32'd0, 32'd0, 32'd0, 32'd0, ID_VALUE, 32'd0, 32'd0};
    for (int i = 0; i < 8; i++) begin
      if (burst_error[i] != (burst_address[i] == 12'h024 || burst_address[i] == 12'h030) ||
          (!burst_write[i] && burst_read[i] != burst_expected[i]))
        fail($sformatf("back-to-back transfer %0d at %h: prdata %h, PSLVERR %0b",
                       i, burst_address[i], burst_read[i], burst_error[i]));
    end

    // Reserved command fields
    rejected[0] = tile_in_command(0, 0);
    rejected[1] = tile_in_command(1, 257);
    rejected[2] = {2'b01, 13'd0, 9'd511, 8'd0};
    rejected[3] = layer_command(0, 1, 0, 0, 0);
    rejected[4] = layer_command(3, 0, 1, 16, 300);
    rejected[5] = result_out_command(0, 0);
    rejected[6] = result_out_command(1, 400);
    foreach (rejected[i]) begin
      apb_access(1'b1, ADDRESS_COMMAND, rejected[i], value, error);
      if (!error)
        fail($sformatf("COMMAND %h with a reserved field: no PSLVERR", rejected[i]));
    end
    tile_total = 8;
    for (int i = 0; i < 8; i++)
      tile_beats[i] = random_word();
    result_ready_pct = 100;
    repeat (100) @(posedge core_clk);
    read_status(status);
    if (status != 32'd0)
      fail($sformatf("rejected commands: STATUS %h, expected idle", status));
    if (tile_sent != 0)
      fail("rejected commands: tile-in beats accepted");

    // A case, then the counter clear
    stream_clear();
    run_case("requant");
    apb_read(ADDRESS_PERF_BUSY, value);
    repeat (300) @(posedge core_clk);
    read_counters();
    if (perf_busy != value)
      fail($sformatf("PERF_BUSY_CYCLES moved from %0d to %0d while idle", value, perf_busy));

    // Writes to read-only registers change nothing
    foreach (read_only[i]) begin
      apb_access(1'b1, read_only[i], 32'hFFFF_FFFF, unused, error);
      $display("write to read-only %h: PSLVERR %0b", read_only[i], error);
    end
    snapshot = {perf_busy, perf_layer, perf_vectors, perf_swap_max, perf_swap_total};
    read_counters();
    if (snapshot != {perf_busy, perf_layer, perf_vectors, perf_swap_max, perf_swap_total})
      fail("writes to read-only registers changed the counters");
    apb_read(ADDRESS_ID, unused);
    if (unused != ID_VALUE)
      fail($sformatf("ID reads %h after a write", unused));
    read_status(status);
    if (status != 32'd0)
      fail($sformatf("STATUS %h after writes to read-only registers", status));

    apb_write(ADDRESS_PERF_CONTROL, 32'hFFFF_FFFE);
    read_counters();
    if (snapshot != {perf_busy, perf_layer, perf_vectors, perf_swap_max, perf_swap_total})
      fail("PERF_CONTROL write with bit 0 low changed the counters");
    apb_write(ADDRESS_PERF_CONTROL, 32'd1);
    check_counters_zero("PERF_CONTROL clear");

    // Queue overflow behind a LOAD whose data is withheld
    stream_clear();
    for (int i = 0; i < 16; i++)
      weight_beats[i] = 64'(random_word());
    for (int i = 0; i < 8; i++) begin
      tile_beats[i] = random_word();
      result_beats[i] = tile_beats[i];
    end
    result_ready_pct = 0;
    push_command(load_command(0, 200, 1), error);
    for (int tries = 0; ; tries++) begin
      read_status(status);
      if (status[2] && status[12:8] == 5'd0)
        break;
      if (tries > 20)
        fatal($sformatf("LOAD without data: STATUS %h never shows the load active", status));
    end
    for (int i = 1; i <= 16; i++) begin
      if (i <= 15)
        push_command(load_command(i % 8, 200 + i, 1), error);
      else
        push_command(tile_in_command(0, 1), error);
      if (error)
        fail($sformatf("queue entry %0d rejected", i));
      read_status(status);
      if (status[12:8] != 5'(i) || !status[0] || !status[2])
        fail($sformatf("after %0d queued commands STATUS is %h", i, status));
    end
    apb_access(1'b1, ADDRESS_COMMAND, load_command(0, 250, 1), value, error);
    if (!error)
      fail("17th command into a full queue: no PSLVERR");
    read_status(status);
    if (status[12:8] != 5'd16)
      fail($sformatf("after the rejected 17th command STATUS is %h", status));

    // Release the loads, then the tile
    weight_total = 16;
    for (int tries = 0; ; tries++) begin
      read_status(status);
      if (status[3] && status[12:8] == 5'd0 && !status[2])
        break;
      if (tries > 40)
        fatal($sformatf("loads released: STATUS %h never shows tile-in alone", status));
    end
    if (weight_sent != 16)
      fail($sformatf("%0d weight beats taken, expected 16", weight_sent));
    tile_total = 8;
    wait_idle(1'b1, "overflow");

    // Stalled result-out of the tile just loaded
    result_total = 8;
    push_command(result_out_command(0, 1), error);
    for (int tries = 0; ; tries++) begin
      read_status(status);
      if (status[4] && status[12:8] == 5'd0)
        break;
      if (tries > 40)
        fatal($sformatf("RESULT_OUT: STATUS %h never shows result-out active", status));
    end
    repeat (40) @(posedge core_clk);
    if (!result_out_valid)
      fail("result_out_valid low while result-out is stalled");
    result_ready_pct = 50;
    wait_idle(1'b1, "stalled result-out");
    read_status(status);
    if (status != 32'd0)
      fail($sformatf("after the overflow test STATUS is %h", status));
  endtask

  // STATUS.busy counts a command that waits in the queue. Two TILE_INs queued together leave
  // the tile-in engine idle for the cycle in which the second one is dispatched, so busy must
  // cover the span from the first tile_in_ready to the last beat with the same lead and tail as
  // a single TILE_IN does.
  task automatic busy_accounting_check();
    logic [31:0] single_busy;
    logic [31:0] double_busy;
    longint single_span;
    longint double_span;
    bit error;

    // One TILE_IN with its beats waiting
    stream_clear();
    for (int i = 0; i < 8; i++)
      tile_beats[i] = random_word();
    tile_total = 8;
    clear_counters();
    tile_ready_first_cycle = -1;
    push_command(tile_in_command(0, 1), error);
    wait_idle(1'b1, "single TILE_IN");
    apb_read(ADDRESS_PERF_BUSY, single_busy);
    single_span = tile_last_cycle - tile_ready_first_cycle + 1;

    // Two TILE_INs queued before any beat arrives
    stream_clear();
    for (int i = 0; i < 16; i++)
      tile_beats[i] = random_word();
    clear_counters();
    tile_ready_first_cycle = -1;
    push_command(tile_in_command(0, 1), error);
    push_command(tile_in_command(1, 1), error);
    tile_total = 16;
    wait_idle(1'b1, "queued TILE_INs");
    apb_read(ADDRESS_PERF_BUSY, double_busy);
    double_span = tile_last_cycle - tile_ready_first_cycle + 1;

    $display("busy accounting: single TILE_IN busy %0d over a %0d-cycle span, two queued busy %0d over %0d",
             single_busy, single_span, double_busy, double_span);
    if (single_span < 8 || longint'(single_busy) < single_span)
      fail($sformatf("single TILE_IN: PERF_BUSY_CYCLES %0d below its %0d-cycle beat span", single_busy, single_span));
    if (longint'(double_busy) - double_span != longint'(single_busy) - single_span)
      fail($sformatf("queued TILE_INs: PERF_BUSY_CYCLES %0d over a %0d-cycle span, but a single TILE_IN gives %0d over %0d",
                     double_busy, double_span, single_busy, single_span));
  endtask

  // LOAD against a running g = 4 layer (words W to W+23)
  task automatic overlap_check();
    localparam int BASE = 64;
    logic [31:0] status;
    bit error;
    int ranges [2][3] = '{'{3, BASE + 24, 8}, '{5, BASE - 8, 8}};

    stream_clear();
    push_command(layer_command(1, 1, 0, BASE, 256), error);
    for (int tries = 0; ; tries++) begin
      read_status(status);
      if (status[1] && status[12:8] == 5'd0)
        break;
      if (tries > 20)
        fatal($sformatf("g = 4 layer: STATUS %h never shows it running", status));
    end

    // Ranges just outside the layer's words load while it runs
    foreach (ranges[r]) begin
      for (int i = 0; i < ranges[r][2]; i++)
        weight_beats[weight_total + i] = 64'(random_word());
      weight_total += ranges[r][2];
      push_command(load_command(ranges[r][0], ranges[r][1], ranges[r][2]), error);
      for (int tries = 0; ; tries++) begin
        read_status(status);
        if ((status[12:8] == 5'd0 && !status[2]) || tries > 40)
          break;
      end
      if (!status[1] || weight_sent != weight_total)
        fail($sformatf("LOAD of words %0d to %0d beside a running g = 4 layer at %0d waited for the layer (STATUS %h, %0d of %0d beats)",
                       ranges[r][1], ranges[r][1] + ranges[r][2] - 1, BASE, status, weight_sent, weight_total));
    end

    // Words 20 to 23 belong to the layer, so this LOAD waits
    for (int i = 0; i < 4; i++)
      weight_beats[weight_total + i] = 64'(random_word());
    weight_total += 4;
    push_command(load_command(3, BASE + 20, 4), error);
    read_status(status);
    if (!status[1] || status[2] || status[12:8] != 5'd1 || weight_sent != weight_total - 4)
      fail($sformatf("LOAD of words 20 to 23 of a running g = 4 layer did not wait (STATUS %h, %0d beats taken)",
                     status, weight_sent - (weight_total - 4)));
    wait_idle(1'b1, "overlap");
  endtask

  // Weight image for the credit check: scale 1, shift 0, bias by partition and channel
  localparam int IMAGE_BASE = 160;
  localparam int IMAGE_WORDS = 20;
  localparam int HOLD_ADDRESS = 250;
  localparam logic [63:0] OLD_WEIGHTS = 64'h0101_0101_0101_0101;

  function automatic logic [63:0] parameter_word(int bias);
    return {19'd0, 5'd0, 16'd1, 24'(bias)};
  endfunction

  function automatic int image_bias(int partition, int channel);
    return 16 * partition + channel - 60;
  endfunction

  function automatic logic [63:0] new_image_word(int partition, int word);
    return word < 16 ? parameter_word(image_bias(partition, word)) : 64'd0;
  endfunction

  function automatic logic [63:0] old_image_word(int partition, int word);
    return word < 16 ? parameter_word(image_bias(partition, word) + 7) : OLD_WEIGHTS;
  endfunction

  // Partition p's weight bank is read without a break while a layer prepares, so a LOAD to p
  // queued right behind that layer must stop at its four credits. A fifth beat would overrun the
  // partition's write FIFO and lose a word of the image, which the final layer then shows.
  task automatic credit_check();
    logic [31:0] status;
    bit error;
    int next;

    // Old image everywhere, and a tile of ones
    stream_clear();
    for (int p = 0; p < 8; p++)
      for (int w = 0; w < IMAGE_WORDS; w++)
        weight_beats[p * IMAGE_WORDS + w] = old_image_word(p, w);
    weight_total = 8 * IMAGE_WORDS;
    for (int i = 0; i < 64; i++)
      tile_beats[i] = {16{8'h01}};
    tile_total = 64;
    for (int p = 0; p < 8; p++)
      push_command(load_command(p, IMAGE_BASE, IMAGE_WORDS), error);
    push_command(tile_in_command(0, 8), error);
    wait_idle(1'b1, "old image");

    // New image into partition p behind a P = 1, g = 16 layer held by a one-word LOAD
    for (int p = 0; p < 8; p++) begin
      stream_clear();
      weight_beats[0] = 64'(random_word());
      for (int w = 0; w < IMAGE_WORDS; w++)
        weight_beats[1 + w] = new_image_word(p, w);
      push_command(load_command(p, HOLD_ADDRESS, 1), error);
      push_command(layer_command(3, 0, 0, 0, 1), error);
      push_command(load_command(p, IMAGE_BASE, IMAGE_WORDS), error);
      read_status(status);
      if (status[12:8] != 5'd2 || !status[2])
        fail($sformatf("partition %0d: STATUS %h, expected the layer and LOAD queued behind the held LOAD", p, status));
      weight_total = 1 + IMAGE_WORDS;
      wait_idle(1'b1, $sformatf("image of partition %0d under layer preparation", p));
    end

    // Rewrite of the last set word that leaves its old value four FIFO entries back
    stream_clear();
    next = 0;
    for (int p = 0; p < 8; p++) begin
      weight_beats[next] = OLD_WEIGHTS;
      for (int w = 0; w < 3; w++)
        weight_beats[next + 1 + w] = new_image_word(p, IMAGE_WORDS - 3 + w);
      next += 4;
    end
    weight_total = next;
    for (int p = 0; p < 8; p++) begin
      push_command(load_command(p, IMAGE_BASE + IMAGE_WORDS - 1, 1), error);
      push_command(load_command(p, IMAGE_BASE + IMAGE_WORDS - 3, 3), error);
    end
    wait_idle(1'b1, "set word rewrite");

    // g = 2 layer on the new image: every output byte is its bias
    stream_clear();
    for (int i = 0; i < 64; i++)
      for (int o = 0; o < 16; o++)
        result_beats[i][8 * o +: 8] = 8'(image_bias(i % 8, o));
    result_total = 64;
    push_command(layer_command(0, 0, 0, IMAGE_BASE, 8), error);
    push_command(result_out_command(1, 8), error);
    wait_idle(1'b1, "image layer");
    $display("credit check: %0d result beats of the image layer checked", result_received);
  endtask

  task automatic dispatch_run();
    busy_accounting_check();
    overlap_check();
    credit_check();
  endtask

  // Test mode: scan_phase0 must toggle just after the first test_clk edge with test_mode high and
  // then after every fourth edge, in shift and in capture. The netlist shifts its chains while
  // scan_en is high, so nothing but scan_phase0 is judged until both domains have been reset.
  localparam int SCAN_EDGES = 64;

  // Until the chains are stitched, scan_out is scan_in gated by test_mode. A stitched netlist
  // shows its chain ends there instead. Either way all 32 chains behave alike, so scan_in arrives
  // at every scan_out bit in test mode or at none.
  bit scan_follow_on = 1'b0;
  logic [31:0] scan_follows = '1;
  int scan_follow_samples = 0;

  always @(posedge core_strobe)
    if (scan_follow_on && test_mode) begin
      scan_follows &= ~(scan_out ^ scan_in);
      scan_follow_samples++;
    end

  task automatic scan_clocks_run();
    logic expected_toggle;
    logic previous;
    int wrong_edges;

    monitors_on = 1'b0;
    $assertoff;

    // The divider clears its count on test_clk edges with test_mode low
    test_clock_run = 1'b1;
    repeat (4) @(negedge test_clk);
    #(TEST_HALF_NS / 2.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #0.1;
    previous = scan_phase0;
    if (previous !== 1'b0)
      fail($sformatf("scan_phase0 %b as test_mode rises, expected 0", previous));

    wrong_edges = 0;
    scan_follow_on = 1'b1;
    for (int edge_index = 0; edge_index < SCAN_EDGES; edge_index++) begin
      @(posedge test_clk);
      #(TEST_HALF_NS / 2.0);
      expected_toggle = edge_index % 4 == 0;
      if ((scan_phase0 !== previous) !== expected_toggle) begin
        wrong_edges++;
        if (wrong_edges <= 4)
          fail($sformatf("test_clk edge %0d in %s: scan_phase0 %b -> %b, expected %s", edge_index,
                         scan_en ? "shift" : "capture", previous, scan_phase0, expected_toggle ? "a toggle" : "no change"));
      end
      previous = scan_phase0;
      if (edge_index == SCAN_EDGES / 2 - 1)
        scan_en = 1'b0;
    end
    $display("scan clocks: %0d test_clk edges checked, %0d wrong", SCAN_EDGES, wrong_edges);
    scan_follow_on = 1'b0;
    if (scan_follows != '0 && scan_follows != '1)
      fail($sformatf("scan_out bits %h follow scan_in in test mode and the others do not", scan_follows));
    $display("scan outputs: %0d samples in test mode, bits following scan_in %h", scan_follow_samples, scan_follows);

    // Leave test mode, then reset both domains and run a case
    test_mode = 1'b0;
    scan_en = 1'b0;
    #0.1;
    if (scan_phase0 !== 1'b0)
      fail("scan_phase0 not low after test_mode fell");
    repeat (4) @(posedge test_clk);
    test_clock_run = 1'b0;
    #(2.0 * TEST_HALF_NS);
    power_up();
    tile_gap_pct = 10;
    weight_gap_pct = 10;
    result_ready_pct = 80;
    run_case("short");
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_ns;
    limit_ns = 50000.0;
    if ($test$plusargs("test=workload") || $test$plusargs("test=longchain"))
      limit_ns = 100000.0;
    if ($test$plusargs("test=core_reset_sweep"))
      limit_ns = 200000.0;
    #limit_ns;
    fatal($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
  end

  // Runs
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    scan_noise = test_name != "workload";
    power_up();
    case (test_name)
      "workload": begin
        measure_chain = 1'b1;
        run_case("workload");
      end
      "widths":
        run_case("widths");
      "short": begin
        tile_gap_pct = 20;
        weight_gap_pct = 20;
        result_ready_pct = 70;
        run_case("short");
      end
      "longchain":
        run_case("longchain");
      "backpressure": begin
        tile_gap_pct = 30;
        weight_gap_pct = 30;
        result_ready_pct = 35;
        run_case("backpressure");
      end
      "requant":
        run_case("requant");
      "core_reset":
        core_reset_run();
      "core_reset_sweep":
        core_reset_sweep_run();
      "apb_reset": begin
        apb_cut_points = '{4, 9};
        run_case("widths");
      end
      "apb":
        apb_run();
      "dispatch":
        dispatch_run();
      "scan_clocks":
        scan_clocks_run();
      default:
        fatal($sformatf("unknown run %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    $display("APB answers after %0d to %0d wait states", answer_waits_min, answer_waits_max);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("gconv_engine_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule

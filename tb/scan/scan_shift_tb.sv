// Scan shift, capture and shift through every chain of one level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_params.svh"
  `include "scan_probes.svh"

  // One line a cycle: {snapshot after the cycle, capture cycle, scan_in}
  logic [CHAINS+1:0] plan [CYCLES];
  logic [CHAINS-1:0] column_in [4];
  wire  [CHAINS-1:0] scan_in = (column_in[0] & COLUMN0) | (column_in[1] & COLUMN1) |
                               (column_in[2] & COLUMN2) | (column_in[3] & COLUMN3);
  wire  [CHAINS-1:0] scan_out;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b1;
  realtime           first_edge;

  initial for (int column = 0; column < 4; column++) column_in[column] = '0;

`ifdef LEVEL_TOP
  logic        test_clk = 1'b0;
  wire         scan_phase0;
  wire         tile_in_ready;
  wire         result_out_valid;
  wire [127:0] result_out_data;
  wire         weight_load_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  gconv_engine dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .tile_in_valid(1'b0),
    .tile_in_ready(tile_in_ready),
    .tile_in_data(128'd0),
    .result_out_valid(result_out_valid),
    .result_out_ready(1'b0),
    .result_out_data(result_out_data),
    .weight_load_valid(1'b0),
    .weight_load_ready(weight_load_ready),
    .weight_load_data(64'd0),
    .apb_clk(1'b0),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase0(scan_phase0)
  );

  // Only test_clk is driven: the divider makes the four phases
  always #1.25 test_clk = ~test_clk;

  // The divider's count is held at 0 until test_mode rises
  initial begin
    repeat (8) @(negedge test_clk);
    test_mode = 1'b1;
  end

  // The tester finds phase 0 from scan_phase0, which changes just after each phase-0 edge.
  // Cycle 0 starts three cycles later, so that the retimed enable has settled.
  realtime phase0_seen;

  initial begin
    wait (test_mode === 1'b1);
    @(scan_phase0);
    phase0_seen = $realtime;
    first_edge = 1.25 + 2.5 * $floor((phase0_seen - 1.25) / 2.5) + 30.0;
    $display("SYNC scan_phase0 changed %0.3f ns after its phase-0 edge", phase0_seen - (first_edge - 30.0));
  end

  // Pulses of the divider's four gates in each cycle
  int      phase_pulses [4];
  realtime phase_rise [4];

  for (genvar phase = 0; phase < 4; phase++) begin : gen_phase_monitor
    always @(posedge phase_clock[phase]) begin
      phase_pulses[phase]++;
      phase_rise[phase] = $realtime;
    end
  end
`else
  logic         clk = 1'b0;
  wire          load_credit;
  wire [127:0]  read_data;
  wire          layer_ready;
  wire          layer_done;

  group_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .load_valid(1'b0),
    .load_target(2'd0),
    .load_address(8'd0),
    .load_data(128'd0),
    .load_credit(load_credit),
    .read_enable(1'b0),
    .read_address(8'd0),
    .read_rotate(4'd0),
    .read_data(read_data),
    .gather_valid(1'b0),
    .gather_data(128'd0),
    .layer_start(1'b0),
    .layer_group_width(2'd0),
    .layer_pixel_count(9'd0),
    .layer_weight_base(8'd0),
    .layer_permutation(1'b0),
    .layer_rotate(4'd0),
    .layer_source_bank(1'b0),
    .layer_ready(layer_ready),
    .layer_done(layer_done)
  );

  // scan_clk, 10 ns, rising at 5 ns
  always #5 clk = ~clk;

  initial begin
    test_mode = 1'b1;
    first_edge = 25.0;
  end
`endif

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Tester: scan_en and the scan inputs of column c change 4 ns after the phase-c edge of the
  // cycle before, as the shift constraints budget them
  initial begin
    $readmemb(STIMULUS, plan);
    wait (first_edge > 0);
    $display("SCAN START %0.3f", first_edge);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      wait_until(first_edge + 10.0 * cycle - 6.0);
      scan_en = !plan[cycle][CHAINS];
      for (int column = 0; column < 4; column++)
        column_in[column] <= #(2.5 * column) plan[cycle][CHAINS-1:0];
    end
  end

  // Sampling 0.25 ns before each phase-0 edge, after the last phase of the cycle has settled.
  // Every scan flop compares its SE at its own clock edge with scan_enable_expected.
  logic phase0_before;
  logic scan_enable_expected = 1'bx;

  initial begin
    wait (first_edge > 0);
    wait_until(first_edge - 0.25);
    scan_enable_expected = !plan[0][CHAINS];
`ifdef LEVEL_TOP
    phase0_before = scan_phase0;
    for (int phase = 0; phase < 4; phase++) phase_pulses[phase] = 0;
`endif
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      wait_until(first_edge + 10.0 * cycle + 9.75);
`ifdef LEVEL_TOP
      $display("O %0d %b %0d", cycle, scan_out, scan_phase0 !== phase0_before);
      phase0_before = scan_phase0;
      $display("P %0d %0d %0.3f %0d %0.3f %0d %0.3f %0d %0.3f", cycle,
               phase_pulses[0], phase_rise[0] - (first_edge + 10.0 * cycle),
               phase_pulses[1], phase_rise[1] - (first_edge + 10.0 * cycle),
               phase_pulses[2], phase_rise[2] - (first_edge + 10.0 * cycle),
               phase_pulses[3], phase_rise[3] - (first_edge + 10.0 * cycle));
      for (int phase = 0; phase < 4; phase++) phase_pulses[phase] = 0;
`else
      $display("O %0d %b 1", cycle, scan_out);
`endif
      if (plan[cycle][CHAINS+1]) snapshot(cycle);
      scan_enable_expected = cycle + 1 < CYCLES ? !plan[cycle + 1][CHAINS] : 1'bx;
    end
    $display("SCAN END %0.3f", $realtime);
    $finish;
  end

endmodule

// Scan shift, capture and shift through every chain of one level's netlist
// scan_shift_sim.py writes scan_params.svh and scan_probes.svh for each level and defines LEVEL_TOP for the top.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_params.svh"

  // One line a cycle: {snapshot after the cycle, capture cycle, scan_in}
  logic [CHAINS+1:0] plan [CYCLES];
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b1;

`ifdef LEVEL_TOP
  logic        test_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  wire         scan_phase0;
  wire         tile_in_ready;
  wire         result_out_valid;
  wire [127:0] result_out_data;
  wire         weight_load_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  gconv_engine dut (
    .core_clk(core_clk),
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
    .apb_clk(apb_clk),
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

  // A cycle boundary is the test_clk fall after the phase-3 edge, 1.25 ns before phase 0
  task automatic next_boundary;
    repeat (4) @(negedge test_clk);
  endtask

  // The divider's count is held at 0 until test_mode rises
  initial begin
    repeat (8) @(negedge test_clk);
    test_mode = 1'b1;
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

  // scan_clk, 10 ns
  always #5 clk = ~clk;

  task automatic next_boundary;
    @(negedge clk);
  endtask

  initial test_mode = 1'b1;
`endif

  `include "scan_probes.svh"

  // Shift, capture and shift again
  logic phase0_seen;

  initial begin
    $readmemb(STIMULUS, plan);
    #1;
    wait (test_mode === 1'b1);
`ifdef LEVEL_TOP
    // The tester finds phase 0 from scan_phase0 and lets the retimed enable settle
    @(scan_phase0);
    repeat (4) @(negedge test_clk);
`endif
    repeat (2) next_boundary();
    $display("SCAN START %0.3f", $realtime);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = plan[cycle][CHAINS-1:0];
`ifdef LEVEL_TOP
      // The tester moves scan_en 4 ns after phase 0, between phases 1 and 2; the divider retimes it.
      if (cycle + 1 < CYCLES && plan[cycle + 1][CHAINS]) scan_en <= #5.25 1'b0;
      if (plan[cycle][CHAINS]) scan_en <= #5.25 1'b1;
      phase0_seen = scan_phase0;
`else
      scan_en = !plan[cycle][CHAINS];
`endif
      next_boundary();
`ifdef LEVEL_TOP
      $display("O %0d %b %0d", cycle, scan_out, scan_phase0 !== phase0_seen);
`else
      $display("O %0d %b 1", cycle, scan_out);
`endif
      if (plan[cycle][CHAINS+1]) snapshot(cycle);
    end
    $display("SCAN END %0.3f", $realtime);
    $finish;
  end

endmodule

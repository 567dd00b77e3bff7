// Four-state reset checks of both levels (Icarus, RTL or netlist)
`timescale 1ns/1ps

// Unknown outputs of one bench: samples per output and the first value seen
module unknown_report #(parameter int OUTPUTS = 1);

  string   output_name [OUTPUTS];
  int      samples [OUTPUTS];
  realtime first_seen [OUTPUTS];
  string   first_value [OUTPUTS];
  int      failures = 0;

  initial foreach (samples[index]) samples[index] = 0;

  task automatic unknown(input int index, input string name, input string value);
    failures++;
    if (samples[index] == 0) begin
      output_name[index] = name;
      first_seen[index] = $realtime;
      first_value[index] = value;
    end
    samples[index]++;
  endtask

  task automatic summary(input string level);
    foreach (samples[index]) begin
      if (samples[index] != 0) begin
        $display("FOUR_STATE X %0s = %0s first at %0.3f ns, %0d samples",
                 output_name[index], first_value[index], first_seen[index], samples[index]);
      end
    end
    if (failures == 0) $display("FOUR_STATE PASS %0s", level);
    else $display("FOUR_STATE FAIL %0s: %0d unknown samples", level, failures);
  endtask

endmodule

module four_state_top_tb;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         tile_in_valid = 1'b0;
  logic [127:0] tile_in_data = 'x;
  logic         result_out_ready = 1'b1;
  logic         weight_load_valid = 1'b0;
  logic [63:0]  weight_load_data = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = 'x;

  wire          tile_in_ready;
  wire          result_out_valid;
  wire [127:0]  result_out_data;
  wire          weight_load_ready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [31:0]   scan_out;
  wire          scan_phase0;

  gconv_engine dut (.*);

  // Clocks
  // test_clk stays stopped in functional mode, as in the functional bench runs.
  always #0.4715 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  logic test_clk_run = 1'b0;
  always #1.25 if (test_clk_run) test_clk = ~test_clk;

  // Unknown-value report
  unknown_report #(.OUTPUTS(10)) report ();

  // Functional checks, sampled mid-cycle in both domains
  logic checking = 1'b0;

  always @(negedge core_clk or negedge apb_clk) begin
    if (checking) begin
      if ($isunknown(tile_in_ready)) report.unknown(0, "tile_in_ready", $sformatf("%b", tile_in_ready));
      if ($isunknown(weight_load_ready)) report.unknown(1, "weight_load_ready", $sformatf("%b", weight_load_ready));
      if ($isunknown(result_out_valid)) report.unknown(2, "result_out_valid", $sformatf("%b", result_out_valid));
      if ($isunknown(apb_pready)) report.unknown(3, "apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report.unknown(4, "apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(scan_out)) report.unknown(5, "scan_out", $sformatf("%h", scan_out));
      if ($isunknown(scan_phase0)) report.unknown(6, "scan_phase0", $sformatf("%b", scan_phase0));
      if (result_out_valid !== 1'b0 && $isunknown(result_out_data)) begin
        report.unknown(7, "result_out_data", $sformatf("%h", result_out_data));
      end
      if (apb_pready !== 1'b0 && $isunknown(apb_prdata)) begin
        report.unknown(8, "apb_prdata", $sformatf("%h", apb_prdata));
      end
    end
  end

  // APB read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1 && $realtime < 2000.0);
    data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  // Test-mode entry: scan_phase0 must toggle on every fourth test_clk edge
  int entry_samples = 0;
  int phase0_changes = 0;
  int phase0_errors = 0;
  int last_change = -1;
  logic phase0_last = 1'bx;
  logic entry_checking = 1'b0;

  always @(negedge test_clk) begin
    if (entry_checking) begin
      if ($isunknown(scan_phase0)) begin
        report.unknown(9, "scan_phase0 in test mode", $sformatf("%b", scan_phase0));
      end else if (!$isunknown(phase0_last) && scan_phase0 !== phase0_last) begin
        if (last_change >= 0 && entry_samples - last_change != 4) phase0_errors++;
        last_change = entry_samples;
        phase0_changes++;
      end
      phase0_last = scan_phase0;
      entry_samples++;
    end
  end

  logic [31:0] identity;
  logic [31:0] status;

  initial begin
    // both resets from power-up, clocks running
    #40 checking = 1'b1;
    #20 core_rst_n = 1'b1;
    #5.3 apb_rst_n = 1'b1;
    #100;

    // one access of each kind the block answers at once
    apb_read(12'h000, identity);
    apb_read(12'h004, status);
    $display("FOUR_STATE ID %h STATUS %h", identity, status);
    #100 checking = 1'b0;

    // divider start: test_clk with test_mode low, then shift
    test_clk_run = 1'b1;
    repeat (8) @(posedge test_clk);
    #0.3 test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8) @(posedge test_clk);
    #0.3 entry_checking = 1'b1;
    repeat (32) @(posedge test_clk);
    #0.3 entry_checking = 1'b0;
    if (phase0_errors != 0 || phase0_changes < entry_samples / 4 - 1) begin
      report.failures++;
      $display("FOUR_STATE scan_phase0 toggled %0d times in %0d test_clk cycles, %0d at a wrong distance",
               phase0_changes, entry_samples, phase0_errors);
    end

    report.summary("gconv_engine");
    $finish;
  end

endmodule

module four_state_partition_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic         load_valid = 1'b0;
  logic [1:0]   load_target = 'x;
  logic [7:0]   load_address = 'x;
  logic [127:0] load_data = 'x;
  logic         read_enable = 1'b0;
  logic [7:0]   read_address = 'x;
  logic [3:0]   read_rotate = 'x;
  logic         gather_valid = 1'b0;
  logic [127:0] gather_data = 'x;
  logic         layer_start = 1'b0;
  logic [1:0]   layer_group_width = 'x;
  logic [8:0]   layer_pixel_count = 'x;
  logic [7:0]   layer_weight_base = 'x;
  logic         layer_permutation = 1'bx;
  logic [3:0]   layer_rotate = 'x;
  logic         layer_source_bank = 1'bx;

  wire [3:0]    scan_out;
  wire          load_credit;
  wire [127:0]  read_data;
  wire          layer_ready;
  wire          layer_done;

  group_bank dut (.*);

  always #0.4715 clk = ~clk;

  unknown_report #(.OUTPUTS(4)) report ();

  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(load_credit)) report.unknown(0, "load_credit", $sformatf("%b", load_credit));
      if ($isunknown(layer_ready)) report.unknown(1, "layer_ready", $sformatf("%b", layer_ready));
      if ($isunknown(layer_done)) report.unknown(2, "layer_done", $sformatf("%b", layer_done));
      if ($isunknown(scan_out)) report.unknown(3, "scan_out", $sformatf("%b", scan_out));
    end
  end

  // The top's reset register and the partition's own port register come first
  initial begin
    #10 checking = 1'b1;
    #10 rst_n = 1'b1;
    #100;
    report.summary("group_bank");
    $finish;
  end

endmodule

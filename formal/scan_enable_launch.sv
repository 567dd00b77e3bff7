// Proof behind the scan_ph_enable clock of the shift and capture constraints.
//
// The constraints clock the scan-enable retiming register by a generated
// clock that rises only on the test_clk edges that end a count-3 cycle, at
// 7.5 ns in the 10 ns frame in which scan_ph0 rises at 0 ns, scan_ph1 at
// 2.5 ns, scan_ph2 at 5 ns and scan_ph3 at 7.5 ns (shift), or every phase at
// 0 ns (capture). That holds when:
//   1. the retimed enable changes only on a test_clk edge before which the
//      count was 3, and
//   2. the clock gate of phase N is enabled ahead of an edge only when the
//      count is N (shift) or 0 (capture), so that phase N pulses on the edge
//      that ends a count-N (or count-0) cycle.
// Both are proved here on the divider's RTL by k-induction, at the level of
// test_clk cycles. The clock gate's own behaviour (its latch passes the edge
// that follows a high enable) comes from the kit cell and is not modelled:
// the gate's stand-in below passes the clock through so that the whole
// divider runs on one clock.
module scan_enable_launch_props (
  input logic       test_clk,
  input logic [1:0] phase_count,
  input logic       scan_en_retimed,
  input logic [3:0] gate_enable
);
  logic       past_valid = 1'b0;
  logic [1:0] past_count;
  logic       past_enable;

  always_ff @(posedge test_clk) begin
    past_valid  <= 1'b1;
    past_count  <= phase_count;
    past_enable <= scan_en_retimed;
  end

  always_comb begin
    // 1. the retimed enable leaves the register only after a count-3 cycle
    if (past_valid && scan_en_retimed != past_enable)
      assert (past_count == 2'd3);
    // 2. gate N is enabled only in a count-N cycle (shift) or count-0 (capture)
    for (int phase = 0; phase < 4; phase++)
      if (gate_enable[phase])
        assert (phase_count == (scan_en_retimed ? 2'(phase) : 2'd0));
  end
endmodule

bind scan_clock_divider scan_enable_launch_props u_props (.*);

// Stand-ins for the two kit cells in the divider, for this proof only
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule

module AND2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A & B;
endmodule

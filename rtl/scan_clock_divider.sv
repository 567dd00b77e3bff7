// Scan clock divider with scan-enable retiming.
// A 2-bit count on test_clk selects which of four clock gates passes a test_clk pulse: in shift gate N
// passes the pulse at count N, in capture every gate passes the pulse at count 0. The count is held at 0
// while test_mode is low, so the first test_clk edge in test mode is phase 0. scan_en is sampled only
// at count 3, so the internal scan enable and the shift/capture select change just after a phase-3 edge.
module scan_clock_divider (
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] scan_phase,
  output logic       scan_enable_internal,
  output logic       scan_phase0
);

  logic [1:0] phase_count;
  logic       scan_en_retimed;
  logic       shift_select;
  logic [3:0] gate_enable;
  logic       phase0_toggle;

  // phase counter
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // scan_en retiming
  always_ff @(posedge test_clk) begin
    if (phase_count == 2'd3) begin
      scan_en_retimed <= scan_en;
    end
  end

  assign shift_select = scan_en_retimed;

  // phase clock gates
  for (genvar phase = 0; phase < 4; phase++) begin : gen_phase
    assign gate_enable[phase] = shift_select ? (phase_count == 2'(phase)) : (phase_count == 2'd0);

    clock_gate u_phase_gate (
      .clk(test_clk),
      .enable(gate_enable[phase]),
      .test_enable(1'b0),
      .gated_clk(scan_phase[phase])
    );
  end

  // internal scan enable
  scan_gate u_scan_enable_gate (
    .a(scan_en_retimed),
    .b(test_mode),
    .y(scan_enable_internal)
  );

  // phase-0 marker for the tester
  always_ff @(posedge scan_phase[0]) begin
    if (!test_mode) begin
      phase0_toggle <= 1'b0;
    end else begin
      phase0_toggle <= ~phase0_toggle;
    end
  end

  scan_gate u_scan_phase0_gate (
    .a(phase0_toggle),
    .b(test_mode),
    .y(scan_phase0)
  );

endmodule

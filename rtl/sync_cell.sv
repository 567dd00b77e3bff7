// Two-flop synchronizer, asynchronous reset, kept off the scan chains
module sync_cell (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage1;
  // A reset synchronizer's output is used both as an asynchronous reset (other synchronizers) and as
  // a synchronous reset (everything else), as intended.
  /* verilator lint_off SYNCASYNCNET */
  logic stage2;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

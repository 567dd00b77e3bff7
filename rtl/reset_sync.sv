// Reset synchronizer: asserted at once, released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  sync_cell u_sync (
    .clk(clk),
    .reset_n(reset_n_in),
    .d(1'b1),
    .q(reset_n_out)
  );

endmodule

// Handshake output gated by an asynchronously asserted reset, one kit cell
module reset_gate (
  input  logic handshake,
  input  logic reset_n,
  output logic gated
);

  AND2x2_ASAP7_75t_R u_and (
    .A(handshake),
    .B(reset_n),
    .Y(gated)
  );

endmodule

// Scan output gate: y = a AND b, one kit cell
module scan_gate (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_and (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule

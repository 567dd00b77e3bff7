// Glitch-free only for static select: y = select ? clock_b : clock_a
module clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(clock_a),
    .A2(select_n),
    .B1(clock_b),
    .B2(select),
    .Y(clock_out)
  );

endmodule

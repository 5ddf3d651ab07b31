// Scan output mux

module kx_scan_out (
  input  logic func_in,
  input  logic test_mode,
  output logic data_out
);

  logic tail;

  // Hold the chain tail low until the stitcher connects the last flop
  sg13g2_tielo u_tail (
    .L_LO(tail)
  );

  sg13g2_mux2_2 u_mux (
    .A0(func_in),
    .A1(tail),
    .S(test_mode),
    .X(data_out)
  );

endmodule

// Input pad

module kx_pad_in (
  input  wire  pad,
  output logic p2c
);

  // Drive the kit's bidirectional pad pin from a net, not from the input port
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad(pad_net),
    .p2c(p2c)
  );

endmodule

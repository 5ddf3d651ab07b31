// Output pad, 4 mA

module kx_pad_out_4ma (
  output wire  pad,
  input  logic c2p
);

  sg13g2_IOPadOut4mA u_cell (
    .pad(pad),
    .c2p(c2p)
  );

endmodule

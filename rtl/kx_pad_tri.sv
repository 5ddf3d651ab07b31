// Tri-state output pad, 16 mA

module kx_pad_tri (
  output wire  pad,
  input  logic c2p,
  input  logic c2p_en
);

  sg13g2_IOPadTriOut16mA u_cell (
    .pad(pad),
    .c2p(c2p),
    .c2p_en(c2p_en)
  );

endmodule

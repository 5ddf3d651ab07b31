// Revision field in tie cells

module kx_revision #(
  parameter logic [7:0] VALUE = 8'h03
) (
  output logic [7:0] revision
);

  // Give every bit both tie cells, so that a metal change can move the bit to the other one
  for (genvar b = 0; b < 8; b++) begin : g_bit
    wire high;
    wire low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));

    if (VALUE[b]) begin : g_one
      assign revision[b] = high;
    end else begin : g_zero
      assign revision[b] = low;
    end
  end

endmodule

// Reset synchronizer

module kx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic       clear_n;
  logic [1:0] stage;

  // Clear from the chip reset in test mode, so that a soft reset bit in a
  // scan chain never clears these flops while shifting
  assign clear_n = test_mode ? test_rst_n : arst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_out = test_mode ? test_rst_n : stage[1];

endmodule

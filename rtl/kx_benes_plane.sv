// Benes plane, 8 by 8 bytes

module kx_benes_plane (
  input  logic [63:0] in_bytes,
  input  logic [19:0] state,
  output logic [63:0] out_bytes
);

  // Map a stage output line to the next stage input
  function automatic int next_line(input int stage, input int x);
    if (stage == 0) begin
      return 4 * (x & 1) + (x >> 1);
    end else if (stage == 3) begin
      return 2 * (x & 3) + (x >> 2);
    end else if (stage == 4) begin
      return x;
    end
    return (x & 4) + 2 * (x & 1) + ((x >> 1) & 1);
  endfunction

  logic [7:0] line [8];
  logic [7:0] switched [8];

  // Pass the bytes through five stages of four switches
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      line[x] = in_bytes[8*x +: 8];
    end
    for (int t = 0; t < 5; t++) begin
      for (int m = 0; m < 4; m++) begin
        switched[2*m] = state[4*t+m] ? line[2*m+1] : line[2*m];
        switched[2*m+1] = state[4*t+m] ? line[2*m] : line[2*m+1];
      end
      for (int x = 0; x < 8; x++) begin
        line[next_line(t, x)] = switched[x];
      end
    end
    for (int x = 0; x < 8; x++) begin
      out_bytes[8*x +: 8] = line[x];
    end
  end

endmodule

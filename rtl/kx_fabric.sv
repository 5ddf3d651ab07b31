// Space stage

module kx_fabric (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  phase,
  input  logic [59:0] state_bits,
  input  logic [15:0] plane_bits,
  input  logic        pass_write,
  input  logic [3:0]  slice_bad,
  output logic        slot_valid,

  input  logic [63:0] in_bytes,
  input  logic [7:0]  live_in,
  output logic [63:0] out_bytes
);

  logic [59:0] state;
  logic [15:0] plane;
  logic [63:0] live_bytes;
  logic [63:0] plane_out [3];
  logic [63:0] selected;

  // Hold the plane settings until the bytes arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      plane <= '0;
      slot_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      state <= state_bits;
      plane <= plane_bits;
      slot_valid <= pass_write && (slice_bad == 4'd0);
    end
  end

  // Force ones on inputs that are not live
  for (genvar port = 0; port < 8; port++) begin : g_live
    assign live_bytes[8*port +: 8] = in_bytes[8*port +: 8] | {8{!live_in[port]}};
  end

  kx_benes_plane u_plane_0 (
    .in_bytes(live_bytes),
    .state(state[19:0]),
    .out_bytes(plane_out[0])
  );

  kx_benes_plane u_plane_1 (
    .in_bytes(live_bytes),
    .state(state[39:20]),
    .out_bytes(plane_out[1])
  );

  kx_benes_plane u_plane_2 (
    .in_bytes(live_bytes),
    .state(state[59:40]),
    .out_bytes(plane_out[2])
  );

  // Select the output plane, ones for plane 3
  for (genvar port = 0; port < 8; port++) begin : g_select
    always_comb begin
      case (plane[2*port +: 2])
        2'd0: selected[8*port +: 8] = plane_out[0][8*port +: 8];
        2'd1: selected[8*port +: 8] = plane_out[1][8*port +: 8];
        2'd2: selected[8*port +: 8] = plane_out[2][8*port +: 8];
        default: selected[8*port +: 8] = 8'hff;
      endcase
    end
  end

  // Register the fabric output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bytes <= '0;
    end else if (phase == 2'd2) begin
      out_bytes <= selected;
    end
  end

endmodule

// Plane path test

module kx_path_test (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  in_switch,
  input  logic [1:0]  out_switch,
  input  logic [1:0]  plane,

  input  logic [7:0]  out_valid,
  input  logic [15:0] out_plane,
  input  logic [23:0] out_src,
  input  logic [23:0] switch_state,

  output logic        path_free,
  output logic        path_c0,
  output logic        path_c1
);

  // Select the first two stages of the plane
  logic [3:0] stage0_state;
  logic [3:0] stage1_state;

  always_comb begin
    case (plane)
      2'd1: begin
        stage0_state = switch_state[11:8];
        stage1_state = switch_state[15:12];
      end
      2'd2: begin
        stage0_state = switch_state[19:16];
        stage1_state = switch_state[23:20];
      end
      default: begin
        stage0_state = switch_state[3:0];
        stage1_state = switch_state[7:4];
      end
    endcase
  end

  // Find the candidate paths that each routed output blocks
  // Bit 2*c0 + c1 of conflict[o] is set when the connection to output o
  // shares a line with candidate path (c0, c1).
  logic [3:0] conflict [8];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [2:0] source;
      logic       routed;
      logic       source_c0;
      logic       source_c1;
      logic       shared_any_c1;
      logic       shared_same_c1;
      logic [1:0] output_switch;

      output_switch = 2'(o / 2);
      source = out_src[3*o +: 3];
      routed = out_valid[o] && (out_plane[2*o +: 2] == plane);
      source_c0 = stage0_state[source[2:1]] ^ source[0];
      source_c1 = stage1_state[{source_c0, source[2]}] ^ source[1];

      // Every occupied line depends on c0. With equal c0, lines after stage 0
      // or 3 clash for either c1, lines after stage 1 or 2 only for equal c1.
      shared_any_c1 = (source[2:1] == in_switch) || (output_switch == out_switch);
      shared_same_c1 = (source[2] == in_switch[1]) || (output_switch[1] == out_switch[1]);

      for (int c = 0; c < 4; c++) begin
        conflict[o][c] = routed
                         && (source_c0 == c[1])
                         && (shared_any_c1 || (shared_same_c1 && (source_c1 == c[0])));
      end
    end
  end

  // Register the conflicts
  // Both stages load in every cycle. A new test arrives once per slot period,
  // and the route search samples the result in the phase that follows it.
  logic [3:0] conflict_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < 8; o++) begin
        conflict_q[o] <= '0;
      end
    end else begin
      conflict_q <= conflict;
    end
  end

  // Take the first candidate that no connection blocks
  logic [3:0] blocked;

  always_comb begin
    blocked = '0;
    for (int o = 0; o < 8; o++) begin
      blocked = blocked | conflict_q[o];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_free <= 1'b0;
      path_c0 <= 1'b0;
      path_c1 <= 1'b0;
    end else begin
      path_free <= !(&blocked);
      path_c0 <= blocked[0] && blocked[1];
      path_c1 <= blocked[0] && !(blocked[1] && !blocked[2]);
    end
  end

endmodule

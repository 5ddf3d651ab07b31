// Route search

module kx_route_search #(
  parameter int PATH_UNITS = 3
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic [1:0]   phase,

  input  logic         req_valid,
  input  logic [31:0]  req_word,
  input  logic         init,
  output logic         busy,
  output logic [31:0]  result,
  output logic         done,
  output logic         refused_busy,
  output logic         search_parity_err,
  output logic [8:0]   search_parity_slot,
  output logic [1:0]   search_parity_slice,

  output logic [8:0]   scan_slot,
  input  logic [255:0] scan_word,

  output logic         wb_req,
  output logic         wb_op,
  output logic [8:0]   wb_slot,
  output logic [2:0]   wb_in_port,
  output logic [7:0]   wb_in_col,
  output logic [2:0]   wb_out_port,
  output logic [7:0]   wb_out_col,
  output logic [1:0]   wb_plane,
  output logic         wb_c0,
  output logic         wb_c1,
  input  logic         wb_ack,

  output logic [3:0]   fill_req,
  output logic [7:0]   fill_col,
  output logic         fill_high,
  input  logic [3:0]   fill_ack
);

  localparam int SLOTS = 504;
  localparam int FILL_DELAY = 8;

  localparam logic [3:0] CODE_PENDING = 4'd1;
  localparam logic [3:0] CODE_OK = 4'd2;
  localparam logic [3:0] CODE_RANGE = 4'd3;
  localparam logic [3:0] CODE_OUTPUT_BUSY = 4'd4;
  localparam logic [3:0] CODE_NOT_CONNECTED = 4'd5;
  localparam logic [3:0] CODE_NO_PATH = 4'd6;
  localparam logic [3:0] CODE_PARITY = 4'd7;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    WRITE,
    SETTLE,
    FILL
  } state_t;

  function automatic logic [8:0] next_slot(input logic [8:0] slot);
    return (slot == 9'(SLOTS - 1)) ? 9'd0 : slot + 9'd1;
  endfunction

  function automatic logic [1:0] plane_add(input logic [1:0] plane, input int offset);
    logic [1:0] sum;
    sum = plane;
    for (int k = 0; k < offset; k++) begin
      sum = (sum == 2'd2) ? 2'd0 : sum + 2'd1;
    end
    return sum;
  endfunction

  state_t state;

  // Name the edges of the slot period
  logic tick;
  logic capture_edge;

  assign tick = (phase == 2'd1);
  assign capture_edge = (phase == 2'd0);

  // Decode the request
  logic request_disconnect;
  logic request_in_range;
  logic accept;

  assign request_disconnect = req_word[31];
  assign request_in_range = (req_word[23:16] <= 8'd251) && (req_word[7:0] <= 8'd251);
  assign accept = req_valid && !init && !busy && request_in_range;

  // Hold the request
  logic       op_disconnect;
  logic [2:0] in_port;
  logic [7:0] in_col;
  logic [2:0] out_port;
  logic [7:0] out_col;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_disconnect <= 1'b0;
      in_port <= '0;
      in_col <= '0;
      out_port <= '0;
      out_col <= '0;
    end else if (accept) begin
      op_disconnect <= request_disconnect;
      in_port <= req_word[26:24];
      in_col <= req_word[23:16];
      out_port <= req_word[10:8];
      out_col <= req_word[7:0];
    end
  end

  // Plan the reads
  // A period tests PATH_UNITS consecutive (slot, plane) pairs and needs a new
  // word when one of them is plane 0, while a disconnect takes a word in every
  // period. The slot is stepped only when the following period needs a word.
  logic       issue_active;
  logic [1:0] issue_plane;
  logic [8:0] issue_count;

  logic       issue_go;
  logic       issue_disconnect;
  logic       fetch_now;
  logic [1:0] plane_next;
  logic       fetch_next;
  logic       last_now;

  // Plane and count rest at 0 between requests, so a new request needs no load
  assign issue_go = issue_active || accept;
  assign issue_disconnect = accept ? request_disconnect : op_disconnect;
  assign fetch_now = (issue_plane == 2'd0) || (int'(issue_plane) + PATH_UNITS > 3);
  assign plane_next = (issue_disconnect || PATH_UNITS == 3) ? 2'd0 : plane_add(issue_plane, PATH_UNITS);
  assign fetch_next = (plane_next == 2'd0) || (int'(plane_next) + PATH_UNITS > 3);
  assign last_now = (plane_next == 2'd0) && (issue_count == (fetch_now ? 9'(SLOTS - 1) : 9'(SLOTS)));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_active <= 1'b0;
      issue_plane <= '0;
      issue_count <= '0;
    end else if (tick && issue_go) begin
      issue_active <= !last_now;
      issue_plane <= plane_next;
      issue_count <= last_now ? 9'd0 : issue_count + 9'(fetch_now);
    end else if (accept) begin
      issue_active <= 1'b1;
    end
  end

  // Step the scan slot
  // Between requests the slot runs on, and a scan starts with the slot that
  // the bank reads next, which it already holds.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_slot <= '0;
    end else if (tick && (!issue_go || last_now || fetch_next)) begin
      scan_slot <= next_slot(scan_slot);
    end
  end

  // Follow each period from its read to the capture
  logic       bank_valid;
  logic       bank_fetch;
  logic [1:0] bank_plane;
  logic       bank_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_valid <= 1'b0;
      bank_fetch <= 1'b0;
      bank_plane <= '0;
      bank_last <= 1'b0;
    end else if (tick) begin
      bank_valid <= issue_go;
      bank_fetch <= issue_go && fetch_now;
      bank_plane <= issue_plane;
      bank_last <= issue_go && last_now;
    end
  end

  // Capture the scan word
  // The enable is registered one cycle ahead because it fans out to every bit.
  logic         capture;
  logic [255:0] word;
  logic [8:0]   word_slot;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= (phase == 2'd2) && bank_fetch;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
    end else if (capture) begin
      word <= scan_word;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_slot <= '0;
    end else if (accept) begin
      word_slot <= (scan_slot == 9'd0) ? 9'(SLOTS - 1) : scan_slot - 9'd1;
    end else if (capture) begin
      word_slot <= next_slot(word_slot);
    end
  end

  // Start the tests of a period
  logic       test_valid;
  logic       test_fetch;
  logic [1:0] test_plane;
  logic       test_last;
  logic       test_span;

  // Mark a two-unit period that starts on plane 2 of the held word
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      test_valid <= 1'b0;
      test_fetch <= 1'b0;
      test_plane <= '0;
      test_last <= 1'b0;
      test_span <= 1'b0;
    end else if (capture_edge) begin
      test_valid <= bank_valid;
      test_fetch <= bank_fetch;
      test_plane <= bank_plane;
      test_last <= bank_last;
      test_span <= (PATH_UNITS == 2) && bank_fetch && (bank_plane == 2'd2);
    end
  end

  // Unpack the word
  logic [7:0]  word_in_valid;
  logic [7:0]  word_out_valid;
  logic [7:0]  word_out_col [8];
  logic [15:0] word_out_plane;
  logic [23:0] word_out_src;
  logic [23:0] word_state;

  for (genvar p = 0; p < 8; p++) begin : g_port
    localparam int IN_BASE = 64 * (p / 2) + 9 * (p % 2);
    localparam int OUT_BASE = 64 * (p / 2) + 14 * (p % 2);

    assign word_in_valid[p] = word[IN_BASE + 8];
    assign word_out_col[p] = word[OUT_BASE + 18 +: 8];
    assign word_out_valid[p] = word[OUT_BASE + 26];
    assign word_out_plane[2*p +: 2] = word[OUT_BASE + 27 +: 2];
    assign word_out_src[3*p +: 3] = word[OUT_BASE + 29 +: 3];
  end

  for (genvar p = 0; p < 3; p++) begin : g_plane
    for (genvar x = 0; x < 8; x++) begin : g_switch
      localparam int G = 20 * p + x;

      assign word_state[8*p + x] = word[64 * (G / 15) + 46 + G % 15];
    end
  end

  // Check the parity groups
  logic [3:0] slice_bad;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign slice_bad[k] = (^{word[64*k + 61], word[64*k +: 18]})
                          || (^{word[64*k + 62], word[64*k + 18 +: 28]})
                          || (^{word[64*k + 63], word[64*k + 46 +: 15]});
  end

  // Check both ends of the slot
  logic word_bad;
  logic column_match;
  logic slot_free;
  logic slot_check;

  assign word_bad = |slice_bad;
  assign column_match = word_out_valid[out_port] && (word_out_col[out_port] == out_col);
  assign slot_free = !word_in_valid[in_port] && !word_out_valid[out_port];
  assign slot_check = tick && test_valid && test_fetch;

  logic parity_seen;
  logic column_used;
  logic free_current;
  logic free_previous;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parity_seen <= 1'b0;
      column_used <= 1'b0;
      free_current <= 1'b0;
      free_previous <= 1'b0;
    end else if (accept) begin
      parity_seen <= 1'b0;
      column_used <= 1'b0;
    end else if (slot_check) begin
      parity_seen <= parity_seen || word_bad;
      column_used <= column_used || column_match;
      free_current <= slot_free;
      free_previous <= free_current;
    end
  end

  // Report a bad word
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_parity_err <= 1'b0;
    end else begin
      search_parity_err <= slot_check && word_bad;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_parity_slot <= '0;
      search_parity_slice <= '0;
    end else if (slot_check && word_bad) begin
      search_parity_slot <= word_slot;
      casez (slice_bad)
        4'b???1: search_parity_slice <= 2'd0;
        4'b??10: search_parity_slice <= 2'd1;
        4'b?100: search_parity_slice <= 2'd2;
        default: search_parity_slice <= 2'd3;
      endcase
    end
  end

  // Keep the previous word for a period that spans two slots
  logic [7:0]  held_out_valid;
  logic [15:0] held_out_plane;
  logic [23:0] held_out_src;
  logic [23:0] held_state;
  logic [8:0]  held_slot;

  if (PATH_UNITS == 2) begin : g_held
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_out_valid <= '0;
        held_out_plane <= '0;
        held_out_src <= '0;
        held_state <= '0;
        held_slot <= '0;
      end else if (capture) begin
        held_out_valid <= word_out_valid;
        held_out_plane <= word_out_plane;
        held_out_src <= word_out_src;
        held_state <= word_state;
        held_slot <= word_slot;
      end
    end
  end else begin : g_no_held
    assign held_out_valid = '0;
    assign held_out_plane = '0;
    assign held_out_src = '0;
    assign held_state = '0;
    assign held_slot = '0;
  end

  // Run the path tests
  logic [PATH_UNITS-1:0] unit_previous;
  logic [1:0]            unit_plane [PATH_UNITS];
  logic [PATH_UNITS-1:0] unit_free;
  logic [PATH_UNITS-1:0] unit_c0;
  logic [PATH_UNITS-1:0] unit_c1;

  for (genvar u = 0; u < PATH_UNITS; u++) begin : g_path_test
    assign unit_plane[u] = plane_add(test_plane, u);

    assign unit_previous[u] = (u == 0) && test_span;

    kx_path_test u_path_test (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .in_switch    (in_port[2:1]),
      .out_switch   (out_port[2:1]),
      .plane        (unit_plane[u]),
      .out_valid    (unit_previous[u] ? held_out_valid : word_out_valid),
      .out_plane    (unit_previous[u] ? held_out_plane : word_out_plane),
      .out_src      (unit_previous[u] ? held_out_src : word_out_src),
      .switch_state (unit_previous[u] ? held_state : word_state),
      .path_free    (unit_free[u]),
      .path_c0      (unit_c0[u]),
      .path_c1      (unit_c1[u])
    );
  end

  // Pick the first passing test of the period
  logic                  path_check;
  logic [PATH_UNITS-1:0] unit_pass;
  logic                  path_pass;
  logic [8:0]            pass_slot;
  logic [1:0]            pass_plane;
  logic                  pass_c0;
  logic                  pass_c1;

  assign path_check = capture_edge && test_valid && !op_disconnect;

  always_comb begin
    path_pass = 1'b0;
    pass_slot = word_slot;
    pass_plane = unit_plane[0];
    pass_c0 = unit_c0[0];
    pass_c1 = unit_c1[0];
    for (int u = 0; u < PATH_UNITS; u++) begin
      unit_pass[u] = unit_free[u] && (unit_previous[u] ? free_previous : free_current);
    end
    for (int u = PATH_UNITS - 1; u >= 0; u--) begin
      if (unit_pass[u]) begin
        path_pass = 1'b1;
        pass_slot = unit_previous[u] ? held_slot : word_slot;
        pass_plane = unit_plane[u];
        pass_c0 = unit_c0[u];
        pass_c1 = unit_c1[u];
      end
    end
  end

  // Record the winning test or the connection to remove
  logic       hit_found;
  logic [8:0] hit_slot;
  logic [1:0] hit_plane;
  logic       hit_c0;
  logic       hit_c1;
  logic [2:0] hit_source;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_found <= 1'b0;
      hit_slot <= '0;
      hit_plane <= '0;
      hit_c0 <= 1'b0;
      hit_c1 <= 1'b0;
      hit_source <= '0;
    end else if (accept) begin
      hit_found <= 1'b0;
    end else if (!hit_found) begin
      if (path_check && path_pass) begin
        hit_found <= 1'b1;
        hit_slot <= pass_slot;
        hit_plane <= pass_plane;
        hit_c0 <= pass_c0;
        hit_c1 <= pass_c1;
      end else if (slot_check && op_disconnect && column_match) begin
        hit_found <= 1'b1;
        hit_slot <= word_slot;
        hit_plane <= word_out_plane[2*out_port +: 2];
        hit_source <= word_out_src[3*out_port +: 3];
      end
    end
  end

  // Mark the end of the scan
  // A disconnect runs no path tests, so it ends once the last word is checked.
  logic scan_end;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_end <= 1'b0;
    end else begin
      scan_end <= test_valid && test_last && (op_disconnect ? tick : capture_edge);
    end
  end

  // Sequence the request
  logic [2:0] settle_count;
  logic       finish;
  logic [3:0] finish_code;

  always_comb begin
    finish = 1'b0;
    finish_code = CODE_OK;
    case (state)
      SCAN: begin
        if (scan_end) begin
          if (parity_seen) begin
            finish = 1'b1;
            finish_code = CODE_PARITY;
          end else if (op_disconnect) begin
            finish = !hit_found;
            finish_code = CODE_NOT_CONNECTED;
          end else if (column_used) begin
            finish = 1'b1;
            finish_code = CODE_OUTPUT_BUSY;
          end else begin
            finish = !hit_found;
            finish_code = CODE_NO_PATH;
          end
        end
      end
      WRITE: finish = wb_ack && !op_disconnect;
      FILL: finish = fill_ack[out_port[2:1]];
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wb_req <= 1'b0;
      fill_req <= '0;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (finish) begin
            state <= IDLE;
          end else if (scan_end) begin
            state <= WRITE;
            wb_req <= 1'b1;
          end
        end
        WRITE: begin
          if (wb_ack) begin
            wb_req <= 1'b0;
            state <= op_disconnect ? SETTLE : IDLE;
            settle_count <= '0;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(FILL_DELAY - 2)) begin
            state <= FILL;
            fill_req[out_port[2:1]] <= 1'b1;
          end
        end
        FILL: begin
          if (finish) begin
            state <= IDLE;
            fill_req <= '0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Report the outcome
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      refused_busy <= 1'b0;
      result <= '0;
    end else begin
      refused_busy <= req_valid && !init && busy;
      done <= finish || (req_valid && !init && !busy && !request_in_range);
      if (accept) begin
        busy <= 1'b1;
        result <= {5'd0, scan_slot, 14'd0, CODE_PENDING};
      end else if (req_valid && !init && !busy && !request_in_range) begin
        result <= {28'd0, CODE_RANGE};
      end else if (finish) begin
        busy <= 1'b0;
        result[3:0] <= finish_code;
        if (finish_code == CODE_OK) begin
          result[12:4] <= hit_slot;
          result[14:13] <= hit_plane;
          result[17:16] <= op_disconnect ? 2'b00 : {hit_c0, hit_c1};
        end
      end
    end
  end

  // Drive the write-back and fill commands
  assign wb_op = op_disconnect;
  assign wb_slot = hit_slot;
  assign wb_in_port = op_disconnect ? hit_source : in_port;
  assign wb_in_col = in_col;
  assign wb_out_port = out_port;
  assign wb_out_col = out_col;
  assign wb_plane = hit_plane;
  assign wb_c0 = hit_c0;
  assign wb_c1 = hit_c1;
  assign fill_col = out_col;
  assign fill_high = out_port[0];

  // Invariants
  logic [35:0] write_fields;

  assign write_fields = {wb_op, wb_slot, wb_in_port, wb_in_col, wb_out_port, wb_out_col, wb_plane, wb_c0, wb_c1};

  scan_slot_steady : assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(tick) || (scan_slot == $past(scan_slot)));
  write_steady : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(wb_req && $past(wb_req)) || (write_fields == $past(write_fields)));
  fill_single : assert property (@(posedge clk) disable iff (!core_rst_n)
    (fill_req & (fill_req - 4'd1)) == 4'd0);

endmodule

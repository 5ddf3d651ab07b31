// Connection bank controller

module kx_conn_ctrl #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  phase,
  input  logic        fetch,
  input  logic [8:0]  fetch_slot,
  input  logic [8:0]  scan_slot,
  input  logic        clearing,
  input  logic [8:0]  clear_slot,
  input  logic        parity_inject,

  input  logic        wb_req,
  input  logic        wb_op,
  input  logic [8:0]  wb_slot,
  input  logic [2:0]  wb_in_port,
  input  logic [7:0]  wb_in_col,
  input  logic [2:0]  wb_out_port,
  input  logic [7:0]  wb_out_col,
  input  logic [1:0]  wb_plane,
  input  logic        wb_c0,
  input  logic        wb_c1,
  output logic        wb_done,

  input  logic        diag_req,
  input  logic [8:0]  diag_slot,
  output logic        diag_valid,

  output logic [63:0] word,
  output logic        word_bad,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout
);

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_WRITE,
    WB_DONE
  } wb_state_t;

  wb_state_t   wb_state;
  logic        diag_pending;
  logic        diag_read;
  logic        issue_wb_read;
  logic        issue_wb_write;
  logic        issue_diag;

  logic [60:0] merged;
  logic        changed;
  logic [2:0]  new_parity;
  logic [1:0]  path_switch [5];
  logic [4:0]  path_state;

  // Register the read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= sram_dout;
    end
  end

  // Check parity of the word
  assign word_bad = (^word[17:0] != word[61]) || (^word[45:18] != word[62]) || (^word[60:46] != word[63]);

  // Derive the switches of the new path
  assign path_switch[0] = wb_in_port[2:1];
  assign path_switch[1] = {wb_c0, wb_in_port[2]};
  assign path_switch[2] = {wb_c0, wb_c1};
  assign path_switch[3] = {wb_c0, wb_out_port[2]};
  assign path_switch[4] = wb_out_port[2:1];
  assign path_state[0] = wb_in_port[0] ^ wb_c0;
  assign path_state[1] = wb_in_port[1] ^ wb_c1;
  assign path_state[2] = wb_in_port[2] ^ wb_out_port[2];
  assign path_state[3] = wb_c1 ^ wb_out_port[1];
  assign path_state[4] = wb_c0 ^ wb_out_port[0];

  // Merge the write-back into the word read
  always_comb begin
    merged = word[60:0];
    if (wb_in_port[2:1] == 2'(SLICE)) begin
      if (wb_in_port[0]) begin
        merged[17:9] = wb_op ? 9'd0 : {1'b1, wb_in_col};
      end else begin
        merged[8:0] = wb_op ? 9'd0 : {1'b1, wb_in_col};
      end
    end
    if (wb_out_port[2:1] == 2'(SLICE)) begin
      if (wb_out_port[0]) begin
        merged[45:32] = wb_op ? 14'd0 : {wb_in_port, wb_plane, 1'b1, wb_out_col};
      end else begin
        merged[31:18] = wb_op ? 14'd0 : {wb_in_port, wb_plane, 1'b1, wb_out_col};
      end
    end
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (!wb_op && (wb_plane == 2'((15 * SLICE + bit_index) / 20))
          && (path_switch[((15 * SLICE + bit_index) % 20) / 4] == 2'((15 * SLICE + bit_index) % 4))) begin
        merged[46 + bit_index] = path_state[((15 * SLICE + bit_index) % 20) / 4];
      end
    end
  end

  // Write only a slice that changes, with fresh parity
  assign changed = (merged != word[60:0]);
  assign new_parity[0] = ^merged[17:0] ^ parity_inject;
  assign new_parity[1] = ^merged[45:18] ^ parity_inject;
  assign new_parity[2] = ^merged[60:46] ^ parity_inject;

  // Give phase 2 to clear, write-back and diagnostic read, in that order
  assign issue_wb_read = !clearing && (wb_state == WB_IDLE) && wb_req;
  assign issue_wb_write = !clearing && (wb_state == WB_READ);
  assign issue_diag = !clearing && ((wb_state == WB_IDLE) || (wb_state == WB_DONE)) && !wb_req && diag_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_done <= 1'b0;
      diag_pending <= 1'b0;
      diag_read <= 1'b0;
    end else begin
      wb_done <= 1'b0;
      if (diag_req) begin
        diag_pending <= 1'b1;
      end
      if (phase == 2'd1) begin
        diag_read <= issue_diag;
        if (issue_diag) begin
          diag_pending <= 1'b0;
        end
        if (issue_wb_read) begin
          wb_state <= WB_READ;
        end
        if (issue_wb_write) begin
          wb_state <= WB_WRITE;
        end
      end
      if ((phase == 2'd2) && (wb_state == WB_WRITE)) begin
        wb_state <= WB_DONE;
        wb_done <= 1'b1;
      end
      // Wait for the request to drop, so that a late drop never starts a second write-back
      if ((wb_state == WB_DONE) && !wb_req) begin
        wb_state <= WB_IDLE;
      end
    end
  end

  assign diag_valid = diag_read && (phase == 2'd1);

  // Load the bank inputs one cycle before each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= 9'd0;
      sram_din <= '0;
    end else begin
      sram_din <= clearing ? 64'd0 : {new_parity, merged};
      case (phase)
        2'd2: begin
          sram_men <= fetch;
          sram_wen <= 1'b0;
          sram_ren <= fetch;
          sram_addr <= fetch_slot;
        end
        2'd0: begin
          sram_men <= 1'b1;
          sram_wen <= 1'b0;
          sram_ren <= 1'b1;
          sram_addr <= scan_slot;
        end
        default: begin
          sram_men <= clearing || issue_wb_read || (issue_wb_write && changed) || issue_diag;
          sram_wen <= clearing || (issue_wb_write && changed);
          sram_ren <= issue_wb_read || issue_diag;
          if (clearing) begin
            sram_addr <= clear_slot;
          end else if (issue_wb_read || issue_wb_write) begin
            sram_addr <= wb_slot;
          end else begin
            sram_addr <= diag_slot;
          end
        end
      endcase
    end
  end

  // Check the access schedule
  assert property (@(posedge clk) disable iff (!rst_n) sram_wen |-> (phase == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) (sram_men && (phase == 2'd0)) |-> (sram_ren && !sram_wen));
  assert property (@(posedge clk) disable iff (!rst_n) ((wb_state == WB_READ) || (wb_state == WB_WRITE)) |-> wb_req);
  assert property (@(posedge clk) disable iff (!rst_n) !(clearing && (wb_state != WB_IDLE)));

endmodule

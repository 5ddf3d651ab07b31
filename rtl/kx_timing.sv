// Row timing, initialization and read-out

module kx_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  port_en,
  input  logic        line_reset,
  input  logic [3:0]  fill_req,

  input  logic        rx_valid,
  input  logic        rx_flag,
  output logic        rx_pop,

  output logic [1:0]  phase,
  output logic        half,
  output logic        slot_odd,
  output logic        pass,
  output logic        fetch,
  output logic [8:0]  fetch_slot,
  output logic        pass_write,

  output logic        init,
  output logic        clearing,
  output logic        filling,
  output logic [8:0]  init_address,

  output logic        ingress_write,
  output logic [7:0]  ingress_column,

  output logic        readout,
  output logic [7:0]  readout_column,
  input  logic [63:0] egress_word,
  output logic        tx_push,
  output logic        tx_flag,
  output logic [63:0] tx_data,

  output logic [7:0]  live_in,
  output logic [3:0]  gate_enable,

  input  logic [3:0]  slice_bad,
  output logic        fabric_parity_err,
  output logic [8:0]  fabric_parity_slot,
  output logic [1:0]  fabric_parity_slice,
  output logic        align_err
);

  localparam logic [9:0] LAST_SLOT = 10'd539;
  localparam logic [9:0] PASS_SLOTS = 10'd504;
  localparam logic [8:0] LAST_CLEAR = 9'd503;
  localparam logic [8:0] LAST_FILL = {1'b1, 8'd251};
  localparam logic [8:0] DRAIN_CYCLES = 9'd8;

  typedef enum logic [2:0] {
    CLEAR,
    DRAIN,
    FILL,
    SEEK,
    RUN
  } init_state_t;

  init_state_t state;
  logic [8:0]  count;

  logic [9:0]  slot;
  logic [9:0]  slot_next;
  logic [3:0]  row;
  logic        row_end;
  logic        align;

  logic        locked;
  logic        locked_next;
  logic        row_locked;
  logic [8:0]  rx_column;
  logic        flag_in_place;
  logic        flag_taken;
  logic        column_restart;

  logic [7:0]  enable_now;
  logic [7:0]  live_out;
  logic        running;
  logic [3:0]  fill_row;

  logic        egress_enable;
  logic        tx_zero;

  // Count phases, slots and rows
  assign row_end = (phase == 2'd2) && (slot == LAST_SLOT);
  assign align = (state == SEEK) && rx_pop && rx_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      slot <= 10'd0;
      slot_next <= 10'd1;
      pass <= 1'b1;
      fetch <= 1'b1;
      row <= 4'd0;
      half <= 1'b0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      // Align so that the flag entry is taken in row cycle 1617 of row 8
      if (align) begin
        slot <= LAST_SLOT;
        slot_next <= 10'd0;
        pass <= 1'b0;
        fetch <= 1'b1;
        row <= 4'd8;
      end else if (phase == 2'd2) begin
        slot <= slot_next;
        pass <= fetch;
        slot_next <= (slot_next == LAST_SLOT) ? 10'd0 : slot_next + 10'd1;
        fetch <= (slot_next == LAST_SLOT) || (slot_next < PASS_SLOTS - 10'd1);
        if (row_end) begin
          row <= (row == 4'd8) ? 4'd0 : row + 4'd1;
          half <= ~half;
        end
      end
    end
  end

  assign slot_odd = slot[0];
  assign fetch_slot = slot_next[8:0];

  // Step through clear, drain and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      count <= 9'd0;
    end else begin
      case (state)
        CLEAR: begin
          if (phase == 2'd1) begin
            count <= (count == LAST_CLEAR) ? 9'd0 : count + 9'd1;
            if (count == LAST_CLEAR) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          // Count from the issue of the last clear, one cycle before its write
          count <= count + 9'd1;
          if (count == DRAIN_CYCLES) begin
            count <= 9'd0;
            state <= FILL;
          end
        end
        FILL: begin
          if (phase == 2'd1) begin
            if (count == LAST_FILL) begin
              state <= SEEK;
            end else if (count[7:0] == 8'd251) begin
              count <= {1'b1, 8'd0};
            end else begin
              count <= count + 9'd1;
            end
          end
        end
        SEEK: begin
          if (align) begin
            state <= RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign init = (state != RUN);
  assign clearing = (state == CLEAR);
  assign filling = (state == FILL);
  assign init_address = count;
  assign egress_enable = (state == FILL) || (state == SEEK) || (state == RUN);
  assign pass_write = pass && egress_enable;

  // Take receive entries in phase 0
  assign rx_pop = (phase == 2'd0) && rx_valid;
  assign flag_in_place = ((row == 4'd8) && (slot[9:1] == 9'd269)) || ((row == 4'd0) && (slot == 10'd0));

  // Take a flag in its place when the count expects column 0 or is one column short, since the receiver drops
  // the column that a frame pulse cuts short. Flags in the window come 3 cycles apart but columns 6, so the
  // count check keeps a stray pulse next to the regular one from restarting the columns.
  assign flag_taken = flag_in_place && ((rx_column == 9'd269) || (rx_column == 9'd0));
  assign column_restart = rx_pop && rx_flag && (!locked || flag_taken);

  always_comb begin
    locked_next = locked;
    if (state != RUN) begin
      locked_next = align;
    end else if (line_reset) begin
      locked_next = 1'b0;
    end else if (rx_pop && rx_flag) begin
      locked_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      rx_column <= 9'd0;
      align_err <= 1'b0;
    end else begin
      locked <= locked_next;
      align_err <= (state == RUN) && !line_reset && rx_pop && rx_flag && (!flag_in_place || (locked && !flag_taken));
      // Restart the column count on the flag that locks the stream and on every flag taken in its place
      if (rx_pop) begin
        if (column_restart) begin
          rx_column <= 9'd1;
        end else begin
          rx_column <= (rx_column == 9'd269) ? 9'd0 : rx_column + 9'd1;
        end
      end
    end
  end

  assign ingress_write = rx_pop && locked && !column_restart && (rx_column >= 9'd18);
  assign ingress_column = rx_column[7:0] - 8'd18;

  // Sample port enables at row boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_now <= 8'd0;
      live_in <= 8'd0;
      live_out <= 8'd0;
      row_locked <= 1'b0;
      running <= 1'b0;
    end else if (row_end) begin
      enable_now <= port_en;
      live_in <= enable_now & port_en & {8{row_locked}};
      live_out <= enable_now & port_en;
      row_locked <= locked_next;
      running <= (state == RUN);
    end else if (!locked_next) begin
      row_locked <= 1'b0;
    end
  end

  // Keep a gate open for the rest of the row after a fill, so that it closes only in the gap with its pipeline empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_row <= 4'd0;
    end else if (row_end) begin
      fill_row <= fill_req;
    end else begin
      fill_row <= fill_row | fill_req;
    end
  end

  // Open the pair clock gates
  for (genvar pair = 0; pair < 4; pair++) begin : g_gate
    assign gate_enable[pair] = enable_now[2*pair] || enable_now[2*pair+1] || init || fill_req[pair] || fill_row[pair];
  end

  // Read out the egress banks
  assign readout = running && !slot[0] && (slot >= 10'd36);
  assign readout_column = slot[8:1] - 8'd18;

  assign tx_push = running && slot[0] && (phase == 2'd1);
  assign tx_flag = (slot == 10'd1) && (row == 4'd2);
  assign tx_zero = (slot < 10'd36);

  // Send zeros on overhead columns and ones from ports that are not live
  for (genvar port = 0; port < 8; port++) begin : g_tx
    assign tx_data[8*port +: 8] = tx_zero ? 8'h00 : (egress_word[8*port +: 8] | {8{!live_out[port]}});
  end

  // Report fabric parity failures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_parity_err <= 1'b0;
      fabric_parity_slot <= 9'd0;
      fabric_parity_slice <= 2'd0;
    end else begin
      fabric_parity_err <= (phase == 2'd2) && pass_write && (slice_bad != 4'd0);
      fabric_parity_slot <= slot[8:0];
      fabric_parity_slice <= slice_bad[0] ? 2'd0 : slice_bad[1] ? 2'd1 : slice_bad[2] ? 2'd2 : 2'd3;
    end
  end

endmodule

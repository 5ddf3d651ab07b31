// Egress bank controller

module kx_egress_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  phase,
  input  logic        half,
  input  logic        slot_odd,

  input  logic [8:0]  route_a,
  input  logic [8:0]  route_b,
  input  logic        slot_valid,
  input  logic [15:0] fabric_data,

  input  logic        filling,
  input  logic [8:0]  init_address,

  input  logic        readout,
  input  logic [7:0]  readout_column,
  output logic [15:0] readout_word,

  input  logic        fill_req,
  input  logic [7:0]  fill_col,
  input  logic        fill_high,
  output logic        fill_ack,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [15:0] sram_din,
  output logic [15:0] sram_bm,
  input  logic [15:0] sram_dout
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_FIRST,
    FILL_SECOND,
    FILL_DONE
  } fill_state_t;

  logic [8:0]  next_a;
  logic [8:0]  next_b;
  logic [8:0]  late_b;
  logic        late_valid;
  logic        fill_write;
  logic        issue_fill;
  fill_state_t fill_state;

  // Hold the output fields until both writes are done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_a <= 9'd0;
      next_b <= 9'd0;
      late_b <= 9'd0;
      late_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      next_a <= route_a;
      next_b <= route_b;
      late_b <= next_b;
      late_valid <= slot_valid;
    end
  end

  // Fill in phase 2 of odd slots, which the read-out never uses
  assign issue_fill = !filling && slot_odd && fill_req && ((fill_state == FILL_IDLE) || (fill_state == FILL_FIRST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_ack <= 1'b0;
    end else begin
      fill_ack <= 1'b0;
      case (fill_state)
        FILL_IDLE: begin
          if ((phase == 2'd1) && issue_fill) begin
            fill_state <= FILL_FIRST;
          end
        end
        FILL_FIRST: begin
          if ((phase == 2'd1) && issue_fill) begin
            fill_state <= FILL_SECOND;
          end
        end
        FILL_SECOND: begin
          if (phase == 2'd2) begin
            fill_state <= FILL_DONE;
            fill_ack <= 1'b1;
          end
        end
        default: begin
          if (!fill_req) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // Load the bank inputs one cycle before each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= 9'd0;
      sram_bm <= 16'd0;
      fill_write <= 1'b0;
    end else begin
      case (phase)
        2'd2: begin
          sram_men <= next_a[8] && slot_valid;
          sram_wen <= next_a[8] && slot_valid;
          sram_ren <= 1'b0;
          sram_addr <= {half, next_a[7:0]};
          sram_bm <= 16'h00ff;
          fill_write <= 1'b0;
        end
        2'd0: begin
          sram_men <= late_b[8] && late_valid;
          sram_wen <= late_b[8] && late_valid;
          sram_ren <= 1'b0;
          sram_addr <= {half, late_b[7:0]};
          sram_bm <= 16'hff00;
          fill_write <= 1'b0;
        end
        default: begin
          sram_men <= filling || readout || issue_fill;
          sram_wen <= filling || issue_fill;
          sram_ren <= readout;
          fill_write <= filling || issue_fill;
          if (filling) begin
            sram_addr <= init_address;
            sram_bm <= 16'hffff;
          end else if (readout) begin
            sram_addr <= {!half, readout_column};
            sram_bm <= 16'hffff;
          end else begin
            sram_addr <= {fill_state == FILL_FIRST, fill_col};
            sram_bm <= fill_high ? 16'hff00 : 16'h00ff;
          end
        end
      endcase
    end
  end

  // Drive the fabric bytes straight to the bank, or ones for a fill
  assign sram_din = fabric_data | {16{fill_write}};

  // Register the read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_word <= 16'd0;
    end else begin
      readout_word <= sram_dout;
    end
  end

  // Check the access schedule
  assert property (@(posedge clk) disable iff (!rst_n) fill_write |-> (phase == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) (sram_wen && !fill_write) |-> (phase != 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) (sram_ren && sram_wen) == 1'b0);
  assert property (@(posedge clk) disable iff (!rst_n) (fill_write && (sram_bm != 16'hffff)) |-> slot_odd);

endmodule

// Control and status registers

module kx_regs #(
  parameter int PATH_UNITS = 3
) (
  input  logic        clk,
  input  logic        regs_rst_n,

  input  logic        cmd_toggle,
  input  logic        cmd_write,
  input  logic [6:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic [31:0] rd_data,

  output logic        ctrl_line_reset,
  output logic        ctrl_core_reset,
  output logic        ctrl_parity_inject,
  output logic [7:0]  port_en,
  output logic        irq_n,
  output logic        req_valid,
  output logic [31:0] req_word,
  output logic        diag_req,
  output logic [11:0] diag_sel,

  input  logic        init,
  input  logic        busy,
  input  logic [31:0] result,
  input  logic        done,
  input  logic        refused_busy,
  input  logic        search_parity_err,
  input  logic [8:0]  search_parity_slot,
  input  logic [1:0]  search_parity_slice,
  input  logic        fabric_parity_err,
  input  logic [8:0]  fabric_parity_slot,
  input  logic [1:0]  fabric_parity_slice,
  input  logic        align_err,
  input  logic        diag_valid,
  input  logic [63:0] diag_data
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_PORT_EN = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h04;
  localparam logic [6:0] ADDR_REQUEST = 7'h05;
  localparam logic [6:0] ADDR_RESULT = 7'h06;
  localparam logic [6:0] ADDR_PARITY_SLOT = 7'h07;
  localparam logic [6:0] ADDR_DIAG_SEL = 7'h08;
  localparam logic [6:0] ADDR_DIAG_LO = 7'h09;
  localparam logic [6:0] ADDR_DIAG_HI = 7'h0A;

  // Revision from tie cells, which a metal fix can change bit by bit
  logic [7:0] revision;

  kx_revision #(.VALUE(8'h04)) u_revision (.revision(revision));

  logic [31:0] id_value;

  assign id_value = {16'h4B58, revision, 4'h0, 4'(PATH_UNITS)};

  // Detect a command from the SPI domain
  logic toggle_sync;
  logic toggle_seen;
  logic command_valid;
  logic write_strobe;
  logic read_strobe;

  kx_sync u_sync_toggle (
    .clk(clk),
    .rst_n(regs_rst_n),
    .d(cmd_toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign command_valid = toggle_sync ^ toggle_seen;
  assign write_strobe = command_valid & cmd_write;
  assign read_strobe = command_valid & !cmd_write;

  // Decode writes
  logic write_ctrl;
  logic write_port_en;
  logic write_status;
  logic write_irq_en;
  logic write_request;
  logic write_diag_sel;

  assign write_ctrl = write_strobe & (cmd_addr == ADDR_CTRL);
  assign write_port_en = write_strobe & (cmd_addr == ADDR_PORT_EN);
  assign write_status = write_strobe & (cmd_addr == ADDR_STATUS);
  assign write_irq_en = write_strobe & (cmd_addr == ADDR_IRQ_EN);
  assign write_request = write_strobe & (cmd_addr == ADDR_REQUEST);
  assign write_diag_sel = write_strobe & (cmd_addr == ADDR_DIAG_SEL);

  // Control registers
  logic [6:2]  irq_enable;
  logic [10:0] diag_select;

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      ctrl_line_reset <= 1'b0;
      ctrl_core_reset <= 1'b0;
      ctrl_parity_inject <= 1'b0;
      port_en <= '0;
      irq_enable <= '0;
      req_word <= '0;
      diag_select <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_line_reset <= cmd_data[0];
        ctrl_core_reset <= cmd_data[1];
        ctrl_parity_inject <= cmd_data[4];
      end
      if (write_port_en) begin
        port_en <= cmd_data[7:0];
      end
      if (write_irq_en) begin
        irq_enable <= cmd_data[6:2];
      end
      if (write_request) begin
        req_word <= cmd_data;
      end
      if (write_diag_sel) begin
        diag_select <= {cmd_data[11:10], cmd_data[8:0]};
      end
    end
  end

  assign diag_sel = {diag_select[10:9], 1'b0, diag_select[8:0]};

  // Pulse the request and diagnostic starts with the new register value
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      req_valid <= 1'b0;
      diag_req <= 1'b0;
    end else begin
      req_valid <= write_request;
      diag_req <= write_diag_sel;
    end
  end

  // Sticky status bits, where a new event wins over a clear
  logic [6:2] sticky;
  logic [6:2] sticky_set;
  logic [6:2] sticky_clear;
  logic       parity_err;

  assign parity_err = search_parity_err | fabric_parity_err;

  // Refuse a request during a core reset here, since the route search is held in reset then
  logic       refused_init;

  assign refused_init = req_valid && init;
  assign sticky_set = {align_err, parity_err, refused_init, refused_busy, done};
  assign sticky_clear = write_status ? cmd_data[6:2] : '0;

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Record the first parity error, the fabric's when both come at once
  logic [12:0] parity_where;
  logic        parity_first;

  assign parity_first = parity_err & !(sticky[5] & !sticky_clear[5]);

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      parity_where <= '0;
    end else if (parity_first) begin
      if (fabric_parity_err) begin
        parity_where <= {1'b0, fabric_parity_slice, 1'b0, fabric_parity_slot};
      end else begin
        parity_where <= {1'b1, search_parity_slice, 1'b0, search_parity_slot};
      end
    end
  end

  // Diagnostic word
  logic [63:0] diag_word;

  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      diag_word <= '0;
    end else if (diag_valid) begin
      diag_word <= diag_data;
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= !(|(sticky & irq_enable));
    end
  end

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    case (cmd_addr)
      ADDR_ID:          read_value = id_value;
      ADDR_CTRL:        read_value = {27'd0, ctrl_parity_inject, 2'b00, ctrl_core_reset, ctrl_line_reset};
      ADDR_PORT_EN:     read_value = {24'd0, port_en};
      ADDR_STATUS:      read_value = {25'd0, sticky, busy, init};
      ADDR_IRQ_EN:      read_value = {25'd0, irq_enable, 2'b00};
      ADDR_REQUEST:     read_value = req_word;
      ADDR_RESULT:      read_value = result;
      ADDR_PARITY_SLOT: read_value = {19'd0, parity_where};
      ADDR_DIAG_SEL:    read_value = {20'd0, diag_sel};
      ADDR_DIAG_LO:     read_value = diag_word[31:0];
      ADDR_DIAG_HI:     read_value = diag_word[63:32];
      default:          read_value = '0;
    endcase
  end

  // Hold the read data for the SPI, which loads it after the turnaround bits
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      rd_data <= '0;
    end else if (read_strobe) begin
      rd_data <= read_value;
    end
  end

endmodule

// Core partition

module kx_core #(
  parameter int PATH_UNITS = 2
) (
  input  logic [31:0] in_data,
  input  logic        line_clk,
  input  logic        in_fp,
  output logic [31:0] out_data,
  output logic        out_fp,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        irq_n
);

  // Resets
  logic core_rst_n;
  logic regs_rst_n;
  logic line_rst_n;
  logic rxf_core_rst_n;
  logic txf_core_rst_n;
  logic rxf_line_rst_n;
  logic txf_line_rst_n;
  logic core_arst_n;
  logic line_arst_n;
  logic fifo_arst_n;

  // Registers and host interface
  logic        cmd_toggle;
  logic        cmd_write;
  logic [6:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic [31:0] rd_data;
  logic        ctrl_line_reset;
  logic        ctrl_core_reset;
  logic        ctrl_parity_inject;
  logic [7:0]  port_en;
  logic        req_valid;
  logic [31:0] req_word;
  logic        diag_req;
  logic [11:0] diag_sel;
  logic        diag_valid;
  logic [63:0] diag_data;

  // Route search
  logic        busy;
  logic [31:0] result;
  logic        done;
  logic        refused_busy;
  logic        search_parity_err;
  logic [8:0]  search_parity_slot;
  logic [1:0]  search_parity_slice;
  logic [8:0]  scan_slot;
  logic        wb_req;
  logic        wb_op;
  logic [8:0]  wb_slot;
  logic [2:0]  wb_in_port;
  logic [7:0]  wb_in_col;
  logic [2:0]  wb_out_port;
  logic [7:0]  wb_out_col;
  logic [1:0]  wb_plane;
  logic        wb_c0;
  logic        wb_c1;
  logic        wb_ack;
  logic [3:0]  fill_req;
  logic [7:0]  fill_col;
  logic        fill_high;
  logic [3:0]  fill_ack;

  // Line side
  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_flag;
  logic        rx_pop;
  logic        tx_push;
  logic [63:0] tx_data;
  logic        tx_flag;

  // Timing
  logic [1:0]  phase;
  logic        half;
  logic        slot_odd;
  logic        pass;
  logic        fetch;
  logic [8:0]  fetch_slot;
  logic        pass_write;
  logic        init;
  logic        clearing;
  logic        filling;
  logic [8:0]  init_address;
  logic        ingress_write;
  logic [7:0]  ingress_column;
  logic        readout;
  logic [7:0]  readout_column;
  logic [7:0]  live_in;
  logic [3:0]  gate_enable;
  logic        fabric_parity_err;
  logic [8:0]  fabric_parity_slot;
  logic [1:0]  fabric_parity_slice;
  logic        align_err;

  // Connection banks
  logic [3:0]        conn_men;
  logic [3:0]        conn_wen;
  logic [3:0]        conn_ren;
  logic [3:0][8:0]   conn_addr;
  logic [3:0][63:0]  conn_din;
  logic [3:0][63:0]  conn_dout;
  logic [3:0][63:0]  conn_word;
  logic [3:0]        slice_bad;
  logic [3:0]        wb_done;
  logic [3:0]        diag_done;

  // Bank pairs
  logic [3:0]        pair_clk;
  logic [3:0]        ingress_men;
  logic [3:0]        ingress_wen;
  logic [3:0]        ingress_ren;
  logic [3:0][8:0]   ingress_addr;
  logic [3:0][15:0]  ingress_din;
  logic [3:0][15:0]  ingress_dout;
  logic [3:0]        egress_men;
  logic [3:0]        egress_wen;
  logic [3:0]        egress_ren;
  logic [3:0][8:0]   egress_addr;
  logic [3:0][15:0]  egress_din;
  logic [3:0][15:0]  egress_bm;
  logic [3:0][15:0]  egress_dout;
  logic [3:0][15:0]  egress_word;

  // Fabric
  logic [59:0]       state_bits;
  logic [15:0]       plane_bits;
  logic              slot_valid;
  logic [63:0]       fabric_in;
  logic [63:0]       fabric_out;

  // Synchronize the resets
  assign core_arst_n = rst_n && !ctrl_core_reset;
  assign line_arst_n = rst_n && !ctrl_line_reset;
  assign fifo_arst_n = rst_n && !ctrl_core_reset && !ctrl_line_reset;

  kx_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(core_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  kx_reset_sync u_regs_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(regs_rst_n)
  );

  kx_reset_sync u_line_reset (
    .clk(line_clk),
    .arst_n(line_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(line_rst_n)
  );

  kx_reset_sync u_rxf_core_reset (
    .clk(clk),
    .arst_n(fifo_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(rxf_core_rst_n)
  );

  kx_reset_sync u_txf_core_reset (
    .clk(clk),
    .arst_n(fifo_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(txf_core_rst_n)
  );

  kx_reset_sync u_rxf_line_reset (
    .clk(line_clk),
    .arst_n(fifo_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(rxf_line_rst_n)
  );

  kx_reset_sync u_txf_line_reset (
    .clk(line_clk),
    .arst_n(fifo_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(txf_line_rst_n)
  );

  // Connect the host interface
  kx_spi_slave u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .cmd_toggle(cmd_toggle),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .rd_data(rd_data)
  );

  kx_regs #(
    .PATH_UNITS(PATH_UNITS)
  ) u_regs (
    .clk(clk),
    .regs_rst_n(regs_rst_n),
    .cmd_toggle(cmd_toggle),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .rd_data(rd_data),
    .ctrl_line_reset(ctrl_line_reset),
    .ctrl_core_reset(ctrl_core_reset),
    .ctrl_parity_inject(ctrl_parity_inject),
    .port_en(port_en),
    .irq_n(irq_n),
    .req_valid(req_valid),
    .req_word(req_word),
    .diag_req(diag_req),
    .diag_sel(diag_sel),
    .init(init),
    .busy(busy),
    .result(result),
    .done(done),
    .refused_busy(refused_busy),
    .search_parity_err(search_parity_err),
    .search_parity_slot(search_parity_slot),
    .search_parity_slice(search_parity_slice),
    .fabric_parity_err(fabric_parity_err),
    .fabric_parity_slot(fabric_parity_slot),
    .fabric_parity_slice(fabric_parity_slice),
    .align_err(align_err),
    .diag_valid(diag_valid),
    .diag_data(diag_data)
  );

  // Pick the diagnostic word of the selected slice
  assign diag_valid = diag_done[0];
  assign diag_data = conn_word[diag_sel[11:10]];

  // Connect the line side
  kx_line_rx u_line_rx (
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .rxf_line_rst_n(rxf_line_rst_n),
    .in_data(in_data),
    .in_fp(in_fp),
    .clk(clk),
    .rxf_core_rst_n(rxf_core_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_flag(rx_flag),
    .rx_pop(rx_pop)
  );

  kx_line_tx u_line_tx (
    .clk(clk),
    .txf_core_rst_n(txf_core_rst_n),
    .tx_push(tx_push),
    .tx_data(tx_data),
    .tx_flag(tx_flag),
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .txf_line_rst_n(txf_line_rst_n),
    .test_mode(test_mode),
    .out_data(out_data),
    .out_fp(out_fp)
  );

  // Run the row timing
  kx_timing u_timing (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_en(port_en),
    .line_reset(ctrl_line_reset),
    .fill_req(fill_req),
    .rx_valid(rx_valid),
    .rx_flag(rx_flag),
    .rx_pop(rx_pop),
    .phase(phase),
    .half(half),
    .slot_odd(slot_odd),
    .pass(pass),
    .fetch(fetch),
    .fetch_slot(fetch_slot),
    .pass_write(pass_write),
    .init(init),
    .clearing(clearing),
    .filling(filling),
    .init_address(init_address),
    .ingress_write(ingress_write),
    .ingress_column(ingress_column),
    .readout(readout),
    .readout_column(readout_column),
    .egress_word(egress_word),
    .tx_push(tx_push),
    .tx_flag(tx_flag),
    .tx_data(tx_data),
    .live_in(live_in),
    .gate_enable(gate_enable),
    .slice_bad(slice_bad),
    .fabric_parity_err(fabric_parity_err),
    .fabric_parity_slot(fabric_parity_slot),
    .fabric_parity_slice(fabric_parity_slice),
    .align_err(align_err)
  );

  // Run the route search
  kx_route_search #(
    .PATH_UNITS(PATH_UNITS)
  ) u_route_search (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .phase(phase),
    .req_valid(req_valid),
    .req_word(req_word),
    .init(init),
    .busy(busy),
    .result(result),
    .done(done),
    .refused_busy(refused_busy),
    .search_parity_err(search_parity_err),
    .search_parity_slot(search_parity_slot),
    .search_parity_slice(search_parity_slice),
    .scan_slot(scan_slot),
    .scan_word(conn_word),
    .wb_req(wb_req),
    .wb_op(wb_op),
    .wb_slot(wb_slot),
    .wb_in_port(wb_in_port),
    .wb_in_col(wb_in_col),
    .wb_out_port(wb_out_port),
    .wb_out_col(wb_out_col),
    .wb_plane(wb_plane),
    .wb_c0(wb_c0),
    .wb_c1(wb_c1),
    .wb_ack(wb_ack),
    .fill_req(fill_req),
    .fill_col(fill_col),
    .fill_high(fill_high),
    .fill_ack(fill_ack)
  );

  // Acknowledge from controller 0, since all four run in lockstep
  assign wb_ack = wb_done[0];

  kx_conn_ctrl #(
    .SLICE(0)
  ) u_conn_ctrl_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .fetch(fetch),
    .fetch_slot(fetch_slot),
    .scan_slot(scan_slot),
    .clearing(clearing),
    .clear_slot(init_address),
    .parity_inject(ctrl_parity_inject),
    .wb_req(wb_req),
    .wb_op(wb_op),
    .wb_slot(wb_slot),
    .wb_in_port(wb_in_port),
    .wb_in_col(wb_in_col),
    .wb_out_port(wb_out_port),
    .wb_out_col(wb_out_col),
    .wb_plane(wb_plane),
    .wb_c0(wb_c0),
    .wb_c1(wb_c1),
    .wb_done(wb_done[0]),
    .diag_req(diag_req),
    .diag_slot(diag_sel[8:0]),
    .diag_valid(diag_done[0]),
    .word(conn_word[0]),
    .word_bad(slice_bad[0]),
    .sram_men(conn_men[0]),
    .sram_wen(conn_wen[0]),
    .sram_ren(conn_ren[0]),
    .sram_addr(conn_addr[0]),
    .sram_din(conn_din[0]),
    .sram_dout(conn_dout[0])
  );

  kx_sram_512x64 u_conn_bank_0 (
    .clk(clk),
    .men(conn_men[0]),
    .wen(conn_wen[0]),
    .ren(conn_ren[0]),
    .addr(conn_addr[0]),
    .din(conn_din[0]),
    .bm({64{1'b1}}),
    .dout(conn_dout[0])
  );

  kx_conn_ctrl #(
    .SLICE(1)
  ) u_conn_ctrl_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .fetch(fetch),
    .fetch_slot(fetch_slot),
    .scan_slot(scan_slot),
    .clearing(clearing),
    .clear_slot(init_address),
    .parity_inject(ctrl_parity_inject),
    .wb_req(wb_req),
    .wb_op(wb_op),
    .wb_slot(wb_slot),
    .wb_in_port(wb_in_port),
    .wb_in_col(wb_in_col),
    .wb_out_port(wb_out_port),
    .wb_out_col(wb_out_col),
    .wb_plane(wb_plane),
    .wb_c0(wb_c0),
    .wb_c1(wb_c1),
    .wb_done(wb_done[1]),
    .diag_req(diag_req),
    .diag_slot(diag_sel[8:0]),
    .diag_valid(diag_done[1]),
    .word(conn_word[1]),
    .word_bad(slice_bad[1]),
    .sram_men(conn_men[1]),
    .sram_wen(conn_wen[1]),
    .sram_ren(conn_ren[1]),
    .sram_addr(conn_addr[1]),
    .sram_din(conn_din[1]),
    .sram_dout(conn_dout[1])
  );

  kx_sram_512x64 u_conn_bank_1 (
    .clk(clk),
    .men(conn_men[1]),
    .wen(conn_wen[1]),
    .ren(conn_ren[1]),
    .addr(conn_addr[1]),
    .din(conn_din[1]),
    .bm({64{1'b1}}),
    .dout(conn_dout[1])
  );

  kx_conn_ctrl #(
    .SLICE(2)
  ) u_conn_ctrl_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .fetch(fetch),
    .fetch_slot(fetch_slot),
    .scan_slot(scan_slot),
    .clearing(clearing),
    .clear_slot(init_address),
    .parity_inject(ctrl_parity_inject),
    .wb_req(wb_req),
    .wb_op(wb_op),
    .wb_slot(wb_slot),
    .wb_in_port(wb_in_port),
    .wb_in_col(wb_in_col),
    .wb_out_port(wb_out_port),
    .wb_out_col(wb_out_col),
    .wb_plane(wb_plane),
    .wb_c0(wb_c0),
    .wb_c1(wb_c1),
    .wb_done(wb_done[2]),
    .diag_req(diag_req),
    .diag_slot(diag_sel[8:0]),
    .diag_valid(diag_done[2]),
    .word(conn_word[2]),
    .word_bad(slice_bad[2]),
    .sram_men(conn_men[2]),
    .sram_wen(conn_wen[2]),
    .sram_ren(conn_ren[2]),
    .sram_addr(conn_addr[2]),
    .sram_din(conn_din[2]),
    .sram_dout(conn_dout[2])
  );

  kx_sram_512x64 u_conn_bank_2 (
    .clk(clk),
    .men(conn_men[2]),
    .wen(conn_wen[2]),
    .ren(conn_ren[2]),
    .addr(conn_addr[2]),
    .din(conn_din[2]),
    .bm({64{1'b1}}),
    .dout(conn_dout[2])
  );

  kx_conn_ctrl #(
    .SLICE(3)
  ) u_conn_ctrl_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .fetch(fetch),
    .fetch_slot(fetch_slot),
    .scan_slot(scan_slot),
    .clearing(clearing),
    .clear_slot(init_address),
    .parity_inject(ctrl_parity_inject),
    .wb_req(wb_req),
    .wb_op(wb_op),
    .wb_slot(wb_slot),
    .wb_in_port(wb_in_port),
    .wb_in_col(wb_in_col),
    .wb_out_port(wb_out_port),
    .wb_out_col(wb_out_col),
    .wb_plane(wb_plane),
    .wb_c0(wb_c0),
    .wb_c1(wb_c1),
    .wb_done(wb_done[3]),
    .diag_req(diag_req),
    .diag_slot(diag_sel[8:0]),
    .diag_valid(diag_done[3]),
    .word(conn_word[3]),
    .word_bad(slice_bad[3]),
    .sram_men(conn_men[3]),
    .sram_wen(conn_wen[3]),
    .sram_ren(conn_ren[3]),
    .sram_addr(conn_addr[3]),
    .sram_din(conn_din[3]),
    .sram_dout(conn_dout[3])
  );

  kx_sram_512x64 u_conn_bank_3 (
    .clk(clk),
    .men(conn_men[3]),
    .wen(conn_wen[3]),
    .ren(conn_ren[3]),
    .addr(conn_addr[3]),
    .din(conn_din[3]),
    .bm({64{1'b1}}),
    .dout(conn_dout[3])
  );

  // Send only switch states and plane selects to the fabric
  assign state_bits = {conn_word[3][60:46], conn_word[2][60:46], conn_word[1][60:46], conn_word[0][60:46]};
  assign plane_bits = {conn_word[3][42:41], conn_word[3][28:27], conn_word[2][42:41], conn_word[2][28:27], conn_word[1][42:41], conn_word[1][28:27], conn_word[0][42:41], conn_word[0][28:27]};

  kx_fabric u_fabric (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .state_bits(state_bits),
    .plane_bits(plane_bits),
    .pass_write(pass_write),
    .slice_bad(slice_bad),
    .slot_valid(slot_valid),
    .in_bytes(fabric_in),
    .live_in(live_in),
    .out_bytes(fabric_out)
  );

  // Bank pair 0
  kx_clock_gate u_pair_gate_0 (
    .clk(clk),
    .enable(gate_enable[0]),
    .test_mode(test_mode),
    .gclk(pair_clk[0])
  );

  kx_ingress_ctrl u_ingress_ctrl_0 (
    .clk(pair_clk[0]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .pass(pass),
    .read_col_a(conn_word[0][7:0]),
    .read_col_b(conn_word[0][16:9]),
    .write(ingress_write),
    .write_col(ingress_column),
    .write_data(rx_data[15:0]),
    .byte_a(fabric_in[7:0]),
    .byte_b(fabric_in[15:8]),
    .sram_men(ingress_men[0]),
    .sram_wen(ingress_wen[0]),
    .sram_ren(ingress_ren[0]),
    .sram_addr(ingress_addr[0]),
    .sram_din(ingress_din[0]),
    .sram_dout(ingress_dout[0])
  );

  kx_sram_512x16 u_ingress_bank_0 (
    .clk(pair_clk[0]),
    .men(ingress_men[0]),
    .wen(ingress_wen[0]),
    .ren(ingress_ren[0]),
    .addr(ingress_addr[0]),
    .din(ingress_din[0]),
    .bm(16'hffff),
    .dout(ingress_dout[0])
  );

  kx_egress_ctrl u_egress_ctrl_0 (
    .clk(pair_clk[0]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .slot_odd(slot_odd),
    .route_a(conn_word[0][26:18]),
    .route_b(conn_word[0][40:32]),
    .slot_valid(slot_valid),
    .fabric_data(fabric_out[15:0]),
    .filling(filling),
    .init_address(init_address),
    .readout(readout),
    .readout_column(readout_column),
    .readout_word(egress_word[0]),
    .fill_req(fill_req[0]),
    .fill_col(fill_col),
    .fill_high(fill_high),
    .fill_ack(fill_ack[0]),
    .sram_men(egress_men[0]),
    .sram_wen(egress_wen[0]),
    .sram_ren(egress_ren[0]),
    .sram_addr(egress_addr[0]),
    .sram_din(egress_din[0]),
    .sram_bm(egress_bm[0]),
    .sram_dout(egress_dout[0])
  );

  kx_sram_512x16 u_egress_bank_0 (
    .clk(pair_clk[0]),
    .men(egress_men[0]),
    .wen(egress_wen[0]),
    .ren(egress_ren[0]),
    .addr(egress_addr[0]),
    .din(egress_din[0]),
    .bm(egress_bm[0]),
    .dout(egress_dout[0])
  );

  // Bank pair 1
  kx_clock_gate u_pair_gate_1 (
    .clk(clk),
    .enable(gate_enable[1]),
    .test_mode(test_mode),
    .gclk(pair_clk[1])
  );

  kx_ingress_ctrl u_ingress_ctrl_1 (
    .clk(pair_clk[1]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .pass(pass),
    .read_col_a(conn_word[1][7:0]),
    .read_col_b(conn_word[1][16:9]),
    .write(ingress_write),
    .write_col(ingress_column),
    .write_data(rx_data[31:16]),
    .byte_a(fabric_in[23:16]),
    .byte_b(fabric_in[31:24]),
    .sram_men(ingress_men[1]),
    .sram_wen(ingress_wen[1]),
    .sram_ren(ingress_ren[1]),
    .sram_addr(ingress_addr[1]),
    .sram_din(ingress_din[1]),
    .sram_dout(ingress_dout[1])
  );

  kx_sram_512x16 u_ingress_bank_1 (
    .clk(pair_clk[1]),
    .men(ingress_men[1]),
    .wen(ingress_wen[1]),
    .ren(ingress_ren[1]),
    .addr(ingress_addr[1]),
    .din(ingress_din[1]),
    .bm(16'hffff),
    .dout(ingress_dout[1])
  );

  kx_egress_ctrl u_egress_ctrl_1 (
    .clk(pair_clk[1]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .slot_odd(slot_odd),
    .route_a(conn_word[1][26:18]),
    .route_b(conn_word[1][40:32]),
    .slot_valid(slot_valid),
    .fabric_data(fabric_out[31:16]),
    .filling(filling),
    .init_address(init_address),
    .readout(readout),
    .readout_column(readout_column),
    .readout_word(egress_word[1]),
    .fill_req(fill_req[1]),
    .fill_col(fill_col),
    .fill_high(fill_high),
    .fill_ack(fill_ack[1]),
    .sram_men(egress_men[1]),
    .sram_wen(egress_wen[1]),
    .sram_ren(egress_ren[1]),
    .sram_addr(egress_addr[1]),
    .sram_din(egress_din[1]),
    .sram_bm(egress_bm[1]),
    .sram_dout(egress_dout[1])
  );

  kx_sram_512x16 u_egress_bank_1 (
    .clk(pair_clk[1]),
    .men(egress_men[1]),
    .wen(egress_wen[1]),
    .ren(egress_ren[1]),
    .addr(egress_addr[1]),
    .din(egress_din[1]),
    .bm(egress_bm[1]),
    .dout(egress_dout[1])
  );

  // Bank pair 2
  kx_clock_gate u_pair_gate_2 (
    .clk(clk),
    .enable(gate_enable[2]),
    .test_mode(test_mode),
    .gclk(pair_clk[2])
  );

  kx_ingress_ctrl u_ingress_ctrl_2 (
    .clk(pair_clk[2]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .pass(pass),
    .read_col_a(conn_word[2][7:0]),
    .read_col_b(conn_word[2][16:9]),
    .write(ingress_write),
    .write_col(ingress_column),
    .write_data(rx_data[47:32]),
    .byte_a(fabric_in[39:32]),
    .byte_b(fabric_in[47:40]),
    .sram_men(ingress_men[2]),
    .sram_wen(ingress_wen[2]),
    .sram_ren(ingress_ren[2]),
    .sram_addr(ingress_addr[2]),
    .sram_din(ingress_din[2]),
    .sram_dout(ingress_dout[2])
  );

  kx_sram_512x16 u_ingress_bank_2 (
    .clk(pair_clk[2]),
    .men(ingress_men[2]),
    .wen(ingress_wen[2]),
    .ren(ingress_ren[2]),
    .addr(ingress_addr[2]),
    .din(ingress_din[2]),
    .bm(16'hffff),
    .dout(ingress_dout[2])
  );

  kx_egress_ctrl u_egress_ctrl_2 (
    .clk(pair_clk[2]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .slot_odd(slot_odd),
    .route_a(conn_word[2][26:18]),
    .route_b(conn_word[2][40:32]),
    .slot_valid(slot_valid),
    .fabric_data(fabric_out[47:32]),
    .filling(filling),
    .init_address(init_address),
    .readout(readout),
    .readout_column(readout_column),
    .readout_word(egress_word[2]),
    .fill_req(fill_req[2]),
    .fill_col(fill_col),
    .fill_high(fill_high),
    .fill_ack(fill_ack[2]),
    .sram_men(egress_men[2]),
    .sram_wen(egress_wen[2]),
    .sram_ren(egress_ren[2]),
    .sram_addr(egress_addr[2]),
    .sram_din(egress_din[2]),
    .sram_bm(egress_bm[2]),
    .sram_dout(egress_dout[2])
  );

  kx_sram_512x16 u_egress_bank_2 (
    .clk(pair_clk[2]),
    .men(egress_men[2]),
    .wen(egress_wen[2]),
    .ren(egress_ren[2]),
    .addr(egress_addr[2]),
    .din(egress_din[2]),
    .bm(egress_bm[2]),
    .dout(egress_dout[2])
  );

  // Bank pair 3
  kx_clock_gate u_pair_gate_3 (
    .clk(clk),
    .enable(gate_enable[3]),
    .test_mode(test_mode),
    .gclk(pair_clk[3])
  );

  kx_ingress_ctrl u_ingress_ctrl_3 (
    .clk(pair_clk[3]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .pass(pass),
    .read_col_a(conn_word[3][7:0]),
    .read_col_b(conn_word[3][16:9]),
    .write(ingress_write),
    .write_col(ingress_column),
    .write_data(rx_data[63:48]),
    .byte_a(fabric_in[55:48]),
    .byte_b(fabric_in[63:56]),
    .sram_men(ingress_men[3]),
    .sram_wen(ingress_wen[3]),
    .sram_ren(ingress_ren[3]),
    .sram_addr(ingress_addr[3]),
    .sram_din(ingress_din[3]),
    .sram_dout(ingress_dout[3])
  );

  kx_sram_512x16 u_ingress_bank_3 (
    .clk(pair_clk[3]),
    .men(ingress_men[3]),
    .wen(ingress_wen[3]),
    .ren(ingress_ren[3]),
    .addr(ingress_addr[3]),
    .din(ingress_din[3]),
    .bm(16'hffff),
    .dout(ingress_dout[3])
  );

  kx_egress_ctrl u_egress_ctrl_3 (
    .clk(pair_clk[3]),
    .rst_n(core_rst_n),
    .phase(phase),
    .half(half),
    .slot_odd(slot_odd),
    .route_a(conn_word[3][26:18]),
    .route_b(conn_word[3][40:32]),
    .slot_valid(slot_valid),
    .fabric_data(fabric_out[63:48]),
    .filling(filling),
    .init_address(init_address),
    .readout(readout),
    .readout_column(readout_column),
    .readout_word(egress_word[3]),
    .fill_req(fill_req[3]),
    .fill_col(fill_col),
    .fill_high(fill_high),
    .fill_ack(fill_ack[3]),
    .sram_men(egress_men[3]),
    .sram_wen(egress_wen[3]),
    .sram_ren(egress_ren[3]),
    .sram_addr(egress_addr[3]),
    .sram_din(egress_din[3]),
    .sram_bm(egress_bm[3]),
    .sram_dout(egress_dout[3])
  );

  kx_sram_512x16 u_egress_bank_3 (
    .clk(pair_clk[3]),
    .men(egress_men[3]),
    .wen(egress_wen[3]),
    .ren(egress_ren[3]),
    .addr(egress_addr[3]),
    .din(egress_din[3]),
    .bm(egress_bm[3]),
    .dout(egress_dout[3])
  );

  // Check the lockstep of the connection controllers
  assert property (@(posedge clk) disable iff (!core_rst_n) (wb_done == {4{wb_done[0]}}) && (diag_done == {4{diag_done[0]}}));

endmodule

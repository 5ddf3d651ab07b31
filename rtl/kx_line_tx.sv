// Transmit FIFO and line transmitter

module kx_line_tx (
  input  logic        clk,
  input  logic        txf_core_rst_n,
  input  logic        tx_push,
  input  logic [63:0] tx_data,
  input  logic        tx_flag,

  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        txf_line_rst_n,
  input  logic        test_mode,
  output logic [31:0] out_data,
  output logic        out_fp
);

  // FIFO write side
  logic [64:0] store [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  read_gray_core;
  logic [2:0]  read_gray;
  logic        full;
  logic        write_enable;
  logic [2:0]  write_binary_next;

  assign full = (write_gray == {~read_gray_core[2:1], read_gray_core[0]});
  assign write_enable = tx_push & !full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge clk or negedge txf_core_rst_n) begin
    if (!txf_core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge txf_core_rst_n) begin
    if (!txf_core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        store[i] <= '0;
      end
    end else if (write_enable) begin
      store[write_binary[1:0]] <= {tx_flag, tx_data};
    end
  end

  kx_sync #(.WIDTH(3)) u_sync_read_gray (
    .clk(clk),
    .rst_n(txf_core_rst_n),
    .d(read_gray),
    .q(read_gray_core)
  );

  // FIFO read side
  logic [2:0] read_binary;
  logic [2:0] write_gray_line;
  logic [2:0] write_binary_line;
  logic [2:0] fill;
  logic       available;
  logic       started;
  logic       low_next;
  logic       start;
  logic       take_high;
  logic       take_low;
  logic [2:0] read_binary_next;

  kx_sync #(.WIDTH(3)) u_sync_write_gray (
    .clk(line_clk),
    .rst_n(txf_line_rst_n),
    .d(write_gray),
    .q(write_gray_line)
  );

  assign write_binary_line = {write_gray_line[2],
                              ^write_gray_line[2:1],
                              ^write_gray_line[2:0]};
  assign fill = write_binary_line - read_binary;
  assign available = (fill != 3'd0);

  // Start at a fill of two, then take one entry every two line clocks
  assign start = !started & (fill >= 3'd2);
  assign take_high = start | (started & !low_next & available);
  assign take_low = started & low_next & available;
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge line_clk or negedge txf_line_rst_n) begin
    if (!txf_line_rst_n) begin
      started <= 1'b0;
      low_next <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
    end else if (take_high) begin
      started <= 1'b1;
      low_next <= 1'b1;
    end else if (take_low) begin
      low_next <= 1'b0;
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end else begin
      started <= 1'b0;
      low_next <= 1'b0;
    end
  end

  // Output registers
  logic [64:0] head;
  logic [31:0] line_data;
  logic        line_fp;

  assign head = store[read_binary[1:0]];

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_data <= '1;
      line_fp <= 1'b0;
    end else if (take_high) begin
      for (int k = 0; k < 8; k++) begin
        line_data[4*k +: 4] <= head[8*k+4 +: 4];
      end
      line_fp <= head[64];
    end else if (take_low) begin
      for (int k = 0; k < 8; k++) begin
        line_data[4*k +: 4] <= head[8*k +: 4];
      end
      line_fp <= line_fp;
    end else begin
      line_data <= '1;
      line_fp <= 1'b0;
    end
  end

  assign out_fp = line_fp;

  // Scan output muxes
  kx_scan_out u_scan_out_0 (.func_in(line_data[0]), .test_mode(test_mode), .data_out(out_data[0]));
  kx_scan_out u_scan_out_1 (.func_in(line_data[1]), .test_mode(test_mode), .data_out(out_data[1]));
  kx_scan_out u_scan_out_2 (.func_in(line_data[2]), .test_mode(test_mode), .data_out(out_data[2]));
  kx_scan_out u_scan_out_3 (.func_in(line_data[3]), .test_mode(test_mode), .data_out(out_data[3]));
  kx_scan_out u_scan_out_4 (.func_in(line_data[4]), .test_mode(test_mode), .data_out(out_data[4]));
  kx_scan_out u_scan_out_5 (.func_in(line_data[5]), .test_mode(test_mode), .data_out(out_data[5]));
  kx_scan_out u_scan_out_6 (.func_in(line_data[6]), .test_mode(test_mode), .data_out(out_data[6]));
  kx_scan_out u_scan_out_7 (.func_in(line_data[7]), .test_mode(test_mode), .data_out(out_data[7]));
  kx_scan_out u_scan_out_8 (.func_in(line_data[8]), .test_mode(test_mode), .data_out(out_data[8]));
  kx_scan_out u_scan_out_9 (.func_in(line_data[9]), .test_mode(test_mode), .data_out(out_data[9]));
  kx_scan_out u_scan_out_10 (.func_in(line_data[10]), .test_mode(test_mode), .data_out(out_data[10]));
  kx_scan_out u_scan_out_11 (.func_in(line_data[11]), .test_mode(test_mode), .data_out(out_data[11]));
  kx_scan_out u_scan_out_12 (.func_in(line_data[12]), .test_mode(test_mode), .data_out(out_data[12]));
  kx_scan_out u_scan_out_13 (.func_in(line_data[13]), .test_mode(test_mode), .data_out(out_data[13]));
  kx_scan_out u_scan_out_14 (.func_in(line_data[14]), .test_mode(test_mode), .data_out(out_data[14]));
  kx_scan_out u_scan_out_15 (.func_in(line_data[15]), .test_mode(test_mode), .data_out(out_data[15]));
  kx_scan_out u_scan_out_16 (.func_in(line_data[16]), .test_mode(test_mode), .data_out(out_data[16]));
  kx_scan_out u_scan_out_17 (.func_in(line_data[17]), .test_mode(test_mode), .data_out(out_data[17]));
  kx_scan_out u_scan_out_18 (.func_in(line_data[18]), .test_mode(test_mode), .data_out(out_data[18]));
  kx_scan_out u_scan_out_19 (.func_in(line_data[19]), .test_mode(test_mode), .data_out(out_data[19]));
  kx_scan_out u_scan_out_20 (.func_in(line_data[20]), .test_mode(test_mode), .data_out(out_data[20]));
  kx_scan_out u_scan_out_21 (.func_in(line_data[21]), .test_mode(test_mode), .data_out(out_data[21]));
  kx_scan_out u_scan_out_22 (.func_in(line_data[22]), .test_mode(test_mode), .data_out(out_data[22]));
  kx_scan_out u_scan_out_23 (.func_in(line_data[23]), .test_mode(test_mode), .data_out(out_data[23]));
  kx_scan_out u_scan_out_24 (.func_in(line_data[24]), .test_mode(test_mode), .data_out(out_data[24]));
  kx_scan_out u_scan_out_25 (.func_in(line_data[25]), .test_mode(test_mode), .data_out(out_data[25]));
  kx_scan_out u_scan_out_26 (.func_in(line_data[26]), .test_mode(test_mode), .data_out(out_data[26]));
  kx_scan_out u_scan_out_27 (.func_in(line_data[27]), .test_mode(test_mode), .data_out(out_data[27]));
  kx_scan_out u_scan_out_28 (.func_in(line_data[28]), .test_mode(test_mode), .data_out(out_data[28]));
  kx_scan_out u_scan_out_29 (.func_in(line_data[29]), .test_mode(test_mode), .data_out(out_data[29]));
  kx_scan_out u_scan_out_30 (.func_in(line_data[30]), .test_mode(test_mode), .data_out(out_data[30]));
  kx_scan_out u_scan_out_31 (.func_in(line_data[31]), .test_mode(test_mode), .data_out(out_data[31]));

endmodule

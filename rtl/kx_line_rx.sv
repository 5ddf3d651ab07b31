// Line receiver and receive FIFO

module kx_line_rx (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        rxf_line_rst_n,
  input  logic [31:0] in_data,
  input  logic        in_fp,

  input  logic        clk,
  input  logic        rxf_core_rst_n,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_flag,
  input  logic        rx_pop
);

  localparam int LAST_COLUMN = 269;
  localparam int LAST_ROW = 8;

  // Input registers
  logic [31:0] nibble;
  logic        frame_pulse;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      nibble <= '0;
      frame_pulse <= 1'b0;
    end else begin
      nibble <= in_data;
      frame_pulse <= in_fp;
    end
  end

  // Count nibbles, columns and rows, restarting on every frame pulse
  logic        locked;
  logic        low_next;
  logic [8:0]  column;
  logic [3:0]  row;
  logic [31:0] high_nibble;
  logic        column_done;

  assign column_done = low_next & !frame_pulse;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      locked <= 1'b0;
      low_next <= 1'b0;
      column <= '0;
      row <= '0;
      high_nibble <= '0;
    end else if (frame_pulse) begin
      locked <= 1'b1;
      low_next <= 1'b1;
      column <= '0;
      row <= '0;
      high_nibble <= nibble;
    end else if (column_done) begin
      low_next <= 1'b0;
      if (column == 9'(LAST_COLUMN)) begin
        column <= '0;
        row <= (row == 4'(LAST_ROW)) ? '0 : row + 4'd1;
      end else begin
        column <= column + 9'd1;
      end
    end else if (locked) begin
      low_next <= 1'b1;
      high_nibble <= nibble;
    end
  end

  // Assemble column entry
  logic [64:0] entry;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry[8*k +: 8] = {high_nibble[4*k +: 4], nibble[4*k +: 4]};
    end
    entry[64] = (column == '0) && (row == '0);
  end

  // FIFO write side
  logic [64:0] store [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  read_gray_line;
  logic [2:0]  read_gray;
  logic        full;
  logic        write_enable;
  logic [2:0]  write_binary_next;

  assign full = (write_gray == {~read_gray_line[2:1], read_gray_line[0]});
  assign write_enable = column_done & !full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge line_clk or negedge rxf_line_rst_n) begin
    if (!rxf_line_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge line_clk or negedge rxf_line_rst_n) begin
    if (!rxf_line_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        store[i] <= '0;
      end
    end else if (write_enable) begin
      store[write_binary[1:0]] <= entry;
    end
  end

  kx_sync #(.WIDTH(3)) u_sync_read_gray (
    .clk(line_clk),
    .rst_n(rxf_line_rst_n),
    .d(read_gray),
    .q(read_gray_line)
  );

  // FIFO read side with head register
  logic [2:0]  read_binary;
  logic [2:0]  write_gray_core;
  logic        head_valid;
  logic [64:0] head;
  logic        pop;
  logic [2:0]  read_binary_next;
  logic [2:0]  read_gray_next;
  logic        available;

  assign pop = rx_pop & head_valid;
  assign read_binary_next = read_binary + {2'b00, pop};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign available = (read_gray_next != write_gray_core);

  kx_sync #(.WIDTH(3)) u_sync_write_gray (
    .clk(clk),
    .rst_n(rxf_core_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  always_ff @(posedge clk or negedge rxf_core_rst_n) begin
    if (!rxf_core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      head_valid <= available;
    end
  end

  // Load the head only under the synchronized write pointer
  always_ff @(posedge clk or negedge rxf_core_rst_n) begin
    if (!rxf_core_rst_n) begin
      head <= '0;
    end else if (available & (pop | !head_valid)) begin
      head <= store[read_binary_next[1:0]];
    end
  end

  assign rx_valid = head_valid;
  assign rx_data = head[63:0];
  assign rx_flag = head[64];

  // Check the pop contract
  assert property (@(posedge clk) !rx_pop || rx_valid);

endmodule

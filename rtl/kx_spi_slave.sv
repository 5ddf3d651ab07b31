// SPI slave, mode 0

module kx_spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        spi_miso_en,

  output logic        cmd_toggle,
  output logic        cmd_write,
  output logic [6:0]  cmd_addr,
  output logic [31:0] cmd_data,
  input  logic [31:0] rd_data
);

  localparam logic [5:0] LAST_EDGE = 6'd40;

  // Hold the shifter in reset while deselected, except in test mode
  logic shifter_rst_n;

  assign shifter_rst_n = test_mode ? rst_n : (rst_n & !spi_cs_n);

  // Receive shifter, counting rising edges up to the last write bit
  logic [5:0]  count;
  logic [30:0] shift;
  logic [7:0]  command;
  logic        command_edge;
  logic        read_edge;
  logic        write_edge;

  assign command_edge = (count == 6'd7);
  assign read_edge = command_edge & !shift[6];
  assign write_edge = (count == LAST_EDGE - 6'd1) & command[7];

  always_ff @(posedge spi_sclk or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      count <= '0;
      shift <= '0;
      command <= '0;
    end else if (count != LAST_EDGE) begin
      count <= count + 6'd1;
      shift <= {shift[29:0], spi_mosi};
      if (command_edge) begin
        command <= {shift[6:0], spi_mosi};
      end
    end
  end

  // Hand a read over after the command byte and a write after its last bit
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_toggle <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else if (read_edge) begin
      cmd_toggle <= !cmd_toggle;
      cmd_write <= 1'b0;
      cmd_addr <= {shift[5:0], spi_mosi};
    end else if (write_edge) begin
      cmd_toggle <= !cmd_toggle;
      cmd_write <= 1'b1;
      cmd_addr <= command[6:0];
      cmd_data <= {shift, spi_mosi};
    end
  end

  // Transmit shifter, loaded with the read data at the last turnaround edge
  logic [31:0] send;
  logic        miso_bit;

  always_ff @(posedge spi_sclk or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      send <= '0;
    end else if ((count == 6'd15) & !command[7]) begin
      send <= rd_data;
    end else begin
      send <= {send[30:0], 1'b0};
    end
  end

  // Launch each bit on the falling edge, half a period after the shift
  always_ff @(negedge spi_sclk or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= send[31];
    end
  end

  assign spi_miso = miso_bit;
  assign spi_miso_en = !spi_cs_n;

endmodule

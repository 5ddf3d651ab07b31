// Chip top with pad ring

module kx_chip (
  input  wire  [31:0] in_data,
  input  wire         line_clk,
  input  wire         in_fp,
  output wire  [31:0] out_data,
  output wire         out_fp,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq_n
);

  logic [31:0] core_in_data;
  logic        core_line_clk;
  logic        core_in_fp;
  logic [31:0] core_out_data;
  logic        core_out_fp;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_en;
  logic        core_irq_n;

  // West edge pads
  (* keep *) kx_pad_vss u_pad_vss_w0 ();
  (* keep *) kx_pad_vdd u_pad_vdd_w0 ();
  kx_pad_in u_pad_in_data_0 (.pad(in_data[0]), .p2c(core_in_data[0]));
  kx_pad_in u_pad_in_data_1 (.pad(in_data[1]), .p2c(core_in_data[1]));
  kx_pad_in u_pad_in_data_2 (.pad(in_data[2]), .p2c(core_in_data[2]));
  kx_pad_in u_pad_in_data_3 (.pad(in_data[3]), .p2c(core_in_data[3]));
  kx_pad_in u_pad_in_data_4 (.pad(in_data[4]), .p2c(core_in_data[4]));
  kx_pad_in u_pad_in_data_5 (.pad(in_data[5]), .p2c(core_in_data[5]));
  kx_pad_in u_pad_in_data_6 (.pad(in_data[6]), .p2c(core_in_data[6]));
  kx_pad_in u_pad_in_data_7 (.pad(in_data[7]), .p2c(core_in_data[7]));
  kx_pad_in u_pad_in_data_8 (.pad(in_data[8]), .p2c(core_in_data[8]));
  kx_pad_in u_pad_in_data_9 (.pad(in_data[9]), .p2c(core_in_data[9]));
  kx_pad_in u_pad_in_data_10 (.pad(in_data[10]), .p2c(core_in_data[10]));
  kx_pad_in u_pad_in_data_11 (.pad(in_data[11]), .p2c(core_in_data[11]));
  kx_pad_in u_pad_in_data_12 (.pad(in_data[12]), .p2c(core_in_data[12]));
  kx_pad_in u_pad_in_data_13 (.pad(in_data[13]), .p2c(core_in_data[13]));
  kx_pad_in u_pad_in_data_14 (.pad(in_data[14]), .p2c(core_in_data[14]));
  kx_pad_in u_pad_in_data_15 (.pad(in_data[15]), .p2c(core_in_data[15]));
  kx_pad_in u_pad_line_clk (.pad(line_clk), .p2c(core_line_clk));
  (* keep *) kx_pad_vdd u_pad_vdd_w1 ();
  (* keep *) kx_pad_vss u_pad_vss_w1 ();
  kx_pad_in u_pad_in_fp (.pad(in_fp), .p2c(core_in_fp));
  kx_pad_in u_pad_in_data_16 (.pad(in_data[16]), .p2c(core_in_data[16]));
  kx_pad_in u_pad_in_data_17 (.pad(in_data[17]), .p2c(core_in_data[17]));
  kx_pad_in u_pad_in_data_18 (.pad(in_data[18]), .p2c(core_in_data[18]));
  kx_pad_in u_pad_in_data_19 (.pad(in_data[19]), .p2c(core_in_data[19]));
  kx_pad_in u_pad_in_data_20 (.pad(in_data[20]), .p2c(core_in_data[20]));
  kx_pad_in u_pad_in_data_21 (.pad(in_data[21]), .p2c(core_in_data[21]));
  kx_pad_in u_pad_in_data_22 (.pad(in_data[22]), .p2c(core_in_data[22]));
  kx_pad_in u_pad_in_data_23 (.pad(in_data[23]), .p2c(core_in_data[23]));
  kx_pad_in u_pad_in_data_24 (.pad(in_data[24]), .p2c(core_in_data[24]));
  kx_pad_in u_pad_in_data_25 (.pad(in_data[25]), .p2c(core_in_data[25]));
  kx_pad_in u_pad_in_data_26 (.pad(in_data[26]), .p2c(core_in_data[26]));
  kx_pad_in u_pad_in_data_27 (.pad(in_data[27]), .p2c(core_in_data[27]));
  kx_pad_in u_pad_in_data_28 (.pad(in_data[28]), .p2c(core_in_data[28]));
  kx_pad_in u_pad_in_data_29 (.pad(in_data[29]), .p2c(core_in_data[29]));
  kx_pad_in u_pad_in_data_30 (.pad(in_data[30]), .p2c(core_in_data[30]));
  kx_pad_in u_pad_in_data_31 (.pad(in_data[31]), .p2c(core_in_data[31]));
  (* keep *) kx_pad_vdd u_pad_vdd_w2 ();
  (* keep *) kx_pad_vss u_pad_vss_w2 ();

  // East edge pads
  kx_pad_out u_pad_out_data_0 (.pad(out_data[0]), .c2p(core_out_data[0]));
  kx_pad_out u_pad_out_data_1 (.pad(out_data[1]), .c2p(core_out_data[1]));
  kx_pad_out u_pad_out_data_2 (.pad(out_data[2]), .c2p(core_out_data[2]));
  kx_pad_out u_pad_out_data_3 (.pad(out_data[3]), .c2p(core_out_data[3]));
  kx_pad_out u_pad_out_data_4 (.pad(out_data[4]), .c2p(core_out_data[4]));
  kx_pad_out u_pad_out_data_5 (.pad(out_data[5]), .c2p(core_out_data[5]));
  kx_pad_out u_pad_out_data_6 (.pad(out_data[6]), .c2p(core_out_data[6]));
  kx_pad_out u_pad_out_data_7 (.pad(out_data[7]), .c2p(core_out_data[7]));
  (* keep *) kx_pad_iovdd u_pad_iovdd_e0 ();
  (* keep *) kx_pad_iovss u_pad_iovss_e0 ();
  kx_pad_out u_pad_out_data_8 (.pad(out_data[8]), .c2p(core_out_data[8]));
  kx_pad_out u_pad_out_data_9 (.pad(out_data[9]), .c2p(core_out_data[9]));
  kx_pad_out u_pad_out_data_10 (.pad(out_data[10]), .c2p(core_out_data[10]));
  kx_pad_out u_pad_out_data_11 (.pad(out_data[11]), .c2p(core_out_data[11]));
  kx_pad_out u_pad_out_data_12 (.pad(out_data[12]), .c2p(core_out_data[12]));
  kx_pad_out u_pad_out_data_13 (.pad(out_data[13]), .c2p(core_out_data[13]));
  kx_pad_out u_pad_out_data_14 (.pad(out_data[14]), .c2p(core_out_data[14]));
  kx_pad_out u_pad_out_data_15 (.pad(out_data[15]), .c2p(core_out_data[15]));
  (* keep *) kx_pad_iovdd u_pad_iovdd_e1 ();
  (* keep *) kx_pad_iovss u_pad_iovss_e1 ();
  kx_pad_out u_pad_out_fp (.pad(out_fp), .c2p(core_out_fp));
  kx_pad_out u_pad_out_data_16 (.pad(out_data[16]), .c2p(core_out_data[16]));
  kx_pad_out u_pad_out_data_17 (.pad(out_data[17]), .c2p(core_out_data[17]));
  kx_pad_out u_pad_out_data_18 (.pad(out_data[18]), .c2p(core_out_data[18]));
  kx_pad_out u_pad_out_data_19 (.pad(out_data[19]), .c2p(core_out_data[19]));
  kx_pad_out u_pad_out_data_20 (.pad(out_data[20]), .c2p(core_out_data[20]));
  kx_pad_out u_pad_out_data_21 (.pad(out_data[21]), .c2p(core_out_data[21]));
  kx_pad_out u_pad_out_data_22 (.pad(out_data[22]), .c2p(core_out_data[22]));
  kx_pad_out u_pad_out_data_23 (.pad(out_data[23]), .c2p(core_out_data[23]));
  (* keep *) kx_pad_iovdd u_pad_iovdd_e2 ();
  (* keep *) kx_pad_iovss u_pad_iovss_e2 ();
  kx_pad_out u_pad_out_data_24 (.pad(out_data[24]), .c2p(core_out_data[24]));
  kx_pad_out u_pad_out_data_25 (.pad(out_data[25]), .c2p(core_out_data[25]));
  kx_pad_out u_pad_out_data_26 (.pad(out_data[26]), .c2p(core_out_data[26]));
  kx_pad_out u_pad_out_data_27 (.pad(out_data[27]), .c2p(core_out_data[27]));
  kx_pad_out u_pad_out_data_28 (.pad(out_data[28]), .c2p(core_out_data[28]));
  kx_pad_out u_pad_out_data_29 (.pad(out_data[29]), .c2p(core_out_data[29]));
  kx_pad_out u_pad_out_data_30 (.pad(out_data[30]), .c2p(core_out_data[30]));
  kx_pad_out u_pad_out_data_31 (.pad(out_data[31]), .c2p(core_out_data[31]));
  (* keep *) kx_pad_iovdd u_pad_iovdd_e3 ();
  (* keep *) kx_pad_iovss u_pad_iovss_e3 ();

  // North edge pads
  (* keep *) kx_pad_vdd u_pad_vdd_n0 ();
  (* keep *) kx_pad_vss u_pad_vss_n0 ();
  kx_pad_in u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  kx_pad_in u_pad_clk (.pad(clk), .p2c(core_clk));
  kx_pad_in u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  kx_pad_in u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) kx_pad_vdd u_pad_vdd_n1 ();
  (* keep *) kx_pad_vss u_pad_vss_n1 ();

  // South edge pads
  kx_pad_in u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  kx_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) kx_pad_vdd u_pad_vdd_s0 ();
  (* keep *) kx_pad_vss u_pad_vss_s0 ();
  kx_pad_in u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  kx_pad_tri u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));
  kx_pad_out u_pad_irq_n (.pad(irq_n), .c2p(core_irq_n));

  // Partition
  kx_core u_core (
    .in_data(core_in_data),
    .line_clk(core_line_clk),
    .in_fp(core_in_fp),
    .out_data(core_out_data),
    .out_fp(core_out_fp),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .spi_miso_en(core_spi_miso_en),
    .irq_n(core_irq_n)
  );

endmodule

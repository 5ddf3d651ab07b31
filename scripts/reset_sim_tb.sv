// Four-state reset testbench
`timescale 1ns/1ps

// Icarus 13 gives $isunknown({a, b}) = 1 for known 1-bit a and b, so test the XOR reduction instead
`define UNKNOWN(value) ((^(value)) === 1'bx)

module reset_sim_tb;

  localparam real CLK_PERIOD = 8.573;
  localparam real LINE_PERIOD = 25.720;
  localparam real SPI_PERIOD = 200.0;
  localparam int RUN_CYCLES = 400;

  logic [31:0] in_data;
  logic line_clk = 1'b0;
  logic in_fp;
  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic spi_sclk = 1'b0;
  logic spi_cs_n;
  logic spi_mosi;
  wire [31:0] out_data;
  wire out_fp;
  wire spi_miso;
  wire irq_n;

  kx_chip dut (
    .in_data(in_data), .line_clk(line_clk), .in_fp(in_fp),
    .out_data(out_data), .out_fp(out_fp),
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .irq_n(irq_n)
  );

  int errors = 0;
  bit checking = 1'b0;

  task automatic report(string text);
    if (errors < 20)
      $display("reset-sim: at %t: %s", $realtime, text);
    errors++;
  endtask

  // Run the core and line clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(LINE_PERIOD / 2) line_clk = ~line_clk;

  // Check the outputs on every line clock once reset has been applied
  string last_fault = "";

  always @(posedge line_clk) begin
    string fault;
    fault = "";
    if (checking) begin
      if (`UNKNOWN(out_data))
        fault = $sformatf("out_data is %b", out_data);
      else if (out_data !== '1)
        fault = $sformatf("out_data is %h, not all ones", out_data);
      else if (out_fp !== 1'b0)
        fault = $sformatf("out_fp is %b", out_fp);
      else if (irq_n !== 1'b1)
        fault = $sformatf("irq_n is %b", irq_n);
      else if (`UNKNOWN(dut.u_core.spi_miso_en))
        fault = $sformatf("spi_miso_en is %b", dut.u_core.spi_miso_en);
      else if (spi_cs_n && (dut.u_core.spi_miso_en !== 1'b0 || spi_miso !== 1'bz))
        fault = $sformatf("spi_miso is %b while deselected", spi_miso);
      if (fault != "" && fault != last_fault)
        report(fault);
      last_fault = fault;
    end
  end

  // Check the key control state named in the specification
  task automatic check_state(string stage);
    $display("reset-sim: %s: init %b, timing state %0d, resets core %b regs %b line %b fifo %b%b%b%b, tx started %b",
             stage, dut.u_core.init, dut.u_core.u_timing.state, dut.u_core.core_rst_n, dut.u_core.regs_rst_n, dut.u_core.line_rst_n,
             dut.u_core.rxf_core_rst_n, dut.u_core.txf_core_rst_n, dut.u_core.rxf_line_rst_n,
             dut.u_core.txf_line_rst_n, dut.u_core.u_line_tx.started);
    if (dut.u_core.init !== 1'b1)
      report($sformatf("%s: init is %b, not 1", stage, dut.u_core.init));
    if (`UNKNOWN({dut.u_core.core_rst_n, dut.u_core.regs_rst_n, dut.u_core.line_rst_n,
                    dut.u_core.rxf_core_rst_n, dut.u_core.txf_core_rst_n,
                    dut.u_core.rxf_line_rst_n, dut.u_core.txf_line_rst_n}))
      report($sformatf("%s: a synchronized reset is unknown", stage));
    if (`UNKNOWN(dut.u_core.u_timing.state))
      report($sformatf("%s: the initialization state is unknown", stage));
    if (`UNKNOWN({dut.u_core.ctrl_core_reset, dut.u_core.ctrl_line_reset, dut.u_core.port_en,
                    dut.u_core.cmd_toggle, dut.u_core.u_line_tx.started}))
      report($sformatf("%s: CTRL, PORT_EN, the command toggle or the transmitter start is unknown", stage));
  endtask

  // Read one register over SPI in mode 0, checking spi_miso on every rising edge
  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] sent;
    logic [47:0] received;
    sent = {1'b0, address, 40'd0};
    spi_mosi = sent[47];
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2);
    for (int n = 0; n < 48; n++) begin
      spi_sclk = 1'b1;
      received[47 - n] = spi_miso;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
        report($sformatf("spi_miso is %b on edge %0d of a read of 0x%h", spi_miso, n + 1, address));
      #(SPI_PERIOD / 2);
      spi_sclk = 1'b0;
      if (n < 47)
        spi_mosi = sent[46 - n];
      #(SPI_PERIOD / 2);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
    value = received[31:0];
  endtask

  task automatic expect_register(string name, logic [6:0] address, logic [31:0] expected);
    logic [31:0] value;
    spi_read(address, value);
    $display("reset-sim: %-7s 0x%h reads %h", name, address, value);
    if (value !== expected)
      report($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset-sim: all state and inputs X, then at 1 ns rst_n low, test_mode 0, scan_en 0, spi_cs_n 1");

    // Assert reset from X before the first clock edge, so that every asynchronous clear sees a falling edge
    #1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    in_fp = 1'b0;
    in_data = '0;

    // Hold reset for four SPI clocks while deselected, about 31 line clocks
    repeat (4) begin
      #(SPI_PERIOD / 2) spi_sclk = 1'b1;
      #(SPI_PERIOD / 2) spi_sclk = 1'b0;
    end
    checking = 1'b1;
    check_state("in reset");

    // Release reset away from the clock edges
    @(negedge clk);
    #1 rst_n = 1'b1;
    $display("reset-sim: rst_n released at %t", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);
    check_state($sformatf("%0d cycles after reset", RUN_CYCLES));

    // Read the identity and status back
    expect_register("ID", 7'h00, 32'h4B58_0400 | dut.u_core.PATH_UNITS);
    expect_register("CTRL", 7'h01, 32'h0);
    expect_register("PORT_EN", 7'h02, 32'h0);
    expect_register("STATUS", 7'h03, 32'h1);
    expect_register("IRQ_EN", 7'h04, 32'h0);
    check_state("after the reads");

    if (errors == 0)
      $display("reset-sim: PASS: outputs and control state known from reset to %t", $realtime);
    else
      $display("reset-sim: FAIL: %0d faults", errors);
    $finish;
  end

endmodule

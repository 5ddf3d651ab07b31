// Kaolinite-DXC chip testbench

`timescale 1ns/1ps

module kx_chip_tb;
  import kx_model::*;

  // register map
  localparam bit [6:0] ADDR_ID = 7'h00;
  localparam bit [6:0] ADDR_CTRL = 7'h01;
  localparam bit [6:0] ADDR_PORT_EN = 7'h02;
  localparam bit [6:0] ADDR_STATUS = 7'h03;
  localparam bit [6:0] ADDR_IRQ_EN = 7'h04;
  localparam bit [6:0] ADDR_REQUEST = 7'h05;
  localparam bit [6:0] ADDR_RESULT = 7'h06;
  localparam bit [6:0] ADDR_PARITY_SLOT = 7'h07;
  localparam bit [6:0] ADDR_DIAG_SEL = 7'h08;
  localparam bit [6:0] ADDR_DIAG_LO = 7'h09;
  localparam bit [6:0] ADDR_DIAG_HI = 7'h0A;

  localparam int STATUS_INIT = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_REFUSED_BUSY = 3;
  localparam int STATUS_REFUSED_INIT = 4;
  localparam int STATUS_PARITY = 5;
  localparam int STATUS_ALIGN = 6;

  localparam bit [31:0] CTRL_LINE_RESET = 32'h01;
  localparam bit [31:0] CTRL_CORE_RESET = 32'h02;
  localparam bit [31:0] CTRL_PARITY_INJECT = 32'h10;

  localparam real SPI_PERIOD = 200.0;
  localparam real INPUT_DELAY = 5.0;
  localparam real OUTPUT_SAMPLE = 15.0;

  // estimated core cycles from the sampling edge of an in_fp to the start of core row 0
  localparam int CORE_LAG = 12;

  // margin in core cycles around every estimated time inside the core
  localparam int MARGIN = 24;

  localparam int RING = 16384;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // pins
  logic [31:0] in_data = '0;
  logic line_clk = 1'b0;
  logic in_fp = 1'b0;
  wire [31:0] out_data;
  wire out_fp;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;

  kx_chip dut (
    .in_data(in_data),
    .line_clk(line_clk),
    .in_fp(in_fp),
    .out_data(out_data),
    .out_fp(out_fp),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq_n(irq_n)
  );

  // run settings
  string test_name = "workload";
  real period_ns = 8.5734;
  int phase_ps = 0;
  int seed = 1;

  kx_table table_model;
  kx_egress egress_model;

  int errors = 0;
  int printed = 0;

  task automatic fail(string text);
    errors++;
    if (printed < 40) begin
      printed++;
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endtask

  // clocks: line_clk toggles on every third clk edge, delayed by the phase.
  // A test can hold either clock low for whole periods while the other runs,
  // since they are separate inputs of the chip.
  logic line_level = 1'b0;
  int clk_hold_count = 0;
  int line_hold_count = 0;
  bit clk_on = 1'b1;
  bit line_on = 1'b1;
  longint line_rises = 0;

  function automatic void read_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // Power up with a falling edge on rst_n and a rising edge on spi_cs_n before the first clock. A simulator
  // applies an asynchronous reset on its edge only, so without them the registers that these resets hold
  // keep a random start's state (the SPI shifter until the first transfer). Resets that soft reset bits
  // gate reach their registers only at the first clock edges, so the design's assertions wait for four.
  initial begin
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (4) @(posedge clk);
    $asserton;
  end

  initial begin : clocks
    int half_count;
    real phase_ns;
    logic clk_level;
    read_settings();
    phase_ns = phase_ps / 1000.0;
    half_count = 0;
    clk_level = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_level = ~clk_level;
      if (clk_level) begin
        clk_on = clk_hold_count == 0;
        if (!clk_on)
          clk_hold_count--;
      end
      if (clk_on)
        clk = clk_level;
      half_count++;
      if (half_count % 3 == 0) begin
        line_level = ~line_level;
        fork
          begin
            automatic logic level = line_level;
            #(phase_ns);
            if (level) begin
              line_on = line_hold_count == 0;
              if (!line_on)
                line_hold_count--;
            end
            if (line_on) begin
              line_clk = level;
              if (level)
                line_rises++;
            end
          end
        join_none
      end
    end
  end

  // time base
  realtime first_line_edge = 0;
  real line_period = 0;
  real clk_period = 0;
  longint stream_edge = 2000;
  realtime core_origin = 0;

  function automatic real cycle_at(realtime t);
    return (t - core_origin) / clk_period;
  endfunction

  function automatic realtime time_of_cycle(real c);
    return core_origin + c * clk_period;
  endfunction

  function automatic longint now_cycle();
    return longint'($floor(cycle_at($realtime)));
  endfunction

  function automatic longint row_of_cycle(real c);
    return longint'($floor(c / ROW_CYCLES));
  endfunction

  task automatic wait_cycle(real c);
    realtime target;
    target = time_of_cycle(c);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic wait_until(realtime t);
    if (t < $realtime)
      fail($sformatf("testbench scheduled an event %0.1f ns in the past", $realtime - t));
    else
      #(t - $realtime);
  endtask

  task automatic wait_clocks(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_rows(real rows);
    #(rows * ROW_CYCLES * clk_period);
  endtask

  // wait until lead ns before the next time that core row cycle x is reached
  task automatic wait_row_cycle(int x, real lead);
    real target;
    longint row;
    row = row_of_cycle(cycle_at($realtime + lead));
    target = row * ROW_CYCLES + x;
    if (time_of_cycle(target) - lead < $realtime)
      target += ROW_CYCLES;
    #(time_of_cycle(target) - lead - $realtime);
  endtask

  // ingress stream: nibble k is driven after edge stream_edge+k and sampled at the next edge
  longint drive_edge = -1;
  longint stray_fp_edge = -1;

  // the frame that starts in this row is sent without its in_fp
  longint missing_fp_row = -1;

  // the nibble due at this edge is left out, so that every later frame comes one line clock earlier
  longint skipped_nibble_edge = -1;

  always @(posedge line_clk) begin
    longint k;
    longint row;
    int column;
    bit [7:0] value;
    drive_edge++;
    if (drive_edge == 0)
      first_line_edge = $realtime;
    if (drive_edge == 1) begin
      line_period = $realtime - first_line_edge;
      clk_period = line_period / 3.0;
      core_origin = first_line_edge + (stream_edge + 1) * line_period + CORE_LAG * clk_period;
    end
    #(INPUT_DELAY);
    if (drive_edge == skipped_nibble_edge)
      stream_edge--;
    k = drive_edge - stream_edge;
    if (k < 0) begin
      in_data <= '0;
      in_fp <= 1'b0;
    end else begin
      row = k / ROW_LINE_CLOCKS;
      column = int'((k % ROW_LINE_CLOCKS) / 2);
      in_fp <= ((k % FRAME_LINE_CLOCKS) == 0 && row != missing_fp_row) || drive_edge == stray_fp_edge;
      for (int port = 0; port < PORTS; port++) begin
        value = line_byte(seed, row, port, column);
        in_data[4 * port +: 4] <= (k % 2 == 0) ? value[7:4] : value[3:0];
      end
    end
  end

  // output capture, frame pulse tracking and idle checks
  bit [31:0] ring_data [RING];
  bit ring_fp [RING];
  int ring_epoch [RING];
  bit ring_valid [RING];
  longint capture_edge = -1;
  int epoch = 0;
  bit synced = 1'b0;
  int sync_epoch = -1;
  longint next_fp_edge = 0;
  longint fp_edge [longint];
  int fp_epoch [longint];
  int fp_extra_max = -1;
  realtime idle_from = NEVER;
  realtime idle_to = 0;
  int fp_run = 0;
  int fp_run_epoch = 0;

  // cleared while the output follows a clock stall, which the row and out_fp checks skip
  bit judged = 1'b1;

  // stop trusting the output until the next out_fp
  function automatic void break_sync();
    epoch++;
    synced = 1'b0;
  endfunction

  function automatic void stop_judging();
    judged = 1'b0;
    break_sync();
  endfunction

  always @(posedge line_clk) begin
    longint e;
    int index;
    longint relative;
    longint frame;
    longint extra;
    bit fp_start;
    capture_edge++;
    e = capture_edge;
    #(OUTPUT_SAMPLE);
    index = int'(e % RING);
    ring_data[index] = out_data;
    ring_fp[index] = out_fp;
    ring_epoch[index] = epoch;
    ring_valid[index] = !test_mode && judged;
    if ($realtime >= idle_from && $realtime <= idle_to && !test_mode)
      if (out_data != 32'hFFFF_FFFF || out_fp != 1'b0)
        fail($sformatf("transmitter not idle: out_data %08x out_fp %0d", out_data, out_fp));
    fp_start = out_fp == 1'b1 && fp_run == 0;
    if (judged && fp_start) begin
      relative = e - (stream_edge + 1) - 2 * ROW_LINE_CLOCKS;
      frame = (relative >= 0) ? relative / FRAME_LINE_CLOCKS : -1;
      extra = relative - frame * FRAME_LINE_CLOCKS;
      if (synced && sync_epoch == epoch && e != next_fp_edge)
        fail($sformatf("out_fp at line edge %0d, expected at %0d", e, next_fp_edge));
      if (frame < 0 || extra > 24) begin
        fail($sformatf("out_fp at line edge %0d is not 1080 to 1104 line clocks after an in_fp", e));
      end else begin
        fp_edge[frame] = e;
        fp_epoch[frame] = epoch;
        if (!synced || sync_epoch != epoch)
          $display("%0.1f ns: out_fp of frame %0d, %0d line clocks beyond two rows", $realtime, frame, extra);
        synced = 1'b1;
        sync_epoch = epoch;
        next_fp_edge = e + FRAME_LINE_CLOCKS;
        if (extra > fp_extra_max)
          fp_extra_max = int'(extra);
      end
    end else if (judged && synced && sync_epoch == epoch && e == next_fp_edge) begin
      fail($sformatf("out_fp missing at line edge %0d", e));
      synced = 1'b0;
    end

    // Hold out_fp through both nibbles of column 0, which are 0x0 on every port, and no longer. A reset
    // may cut the pulse short, so a pulse that meets a break of the sync is let off.
    if (out_fp == 1'b1 && !test_mode && out_data != 32'h0)
      fail($sformatf("out_fp at line edge %0d with out_data %08x, expected column 0 (all zeros)", e, out_data));
    if (out_fp == 1'b1 && fp_run >= 2)
      fail($sformatf("out_fp high for %0d line clocks up to line edge %0d, expected two", fp_run + 1, e));
    else if (out_fp != 1'b1 && fp_run == 1 && fp_run_epoch == epoch)
      fail($sformatf("out_fp high for one line clock at line edge %0d, expected two", e - 1));
    if (out_fp == 1'b1) begin
      if (fp_run == 0)
        fp_run_epoch = epoch;
      fp_run++;
    end else begin
      fp_run = 0;
    end
  end

  // what the bench knows about each core row
  typedef struct {
    bit [7:0] value;
    longint early;
    longint late;
  } enable_event_t;

  typedef struct {
    longint first_row;
    longint broken;
  } lock_t;

  enable_event_t enable_events [$];
  lock_t locks [$];
  realtime test_mode_from = NEVER;
  realtime test_mode_to = 0;

  function automatic void enable_change(bit [7:0] value, realtime t, int spread);
    enable_event_t change;
    change.value = value;
    change.early = longint'($floor(cycle_at(t)));
    change.late = change.early + spread;
    enable_events.push_back(change);
  endfunction

  function automatic void lock_begin(longint row);
    lock_t lock;
    lock.first_row = row;
    lock.broken = NEVER;
    locks.push_back(lock);
  endfunction

  function automatic void lock_break(realtime t);
    if (locks.size() > 0 && locks[locks.size() - 1].broken == NEVER)
      locks[locks.size() - 1].broken = longint'($floor(cycle_at(t)));
  endfunction

  // keep the transmitter idle until the core starts its read-out in the lock row
  function automatic void idle_until_lock();
    realtime lock_start;
    lock_start = time_of_cycle(locks[locks.size() - 1].first_row * ROW_CYCLES - MARGIN);
    if (lock_start > idle_to)
      idle_to = lock_start;
  endfunction

  // first frame start row whose in_fp is sampled after time t plus a margin in core cycles
  function automatic longint next_frame_row(realtime t, int margin);
    longint row;
    row = row_of_cycle(cycle_at(t) + margin + ROW_CYCLES - 1);
    while (row % FRAME_ROWS != 0)
      row++;
    return row;
  endfunction

  function automatic kx_egress::row_info_t row_info(longint q);
    kx_egress::row_info_t info;
    longint boundary;
    bit [7:0] current;
    bit [7:0] all_values;
    bit [7:0] any_value;
    boundary = q * ROW_CYCLES;
    current = '0;
    foreach (enable_events[n])
      if (enable_events[n].late + MARGIN < boundary)
        current = enable_events[n].value;
    all_values = current;
    any_value = current;
    foreach (enable_events[n])
      if (enable_events[n].late + MARGIN >= boundary && enable_events[n].early - MARGIN <= boundary) begin
        all_values &= enable_events[n].value;
        any_value |= enable_events[n].value;
      end
    info.enable_sure = all_values;
    info.enable_maybe = any_value;
    info.locked_sure = 1'b0;
    info.locked_maybe = 1'b0;
    foreach (locks[n]) begin
      if (q >= locks[n].first_row && (q + 1) * ROW_CYCLES + MARGIN <= locks[n].broken)
        info.locked_sure = 1'b1;
      if (q >= locks[n].first_row && q * ROW_CYCLES - MARGIN < locks[n].broken)
        info.locked_maybe = 1'b1;
    end
    info.test_mode = time_of_cycle(boundary + ROW_CYCLES) >= test_mode_from && time_of_cycle(boundary) <= test_mode_to;
    return info;
  endfunction

  // row checks, four rows behind the core so that every event of a row is known
  bit checked [longint];
  longint checked_bytes [longint];
  int rows_checked = 0;
  int mismatches_shown = 0;

  task automatic check_row(longint r);
    longint frame;
    longint start;
    int index;
    bit [7:0] seen;
    byte_set_t allowed;
    if (r < 0 || !egress_model.row_ready(r))
      return;
    frame = r / FRAME_ROWS;
    if (!fp_edge.exists(frame))
      return;
    start = fp_edge[frame] + ROW_LINE_CLOCKS * (r % FRAME_ROWS);
    if (start + ROW_LINE_CLOCKS - 1 > capture_edge || capture_edge - start >= RING - 8)
      return;
    for (longint e = start; e < start + ROW_LINE_CLOCKS; e++) begin
      index = int'(e % RING);
      if (ring_epoch[index] != fp_epoch[frame] || !ring_valid[index])
        return;
    end
    for (int c = 0; c < ROW_COLUMNS; c++) begin
      for (int j = 0; j < PORTS; j++) begin
        seen[7:4] = ring_data[int'((start + 2 * c) % RING)][4 * j +: 4];
        seen[3:0] = ring_data[int'((start + 2 * c + 1) % RING)][4 * j +: 4];
        allowed = egress_model.expected(r, j, c);
        if (!allowed[seen]) begin
          if (mismatches_shown < 24) begin
            mismatches_shown++;
            fail($sformatf("row %0d (frame row %0d) port %0d column %0d: seen %02x, expected %s",
                           r, r % FRAME_ROWS, j, c, seen, set_text(allowed)));
          end else begin
            errors++;
          end
        end
      end
    end
    checked[r] = 1'b1;
    checked_bytes[r] = ROW_COLUMNS;
    rows_checked++;
  endtask

  initial begin : rows
    longint q;
    wait (clk_period > 0);
    for (longint n = -12; n < 0; n++)
      egress_model.set_row(n, row_info(n));
    q = 0;
    forever begin
      wait_cycle(q * ROW_CYCLES + 60);
      egress_model.set_row(q - 1, row_info(q - 1));
      egress_model.run_pass(q - 4);
      check_row(q - 5);
      q++;
    end
  end

  // SPI master, mode 0
  realtime spi_last_rise;
  bit spi_break_on_last = 1'b0;

  // one process drives every transfer, so that the callers stay small
  bit [47:0] spi_bits;
  int spi_count;
  int spi_abort;
  bit [47:0] spi_received;
  bit spi_busy = 1'b0;

  initial begin : spi_master
    forever begin
      wait (spi_busy);
      spi_received = '0;
      spi_mosi = spi_bits[47];
      spi_cs_n = 1'b0;
      #(SPI_PERIOD / 2.0);
      for (int n = 0; n < spi_count; n++) begin
        if (n == spi_abort)
          break;
        spi_sclk = 1'b1;
        spi_received[47 - n] = spi_miso;
        spi_last_rise = $realtime;
        if (n == 39 && spi_bits[47])
          register_written(spi_bits[46:40], spi_bits[39:8]);
        if (n == spi_count - 1 && spi_break_on_last)
          break_sync();
        #(SPI_PERIOD / 2.0);
        spi_sclk = 1'b0;
        #(SPI_PERIOD * 0.1);
        if (n < 47)
          spi_mosi = spi_bits[46 - n];
        #(SPI_PERIOD * 0.4);
      end
      spi_cs_n = 1'b1;
      spi_break_on_last = 1'b0;
      #(SPI_PERIOD);
      spi_busy = 1'b0;
    end
  end

  // The SDC leaves out the removal check of spi_cs_n at the falling-edge registers, so every transfer is held
  // to the host rules that allow it. Each limit allows 1 ps, the time step, for rounding.
  realtime spi_last_fall = 0;
  bit spi_clocked = 1'b0;
  realtime spi_select_rise = 0;
  realtime spi_select_fall = 0;
  bit spi_first_rise_due = 1'b0;
  longint spi_select_falls = 0;

  always @(negedge spi_sclk) begin
    spi_last_fall = $realtime;
    spi_clocked = 1'b1;
  end

  always @(posedge spi_cs_n)
    spi_select_rise = $realtime;

  // judge each fall of spi_cs_n
  always @(negedge spi_cs_n) begin
    if (spi_sclk !== 1'b0)
      fail("spi_cs_n fell with spi_sclk high");
    if (spi_clocked && $realtime - spi_last_fall < SPI_PERIOD - 0.001)
      fail($sformatf("spi_cs_n fell %0.1f ns after the last falling edge of spi_sclk, expected at least %0.1f",
                     $realtime - spi_last_fall, SPI_PERIOD));
    if ($realtime - spi_select_rise < SPI_PERIOD - 0.001)
      fail($sformatf("spi_cs_n fell %0.1f ns after it rose, expected at least %0.1f", $realtime - spi_select_rise,
                     SPI_PERIOD));
    spi_select_fall = $realtime;
    spi_first_rise_due = 1'b1;
    spi_select_falls++;
  end

  // judge the first rising edge after it
  always @(posedge spi_sclk) begin
    if (spi_first_rise_due && $realtime - spi_select_fall < SPI_PERIOD / 2.0 - 0.001)
      fail($sformatf("first rising edge of spi_sclk %0.1f ns after spi_cs_n fell, expected at least %0.1f",
                     $realtime - spi_select_fall, SPI_PERIOD / 2.0));
    spi_first_rise_due = 1'b0;
  end

  task automatic spi_transfer(input bit [47:0] bits, input int count, input int abort_after, output bit [47:0] received);
    spi_bits = bits;
    spi_count = count;
    spi_abort = abort_after;
    spi_busy = 1'b1;
    wait (!spi_busy);
    received = spi_received;
  endtask

  task automatic spi_write(bit [6:0] address, bit [31:0] data);
    bit [47:0] received;
    spi_transfer({1'b1, address, data, 8'h00}, 40, -1, received);
  endtask

  task automatic spi_read(bit [6:0] address, output bit [31:0] data);
    bit [47:0] received;
    spi_transfer({1'b0, address, 40'h0}, 48, -1, received);
    data = received[31:0];
    if (address == ADDR_STATUS)
      status_seen(data);
    if (received[39:32] != 8'h00)
      fail($sformatf("read of register %02x: turnaround bits %02x, expected 00", address, received[39:32]));
  endtask

  task automatic expect_register(bit [6:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    spi_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
  endtask

  // writes whose 40th rising edge lands near row cycle x
  task automatic spi_write_at(bit [6:0] address, bit [31:0] data, int x);
    wait_row_cycle(x, SPI_PERIOD * 39.5);
    spi_write(address, data);
  endtask

  task automatic set_port_enable(bit [7:0] value);
    spi_write_at(ADDR_PORT_EN, {24'h0, value}, 800);
    enable_change(value, spi_last_rise, WRITE_EDGE + 1);
  endtask

  // route requests
  int path_units = 3;
  real request_rows_max = 0;
  bit parity_inject = 1'b0;
  bit parity_expected = 1'b0;
  // the scan start advances one slot per slot period between scans, gap
  // included, so START = (slot periods + scan_offset) mod 504 once the offset
  // is known from the end of an earlier scan
  int scan_offset = -1;

  // slot periods of a scan, after which the scan slot is back at START
  function automatic int scan_periods(request_t r);
    return r.disconnect ? SLOTS : 3 * SLOTS / path_units;
  endfunction

  // slot periods (540 a row) from core row 0 to time t
  function automatic longint slot_period_at(realtime t);
    return longint'($floor(cycle_at(t) / 3.0));
  endfunction

  // Interrupt expectation. Entries 0 to 4 hold STATUS bits 2 to 6, entries 5
  // to 9 their IRQ_EN bits, each 0, 1 or undecided. A change is known as a
  // window of clk edges: the entry keeps its value before the window, is free
  // inside it and takes the new value at its end.
  localparam int UNDECIDED = 2;

  // A write changes its register on the third clk edge after its 40th
  // spi_sclk edge, never on an edge at the same instant. irq_n follows one
  // edge after a STATUS or IRQ_EN bit, and the times below are counted to the
  // edge on which irq_n shows the change.
  localparam int WRITE_EDGE = 3;

  typedef struct {
    int entry;
    longint from;
    longint to;
    int value;
    int request;
  } irq_event_t;

  irq_event_t irq_events [$];
  int irq_settled [10] = '{default: UNDECIDED};
  longint clk_edges = 0;
  realtime clk_rise_at = 0;
  bit model_init = 1'b1;
  bit model_inject = 1'b0;
  int request_count = 0;
  int request_running = 0;
  longint request_from = 0;
  longint request_to = 0;

  function automatic void irq_expect(int entry, longint from, longint to, int value, int request = 0);
    irq_event_t change;
    change.entry = entry;
    change.from = from;
    change.to = to;
    change.value = value;
    change.request = request;
    irq_events.push_back(change);
  endfunction

  function automatic void status_expect(int status_bit, longint from, longint to, int value, int request = 0);
    irq_expect(status_bit - STATUS_DONE, from, to, value, request);
  endfunction

  // entries after clk edge k; settled changes are dropped, so k never goes back
  function automatic void irq_state(longint k, output int state [10]);
    while (irq_events.size() > 0 && k >= irq_events[0].to) begin
      irq_settled[irq_events[0].entry] = irq_events[0].value;
      void'(irq_events.pop_front());
    end
    state = irq_settled;
    foreach (irq_events[n])
      if (k >= irq_events[n].from)
        state[irq_events[n].entry] = (k >= irq_events[n].to) ? irq_events[n].value : UNDECIDED;
  endfunction

  function automatic string irq_text(int state [10], int base);
    string text;
    text = "";
    for (int b = 4; b >= 0; b--)
      text = {text, (state[base + b] == UNDECIDED) ? "u" : $sformatf("%0d", state[base + b])};
    return text;
  endfunction

  // rst_n clears every register at once; the pin is free until the next clk edge
  function automatic void irq_reset();
    irq_events.delete();
    for (int n = 0; n < 10; n++)
      irq_expect(n, clk_edges, clk_edges + 1, 0);
    model_init = 1'b1;
    model_inject = 1'b0;
    request_running = 0;
  endfunction

  function automatic bit bad_word_stored();
    for (int s = 0; s < SLOTS; s++)
      if (!word_good(table_model.word[s]))
        return 1'b1;
    return 1'b0;
  endfunction

  // first cycle from c on in which the fabric read of slot s has set PARITY
  function automatic real fabric_check_after(int s, real c);
    real target;
    target = ROW_CYCLES * $floor(c / ROW_CYCLES) + 3 * s + 2;
    while (target < c)
      target += ROW_CYCLES;
    return target;
  endfunction

  // After PARITY is cleared, the next fabric read of a bad word sets it again
  function automatic void parity_returns(longint first);
    real now;
    real soonest;
    real after;
    now = cycle_at($realtime);
    soonest = NEVER;
    after = NEVER;
    for (int s = 0; s < SLOTS; s++)
      if (!word_good(table_model.word[s])) begin
        if (fabric_check_after(s, now - MARGIN) < soonest)
          soonest = fabric_check_after(s, now - MARGIN);
        if (fabric_check_after(s, now + WRITE_EDGE + 1 + MARGIN) < after)
          after = fabric_check_after(s, now + WRITE_EDGE + 1 + MARGIN);
      end
    if (soonest >= NEVER)
      return;

    // a read that may meet the clear leaves the bit free until the read after it
    if (soonest > now + WRITE_EDGE + 1 + MARGIN)
      status_expect(STATUS_PARITY, clk_edges + longint'(soonest - now) - MARGIN,
                    clk_edges + longint'(soonest - now) + MARGIN, 1);
    else
      status_expect(STATUS_PARITY, first, clk_edges + longint'(after - now) + MARGIN, 1);
  endfunction

  // DONE comes no earlier than a full scan and within the bound that the interface gives for the request.
  // The route search takes the request on the edge after the register edge, where INIT and BUSY decide a
  // refusal, and a sticky bit reaches irq_n one or two edges after that.
  task automatic request_written(bit [31:0] data, longint written);
    bit range;
    if (model_init) begin
      status_expect(STATUS_REFUSED_INIT, written + WRITE_EDGE + 2, written + WRITE_EDGE + 2, 1);
      return;
    end
    if (request_running != 0) begin
      if (written + WRITE_EDGE + 2 < request_from) begin
        status_expect(STATUS_REFUSED_BUSY, written + WRITE_EDGE + 3, written + WRITE_EDGE + 3, 1);
        return;
      end
      if (written + WRITE_EDGE + 2 < request_to)
        fail("testbench: REQUEST written while the running request may be ending");
    end
    range = data[23:16] > 251 || data[7:0] > 251;
    request_count++;
    request_running = request_count;

    // RANGE sets RESULT with the request's start and DONE on the edge after it
    if (range) begin
      request_from = written + WRITE_EDGE + 3;
      request_to = request_from;
    end else if (data[31]) begin
      request_from = written + 1512;
      request_to = written + 1552;
    end else begin
      request_from = written + 4536 / path_units;
      request_to = written + 4536 / path_units + 30;
    end
    status_expect(STATUS_DONE, request_from, request_to, 1, request_running);
    if (!range && bad_word_stored())
      status_expect(STATUS_PARITY, written + 1, request_to, 1, request_running);

    // an injected write-back sets PARITY at a fabric read that the bench does not time
    if (!range && model_inject)
      status_expect(STATUS_PARITY, written + 1, written + 1, UNDECIDED, request_running);
  endtask

  // CORE_RESET abandons a running request, which then never sets DONE
  function automatic void request_abandon(longint first, longint last);
    if (request_running == 0)
      return;
    if (last < request_from) begin
      for (int n = irq_events.size() - 1; n >= 0; n--)
        if (irq_events[n].request == request_running)
          irq_events.delete(n);
    end else if (first <= request_to) begin
      status_expect(STATUS_DONE, first, first, UNDECIDED);
    end
    request_running = 0;
  endfunction

  // index of a clk rising edge at the present instant, whichever process sees it first
  function automatic longint edge_now();
    return (clk_rise_at == $realtime) ? clk_edges : clk_edges + 1;
  endfunction

  // every write that reaches its 40th rising edge
  longint write_base = 0;
  realtime write_edge_at = 0;
  realtime write_line_edge_at = 0;
  int line_reset_judged = 0;
  int core_reset_judged = 0;

  task automatic register_written(bit [6:0] address, bit [31:0] data);
    realtime rise;
    rise = $realtime;
    fork
      register_taken(address, data, rise);
    join_none
  endtask

  // Wait for the clk edge that takes the command toggle, so that an edge at
  // the same instant as the 40th spi_sclk edge is never counted. LINE_RESET
  // sets the transmitter to all ones on the register edge itself and
  // CORE_RESET on the first line_clk edge after it, so both times are kept.
  // The output just before each of those edges is kept too, and a check only
  // counts as judged when it was not all ones there.
  task automatic register_taken(bit [6:0] address, bit [31:0] data, realtime rise);
    longint written;
    longint irq_edge;
    bit [32:0] previous;
    do
      @(posedge clk);
    while ($realtime == rise);
    written = edge_now() - 1;
    write_base = written;
    irq_edge = written + WRITE_EDGE + 1;
    case (address)
      ADDR_CTRL: begin
        model_inject = data[4];
        if (data[1]) begin
          model_init = 1'b1;
          request_abandon(irq_edge, irq_edge);
        end
      end
      ADDR_STATUS: begin
        for (int b = STATUS_DONE; b <= STATUS_ALIGN; b++)
          if (data[b])
            status_expect(b, irq_edge, irq_edge, 0);
        if (data[STATUS_PARITY])
          parity_returns(irq_edge);
      end
      ADDR_IRQ_EN:
        for (int b = STATUS_DONE; b <= STATUS_ALIGN; b++)
          irq_expect(5 + b - STATUS_DONE, irq_edge, irq_edge, int'(data[b]));
      ADDR_REQUEST:
        request_written(data, written);
      default: ;
    endcase
    repeat (WRITE_EDGE - 2)
      @(posedge clk);
    #0.001;
    previous = {out_fp, out_data};
    @(posedge clk);
    write_edge_at = $realtime;
    if (address == ADDR_CTRL && data[0] && !test_mode)
      idle_at_once("LINE_RESET on its register edge", previous, line_reset_judged);
    #0.001;
    previous = {out_fp, out_data};
    do
      @(posedge line_clk);
    while ($realtime <= write_edge_at + 0.001);
    write_line_edge_at = $realtime;
    if (address == ADDR_CTRL && data[1] && !test_mode)
      idle_at_once("CORE_RESET on the first line_clk edge after its register edge", previous, core_reset_judged);
  endtask

  task automatic idle_at_once(string what, bit [32:0] previous, inout int judged_count);
    #0.001;
    if (out_data !== 32'hFFFF_FFFF || out_fp !== 1'b0)
      fail($sformatf("%s: out_data %08x out_fp %b, expected all ones and 0", what, out_data, out_fp));
    else if (previous != {1'b0, 32'hFFFF_FFFF}) begin
      judged_count++;
      $display("%0.1f ns: %s: out_data %08x before, all ones after", $realtime, what, previous[31:0]);
    end
  endtask

  // A STATUS read settles INIT and any sticky bit that the bench could not time
  function automatic void status_seen(bit [31:0] data);
    int state [10];
    if (!data[STATUS_INIT])
      model_init = 1'b0;
    irq_state(clk_edges, state);
    for (int b = STATUS_DONE; b <= STATUS_ALIGN; b++)
      if (data[b] && state[b - STATUS_DONE] == UNDECIDED)
        status_expect(b, clk_edges, clk_edges, 1);
  endfunction

  // ALIGN rises once the core takes a stray frame flag
  function automatic void align_expected(longint drive);
    realtime sampled;
    longint first;
    sampled = first_line_edge + (drive + 1) * line_period;
    first = clk_edges + longint'($floor((sampled - $realtime) / clk_period));
    status_expect(STATUS_ALIGN, first, first + CORE_LAG + MARGIN, 1);
  endfunction

  // pin checks, once per clk cycle half a period after the rising edge
  longint irq_cycles = 0;
  longint irq_judged = 0;
  bit irq_wrong = 1'b0;
  longint miso_cycles = 0;
  bit miso_wrong = 1'b0;
  realtime select_high_from = 0;
  logic miso_probe_on = 1'b0;
  logic miso_probe_level = 1'b0;
  longint tail_cycles = 0;
  bit tail_wrong = 1'b0;
  realtime test_mode_rise = 0;

  always @(posedge clk) begin
    clk_edges++;
    clk_rise_at = $realtime;
  end

  always @(negedge rst_n)
    irq_reset();

  longint miso_high_cycles = 0;

  always @(posedge spi_cs_n) begin
    select_high_from = $realtime;
    miso_high_cycles = 0;
  end

  function automatic string probe_word(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // A two-state simulator reads a net without a tristate driver as 0, so a weak probe of both levels backs
  // the z check
  assign (weak0, weak1) spi_miso = miso_probe_on ? miso_probe_level : 1'bz;

  // The pad turns off in the instant that spi_cs_n rises, so it is probed one time step later. The clk
  // samples below leave out the steps of this probe.
  localparam real MISO_PROBE_END = 0.003;
  longint miso_releases = 0;

  always @(posedge spi_cs_n) begin
    bit floating;
    bit follows_up;
    bit follows_down;
    #0.001;
    floating = spi_miso === 1'bz;
    miso_probe_on = 1'b1;
    miso_probe_level = 1'b1;
    #0.001;
    follows_up = spi_miso === 1'b1;
    miso_probe_level = 1'b0;
    #0.001;
    follows_down = spi_miso === 1'b0;
    miso_probe_on = 1'b0;
    miso_releases++;
    if (!floating || !follows_up || !follows_down)
      fail($sformatf("spi_miso still driven 1 ps after spi_cs_n rose: %s, %s a weak 1, %s a weak 0",
                     probe_word(floating, "z", "not z"), probe_word(follows_up, "follows", "overrides"),
                     probe_word(follows_down, "follows", "overrides")));
  end

  // Probe the turnaround bits of every read, rising edges 9 to 16, for a driven 0. The two-state sample in
  // spi_read takes an undriven pin as 0 as well. The probe starts 1 ps after the edge, once the master has
  // sampled, and the first wrong edge of a read is reported.
  int spi_rises = 0;
  longint miso_turnarounds = 0;
  bit turnaround_wrong = 1'b0;

  always @(negedge spi_cs_n) begin
    spi_rises = 0;
    turnaround_wrong = 1'b0;
  end

  always @(posedge spi_sclk) begin
    bit floating;
    logic under_weak_one;
    logic under_weak_zero;
    spi_rises++;
    if (spi_cs_n === 1'b0 && !spi_bits[47] && spi_rises >= 9 && spi_rises <= 16) begin
      #0.001;
      floating = spi_miso === 1'bz;
      miso_probe_on = 1'b1;
      miso_probe_level = 1'b1;
      #0.001;
      under_weak_one = spi_miso;
      miso_probe_level = 1'b0;
      #0.001;
      under_weak_zero = spi_miso;
      miso_probe_on = 1'b0;
      miso_turnarounds++;
      if ((floating || under_weak_one !== 1'b0 || under_weak_zero !== 1'b0) && !turnaround_wrong) begin
        fail($sformatf("spi_miso at rising edge %0d of a read: %s, %b under a weak 1, %b under a weak 0, expected a driven 0",
                       spi_rises, probe_word(floating, "z", "not z"), under_weak_one, under_weak_zero));
        turnaround_wrong = 1'b1;
      end
    end
  end

  always @(posedge test_mode)
    test_mode_rise = $realtime;

  always @(negedge clk) begin
    int state [10];
    bit low;
    bit high;
    logic expected;
    bit floating;
    bit follows_up;
    bit follows_down;
    irq_state(clk_edges, state);
    low = 1'b0;
    high = 1'b1;
    for (int b = 0; b < 5; b++) begin
      if (state[b] == 1 && state[5 + b] == 1)
        low = 1'b1;
      if (state[b] != 0 && state[5 + b] != 0)
        high = 1'b0;
    end
    irq_cycles++;
    if (low || high) begin
      irq_judged++;
      expected = low ? 1'b0 : 1'b1;
      if (irq_n !== expected) begin
        if (!irq_wrong)
          fail($sformatf("irq_n %b after clk edge %0d, expected %b (STATUS 6:2 %s, IRQ_EN 6:2 %s)", irq_n, clk_edges,
                         expected, irq_text(state, 0), irq_text(state, 5)));
        irq_wrong = 1'b1;
      end else begin
        irq_wrong = 1'b0;
      end
    end else if (irq_n !== 1'b0 && irq_n !== 1'b1) begin
      fail($sformatf("irq_n %b after clk edge %0d", irq_n, clk_edges));
    end

    // out_data[31] ends no scan chain and drives 0 in test mode
    if (test_mode === 1'b1 && $realtime > test_mode_rise) begin
      tail_cycles++;
      if (out_data[31] !== 1'b0) begin
        if (!tail_wrong)
          fail($sformatf("out_data[31] %b in test mode, expected 0", out_data[31]));
        tail_wrong = 1'b1;
      end else begin
        tail_wrong = 1'b0;
      end
    end

    // The pad must stay off at every sample while spi_cs_n is high. Each probe toggles the pin, and the
    // workload run's activity gives the chip's power, so the pin is probed in the first cycles after
    // spi_cs_n rises and then once every 512 cycles.
    if (spi_cs_n === 1'b1 && $realtime > select_high_from + MISO_PROBE_END) begin
      floating = spi_miso === 1'bz;
      follows_up = 1'b1;
      follows_down = 1'b1;
      if (miso_high_cycles < 4 || miso_high_cycles % 512 == 0) begin
        miso_probe_on = 1'b1;
        miso_probe_level = 1'b1;
        #0.001;
        follows_up = spi_miso === 1'b1;
        miso_probe_level = 1'b0;
        #0.001;
        follows_down = spi_miso === 1'b0;
        miso_probe_on = 1'b0;
      end
      miso_high_cycles++;
      if (spi_cs_n === 1'b1) begin
        miso_cycles++;
        if (!floating || !follows_up || !follows_down) begin
          if (!miso_wrong)
            fail($sformatf("spi_miso driven with spi_cs_n high since %0.1f ns: %s, %s a weak 1, %s a weak 0",
                           select_high_from, probe_word(floating, "z", "not z"),
                           probe_word(follows_up, "follows", "overrides"), probe_word(follows_down, "follows", "overrides")));
          miso_wrong = 1'b1;
        end else begin
          miso_wrong = 1'b0;
        end
      end
    end
  end

  realtime irq_fall;
  longint irq_fall_edge;

  always @(negedge irq_n) begin
    irq_fall = $realtime;
    irq_fall_edge = edge_now();
  end

  task automatic wait_irq(real limit_cycles, output bit seen);
    realtime deadline;
    deadline = $realtime + limit_cycles * clk_period;
    while (irq_n != 1'b0 && $realtime < deadline)
      @(posedge clk);
    seen = irq_n == 1'b0;
  endtask

  task automatic clear_status(bit [31:0] bits);
    spi_write(ADDR_STATUS, bits);
    wait_clocks(16);
  endtask

  // check a finished request against the model and record what it wrote
  task automatic finish_request(request_t r, realtime started, realtime ended, bit [31:0] value, output result_t result);
    result_t predicted;
    bit [3:0] changed;
    bit [3:0] touched;
    longint done_cycle;
    string name;
    string problem;
    result = result_from_register(value);
    name = $sformatf("%s %0d/%0d to %0d/%0d", r.disconnect ? "disconnect" : "connect",
                     r.in_port, r.in_column, r.out_port, r.out_column);
    done_cycle = longint'($floor(cycle_at(ended)));
    $display("%0.1f ns: %s from slot %0d: %s in slot %0d plane %0d path %0d%0d, done %0d cycles after the fabric read of that slot",
             $realtime, name, result.start, code_name(result.code), result.slot, result.plane, result.c0, result.c1,
             (done_cycle - 3 * result.slot + 100 * ROW_CYCLES) % ROW_CYCLES);
    if (r.in_column > 251 || r.out_column > 251)
      predicted = table_model.search(r, 0);
    else
      predicted = table_model.search(r, result.start);
    if (result.code != CODE_RANGE && result.start < SLOTS)
      scan_offset = int'((longint'(result.start) - slot_period_at(started) - scan_periods(r) + 1000 * SLOTS) % SLOTS);
    if (result.code != predicted.code) begin
      fail($sformatf("%s: RESULT %08x code %s, expected %s", name, value, code_name(result.code), code_name(predicted.code)));
      return;
    end
    if (result.code != CODE_RANGE && result.start >= SLOTS)
      fail($sformatf("%s: RESULT.START %0d", name, result.start));
    if (result.slot != predicted.slot || result.c0 != predicted.c0 || result.c1 != predicted.c1 ||
        (result.plane != predicted.plane && !(r.disconnect && result.plane == 0)))
      fail($sformatf("%s from slot %0d: slot %0d plane %0d path %0d%0d, expected slot %0d plane %0d path %0d%0d",
                     name, result.start, result.slot, result.plane, result.c0, result.c1,
                     predicted.slot, predicted.plane, predicted.c0, predicted.c1));
    if (result.code == CODE_RANGE && value[17:4] != 0)
      fail($sformatf("%s: RANGE with SLOT, PLANE or PATH set (%08x)", name, value));
    if (predicted.code != CODE_OK)
      return;
    changed = table_model.write_back(r, predicted, parity_inject, touched);
    problem = word_problem(table_model.word[predicted.slot]);
    if (problem != "")
      fail($sformatf("model word of slot %0d: %s", predicted.slot, problem));

    egress_model.add_change(predicted.slot, table_model.word[predicted.slot], done_cycle - 70 - MARGIN, done_cycle + MARGIN);
    if (r.disconnect)
      egress_model.add_fill(r.out_port, r.out_column, done_cycle - 70 - MARGIN, done_cycle + MARGIN);
  endtask

  // one process runs every request, so that the callers stay small
  request_t request_job;
  bit [3:0] request_code;
  result_t request_result;
  bit request_busy = 1'b0;

  initial begin : request_server
    forever begin
      wait (request_busy);
      run_request(request_job, request_code, request_result);
      request_busy = 1'b0;
    end
  end

  task automatic request(request_t r, bit [3:0] expected_code, output result_t result);
    request_job = r;
    request_code = expected_code;
    request_busy = 1'b1;
    wait (!request_busy);
    result = request_result;
  endtask

  // one request from the REQUEST write to the cleared DONE
  task automatic run_request(request_t r, bit [3:0] expected_code, output result_t result);
    realtime started;
    realtime ended;
    real limit;
    real rows;
    bit seen;
    bit [31:0] value;
    bit range;
    range = r.in_column > 251 || r.out_column > 251;
    if (irq_n != 1'b1)
      fail("irq_n low before a request");
    spi_write(ADDR_REQUEST, request_word(r));
    started = spi_last_rise;
    limit = range ? 64 : 4536.0 / path_units + 30 + 16;
    wait_irq(limit, seen);
    if (!seen) begin
      fail($sformatf("request %08x: no DONE interrupt within %0.0f cycles", request_word(r), limit));
      wait_irq(3 * ROW_CYCLES, seen);
    end
    ended = irq_fall;
    rows = (ended - started) / (ROW_CYCLES * clk_period);
    if (range && irq_fall_edge - write_base != WRITE_EDGE + 3)
      fail($sformatf("request %08x: RANGE shows on irq_n at clk edge %0d after the 40th spi_sclk edge, expected %0d",
                     request_word(r), irq_fall_edge - write_base, WRITE_EDGE + 3));

    // check that the scan covered every slot
    if (!range && (ended - started) / clk_period < (r.disconnect ? 1512.0 : 4536.0 / path_units))
      fail($sformatf("request %08x: DONE %0.0f cycles after the REQUEST write, before a full scan", request_word(r),
                     (ended - started) / clk_period));
    if (!range && rows > request_rows_max)
      request_rows_max = rows;
    spi_read(ADDR_RESULT, value);
    finish_request(r, started, ended, value, result);
    if (result.code != expected_code)
      fail($sformatf("request %08x: code %s, the test expects %s", request_word(r), code_name(result.code), code_name(expected_code)));
    clear_status(32'h1 << STATUS_DONE);
    if (irq_n != 1'b1)
      fail("irq_n stays low after DONE was cleared");
  endtask

  // a request whose scan starts near the given slot
  task automatic request_at(request_t r, int target, bit [3:0] expected_code, output result_t result);
    real lead;
    longint period;
    lead = SPI_PERIOD * 39.5;
    if (scan_offset >= 0) begin
      period = slot_period_at($realtime + lead) + 1;
      while ((period + scan_offset) % SLOTS != target)
        period++;
      wait_until(time_of_cycle(3 * period + 1) - lead);
    end
    request(r, expected_code, result);
  endtask

  // a request whose REQUEST write ends in the given slot period of a row
  task automatic request_in_period(request_t r, int position, bit [3:0] expected_code, output result_t result);
    wait_row_cycle(3 * position + 1, SPI_PERIOD * 39.5);
    request(r, expected_code, result);
  endtask

  function automatic request_t connect_request(int i, int ci, int j, int cj);
    request_t r;
    r.disconnect = 1'b0;
    r.in_port = 3'(i);
    r.in_column = 8'(ci);
    r.out_port = 3'(j);
    r.out_column = 8'(cj);
    return r;
  endfunction

  function automatic request_t disconnect_request(int j, int cj);
    request_t r;
    r = connect_request(0, 0, j, cj);
    r.disconnect = 1'b1;
    return r;
  endfunction

  task automatic connect(int i, int ci, int j, int cj, output result_t result);
    request(connect_request(i, ci, j, cj), CODE_OK, result);
  endtask

  // compare all four slices of a slot with the model
  task automatic check_diagnostic(int slot, bit [3:0] either_parity);
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] expected;
    bit [63:0] seen;
    bit [63:0] mask;
    for (int k = 0; k < SLICES; k++) begin
      spi_write(ADDR_DIAG_SEL, {20'h0, 2'(k), 1'b0, 9'(slot)});
      spi_read(ADDR_DIAG_LO, low);
      spi_read(ADDR_DIAG_HI, high);
      seen = {high, low};
      expected = table_model.word[slot][64 * k +: 64];
      mask = either_parity[k] ? 64'h1FFF_FFFF_FFFF_FFFF : '1;
      if ((seen & mask) != (expected & mask))
        fail($sformatf("DIAG slot %0d slice %0d: %016x, expected %016x", slot, k, seen, expected));
    end
  endtask

  // reset and the first transfers after it
  realtime released;

  task automatic chip_reset(int low_cycles, bit [31:0] irq_enable);
    rst_n = 1'b0;
    break_sync();
    lock_break($realtime);
    enable_change(8'h00, $realtime, 0);
    egress_model.add_reset(longint'($floor(cycle_at($realtime))));
    table_model.clear();
    parity_inject = 1'b0;
    idle_from = $realtime + 3 * line_period;
    idle_to = $realtime + low_cycles * clk_period + 3000 * clk_period;
    wait_clocks(low_cycles);
    #(1.3);
    rst_n = 1'b1;
    released = $realtime;

    // start the first transfer in the first SPI period after the release
    #(SPI_PERIOD * 0.2);
    spi_write(ADDR_IRQ_EN, irq_enable);
    expect_register(ADDR_IRQ_EN, '1, irq_enable, "IRQ_EN after the first write after reset");
  endtask

  task automatic wait_init_done(int limit_rows);
    bit [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_rows * ROW_CYCLES * clk_period;
    do begin
      spi_read(ADDR_STATUS, status);
      if ($realtime > deadline) begin
        fail("STATUS.INIT stays 1");
        return;
      end
    end while (status[STATUS_INIT]);
  endtask

  task automatic start_run(bit refused_first);
    bit [31:0] value;
    wait (clk_period > 0);
    wait_clocks(8);
    if (refused_first) begin

      // a request while initializing is refused
      chip_reset(12, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_REFUSED_INIT));
      spi_write(ADDR_REQUEST, request_word(connect_request(0, 1, 2, 3)));
      wait_clocks(20);
      if (irq_n != 1'b0)
        fail("irq_n high with REFUSED_INIT set and enabled");
      expect_register(ADDR_STATUS, 32'h1F, (32'h1 << STATUS_INIT) | (32'h1 << STATUS_REFUSED_INIT), "request during initialization");
      expect_register(ADDR_RESULT, '1, 32'h0, "RESULT after a refused request");
      clear_status(32'h1 << STATUS_REFUSED_INIT);
      if (irq_n != 1'b1)
        fail("irq_n low after REFUSED_INIT was cleared");
      spi_write(ADDR_IRQ_EN, 32'h1 << STATUS_DONE);
    end else begin
      chip_reset(12, 32'h1 << STATUS_DONE);
      expect_register(ADDR_STATUS, 32'h7F, 32'h1 << STATUS_INIT, "STATUS after reset");
    end
    spi_read(ADDR_ID, value);
    if (value[31:8] != 24'h4B5804 || value[3:0] < 1 || value[3:0] > 3 || value[7:4] != 0)
      fail($sformatf("ID reads %08x", value));
    else
      path_units = value[3:0];
    expect_register(ADDR_RESULT, '1, 32'h0, "RESULT after reset");
    lock_begin(next_frame_row(released, 3300));
    idle_until_lock();
  endtask

  // every row in the range must have been checked
  task automatic require_checked(longint first, longint last, string what);
    int missing;
    missing = 0;
    for (longint r = first; r <= last; r++)
      if (!checked.exists(r))
        missing++;
    if (missing > 0)
      fail($sformatf("%s: %0d of the rows %0d to %0d were not checked", what, missing, first, last));
  endtask

  // Hold CORE_RESET and release it in time for the core to lock on the frame
  // that starts in frame_row
  task automatic core_reset_until(longint frame_row, output longint reset_row);
    spi_break_on_last = 1'b1;
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    reset_row = row_of_cycle(cycle_at(spi_last_rise));
    $display("%0.1f ns: CORE_RESET set in row %0d, lock planned at row %0d", $realtime, reset_row, frame_row);
    lock_break(spi_last_rise);
    egress_model.add_reset(longint'($floor(cycle_at(spi_last_rise))));
    table_model.clear();
    parity_inject = 1'b0;
    idle_from = write_line_edge_at;
    idle_to = NEVER;

    // release far enough ahead of the in_fp for the clear and the fill
    wait_until(time_of_cycle(frame_row * ROW_CYCLES - 3500) - SPI_PERIOD * 39.5);
    spi_write(ADDR_CTRL, 32'h0);
    idle_to = spi_last_rise;
    lock_begin(frame_row);
    idle_until_lock();
    wait_init_done(30);
  endtask

  function automatic longint current_row();
    return row_of_cycle(cycle_at($realtime));
  endfunction

  // hold clk low for whole periods; the core falls behind the line side
  task automatic hold_clk(int periods);
    clk_hold_count = periods;
    wait (clk_hold_count == 0);
    @(posedge clk);
  endtask

  // hold line_clk low for whole periods; the ingress stream pauses with it,
  // and the bench's core time follows the stream
  task automatic hold_line(int periods);
    line_hold_count = periods;
    core_origin += periods * line_period;
    wait (line_hold_count == 0);
    @(posedge line_clk);
  endtask

  // Hold LINE_RESET and release it 16 line clocks before a frame's in_fp;
  // the core relocks on that frame's flag in lock_row. With pulse_missing
  // that frame is sent without its in_fp, and the relock waits a frame more.
  task automatic line_reset_until_frame(input bit pulse_missing, output longint lock_row);
    realtime fp_time;
    spi_break_on_last = 1'b1;
    spi_write(ADDR_CTRL, CTRL_LINE_RESET);
    lock_break(spi_last_rise);
    judged = 1'b1;
    idle_from = write_edge_at;
    idle_to = NEVER;
    lock_row = next_frame_row($realtime + 0.5 * ROW_CYCLES * clk_period, 0);
    fp_time = time_of_cycle(lock_row * ROW_CYCLES - CORE_LAG);
    wait_until(fp_time - 16 * line_period - SPI_PERIOD * 39.5);
    if (pulse_missing)
      missing_fp_row = lock_row;
    spi_write(ADDR_CTRL, 32'h0);
    idle_to = spi_last_rise;
    if (pulse_missing)
      lock_row += FRAME_ROWS;
    lock_begin(lock_row);
    $display("%0.1f ns: LINE_RESET cleared, relock at row %0d%s", $realtime, lock_row,
             pulse_missing ? " after a frame without in_fp" : "");
  endtask

  function automatic bit [3:0] nibble_at(longint e, int port);
    return ring_data[int'(e % RING)][4 * port +: 4];
  endfunction

  function automatic bit [7:0] byte_at(longint row_edge, int port, int column);
    return {nibble_at(row_edge + 2 * column, port), nibble_at(row_edge + 2 * column + 1, port)};
  endfunction

  // out_fp from the line clock before edge e to the second after it
  function automatic bit [3:0] fp_around(longint e);
    return {ring_fp[int'((e - 1) % RING)], ring_fp[int'(e % RING)], ring_fp[int'((e + 1) % RING)],
            ring_fp[int'((e + 2) % RING)]};
  endfunction

  // first edge from `from` on where a port starts an egress row: a nonzero
  // nibble, then the 36 zero nibbles of columns 0 to 17
  function automatic longint row_start_after(longint from, int port);
    bit zeros;
    for (longint e = from; e + 2 * STUFF_COLUMNS <= capture_edge; e++) begin
      if (nibble_at(e - 1, port) == 4'h0)
        continue;
      zeros = 1'b1;
      for (int n = 0; n < 2 * STUFF_COLUMNS; n++)
        if (nibble_at(e + n, port) != 4'h0)
          zeros = 1'b0;
      if (zeros)
        return e;
    end
    return -1;
  endfunction

  task automatic wait_edge(longint e);
    wait (line_rises > e);
    #(OUTPUT_SAMPLE + 1.0);
  endtask

  // stop trusting the output from the first nibble of the egress row that carries ingress row r
  task automatic break_sync_at_row(longint r);
    longint frame;
    longint deadline;
    longint start;
    frame = r / FRAME_ROWS;

    // wait for the out_fp that places the row, for two frames at most
    deadline = capture_edge + 2 * FRAME_LINE_CLOCKS;
    while (!fp_edge.exists(frame) && capture_edge < deadline)
      @(posedge line_clk);
    if (!fp_edge.exists(frame)) begin
      fail($sformatf("no out_fp of frame %0d to place the egress row of row %0d", frame, r));
      return;
    end
    start = fp_edge[frame] + ROW_LINE_CLOCKS * (r % FRAME_ROWS);
    if (capture_edge >= start)
      fail($sformatf("testbench: egress row %0d started before the output was marked untrusted", r));
    wait_edge(start - 1);
    break_sync();
  endtask

  // Stop line_clk after the low nibble of a column 0 to 17 of the egress row
  // that starts at row_edge. The transmit FIFO must then hold the next four
  // entries, which come out first when the clock returns, followed by a
  // TU-12 column that the core read out during the stall.
  task automatic transmit_stall(longint row_edge, int column, int periods, int idle_port, output longint stop_edge);
    stop_edge = row_edge + 2 * column + 1;
    wait (line_rises > stop_edge);
    hold_line(periods);
    wait_edge(stop_edge + 9);
    for (longint e = stop_edge + 1; e <= stop_edge + 8; e++)
      if (ring_data[int'(e % RING)] != 32'h0)
        fail($sformatf("line_clk stall after column %0d: nibble %0d after the stall is %08x, expected the zeros of column %0d",
                       column, e - stop_edge, ring_data[int'(e % RING)], column + (e - stop_edge + 1) / 2));
    if (nibble_at(stop_edge + 9, idle_port) != 4'hF)
      fail($sformatf("line_clk stall after column %0d: port %0d sends %x after four held entries, expected a TU-12 column",
                     column, idle_port, nibble_at(stop_edge + 9, idle_port)));
    $display("%0.1f ns: line_clk held %0d periods after column %0d, four entries came out after it", $realtime, periods, column);
  endtask

  // let the row checks catch up with everything sent so far
  task automatic drain(int rows);
    wait_rows(rows + 6);
  endtask

  task automatic finish_run();
    bit [31:0] status;
    spi_read(ADDR_STATUS, status);
    if (status[STATUS_ALIGN])
      fail("STATUS.ALIGN is set");
    if (status[STATUS_PARITY] != parity_expected)
      fail($sformatf("STATUS.PARITY is %0d at the end of the run", status[STATUS_PARITY]));
    $display("%0.1f ns: irq_n judged in %0d of %0d clk cycles, spi_miso in %0d with spi_cs_n high, out_data[31] in %0d",
             $realtime, irq_judged, irq_cycles, miso_cycles, tail_cycles);
    if (irq_judged == 0)
      fail("irq_n was never judged");
    if (miso_cycles == 0)
      fail("spi_miso was never judged");
    $display("%0.1f ns: spi_miso judged off at %0d rising edges of spi_cs_n", $realtime, miso_releases);
    if (miso_releases == 0)
      fail("spi_miso was never judged as spi_cs_n rose");
    $display("%0.1f ns: spi_miso judged driven at %0d turnaround edges of reads", $realtime, miso_turnarounds);
    if (miso_turnarounds == 0)
      fail("spi_miso was never judged in the turnaround of a read");
    $display("%0.1f ns: host rules judged at %0d falling edges of spi_cs_n", $realtime, spi_select_falls);
    if (spi_select_falls == 0)
      fail("spi_cs_n was never judged as it fell");
    if (test_name == "test_mode" && tail_cycles == 0)
      fail("out_data[31] was never judged in test mode");
    if (test_name == "reset_line" && line_reset_judged == 0)
      fail("out_data was never judged on the register edge of LINE_RESET");
    if (test_name == "reset_core" && core_reset_judged == 0)
      fail("out_data was never judged on the first line_clk edge after the register edge of CORE_RESET");
    $display("%0.1f ns: %0d rows checked, %0d errors", $realtime, rows_checked, errors);
    if (rows_checked == 0)
      fail("no egress row was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin : watchdog
    #(4_000_000);
    $display("BENCH FAIL watchdog: %s did not finish", test_name);
    $finish;
  end

  // tests, each in a process of its own
  initial begin : main
    read_settings();
    $display("kx_chip_tb: test %s, phase %0d ps, seed %0d", test_name, phase_ps, seed);
    table_model = new();
    egress_model = new(seed);
    if (!(test_name inside {"workload", "reset_chip", "reset_line", "reset_core", "spi_abort", "requests",
                            "disconnect", "parity", "port_enable", "test_mode", "align", "clock_stop"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_chip") begin
      test_reset_chip();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_line") begin
      test_reset_line();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "spi_abort") begin
      test_spi_abort();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "requests") begin
      test_requests();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "disconnect") begin
      test_disconnect();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "parity") begin
      test_parity();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "port_enable") begin
      test_port_enable();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "test_mode") begin
      test_test_mode();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "align") begin
      test_align();
      finish_run();
    end
  end

  initial begin
    read_settings();
    if (test_name == "clock_stop") begin
      test_clock_stop();
      finish_run();
    end
  end

  // Workload: one connect per port, then a full frame and the row 8 to row 0
  // boundary with every byte of every port compared (R1, R8). The shared late
  // slot reads early ingress columns long after the next row has arrived.
  task automatic test_workload();
    result_t result;
    int outputs [PORTS] = '{1, 0, 3, 5, 6, 4, 7, 2};
    int in_columns [PORTS] = '{251, 3, 150, 17, 90, 0, 45, 9};
    int out_columns [PORTS] = '{5, 250, 100, 33, 7, 180, 251, 66};
    longint frame;
    longint bytes;
    real cycles;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);

    // learn where scans start from a request that writes nothing
    request(disconnect_request(0, 0), CODE_NOT_CONNECTED, result);

    // one connection per port, all scans from one late slot, so that they
    // share it and two of them need plane 1
    for (int i = 0; i < PORTS; i++)
      request_at(connect_request(i, in_columns[i], outputs[i], out_columns[i]), 430, CODE_OK, result);

    // check the first full frame after every connection carries
    frame = (current_row() + 2 + FRAME_ROWS - 1) / FRAME_ROWS;
    $display("%0.1f ns: connections made, checking frame %0d and the next row 0", $realtime, frame);
    wait_cycle((FRAME_ROWS * (frame + 1) + 6) * ROW_CYCLES + 200);
    require_checked(FRAME_ROWS * frame, FRAME_ROWS * frame + FRAME_ROWS, "workload frame");

    // figures
    bytes = 0;
    for (longint r = FRAME_ROWS * frame; r < FRAME_ROWS * (frame + 1); r++)
      if (checked.exists(r))
        bytes += checked_bytes[r];
    if (bytes > 0 && fp_edge.exists(frame) && fp_edge.exists(frame + 1)) begin
      cycles = 3.0 * (fp_edge[frame + 1] - fp_edge[frame]);
      $display("FIGURE cycles_per_byte %0.3f", cycles / bytes);
    end else begin
      fail("no complete frame for cycles_per_byte");
    end
    $display("FIGURE fp_extra_line_clocks %0d", fp_extra_max);
    $display("FIGURE request_rows %0.3f", request_rows_max);
    $display("FIGURE path_units %0d", path_units);
  endtask

  // Chip reset in mid-traffic. The first transfer after rst_n rises starts in
  // the first SPI period and must take effect (R3).
  task automatic test_reset_chip();
    result_t result;
    longint first_row;
    longint reset_row;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    connect(0, 12, 5, 40, result);
    connect(6, 200, 1, 3, result);
    connect(3, 77, 3, 77, result);
    first_row = current_row() + 2;
    wait_rows(4);

    // reset in the middle of a row
    wait_row_cycle(700, 0);
    #(3.7);
    reset_row = current_row();
    $display("%0.1f ns: rst_n asserted in row %0d", $realtime, reset_row);
    chip_reset(20, 32'h1 << STATUS_DONE);
    expect_register(ADDR_STATUS, 32'h7F, 32'h1 << STATUS_INIT, "STATUS after rst_n");
    expect_register(ADDR_RESULT, '1, 32'h0, "RESULT after rst_n");
    expect_register(ADDR_PORT_EN, '1, 32'h0, "PORT_EN after rst_n");
    expect_register(ADDR_CTRL, '1, 32'h0, "CTRL after rst_n");
    lock_begin(next_frame_row(released, 3300));
    idle_until_lock();
    set_port_enable(8'hFF);
    wait_init_done(30);

    // old connections are gone, new ones carry
    connect(2, 5, 7, 9, result);
    connect(5, 40, 0, 12, result);
    drain(4);
    require_checked(first_row, reset_row - 3, "rows before rst_n");
    require_checked(locks[locks.size() - 1].first_row, current_row() - 6, "rows after rst_n");
  endtask

  // Line soft reset in mid-traffic, released just before an in_fp; the
  // connections stay and carry from that frame on (R2). A second one is
  // released before a frame that comes without its in_fp.
  task automatic test_reset_line();
    result_t result;
    longint first_row;
    longint reset_row;
    longint lock_row;
    realtime fp_time;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    connect(1, 0, 6, 251, result);
    connect(4, 251, 2, 0, result);
    connect(7, 128, 7, 64, result);
    first_row = current_row() + 2;
    wait_rows(3);

    // hold the line side in reset from the middle of a row
    spi_break_on_last = 1'b1;
    // land the register edge on the zero columns of an egress row, where the switch to all ones shows
    spi_write_at(ADDR_CTRL, CTRL_LINE_RESET, 60);
    reset_row = row_of_cycle(cycle_at(spi_last_rise));
    $display("%0.1f ns: LINE_RESET set in row %0d", $realtime, reset_row);
    lock_break(spi_last_rise);
    idle_from = write_edge_at;
    idle_to = NEVER;
    expect_register(ADDR_PORT_EN, '1, 32'hFF, "PORT_EN during LINE_RESET");
    expect_register(ADDR_STATUS, 32'h1 << STATUS_INIT, 32'h0, "STATUS.INIT during LINE_RESET");
    wait_rows(1.5);

    // release 16 line clocks before the next in_fp is sampled
    lock_row = next_frame_row($realtime + 1.2 * ROW_CYCLES * clk_period, 0);
    fp_time = time_of_cycle(lock_row * ROW_CYCLES - CORE_LAG);
    wait_until(fp_time - 16 * line_period - SPI_PERIOD * 39.5);
    spi_write(ADDR_CTRL, 32'h0);
    idle_to = spi_last_rise;
    $display("%0.1f ns: LINE_RESET cleared, %0.1f line clocks before the in_fp of row %0d", $realtime,
             (fp_time - spi_last_rise) / line_period, lock_row);
    lock_begin(lock_row);
    wait_rows(6);
    connect(0, 33, 4, 44, result);
    drain(3);
    require_checked(first_row, reset_row - 3, "rows before LINE_RESET");
    require_checked(lock_row, current_row() - 6, "rows after LINE_RESET");

    // A second LINE_RESET released before a frame that has no in_fp: the
    // receiver waits for the next in_fp, so that frame carries 0xFF
    line_reset_until_frame(1'b1, lock_row);
    drain(3);
    require_checked(lock_row - FRAME_ROWS, current_row() - 6, "rows after LINE_RESET with an in_fp missing");
  endtask

  // Core soft reset in mid-traffic during a request, released so that an
  // in_fp arrives during initialization (R2). Every connection made before
  // the reset must be gone and its column must send 0xFF. The frame that the
  // core locks on comes without its in_fp.
  task automatic test_reset_core();
    result_t result;
    longint first_row;
    longint reset_row;
    longint frame_row;
    realtime started;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    connect(1, 30, 2, 31, result);
    connect(4, 100, 6, 250, result);
    connect(7, 0, 0, 0, result);
    first_row = current_row() + 2;
    wait_rows(3);

    // a request that the reset abandons
    // time the request so that the CORE_RESET write after it ends on the zero columns of an egress row
    spi_write_at(ADDR_REQUEST, request_word(connect_request(5, 5, 5, 5)), 712);
    started = spi_last_rise;
    spi_break_on_last = 1'b1;
    spi_write(ADDR_CTRL, CTRL_CORE_RESET);
    if ((spi_last_rise - started) / clk_period > 4536 / path_units)
      fail("CORE_RESET came after the request could have ended");
    reset_row = row_of_cycle(cycle_at(spi_last_rise));
    $display("%0.1f ns: CORE_RESET set in row %0d during a request", $realtime, reset_row);
    lock_break(spi_last_rise);
    egress_model.add_reset(longint'($floor(cycle_at(spi_last_rise))));
    table_model.clear();
    idle_from = write_line_edge_at;
    idle_to = NEVER;
    expect_register(ADDR_STATUS, 32'h7, 32'h1 << STATUS_INIT, "STATUS during CORE_RESET");
    expect_register(ADDR_RESULT, '1, 32'h0, "RESULT during CORE_RESET");
    expect_register(ADDR_PORT_EN, '1, 32'hFF, "PORT_EN during CORE_RESET");

    // refused while in reset
    spi_write(ADDR_REQUEST, request_word(connect_request(2, 2, 3, 3)));
    expect_register(ADDR_STATUS, 32'h1F, (32'h1 << STATUS_INIT) | (32'h1 << STATUS_REFUSED_INIT), "request during CORE_RESET");
    clear_status(32'h1 << STATUS_REFUSED_INIT);

    // release one row before an in_fp
    frame_row = next_frame_row($realtime + 2.5 * ROW_CYCLES * clk_period, 0);
    wait_until(time_of_cycle((frame_row - 1) * ROW_CYCLES) - SPI_PERIOD * 39.5);
    spi_write(ADDR_CTRL, 32'h0);
    idle_to = spi_last_rise + 3000 * clk_period;
    lock_begin(next_frame_row(spi_last_rise, 3300));
    idle_until_lock();
    $display("%0.1f ns: CORE_RESET cleared, in_fp of row %0d comes during initialization, lock expected at row %0d",
             $realtime, frame_row, locks[locks.size() - 1].first_row);

    // Send the lock frame without its in_fp. The core reset leaves the
    // receiver counting, so its row count alone must flag row 0.
    missing_fp_row = locks[locks.size() - 1].first_row;

    // refused while initializing
    spi_write(ADDR_REQUEST, request_word(connect_request(2, 2, 3, 3)));
    expect_register(ADDR_STATUS, 32'h1F, (32'h1 << STATUS_INIT) | (32'h1 << STATUS_REFUSED_INIT), "request during initialization");
    expect_register(ADDR_RESULT, '1, 32'h0, "RESULT during initialization");
    clear_status(32'h1 << STATUS_REFUSED_INIT);

    // the first request allowed after the reset
    wait_init_done(30);
    connect(3, 3, 4, 4, result);
    drain(3);
    require_checked(first_row, reset_row - 3, "rows before CORE_RESET");
    require_checked(locks[locks.size() - 1].first_row, current_row() - 6, "rows after CORE_RESET");
  endtask

  // Chip-select aborts in mid-traffic: nothing is written and the next
  // transfer, one SPI period later, works (R3).
  task automatic test_spi_abort();
    result_t result;
    bit [47:0] received;
    bit [31:0] last_result;
    longint first_row;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    connect(2, 50, 3, 60, result);
    connect(5, 251, 4, 0, result);
    spi_read(ADDR_RESULT, last_result);
    first_row = current_row() + 2;

    // CTRL write with both soft resets, cut before its 40th edge
    spi_transfer({1'b1, ADDR_CTRL, CTRL_CORE_RESET | CTRL_LINE_RESET, 8'h00}, 40, 39, received);
    expect_register(ADDR_CTRL, '1, 32'h0, "CTRL after an aborted write");
    expect_register(ADDR_STATUS, 32'h1 << STATUS_INIT, 32'h0, "STATUS after an aborted CTRL write");

    // PORT_EN write cut in its data bits
    spi_transfer({1'b1, ADDR_PORT_EN, 32'h0, 8'h00}, 40, 20, received);
    expect_register(ADDR_PORT_EN, '1, 32'hFF, "PORT_EN after an aborted write");

    // REQUEST write cut before its 40th edge starts nothing
    spi_transfer({1'b1, ADDR_REQUEST, request_word(connect_request(0, 1, 1, 1)), 8'h00}, 40, 39, received);
    expect_register(ADDR_STATUS, 32'h1E, 32'h0, "STATUS after an aborted REQUEST write");
    expect_register(ADDR_RESULT, '1, last_result, "RESULT after an aborted REQUEST write");
    if (irq_n != 1'b1)
      fail("irq_n low after an aborted REQUEST write");

    // cut in the command byte, then a write
    spi_transfer({1'b1, ADDR_IRQ_EN, 32'hFFFF_FFFF, 8'h00}, 40, 3, received);
    spi_write(ADDR_IRQ_EN, 32'h0C);
    expect_register(ADDR_IRQ_EN, '1, 32'h0C, "IRQ_EN after an aborted command byte");

    // read cut in its data bits, then a read
    spi_transfer({1'b0, ADDR_ID, 40'h0}, 48, 30, received);
    expect_register(ADDR_ID, 32'hFFFF_FFF0, 32'h4B58_0400, "ID after an aborted read");

    // bits after the 40th are ignored
    spi_transfer({1'b1, ADDR_IRQ_EN, 32'h04, 8'hFF}, 48, -1, received);
    expect_register(ADDR_IRQ_EN, '1, 32'h04, "IRQ_EN after a 48-bit write");

    // unused bits and unlisted addresses read 0
    spi_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_EN, '1, 32'h7C, "IRQ_EN after writing all ones");
    spi_write(7'h1F, 32'hFFFF_FFFF);
    expect_register(7'h1F, '1, 32'h0, "unlisted address 1F");
    expect_register(7'h0B, '1, 32'h0, "unlisted address 0B");
    spi_write(ADDR_IRQ_EN, 32'h1 << STATUS_DONE);

    // a request right after an aborted one
    spi_transfer({1'b1, ADDR_REQUEST, request_word(connect_request(6, 7, 7, 6)), 8'h00}, 40, 39, received);
    connect(6, 7, 7, 6, result);
    drain(3);
    require_checked(first_row, current_row() - 6, "rows during the aborts");
  endtask

  // Request outcomes: REFUSED_INIT, OK, broadcast, OUTPUT_BUSY, NOT_CONNECTED,
  // RANGE for columns 252 and 255 on each side (R6), REFUSED_BUSY, PENDING,
  // diagnostic reads, one slot worked through two planes, a second one into
  // plane 2, and disconnects.
  task automatic test_requests();
    result_t result;
    result_t first;
    result_t second;
    result_t busy;
    result_t pending;
    request_t refused;
    request_t running;
    int crowded;
    int crowded_in [11] = '{2, 1, 0, 3, 7, -1, 6, 4, 2, -1, 7};
    int crowded_out [11] = '{4, 0, 2, 3, 5, 4, 1, 7, 4, 5, 5};
    int crowded_column [PORTS];
    int plane2_slot;
    int plane2_in [16] = '{0, 1, 2, 3, 4, -1, 0, -1, 6, 1, -1, 3, 5, -1, 7, 0};
    int plane2_out [16] = '{0, 1, 2, 4, 5, 0, 6, 1, 0, 3, 4, 1, 7, 6, 4, 6};
    int plane2_pick [16] = '{0, 0, 0, 0, 0, -1, 1, -1, 0, 1, -1, 1, 0, -1, 1, 2};
    int plane2_path [16] = '{0, 2, 1, 3, 0, -1, 0, -1, 2, 2, -1, 1, 3, -1, 0, 0};
    int plane2_column [PORTS];
    longint plane2_row;
    bit [31:0] value;
    realtime started;
    realtime duration;
    realtime read_started;
    realtime sample_edge;
    realtime load_edge;
    request_t late;
    bit seen;
    longint first_row;
    start_run(1'b1);
    wait_init_done(30);
    set_port_enable(8'hFF);
    first_row = current_row() + 2;

    // a connection and a broadcast of the same input column
    connect(0, 10, 1, 20, first);
    connect(0, 10, 5, 30, second);
    request(connect_request(2, 7, 1, 20), CODE_OUTPUT_BUSY, result);
    request(disconnect_request(1, 21), CODE_NOT_CONNECTED, result);

    // columns above 251 on either side
    request(connect_request(3, 252, 4, 5), CODE_RANGE, result);
    request(connect_request(3, 255, 4, 5), CODE_RANGE, result);
    request(connect_request(3, 5, 4, 252), CODE_RANGE, result);
    request(connect_request(3, 5, 4, 255), CODE_RANGE, result);
    request(disconnect_request(1, 252), CODE_RANGE, result);
    request(disconnect_request(1, 255), CODE_RANGE, result);
    refused = disconnect_request(1, 20);
    refused.in_column = 8'd252;
    request(refused, CODE_RANGE, result);
    refused.in_column = 8'd255;
    request(refused, CODE_RANGE, result);

    // a second request while one runs is refused and the first one finishes
    running = connect_request(3, 40, 6, 50);
    refused = connect_request(4, 41, 7, 51);
    spi_write(ADDR_REQUEST, request_word(running));
    started = spi_last_rise;
    spi_write(ADDR_REQUEST, request_word(refused));
    wait_clocks(12);
    if (irq_n != 1'b1)
      fail("irq_n low for REFUSED_BUSY, which is not enabled");
    expect_register(ADDR_STATUS, 32'h0E, (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_REFUSED_BUSY), "STATUS after a request while busy");
    wait_irq(3 * ROW_CYCLES, seen);
    if (!seen)
      fail("first request did not end after a refused one");
    spi_read(ADDR_RESULT, value);
    finish_request(running, started, irq_fall, value, busy);
    if (busy.code != CODE_OK)
      fail($sformatf("request beside a refused one: %s", code_name(busy.code)));
    expect_register(ADDR_REQUEST, '1, request_word(refused), "REQUEST reads the last value written");
    expect_register(ADDR_STATUS, 32'h1E, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_REFUSED_BUSY), "STATUS after the busy case");
    clear_status(32'h1 << STATUS_DONE);
    expect_register(ADDR_STATUS, 32'h1E, 32'h1 << STATUS_REFUSED_BUSY, "STATUS after DONE alone was cleared");
    clear_status(32'h1 << STATUS_REFUSED_BUSY);

    // the same refusal with REFUSED_BUSY enabled, so that irq_n times it
    spi_write(ADDR_IRQ_EN, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_REFUSED_BUSY));
    running = connect_request(2, 7, 1, 20);
    spi_write(ADDR_REQUEST, request_word(running));
    started = spi_last_rise;
    spi_write(ADDR_REQUEST, request_word(refused));
    wait_clocks(12);
    if (irq_n != 1'b0)
      fail("irq_n high with REFUSED_BUSY set and enabled");
    clear_status(32'h1 << STATUS_REFUSED_BUSY);
    wait_irq(3 * ROW_CYCLES, seen);
    if (!seen)
      fail("request beside a refused one did not end");
    spi_read(ADDR_RESULT, value);
    finish_request(running, started, irq_fall, value, result);
    clear_status(32'h1 << STATUS_DONE);
    spi_write(ADDR_IRQ_EN, 32'h1 << STATUS_DONE);

    // RESULT shows PENDING and the start slot while a request runs
    running = connect_request(5, 100, 2, 100);
    spi_write(ADDR_REQUEST, request_word(running));
    started = spi_last_rise;
    spi_read(ADDR_RESULT, value);
    pending = result_from_register(value);
    if (pending.code != CODE_PENDING || pending.start >= SLOTS || value[17:4] != 0)
      fail($sformatf("RESULT while a request runs: %08x", value));
    wait_irq(3 * ROW_CYCLES, seen);
    spi_read(ADDR_RESULT, value);
    finish_request(running, started, irq_fall, value, result);
    if (result.start != pending.start)
      fail($sformatf("START changed from %0d to %0d", pending.start, result.start));
    clear_status(32'h1 << STATUS_DONE);

    // time a request that writes nothing, from its REQUEST write to DONE
    late = connect_request(2, 7, 1, 20);
    spi_write(ADDR_REQUEST, request_word(late));
    started = spi_last_rise;
    wait_irq(3 * ROW_CYCLES, seen);
    duration = irq_fall - started;
    spi_read(ADDR_RESULT, value);
    finish_request(late, started, irq_fall, value, result);
    clear_status(32'h1 << STATUS_DONE);

    // A STATUS read whose command byte ends about four SPI periods before the
    // same request ends must still show it running, and the next read DONE.
    spi_write(ADDR_REQUEST, request_word(late));
    started = spi_last_rise;
    wait_until(started + duration - SPI_PERIOD * 11.5);
    read_started = $realtime;
    sample_edge = read_started + SPI_PERIOD * 7.5;
    load_edge = read_started + SPI_PERIOD * 15.5;
    spi_read(ADDR_STATUS, value);
    $display("%0.1f ns: STATUS read across DONE reads %08x, DONE %0.0f cycles after the command byte and %0.0f before the load",
             $realtime, value, (irq_fall - sample_edge) / clk_period, (load_edge - irq_fall) / clk_period);
    if (irq_fall < sample_edge + 8 * clk_period || irq_fall > load_edge)
      fail($sformatf("DONE %0.0f cycles after the command byte of the STATUS read, outside the window",
                     (irq_fall - sample_edge) / clk_period));
    if ((value & 32'h06) != (32'h1 << STATUS_BUSY))
      fail($sformatf("STATUS read before DONE reads %08x, expected BUSY without DONE", value));
    expect_register(ADDR_STATUS, 32'h06, 32'h1 << STATUS_DONE, "STATUS on the read after DONE");
    spi_read(ADDR_RESULT, value);
    finish_request(late, started, irq_fall, value, result);
    clear_status(32'h1 << STATUS_DONE);

    // connection words as the model has them
    check_diagnostic(first.slot, 4'b0000);
    check_diagnostic(second.slot, 4'b0000);
    check_diagnostic(busy.slot, 4'b0000);
    check_diagnostic(result.slot, 4'b0000);

    // four connections in one slot, read back field by field
    for (int k = 0; k < 4; k++)
      request_at(connect_request(7 - k, 200 + k, (2 * k + 3) % PORTS, 240 + k), 333, CODE_OK, result);
    check_diagnostic(result.slot, 4'b0000);

    // scans that start on slots where input 6 is already a source
    for (int k = 0; k < 4; k++)
      request_at(connect_request(6, 110 + k, k, 120 + k), 150, CODE_OK, result);

    // Work one empty slot with scans that all start on it, a negative input
    // marking a disconnect. Input 3 then crosses plane 1 at stage 0, and the
    // last connect finds plane 0 free but plane 1 blocked, so it must win
    // with the first test of its scan.
    crowded = 400;
    while (crowded < SLOTS - 2 && table_model.word[crowded] != '0)
      crowded++;
    $display("%0.1f ns: connects and disconnects on slot %0d", $realtime, crowded);
    foreach (crowded_in[k]) begin
      if (crowded_in[k] < 0) begin
        request_at(disconnect_request(crowded_out[k], crowded_column[crowded_out[k]]), crowded, CODE_OK, result);
      end else begin
        crowded_column[crowded_out[k]] = 160 + k;
        request_at(connect_request(crowded_in[k], 40 + k, crowded_out[k], 160 + k), crowded, CODE_OK, result);
      end
      if (result.slot != crowded)
        fail($sformatf("step %0d on slot %0d went to slot %0d", k, crowded, result.slot));
    end
    check_diagnostic(crowded, 4'b0000);

    // Work a second empty slot until plane 2 is picked. The last connect,
    // input 0 to output 6, finds planes 0 and 1 blocked, takes plane 2 with
    // path 00 and stays to the end of the run.
    plane2_slot = crowded + 1;
    while (plane2_slot < SLOTS - 2 && table_model.word[plane2_slot] != '0)
      plane2_slot++;
    $display("%0.1f ns: connects and disconnects on slot %0d, ending on plane 2", $realtime, plane2_slot);
    foreach (plane2_in[k]) begin
      if (plane2_in[k] < 0) begin
        request_at(disconnect_request(plane2_out[k], plane2_column[plane2_out[k]]), plane2_slot, CODE_OK, result);
      end else begin
        plane2_column[plane2_out[k]] = 180 + k;
        request_at(connect_request(plane2_in[k], 60 + k, plane2_out[k], 180 + k), plane2_slot, CODE_OK, result);
        if (result.plane != plane2_pick[k] || {result.c0, result.c1} != 2'(plane2_path[k]))
          fail($sformatf("step %0d on slot %0d: plane %0d path %0d%0d, expected plane %0d path %0d%0d", k, plane2_slot,
                         result.plane, result.c0, result.c1, plane2_pick[k], plane2_path[k] >> 1, plane2_path[k] & 1));
      end
      if (result.slot != plane2_slot)
        fail($sformatf("step %0d on slot %0d went to slot %0d", k, plane2_slot, result.slot));
    end
    check_diagnostic(plane2_slot, 4'b0000);
    if (out_plane(table_model.word[plane2_slot], 6) != 2)
      fail($sformatf("output 6 of slot %0d selects plane %0d, not 2", plane2_slot,
                     out_plane(table_model.word[plane2_slot], 6)));
    plane2_row = current_row() + 1;

    // disconnects
    request(disconnect_request(1, 20), CODE_OK, result);
    request(disconnect_request(2, 100), CODE_OK, result);
    check_diagnostic(result.slot, 4'b0000);
    drain(3);
    require_checked(first_row, current_row() - 6, "rows during the requests");
    require_checked(plane2_row, plane2_row + 2, "rows with output 6 on plane 2");
    $display("%0.1f ns: rows %0d to %0d checked with output 6 of slot %0d on plane 2", $realtime, plane2_row,
             current_row() - 6, plane2_slot);
  endtask

  // Disconnects whose write-back lands at stepped distances from the fabric
  // read of the cleared slot; each column must send 0xFF from the read-out
  // after DONE on (R5).
  task automatic test_disconnect();
    result_t result;
    int slots [$];
    int ports [$];
    int columns [$];
    int scan;
    longint first_row;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    first_row = current_row() + 2;
    for (int k = 0; k < 16; k++) begin
      ports.push_back((3 * k + 1) % PORTS);
      columns.push_back((17 * k + 5) % COLUMNS);
    end
    foreach (ports[k]) begin
      request_at(connect_request(k % PORTS, (20 * k + 3) % COLUMNS, ports[k], columns[k]), 31 * k + 10, CODE_OK, result);
      slots.push_back(result.slot);
    end
    wait_rows(2);

    // a disconnect scan lasts 504 slot periods, so aim its end at the slot plus a step
    scan = SLOTS;
    foreach (slots[k])
      request_in_period(disconnect_request(ports[k], columns[k]), (slots[k] - scan - (k - 4) + 5 * 540) % 540, CODE_OK, result);
    drain(4);
    require_checked(first_row, current_row() - 6, "rows around the disconnects");
  endtask

  // Clear PARITY just after a fabric read of the bad slot and start a scan a
  // few slots before it, so that the scan reads the slot before the fabric
  // does again and PARITY_SLOT must show the route search's find.
  task automatic parity_from_scan(int slot, int slice, request_t r);
    longint period;
    int start;
    int distance;
    real write_cycle;
    real clear_cycle;
    real read_cycle;
    real fabric_cycle;
    result_t result;
    bit [31:0] value;

    // find a REQUEST write whose scan meets the slot between two fabric reads
    period = slot_period_at($realtime + SPI_PERIOD * 90) + 1;
    forever begin
      start = int'((period + scan_offset) % SLOTS);
      distance = (slot - start + SLOTS) % SLOTS;
      if (distance >= 2 && distance <= 40) begin
        write_cycle = 3 * period + 1;
        clear_cycle = write_cycle - SPI_PERIOD * 41.5 / clk_period;
        read_cycle = write_cycle + 3.0 * $ceil(3.0 * (distance + 1) / path_units) + 12;
        fabric_cycle = 3 * slot + 2 + ROW_CYCLES * $floor((read_cycle - 3 * slot - 2) / ROW_CYCLES);
        if (fabric_cycle < clear_cycle - 4 * MARGIN && fabric_cycle + ROW_CYCLES > read_cycle + 4 * MARGIN)
          break;
      end
      period++;
    end

    // the REQUEST write follows the clear back to back
    wait_until(time_of_cycle(clear_cycle) - SPI_PERIOD * 39.5);
    spi_write(ADDR_STATUS, 32'h1 << STATUS_PARITY);
    request(r, CODE_PARITY, result);

    // the start learned from a request written at any point of a slot period can be one slot early
    if (result.start != start && result.start != (start + SLOTS - 1) % SLOTS)
      fail($sformatf("scan for the parity race started at slot %0d, planned %0d", result.start, start));
    spi_read(ADDR_PARITY_SLOT, value);
    if (value != {19'h0, 1'b1, 2'(slice), 1'b0, 9'(slot)})
      fail($sformatf("PARITY_SLOT %08x after a scan from slot %0d met bad slot %0d first, expected slice %0d found by the route search",
                     value, result.start, slot, slice));
    $display("%0.1f ns: scan from slot %0d found slot %0d slice %0d before the fabric read it", $realtime, start, slot, slice);
  endtask

  // Parity injection: the written slot's egress writes are blocked, so the
  // older connection in that slot freezes, PARITY and PARITY_SLOT record the
  // fabric's find, and later scans end with PARITY. A third connection in the
  // slot goes to port 0 while ports 0 and 1 are disabled, so when they are
  // enabled after the injection its column has had no row written behind the
  // enable and must send 0xFF. Then each of the four slices goes bad on its
  // own, with a core soft reset before each, and a scan that reaches the bad
  // word ahead of the fabric records its own find.
  task automatic test_parity();
    result_t result;
    result_t shared;
    result_t injected;
    request_t r;
    bit [3:0] touched;
    bit [3:0] changed;
    bit [31:0] value;
    longint first_row;
    longint frame_row;
    longint reset_row;
    longint lock_row;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFC);
    first_row = current_row() + 2;
    connect(6, 5, 3, 9, shared);

    // a connection into the disabled bank pair 0, in the same slot
    request_at(connect_request(5, 7, 0, 12), shared.slot, CODE_OK, result);
    if (result.slot != shared.slot)
      fail($sformatf("connection to disabled port 0 went to slot %0d, not %0d", result.slot, shared.slot));
    connect(2, 6, 7, 200, result);

    // one write-back with inverted parity, into the slot of the first connection
    spi_write(ADDR_CTRL, CTRL_PARITY_INJECT);
    parity_inject = 1'b1;
    r = connect_request(4, 100, 1, 50);
    request_at(r, shared.slot, CODE_OK, injected);
    if (injected.slot != shared.slot)
      fail($sformatf("injected connection went to slot %0d, not %0d", injected.slot, shared.slot));
    spi_write(ADDR_CTRL, 32'h0);
    parity_inject = 1'b0;
    parity_expected = 1'b1;

    // enable ports 0 and 1 behind the blocked slot
    set_port_enable(8'hFF);

    touched = connect_slices(4, 1, injected.plane, injected.c0, injected.c1);
    changed = '0;
    for (int k = 0; k < SLICES; k++)
      changed[k] = !slice_good(table_model.word[injected.slot], k);
    wait_rows(2);

    // the fabric read finds it
    expect_register(ADDR_STATUS, 32'h1 << STATUS_PARITY, 32'h1 << STATUS_PARITY, "STATUS.PARITY after injection");
    spi_read(ADDR_PARITY_SLOT, value);
    if (value[8:0] != injected.slot || value[12] != 1'b0 || !touched[value[11:10]] || value[31:13] != 0 || value[9] != 0)
      fail($sformatf("PARITY_SLOT %08x, expected slot %0d, a slice of %b, found by the fabric", value, injected.slot, touched));
    check_diagnostic(injected.slot, touched & ~changed);

    // the bit comes back while the word stays, and drives irq_n
    spi_write(ADDR_IRQ_EN, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PARITY));
    wait_clocks(8);
    if (irq_n != 1'b0)
      fail("irq_n high with PARITY set and enabled");
    clear_status(32'h1 << STATUS_PARITY);
    wait_rows(1.5);
    if (irq_n != 1'b0)
      fail("PARITY did not come back from the next fabric read");
    spi_write(ADDR_IRQ_EN, 32'h1 << STATUS_DONE);

    // every later scan ends with PARITY and writes nothing
    request(connect_request(6, 1, 5, 1), CODE_PARITY, result);
    request(disconnect_request(3, 9), CODE_PARITY, result);
    request(connect_request(3, 252, 5, 1), CODE_RANGE, result);

    // one bad slice at a time: a disconnect within pair k rewrites slice k
    // alone, and the next scan must still end with PARITY
    for (int k = 0; k < SLICES; k++) begin
      // leave room for the CORE_RESET write and the lead of its release write
      frame_row = next_frame_row($realtime + SPI_PERIOD * 81.0, 3500 + 200);
      core_reset_until(frame_row, reset_row);
      if (k == 0)
        require_checked(first_row, reset_row - 3, "rows around the parity error");
      else
        require_checked(lock_row, reset_row - 3, $sformatf("rows before slice %0d", k));
      lock_row = frame_row;
      clear_status(32'h1 << STATUS_PARITY);
      parity_expected = 1'b0;
      connect(2 * k, 20 + k, 2 * k + 1, 40 + k, result);
      spi_write(ADDR_CTRL, CTRL_PARITY_INJECT);
      parity_inject = 1'b1;
      request(disconnect_request(2 * k + 1, 40 + k), CODE_OK, injected);
      spi_write(ADDR_CTRL, 32'h0);
      parity_inject = 1'b0;
      parity_expected = 1'b1;
      for (int m = 0; m < SLICES; m++)
        if (slice_good(table_model.word[injected.slot], m) != (m != k))
          fail($sformatf("model: disconnect in pair %0d leaves slice %0d %s", k, m, (m != k) ? "bad" : "good"));
      request(connect_request(2 * k + 1, 60, 2 * k, 61), CODE_PARITY, result);
      spi_read(ADDR_PARITY_SLOT, value);
      if (value[8:0] != injected.slot || value[11:10] != k)
        fail($sformatf("PARITY_SLOT %08x, expected slot %0d slice %0d", value, injected.slot, k));
      parity_from_scan(injected.slot, k, connect_request(2 * k, 70, 2 * k + 1, 71));
    end
    drain(3);
    require_checked(lock_row, current_row() - 6, "rows after the last bad slice");
  endtask

  // Port enables: ports enabled only after initialization, enables changed in
  // mid-traffic with every port disabled once beside its enabled partner, and
  // a disconnect on a disabled bank pair (R4).
  task automatic test_port_enable();
    result_t result;
    longint first_row;
    start_run(1'b0);
    wait_init_done(30);
    first_row = current_row() + 1;

    // connections on disabled ports
    connect(0, 1, 2, 3, result);
    connect(5, 60, 6, 70, result);
    connect(1, 100, 7, 8, result);
    connect(4, 4, 3, 200, result);

    // every source also feeds an output of the other parity
    connect(1, 11, 4, 12, result);
    connect(3, 33, 0, 34, result);
    connect(7, 77, 2, 78, result);
    connect(0, 90, 5, 91, result);
    connect(2, 22, 1, 23, result);
    connect(6, 66, 7, 67, result);

    // every port at once
    set_port_enable(8'hFF);
    wait_rows(5);

    // disabled sources and outputs beside enabled partners, odd ports first
    set_port_enable(8'h55);
    wait_rows(4);
    set_port_enable(8'hFF);
    wait_rows(4);
    set_port_enable(8'hAA);
    wait_rows(4);
    set_port_enable(8'hFF);
    wait_rows(4);

    // disconnect while ports 6 and 7 are off, so the fill must open the gate
    set_port_enable(8'h3F);
    wait_rows(2);
    request(disconnect_request(6, 70), CODE_OK, result);
    wait_rows(2);
    set_port_enable(8'hFF);
    wait_rows(4);
    drain(2);
    require_checked(first_row, current_row() - 6, "rows around the enable changes");
  endtask

  // Test mode with scan_en low: CTRL.CORE_RESET and CTRL.LINE_RESET reset
  // nothing, so out_fp keeps its place (R7). Of out_data only bit 31, which
  // ends no chain, is judged in test mode. Chip select no longer resets the
  // SPI shifter there, so the soft resets are written in one transfer and act
  // once test_mode falls.
  task automatic test_test_mode();
    result_t result;
    longint first_row;
    longint fp_frame;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    connect(0, 9, 4, 9, result);
    connect(7, 250, 2, 1, result);
    first_row = current_row() + 2;
    wait_rows(3);

    // soft resets held in test mode
    wait_row_cycle(400, 0);
    test_mode = 1'b1;
    test_mode_from = $realtime;
    test_mode_to = NEVER;
    wait_clocks(20);
    spi_write(ADDR_CTRL, CTRL_CORE_RESET | CTRL_LINE_RESET);
    fp_frame = (current_row() + FRAME_ROWS - 1) / FRAME_ROWS;
    wait_cycle((FRAME_ROWS * fp_frame + 3) * ROW_CYCLES);
    if (!fp_edge.exists(fp_frame + 0) || fp_epoch[fp_frame] != epoch)
      fail("out_fp lost in test mode with the soft resets set");
    if (irq_n != 1'b1)
      fail("irq_n low in test mode");

    // leaving test mode lets them act
    break_sync();
    lock_break($realtime);
    egress_model.add_reset(now_cycle());
    table_model.clear();
    idle_from = $realtime + 60 * clk_period;
    idle_to = NEVER;
    test_mode = 1'b0;
    test_mode_to = $realtime;
    wait_rows(1);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_INIT, 32'h1 << STATUS_INIT, "STATUS.INIT once test_mode falls");
    spi_write(ADDR_CTRL, 32'h0);
    idle_to = spi_last_rise + 3000 * clk_period;
    lock_begin(next_frame_row(spi_last_rise, 3300));
    idle_until_lock();
    wait_init_done(30);
    connect(3, 3, 6, 6, result);
    drain(3);
    require_checked(first_row, row_of_cycle(cycle_at(test_mode_from)) - 3, "rows before test mode");
    require_checked(locks[locks.size() - 1].first_row, current_row() - 6, "rows after test mode");
  endtask

  // A stray in_fp on a high nibble in mid-frame: the receiver restarts its
  // counts but keeps the byte boundaries, the core keeps its row timing and
  // sets ALIGN, and every byte stays as it was. A stray in_fp on a low nibble
  // sets ALIGN, and every column is back in place from the next regular
  // pulse. A frame that comes one line clock early restarts the columns at
  // its own pulse without ALIGN. A stray in_fp on column 1 of row 0 of the
  // frame after that sets ALIGN and leaves every byte in place.
  task automatic test_align();
    result_t result;
    longint first_row;
    longint stray_row;
    longint odd_row;
    longint cut_row;
    longint late_row;
    bit [31:0] status;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    spi_write(ADDR_IRQ_EN, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_ALIGN));
    connect(3, 100, 0, 1, result);
    connect(0, 2, 6, 150, result);
    first_row = current_row() + 2;
    expect_register(ADDR_STATUS, 32'h1 << STATUS_ALIGN, 32'h0, "STATUS.ALIGN before the stray pulse");

    // stray pulse on the high nibble of column 100, four rows into the next frame
    stray_row = next_frame_row($realtime, ROW_CYCLES) + 4;
    stray_fp_edge = stream_edge + ROW_LINE_CLOCKS * stray_row + 200;
    align_expected(stray_fp_edge);
    $display("%0.1f ns: stray in_fp planned in row %0d", $realtime, stray_row);
    wait_cycle((stray_row + 1) * ROW_CYCLES);
    if (irq_n != 1'b0)
      fail("irq_n high after a stray in_fp with ALIGN enabled");
    expect_register(ADDR_STATUS, 32'h1 << STATUS_ALIGN, 32'h1 << STATUS_ALIGN, "STATUS.ALIGN after the stray pulse");
    clear_status(32'h1 << STATUS_ALIGN);
    if (irq_n != 1'b1)
      fail("irq_n low after ALIGN was cleared");

    // stray pulse on the low nibble of column 100 in row 8 of the same frame
    odd_row = stray_row + 4;
    stray_fp_edge = stream_edge + ROW_LINE_CLOCKS * odd_row + 201;
    align_expected(stray_fp_edge);
    $display("%0.1f ns: stray in_fp on a low nibble planned in row %0d", $realtime, odd_row);
    wait_cycle((odd_row + 1) * ROW_CYCLES);
    if (irq_n != 1'b0)
      fail("irq_n high after a stray in_fp on a low nibble with ALIGN enabled");

    // The receiver pairs the nibbles wrongly until the next regular pulse, so the egress row that carries the rest
    // of the row is not judged. Every row from the next frame on must carry its columns in place.
    break_sync_at_row(odd_row);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_ALIGN, 32'h1 << STATUS_ALIGN,
                    "STATUS.ALIGN after the stray pulse on a low nibble");
    clear_status(32'h1 << STATUS_ALIGN);
    if (irq_n != 1'b1)
      fail("irq_n low after ALIGN was cleared");

    // Send the next frame one line clock early. Its in_fp comes in place of
    // the low nibble of column 269 of row 8. The core keeps its row timing,
    // so the bench's core time stays.
    cut_row = odd_row + FRAME_ROWS;
    skipped_nibble_edge = stream_edge + ROW_LINE_CLOCKS * (cut_row + 1) - 1;
    $display("%0.1f ns: frame after row %0d planned one line clock early", $realtime, cut_row);

    // the egress row of the cut row is not judged
    break_sync_at_row(cut_row);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_ALIGN, 32'h0,
                    "STATUS.ALIGN after the frame came one line clock early");

    // Send a stray in_fp on the high nibble of column 1 of row 0 in the
    // next frame. Now that the frame comes one line clock early, its flag
    // reaches the core 6 cycles after the regular one, inside the window of
    // a flag in its place, while the column count is at column 1. It must
    // set ALIGN and leave the count running.
    late_row = cut_row + 1 + FRAME_ROWS;
    stray_fp_edge = stream_edge + ROW_LINE_CLOCKS * late_row + 2;
    align_expected(stray_fp_edge);
    $display("%0.1f ns: stray in_fp on column 1 of row 0 planned in row %0d", $realtime, late_row);
    wait_cycle((late_row + 1) * ROW_CYCLES);
    if (irq_n != 1'b0)
      fail("irq_n high after a stray in_fp on column 1 of row 0 with ALIGN enabled");
    expect_register(ADDR_STATUS, 32'h1 << STATUS_ALIGN, 32'h1 << STATUS_ALIGN,
                    "STATUS.ALIGN after the stray pulse on column 1 of row 0");
    clear_status(32'h1 << STATUS_ALIGN);
    if (irq_n != 1'b1)
      fail("irq_n low after ALIGN was cleared");
    drain(2);
    require_checked(first_row, odd_row - 1, "rows around the stray in_fp on a high nibble");
    require_checked(odd_row + 1, cut_row - 1, "rows after the stray in_fp on a low nibble");
    require_checked(cut_row + 1, late_row - 2, "rows after the frame came one line clock early");
    require_checked(late_row - 1, current_row() - 6, "rows around the stray in_fp on column 1 of row 0");
  endtask

  // Clock stalls. A stall of clk for two line clocks, made up later by a
  // stall of line_clk, must leave every byte and out_fp in place, because
  // the transmitter starts with two entries and so keeps one in hand. Longer
  // stalls overflow one line FIFO and drain the other. The receive FIFO then
  // keeps the four entries after the last one the core took, and the
  // transmitter drives all ones once it has sent what it held. After each
  // long stall the net shift is undone and a line soft reset relocks.
  task automatic test_clock_stop();
    result_t result;
    int outputs [7] = '{1, 3, 4, 5, 6, 7, 0};
    int stall_columns [3] = '{16, 17, 16};
    int kept [3];
    longint first_row;
    longint lock_row;
    longint reset_row;
    longint restart_edge;
    longint row_edge;
    longint stop_edge;
    longint next_edge;
    int column;
    bit [7:0] seen;
    bit [7:0] expected;
    localparam int SOURCE = 2;
    localparam int IDLE_PORT = 2;
    localparam int STALL = 80;
    start_run(1'b0);
    wait_init_done(30);
    set_port_enable(8'hFF);
    first_row = current_row() + 2;

    // TU-12 columns 0 to 6 of one input, each to its own output
    foreach (outputs[x])
      connect(SOURCE, x, outputs[x], x, result);

    // short stall of clk, made up by one of line_clk in the same row
    wait_row_cycle(400, 0);
    $display("%0.1f ns: clk held 6 periods in row %0d", $realtime, current_row());
    hold_clk(6);
    wait_row_cycle(1000, 0);
    hold_line(2);
    drain(3);
    require_checked(first_row, current_row() - 6, "rows around the short stalls");

    // Run the long stalls three times, the clk stall one column later the
    // second time, so that the receive read pointer is odd in one and even in
    // the other
    for (int n = 0; n < 3; n++) begin
      if (n == 0)
        reset_row = current_row();
      line_reset_until_frame(1'b0, lock_row);
      if (n == 0)
        require_checked(first_row, reset_row - 3, "rows before the long stalls");

      // stall clk between the takes of ingress columns c and c+1 of the lock row
      wait_cycle(lock_row * ROW_CYCLES + 6 * stall_columns[n]);
      stop_judging();
      idle_from = $realtime + 12 * line_period;
      idle_to = $realtime + (STALL - 1) * line_period;
      $display("%0.1f ns: clk held %0d line clocks after ingress column %0d of row %0d", $realtime, STALL,
               stall_columns[n], lock_row);
      hold_clk(3 * STALL);
      restart_edge = line_rises;

      // find egress row lock_row+2, which carries the stalled ingress row
      wait_rows(1.2);
      row_edge = row_start_after(restart_edge, IDLE_PORT);
      if (row_edge < 0) begin
        fail("no egress row start after the clk stall");
        return;
      end
      row_edge += ROW_LINE_CLOCKS;
      wait_edge(row_edge + 2 * (STUFF_COLUMNS + 8));
      if (row_start_after(row_edge - 1, IDLE_PORT) != row_edge)
        fail("egress rows after the clk stall are not contiguous");

      // out_fp marks both nibbles of column 0 of that row, which is output row 0
      if (fp_around(row_edge) != 4'b0110)
        fail($sformatf("clk stall: out_fp %b from the line clock before column 0 of output row 0, expected 0110",
                       fp_around(row_edge)));

      kept[n] = -1;
      foreach (outputs[x]) begin
        seen = byte_at(row_edge, outputs[x], STUFF_COLUMNS + x);
        expected = line_byte(seed, lock_row, SOURCE, STUFF_COLUMNS + x);
        if (seen != expected && kept[n] < 0)
          kept[n] = x;
        else if (seen == expected && kept[n] >= 0)
          fail($sformatf("clk stall: TU-12 column %0d came through after column %0d was lost", x, kept[n]));
      end
      $display("%0.1f ns: after the clk stall, TU-12 columns below %0d of row %0d came through", $realtime, kept[n], lock_row);
      if (kept[n] <= 0)
        fail($sformatf("clk stall: no boundary between kept and lost columns in TU-12 columns 0 to 6 (%0d)", kept[n]));

      // Make up the clk stall with two line_clk stalls whose transmit read
      // pointers are four entries apart, so that they differ in the top bit.
      // In the third round they are two entries apart, so that one of them
      // stops the pointer on a Gray code that ends in 1.
      transmit_stall(row_edge + ROW_LINE_CLOCKS, 3, STALL / 2, IDLE_PORT, stop_edge);
      wait_rows(1.2);
      next_edge = row_start_after(stop_edge + 10, IDLE_PORT);
      if (next_edge < 0) begin
        fail("no egress row start after the line_clk stall");
        return;
      end
      next_edge += ROW_LINE_CLOCKS;
      column = 3;
      while (((next_edge + 2 * column + 1 - stop_edge) / 2) % 8 != ((n < 2) ? 4 : 2))
        column++;
      transmit_stall(next_edge, column, STALL / 2, IDLE_PORT, stop_edge);
    end
    if (kept[1] - kept[0] != stall_columns[1] - stall_columns[0])
      fail($sformatf("clk stalls one column apart kept TU-12 columns below %0d and below %0d", kept[0], kept[1]));
    if (kept[2] != kept[0])
      fail($sformatf("clk stalls at the same column kept TU-12 columns below %0d and below %0d", kept[0], kept[2]));

    // relock and carry traffic again
    line_reset_until_frame(1'b0, lock_row);
    wait_rows(4);
    drain(3);
    require_checked(lock_row, current_row() - 6, "rows after the long stalls");
  endtask

endmodule

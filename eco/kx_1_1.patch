diff --git a/rtl/kx_line_tx.sv b/rtl/kx_line_tx.sv
index 5ab32f2..0474b0d 100644
--- a/rtl/kx_line_tx.sv
+++ b/rtl/kx_line_tx.sv
@@ -127,7 +127,7 @@ module kx_line_tx (
       for (int k = 0; k < 8; k++) begin
         line_data[4*k +: 4] <= head[8*k +: 4];
       end
-      line_fp <= 1'b0;
+      line_fp <= line_fp;
     end else begin
       line_data <= '1;
       line_fp <= 1'b0;
diff --git a/rtl/kx_regs.sv b/rtl/kx_regs.sv
index aa3634b..3cb5bd9 100644
--- a/rtl/kx_regs.sv
+++ b/rtl/kx_regs.sv
@@ -50,7 +50,7 @@ module kx_regs #(
   localparam logic [6:0] ADDR_DIAG_LO = 7'h09;
   localparam logic [6:0] ADDR_DIAG_HI = 7'h0A;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B58, 8'h01, 4'h0, 4'(PATH_UNITS)};
+  localparam logic [31:0] ID_VALUE = {16'h4B58, 8'h02, 4'h0, 4'(PATH_UNITS)};
 
   // Detect a command from the SPI domain
   logic toggle_sync;
diff --git a/scripts/reset_sim_tb.sv b/scripts/reset_sim_tb.sv
index 3f68454..e8f8637 100644
--- a/scripts/reset_sim_tb.sv
+++ b/scripts/reset_sim_tb.sv
@@ -154,7 +154,7 @@ module reset_sim_tb;
     check_state($sformatf("%0d cycles after reset", RUN_CYCLES));
 
     // Read the identity and status back
-    expect_register("ID", 7'h00, 32'h4B58_0100 | dut.u_core.PATH_UNITS);
+    expect_register("ID", 7'h00, 32'h4B58_0200 | dut.u_core.PATH_UNITS);
     expect_register("CTRL", 7'h01, 32'h0);
     expect_register("PORT_EN", 7'h02, 32'h0);
     expect_register("STATUS", 7'h03, 32'h1);
diff --git a/tb/kx_chip_tb.sv b/tb/kx_chip_tb.sv
index ce10119..5d8655b 100644
--- a/tb/kx_chip_tb.sv
+++ b/tb/kx_chip_tb.sv
@@ -275,6 +275,8 @@ module kx_chip_tb;
   int fp_extra_max = -1;
   realtime idle_from = NEVER;
   realtime idle_to = 0;
+  int fp_run = 0;
+  int fp_run_epoch = 0;
 
   // cleared while the output follows a clock stall, which the row and out_fp checks skip
   bit judged = 1'b1;
@@ -296,6 +298,7 @@ module kx_chip_tb;
     longint relative;
     longint frame;
     longint extra;
+    bit fp_start;
     capture_edge++;
     e = capture_edge;
     #(OUTPUT_SAMPLE);
@@ -307,7 +310,8 @@ module kx_chip_tb;
     if ($realtime >= idle_from && $realtime <= idle_to && !test_mode)
       if (out_data != 32'hFFFF_FFFF || out_fp != 1'b0)
         fail($sformatf("transmitter not idle: out_data %08x out_fp %0d", out_data, out_fp));
-    if (judged && out_fp == 1'b1) begin
+    fp_start = out_fp == 1'b1 && fp_run == 0;
+    if (judged && fp_start) begin
       relative = e - (stream_edge + 1) - 2 * ROW_LINE_CLOCKS;
       frame = (relative >= 0) ? relative / FRAME_LINE_CLOCKS : -1;
       extra = relative - frame * FRAME_LINE_CLOCKS;
@@ -330,6 +334,22 @@ module kx_chip_tb;
       fail($sformatf("out_fp missing at line edge %0d", e));
       synced = 1'b0;
     end
+
+    // Hold out_fp through both nibbles of column 0, which are 0x0 on every port, and no longer. A reset
+    // may cut the pulse short, so a pulse that meets a break of the sync is let off.
+    if (out_fp == 1'b1 && !test_mode && out_data != 32'h0)
+      fail($sformatf("out_fp at line edge %0d with out_data %08x, expected column 0 (all zeros)", e, out_data));
+    if (out_fp == 1'b1 && fp_run >= 2)
+      fail($sformatf("out_fp high for %0d line clocks up to line edge %0d, expected two", fp_run + 1, e));
+    else if (out_fp != 1'b1 && fp_run == 1 && fp_run_epoch == epoch)
+      fail($sformatf("out_fp high for one line clock at line edge %0d, expected two", e - 1));
+    if (out_fp == 1'b1) begin
+      if (fp_run == 0)
+        fp_run_epoch = epoch;
+      fp_run++;
+    end else begin
+      fp_run = 0;
+    end
   end
 
   // what the bench knows about each core row
@@ -560,7 +580,7 @@ module kx_chip_tb;
 
   task automatic set_port_enable(bit [7:0] value);
     spi_write_at(ADDR_PORT_EN, {24'h0, value}, 800);
-    enable_change(value, spi_last_rise, 16);
+    enable_change(value, spi_last_rise, WRITE_EDGE + 1);
   endtask
 
   // route requests
@@ -589,11 +609,11 @@ module kx_chip_tb;
   // inside it and takes the new value at its end.
   localparam int UNDECIDED = 2;
 
-  // The interface bounds no delay from the 40th spi_sclk edge of a write to
-  // its effect, so the bench allows up to the 16 clk edges that its status
-  // clears already wait.
-  localparam int WRITE_FIRST = 1;
-  localparam int WRITE_LAST = 16;
+  // A write changes its register on the third clk edge after its 40th
+  // spi_sclk edge, never on an edge at the same instant. irq_n follows one
+  // edge after a STATUS or IRQ_EN bit, and the times below are counted to the
+  // edge on which irq_n shows the change.
+  localparam int WRITE_EDGE = 3;
 
   typedef struct {
     int entry;
@@ -606,6 +626,7 @@ module kx_chip_tb;
   irq_event_t irq_events [$];
   int irq_settled [10] = '{default: UNDECIDED};
   longint clk_edges = 0;
+  realtime clk_rise_at = 0;
   bit model_init = 1'b1;
   bit model_inject = 1'b0;
   int request_count = 0;
@@ -685,57 +706,59 @@ module kx_chip_tb;
       if (!word_good(table_model.word[s])) begin
         if (fabric_check_after(s, now - MARGIN) < soonest)
           soonest = fabric_check_after(s, now - MARGIN);
-        if (fabric_check_after(s, now + WRITE_LAST + MARGIN) < after)
-          after = fabric_check_after(s, now + WRITE_LAST + MARGIN);
+        if (fabric_check_after(s, now + WRITE_EDGE + 1 + MARGIN) < after)
+          after = fabric_check_after(s, now + WRITE_EDGE + 1 + MARGIN);
       end
     if (soonest >= NEVER)
       return;
 
     // a read that may meet the clear leaves the bit free until the read after it
-    if (soonest > now + WRITE_LAST + MARGIN)
+    if (soonest > now + WRITE_EDGE + 1 + MARGIN)
       status_expect(STATUS_PARITY, clk_edges + longint'(soonest - now) - MARGIN,
                     clk_edges + longint'(soonest - now) + MARGIN, 1);
     else
       status_expect(STATUS_PARITY, first, clk_edges + longint'(after - now) + MARGIN, 1);
   endfunction
 
-  // DONE comes no earlier than a full scan and within the bound that the interface gives for the request
-  task automatic request_written(bit [31:0] data, longint first, longint last);
+  // DONE comes no earlier than a full scan and within the bound that the interface gives for the request.
+  // The route search takes the request on the edge after the register edge, where INIT and BUSY decide a
+  // refusal, and a sticky bit reaches irq_n one or two edges after that.
+  task automatic request_written(bit [31:0] data, longint written);
     bit range;
     if (model_init) begin
-      status_expect(STATUS_REFUSED_INIT, first, last, 1);
+      status_expect(STATUS_REFUSED_INIT, written + WRITE_EDGE + 2, written + WRITE_EDGE + 2, 1);
       return;
     end
     if (request_running != 0) begin
-      if (last < request_from) begin
-        status_expect(STATUS_REFUSED_BUSY, first, last, 1);
+      if (written + WRITE_EDGE + 2 < request_from) begin
+        status_expect(STATUS_REFUSED_BUSY, written + WRITE_EDGE + 3, written + WRITE_EDGE + 3, 1);
         return;
       end
-      if (first <= request_to)
+      if (written + WRITE_EDGE + 2 < request_to)
         fail("testbench: REQUEST written while the running request may be ending");
     end
     range = data[23:16] > 251 || data[7:0] > 251;
     request_count++;
     request_running = request_count;
 
-    // RANGE ends at once, which the bench takes as 64 cycles
+    // RANGE sets RESULT with the request's start and DONE on the edge after it
     if (range) begin
-      request_from = first;
-      request_to = clk_edges + 64;
+      request_from = written + WRITE_EDGE + 3;
+      request_to = request_from;
     end else if (data[31]) begin
-      request_from = clk_edges + 1512;
-      request_to = last + 1552;
+      request_from = written + 1512;
+      request_to = written + 1552;
     end else begin
-      request_from = clk_edges + 4536 / path_units;
-      request_to = last + 4536 / path_units + 30;
+      request_from = written + 4536 / path_units;
+      request_to = written + 4536 / path_units + 30;
     end
     status_expect(STATUS_DONE, request_from, request_to, 1, request_running);
     if (!range && bad_word_stored())
-      status_expect(STATUS_PARITY, first, request_to, 1, request_running);
+      status_expect(STATUS_PARITY, written + 1, request_to, 1, request_running);
 
     // an injected write-back sets PARITY at a fabric read that the bench does not time
     if (!range && model_inject)
-      status_expect(STATUS_PARITY, first, first, UNDECIDED, request_running);
+      status_expect(STATUS_PARITY, written + 1, written + 1, UNDECIDED, request_running);
   endtask
 
   // CORE_RESET abandons a running request, which then never sets DONE
@@ -752,34 +775,90 @@ module kx_chip_tb;
     request_running = 0;
   endfunction
 
+  // index of a clk rising edge at the present instant, whichever process sees it first
+  function automatic longint edge_now();
+    return (clk_rise_at == $realtime) ? clk_edges : clk_edges + 1;
+  endfunction
+
   // every write that reaches its 40th rising edge
+  longint write_base = 0;
+  realtime write_edge_at = 0;
+  realtime write_line_edge_at = 0;
+  int line_reset_judged = 0;
+  int core_reset_judged = 0;
+
   task automatic register_written(bit [6:0] address, bit [31:0] data);
-    longint first;
-    longint last;
-    first = clk_edges + WRITE_FIRST;
-    last = clk_edges + WRITE_LAST;
+    realtime rise;
+    rise = $realtime;
+    fork
+      register_taken(address, data, rise);
+    join_none
+  endtask
+
+  // Wait for the clk edge that takes the command toggle, so that an edge at
+  // the same instant as the 40th spi_sclk edge is never counted. LINE_RESET
+  // sets the transmitter to all ones on the register edge itself and
+  // CORE_RESET on the first line_clk edge after it, so both times are kept.
+  // The output just before each of those edges is kept too, and a check only
+  // counts as judged when it was not all ones there.
+  task automatic register_taken(bit [6:0] address, bit [31:0] data, realtime rise);
+    longint written;
+    longint irq_edge;
+    bit [32:0] previous;
+    do
+      @(posedge clk);
+    while ($realtime == rise);
+    written = edge_now() - 1;
+    write_base = written;
+    irq_edge = written + WRITE_EDGE + 1;
     case (address)
       ADDR_CTRL: begin
         model_inject = data[4];
         if (data[1]) begin
           model_init = 1'b1;
-          request_abandon(first, last);
+          request_abandon(irq_edge, irq_edge);
         end
       end
       ADDR_STATUS: begin
         for (int b = STATUS_DONE; b <= STATUS_ALIGN; b++)
           if (data[b])
-            status_expect(b, first, last, 0);
+            status_expect(b, irq_edge, irq_edge, 0);
         if (data[STATUS_PARITY])
-          parity_returns(first);
+          parity_returns(irq_edge);
       end
       ADDR_IRQ_EN:
         for (int b = STATUS_DONE; b <= STATUS_ALIGN; b++)
-          irq_expect(5 + b - STATUS_DONE, first, last, int'(data[b]));
+          irq_expect(5 + b - STATUS_DONE, irq_edge, irq_edge, int'(data[b]));
       ADDR_REQUEST:
-        request_written(data, first, last);
+        request_written(data, written);
       default: ;
     endcase
+    repeat (WRITE_EDGE - 2)
+      @(posedge clk);
+    #0.001;
+    previous = {out_fp, out_data};
+    @(posedge clk);
+    write_edge_at = $realtime;
+    if (address == ADDR_CTRL && data[0] && !test_mode)
+      idle_at_once("LINE_RESET on its register edge", previous, line_reset_judged);
+    #0.001;
+    previous = {out_fp, out_data};
+    do
+      @(posedge line_clk);
+    while ($realtime <= write_edge_at + 0.001);
+    write_line_edge_at = $realtime;
+    if (address == ADDR_CTRL && data[1] && !test_mode)
+      idle_at_once("CORE_RESET on the first line_clk edge after its register edge", previous, core_reset_judged);
+  endtask
+
+  task automatic idle_at_once(string what, bit [32:0] previous, inout int judged_count);
+    #0.001;
+    if (out_data !== 32'hFFFF_FFFF || out_fp !== 1'b0)
+      fail($sformatf("%s: out_data %08x out_fp %b, expected all ones and 0", what, out_data, out_fp));
+    else if (previous != {1'b0, 32'hFFFF_FFFF}) begin
+      judged_count++;
+      $display("%0.1f ns: %s: out_data %08x before, all ones after", $realtime, what, previous[31:0]);
+    end
   endtask
 
   // A STATUS read settles INIT and any sticky bit that the bench could not time
@@ -815,8 +894,10 @@ module kx_chip_tb;
   bit tail_wrong = 1'b0;
   realtime test_mode_rise = 0;
 
-  always @(posedge clk)
+  always @(posedge clk) begin
     clk_edges++;
+    clk_rise_at = $realtime;
+  end
 
   always @(negedge rst_n)
     irq_reset();
@@ -836,6 +917,32 @@ module kx_chip_tb;
   // the z check
   assign (weak0, weak1) spi_miso = miso_probe_on ? miso_probe_level : 1'bz;
 
+  // The pad turns off in the instant that spi_cs_n rises, so it is probed one time step later. The clk
+  // samples below leave out the steps of this probe.
+  localparam real MISO_PROBE_END = 0.003;
+  longint miso_releases = 0;
+
+  always @(posedge spi_cs_n) begin
+    bit floating;
+    bit follows_up;
+    bit follows_down;
+    #0.001;
+    floating = spi_miso === 1'bz;
+    miso_probe_on = 1'b1;
+    miso_probe_level = 1'b1;
+    #0.001;
+    follows_up = spi_miso === 1'b1;
+    miso_probe_level = 1'b0;
+    #0.001;
+    follows_down = spi_miso === 1'b0;
+    miso_probe_on = 1'b0;
+    miso_releases++;
+    if (!floating || !follows_up || !follows_down)
+      fail($sformatf("spi_miso still driven 1 ps after spi_cs_n rose: %s, %s a weak 1, %s a weak 0",
+                     probe_word(floating, "z", "not z"), probe_word(follows_up, "follows", "overrides"),
+                     probe_word(follows_down, "follows", "overrides")));
+  end
+
   always @(posedge test_mode)
     test_mode_rise = $realtime;
 
@@ -884,10 +991,10 @@ module kx_chip_tb;
       end
     end
 
-    // The interface gives no disable time, so the pad must be off at every sample after spi_cs_n rises.
-    // Each probe toggles the pin, and the workload run's activity gives the chip's power, so the pin is
-    // probed in the first cycles after spi_cs_n rises and then once every 512 cycles.
-    if (spi_cs_n === 1'b1 && $realtime > select_high_from) begin
+    // The pad must stay off at every sample while spi_cs_n is high. Each probe toggles the pin, and the
+    // workload run's activity gives the chip's power, so the pin is probed in the first cycles after
+    // spi_cs_n rises and then once every 512 cycles.
+    if (spi_cs_n === 1'b1 && $realtime > select_high_from + MISO_PROBE_END) begin
       floating = spi_miso === 1'bz;
       follows_up = 1'b1;
       follows_down = 1'b1;
@@ -918,9 +1025,12 @@ module kx_chip_tb;
   end
 
   realtime irq_fall;
+  longint irq_fall_edge;
 
-  always @(negedge irq_n)
+  always @(negedge irq_n) begin
     irq_fall = $realtime;
+    irq_fall_edge = edge_now();
+  end
 
   task automatic wait_irq(real limit_cycles, output bit seen);
     realtime deadline;
@@ -1025,6 +1135,9 @@ module kx_chip_tb;
     end
     ended = irq_fall;
     rows = (ended - started) / (ROW_CYCLES * clk_period);
+    if (range && irq_fall_edge - write_base != WRITE_EDGE + 3)
+      fail($sformatf("request %08x: RANGE shows on irq_n at clk edge %0d after the 40th spi_sclk edge, expected %0d",
+                     request_word(r), irq_fall_edge - write_base, WRITE_EDGE + 3));
 
     // check that the scan covered every slot
     if (!range && (ended - started) / clk_period < (r.disconnect ? 1512.0 : 4536.0 / path_units))
@@ -1161,7 +1274,7 @@ module kx_chip_tb;
       expect_register(ADDR_STATUS, 32'h7F, 32'h1 << STATUS_INIT, "STATUS after reset");
     end
     spi_read(ADDR_ID, value);
-    if (value[31:8] != 24'h4B5801 || value[3:0] < 1 || value[3:0] > 3 || value[7:4] != 0)
+    if (value[31:8] != 24'h4B5802 || value[3:0] < 1 || value[3:0] > 3 || value[7:4] != 0)
       fail($sformatf("ID reads %08x", value));
     else
       path_units = value[3:0];
@@ -1192,7 +1305,7 @@ module kx_chip_tb;
     egress_model.add_reset(longint'($floor(cycle_at(spi_last_rise))));
     table_model.clear();
     parity_inject = 1'b0;
-    idle_from = spi_last_rise + 60 * clk_period;
+    idle_from = write_line_edge_at;
     idle_to = NEVER;
 
     // release far enough ahead of the in_fp for the clear and the fill
@@ -1233,7 +1346,7 @@ module kx_chip_tb;
     spi_write(ADDR_CTRL, CTRL_LINE_RESET);
     lock_break(spi_last_rise);
     judged = 1'b1;
-    idle_from = spi_last_rise + 60 * clk_period;
+    idle_from = write_edge_at;
     idle_to = NEVER;
     lock_row = next_frame_row($realtime + 0.5 * ROW_CYCLES * clk_period, 0);
     fp_time = time_of_cycle(lock_row * ROW_CYCLES - CORE_LAG);
@@ -1257,6 +1370,12 @@ module kx_chip_tb;
     return {nibble_at(row_edge + 2 * column, port), nibble_at(row_edge + 2 * column + 1, port)};
   endfunction
 
+  // out_fp from the line clock before edge e to the second after it
+  function automatic bit [3:0] fp_around(longint e);
+    return {ring_fp[int'((e - 1) % RING)], ring_fp[int'(e % RING)], ring_fp[int'((e + 1) % RING)],
+            ring_fp[int'((e + 2) % RING)]};
+  endfunction
+
   // first edge from `from` on where a port starts an egress row: a nonzero
   // nibble, then the 36 zero nibbles of columns 0 to 17
   function automatic longint row_start_after(longint from, int port);
@@ -1316,8 +1435,15 @@ module kx_chip_tb;
       fail("irq_n was never judged");
     if (miso_cycles == 0)
       fail("spi_miso was never judged");
+    $display("%0.1f ns: spi_miso judged off at %0d rising edges of spi_cs_n", $realtime, miso_releases);
+    if (miso_releases == 0)
+      fail("spi_miso was never judged as spi_cs_n rose");
     if (test_name == "test_mode" && tail_cycles == 0)
       fail("out_data[31] was never judged in test mode");
+    if (test_name == "reset_line" && line_reset_judged == 0)
+      fail("out_data was never judged on the register edge of LINE_RESET");
+    if (test_name == "reset_core" && core_reset_judged == 0)
+      fail("out_data was never judged on the first line_clk edge after the register edge of CORE_RESET");
     $display("%0.1f ns: %0d rows checked, %0d errors", $realtime, rows_checked, errors);
     if (rows_checked == 0)
       fail("no egress row was checked");
@@ -1547,11 +1673,12 @@ module kx_chip_tb;
 
     // hold the line side in reset from the middle of a row
     spi_break_on_last = 1'b1;
-    spi_write_at(ADDR_CTRL, CTRL_LINE_RESET, 800);
+    // land the register edge on the zero columns of an egress row, where the switch to all ones shows
+    spi_write_at(ADDR_CTRL, CTRL_LINE_RESET, 60);
     reset_row = row_of_cycle(cycle_at(spi_last_rise));
     $display("%0.1f ns: LINE_RESET set in row %0d", $realtime, reset_row);
     lock_break(spi_last_rise);
-    idle_from = spi_last_rise + 60 * clk_period;
+    idle_from = write_edge_at;
     idle_to = NEVER;
     expect_register(ADDR_PORT_EN, '1, 32'hFF, "PORT_EN during LINE_RESET");
     expect_register(ADDR_STATUS, 32'h1 << STATUS_INIT, 32'h0, "STATUS.INIT during LINE_RESET");
@@ -1599,7 +1726,8 @@ module kx_chip_tb;
     wait_rows(3);
 
     // a request that the reset abandons
-    spi_write(ADDR_REQUEST, request_word(connect_request(5, 5, 5, 5)));
+    // time the request so that the CORE_RESET write after it ends on the zero columns of an egress row
+    spi_write_at(ADDR_REQUEST, request_word(connect_request(5, 5, 5, 5)), 712);
     started = spi_last_rise;
     spi_break_on_last = 1'b1;
     spi_write(ADDR_CTRL, CTRL_CORE_RESET);
@@ -1610,7 +1738,7 @@ module kx_chip_tb;
     lock_break(spi_last_rise);
     egress_model.add_reset(longint'($floor(cycle_at(spi_last_rise))));
     table_model.clear();
-    idle_from = spi_last_rise + 60 * clk_period;
+    idle_from = write_line_edge_at;
     idle_to = NEVER;
     expect_register(ADDR_STATUS, 32'h7, 32'h1 << STATUS_INIT, "STATUS during CORE_RESET");
     expect_register(ADDR_RESULT, '1, 32'h0, "RESULT during CORE_RESET");
@@ -1687,7 +1815,7 @@ module kx_chip_tb;
 
     // read cut in its data bits, then a read
     spi_transfer({1'b0, ADDR_ID, 40'h0}, 48, 30, received);
-    expect_register(ADDR_ID, 32'hFFFF_FFF0, 32'h4B58_0100, "ID after an aborted read");
+    expect_register(ADDR_ID, 32'hFFFF_FFF0, 32'h4B58_0200, "ID after an aborted read");
 
     // bits after the 40th are ignored
     spi_transfer({1'b1, ADDR_IRQ_EN, 32'h04, 8'hFF}, 48, -1, received);
@@ -1787,6 +1915,24 @@ module kx_chip_tb;
     expect_register(ADDR_STATUS, 32'h1E, 32'h1 << STATUS_REFUSED_BUSY, "STATUS after DONE alone was cleared");
     clear_status(32'h1 << STATUS_REFUSED_BUSY);
 
+    // the same refusal with REFUSED_BUSY enabled, so that irq_n times it
+    spi_write(ADDR_IRQ_EN, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_REFUSED_BUSY));
+    running = connect_request(2, 7, 1, 20);
+    spi_write(ADDR_REQUEST, request_word(running));
+    started = spi_last_rise;
+    spi_write(ADDR_REQUEST, request_word(refused));
+    wait_clocks(12);
+    if (irq_n != 1'b0)
+      fail("irq_n high with REFUSED_BUSY set and enabled");
+    clear_status(32'h1 << STATUS_REFUSED_BUSY);
+    wait_irq(3 * ROW_CYCLES, seen);
+    if (!seen)
+      fail("request beside a refused one did not end");
+    spi_read(ADDR_RESULT, value);
+    finish_request(running, started, irq_fall, value, result);
+    clear_status(32'h1 << STATUS_DONE);
+    spi_write(ADDR_IRQ_EN, 32'h1 << STATUS_DONE);
+
     // RESULT shows PENDING and the start slot while a request runs
     running = connect_request(5, 100, 2, 100);
     spi_write(ADDR_REQUEST, request_word(running));
@@ -2302,6 +2448,12 @@ module kx_chip_tb;
       wait_edge(row_edge + 2 * (STUFF_COLUMNS + 8));
       if (row_start_after(row_edge - 1, IDLE_PORT) != row_edge)
         fail("egress rows after the clk stall are not contiguous");
+
+      // out_fp marks both nibbles of column 0 of that row, which is output row 0
+      if (fp_around(row_edge) != 4'b0110)
+        fail($sformatf("clk stall: out_fp %b from the line clock before column 0 of output row 0, expected 0110",
+                       fp_around(row_edge)));
+
       kept[n] = -1;
       foreach (outputs[x]) begin
         seen = byte_at(row_edge, outputs[x], STUFF_COLUMNS + x);

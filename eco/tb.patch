diff --git a/tb/tcpa_tb.sv b/tb/tcpa_tb.sv
index c7ccbcb..c2d974c 100644
--- a/tb/tcpa_tb.sv
+++ b/tb/tcpa_tb.sv
@@ -7,6 +7,7 @@ module tcpa_tb;
   localparam logic [11:0] CTRL = 12'h010;
   localparam logic [11:0] STATUS = 12'h014;
   localparam logic [11:0] PE_MASK = 12'h018;
+  localparam logic [11:0] STREAM_STALLS = 12'h01C;
   localparam logic [11:0] XBAR_SEL0 = 12'h020;
   localparam logic [11:0] XBAR_SEL1 = 12'h024;
   localparam logic [11:0] AG_BASE = 12'h040;
@@ -375,6 +376,46 @@ module tcpa_tb;
     m_axis_tready <= !out_hold && !(out_gaps != 0 && out_random[2:0] < 3'(out_gaps));
   end
 
+  // stream stall reference
+
+  // The core carries out each access at an edge inside the crossing, which the ports do not show, so
+  // each field is known as a range. The low end counts only the edges that follow the last clear for
+  // certain, the high end every edge that may.
+  localparam int STALL_LIMIT = 32'hFFFF;
+  int stall_low [0:1] = '{0, 0};
+  int stall_high [0:1] = '{0, 0};
+  int stall_total [0:1] = '{0, 0};
+  int counted_edges = 0;
+  int core_edges = 0;
+
+  function automatic int stall_step(input int value);
+    return (value < STALL_LIMIT) ? value + 1 : STALL_LIMIT;
+  endfunction
+
+  // nothing counts until the third edge after rst_n rises, behind the reset synchronizer
+  always @(posedge clk or negedge rst_n) begin : stall_monitor
+    logic stalled [0:1];
+    if (!rst_n) begin
+      core_edges = 0;
+      stall_low = '{0, 0};
+      stall_high = '{0, 0};
+    end else begin
+      if (core_edges < 3)
+        core_edges = core_edges + 1;
+      stalled[0] = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0;
+      stalled[1] = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
+      if (core_edges == 3) begin
+        counted_edges = counted_edges + 1;
+        for (int f = 0; f < 2; f++)
+          if (stalled[f]) begin
+            stall_total[f] = stall_total[f] + 1;
+            stall_low[f] = stall_step(stall_low[f]);
+            stall_high[f] = stall_step(stall_high[f]);
+          end
+      end
+    end
+  end
+
   // ahb master, with the bus multiplexer of the other slaves
 
   logic bus_dp_ours = 1'b0;
@@ -576,6 +617,34 @@ module tcpa_tb;
     end
   endtask
 
+  task automatic stalls_compare(input string what, input logic [31:0] data, input int low [0:1]);
+    int value;
+    string field;
+    for (int f = 0; f < 2; f++) begin
+      value = int'(data[16 * f +: 16]);
+      if (f == 0)
+        field = "input_stalls";
+      else
+        field = "result_stalls";
+      if (value < low[f] || value > stall_high[f])
+        fail($sformatf("%s: STREAM_STALLS %s is %0d, expected %0d to %0d", what, field, value, low[f],
+                       stall_high[f]));
+    end
+  endtask
+
+  task automatic stalls_check(input string what, output logic [31:0] data);
+    int low [0:1];
+    low = stall_low;
+    ahb_read(STREAM_STALLS, data);
+    stalls_compare(what, data, low);
+  endtask
+
+  task automatic stalls_clear(input logic [31:0] data);
+    stall_high = '{0, 0};
+    ahb_write(STREAM_STALLS, data);
+    stall_low = '{0, 0};
+  endtask
+
   // common steps
 
   task automatic wait_in_accepted(input int count);
@@ -1860,6 +1929,109 @@ module tcpa_tb;
       fail($sformatf("%0d result beats, expected one block", out_count));
   endtask
 
+  // stream stall counters
+
+  // returns once both streams have been refused at each of the last 64 edges
+  task automatic wait_both_stalled;
+    int run;
+    int last [0:1];
+    int limit;
+    run = 0;
+    limit = cycle + 20000;
+    while (run < 64) begin
+      last = stall_total;
+      @(negedge clk);
+      run = (stall_total[0] != last[0] && stall_total[1] != last[1]) ? run + 1 : 0;
+      if (cycle > limit)
+        fail("the two streams were never refused together for 64 edges");
+    end
+  endtask
+
+  task automatic test_stream_stalls;
+    logic [31:0] stalls;
+    int start_total [0:1];
+    int start_edges;
+    int limit;
+    int input_delta;
+    int result_delta;
+    power_up();
+    in_generated = 1'b1;
+    in_gaps = 0;
+    out_gaps = 0;
+    out_mode = OUT_GENERATED;
+    out_hub_block = 0;
+
+    // result stream not ready, nothing offered on either stream
+    out_hold = 1'b1;
+    clk_cycles(100);
+    stalls_check("idle", stalls);
+
+    // a block offered while stopped and its results held for 300 edges
+    configure_pass_through();
+    in_total = 256;
+    clk_cycles(40);
+    start_array();
+    wait_in_accepted(256);
+    limit = cycle + 2000;
+    while (m_axis_tvalid !== 1'b1) begin
+      @(negedge clk);
+      if (cycle > limit)
+        fail("no result beat offered after one block");
+    end
+    repeat (300) @(negedge clk);
+    out_hold = 1'b0;
+    wait_out_count(256);
+    clk_cycles(20);
+    stalls_check("one block held", stalls);
+    $display("STREAM_STALLS after one held block: input %0d, result %0d", stalls[15:0], stalls[31:16]);
+    if (stall_low[0] != stall_high[0] || stall_low[1] != stall_high[1] || stalls[31:16] < 16'd300)
+      fail("the held block did not give an exact count");
+
+    // clear in a quiet cycle
+    stalls_clear(32'hFFFF_FFFF);
+    stalls_check("cleared", stalls);
+
+    // Results held and the input backed up behind them, both refused at every edge. A read
+    // is taken while counting, then both fields run into the limit and stay there.
+    out_hold = 1'b1;
+    in_total = in_total + 8 * 256;
+    wait_both_stalled();
+    stalls_check("while counting", stalls);
+    limit = cycle + 70000;
+    while (stall_low[0] < STALL_LIMIT || stall_low[1] < STALL_LIMIT) begin
+      clk_cycles(1000);
+      if (cycle > limit)
+        fail("stall counts never reached the limit");
+    end
+    clk_cycles(100);
+    stalls_check("saturated", stalls);
+    clk_cycles(100);
+    stalls_check("saturated, 100 edges on", stalls);
+
+    // The clear meets a counted edge in both fields, which are refused at every edge of its
+    // transfer. Whatever that edge is, the two fields then differ by exactly the difference of
+    // the edges counted since just before the transfer.
+    start_total = stall_total;
+    start_edges = counted_edges;
+    stalls_clear(32'h0);
+    repeat (20) @(negedge clk);
+    if (stall_total[0] - start_total[0] != counted_edges - start_edges ||
+        stall_total[1] - start_total[1] != counted_edges - start_edges)
+      fail("the streams were not refused at every edge of the clear");
+    out_hold = 1'b0;
+    wait_out_count(9 * 256);
+    wait_in_accepted(9 * 256);
+    clk_cycles(50);
+    stalls_check("clear at a counted edge", stalls);
+    input_delta = stall_total[0] - start_total[0];
+    result_delta = stall_total[1] - start_total[1];
+    $display("STREAM_STALLS after a clear at a counted edge: input %0d, result %0d (%0d and %0d counted from just before the clear)",
+             stalls[15:0], stalls[31:16], input_delta, result_delta);
+    if (int'(stalls[15:0]) - int'(stalls[31:16]) != input_delta - result_delta)
+      fail($sformatf("after a clear at a counted edge the fields differ by %0d, expected %0d",
+                     int'(stalls[15:0]) - int'(stalls[31:16]), input_delta - result_delta));
+  endtask
+
   // resets
 
   // core reset cut into a write and into a read at the given delay
@@ -1905,6 +2077,7 @@ module tcpa_tb;
   endtask
 
   task automatic check_reset_values;
+    logic [31:0] stalls;
     ahb_check(CTRL, 32'h0, 32'h1);
     ahb_check(STATUS, 32'h0, 32'h0FFF_0007);
     ahb_check(PE_MASK, 32'h0, 32'hFFF);
@@ -1914,11 +2087,13 @@ module tcpa_tb;
       ahb_check(AG_BASE + 12'(8 * b), 32'h0000_0100, 32'h007F_7F7F);
       ahb_check(AG_COUNT + 12'(8 * b), 32'h0000_007F, 32'h0000_7F7F);
     end
+    stalls_check("reset value", stalls);
   endtask
 
   task automatic test_reset_core;
     logic error;
     logic [31:0] status;
+    logic [31:0] stalls;
     int accepted_at_reset;
     int blocks_before;
     int resync;
@@ -1942,6 +2117,8 @@ module tcpa_tb;
     ahb_write_error(PE_MASK, 32'h123);
     ahb_read_error(XBAR_SEL0);
     ahb_write_error(CONFIG_WINDOW, HALT);
+    ahb_read_error(STREAM_STALLS);
+    ahb_write_error(STREAM_STALLS, 32'h0);
     clk_cycles(10);
     if (in_accepted != accepted_at_reset)
       fail("input beats were accepted while the core domain was in reset");
@@ -1983,6 +2160,31 @@ module tcpa_tb;
     ahb_write(STATUS, 32'h4);
     ahb_check(STATUS, 32'h1, 32'h7);
 
+    // second reset in mid-traffic, with STREAM_STALLS read in the first hclk cycle after it
+    clk_cycles(200);
+    stalls_check("before the second core reset", stalls);
+    $display("STREAM_STALLS before the second core reset: input %0d, result %0d", stalls[15:0], stalls[31:16]);
+    if (stalls[31:16] == 16'h0)
+      fail("no result stalls before the second core reset");
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    clk_cycles(10);
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    rst_n = 1'b1;
+    @(posedge hclk);
+    xfer_count = 0;
+    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS, '0, 0);
+    begin
+      bit cut;
+      xfer_run(1'b1, cut);
+    end
+    if (!xfer_error[0])
+      fail("STREAM_STALLS read in the first cycle after a core reset answered OKAY before HSTATUS[0] rose");
+    wait_core_ready();
+    stalls_check("after the second core reset", stalls);
+    $display("STREAM_STALLS after the second core reset: input %0d, result %0d", stalls[15:0], stalls[31:16]);
+
     // step the reset across the cycles of a write and of a read
     ahb_write(CTRL, 32'h0);
     for (int step = 0; step < 48; step++)
@@ -2041,6 +2243,8 @@ module tcpa_tb;
     logic [31:0] data;
     bit cut;
     int results_before;
+    int stalls_before [0:1];
+    int low [0:1];
     power_up();
     in_generated = 1'b1;
     in_total = UNLIMITED;
@@ -2098,6 +2302,29 @@ module tcpa_tb;
     ahb_check(XBAR_SEL0, 32'h76FF_FFFF, 32'hFFFF_FFFF);
     ahb_check(HSTATUS, 32'h1, 32'h1);
 
+    // second reset in mid-traffic, with STREAM_STALLS read in the first cycle after it; both fields
+    // must take in the stalls of the reset
+    stalls_check("before the second ahb reset", data);
+    @(posedge hclk);
+    #(hclk_period * 0.4);
+    hresetn = 1'b0;
+    stalls_before = stall_total;
+    clk_cycles(200);
+    if (stall_total[0] == stalls_before[0] || stall_total[1] == stalls_before[1])
+      fail("a stream was never refused during the ahb reset");
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    hclk_cycles(2);
+    low = stall_low;
+    xfer_count = 0;
+    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS, '0, 0);
+    xfer_run(1'b1, cut);
+    if (xfer_error[0])
+      fail("STREAM_STALLS read in the first cycle after an ahb reset answered ERROR");
+    stalls_compare("first read after the ahb reset", xfer_rdata[0], low);
+    $display("STREAM_STALLS after the ahb reset: input %0d, result %0d", xfer_rdata[0][15:0], xfer_rdata[0][31:16]);
+
     // step the reset across the cycles of a write and of a read, with the streams running
     for (int step = 0; step < 48; step++)
       cut_ahb_access(2.9 * step);
@@ -2117,6 +2344,7 @@ module tcpa_tb;
   task automatic test_ahb;
     logic [31:0] data;
     bit cut;
+    int low [0:1];
     power_up();
     in_generated = 1'b1;
     out_mode = OUT_GENERATED;
@@ -2177,7 +2405,7 @@ module tcpa_tb;
         0: hole = 12'h004;
         1: hole = 12'h008;
         2: hole = 12'h00C;
-        3: hole = 12'h01C;
+        3: hole = 12'h030;
         4: hole = 12'h028;
         5: hole = 12'h03C;
         6: hole = 12'h080;
@@ -2192,6 +2420,33 @@ module tcpa_tb;
     end
     ahb_check(PE_MASK, 32'h123, 32'hFFF);
 
+    // STREAM_STALLS: a beat offered while stopped, then transfers that must end with ERROR and
+    // leave the count
+    in_total = 1;
+    clk_cycles(30);
+    stalls_check("one beat refused while stopped", data);
+    low = stall_low;
+    xfer_count = 0;
+    xfer_add(1'b1, NONSEQ, 1'b1, 3'd0, STREAM_STALLS, 32'h0, 0);
+    xfer_add(1'b1, NONSEQ, 1'b1, 3'd1, STREAM_STALLS, 32'h0, 0);
+    xfer_add(1'b1, NONSEQ, 1'b1, WORD, STREAM_STALLS + 12'd1, 32'h0, 0);
+    xfer_add(1'b1, NONSEQ, 1'b1, WORD, STREAM_STALLS + 12'd2, 32'h0, 0);
+    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS + 12'd3, '0, 0);
+    xfer_add(1'b1, NONSEQ, 1'b0, 3'd3, STREAM_STALLS, '0, 0);
+    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS, '0, 0);
+    xfer_run(1'b0, cut);
+    for (int i = 0; i < xfer_count - 1; i++)
+      if (!xfer_error[i])
+        fail($sformatf("STREAM_STALLS error case %0d (address %03h, size %0d) answered OKAY", i, xfer_addr[i],
+                       xfer_size[i]));
+    if (xfer_error[xfer_count - 1])
+      fail("STREAM_STALLS read after the error cases answered ERROR");
+    stalls_compare("after the error cases", xfer_rdata[xfer_count - 1], low);
+    if (xfer_rdata[xfer_count - 1][15:0] == 16'h0)
+      fail("STREAM_STALLS counted no refused input beat");
+    stalls_clear(32'h89AB_CDEF);
+    stalls_check("cleared", data);
+
     // INCR4 of register writes, then read back as a burst with a BUSY inside
     xfer_count = 0;
     xfer_add(1'b1, NONSEQ, 1'b1, WORD, AG_BASE, 32'h0005_0403, 0);
@@ -2279,6 +2534,8 @@ module tcpa_tb;
     ahb_write_error(AG_COUNT + 12'h030, 32'h0);
     ahb_write_error(CONFIG_WINDOW, HALT);
     ahb_write_error(PE_CTRL, 32'h1);
+    stalls_clear(32'h0);
+    stalls_check("cleared while running", data);
     ahb_check(XBAR_SEL0, 32'h76FF_FFFF, 32'hFFFF_FFFF);
     ahb_check(XBAR_SEL1, 32'h98, 32'hFF);
     ahb_write(PE_MASK, 32'h0000_0321);
@@ -2338,8 +2595,10 @@ module tcpa_tb;
       test_reset_ahb();
     else if (test_name == "ahb")
       test_ahb();
-    else if (test_name == "stalls")
+    else if (test_name == "stalls") begin
       run_case("stalls", 3, 3, 1'b0);
+      test_stream_stalls();
+    end
     else if (test_name == "startstop")
       run_case("startstop", 0, 0, 1'b0);
     else if (test_name == "isa")

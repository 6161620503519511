diff --git a/rtl/tcpa_ahb_slave.sv b/rtl/tcpa_ahb_slave.sv
index 7afa0c8..238160e 100644
--- a/rtl/tcpa_ahb_slave.sv
+++ b/rtl/tcpa_ahb_slave.sv
@@ -69,6 +69,7 @@ module tcpa_ahb_slave (
     is_core_register = (haddr[11:2] == 10'h004)
                      | (haddr[11:2] == 10'h005)
                      | (haddr[11:2] == 10'h006)
+                     | (haddr[11:2] == 10'h007)
                      | (haddr[11:2] == 10'h008)
                      | (haddr[11:2] == 10'h009)
                      | (haddr[11:6] == 6'h01);
diff --git a/rtl/tcpa_regs.sv b/rtl/tcpa_regs.sv
index 4602aba..8d84f2f 100644
--- a/rtl/tcpa_regs.sv
+++ b/rtl/tcpa_regs.sv
@@ -14,6 +14,8 @@ module tcpa_regs (
   input  logic            block_active,
   input  logic            frame_error_set,
   input  logic [11:0]     status_halt,
+  input  logic            input_stall,
+  input  logic            result_stall,
 
   output logic            ctl_run,
   output logic            ctl_clear,
@@ -62,6 +64,7 @@ module tcpa_regs (
   logic select_mask;
   logic select_xbar0;
   logic select_xbar1;
+  logic select_stalls;
   logic select_ag;
   logic select_window;
   logic [2:0] ag_index;
@@ -78,6 +81,7 @@ module tcpa_regs (
     select_mask = req_address == 10'h006;
     select_xbar0 = req_address == 10'h008;
     select_xbar1 = req_address == 10'h009;
+    select_stalls = req_address == 10'h007;
     select_ag = req_address[11:6] == 6'h01;
     select_window = req_address[11:8] == 4'h8;
     ag_index = req_address[5:3];
@@ -136,6 +140,36 @@ module tcpa_regs (
     end
   end
 
+  // stream stall counters
+  // a clear and a counted cycle at one edge leave the count at 1, so no refused beat is lost
+  logic clear_stalls;
+  logic [15:0] input_stalls;
+  logic [15:0] result_stalls;
+
+  always_comb begin
+    clear_stalls = write_ok & select_stalls;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      input_stalls <= 16'h0000;
+    end else if (clear_stalls) begin
+      input_stalls <= {15'h0000, input_stall};
+    end else if (input_stall && input_stalls != 16'hFFFF) begin
+      input_stalls <= input_stalls + 16'h0001;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_stalls <= 16'h0000;
+    end else if (clear_stalls) begin
+      result_stalls <= {15'h0000, result_stall};
+    end else if (result_stall && result_stalls != 16'hFFFF) begin
+      result_stalls <= result_stalls + 16'h0001;
+    end
+  end
+
   // configuration registers
   logic [11:0] pe_mask;
 
@@ -212,6 +246,9 @@ module tcpa_regs (
     if (select_xbar1) begin
       read_data[7:0] = xbar_select[39:32];
     end
+    if (select_stalls) begin
+      read_data = {result_stalls, input_stalls};
+    end
     if (select_ag && !req_address[2]) begin
       read_data[6:0] = ag_base[ag_index];
       read_data[14:8] = ag_stride0[ag_index];
diff --git a/rtl/tcpa_top.sv b/rtl/tcpa_top.sv
index 176508d..1cd651b 100644
--- a/rtl/tcpa_top.sv
+++ b/rtl/tcpa_top.sv
@@ -106,6 +106,15 @@ module tcpa_top (
   logic [7:0][6:0] ag_count0;
   logic [7:0][6:0] ag_count1;
 
+  // refused beats on both streams
+  logic input_stall;
+  logic result_stall;
+
+  always_comb begin
+    input_stall = s_axis_tvalid & ~s_axis_tready;
+    result_stall = m_axis_tvalid & ~m_axis_tready;
+  end
+
   tcpa_regs u_regs (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -120,6 +129,8 @@ module tcpa_top (
     .block_active    (block_active),
     .frame_error_set (frame_error),
     .status_halt     (status_halt),
+    .input_stall     (input_stall),
+    .result_stall    (result_stall),
     .ctl_run         (ctl_run),
     .ctl_clear       (ctl_clear),
     .spine_run       (spine_run),

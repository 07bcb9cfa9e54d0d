diff -ru a/rtl/rtmr.sv b/rtl/rtmr.sv
--- a/rtl/rtmr.sv
+++ b/rtl/rtmr.sv
@@ -102,7 +102,7 @@
   logic              request_toggle;
   logic              request_write;
   logic [9:0]        request_address;
-  logic [11:0]       request_data;
+  logic [13:0]       request_data;
   logic              response_toggle;
   logic              response_error;
   logic [31:0]       response_data;
@@ -232,7 +232,7 @@
     .s_axi_awaddr    (s_axi_awaddr[11:2]),
     .s_axi_wvalid    (s_axi_wvalid),
     .s_axi_wready    (s_axi_wready),
-    .s_axi_wdata     (s_axi_wdata[11:0]),
+    .s_axi_wdata     (s_axi_wdata[13:0]),
     .s_axi_bvalid    (s_axi_bvalid),
     .s_axi_bready    (s_axi_bready),
     .s_axi_bresp     (s_axi_bresp),
diff -ru a/rtl/rtmr_axi_slave.sv b/rtl/rtmr_axi_slave.sv
--- a/rtl/rtmr_axi_slave.sv
+++ b/rtl/rtmr_axi_slave.sv
@@ -10,7 +10,7 @@
   input  logic [11:2] s_axi_awaddr,
   input  logic        s_axi_wvalid,
   output logic        s_axi_wready,
-  input  logic [11:0] s_axi_wdata,
+  input  logic [13:0] s_axi_wdata,
   output logic        s_axi_bvalid,
   input  logic        s_axi_bready,
   output logic [1:0]  s_axi_bresp,
@@ -25,7 +25,7 @@
   output logic        request_toggle,
   output logic        request_write,
   output logic [9:0]  request_address,
-  output logic [11:0] request_data,
+  output logic [13:0] request_data,
   input  logic        response_toggle,
   input  logic        response_error,
   input  logic [31:0] response_data
diff -ru a/rtl/rtmr_regs.sv b/rtl/rtmr_regs.sv
--- a/rtl/rtmr_regs.sv
+++ b/rtl/rtmr_regs.sv
@@ -8,7 +8,7 @@
   input  logic            request_toggle,
   input  logic            request_write,
   input  logic [9:0]      request_address,
-  input  logic [11:0]     request_data,
+  input  logic [13:0]     request_data,
   output logic            response_toggle,
   output logic            response_error,
   output logic [31:0]     response_data,
@@ -45,7 +45,10 @@
   logic                 mapped;
   logic [31:0]          read_value;
 
-  logic [11:0]          events;
+  logic [13:0]          events;
+  logic [1:0]           group_aligned_last;
+  logic [1:0]           realigned;
+  logic                 map_refused;
   logic [31:0]          counter [16];
 
   logic [15:0]          block_number [4];
@@ -83,7 +86,7 @@
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_LANE_MAP:   read_value = {30'd0, lane_map};
       ADDR_STATUS:     read_value = {26'd0, group_aligned, locked};
-      ADDR_EVENTS:     read_value = {20'd0, events};
+      ADDR_EVENTS:     read_value = {18'd0, events};
       ADDR_LOG_POP:    read_value = log_head;
       ADDR_LOG_STATUS: read_value = {23'd0, log_overflow, 3'd0, log_count};
       default: begin
@@ -113,7 +116,7 @@
     if (rst) begin
       response_error <= 1'b1;
     end else if (access) begin
-      response_error <= !mapped;
+      response_error <= !mapped || map_refused;
     end
   end
 
@@ -124,6 +127,9 @@
   end
 
   // Store the lane map
+  // A write of 3 stores nothing and answers SLVERR.
+  assign map_refused = write && request_address == ADDR_LANE_MAP && request_data[1:0] == 2'd3;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       lane_map       <= 2'd0;
@@ -137,15 +143,26 @@
     end
   end
 
+  // Find the cycle in which each group becomes aligned
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      group_aligned_last <= '0;
+    end else begin
+      group_aligned_last <= group_aligned;
+    end
+  end
+
+  assign realigned = group_aligned & ~group_aligned_last;
+
   // Set and clear events, set winning
   always_ff @(posedge clk) begin
     if (rst) begin
       events <= '0;
     end else begin
       if (write && request_address == ADDR_EVENTS) begin
-        events <= (events & ~request_data[11:0]) | {flush, deskew_overflow, fifo_overflow};
+        events <= (events & ~request_data) | {realigned, flush, deskew_overflow, fifo_overflow};
       end else begin
-        events <= events | {flush, deskew_overflow, fifo_overflow};
+        events <= events | {realigned, flush, deskew_overflow, fifo_overflow};
       end
     end
   end

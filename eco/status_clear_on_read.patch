diff -ruN a/rtl/vcat_regport.sv b/rtl/vcat_regport.sv
--- a/rtl/vcat_regport.sv
+++ b/rtl/vcat_regport.sv
@@ -19,7 +19,10 @@
   output logic [15:0] request_address,
   output logic [31:0] request_wdata,
   input  logic        response_valid,
-  input  logic [31:0] response_data
+  input  logic [31:0] response_data,
+
+  // STATUS_CONTROL
+  output logic        clear_on_read
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5643_4154;
@@ -74,13 +77,15 @@
     end
   end
 
-  // ID and SCRATCH, every other local address reads zero
+  // ID, SCRATCH and STATUS_CONTROL, every other local address reads zero
   always_comb begin
     local_data = '0;
     if (request_address == 16'h0000) begin
       local_data = ID_VALUE;
     end else if (request_address == 16'h0001) begin
       local_data = scratch;
+    end else if (request_address == 16'h0005) begin
+      local_data = {31'd0, clear_on_read};
     end
   end
 
@@ -98,6 +103,7 @@
       request_address <= '0;
       request_wdata   <= '0;
       scratch         <= '0;
+      clear_on_read   <= 1'b0;
       reg_ack         <= 1'b0;
       reg_rdata       <= '0;
     end else begin
@@ -120,6 +126,9 @@
             if (request_write && request_address == 16'h0001) begin
               scratch <= request_wdata;
             end
+            if (request_write && request_address == 16'h0005) begin
+              clear_on_read <= request_wdata[0];
+            end
             reg_rdata <= request_write ? 32'd0 : local_data;
             reg_ack   <= 1'b1;
             state     <= DONE;
diff -ruN a/rtl/vcat_status.sv b/rtl/vcat_status.sv
--- a/rtl/vcat_status.sv
+++ b/rtl/vcat_status.sv
@@ -7,6 +7,7 @@
   input  logic                    core_clk,
   input  logic                    rst_n,
   input  logic                    scan_en,
+  input  logic                    clear_on_read,
 
   // Register access
   input  logic                    request_valid,
@@ -35,7 +36,9 @@
 
   // Each counter loads through its own clock gate, which saves the hold
   // multiplexer on every bit. A clear wins over an increment in the same
-  // cycle, and a saturated counter is not clocked by its events.
+  // cycle, and a saturated counter is not clocked by its events. A read
+  // clear keeps an event of its own cycle, so that no event is lost
+  // between two reads, while a write clear leaves zero.
   for (genvar p = 0; p < 4; p++) begin : g_port
     for (genvar k = 0; k < NUM_STATUS; k++) begin : g_counter
       logic        clear;
@@ -43,7 +46,7 @@
       logic        counter_clk;
       logic [31:0] count;
 
-      assign clear = select & request_write & (port == p) & (index == k);
+      assign clear = select & (request_write | clear_on_read) & (port == p) & (index == k);
       assign load  = clear | (status_pulse[NUM_STATUS*p+k] & ~&count);
 
       vcat_clock_gate u_gate (
@@ -57,7 +60,7 @@
         if (!rst_n) begin
           count <= '0;
         end else if (clear) begin
-          count <= '0;
+          count <= {31'd0, status_pulse[NUM_STATUS*p+k] & !request_write};
         end else begin
           count <= count + 32'd1;
         end
diff -ruN a/rtl/vcat_top.sv b/rtl/vcat_top.sv
--- a/rtl/vcat_top.sv
+++ b/rtl/vcat_top.sv
@@ -99,6 +99,7 @@
   logic [31:0]             request_wdata;
   logic                    response_valid;
   logic [31:0]             response_data;
+  logic                    clear_on_read;
 
   // Unit responses
   logic                    control_response_valid;
@@ -211,13 +212,15 @@
     .request_address (request_address),
     .request_wdata   (request_wdata),
     .response_valid  (response_valid),
-    .response_data   (response_data)
+    .response_data   (response_data),
+    .clear_on_read   (clear_on_read)
   );
 
   vcat_status u_status (
     .core_clk        (core_clk),
     .rst_n           (status_rst_n),
     .scan_en         (scan_en),
+    .clear_on_read   (clear_on_read),
     .request_valid   (g_region[0].g_forward.forward_valid),
     .request_write   (g_region[0].g_forward.forward_write),
     .request_address (g_region[0].g_forward.forward_address),

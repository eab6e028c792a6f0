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
diff -ruN a/tb/run_status_unit.sh b/tb/run_status_unit.sh
--- a/tb/run_status_unit.sh
+++ b/tb/run_status_unit.sh
@@ -0,0 +1,53 @@
+#!/bin/bash
+# ============================================================================
+# run_status_unit.sh : build and run the status counter unit test
+# ============================================================================
+# Usage: run_status_unit.sh RTL_DIR BUILD_DIR [VERILATOR_ARGUMENTS...]
+# Give +define+RELEASE_1_0 to build against the release 1.0 counters.
+set -u
+
+if [ $# -lt 2 ]; then
+  echo "usage: $0 RTL_DIR BUILD_DIR [VERILATOR_ARGUMENTS...]" >&2
+  exit 2
+fi
+rtl_dir=$(cd "$1" && pwd) || exit 2
+build_dir=$2
+shift 2
+
+tb_dir=$(cd "$(dirname "$0")" && pwd)
+cell_model=${CELL_MODEL:-$tb_dir/../tests/scan_shift/sg13g2_slgcp_1.v}
+
+for file in "$rtl_dir/vcat_pkg.sv" "$rtl_dir/vcat_clock_gate.sv" "$rtl_dir/vcat_status.sv" \
+            "$cell_model" "$tb_dir/vcat_status_tb.sv"; do
+  if [ ! -f "$file" ]; then
+    echo "STATUS-UNIT FAIL missing $file"
+    exit 1
+  fi
+done
+
+mkdir -p "$build_dir"
+log=$build_dir/status_unit.log
+
+# Build
+if ! verilator --binary --timing -Wno-fatal --top-module vcat_status_tb -j 3 \
+       --Mdir "$build_dir/obj" -o vcat_status_tb "$@" \
+       "$cell_model" "$rtl_dir/vcat_pkg.sv" "$rtl_dir/vcat_clock_gate.sv" \
+       "$rtl_dir/vcat_status.sv" "$tb_dir/vcat_status_tb.sv" > "$build_dir/build.log" 2>&1; then
+  tail -20 "$build_dir/build.log"
+  echo "STATUS-UNIT FAIL build error"
+  exit 1
+fi
+
+# Run
+"$build_dir/obj/vcat_status_tb" > "$log" 2>&1
+status=$?
+cat "$log"
+
+if grep -q "FAIL" "$log"; then
+  exit 1
+fi
+if [ $status -ne 0 ] || ! grep -q "^STATUS-UNIT PASS" "$log"; then
+  echo "STATUS-UNIT FAIL no pass line (exit $status)"
+  exit 1
+fi
+exit 0
diff -ruN a/tb/vcat_status_tb.sv b/tb/vcat_status_tb.sv
--- a/tb/vcat_status_tb.sv
+++ b/tb/vcat_status_tb.sv
@@ -0,0 +1,350 @@
+// ============================================================================
+// vcat_status_tb.sv : unit test of the status counters
+// ============================================================================
+module vcat_status_tb;
+  import vcat_pkg::*;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int        PORTS    = 4;
+  localparam bit [15:0] COUNTERS = 16'h0100;
+  localparam bit [31:0] FULL     = 32'hFFFF_FFFF;
+
+  // ==========================================================================
+  // Design
+  // ==========================================================================
+  logic                    core_clk = 1'b0;
+  logic                    rst_n;
+  logic                    clear_on_read;
+  logic                    request_valid;
+  logic                    request_write;
+  logic [15:0]             request_address;
+  logic                    response_valid;
+  logic [31:0]             response_data;
+  logic [4*NUM_STATUS-1:0] status_pulse;
+
+  // Release 1.0 has no clear_on_read input. Its build leaves the connection
+  // out, so the same checks show where it differs.
+  vcat_status dut (
+    .core_clk        (core_clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+`ifndef RELEASE_1_0
+    .clear_on_read   (clear_on_read),
+`endif
+    .request_valid   (request_valid),
+    .request_write   (request_write),
+    .request_address (request_address),
+    .response_valid  (response_valid),
+    .response_data   (response_data),
+    .status_pulse    (status_pulse)
+  );
+
+  always #5 core_clk = ~core_clk;
+
+  logic [31:0] actual [PORTS][NUM_STATUS];
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_port
+    for (genvar k = 0; k < NUM_STATUS; k++) begin : g_counter
+      assign actual[p][k] = dut.g_port[p].g_counter[k].count;
+    end
+  end
+
+  // ==========================================================================
+  // Reference model
+  // ==========================================================================
+  // Inputs change on the falling edge, and the model takes them on the
+  // rising edge as the design does.
+  logic [31:0] model [PORTS][NUM_STATUS];
+  bit          read_pending;
+  bit [31:0]   read_expected;
+  bit [15:0]   read_address;
+  int          responses_due;
+  int          error_count = 0;
+  int          reads_checked = 0;
+  int          cycles = 0;
+
+  function automatic void fail(string message);
+    error_count++;
+    if (error_count <= 30) $display("ERROR %0.1f ns: %s", $realtime, message);
+  endfunction
+
+  function automatic bit in_map(bit [15:0] address);
+    return address >= COUNTERS && address < COUNTERS + 16'h40;
+  endfunction
+
+  function automatic bit [31:0] value_at(bit [15:0] address);
+    if (!in_map(address) || address[3:0] >= 4'(NUM_STATUS)) return 32'h0;
+    return model[address[5:4]][address[3:0]];
+  endfunction
+
+  bit hit;
+  bit event_here;
+
+  always @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      foreach (model[p, k]) model[p][k] = '0;
+    end else begin
+      if (request_valid && in_map(request_address)) begin
+        responses_due++;
+        if (!request_write) begin
+          if (read_pending) fail($sformatf("read of %04h not answered before the next one", read_address));
+          read_pending  = 1'b1;
+          read_expected = value_at(request_address);
+          read_address  = request_address;
+        end
+      end
+      foreach (model[p, k]) begin
+        hit = request_valid && in_map(request_address) &&
+              request_address[5:4] == 2'(p) && request_address[3:0] == 4'(k);
+        event_here = status_pulse[NUM_STATUS * p + k];
+        if (hit && request_write)
+          model[p][k] = '0;
+        else if (hit && clear_on_read)
+          model[p][k] = 32'(event_here);
+        else if (event_here && model[p][k] != FULL)
+          model[p][k] = model[p][k] + 32'd1;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Checks on every falling edge
+  // ==========================================================================
+  always @(negedge core_clk) begin
+    cycles++;
+    if (rst_n) begin
+      // A counter that differs is reported once and then followed from its
+      // new value, so each later step is judged on its own.
+      foreach (model[p, k])
+        if (actual[p][k] !== model[p][k]) begin
+          fail($sformatf("port %0d counter %0d is %08h, expected %08h", p, k, actual[p][k], model[p][k]));
+          model[p][k] = actual[p][k];
+        end
+      if (response_valid === 1'b1) begin
+        if (responses_due == 0) fail("response without a request in the counter map");
+        else responses_due--;
+        if (read_pending) begin
+          reads_checked++;
+          if (response_data !== read_expected)
+            fail($sformatf("read of %04h returns %08h, expected %08h", read_address, response_data, read_expected));
+          read_pending = 1'b0;
+        end else if (response_data !== 32'h0) begin
+          fail($sformatf("response data %08h with no read outstanding", response_data));
+        end
+      end else if (response_valid !== 1'b0) begin
+        fail("response_valid unknown");
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus helpers
+  // ==========================================================================
+  task automatic idle(input int count);
+    repeat (count) @(negedge core_clk);
+  endtask
+
+  // One request in the coming cycle, with events on the pulses given
+  task automatic access(input bit write, input bit [15:0] address,
+                        input bit [4*NUM_STATUS-1:0] pulses = '0);
+    request_valid   = 1'b1;
+    request_write   = write;
+    request_address = address;
+    status_pulse    = pulses;
+    @(negedge core_clk);
+    request_valid   = 1'b0;
+    request_write   = 1'b0;
+    request_address = '0;
+    status_pulse    = '0;
+    idle(3);
+    if (read_pending || responses_due != 0)
+      fail($sformatf("access to %04h not answered within four cycles", address));
+    read_pending  = 1'b0;
+    responses_due = 0;
+  endtask
+
+  task automatic read(input bit [15:0] address, input bit [4*NUM_STATUS-1:0] pulses = '0);
+    access(1'b0, address, pulses);
+  endtask
+
+  task automatic write(input bit [15:0] address, input bit [4*NUM_STATUS-1:0] pulses = '0);
+    access(1'b1, address, pulses);
+  endtask
+
+  task automatic pulse(input int p, input int k, input int count);
+    repeat (count) begin
+      status_pulse[NUM_STATUS * p + k] = 1'b1;
+      @(negedge core_clk);
+      status_pulse = '0;
+    end
+  endtask
+
+  function automatic bit [15:0] address_of(int p, int k);
+    return COUNTERS + 16'(16 * p + k);
+  endfunction
+
+  function automatic bit [4*NUM_STATUS-1:0] one_event(int p, int k);
+    return (4*NUM_STATUS)'(1) << (NUM_STATUS * p + k);
+  endfunction
+
+  task automatic expect_count(input int p, input int k, input bit [31:0] value, input string step);
+    if (actual[p][k] !== value)
+      fail($sformatf("%s: port %0d counter %0d is %08h, expected %08h", step, p, k, actual[p][k], value));
+  endtask
+
+  // A counter is loaded by a blocking write into the design, between its
+  // clock edges, and the model takes the same value.
+  task automatic deposit(input int which, input bit [31:0] value);
+    @(negedge core_clk);
+    case (which)
+      0: begin dut.g_port[2].g_counter[7].count  = value; model[2][7]  = value; end
+      1: begin dut.g_port[3].g_counter[11].count = value; model[3][11] = value; end
+      2: begin dut.g_port[1].g_counter[4].count  = value; model[1][4]  = value; end
+      default: ;
+    endcase
+    #1;
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+  bit [15:0] others [12] = '{16'h0000, 16'h0005, 16'h0040, 16'h00C0, 16'h00FF, 16'h0140,
+                             16'h0180, 16'h0200, 16'h1100, 16'h1103, 16'h8100, 16'hFFFF};
+
+  initial begin
+    rst_n           = 1'b1;
+    clear_on_read   = 1'b0;
+    request_valid   = 1'b0;
+    request_write   = 1'b0;
+    request_address = '0;
+    status_pulse    = '0;
+    read_pending    = 1'b0;
+    responses_due   = 0;
+    #2 rst_n = 1'b0;
+    idle(3);
+    rst_n = 1'b1;
+    idle(2);
+
+    // Clear on read off: reads keep the count
+    pulse(0, 0, 5);
+    read(address_of(0, 0));
+    read(address_of(0, 0));
+    expect_count(0, 0, 32'd5, "two reads with the bit at 0");
+    read(address_of(0, 0), one_event(0, 0));
+    expect_count(0, 0, 32'd6, "read with an event, bit at 0");
+    write(address_of(0, 0));
+    expect_count(0, 0, 32'd0, "write clear, bit at 0");
+    pulse(0, 1, 3);
+    write(address_of(0, 1), one_event(0, 1));
+    expect_count(0, 1, 32'd0, "write clear with an event, bit at 0");
+
+    // Clear on read on
+    clear_on_read = 1'b1;
+    pulse(1, 2, 4);
+    read(address_of(1, 2));
+    expect_count(1, 2, 32'd0, "read clear");
+    pulse(1, 2, 4);
+    read(address_of(1, 2), one_event(1, 2));
+    expect_count(1, 2, 32'd1, "read clear with an event");
+    read(address_of(1, 2));
+    expect_count(1, 2, 32'd0, "read clear of the event kept");
+
+    // All 32 bits clear, from a count and from a deposit
+    pulse(2, 5, 37);
+    read(address_of(2, 5));
+    expect_count(2, 5, 32'd0, "read clear of 37");
+    deposit(2, 32'hA5A5_5A5B);
+    read(address_of(1, 4));
+    expect_count(1, 4, 32'd0, "read clear of A5A55A5B");
+    deposit(2, 32'h8000_0003);
+    read(address_of(1, 4), one_event(1, 4));
+    expect_count(1, 4, 32'd1, "read clear of 80000003 with an event");
+
+    // Write clear with the bit at 1
+    pulse(3, 9, 6);
+    write(address_of(3, 9), one_event(3, 9));
+    expect_count(3, 9, 32'd0, "write clear with an event, bit at 1");
+    pulse(3, 9, 2);
+    write(address_of(3, 9));
+    expect_count(3, 9, 32'd0, "write clear, bit at 1");
+
+    // Saturation
+    clear_on_read = 1'b0;
+    deposit(0, 32'hFFFF_FFFD);
+    pulse(2, 7, 5);
+    expect_count(2, 7, FULL, "saturated after five events");
+    read(address_of(2, 7), one_event(2, 7));
+    expect_count(2, 7, FULL, "read of a saturated counter, bit at 0");
+    clear_on_read = 1'b1;
+    read(address_of(2, 7));
+    expect_count(2, 7, 32'd0, "read clear of a saturated counter");
+    deposit(1, 32'hFFFF_FFFD);
+    pulse(3, 11, 3);
+    read(address_of(3, 11), one_event(3, 11));
+    expect_count(3, 11, 32'd1, "read clear of a saturated counter with an event");
+
+    // Unused indices and other addresses clear nothing
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < NUM_STATUS; k++) write(address_of(p, k));
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < NUM_STATUS; k++) pulse(p, k, 1 + (p * NUM_STATUS + k) % 7);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = NUM_STATUS; k < 16; k++) begin
+        read(address_of(p, k));
+        write(address_of(p, k));
+      end
+    foreach (others[i]) begin
+      read(others[i]);
+      write(others[i]);
+    end
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < NUM_STATUS; k++)
+        expect_count(p, k, 32'(1 + (p * NUM_STATUS + k) % 7), "after unused and other addresses");
+
+    // Mixed traffic with requests three cycles apart
+    for (int i = 0; i < 3000; i++) begin
+      bit [4*NUM_STATUS-1:0] pulses;
+      for (int b = 0; b < 4 * NUM_STATUS; b += 16) pulses[b +: 16] = 16'($urandom) & 16'($urandom);
+      if (i % 400 == 0) clear_on_read = ~clear_on_read;
+      if (i % 3 == 0) begin
+        request_valid   = 1'b1;
+        request_write   = ($urandom % 8) == 0;
+        request_address = ($urandom % 16 == 0) ? 16'($urandom) : COUNTERS + 16'($urandom % 64);
+      end
+      status_pulse = pulses;
+      @(negedge core_clk);
+      request_valid   = 1'b0;
+      request_write   = 1'b0;
+      status_pulse    = '0;
+    end
+    idle(3);
+
+    // Core reset
+    pulse(0, 3, 2);
+    rst_n = 1'b0;
+    #3;
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < NUM_STATUS; k++) expect_count(p, k, 32'd0, "in reset");
+    idle(2);
+    rst_n = 1'b1;
+    idle(2);
+
+    $display("SUMMARY %0d cycles, %0d reads checked", cycles, reads_checked);
+    if (error_count == 0 && reads_checked > 100) begin
+      $display("STATUS-UNIT PASS");
+      $finish;
+    end else begin
+      $display("SUMMARY %0d errors", error_count);
+      $display("STATUS-UNIT FAIL");
+      $fatal(1, "status counter unit test failed");
+    end
+  end
+
+  initial begin
+    #1ms;
+    $display("STATUS-UNIT FAIL watchdog");
+    $fatal(1, "watchdog");
+  end
+
+endmodule
diff -ruN a/tb/vcat_tb.sv b/tb/vcat_tb.sv
--- a/tb/vcat_tb.sv
+++ b/tb/vcat_tb.sv
@@ -785,7 +785,7 @@
     bit [31:0] data;
     bit [31:0] previous;
     bit [31:0] patterns [6] = '{32'h0, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0123_4567, 32'hFEDC_BA98};
-    bit [15:0] unused [14] = '{16'h0005, 16'h0007, 16'h001F, 16'h0014, 16'h00FF, 16'h0140, 16'h0FFF,
+    bit [15:0] unused [14] = '{16'h0006, 16'h0007, 16'h001F, 16'h0014, 16'h00FF, 16'h0140, 16'h0FFF,
                                16'h1001, 16'h1050, 16'h1104, 16'h2180, 16'h5000, 16'h7FFF, 16'h8400};
     int        value_a;
     int        value_b;
@@ -1881,6 +1881,207 @@
     clk_run[CLK_TX + p] = 1'b1;
   endtask
 
+  // ==========================================================================
+  // clear_on_read: status counters cleared by their reads
+  // ==========================================================================
+  localparam int SWEEP_EVENTS = 800;
+  localparam int SWEEP_PHASES = 17;
+  localparam int PHASE_BINS   = 8;
+
+  // Phase of each request against the last core_clk rising edge
+  realtime core_rise;
+  bit      phase_log = 1'b0;
+  int      phase_bins [PHASE_BINS];
+
+  always @(posedge core_clk) core_rise = $realtime;
+
+  always @(posedge reg_req) begin
+    int bin;
+    if (phase_log) begin
+      bin = int'($floor(($realtime - core_rise) / clk_period_ns[CLK_CORE] * PHASE_BINS));
+      if (bin < 0) bin = 0;
+      if (bin >= PHASE_BINS) bin = PHASE_BINS - 1;
+      phase_bins[bin]++;
+    end
+  end
+
+  task automatic send_parity_errors(input int p, input int count);
+    src_parity_errors[p] = count;
+    while (src_parity_errors[p] > 0) #100;
+    #1000;
+  endtask
+
+  task automatic set_status_control(input bit value);
+    reg_write(REG_STATUS_CONTROL, 32'(value));
+    reg_expect(REG_STATUS_CONTROL, 32'(value), 32'h1);
+  endtask
+
+  // Parity errors arrive on port 0 while its counter is read back to back,
+  // each request placed at another phase of core_clk. The values read must
+  // add up to the errors sent.
+  task automatic clear_on_read_sweep();
+    int      value;
+    int      total   = 0;
+    int      reads   = 0;
+    int      counts [3] = '{0, 0, 0};
+    int      first   = src_parity_sent[0];
+    realtime tail;
+
+    foreach (phase_bins[i]) phase_bins[i] = 0;
+    phase_log = 1'b1;
+    src_parity_errors[0] = SWEEP_EVENTS;
+    tail = NEVER;
+    while ($realtime < tail) begin
+      #(clk_period_ns[CLK_CORE] * (reads % SWEEP_PHASES) / SWEEP_PHASES);
+      read_status(0, ST_RX_PARITY, value);
+      total += value;
+      reads++;
+      counts[(value > 2) ? 2 : value]++;
+      if (tail == NEVER && src_parity_errors[0] == 0) tail = $realtime + 1500.0;
+    end
+    phase_log = 1'b0;
+
+    read_status(0, ST_RX_PARITY, value);
+    if (value != 0)
+      bench_error($sformatf("parity counter reads %0d after the sweep was read out", value));
+    if (total != src_parity_sent[0] - first)
+      bench_error($sformatf("reads with clear on read add up to %0d parity errors, %0d sent",
+                            total, src_parity_sent[0] - first));
+    foreach (phase_bins[i])
+      if (phase_bins[i] == 0)
+        bench_error($sformatf("no request of the sweep in phase eighth %0d of core_clk", i));
+    $display("SUMMARY clear on read: %0d reads, %0d parity errors sent, %0d read in all, reads of 0, 1 and more: %0d %0d %0d",
+             reads, src_parity_sent[0] - first, total, counts[0], counts[1], counts[2]);
+    $display("SUMMARY clear on read: requests in each eighth of core_clk: %0d %0d %0d %0d %0d %0d %0d %0d",
+             phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3],
+             phase_bins[4], phase_bins[5], phase_bins[6], phase_bins[7]);
+    src_parity_sent[0] = 0;
+  endtask
+
+  // A read held across the release of a core reset is served with the bit
+  // at 0. Its counter was cleared by the reset, so the pins show only that it
+  // reads zero, and that later reads keep the count until the bit is set.
+  task automatic held_read_reset();
+    bit [31:0] held_value;
+    bit        served  = 1'b0;
+    int        latency = 0;
+
+    set_status_control(1'b1);
+    send_parity_errors(0, 3);
+    fork
+      begin
+        u_host.slow_ok = 1'b1;
+        reg_read(REG_STATUS + ST_RX_PARITY, held_value);
+        u_host.slow_ok = 1'b0;
+        latency = u_host.last_latency;
+        served  = 1'b1;
+      end
+    join_none
+    wait (reg_req);
+    #0.5;
+    note("core reset with a read held across it");
+    core_reset(4000.0);
+    for (int i = 0; i < 100 && !served; i++) @(posedge core_clk);
+    if (!served) begin
+      bench_error("read held across the core reset was not served");
+      wait (served);
+    end else if (held_value != 0) begin
+      bench_error($sformatf("read held across the core reset returns %08h", held_value));
+    end
+    if (latency * clk_period_ns[CLK_CORE] < 8000.0)
+      bench_error($sformatf("read meant to be held across the core reset was served in %0d core cycles", latency));
+    $display("SUMMARY clear on read: read held across the core reset served after %0d core cycles", latency);
+    reg_expect(REG_STATUS_CONTROL, 32'h0, 32'h1);
+    foreach (run_stops[p]) run_stops[p] = 0;
+
+    start_rx(0);
+    send_parity_errors(0, 4);
+    expect_status(0, ST_RX_PARITY, 4, 4);
+    expect_status(0, ST_RX_PARITY, 4, 4);
+    set_status_control(1'b1);
+    expect_status(0, ST_RX_PARITY, 4, 4);
+    expect_status(0, ST_RX_PARITY, 0, 0);
+    set_status_control(1'b0);
+    src_parity_sent[0] = 0;
+  endtask
+
+  task automatic run_clear_on_read();
+    bit [31:0] data;
+    int        polls;
+    bit [15:0] others [12] = '{16'h0000, 16'h0005, 16'h0040, 16'h004A, 16'h00C0, 16'h0140,
+                               16'h014A, 16'h0150, 16'h0200, 16'h1100, 16'h2110, 16'h8100};
+
+    // Register
+    reg_expect(REG_STATUS_CONTROL, 32'h0, 32'h1);
+    set_status_control(1'b1);
+    set_status_control(1'b0);
+
+    // Counters that must keep their value: a receive clock stop on port 0
+    // and parity errors on port 1
+    clk_run[CLK_RX] = 1'b0;
+    @(negedge rx_clk[0]);
+    wait_clock_status(0, 1'b0, 20, polls);
+    clk_run[CLK_RX] = 1'b1;
+    wait_clock_status(0, 1'b1, 20, polls);
+    run_stops[0] = 1;
+    start_rx(0);
+    start_rx(1);
+    send_parity_errors(1, 5);
+
+    // Sweep with the bit at 1
+    set_status_control(1'b1);
+    clear_on_read_sweep();
+
+    // Bit at 0: reads keep the count, a write clears
+    set_status_control(1'b0);
+    send_parity_errors(0, 6);
+    expect_status(0, ST_RX_PARITY, 6, 6);
+    expect_status(0, ST_RX_PARITY, 6, 6);
+    reg_write(REG_STATUS + ST_RX_PARITY, 32'h0);
+    expect_status(0, ST_RX_PARITY, 0, 0);
+    src_parity_sent[0] = 0;
+    check_counters(4'hF, run_restarts, run_stops);
+
+    // Bit at 1: a write clears
+    set_status_control(1'b1);
+    send_parity_errors(0, 4);
+    reg_write(REG_STATUS + ST_RX_PARITY, 32'h0);
+    expect_status(0, ST_RX_PARITY, 0, 0);
+
+    // Bit at 1: unused indices and other addresses clear nothing
+    send_parity_errors(0, 7);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = STATUS_COUNT; k < 16; k++) reg_expect(REG_STATUS + 16'(16 * p + k), 32'h0);
+    foreach (others[i]) begin
+      reg_read(others[i], data);
+      if (others[i][15:12] == 4'h0 && others[i] > REG_STATUS_CONTROL && data != 0)
+        bench_error($sformatf("unused address %04h reads %08h", others[i], data));
+    end
+    expect_status(0, ST_RX_PARITY, 7, 7);
+    expect_status(0, ST_RX_PARITY, 0, 0);
+    expect_status(0, ST_RX_STOPPED, 1, 1);
+    expect_status(0, ST_RX_STOPPED, 0, 0);
+    expect_status(1, ST_RX_PARITY, 5, 5);
+    expect_status(1, ST_RX_PARITY, 0, 0);
+    src_parity_sent[0] = 0;
+    src_parity_sent[1] = 0;
+    run_stops[0] = 0;
+
+    // Bit at 1: every counter read twice. The second read holds only the
+    // events between the two reads, far fewer than 2^16, so any other bit
+    // that a read clear leaves set shows.
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < STATUS_COUNT; k++) begin
+        reg_read(REG_STATUS + 16'(16 * p + k), data);
+        reg_read(REG_STATUS + 16'(16 * p + k), data);
+        if (data >= 32'h10000)
+          bench_error($sformatf("port %0d status counter %0d reads %08h right after a read clear", p, k, data));
+      end
+
+    held_read_reset();
+    check_counters(4'hF, no_events, no_events);
+  endtask
+
   string   test_name;
   real     core_period;
   realtime watchdog_ns;
@@ -1911,6 +2112,7 @@
       "largest":   watchdog_ns = 36 * FRAME_NS;
       "parity":    watchdog_ns = 14 * FRAME_NS;
       "pointer_hold": watchdog_ns = 18 * FRAME_NS;
+      "clear_on_read": watchdog_ns = 3 * FRAME_NS;
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
@@ -1934,6 +2136,7 @@
       "largest":   run_largest(0);
       "parity":    run_parity(0);
       "pointer_hold": run_pointer_hold();
+      "clear_on_read": run_clear_on_read();
       default: ;
     endcase
     finish_run(test_name);
diff -ruN a/tb/vcat_tb_pkg.sv b/tb/vcat_tb_pkg.sv
--- a/tb/vcat_tb_pkg.sv
+++ b/tb/vcat_tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam bit [15:0] REG_PORT_CONTROL = 16'h0002;
   localparam bit [15:0] REG_CLOCK_STATUS = 16'h0003;
   localparam bit [15:0] REG_EVENT_ENABLE = 16'h0004;
+  localparam bit [15:0] REG_STATUS_CONTROL = 16'h0005;
   localparam bit [15:0] REG_EVENT_HEAD   = 16'h0008;
   localparam bit [15:0] REG_EVENT_END    = 16'h000C;
   localparam bit [15:0] REG_MF_COUNT     = 16'h0010;

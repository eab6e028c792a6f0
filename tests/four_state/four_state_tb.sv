// ============================================================================
// four_state_tb.sv : unknowns on control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  localparam int  THROUGH_W   = 144;
  localparam real CORE_HALF   = 5.882;
  localparam real LINE_HALF   = 6.429;
  localparam real RESET_AT    = 50.0;
  localparam real RESET_LOW   = 400.0;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int  MAX_REPORTS = 20;

  // Every direction enabled, transmit clock gates open
  localparam logic [31:0] PORT_CONTROL_ALL = 32'h0000_7777;
  localparam logic [15:0] PORT_CONTROL     = 16'h0002;
  localparam logic [15:0] CLOCK_STATUS     = 16'h0003;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Line clocks start at different phases so that no two domains share edges
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk   = 4'b0;
  logic [3:0] tx_clk   = 4'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  for (genvar port = 0; port < 4; port++) begin : g_clock
    initial begin
      #(0.9 + 1.3 * port);
      forever #(LINE_HALF) rx_clk[port] = ~rx_clk[port];
    end
    initial begin
      #(1.7 + 1.1 * port);
      forever #(LINE_HALF) tx_clk[port] = ~tx_clk[port];
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                 rst_n       = 1'b1;
  logic [3:0]           tx_fsync    = 4'b0;
  logic                 reg_req     = 1'b0;
  logic                 reg_we      = 1'b0;
  logic [15:0]          reg_addr    = 16'd0;
  logic [31:0]          reg_wdata   = 32'd0;
  logic [THROUGH_W-1:0] through_in  = '0;

  wire                  reg_ack;
  wire  [31:0]          reg_rdata;
  wire  [THROUGH_W-1:0] through_out;
  wire  [31:0]          tx_data [4];
  wire  [3:0]           tx_par;
  wire  [5:0]           scan_out_port [4];
  wire  [1:0]           scan_out_top;

  vcat_top dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .rx_clk_0     (rx_clk[0]),
    .rx_clk_1     (rx_clk[1]),
    .rx_clk_2     (rx_clk[2]),
    .rx_clk_3     (rx_clk[3]),
    .tx_clk_0     (tx_clk[0]),
    .tx_clk_1     (tx_clk[1]),
    .tx_clk_2     (tx_clk[2]),
    .tx_clk_3     (tx_clk[3]),
    .p0_rx_data   (32'd0),
    .p0_rx_sof    (1'b0),
    .p0_rx_par    (1'b1),
    .p0_tx_data   (tx_data[0]),
    .p0_tx_par    (tx_par[0]),
    .p0_tx_fsync  (tx_fsync[0]),
    .p1_rx_data   (32'd0),
    .p1_rx_sof    (1'b0),
    .p1_rx_par    (1'b1),
    .p1_tx_data   (tx_data[1]),
    .p1_tx_par    (tx_par[1]),
    .p1_tx_fsync  (tx_fsync[1]),
    .p2_rx_data   (32'd0),
    .p2_rx_sof    (1'b0),
    .p2_rx_par    (1'b1),
    .p2_tx_data   (tx_data[2]),
    .p2_tx_par    (tx_par[2]),
    .p2_tx_fsync  (tx_fsync[2]),
    .p3_rx_data   (32'd0),
    .p3_rx_sof    (1'b0),
    .p3_rx_par    (1'b1),
    .p3_tx_data   (tx_data[3]),
    .p3_tx_par    (tx_par[3]),
    .p3_tx_fsync  (tx_fsync[3]),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .through_in   (through_in),
    .through_out  (through_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in_top  (2'b0),
    .scan_in_p0   (6'b0),
    .scan_in_p1   (6'b0),
    .scan_in_p2   (6'b0),
    .scan_in_p3   (6'b0),
    .scan_out_top (scan_out_top),
    .scan_out_p0  (scan_out_port[0]),
    .scan_out_p1  (scan_out_port[1]),
    .scan_out_p2  (scan_out_port[2]),
    .scan_out_p3  (scan_out_port[3])
  );

  // Reset nets inside the partitions, written by the run script
  `include "probes.svh"

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  int failures = 0;
  int samples  = 0;

  task automatic fail_line(input string text);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FOUR-STATE FAIL %0.3f ns: %s", $realtime, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Unknowns on control outputs
  // --------------------------------------------------------------------------

  logic armed         = 1'b0;
  logic frame_synced  = 1'b0;

  function automatic string reset_state();
    if (!rst_n) begin
      return " while rst_n is low";
    end
    return "";
  endfunction

  task automatic check_outputs();
    string when = reset_state();
    samples++;
    if ($isunknown(reg_ack)) begin
      fail_line($sformatf("reg_ack is %b%s", reg_ack, when));
    end else if (!rst_n && reg_ack) begin
      fail_line($sformatf("reg_ack is high%s", when));
    end else if (reg_ack && $isunknown(reg_rdata)) begin
      fail_line($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(tx_par[port])) begin
        fail_line($sformatf("p%0d_tx_par is %b%s", port, tx_par[port], when));
      end
      if ($isunknown(tx_data[port])) begin
        fail_line($sformatf("p%0d_tx_data is %h%s", port, tx_data[port], when));
      end
    end
  endtask

  task automatic check_resets();
    string when = reset_state();
    samples++;
    for (int index = 0; index < RESET_PROBES; index++) begin
      if ($isunknown(reset_probe[index])) begin
        fail_line($sformatf("%s is %b%s", reset_probe_name(index), reset_probe[index], when));
      end
    end
  endtask

  // A change is judged 1 ps later, once zero-delay gates have settled
  wire [132:0] control_outputs = {reg_ack, tx_par, tx_data[0], tx_data[1], tx_data[2], tx_data[3]};

  always @(control_outputs or reg_rdata) begin
    if (armed) begin
      #0.001;
      check_outputs();
    end
  end

  always @(reset_probe) begin
    if (armed) begin
      #0.001;
      check_resets();
    end
  end

  // Values fixed by the transmit shell before the first frame sync
  int sent_words [4]   = '{0, 0, 0, 0};
  int sent_nonzero [4] = '{0, 0, 0, 0};

  for (genvar port = 0; port < 4; port++) begin : g_line_check
    always @(negedge tx_clk[port]) begin
      if (armed) begin
        samples++;
        if (frame_synced) begin
          sent_words[port]++;
          sent_nonzero[port] += (tx_data[port] !== 32'd0);
        end
        if (!frame_synced && !(tx_data[port] === 32'd0 && tx_par[port] === 1'b1)) begin
          fail_line($sformatf("p%0d sends %h parity %b before its first frame sync",
                              port, tx_data[port], tx_par[port]));
        end
        if (frame_synced && !$isunknown({tx_par[port], tx_data[port]})
            && ^{tx_par[port], tx_data[port]} !== 1'b1) begin
          fail_line($sformatf("p%0d sends %h with even parity", port, tx_data[port]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Through bus, two core edges from input to output
  // --------------------------------------------------------------------------

  logic [THROUGH_W-1:0] through_latest;
  logic [THROUGH_W-1:0] through_previous;
  int                   core_edges = 0;

  always @(posedge core_clk) begin
    through_latest   <= through_in;
    through_previous <= through_latest;
    core_edges       <= core_edges + 1;
  end

  always @(negedge core_clk) begin
    if (core_edges >= 2) begin
      samples++;
      if (through_out !== through_previous) begin
        fail_line($sformatf("through_out is %h, through_in two edges earlier was %h",
                            through_out, through_previous));
      end
    end
    through_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int cycles;

    @(negedge core_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    #1 reg_req = 1'b1;
    for (cycles = 0; cycles < 64 && reg_ack !== 1'b1; cycles++) begin
      @(posedge core_clk);
    end
    #1;
    if (reg_ack !== 1'b1) begin
      fail_line($sformatf("no reg_ack within 64 cycles for address %h", address));
      $finish;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    for (cycles = 0; cycles < 64 && reg_ack !== 1'b0; cycles++) begin
      @(posedge core_clk);
    end
    #1;
    if (reg_ack !== 1'b0) begin
      fail_line($sformatf("reg_ack stays high after the request for address %h", address));
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] status;
  int          reads;

  initial begin
    $display("FOUR-STATE outputs: reg_ack, reg_rdata while reg_ack is high, p0..p3_tx_par, p0..p3_tx_data, through_out");
    $display("FOUR-STATE reset nets: %0d", RESET_PROBES);
    for (int index = 0; index < RESET_PROBES; index++) begin
      $display("FOUR-STATE   %s", reset_probe_name(index));
    end

    // Registers start unknown with rst_n high, then reset acts asynchronously
    #(RESET_AT) rst_n = 1'b0;
    #1;
    armed = 1'b1;
    check_outputs();
    check_resets();
    #(RESET_LOW - 1.0) rst_n = 1'b1;
    $display("FOUR-STATE %0.3f ns: rst_n released", $realtime);
    repeat (8) @(posedge core_clk);

    // Every direction enabled through PORT_CONTROL
    register_access(1'b1, PORT_CONTROL, PORT_CONTROL_ALL, status);
    register_access(1'b0, PORT_CONTROL, 32'd0, status);
    if (status !== PORT_CONTROL_ALL) begin
      fail_line($sformatf("PORT_CONTROL reads %h after writing %h", status, PORT_CONTROL_ALL));
    end

    // Wait until every clock runs and every direction is out of reset
    status = '0;
    for (reads = 0; reads < 40 && status[15:0] !== 16'hFFFF; reads++) begin
      register_access(1'b0, CLOCK_STATUS, 32'd0, status);
    end
    if (status[15:0] !== 16'hFFFF) begin
      fail_line($sformatf("CLOCK_STATUS is %h after %0d reads, some direction is still in reset",
                          status, reads));
      $finish;
    end
    $display("FOUR-STATE %0.3f ns: every line domain out of reset, CLOCK_STATUS %h after %0d reads",
             $realtime, status, reads);

    // Zero words until the first frame sync, then frames
    repeat (32) @(posedge tx_clk[3]);
    @(negedge tx_clk[0]);
    tx_fsync = 4'hF;
    repeat (2) @(negedge tx_clk[0]);
    tx_fsync = 4'h0;
    frame_synced = 1'b1;
    repeat (128) @(posedge tx_clk[0]);
    check_outputs();
    check_resets();
    for (int port = 0; port < 4; port++) begin
      $display("FOUR-STATE p%0d sent %0d words after its frame sync, %0d of them not zero",
               port, sent_words[port], sent_nonzero[port]);
    end

    $display("FOUR-STATE %0.3f ns: %0d samples checked, %0d failures", $realtime, samples, failures);
    if (failures == 0 && samples > 0) begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail_line("watchdog, the sequence did not finish");
    $finish;
  end

endmodule

// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths traced from the netlist, and the shift bound for a chain
  // whose length is unknown, written by the run script
  `include "chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int  WALK        = 64;
  localparam int  PATTERN     = 2 * WALK + LONGEST;
  localparam int  CYCLES      = PATTERN + BOUND;
  localparam int  MIN_OVERLAP = 256;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  // Every clock pin takes the same 40 ns shift clock, in phase
  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef PORT_LEVEL
  vcat_port dut (
    .core_clk        (clk),
    .rx_clk          (clk),
    .tx_clk          (clk),
    .rst_n           (1'b1),
    .core_rst_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_data         (32'd0),
    .rx_sof          (1'b0),
    .rx_par          (1'b0),
    .tx_data         (),
    .tx_par          (),
    .tx_fsync        (1'b0),
    .rx_enable       (1'b0),
    .tx_enable       (1'b0),
    .tx_clock_enable (1'b0),
    .cfg_req         (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (12'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (),
    .cfg_rdata       (),
    .status_pulse    (),
    .mf_count        (),
    .domain_status   ()
  );
`else
  // Chains 0 and 1 are the top's, then six for each partition in port order
  vcat_top dut (
    .core_clk     (clk),
    .rst_n        (1'b1),
    .rx_clk_0     (clk),
    .rx_clk_1     (clk),
    .rx_clk_2     (clk),
    .rx_clk_3     (clk),
    .tx_clk_0     (clk),
    .tx_clk_1     (clk),
    .tx_clk_2     (clk),
    .tx_clk_3     (clk),
    .p0_rx_data   (32'd0),
    .p0_rx_sof    (1'b0),
    .p0_rx_par    (1'b0),
    .p0_tx_data   (),
    .p0_tx_par    (),
    .p0_tx_fsync  (1'b0),
    .p1_rx_data   (32'd0),
    .p1_rx_sof    (1'b0),
    .p1_rx_par    (1'b0),
    .p1_tx_data   (),
    .p1_tx_par    (),
    .p1_tx_fsync  (1'b0),
    .p2_rx_data   (32'd0),
    .p2_rx_sof    (1'b0),
    .p2_rx_par    (1'b0),
    .p2_tx_data   (),
    .p2_tx_par    (),
    .p2_tx_fsync  (1'b0),
    .p3_rx_data   (32'd0),
    .p3_rx_sof    (1'b0),
    .p3_rx_par    (1'b0),
    .p3_tx_data   (),
    .p3_tx_par    (),
    .p3_tx_fsync  (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .through_in   (144'd0),
    .through_out  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in_top  (scan_in[1:0]),
    .scan_in_p0   (scan_in[7:2]),
    .scan_in_p1   (scan_in[13:8]),
    .scan_in_p2   (scan_in[19:14]),
    .scan_in_p3   (scan_in[25:20]),
    .scan_out_top (scan_out[1:0]),
    .scan_out_p0  (scan_out[7:2]),
    .scan_out_p1  (scan_out[13:8]),
    .scan_out_p2  (scan_out[19:14]),
    .scan_out_p3  (scan_out[25:20])
  );
`endif

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Walking one, walking zero, then a PRBS-23 with its own seed on each chain,
  // so that two swapped or shorted chains differ.
  bit pattern  [CHAINS][PATTERN];
  bit captured [CHAINS][CYCLES];

  function automatic void make_patterns();
    logic [22:0] prbs;
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs = 23'(chain * 7919 + 1);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < WALK) begin
          pattern[chain][bit_index] = ((bit_index + chain) % 8) == 0;
        end else if (bit_index < 2 * WALK) begin
          pattern[chain][bit_index] = ((bit_index + chain) % 8) != 0;
        end else begin
          pattern[chain][bit_index] = prbs[22];
          prbs = {prbs[21:0], prbs[22] ^ prbs[17]};
        end
      end
    end
  endfunction

  // Differences when the pattern of chain source comes out of chain sink
  // after the given number of flops
  function automatic int differences(input int sink, input int source, input int length,
                                     input bit invert, input int limit);
    int count = 0;
    for (int cycle = length - 1; cycle < CYCLES && cycle - length + 1 < PATTERN; cycle++) begin
      count += int'(captured[sink][cycle] != (pattern[source][cycle - length + 1] ^ invert));
      if (count > limit) begin
        break;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int failed = 0;

  initial begin
    make_patterns();
    $display("SCAN-SHIFT %0d chains, longest %0d flops, %0d bits each, %0d cycles at 40 ns",
             CHAINS, LONGEST, PATTERN, CYCLES);

    // Drive on the falling edge, sample what the rising edge shifted out
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
    end

    // Compare, and on a miss look for the pattern and length that did come out
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    count;
      int    source;
      int    found_length;
      int    found_source;
      bit    found_invert;
      string seen;
      string inverted;

      count = LENGTH[chain] > 0 ? differences(chain, chain, LENGTH[chain], INVERT[chain], CYCLES) : -1;
      if (count == 0) begin
        $display("SCAN-SHIFT chain %s: %0d flops, %0d bits out as shifted in",
                 chain_name(chain), LENGTH[chain], PATTERN);
        continue;
      end
      failed++;

      found_length = 0;
      for (int offset = 0; offset < CHAINS && found_length == 0; offset++) begin
        source = (chain + offset) % CHAINS;
        for (int length = 1; length <= CYCLES - MIN_OVERLAP && found_length == 0; length++) begin
          for (int invert = 0; invert < 2 && found_length == 0; invert++) begin
            if (differences(chain, source, length, bit'(invert), 0) == 0) begin
              found_length = length;
              found_source = source;
              found_invert = bit'(invert);
            end
          end
        end
      end

      inverted = "";
      if (found_invert) begin
        inverted = ", inverted";
      end
      if (found_length == 0) begin
        seen = $sformatf("no pattern comes out within %0d cycles", CYCLES);
      end else if (found_source == chain) begin
        seen = $sformatf("its pattern comes out after %0d flops%s", found_length, inverted);
      end else begin
        seen = $sformatf("it carries the pattern of %s after %0d flops%s", input_name(found_source),
                         found_length, inverted);
      end
      if (LENGTH[chain] > 0) begin
        $display("SCAN-SHIFT FAIL chain %s: %0d of %0d bits differ after the %0d traced flops, %s",
                 chain_name(chain), count, PATTERN, LENGTH[chain], seen);
      end else begin
        $display("SCAN-SHIFT FAIL chain %s: no complete chain in the netlist, %s",
                 chain_name(chain), seen);
      end
    end

    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #((CYCLES + 100) * 2 * HALF_PERIOD);
    $display("SCAN-SHIFT FAIL watchdog, the shift did not finish");
    $finish;
  end

endmodule

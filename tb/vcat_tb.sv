// ============================================================================
// vcat_tb.sv : self-checking top-level testbench of vcat_top
// ============================================================================
module vcat_tb;
  import vcat_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime FRAME_NS = 125000.0;
  localparam realtime NEVER    = 1.0e18;
  localparam int      THROUGH_W = vcat_pkg::THROUGH_W;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       core_clk;
  logic [3:0] rx_clk;
  logic [3:0] tx_clk;

  vcat_clock_gen #(.SLOT(CLK_CORE)) u_core_clock (.clk(core_clk));

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    vcat_clock_gen #(.SLOT(CLK_RX + p)) u_rx_clock (.clk(rx_clk[p]));
    vcat_clock_gen #(.SLOT(CLK_TX + p)) u_tx_clock (.clk(tx_clk[p]));
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                 rst_n;
  logic [31:0]          rx_data  [PORTS];
  logic                 rx_sof   [PORTS];
  logic                 rx_par   [PORTS];
  logic [31:0]          tx_data  [PORTS];
  logic                 tx_par   [PORTS];
  logic                 tx_fsync [PORTS];
  logic                 reg_req;
  logic                 reg_we;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [THROUGH_W-1:0] through_in;
  logic [THROUGH_W-1:0] through_out;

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
    .p0_rx_data   (rx_data[0]),
    .p0_rx_sof    (rx_sof[0]),
    .p0_rx_par    (rx_par[0]),
    .p0_tx_data   (tx_data[0]),
    .p0_tx_par    (tx_par[0]),
    .p0_tx_fsync  (tx_fsync[0]),
    .p1_rx_data   (rx_data[1]),
    .p1_rx_sof    (rx_sof[1]),
    .p1_rx_par    (rx_par[1]),
    .p1_tx_data   (tx_data[1]),
    .p1_tx_par    (tx_par[1]),
    .p1_tx_fsync  (tx_fsync[1]),
    .p2_rx_data   (rx_data[2]),
    .p2_rx_sof    (rx_sof[2]),
    .p2_rx_par    (rx_par[2]),
    .p2_tx_data   (tx_data[2]),
    .p2_tx_par    (tx_par[2]),
    .p2_tx_fsync  (tx_fsync[2]),
    .p3_rx_data   (rx_data[3]),
    .p3_rx_sof    (rx_sof[3]),
    .p3_rx_par    (rx_par[3]),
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
    .scan_in_top  ('0),
    .scan_in_p0   ('0),
    .scan_in_p1   ('0),
    .scan_in_p2   ('0),
    .scan_in_p3   ('0),
    .scan_out_top (),
    .scan_out_p0  (),
    .scan_out_p1  (),
    .scan_out_p2  (),
    .scan_out_p3  ()
  );

  // ==========================================================================
  // Sources, checkers and register host
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    vcat_line_source #(.PORT(p)) u_source (
      .rx_clk  (rx_clk[p]),
      .rx_data (rx_data[p]),
      .rx_sof  (rx_sof[p]),
      .rx_par  (rx_par[p])
    );
    vcat_line_checker #(.PORT(p)) u_checker (
      .tx_clk   (tx_clk[p]),
      .tx_data  (tx_data[p]),
      .tx_par   (tx_par[p]),
      .tx_fsync (tx_fsync[p])
    );
  end

  vcat_reg_host u_host (
    .core_clk  (core_clk),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Through bus
  // ==========================================================================
  logic [THROUGH_W-1:0] through_sent [4];
  longint               through_edges   = 0;
  longint               through_checked = 0;

  initial begin
    through_in      = '0;
    for (int i = 0; i < 4; i++) through_sent[i] = '0;
  end

  always @(negedge core_clk) begin
    logic [THROUGH_W-1:0] value;
    if (through_edges >= 3) begin
      through_checked++;
      if (through_out !== through_sent[(through_edges - 2) % 4])
        bench_error($sformatf("through_out %036h, expected %036h",
                              through_out, through_sent[(through_edges - 2) % 4]));
    end
    for (int i = 0; i < THROUGH_W; i += 32) value[i +: 32] = $urandom;
    through_sent[through_edges % 4] = value;
    through_in <= value;
    through_edges++;
  end

  // ==========================================================================
  // Core reset and register acknowledge
  // ==========================================================================
  bit   in_reset;
  bit   reset_clocked = 1'b0;
  event held_write;
  event second_events;

  // The acknowledge is judged from the second core_clk edge in reset. From a
  // random start its flop can miss the asynchronous reset edge and then takes
  // the reset only on the first clock edge.
  always @(posedge core_clk) begin
    if (reset_clocked && in_reset && reg_ack === 1'b1) bench_error("reg_ack high while the core is in reset");
    if (in_reset) reset_clocked = 1'b1;
  end

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  bit [31:0] port_control;

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    u_host.write(address, data);
    if (address == REG_PORT_CONTROL) begin
      for (int p = 0; p < 4; p++) begin
        if (data[4 * p + 2] && !tx_gate_opened[p]) mark_gate_opened(p);
      end
    end
  endtask

  // The gate opens after its enable synchronizer, and the flops behind it
  // take their reset on its first edges.
  task automatic mark_gate_opened(input int p);
    fork
      begin
        #(8 * 12.858);
        tx_gate_opened[p] = 1'b1;
      end
    join_none
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    u_host.expect_value(address, expected, mask);
  endtask

  // Run parts that go on at once share PORT_CONTROL. The value is taken once
  // the lock is held, so a later change of another part is never undone.
  bit control_busy;

  task automatic write_port_control();
    while (control_busy) wait (!control_busy);
    control_busy = 1'b1;
    reg_write(REG_PORT_CONTROL, port_control);
    control_busy = 1'b0;
  endtask

  task automatic wait_clock_status(input int bit_index, input bit level, input int polls,
                                   output int used);
    bit [31:0] status;
    used = 0;
    do begin
      reg_read(REG_CLOCK_STATUS, status);
      used++;
    end while (status[bit_index] != level && used < polls);
    if (status[bit_index] != level)
      bench_error($sformatf("CLOCK_STATUS bit %0d stays %0d", bit_index, status[bit_index]));
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================
  task automatic set_region(input int p, input int a, input int base, input int size);
    reg_write(port_base(p) + AU4_REGION + 16'(a), {5'b0, 11'(size), 5'b0, 11'(base)});
    cfg_size[p][a] = size;
  endtask

  // An unmapped AU-4 keeps context 15 with the valid bit clear
  task automatic set_map(input int p, input int a, input int c);
    reg_write(port_base(p) + AU4_MAP + 16'(a), (c >= 0) ? 32'h100 | 32'(c) : 32'h00F);
    cfg_ctx[p][a] = c;
  endtask

  task automatic write_delay(input int p, input int c, input int delay);
    int a = context_au4(p, c);
    ctx_delay[p][c] = delay;
    if (a >= 0 && chk_state[p][a] != AU_AIS) begin
      delay_pending[p][a]       = 1'b1;
      delay_pending_time[p][a] = NEVER;
    end
    reg_write(port_base(p) + CTX_DELAY + 16'(8 * c), 32'(delay));
    if (a >= 0) delay_pending_time[p][a] = $realtime;
  endtask

  // A map write makes a jump even with the same context
  task automatic rewrite_map(input int p, input int a);
    if (chk_state[p][a] != AU_AIS) begin
      delay_pending[p][a]      = 1'b1;
      delay_pending_time[p][a] = NEVER;
    end
    reg_write(port_base(p) + AU4_MAP + 16'(a), 32'h100 | 32'(cfg_ctx[p][a]));
    delay_pending_time[p][a] = $realtime;
  endtask

  // A burst of H4 writes is seen by the checker as one change of the pending copy.
  function automatic void copy_change_begin(int p, int c);
    if ($realtime - ctx_to[p][c] > 2000.0) ctx_before[p][c] = ctx_now[p][c];
    ctx_from[p][c] = $realtime;
    ctx_to[p][c]   = NEVER;
  endfunction

  task automatic write_h4(input int p, input int c, input int which, input bit [31:0] value);
    copy_change_begin(p, c);
    case (which)
      1:       ctx_now[p][c].ctrl  = value;
      2:       ctx_now[p][c].value = value;
      default: ctx_now[p][c].mfi   = value;
    endcase
    reg_write(port_base(p) + CTX_DELAY + 16'(8 * c + which), value);
    ctx_to[p][c] = $realtime;
  endtask

  function automatic void model_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < AU4S; a++) begin
        cfg_size[p][a]      = 0;
        cfg_ctx[p][a]       = -1;
        delay_pending[p][a] = 1'b0;
        chk_restart_ok[p][a] = 1'b0;
        chk_floor[p][a]     = 0;
        src_overflow[p][a]  = 0;
        src_cmd[p][a]       = CMD_NONE;
        src_hold[p][a]      = HOLD_NONE;
      end
      for (int c = 0; c < 16; c++) begin
        ctx_delay[p][c]  = 0;
        ctx_now[p][c]    = '0;
        ctx_before[p][c] = '0;
        ctx_from[p][c]   = 0.0;
        ctx_to[p][c]     = 0.0;
      end
      for (int k = 0; k < STATUS_COUNT; k++) begin
        exp_rx_min[p][k] = 0;
        exp_rx_max[p][k] = 0;
        chk_seen[p][k]   = 0;
        chk_seen_frames[p][k] = 0;
      end
      src_parity_sent[p]  = 0;
      src_frame_errors[p] = 0;
    end
    port_control = '0;
  endfunction

  // Regions are laid out lane by lane in AU-4 order.
  task automatic configure_port(input int p, input int sizes [AU4S], input int delays [AU4S]);
    int base [4] = '{0, 0, 0, 0};
    for (int a = 0; a < AU4S; a++) begin
      set_region(p, a, base[a % 4], sizes[a]);
      base[a % 4] += sizes[a];
      if (a < CONTEXTS) begin
        set_map(p, a, a);
        write_delay(p, a, delays[a]);
      end else begin
        set_map(p, a, -1);
      end
    end
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================
  task automatic wait_source_word(input int p, input int low, input int high);
    while (src_word[p] % ROW_WORDS < low || src_word[p] % ROW_WORDS > high ||
           src_word[p] / ROW_WORDS == 3 || src_word[p] / ROW_WORDS == 2 && high > 1000)
      @(negedge rx_clk[p]);
  endtask

  task automatic wait_frame_window(input int p);
    while (src_word[p] < 200 || src_word[p] > 8000) @(negedge rx_clk[p]);
  endtask

  // The receive engine aligns on the first frame start after its reset, so the
  // release is placed well inside a frame and confirmed before that start.
  task automatic start_rx(input int p);
    int frame;
    int polls;
    wait_frame_window(p);
    frame = src_frame[p];
    port_control[4 * p] = 1'b1;
    write_port_control();
    wait_clock_status(8 + p, 1'b1, 40, polls);
    src_align_armed[p] = 1'b1;
    if (src_frame[p] != frame) bench_error($sformatf("port %0d: receive alignment frame is ambiguous", p));
  endtask

  task automatic start_tx(input int p);
    for (int a = 0; a < AU4S; a++) chk_floor[p][a] = hist_count[p][a] - 8;
    chk_mode[p]     = CHK_WAIT;
    chk_fsync_on[p] = 1'b1;
    port_control[4 * p + 1] = 1'b1;
    port_control[4 * p + 2] = 1'b1;
    write_port_control();
  endtask

  task automatic wait_frames(input real frames);
    #(frames * FRAME_NS);
  endtask

  // Settled means the delay is being checked, tracking only that bytes are.
  // The checker state is read only once the checker has framed again, since
  // it is left over from before a core or transmit reset until then.
  function automatic bit au4_ready(int p, int a, bit settled);
    return cfg_size[p][a] < 4 ||
           chk_mode[p] == CHK_FRAMED && chk_state[p][a] == AU_TRACK && (chk_settled[p][a] || !settled);
  endfunction

  task automatic wait_ready(input bit [3:0] ports, input real max_frames, input bit settled,
                            input bit [AU4S-1:0] skip = '0);
    realtime limit = $realtime + max_frames * FRAME_NS;
    bit done;
    do begin
      #(FRAME_NS / 8);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++)
        for (int a = 0; a < AU4S; a++)
          if (ports[p] && !skip[a] && !au4_ready(p, a, settled)) done = 1'b0;
    end while (!done && $realtime < limit);
    if (!done)
      for (int p = 0; p < PORTS; p++)
        for (int a = 0; a < AU4S; a++)
          if (ports[p] && !skip[a] && !au4_ready(p, a, settled))
            bench_error($sformatf("port %0d AU-4 %0d not carrying traffic after %0.1f frames (checker state %0d)",
                                  p, a, max_frames, chk_state[p][a]));
  endtask

  task automatic wait_settled(input bit [3:0] ports, input real max_frames, input bit [AU4S-1:0] skip = '0);
    wait_ready(ports, max_frames, 1'b1, skip);
  endtask

  task automatic wait_tracking(input bit [3:0] ports, input real max_frames);
    wait_ready(ports, max_frames, 1'b0);
  endtask

  task automatic start_ports(input bit [3:0] ports);
    for (int p = 0; p < PORTS; p++) if (ports[p]) start_rx(p);
    for (int p = 0; p < PORTS; p++) if (ports[p]) start_tx(p);
  endtask

  task automatic core_reset(input realtime hold_ns);
    for (int p = 0; p < PORTS; p++) chk_mode[p] = CHK_BLIND;
    in_reset = 1'b1;
    rst_n    = 1'b0;
    for (int p = 0; p < PORTS; p++) chk_core_reset[p] = 1'b1;
    #(hold_ns);
    for (int p = 0; p < PORTS; p++) begin
      src_core_reset[p] = 1'b1;
      chk_mode[p]       = CHK_WAIT;
    end
    model_clear();
    #(hold_ns);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    #(40 * 11.764);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic read_status(input int p, input int k, output int value);
    bit [31:0] data;
    reg_read(REG_STATUS + 16'(16 * p + k), data);
    value = int'(data);
  endtask

  task automatic expect_status(input int p, input int k, input int low, input int high);
    int value;
    read_status(p, k, value);
    if (value < low || value > high)
      bench_error($sformatf("port %0d status counter %0d is %0d, expected %0d to %0d", p, k, value, low, high));
  endtask

  // Counters that follow the streams are compared with what the sources sent
  // and what the checkers saw, allowing for events that share a cycle.
  task automatic check_counters(input bit [3:0] ports, input int tx_restarts [PORTS],
                                input int rx_stops [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      expect_status(p, ST_RX_PARITY, src_parity_sent[p], src_parity_sent[p]);
      expect_status(p, ST_RX_FRAME, src_frame_errors[p], src_frame_errors[p]);
      for (int k = ST_RX_NDF; k <= ST_RX_LOP; k++)
        expect_status(p, k, exp_rx_min[p][k], exp_rx_max[p][k]);
      // The checker adds a frame's events at its end, so the frame in flight
      // at the read may already hold one counted event for each AU-4.
      for (int k = ST_TX_INC; k <= ST_TX_NDF; k++)
        expect_status(p, k, chk_seen_frames[p][k], chk_seen[p][k] + AU4S);
      expect_status(p, ST_RX_STOPPED, rx_stops[p], rx_stops[p]);
      expect_status(p, ST_TX_RESTART, tx_restarts[p], tx_restarts[p]);
    end
  endtask

  // Counter k of each port given is cleared, with every counter read before
  // and after. A counter falls only when it is cleared, so every other one
  // must read at least its earlier value. Counter k must be one whose events
  // have stopped, since it is expected to read zero.
  task automatic clear_counters(input bit [3:0] ports, input int k);
    bit [31:0] earlier [PORTS][STATUS_COUNT];
    bit [31:0] value;

    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < STATUS_COUNT; i++) reg_read(REG_STATUS + 16'(16 * p + i), earlier[p][i]);

    for (int p = 0; p < PORTS; p++)
      if (ports[p]) reg_write(REG_STATUS + 16'(16 * p + k), 32'h0);

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < STATUS_COUNT; i++) begin
        reg_read(REG_STATUS + 16'(16 * p + i), value);
        if (ports[p] && i == k) begin
          if (value != 0)
            bench_error($sformatf("port %0d status counter %0d reads %0d after its clear", p, i, value));
        end else if (value < earlier[p][i]) begin
          bench_error($sformatf("port %0d status counter %0d fell from %0d to %0d when counter %0d was cleared",
                                p, i, earlier[p][i], value, k));
        end
      end
    end
  endtask

  task automatic check_registers_state(input int p);
    bit [31:0] data;
    reg_expect(port_base(p) + PORT_STATUS, 32'h3, 32'h3);
    for (int a = 0; a < AU4S; a++) begin
      if (cfg_size[p][a] < 4) continue;
      reg_read(port_base(p) + AU4_STATE + 16'(a), data);
      if (data[1:0] != 2'(src_dut_state[p][a]) || int'(data[13:4]) != src_dut_ptr[p][a] && src_dut_state[p][a] == DUT_NORM)
        bench_error($sformatf("port %0d AU4_STATE_%0d %08h, incoming state %0d pointer %0d expected",
                              p, a, data, src_dut_state[p][a], src_dut_ptr[p][a]));
      if (data[16] != (chk_state[p][a] == AU_AIS))
        bench_error($sformatf("port %0d AU4_STATE_%0d reports outgoing AU-AIS %0d", p, a, data[16]));
      if (data[16] == 1'b0 && chk_out_ptr[p][a] >= 0 && int'(data[29:20]) != chk_out_ptr[p][a] &&
          int'(data[29:20]) != (chk_out_ptr[p][a] + 1) % 783 && int'(data[29:20]) != (chk_out_ptr[p][a] + 782) % 783)
        bench_error($sformatf("port %0d AU4_STATE_%0d outgoing pointer %0d, seen %0d",
                              p, a, data[29:20], chk_out_ptr[p][a]));
      reg_read(port_base(p) + AU4_FILL + 16'(a), data);
      if (int'(data[15:0]) > set_delay(p, a) + 3 || int'(data[15:0]) < set_delay(p, a) - 3)
        bench_error($sformatf("port %0d AU4_FILL_%0d is %0d against a set delay of %0d",
                              p, a, data[15:0], set_delay(p, a)));
    end
  endtask

  task automatic finish_run(input string name);
    $display("SUMMARY test %s: %0.3f ms simulated, %0d register accesses (%0d to %0d core cycles)",
             name, $realtime / 1.0e6, u_host.accesses, u_host.latency_min, u_host.latency_max);
    for (int p = 0; p < PORTS; p++)
      if (chk_frames[p] > 0 && chk_bytes_checked[p] > 0)
        $display("SUMMARY port %0d: %0d frames, %0d acquisitions, %0d VC-4 bytes, %0d B3, %0d H4, %0d CRC nibbles, delay %0d to %0d bytes from set",
                 p, chk_frames[p], chk_acquired[p], chk_bytes_checked[p], chk_b3_checked[p], chk_h4_checked[p],
                 chk_crc_checked[p], chk_delay_low[p], chk_delay_high[p]);
    for (int p = 0; p < PORTS; p++)
      if (chk_late_words[p] > 0)
        $display("SUMMARY port %0d: %0d AU-4s drained at a word written too late to be fetched, fill at the pins up to %0d bytes",
                 p, chk_late_words[p], chk_late_fill[p]);
    $display("SUMMARY through bus: %0d cycles checked", through_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("SUMMARY %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Start values
  // ==========================================================================
  bit shared_phase;
  bit snap_lines;

  function automatic void bench_init(real core_period);
    clk_period_ns[CLK_CORE] = core_period;
    clk_start_ns[CLK_CORE]  = 1.3;
    clk_run[CLK_CORE]       = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      clk_period_ns[CLK_RX + p] = 12.858;
      clk_period_ns[CLK_TX + p] = 12.858;
      clk_start_ns[CLK_RX + p]  = shared_phase ? 2.0 : 1.7 + 3.1 * p;
      clk_start_ns[CLK_TX + p]  = shared_phase ? 2.0 : 2.9 + 2.3 * p;
      clk_run[CLK_RX + p]       = 1'b1;
      clk_run[CLK_TX + p]       = 1'b1;
      clk_snap[CLK_RX + p]      = snap_lines;
      clk_snap[CLK_TX + p]      = snap_lines;
      chk_mode[p]        = CHK_WAIT;
      chk_fsync_on[p]    = 1'b0;
      chk_fsync_skip[p]  = 0;
      chk_fsync_shift[p] = 0;
      chk_measure[p]     = 1'b0;
      chk_frames[p]      = 0;
      chk_good_bytes[p]  = 0;
      chk_measured_frames[p] = 0;
      chk_delay_low[p]   = 0;
      chk_delay_high[p]  = 0;
      chk_bytes_checked[p] = 0;
      chk_b3_checked[p]  = 0;
      chk_h4_checked[p]  = 0;
      chk_crc_checked[p] = 0;
      chk_acquired[p]    = 0;
      chk_late_words[p]  = 0;
      chk_late_fill[p]   = 0;
      src_frame[p]       = 0;
      src_word[p]        = 0;
      src_align_armed[p] = 1'b0;
      src_parity_errors[p] = 0;
      src_drop_sof[p]    = 1'b0;
      src_rx_outage[p]   = 1'b0;
      src_core_reset[p]  = 1'b0;
      chk_core_reset[p]  = 1'b0;
      for (int a = 0; a < AU4S; a++) begin
        src_b3_corrupt[p][a] = 1'b0;
        chk_out_ptr[p][a]    = -1;
        chk_last_mfi1[p][a]  = -1;
        chk_settled[p][a]    = 0;
        delay_pending_time[p][a]  = 0.0;
        chk_ndf_time[p][a]   = -1.0;
        chk_ndf_count[p][a]  = 0;
      end
    end
    error_count = 0;
    bench_live  = 1'b0;
    model_clear();
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  // ==========================================================================
  // Shared run pieces
  // ==========================================================================
  int no_events [PORTS] = '{0, 0, 0, 0};

  // AU-4s of the pointer hold case, and their mask
  localparam int        HOLD_CASE_WRITE   = 9;
  localparam int        HOLD_CASE_REALIGN = 14;
  localparam bit [15:0] HOLD_CASE_MASK    = 16'h4200;

  // Transmit restarts and receive clock stops counted so far in a run
  int run_restarts [PORTS] = '{0, 0, 0, 0};
  int run_stops    [PORTS] = '{0, 0, 0, 0};

  function automatic bit [63:0] make_event(int count, int context_index, int target, bit [31:0] data);
    return {16'(count), 4'b0, 4'(context_index), 5'b0, 3'(target), data};
  endfunction

  task automatic wait_head(input int p, input int value);
    bit [31:0] data;
    int        polls = 0;
    do begin
      reg_read(REG_EVENT_HEAD + 16'(p), data);
      polls++;
    end while (data[7:0] != 8'(value) && polls < 200);
    if (data[7:0] != 8'(value))
      bench_error($sformatf("EVENT_HEAD_%0d stays at %0d, expected %0d", p, data[7:0], value));
  endtask

  task automatic write_event(input int index, input bit [63:0] value);
    reg_write(REG_EVENTS + 16'(2 * index), value[31:0]);
    reg_write(REG_EVENTS + 16'(2 * index + 1), value[63:32]);
  endtask

  task automatic configure_uniform(input int p, input int size, input int delays [4]);
    int sizes  [AU4S];
    int values [AU4S];
    for (int a = 0; a < AU4S; a++) begin
      sizes[a]  = size;
      values[a] = delays[(a / 4 + a % 4 + p) % 4];
    end
    configure_port(p, sizes, values);
  endtask

  // Lane 1 takes regions of 300, 724, 512 and 512 words. AU-4 1 is clamped
  // to its limit of 2,394 bytes.
  task automatic configure_lane_sizes(input int p, input int delays [4]);
    int sizes  [AU4S];
    int values [AU4S];
    for (int a = 0; a < AU4S; a++) begin
      sizes[a]  = 512;
      values[a] = delays[(a / 4 + a % 4 + p) % 4];
    end
    sizes[1] = 300;
    sizes[5] = 724;
    configure_port(p, sizes, values);
  endtask

  task automatic wait_soh(input int p);
    while (src_word[p] % ROW_WORDS < 2 || src_word[p] % ROW_WORDS > 6 || src_word[p] / ROW_WORDS == 3)
      @(negedge rx_clk[p]);
  endtask

  task automatic wait_source_frames(input int p, input int frames);
    int target = src_frame[p] + frames;
    while (src_frame[p] < target) @(negedge rx_clk[p]);
  endtask

  // The first AU-4 from the one given whose inverted pointer is above 782 is
  // taken, so the range check is seen to come after the justification test.
  task automatic justify(input int p, input int first, input int command);
    for (int i = 0; i < AU4S; i++) begin
      int a = (first + i) % AU4S;
      bit [9:0] raw = 10'(src_ptr[p][a]) ^ ((command == CMD_INC) ? I_BITS : D_BITS);
      if (raw > 782 || i == AU4S - 1) begin
        src_cmd[p][(raw > 782) ? a : first] = command;
        return;
      end
    end
  endtask

  // Two incoming justifications in consecutive frames, just after the first
  // new data flag, need two outgoing ones, which the design must hold off for
  // three frames and then space four frames apart. The fill is read back once
  // both have been made.
  realtime pressure_end [PORTS] = '{0.0, 0.0, 0.0, 0.0};

  task automatic justify_twice(input int p, input int a, input int command);
    while (chk_state[p][a] != AU_TRACK) wait_frames(0.125);
    note($sformatf("two incoming justifications on port %0d AU-4 %0d", p, a));
    repeat (2) begin
      src_cmd[p][a] = command;
      while (src_cmd[p][a] != CMD_NONE) @(negedge rx_clk[p]);
    end
    pressure_end[p] = $realtime + 8 * FRAME_NS;
  endtask

  task automatic tx_restart_expected(input int p);
    for (int a = 0; a < AU4S; a++) begin
      chk_restart_ok[p][a] = 1'b1;
      chk_floor[p][a]      = hist_count[p][a] - 8;
    end
  endtask

  function automatic real line_cycles(realtime t, int slot);
    return t / clk_period_ns[slot];
  endfunction

  // ==========================================================================
  // Free-running line clocks of the workload run
  // ==========================================================================
  // Offsets from 77.76 MHz and start phases, receive then transmit clock of
  // each port. The fill of ports 0 and 2 falls by 0.47 and 0.39 bytes a
  // frame, against their incoming decrement. That of ports 1 and 3 rises by
  // 0.07 and 0.19 bytes a frame, so that each justification pair still needs
  // two outgoing justifications four frames apart. A faster drift in the
  // direction of a pair can leave its AU-4 held by the four-frame spacing
  // when AU4_FILL is read back, 4 bytes off the delay.
  localparam real LINE_PPM      [2][PORTS] = '{'{-100.0, 52.0, -79.0,  63.0},
                                              '{ 100.0, 22.0,  88.0, -17.0}};
  localparam real LINE_START_NS [2][PORTS] = '{'{0.457, 3.689, 6.913, 10.141},
                                              '{2.071, 5.303, 8.527, 11.759}};

  function automatic void free_line_clocks();
    for (int p = 0; p < PORTS; p++)
      for (int d = 0; d < 2; d++) begin
        int slot = (d == 0) ? CLK_RX + p : CLK_TX + p;
        clk_period_ns[slot] = 1000.0 / (77.76 * (1.0 + LINE_PPM[d][p] * 1.0e-6));
        clk_start_ns[slot]  = LINE_START_NS[d][p];
        clk_snap[slot]      = 1'b0;
      end
  endfunction

  // ==========================================================================
  // workload: four ports at full rate with mixed delays
  // ==========================================================================
  task automatic run_workload();
    int  kinds [4] = '{24, 1200, 2600, 4090};
    real figure = 4.0;

    for (int p = 0; p < PORTS; p++) begin
      if (p == 1) configure_lane_sizes(p, kinds);
      else configure_uniform(p, 512, kinds);
      for (int c = 0; c < CONTEXTS; c++) begin
        write_h4(p, c, 2, {7'b0, 1'(c), 8'(c * 19 + p), 3'b0, 1'(c + p), 4'(c + 3), 8'(p * 16 + c)});
        write_h4(p, c, 3, 32'(c * 7 + p));
        write_h4(p, c, 1, (c % 3 == 0) ? EN_SQ | EN_MST : (c % 3 == 1) ? EN_CTRL | EN_GID | EN_RS : EN_MFI2);
      end
    end
    chk_fsync_skip[3] = 2;
    start_ports(4'hF);
    fork
      justify_twice(1, 12, CMD_INC);
      justify_twice(3, 4, CMD_DEC);
    join_none
    for (int p = 0; p < PORTS; p++) chk_measure[p] = 1'b1;
    wait_settled(4'hF, 12);

    // Incoming justifications while measuring
    justify(1, 5, CMD_INC);
    justify(2, 10, CMD_DEC);
    justify(3, 0, CMD_INC);
    justify(0, 15, CMD_DEC);

    for (int i = 0; i < 64; i++) begin
      bit done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (chk_measured_frames[p] < 2) done = 1'b0;
      if (done) break;
      wait_frames(0.25);
    end

    for (int p = 0; p < PORTS; p++) begin
      real rate = 0.0;
      if (chk_measured_frames[p] > 0)
        rate = real'(chk_good_bytes[p]) / (real'(chk_measured_frames[p]) * FRAME_WORDS);
      $display("SUMMARY port %0d: %0d bytes delivered correctly in %0d measured frames, %0.4f bytes per cycle",
               p, chk_good_bytes[p], chk_measured_frames[p], rate);
      if (rate < figure) figure = rate;
    end
    $display("FIGURE line_bytes_per_cycle %0.3f", figure);
    if (figure < 4.0) bench_error($sformatf("line throughput %0.3f bytes per cycle, 4 required", figure));

    // Ports 1 and 3 settle their justification pairs first
    for (int p = 1; p < PORTS; p += 2)
      while (pressure_end[p] == 0.0 || $realtime < pressure_end[p]) wait_frames(0.25);
    check_counters(4'hF, no_events, no_events);
    for (int p = 0; p < PORTS; p++) check_registers_state(p);

    // Every port has counted new data events, which have stopped by now
    clear_counters(4'hF, ST_RX_NDF);
  endtask

  // ==========================================================================
  // registers: every register kind, back to back
  // ==========================================================================
  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] patterns [6] = '{32'h0, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0123_4567, 32'hFEDC_BA98};
    bit [15:0] unused [14] = '{16'h0005, 16'h0007, 16'h001F, 16'h0014, 16'h00FF, 16'h0140, 16'h0FFF,
                               16'h1001, 16'h1050, 16'h1104, 16'h2180, 16'h5000, 16'h7FFF, 16'h8400};
    int        value_a;
    int        value_b;
    int        value_c;
    int        polls;
    int        kinds [4] = '{24, 24, 24, 24};

    // Global registers
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      reg_expect(REG_SCRATCH, patterns[i]);
    end
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0);
    end
    reg_expect(REG_CLOCK_STATUS, 32'h000F, 32'hFFFF);
    reg_write(REG_CLOCK_STATUS, 32'hFFFF);
    reg_expect(REG_CLOCK_STATUS, 32'h000F, 32'hFFFF);
    reg_write(REG_PORT_CONTROL, 32'h4444);
    reg_expect(REG_PORT_CONTROL, 32'h4444, 32'h7777);
    reg_write(REG_PORT_CONTROL, 32'h0);
    reg_expect(REG_PORT_CONTROL, 32'h0, 32'h7777);
    reg_expect(REG_EVENT_ENABLE, 32'h0, 32'hF);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(REG_EVENT_HEAD + 16'(p), 32'(3 * p + 1));
      reg_write(REG_EVENT_END + 16'(p), 32'(5 * p + 2));
      reg_write(REG_MF_COUNT + 16'(p), 32'hFFFF);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(REG_EVENT_HEAD + 16'(p), 32'(3 * p + 1), 32'hFF);
      reg_expect(REG_EVENT_END + 16'(p), 32'(5 * p + 2), 32'hFF);
      reg_expect(REG_MF_COUNT + 16'(p), 32'h0, 32'hFFFF);
      reg_write(REG_EVENT_HEAD + 16'(p), 32'h0);
      reg_write(REG_EVENT_END + 16'(p), 32'h0);
    end
    for (int k = 0; k < PORTS * 16; k++) reg_expect(REG_STATUS + 16'(k), 32'h0);

    // Port registers while both directions are in reset
    for (int p = 0; p < PORTS; p++) begin
      bit [15:0] b = port_base(p);
      reg_expect(b + PORT_STATUS, 32'h0, 32'h3);
      for (int a = 0; a < AU4S; a += 5) begin
        reg_write(b + AU4_REGION + 16'(a), 32'hFFFF_FFFF);
        reg_expect(b + AU4_REGION + 16'(a), 32'h07FF_07FF, 32'h07FF_07FF);
        reg_write(b + AU4_MAP + 16'(a), 32'hFFFF_FFFF);
        reg_expect(b + AU4_MAP + 16'(a), 32'h0000_010F, 32'h0000_010F);
        reg_write(b + AU4_STATE + 16'(a), 32'h0);
        reg_expect(b + AU4_STATE + 16'(a), 32'h0001_0002, 32'h0001_0003);
        reg_write(b + AU4_FILL + 16'(a), 32'hFFFF);
        reg_expect(b + AU4_FILL + 16'(a), 32'h0, 32'hFFFF);
        reg_write(b + AU4_REGION + 16'(a), 32'h0);
        reg_write(b + AU4_MAP + 16'(a), 32'h0);
      end
      // Each context register takes its own value, and one of the four all ones
      for (int c = 0; c < CONTEXTS; c++) begin
        bit [15:0] x = b + CTX_DELAY + 16'(8 * c);
        bit [31:0] written [4];
        for (int r = 0; r < 4; r++) begin
          written[r] = (r == (c + p) % 4) ? 32'hFFFF_FFFF : context_pattern(p, c, r);
          reg_write(x + 16'(r), written[r]);
        end
        for (int r = 0; r < 4; r++) reg_expect(x + 16'(r), written[r], CONTEXT_MASK[r]);
      end
    end

    // Receive clock stop seen by each port's monitor
    for (int p = 0; p < PORTS; p++) begin
      clk_run[CLK_RX + p] = 1'b0;
      @(negedge rx_clk[p]);
      wait_clock_status(p, 1'b0, 20, polls);
      repeat (100) @(posedge core_clk);
      reg_expect(REG_CLOCK_STATUS, 32'h000F & ~(32'h1 << p), 32'h000F);
      clk_run[CLK_RX + p] = 1'b1;
      wait_clock_status(p, 1'b1, 20, polls);
      expect_status(p, ST_RX_STOPPED, 1, 1);
    end
    slow_receive_clock(1);

    // Port 0 receive starts here, so its pointers are accepted during the event list steps
    configure_uniform(0, 4, kinds);
    start_rx(0);

    // Event list halves
    for (int i = 0; i < 512; i += 37) write_event(i, {32'(i * 977 + 5), 32'(~(i * 131))});
    for (int i = 0; i < 512; i += 37) begin
      reg_expect(REG_EVENTS + 16'(2 * i), 32'(~(i * 131)));
      reg_expect(REG_EVENTS + 16'(2 * i + 1), 32'(i * 977 + 5));
    end
    reg_write(REG_EVENTS + 16'(2 * 74), 32'h1234_5678);
    reg_expect(REG_EVENTS + 16'(2 * 74), 32'(~(74 * 131)));
    reg_expect(REG_EVENTS + 16'(2 * 74 + 1), 32'(74 * 977 + 5));

    // A low half written alone is not seen by the scheduler
    write_event(128 + 5, make_event(0, 1, 3, 32'h5A));
    reg_write(REG_EVENTS + 16'(2 * (128 + 5)), 32'hA5);
    reg_write(REG_EVENT_HEAD + 1, 32'd5);
    reg_write(REG_EVENT_END + 1, 32'd6);
    reg_write(REG_EVENT_ENABLE, 32'h2);
    wait_head(1, 6);
    reg_expect(port_base(1) + CTX_MFI + 16'(8 * 1), 32'h5A, 32'hFF);

    // Software reads the event list while the scheduler fires 100 events
    for (int i = 0; i < 100; i++) write_event(256 + i, make_event(0, i % CONTEXTS, 3, 32'(i + 1)));
    reg_write(REG_EVENT_HEAD + 2, 32'd0);
    reg_write(REG_EVENT_END + 2, 32'd100);
    reg_write(REG_EVENT_ENABLE, 32'h6);
    for (int i = 37; i < 256; i += 37) begin
      reg_expect(REG_EVENTS + 16'(2 * i + 1), 32'(i * 977 + 5));
      if (i == 74) reg_expect(REG_EVENTS + 16'(2 * i), 32'(~(i * 131)));
    end
    wait_head(2, 100);
    for (int c = 0; c < CONTEXTS; c++) begin
      int last = c;
      while (last + CONTEXTS < 100) last += CONTEXTS;
      reg_expect(port_base(2) + CTX_MFI + 16'(8 * c), 32'(last + 1), 32'hFF);
    end

    // A head written while the scheduler advances wins
    reg_write(port_base(3) + CTX_MFI, 32'h0);
    for (int i = 0; i < 100; i++) write_event(384 + i, make_event(0, 0, 3, 32'(i + 1)));
    reg_write(REG_EVENT_HEAD + 3, 32'd0);
    reg_write(REG_EVENT_END + 3, 32'd100);
    reg_write(REG_EVENT_ENABLE, 32'hE);
    reg_write(REG_EVENT_HEAD + 3, 32'd128);
    reg_expect(REG_EVENT_HEAD + 3, 32'd128, 32'hFF);
    reg_read(port_base(3) + CTX_MFI, data);
    if (data[7:0] == 0 || data[7:0] > 100) bench_error($sformatf("port 3 CTX_MFI_0 is %0d after the events", data[7:0]));
    $display("SUMMARY head write landed after %0d of 100 events", data[7:0]);

    // An event and a software write to one register
    for (int k = 0; k < 8; k++) begin
      bit [31:0] written = 32'h0100_0000 + 32'(k);
      write_event(0, make_event(0, 2, 2, 32'h0011_2233));
      reg_write(port_base(0) + CTX_H4_VAL + 16'(8 * 2), 32'h0);
      reg_write(REG_EVENT_HEAD, 32'd0);
      reg_write(REG_EVENT_END, 32'd1);
      reg_write(REG_EVENT_ENABLE, 32'hF);
      repeat (k) @(posedge core_clk);
      reg_write(port_base(0) + CTX_H4_VAL + 16'(8 * 2), written);
      reg_read(port_base(0) + CTX_H4_VAL + 16'(8 * 2), data);
      wait_head(0, 1);
      if ((data & 32'h01FF_1FFF) != (written & 32'h01FF_1FFF) && (data & 32'h01FF_1FFF) != (32'h0011_2233 & 32'h01FF_1FFF))
        bench_error($sformatf("CTX_H4_VALUE_2 is %08h after an event and a software write", data));
      reg_write(REG_EVENT_ENABLE, 32'h0);
    end

    // Receive parity errors and a counter cleared while counting
    wait_frames(0.2);
    src_parity_errors[0] = 12;
    wait_frames(0.2);
    expect_status(0, ST_RX_PARITY, 12, 12);
    clear_counters(4'h1, ST_RX_PARITY);
    src_parity_sent[0]   = 0;
    src_parity_errors[0] = 60;
    wait_frames(0.02);
    read_status(0, ST_RX_PARITY, value_a);
    reg_write(REG_STATUS + ST_RX_PARITY, 32'h0);
    while (src_parity_errors[0] > 0) #100;
    #500;
    read_status(0, ST_RX_PARITY, value_c);
    if (value_c > 60 - value_a || value_c < 60 - value_a - 3)
      bench_error($sformatf("parity counter reads %0d after a clear at %0d of 60", value_c, value_a));

    // Incoming state read through the registers
    for (int i = 0; i < 48 && !source_norm(0); i++) wait_frames(0.125);
    wait_frames(0.1);
    for (int a = 0; a < AU4S; a++)
      reg_expect(port_base(0) + AU4_STATE + 16'(a), 32'(src_dut_ptr[0][a] << 4), 32'h3FF3);
    reg_expect(port_base(0) + PORT_STATUS, 32'h1, 32'h3);
    reg_expect(REG_CLOCK_STATUS, 32'h010F, 32'h0F0F);
  endtask

  localparam bit [31:0] CONTEXT_MASK [4] = '{32'h3FFF, 32'h013F, 32'h01FF_1FFF, 32'hFF};

  function automatic bit [31:0] context_pattern(int p, int c, int r);
    bit [31:0] x = 32'(p * 16 + c) * 32'h9E37_79B1 + 32'(r + 1) * 32'h85EB_CA6B;
    return x ^ (x >> 13);
  endfunction

  function automatic bit source_norm(int p);
    for (int a = 0; a < AU4S; a++) if (src_dut_state[p][a] != DUT_NORM) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // resets: core, receive and transmit resets in mid-traffic
  // ==========================================================================
  task automatic receive_reset(input int p);
    int polls;
    int frame;
    note($sformatf("receive reset of port %0d", p));
    wait_soh(p);
    port_control[4 * p] = 1'b0;
    write_port_control();
    src_rx_outage[p] = 1'b1;
    wait_clock_status(8 + p, 1'b0, 20, polls);
    reg_expect(port_base(p) + PORT_STATUS, 32'h0, 32'h1);
    reg_expect(port_base(p) + AU4_STATE, 32'h2, 32'h3);
    #3000;
    wait_frame_window(p);
    frame = src_frame[p];
    port_control[4 * p] = 1'b1;
    write_port_control();
    reg_expect(port_base(p) + AU4_MAP, 32'h100, 32'h10F);
    wait_clock_status(8 + p, 1'b1, 40, polls);
    src_align_armed[p] = 1'b1;
    if (src_frame[p] != frame) bench_error($sformatf("port %0d: receive alignment frame is ambiguous", p));
    wait_tracking(4'h1 << p, 10);
  endtask

  task automatic transmit_reset(input int p);
    int polls;
    note($sformatf("transmit reset of port %0d", p));
    chk_mode[p] = CHK_BLIND;
    tx_restart_expected(p);
    port_control[4 * p + 1] = 1'b0;
    write_port_control();
    wait_clock_status(12 + p, 1'b0, 20, polls);
    reg_expect(port_base(p) + PORT_STATUS, 32'h1, 32'h3);
    #2000;
    chk_mode[p] = CHK_WAIT;
    wait_frames(1.0);
    port_control[4 * p + 1] = 1'b1;
    write_port_control();
    reg_expect(port_base(p) + AU4_MAP + 1, 32'h101, 32'h10F);
    wait_clock_status(12 + p, 1'b1, 40, polls);
    wait_tracking(4'h1 << p, 10);
  endtask

  // The clock steps come first, while port 0 overflows two realignment
  // queues. While port 1 settles after its receive clock restart, port 0
  // counts parity errors and moves its frame sync. Ports 2 and 3 settle after
  // their gate restart and late start, then port 2 takes a transmit reset, and
  // port 3 a receive reset, parity errors and a missing frame start. A core
  // reset with a write held across its release ends the run.
  task automatic run_resets();
    int kinds [4] = '{24, 300, 900, 1500};
    bit overflow_done = 1'b0;

    // The overflows use no register access, which would move the clock steps
    // against the frames.
    fork
      begin
        fork
          queue_overflow(0, 2);
          queue_overflow(0, 3);
        join
        overflow_done = 1'b1;
      end
    join_none
    clock_steps(1'b1);
    fork
      wait_settled(4'h2, 12);
      begin
        wait_tracking(4'h1, 10);
        parity_errors(0, 25, 1'b1);
        wait (overflow_done);
        move_frame_sync(0);
        wait_tracking(4'h1, 10);
      end
      begin
        wait_settled(4'h4, 12);
        transmit_reset(2);
      end
      begin
        wait_settled(4'h8, 12);
        receive_reset(3);
        parity_errors(3, 9, 1'b0);
        drop_frame_start(3);
      end
    join
    check_counters(4'hF, run_restarts, run_stops);

    note("core reset");
    -> held_write;
    core_reset(4000.0);
    reg_expect(REG_SCRATCH, 32'h600D_F00D);
    reg_expect(REG_PORT_CONTROL, 32'h0, 32'h7777);
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < AU4S; a++) begin
        reg_expect(port_base(p) + AU4_REGION + 16'(a), 32'h0);
        reg_expect(port_base(p) + AU4_MAP + 16'(a), 32'h0);
      end
      for (int c = 0; c < CONTEXTS; c++) reg_expect(port_base(p) + CTX_DELAY + 16'(8 * c), 32'h0);
    end
    for (int p = 0; p < PORTS; p++) configure_uniform(p, 512, kinds);
    start_ports(4'hF);
    wait_tracking(4'hF, 10);
    check_counters(4'hF, no_events, no_events);
    divider_reset_held(3);
  endtask

  // ==========================================================================
  // events: scheduled H4 rewrites, CRC-8 and B3
  // ==========================================================================
  int event_kinds [4] = '{24, 300, 600, 900};

  task automatic run_events();
    configure_uniform(0, 512, event_kinds);
    configure_uniform(1, 512, event_kinds);
    for (int a = 0; a < 4; a++) src_b3_corrupt[0][a] = 1'b1;
    start_ports(4'h3);
    wait_settled(4'h3, 12);
    events_body();
  endtask

  // Port 1 takes only the contexts 2 and 3 here, so another run part may
  // change the delays of its other members.
  task automatic events_body();
    bit [31:0] data;
    int        mf;
    int        n = 0;
    int        head;
    realtime   fired;
    bit [31:0] values [16];
    bit [31:0] controls [16];

    // Port 0: every context gets new H4 settings from the event list
    reg_read(REG_MF_COUNT, data);
    mf = int'(data[15:0]);
    for (int c = 0; c < CONTEXTS; c++) begin
      values[c]   = {7'b0, 1'(c + 1), 8'(c * 29 + 5), 3'b0, 1'(~c), 4'(c + 7), 8'(8'h80 + c)};
      case (c % 4)
        0:       controls[c] = EN_MFI2 | EN_SQ;
        1:       controls[c] = EN_CTRL | EN_GID;
        2:       controls[c] = EN_MST | EN_RS;
        default: controls[c] = EN_MFI2 | EN_SQ | EN_CTRL | EN_GID | EN_MST | EN_RS | CORRUPT;
      endcase
      write_event(n, make_event(mf, c, 2, values[c]));
      write_event(n + 1, make_event(mf, c, 3, 32'(c * 11 + 1)));
      write_event(n + 2, make_event(mf, c, 1, controls[c]));
      n += 3;
    end
    write_event(n, make_event(mf, 5, 0, 32'd150));
    n++;
    reg_write(REG_EVENT_HEAD, 32'd0);
    reg_write(REG_EVENT_END, 32'(n));

    // Fire while AU-4 0 is late in its control packet
    for (int i = 0; i < 200 && !(chk_last_mfi1[0][0] == 4 || chk_last_mfi1[0][0] == 5); i++) wait_frames(0.1);
    note($sformatf("firing %0d events on port 0 at MFI-1 %0d", n, chk_last_mfi1[0][0]));
    for (int c = 0; c < CONTEXTS; c++) begin
      copy_change_begin(0, c);
      ctx_now[0][c].value = values[c];
      ctx_now[0][c].mfi   = 32'(c * 11 + 1);
      ctx_now[0][c].ctrl  = controls[c];
    end
    ctx_delay[0][5] = 150;
    delay_pending[0][5]      = 1'b1;
    delay_pending_time[0][5] = $realtime;
    reg_write(REG_EVENT_ENABLE, 32'h1);
    fired = $realtime;
    do reg_read(REG_EVENT_HEAD, data); while (data[7:0] != 8'(n));
    for (int c = 0; c < CONTEXTS; c++) ctx_to[0][c] = $realtime;
    delay_pending_time[0][5] = $realtime;

    // Port 1: an event for the next multiframe, and two software writes
    reg_read(REG_MF_COUNT + 1, data);
    mf = int'(data[15:0]);
    write_event(128, make_event((mf + 1) % 65536, 2, 2, 32'h00A7_0000));
    write_event(129, make_event((mf + 1) % 65536, 2, 1, EN_MST));
    write_event(130, make_event((mf + 2000) % 65536, 2, 1, 32'h0));
    reg_write(REG_EVENT_HEAD + 1, 32'd0);
    reg_write(REG_EVENT_END + 1, 32'd3);
    copy_change_begin(1, 2);
    ctx_now[1][2].value = 32'h00A7_0000;
    ctx_now[1][2].ctrl  = EN_MST;
    reg_write(REG_EVENT_ENABLE, 32'h3);
    reg_read(REG_EVENT_HEAD + 1, data);
    head = int'(data[7:0]);
    reg_read(REG_MF_COUNT + 1, data);
    if (head != 0 && int'(data[15:0]) == mf)
      bench_error("port 1 event fired before its multiframe count");

    write_h4(1, 3, 1, EN_SQ | EN_MST);
    write_h4(1, 3, 2, 32'h0033_0011);
    write_h4(1, 3, 2, 32'h0044_0022);

    for (int i = 0; i < 140; i++) begin
      reg_read(REG_EVENT_HEAD + 1, data);
      if (data[7:0] != 0) break;
      wait_frames(0.125);
    end
    ctx_to[1][2] = $realtime;
    reg_read(REG_MF_COUNT + 1, data);
    if (int'(data[15:0]) != (mf + 1) % 65536)
      bench_error($sformatf("port 1 event fired at multiframe %0d, set for %0d", data[15:0], mf + 1));
    reg_expect(REG_EVENT_HEAD + 1, 32'd2, 32'hFF);
    note("port 1 multiframe event fired");

    // Every member of port 0 sends a whole packet with its new settings.
    while ($realtime < fired + 19.5 * FRAME_NS) wait_frames(0.25);
    reg_expect(REG_EVENT_HEAD + 1, 32'd2, 32'hFF);
    check_counters(4'h3, no_events, no_events);
  endtask

  // ==========================================================================
  // delay_steps: steps of 1 to 3 bytes and changes on a whole lane
  // ==========================================================================
  localparam int LONG_SIZE  = 2000;
  localparam int LONG_DELAY = 12200;

  // Lane 0 takes three rounds of changes, AU-4 1 steps of +1, +2 and +3
  // bytes, and AU-4 6 a delay change across a queued realignment. A long
  // member, if asked for, takes 2,000 words of its lane and leaves 16 to
  // each of the lane's other AU-4s.
  task automatic delay_setup(input int p, input int long_member = -1);
    int sizes  [AU4S];
    int delays [AU4S];
    int lane   [4] = '{1000, 1500, 2000, 2500};

    for (int a = 0; a < AU4S; a++) begin
      sizes[a]  = 512;
      delays[a] = (a % 4 == 0) ? lane[a / 4] : 24 + 40 * a;
    end
    delays[1] = 3000;
    delays[6] = 4000;
    if (long_member >= 0) begin
      for (int a = long_member % 4; a < AU4S; a += 4) begin
        sizes[a]  = 16;
        delays[a] = 96;
      end
      sizes[long_member]  = LONG_SIZE;
      delays[long_member] = LONG_DELAY;
    end
    configure_port(p, sizes, delays);
  endtask

  task automatic delay_body(input int p, input bit [AU4S-1:0] skip = '0);
    int lane   [4];
    int change [4] = '{517, -301, 2, -3};

    for (int i = 0; i < 4; i++) lane[i] = ctx_delay[p][4 * i];
    for (int round = 0; round < 3; round++) begin
      note($sformatf("delay change round %0d on port %0d", round, p));
      for (int i = 0; i < 4; i++) begin
        lane[i] = lane[i] + ((round % 2 == 0) ? change[(i + round) % 4] : -change[(i + round) % 4]);
        write_delay(p, 4 * i, lane[i]);
      end
      write_delay(p, 1, ctx_delay[p][1] + round + 1);

      // A delay above the region's limit is clamped to it
      if (round == 0) write_delay(p, 5, 5000);

      // A delay change that jumps over a queued realignment
      if (round == 1) begin
        src_cmd_value[p][6] = (src_ptr[p][6] + 300) % 783;
        if (src_cmd_value[p][6] % 87 == 0) src_cmd_value[p][6]++;
        src_cmd[p][6] = CMD_NDF;
        wait_source_frames(p, 1);
        wait_frames(0.3);
        write_delay(p, 6, 300);
      end
      wait_frames(4.3);
    end

    // Map writes alone, away from the delay writes, then reads that make no jump
    rewrite_settled_maps(p, skip);
    wait_frames(1.5);
    read_maps(p);
    wait_frames(2.5);
    check_counters(4'h1 << p, no_events, no_events);
  endtask

  task automatic run_delay_steps();
    delay_setup(0);
    start_ports(4'h1);
    wait_settled(4'h1, 12);
    delay_body(0);
  endtask

  // ==========================================================================
  // events: event list on ports 0 and 1, delay steps and a long member on
  // port 1, largest delay on ports 2 and 3, all at once
  // ==========================================================================
  task automatic run_events_all();
    configure_uniform(0, 512, event_kinds);
    delay_setup(1, 11);
    for (int a = 0; a < 4; a++) src_b3_corrupt[0][a] = 1'b1;
    largest_setup(2);
    // Port 2 lane 3 makes room for 5,000 bytes on AU-4 3, and AU-4 15 shares
    // context 11 and its 3,000 bytes
    set_region(2, 3, 0, 640);
    set_region(2, 7, 640, 448);
    set_region(2, 11, 1088, 480);
    set_region(2, 15, 1568, 480);
    write_delay(2, 3, 5000);
    set_map(2, 15, 11);
    start_ports(4'hF);
    fork
      begin
        wait_settled(4'h1, 12);
        events_body();
      end
      packed_six_realignment(0, 15);
      queued_realignments(2, 15);
      long_queue_overflow(2, 3);
      begin
        wait_settled(4'h2, 12, 16'h0800 | HOLD_CASE_MASK);
        delay_body(1, 16'h0800 | HOLD_CASE_MASK);
      end
      long_member_entries(1, 11);
      pointer_hold(1);
      largest_body(2);
      begin
        map_rewrites(3);
        fork
          interpreter_rows(3, 2);
          // Port 2 leaves out its large member, the pointer wrap of AU-4 4,
          // and the queue steps of AU-4s 3 and 15
          rewrite_settled_maps(2, 16'h8019);
        join
      end
    join
  endtask

  // ==========================================================================
  // Pointer hold: writes and a realignment inside the three frames after a
  // new data flag
  // ==========================================================================
  // Both AU-4s start from their first new data flag N. AU-4 9 takes a delay
  // write, a map write and a second delay write inside the hold, which must
  // give one jump, to the last delay, in the pointer row of N + 4. AU-4 14
  // (no context, 24 bytes) takes an incoming new data flag at once, so its
  // read side reaches the realignment within about one frame of N, at the
  // source's next pointer row. It must send stuff and AU-AIS, then resume at
  // the decision of N + 4, which already has 24 bytes of the new stream, and
  // be settled by N + 8.
  task automatic pointer_hold(input int p);
    fork
      hold_writes(p, HOLD_CASE_WRITE);
      hold_realignment(p, HOLD_CASE_REALIGN);
    join
  endtask

  task automatic wait_first_ndf(input int p, input int a, output realtime ndf, output int count);
    while (chk_ndf_count[p][a] == 0) wait_frames(0.02);
    ndf   = chk_ndf_time[p][a];
    count = chk_ndf_count[p][a];
  endtask

  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Exactly one new data flag since the first, in the pointer row of N + 4
  function automatic bit one_flag_at_fourth(int p, int a, realtime ndf, int count);
    return chk_ndf_count[p][a] == count + 1 &&
           chk_ndf_time[p][a] > ndf + 3.9 * FRAME_NS && chk_ndf_time[p][a] < ndf + 4.1 * FRAME_NS;
  endfunction

  task automatic hold_settled(input int p, input int a, input string rule);
    bit [31:0] data;
    if (chk_state[p][a] != AU_TRACK || !chk_settled[p][a])
      bench_error($sformatf("pointer hold rule %s: port %0d AU-4 %0d not settled 8.5 frames after its first new data flag (checker state %0d)",
                            rule, p, a, chk_state[p][a]));
    reg_read(port_base(p) + AU4_FILL + 16'(a), data);
    if (int'(data[15:0]) > set_delay(p, a) + 3 || int'(data[15:0]) < set_delay(p, a) - 3)
      bench_error($sformatf("pointer hold rule %s: port %0d AU4_FILL_%0d is %0d against a set delay of %0d",
                            rule, p, a, data[15:0], set_delay(p, a)));
  endtask

  task automatic hold_writes(input int p, input int a);
    realtime ndf;
    int      count;
    int      c = cfg_ctx[p][a];

    wait_first_ndf(p, a, ndf, count);
    note($sformatf("delay and map writes within three frames of a new data flag on port %0d AU-4 %0d", p, a));
    wait_until(ndf + 0.5 * FRAME_NS);
    write_delay(p, c, 1500);
    wait_until(ndf + 1.3 * FRAME_NS);
    rewrite_map(p, a);
    wait_until(ndf + 2.2 * FRAME_NS);
    write_delay(p, c, 1000);

    wait_until(ndf + 4.5 * FRAME_NS);
    if (!one_flag_at_fourth(p, a, ndf, count))
      bench_error($sformatf("pointer hold rule 2: port %0d AU-4 %0d sent %0d new data flag(s) in 4.5 frames after writes inside the hold, the last %0.2f frames after the first, one jump 4 frames after expected",
                            p, a, chk_ndf_count[p][a] - count, (chk_ndf_time[p][a] - ndf) / FRAME_NS));
    wait_until(ndf + 8.5 * FRAME_NS);
    hold_settled(p, a, "2");
  endtask

  task automatic hold_realignment(input int p, input int a);
    realtime ndf;
    int      count;

    wait_first_ndf(p, a, ndf, count);
    note($sformatf("incoming new data flag just after the first new data flag on port %0d AU-4 %0d", p, a));
    src_cmd_value[p][a] = (src_ptr[p][a] + 300) % 783;
    if (src_cmd_value[p][a] % 87 == 0) src_cmd_value[p][a]++;
    src_cmd[p][a] = CMD_NDF;
    while (src_cmd[p][a] != CMD_NONE) @(negedge rx_clk[p]);

    wait_until(ndf + 4.5 * FRAME_NS);
    if (!one_flag_at_fourth(p, a, ndf, count))
      bench_error($sformatf("pointer hold rule 3: port %0d AU-4 %0d sent %0d new data flag(s) in 4.5 frames after a realignment inside the hold, the last %0.2f frames after the first, one resumption 4 frames after expected",
                            p, a, chk_ndf_count[p][a] - count, (chk_ndf_time[p][a] - ndf) / FRAME_NS));
    wait_until(ndf + 8.5 * FRAME_NS);
    hold_settled(p, a, "3");
  endtask

  task automatic run_pointer_hold();
    delay_setup(1);
    start_ports(4'h2);
    pointer_hold(1);
    check_counters(4'h2, no_events, no_events);
  endtask

  // ==========================================================================
  // Long member: a queue entry taken after the oldest has been overwritten
  // ==========================================================================
  task automatic send_ndf(input int p, input int a);
    src_cmd_value[p][a] = (src_ptr[p][a] + 200) % 783;
    if (src_cmd_value[p][a] % 87 == 0) src_cmd_value[p][a]++;
    src_cmd[p][a] = CMD_NDF;
    while (src_cmd[p][a] != CMD_NONE) @(negedge rx_clk[p]);
  endtask

  // The long member's resumption entry is overwritten before its third
  // entry arrives, while the second still waits for the read side, so the
  // second must be realigned first. New data flags come 6 and 11 frames
  // after the resumption. The realignments then leave at least four frames
  // apart, and the third flag comes 11,745 bytes after the second, inside
  // the delay of 12,200.
  task automatic long_member_entries(input int p, input int a);
    int resumed;
    int second;

    while (src_dut_state[p][a] != DUT_NORM) wait_frames(0.05);
    resumed = hist_resume[p][a];

    while (hist_count[p][a] - resumed < 11 * VC4_BYTES / 2) wait_frames(0.05);
    note($sformatf("second queue entry on port %0d AU-4 %0d", p, a));
    send_ndf(p, a);
    second = hist_count[p][a];

    while (hist_count[p][a] - second < 9 * VC4_BYTES / 2) wait_frames(0.05);
    note($sformatf("third queue entry on port %0d AU-4 %0d", p, a));
    send_ndf(p, a);

    // Both realignments have reached the pins a delay and two frames later
    wait_frames(real'(LONG_DELAY) / VC4_BYTES + 2.0);
    if (chk_state[p][a] != AU_TRACK)
      bench_error($sformatf("port %0d AU-4 %0d not carrying traffic after its queued realignments (checker state %0d)",
                            p, a, chk_state[p][a]));
  endtask

  // The maps of the settled AU-4s are written again once AU-4 1 has
  // settled, ahead of the interpreter rows that take it out of NORM. A jump
  // within three frames of a new data flag would move a pointer that must hold.
  task automatic map_rewrites(input int p);
    for (int i = 0; i < 96 && !(chk_state[p][1] == AU_TRACK && chk_settled[p][1]); i++) wait_frames(0.125);
    rewrite_settled_maps(p);
  endtask

  task automatic read_maps(input int p);
    for (int a = 0; a < AU4S; a++)
      reg_expect(port_base(p) + AU4_MAP + 16'(a), (cfg_ctx[p][a] >= 0) ? 32'h100 | 32'(cfg_ctx[p][a]) : 32'h00F, 32'h10F);
  endtask

  task automatic rewrite_settled_maps(input int p, input bit [AU4S-1:0] skip = '0);
    note($sformatf("maps of port %0d written again", p));
    for (int a = 0; a < AU4S; a++)
      if (cfg_ctx[p][a] >= 0 && chk_state[p][a] == AU_TRACK && chk_settled[p][a] && !skip[a]) rewrite_map(p, a);
  endtask

  // Interpreter rows that no other step reaches, on AU-4s without a region,
  // so that only the receive side and the status counters see them. On port
  // p, AU-4 1 goes from NORM to LOP, AIS and back to NORM, and AU-4 9 from
  // NORM to AIS, LOP and back. On port q, AU-4 4 wraps its pointer from 782
  // to 0 and back.
  task automatic interpreter_rows(input int p, input int q);
    while (src_dut_state[p][1] != DUT_NORM || src_dut_state[p][9] != DUT_NORM ||
           src_dut_state[q][4] != DUT_NORM)
      wait_frames(0.25);
    note($sformatf("interpreter rows on port %0d, pointer wrap on port %0d", p, q));
    src_hold[p][1]      = HOLD_INVALID;
    src_hold[p][9]      = HOLD_AIS;
    src_cmd_value[q][4] = 782;
    src_cmd[q][4]       = CMD_NDF;
    wait_source_frames(p, 4);
    src_hold[p][9] = HOLD_INVALID;
    src_cmd[q][4]  = CMD_INC;
    wait_source_frames(p, 3);
    src_cmd[q][4] = CMD_DEC;
    wait_source_frames(p, 2);
    src_hold[p][1] = HOLD_AIS;
    wait_source_frames(p, 4);
    src_hold[p][1] = HOLD_NONE;
    src_hold[p][9] = HOLD_NONE;
    wait_source_frames(p, 4);
    if (src_dut_state[p][1] != DUT_NORM || src_dut_state[p][9] != DUT_NORM || src_dut_ptr[q][4] != 782)
      bench_error($sformatf("source model left port %0d AU-4 1 or 9 out of NORM, or port %0d AU-4 4 off 782", p, q));
  endtask

  // ==========================================================================
  // largest: one member of 16,282 bytes, clocks 100 ppm apart
  // ==========================================================================
  // Ports base and base + 1 are used. The transmit clock of the first and the
  // receive clock of the second run 100 ppm slow.
  int second_port;

  task automatic run_largest(input int base);
    largest_setup(base);
    start_ports(4'h3 << base);
    largest_body(base);
  endtask

  task automatic largest_setup(input int base);
    int sizes  [AU4S];
    int delays [AU4S];
    int lane   [4] = '{24, 900, 2000, 3000};

    clk_period_ns[CLK_TX + base]     = ppm_period(100.0);
    clk_period_ns[CLK_RX + base + 1] = ppm_period(100.0);

    for (int p = base; p < base + 2; p++) begin
      int big = (p == base) ? 0 : 5;
      for (int a = 0; a < AU4S; a++) begin
        sizes[a]  = (a % 4 == big % 4) ? 4 : 512;
        delays[a] = (a % 4 == big % 4) ? 24 : lane[(a + p - base) % 4];
      end
      sizes[big]  = 2036;
      delays[big] = 16282;
      configure_port(p, sizes, delays);
    end
  endtask

  task automatic largest_body(input int base);
    int first = base;

    // Incoming NDF once the first start has left the realignment queue
    while (hist_count[first][0] - hist_resume[first][0] <= 16600) wait_frames(0.05);
    note($sformatf("incoming NDF on port %0d AU-4 0", first));
    src_cmd_value[first][0] = (src_ptr[first][0] + 401) % 783;
    if (src_cmd_value[first][0] % 87 == 0) src_cmd_value[first][0]++;
    src_cmd[first][0] = CMD_NDF;
    second_port = base + 1;
    -> second_events;
    wait_source_frames(first, 2);

    // AU-AIS for three frames, then a new pointer
    note($sformatf("incoming AU-AIS on port %0d AU-4 0", first));
    src_hold[first][0] = HOLD_AIS;
    wait_source_frames(first, 3);
    src_hold[first][0] = HOLD_NONE;
    src_cmd_value[first][0] = (src_ptr[first][0] + 250) % 783;
    if (src_cmd_value[first][0] % 87 == 0) src_cmd_value[first][0]++;
    src_cmd[first][0] = CMD_NDF;
    wait_source_frames(first, 2);
    if (src_dut_state[first][0] != DUT_NORM)
      bench_error($sformatf("source model left port %0d AU-4 0 out of NORM", first));

    wait_settled(4'h3 << base, 14);
    wait_frames(1.0);
    check_counters(4'h3 << base, no_events, no_events);
  endtask

  // A value that differs in at least 3 I bits and 3 D bits is neither an
  // increment nor a decrement.
  function automatic int new_pointer(int old);
    for (int v = 1; v < 783; v++) begin
      bit [9:0] x = 10'(v) ^ 10'(old);
      if ($countones(x & I_BITS) >= 3 && $countones(x & D_BITS) >= 3 && v % 87 != 0) return v;
    end
    return old;
  endfunction

  // The second port meanwhile: LOP from invalid pointers, and a realignment
  // by three equal new pointers without the flag
  task automatic largest_second(input int p);
    note($sformatf("invalid pointers on port %0d AU-4 2, new pointer on AU-4 3", p));
    src_hold[p][2] = HOLD_INVALID;
    src_cmd_value[p][3] = new_pointer(src_ptr[p][3]);
    src_cmd[p][3] = CMD_NEW;
    wait_source_frames(p, 9);
    if (src_dut_state[p][2] != DUT_LOP) bench_error($sformatf("source model left port %0d AU-4 2 out of LOP", p));
    src_hold[p][2] = HOLD_NONE;
  endtask

  // ==========================================================================
  // restarts: stops inside a word and on an entry at its boundary, transmit
  // restarts, frame errors and short receive clock pauses
  // ==========================================================================
  // Port 0 AU-4 1 holds 7,600 bytes in 960 words. That is longer than the
  // three frames the receive engine needs to take the pointers again after a
  // stop, so the read side reaches the stop with the new stream written.
  localparam int STOP_AU4   = 1;
  localparam int STOP_SIZE  = 960;
  localparam int STOP_DELAY = 7600;

  localparam bit [31:0] MF_EVENT_VALUE = 32'h0000_005A;

  // Port 1 AU-4s 0 to 3 hold 7,600 to 7,900 bytes in 2,036 words, with
  // their lane partners at the minimum. The first start's entry leaves the
  // queue after 16,288 bytes, before the write count next meets a word
  // boundary at payload position 0, eight frames (18,792 bytes) after it.
  localparam int BOUNDARY_SIZE  = 2036;
  localparam int BOUNDARY_DELAY = 7600;

  // Port 1 takes its regions before its transmit direction starts
  task automatic boundary_setup(input int p);
    int sizes  [AU4S];
    int delays [AU4S];
    for (int a = 0; a < AU4S; a++) begin
      sizes[a]  = (a < 4) ? BOUNDARY_SIZE : 4;
      delays[a] = (a < 4) ? BOUNDARY_DELAY + 100 * a : MIN_DELAY;
    end
    configure_port(p, sizes, delays);
  endtask

  task automatic restart_setup(input bit [5:0] cases);
    int sizes  [AU4S];
    int delays [AU4S];
    int least  [4] = '{24, 24, 24, 24};
    int kinds  [4] = '{24, 120, 300, 600};

    if (cases[0]) begin
      for (int a = 0; a < AU4S; a++) begin
        sizes[a]  = (a % 4 == STOP_AU4 % 4) ? 16 : 512;
        delays[a] = (a % 4 == STOP_AU4 % 4) ? 24 : kinds[(a / 4 + a % 4) % 4];
      end
      sizes[STOP_AU4]  = STOP_SIZE;
      delays[STOP_AU4] = STOP_DELAY;
      configure_port(0, sizes, delays);
    end
    if (cases[2] || cases[5]) configure_uniform(2, 512, kinds);
    if (cases[3]) configure_uniform(3, 512, least);
  endtask

  // The multiframe case counts frames from its transmit start, so that
  // port starts first. Its transmit restart also restarts the AU-4s of the
  // boundary case, which then end at their AU-AIS.
  task automatic run_restart_cases(input bit [5:0] cases);
    bit [3:0] ports = {cases[3], cases[2] | cases[5], cases[1] | cases[4], cases[0]};

    if (cases[4]) boundary_setup(1);
    if (cases[1]) begin
      multiframe_event(1);
      start_tx(1);
    end
    restart_setup(cases);
    for (int p = 0; p < PORTS; p++) if (ports[p] && (p != 1 || cases[4])) start_rx(p);
    for (int p = 0; p < PORTS; p++) if (ports[p] && (p != 1 || !cases[1])) start_tx(p);
    fork
      if (cases[0]) stop_in_word(0, STOP_AU4);
      if (cases[1]) multiframe_restart(1);
      if (cases[4]) boundary_stop(1, !cases[1]);
      begin
        if (cases[2]) frame_relock(2);
        if (cases[5]) restart_stop(2);
      end
      if (cases[3]) receive_pauses(3);
    join
    check_counters(ports, run_restarts, run_stops);
  endtask

  // A new data flag is taken with 1 to 5 bytes of a word packed, and
  // rx_clk stops once the word has taken two more bytes of the AU-4, so the
  // word is still open. The stop drops it together with the realignment
  // entry made inside it. The read side must then end the old stream at the
  // word boundary, where the resumption entry lies, and resume only once the
  // new stream holds the set delay.
  task automatic stop_in_word(input int p, input int a);
    int polls;
    int entry;
    int count;

    // The first start's entry leaves the queue once a region has been written
    while (hist_count[p][a] - hist_resume[p][a] < 8 * cfg_size[p][a] + 8) wait_frames(0.05);
    for (int i = 0; i < 8; i++) begin
      while (src_word[p] < 3 * ROW_WORDS + 8 || src_word[p] > 3 * ROW_WORDS + 30) @(posedge rx_clk[p]);
      if ((hist_count[p][a] + VC4_BYTES) % 8 inside {[1:5]}) break;
      while (src_word[p] <= 3 * ROW_WORDS + 30) @(posedge rx_clk[p]);
    end
    send_ndf(p, a);
    entry = hist_count[p][a];
    if (!(entry % 8 inside {[1:5]}))
      bench_error($sformatf("port %0d AU-4 %0d: realignment taken at write count %0d, 1 to 5 mod 8 intended",
                            p, a, entry));

    // Payload positions 0 and 1 of a group 0 AU-4 are in words 36 and 40
    while (src_word[p] != 3 * ROW_WORDS + 42) @(posedge rx_clk[p]);
    note($sformatf("rx_clk_%0d stops inside the word of the realignment at write count %0d on AU-4 %0d",
                   p, entry, a));
    src_rx_outage[p]    = 1'b1;
    clk_run[CLK_RX + p] = 1'b0;
    @(negedge rx_clk[p]);
    wait_clock_status(p, 1'b0, 40, polls);
    wait_clock_status(8 + p, 1'b0, 20, polls);
    run_stops[p]++;

    clk_run[CLK_RX + p] = 1'b1;
    src_align_armed[p]  = 1'b1;
    @(posedge rx_clk[p]);
    wait_clock_status(8 + p, 1'b1, 40, polls);

    // Old stream to the stop, then stuff and AU-AIS
    for (int i = 0; i < 48 && chk_state[p][a] != AU_AIS && chk_state[p][a] != AU_LOST; i++) wait_frames(0.125);
    if (chk_state[p][a] != AU_AIS)
      bench_error($sformatf("port %0d AU-4 %0d: no AU-AIS after the old stream ran out at write count %0d (checker state %0d)",
                            p, a, entry & ~7, chk_state[p][a]));

    // Resumption inside the new stream, at the set delay
    count = chk_ndf_count[p][a];
    for (int i = 0; i < 48 && !(chk_state[p][a] == AU_TRACK && chk_ndf_count[p][a] > count); i++)
      wait_frames(0.125);
    if (chk_state[p][a] != AU_TRACK)
      bench_error($sformatf("port %0d AU-4 %0d: not carrying the new stream 6 frames after AU-AIS (checker state %0d)",
                            p, a, chk_state[p][a]));
    wait_tracking(4'h1 << p, 4);
  endtask

  // Port 1 carries no traffic. An event for multiframe 1 waits in its list.
  task automatic multiframe_event(input int p);
    write_event(128 * p, make_event(1, 0, 3, MF_EVENT_VALUE));
    reg_write(REG_EVENT_HEAD + 16'(p), 32'd0);
    reg_write(REG_EVENT_END + 16'(p), 32'd1);
    reg_write(REG_EVENT_ENABLE, 32'h1 << p);
  endtask

  // The frame sync moves in the sixteenth frame sent, so the frame cut short
  // completes the first multiframe. The count must read 1 after the restart,
  // and the event set for multiframe 1 must fire then.
  task automatic multiframe_restart(input int p);
    bit [31:0] data;
    int        first;

    while (chk_mode[p] != CHK_FRAMED) wait_frames(0.02);
    first = chk_frames[p];
    while (chk_frames[p] - first < 15) wait_frames(0.05);
    wait_frames(0.1);
    reg_read(REG_MF_COUNT + 16'(p), data);
    if (data[15:0] != 16'd0)
      bench_error($sformatf("MF_COUNT_%0d reads %0d in the sixteenth frame sent, 0 expected", p, data[15:0]));
    reg_expect(REG_EVENT_HEAD + 16'(p), 32'd0, 32'hFF);

    move_frame_sync(p);
    #1000;
    reg_read(REG_MF_COUNT + 16'(p), data);
    if (data[15:0] != 16'd1)
      bench_error($sformatf("MF_COUNT_%0d reads %0d after a transmit restart that cut the sixteenth frame short, 1 expected",
                            p, data[15:0]));
    wait_head(p, 1);
    reg_expect(port_base(p) + CTX_MFI, MF_EVENT_VALUE, 32'hFF);
  endtask

  // The frame start of frame k is left out. The engine aligns again on
  // frame k + 1, so every interpreter must read NORM after the pointer row
  // of frame k + 3 and LOP before it.
  task automatic frame_relock(input int p);
    bit [31:0] data;
    int        frame;

    for (int i = 0; i < 96 && !source_norm(p); i++) wait_frames(0.125);
    wait_tracking(4'h1 << p, 10);
    wait_frame_window(p);
    frame = src_frame[p] + 1;
    note($sformatf("frame start of port %0d dropped", p));
    src_drop_sof[p] = 1'b1;

    for (int step = 2; step <= 3; step++) begin
      while (src_frame[p] < frame + step || src_word[p] < 3 * ROW_WORDS + 100) @(negedge rx_clk[p]);
      for (int a = 0; a < AU4S; a++) begin
        reg_read(port_base(p) + AU4_STATE + 16'(a), data);
        if (data[1:0] != 2'(src_dut_state[p][a]) ||
            src_dut_state[p][a] == DUT_NORM && int'(data[13:4]) != src_dut_ptr[p][a])
          bench_error($sformatf("port %0d AU4_STATE_%0d %08h after the pointer row of frame k + %0d, incoming state %0d pointer %0d expected",
                                p, a, data, step, src_dut_state[p][a], src_dut_ptr[p][a]));
      end
      if (src_frame[p] > frame + step + 1 || src_frame[p] == frame + step + 1 && src_word[p] >= 3 * ROW_WORDS)
        bench_error($sformatf("port %0d: AU4_STATE read after frame k + %0d had ended", p, step));
    end
    expect_status(p, ST_RX_FRAME, 1, 1);
    wait_tracking(4'h1 << p, 4);
  endtask

  // Every AU-4 of port 3 sits at the least delay. A pause of rx_clk_3 of
  // about 14 core cycles is too short to be declared a stop and withholds
  // about 3 bytes of every AU-4, so the fill falls below the 9 bytes that
  // the read side needs. The drained AU-4s must resume at the set delay.
  task automatic receive_pauses(input int p);
    int      gaps [4] = '{300, 900, 450, 600};
    real     longest = 0.0;
    realtime last;

    wait_settled(4'h1 << p, 12);
    note($sformatf("rx_clk_%0d paused %0d times", p, $size(gaps)));
    foreach (gaps[i]) begin
      repeat (gaps[i]) @(posedge rx_clk[p]);
      last = $realtime;
      clk_run[CLK_RX + p] = 1'b0;
      #(12 * clk_period_ns[CLK_CORE]);
      clk_run[CLK_RX + p] = 1'b1;
      @(posedge rx_clk[p]);
      if (($realtime - last) / clk_period_ns[CLK_CORE] > longest)
        longest = ($realtime - last) / clk_period_ns[CLK_CORE];
    end
    $display("SUMMARY rx_clk_%0d paused %0d times, rising edges up to %0.1f core cycles apart",
             p, $size(gaps), longest);

    wait_frames(1.5);
    wait_tracking(4'h1 << p, 6);
    wait_frames(4.5);
    check_registers_state(p);
  endtask

  // AU-4s 0 to 3 take a new data flag in the frame whose payload position 0
  // has the write count on a word boundary, and the frame start comes two
  // bytes later, on the word of position 2. The stop returns the write count
  // to the entry, which goes with the dropped word, and the resumption three
  // frames later makes an interrupted entry at the same count. The read side
  // must end the old stream there and resume inside the new stream at the
  // set delay, once it holds the delay.
  task automatic boundary_stop(input int p, input bit resume_check);
    int entry [4];
    int count [4];
    bit done;

    for (int i = 0; i < 24; i++) begin
      while (src_word[p] < 3 * ROW_WORDS + 8 || src_word[p] > 3 * ROW_WORDS + 30) @(posedge rx_clk[p]);
      done = 1'b1;
      for (int a = 0; a < 4; a++)
        if (chk_state[p][a] != AU_TRACK || (hist_count[p][a] + VC4_BYTES) % 8 != 0 ||
            hist_count[p][a] + VC4_BYTES - hist_resume[p][a] < 8 * cfg_size[p][a])
          done = 1'b0;
      if (done) break;
      while (src_word[p] <= 3 * ROW_WORDS + 30) @(posedge rx_clk[p]);
    end
    fork
      send_ndf(p, 0);
      send_ndf(p, 1);
      send_ndf(p, 2);
      send_ndf(p, 3);
    join
    for (int a = 0; a < 4; a++) begin
      entry[a] = hist_count[p][a];
      if (entry[a] % 8 != 0)
        bench_error($sformatf("port %0d AU-4 %0d: realignment taken at write count %0d, a word boundary intended",
                              p, a, entry[a]));
    end

    // Payload positions 0, 1 and 2 of a group 0 AU-4 are in words 36, 40 and 44
    src_move_sof[p] = 3 * ROW_WORDS + 44;
    note($sformatf("port %0d frame start moved two bytes after the realignment at write count %0d on AU-4s 0 to 3",
                   p, entry[0]));

    // Old stream to the entry, then stuff and AU-AIS. A transmit restart of
    // the port can cut the stuff bytes short, and the checker then stops.
    for (int i = 0; i < 48 && chk_mode[p] == CHK_FRAMED; i++) begin
      done = 1'b1;
      for (int a = 0; a < 4; a++) if (chk_state[p][a] != AU_AIS && chk_state[p][a] != AU_LOST) done = 1'b0;
      if (done) break;
      wait_frames(0.125);
    end
    for (int a = 0; a < 4; a++) begin
      if (chk_state[p][a] != AU_AIS && !(chk_state[p][a] == AU_DRAIN && chk_mode[p] != CHK_FRAMED))
        bench_error($sformatf("port %0d AU-4 %0d: no AU-AIS after the old stream ran out at write count %0d (checker state %0d)",
                              p, a, entry[a], chk_state[p][a]));
      count[a] = chk_ndf_count[p][a];
    end
    if (!resume_check) return;

    // Resumption inside the new stream, at the set delay
    for (int i = 0; i < 48; i++) begin
      done = 1'b1;
      for (int a = 0; a < 4; a++)
        if (chk_state[p][a] != AU_TRACK || chk_ndf_count[p][a] == count[a]) done = 1'b0;
      if (done) break;
      wait_frames(0.125);
    end
    for (int a = 0; a < 4; a++)
      if (chk_state[p][a] != AU_TRACK)
        bench_error($sformatf("port %0d AU-4 %0d: not carrying the new stream 6 frames after AU-AIS (checker state %0d)",
                              p, a, chk_state[p][a]));
    wait_tracking(4'h1 << p, 2);
  endtask

  // Offset of the transmit frame from the source's word 0 at which the
  // first decision after a restart falls in the section overhead of a
  // receive row. The write counts then stand still until that row's
  // payload, which the clock stop below keeps from coming.
  localparam int RESTART_WORD = 26;
  localparam int PAUSE_WORD   = 34;

  function automatic longint source_word(int p);
    return longint'(src_frame[p]) * FRAME_WORDS + src_word[p];
  endfunction

  // A frame sync moved off word 0 restarts the transmit direction, placed so
  // that its first decision parks every read count inside a word. rx_clk
  // then stops in the same overhead, and the receive reset takes each write
  // count back to its word boundary, below the read count. The fill must
  // read 0 in AU4_FILL while it is negative, and each AU-4 must stay in
  // AU-AIS until the set delay has been written after the parked count.
  task automatic restart_stop(input int p);
    int      offset;
    int      shift;
    int      move_word;
    int      wait_words;
    int      best_wait = -1;
    int      best_shift;
    int      best_row;
    int      start;
    int      written;
    int      polls;
    longint  now;
    longint  decision;
    longint  best_decision;
    int      parked [AU4S];
    realtime reached [AU4S];
    realtime stopped;
    bit [31:0] data;
    bit      done;

    wait_tracking(4'h1 << p, 10);

    // Write count at a row start, and the soonest decision frame row whose
    // count then lies inside a word
    while (src_word[p] % ROW_WORDS != 8) @(posedge rx_clk[p]);
    now     = source_word(p);
    start   = hist_count[p][0];
    offset  = (chk_word[p] - src_word[p] + FRAME_WORDS) % FRAME_WORDS;
    for (int row = 0; row < 9; row++) begin
      shift = (2 * ROW_WORDS - offset - (row * ROW_WORDS + RESTART_WORD) + 2 * FRAME_WORDS) % FRAME_WORDS;
      if (shift < 1 || shift > FRAME_WORDS - 4) continue;
      move_word  = FRAME_WORDS - 3 - shift;
      wait_words = (move_word - chk_word[p] + FRAME_WORDS) % FRAME_WORDS;
      if (wait_words < 64) wait_words += FRAME_WORDS;
      decision = now + wait_words + 3 + FRAME_WORDS + 2 * ROW_WORDS;
      written  = start + ROW_BYTES * int'((decision - RESTART_WORD - (now - 8)) / ROW_WORDS);
      if (written % 8 != 0 && (best_wait < 0 || wait_words < best_wait)) begin
        best_wait     = wait_words;
        best_shift    = shift;
        best_row      = row;
        best_decision = decision;
      end
    end

    if (best_wait < 0) begin
      bench_error($sformatf("port %0d: no receive row for the first decision after a restart", p));
      return;
    end
    note($sformatf("port %0d frame sync moved by %0d words, first decision in the overhead of receive row %0d",
                   p, best_shift, best_row));
    move_word = FRAME_WORDS - 3 - best_shift;
    while (chk_word[p] != (move_word - 16 + FRAME_WORDS) % FRAME_WORDS) @(posedge tx_clk[p]);
    chk_mode[p] = CHK_BLIND;
    tx_restart_expected(p);
    chk_fsync_shift[p] = best_shift;
    while (chk_fsync_shift[p] != 0) @(negedge tx_clk[p]);
    #1000;
    chk_mode[p] = CHK_WAIT;
    run_restarts[p]++;

    // Bytes before the parked read count are never sent again
    while (source_word(p) < best_decision - RESTART_WORD + 8) @(posedge rx_clk[p]);
    for (int a = 0; a < AU4S; a++) begin
      parked[a]       = hist_count[p][a];
      reached[a]      = NEVER;
      chk_floor[p][a] = parked[a];
    end

    while (source_word(p) < best_decision - RESTART_WORD + PAUSE_WORD) @(posedge rx_clk[p]);
    note($sformatf("rx_clk_%0d stops after the first decision of the transmit restart, write count %0d",
                   p, parked[0]));
    src_rx_outage[p]    = 1'b1;
    clk_run[CLK_RX + p] = 1'b0;
    @(negedge rx_clk[p]);
    stopped = $realtime;
    wait_clock_status(p, 1'b0, 40, polls);
    wait_clock_status(8 + p, 1'b0, 20, polls);
    run_stops[p]++;
    clk_run[CLK_RX + p] = 1'b1;
    src_align_armed[p]  = 1'b1;
    @(posedge rx_clk[p]);
    wait_clock_status(8 + p, 1'b1, 40, polls);

    // A negative fill reads 0 until the input resumes
    while ($realtime < stopped + 1.25 * FRAME_NS) #1000;
    for (int a = 0; a < AU4S; a++) begin
      reg_read(port_base(p) + AU4_FILL + 16'(a), data);
      if (data[15:0] != 16'd0)
        bench_error($sformatf("port %0d AU4_FILL_%0d reads %0d with the read count ahead of the write count, 0 expected",
                              p, a, data[15:0]));
    end
    if (hist_count[p][0] != (parked[0] & ~7))
      bench_error($sformatf("port %0d: AU4_FILL read after the input resumed", p));

    // AU-AIS until the set delay has been written after the parked count,
    // then the jump at the next decision, allowing two rows for the pins
    for (int i = 0; i < 160; i++) begin
      done = 1'b1;
      for (int a = 0; a < AU4S; a++) begin
        if (reached[a] == NEVER && hist_count[p][a] - parked[a] >= set_delay(p, a) + 2 * ROW_BYTES)
          reached[a] = $realtime;
        if (chk_state[p][a] != AU_TRACK) done = 1'b0;
      end
      if (done) break;
      wait_frames(0.05);
    end
    for (int a = 0; a < AU4S; a++) begin
      if (chk_state[p][a] != AU_TRACK)
        bench_error($sformatf("port %0d AU-4 %0d: not carrying traffic 8 frames after the restart and stop (checker state %0d)",
                              p, a, chk_state[p][a]));
      else if (chk_ndf_time[p][a] > reached[a] + 1.25 * FRAME_NS)
        bench_error($sformatf("port %0d AU-4 %0d: resumed %0.2f frames after the set delay was written past the parked count %0d, one decision expected",
                              p, a, (chk_ndf_time[p][a] - reached[a]) / FRAME_NS, parked[a]));
    end
  endtask

  // ==========================================================================
  // clocks: receive clock stop, transmit gate and late transmit start
  // ==========================================================================
  // rx_clk_1 stops for 2.6 frames, longer than its members' delay of 4,090
  // bytes. The transmit steps on ports 2 and 3 are made while it is stopped,
  // one after the other, so that no timed read shares the register host.
  task automatic run_clocks();
    clock_steps();
    wait_tracking(4'h1, 10);
    move_frame_sync(0);
    wait_settled(4'hF, 12);
    check_counters(4'hF, run_restarts, run_stops);
  endtask

  // A frame sync off word 0 restarts the transmit direction
  task automatic move_frame_sync(input int p);
    note($sformatf("port %0d frame sync moved", p));
    chk_mode[p] = CHK_BLIND;
    tx_restart_expected(p);
    chk_fsync_shift[p] = 1500;
    while (chk_fsync_shift[p] != 0) @(negedge tx_clk[p]);
    #1000;
    chk_mode[p] = CHK_WAIT;
    run_restarts[p]++;
  endtask

  task automatic clock_steps(input bit wide_lanes = 1'b0);
    int      kinds [4] = '{24, 300, 900, 1500};
    int      full  [4] = '{4090, 4090, 4090, 4090};
    int      polls;
    realtime stopped;
    realtime restarted;

    for (int p = 0; p < PORTS; p++) begin
      if (p == 0 && wide_lanes) configure_wide_lanes(p, kinds);
      else configure_uniform(p, 512, (p == 1) ? full : kinds);
    end
    for (int p = 0; p < PORTS; p++) start_rx(p);
    for (int p = 0; p < 3; p++) start_tx(p);
    wait_tracking(4'h7, 10);

    // Receive clock stop
    note("rx_clk_1 stops");
    wait_soh(1);
    src_rx_outage[1] = 1'b1;
    clk_run[CLK_RX + 1] = 1'b0;
    @(negedge rx_clk[1]);
    stopped = $realtime;
    // The 64-cycle detection limit is checked with two reads of slack.
    wait_clock_status(1, 1'b0, 40, polls);
    $display("SUMMARY receive clock stop seen in CLOCK_STATUS after %0.1f core cycles",
             ($realtime - stopped) / clk_period_ns[CLK_CORE]);
    if (($realtime - stopped) / clk_period_ns[CLK_CORE] > 64 + 2 * 25)
      bench_error("receive clock stop declared late");
    wait_clock_status(9, 1'b0, 20, polls);
    run_stops[1]++;

    // Transmit enabled long after reset
    note("port 3 transmit enabled");
    start_tx(3);
    wait_clock_status(15, 1'b1, 40, polls);

    // Software stop of tx_clk_2 at its gate
    note("tx_clk_2 gate closes");
    chk_mode[2] = CHK_BLIND;
    tx_restart_expected(2);
    run_restarts[2]++;
    port_control[10] = 1'b0;
    write_port_control();
    wait_clock_status(6, 1'b0, 40, polls);
    wait_clock_status(14, 1'b0, 20, polls);
    #2000;
    chk_mode[2] = CHK_WAIT;
    wait_frames(1.2);

    note("tx_clk_2 gate opens");
    port_control[10] = 1'b1;
    write_port_control();
    restarted = $realtime;
    wait_clock_status(14, 1'b1, 40, polls);
    $display("SUMMARY transmit direction out of reset within %0.1f line cycles of the gate opening",
             line_cycles($realtime - restarted, CLK_TX + 2));
    if (line_cycles($realtime - restarted, CLK_TX + 2) > 16 + 24)
      bench_error("transmit direction left reset late after its gate opened");

    // Longer than the delay, so every member drains to AU-AIS
    while ($realtime < stopped + 2.6 * FRAME_NS) #1000;
    for (int a = 0; a < AU4S; a++)
      if (chk_state[1][a] != AU_AIS)
        bench_error($sformatf("port 1 AU-4 %0d not in AU-AIS with its receive clock stopped", a));

    note("rx_clk_1 restarts");
    clk_run[CLK_RX + 1] = 1'b1;
    src_align_armed[1]  = 1'b1;
    @(posedge rx_clk[1]);
    restarted = $realtime;
    wait_clock_status(9, 1'b1, 40, polls);
    $display("SUMMARY receive direction out of reset within %0.1f line cycles of the restart",
             line_cycles($realtime - restarted, CLK_RX + 1));
    if (line_cycles($realtime - restarted, CLK_RX + 1) > 16 + 24)
      bench_error("receive direction left reset late after its clock restarted");
  endtask

  // Lanes 2 and 3 take regions of 800, 416, 416 and 416 words, so AU-4s 2
  // and 3 keep an entry for 6,400 bytes, longer than two frames. Their delay
  // of 2,500 bytes is longer than one frame.
  task automatic configure_wide_lanes(input int p, input int delays [4]);
    int sizes  [AU4S];
    int values [AU4S];
    for (int a = 0; a < AU4S; a++) begin
      sizes[a]  = (a % 4 >= 2) ? ((a < 4) ? 800 : 416) : 512;
      values[a] = (a == 2 || a == 3) ? 2500 : delays[(a / 4 + a % 4 + p) % 4];
    end
    configure_port(p, sizes, values);
  endtask

  // New data flags in three frames in a row leave two kept entries at the
  // third, which empties the queue and restarts that AU-4 alone. The read
  // side reaches only the first of them before the restart. The first flag
  // goes out 2.5 frames after the AU-4 has acquired, so its realignment
  // reaches the pins no sooner than four frames after the last new data flag.
  task automatic queue_overflow(input int p, input int a);
    int polls = 0;
    while (chk_state[p][a] != AU_TRACK) wait_frames(0.125);
    wait_frames(2.5);
    note($sformatf("realignment queue overflow on port %0d AU-4 %0d", p, a));
    repeat (3) begin
      src_cmd_value[p][a] = (src_ptr[p][a] + 200) % 783;
      if (src_cmd_value[p][a] % 87 == 0) src_cmd_value[p][a]++;
      src_cmd[p][a] = CMD_NDF;
      while (src_cmd[p][a] != CMD_NONE) @(negedge rx_clk[p]);
    end
    if (src_overflow[p][a] == 0)
      bench_error($sformatf("source model of port %0d AU-4 %0d predicts no queue overflow", p, a));
    while (src_overflow[p][a] > 0 && polls < 48) begin
      wait_frames(0.125);
      polls++;
    end
    if (src_overflow[p][a] > 0)
      bench_error($sformatf("port %0d AU-4 %0d did not restart after its queue overflowed", p, a));
    wait_tracking(4'h1 << p, 10);
  endtask

  // ==========================================================================
  // parity: receive parity errors counted, frame start missing
  // ==========================================================================
  task automatic run_parity(input int base);
    int kinds [4] = '{24, 60, 120, 200};
    configure_uniform(base, 512, kinds);
    configure_uniform(base + 1, 512, kinds);
    start_ports(4'h3 << base);
    parity_body(base, base + 1);
  endtask

  task automatic parity_body(input int first, input int second);
    wait_frames(1.0);
    parity_errors(first, 25, 1'b1);
    wait_tracking((4'h1 << first) | (4'h1 << second), 10);
    parity_errors(second, 9, 1'b0);
    drop_frame_start(second);
  endtask

  // Errors are sent one in eight words, and the counter is compared once all
  // have been sent, then cleared if asked.
  task automatic parity_errors(input int p, input int count, input bit clear);
    src_parity_errors[p] = count;
    while (src_parity_errors[p] > 0) #1000;
    #1000;
    check_counters(4'h1 << p, run_restarts, run_stops);
    if (clear) begin
      reg_write(REG_STATUS + 16'(16 * p + ST_RX_PARITY), 32'h0);
      expect_status(p, ST_RX_PARITY, 0, 0);
      src_parity_sent[p] = 0;
    end
  endtask

  // A missing frame start is handled as a receive reset
  task automatic drop_frame_start(input int p);
    note($sformatf("frame start of port %0d dropped", p));
    src_drop_sof[p] = 1'b1;
    wait_source_frames(p, 2);
    expect_status(p, ST_RX_FRAME, 1, 1);
    reg_expect(port_base(p) + AU4_STATE, 32'h2, 32'h3);
  endtask

  // ==========================================================================
  // Realignment phase, queue order and line clock monitor
  // ==========================================================================
  // A realignment taken with 6 bytes of a word packed, then a jump that
  // takes its phase from the write side. The write count at a pointer row
  // grows by 2,349 bytes, 5 mod 8, in a frame without justification, so the
  // flag is sent in the first frame whose count is 6 mod 8. The map write of
  // an AU-4 without a context jumps to the same delay.
  task automatic packed_six_realignment(input int p, input int a);
    int count;

    while (!(chk_state[p][a] == AU_TRACK && chk_settled[p][a])) wait_frames(0.125);
    for (int i = 0; i < 8; i++) begin
      while (src_word[p] < 3 * ROW_WORDS + 8 || src_word[p] > 3 * ROW_WORDS + 30) @(posedge rx_clk[p]);
      if ((hist_count[p][a] + VC4_BYTES) % 8 == 6) break;
      while (src_word[p] <= 3 * ROW_WORDS + 30) @(posedge rx_clk[p]);
    end
    note($sformatf("realignment with 6 bytes of a word packed on port %0d AU-4 %0d", p, a));
    count = chk_ndf_count[p][a];
    send_ndf(p, a);
    if (hist_count[p][a] % 8 != 6)
      bench_error($sformatf("port %0d AU-4 %0d: realignment taken at write count %0d, 6 mod 8 intended",
                            p, a, hist_count[p][a]));

    for (int i = 0; i < 40 && chk_ndf_count[p][a] == count; i++) wait_frames(0.05);
    wait_frames(4.2);
    note($sformatf("map of port %0d AU-4 %0d written again after its realignment", p, a));
    delay_pending[p][a]      = 1'b1;
    delay_pending_time[p][a] = NEVER;
    set_map(p, a, -1);
    delay_pending_time[p][a] = $realtime;
    wait_frames(2.0);
  endtask

  // Two new data flags in consecutive frames leave two entries ahead of the
  // read side, the older in slot 0. The read side must realign at the older
  // one first. The newer one then falls inside the pointer hold and drains.
  task automatic queued_realignments(input int p, input int a);
    while (!(chk_state[p][a] == AU_TRACK && chk_settled[p][a])) wait_frames(0.125);
    note($sformatf("two realignments queued ahead of the read side on port %0d AU-4 %0d", p, a));
    send_ndf(p, a);
    send_ndf(p, a);
    wait_frames(real'(set_delay(p, a)) / VC4_BYTES + 2.0);
  endtask

  // Three new data flags in consecutive frames overflow the queue of an
  // AU-4 whose delay exceeds the 4,698 bytes between the first and the
  // third. Its read side reaches none of them before the restart, so no new
  // data flag holds its pointer, and a resumption before D bytes of the new
  // stream exist would fall in an older one. Only the AU-4 itself is waited
  // for, since its port carries other steps.
  task automatic long_queue_overflow(input int p, input int a);
    while (!(chk_state[p][a] == AU_TRACK && chk_settled[p][a])) wait_frames(0.125);
    note($sformatf("realignment queue overflow with the read side behind it on port %0d AU-4 %0d", p, a));
    repeat (3) send_ndf(p, a);
    if (src_overflow[p][a] == 0)
      bench_error($sformatf("source model of port %0d AU-4 %0d predicts no queue overflow", p, a));
    for (int i = 0; i < 48 && src_overflow[p][a] > 0; i++) wait_frames(0.125);
    if (src_overflow[p][a] > 0)
      bench_error($sformatf("port %0d AU-4 %0d did not restart after its queue overflowed", p, a));
  endtask

  // At one eighth of its rate a receive clock changes its activity bit
  // every 35 core cycles, so its monitor must declare it stopped between
  // changes. Eight line periods keep the clock on its phase afterwards.
  task automatic slow_receive_clock(input int p);
    int earlier;
    int later;

    read_status(p, ST_RX_STOPPED, earlier);
    @(posedge rx_clk[p]);
    clk_period_ns[CLK_RX + p] = 8 * 12.858;
    #2000;
    @(posedge rx_clk[p]);
    clk_period_ns[CLK_RX + p] = 12.858;
    #500;
    read_status(p, ST_RX_STOPPED, later);
    if (later == earlier)
      bench_error($sformatf("rx_clk_%0d at %0.3f ns never declared stopped", p, 8 * 12.858));
  endtask

  // The transmit activity divider of port p is left at 6 by exactly ten
  // edges of a stopped tx_clk_p after a reset, then a core reset is made
  // with the clock still stopped. The reset clears the divider, so the
  // monitor must not see the clock run once the reset is released.
  task automatic divider_reset_held(input int p);
    bit [31:0] status;

    note($sformatf("tx_clk_%0d stopped through a core reset", p));
    fork
      core_reset(400.0);
      begin
        #300;
        clk_run[CLK_TX + p] = 1'b0;
      end
    join

    // The gate passes edges 1 and 2 while its own reset is held, and opens
    // again from edge 5, from which the divider counts
    port_control[4 * p + 2] = 1'b1;
    write_port_control();
    clk_run[CLK_TX + p] = 1'b1;
    repeat (10) @(posedge tx_clk[p]);
    clk_run[CLK_TX + p] = 1'b0;
    #1000;

    fork
      core_reset(400.0);
      begin
        // Waiting on rst_n itself keeps Verilator 5.046 from applying the
        // asynchronous reset on its falling edge, so in_reset is waited on.
        wait (in_reset);
        wait (!in_reset);
        repeat (10) @(posedge core_clk);
        repeat (6) begin
          reg_read(REG_CLOCK_STATUS, status);
          if (status[4 + p])
            bench_error($sformatf("CLOCK_STATUS shows tx_clk_%0d running while it is stopped after a core reset", p));
        end
      end
    join
    clk_run[CLK_TX + p] = 1'b1;
  endtask

  string   test_name;
  real     core_period;
  realtime watchdog_ns;
  int      watchdog_frames;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 11.764;
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 40;
    shared_phase = !$test$plusargs("spread_phase");
    snap_lines   = test_name != "registers" && !$test$plusargs("exact_clocks");
    bench_init(core_period);
    if (test_name == "workload") free_line_clocks();

    // The reset falls after time zero so that every asynchronous reset sees an edge.
    rst_n    = 1'b1;
    in_reset = 1'b1;
    #0.5;
    rst_n    = 1'b0;

    case (test_name)
      "workload":  watchdog_ns = 16 * FRAME_NS;
      "registers": watchdog_ns = 8 * FRAME_NS;
      "events":    watchdog_ns = 36 * FRAME_NS;
      "resets":    watchdog_ns = 40 * FRAME_NS;
      "restarts", "stop_in_word", "multiframe_restart", "frame_relock", "receive_pauses",
      "boundary_stop", "restart_stop":
                   watchdog_ns = 24 * FRAME_NS;
      "clocks":    watchdog_ns = 26 * FRAME_NS;
      "delay_steps": watchdog_ns = 32 * FRAME_NS;
      "largest":   watchdog_ns = 36 * FRAME_NS;
      "parity":    watchdog_ns = 14 * FRAME_NS;
      "pointer_hold": watchdog_ns = 18 * FRAME_NS;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    if ($value$plusargs("watchdog_frames=%d", watchdog_frames)) watchdog_ns = watchdog_frames * FRAME_NS;
    #(20 * core_period);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    #(40 * core_period);
    bench_live = 1'b1;
    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "events":    run_events_all();
      "resets":    run_resets();
      "restarts":  run_restart_cases(6'h3F);
      "stop_in_word":       run_restart_cases(6'h01);
      "multiframe_restart": run_restart_cases(6'h02);
      "frame_relock":       run_restart_cases(6'h04);
      "receive_pauses":     run_restart_cases(6'h08);
      "boundary_stop":      run_restart_cases(6'h10);
      "restart_stop":       run_restart_cases(6'h20);
      "clocks":    run_clocks();
      "delay_steps": run_delay_steps();
      "largest":   run_largest(0);
      "parity":    run_parity(0);
      "pointer_hold": run_pointer_hold();
      default: ;
    endcase
    finish_run(test_name);
  end

  // ==========================================================================
  // Watchdog and the request held across a core reset
  // ==========================================================================
  initial begin
    #1;
    #(watchdog_ns);
    bench_error($sformatf("watchdog: test %s still running after %0.2f ms", test_name, watchdog_ns / 1.0e6));
    finish_run(test_name);
  end

  initial begin
    @(second_events);
    largest_second(second_port);
  end

  initial begin
    @(held_write);
    #300;
    u_host.slow_ok = 1'b1;
    reg_write(REG_SCRATCH, 32'h600D_F00D);
    u_host.slow_ok = 1'b0;
  end

endmodule

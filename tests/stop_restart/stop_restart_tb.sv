// ============================================================================
// stop_restart_tb.sv : line clock stop and restart in traffic
// ============================================================================
module stop_restart_tb;
  import vcat_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int      THROUGH_W     = vcat_pkg::THROUGH_W;
  localparam real     CORE_NS       = 11.764;
  localparam real     LINE_NS       = 12.858;
  localparam int      BUDGET        = 50000;
  localparam int      RUN_CYCLES    = 48000;
  localparam int      TRACK_LIMIT   = 40000;
  localparam int      DETECT_LIMIT  = 64;
  localparam int      RELEASE_LIMIT = 16;
  localparam int      PROBE_WORDS   = 24;
  localparam realtime STOP_NS       = 4000.0;
  localparam realtime PHASE_LIMIT   = LINE_NS / 2.0 - 0.40;

  // A port whose receive clock restarts tracks again only about 65,900 line
  // cycles from reset, beyond the budget. +run_cycles=N lengthens the run and
  // the budget by the same amount, and then judges that port too.
  int run_cycles;

  // The sources start this many words before a frame start, so that the
  // receive directions are released inside the first frame. The checkers
  // place the outgoing pointer row 1,380 words after the incoming one, just
  // late enough for the first pointer decision to find D bytes written.
  localparam int      SOURCE_LEAD   = 2840;
  localparam int      CHECKER_LAG   = 1380;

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
  logic [31:0]          rx_data    [PORTS];
  logic                 rx_sof     [PORTS];
  logic                 rx_par     [PORTS];
  logic                 rx_par_pin [PORTS];
  logic                 par_flip   [PORTS];
  logic [31:0]          tx_data    [PORTS];
  logic                 tx_par     [PORTS];
  logic                 tx_fsync   [PORTS];
  logic                 reg_req;
  logic                 reg_we;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [THROUGH_W-1:0] through_in;
  logic [THROUGH_W-1:0] through_out;

  // Receive parity can be inverted at the pins to count the words taken
  for (genvar p = 0; p < PORTS; p++) begin : g_parity
    assign rx_par_pin[p] = rx_par[p] ^ par_flip[p];
  end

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
    .p0_rx_par    (rx_par_pin[0]),
    .p0_tx_data   (tx_data[0]),
    .p0_tx_par    (tx_par[0]),
    .p0_tx_fsync  (tx_fsync[0]),
    .p1_rx_data   (rx_data[1]),
    .p1_rx_sof    (rx_sof[1]),
    .p1_rx_par    (rx_par_pin[1]),
    .p1_tx_data   (tx_data[1]),
    .p1_tx_par    (tx_par[1]),
    .p1_tx_fsync  (tx_fsync[1]),
    .p2_rx_data   (rx_data[2]),
    .p2_rx_sof    (rx_sof[2]),
    .p2_rx_par    (rx_par_pin[2]),
    .p2_tx_data   (tx_data[2]),
    .p2_tx_par    (tx_par[2]),
    .p2_tx_fsync  (tx_fsync[2]),
    .p3_rx_data   (rx_data[3]),
    .p3_rx_sof    (rx_sof[3]),
    .p3_rx_par    (rx_par_pin[3]),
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
  // Netlist probes
  // ==========================================================================
  // The script finds these nets in the netlist and assigns them in the
  // included file. Direction 0 is receive and 1 transmit. The synchronizer
  // clock is the net at the clock pin of the line reset synchronizer's last
  // stage, the output clock the net at the transmit parity output register,
  // and the pointers are the Gray pointers of the direction's FIFO.
  logic [1:0][PORTS-1:0]      sync_out;
  logic [1:0][PORTS-1:0]      sync_clock;
  logic [PORTS-1:0]           output_clock;
  logic [1:0][PORTS-1:0][3:0] write_pointer;
  logic [1:0][PORTS-1:0][3:0] read_pointer;

  `include "stop_restart_probes.svh"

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
  // Start positions of sources and checkers
  // ==========================================================================
  // Set after the components' own start values, before the first line edge.
  // The source's stream phase is moved with its position, so its own check
  // of phase against pointer still holds at the first pointer row.
  function automatic int start_phase(int pointer, int row, int column);
    return mod_vc4(pointer_phase(pointer) + (row - 3) * ROW_BYTES + column - 9);
  endfunction

  task automatic place_streams();
    int index  = FRAME_WORDS - SOURCE_LEAD;
    int row    = index / ROW_WORDS;
    int word   = index % ROW_WORDS;
    int column = word / 4;
    int lagged = (index - CHECKER_LAG + FRAME_WORDS) % FRAME_WORDS;

    g_port[0].u_source.row  = row;
    g_port[0].u_source.word = word;
    g_port[1].u_source.row  = row;
    g_port[1].u_source.word = word;
    g_port[2].u_source.row  = row;
    g_port[2].u_source.word = word;
    g_port[3].u_source.row  = row;
    g_port[3].u_source.word = word;
    for (int a = 0; a < AU4S; a++) begin
      g_port[0].u_source.phase[a] = start_phase(g_port[0].u_source.ptr[a], row, column);
      g_port[1].u_source.phase[a] = start_phase(g_port[1].u_source.ptr[a], row, column);
      g_port[2].u_source.phase[a] = start_phase(g_port[2].u_source.ptr[a], row, column);
      g_port[3].u_source.phase[a] = start_phase(g_port[3].u_source.ptr[a], row, column);
    end
    g_port[0].u_checker.word_index = lagged;
    g_port[1].u_checker.word_index = lagged;
    g_port[2].u_checker.word_index = lagged;
    g_port[3].u_checker.word_index = lagged;
  endtask

  function automatic int checker_word(int p);
    case (p)
      0:       return g_port[0].u_checker.word_index;
      1:       return g_port[1].u_checker.word_index;
      2:       return g_port[2].u_checker.word_index;
      default: return g_port[3].u_checker.word_index;
    endcase
  endfunction

  // ==========================================================================
  // Line cycles
  // ==========================================================================
  function automatic real line_cycles(realtime t);
    return t / LINE_NS;
  endfunction

  function automatic real core_cycles(realtime t);
    return t / CORE_NS;
  endfunction

  // ==========================================================================
  // Own checks
  // ==========================================================================
  int failures;

  function automatic void check(bit ok, string name, string text);
    $display("CHECK %s %s %s", name, ok ? "PASS" : "FAIL", text);
    if (!ok) failures++;
  endfunction

  function automatic void measure(string name, real value, string unit);
    $display("MEASURE %s %0.3f %s", name, value, unit);
  endfunction

  // ==========================================================================
  // Through bus
  // ==========================================================================
  logic [THROUGH_W-1:0] through_sent [4];
  longint               through_edges;
  longint               through_checked;

  initial begin
    through_in      = '0;
    through_edges   = 0;
    through_checked = 0;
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
  // Transmit pins against their clock
  // ==========================================================================
  // A gated clock edge away from a rising edge of tx_clk shows as a pin
  // change off that edge while the direction runs. The only other change
  // allowed is the asynchronous direction reset to a zero word with parity 1
  // while that port's gate is closed. A runt at the gate's opening falls
  // while the direction is still held in reset, and one at its closing only
  // shortens a high phase, so neither reaches the pins.
  realtime tx_rise        [PORTS];
  realtime tx_edge_change [PORTS];
  realtime tx_reset_seen  [PORTS];
  bit      tx_reset_open  [PORTS];
  int      tx_off_edge    [PORTS];
  int      tx_quiet_errors [PORTS];
  bit      tx_quiet       [PORTS];
  realtime tx_changes     [PORTS][$];

  for (genvar p = 0; p < PORTS; p++) begin : g_pins
    always @(posedge tx_clk[p]) tx_rise[p] = $realtime;

    always @(tx_data[p] or tx_par[p]) begin
      if (bench_live) begin
        tx_changes[p].push_back($realtime);
        if (tx_quiet[p]) tx_quiet_errors[p]++;
      end
    end

    // Changes are judged at the falling edge, after the rising edge of their
    // cycle has been recorded.
    always @(negedge tx_clk[p]) begin
      while (tx_changes[p].size() > 0) begin
        realtime t;
        t = tx_changes[p].pop_front();
        if (t == tx_rise[p]) begin
          tx_edge_change[p] = t;
        end else if (tx_reset_open[p] && tx_data[p] == 32'd0 && tx_par[p] == 1'b1) begin
          tx_reset_seen[p] = t;
        end else begin
          tx_off_edge[p]++;
          if (tx_off_edge[p] <= 5)
            $display("%0.3f us: port %0d transmit pins changed at %0.3f us, not on a rising edge of tx_clk_%0d",
                     $realtime / 1000.0, p, t / 1000.0, p);
        end
      end
    end
  end

  // ==========================================================================
  // Line reset at the synchronizer
  // ==========================================================================
  // Edges of the stopped clock are counted at the synchronizer's last stage
  // once the restart is armed, so the first edge after the restart is edge 1.
  // The pointers are sampled in the time step in which the output rises.
  int         probe_line      = -1;
  int         probe_direction = -1;
  bit         restart_armed;
  int         restart_edges;
  realtime    sync_last_edge;
  realtime    sync_fall;
  int         sync_rises;
  bit         release_taken;
  int         release_edge;
  realtime    release_time;
  logic [3:0] release_write;
  logic [3:0] release_read;

  for (genvar d = 0; d < 2; d++) begin : g_sync
    for (genvar p = 0; p < PORTS; p++) begin : g_line
      always @(posedge sync_clock[d][p])
        if (d == probe_direction && p == probe_line) begin
          sync_last_edge = $realtime;
          if (restart_armed) restart_edges++;
        end

      always @(negedge sync_out[d][p])
        if (d == probe_direction && p == probe_line) sync_fall = $realtime;

      always @(posedge sync_out[d][p])
        if (d == probe_direction && p == probe_line) begin
          sync_rises++;
          if (restart_armed && !release_taken) begin
            release_taken = 1'b1;
            release_edge  = restart_edges;
            release_time  = $realtime;
            release_write = write_pointer[d][p];
            release_read  = read_pointer[d][p];
          end
        end
    end
  end

  // ==========================================================================
  // Gated transmit clock at the flops
  // ==========================================================================
  // Every high and low phase of the gated clock is timed at two flops, from
  // the first edge of the run. A runt at the gate shows as a short phase.
  logic [PORTS-1:0][1:0] gated_clock;
  realtime               phase_rise [PORTS][2];
  realtime               phase_fall [PORTS][2];
  realtime               least_high [PORTS];
  realtime               least_low  [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      least_high[p] = 1.0e9;
      least_low[p]  = 1.0e9;
      for (int k = 0; k < 2; k++) begin
        phase_rise[p][k] = -1.0;
        phase_fall[p][k] = -1.0;
      end
    end

  for (genvar p = 0; p < PORTS; p++) begin : g_gated
    assign gated_clock[p] = {output_clock[p], sync_clock[1][p]};

    for (genvar k = 0; k < 2; k++) begin : g_flop
      always @(gated_clock[p][k]) begin
        if (gated_clock[p][k]) begin
          if (phase_fall[p][k] >= 0.0 && $realtime - phase_fall[p][k] < least_low[p])
            least_low[p] = $realtime - phase_fall[p][k];
          phase_rise[p][k] = $realtime;
        end else begin
          if (phase_rise[p][k] >= 0.0 && $realtime - phase_rise[p][k] < least_high[p])
            least_high[p] = $realtime - phase_rise[p][k];
          phase_fall[p][k] = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Register access times
  // ==========================================================================
  realtime request_time;
  realtime acknowledge_time;

  always @(posedge reg_req) request_time = $realtime;
  always @(posedge reg_ack) acknowledge_time = $realtime;

  bit [31:0] port_control;

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    u_host.write(address, data);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic read_counter(input int p, input int k, output int value);
    bit [31:0] data;
    reg_read(REG_STATUS + 16'(16 * p + k), data);
    value = int'(data);
  endtask

  // One CLOCK_STATUS read, with the window in which the design sampled it
  task automatic poll_status(output bit [31:0] status, output realtime requested,
                             output realtime acknowledged);
    reg_read(REG_CLOCK_STATUS, status);
    requested    = request_time;
    acknowledged = acknowledge_time;
  endtask

  // Polls until both bits take the level. For each bit the result is the
  // latest request that still saw the old level and the first acknowledge
  // that saw the new one.
  task automatic wait_status(input int first_bit, input int second_bit, input bit level,
                             input realtime since, input int polls,
                             output realtime last_old [2], output realtime first_new [2],
                             output bit seen [2]);
    bit [31:0] status;
    realtime   requested;
    realtime   acknowledged;
    int        bits [2];
    bits = '{first_bit, second_bit};
    for (int i = 0; i < 2; i++) begin
      last_old[i]  = since;
      first_new[i] = 0.0;
      seen[i]      = 1'b0;
    end
    for (int poll = 0; poll < polls && !(seen[0] && seen[1]); poll++) begin
      poll_status(status, requested, acknowledged);
      for (int i = 0; i < 2; i++) begin
        if (seen[i]) continue;
        if (status[bits[i]] == level) begin
          seen[i]      = 1'b1;
          first_new[i] = acknowledged;
        end else if (requested > last_old[i]) begin
          last_old[i] = requested;
        end
      end
    end
    for (int i = 0; i < 2; i++) if (!seen[i]) first_new[i] = $realtime;
  endtask

  // ==========================================================================
  // Configuration and start
  // ==========================================================================
  function automatic void bench_start();
    clk_period_ns[CLK_CORE] = CORE_NS;
    clk_start_ns[CLK_CORE]  = 1.3;
    clk_run[CLK_CORE]       = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      clk_period_ns[CLK_RX + p] = LINE_NS;
      clk_period_ns[CLK_TX + p] = LINE_NS;
      clk_start_ns[CLK_RX + p]  = 2.0;
      clk_start_ns[CLK_TX + p]  = 2.0;
      clk_run[CLK_RX + p]       = 1'b1;
      clk_run[CLK_TX + p]       = 1'b1;
      chk_mode[p]        = CHK_WAIT;
      chk_fsync_on[p]    = 1'b0;
      chk_fsync_skip[p]  = 0;
      chk_fsync_shift[p] = 0;
      chk_measure[p]     = 1'b0;
      chk_frames[p]      = 0;
      chk_bytes_checked[p] = 0;
      chk_acquired[p]    = 0;
      chk_core_reset[p]  = 1'b0;
      src_frame[p]       = 0;
      src_word[p]        = 0;
      src_align_armed[p] = 1'b0;
      src_parity_errors[p] = 0;
      src_parity_sent[p] = 0;
      src_drop_sof[p]    = 1'b0;
      src_rx_outage[p]   = 1'b0;
      src_core_reset[p]  = 1'b0;
      par_flip[p]        = 1'b0;
      tx_gate_opened[p]  = 1'b0;
      tx_rise[p]         = 0.0;
      tx_edge_change[p]  = 0.0;
      tx_reset_seen[p]   = -1.0;
      tx_reset_open[p]   = 1'b0;
      tx_off_edge[p]     = 0;
      tx_quiet[p]        = 1'b0;
      tx_quiet_errors[p] = 0;
      for (int a = 0; a < AU4S; a++) begin
        cfg_size[p][a]       = 0;
        cfg_ctx[p][a]        = -1;
        delay_pending[p][a]  = 1'b0;
        delay_pending_time[p][a] = 0.0;
        chk_restart_ok[p][a] = 1'b0;
        chk_floor[p][a]      = 0;
        chk_out_ptr[p][a]    = -1;
        chk_last_mfi1[p][a]  = -1;
        chk_settled[p][a]    = 0;
        src_overflow[p][a]   = 0;
        src_cmd[p][a]        = CMD_NONE;
        src_hold[p][a]       = HOLD_NONE;
        src_b3_corrupt[p][a] = 1'b0;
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
    end
    error_count = 0;
    error_limit = 100000;
    bench_live  = 1'b0;
    failures    = 0;
  endfunction

  // Every AU-4 has a 512-word region and no context, so a delay of 24 bytes
  task automatic configure();
    for (int p = 0; p < PORTS; p++)
      for (int a = 0; a < AU4S; a++) begin
        reg_write(port_base(p) + AU4_REGION + 16'(a), {5'b0, 11'd512, 5'b0, 11'(512 * (a / 4))});
        cfg_size[p][a] = 512;
      end
  endtask

  // The receive directions must be out of reset before the first frame start
  task automatic start_ports();
    bit [31:0] status;
    realtime   requested;
    realtime   acknowledged;
    int        polls = 0;

    for (int p = 0; p < PORTS; p++) begin
      port_control[4 * p +: 3] = 3'b111;
      chk_mode[p]     = CHK_WAIT;
      chk_fsync_on[p] = 1'b1;
      for (int a = 0; a < AU4S; a++) chk_floor[p][a] = hist_count[p][a] - 8;
    end
    reg_write(REG_PORT_CONTROL, port_control);
    do begin
      poll_status(status, requested, acknowledged);
      polls++;
    end while (status[11:8] != 4'hF && polls < 60);
    for (int p = 0; p < PORTS; p++) begin
      if (src_frame[p] != 0)
        bench_error($sformatf("port %0d: receive direction released after the first frame start", p));
      src_align_armed[p] = 1'b1;
    end
    check(status[11:8] == 4'hF, "start", $sformatf("receive directions out of reset, CLOCK_STATUS %04h", status[15:0]));

    // The checkers judge a transmit port once its gate has opened
    #(8 * LINE_NS);
    for (int p = 0; p < PORTS; p++) tx_gate_opened[p] = 1'b1;
  endtask

  function automatic bit tracking(int p);
    for (int a = 0; a < AU4S; a++)
      if (chk_state[p][a] != AU_TRACK) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_tracking(input bit [3:0] ports, input int limit, output bit done);
    do begin
      #(100 * LINE_NS);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (ports[p] && !tracking(p)) done = 1'b0;
    end while (!done && line_cycles($realtime) < limit);
  endtask

  // ==========================================================================
  // Detection as software sees it
  // ==========================================================================
  // The running bit and the out-of-reset bit of the direction are polled
  // together. A figure runs from the last edge to the acknowledge of the
  // first read that saw the bit low, so it is an upper bound, and the
  // request of the last read that saw it high gives a lower bound.
  task automatic detection(input int n, input bit transmit, input realtime since);
    realtime last_old  [2];
    realtime first_new [2];
    bit      seen      [2];
    realtime last_edge;
    string   clock;
    wait_status(transmit ? 4 + n : n, transmit ? 12 + n : 8 + n, 1'b0, since, 60, last_old, first_new, seen);

    // The gate has closed by now, so the last transmit pin change is final
    last_edge = transmit ? tx_edge_change[n] : rx_rise[n];
    clock     = transmit ? $sformatf("gated tx_clk_%0d", n) : $sformatf("rx_clk_%0d", n);
    for (int i = 0; i < 2; i++) if (last_old[i] < last_edge) last_old[i] = last_edge;
    check(seen[0], "detect", $sformatf("%s stopped in CLOCK_STATUS within 60 reads: %0d", clock, seen[0]));
    measure("detect_core_cycles", core_cycles(first_new[0] - last_edge), "upper");
    measure("detect_core_cycles_low", core_cycles(last_old[0] - last_edge), "lower");
    check(seen[0] && core_cycles(first_new[0] - last_edge) <= DETECT_LIMIT, "detect_limit",
          $sformatf("%0.1f core cycles from the last %s edge to the read that saw it stopped",
                    core_cycles(first_new[0] - last_edge), clock));
    measure("reset_core_cycles", core_cycles(first_new[1] - last_edge), "upper");
    measure("reset_core_cycles_low", core_cycles(last_old[1] - last_edge), "lower");
    check(seen[1] && core_cycles(first_new[1] - last_edge) <= DETECT_LIMIT, "reset_limit",
          $sformatf("direction reported in reset %0.1f core cycles after the last %s edge",
                    core_cycles(first_new[1] - last_edge), clock));
  endtask

  // Every read during the stop must show the stopped clock and its direction
  // low and every other clock and direction running
  task automatic held(input bit [15:0] expected, input realtime last_edge, input string what);
    bit [31:0] status;
    realtime   requested;
    realtime   acknowledged;
    int        polls = 0;
    int        wrong = 0;
    bit [15:0] first_wrong;
    while ($realtime - last_edge < STOP_NS) begin
      poll_status(status, requested, acknowledged);
      polls++;
      if (status[15:0] != expected) begin
        if (wrong == 0) first_wrong = status[15:0];
        wrong++;
      end
    end
    check(polls > 0 && wrong == 0, "held", $sformatf("%0d of %0d CLOCK_STATUS reads differ from %04h while %s%s",
                                        wrong, polls, expected, what,
                                        wrong > 0 ? $sformatf(", first %04h", first_wrong) : ""));
  endtask

  // Both bits high again, from the given reference. Returns the acknowledge
  // of the read that saw the direction out of reset.
  task automatic release_seen(input int running_bit, input int reset_bit, input realtime since,
                              input string clock, output realtime released);
    realtime last_old  [2];
    realtime first_new [2];
    bit      seen      [2];
    wait_status(running_bit, reset_bit, 1'b1, since, 60, last_old, first_new, seen);
    check(seen[0], "running", $sformatf("%s running in CLOCK_STATUS within 60 reads: %0d", clock, seen[0]));
    check(seen[1], "restart", $sformatf("direction of %s out of reset within 60 reads: %0d", clock, seen[1]));
    measure("release_register_line_cycles", line_cycles(first_new[1] - since), "upper");
    measure("release_register_line_cycles_low", line_cycles(last_old[1] - since), "lower");
    released = first_new[1];
  endtask

  // ==========================================================================
  // Reset and release at the synchronizer
  // ==========================================================================
  // While the clock is stopped the output must have fallen after the last
  // edge and stayed low. The edge count is then armed for the restart.
  task automatic held_at_sync(input int rises_before, input string clock);
    bit fell = sync_fall > sync_last_edge;
    bit low  = sync_out[probe_direction][probe_line] == 1'b0;
    check(fell && low && sync_rises == rises_before, "held_reset",
          $sformatf("line reset synchronizer output fell after the last %s edge and stayed low to the restart: fell %0d, low %0d, %0d rises",
                    clock, fell, low, sync_rises - rises_before));
    if (fell) measure("reset_sync_core_cycles", core_cycles(sync_fall - sync_last_edge), "exact");
    check(fell && core_cycles(sync_fall - sync_last_edge) <= DETECT_LIMIT, "reset_sync_limit",
          $sformatf("line reset synchronizer output fell %0.1f core cycles after the last %s edge",
                    fell ? core_cycles(sync_fall - sync_last_edge) : -1.0, clock));
    release_taken = 1'b0;
    restart_edges = 0;
    restart_armed = 1'b1;
  endtask

  // Called once software has seen the direction out of reset
  task automatic released_at_sync(input string clock);
    restart_armed = 1'b0;
    check(release_taken, "sync_release", $sformatf("line reset synchronizer output rose after the restart of %s: %0d",
                                                   clock, release_taken));
    if (!release_taken) return;
    measure("release_own_cycles", release_edge - 1, "exact");
    measure("release_write_pointer", release_write, "gray");
    measure("release_read_pointer", release_read, "gray");
    check(release_edge - 1 <= RELEASE_LIMIT, "release_limit",
          $sformatf("line reset synchronizer released on restarted %s edge %0d, %0d own cycles after the first",
                    clock, release_edge, release_edge - 1));
    check(release_write == release_read, "fifo_empty_release",
          $sformatf("FIFO Gray pointers at the release, write %04b, read %04b", release_write, release_read));
  endtask

  // ==========================================================================
  // Restarted port in traffic again
  // ==========================================================================
  // Every AU-4 must be acquired anew and tracked. The status and pointer
  // registers must then agree with the source's and the checker's view.
  // AU4_FILL is not read, because until the next decision it holds the fill
  // sampled before the resumption jump.
  task automatic own_registers(input int n);
    bit [31:0] data;
    int        wrong = 0;
    string     first = "";
    reg_read(port_base(n) + PORT_STATUS, data);
    if (data[1:0] != 2'b11) begin
      wrong++;
      first = $sformatf("PORT_STATUS %08h", data);
    end
    for (int a = 0; a < AU4S; a++) begin
      reg_read(port_base(n) + AU4_STATE + 16'(a), data);
      if (data[1:0] != 2'(src_dut_state[n][a]) ||
          (src_dut_state[n][a] == DUT_NORM && int'(data[13:4]) != src_dut_ptr[n][a]) || data[16] ||
          (chk_out_ptr[n][a] >= 0 && int'(data[29:20]) != chk_out_ptr[n][a] &&
           int'(data[29:20]) != (chk_out_ptr[n][a] + 1) % 783 && int'(data[29:20]) != (chk_out_ptr[n][a] + 782) % 783)) begin
        if (wrong == 0)
          first = $sformatf("AU4_STATE_%0d %08h, incoming state %0d pointer %0d, outgoing pointer %0d expected",
                            a, data, src_dut_state[n][a], src_dut_ptr[n][a], chk_out_ptr[n][a]);
        wrong++;
      end
    end
    check(wrong == 0, "own_registers", $sformatf("port %0d status and pointer registers after the restart: %0d wrong%s",
                                                 n, wrong, wrong > 0 ? $sformatf(", first %s", first) : ""));
  endtask

  // Delay at the pins of the restarted port, from its tracking to the end.
  // Sampled on the rising edge, between the checker's steps, so a figure may
  // be one byte off the checker's own.
  bit      own_delay_on;
  int      own_delay_low  = 1 << 30;
  int      own_delay_high = -(1 << 30);
  longint  own_delay_samples;

  for (genvar p = 0; p < PORTS; p++) begin : g_own_delay
    always @(posedge tx_clk[p])
      if (own_delay_on && p == probe_line)
        for (int a = 0; a < AU4S; a++)
          if (chk_state[p][a] == AU_TRACK) begin
            automatic int deviation = hist_count[p][a] - g_port[p].u_checker.next_idx[a] - set_delay(p, a);
            if (deviation < own_delay_low)  own_delay_low  = deviation;
            if (deviation > own_delay_high) own_delay_high = deviation;
            own_delay_samples++;
          end
  end

  task automatic own_traffic(input int n, input int acquired, input bit judged);
    bit done = 1'b0;
    while (!done && line_cycles($realtime) < run_cycles - 200) begin
      #(100 * LINE_NS);
      done = tracking(n) && chk_acquired[n] >= acquired + AU4S;
    end
    measure("own_port_tracking", done ? line_cycles($realtime - release_time) : -1.0, "line cycles");
    if (judged || done)
      check(done, "own_traffic", $sformatf("every AU-4 of port %0d acquired anew and tracked within the run: %0d", n, done));
    else
      $display("NOTE own_traffic not judged, port %0d does not track again within %0d line cycles", n, run_cycles);
    if (done) begin
      own_registers(n);
      own_delay_on = 1'b1;
    end
  endtask

  // ==========================================================================
  // Receive clock stop and restart
  // ==========================================================================
  realtime rx_rise      [PORTS];
  int      rx_restarted [PORTS];
  bit      rx_counting  [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_receive
    always @(posedge rx_clk[p]) begin
      rx_rise[p] = $realtime;
      if (rx_counting[p]) rx_restarted[p]++;
    end

    // The word sampled on each of the first PROBE_WORDS restarted edges
    // carries inverted parity.
    always @(negedge rx_clk[p])
      if (rx_counting[p] && rx_restarted[p] >= PROBE_WORDS) par_flip[p] = 1'b0;
  end

  task automatic run_rx(input int n);
    bit [31:0] data;
    realtime   last_edge;
    realtime   restart_edge;
    realtime   released;
    int        stops;
    int        parity_before;
    int        parity_after;
    int        frame_errors;
    int        taken;
    int        rises;
    int        acquired;
    longint    checked [PORTS];

    // Stop in the section overhead of row 8, so that no payload byte is in
    // flight and the restarted stream reaches a frame start soon
    while (src_word[n] < 8 * ROW_WORDS + 2 || src_word[n] > 8 * ROW_WORDS + 6) @(negedge rx_clk[n]);
    for (int p = 0; p < PORTS; p++) checked[p] = chk_bytes_checked[p];
    note($sformatf("rx_clk_%0d stops", n));
    rises                = sync_rises;
    src_rx_outage[n]     = 1'b1;
    clk_run[CLK_RX + n]  = 1'b0;
    @(negedge rx_clk[n]);
    last_edge = rx_rise[n];

    detection(n, 1'b0, last_edge);

    // Held in reset while stopped
    read_counter(n, ST_RX_STOPPED, stops);
    check(stops == 1, "stop_counter", $sformatf("status counter 10 of port %0d reads %0d, 1 expected", n, stops));
    reg_read(port_base(n) + AU4_STATE, data);
    check(data[1:0] == 2'd2, "held_state", $sformatf("AU4_STATE_0 of port %0d reads %08h in reset, incoming LOP expected", n, data));
    reg_read(port_base(n) + PORT_STATUS, data);
    check(data[0] == 1'b0, "held_aligned", $sformatf("PORT_STATUS of port %0d reads %08h in reset", n, data));
    read_counter(n, ST_RX_PARITY, parity_before);
    held(16'hFFFF & ~(16'(1) << n) & ~(16'(1) << (8 + n)), last_edge, $sformatf("rx_clk_%0d is stopped", n));
    held_at_sync(rises, $sformatf("rx_clk_%0d", n));

    // Restart with inverted parity on the first words
    note($sformatf("rx_clk_%0d restarts", n));
    par_flip[n]         = 1'b1;
    rx_restarted[n]     = 0;
    rx_counting[n]      = 1'b1;
    src_align_armed[n]  = 1'b1;
    acquired            = chk_acquired[n];
    clk_run[CLK_RX + n] = 1'b1;
    @(posedge rx_clk[n]);
    restart_edge = $realtime;
    release_seen(n, 8 + n, restart_edge, $sformatf("rx_clk_%0d", n), released);
    released_at_sync($sformatf("rx_clk_%0d", n));
    while (rx_restarted[n] < PROBE_WORDS + 40) @(posedge rx_clk[n]);
    rx_counting[n] = 1'b0;

    // Every inverted word taken is counted once. The input register takes
    // its first word on the edge after the synchronizer's release, so the
    // words refused must equal the edge of that release. A word beyond those
    // sent would have come out of a FIFO that was not empty.
    read_counter(n, ST_RX_PARITY, parity_after);
    taken = parity_after - parity_before;
    measure("release_refused_words", PROBE_WORDS - taken, "exact");
    check(taken >= 0 && taken <= PROBE_WORDS, "words_taken",
          $sformatf("%0d of %0d words with inverted parity counted after the restart", taken, PROBE_WORDS));
    check(release_taken && PROBE_WORDS - taken == release_edge, "release_words",
          $sformatf("receive direction %0d took its first word on restarted edge %0d, the synchronizer released on edge %0d",
                    n, PROBE_WORDS - taken + 1, release_edge));

    // Aligned again on the first frame start after the restart
    while (src_word[n] < 40 || src_word[n] > 8000) @(negedge rx_clk[n]);
    reg_read(port_base(n) + PORT_STATUS, data);
    check(data[0] == 1'b1, "realigned", $sformatf("PORT_STATUS of port %0d reads %08h after the first frame start", n, data));
    read_counter(n, ST_RX_FRAME, frame_errors);
    check(frame_errors == 0, "frame_errors", $sformatf("status counter 1 of port %0d reads %0d", n, frame_errors));

    for (int p = 0; p < PORTS; p++)
      if (p != n) check(chk_bytes_checked[p] > checked[p], "traffic",
                        $sformatf("port %0d checked %0d bytes from the stop on", p, chk_bytes_checked[p] - checked[p]));

    own_traffic(n, acquired, run_cycles > RUN_CYCLES);
  endtask

  // ==========================================================================
  // Transmit clock gate closed and reopened by software
  // ==========================================================================
  task automatic run_tx(input int n);
    bit [31:0] data;
    realtime   closed;
    realtime   last_edge;
    realtime   opened;
    realtime   released;
    realtime   sync_time;
    int        restarts;
    int        word;
    int        shift;
    int        rises;
    int        acquired;
    longint    checked [PORTS];

    // Close inside a row's payload, where consecutive words differ, so the
    // last pin change is the last gated edge
    while (checker_word(n) % ROW_WORDS < 200 || checker_word(n) % ROW_WORDS > 600) @(negedge tx_clk[n]);
    for (int p = 0; p < PORTS; p++) checked[p] = chk_bytes_checked[p];
    note($sformatf("tx_clk_%0d gate closes", n));
    chk_mode[n] = CHK_BLIND;
    for (int a = 0; a < AU4S; a++) begin
      chk_restart_ok[n][a] = 1'b1;
      chk_floor[n][a]      = hist_count[n][a] - 8;
    end
    tx_reset_open[n] = 1'b1;
    rises            = sync_rises;
    port_control[4 * n + 2] = 1'b0;
    reg_write(REG_PORT_CONTROL, port_control);
    closed = acknowledge_time;

    detection(n, 1'b1, closed);
    last_edge = tx_edge_change[n];
    #(4 * LINE_NS);

    // The direction reset reaches the output registers with the clock stopped
    check(tx_reset_seen[n] > last_edge, "reset_pins",
          $sformatf("port %0d transmit pins reset to a zero word after the last gated edge: %0d",
                    n, tx_reset_seen[n] > last_edge));
    if (tx_reset_seen[n] > last_edge) begin
      measure("reset_pins_core_cycles", core_cycles(tx_reset_seen[n] - last_edge), "exact");
      check(core_cycles(tx_reset_seen[n] - last_edge) <= DETECT_LIMIT, "reset_pins_limit",
            $sformatf("port %0d transmit pins reset %0.1f core cycles after the last gated edge",
                      n, core_cycles(tx_reset_seen[n] - last_edge)));
    end

    // Held in reset while the gate is closed
    tx_quiet[n] = 1'b1;
    read_counter(n, ST_TX_RESTART, restarts);
    check(restarts == 1, "stop_counter", $sformatf("status counter 11 of port %0d reads %0d, 1 expected", n, restarts));
    reg_read(port_base(n) + AU4_STATE, data);
    check(data[16] == 1'b1, "held_state", $sformatf("AU4_STATE_0 of port %0d reads %08h in reset, outgoing AU-AIS expected", n, data));
    reg_read(port_base(n) + AU4_FILL, data);
    check(data[15:0] == 16'd0, "held_fill", $sformatf("AU4_FILL_0 of port %0d reads %08h in reset", n, data));
    chk_mode[n] = CHK_WAIT;
    held(16'hFFFF & ~(16'(1) << (4 + n)) & ~(16'(1) << (12 + n)), last_edge, $sformatf("the tx_clk_%0d gate is closed", n));
    held_at_sync(rises, $sformatf("gated tx_clk_%0d", n));
    check(tx_quiet_errors[n] == 0, "held_pins",
          $sformatf("port %0d transmit pins changed %0d times with the gate closed", n, tx_quiet_errors[n]));
    tx_quiet[n] = 1'b0;

    // Reopen. The register view bounds the release from the write's
    // acknowledge, including the gate enable path and the synchronizer back
    // to core_clk.
    note($sformatf("tx_clk_%0d gate opens", n));
    acquired = chk_acquired[n];
    port_control[4 * n + 2] = 1'b1;
    reg_write(REG_PORT_CONTROL, port_control);
    opened = acknowledge_time;
    release_seen(4 + n, 12 + n, opened, $sformatf("gated tx_clk_%0d", n), released);
    released_at_sync($sformatf("gated tx_clk_%0d", n));
    tx_reset_open[n] = 1'b0;

    // The first frame sync after the release must start a frame, which needs
    // word 0 at the head of an otherwise empty FIFO.
    word  = checker_word(n);
    shift = FRAME_WORDS - 3 - (word + 32);
    if (shift > 0) chk_fsync_shift[n] = shift;
    @(posedge tx_fsync[n]);
    sync_time = $realtime;
    while (chk_mode[n] != CHK_FRAMED && $realtime - sync_time < (3 * ROW_WORDS + 40) * LINE_NS)
      @(negedge tx_clk[n]);
    check(chk_mode[n] == CHK_FRAMED, "first_frame",
          $sformatf("port %0d sent the pointer row of the frame started by the first sync after the restart: %0d",
                    n, chk_mode[n] == CHK_FRAMED));
    reg_read(port_base(n) + PORT_STATUS, data);
    check(data[1] == 1'b1, "sending", $sformatf("PORT_STATUS of port %0d reads %08h after the restart", n, data));

    for (int p = 0; p < PORTS; p++)
      if (p != n) check(chk_bytes_checked[p] > checked[p], "traffic",
                        $sformatf("port %0d checked %0d bytes from the stop on", p, chk_bytes_checked[p] - checked[p]));

    own_traffic(n, acquired, 1'b1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  string case_name;
  int    line;
  bit    receive;
  bit    done;

  initial begin
    bench_start();
    if (!$value$plusargs("case=%s", case_name)) case_name = "rx_clk_0";
    if (case_name.len() != 8 || case_name.substr(2, 6) != "_clk_" ||
        (case_name.substr(0, 1) != "rx" && case_name.substr(0, 1) != "tx")) begin
      $display("STOP-RESTART BENCH unknown case %s", case_name);
      $finish;
    end
    receive = case_name.substr(0, 1) == "rx";
    line    = case_name.substr(7, 7).atoi();
    if (line < 0 || line > 3) begin
      $display("STOP-RESTART BENCH unknown case %s", case_name);
      $finish;
    end
    probe_line      = line;
    probe_direction = receive ? 0 : 1;

    // The reset falls after time zero so that every asynchronous reset sees an edge
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #0.5;
    place_streams();
    #(20 * CORE_NS);
    rst_n = 1'b1;
    #(40 * CORE_NS);
    bench_live = 1'b1;

    configure();
    start_ports();
    wait_tracking(4'hF, TRACK_LIMIT, done);
    measure("tracking_line_cycles", line_cycles($realtime), "from reset");
    check(done, "tracking", $sformatf("every AU-4 of every port carries checked traffic before the stop: %0d", done));

    if (done) begin
      if (receive) run_rx(line);
      else         run_tx(line);
    end

    while (line_cycles($realtime) < run_cycles) #(100 * LINE_NS);
    for (int p = 0; p < PORTS; p++) begin
      check(tx_off_edge[p] == 0, "runt", $sformatf("port %0d transmit pins changed %0d times off a tx_clk_%0d rising edge",
                                                  p, tx_off_edge[p], p));
      if (p != line)
        check(tracking(p), "still_tracking", $sformatf("port %0d carries checked traffic at the end", p));
      $display("BYTES port %0d %0d", p, chk_bytes_checked[p]);
    end
    $display("THROUGH %0d", through_checked);

    // Delay of the restarted port once it tracks again
    if (own_delay_on) begin
      measure("own_delay_low", own_delay_low, "bytes");
      measure("own_delay_high", own_delay_high, "bytes");
      check(own_delay_samples > 0 && own_delay_low >= -TOLERANCE && own_delay_high <= TOLERANCE, "own_delay",
            $sformatf("port %0d delay at the pins %0d to %0d bytes from the set delay over %0d samples, limit %0d",
                      line, own_delay_low, own_delay_high, own_delay_samples, TOLERANCE));
    end

    // Gated clock phases over the whole run
    if (!receive) begin
      measure("least_high_ns", least_high[line], "ns");
      measure("least_low_ns", least_low[line], "ns");
      check(least_high[line] >= PHASE_LIMIT && least_low[line] >= PHASE_LIMIT, "gated_phases",
            $sformatf("gated tx_clk_%0d at the flops, least high %0.3f ns, least low %0.3f ns, limit %0.3f ns",
                      line, least_high[line], least_low[line], PHASE_LIMIT));
    end
    measure("run_line_cycles", line_cycles($realtime), "simulated");
    $display("STOP-RESTART BENCH DONE %0d own failures, %0d bench errors", failures, error_count);
    $finish;
  end

  // The run may not pass its line-cycle budget
  initial begin
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = RUN_CYCLES;
    #((run_cycles + BUDGET - RUN_CYCLES) * LINE_NS);
    $display("STOP-RESTART BENCH budget of %0d line cycles exceeded", run_cycles + BUDGET - RUN_CYCLES);
    $finish;
  end

endmodule

// ============================================================================
// vcat_tb_pkg.sv : shared state and helpers of the VCAT testbench
// ============================================================================
package vcat_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Geometry
  // ==========================================================================
  localparam int PORTS       = 4;
  localparam int AU4S        = 16;
  localparam int CONTEXTS    = vcat_pkg::NUM_CONTEXTS;
  localparam int FRAME_WORDS = 9720;
  localparam int ROW_WORDS   = 1080;
  localparam int VC4_BYTES   = 2349;
  localparam int ROW_BYTES   = 261;
  localparam int B3_PHASE    = 261;
  localparam int H4_PHASE    = 1305;
  localparam int MIN_DELAY   = 24;
  localparam int TOLERANCE   = 18;
  localparam int LATE_FILL   = 16;

  localparam bit [9:0] I_BITS = 10'h2AA;
  localparam bit [9:0] D_BITS = 10'h155;

  // Clock generator slots
  localparam int CLK_CORE = 0;
  localparam int CLK_RX   = 1;
  localparam int CLK_TX   = 5;
  localparam int CLOCKS   = 9;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_SCRATCH      = 16'h0001;
  localparam bit [15:0] REG_PORT_CONTROL = 16'h0002;
  localparam bit [15:0] REG_CLOCK_STATUS = 16'h0003;
  localparam bit [15:0] REG_EVENT_ENABLE = 16'h0004;
  localparam bit [15:0] REG_EVENT_HEAD   = 16'h0008;
  localparam bit [15:0] REG_EVENT_END    = 16'h000C;
  localparam bit [15:0] REG_MF_COUNT     = 16'h0010;
  localparam bit [15:0] REG_STATUS       = 16'h0100;
  localparam bit [15:0] REG_EVENTS       = 16'h8000;

  localparam bit [15:0] PORT_STATUS = 16'h000;
  localparam bit [15:0] AU4_REGION  = 16'h010;
  localparam bit [15:0] AU4_MAP     = 16'h020;
  localparam bit [15:0] AU4_STATE   = 16'h030;
  localparam bit [15:0] AU4_FILL    = 16'h040;
  localparam bit [15:0] CTX_DELAY   = 16'h100;
  localparam bit [15:0] CTX_H4_CTRL = 16'h101;
  localparam bit [15:0] CTX_H4_VAL  = 16'h102;
  localparam bit [15:0] CTX_MFI     = 16'h103;

  localparam bit [31:0] ID_VALUE = 32'h5643_4154;

  // Status counter indices
  localparam int ST_RX_PARITY  = 0;
  localparam int ST_RX_FRAME   = 1;
  localparam int ST_RX_NDF     = 2;
  localparam int ST_RX_INC     = 3;
  localparam int ST_RX_DEC     = 4;
  localparam int ST_RX_AIS     = 5;
  localparam int ST_RX_LOP     = 6;
  localparam int ST_TX_INC     = 7;
  localparam int ST_TX_DEC     = 8;
  localparam int ST_TX_NDF     = 9;
  localparam int ST_RX_STOPPED = 10;
  localparam int ST_TX_RESTART = 11;
  localparam int STATUS_COUNT  = 12;

  // H4 rewrite enables
  localparam int EN_MFI2 = 1 << 0;
  localparam int EN_SQ   = 1 << 1;
  localparam int EN_CTRL = 1 << 2;
  localparam int EN_GID  = 1 << 3;
  localparam int EN_MST  = 1 << 4;
  localparam int EN_RS   = 1 << 5;
  localparam int CORRUPT = 1 << 8;

  function automatic bit [15:0] port_base(int port);
    return 16'(16'h1000 * (port + 1));
  endfunction

  // ==========================================================================
  // Clock control, read by the clock generators
  // ==========================================================================
  real clk_period_ns [CLOCKS];
  real clk_start_ns  [CLOCKS];
  bit  clk_run       [CLOCKS];
  bit  clk_snap      [CLOCKS];

  // Rising edges of core_clk have odd indices, computed from the start so
  // that every clock placed on them lands on exactly the same picosecond.
  function automatic realtime core_edge_time(longint index);
    return clk_start_ns[CLK_CORE] + index * (clk_period_ns[CLK_CORE] / 2.0);
  endfunction

  function automatic longint core_edge_after(realtime t);
    longint index = longint'($ceil((t - clk_start_ns[CLK_CORE]) / (clk_period_ns[CLK_CORE] / 2.0) - 1.0e-6));
    if (index < 1) index = 1;
    if (index % 2 == 0) index++;
    return index;
  endfunction

  function automatic real ppm_period(real ppm);
    return 12.858 * (1.0 + ppm * 1.0e-6);
  endfunction

  // ==========================================================================
  // Received stream history
  // ==========================================================================
  // Each AU-4 keeps every byte that the design writes, indexed by its write
  // count, with the phase that the design gives it and the queue entry flags.
  // A stray byte is one that the design writes at another phase than the one
  // it was sent at, while it still follows a pointer that the source has left.
  localparam int HIST         = 32768;
  localparam int HIST_MASK    = HIST - 1;
  localparam int PHASE_MASK   = 'h0FFF;
  localparam int FLAG_RESUME  = 'h1000;
  localparam int FLAG_REALIGN = 'h2000;
  localparam int FLAG_STRAY   = 'h4000;

  byte unsigned     hist_byte  [PORTS][AU4S][HIST];
  shortint unsigned hist_info  [PORTS][AU4S][HIST];
  int               hist_count [PORTS][AU4S];
  int               hist_resume [PORTS][AU4S];

  // ==========================================================================
  // Source control
  // ==========================================================================
  localparam int CMD_NONE = 0;
  localparam int CMD_INC  = 1;
  localparam int CMD_DEC  = 2;
  localparam int CMD_NDF  = 3;
  localparam int CMD_NEW  = 4;

  localparam int HOLD_NONE    = 0;
  localparam int HOLD_AIS     = 1;
  localparam int HOLD_INVALID = 2;

  localparam int DUT_NORM = 0;
  localparam int DUT_AIS  = 1;
  localparam int DUT_LOP  = 2;

  int src_cmd       [PORTS][AU4S];
  int src_cmd_value [PORTS][AU4S];
  int src_hold      [PORTS][AU4S];
  bit src_b3_corrupt [PORTS][AU4S];

  // Design model state kept by the sources
  int src_dut_state [PORTS][AU4S];
  int src_dut_ptr   [PORTS][AU4S];
  int src_ptr       [PORTS][AU4S];

  // Position of each source
  int src_frame [PORTS];
  int src_word  [PORTS];

  // Requests from the test program
  bit src_align_armed [PORTS];
  bit src_aligned     [PORTS];
  int src_parity_errors [PORTS];
  int src_parity_sent   [PORTS];
  bit src_drop_sof      [PORTS];
  int src_move_sof      [PORTS] = '{default: -1};
  int src_frame_errors  [PORTS];
  bit src_rx_outage     [PORTS];
  bit src_core_reset    [PORTS];

  // Incoming events expected in the status counters, as least and most
  int exp_rx_min [PORTS][STATUS_COUNT];
  int exp_rx_max [PORTS][STATUS_COUNT];

  // Restarts predicted from realignment queue overflows
  int src_overflow [PORTS][AU4S];

  // ==========================================================================
  // Configuration model, kept by the test program
  // ==========================================================================
  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] value;
    logic [31:0] mfi;
  } h4_copy_t;

  int       cfg_size  [PORTS][AU4S];
  int       cfg_ctx   [PORTS][AU4S];
  int       ctx_delay [PORTS][16];
  h4_copy_t ctx_now   [PORTS][16];
  h4_copy_t ctx_before [PORTS][16];
  realtime  ctx_from  [PORTS][16];
  realtime  ctx_to    [PORTS][16];

  // Delay changes that the checker expects to see applied
  bit      delay_pending      [PORTS][AU4S];
  realtime delay_pending_time [PORTS][AU4S];

  function automatic int region_limit(int port, int au4);
    return 8 * cfg_size[port][au4] - 6;
  endfunction

  function automatic int clamp_delay(int port, int au4, int delay);
    if (delay < MIN_DELAY) return MIN_DELAY;
    if (delay > region_limit(port, au4)) return region_limit(port, au4);
    return delay;
  endfunction

  function automatic int set_delay(int port, int au4);
    if (cfg_ctx[port][au4] < 0) return clamp_delay(port, au4, MIN_DELAY);
    return clamp_delay(port, au4, ctx_delay[port][cfg_ctx[port][au4]]);
  endfunction

  function automatic int context_au4(int port, int context_index);
    for (int a = 0; a < AU4S; a++)
      if (cfg_ctx[port][a] == context_index) return a;
    return -1;
  endfunction

  // ==========================================================================
  // Checker control and results
  // ==========================================================================
  localparam int CHK_BLIND  = 0;
  localparam int CHK_WAIT   = 1;
  localparam int CHK_FRAMED = 2;

  int      chk_mode        [PORTS];
  bit      chk_fsync_on    [PORTS];
  int      chk_fsync_skip  [PORTS];
  int      chk_fsync_shift [PORTS];
  bit      chk_measure     [PORTS];
  bit      chk_restart_ok  [PORTS][AU4S];
  bit      chk_core_reset  [PORTS];
  int      chk_floor       [PORTS][AU4S];

  int      chk_frames      [PORTS];
  int      chk_word        [PORTS];
  int      chk_state       [PORTS][AU4S];
  int      chk_last_mfi1   [PORTS][AU4S];
  int      chk_out_ptr     [PORTS][AU4S];
  int      chk_settled     [PORTS][AU4S];
  longint  chk_good_bytes  [PORTS];
  longint  chk_measured_frames [PORTS];
  int      chk_seen        [PORTS][STATUS_COUNT];
  int      chk_seen_frames [PORTS][STATUS_COUNT];
  int      chk_delay_low   [PORTS];
  int      chk_delay_high  [PORTS];
  longint  chk_bytes_checked [PORTS];
  int      chk_b3_checked  [PORTS];
  int      chk_h4_checked  [PORTS];
  int      chk_crc_checked [PORTS];
  int      chk_acquired    [PORTS];
  int      chk_late_words  [PORTS];
  int      chk_late_fill   [PORTS];

  // Pointer rows with a new data flag, as seen at the transmit pins
  realtime chk_ndf_time    [PORTS][AU4S];
  int      chk_ndf_count   [PORTS][AU4S];

  // Checker states of an AU-4
  localparam int AU_AIS     = 0;
  localparam int AU_TRACK   = 1;
  localparam int AU_REALIGN = 2;
  localparam int AU_DRAIN   = 3;
  localparam int AU_ACQUIRE = 4;
  localparam int AU_LOST    = 5;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;
  int error_limit = 40;
  bit bench_live  = 1'b0;

  // A simulator applies an asynchronous reset only on an event, so the flops
  // behind a transmit clock gate that has never opened keep their start
  // values. A port's transmit pins are judged once its gate has opened.
  bit tx_gate_opened [4] = '{default: 1'b0};

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
    else if (error_count == error_limit + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("%0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ==========================================================================
  // Stream helpers
  // ==========================================================================
  function automatic int mod_vc4(int value);
    int r = value % VC4_BYTES;
    return (r < 0) ? r + VC4_BYTES : r;
  endfunction

  function automatic int pointer_phase(int pointer);
    return mod_vc4(-3 * pointer);
  endfunction

  // Payload never takes 0x00 or 0xFF, which are kept for stuff and AU-AIS.
  function automatic byte unsigned payload_value(int port, int au4, int count);
    bit [31:0] x = 32'(count) * 32'h9E37_79B1 + 32'(port * 16 + au4) * 32'h85EB_CA6B;
    byte unsigned v;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    v = x[7:0];
    if (v == 8'h00) v = 8'h5A;
    if (v == 8'hFF) v = 8'hA5;
    return v;
  endfunction

  function automatic byte unsigned crc8_nibble(byte unsigned crc, bit [3:0] nibble);
    for (int i = 3; i >= 0; i--) begin
      bit feedback = crc[7] ^ nibble[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

endpackage

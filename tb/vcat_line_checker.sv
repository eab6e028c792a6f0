// ============================================================================
// vcat_line_checker.sv : framer and checker of one transmit port
// ============================================================================
module vcat_line_checker
  import vcat_tb_pkg::*;
#(
  parameter int PORT = 0
)(
  input  logic        tx_clk,
  input  logic [31:0] tx_data,
  input  logic        tx_par,
  output logic        tx_fsync
);
  timeunit 1ns;
  timeprecision 1ps;

  // Kinds of the frame that governs the payload
  localparam int G_AIS    = 0;
  localparam int G_NORMAL = 1;
  localparam int G_INC    = 2;
  localparam int G_DEC    = 3;
  localparam int G_NDF    = 4;

  // A copy loaded this close to a write may be either value.
  localparam realtime COPY_WINDOW = 2000.0;
  localparam realtime FRAME_NS    = 125000.0;

  // A write acknowledged within this time of a new data flag lies inside
  // the hold, which ends at the decision in row 2 of the fourth frame.
  localparam realtime HOLD_WRITE_NS = 3.5 * FRAME_NS;

  int word_index;
  int last_mode;
  int frame_count;
  int trace_words;
  bit debug_acquire;
  int trace_port;
  int fsync_frames;

  // Start of framing
  bit wait_idle;
  bit wait_ais;
  bit idle_frame;
  bit           wait_early    [AU4S];

  // Per AU-4 state
  int           state         [AU4S];
  int           gkind         [AU4S];
  int           active        [AU4S];
  bit           active_ok     [AU4S];
  int           frame_ptr     [AU4S];
  bit           first_byte    [AU4S];
  int           phase         [AU4S];
  int           next_idx      [AU4S];
  int           acq_idx       [AU4S];
  int           realign_done  [AU4S];
  int           delay         [AU4S];
  int           since_just    [AU4S];
  int           since_ndf     [AU4S];
  int           since_acq     [AU4S];
  realtime      ndf_time      [AU4S];
  bit           hold_drain    [AU4S];
  int           drain_entry   [AU4S];
  int           max_sent      [AU4S];
  int           floor_idx     [AU4S];
  bit           no_resend     [AU4S];
  bit           from_outage   [AU4S];
  byte unsigned prow          [AU4S][6];

  // A jump takes effect from the payload of row 2, so errors found there are
  // held until the pointer row shows whether a new data flag follows.
  bit           held_mode     [AU4S];
  int           held_errors   [AU4S];
  string        held_first    [AU4S];
  int           saved_state   [AU4S];
  int           saved_idx     [AU4S];
  int           saved_floor   [AU4S];
  bit           saved_resend  [AU4S];
  bit           saved_outage  [AU4S];
  int           saved_max     [AU4S];
  bit           early_data    [AU4S];

  // Path overhead per AU-4
  byte unsigned bip           [AU4S];
  byte unsigned bip_last      [AU4S];
  bit           bip_whole     [AU4S];
  bit           bip_last_ok   [AU4S];
  bit           b3_skip       [AU4S];
  int           last_phase    [AU4S];
  int           h4_last       [AU4S];
  int           h4_run        [AU4S];
  bit           packet_ok     [AU4S];
  bit [3:0]     nibble        [AU4S][16];
  h4_copy_t     copy          [AU4S][2];
  bit [1:0]     live          [AU4S];
  int           recv_high     [AU4S];
  int           recv_last     [AU4S];
  int           mfi2_prev     [AU4S];
  bit           mfi2_ok       [AU4S];

  // Frame accounting
  int  frame_good;
  bit  measuring;
  int  frame_seen [STATUS_COUNT];

  // ==========================================================================
  // Start values
  // ==========================================================================
  initial begin
    tx_fsync     = 1'b0;
    if (!$value$plusargs("trace=%d", trace_words)) trace_words = 0;
    if (!$value$plusargs("trace_port=%d", trace_port)) trace_port = 0;
    if (trace_port != PORT) trace_words = 0;
    debug_acquire = $test$plusargs("debug_acquire");
    word_index   = (4321 + 2459 * PORT) % FRAME_WORDS;
    frame_count  = 0;
    fsync_frames = 0;
    wait_idle    = 1'b1;
    wait_ais     = 1'b0;
    last_mode    = CHK_WAIT;
    for (int a = 0; a < AU4S; a++) wait_early[a] = 1'b0;
    idle_frame   = 1'b0;
    frame_good   = 0;
    measuring    = 1'b0;
    for (int i = 0; i < STATUS_COUNT; i++) frame_seen[i] = 0;
    for (int a = 0; a < AU4S; a++) begin
      restart_au4(a);
      clear_copy(a);
    end
  end

  // The active H4 copy belongs to the member context, so only a core reset clears it.
  function automatic void clear_copy(int a);
    live[a]    = 2'b01;
    copy[a][0] = '0;
    copy[a][1] = '0;
  endfunction

  function automatic void restart_au4(int a);
    state[a]        = AU_AIS;
    gkind[a]        = G_AIS;
    active_ok[a]    = 1'b0;
    active[a]       = 0;
    frame_ptr[a]    = 0;
    first_byte[a]   = 1'b0;
    phase[a]        = 0;
    next_idx[a]     = 0;
    acq_idx[a]      = -1;
    realign_done[a] = -1;
    delay[a]        = MIN_DELAY;
    since_just[a]   = 4;
    since_ndf[a]    = 4;
    ndf_time[a]     = -1.0e18;
    hold_drain[a]   = 1'b0;
    drain_entry[a]  = 0;
    since_acq[a]    = 0;
    max_sent[a]     = -1;
    floor_idx[a]    = 0;
    no_resend[a]    = 1'b0;
    from_outage[a]  = 1'b1;
    bip[a]          = 8'h00;
    bip_last[a]     = 8'h00;
    bip_whole[a]    = 1'b0;
    bip_last_ok[a]  = 1'b0;
    b3_skip[a]      = 1'b1;
    last_phase[a]   = -1;
    h4_last[a]      = -1;
    h4_run[a]       = 0;
    packet_ok[a]    = 1'b0;
    held_mode[a]    = 1'b0;
    held_errors[a]  = 0;
    early_data[a]   = 1'b0;
    recv_high[a]    = 0;
    recv_last[a]    = 0;
    mfi2_prev[a]    = 0;
    mfi2_ok[a]      = 1'b0;
    chk_state[PORT][a]   = AU_AIS;
    chk_settled[PORT][a] = 0;
  endfunction

  // Framing restarts with every AU-4 sent as AU-AIS and taking bytes from the floor
  function automatic void start_framing();
    for (int a = 0; a < AU4S; a++) begin
      restart_au4(a);
      if (chk_core_reset[PORT]) clear_copy(a);
      floor_idx[a] = chk_floor[PORT][a];
      no_resend[a] = 1'b1;
      delay_pending[PORT][a] = 1'b0;
      early_data[a] = wait_early[a];
    end
    chk_core_reset[PORT] = 1'b0;
  endfunction

  function automatic void au4_error(int a, string message);
    if (held_mode[a]) begin
      if (held_errors[a] == 0) held_first[a] = message;
      held_errors[a]++;
      return;
    end
    bench_error($sformatf("port %0d AU-4 %0d: %s", PORT, a, message));
  endfunction

  function automatic realtime pending_start(int a);
    realtime hold_end = ndf_time[a] + 3.0 * FRAME_NS;
    return (delay_pending_time[PORT][a] < hold_end) ? hold_end : delay_pending_time[PORT][a];
  endfunction

  function automatic bit jump_possible(int a);
    return delay_pending[PORT][a] || state[a] == AU_AIS || state[a] == AU_DRAIN || restart_allowed(a);
  endfunction

  function automatic void hold_row(int a);
    held_mode[a]    = 1'b1;
    held_errors[a]  = 0;
    saved_state[a]  = state[a];
    saved_idx[a]    = next_idx[a];
    saved_floor[a]  = floor_idx[a];
    saved_resend[a] = no_resend[a];
    saved_outage[a] = from_outage[a];
    saved_max[a]    = max_sent[a];
  endfunction

  // A new data flag after a jump excuses what row 2 carried, and anything else reports it.
  function automatic void release_row(int a, bit jumped);
    held_mode[a] = 1'b0;
    if (held_errors[a] == 0) return;
    if (jumped) begin
      state[a]       = saved_state[a];
      next_idx[a]    = saved_idx[a];
      floor_idx[a]   = saved_floor[a];
      no_resend[a]   = saved_resend[a];
      from_outage[a] = saved_outage[a];
      max_sent[a]    = saved_max[a];
    end else begin
      au4_error(a, $sformatf("%s (and %0d more in row 2)", held_first[a], held_errors[a] - 1));
    end
    held_errors[a] = 0;
  endfunction

  // ==========================================================================
  // Pointer row
  // ==========================================================================
  function automatic bit restart_allowed(int a);
    return chk_restart_ok[PORT][a] || src_overflow[PORT][a] > 0;
  endfunction

  function automatic void decide(int a);
    byte unsigned h1 = prow[a][0];
    byte unsigned h2 = prow[a][3];
    bit [3:0]     flags = h1[7:4];
    int           value = {h1[1:0], h2};
    bit           all_ones = 1'b1;

    since_just[a]++;
    since_ndf[a]++;
    since_acq[a]++;
    first_byte[a] = 1'b1;
    for (int i = 0; i < 6; i++) if (prow[a][i] != 8'hFF) all_ones = 1'b0;
    release_row(a, !all_ones && flags == 4'b1001);
    if (early_data[a] && (all_ones || flags != 4'b1001))
      au4_error(a, "data in row 2 of the first frame without a new data flag");
    early_data[a] = 1'b0;

    // A write inside the hold waits for the first decision after it
    if (delay_pending[PORT][a] && state[a] != AU_AIS && state[a] != AU_DRAIN &&
        $realtime - pending_start(a) > 2.2 * FRAME_NS) begin
      au4_error(a, "delay write not applied by the second pointer decision");
      delay_pending[PORT][a] = 1'b0;
    end
    if (delay_pending[PORT][a] && state[a] != AU_AIS && state[a] != AU_DRAIN && since_ndf[a] == 4 &&
        delay_pending_time[PORT][a] < ndf_time[a] + HOLD_WRITE_NS && (all_ones || flags != 4'b1001))
      au4_error(a, "pointer hold rule 2: a delay or map write made within three frames of a new data flag was not applied as a jump at the first decision after them");

    // Resumption after a realignment drained inside the hold
    if (hold_drain[a] && state[a] == AU_AIS && since_ndf[a] >= 4 && (all_ones || flags != 4'b1001) &&
        hist_count[PORT][a] - drain_entry[a] >= set_delay(PORT, a) + 2 * ROW_BYTES) begin
      au4_error(a, "pointer hold rule 3: no resumption with a new data flag at the first decision after the hold that has the set delay of the new stream");
      hold_drain[a] = 1'b0;
    end

    // AU-AIS
    if (all_ones) begin
      if (state[a] == AU_TRACK || state[a] == AU_REALIGN || state[a] == AU_ACQUIRE) begin
        // A delay jump back past the newest interruption is sent as AU-AIS.
        bit behind = delay_pending[PORT][a] &&
                     hist_count[PORT][a] - set_delay(PORT, a) - 40 < hist_resume[PORT][a];
        if (!restart_allowed(a) && !behind)
          au4_error(a, "AU-AIS sent while the AU-4 had valid bytes");
        from_outage[a] = 1'b1;
        no_resend[a]   = 1'b1;
        if (chk_floor[PORT][a] > floor_idx[a]) floor_idx[a] = chk_floor[PORT][a];
      end
      state[a]     = AU_AIS;
      gkind[a]     = G_AIS;
      active_ok[a] = 1'b0;
      chk_out_ptr[PORT][a] = -1;
      return;
    end

    if (prow[a][1] != 8'h9B || prow[a][2] != 8'h9B)
      au4_error(a, $sformatf("Y bytes %02h %02h, expected 9B", prow[a][1], prow[a][2]));
    if (prow[a][4] != 8'hFF || prow[a][5] != 8'hFF)
      au4_error(a, $sformatf("1* bytes %02h %02h, expected FF", prow[a][4], prow[a][5]));
    if (h1[3:2] != 2'b10)
      au4_error(a, $sformatf("H1 %02h has SS bits %b", h1, h1[3:2]));

    // New data flag
    if (flags == 4'b1001) begin
      bit cause = state[a] == AU_AIS || state[a] == AU_DRAIN || state[a] == AU_REALIGN ||
                  state[a] == AU_LOST || delay_pending[PORT][a] || restart_allowed(a);
      bit boundary = state[a] == AU_TRACK && !cause && next_idx[a] < hist_count[PORT][a] &&
                     (int'(hist_info[PORT][a][next_idx[a] & HIST_MASK]) & FLAG_REALIGN) != 0;
      if (value > 782) au4_error(a, $sformatf("NDF pointer %0d out of range", value));
      if (!cause && !boundary) au4_error(a, $sformatf("new data flag with pointer %0d and no cause", value));
      if (since_ndf[a] < 4)
        au4_error(a, $sformatf("pointer hold rule 1: new data flag with pointer %0d sent %0d frame(s) after the previous one, the pointer must hold for three frames",
                               value, since_ndf[a]));
      frame_seen[ST_TX_NDF]++;
      ndf_time[a]    = $realtime;
      hold_drain[a]  = 1'b0;
      chk_ndf_time[PORT][a] = $realtime;
      chk_ndf_count[PORT][a]++;
      if (state[a] == AU_REALIGN) begin
        state[a] = AU_TRACK;
      end else if (boundary) begin
        realign_done[a] = next_idx[a];
      end else if (state[a] != AU_LOST) begin
        state[a] = AU_ACQUIRE;
      end
      gkind[a]      = G_NDF;
      active[a]     = value % 783;
      active_ok[a]  = 1'b1;
      frame_ptr[a]  = active[a];
      since_ndf[a]  = 0;
      b3_skip[a]    = 1'b1;
      packet_ok[a]  = 1'b0;
      h4_run[a]     = 0;
      chk_out_ptr[PORT][a] = active[a];
      return;
    end

    if (flags != 4'b0110) begin
      au4_error(a, $sformatf("H1 %02h has new data flag bits %b", h1, flags));
      state[a] = AU_LOST;
    end

    if (!active_ok[a]) begin
      au4_error(a, $sformatf("pointer %0d sent after AU-AIS without a new data flag", value));
      active[a]    = value;
      active_ok[a] = 1'b1;
      state[a]     = AU_LOST;
    end

    frame_ptr[a] = active[a];
    if (value == active[a]) begin
      gkind[a] = G_NORMAL;
    end else if (10'(value) == (10'(active[a]) ^ I_BITS)) begin
      gkind[a] = G_INC;
      if (since_just[a] < 4) au4_error(a, "two justifications within four frames");
      if (since_ndf[a] < 4)  au4_error(a, "justification within three frames of a new data flag");
      frame_seen[ST_TX_INC]++;
      active[a]     = (active[a] + 1) % 783;
      since_just[a] = 0;
    end else if (10'(value) == (10'(active[a]) ^ D_BITS)) begin
      gkind[a] = G_DEC;
      if (since_just[a] < 4) au4_error(a, "two justifications within four frames");
      if (since_ndf[a] < 4)  au4_error(a, "justification within three frames of a new data flag");
      frame_seen[ST_TX_DEC]++;
      active[a]     = (active[a] + 782) % 783;
      since_just[a] = 0;
    end else begin
      au4_error(a, $sformatf("pointer moved from %0d to %0d without a new data flag", active[a], value));
      gkind[a]     = G_NORMAL;
      active[a]    = value;
      frame_ptr[a] = value;
      state[a]     = AU_LOST;
    end
    chk_out_ptr[PORT][a] = active[a];

    case (state[a])
      AU_REALIGN: begin
        au4_error(a, "realigned bytes sent without a new data flag");
        state[a] = AU_LOST;
      end
      AU_DRAIN: begin
        au4_error(a, "pointer sent after the region ran empty, AU-AIS expected");
        state[a] = AU_LOST;
      end
      AU_AIS: state[a] = AU_LOST;
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Acquisition after a new data flag
  // ==========================================================================
  function automatic void acquire(int a, byte unsigned value);
    int count  = hist_count[PORT][a];
    int target = set_delay(PORT, a);
    int low    = delay[a];
    int high   = delay[a];
    int best   = -1;
    int best_distance = 1 << 30;
    bit pending = delay_pending[PORT][a] && !from_outage[a];
    bit poh     = (phase[a] % ROW_BYTES) == 0;

    if (from_outage[a]) begin
      low  = target;
      high = target;
    end else if (pending) begin
      if (target < low)  low  = target;
      if (target > high) high = target;
    end

    for (int d = (low > 40 ? low - 40 : 0); d <= high + 40; d++) begin
      int idx = count - 1 - d;
      int distance;
      if (idx < 0 || idx < floor_idx[a] || count - idx > HIST - 64) continue;
      if (no_resend[a] && idx <= max_sent[a]) continue;
      if ((int'(hist_info[PORT][a][idx & HIST_MASK]) & PHASE_MASK) != phase[a]) continue;
      if (!poh && hist_byte[PORT][a][idx & HIST_MASK] != value) continue;
      distance = (d > target) ? d - target : target - d;
      if (!from_outage[a] && !pending) distance = (d > delay[a]) ? d - delay[a] : delay[a] - d;
      if (distance < best_distance) begin
        best          = idx;
        best_distance = distance;
      end
    end

    if (best < 0) begin
      au4_error(a, $sformatf("no byte of phase %0d near delay %0d matches pointer %0d (byte %02h)",
                             phase[a], target, frame_ptr[a], value));
      if (debug_acquire)
        $display("DEBUG   write count %0d, resumed at %0d, source state %0d", count, hist_resume[PORT][a], src_dut_state[PORT][a]);
      if (debug_acquire)
        for (int d = 0; d < 3000 && d < count; d++) begin
          int idx = count - 1 - d;
          int info = hist_info[PORT][a][idx & HIST_MASK];
          if ((info & PHASE_MASK) == phase[a] || hist_byte[PORT][a][idx & HIST_MASK] == value)
            $display("DEBUG   delay %0d index %0d phase %0d flags %h byte %02h", d, idx, info & PHASE_MASK,
                     info >> 12, hist_byte[PORT][a][idx & HIST_MASK]);
        end
      state[a] = AU_LOST;
      return;
    end

    if (from_outage[a]) begin
      since_acq[a] = 0;
      delay[a]     = target;
    end else if (pending) begin
      delay[a] = target;
    end
    delay_pending[PORT][a] = 1'b0;
    chk_restart_ok[PORT][a] = 1'b0;
    if (src_overflow[PORT][a] > 0) src_overflow[PORT][a]--;
    from_outage[a] = 1'b0;
    no_resend[a]   = 1'b0;
    next_idx[a]    = best;
    acq_idx[a]     = best;
    state[a]       = AU_TRACK;
    bip_whole[a]   = 1'b0;
    h4_run[a]      = 0;
    packet_ok[a]   = 1'b0;
    last_phase[a]  = -1;
    chk_acquired[PORT]++;
  endfunction

  // A lost AU-4 is picked up again at a J1 near the set delay, without a new error.
  function automatic void relock(int a, byte unsigned value);
    int count = hist_count[PORT][a];
    for (int d = (delay[a] > 300 ? delay[a] - 300 : 0); d <= delay[a] + 300; d++) begin
      int idx = count - 1 - d;
      if (idx < 0 || idx < floor_idx[a] || count - idx > HIST - 64) continue;
      if ((int'(hist_info[PORT][a][idx & HIST_MASK]) & PHASE_MASK) != 0) continue;
      if (hist_byte[PORT][a][idx & HIST_MASK] != value) continue;
      next_idx[a]   = idx;
      acq_idx[a]    = idx;
      state[a]      = AU_TRACK;
      bip_whole[a]  = 1'b0;
      h4_run[a]     = 0;
      packet_ok[a]  = 1'b0;
      last_phase[a] = -1;
      return;
    end
  endfunction

  // ==========================================================================
  // H4
  // ==========================================================================
  function automatic void load_copy(int a);
    int c = cfg_ctx[PORT][a];
    if (c < 0) begin
      copy[a][0] = '0;
      live[a]    = 2'b01;
      return;
    end
    copy[a][0] = ctx_now[PORT][c];
    copy[a][1] = ctx_before[PORT][c];
    live[a]    = ($realtime - ctx_to[PORT][c] > COPY_WINDOW) ? 2'b01 : 2'b11;
  endfunction

  // Field expected in bits 7 to 4 under one copy of the settings
  function automatic int h4_field(int a, h4_copy_t c, int m, int received);
    int crc;
    int sum = (mfi2_prev[a] + 1 + int'(c.mfi[7:0])) % 256;
    case (m)
      0:  return (c.ctrl & EN_MFI2) && mfi2_ok[a] ? sum >> 4 : received;
      1:  return (c.ctrl & EN_MFI2) && mfi2_ok[a] ? sum & 15 : received;
      2:  return (c.ctrl & EN_CTRL) ? int'(c.value[11:8]) : received;
      3:  return (c.ctrl & EN_GID)  ? int'(c.value[12]) : received;
      6, 7: begin
        byte unsigned value = 8'h00;
        if (!packet_ok[a]) return received;
        for (int i = 8; i < 16; i++) value = crc8_nibble(value, nibble[a][i]);
        for (int i = 0; i < 6; i++)  value = crc8_nibble(value, nibble[a][i]);
        if (c.ctrl & CORRUPT) value = ~value;
        crc = value;
        return (m == 6) ? crc >> 4 : crc & 15;
      end
      8:  return (c.ctrl & EN_MST) ? int'(c.value[23:20]) : received;
      9:  return (c.ctrl & EN_MST) ? int'(c.value[19:16]) : received;
      10: return (c.ctrl & EN_RS)  ? int'(c.value[24]) : received;
      14: return (c.ctrl & EN_SQ)  ? int'(c.value[7:4]) : received;
      15: return (c.ctrl & EN_SQ)  ? int'(c.value[3:0]) : received;
      default: return received;
    endcase
  endfunction

  function automatic bit h4_check(int a, byte unsigned received, byte unsigned value);
    int     m = received & 15;
    int     field_in = received >> 4;
    bit     consecutive = h4_run[a] > 0 && m == (h4_last[a] + 1) % 16;
    bit [1:0] keep = 2'b00;
    bit     ok = 1'b1;

    if (value[3:0] != 4'(m)) begin
      au4_error(a, $sformatf("H4 %02h carries MFI-1 %0d, received %0d", value, value[3:0], m));
      ok = 1'b0;
    end

    if (!consecutive) begin
      h4_run[a]    = 0;
      packet_ok[a] = 1'b0;
    end
    h4_run[a]++;
    h4_last[a] = m;
    chk_last_mfi1[PORT][a] = m;

    if (m == 8) begin
      packet_ok[a] = 1'b1;
      load_copy(a);
    end
    if (m == 0) begin
      mfi2_ok[a]   = h4_run[a] >= 17;
      mfi2_prev[a] = recv_last[a];
      recv_high[a] = field_in;
    end
    if (m == 1 && !consecutive) mfi2_ok[a] = 1'b0;

    for (int c = 0; c < 2; c++)
      if (live[a][c]) begin
        int expected = h4_field(a, copy[a][c], m, field_in);
        if (expected == int'(value[7:4])) keep[c] = 1'b1;
      end
    if (keep == 2'b00) begin
      au4_error(a, $sformatf("H4 %02h at MFI-1 %0d, expected field %0h (received %02h)",
                             value, m, h4_field(a, copy[a][0], m, field_in), received));
      ok = 1'b0;
    end else begin
      live[a] = keep;
    end
    if ((m == 6 || m == 7) && packet_ok[a]) chk_crc_checked[PORT]++;

    nibble[a][m] = value[7:4];
    if (m == 1 && consecutive) recv_last[a] = recv_high[a] * 16 + field_in;
    chk_h4_checked[PORT]++;
    return ok;
  endfunction

  // ==========================================================================
  // VC-4 bytes
  // ==========================================================================
  function automatic bit overhead_check(int a, int idx, int exp_phase, byte unsigned value);
    byte unsigned expected = hist_byte[PORT][a][idx & HIST_MASK];
    bit           ok = 1'b1;

    if (exp_phase != (last_phase[a] + 1) % VC4_BYTES) begin
      bip_whole[a] = 1'b0;
      h4_run[a]    = 0;
      packet_ok[a] = 1'b0;
    end
    last_phase[a] = exp_phase;

    if (exp_phase == 0) begin
      bip_last[a]    = bip[a];
      bip_last_ok[a] = bip_whole[a];
      bip[a]         = 8'h00;
      bip_whole[a]   = 1'b1;
    end

    if (exp_phase == B3_PHASE) begin
      if (bip_last_ok[a] && !b3_skip[a]) begin
        chk_b3_checked[PORT]++;
        if (value != bip_last[a]) begin
          au4_error(a, $sformatf("B3 %02h, expected %02h", value, bip_last[a]));
          ok = 1'b0;
        end
      end
      b3_skip[a] = 1'b0;
    end else if (exp_phase == H4_PHASE && (hist_info[PORT][a][idx & HIST_MASK] & FLAG_STRAY) != 0) begin
      // A stray byte at the H4 position only keeps its MFI-1 bits, and it
      // breaks the packet, whose CRC-8 is then not judged.
      h4_run[a]    = 0;
      packet_ok[a] = 1'b0;
      if (value[3:0] != expected[3:0]) begin
        au4_error(a, $sformatf("stray H4 %02h at write count %0d keeps no MFI-1 of %02h", value, idx, expected));
        ok = 1'b0;
      end
    end else if (exp_phase == H4_PHASE) begin
      ok = h4_check(a, expected, value);
    end else if (value != expected) begin
      au4_error(a, $sformatf("byte %02h at phase %0d of write count %0d, expected %02h",
                             value, exp_phase, idx, expected));
      ok = 1'b0;
    end

    bip[a] = bip[a] ^ value;
    return ok;
  endfunction

  // Valid bytes end here, stuff and then AU-AIS follow
  function automatic void begin_drain(int a, int idx);
    state[a]       = AU_DRAIN;
    floor_idx[a]   = idx;
    no_resend[a]   = 1'b1;
    from_outage[a] = 1'b1;
  endfunction

  function automatic bit track(int a, byte unsigned value);
    int idx = next_idx[a];
    int info;
    int exp_phase;
    bit ok;

    if (idx >= hist_count[PORT][a]) begin
      if (value == 8'h00) begin
        begin_drain(a, idx);
        return 1'b1;
      end
      au4_error(a, $sformatf("byte %02h sent beyond the write count %0d", value, idx));
      state[a] = AU_LOST;
      return 1'b0;
    end

    info = hist_info[PORT][a][idx & HIST_MASK];
    if ((info & FLAG_RESUME) != 0 && idx != acq_idx[a]) begin
      if (value == 8'h00) begin
        begin_drain(a, idx);
        return 1'b1;
      end
      au4_error(a, $sformatf("byte %02h sent across the interruption at write count %0d", value, idx));
      state[a] = AU_LOST;
      return 1'b0;
    end

    // A realignment reached before the third pointer row after a new data
    // flag would be announced inside the hold, so the stream ends there.
    if ((info & FLAG_REALIGN) != 0 && idx != acq_idx[a] && idx != realign_done[a] && state[a] == AU_TRACK) begin
      if (since_ndf[a] < 3) begin
        if (value == 8'h00 && hist_byte[PORT][a][idx & HIST_MASK] != 8'h00) begin
          begin_drain(a, idx);
          hold_drain[a]  = 1'b1;
          drain_entry[a] = idx;
          return 1'b1;
        end
        au4_error(a, $sformatf("pointer hold rule 3: realignment at write count %0d reached %0d frame(s) after a new data flag sent on as valid bytes, stuff bytes then AU-AIS expected",
                               idx, since_ndf[a]));
      end
      state[a]        = AU_REALIGN;
      realign_done[a] = idx;
    end

    // A word that reached the SRAM too late to be fetched ends the valid
    // bytes at its boundary, which needs the fill below 9 bytes at the read
    // side. The pins see the fill higher by the receive and transmit latency.
    if (value == 8'h00 && idx % 8 == 0 && hist_count[PORT][a] - idx <= LATE_FILL &&
        hist_byte[PORT][a][idx & HIST_MASK] != 8'h00) begin
      chk_late_words[PORT]++;
      if (hist_count[PORT][a] - idx > chk_late_fill[PORT]) chk_late_fill[PORT] = hist_count[PORT][a] - idx;
      begin_drain(a, idx);
      return 1'b1;
    end

    exp_phase = info & PHASE_MASK;
    if (state[a] == AU_TRACK && exp_phase != phase[a]) begin
      au4_error(a, $sformatf("byte of phase %0d sent at pointer phase %0d (pointer %0d)",
                             exp_phase, phase[a], frame_ptr[a]));
      state[a] = AU_LOST;
      return 1'b0;
    end

    // Between a realigned byte and its new data flag the overhead positions of
    // either alignment are undefined.
    if (state[a] == AU_REALIGN && (exp_phase % ROW_BYTES == 0 || phase[a] % ROW_BYTES == 0)) begin
      last_phase[a] = -1;
      ok = 1'b1;
    end else begin
      ok = overhead_check(a, idx, exp_phase, value);
    end

    // An outage stops the write count, so bytes sent after it are not held to the delay.
    if (since_acq[a] >= 4 && src_dut_state[PORT][a] == DUT_NORM && idx >= hist_resume[PORT][a]) begin
      int deviation = hist_count[PORT][a] - 1 - idx - delay[a];
      chk_settled[PORT][a] = 1;
      if (deviation < chk_delay_low[PORT])  chk_delay_low[PORT]  = deviation;
      if (deviation > chk_delay_high[PORT]) chk_delay_high[PORT] = deviation;
      if (deviation > TOLERANCE || deviation < -TOLERANCE) begin
        au4_error(a, $sformatf("delay %0d bytes against a set delay of %0d", deviation + delay[a], delay[a]));
        ok = 1'b0;
        state[a] = AU_LOST;
      end
    end

    if (!ok && state[a] != AU_LOST) state[a] = AU_LOST;
    next_idx[a] = idx + 1;
    if (idx > max_sent[a]) max_sent[a] = idx;
    chk_bytes_checked[PORT]++;
    return ok;
  endfunction

  function automatic void restart_inside(int a);
    state[a]       = AU_AIS;
    gkind[a]       = G_AIS;
    active_ok[a]   = 1'b0;
    from_outage[a] = 1'b1;
    no_resend[a]   = 1'b1;
    if (chk_floor[PORT][a] > floor_idx[a]) floor_idx[a] = chk_floor[PORT][a];
    chk_out_ptr[PORT][a] = -1;
  endfunction

  function automatic bit vc4_byte(int a, byte unsigned value);
    bit ok = 1'b1;

    if (first_byte[a]) begin
      int expected_phase = pointer_phase(frame_ptr[a]);
      first_byte[a] = 1'b0;
      if (gkind[a] == G_NDF) begin
        phase[a] = expected_phase;
        if (state[a] == AU_ACQUIRE) acquire(a, value);
      end else if (state[a] != AU_TRACK) begin
        phase[a] = expected_phase;
      end else if (phase[a] != expected_phase) begin
        au4_error(a, $sformatf("pointer %0d puts the frame's first byte at phase %0d, the stream is at %0d",
                               frame_ptr[a], expected_phase, phase[a]));
        state[a] = AU_LOST;
        phase[a] = expected_phase;
      end
    end

    // A queue overflow restarts the AU-4 at once, so its AU-AIS can begin
    // inside a frame. Bytes at B3 and H4 are left to the checks below.
    if (value == 8'hFF && restart_allowed(a) && (state[a] == AU_TRACK || state[a] == AU_REALIGN) &&
        next_idx[a] < hist_count[PORT][a] && hist_byte[PORT][a][next_idx[a] & HIST_MASK] != 8'hFF &&
        !((hist_info[PORT][a][next_idx[a] & HIST_MASK] & PHASE_MASK) inside {B3_PHASE, H4_PHASE})) begin
      restart_inside(a);
      return 1'b1;
    end

    case (state[a])
      AU_TRACK, AU_REALIGN: ok = track(a, value);
      AU_DRAIN:             ok = (value == 8'h00);
      AU_LOST: begin
        if (phase[a] == 0) relock(a, value);
        if (state[a] == AU_TRACK) ok = track(a, value);
        else ok = 1'b0;
      end
      default: ok = 1'b0;
    endcase
    if (state[a] == AU_DRAIN && value != 8'h00) begin
      au4_error(a, $sformatf("byte %02h sent while the region is empty", value));
      ok = 1'b0;
    end

    phase[a] = (phase[a] == VC4_BYTES - 1) ? 0 : phase[a] + 1;
    return ok;
  endfunction

  // ==========================================================================
  // Bytes of a framed word
  // ==========================================================================
  function automatic bit check_byte(int a, int row, int column, byte unsigned value);
    int position;
    bit ok = 1'b1;

    if (column < 9) begin
      if (row != 3) begin
        if (value != 8'h00) begin
          au4_error(a, $sformatf("section overhead byte row %0d column %0d is %02h", row, column, value));
          return 1'b0;
        end
        return 1'b1;
      end
      if (column < 6) begin
        prow[a][column] = value;
        if (column == 5) decide(a);
        return 1'b1;
      end
      case (gkind[a])
        G_AIS: ok = (value == 8'hFF);
        G_DEC: ok = vc4_byte(a, value);
        default: ok = (value == 8'h00);
      endcase
      if (!ok && gkind[a] != G_DEC) au4_error(a, $sformatf("H3 byte %02h", value));
      return ok;
    end

    position = (row >= 3) ? (row - 3) * ROW_BYTES + column - 9 : (row + 6) * ROW_BYTES + column - 9;
    if (row == 2 && column == 9 && jump_possible(a)) hold_row(a);
    case (gkind[a])
      G_AIS: begin
        if (value != 8'hFF) begin
          au4_error(a, $sformatf("byte %02h in an AU-AIS payload", value));
          ok = 1'b0;
        end
      end
      G_INC: begin
        if (position < 3) begin
          if (value != 8'h00) begin
            au4_error(a, $sformatf("increment stuff byte %02h", value));
            ok = 1'b0;
          end
        end else begin
          ok = vc4_byte(a, value);
        end
      end
      default: ok = vc4_byte(a, value);
    endcase
    return ok;
  endfunction

  // ==========================================================================
  // Frame start and end
  // ==========================================================================
  function automatic void end_frame();
    bit all_settled = 1'b1;
    for (int i = 0; i < STATUS_COUNT; i++)
      if (frame_seen[i] > 0) begin
        chk_seen[PORT][i]        += frame_seen[i];
        chk_seen_frames[PORT][i] += 1;
        frame_seen[i] = 0;
      end
    if (measuring) begin
      chk_good_bytes[PORT] += frame_good;
      chk_measured_frames[PORT]++;
    end
    frame_good = 0;
    chk_frames[PORT]++;
    frame_count++;

    for (int a = 0; a < AU4S; a++)
      if (cfg_size[PORT][a] >= 4 && (state[a] != AU_TRACK || since_acq[a] < 4)) all_settled = 1'b0;
    measuring = chk_measure[PORT] && chk_mode[PORT] == CHK_FRAMED && all_settled;
  endfunction

  // ==========================================================================
  // Transmit bus
  // ==========================================================================
  always @(negedge tx_clk) begin
    bit [31:0] data;
    int        row;
    int        c;
    data = tx_data;
    row  = word_index / ROW_WORDS;
    c    = word_index % ROW_WORDS;
    if (trace_words > 0 && (row == 3 && c < 16 || c >= 36 && c < 40 || c > 1076)) begin
      $display("TRACE port %0d frame %0d row %0d word %0d: %08h", PORT, frame_count, row, c, data);
      trace_words--;
    end

    if (bench_live && tx_gate_opened[PORT] && ^{data, tx_par} !== 1'b1)
      bench_error($sformatf("port %0d: transmit parity error on word %08h", PORT, data));

    // Waiting entered inside a frame leaves the rest of that frame idle
    if (chk_mode[PORT] == CHK_WAIT && last_mode != CHK_WAIT && word_index != 0) begin
      wait_idle  = 1'b1;
      wait_ais   = 1'b0;
      idle_frame = 1'b1;
    end
    last_mode = chk_mode[PORT];

    case (chk_mode[PORT])
      CHK_WAIT: if (bench_live && tx_gate_opened[PORT]) begin
        if (word_index == 0) begin
          wait_idle  = 1'b1;
          wait_ais   = 1'b1;
          idle_frame = 1'b0;
          for (int a = 0; a < AU4S; a++) wait_early[a] = 1'b0;
        end
        if (row < 3) begin
          for (int l = 0; l < 4; l++) begin
            byte unsigned v;
            v = data[8*l +: 8];
            if (c < 36) begin
              if (v != 8'h00) begin
                wait_idle = 1'b0;
                wait_ais  = 1'b0;
              end
            end else if (row == 2) begin
              if (v != 8'h00) wait_idle = 1'b0;
              if (v != 8'hFF && v != 8'h00) wait_early[4 * (c % 4) + l] = 1'b1;
            end else begin
              if (v != 8'h00) wait_idle = 1'b0;
              if (v != 8'hFF && v != 8'h00) wait_ais = 1'b0;
            end
          end
        end else if (word_index == 3 * ROW_WORDS && data != 0 && !idle_frame) begin
          if (!wait_ais)
            bench_error($sformatf("port %0d: first frame after a transmit restart carries data before its pointer row", PORT));
          chk_mode[PORT] = CHK_FRAMED;
          start_framing();
          frame_good = 0;
        end else begin
          if (word_index == 3 * ROW_WORDS) begin
            idle_frame = 1'b1;
            if (!wait_idle)
              bench_error($sformatf("port %0d: idle frame carries data before its pointer row", PORT));
          end
          if (data != 0 || tx_par !== 1'b1)
            bench_error($sformatf("port %0d: word %08h sent while the transmit direction waits", PORT, data));
        end
      end
      default: ;
    endcase

    if (chk_mode[PORT] == CHK_FRAMED) begin
      if (row == 3 && c == 0 && data == 0) begin
        bench_error($sformatf("port %0d: transmit direction stopped sending frames", PORT));
        chk_mode[PORT] = CHK_WAIT;
        wait_idle  = 1'b1;
        wait_ais   = 1'b0;
        idle_frame = 1'b1;
      end else begin
        for (int l = 0; l < 4; l++)
          frame_good += int'(check_byte(4 * (c % 4) + l, row, c / 4, data[8*l +: 8]));
      end
    end

    if (word_index == FRAME_WORDS - 1) end_frame();
    for (int a = 0; a < AU4S; a++) chk_state[PORT][a] = state[a];

    // Frame sync, sampled on the next rising edge with word 0 three edges later
    word_index = (word_index == FRAME_WORDS - 1) ? 0 : word_index + 1;
    chk_word[PORT] = word_index;
    if (chk_fsync_shift[PORT] > 0 && word_index == FRAME_WORDS - 3 - chk_fsync_shift[PORT]) begin
      tx_fsync <= 1'b1;
      word_index = FRAME_WORDS - 3;
      chk_word[PORT] = word_index;
      chk_fsync_shift[PORT] = 0;
      fsync_frames++;
    end else if (word_index == FRAME_WORDS - 3) begin
      fsync_frames++;
      tx_fsync <= chk_fsync_on[PORT] && (chk_fsync_skip[PORT] <= 1 || fsync_frames % chk_fsync_skip[PORT] == 0);
    end else begin
      tx_fsync <= 1'b0;
    end
  end

endmodule

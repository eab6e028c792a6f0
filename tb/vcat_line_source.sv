// ============================================================================
// vcat_line_source.sv : STM-16 source of one receive port
// ============================================================================
module vcat_line_source
  import vcat_tb_pkg::*;
#(
  parameter int PORT = 0
)(
  input  logic        rx_clk,
  output logic [31:0] rx_data,
  output logic        rx_sof,
  output logic        rx_par
);
  timeunit 1ns;
  timeprecision 1ps;

  // Frame kinds sent
  localparam int K_NORMAL  = 0;
  localparam int K_INC     = 1;
  localparam int K_DEC     = 2;
  localparam int K_NDF     = 3;
  localparam int K_AIS     = 4;
  localparam int K_INVALID = 5;
  localparam int K_NEW     = 6;

  // What the design writes of the frame
  localparam int W_NONE = 0;
  localparam int W_ALL  = 1;
  localparam int W_INC  = 2;
  localparam int W_DEC  = 3;

  // Pointer classes
  localparam int C_AIS     = 0;
  localparam int C_NDF     = 1;
  localparam int C_NORMAL  = 2;
  localparam int C_INVALID = 3;

  int row;
  int word;
  int parity_gap;

  // Stream sent, per AU-4
  int           kind      [AU4S];
  int           ptr       [AU4S];
  bit [9:0]     field     [AU4S];
  bit [3:0]     flag_bits [AU4S];
  int           phase     [AU4S];
  int           vc4_count [AU4S];
  int           gen_count [AU4S];
  int           byte_phase [AU4S];
  byte unsigned bip       [AU4S];
  byte unsigned bip_prev  [AU4S];
  int           mfi1      [AU4S];
  int           mfi2      [AU4S];
  int           packet    [AU4S];
  byte unsigned crc       [AU4S];

  // Model of the design's pointer interpreter and write side
  int dut_state  [AU4S];
  int dut_ptr    [AU4S];
  int dut_mode   [AU4S];
  int dut_phase  [AU4S];
  int count_ais  [AU4S];
  int count_bad  [AU4S];
  int count_same [AU4S];
  int last_value [AU4S];
  int next_flag  [AU4S];
  int entry      [AU4S][2];
  int entries    [AU4S];

  int frame_events [STATUS_COUNT];
  bit debug_source;
  bit sof_moved;

  // ==========================================================================
  // Start values
  // ==========================================================================
  initial begin
    rx_data    = '0;
    rx_sof     = 1'b0;
    rx_par     = 1'b1;
    debug_source = $test$plusargs("debug_source");
    row        = 0;
    word       = 0;
    parity_gap = 0;
    for (int a = 0; a < AU4S; a++) begin
      ptr[a]       = (17 + 47 * a + 101 * PORT) % 783;
      if (ptr[a] % 87 == 0) ptr[a] = ptr[a] + 1;
      kind[a]      = K_NORMAL;
      field[a]     = 10'(ptr[a]);
      flag_bits[a] = 4'b0110;
      phase[a]     = mod_vc4(pointer_phase(ptr[a]) - 3 * ROW_BYTES);
      mfi1[a]      = (12 + a % 4) % 16;
      mfi2[a]      = (PORT * 64 + a * 13) % 256;
      packet[a]    = a;
      crc[a]       = 8'h00;
      vc4_count[a] = 0;
      gen_count[a] = 0;
      bip[a]       = 8'h00;
      bip_prev[a]  = 8'h00;
      src_ptr[PORT][a] = ptr[a];
    end
    model_reset();
  end

  function automatic void model_reset();
    for (int a = 0; a < AU4S; a++) begin
      hist_count[PORT][a]  = 0;
      hist_resume[PORT][a] = 0;
      entries[a]           = 0;
    end
    sof_moved = 1'b0;
    receive_reset();
  endfunction

  function automatic void clear_counts(int a);
    count_ais[a]  = 0;
    count_bad[a]  = 0;
    count_same[a] = 0;
  endfunction

  // A receive reset ends every write stream and leaves the interpreters in LOP.
  function automatic void receive_reset();
    for (int a = 0; a < AU4S; a++) begin
      if (dut_state[a] == DUT_NORM) stream_stop(a);
      dut_state[a]  = DUT_LOP;
      dut_mode[a]   = W_NONE;
      next_flag[a]  = 0;
      clear_counts(a);
      src_dut_state[PORT][a] = DUT_LOP;
    end
    src_aligned[PORT] = 1'b0;
  endfunction

  // ==========================================================================
  // Write side model
  // ==========================================================================
  // The open word is dropped, and a queue entry made inside it or on its
  // boundary goes with it
  function automatic void stream_stop(int a);
    int kept = 0;
    hist_count[PORT][a] = hist_count[PORT][a] & ~7;
    for (int i = 0; i < entries[a]; i++)
      if (entry[a][i] < hist_count[PORT][a]) begin
        entry[a][kept] = entry[a][i];
        kept++;
      end
    entries[a] = kept;
  endfunction

  function automatic void queue_entry(int a);
    int n     = hist_count[PORT][a];
    int limit = 8 * cfg_size[PORT][a];
    int kept  = 0;
    int keep  [2];
    for (int i = 0; i < entries[a]; i++)
      if (n - entry[a][i] < limit) begin
        keep[kept] = entry[a][i];
        kept++;
      end
    if (kept == 2) begin
      src_overflow[PORT][a]++;
      chk_floor[PORT][a] = n - 8;
      entries[a] = 0;
      note($sformatf("port %0d AU-4 %0d: realignment queue overflow expected", PORT, a));
    end else begin
      for (int i = 0; i < kept; i++) entry[a][i] = keep[i];
      entry[a][kept] = n;
      entries[a] = kept + 1;
    end
  endfunction

  function automatic void start_stream(int a, int flag);
    dut_phase[a] = pointer_phase(dut_ptr[a]);
    next_flag[a] = flag;
    if (flag == FLAG_RESUME) hist_resume[PORT][a] = hist_count[PORT][a];
    queue_entry(a);
  endfunction

  function automatic void record(int a, byte unsigned value);
    int n = hist_count[PORT][a];
    hist_byte[PORT][a][n & HIST_MASK] = value;
    hist_info[PORT][a][n & HIST_MASK] = 16'(dut_phase[a] | next_flag[a] |
                                            ((byte_phase[a] != dut_phase[a]) ? FLAG_STRAY : 0));
    next_flag[a] = 0;
    hist_count[PORT][a] = n + 1;
    dut_phase[a] = (dut_phase[a] == VC4_BYTES - 1) ? 0 : dut_phase[a] + 1;
  endfunction

  // ==========================================================================
  // Pointer interpreter model
  // ==========================================================================
  function automatic bit differs_in(bit [9:0] a_value, bit [9:0] b_value, bit [9:0] mask, int least);
    return $countones((a_value ^ b_value) & mask) >= least;
  endfunction

  function automatic void event_seen(int index);
    frame_events[index]++;
  endfunction

  // Counts run over consecutive frames. In NORM, invalid and new pointers count
  // together towards LOP and a run of one new value towards its acceptance.
  function automatic void interpret(int a, int cls, int value);
    bit [9:0] v = 10'(value);
    bit [9:0] p = 10'(dut_ptr[a]);
    bit       inc = differs_in(v, p, I_BITS, 3) && !differs_in(v, p, D_BITS, 3);
    bit       dec = differs_in(v, p, D_BITS, 3) && !differs_in(v, p, I_BITS, 3);

    if (cls == C_NORMAL && value > 782 && !(dut_state[a] == DUT_NORM && (inc || dec))) cls = C_INVALID;
    dut_mode[a] = W_NONE;

    case (dut_state[a])
      DUT_NORM: begin
        case (cls)
          C_NORMAL: begin
            if (value == dut_ptr[a]) begin
              clear_counts(a);
              dut_mode[a] = W_ALL;
            end else if (inc) begin
              clear_counts(a);
              dut_ptr[a]  = (dut_ptr[a] + 1) % 783;
              dut_mode[a] = W_INC;
              event_seen(ST_RX_INC);
            end else if (dec) begin
              clear_counts(a);
              dut_ptr[a]  = (dut_ptr[a] + 782) % 783;
              dut_mode[a] = W_DEC;
              event_seen(ST_RX_DEC);
            end else begin
              count_ais[a] = 0;
              count_bad[a]++;
              count_same[a] = (count_same[a] > 0 && value == last_value[a]) ? count_same[a] + 1 : 1;
              last_value[a] = value;
              if (count_same[a] >= 3) begin
                clear_counts(a);
                dut_ptr[a]  = value;
                dut_mode[a] = W_ALL;
                start_stream(a, FLAG_REALIGN);
              end else if (count_bad[a] >= 8) begin
                enter_lop(a);
              end else begin
                dut_mode[a] = W_ALL;
              end
            end
          end
          C_NDF: begin
            clear_counts(a);
            dut_ptr[a]  = value;
            dut_mode[a] = W_ALL;
            start_stream(a, FLAG_REALIGN);
            event_seen(ST_RX_NDF);
          end
          C_AIS: begin
            count_bad[a]  = 0;
            count_same[a] = 0;
            count_ais[a]++;
            if (count_ais[a] >= 3) begin
              stream_stop(a);
              dut_state[a] = DUT_AIS;
              clear_counts(a);
              event_seen(ST_RX_AIS);
            end else begin
              dut_mode[a] = W_ALL;
            end
          end
          default: begin
            count_ais[a]  = 0;
            count_same[a] = 0;
            count_bad[a]++;
            if (count_bad[a] >= 8) enter_lop(a);
            else dut_mode[a] = W_ALL;
          end
        endcase
      end

      DUT_AIS: begin
        case (cls)
          C_NDF: resume(a, value, 1'b1);
          C_NORMAL: begin
            count_bad[a]  = 0;
            count_same[a] = (count_same[a] > 0 && value == last_value[a]) ? count_same[a] + 1 : 1;
            last_value[a] = value;
            if (count_same[a] >= 3) resume(a, value, 1'b0);
          end
          C_INVALID: begin
            count_same[a] = 0;
            count_bad[a]++;
            if (count_bad[a] >= 8) begin
              dut_state[a] = DUT_LOP;
              clear_counts(a);
              event_seen(ST_RX_LOP);
            end
          end
          default: clear_counts(a);
        endcase
      end

      default: begin
        case (cls)
          C_NORMAL: begin
            count_ais[a]  = 0;
            count_same[a] = (count_same[a] > 0 && value == last_value[a]) ? count_same[a] + 1 : 1;
            last_value[a] = value;
            if (count_same[a] >= 3) resume(a, value, 1'b1);
          end
          C_AIS: begin
            count_same[a] = 0;
            count_ais[a]++;
            if (count_ais[a] >= 3) begin
              dut_state[a] = DUT_AIS;
              clear_counts(a);
              event_seen(ST_RX_AIS);
            end
          end
          default: clear_counts(a);
        endcase
      end
    endcase

    if (debug_source && a == 0)
      note($sformatf("source %0d AU-4 0: class %0d value %0d, model state %0d pointer %0d, write count %0d",
                     PORT, cls, value, dut_state[a], dut_ptr[a], hist_count[PORT][a]));
    src_dut_state[PORT][a] = dut_state[a];
    src_dut_ptr[PORT][a]   = dut_ptr[a];
  endfunction

  function automatic void enter_lop(int a);
    stream_stop(a);
    dut_state[a] = DUT_LOP;
    clear_counts(a);
    event_seen(ST_RX_LOP);
  endfunction

  // A pointer taken from AIS by its new data flag, or from LOP, is a new data event.
  function automatic void resume(int a, int value, bit counted);
    clear_counts(a);
    dut_state[a] = DUT_NORM;
    dut_ptr[a]   = value;
    dut_mode[a]  = W_ALL;
    start_stream(a, FLAG_RESUME);
    if (counted) event_seen(ST_RX_NDF);
  endfunction

  // ==========================================================================
  // Pointer row
  // ==========================================================================
  function automatic void pointer_row();
    for (int i = 0; i < STATUS_COUNT; i++) frame_events[i] = 0;

    for (int a = 0; a < AU4S; a++) begin
      int cmd   = src_cmd[PORT][a];
      int value = src_cmd_value[PORT][a];
      int k;
      src_cmd[PORT][a] = CMD_NONE;

      if (src_hold[PORT][a] == HOLD_AIS)          k = K_AIS;
      else if (src_hold[PORT][a] == HOLD_INVALID) k = K_INVALID;
      else if (cmd == CMD_NDF)                    k = K_NDF;
      else if (cmd == CMD_NEW && phase[a] >= 0)   k = K_NEW;
      else if (phase[a] < 0)                      k = K_NORMAL;
      else if (cmd == CMD_INC)                    k = K_INC;
      else if (cmd == CMD_DEC)                    k = K_DEC;
      else                                        k = K_NORMAL;

      if (k != K_AIS && k != K_NDF && k != K_NEW && phase[a] >= 0 && phase[a] != pointer_phase(ptr[a]))
        bench_error($sformatf("source %0d AU-4 %0d: stream phase %0d does not match pointer %0d",
                              PORT, a, phase[a], ptr[a]));

      flag_bits[a] = 4'b0110;
      case (k)
        K_NORMAL: begin
          if (phase[a] < 0) phase[a] = pointer_phase(ptr[a]);
          field[a] = 10'(ptr[a]);
        end
        K_INVALID: begin
          if (phase[a] < 0) phase[a] = pointer_phase(ptr[a]);
          field[a]     = 10'(ptr[a]);
          flag_bits[a] = 4'b0000;
        end
        K_INC: begin
          field[a] = 10'(ptr[a]) ^ I_BITS;
          ptr[a]   = (ptr[a] + 1) % 783;
        end
        K_DEC: begin
          field[a] = 10'(ptr[a]) ^ D_BITS;
          ptr[a]   = (ptr[a] + 782) % 783;
        end
        K_NDF: begin
          ptr[a]       = value;
          field[a]     = 10'(value);
          flag_bits[a] = 4'b1001;
          phase[a]     = pointer_phase(value);
        end

        // A new pointer without the flag moves the stream at once, and the
        // design follows only after three equal pointers.
        K_NEW: begin
          ptr[a]   = value;
          field[a] = 10'(value);
          phase[a] = pointer_phase(value);
        end
        default: phase[a] = -1;
      endcase
      kind[a] = k;
      src_ptr[PORT][a] = ptr[a];

      if (src_aligned[PORT]) begin
        case (k)
          K_AIS:     interpret(a, C_AIS, 0);
          K_NDF:     interpret(a, C_NDF, value);
          K_INVALID: interpret(a, C_INVALID, 0);
          default:   interpret(a, C_NORMAL, int'(field[a]));
        endcase
      end
    end

    for (int i = 0; i < STATUS_COUNT; i++)
      if (frame_events[i] > 0) begin
        exp_rx_min[PORT][i] += 1;
        exp_rx_max[PORT][i] += frame_events[i];
      end
  endfunction

  // ==========================================================================
  // VC-4 bytes
  // ==========================================================================
  function automatic byte unsigned h4_byte(int a);
    int           m = mfi1[a];
    bit [3:0]     f;
    bit [7:0]     mst = 8'(packet[a] * 37 + a * 11 + PORT);
    if (m == 8) begin
      packet[a]++;
      crc[a] = 8'h00;
      mst    = 8'(packet[a] * 37 + a * 11 + PORT);
    end
    case (m)
      0:       f = 4'(mfi2[a] >> 4);
      1:       f = 4'(mfi2[a]);
      2:       f = 4'(packet[a] + a);
      3:       f = {3'b000, 1'(packet[a] + a)};
      6:       f = crc[a][7:4];
      7:       f = crc[a][3:0];
      8:       f = mst[7:4];
      9:       f = mst[3:0];
      10:      f = {3'b000, 1'(packet[a] + PORT)};
      14:      f = 4'((PORT * 16 + a) >> 4);
      15:      f = 4'(PORT * 16 + a);
      default: f = 4'(a + m + 3);
    endcase
    if (m != 6 && m != 7) crc[a] = crc8_nibble(crc[a], f);
    mfi1[a] = (m + 1) % 16;
    if (mfi1[a] == 0) mfi2[a] = (mfi2[a] + 1) % 256;
    return {f, 4'(m)};
  endfunction

  function automatic byte unsigned vc4_byte(int a);
    int           p = phase[a];
    byte unsigned v;
    byte_phase[a] = p;
    if (p == 0) begin
      bip_prev[a] = bip[a];
      bip[a]      = 8'h00;
      vc4_count[a]++;
      v = 8'(1 + vc4_count[a] % 254);
    end else if (p == B3_PHASE) begin
      v = bip_prev[a] ^ (src_b3_corrupt[PORT][a] ? 8'h41 : 8'h00);
    end else if (p == 2 * ROW_BYTES) begin
      v = 8'h13;
    end else if (p == H4_PHASE) begin
      v = h4_byte(a);
    end else begin
      v = payload_value(PORT, a, gen_count[a]);
      gen_count[a]++;
    end
    bip[a]   = bip[a] ^ v;
    phase[a] = (p == VC4_BYTES - 1) ? 0 : p + 1;
    return v;
  endfunction

  function automatic bit writes(int a, int position);
    case (dut_mode[a])
      W_ALL, W_DEC: return 1'b1;
      W_INC:        return position >= 3;
      default:      return 1'b0;
    endcase
  endfunction

  function automatic byte unsigned next_byte(int a, int column);
    byte unsigned v;
    int           position;

    // Section overhead and pointer row
    if (column < 9) begin
      if (row != 3) return (row == 0 && column < 3) ? 8'hF6 : (row == 0 && column < 6) ? 8'h28 : 8'(column + 16 * row + 1);
      if (kind[a] == K_AIS) return 8'hFF;
      case (column)
        0:       return {flag_bits[a], 2'b10, field[a][9:8]};
        1, 2:    return 8'h9B;
        3:       return field[a][7:0];
        4, 5:    return 8'hFF;
        default: begin
          byte_phase[a] = -1;
          v = (kind[a] == K_DEC) ? vc4_byte(a) : 8'h00;
          if (dut_mode[a] == W_DEC) record(a, v);
          return v;
        end
      endcase
    end

    // Payload area
    position = (row >= 3) ? (row - 3) * ROW_BYTES + column - 9 : (row + 6) * ROW_BYTES + column - 9;
    byte_phase[a] = -1;
    if (kind[a] == K_AIS)                       v = 8'hFF;
    else if (kind[a] == K_INC && position < 3) v = 8'h3C;
    else                                        v = vc4_byte(a);
    if (writes(a, position)) record(a, v);
    return v;
  endfunction

  // ==========================================================================
  // Bus
  // ==========================================================================
  always @(negedge rx_clk) begin
    bit [31:0] data;
    bit        sof;
    bit        misplaced;

    if (src_core_reset[PORT]) begin
      src_core_reset[PORT] = 1'b0;
      model_reset();
    end
    if (src_rx_outage[PORT]) begin
      src_rx_outage[PORT] = 1'b0;
      receive_reset();
    end

    // A misplaced frame start is a frame error taken as word 0 at once, so
    // the word that carries it is not written. The true frame start that
    // follows is then misplaced too, and the engine aligns on it.
    misplaced = (src_move_sof[PORT] == row * ROW_WORDS + word);
    if (misplaced) begin
      src_move_sof[PORT] = -1;
      src_frame_errors[PORT]++;
      receive_reset();
      sof_moved = 1'b1;
    end

    if (row == 0 && word == 0) begin
      src_frame[PORT]++;

      // A missing frame start is a frame error, handled as a receive reset.
      if (src_drop_sof[PORT]) begin
        src_frame_errors[PORT]++;
        receive_reset();
        src_align_armed[PORT] = 1'b1;
      end else if (sof_moved) begin
        sof_moved = 1'b0;
        src_frame_errors[PORT]++;
        receive_reset();
        src_aligned[PORT] = 1'b1;
        src_align_armed[PORT] = 1'b0;
      end else if (src_align_armed[PORT]) begin
        src_align_armed[PORT] = 1'b0;
        src_aligned[PORT]     = 1'b1;
        if (debug_source) note($sformatf("source %0d: receive engine aligns on frame %0d", PORT, src_frame[PORT]));
      end
    end
    if (row == 3 && word == 0) pointer_row();

    for (int l = 0; l < 4; l++)
      data[8*l +: 8] = next_byte(4 * (word % 4) + l, word / 4);
    sof = (row == 0 && word == 0) || misplaced;
    if (sof && src_drop_sof[PORT]) begin
      src_drop_sof[PORT] = 1'b0;
      sof = 1'b0;
    end

    rx_data <= data;
    rx_sof  <= sof;
    if (src_parity_errors[PORT] > 0 && parity_gap == 0) begin
      rx_par <= (^data) ^ sof;
      src_parity_errors[PORT]--;
      src_parity_sent[PORT]++;
      parity_gap = 7;
    end else begin
      rx_par <= ~((^data) ^ sof);
      if (parity_gap > 0) parity_gap--;
    end

    src_word[PORT] = row * ROW_WORDS + word;
    word++;
    if (word == ROW_WORDS) begin
      word = 0;
      row  = (row == 8) ? 0 : row + 1;
    end
  end

endmodule

`timescale 1ns/1ps

module link_partner
  import brezice_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   lane_count,
  input  logic [2:0]   max_rate,
  input  logic [2:0]   slot_base,
  input  logic [55:0]  gap_phase,
  input  logic [15:0]  skp_interval,
  input  logic         skp_odd,
  input  logic         auto_start,
  input  logic         recover,
  input  logic [1:0]   direct_ctrl,
  input  logic [7:0]   mute,
  input  logic         framing,
  input  logic [7:0]   skew,
  // TS1 on the lanes outside the link while it retrains, as some far ends do
  input  logic         outside_ts1 = 1'b0,

  output logic [255:0] tx_data,
  output logic [15:0]  tx_sync,
  output logic [7:0]   tx_valid,
  output logic [7:0]   tx_elecidle,
  input  logic [255:0] rx_data,
  input  logic [15:0]  rx_sync,
  input  logic [7:0]   rx_valid,
  input  logic [7:0]   rx_elecidle,

  output logic [7:0]   sent_valid,
  output logic [255:0] sent_plain,
  output logic [15:0]  sent_sync,
  output logic [7:0]   sent_pattern,
  output logic [7:0]   recv_valid,
  output logic [255:0] recv_data,
  output logic [7:0]   recv_skp,
  output logic [7:0]   recv_eios,
  output logic [7:0]   recv_os_bad,
  output logic [7:0]   recv_ts,
  output logic [7:0]   recv_ts_bad,
  output logic [7:0]   recv_ts2,
  output logic [63:0]  recv_ts_link,
  output logic [63:0]  recv_ts_lane,
  output logic [63:0]  recv_ts_rate,
  output logic [63:0]  recv_ts_ctrl,

  output logic [3:0]   state,
  output logic [2:0]   rate
);

  // the behaviour sits in a class so that Verilator builds each task once instead of inlining it everywhere
  class partner_model;

    logic [3:0]   lane_count;
    logic [2:0]   max_rate;
    logic [2:0]   slot_base;
    logic [55:0]  gap_phase;
    logic [15:0]  skp_interval;
    logic         skp_odd;
    logic         auto_start;
    logic         recover;
    logic [1:0]   direct_ctrl;
    logic [7:0]   mute;
    logic         framing;
    logic [7:0]   skew;
    logic         outside_ts1;
    logic [255:0] rx_data;
    logic [15:0]  rx_sync;
    logic [7:0]   rx_valid;
    logic [7:0]   rx_elecidle;

    logic [255:0] tx_data;
    logic [15:0]  tx_sync;
    logic [7:0]   tx_valid;
    logic [7:0]   tx_elecidle;
    logic [7:0]   sent_valid;
    logic [255:0] sent_plain;
    logic [15:0]  sent_sync;
    logic [7:0]   sent_pattern;
    logic [7:0]   recv_valid;
    logic [255:0] recv_data;
    logic [7:0]   recv_skp;
    logic [7:0]   recv_eios;
    logic [7:0]   recv_os_bad;
    logic [7:0]   recv_ts;
    logic [7:0]   recv_ts_bad;
    logic [7:0]   recv_ts2;
    logic [63:0]  recv_ts_link;
    logic [63:0]  recv_ts_lane;
    logic [63:0]  recv_ts_rate;
    logic [63:0]  recv_ts_ctrl;

    typedef enum logic [3:0] {
      P_DETECT, P_POLL_ACTIVE, P_POLL_CONFIG, P_CFG_LW, P_CFG_LANENUM, P_CFG_COMPLETE, P_CFG_IDLE,
      P_L0, P_RCVRLOCK, P_RCVRCFG, P_SPEED, P_RECOVERY_IDLE, P_HOT_RESET, P_DISABLED
    } partner_state_t;

    typedef struct packed {
      logic [31:0] data;
      logic [1:0]  sync;
      logic [31:0] plain;
      logic        idle;
      logic        pattern;
    } word_t;

    typedef struct packed {
      logic [7:0] symbol;
      logic       k;
      logic [7:0] plain;
      logic       idle;
      logic       pattern;
    } symbol_t;

    localparam int T_TS1 = 0;
    localparam int T_TS2 = 1;
    localparam int T_EITHER = 2;
    localparam int F_PAD = 0;
    localparam int F_NUMBER = 1;
    localparam int F_ANY = 2;

    partner_state_t state_q;
    logic [2:0]  rate_q;
    logic [2:0]  next_rate;
    logic [2:0]  tile_rate;
    logic [7:0]  active_q;
    logic [7:0]  link_tx;
    logic        want_speed;
    logic        counting_ts2;
    logic        ts2_held;
    logic        rx_eios_seen;
    logic        rx_data_seen;
    logic        ts2_speed;
    logic        need_eieos;
    logic        need_sds;
    logic        need_eios;
    logic        going_idle;
    logic        tx_off;
    logic        rx_idle_seen;
    logic        rx_went_idle;
    logic        recover_pending;
    logic        recover_last;
    logic        skp_second_symbol;
    int          ts_sent;
    int          ts2_count;
    int          idle_sent;
    int          ts_since_eieos;
    int          quiet_count;
    int          wait_count;
    int          state_cycles;
    int          down_count;
    int          blocks_since_skp;
    int          words_since_skp;
    longint      cycle;
    logic        reset_held = 1'b0;

    word_t       words [8][$];
    symbol_t     symbols [8][$];
    int          serial [8];
    logic [22:0] tx_lfsr3 [8];
    logic [15:0] tx_lfsr12 [8];
    logic        lane_idle [8];
    symbol_t     held [8];
    logic        holding [8];

    logic         rx_in_block [8];
    logic         rx_block_os [8];
    int           rx_word [8];
    logic [127:0] rx_set [8];
    logic [15:0]  rx_set_k [8];
    logic [22:0]  rx_lfsr3 [8];
    logic [15:0]  rx_lfsr12 [8];
    logic         rx_in_set [8];
    int           rx_set_index [8];
    int           rx_set_length [8];
    os_kind_t     rx_set_kind [8];
    logic         rx_pair_have [8];
    logic [7:0]   rx_pair_low [8];
    int           rx_idle_count [8];

    int           hold_count [8];
    logic         hold_ts2 [8];
    logic [7:0]   hold_link [8];
    logic [7:0]   hold_lane [8];
    logic [7:0]   hold_rate [8];
    logic [7:0]   hold_ctrl [8];

    function automatic logic lane_on(input int q);
      return q < int'(lane_count) && active_q[q] && !mute[q];
    endfunction

    // a lane that the link dropped at its last Configuration, sending TS1 through Recovery
    function automatic logic outside_lane(input int q);
      return outside_ts1 && q < int'(lane_count) && !active_q[q] && !mute[q]
             && state_q inside {P_RCVRLOCK, P_RCVRCFG};
    endfunction

    function automatic logic lane_sends(input int q);
      return lane_on(q) || outside_lane(q);
    endfunction

    function automatic logic listening(input int q);
      return lane_on(q) && !rx_elecidle[q];
    endfunction

    function automatic logic field_ok(input logic [7:0] value, input int selector);
      case (selector)
        F_PAD: return value == PAD;
        F_NUMBER: return value != PAD;
        default: return 1'b1;
      endcase
    endfunction

    function automatic logic lane_matches(input int q, input int min_count, input int kind, input int link_sel,
                                          input int lane_sel, input logic [7:0] ctrl_mask);
      if (!listening(q) || hold_count[q] < min_count)
        return 1'b0;
      if (kind == T_TS1 && hold_ts2[q])
        return 1'b0;
      if (kind == T_TS2 && !hold_ts2[q])
        return 1'b0;
      if ((hold_ctrl[q] & ctrl_mask) != ctrl_mask)
        return 1'b0;
      return field_ok(hold_link[q], link_sel) && field_ok(hold_lane[q], lane_sel);
    endfunction

    function automatic int matching_lane(input int min_count, input int kind, input int link_sel, input int lane_sel,
                                       input logic [7:0] ctrl_mask);
      for (int q = 0; q < 8; q++)
        if (lane_matches(q, min_count, kind, link_sel, lane_sel, ctrl_mask))
          return q;
      return -1;
    endfunction

    function automatic logic any_match(input int min_count, input int kind, input int link_sel, input int lane_sel,
                                       input logic [7:0] ctrl_mask);
      return matching_lane(min_count, kind, link_sel, lane_sel, ctrl_mask) >= 0;
    endfunction

    function automatic logic lanes_in_use_idle();
      logic any_lane;
      any_lane = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (lane_on(q)) begin
          any_lane = 1'b1;
          if (!rx_elecidle[q])
            return 1'b0;
        end
      end
      return any_lane;
    endfunction

    function automatic logic any_lane_awake();
      for (int q = 0; q < 8; q++)
        if (q < int'(lane_count) && !rx_elecidle[q])
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic logic listening_lanes_idle_data();
      logic any_lane;
      any_lane = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (listening(q)) begin
          any_lane = 1'b1;
          if (rx_idle_count[q] < (rate_q >= GEN3 ? 8 : 16))
            return 1'b0;
        end
      end
      return any_lane;
    endfunction

    // receive side

    task automatic reset_receiver(input int q);
      rx_in_block[q] = 1'b0;
      rx_in_set[q] = 1'b0;
      rx_pair_have[q] = 1'b0;
      rx_idle_count[q] = 0;
    endtask

    task automatic take_ts(input int q, input logic ts2, input logic [127:0] set, input logic bad);
      logic same;
      same = hold_count[q] > 0 && hold_ts2[q] == ts2 && hold_link[q] == set[15:8] && hold_lane[q] == set[23:16]
             && hold_rate[q] == set[39:32] && hold_ctrl[q] == set[47:40];
      hold_count[q] = same ? (hold_count[q] < 8 ? hold_count[q] + 1 : 8) : 1;
      hold_ts2[q] = ts2;
      hold_link[q] = set[15:8];
      hold_lane[q] = set[23:16];
      hold_rate[q] = set[39:32];
      hold_ctrl[q] = set[47:40];
      recv_ts[q] = 1'b1;
      recv_ts2[q] = ts2;
      recv_ts_bad[q] = bad;
      recv_ts_link[8*q +: 8] = set[15:8];
      recv_ts_lane[8*q +: 8] = set[23:16];
      recv_ts_rate[8*q +: 8] = set[39:32];
      recv_ts_ctrl[8*q +: 8] = set[47:40];
    endtask

    task automatic finish_block(input int q);
      os_kind_t kind;
      logic [127:0] set;
      set = rx_set[q];
      kind = g3_classify(set);
      case (kind)
        OS_TS1, OS_TS2: take_ts(q, kind == OS_TS2, set, set[31:24] != N_FTS || !ts_id_ok(set, kind == OS_TS2));
        OS_EIEOS: rx_lfsr3[q] = g3_seed(q);
        OS_EIOS: begin
          recv_eios[q] = 1'b1;
          rx_eios_seen = 1'b1;
          hold_count[q] = 0;
        end
        OS_SDS: begin
          rx_lfsr3[q] = g3_seed(q);
          rx_data_seen = 1'b1;
        end
        OS_SKP: ;
        default: begin
          recv_os_bad[q] = 1'b1;
          hold_count[q] = 0;
        end
      endcase
    endtask

    task automatic receive_word3(input int q, input logic [31:0] word, input logic [1:0] sync);
      logic [31:0] plain;
      if (sync == SYNC_DATA || sync == SYNC_OS) begin
        rx_in_block[q] = 1'b1;
        rx_block_os[q] = sync == SYNC_OS;
        rx_word[q] = 0;
        if (sync == SYNC_DATA)
          hold_count[q] = 0;
      end else if (!rx_in_block[q]) begin
        return;
      end else begin
        rx_word[q] = rx_word[q] + 1;
      end
      if (rx_block_os[q]) begin
        rx_set[q][32*rx_word[q] +: 32] = word;
        if (rx_word[q] == 0 && word[7:0] == SKP_G3)
          recv_skp[q] = 1'b1;
        if (rx_word[q] == 3)
          finish_block(q);
      end else begin
        plain = g3_scramble(word, rx_lfsr3[q]);
        rx_data_seen = 1'b1;
        recv_valid[q] = 1'b1;
        recv_data[32*q +: 32] = plain;
        rx_idle_count[q] = plain == 0 ? (rx_idle_count[q] < 16 ? rx_idle_count[q] + 1 : 16) : 0;
      end
      if (rx_word[q] == 3)
        rx_in_block[q] = 1'b0;
    endtask

    task automatic finish_set12(input int q);
      logic [127:0] set;
      logic bad;
      set = rx_set[q];
      case (rx_set_kind[q])
        OS_EIOS: begin
          recv_eios[q] = 1'b1;
          rx_eios_seen = 1'b1;
          hold_count[q] = 0;
        end
        OS_SKP: ;
        default: begin
          bad = set[31:24] != N_FTS || rx_set_k[q][15:3] != 0 || rx_set_k[q][TS_LINK] != (set[15:8] == PAD)
                || rx_set_k[q][TS_LANE] != (set[23:16] == PAD);
          if (set[8*TS_ID +: 8] == TS1_ID)
            take_ts(q, 1'b0, set, bad || !ts_id_ok(set, 1'b0));
          else if (set[8*TS_ID +: 8] == TS2_ID)
            take_ts(q, 1'b1, set, bad || !ts_id_ok(set, 1'b1));
          else begin
            recv_os_bad[q] = 1'b1;
            hold_count[q] = 0;
          end
        end
      endcase
    endtask

    task automatic receive_symbol12(input int q, input logic [7:0] symbol, input logic k, output logic pair_done,
                                    output logic [15:0] pair);
      logic [7:0] plain;
      pair_done = 1'b0;
      pair = 16'h0;
      if (rx_in_set[q]) begin
        rx_set[q][8*rx_set_index[q] +: 8] = symbol;
        rx_set_k[q][rx_set_index[q]] = k;
        if (rx_set_index[q] == 1) begin
          if (k && symbol == SKP) begin
            rx_set_kind[q] = OS_SKP;
            rx_set_length[q] = 4;
            recv_skp[q] = 1'b1;
          end else if (k && symbol == IDL) begin
            rx_set_kind[q] = OS_EIOS;
            rx_set_length[q] = 4;
          end else begin
            rx_set_kind[q] = OS_TS1;
            rx_set_length[q] = 16;
          end
        end
        void'(g12_symbol(symbol, k, 1'b1, rx_lfsr12[q]));
        rx_set_index[q] = rx_set_index[q] + 1;
        if (rx_set_index[q] == rx_set_length[q]) begin
          rx_in_set[q] = 1'b0;
          finish_set12(q);
        end
        return;
      end
      if (k && symbol == COM) begin
        rx_pair_have[q] = 1'b0;
        rx_in_set[q] = 1'b1;
        rx_set_index[q] = 1;
        rx_set[q] = {120'h0, COM};
        rx_set_k[q] = 16'h0001;
        rx_lfsr12[q] = G12_INIT;
        return;
      end
      plain = g12_symbol(symbol, k, 1'b0, rx_lfsr12[q]);
      if (k) begin
        recv_os_bad[q] = 1'b1;
        return;
      end
      // data restarts the count at Gen1/2 too, so that TS held before L0 never moves the partner again
      hold_count[q] = 0;
      rx_data_seen = 1'b1;
      rx_idle_count[q] = plain == 0 ? (rx_idle_count[q] < 16 ? rx_idle_count[q] + 1 : 16) : 0;
      if (rx_pair_have[q]) begin
        pair_done = 1'b1;
        pair = {plain, rx_pair_low[q]};
        rx_pair_have[q] = 1'b0;
      end else begin
        rx_pair_low[q] = plain;
        rx_pair_have[q] = 1'b1;
      end
    endtask

    task automatic receive_lane(input int q);
      logic [31:0] word;
      logic [1:0] sync;
      logic done0;
      logic done1;
      logic [15:0] pair0;
      logic [15:0] pair1;
      if (rx_elecidle[q]) begin
        reset_receiver(q);
        return;
      end
      if (!rx_valid[q])
        return;
      word = rx_data[32*q +: 32];
      sync = rx_sync[2*q +: 2];
      if (rate_q >= GEN3) begin
        receive_word3(q, word, sync);
      end else begin
        receive_symbol12(q, word[7:0], sync[0], done0, pair0);
        receive_symbol12(q, word[15:8], sync[1], done1, pair1);
        if (done0 || done1) begin
          recv_valid[q] = 1'b1;
          recv_data[32*q +: 32] = {16'h0, done1 ? pair1 : pair0};
        end
      end
    endtask

    // transmit side

    task automatic flush_queues();
      for (int q = 0; q < 8; q++) begin
        words[q].delete();
        symbols[q].delete();
      end
    endtask

    task automatic push_block(input int q, input logic [127:0] block, input logic os);
      word_t item;
      for (int i = 0; i < 4; i++) begin
        item.data = block[32*i +: 32];
        item.plain = block[32*i +: 32];
        item.sync = i == 0 ? (os ? SYNC_OS : SYNC_DATA) : 2'b00;
        item.idle = !lane_sends(q);
        item.pattern = 1'b0;
        words[q].push_back(item);
      end
    endtask

    task automatic push_symbol(input int q, input logic [7:0] plain, input logic k, input logic in_ts,
                               input logic pattern);
      symbol_t item;
      item.plain = plain;
      item.k = k;
      item.symbol = g12_symbol(plain, k, in_ts, tx_lfsr12[q]);
      item.idle = !lane_sends(q);
      item.pattern = pattern;
      symbols[q].push_back(item);
    endtask

    function automatic logic [7:0] lane_field(input int q, input logic pad);
      return pad ? PAD : 8'(q);
    endfunction

    task automatic emit_ts(input logic ts2, input logic lane_pad, input logic [7:0] ctrl);
      logic [127:0] set;
      logic [15:0] k;
      logic [7:0] rate_field;
      logic lane_ts2;
      rate_field = rate_symbol(max_rate, want_speed);
      for (int q = 0; q < 8; q++) begin
        lane_ts2 = ts2 && !outside_lane(q);
        if (rate_q >= GEN3) begin
          push_block(q, g3_ts(lane_ts2, link_tx, lane_field(q, lane_pad), rate_field, ctrl), 1'b1);
        end else begin
          set = g12_ts(lane_ts2, link_tx, lane_field(q, lane_pad), rate_field, ctrl, k);
          for (int n = 0; n < 16; n++)
            push_symbol(q, set[8*n +: 8], k[n], 1'b1, 1'b0);
        end
      end
      ts_sent++;
      if (counting_ts2 && ts2)
        ts2_count++;
    endtask

    task automatic emit_os(input os_kind_t kind);
      logic [31:0] set;
      for (int q = 0; q < 8; q++) begin
        if (rate_q >= GEN3) begin
          push_block(q, g3_os(kind), 1'b1);
          if (kind == OS_EIEOS || kind == OS_SDS)
            tx_lfsr3[q] = g3_seed(q);
        end else begin
          set = g12_short_os(kind);
          for (int n = 0; n < 4; n++)
            push_symbol(q, set[8*n +: 8], 1'b1, 1'b0, 1'b0);
        end
      end
    endtask

    task automatic emit_data(input logic pattern);
      word_t item;
      logic [31:0] plain;
      logic skp_here;
      logic frame_here;
      logic [31:0] skp_set;
      if (rate_q >= GEN3) begin
        if (pattern && blocks_since_skp >= int'(skp_interval)) begin
          emit_os(OS_SKP);
          blocks_since_skp = 0;
          return;
        end
        for (int q = 0; q < 8; q++) begin
          for (int i = 0; i < 4; i++) begin
            plain = 32'h0;
            if (pattern && lane_on(q)) begin
              serial[q]++;
              plain = pattern_word(int'(slot_base) + q, serial[q], 1'b0, 1'b0);
            end
            item.plain = plain;
            item.data = g3_scramble(plain, tx_lfsr3[q]);
            item.sync = i == 0 ? SYNC_DATA : 2'b00;
            item.idle = !lane_on(q);
            item.pattern = pattern;
            words[q].push_back(item);
          end
        end
        blocks_since_skp++;
        idle_sent += 4;
      end else begin
        skp_here = pattern && words_since_skp >= int'(skp_interval);
        skp_set = g12_short_os(OS_SKP);
        // a packet boundary, END then STP, in every sixteenth word
        frame_here = pattern && framing && !skp_here && idle_sent % 16 == 9;
        for (int q = 0; q < 8; q++) begin
          if (frame_here) begin
            push_symbol(q, END, 1'b1, 1'b0, pattern);
            push_symbol(q, STP, 1'b1, 1'b0, pattern);
            continue;
          end
          plain = 32'h0;
          if (pattern && lane_on(q)) begin
            serial[q]++;
            plain = pattern_word(int'(slot_base) + q, serial[q], 1'b0, 1'b1);
          end
          if (skp_here && !skp_second_symbol)
            for (int n = 0; n < 4; n++)
              push_symbol(q, skp_set[8*n +: 8], 1'b1, 1'b0, 1'b0);
          push_symbol(q, plain[7:0], 1'b0, 1'b0, pattern);
          if (skp_here && skp_second_symbol)
            for (int n = 0; n < 4; n++)
              push_symbol(q, skp_set[8*n +: 8], 1'b1, 1'b0, 1'b0);
          push_symbol(q, plain[15:8], 1'b0, 1'b0, pattern);
        end
        if (skp_here) begin
          words_since_skp = 0;
          if (skp_odd)
            skp_second_symbol = !skp_second_symbol;
        end
        words_since_skp++;
        idle_sent++;
      end
    endtask

    task automatic enter(input partner_state_t next);
      int q;
      state_q = next;
      state_cycles = 0;
      ts_sent = 0;
      ts2_count = 0;
      counting_ts2 = 1'b0;
      ts2_held = 1'b0;
      ts2_speed = 1'b0;
      rx_eios_seen = 1'b0;
      rx_data_seen = 1'b0;
      idle_sent = 0;
      rx_idle_seen = 1'b0;
      down_count = 0;
      wait_count = 0;
      case (next)
        P_DETECT: begin
          tx_off = 1'b1;
          going_idle = 1'b0;
          need_eios = 1'b0;
          flush_queues();
          rate_q = GEN1;
          tile_rate = GEN1;
          active_q = 8'hFF;
          link_tx = PAD;
          want_speed = 1'b0;
          quiet_count = 0;
          for (int i = 0; i < 8; i++) begin
            reset_receiver(i);
            hold_count[i] = 0;
          end
        end
        P_POLL_ACTIVE: begin
          tx_off = 1'b0;
          active_q = 8'hFF;
          link_tx = PAD;
        end
        P_CFG_LW: begin
          active_q = 8'hFF;
          q = matching_lane(2, T_TS1, F_NUMBER, F_ANY, 8'h00);
          link_tx = q >= 0 ? hold_link[q] : PAD;
        end
        P_CFG_COMPLETE: begin
          for (int i = 0; i < 8; i++)
            active_q[i] = i < int'(lane_count) && !rx_elecidle[i];
        end
        P_CFG_IDLE, P_RECOVERY_IDLE: need_sds = rate_q >= GEN3;
        P_L0: begin
          blocks_since_skp = 0;
          words_since_skp = 0;
          want_speed = 1'b0;
        end
        P_RCVRLOCK: begin
          tx_off = 1'b0;
          recover_pending = 1'b0;
          need_eieos = rate_q >= GEN3;
          ts_since_eieos = 0;
        end
        P_SPEED: begin
          need_eios = 1'b1;
          rx_went_idle = 1'b0;
          next_rate = tile_rate > max_rate ? max_rate : tile_rate;
        end
        P_DISABLED: begin
          need_eios = 1'b1;
          rx_went_idle = 1'b0;
        end
        default: ;
      endcase
    endtask

    task automatic update_speed_wish();
      for (int q = 0; q < 8; q++) begin
        if (listening(q) && hold_count[q] >= 2) begin
          tile_rate = highest_rate(hold_rate[q]);
          if (hold_rate[q][7] && tile_rate > rate_q && max_rate > rate_q)
            want_speed = 1'b1;
        end
      end
    endtask

    function automatic logic directed_exit();
      return any_match(8, T_TS1, F_NUMBER, F_ANY, CTRL_HOT_RESET) || any_match(8, T_TS1, F_NUMBER, F_ANY, CTRL_DISABLE);
    endfunction

    task automatic take_directed_exit();
      if (any_match(8, T_TS1, F_NUMBER, F_ANY, CTRL_HOT_RESET))
        enter(P_HOT_RESET);
      else
        enter(P_DISABLED);
    endtask

    // link decisions are taken once per generated block or unit
    task automatic step();
      int lane;
      if (state_q != P_POLL_ACTIVE && state_q != P_POLL_CONFIG && any_match(8, T_TS1, F_PAD, F_PAD, 8'h00)) begin
        enter(P_POLL_ACTIVE);
        return;
      end
      case (state_q)
        P_POLL_ACTIVE: begin
          if ((any_match(8, T_EITHER, F_PAD, F_PAD, 8'h00) && ts_sent >= 16)
              || any_match(1, T_TS2, F_PAD, F_PAD, 8'h00))
            enter(P_POLL_CONFIG);
        end
        P_POLL_CONFIG: begin
          if (any_match(1, T_TS2, F_PAD, F_PAD, 8'h00))
            counting_ts2 = 1'b1;
          if (any_match(8, T_TS2, F_PAD, F_PAD, 8'h00))
            ts2_held = 1'b1;
          if (any_match(2, T_TS1, F_NUMBER, F_PAD, 8'h00) || (ts2_held && ts2_count >= 16))
            enter(P_CFG_LW);
        end
        P_CFG_LW: begin
          lane = matching_lane(1, T_TS1, F_NUMBER, F_ANY, 8'h00);
          if (link_tx == PAD && lane >= 0)
            link_tx = hold_link[lane];
          if (any_match(1, T_TS1, F_NUMBER, F_NUMBER, 8'h00))
            enter(P_CFG_LANENUM);
        end
        P_CFG_LANENUM: begin
          if (any_match(1, T_TS2, F_NUMBER, F_NUMBER, 8'h00))
            enter(P_CFG_COMPLETE);
        end
        P_CFG_COMPLETE: begin
          if (any_match(8, T_TS2, F_NUMBER, F_NUMBER, 8'h00))
            ts2_held = 1'b1;
          if (ts2_held && (ts_sent >= 16 || rx_data_seen))
            enter(P_CFG_IDLE);
        end
        P_CFG_IDLE, P_RECOVERY_IDLE: begin
          if (listening_lanes_idle_data())
            rx_idle_seen = 1'b1;
          if (directed_exit())
            take_directed_exit();
          else if (any_match(2, T_TS1, F_NUMBER, F_PAD, 8'h00))
            enter(P_CFG_LW);
          else if (any_match(2, T_TS1, F_NUMBER, F_NUMBER, 8'h00))
            enter(P_RCVRLOCK);
          else if (rx_idle_seen && idle_sent >= 32)
            enter(P_L0);
        end
        P_L0: begin
          if (recover_pending || any_match(2, T_EITHER, F_NUMBER, F_NUMBER, 8'h00))
            enter(P_RCVRLOCK);
          update_speed_wish();
        end
        P_RCVRLOCK: begin
          update_speed_wish();
          if (directed_exit())
            take_directed_exit();
          else if (direct_ctrl == 2'b00 && any_match(8, T_EITHER, F_NUMBER, F_NUMBER, 8'h00))
            enter(P_RCVRCFG);
        end
        P_RCVRCFG: begin
          update_speed_wish();
          if (any_match(1, T_TS2, F_NUMBER, F_NUMBER, 8'h00))
            counting_ts2 = 1'b1;
          lane = matching_lane(8, T_TS2, F_NUMBER, F_NUMBER, 8'h00);
          if (lane >= 0) begin
            ts2_held = 1'b1;
            ts2_speed = hold_rate[lane][7];
          end
          if (directed_exit())
            take_directed_exit();
          else if (any_match(2, T_TS1, F_NUMBER, F_PAD, 8'h00))
            enter(P_CFG_LW);
          else if (ts2_held && want_speed && ts2_speed && (ts2_count >= 16 || rx_eios_seen))
            enter(P_SPEED);
          else if (ts2_held && (ts2_count >= 16 || rx_data_seen))
            enter(P_RECOVERY_IDLE);
        end
        P_HOT_RESET: ;
        default: ;
      endcase
    endtask

    task automatic emit();
      if (tx_off)
        return;
      if (need_eios) begin
        emit_os(OS_EIOS);
        need_eios = 1'b0;
        going_idle = 1'b1;
        return;
      end
      if (going_idle)
        return;
      case (state_q)
        P_POLL_ACTIVE: emit_ts(1'b0, 1'b1, 8'h00);
        P_POLL_CONFIG: emit_ts(1'b1, 1'b1, 8'h00);
        P_CFG_LW: emit_ts(1'b0, 1'b1, 8'h00);
        P_CFG_LANENUM: emit_ts(1'b0, 1'b0, 8'h00);
        P_CFG_COMPLETE: emit_ts(1'b1, 1'b0, 8'h00);
        P_CFG_IDLE, P_RECOVERY_IDLE: begin
          if (need_sds) begin
            emit_os(OS_SDS);
            need_sds = 1'b0;
          end else begin
            emit_data(1'b0);
          end
        end
        P_L0: emit_data(1'b1);
        P_RCVRLOCK: begin
          if (rate_q >= GEN3 && (need_eieos || ts_since_eieos >= 32)) begin
            emit_os(OS_EIEOS);
            need_eieos = 1'b0;
            ts_since_eieos = 0;
          end else begin
            emit_ts(1'b0, 1'b0, {6'h0, direct_ctrl});
            ts_since_eieos++;
          end
        end
        P_RCVRCFG: emit_ts(1'b1, 1'b0, 8'h00);
        P_HOT_RESET: emit_ts(1'b0, 1'b0, CTRL_HOT_RESET);
        default: ;
      endcase
    endtask

    task automatic generate_unit();
      step();
      emit();
    endtask

    function automatic logic lane_slot(input int q);
      int counter;
      if (rate_q <= GEN2)
        return frame_valid(rate_q, int'(cycle % 8));
      counter = int'((cycle + longint'(gap_phase[7*q +: 7])) % 65);
      return frame_valid(rate_q, counter);
    endfunction

    function automatic logic queues_empty();
      for (int q = 0; q < 8; q++)
        if (words[q].size() != 0 || symbols[q].size() != 0 || holding[q])
          return 1'b0;
      return 1'b1;
    endfunction

    // idle states and loss of the far end are watched every cycle
    // a training state that makes no progress gives up, as the tile's own timeouts would
    task automatic tick();
      if (recover && !recover_last)
        recover_pending = 1'b1;
      recover_last = recover;
      if (going_idle && queues_empty()) begin
        going_idle = 1'b0;
        tx_off = 1'b1;
        if (state_q == P_SPEED) begin
          rate_q = next_rate;
          for (int q = 0; q < 8; q++) begin
            reset_receiver(q);
            hold_count[q] = 0;
          end
        end
      end
      state_cycles++;
      if (state_cycles > 12000 && !(state_q inside {P_DETECT, P_POLL_ACTIVE, P_POLL_CONFIG, P_L0, P_DISABLED})) begin
        enter(P_DETECT);
        return;
      end
      case (state_q)
        P_DETECT: begin
          quiet_count++;
          if (quiet_count >= 32 && (auto_start || any_lane_awake()))
            enter(P_POLL_ACTIVE);
        end
        P_SPEED: begin
          wait_count++;
          if (tx_off) begin
            if (lanes_in_use_idle())
              rx_went_idle = 1'b1;
            if (rx_went_idle && wait_count >= 64 && !lanes_in_use_idle())
              enter(P_RCVRLOCK);
          end
          if (wait_count > 8192)
            enter(P_DETECT);
        end
        P_DISABLED: begin
          if (tx_off) begin
            if (lanes_in_use_idle())
              rx_went_idle = 1'b1;
            if (rx_went_idle && any_lane_awake())
              enter(P_DETECT);
          end
        end
        P_HOT_RESET: begin
          down_count = lanes_in_use_idle() ? down_count + 1 : 0;
          if (down_count >= 4)
            enter(P_DETECT);
        end
          P_POLL_ACTIVE, P_POLL_CONFIG: ;
        default: begin
          down_count = lanes_in_use_idle() ? down_count + 1 : 0;
          if (down_count >= 128)
            enter(P_DETECT);
        end
      endcase
    endtask

    function automatic symbol_t filler(input logic idle);
      filler = '0;
      filler.idle = idle;
    endfunction

    task automatic transmit_lane(input int q);
      word_t word;
      symbol_t low;
      symbol_t high;
      sent_valid[q] = 1'b0;
      sent_pattern[q] = 1'b0;
      tx_valid[q] = 1'b0;
      if (tx_off || q >= int'(lane_count)) begin
        words[q].delete();
        symbols[q].delete();
        holding[q] = 1'b0;
        lane_idle[q] = 1'b1;
        tx_elecidle[q] = 1'b1;
        return;
      end
      if (!lane_slot(q)) begin
        tx_elecidle[q] = lane_idle[q];
        return;
      end
      if (rate_q >= GEN3) begin
        if (words[q].size() == 0)
          generate_unit();
        if (words[q].size() == 0) begin
          lane_idle[q] = 1'b1;
          tx_elecidle[q] = 1'b1;
          return;
        end
        word = words[q].pop_front();
        lane_idle[q] = word.idle;
        tx_elecidle[q] = word.idle;
        tx_valid[q] = !word.idle;
        tx_data[32*q +: 32] = word.data;
        tx_sync[2*q +: 2] = word.sync;
        sent_valid[q] = !word.idle;
        sent_plain[32*q +: 32] = word.plain;
        sent_sync[2*q +: 2] = word.sync;
        sent_pattern[q] = word.pattern && !word.idle;
      end else begin
        for (int guard = 0; guard < 4 && symbols[q].size() < 2 && !tx_off && !going_idle; guard++)
          generate_unit();
        if (symbols[q].size() < 2 && !holding[q]) begin
          lane_idle[q] = 1'b1;
          tx_elecidle[q] = 1'b1;
          return;
        end
        if (symbols[q].size() >= 2 && !skew[q]) begin
          low = symbols[q].pop_front();
          high = symbols[q].pop_front();
        end else if (symbols[q].size() >= 2) begin
          // a late lane runs one symbol behind the others, so its word pairs the symbol held over
          // from the last word with the next one, and its bursts open and close on a filler
          high = symbols[q].pop_front();
          low = holding[q] ? held[q] : filler(high.idle);
          held[q] = symbols[q].pop_front();
          holding[q] = !held[q].idle;
        end else begin
          low = held[q];
          high = filler(1'b0);
          holding[q] = 1'b0;
        end
        lane_idle[q] = low.idle;
        tx_elecidle[q] = low.idle;
        tx_valid[q] = !low.idle;
        tx_data[32*q +: 32] = {16'h0, high.symbol, low.symbol};
        tx_sync[2*q +: 2] = {high.k, low.k};
        sent_valid[q] = !low.idle;
        sent_plain[32*q +: 32] = {16'h0, high.plain, low.plain};
        sent_sync[2*q +: 2] = {high.k, low.k};
        sent_pattern[q] = (low.pattern || high.pattern) && !low.idle;
      end
    endtask

    task automatic clock(input logic rst_n);
      reset_held = !rst_n;
      recv_valid = '0;
      recv_skp = '0;
      recv_eios = '0;
      recv_os_bad = '0;
      recv_ts = '0;
      if (!rst_n) begin
        state_q = P_DETECT;
        enter(P_DETECT);
        cycle = 0;
        recover_pending = 1'b0;
        recover_last = 1'b0;
        skp_second_symbol = 1'b0;
        blocks_since_skp = 0;
        words_since_skp = 0;
        need_sds = 1'b0;
        need_eieos = 1'b0;
        for (int q = 0; q < 8; q++) begin
          serial[q] = 0;
          tx_lfsr3[q] = g3_seed(q);
          rx_lfsr3[q] = g3_seed(q);
          tx_lfsr12[q] = G12_INIT;
          rx_lfsr12[q] = G12_INIT;
          lane_idle[q] = 1'b1;
          holding[q] = 1'b0;
        end
        tx_valid = '0;
        tx_elecidle = '1;
        tx_data = '0;
        tx_sync = '0;
        sent_valid = '0;
        sent_pattern = '0;
      end else begin
        cycle++;
        for (int q = 0; q < 8; q++)
          receive_lane(q);
        tick();
        for (int q = 0; q < 8; q++)
          transmit_lane(q);
      end
    endtask

  endclass

  partner_model model;

  initial
    model = new();

  // a held reset changes nothing, so only its first cycle is simulated
  always @(posedge clk) begin
    if (rst_n || !model.reset_held) begin
      model.lane_count = lane_count;
      model.max_rate = max_rate;
      model.slot_base = slot_base;
      model.gap_phase = gap_phase;
      model.skp_interval = skp_interval;
      model.skp_odd = skp_odd;
      model.auto_start = auto_start;
      model.recover = recover;
      model.direct_ctrl = direct_ctrl;
      model.mute = mute;
      model.framing = framing;
      model.skew = skew;
      model.outside_ts1 = outside_ts1;
      model.rx_data = rx_data;
      model.rx_sync = rx_sync;
      model.rx_valid = rx_valid;
      model.rx_elecidle = rx_elecidle;
      model.clock(rst_n);
      tx_data <= model.tx_data;
      tx_sync <= model.tx_sync;
      tx_valid <= model.tx_valid;
      tx_elecidle <= model.tx_elecidle;
      sent_valid <= model.sent_valid;
      sent_plain <= model.sent_plain;
      sent_sync <= model.sent_sync;
      sent_pattern <= model.sent_pattern;
      recv_valid <= model.recv_valid;
      recv_data <= model.recv_data;
      recv_skp <= model.recv_skp;
      recv_eios <= model.recv_eios;
      recv_os_bad <= model.recv_os_bad;
      recv_ts <= model.recv_ts;
      recv_ts_bad <= model.recv_ts_bad;
      recv_ts2 <= model.recv_ts2;
      recv_ts_link <= model.recv_ts_link;
      recv_ts_lane <= model.recv_ts_lane;
      recv_ts_rate <= model.recv_ts_rate;
      recv_ts_ctrl <= model.recv_ts_ctrl;
      state <= 4'(model.state_q);
      rate <= model.rate_q;
    end
  end

endmodule

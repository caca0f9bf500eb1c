module ltssm
  import brezice_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_early,

  input  logic       cfg_valid,
  input  logic       train_enable,
  input  logic       link_used,
  input  logic       cfg_fast_train,
  input  logic [2:0] cfg_target_rate,
  input  logic       cfg_hot_reset,
  input  logic       cfg_disable,
  input  logic       cfg_retrain,
  input  logic       timeout_tick,

  input  logic       any_exit_idle,
  input  logic       any_detected,
  input  logic       any_pad,
  input  logic       all_pad,
  input  logic       all_ts2_pad,
  input  logic       any_ts1_link,
  input  logic       accept_none,
  input  logic       all_ts1_match,
  input  logic       all_ts1_opposite,
  input  logic       all_ts2_match,
  input  logic       all_match,
  input  logic       all_ts2,
  input  logic       any_ts1,
  input  logic       all_hot_reset,
  input  logic       all_disable,
  input  logic       all_speed,
  input  logic       all_idle,
  input  logic       all_elecidle,
  input  logic       width_change,
  input  logic [4:0] partner_rates,
  input  logic       eq_acked,

  input  logic       os_ack,
  output tx_cmd_t    tx_cmd,
  output logic       tx_ready,
  output logic       os_req,

  output logic [4:0] state,
  output logic [2:0] rate,
  output logic       link_up,
  output logic       link_up_next,
  output logic       evt_link_up,
  output logic       evt_link_down,
  output logic       quiescent,
  output logic       eq_request,

  output logic       set_clear,
  output logic       set_detect,
  output logic       set_shrink,
  output logic       set_candidates,
  output logic       set_accept,
  output logic       set_reverse
);

  localparam logic [10:0] POLL_TS_FULL = 11'd1024;
  localparam logic [10:0] POLL_TS_FAST = 11'd16;
  localparam logic [10:0] TS_COUNT = 11'd16;
  localparam logic [10:0] IDLE_WORDS = 11'd16;
  localparam logic [10:0] LINKWIDTH_TS = 11'd2;
  localparam logic [10:0] SPEED_IDLE_CYCLES = 11'd1024;
  localparam logic [9:0]  SKP_DUE_BLOCK = 10'd369;
  localparam logic [9:0]  SKP_DUE_SLOT = 10'd588;
  localparam logic [4:0]  TS_PER_EIEOS = 5'd31;
  localparam logic [5:0]  TICKS_QUIET = 6'd12;
  localparam logic [5:0]  TICKS_SHORT = 6'd2;
  localparam logic [5:0]  TICKS_24 = 6'd24;
  localparam logic [5:0]  TICKS_48 = 6'd48;
  localparam logic [6:0]  FRAME_LAST = 7'd64;
  localparam logic [3:0]  IDLE_SETTLED = 4'd8;

  // The arbiter answers a set operation or a new numbering through about four
  // registers, so lane conditions are ignored for this many cycles after each.
  localparam logic [2:0]  SETTLE_CYCLES = 3'd7;

  // ordered-set length in words, less one
  function automatic logic [2:0] last_word(input logic [3:0] kind, input logic gen3);
    if (gen3)
      return 3'd3;
    else if (kind == TXK_TS1 || kind == TXK_TS2)
      return 3'd7;
    else
      return 3'd1;
  endfunction

  // pacing table, valid cycles of the frame counter (0 to 7 at gen1/2, 0 to 64 at gen3+)
  function automatic logic frame_valid(input logic [2:0] speed, input logic [6:0] frame);
    case (speed)
      RATE_GEN1: return frame == 7'd0;
      RATE_GEN2: return frame[1:0] == 2'd0;
      RATE_GEN3: return !frame[6] && frame[1:0] == 2'd0;
      RATE_GEN4: return !frame[6] && !frame[0];
      default:   return !frame[6];
    endcase
  endfunction

  logic [4:0] state_q;
  logic [4:0] next_state;
  logic       enter;
  logic [2:0] rate_q;
  logic       gen3;
  logic [2:0] target_rate;
  logic [4:0] supported;

  assign gen3 = rate_q >= RATE_GEN3;
  assign target_rate = cfg_target_rate > RATE_GEN5 ? RATE_GEN5 : cfg_target_rate;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      supported[r] = 3'(r) <= target_rate;
    end
  end

  // state flags
  logic [5:0]  timer_q;
  logic [10:0] count_q;
  logic [4:0]  ts_run_q;
  logic [2:0]  settle_q;
  logic        settled;
  logic        sds_sent_q;
  logic        eios_sent_q;
  logic        eieos_due_q;
  logic        linkwidth_seen_q;
  logic        numbered_q;
  logic        speed_wanted_q;
  logic        speed_declined_q;
  logic [2:0]  eq_done_q;
  logic [2:0]  new_rate_q;
  logic [3:0]  idle_run_q;

  assign settled = settle_q == SETTLE_CYCLES;

  // transmit sequencer registers, aligned with the tx_cmd output
  tx_cmd_t     cmd_q;
  logic        ready_q;
  logic [6:0]  frame_q;
  logic        valid_after_q;
  logic        l0_aligned_q;
  logic [1:0]  slot_q;
  logic        os_busy_q;
  logic [3:0]  os_kind_q;
  logic [2:0]  os_word_q;
  logic        os_fresh_q;
  logic        stream_open_q;
  logic [9:0]  skp_count_q;
  logic        os_req_q;
  logic        ack_window_q;
  logic        skp_go_q;
  logic        skp_armed_q;

  // skp handshake
  logic ack_hit;
  logic skp_arm;

  assign ack_hit = os_ack && ack_window_q;
  assign skp_arm = state_q == ST_L0 && ready_q && (skp_go_q || ack_hit);

  // what the state sends
  logic [3:0] want;

  always_comb begin
    case (state_q)
      ST_POLL_ACTIVE,
      ST_CFG_LW_START,
      ST_CFG_LW_ACCEPT,
      ST_CFG_LN_WAIT,
      ST_HOT_RESET:
        want = TXK_TS1;
      ST_POLL_CONFIG,
      ST_CFG_COMPLETE,
      ST_REC_RCVRCFG:
        want = TXK_TS2;
      ST_CFG_IDLE,
      ST_REC_IDLE:
        want = gen3 && !sds_sent_q ? TXK_SDS : TXK_DATA;
      ST_L0:
        want = skp_armed_q || skp_arm ? TXK_SKP : TXK_DATA;
      ST_REC_RCVRLOCK,
      ST_REC_EQ:
        want = gen3 && eieos_due_q ? TXK_EIEOS : TXK_TS1;
      ST_REC_SPEED:
        want = eios_sent_q ? TXK_ELECIDLE : TXK_EIOS;
      ST_DISABLED:
        if (count_q < TS_COUNT)
          want = TXK_TS1;
        else
          want = eios_sent_q ? TXK_ELECIDLE : TXK_EIOS;
      default:
        want = TXK_ELECIDLE;
    endcase
  end

  // ts fields of the state
  logic       link_pad;
  logic       lane_pad;
  logic [7:0] rate_sym;
  logic [7:0] ctrl_sym;
  logic       speed_bit;

  assign link_pad = state_q == ST_POLL_ACTIVE || state_q == ST_POLL_CONFIG;
  assign lane_pad = link_pad || !numbered_q;
  assign speed_bit = speed_wanted_q && (state_q == ST_REC_RCVRLOCK || state_q == ST_REC_RCVRCFG);
  assign rate_sym = {speed_bit, 1'b0, supported, 1'b0};
  assign ctrl_sym = {6'd0, state_q == ST_DISABLED, state_q == ST_HOT_RESET};

  // next word of the link
  tx_cmd_t    cmd_d;
  logic       ready_d;
  logic [6:0] frame_d;
  logic [1:0] slot_d;
  logic       os_busy_d;
  logic [3:0] os_kind_d;
  logic [2:0] os_word_d;
  logic       block_open;
  logic       closing;
  logic       next_elecidle;
  logic       word_valid;
  logic       os_start;
  logic       os_done;
  logic       data_slot;
  logic       stream_open_d;

  // At gen3+ the state closes its data stream with EDS in the last word of a block,
  // and adds an idle block when the stream stopped at a block boundary. SKP sets
  // follow the link layer's own EDS and are left out.
  assign block_open = gen3 && slot_q != 2'd0;
  assign closing = stream_open_q && want != TXK_DATA && want != TXK_SKP && want != TXK_ELECIDLE;
  assign next_elecidle = want == TXK_ELECIDLE && !os_busy_q && !block_open;

  // frame counter, with the valid bit of the following cycle kept one cycle ahead
  logic [6:0] frame_step;
  logic [6:0] frame_after;
  logic       valid_after_d;

  always_comb begin
    if (!gen3)
      frame_step = {4'd0, frame_q[2:0] + 3'd1};
    else if (frame_q == FRAME_LAST)
      frame_step = 7'd0;
    else
      frame_step = frame_q + 7'd1;

    if (!gen3)
      frame_after = {4'd0, frame_step[2:0] + 3'd1};
    else if (frame_step == FRAME_LAST)
      frame_after = 7'd0;
    else
      frame_after = frame_step + 7'd1;
  end

  assign frame_d = next_elecidle || cmd_q.kind == TXK_ELECIDLE ? 7'd0 : frame_step;
  assign word_valid = !next_elecidle && (cmd_q.kind == TXK_ELECIDLE || valid_after_q);

  // frame 0 is valid at every rate, so leaving electrical idle needs no lookup
  always_comb begin
    if (next_elecidle || cmd_q.kind == TXK_ELECIDLE)
      valid_after_d = frame_valid(rate_q, 7'd1);
    else
      valid_after_d = frame_valid(rate_q, frame_after);
  end

  always_comb begin
    cmd_d = cmd_q;
    cmd_d.word = 3'd0;
    cmd_d.block_start = 1'b0;
    cmd_d.eds = 1'b0;
    cmd_d.lfsr_load = 1'b0;
    cmd_d.gen3 = gen3;
    ready_d = 1'b0;
    slot_d = slot_q;
    os_busy_d = os_busy_q;
    os_kind_d = os_kind_q;
    os_word_d = os_word_q;
    os_start = 1'b0;
    os_done = 1'b0;
    data_slot = 1'b0;

    if (next_elecidle) begin
      cmd_d.kind = TXK_ELECIDLE;
      slot_d = 2'd0;
    end else if (!word_valid) begin
      cmd_d.kind = TXK_GAP;
    end else if (os_busy_q) begin
      cmd_d.kind = os_kind_q;
      cmd_d.word = os_word_q;
      if (os_word_q == last_word(os_kind_q, gen3)) begin
        os_busy_d = 1'b0;
        os_done = 1'b1;
        cmd_d.lfsr_load = gen3 && (os_kind_q == TXK_EIEOS || os_kind_q == TXK_SDS);
      end else begin
        os_word_d = os_word_q + 3'd1;
      end
    end else if (want == TXK_DATA || block_open || closing) begin
      // At gen3+ a set waits for the open block to end, and on entry to L0 the idle
      // block already open is finished before the first data slot.
      cmd_d.kind = TXK_DATA;
      cmd_d.block_start = gen3 && slot_q == 2'd0;
      cmd_d.eds = closing && slot_q == 2'd3;
      ready_d = state_q == ST_L0 && want == TXK_DATA && (l0_aligned_q || !gen3 || slot_q == 2'd0);
      slot_d = gen3 ? slot_q + 2'd1 : 2'd0;
      data_slot = 1'b1;
    end else begin
      cmd_d.kind = want;
      cmd_d.link_pad = link_pad;
      cmd_d.lane_pad = lane_pad;
      cmd_d.rate_sym = rate_sym;
      cmd_d.ctrl_sym = ctrl_sym;
      os_busy_d = 1'b1;
      os_kind_d = want;
      os_word_d = 3'd1;
      os_start = 1'b1;
      slot_d = 2'd0;
    end
  end

  // gen3+ data stream open
  always_comb begin
    if (!gen3 || next_elecidle || os_start || skp_arm)
      stream_open_d = 1'b0;
    else if (data_slot)
      stream_open_d = !cmd_d.eds;
    else
      stream_open_d = stream_open_q;
  end

  logic ts_done;
  logic ts_fresh_done;

  assign ts_done = os_done && (os_kind_q == TXK_TS1 || os_kind_q == TXK_TS2);
  assign ts_fresh_done = ts_done && os_fresh_q;

  // speed change
  logic [4:0] higher_rates;
  logic       partner_higher;
  logic       change_wanted;
  logic [2:0] common_rate;

  assign higher_rates = 5'b11110 << rate_q;
  assign partner_higher = (partner_rates & higher_rates) != 5'd0;
  assign change_wanted = settled && target_rate > rate_q && partner_higher && !speed_declined_q;

  always_comb begin
    common_rate = rate_q;
    for (int r = 0; r < 5; r++) begin
      if (partner_rates[r] && supported[r] && 3'(r) > rate_q)
        common_rate = 3'(r);
    end
  end

  // state transitions
  logic hold_quiet;
  logic timer_restart;
  logic shrink;
  logic reverse;
  logic directed;
  logic partner_hot_reset;
  logic partner_disable;
  logic [10:0] poll_ts;

  assign hold_quiet = !train_enable || cfg_disable || cfg_hot_reset;
  assign directed = cfg_retrain || cfg_hot_reset || cfg_disable;
  assign partner_hot_reset = settled && all_hot_reset;
  assign partner_disable = settled && all_disable;
  assign poll_ts = cfg_fast_train ? POLL_TS_FAST : POLL_TS_FULL;

  always_comb begin
    next_state = state_q;
    timer_restart = 1'b0;
    shrink = 1'b0;
    reverse = 1'b0;

    case (state_q)
      ST_DETECT_QUIET: begin
        if (hold_quiet)
          timer_restart = 1'b1;
        else if (settled && rate_q == RATE_GEN1 && (timer_q >= TICKS_QUIET || any_exit_idle))
          next_state = ST_DETECT_ACTIVE;
      end

      ST_DETECT_ACTIVE: begin
        next_state = any_detected ? ST_POLL_ACTIVE : ST_DETECT_QUIET;
      end

      ST_POLL_ACTIVE: begin
        if (settled && count_q >= poll_ts && all_pad) begin
          next_state = ST_POLL_CONFIG;
        end else if (timer_q >= TICKS_24) begin
          // the set shrinks to the lanes that hold a ts, and the timer starts again
          if (any_pad) begin
            shrink = 1'b1;
            timer_restart = 1'b1;
          end else begin
            next_state = ST_DETECT_QUIET;
          end
        end
      end

      ST_POLL_CONFIG: begin
        if (settled && count_q >= TS_COUNT && all_ts2_pad)
          next_state = ST_CFG_LW_START;
        else if (timer_q >= TICKS_48)
          next_state = ST_DETECT_QUIET;
      end

      ST_CFG_LW_START: begin
        if (cfg_disable || partner_disable)
          next_state = ST_DISABLED;
        else if (linkwidth_seen_q && count_q >= LINKWIDTH_TS)
          next_state = ST_CFG_LW_ACCEPT;
        else if (timer_q >= TICKS_24)
          next_state = ST_DETECT_QUIET;
      end

      ST_CFG_LW_ACCEPT: begin
        next_state = accept_none ? ST_DETECT_QUIET : ST_CFG_LN_WAIT;
      end

      ST_CFG_LN_WAIT: begin
        if (partner_disable)
          next_state = ST_DISABLED;
        else if (settled && all_ts1_match)
          next_state = ST_CFG_COMPLETE;
        else if (settled && all_ts1_opposite)
          reverse = 1'b1;
        else if (timer_q >= TICKS_24)
          next_state = ST_DETECT_QUIET;
      end

      ST_CFG_COMPLETE: begin
        if (partner_disable)
          next_state = ST_DISABLED;
        else if (settled && count_q >= TS_COUNT && all_ts2_match)
          next_state = ST_CFG_IDLE;
        else if (timer_q >= TICKS_24)
          next_state = ST_DETECT_QUIET;
      end

      ST_CFG_IDLE: begin
        if (partner_disable)
          next_state = ST_DISABLED;
        else if (settled && count_q >= IDLE_WORDS && all_idle)
          next_state = ST_L0;
        else if (timer_q >= TICKS_SHORT)
          next_state = ST_DETECT_QUIET;
      end

      ST_L0: begin
        if (directed || change_wanted || (settled && any_ts1))
          next_state = ST_REC_RCVRLOCK;
      end

      ST_REC_RCVRLOCK: begin
        if (partner_hot_reset)
          next_state = ST_HOT_RESET;
        else if (partner_disable)
          next_state = ST_DISABLED;
        else if (settled && all_match)
          next_state = ST_REC_RCVRCFG;
        else if (timer_q >= TICKS_24)
          next_state = ST_DETECT_QUIET;
      end

      ST_REC_RCVRCFG: begin
        if (partner_hot_reset)
          next_state = ST_HOT_RESET;
        else if (partner_disable)
          next_state = ST_DISABLED;
        else if (settled && count_q >= TS_COUNT && all_ts2) begin
          if (speed_wanted_q && all_speed)
            next_state = ST_REC_SPEED;
          else if (width_change)
            next_state = ST_CFG_LW_START;
          else
            next_state = ST_REC_IDLE;
        end else if (timer_q >= TICKS_48) begin
          next_state = ST_DETECT_QUIET;
        end
      end

      ST_REC_SPEED: begin
        if (eios_sent_q && count_q >= SPEED_IDLE_CYCLES && rate_q == new_rate_q) begin
          if (rate_q >= RATE_GEN3 && !eq_done_q[2'(rate_q - RATE_GEN3)])
            next_state = ST_REC_EQ;
          else
            next_state = ST_REC_RCVRLOCK;
        end
      end

      ST_REC_EQ: begin
        if (settled && eq_acked)
          next_state = ST_REC_RCVRLOCK;
        else if (timer_q >= TICKS_24)
          next_state = ST_DETECT_QUIET;
      end

      ST_REC_IDLE: begin
        if (cfg_hot_reset || partner_hot_reset)
          next_state = ST_HOT_RESET;
        else if (cfg_disable || partner_disable)
          next_state = ST_DISABLED;
        else if (settled && count_q >= IDLE_WORDS && all_idle)
          next_state = ST_L0;
        else if (timer_q >= TICKS_SHORT)
          next_state = ST_DETECT_QUIET;
      end

      ST_HOT_RESET: begin
        if (timer_q >= TICKS_SHORT && !cfg_hot_reset)
          next_state = ST_DETECT_QUIET;
      end

      ST_DISABLED: begin
        if (eios_sent_q && !cfg_disable)
          next_state = ST_DETECT_QUIET;
      end

      default: begin
        next_state = ST_DETECT_QUIET;
      end
    endcase

    if (!cfg_valid || !link_used)
      next_state = ST_DETECT_QUIET;
  end

  assign enter = next_state != state_q;

  // state register and its flags
  logic [10:0] count_d;
  logic        linkwidth_seen_d;
  logic        eios_sent_d;

  assign linkwidth_seen_d = !enter && (linkwidth_seen_q
                                       || (state_q == ST_CFG_LW_START && settled && any_ts1_link));
  assign eios_sent_d = !enter && (eios_sent_q || (os_done && os_kind_q == TXK_EIOS));

  always_comb begin
    count_d = count_q;
    if (enter) begin
      count_d = 11'd0;
    end else if (state_q == ST_CFG_LW_START && linkwidth_seen_d && !linkwidth_seen_q) begin
      count_d = 11'd0;
    end else if (count_q != 11'h7FF) begin
      case (state_q)
        ST_CFG_IDLE,
        ST_REC_IDLE:
          count_d = count_q + 11'(data_slot);
        ST_REC_SPEED:
          count_d = count_q + 11'(eios_sent_q);
        default:
          count_d = count_q + 11'(ts_fresh_done);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= ST_DETECT_QUIET;
      rate_q <= RATE_GEN1;
      timer_q <= 6'd0;
      count_q <= 11'd0;
      ts_run_q <= 5'd0;
      settle_q <= 3'd0;
      sds_sent_q <= 1'b0;
      eios_sent_q <= 1'b0;
      eieos_due_q <= 1'b0;
      linkwidth_seen_q <= 1'b0;
      numbered_q <= 1'b0;
      speed_wanted_q <= 1'b0;
      speed_declined_q <= 1'b0;
      eq_done_q <= 3'd0;
      new_rate_q <= RATE_GEN1;
      idle_run_q <= IDLE_SETTLED;
    end else begin
      state_q <= next_state;
      count_q <= count_d;
      linkwidth_seen_q <= linkwidth_seen_d;
      eios_sent_q <= eios_sent_d;

      if (enter || timer_restart)
        timer_q <= 6'd0;
      else if (timeout_tick && timer_q != 6'h3F)
        timer_q <= timer_q + 6'd1;

      if (enter || reverse || (state_q == ST_DETECT_QUIET && !train_enable))
        settle_q <= 3'd0;
      else if (!settled)
        settle_q <= settle_q + 3'd1;

      // one sds before idle data at gen3+
      if (enter)
        sds_sent_q <= 1'b0;
      else if (os_start && os_kind_d == TXK_SDS)
        sds_sent_q <= 1'b1;

      // eieos first and after every 32 ts
      if (enter) begin
        eieos_due_q <= next_state == ST_REC_RCVRLOCK || next_state == ST_REC_EQ;
        ts_run_q <= 5'd0;
      end else if (os_start && os_kind_d == TXK_EIEOS) begin
        eieos_due_q <= 1'b0;
        ts_run_q <= 5'd0;
      end else if (ts_done) begin
        eieos_due_q <= eieos_due_q || ts_run_q == TS_PER_EIEOS;
        ts_run_q <= ts_run_q + 5'd1;
      end

      if (enter && next_state == ST_CFG_LN_WAIT)
        numbered_q <= 1'b1;
      else if (enter && (next_state == ST_DETECT_QUIET || next_state == ST_CFG_LW_START))
        numbered_q <= 1'b0;

      // The rate changes only once the last words before electrical idle have left the
      // transmit pipeline, so the phy never sees a new rate under an old word.
      if (state_q == ST_DETECT_QUIET && idle_run_q == IDLE_SETTLED)
        rate_q <= RATE_GEN1;
      else if (state_q == ST_REC_SPEED && idle_run_q == IDLE_SETTLED)
        rate_q <= new_rate_q;

      if (next_state == ST_DETECT_QUIET)
        eq_done_q <= 3'd0;
      else if (state_q == ST_REC_EQ && next_state == ST_REC_RCVRLOCK)
        eq_done_q[2'(rate_q - RATE_GEN3)] <= 1'b1;

      if (cmd_q.kind != TXK_ELECIDLE)
        idle_run_q <= 4'd0;
      else if (idle_run_q != IDLE_SETTLED)
        idle_run_q <= idle_run_q + 4'd1;

      if (state_q == ST_REC_RCVRCFG && next_state == ST_REC_SPEED)
        new_rate_q <= common_rate;

      // a change the partner does not take is not tried again until detect or a retrain
      if (next_state == ST_DETECT_QUIET) begin
        speed_wanted_q <= 1'b0;
        speed_declined_q <= 1'b0;
      end else if (state_q == ST_REC_RCVRCFG && enter) begin
        speed_wanted_q <= 1'b0;
        speed_declined_q <= speed_declined_q || (speed_wanted_q && next_state != ST_REC_SPEED);
      end else if ((state_q == ST_L0 || state_q == ST_REC_RCVRLOCK) && change_wanted) begin
        speed_wanted_q <= 1'b1;
      end else if (state_q == ST_L0 && cfg_retrain) begin
        speed_declined_q <= 1'b0;
      end
    end
  end

  // transmit sequencer
  logic       ready_next;
  logic       block_end;
  logic       skp_due;
  logic [9:0] skp_count_d;
  logic       os_req_d;

  assign ready_next = ready_d && next_state == ST_L0;

  // The count of data blocks (data slots at gen1/2) restarts with each set and
  // stops at the due point, so a prompt acknowledge gives one set per 370 blocks
  // (590 slots) and a late one never shortens the next interval.
  assign block_end = ready_d && (!gen3 || slot_q == 2'd3);
  assign skp_due = skp_count_q == (gen3 ? SKP_DUE_BLOCK : SKP_DUE_SLOT);

  always_comb begin
    if (state_q != ST_L0 || (os_start && want == TXK_SKP))
      skp_count_d = 10'd0;
    else if (block_end && !skp_due)
      skp_count_d = skp_count_q + 10'd1;
    else
      skp_count_d = skp_count_q;
  end

  // the request follows ll_link_up down in the same cycle
  always_comb begin
    if (next_state != ST_L0)
      os_req_d = 1'b0;
    else if (os_req_q)
      os_req_d = !ack_hit;
    else
      os_req_d = skp_due && !skp_go_q && !skp_armed_q && !skp_arm;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_q <= '0;
      cmd_q.kind <= TXK_ELECIDLE;
      cmd_q.link_num <= 8'(LINK);
      cmd_q.link_pad <= 1'b1;
      cmd_q.lane_pad <= 1'b1;
      ready_q <= 1'b0;
      frame_q <= 7'd0;
      valid_after_q <= 1'b0;
      l0_aligned_q <= 1'b0;
      slot_q <= 2'd0;
      os_busy_q <= 1'b0;
      os_kind_q <= TXK_ELECIDLE;
      os_word_q <= 3'd0;
      os_fresh_q <= 1'b0;
      stream_open_q <= 1'b0;
      skp_count_q <= 10'd0;
      os_req_q <= 1'b0;
      ack_window_q <= 1'b0;
      skp_go_q <= 1'b0;
      skp_armed_q <= 1'b0;
    end else begin
      cmd_q <= cmd_d;

      // rst_early leads rst by one cycle. It keeps ll_tx_ready low in the first cycle
      // of reset, in which an accepted word would be dropped.
      ready_q <= ready_next && !rst_early;
      frame_q <= frame_d;
      valid_after_q <= valid_after_d;
      l0_aligned_q <= state_q == ST_L0 && next_state == ST_L0 && (l0_aligned_q || ready_next);
      slot_q <= slot_d;
      os_busy_q <= os_busy_d;
      os_kind_q <= os_kind_d;
      os_word_q <= os_word_d;
      stream_open_q <= stream_open_d;
      skp_count_q <= skp_count_d;
      os_req_q <= os_req_d;

      // a set started as the state changes belongs to the old state and is not counted
      if (enter)
        os_fresh_q <= 1'b0;
      else if (os_start)
        os_fresh_q <= 1'b1;

      // the acknowledge reaches us one cycle late, so the window is the slot shown last cycle
      ack_window_q <= ready_q && os_req_q && !skp_go_q && !skp_armed_q && (!gen3 || slot_q == 2'd3);

      if (state_q != ST_L0) begin
        skp_go_q <= 1'b0;
        skp_armed_q <= 1'b0;
      end else begin
        skp_go_q <= (skp_go_q || ack_hit) && !skp_arm;
        skp_armed_q <= (skp_armed_q || skp_arm) && !(os_start && os_kind_d == TXK_SKP);
      end
    end
  end

  // outputs to status, the arbiter and the bank
  logic idle_settled;
  logic next_down;
  logic quiescent_q;
  logic link_up_q;
  logic was_up_q;
  logic evt_up_q;
  logic evt_down_q;
  logic eq_request_q;
  logic set_clear_q;
  logic set_detect_q;
  logic set_shrink_q;
  logic set_candidates_q;
  logic set_accept_q;
  logic set_reverse_q;

  assign idle_settled = idle_run_q == IDLE_SETTLED;

  // The receive R5 register loads this value too, to keep ll_rx_valid from outlasting ll_link_up.
  assign link_up_next = !rst && next_state == ST_L0;

  assign next_down = next_state == ST_DETECT_QUIET || next_state == ST_HOT_RESET || next_state == ST_DISABLED;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiescent_q <= 1'b1;
      link_up_q <= 1'b0;
      was_up_q <= 1'b0;
      evt_up_q <= 1'b0;
      evt_down_q <= 1'b0;
      eq_request_q <= 1'b0;
      set_clear_q <= 1'b1;
      set_detect_q <= 1'b0;
      set_shrink_q <= 1'b0;
      set_candidates_q <= 1'b0;
      set_accept_q <= 1'b0;
      set_reverse_q <= 1'b0;
    end else begin
      quiescent_q <= idle_settled && ((next_state == ST_DETECT_QUIET && rate_q == RATE_GEN1)
                                      || (next_state == ST_DISABLED && eios_sent_d && all_elecidle));
      link_up_q <= link_up_next;

      // a link is up from its link-up event to its link-down event
      if (enter && next_state == ST_L0)
        was_up_q <= 1'b1;
      else if (enter && next_down)
        was_up_q <= 1'b0;
      evt_up_q <= enter && next_state == ST_L0 && !was_up_q;
      evt_down_q <= enter && next_down && was_up_q;
      eq_request_q <= next_state == ST_REC_EQ;
      set_clear_q <= next_state == ST_DETECT_QUIET;
      set_detect_q <= next_state == ST_DETECT_ACTIVE;
      set_shrink_q <= shrink;
      set_candidates_q <= enter && next_state == ST_CFG_LW_START && state_q == ST_REC_RCVRCFG;
      set_accept_q <= next_state == ST_CFG_LW_ACCEPT;
      set_reverse_q <= reverse;
    end
  end

  assign tx_cmd = cmd_q;
  assign tx_ready = ready_q;
  assign os_req = os_req_q;
  assign state = state_q;
  assign rate = rate_q;
  assign link_up = link_up_q;
  assign evt_link_up = evt_up_q;
  assign evt_link_down = evt_down_q;
  assign quiescent = quiescent_q;
  assign eq_request = eq_request_q;
  assign set_clear = set_clear_q;
  assign set_detect = set_detect_q;
  assign set_shrink = set_shrink_q;
  assign set_candidates = set_candidates_q;
  assign set_accept = set_accept_q;
  assign set_reverse = set_reverse_q;

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ready_q || cmd_q.kind == TXK_DATA);
      assert (!ready_q || state_q == ST_L0);
      assert (!os_req_q || state_q == ST_L0);
    end
  end

endmodule

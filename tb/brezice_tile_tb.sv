`timescale 1ns/1ps

module brezice_tile_tb;
  import brezice_model_pkg::*;

  // the tile's STEER_SOURCES is out of the bench's sight, so maps and reversals are judged at the lowest
  // accepted value. expect_link fails a run whose outcome would change at any value up to the highest.
  localparam int STEER_SOURCES_LOW = 4;
  localparam int STEER_SOURCES_HIGH = 8;
  localparam int RX_LATENCY = 5;
  // gen1 is due after eight idle cycles at the transmit command, which runs four cycles ahead of
  // pipe_tx_elecidle. The bound leaves room for the rate's own registers.
  localparam int QUIET_RATE_CYCLES = 16;
  // four cycles from ll_tx to pipe_tx, and the partner reports a word one cycle after it samples it
  localparam int TX_REPORT = 5;
  localparam int WINDOW = 65 * 300;

  real    period_ns = 1.0;
  string  test = "workload";
  int     tick_period = 400;
  int     watchdog = 80000;
  bit     verbose = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  // dut ports
  logic          pclk = 1'b0;
  logic          pclk_run = 1'b1;
  logic          prst_n = 1'b0;
  logic [3:0]    tclk = '0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_out;
  logic [255:0]  pipe_rx_data;
  logic [15:0]   pipe_rx_sync;
  logic [7:0]    pipe_rx_valid;
  logic [7:0]    pipe_rx_elecidle;
  logic [7:0]    pipe_rx_detected;
  logic [255:0]  pipe_tx_data;
  logic [15:0]   pipe_tx_sync;
  logic [7:0]    pipe_tx_valid;
  logic [7:0]    pipe_tx_elecidle;
  logic [23:0]   pipe_rate;
  logic [7:0]    pipe_eq_req;
  logic [7:0]    pipe_eq_ack;
  logic [255:0]  ll_rx_data;
  logic [15:0]   ll_rx_sync;
  logic [7:0]    ll_rx_valid;
  logic [255:0]  ll_tx_data = '0;
  logic [15:0]   ll_tx_sync = '0;
  logic [7:0]    ll_tx_valid = '0;
  logic [3:0]    ll_tx_ready;
  logic [3:0]    ll_tx_os_req;
  logic [3:0]    ll_tx_os_ack;
  logic [3:0]    ll_link_up;
  logic [11:0]   ll_link_rate;
  logic          cfg_valid = 1'b0;
  logic [1:0]    cfg_bifurcation = 2'd0;
  logic [23:0]   cfg_steer = STEER_IDENTITY;
  logic          cfg_fast_train = 1'b1;
  logic [11:0]   cfg_target_rate = {4{GEN5}};
  logic [15:0]   cfg_target_width = {4{4'd8}};
  logic [3:0]    cfg_hot_reset = '0;
  logic [3:0]    cfg_disable = '0;
  logic [3:0]    cfg_retrain = '0;
  logic          timeout_tick = 1'b0;
  logic [19:0]   sts_ltssm_state;
  logic [15:0]   sts_link_width;
  logic [11:0]   sts_link_rate;
  logic [3:0]    sts_reversed;
  logic [1:0]    sts_bifurcation;
  logic          sts_cfg_pending;
  logic [3:0]    evt_link_up;
  logic [3:0]    evt_link_down;

  brezice_tile dut (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .tclk0            (tclk[0]),
    .tclk1            (tclk[1]),
    .tclk2            (tclk[2]),
    .tclk3            (tclk[3]),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out),
    .pipe_rx_data     (pipe_rx_data),
    .pipe_rx_sync     (pipe_rx_sync),
    .pipe_rx_valid    (pipe_rx_valid),
    .pipe_rx_elecidle (pipe_rx_elecidle),
    .pipe_rx_detected (pipe_rx_detected),
    .pipe_tx_data     (pipe_tx_data),
    .pipe_tx_sync     (pipe_tx_sync),
    .pipe_tx_valid    (pipe_tx_valid),
    .pipe_tx_elecidle (pipe_tx_elecidle),
    .pipe_rate        (pipe_rate),
    .pipe_eq_req      (pipe_eq_req),
    .pipe_eq_ack      (pipe_eq_ack),
    .ll_rx_data       (ll_rx_data),
    .ll_rx_sync       (ll_rx_sync),
    .ll_rx_valid      (ll_rx_valid),
    .ll_tx_data       (ll_tx_data),
    .ll_tx_sync       (ll_tx_sync),
    .ll_tx_valid      (ll_tx_valid),
    .ll_tx_ready      (ll_tx_ready),
    .ll_tx_os_req     (ll_tx_os_req),
    .ll_tx_os_ack     (ll_tx_os_ack),
    .ll_link_up       (ll_link_up),
    .ll_link_rate     (ll_link_rate),
    .cfg_valid        (cfg_valid),
    .cfg_bifurcation  (cfg_bifurcation),
    .cfg_steer        (cfg_steer),
    .cfg_fast_train   (cfg_fast_train),
    .cfg_target_rate  (cfg_target_rate),
    .cfg_target_width (cfg_target_width),
    .cfg_hot_reset    (cfg_hot_reset),
    .cfg_disable      (cfg_disable),
    .cfg_retrain      (cfg_retrain),
    .timeout_tick     (timeout_tick),
    .sts_ltssm_state  (sts_ltssm_state),
    .sts_link_width   (sts_link_width),
    .sts_link_rate    (sts_link_rate),
    .sts_reversed     (sts_reversed),
    .sts_bifurcation  (sts_bifurcation),
    .sts_cfg_pending  (sts_cfg_pending),
    .evt_link_up      (evt_link_up),
    .evt_link_down    (evt_link_down)
  );

  // partners and phy

  logic [3:0]    partner_rst_n = '0;
  logic [3:0]    partner_lanes [4];
  logic [2:0]    partner_rate [4];
  logic [55:0]   partner_phase [4];
  logic [15:0]   partner_skp [4];
  logic [3:0]    partner_skp_odd = '0;
  logic [3:0]    partner_auto = '1;
  logic [3:0]    partner_recover = '0;
  logic [1:0]    partner_direct [4];
  logic [7:0]    partner_mute [4];
  logic [3:0]    partner_framing = '0;
  logic [7:0]    partner_skew [4];
  logic [3:0]    partner_outside = '0;
  int            partner_wire [4][8];

  logic [7:0]    lane_present = '0;
  logic [15:0]   lane_partner = '0;
  logic [23:0]   lane_index = '0;
  logic [31:0]   eq_delay = 32'h3333_3333;

  logic [1023:0] partner_tx_data;
  logic [63:0]   partner_tx_sync;
  logic [31:0]   partner_tx_valid;
  logic [31:0]   partner_tx_elecidle;
  logic [1023:0] partner_rx_data;
  logic [63:0]   partner_rx_sync;
  logic [31:0]   partner_rx_valid;
  logic [31:0]   partner_rx_elecidle;

  logic [7:0]    sent_valid [4];
  logic [255:0]  sent_plain [4];
  logic [15:0]   sent_sync [4];
  logic [7:0]    recv_valid [4];
  logic [255:0]  recv_data [4];
  logic [7:0]    recv_skp [4];
  logic [7:0]    recv_eios [4];
  logic [7:0]    recv_os_bad [4];
  logic [7:0]    recv_ts [4];
  logic [7:0]    recv_ts_bad [4];
  logic [7:0]    recv_ts2 [4];
  logic [63:0]   recv_ts_link [4];
  logic [63:0]   recv_ts_lane [4];
  logic [63:0]   recv_ts_rate [4];
  logic [63:0]   recv_ts_ctrl [4];
  logic [3:0]    partner_state [4];
  logic [2:0]    partner_rate_now [4];

  for (genvar j = 0; j < 4; j++) begin : partners
    link_partner partner (
      .clk          (pclk),
      .rst_n        (partner_rst_n[j]),
      .lane_count   (partner_lanes[j]),
      .max_rate     (partner_rate[j]),
      .slot_base    (3'(j * bifurcation_width(bif_force))),
      .gap_phase    (partner_phase[j]),
      .skp_interval (partner_skp[j]),
      .skp_odd      (partner_skp_odd[j]),
      .auto_start   (partner_auto[j]),
      .recover      (partner_recover[j]),
      .direct_ctrl  (partner_direct[j]),
      .mute         (partner_mute[j]),
      .framing      (partner_framing[j]),
      .skew         (partner_skew[j]),
      .outside_ts1  (partner_outside[j]),
      .tx_data      (partner_tx_data[256*j +: 256]),
      .tx_sync      (partner_tx_sync[16*j +: 16]),
      .tx_valid     (partner_tx_valid[8*j +: 8]),
      .tx_elecidle  (partner_tx_elecidle[8*j +: 8]),
      .rx_data      (partner_rx_data[256*j +: 256]),
      .rx_sync      (partner_rx_sync[16*j +: 16]),
      .rx_valid     (partner_rx_valid[8*j +: 8]),
      .rx_elecidle  (partner_rx_elecidle[8*j +: 8]),
      .sent_valid   (sent_valid[j]),
      .sent_plain   (sent_plain[j]),
      .sent_sync    (sent_sync[j]),
      .sent_pattern (),
      .recv_valid   (recv_valid[j]),
      .recv_data    (recv_data[j]),
      .recv_skp     (recv_skp[j]),
      .recv_eios    (recv_eios[j]),
      .recv_os_bad  (recv_os_bad[j]),
      .recv_ts      (recv_ts[j]),
      .recv_ts_bad  (recv_ts_bad[j]),
      .recv_ts2     (recv_ts2[j]),
      .recv_ts_link (recv_ts_link[j]),
      .recv_ts_lane (recv_ts_lane[j]),
      .recv_ts_rate (recv_ts_rate[j]),
      .recv_ts_ctrl (recv_ts_ctrl[j]),
      .state        (partner_state[j]),
      .rate         (partner_rate_now[j])
    );
  end

  pipe_phy phy (
    .clk                 (pclk),
    .lane_present        (lane_present),
    .lane_partner        (lane_partner),
    .lane_index          (lane_index),
    .eq_delay            (eq_delay),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_sync        (pipe_tx_sync),
    .pipe_tx_valid       (pipe_tx_valid),
    .pipe_tx_elecidle    (pipe_tx_elecidle),
    .pipe_eq_req         (pipe_eq_req),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_sync        (pipe_rx_sync),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_elecidle    (pipe_rx_elecidle),
    .pipe_rx_detected    (pipe_rx_detected),
    .pipe_eq_ack         (pipe_eq_ack),
    .partner_tx_data     (partner_tx_data),
    .partner_tx_sync     (partner_tx_sync),
    .partner_tx_valid    (partner_tx_valid),
    .partner_tx_elecidle (partner_tx_elecidle),
    .partner_rx_data     (partner_rx_data),
    .partner_rx_sync     (partner_rx_sync),
    .partner_rx_valid    (partner_rx_valid),
    .partner_rx_elecidle (partner_rx_elecidle)
  );

  // clock and prescaler tick

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("tick=%d", tick_period));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
  end

  always #(period_ns / 2.0) if (pclk_run) pclk = ~pclk;

  int tick_count = 0;

  always @(posedge pclk) begin
    tick_count <= tick_count + 1 >= tick_period ? 0 : tick_count + 1;
    timeout_tick <= tick_count == tick_period - 1;
  end

  // reporting

  int     failure_count [string];
  longint failure_first [string];
  longint failure_last [string];

  // a failure prints twice at most; repeats of the same kind are counted and summed up at the end
  function automatic string failure_kind(input string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, string'(message[i])};
    return kind;
  endfunction

  task automatic fail(input string message);
    string kind;
    kind = failure_kind(message);
    errors++;
    if (!failure_count.exists(kind)) begin
      failure_count[kind] = 0;
      failure_first[kind] = cycle;
    end
    failure_count[kind]++;
    failure_last[kind] = cycle;
    if (failure_count[kind] <= 2)
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, message);
    if (failure_count.num() > 24) begin
      $display("BENCH FAIL too many kinds of failure");
      $finish;
    end
  endtask

  task automatic failure_summary();
    foreach (failure_count[kind])
      if (failure_count[kind] > 2)
        $display("BENCH FAIL %0d times from cycle %0d to %0d: %s", failure_count[kind], failure_first[kind],
                 failure_last[kind], kind);
  endtask

  // expectations the checks read

  logic [1:0]  bif_force = 2'd0;
  logic [23:0] steer_force = STEER_IDENTITY;
  logic        pending_expected = 1'b0;
  logic [3:0]  expect_valid = '0;
  int          expect_width [4];
  logic        expect_reversed [4];
  logic [2:0]  expect_rate [4];
  logic [3:0]  hold_l0 = '0;
  logic        offer_random = 1'b0;
  logic        offers_stopped = 1'b0;
  logic        noisy_ack = 1'b0;
  logic        cfg_ready_seen = 1'b0;

  function automatic int link_state(input int k);
    return int'(sts_ltssm_state[5*k +: 5]);
  endfunction

  logic [23:0] steer_map;
  int          width_now;

  always_comb begin
    steer_map = link_rules::steer_in_force(steer_force, STEER_SOURCES_LOW);
    width_now = bifurcation_width(bif_force);
  end

  function automatic int force_width();
    return width_now;
  endfunction

  function automatic int links_used();
    return 8 / force_width();
  endfunction

  function automatic int slot_link(input int s);
    return s / force_width();
  endfunction

  function automatic int trained_width(input int k);
    return int'(sts_link_width[4*k +: 4]);
  endfunction

  // physical lane of position i of link k
  function automatic int position_lane(input int k, input int i);
    return int'(steer_map[3 * (k * width_now + i) +: 3]);
  endfunction

  function automatic logic position_in_width(input int k, input int i);
    int w;
    int width;
    w = force_width();
    width = expect_valid[k] ? expect_width[k] : trained_width(k);
    return expect_reversed[k] ? i >= w - width : i < width;
  endfunction

  function automatic int slot_lane(input int s);
    int k;
    int j;
    k = slot_link(s);
    j = s - k * force_width();
    return link_lane(bif_force, steer_map, k, j, expect_reversed[k]);
  endfunction

  function automatic logic gen12_link(input int k);
    return ll_link_rate[3*k +: 3] <= GEN2;
  endfunction

  // link-layer transmit model

  typedef struct packed {
    logic [31:0] word;
    logic [1:0]  sync;
    longint      stamp;
    logic        idle;
  } tx_entry_t;

  tx_entry_t tx_queue [8][$];
  int        tx_serial [8];
  longint    accepted [8];

  // pipe_rx of the last eight cycles by physical lane, with the partner's plain word
  logic        rx_seen_valid [8][8];
  logic [31:0] rx_seen_word [8][8];
  logic [1:0]  rx_seen_sync [8][8];

  int        slot_count [4];
  logic      acked [4];
  logic      last_pending [4];
  longint    skp_report [4];
  int        slots_since_set [4];
  logic      set_seen [4];
  logic      expect_skp [8];
  int        skp_sets [4];
  logic [3:0] ack_legal;
  logic [3:0] ack_noise;
  logic [3:0] noise_roll = '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ack_legal[k] = ll_tx_os_req[k] && ll_tx_ready[k] && !acked[k] && !symbols_near(k)
                     && (gen12_link(k) || slot_count[k] % 4 == 2);
      ack_noise[k] = noisy_ack && noise_roll[k] && !ack_legal[k] && !acked[k]
                     && (!ll_tx_os_req[k] || !ll_tx_ready[k] || (!gen12_link(k) && slot_count[k] % 4 != 2));
      ll_tx_os_ack[k] = ack_legal[k] || ack_noise[k];
    end
  end

  // gen1/2 link-layer words of K symbols, sent in a row once every SYMBOL_PERIOD words:
  // END and COM, two SKP, then SKP and STP. The COM in symbol 1 and the three SKP form a
  // SKP set that starts in the middle of a word.
  localparam int SYMBOL_PERIOD = 40;
  localparam logic [15:0] SYMBOL_WORDS [3] = '{{COM, END}, {SKP, SKP}, {STP, SKP}};

  logic offer_symbols = 1'b0;
  int   symbol_word [8];
  int   symbol_offered [8];
  int   symbol_sets [8];
  int   symbol_sets_seen [8];
  int   framing_seen [8];

  // the next word of slot s: 1 to 3 for the K words, 0 for data
  function automatic int symbol_offer(input int s);
    int k;
    k = slot_link(s);
    if (symbol_word[s] != 0)
      return symbol_word[s] + 1;
    if (offer_symbols && k < links_used() && gen12_link(k) && (tx_serial[s] + 1) % SYMBOL_PERIOD == 0)
      return 1;
    return 0;
  endfunction

  // the set that an acknowledge brings must not fall between the K words, so the bench
  // holds its acknowledge while the last data slot before the set would be one of them
  function automatic logic symbols_near(input int k);
    int s;
    if (k >= links_used())
      return 1'b0;
    s = k * force_width();
    return symbol_offered[s] == 1
           || (symbol_offered[s] == 0 && symbol_word[s] == 0 && offer_symbols && gen12_link(k)
               && (tx_serial[s] + 2) % SYMBOL_PERIOD == 0);
  endfunction

  function automatic logic offered_slot(input int s);
    int k;
    int width;
    k = slot_link(s);
    if (k >= links_used())
      return 1'b0;
    width = trained_width(k);
    return width == 0 || s - k * force_width() < width;
  endfunction

  // check bookkeeping

  logic      prst_q = 1'b0;
  logic [3:0] link_up_q = '0;
  logic      reset_done = 1'b0;
  logic      was_running = 1'b0;
  int        reset_age = 0;
  int        release_age = 0;
  int        previous_state [4];
  int        state_age [4];
  int        up_age [4];
  logic      link_is_up [4];
  longint    events_due_up [4];
  longint    events_due_down [4];
  longint    events_up [4];
  longint    events_down [4];
  int        event_skew_age [4];
  int        valid_gap [4];
  logic [2:0] pace_rate [4];
  int        pace_lane [4];
  int        frame_words [4];
  logic      frame_started [4];
  logic      rate_reached [4];
  logic [7:0] eq_acked [4];
  int        equalizations [4];
  longint    last_equalization [4];
  int        os_req_age [4];
  logic      os_req_due [4];
  int        pending_mismatch_age = 0;
  logic [25:0] cfg_inputs_seen [3];
  logic [2:0] loaded_seen = '0;
  int        run_age = 0;
  int        bif_mismatch_age = 0;
  longint    target_rate_changed = 0;
  int        polling_ts1 [4];
  logic      polling_counting [4];
  int        polling_first [4];
  logic [7:0] eios_seen [4];
  int        stint [4];
  int        stint_seen [4][8];
  int        state_seen [4][8];
  int        ts_run [4];
  int        eieos_stint [4];
  int        first_stint [4];
  logic      first_due [4];
  int        rx_latency_max = 0;

  // holds and timeouts
  longint    last_tick = -1000;
  int        hot_ticks [4];
  int        hot_ticks_after [4];
  longint    hot_second_tick [4];
  logic      hot_overdue [4];
  int        hot_high_age [4];
  int        hot_low_age [4];
  int        disable_high_age [4];
  int        quiet_free_age [4];
  int        unconfigured_age = 0;
  int        pending_age = 0;
  int        map_age = 0;
  int        configured_target [4];

  // rate changes against electrical idle
  logic [23:0] rate_seen = '0;
  int        tx_idle_age [8];
  logic [1:0] bifurcation_seen = 2'd0;

  // set and block framing per lane
  logic        tx_idle [8];
  int          tx_idle_entries [8];
  int          tx_idle_exits [8];
  int          set_position [8];
  int          set_length [8];
  logic [31:0] set_first_word [8];
  logic [1:0]  set_first_sync [8];

  // measurement window
  logic      measuring = 1'b0;
  longint    window_start = 0;
  longint    window_tx [8];
  longint    window_rx [8];
  longint    window_accepted [8];

  function automatic logic transition_ok(input int from, input int to);
    if (from == to)
      return 1'b1;
    case (from)
      S_DETECT_QUIET:  return to == S_DETECT_ACTIVE;
      S_DETECT_ACTIVE: return to inside {S_DETECT_QUIET, S_POLL_ACTIVE};
      S_POLL_ACTIVE:   return to inside {S_DETECT_QUIET, S_POLL_CONFIG};
      S_POLL_CONFIG:   return to inside {S_DETECT_QUIET, S_LW_START};
      S_LW_START:      return to inside {S_DETECT_QUIET, S_LW_ACCEPT, S_DISABLED};
      S_LW_ACCEPT:     return to inside {S_DETECT_QUIET, S_LANENUM_WAIT};
      S_LANENUM_WAIT:  return to inside {S_DETECT_QUIET, S_CFG_COMPLETE, S_DISABLED};
      S_CFG_COMPLETE:  return to inside {S_DETECT_QUIET, S_CFG_IDLE, S_DISABLED};
      S_CFG_IDLE:      return to inside {S_DETECT_QUIET, S_L0, S_DISABLED};
      S_L0:            return to == S_RCVRLOCK;
      S_RCVRLOCK:      return to inside {S_DETECT_QUIET, S_RCVRCFG, S_HOT_RESET, S_DISABLED};
      S_RCVRCFG:       return to inside {S_DETECT_QUIET, S_SPEED, S_LW_START, S_RECOVERY_IDLE, S_HOT_RESET, S_DISABLED};
      S_SPEED:         return to inside {S_EQUALIZATION, S_RCVRLOCK};
      S_EQUALIZATION:  return to inside {S_DETECT_QUIET, S_RCVRLOCK};
      S_RECOVERY_IDLE: return to inside {S_DETECT_QUIET, S_L0, S_HOT_RESET, S_DISABLED};
      S_HOT_RESET:     return to == S_DETECT_QUIET;
      S_DISABLED:      return to == S_DETECT_QUIET;
      default:         return 1'b0;
    endcase
  endfunction

  // transmit side: acceptance, handshake and what the partner saw

  task automatic clear_link_queues(input int k);
    for (int s = 0; s < 8; s++) begin
      if (slot_link(s) == k) begin
        expect_skp[s] = 1'b0;
        symbol_word[s] = 0;
        symbol_sets[s] = 0;
      end
    end
  endtask

  task automatic ll_accept(input longint stamp);
    int k;
    for (int s = 0; s < 8; s++) begin
      k = slot_link(s);
      if (k < links_used() && ll_tx_ready[k] && offered_slot(s)) begin
        if (ll_tx_valid[s]) begin
          tx_queue[s].push_back('{word: ll_tx_data[32*s +: 32], sync: ll_tx_sync[2*s +: 2], stamp: stamp,
                                  idle: 1'b0});
          tx_serial[s]++;
          if (symbol_offered[s] != 0)
            symbol_word[s] = symbol_offered[s] % 3;
          accepted[s]++;
          if (measuring)
            window_accepted[s]++;
        end else if (!offers_stopped) begin
          tx_queue[s].push_back('{word: 32'h0, sync: 2'b00, stamp: stamp, idle: 1'b1});
        end
      end
    end
  endtask

  // 588 data slots at gen1/2, 369 blocks of four at gen3+
  function automatic int skp_due_slots(input int k);
    return gen12_link(k) ? 588 : 369 * 4;
  endfunction

  task automatic ll_handshake(input longint stamp);
    int blocks;
    for (int k = 0; k < 4; k++) begin
      if (!ll_link_up[k]) begin
        slot_count[k] = 0;
        acked[k] = 1'b0;
        last_pending[k] = 1'b0;
        slots_since_set[k] = 0;
        set_seen[k] = 1'b0;
        os_req_age[k] = 0;
        os_req_due[k] = 1'b0;
        continue;
      end
      if (acked[k] && !ll_tx_os_req[k])
        acked[k] = 1'b0;

      // skp request timing
      if (os_req_due[k] && !ll_tx_os_req[k])
        fail($sformatf("link %0d: ll_tx_os_req low in the cycle after data slot %0d, the SKP due point", k,
                       slots_since_set[k]));
      os_req_due[k] = 1'b0;
      if (ll_tx_os_req[k] && !acked[k] && slots_since_set[k] < skp_due_slots(k))
        fail($sformatf("link %0d: ll_tx_os_req high after %0d data slots, before the SKP due point", k,
                       slots_since_set[k]));

      if (acked[k]) begin
        os_req_age[k]++;
        if (os_req_age[k] == 16)
          fail($sformatf("link %0d: ll_tx_os_req still high 16 cycles after the acknowledge", k));
      end
      if (ll_tx_ready[k]) begin
        if (last_pending[k]) begin
          last_pending[k] = 1'b0;
          skp_report[k] = stamp + TX_REPORT;
          blocks = gen12_link(k) ? slots_since_set[k] + 1 : (slots_since_set[k] + 1) / 4;
          if (gen12_link(k) ? (blocks < 588 || blocks > 593) : (blocks > 372 || (set_seen[k] && blocks < 369)))
            fail($sformatf("link %0d: SKP set after %0d data %s, expected every %0d", k, blocks,
                           gen12_link(k) ? "slots" : "blocks", gen12_link(k) ? 590 : 370));
          slots_since_set[k] = -1;
          set_seen[k] = 1'b1;
        end
        if (ack_legal[k]) begin
          acked[k] = 1'b1;
          last_pending[k] = 1'b1;
          os_req_age[k] = 0;
        end
        slot_count[k]++;
        slots_since_set[k]++;
        if (slots_since_set[k] == skp_due_slots(k))
          os_req_due[k] = 1'b1;
      end
    end
  endtask

  task automatic ll_offer();
    int k;
    int kind;
    logic offer;
    for (int s = 0; s < 8; s++) begin
      k = slot_link(s);
      kind = symbol_offer(s);
      offer = offered_slot(s) && !offers_stopped && (kind != 0 || !offer_random || $urandom_range(0, 7) != 0);
      ll_tx_valid[s] <= offer;
      symbol_offered[s] <= offer ? kind : 0;
      if (kind != 0) begin
        ll_tx_data[32*s +: 32] <= {16'h0, SYMBOL_WORDS[kind - 1]};
        ll_tx_sync[2*s +: 2] <= 2'b11;
      end else begin
        ll_tx_data[32*s +: 32] <= pattern_word(s, tx_serial[s] + 1, 1'b1, k < 4 && gen12_link(k));
        ll_tx_sync[2*s +: 2] <= 2'b00;
      end
    end
    for (int k = 0; k < 4; k++)
      noise_roll[k] <= $urandom_range(0, 5) == 0;
  endtask

  task automatic check_partner_reports(input longint stamp, input logic in_reset);
    int s;
    int k;
    int found;
    tx_entry_t entry;
    logic [31:0] word;
    for (int j = 0; j < 4; j++) begin
      if (j >= links_used())
        continue;
      k = j;
      for (int q = 0; q < 8; q++) begin
        if (q >= force_width())
          continue;
        s = k * force_width() + q;
        if (recv_skp[j][q]) begin
          if (expect_skp[s]) begin
            skp_sets[k]++;
          end else if (symbol_sets[s] > 0) begin
            symbol_sets[s]--;
            symbol_sets_seen[s]++;
          end else if (!in_reset && ll_link_up[k] && up_age[k] > 16
                       && partner_rate_now[j] == ll_link_rate[3*k +: 3]) begin
            fail($sformatf("slot %0d: SKP set on pipe_tx without an acknowledge at the data slot before it", s));
          end
          expect_skp[s] = 1'b0;
        end
        if (!recv_valid[j][q])
          continue;
        word = recv_data[j][32*q +: 32];
        if (expect_skp[s] && !in_reset) begin
          fail($sformatf("slot %0d: data word %08h where the SKP set was due after the acknowledge", s, word));
          expect_skp[s] = 1'b0;
        end
        if (tx_queue[s].size() == 0 && !(link_state(k) inside {S_CFG_IDLE, S_L0, S_RECOVERY_IDLE}))
          continue;
        if (tx_queue[s].size() > 0 && tx_queue[s][0].stamp + TX_REPORT == stamp) begin
          entry = tx_queue[s].pop_front();
          if (word != entry.word)
            fail($sformatf("slot %0d: pipe_tx carried %08h four cycles after %08h was accepted at cycle %0d",
                           s, word, entry.word, entry.stamp));
          if (stamp == skp_report[k])
            expect_skp[s] = 1'b1;
          continue;
        end
        if (word == 32'h0 || partner_rate_now[j] != ll_link_rate[3*k +: 3])
          continue;
        found = -1;
        for (int i = 0; i < tx_queue[s].size() && i < 8 && found < 0; i++)
          if (tx_queue[s][i].word == word)
            found = i;
        if (found < 0) begin
          fail($sformatf("slot %0d: pipe_tx carried data %08h that was never accepted on ll_tx", s, word));
          continue;
        end
        fail($sformatf("slot %0d: word %08h left on pipe_tx %0d cycles after it was accepted, expected %0d", s, word,
                       stamp - tx_queue[s][found].stamp - 1, TX_REPORT - 1));
        for (int i = 0; i <= found; i++)
          void'(tx_queue[s].pop_front());
      end
    end
    for (s = 0; s < 8; s++) begin
      if (tx_queue[s].size() > 0 && tx_queue[s][0].stamp + TX_REPORT + 2 < stamp) begin
        entry = tx_queue[s].pop_front();
        fail($sformatf("slot %0d: word %08h accepted at cycle %0d did not leave on pipe_tx four cycles later",
                       s, entry.word, entry.stamp));
      end
    end
  endtask

  // K symbols are never scrambled, so the link layer's K words leave on pipe_tx as they were accepted
  task automatic check_symbol_words(input longint stamp);
    tx_entry_t entry;
    int lane;
    for (int s = 0; s < 8; s++) begin
      if (tx_queue[s].size() == 0 || tx_queue[s][0].sync == 2'b00 || tx_queue[s][0].stamp + TX_REPORT - 1 != stamp)
        continue;
      entry = tx_queue[s].pop_front();
      lane = slot_lane(s);
      if (!pipe_tx_valid[lane] || pipe_tx_sync[2*lane +: 2] != entry.sync
          || pipe_tx_data[32*lane +: 32] != {16'h0, entry.word[15:0]})
        fail($sformatf("slot %0d: lane %0d sent %08h/%02b valid %0b four cycles after the K word %04h/%02b", s, lane,
                       pipe_tx_data[32*lane +: 32], pipe_tx_sync[2*lane +: 2], pipe_tx_valid[lane],
                       entry.word[15:0], entry.sync));
      if (entry.word[15:8] == COM)
        symbol_sets[s]++;
    end
  endtask

  // receive side: pipe_rx against ll_rx

  task automatic record_pipe_rx(input longint stamp);
    int index;
    int j;
    int q;
    index = int'(stamp % 8);
    for (int p = 0; p < 8; p++) begin
      j = int'(lane_partner[2*p +: 2]);
      q = int'(lane_index[3*p +: 3]);
      rx_seen_valid[p][index] = pipe_rx_valid[p];
      rx_seen_word[p][index] = lane_present[p] ? sent_plain[j][32*q +: 32] : pipe_rx_data[32*p +: 32];
      rx_seen_sync[p][index] = pipe_rx_sync[2*p +: 2];
      if (lane_present[p] && pipe_rx_valid[p] != sent_valid[j][q])
        fail($sformatf("bench: lane %0d pipe_rx_valid %0b but partner %0d lane %0d sent %0b", p, pipe_rx_valid[p], j,
                       q, sent_valid[j][q]));
    end
  endtask

  // latency of an ll_rx word that did not come exactly RX_LATENCY cycles after pipe_rx, or -1
  function automatic int other_latency(input int lane, input longint stamp, input logic [31:0] word,
                                       input logic [1:0] sync);
    int index;
    for (int latency = 1; latency < 8; latency++) begin
      index = int'((stamp - latency) % 8);
      if (latency != RX_LATENCY && rx_seen_valid[lane][index] && rx_seen_word[lane][index] == word
          && rx_seen_sync[lane][index] == sync)
        return latency;
    end
    return -1;
  endfunction

  // a valid word at pipe_rx in cycle t is on ll_rx in cycle t + 5 exactly when ll_link_up is high then
  task automatic check_ll_rx(input longint stamp);
    int k;
    int position;
    int lane;
    int index;
    int latency;
    logic expected;
    logic [31:0] word;
    logic [1:0] sync;
    index = int'((stamp - RX_LATENCY) % 8);
    for (int s = 0; s < 8; s++) begin
      k = slot_link(s);
      word = ll_rx_data[32*s +: 32];
      sync = ll_rx_sync[2*s +: 2];
      if (k >= links_used()) begin
        if (ll_rx_valid[s])
          fail($sformatf("slot %0d: ll_rx_valid high on a slot that bifurcation %0d does not use", s, bif_force));
        continue;
      end
      position = s - k * force_width();
      lane = link_lane(bif_force, steer_map, k, position, sts_reversed[k]);
      expected = ll_link_up[k] && position < trained_width(k) && rx_seen_valid[lane][index];
      if (ll_rx_valid[s] && (!ll_link_up[k] || link_state(k) != S_L0)) begin
        fail($sformatf("slot %0d: ll_rx_valid high outside L0", s));
        continue;
      end
      if (ll_rx_valid[s] && measuring)
        window_rx[s]++;
      if (ll_rx_valid[s] && position >= trained_width(k)) begin
        fail($sformatf("slot %0d: ll_rx_valid high on a slot outside the link's width %0d", s, trained_width(k)));
      end else if (ll_rx_valid[s] && !expected) begin
        latency = other_latency(lane, stamp, word, sync);
        if (latency < 0)
          fail($sformatf("slot %0d: ll_rx carried %08h/%02b that lane %0d did not receive", s, word, sync, lane));
        else
          fail($sformatf("slot %0d: word %08h/%02b reached ll_rx %0d cycles after pipe_rx, expected %0d", s, word,
                         sync, latency, RX_LATENCY));
        if (latency > rx_latency_max)
          rx_latency_max = latency;
      end else if (!ll_rx_valid[s] && expected) begin
        fail($sformatf("slot %0d: word %08h/%02b at pipe_rx lane %0d in cycle %0d missing on ll_rx with ll_link_up high",
                       s, rx_seen_word[lane][index], rx_seen_sync[lane][index], lane, stamp - RX_LATENCY));
      end else if (ll_rx_valid[s]) begin
        if (word != rx_seen_word[lane][index] || sync != rx_seen_sync[lane][index]) begin
          latency = other_latency(lane, stamp, word, sync);
          if (latency < 0)
            fail($sformatf("slot %0d: ll_rx carried %08h/%02b, lane %0d received %08h/%02b %0d cycles before", s,
                           word, sync, lane, rx_seen_word[lane][index], rx_seen_sync[lane][index], RX_LATENCY));
          else
            fail($sformatf("slot %0d: word %08h/%02b reached ll_rx %0d cycles after pipe_rx, expected %0d", s,
                           word, sync, latency, RX_LATENCY));
          if (latency > rx_latency_max)
            rx_latency_max = latency;
        end else if (rx_latency_max < RX_LATENCY) begin
          rx_latency_max = RX_LATENCY;
        end
        if (gen12_link(k) && ((sync[0] && word[7:0] == STP) || (sync[1] && word[15:8] == STP)))
          framing_seen[s]++;
      end
    end
  endtask

  // status, state and pipe checks

  function automatic int target_width(input int k);
    int value;
    int width;
    value = int'(cfg_target_width[4*k +: 4]);
    width = value >= 8 ? 8 : value >= 4 ? 4 : value >= 2 ? 2 : 1;
    return width < force_width() ? width : force_width();
  endfunction

  task automatic check_holds(input longint stamp, input int k, input int state);
    logic quiet_hold;
    logic overdue;
    hot_high_age[k] = cfg_hot_reset[k] ? hot_high_age[k] + 1 : 0;
    hot_low_age[k] = cfg_hot_reset[k] ? 0 : hot_low_age[k] + 1;
    disable_high_age[k] = cfg_disable[k] ? disable_high_age[k] + 1 : 0;

    // hot reset lasts two ticks and while cfg_hot_reset is high
    if (state == S_HOT_RESET && previous_state[k] != S_HOT_RESET) begin
      hot_ticks[k] = stamp - last_tick <= 3 ? 1 : 0;
      hot_ticks_after[k] = 0;
      hot_second_tick[k] = -1;
    end else if (state == S_HOT_RESET && timeout_tick) begin
      hot_ticks[k]++;
      hot_ticks_after[k]++;
      if (hot_ticks_after[k] == 2)
        hot_second_tick[k] = stamp;
    end
    if (previous_state[k] == S_HOT_RESET && state != S_HOT_RESET) begin
      if (hot_ticks[k] < 2)
        fail($sformatf("link %0d: left Hot Reset after %0d timeout ticks, expected at least 2", k, hot_ticks[k]));
      if (hot_high_age[k] >= 6)
        fail($sformatf("link %0d: left Hot Reset with cfg_hot_reset high", k));
    end
    overdue = state == S_HOT_RESET && hot_second_tick[k] >= 0 && stamp - hot_second_tick[k] > 16
              && hot_low_age[k] > 16;
    if (overdue && !hot_overdue[k])
      fail($sformatf("link %0d: still in Hot Reset 16 cycles after its second tick and cfg_hot_reset low", k));
    hot_overdue[k] = overdue;

    // detect.quiet holds, and the 12-tick timeout counted from the end of a hold
    if (previous_state[k] == S_DETECT_QUIET && state != S_DETECT_QUIET) begin
      if (hot_high_age[k] >= 6)
        fail($sformatf("link %0d: left Detect.Quiet with cfg_hot_reset high", k));
      if (disable_high_age[k] >= 6)
        fail($sformatf("link %0d: left Detect.Quiet with cfg_disable high", k));
      if (pending_age >= 6)
        fail($sformatf("link %0d: left Detect.Quiet with a bifurcation or steering value pending", k));
      if (unconfigured_age >= 6)
        fail($sformatf("link %0d: left Detect.Quiet with cfg_valid low", k));
    end
    quiet_hold = !cfg_valid || k >= links_used() || cfg_disable[k] || cfg_hot_reset[k] || sts_cfg_pending;
    quiet_free_age[k] = state == S_DETECT_QUIET && !quiet_hold ? quiet_free_age[k] + 1 : 0;
    if (quiet_free_age[k] == 12 * tick_period + 16)
      fail($sformatf("link %0d: Detect.Quiet lasted more than 12 ticks after its hold ended", k));
  endtask

  // link up from evt_link_up to evt_link_down
  task automatic check_events(input int k, input int state);
    if (state != previous_state[k]) begin
      if (state == S_L0 && !link_is_up[k]) begin
        events_due_up[k]++;
        link_is_up[k] = 1'b1;
      end
      if (state inside {S_DETECT_QUIET, S_HOT_RESET, S_DISABLED} && link_is_up[k]) begin
        events_due_down[k]++;
        link_is_up[k] = 1'b0;
      end
    end
    if (evt_link_up[k])
      events_up[k]++;
    if (evt_link_down[k])
      events_down[k]++;
    if (events_up[k] != events_due_up[k] || events_down[k] != events_due_down[k])
      event_skew_age[k]++;
    else
      event_skew_age[k] = 0;
    if (event_skew_age[k] == 3)
      fail($sformatf("link %0d: %0d/%0d evt_link_up/down due but %0d/%0d pulses", k, events_due_up[k],
                     events_due_down[k], events_up[k], events_down[k]));
  endtask

  // recovery.rcvrcfg reruns configuration only for a target width new since the last linkwidth.accept
  task automatic check_reconfiguration(input int k, input int state);
    logic due;
    if (state == S_LW_ACCEPT)
      configured_target[k] = target_width(k);
    if (previous_state[k] != S_RCVRCFG || !(state inside {S_LW_START, S_RECOVERY_IDLE}))
      return;
    due = target_width(k) != configured_target[k];
    if (state == S_LW_START && !due)
      fail($sformatf("link %0d: Configuration rerun from Recovery with target width %0d, as at its last Accept", k,
                     target_width(k)));
    if (state == S_RECOVERY_IDLE && due)
      fail($sformatf("link %0d: Recovery.Idle with target width %0d, %0d at its last Accept, expected Configuration",
                     k, target_width(k), configured_target[k]));
  endtask

  task automatic check_status(input longint stamp);
    int state;
    int w;
    int lane;
    logic in_width;
    w = force_width();
    unconfigured_age = cfg_valid ? 0 : unconfigured_age + 1;
    pending_age = sts_cfg_pending ? pending_age + 1 : 0;
    if (timeout_tick)
      last_tick = stamp;
    map_age = sts_bifurcation == bifurcation_seen ? map_age + 1 : 0;
    for (int k = 0; k < 4; k++) begin
      state = link_state(k);
      state_age[k] = state == previous_state[k] ? state_age[k] + 1 : 0;
      if (state > S_DISABLED)
        fail($sformatf("link %0d: sts_ltssm_state %0d is no state code", k, state));
      if (!(trained_width(k) inside {0, 1, 2, 4, 8}))
        fail($sformatf("link %0d: sts_link_width %0d", k, trained_width(k)));
      if (state <= S_POLL_CONFIG && state_age[k] > 4 && trained_width(k) != 0)
        fail($sformatf("link %0d: sts_link_width %0d in state %0d, before Configuration", k, trained_width(k),
                       state));
      if (ll_link_up[k] != (state == S_L0))
        fail($sformatf("link %0d: ll_link_up %0b with state %0d", k, ll_link_up[k], state));
      if (ll_link_rate[3*k +: 3] != sts_link_rate[3*k +: 3])
        fail($sformatf("link %0d: ll_link_rate %0d and sts_link_rate %0d differ", k, ll_link_rate[3*k +: 3],
                       sts_link_rate[3*k +: 3]));
      if (ll_tx_ready[k] && (!ll_link_up[k] || state != S_L0))
        fail($sformatf("link %0d: ll_tx_ready high in state %0d", k, state));
      if (ll_tx_os_req[k] && !ll_link_up[k])
        fail($sformatf("link %0d: ll_tx_os_req high with ll_link_up low", k));
      if (!cfg_ready_seen && state != S_DETECT_QUIET)
        fail($sformatf("link %0d: left Detect.Quiet (state %0d) while cfg_valid has been low since reset", k,
                       state));
      if (k >= links_used() && state != S_DETECT_QUIET)
        fail($sformatf("link %0d: not used by bifurcation %0d but in state %0d", k, bif_force, state));
      if (!transition_ok(previous_state[k], state))
        fail($sformatf("link %0d: state %0d followed %0d", k, state, previous_state[k]));
      if (state == previous_state[k] && state inside {S_DETECT_ACTIVE, S_LW_ACCEPT})
        fail($sformatf("link %0d: state %0d lasted more than one cycle", k, state));
      if (state == S_DISABLED && state_age[k] == 0)
        eios_seen[k] = '0;
      if (expect_valid[k] && state == S_DETECT_QUIET && previous_state[k] >= S_POLL_ACTIVE
          && previous_state[k] <= S_RECOVERY_IDLE)
        fail($sformatf("link %0d: timed out from state %0d to Detect.Quiet with its partner connected", k,
                       previous_state[k]));
      if (state == S_LANENUM_WAIT && state_age[k] == 2 && expect_valid[k] && trained_width(k) != expect_width[k])
        fail($sformatf("link %0d: Config.Linkwidth.Accept chose width %0d, expected %0d", k, trained_width(k),
                       expect_width[k]));
      if (hold_l0[k] && state != S_L0)
        fail($sformatf("link %0d: left L0 (state %0d) while it had to stay up", k, state));
      check_holds(stamp, k, state);
      check_events(k, state);
      check_reconfiguration(k, state);

      if (state == S_L0 && expect_valid[k] && state_age[k] > 2) begin
        if (trained_width(k) != expect_width[k] || sts_reversed[k] != expect_reversed[k])
          fail($sformatf("link %0d: L0 at width %0d reversed %0b, expected width %0d reversed %0b", k,
                         trained_width(k), sts_reversed[k], expect_width[k], expect_reversed[k]));
        if (sts_link_rate[3*k +: 3] > expect_rate[k]
            || (rate_reached[k] && sts_link_rate[3*k +: 3] != expect_rate[k]))
          fail($sformatf("link %0d: L0 at rate %0d, expected %0d", k, sts_link_rate[3*k +: 3], expect_rate[k]));
        if (sts_link_rate[3*k +: 3] == expect_rate[k])
          rate_reached[k] = 1'b1;
      end
      if (state inside {S_DETECT_QUIET, S_DETECT_ACTIVE, S_POLL_ACTIVE})
        rate_reached[k] = 1'b0;

      // lanes of a link in L0 or Detect.Quiet
      if (k < links_used() && state_age[k] > 6 && (state == S_L0 || state == S_DETECT_QUIET)) begin
        for (int i = 0; i < w; i++) begin
          lane = position_lane(k, i);
          in_width = state == S_L0 && position_in_width(k, i);
          // a set in flight on entry to Detect.Quiet is sent whole, and electrical idle follows its last word
          if (pipe_tx_elecidle[lane] == in_width && !(state == S_DETECT_QUIET && set_position[lane] > 0))
            fail($sformatf("link %0d: lane %0d pipe_tx_elecidle %0b in state %0d", k, lane, pipe_tx_elecidle[lane],
                           state));
          if (state == S_DETECT_QUIET && state_age[k] > QUIET_RATE_CYCLES && map_age > QUIET_RATE_CYCLES
              && pipe_rate[3*lane +: 3] != GEN1)
            fail($sformatf("link %0d: lane %0d at rate %0d in Detect.Quiet", k, lane, pipe_rate[3*lane +: 3]));
          if (in_width && pipe_rate[3*lane +: 3] != sts_link_rate[3*k +: 3])
            fail($sformatf("link %0d: lane %0d pipe_rate %0d, link rate %0d", k, lane, pipe_rate[3*lane +: 3],
                           sts_link_rate[3*k +: 3]));
          if (in_width && pipe_tx_valid[lane] != pipe_tx_valid[position_lane(k, expect_reversed[k] ? w - 1 : 0)])
            fail($sformatf("link %0d: lane %0d pipe_tx_valid out of step with the link's other lanes", k, lane));
        end
      end

      // equalization handshake
      if (state == S_EQUALIZATION) begin
        eq_acked[k] |= pipe_eq_ack;
        if (previous_state[k] != S_EQUALIZATION) begin
          equalizations[k]++;
          eq_acked[k] = pipe_eq_ack;
        end
        last_equalization[k] = stamp;
      end
      if (previous_state[k] == S_EQUALIZATION && state == S_RCVRLOCK) begin
        for (int i = 0; i < w; i++)
          if (position_in_width(k, i) && !eq_acked[k][position_lane(k, i)])
            fail($sformatf("link %0d: left Recovery.Equalization before lane %0d acknowledged", k,
                           position_lane(k, i)));
      end

      up_age[k] = ll_link_up[k] ? up_age[k] + 1 : 0;
      previous_state[k] = state;
    end

    for (int p = 0; p < 8; p++) begin
      int owner;
      owner = -1;
      for (int k = 0; k < links_used(); k++)
        for (int i = 0; i < w; i++)
          if (position_lane(k, i) == p && position_in_width(k, i))
            owner = k;
      if (pipe_eq_req[p] && (owner < 0 || stamp - last_equalization[owner] > 2))
        fail($sformatf("lane %0d: pipe_eq_req high outside Recovery.Equalization", p));
    end

    // bifurcation and steering in force
    if (cfg_ready_seen) begin
      if (sts_cfg_pending != pending_expected)
        pending_mismatch_age++;
      else
        pending_mismatch_age = 0;
      if (pending_mismatch_age == 6)
        fail($sformatf("sts_cfg_pending %0b, expected %0b", sts_cfg_pending, pending_expected));
      if (sts_bifurcation != bif_force)
        bif_mismatch_age++;
      else
        bif_mismatch_age = 0;
      if (bif_mismatch_age == 6)
        fail($sformatf("sts_bifurcation %0d, expected %0d in force", sts_bifurcation, bif_force));
    end
  endtask

  // pending state before the first load after reset
  // Until cfg_valid has been high, x8 and the identity map stay in force and sts_cfg_pending follows the
  // inputs of two cycles earlier. Every link is then quiescent, so a value still pending is applied at once.
  task automatic check_unloaded_pending();
    logic expected;
    if (run_age < 3)
      return;
    if (!loaded_seen[1]) begin
      expected = cfg_inputs_seen[1] != {2'd0, STEER_IDENTITY};
      if (sts_cfg_pending != expected)
        fail($sformatf("sts_cfg_pending %0b with nothing loaded since reset, expected %0b for inputs %0d/%06h",
                       sts_cfg_pending, expected, cfg_inputs_seen[1][25:24], cfg_inputs_seen[1][23:0]));
    end else if (!loaded_seen[2] && run_age >= 5 && cfg_inputs_seen[1] == cfg_inputs_seen[2] && sts_cfg_pending) begin
      fail("sts_cfg_pending still high two cycles after cfg_valid rose, with every link quiescent since reset");
    end
  endtask

  // a new rate reaches pipe_rate only after six cycles of pipe_tx_elecidle
  task automatic check_rate_changes(input logic check);
    logic [2:0] rate;
    for (int p = 0; p < 8; p++) begin
      rate = pipe_rate[3*p +: 3];
      if (check && rate != rate_seen[3*p +: 3] && tx_idle_age[p] < 6)
        fail($sformatf("lane %0d: pipe_rate %0d to %0d after %0d cycles of pipe_tx_elecidle, expected at least 6", p,
                       rate_seen[3*p +: 3], rate, tx_idle_age[p]));
      tx_idle_age[p] = pipe_tx_elecidle[p] ? tx_idle_age[p] + 1 : 0;
    end
    rate_seen = pipe_rate;
  endtask

  function automatic logic set_starts(input logic [2:0] rate, input logic [31:0] word, input logic [1:0] sync);
    if (rate >= GEN3)
      return sync inside {SYNC_DATA, SYNC_OS};
    return sync[0] && word[7:0] == COM;
  endfunction

  function automatic string word_text(input logic [31:0] word, input logic [1:0] sync);
    return $sformatf("%08h/%02b", word, sync);
  endfunction

  // a gen1/2 SKP set or EIOS has four symbols, a TS sixteen
  function automatic int gen12_set_words(input logic [31:0] word, input logic [1:0] sync);
    return sync[1] && word[15:8] inside {SKP, IDL} ? 2 : 8;
  endfunction

  // state in which the word now on lane p was chosen, five cycles back, or -1 outside every link
  function automatic int word_state(input int p, input longint stamp);
    for (int k = 0; k < links_used(); k++)
      for (int i = 0; i < force_width(); i++)
        if (position_lane(k, i) == p)
          return state_seen[k][int'((stamp + 3) % 8)];
    return -1;
  endfunction

  // whole sets and blocks on every lane
  // Only valid words are counted, so pacing gaps fall inside a block. A position of -1 marks a lane
  // that is out of step after a failure, and the next set or block start brings it back.
  task automatic check_tx_framing(input longint stamp);
    logic [2:0]  rate;
    logic [31:0] word;
    logic [1:0]  sync;
    logic        start;
    logic        data_word;
    for (int p = 0; p < 8; p++) begin
      rate = pipe_rate[3*p +: 3];
      word = pipe_tx_data[32*p +: 32];
      sync = pipe_tx_sync[2*p +: 2];

      // into electrical idle
      if (pipe_tx_elecidle[p]) begin
        if (!tx_idle[p]) begin
          tx_idle_entries[p]++;
          if (set_position[p] > 0)
            fail($sformatf("lane %0d: electrical idle after %0d of %0d words of the set or block that began with %s",
                           p, set_position[p], set_length[p], word_text(set_first_word[p], set_first_sync[p])));
        end
        tx_idle[p] = 1'b1;
        set_position[p] = 0;
        continue;
      end
      if (!pipe_tx_valid[p])
        continue;
      start = set_starts(rate, word, sync);

      // out of electrical idle
      // At gen1/2 a lane may also join with a data word. On the wire it looks like a later word of a
      // TS, so the state that chose it decides.
      if (tx_idle[p]) begin
        tx_idle_exits[p]++;
        tx_idle[p] = 1'b0;
        data_word = rate <= GEN2 && word_state(p, stamp) inside {S_CFG_IDLE, S_L0, S_RECOVERY_IDLE};
        if (!start && !data_word) begin
          fail($sformatf("lane %0d: left electrical idle with %s at rate %0d, not the first word of a set or block", p,
                         word_text(word, sync), rate));
          set_position[p] = -1;
          continue;
        end
      end

      if (start) begin
        if (set_position[p] > 0)
          fail($sformatf("lane %0d: %s after %0d of %0d words of the set or block that began with %s", p,
                         word_text(word, sync), set_position[p], set_length[p],
                         word_text(set_first_word[p], set_first_sync[p])));
        set_position[p] = 1;
        set_length[p] = rate >= GEN3 ? 4 : gen12_set_words(word, sync);
        set_first_word[p] = word;
        set_first_sync[p] = sync;
      end else if (set_position[p] > 0) begin
        set_position[p]++;
      end else if (set_position[p] == 0 && rate >= GEN3) begin
        fail($sformatf("lane %0d: %s at rate %0d without a block header, outside any block", p, word_text(word, sync),
                       rate));
        set_position[p] = -1;
      end
      if (set_position[p] == set_length[p])
        set_position[p] = 0;
    end
  endtask

  // reset cuts sets, so framing starts again from electrical idle
  task automatic clear_tx_framing();
    for (int p = 0; p < 8; p++) begin
      tx_idle[p] = 1'b1;
      set_position[p] = 0;
      set_length[p] = 0;
    end
  endtask

  // transmit pacing outside electrical idle
  task automatic check_pacing();
    int lane;
    logic [2:0] rate;
    for (int k = 0; k < links_used(); k++) begin
      lane = position_lane(k, expect_reversed[k] ? force_width() - 1 : 0);
      rate = pipe_rate[3*lane +: 3];
      if (pipe_tx_elecidle[lane] || rate != pace_rate[k] || lane != pace_lane[k]) begin
        valid_gap[k] = -1;
        frame_started[k] = 1'b0;
        pace_rate[k] = rate;
        pace_lane[k] = lane;
        continue;
      end
      if (!pipe_tx_valid[lane]) begin
        if (valid_gap[k] >= 0)
          valid_gap[k]++;
        continue;
      end
      if (valid_gap[k] >= 0) begin
        if (rate <= GEN2) begin
          if (valid_gap[k] + 1 != valid_step(rate))
            fail($sformatf("link %0d: pipe_tx_valid %0d cycles apart at rate %0d", k, valid_gap[k] + 1, rate));
        end else if (valid_gap[k] + 1 == valid_step(rate) + 1) begin
          if (frame_started[k] && frame_words[k] != words_per_frame(rate))
            fail($sformatf("link %0d: %0d valid words in a 65-cycle frame at rate %0d", k, frame_words[k], rate));
          frame_started[k] = 1'b1;
          frame_words[k] = 0;
        end else if (valid_gap[k] + 1 != valid_step(rate)) begin
          fail($sformatf("link %0d: pipe_tx_valid %0d cycles apart at rate %0d", k, valid_gap[k] + 1, rate));
        end
      end
      frame_words[k]++;
      valid_gap[k] = 0;
    end
  endtask

  // ordered sets that the tile sends, as the partner decoded them
  task automatic check_tile_sets(input longint stamp);
    logic [7:0] rate_field;
    for (int j = 0; j < links_used(); j++) begin
      for (int q = 0; q < 8; q++) begin
        int lane;
        if (q >= force_width() || !expect_valid[j] || partner_wire[j][q] < 0)
          continue;
        lane = partner_wire[j][q];
        if (partner_rate_now[j] != pipe_rate[3*lane +: 3] || partner_state[j] == 4'd0)
          continue;
        if (recv_eios[j][q]) begin
          eios_seen[j][q] = 1'b1;
        end
        if (recv_os_bad[j][q] && partner_rate_now[j] >= GEN3)
          fail($sformatf("link %0d lane %0d: unknown ordered set from the tile", j, lane));
        if (!recv_ts[j][q])
          continue;
        rate_field = recv_ts_rate[j][8*q +: 8];
        if (recv_ts_bad[j][q])
          fail($sformatf("link %0d lane %0d: TS with a bad N_FTS, identifier or K flag", j, lane));
        if (stamp - target_rate_changed > 200 && (rate_field & 8'h7F) != rate_symbol(cfg_target_rate[3*j +: 3], 1'b0))
          fail($sformatf("link %0d lane %0d: TS rate symbol %02h with target rate %0d", j, lane, rate_field,
                         cfg_target_rate[3*j +: 3]));
        if (recv_ts_link[j][8*q +: 8] != PAD && recv_ts_link[j][8*q +: 8] != 8'(j))
          fail($sformatf("link %0d lane %0d: TS link number %02h", j, lane, recv_ts_link[j][8*q +: 8]));
        if (recv_ts_lane[j][8*q +: 8] != PAD && recv_ts_lane[j][8*q +: 8] > 8'd7)
          fail($sformatf("link %0d lane %0d: TS lane number %02h", j, lane, recv_ts_lane[j][8*q +: 8]));
        if ((recv_ts_ctrl[j][8*q +: 8] & 8'hFC) != 0)
          fail($sformatf("link %0d lane %0d: TS control symbol %02h", j, lane, recv_ts_ctrl[j][8*q +: 8]));
        if (q == 0 && polling_counting[j]) begin
          if (recv_ts2[j][q])
            polling_counting[j] = 1'b0;
          else if (recv_ts_link[j][7:0] == PAD && recv_ts_lane[j][7:0] == PAD)
            polling_ts1[j]++;
        end
      end
      if (link_state(j) == S_POLL_ACTIVE && state_age[j] == 0 && polling_first[j] < 0) begin
        polling_counting[j] = 1'b1;
        polling_ts1[j] = 0;
        polling_first[j] = 0;
      end
      if (polling_first[j] == 0 && !polling_counting[j]) begin
        polling_first[j] = polling_ts1[j];
        if (polling_ts1[j] < (cfg_fast_train ? 16 : 1024)
            || (partner_mute[j] == 0 && polling_ts1[j] > (cfg_fast_train ? 18 : 1026)))
          fail($sformatf("link %0d: %0d TS1 sent in Polling.Active, expected %0d", j, polling_ts1[j],
                         cfg_fast_train ? 16 : 1024));
        else if (verbose)
          $display("cycle %0d: link %0d sent %0d TS1 in Polling.Active", cycle, j, polling_ts1[j]);
      end
    end
  endtask

  // ordered sets of gen3+ recovery, each judged by the state in which it began
  // Every word on pipe_tx was chosen five cycles earlier, so a set that starts on pipe_tx four cycles
  // after a state change still belongs to the state left.
  task automatic check_recovery_sets(input longint stamp);
    int lane;
    int now;
    int origin;
    int state;
    int begun;
    logic [31:0] word;
    now = int'(stamp % 8);
    origin = int'((stamp + 3) % 8);
    for (int k = 0; k < 4; k++) begin
      if (link_state(k) != state_seen[k][int'((stamp + 7) % 8)])
        stint[k]++;
      state_seen[k][now] = link_state(k);
      stint_seen[k][now] = stint[k];
      if (k >= links_used())
        continue;
      state = state_seen[k][origin];
      begun = stint_seen[k][origin];
      lane = position_lane(k, expect_reversed[k] ? force_width() - 1 : 0);
      if (state inside {S_RCVRLOCK, S_EQUALIZATION} && begun != first_stint[k]) begin
        first_stint[k] = begun;
        first_due[k] = 1'b1;
      end
      if (!(state inside {S_RCVRLOCK, S_EQUALIZATION, S_RCVRCFG}) || pipe_rate[3*lane +: 3] < GEN3
          || pipe_tx_elecidle[lane]) begin
        ts_run[k] = -1;
        continue;
      end
      if (!pipe_tx_valid[lane] || pipe_tx_sync[2*lane +: 2] != SYNC_OS)
        continue;
      word = pipe_tx_data[32*lane +: 32];
      if (state == S_RCVRCFG) begin
        if (word[7:0] != TS2_G3)
          fail($sformatf("link %0d: ordered set %08h began in Recovery.RcvrCfg, expected a TS2", k, word));
        ts_run[k] = -1;
        continue;
      end
      if (word != 32'hFF00FF00 && word[7:0] != TS1_G3)
        fail($sformatf("link %0d: ordered set %08h began in state %0d, expected a TS1 or an EIEOS", k, word, state));
      if (first_due[k]) begin
        if (word != 32'hFF00FF00)
          fail($sformatf("link %0d: first ordered set in state %0d starts with %08h, expected an EIEOS", k, state,
                         word));
        first_due[k] = 1'b0;
      end
      if (word == 32'hFF00FF00) begin
        if (ts_run[k] >= 0 && eieos_stint[k] == begun && ts_run[k] != 32)
          fail($sformatf("link %0d: EIEOS after %0d TS in state %0d, expected one every 32", k, ts_run[k], state));
        ts_run[k] = 0;
        eieos_stint[k] = begun;
      end else if (ts_run[k] >= 0) begin
        ts_run[k]++;
        if (ts_run[k] == 33)
          fail($sformatf("link %0d: 33 TS in state %0d since the last EIEOS, expected one every 32", k, state));
      end
    end
  endtask

  task automatic check_bifurcation_change();
    int w;
    int lane;
    w = force_width();
    // a new bifurcation needs every link quiescent: Detect.Quiet, or Disabled after its EIOS with idle lanes
    if (cfg_ready_seen && sts_bifurcation != bifurcation_seen) begin
      for (int k = 0; k < links_used(); k++) begin
        if (!(link_state(k) inside {S_DETECT_QUIET, S_DISABLED}))
          fail($sformatf("bifurcation changed to %0d with link %0d in state %0d", sts_bifurcation, k, link_state(k)));
        if (link_state(k) == S_DISABLED) begin
          for (int i = 0; i < w; i++) begin
            lane = position_lane(k, i);
            if (!pipe_tx_elecidle[lane])
              fail($sformatf("bifurcation changed to %0d while disabled link %0d still drives lane %0d",
                             sts_bifurcation, k, lane));
            if (position_in_width(k, i) && !eios_seen[k][expect_reversed[k] ? w - 1 - i : i])
              fail($sformatf("bifurcation changed to %0d before disabled link %0d sent its EIOS on lane %0d",
                             sts_bifurcation, k, lane));
          end
        end
      end
    end
    bifurcation_seen = sts_bifurcation;
  endtask

  task automatic count_window();
    int lane;
    if (!measuring)
      return;
    for (int s = 0; s < 8; s++) begin
      if (slot_link(s) >= links_used() || s - slot_link(s) * force_width() >= expect_width[slot_link(s)])
        continue;
      lane = slot_lane(s);
      if (pipe_tx_valid[lane])
        window_tx[s]++;
    end
  endtask

  // one pass per clock edge; every read sees the values of the cycle that ends here
  always @(posedge pclk) begin
    longint stamp;
    stamp = cycle;
    if (reset_done && prst_q) begin
      was_running = 1'b1;
      check_status(stamp);
      check_unloaded_pending();
      check_rate_changes(1'b1);
      check_pacing();
      check_tx_framing(stamp);
      for (int k = 0; k < 4; k++)
        if (link_up_q[k] && !ll_link_up[k])
          clear_link_queues(k);
      ll_accept(stamp);
      ll_handshake(stamp);
      check_symbol_words(stamp);
      check_partner_reports(stamp, 1'b0);
      check_tile_sets(stamp);
      check_recovery_sets(stamp);
      check_bifurcation_change();
      record_pipe_rx(stamp);
      check_ll_rx(stamp);
      count_window();
    end else if (reset_done) begin
      check_rate_changes(1'b0);
      clear_tx_framing();
      if (reset_age <= 8)
        check_partner_reports(stamp, 1'b1);
      record_pipe_rx(stamp);
      if (reset_age <= 2 && was_running)
        check_ll_rx(stamp);
      if (reset_age == 2 && ll_tx_ready != 0)
        fail($sformatf("ll_tx_ready %04b in cycle t+2 of reset", ll_tx_ready));
      for (int k = 0; k < 4; k++) begin
        previous_state[k] = link_state(k);
        state_age[k] = 0;
        link_is_up[k] = 1'b0;
      end
    end
    if (reset_done && reset_age >= 3 && release_age <= 1)
      check_reset_outputs();

    // words accepted in the cycle before prst_n is sampled low, or later, are lost with the reset
    if (!prst_n && prst_q) begin
      for (int s = 0; s < 8; s++)
        while (tx_queue[s].size() > 0 && tx_queue[s][$].stamp >= stamp - 1)
          void'(tx_queue[s].pop_back());
    end
    if (!prst_n) begin
      for (int k = 0; k < 4; k++)
        clear_link_queues(k);
      reset_done <= 1'b1;
      reset_age <= prst_q ? 1 : reset_age + 1;
      release_age <= 0;
    end else if (release_age < 2) begin
      release_age <= release_age + 1;
    end
    prst_q <= prst_n;
    run_age <= prst_n ? run_age + 1 : 0;
    cfg_inputs_seen[0] <= {cfg_bifurcation, cfg_steer};
    cfg_inputs_seen[1] <= cfg_inputs_seen[0];
    cfg_inputs_seen[2] <= cfg_inputs_seen[1];
    loaded_seen[0] <= prst_n && (loaded_seen[0] || cfg_valid);
    loaded_seen[1] <= prst_n && loaded_seen[0];
    loaded_seen[2] <= prst_n && loaded_seen[1];
    link_up_q <= ll_link_up;
    if (cfg_valid && prst_q)
      cfg_ready_seen <= 1'b1;
    if (!prst_n)
      cfg_ready_seen <= 1'b0;
    ll_offer();
    cycle <= cycle + 1;
  end

  // outputs from the third cycle of reset until the units run again
  task automatic check_reset_outputs();
    string when;
    when = $sformatf("in cycle t+%0d of reset", reset_age);
    if (release_age > 0)
      when = $sformatf("in cycle u+%0d of reset", release_age);
    if (ll_tx_ready != 0)
      fail($sformatf("ll_tx_ready %04b %s", ll_tx_ready, when));
    if (ll_tx_os_req != 0)
      fail($sformatf("ll_tx_os_req %04b %s", ll_tx_os_req, when));
    if (ll_link_up != 0)
      fail($sformatf("ll_link_up %04b %s", ll_link_up, when));
    if (ll_rx_valid != 0)
      fail($sformatf("ll_rx_valid %08b %s", ll_rx_valid, when));
    if (ll_link_rate != 0)
      fail($sformatf("ll_link_rate %03h %s", ll_link_rate, when));
    if (pipe_tx_valid != 0)
      fail($sformatf("pipe_tx_valid %08b %s", pipe_tx_valid, when));
    if (pipe_tx_elecidle != 8'hFF)
      fail($sformatf("pipe_tx_elecidle %08b %s", pipe_tx_elecidle, when));
    if (pipe_rate != 0)
      fail($sformatf("pipe_rate %06h %s", pipe_rate, when));
    if (pipe_eq_req != 0)
      fail($sformatf("pipe_eq_req %08b %s", pipe_eq_req, when));
    if (evt_link_up != 0 || evt_link_down != 0)
      fail($sformatf("evt_link_up %04b evt_link_down %04b %s", evt_link_up, evt_link_down, when));
    if (sts_ltssm_state != 0 || sts_link_rate != 0 || sts_link_width != 0)
      fail($sformatf("sts_ltssm_state %05h sts_link_rate %03h sts_link_width %04h %s", sts_ltssm_state,
                     sts_link_rate, sts_link_width, when));
    if (sts_bifurcation != 0 || sts_cfg_pending)
      fail($sformatf("sts_bifurcation %0d sts_cfg_pending %0b %s", sts_bifurcation, sts_cfg_pending, when));
  endtask

  logic [3:0] partner_seen [4];

  always @(posedge pclk) begin
    if (verbose) begin
      for (int j = 0; j < 4; j++)
        if (partner_state[j] != partner_seen[j])
          $display("cycle %0d: partner %0d state %0d -> %0d rate %0d", cycle, j, partner_seen[j], partner_state[j],
                   partner_rate_now[j]);
      partner_seen <= partner_state;
      for (int k = 0; k < 4; k++)
        if (link_state(k) != previous_state[k] && reset_done)
          $display("cycle %0d: link %0d state %0d -> %0d rate %0d width %0d", cycle, k, previous_state[k],
                   link_state(k), sts_link_rate[3*k +: 3], trained_width(k));
    end
  end

  // scenario tasks
  // Scenario steps run on the falling edge of pclk, so a checker and every flop of the tile see a
  // driven input from the same rising edge on, also in a netlist whose clocks pass through cells.

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic apply_wiring();
    lane_present = '0;
    lane_partner = '0;
    lane_index = '0;
    for (int j = 0; j < 4; j++) begin
      for (int q = 0; q < 8; q++) begin
        if (q < int'(partner_lanes[j]) && partner_wire[j][q] >= 0) begin
          lane_present[partner_wire[j][q]] = 1'b1;
          lane_partner[2*partner_wire[j][q] +: 2] = 2'(j);
          lane_index[3*partner_wire[j][q] +: 3] = 3'(q);
        end
      end
    end
  endtask

  // partner j serves link j, its lane q at position q of the link or at the mirror position
  task automatic set_partner(input int j, input int lanes, input logic [2:0] rate, input logic reversed,
                             input logic [23:0] steer, input logic [1:0] bifurcation);
    int w;
    w = bifurcation_width(bifurcation);
    partner_lanes[j] = 4'(lanes);
    partner_rate[j] = rate;
    for (int q = 0; q < 8; q++)
      partner_wire[j][q] = q < lanes ? steer_lane(link_rules::steer_in_force(steer, STEER_SOURCES_LOW),
                                                  j * w + (reversed ? w - 1 - q : q)) : -1;
  endtask

  task automatic clear_partner(input int j);
    partner_lanes[j] = 4'd0;
    for (int q = 0; q < 8; q++)
      partner_wire[j][q] = -1;
  endtask

  task automatic expect_link(input int k);
    outcome_t outcome;
    logic [7:0] present;
    logic [23:0] numbers;
    present = '0;
    numbers = '0;
    for (int q = 0; q < int'(partner_lanes[k]); q++) begin
      if (partner_wire[k][q] >= 0 && !partner_mute[k][q]) begin
        present[partner_wire[k][q]] = 1'b1;
        numbers[3*partner_wire[k][q] +: 3] = 3'(q);
      end
    end
    outcome = link_rules::expected_outcome(bif_force, k, cfg_target_width[4*k +: 4], steer_map, present, numbers,
                                           STEER_SOURCES_LOW);
    if (!outcome.ok)
      fail($sformatf("bench set up link %0d with a wiring the tile cannot train", k));

    // same map and outcome at every steering size
    for (int sources = STEER_SOURCES_LOW + 1; sources <= STEER_SOURCES_HIGH; sources++) begin
      logic [23:0] map;
      map = link_rules::steer_in_force(steer_force, sources);
      if (map != steer_map
          || link_rules::expected_outcome(bif_force, k, cfg_target_width[4*k +: 4], map, present, numbers, sources)
             != outcome)
        fail($sformatf("bench set up link %0d with a map or wiring whose outcome changes at %0d steering sources", k,
                       sources));
    end
    expect_valid[k] = 1'b1;
    expect_width[k] = int'(outcome.width);
    expect_reversed[k] = outcome.reversed;
    expect_rate[k] = expected_rate(cfg_target_rate[3*k +: 3], partner_rate[k]);
    if (verbose)
      $display("cycle %0d: link %0d expected width %0d reversed %0b rate %0d", cycle, k, expect_width[k],
               expect_reversed[k], expect_rate[k]);
  endtask

  task automatic restart_partner(input int j);
    @(negedge pclk);
    partner_rst_n[j] <= 1'b0;
    wait_cycles(2);
    partner_rst_n[j] <= 1'b1;
  endtask

  task automatic wait_l0(input int k, input int limit);
    int waited;
    int settled;
    waited = 0;
    settled = 0;
    while (settled < 40) begin
      @(negedge pclk);
      settled = link_state(k) == S_L0 && sts_link_rate[3*k +: 3] == expect_rate[k] ? settled + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d not in L0 at rate %0d after %0d cycles: state %0d rate %0d width %0d", k,
                       expect_rate[k], limit, link_state(k), sts_link_rate[3*k +: 3], trained_width(k)));
        finish_test();
      end
    end
    if (verbose)
      $display("cycle %0d: link %0d in L0 rate %0d width %0d reversed %0b", cycle, k, sts_link_rate[3*k +: 3],
               trained_width(k), sts_reversed[k]);
  endtask

  task automatic wait_state(input int k, input int state, input int limit);
    int waited;
    waited = 0;
    while (link_state(k) != state) begin
      @(negedge pclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d did not reach state %0d within %0d cycles (state %0d)", k, state, limit,
                       link_state(k)));
        finish_test();
      end
    end
  endtask

  task automatic pulse_retrain(input int k);
    @(negedge pclk);
    cfg_retrain[k] <= 1'b1;
    @(negedge pclk);
    cfg_retrain[k] <= 1'b0;
  endtask

  // retrain through Configuration to a new target width, back to L0 at the width the wiring gives
  task automatic retrain_width(input int k, input int width);
    @(negedge pclk);
    cfg_target_width[4*k +: 4] <= 4'(width);
    pulse_retrain(k);
    wait_state(k, S_RCVRLOCK, 100);
    expect_link(k);
    wait_state(k, S_LW_START, 20000);
    wait_l0(k, 20000);
    if (trained_width(k) != expect_width[k])
      fail($sformatf("link %0d: back in L0 at width %0d after a retrain to target width %0d, expected %0d", k,
                     trained_width(k), width, expect_width[k]));
  endtask

  // x8 to x4 and back, with traffic at each width
  // Positions 4 to 7 leave the link and rejoin it on every trip, so each of their lanes must have
  // entered and left electrical idle once per trip.
  task automatic width_round_trips(input int k, input int trips, input int cycles);
    int entries [8];
    int exits [8];
    int lane;
    for (int p = 0; p < 8; p++) begin
      entries[p] = tx_idle_entries[p];
      exits[p] = tx_idle_exits[p];
    end
    for (int trip = 0; trip < trips; trip++) begin
      retrain_width(k, 4);
      hold_l0[k] = 1'b1;
      traffic(cycles);
      hold_l0[k] = 1'b0;
      retrain_width(k, 8);
      hold_l0[k] = 1'b1;
      traffic(cycles);
      hold_l0[k] = 1'b0;
    end
    for (int i = 4; i < 8; i++) begin
      lane = position_lane(k, i);
      if (tx_idle_entries[lane] - entries[lane] < trips || tx_idle_exits[lane] - exits[lane] < trips)
        fail($sformatf("lane %0d: entered electrical idle %0d times and left it %0d times in %0d width round trips",
                       lane, tx_idle_entries[lane] - entries[lane], tx_idle_exits[lane] - exits[lane], trips));
    end
  endtask

  task automatic power_up(input int config_delay);
    @(negedge pclk);
    prst_n <= 1'b0;
    cfg_valid <= 1'b0;
    for (int j = 0; j < 4; j++)
      partner_rst_n[j] <= 1'b0;
    wait_cycles(16);
    prst_n <= 1'b1;
    for (int j = 0; j < 4; j++)
      partner_rst_n[j] <= 1'b1;
    wait_cycles(config_delay);
    cfg_valid <= 1'b1;
  endtask

  task automatic start_window();
    for (int s = 0; s < 8; s++) begin
      window_tx[s] = 0;
      window_rx[s] = 0;
      window_accepted[s] = 0;
    end
    window_start = cycle;
    measuring = 1'b1;
  endtask

  task automatic report_window();
    longint lane_words;
    longint ll_words;
    longint cycles;
    measuring = 1'b0;
    cycles = cycle - window_start;
    lane_words = 1000000;
    ll_words = 1000000;
    for (int s = 0; s < 8; s++) begin
      if (slot_link(s) >= links_used() || s - slot_link(s) * force_width() >= expect_width[slot_link(s)])
        continue;
      if (window_tx[s] * 1000 / cycles < lane_words)
        lane_words = window_tx[s] * 1000 / cycles;
      if (window_rx[s] * 1000 / cycles < lane_words)
        lane_words = window_rx[s] * 1000 / cycles;
      if (window_accepted[s] * 1000 / cycles < ll_words)
        ll_words = window_accepted[s] * 1000 / cycles;
    end
    $display("FIGURE lane_words_per_kcycle %0d", lane_words);
    $display("FIGURE ll_tx_words_per_kcycle %0d", ll_words);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    if (lane_words < 984)
      fail($sformatf("%0d valid words per 1000 cycles on the slowest lane at Gen5, expected 984", lane_words));
  endtask

  task automatic finish_test();
    offers_stopped = 1'b1;
    wait_cycles(32);
    for (int s = 0; s < 8; s++)
      if (tx_queue[s].size() > 0)
        fail($sformatf("slot %0d: %0d accepted words never left on pipe_tx", s, tx_queue[s].size()));
    $display("FIGURE cycles %0d", cycle);
    failure_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic traffic(input int cycles);
    longint accepted_before [8];
    for (int s = 0; s < 8; s++)
      accepted_before[s] = accepted[s];
    wait_cycles(cycles);
    for (int s = 0; s < 8; s++) begin
      int k;
      k = slot_link(s);
      if (k < links_used() && expect_valid[k] && ll_link_up[k] && s - k * force_width() < expect_width[k]
          && accepted[s] == accepted_before[s])
        fail($sformatf("slot %0d: no word accepted in %0d cycles of L0", s, cycles));
    end
  endtask

  task automatic defaults();
    for (int j = 0; j < 4; j++) begin
      clear_partner(j);
      partner_rate[j] = GEN5;
      partner_phase[j] = '0;
      partner_skp[j] = 16'd370;
      partner_direct[j] = 2'b00;
      partner_mute[j] = 8'h00;
      partner_skew[j] = 8'h00;
      previous_state[j] = 0;
      polling_first[j] = -1;
      polling_counting[j] = 1'b0;
      expect_reversed[j] = 1'b0;
      expect_width[j] = 0;
      skp_report[j] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      tx_serial[s] = s * 100000;
      expect_skp[s] = 1'b0;
      symbol_word[s] = 0;
      symbol_offered[s] = 0;
      symbol_sets[s] = 0;
      symbol_sets_seen[s] = 0;
      framing_seen[s] = 0;
    end
  endtask

  function automatic logic [55:0] phases(input int first, input int step);
    logic [55:0] result;
    for (int q = 0; q < 8; q++)
      result[7*q +: 7] = 7'((first + step * q) % 65);
    return result;
  endfunction

  // runs

  task automatic run_workload();
    set_partner(0, 8, GEN5, 1'b0, STEER_IDENTITY, 2'd0);
    partner_phase[0] = phases(3, 8);
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    traffic(200);
    hold_l0[0] = 1'b1;
    start_window();
    wait_cycles(WINDOW);
    report_window();
    hold_l0[0] = 1'b0;
  endtask

  task automatic run_x4();
    cfg_bifurcation = 2'd1;
    bif_force = 2'd1;
    set_partner(0, 4, GEN5, 1'b0, STEER_IDENTITY, 2'd1);
    set_partner(1, 4, GEN5, 1'b0, STEER_IDENTITY, 2'd1);
    partner_phase[0] = phases(10, 17);
    partner_phase[1] = phases(40, 5);
    apply_wiring();
    power_up(8);
    expect_link(0);
    expect_link(1);
    wait_l0(0, 60000);
    wait_l0(1, 60000);
    traffic(3000);

    hold_l0[0] = 1'b1;
    @(negedge pclk);
    cfg_hot_reset[1] <= 1'b1;
    // the bit stays high for twice the two ticks that Hot Reset lasts on its own
    wait_state(1, S_HOT_RESET, 20000);
    wait_cycles(4 * tick_period);
    cfg_hot_reset[1] <= 1'b0;
    wait_l0(1, 60000);
    if (events_down[1] != 1 || events_up[1] != 2)
      fail($sformatf("link 1: %0d evt_link_down and %0d evt_link_up pulses after one Hot Reset", events_down[1],
                     events_up[1]));
    traffic(3000);
    hold_l0[0] = 1'b0;
  endtask

  task automatic run_x2();
    logic [23:0] steer;
    // every slot off its own lane by a step that four sources reach (7-s, x4 mirror or x2 mirror). Link 1's
    // partner is wired reversed across its swapped pair, so the reversal undoes the swap at the crossbar.
    steer = {3'd0, 3'd5, 3'd4, 3'd7, 3'd2, 3'd3, 3'd6, 3'd1};
    cfg_bifurcation = 2'd2;
    cfg_steer = steer;
    bif_force = 2'd2;
    steer_force = steer;
    cfg_target_rate = {GEN2, GEN5, GEN4, GEN5};
    set_partner(0, 2, GEN5, 1'b0, steer, 2'd2);
    set_partner(1, 2, GEN5, 1'b1, steer, 2'd2);
    set_partner(2, 2, GEN3, 1'b0, steer, 2'd2);
    set_partner(3, 1, GEN5, 1'b0, steer, 2'd2);
    partner_phase[0] = phases(0, 30);
    partner_phase[1] = phases(20, 7);
    partner_phase[2] = phases(33, 11);
    partner_phase[3] = phases(50, 1);
    apply_wiring();
    power_up(8);
    for (int k = 0; k < 4; k++)
      expect_link(k);
    for (int k = 0; k < 4; k++)
      wait_l0(k, 60000);
    hold_l0 = 4'hF;
    traffic(6000);
    hold_l0 = 4'h0;

    // link 3 to gen3, then to x1
    @(negedge pclk);
    cfg_target_rate[11:9] <= GEN3;
    target_rate_changed = cycle;
    wait_state(3, S_RCVRLOCK, 200);
    expect_link(3);
    wait_l0(3, 30000);
    @(negedge pclk);
    cfg_target_width[15:12] <= 4'd1;
    pulse_retrain(3);
    wait_state(3, S_RCVRLOCK, 100);
    expect_link(3);
    wait_state(3, S_LW_START, 20000);
    wait_l0(3, 20000);

    @(negedge pclk);
    cfg_hot_reset[2] <= 1'b1;
    wait_state(2, S_HOT_RESET, 20000);
    cfg_hot_reset[2] <= 1'b0;
    wait_l0(2, 40000);
    hold_l0 = 4'hF;
    traffic(1000);
    hold_l0 = 4'h0;

    // reset with every link up
    // The map written during the reset names lane 2 twice and lane 3 never, and is replaced by the identity.
    @(negedge pclk);
    prst_n <= 1'b0;
    cfg_valid <= 1'b0;
    steer = {3'd7, 3'd6, 3'd5, 3'd4, 3'd2, 3'd2, 3'd1, 3'd0};
    cfg_steer <= steer;
    wait_cycles(40);
    prst_n <= 1'b1;
    wait_cycles(200);
    steer_force = steer;
    set_partner(0, 2, GEN5, 1'b0, steer, 2'd2);
    set_partner(1, 2, GEN5, 1'b1, steer, 2'd2);
    set_partner(2, 2, GEN3, 1'b0, steer, 2'd2);
    set_partner(3, 1, GEN5, 1'b0, steer, 2'd2);
    // lane 5 stays silent until polling drops it
    partner_mute[2] = 8'b0000_0010;
    apply_wiring();
    for (int j = 0; j < 4; j++)
      restart_partner(j);
    @(negedge pclk);
    cfg_valid <= 1'b1;
    for (int k = 0; k < 4; k++)
      expect_link(k);
    for (int k = 0; k < 4; k++)
      wait_l0(k, 60000);
    hold_l0 = 4'hF;
    traffic(2000);
    hold_l0 = 4'h0;
  endtask

  task automatic run_reversed();
    set_partner(0, 8, GEN5, 1'b1, STEER_IDENTITY, 2'd0);
    partner_phase[0] = phases(1, 9);
    partner_skp[0] = 16'd5;
    apply_wiring();
    noisy_ack = 1'b1;
    offer_random = 1'b1;
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    hold_l0[0] = 1'b1;
    traffic(5000);
    hold_l0[0] = 1'b0;
    pulse_retrain(0);
    wait_state(0, S_RCVRLOCK, 100);
    wait_l0(0, 20000);
    if (events_up[0] != 1)
      fail($sformatf("link 0: %0d evt_link_up pulses, a retrain through Recovery must add none", events_up[0]));
    hold_l0[0] = 1'b1;
    traffic(4000);
    hold_l0[0] = 1'b0;

    // the partner asks for Disabled; with cfg_disable low the link comes back through Detect
    @(negedge pclk);
    partner_direct[0] <= 2'b10;
    partner_recover[0] <= 1'b1;
    wait_state(0, S_DISABLED, 20000);
    partner_direct[0] <= 2'b00;
    partner_recover[0] <= 1'b0;
    wait_state(0, S_DETECT_QUIET, 20000);
    wait_l0(0, 60000);
    traffic(1000);
  endtask

  task automatic run_width();
    logic saw_configuration;
    cfg_target_width = {4'd8, 4'd8, 4'd8, 4'd4};
    set_partner(0, 8, GEN5, 1'b0, STEER_IDENTITY, 2'd0);
    partner_phase[0] = phases(5, 0);
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    traffic(2000);

    @(negedge pclk);
    cfg_target_width[3:0] <= 4'd8;
    pulse_retrain(0);
    wait_state(0, S_RCVRLOCK, 100);
    expect_link(0);
    saw_configuration = 1'b0;
    while (link_state(0) != S_L0) begin
      @(negedge pclk);
      if (link_state(0) == S_LW_START)
        saw_configuration = 1'b1;
      if (cycle > watchdog)
        finish_test();
    end
    if (!saw_configuration)
      fail("link 0: up-configure did not pass Config.Linkwidth.Start");
    wait_l0(0, 20000);
    traffic(2000);
    width_round_trips(0, 3, 1000);

    @(negedge pclk);
    cfg_target_width[3:0] <= 4'd2;
    pulse_retrain(0);
    wait_state(0, S_RCVRLOCK, 100);
    expect_link(0);
    wait_state(0, S_LW_START, 20000);
    wait_l0(0, 20000);
    traffic(2000);

    // a lane that is detected but never trains: Polling drops it and the link comes up x4
    @(negedge pclk);
    partner_mute[0] = 8'b0010_0000;
    cfg_hot_reset[0] <= 1'b1;
    wait_state(0, S_HOT_RESET, 20000);
    cfg_hot_reset[0] <= 1'b0;
    cfg_target_width[3:0] <= 4'd8;
    wait_state(0, S_DETECT_QUIET, 20000);
    expect_link(0);
    wait_l0(0, 40000);
    traffic(2000);
  endtask

  task automatic run_speed();
    set_partner(0, 8, GEN4, 1'b0, STEER_IDENTITY, 2'd0);
    partner_phase[0] = phases(7, 3);
    eq_delay = 32'h9876_5432;
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    if (equalizations[0] != 1)
      fail($sformatf("link 0: %0d equalizations on the way to Gen4, expected 1", equalizations[0]));
    traffic(2000);

    pulse_retrain(0);
    wait_state(0, S_RCVRLOCK, 100);
    wait_l0(0, 20000);
    if (equalizations[0] != 1)
      fail("link 0: equalized again without a rate change");

    @(negedge pclk);
    partner_recover[0] <= 1'b1;
    wait_state(0, S_RCVRLOCK, 2000);
    partner_recover[0] <= 1'b0;
    wait_l0(0, 20000);
    traffic(1000);

    @(negedge pclk);
    cfg_target_rate[2:0] <= GEN3;
    target_rate_changed = cycle;
    hold_l0[0] = 1'b1;
    traffic(2000);
    hold_l0[0] = 1'b0;
    @(negedge pclk);
    cfg_target_rate[2:0] <= GEN5;
    target_rate_changed = cycle;

    // the partner asks for the Hot Reset this time
    @(negedge pclk);
    partner_direct[0] <= 2'b01;
    partner_recover[0] <= 1'b1;
    wait_state(0, S_HOT_RESET, 20000);
    partner_direct[0] <= 2'b00;
    partner_recover[0] <= 1'b0;
    wait_l0(0, 60000);
    if (equalizations[0] != 2)
      fail($sformatf("link 0: %0d equalizations after a Hot Reset, expected 2", equalizations[0]));
    traffic(2000);

    // silent partner lane in recovery
    pulse_retrain(0);
    wait_state(0, S_RCVRLOCK, 100);
    partner_mute[0] = 8'h80;
    wait_cycles(600);
    partner_mute[0] = 8'h00;
    wait_l0(0, 20000);
    traffic(1000);
  endtask

  // K words reached the partner and the partner's STP reached ll_rx, on every slot
  task automatic check_symbols_seen(input string rate);
    for (int s = 0; s < 8; s++) begin
      if (symbol_sets_seen[s] == 0)
        fail($sformatf("slot %0d: no link-layer SKP set reached the partner at %s", s, rate));
      if (framing_seen[s] == 0)
        fail($sformatf("slot %0d: no STP on ll_rx at %s", s, rate));
      symbol_sets_seen[s] = 0;
      framing_seen[s] = 0;
    end
  endtask

  task automatic run_gen12();
    cfg_fast_train = 1'b0;
    cfg_target_rate = {4{GEN1}};
    set_partner(0, 8, GEN5, 1'b0, STEER_IDENTITY, 2'd0);
    partner_skp[0] = 16'd5;
    partner_skp_odd[0] = 1'b1;
    // lanes 1, 4 and 6 lag by one symbol, so every set on them starts in symbol 1
    partner_skew[0] = 8'b0101_0010;
    partner_framing[0] = 1'b1;
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 120000);
    if (polling_first[0] < 0)
      fail("link 0: Polling.Active TS1 were not counted");
    @(negedge pclk);
    cfg_fast_train <= 1'b1;
    hold_l0[0] = 1'b1;
    offer_symbols = 1'b1;
    traffic(10000);
    offer_symbols = 1'b0;
    wait_cycles(40);
    hold_l0[0] = 1'b0;
    if (skp_sets[0] < 1)
      fail("link 0: no SKP set sent at Gen1 in 10000 cycles");
    check_symbols_seen("Gen1");
    width_round_trips(0, 3, 1000);

    @(negedge pclk);
    cfg_target_rate[2:0] <= GEN2;
    target_rate_changed = cycle;
    wait_state(0, S_RCVRLOCK, 200);
    expect_link(0);
    wait_l0(0, 30000);
    if (equalizations[0] != 0)
      fail("link 0: equalization below Gen3");
    hold_l0[0] = 1'b1;
    offer_symbols = 1'b1;
    traffic(6000);
    offer_symbols = 1'b0;
    wait_cycles(40);
    hold_l0[0] = 1'b0;
    if (skp_sets[0] < 2)
      fail($sformatf("link 0: %0d SKP sets sent at Gen1 and Gen2", skp_sets[0]));
    check_symbols_seen("Gen2");
  endtask

  task automatic run_disabled();
    set_partner(0, 8, GEN5, 1'b0, STEER_IDENTITY, 2'd0);
    partner_phase[0] = phases(2, 13);
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    traffic(1000);

    hold_l0[0] = 1'b1;
    @(negedge pclk);
    cfg_bifurcation <= 2'd1;
    pending_expected = 1'b1;
    traffic(1500);
    @(negedge pclk);
    cfg_bifurcation <= 2'd0;
    pending_expected = 1'b0;
    traffic(500);
    @(negedge pclk);
    cfg_bifurcation <= 2'd1;
    pending_expected = 1'b1;
    traffic(1500);
    hold_l0[0] = 1'b0;

    @(negedge pclk);
    cfg_disable[0] <= 1'b1;
    wait_state(0, S_DISABLED, 20000);
    while (sts_bifurcation == 2'd0) begin
      @(negedge pclk);
      if (link_state(0) != S_DISABLED)
        fail($sformatf("link 0: state %0d while disabled and the bifurcation pending", link_state(0)));
      if (cycle > watchdog)
        finish_test();
    end
    if (sts_cfg_pending)
      fail("sts_cfg_pending still high when the bifurcation was applied");
    bif_force = 2'd1;
    pending_expected = 1'b0;
    expect_valid = '0;

    // link 1 first looks for a receiver on lanes with none, then its partner is plugged in
    set_partner(0, 4, GEN5, 1'b0, STEER_IDENTITY, 2'd1);
    clear_partner(1);
    apply_wiring();
    restart_partner(0);
    wait_state(1, S_DETECT_ACTIVE, 20 * tick_period);
    @(negedge pclk);
    @(negedge pclk);
    if (link_state(1) != S_DETECT_QUIET)
      fail($sformatf("link 1: state %0d after Detect.Active found no receiver", link_state(1)));
    set_partner(1, 2, GEN5, 1'b0, STEER_IDENTITY, 2'd1);
    partner_phase[1] = phases(30, 21);
    apply_wiring();
    restart_partner(1);
    expect_link(1);
    wait_l0(1, 60000);
    if (link_state(0) != S_DISABLED)
      fail($sformatf("link 0 left Disabled (state %0d) with cfg_disable high", link_state(0)));
    // cfg_hot_reset alone then holds link 0 in Detect.Quiet past its timeout, with the partner training
    @(negedge pclk);
    cfg_hot_reset[0] <= 1'b1;
    cfg_disable[0] <= 1'b0;
    wait_state(0, S_DETECT_QUIET, 200);
    wait_cycles(14 * tick_period);
    cfg_hot_reset[0] <= 1'b0;
    expect_link(0);
    wait_l0(0, 60000);
    traffic(3000);
  endtask

  task automatic run_reset();
    logic [23:0] duplicate;
    set_partner(0, 8, GEN5, 1'b0, STEER_IDENTITY, 2'd0);
    partner_phase[0] = phases(4, 6);
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    traffic(2000);

    // reset in mid-traffic; the partner keeps transmitting
    @(negedge pclk);
    prst_n <= 1'b0;
    cfg_valid <= 1'b0;
    duplicate = {3'd6, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd0, 3'd1};
    cfg_steer <= duplicate;
    cfg_target_rate[2:0] <= GEN4;
    wait_cycles(40);
    prst_n <= 1'b1;
    @(negedge pclk);
    if (ll_tx_valid == 0)
      fail("link layer offered nothing in the first cycle after reset");
    wait_cycles(3000);
    for (int k = 0; k < 4; k++)
      if (link_state(k) != S_DETECT_QUIET)
        fail($sformatf("link %0d: state %0d with cfg_valid low after reset", k, link_state(k)));
    if (pipe_rx_elecidle == 8'hFF)
      fail("partner stopped transmitting while cfg_valid was low");
    @(negedge pclk);
    cfg_valid <= 1'b1;
    steer_force = duplicate;
    expect_link(0);
    wait_l0(0, 60000);
    traffic(3000);
  endtask

  task automatic run_steering();
    logic [23:0] swapped;
    // positions 2 and 3, and 6 and 7, swap lanes; every other position keeps its own
    swapped = {3'd6, 3'd7, 3'd5, 3'd4, 3'd2, 3'd3, 3'd1, 3'd0};
    cfg_steer = swapped;
    steer_force = swapped;
    set_partner(0, 8, GEN5, 1'b0, swapped, 2'd0);
    partner_phase[0] = phases(12, 7);
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    traffic(2000);

    // reset in mid-traffic with the map held at cfg_steer
    @(negedge pclk);
    prst_n <= 1'b0;
    cfg_valid <= 1'b0;
    wait_cycles(20);
    prst_n <= 1'b1;
    wait_cycles(100);
    @(negedge pclk);
    cfg_valid <= 1'b1;
    wait_l0(0, 60000);
    traffic(2000);

    // reset in mid-traffic with the inputs at their reset values, then the map loaded ahead of cfg_valid
    @(negedge pclk);
    prst_n <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_steer <= STEER_IDENTITY;
    wait_cycles(20);
    prst_n <= 1'b1;
    wait_cycles(100);
    cfg_steer <= swapped;
    wait_cycles(50);
    @(negedge pclk);
    cfg_valid <= 1'b1;
    wait_l0(0, 60000);
    traffic(2000);
  endtask

  task automatic run_upconfigure();
    logic [23:0] swapped;
    logic [7:0] numbered;
    int lane;
    // lanes 0 and 7 swap positions, so lane 0 lies outside the x4 link
    swapped = {3'd0, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd7};
    cfg_steer = swapped;
    steer_force = swapped;
    cfg_target_width = {4'd8, 4'd8, 4'd8, 4'd4};
    set_partner(0, 8, GEN5, 1'b0, swapped, 2'd0);
    partner_phase[0] = phases(6, 11);
    partner_outside[0] = 1'b1;
    apply_wiring();
    power_up(8);
    expect_link(0);
    wait_l0(0, 60000);
    traffic(2000);

    @(negedge pclk);
    cfg_target_width[3:0] <= 4'd8;
    pulse_retrain(0);
    wait_state(0, S_RCVRLOCK, 100);
    expect_link(0);
    wait_state(0, S_LW_START, 20000);
    for (int i = 4; i < 8; i++) begin
      lane = position_lane(0, i);
      if (pipe_rx_elecidle[lane])
        fail($sformatf("bench: partner silent on lane %0d, outside the link, as Config.Linkwidth.Start began", lane));
    end

    // lane numbers and link number that the tile sends in Config.Complete
    numbered = '0;
    wait_state(0, S_CFG_COMPLETE, 20000);
    while (link_state(0) != S_L0) begin
      @(negedge pclk);
      for (int q = 0; q < 8; q++) begin
        if (!recv_ts[0][q] || !recv_ts2[0][q])
          continue;
        numbered[q] = 1'b1;
        if (recv_ts_link[0][8*q +: 8] != 8'd0 || recv_ts_lane[0][8*q +: 8] != 8'(q))
          fail($sformatf("partner lane %0d received TS2 with link %02h lane %02h, expected link 0 lane %0d", q,
                         recv_ts_link[0][8*q +: 8], recv_ts_lane[0][8*q +: 8], q));
      end
      if (cycle > watchdog)
        finish_test();
    end
    if (numbered != 8'hFF)
      fail($sformatf("partner lanes %08b received no TS2 in Config.Complete", ~numbered));
    wait_l0(0, 20000);
    traffic(2000);
  endtask

  // outputs of phase group g: lanes and slots 2g and 2g+1, link g
  function automatic logic [63:0] group_outputs(input int g);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < 2; i++) begin
      value[4*i +: 4] = {pipe_tx_elecidle[2*g+i], pipe_tx_valid[2*g+i], pipe_eq_req[2*g+i], ll_rx_valid[2*g+i]};
      value[8+3*i +: 3] = pipe_rate[3*(2*g+i) +: 3];
    end
    value[14 +: 6] = {ll_link_up[g], ll_tx_ready[g], ll_tx_os_req[g], evt_link_up[g], evt_link_down[g],
                      sts_reversed[g]};
    value[20 +: 3] = ll_link_rate[3*g +: 3];
    value[23 +: 5] = sts_ltssm_state[5*g +: 5];
    value[28 +: 4] = sts_link_width[4*g +: 4];
    value[32 +: 3] = sts_link_rate[3*g +: 3];
    return value;
  endfunction

  // elecidle high on both lanes, all else low
  localparam logic [63:0] GROUP_RESET = 64'h88;

  task automatic pulse_test_clock(input int g, input int pulses);
    realtime lead;
    lead = 2.5 * g;
    if (g > 0)
      #(lead);
    repeat (pulses) begin
      tclk[g] = 1'b1;
      #5.0;
      tclk[g] = 1'b0;
      #5.0;
    end
    #(10.0 - lead);
  endtask

  task automatic run_clocks();
    logic [63:0] running [4];
    cfg_bifurcation = 2'd2;
    bif_force = 2'd2;
    cfg_target_rate = {4{GEN2}};
    for (int j = 0; j < 4; j++) begin
      set_partner(j, 2, GEN5, 1'b0, STEER_IDENTITY, 2'd2);
      partner_phase[j] = phases(9 * j, 5);
    end
    apply_wiring();
    power_up(8);
    for (int k = 0; k < 4; k++)
      expect_link(k);
    for (int k = 0; k < 4; k++)
      wait_l0(k, 60000);
    traffic(500);
    offers_stopped = 1'b1;
    wait_cycles(16);

    // pclk is stopped high because a group clock left on pclk would then never rise
    @(posedge pclk);
    pclk_run = 1'b0;
    #3.0;
    test_mode = 1'b1;
    for (int g = 0; g < 4; g++) begin
      running[g] = group_outputs(g);
      if (running[g] == GROUP_RESET || running[g][11:8] == 0)
        fail($sformatf("group %0d: outputs %09h before the test clocks, expected a link up at gen2", g, running[g]));
    end
    prst_n = 1'b0;
    cfg_valid = 1'b0;
    #10.0;

    // reset one group at a time
    // prst_n is registered in group 0 and once more in each unit, so a group's outputs hold their reset
    // values from the third edge of tclk0, and in a later group from the second edge of its own clock
    for (int g = 0; g < 4; g++) begin
      pulse_test_clock(g, g == 0 ? 3 : 2);
      for (int h = 0; h < 4; h++) begin
        if (h <= g && group_outputs(h) != GROUP_RESET)
          fail($sformatf("group %0d: outputs %09h after %0d pulses of tclk%0d, expected the reset values", h,
                         group_outputs(h), h == 0 ? 3 : 2, h));
        if (h > g && group_outputs(h) != running[h])
          fail($sformatf("group %0d: outputs %09h changed from %09h on tclk%0d alone", h, group_outputs(h),
                         running[h], g));
      end
    end
    if (sts_bifurcation != 0 || sts_cfg_pending)
      fail($sformatf("sts_bifurcation %0d sts_cfg_pending %0b after the test clocks", sts_bifurcation,
                     sts_cfg_pending));

    // back to pclk in reset
    // The tile was reset without pclk edges, so the bench's reset bookkeeping is set here.
    #10.0;
    test_mode = 1'b0;
    prst_q = 1'b0;
    reset_done = 1'b1;
    reset_age = 3;
    release_age = 0;
    link_up_q = '0;
    #3.0;
    pclk_run = 1'b1;
    wait_cycles(16);
    prst_n <= 1'b1;
    for (int j = 0; j < 4; j++)
      restart_partner(j);
    wait_cycles(8);
    cfg_valid <= 1'b1;
    offers_stopped = 1'b0;
    for (int k = 0; k < 4; k++)
      expect_link(k);
    for (int k = 0; k < 4; k++)
      wait_l0(k, 60000);
    traffic(1000);
  endtask

  // every counter starts from a known value, also where a gate-level run fills variables at random
  initial begin
    defaults();
    for (int k = 0; k < 4; k++) begin
      previous_state[k] = 0;
      state_age[k] = 0;
      up_age[k] = 0;
      slot_count[k] = 0;
      acked[k] = 1'b0;
      last_pending[k] = 1'b0;
      slots_since_set[k] = 0;
      set_seen[k] = 1'b0;
      os_req_age[k] = 0;
      os_req_due[k] = 1'b0;
      equalizations[k] = 0;
      last_equalization[k] = -100;
      eq_acked[k] = '0;
      skp_sets[k] = 0;
      valid_gap[k] = -1;
      pace_rate[k] = GEN1;
      pace_lane[k] = -1;
      frame_words[k] = 0;
      frame_started[k] = 1'b0;
      rate_reached[k] = 1'b0;
      eios_seen[k] = '0;
      link_is_up[k] = 1'b0;
      events_due_up[k] = 0;
      events_due_down[k] = 0;
      hot_ticks[k] = 0;
      hot_ticks_after[k] = 0;
      hot_second_tick[k] = -1;
      hot_overdue[k] = 1'b0;
      hot_high_age[k] = 0;
      hot_low_age[k] = 0;
      disable_high_age[k] = 0;
      quiet_free_age[k] = 0;
      configured_target[k] = 0;
      events_up[k] = 0;
      events_down[k] = 0;
      event_skew_age[k] = 0;
      polling_ts1[k] = 0;
      stint[k] = 0;
      ts_run[k] = -1;
      eieos_stint[k] = -1;
      first_stint[k] = -1;
      first_due[k] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        stint_seen[k][i] = 0;
        state_seen[k][i] = 0;
      end
      expect_rate[k] = GEN1;
      partner_seen[k] = '0;
    end
    clear_tx_framing();
    for (int s = 0; s < 8; s++) begin
      tx_idle_age[s] = 0;
      tx_idle_entries[s] = 0;
      tx_idle_exits[s] = 0;
      for (int i = 0; i < 8; i++)
        rx_seen_valid[s][i] = 1'b0;
      accepted[s] = 0;
      window_tx[s] = 0;
      window_rx[s] = 0;
      window_accepted[s] = 0;
    end
    wait_cycles(1);
    case (test)
      "gen12": watchdog = 150000;
      "width": watchdog = 120000;
      default: watchdog = 80000;
    endcase
    fork
      begin
        wait_cycles(watchdog);
        $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, watchdog);
        $finish;
      end
    join_none
    case (test)
      "workload": run_workload();
      "x4": run_x4();
      "x2": run_x2();
      "reversed": run_reversed();
      "width": run_width();
      "speed": run_speed();
      "gen12": run_gen12();
      "disabled": run_disabled();
      "reset": run_reset();
      "steering": run_steering();
      "upconfigure": run_upconfigure();
      "clocks": run_clocks();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_test();
  end

endmodule

module brezice_tile
  import brezice_pkg::*;
#(
  parameter int STEER_SOURCES = 4
) (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         tclk0,
  input  logic         tclk1,
  input  logic         tclk2,
  input  logic         tclk3,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] pipe_rx_data,
  input  logic [15:0]  pipe_rx_sync,
  input  logic [7:0]   pipe_rx_valid,
  input  logic [7:0]   pipe_rx_elecidle,
  input  logic [7:0]   pipe_rx_detected,
  output logic [255:0] pipe_tx_data,
  output logic [15:0]  pipe_tx_sync,
  output logic [7:0]   pipe_tx_valid,
  output logic [7:0]   pipe_tx_elecidle,
  output logic [23:0]  pipe_rate,
  output logic [7:0]   pipe_eq_req,
  input  logic [7:0]   pipe_eq_ack,

  output logic [255:0] ll_rx_data,
  output logic [15:0]  ll_rx_sync,
  output logic [7:0]   ll_rx_valid,
  input  logic [255:0] ll_tx_data,
  input  logic [15:0]  ll_tx_sync,
  input  logic [7:0]   ll_tx_valid,
  output logic [3:0]   ll_tx_ready,
  output logic [3:0]   ll_tx_os_req,
  input  logic [3:0]   ll_tx_os_ack,
  output logic [3:0]   ll_link_up,
  output logic [11:0]  ll_link_rate,

  input  logic         cfg_valid,
  input  logic [1:0]   cfg_bifurcation,
  input  logic [23:0]  cfg_steer,
  input  logic         cfg_fast_train,
  input  logic [11:0]  cfg_target_rate,
  input  logic [15:0]  cfg_target_width,
  input  logic [3:0]   cfg_hot_reset,
  input  logic [3:0]   cfg_disable,
  input  logic [3:0]   cfg_retrain,
  input  logic         timeout_tick,
  output logic [19:0]  sts_ltssm_state,
  output logic [15:0]  sts_link_width,
  output logic [11:0]  sts_link_rate,
  output logic [3:0]   sts_reversed,
  output logic [1:0]   sts_bifurcation,
  output logic         sts_cfg_pending,
  output logic [3:0]   evt_link_up,
  output logic [3:0]   evt_link_down
);

  // the flow stitches the chains and drives scan_out from their lockup latches
  assign scan_out = 16'd0;

  // phase group clocks
  logic [3:0] test_clk;
  logic [3:0] clk_group;

  assign test_clk = {tclk3, tclk2, tclk1, tclk0};

  for (genvar g = 0; g < 4; g++) begin : g_clock
    clock_mux u_clock_mux (
      .functional_clk (pclk),
      .test_clk       (test_clk[g]),
      .test_mode      (test_mode),
      .out_clk        (clk_group[g])
    );
  end

  logic rst;

  always_ff @(posedge clk_group[0]) begin
    rst <= !prst_n;
  end

  // tile-wide inputs
  logic        cfg_valid_q;
  logic [1:0]  cfg_bifurcation_q;
  logic [23:0] cfg_steer_q;
  logic        cfg_fast_train_q;
  logic        timeout_tick_q;

  always_ff @(posedge clk_group[0]) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
      timeout_tick_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      timeout_tick_q <= timeout_tick;
    end
  end

  // spread over the groups to keep the scan groups equal
  always_ff @(posedge clk_group[1]) begin
    cfg_bifurcation_q <= cfg_bifurcation;
  end

  always_ff @(posedge clk_group[2]) begin
    cfg_fast_train_q <= cfg_fast_train;
  end

  for (genvar i = 0; i < 8; i++) begin : g_steer_input
    logic [2:0] lane_q;

    always_ff @(posedge clk_group[i/2]) begin
      lane_q <= cfg_steer[3*i+:3];
    end

    assign cfg_steer_q[3*i+:3] = lane_q;
  end

  // per-link inputs, in the link's group
  logic [11:0] cfg_target_rate_q;
  logic [15:0] cfg_target_width_q;
  logic [3:0]  cfg_hot_reset_q;
  logic [3:0]  cfg_disable_q;
  logic [3:0]  cfg_retrain_q;
  logic [3:0]  ll_tx_os_ack_q;

  for (genvar k = 0; k < 4; k++) begin : g_link_input
    logic       hot_reset_q;
    logic       disable_q;
    logic       retrain_q;
    logic       os_ack_q;
    logic [2:0] target_rate_q;
    logic [3:0] target_width_q;

    always_ff @(posedge clk_group[k]) begin
      if (rst) begin
        hot_reset_q <= 1'b0;
        disable_q <= 1'b0;
        retrain_q <= 1'b0;
        os_ack_q <= 1'b0;
      end else begin
        hot_reset_q <= cfg_hot_reset[k];
        disable_q <= cfg_disable[k];
        retrain_q <= cfg_retrain[k];
        os_ack_q <= ll_tx_os_ack[k];
      end
    end

    always_ff @(posedge clk_group[k]) begin
      target_rate_q <= cfg_target_rate[3*k+2:3*k];
      target_width_q <= cfg_target_width[4*k+3:4*k];
    end

    assign cfg_hot_reset_q[k] = hot_reset_q;
    assign cfg_disable_q[k] = disable_q;
    assign cfg_retrain_q[k] = retrain_q;
    assign ll_tx_os_ack_q[k] = os_ack_q;
    assign cfg_target_rate_q[3*k+2:3*k] = target_rate_q;
    assign cfg_target_width_q[4*k+3:4*k] = target_width_q;
  end

  // control
  tx_cmd_t [3:0]      tx_cmd;
  lane_ctrl_t [7:0]   lane_ctrl;
  lane_result_t [7:0] lane_result;
  logic [7:0][2:0]    sel_rx;
  logic [7:0][2:0]    sel_tx;
  logic [7:0]         rx_slot_en;
  logic [7:0]         rx_slot_up;
  logic [7:0]         pipe_eq_ack_q;
  logic [3:0]         link_up_next;
  logic               train_enable;
  logic [3:0]         link_used;
  logic [3:0]         any_exit_idle;
  logic [3:0]         any_detected;
  logic [3:0]         any_pad;
  logic [3:0]         all_pad;
  logic [3:0]         all_ts2_pad;
  logic [3:0]         any_ts1_link;
  logic [3:0]         accept_none;
  logic [3:0]         all_ts1_match;
  logic [3:0]         all_ts1_opposite;
  logic [3:0]         all_ts2_match;
  logic [3:0]         all_match;
  logic [3:0]         all_ts2;
  logic [3:0]         any_ts1;
  logic [3:0]         all_hot_reset;
  logic [3:0]         all_disable;
  logic [3:0]         all_speed;
  logic [3:0]         all_idle;
  logic [3:0]         all_elecidle;
  logic [3:0]         width_change;
  logic [3:0][4:0]    partner_rates;
  logic [3:0]         quiescent;
  logic [3:0]         set_clear;
  logic [3:0]         set_detect;
  logic [3:0]         set_shrink;
  logic [3:0]         set_candidates;
  logic [3:0]         set_accept;
  logic [3:0]         set_reverse;

  ltssm_bank u_ltssm_bank (
    .clk_group        (clk_group),
    .rst              (rst),
    .cfg_valid        (cfg_valid_q),
    .cfg_fast_train   (cfg_fast_train_q),
    .cfg_target_rate  (cfg_target_rate_q),
    .cfg_hot_reset    (cfg_hot_reset_q),
    .cfg_disable      (cfg_disable_q),
    .cfg_retrain      (cfg_retrain_q),
    .timeout_tick     (timeout_tick_q),
    .ll_tx_os_ack     (ll_tx_os_ack_q),
    .tx_cmd           (tx_cmd),
    .ll_tx_ready      (ll_tx_ready),
    .ll_tx_os_req     (ll_tx_os_req),
    .ll_link_up       (ll_link_up),
    .link_up_next     (link_up_next),
    .ll_link_rate     (ll_link_rate),
    .pipe_eq_ack      (pipe_eq_ack_q),
    .pipe_eq_req      (pipe_eq_req),
    .pipe_rate        (pipe_rate),
    .sts_ltssm_state  (sts_ltssm_state),
    .sts_link_rate    (sts_link_rate),
    .evt_link_up      (evt_link_up),
    .evt_link_down    (evt_link_down),
    .lane_ctrl        (lane_ctrl),
    .train_enable     (train_enable),
    .link_used        (link_used),
    .any_exit_idle    (any_exit_idle),
    .any_detected     (any_detected),
    .any_pad          (any_pad),
    .all_pad          (all_pad),
    .all_ts2_pad      (all_ts2_pad),
    .any_ts1_link     (any_ts1_link),
    .accept_none      (accept_none),
    .all_ts1_match    (all_ts1_match),
    .all_ts1_opposite (all_ts1_opposite),
    .all_ts2_match    (all_ts2_match),
    .all_match        (all_match),
    .all_ts2          (all_ts2),
    .any_ts1          (any_ts1),
    .all_hot_reset    (all_hot_reset),
    .all_disable      (all_disable),
    .all_speed        (all_speed),
    .all_idle         (all_idle),
    .all_elecidle     (all_elecidle),
    .width_change     (width_change),
    .partner_rates    (partner_rates),
    .quiescent        (quiescent),
    .set_clear        (set_clear),
    .set_detect       (set_detect),
    .set_shrink       (set_shrink),
    .set_candidates   (set_candidates),
    .set_accept       (set_accept),
    .set_reverse      (set_reverse)
  );

  consensus_arbiter #(
    .STEER_SOURCES (STEER_SOURCES)
  ) u_consensus_arbiter (
    .clk_group        (clk_group),
    .rst              (rst),
    .cfg_valid        (cfg_valid_q),
    .cfg_bifurcation  (cfg_bifurcation_q),
    .cfg_steer        (cfg_steer_q),
    .cfg_target_width (cfg_target_width_q),
    .lane_result      (lane_result),
    .link_up_next     (link_up_next),
    .link_rate        (ll_link_rate),
    .quiescent        (quiescent),
    .set_clear        (set_clear),
    .set_detect       (set_detect),
    .set_shrink       (set_shrink),
    .set_candidates   (set_candidates),
    .set_accept       (set_accept),
    .set_reverse      (set_reverse),
    .sel_rx           (sel_rx),
    .sel_tx           (sel_tx),
    .rx_slot_en       (rx_slot_en),
    .rx_slot_up       (rx_slot_up),
    .lane_ctrl        (lane_ctrl),
    .train_enable     (train_enable),
    .link_used        (link_used),
    .any_exit_idle    (any_exit_idle),
    .any_detected     (any_detected),
    .any_pad          (any_pad),
    .all_pad          (all_pad),
    .all_ts2_pad      (all_ts2_pad),
    .any_ts1_link     (any_ts1_link),
    .accept_none      (accept_none),
    .all_ts1_match    (all_ts1_match),
    .all_ts1_opposite (all_ts1_opposite),
    .all_ts2_match    (all_ts2_match),
    .all_match        (all_match),
    .all_ts2          (all_ts2),
    .any_ts1          (any_ts1),
    .all_hot_reset    (all_hot_reset),
    .all_disable      (all_disable),
    .all_speed        (all_speed),
    .all_idle         (all_idle),
    .all_elecidle     (all_elecidle),
    .width_change     (width_change),
    .partner_rates    (partner_rates),
    .sts_bifurcation  (sts_bifurcation),
    .sts_cfg_pending  (sts_cfg_pending),
    .sts_link_width   (sts_link_width),
    .sts_reversed     (sts_reversed)
  );

  // lanes
  logic [7:0][34:0] rx_lane_word;
  logic [7:0][34:0] tx_lane_word;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    tx_cmd_t    cmd_t1;
    tx_cmd_t    cmd_t2;
    tx_cmd_t    lane_cmd;
    logic [3:0] kind_t1;
    logic [3:0] kind_t2;
    logic       ready_t1;
    logic       ready_t2;
    logic [2:0] lane_num_t1;
    logic [2:0] lane_num_t2;
    logic       active_t1;
    logic       member_q;
    logic       set_start;
    logic       member;
    logic       eq_ack_q;

    always_ff @(posedge clk_group[p/2]) begin
      if (rst)
        eq_ack_q <= 1'b0;
      else
        eq_ack_q <= pipe_eq_ack[p];
    end

    assign pipe_eq_ack_q[p] = eq_ack_q;

    lane_rx u_lane_rx (
      .clk              (clk_group[p/2]),
      .rst              (rst),
      .scan_en          (scan_en),
      .rate             (lane_ctrl[p].rate),
      .lane_num         (lane_ctrl[p].lane_num),
      .pipe_rx_data     (pipe_rx_data[32*p+31:32*p]),
      .pipe_rx_sync     (pipe_rx_sync[2*p+1:2*p]),
      .pipe_rx_valid    (pipe_rx_valid[p]),
      .pipe_rx_elecidle (pipe_rx_elecidle[p]),
      .pipe_rx_detected (pipe_rx_detected[p]),
      .rx_data          (rx_lane_word[p][31:0]),
      .rx_sync          (rx_lane_word[p][33:32]),
      .rx_valid         (rx_lane_word[p][34]),
      .lane_result      (lane_result[p])
    );

    // A lane joins or leaves its link's set only where a set or block starts, so it
    // never sends part of one. The link's own electrical idle is such a point, and a
    // leaving lane therefore stops no later than its link.
    always_comb begin
      case (kind_t1)
        TXK_ELECIDLE: set_start = 1'b1;
        TXK_GAP:      set_start = 1'b0;
        TXK_DATA:     set_start = !cmd_t1.gen3 || cmd_t1.block_start;
        default:      set_start = cmd_t1.word == 3'd0;
      endcase
    end

    assign member = set_start ? active_t1 : member_q;

    // The link's command is copied per lane, and a lane outside the link's set idles.
    // The ready bit travels along because idle data slots that the link layer does not
    // fill are sent as idle words whatever ll_tx_valid says.
    always_ff @(posedge clk_group[p/2]) begin
      if (rst) begin
        active_t1 <= 1'b0;
        member_q <= 1'b0;
        kind_t1 <= TXK_ELECIDLE;
        kind_t2 <= TXK_ELECIDLE;
        ready_t1 <= 1'b0;
        ready_t2 <= 1'b0;
      end else begin
        active_t1 <= lane_ctrl[p].active;
        member_q <= member;
        kind_t1 <= tx_cmd[lane_ctrl[p].link].kind;
        kind_t2 <= member ? kind_t1 : TXK_ELECIDLE;
        ready_t1 <= ll_tx_ready[lane_ctrl[p].link];
        ready_t2 <= ready_t1;
      end
    end

    always_ff @(posedge clk_group[p/2]) begin
      cmd_t1 <= tx_cmd[lane_ctrl[p].link];
      cmd_t2 <= cmd_t1;
      lane_num_t1 <= lane_ctrl[p].lane_num;
      lane_num_t2 <= lane_num_t1;
    end

    always_comb begin
      lane_cmd = cmd_t2;
      lane_cmd.kind = kind_t2;
    end

    lane_tx u_lane_tx (
      .clk              (clk_group[p/2]),
      .rst              (rst),
      .scan_en          (scan_en),
      .tx_cmd           (lane_cmd),
      .lane_num         (lane_num_t2),
      .tx_ready         (ready_t2),
      .tx_data          (tx_lane_word[p][31:0]),
      .tx_sync          (tx_lane_word[p][33:32]),
      .tx_valid         (tx_lane_word[p][34]),
      .pipe_tx_data     (pipe_tx_data[32*p+31:32*p]),
      .pipe_tx_sync     (pipe_tx_sync[2*p+1:2*p]),
      .pipe_tx_valid    (pipe_tx_valid[p]),
      .pipe_tx_elecidle (pipe_tx_elecidle[p])
    );
  end

  lane_crossbar #(
    .STEER_SOURCES (STEER_SOURCES)
  ) u_lane_crossbar (
    .clk_group    (clk_group),
    .rst          (rst),
    .scan_en      (scan_en),
    .rx_lane_word (rx_lane_word),
    .sel_rx       (sel_rx),
    .rx_slot_en   (rx_slot_en),
    .rx_slot_up   (rx_slot_up),
    .ll_rx_data   (ll_rx_data),
    .ll_rx_sync   (ll_rx_sync),
    .ll_rx_valid  (ll_rx_valid),
    .ll_tx_data   (ll_tx_data),
    .ll_tx_sync   (ll_tx_sync),
    .ll_tx_valid  (ll_tx_valid),
    .sel_tx       (sel_tx),
    .tx_lane_word (tx_lane_word)
  );

endmodule

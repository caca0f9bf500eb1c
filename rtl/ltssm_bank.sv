module ltssm_bank
  import brezice_pkg::*;
(
  input  logic [3:0]       clk_group,
  input  logic             rst,

  input  logic             cfg_valid,
  input  logic             cfg_fast_train,
  input  logic [11:0]      cfg_target_rate,
  input  logic [3:0]       cfg_hot_reset,
  input  logic [3:0]       cfg_disable,
  input  logic [3:0]       cfg_retrain,
  input  logic             timeout_tick,

  input  logic [3:0]       ll_tx_os_ack,
  output tx_cmd_t [3:0]    tx_cmd,
  output logic [3:0]       ll_tx_ready,
  output logic [3:0]       ll_tx_os_req,
  output logic [3:0]       ll_link_up,
  output logic [3:0]       link_up_next,
  output logic [11:0]      ll_link_rate,

  input  logic [7:0]       pipe_eq_ack,
  output logic [7:0]       pipe_eq_req,
  output logic [23:0]      pipe_rate,

  output logic [19:0]      sts_ltssm_state,
  output logic [11:0]      sts_link_rate,
  output logic [3:0]       evt_link_up,
  output logic [3:0]       evt_link_down,

  input  lane_ctrl_t [7:0] lane_ctrl,
  input  logic             train_enable,
  input  logic [3:0]       link_used,
  input  logic [3:0]       any_exit_idle,
  input  logic [3:0]       any_detected,
  input  logic [3:0]       any_pad,
  input  logic [3:0]       all_pad,
  input  logic [3:0]       all_ts2_pad,
  input  logic [3:0]       any_ts1_link,
  input  logic [3:0]       accept_none,
  input  logic [3:0]       all_ts1_match,
  input  logic [3:0]       all_ts1_opposite,
  input  logic [3:0]       all_ts2_match,
  input  logic [3:0]       all_match,
  input  logic [3:0]       all_ts2,
  input  logic [3:0]       any_ts1,
  input  logic [3:0]       all_hot_reset,
  input  logic [3:0]       all_disable,
  input  logic [3:0]       all_speed,
  input  logic [3:0]       all_idle,
  input  logic [3:0]       all_elecidle,
  input  logic [3:0]       width_change,
  input  logic [3:0][4:0]  partner_rates,
  output logic [3:0]       quiescent,
  output logic [3:0]       set_clear,
  output logic [3:0]       set_detect,
  output logic [3:0]       set_shrink,
  output logic [3:0]       set_candidates,
  output logic [3:0]       set_accept,
  output logic [3:0]       set_reverse
);

  logic [3:0] rst_q;

  for (genvar g = 0; g < 4; g++) begin : g_reset
    always_ff @(posedge clk_group[g]) begin
      rst_q[g] <= rst;
    end
  end

  logic [3:0][4:0] link_state;
  logic [3:0][2:0] link_rate;
  logic [3:0]      eq_request;
  logic [3:0]      eq_acked;

  // links
  for (genvar k = 0; k < 4; k++) begin : g_link
    ltssm #(
      .LINK (k)
    ) u_ltssm (
      .clk              (clk_group[k]),
      .rst              (rst_q[k]),
      .rst_early        (rst),
      .cfg_valid        (cfg_valid),
      .train_enable     (train_enable),
      .link_used        (link_used[k]),
      .cfg_fast_train   (cfg_fast_train),
      .cfg_target_rate  (cfg_target_rate[3*k+2:3*k]),
      .cfg_hot_reset    (cfg_hot_reset[k]),
      .cfg_disable      (cfg_disable[k]),
      .cfg_retrain      (cfg_retrain[k]),
      .timeout_tick     (timeout_tick),
      .any_exit_idle    (any_exit_idle[k]),
      .any_detected     (any_detected[k]),
      .any_pad          (any_pad[k]),
      .all_pad          (all_pad[k]),
      .all_ts2_pad      (all_ts2_pad[k]),
      .any_ts1_link     (any_ts1_link[k]),
      .accept_none      (accept_none[k]),
      .all_ts1_match    (all_ts1_match[k]),
      .all_ts1_opposite (all_ts1_opposite[k]),
      .all_ts2_match    (all_ts2_match[k]),
      .all_match        (all_match[k]),
      .all_ts2          (all_ts2[k]),
      .any_ts1          (any_ts1[k]),
      .all_hot_reset    (all_hot_reset[k]),
      .all_disable      (all_disable[k]),
      .all_speed        (all_speed[k]),
      .all_idle         (all_idle[k]),
      .all_elecidle     (all_elecidle[k]),
      .width_change     (width_change[k]),
      .partner_rates    (partner_rates[k]),
      .eq_acked         (eq_acked[k]),
      .os_ack           (ll_tx_os_ack[k]),
      .tx_cmd           (tx_cmd[k]),
      .tx_ready         (ll_tx_ready[k]),
      .os_req           (ll_tx_os_req[k]),
      .state            (link_state[k]),
      .rate             (link_rate[k]),
      .link_up          (ll_link_up[k]),
      .link_up_next     (link_up_next[k]),
      .evt_link_up      (evt_link_up[k]),
      .evt_link_down    (evt_link_down[k]),
      .quiescent        (quiescent[k]),
      .eq_request       (eq_request[k]),
      .set_clear        (set_clear[k]),
      .set_detect       (set_detect[k]),
      .set_shrink       (set_shrink[k]),
      .set_candidates   (set_candidates[k]),
      .set_accept       (set_accept[k]),
      .set_reverse      (set_reverse[k])
    );

    assign sts_ltssm_state[5*k+4:5*k] = link_state[k];
    assign sts_link_rate[3*k+2:3*k] = link_rate[k];
    assign ll_link_rate[3*k+2:3*k] = link_rate[k];
  end

  // per-lane rate and equalization
  logic [7:0] eq_req;
  logic [7:0] eq_seen;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    logic [2:0] rate_q;
    logic       eq_req_q;
    logic       eq_seen_q;

    always_ff @(posedge clk_group[p/2]) begin
      if (rst_q[p/2]) begin
        rate_q <= RATE_GEN1;
        eq_req_q <= 1'b0;
        eq_seen_q <= 1'b0;
      end else begin
        rate_q <= link_rate[lane_ctrl[p].link];
        eq_req_q <= lane_ctrl[p].active && eq_request[lane_ctrl[p].link];
        eq_seen_q <= eq_req_q && (eq_seen_q || pipe_eq_ack[p]);
      end
    end

    assign eq_req[p] = eq_req_q;
    assign eq_seen[p] = eq_seen_q;
    assign pipe_rate[3*p+2:3*p] = rate_q;
    assign pipe_eq_req[p] = eq_req_q;
  end

  // every lane of the link has acknowledged
  for (genvar k = 0; k < 4; k++) begin : g_eq
    logic [7:0] member;
    logic [7:0] waiting;
    logic       acked_q;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        member[p] = eq_req[p] && lane_ctrl[p].link == 2'(k);
        waiting[p] = member[p] && !eq_seen[p];
      end
    end

    always_ff @(posedge clk_group[k]) begin
      if (rst_q[k])
        acked_q <= 1'b0;
      else
        acked_q <= member != 8'd0 && waiting == 8'd0;
    end

    assign eq_acked[k] = acked_q;
  end

endmodule

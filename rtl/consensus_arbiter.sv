module consensus_arbiter
  import brezice_pkg::*;
#(
  parameter int STEER_SOURCES = 8
) (
  input  logic [3:0]         clk_group,
  input  logic               rst,

  input  logic               cfg_valid,
  input  logic [1:0]         cfg_bifurcation,
  input  logic [23:0]        cfg_steer,
  input  logic [15:0]        cfg_target_width,

  input  lane_result_t [7:0] lane_result,

  input  logic [3:0]         link_up_next,
  input  logic [11:0]        link_rate,
  input  logic [3:0]         quiescent,
  input  logic [3:0]         set_clear,
  input  logic [3:0]         set_detect,
  input  logic [3:0]         set_shrink,
  input  logic [3:0]         set_candidates,
  input  logic [3:0]         set_accept,
  input  logic [3:0]         set_reverse,

  output logic [7:0][2:0]    sel_rx,
  output logic [7:0][2:0]    sel_tx,
  output logic [7:0]         rx_slot_en,
  output logic [7:0]         rx_slot_up,
  output lane_ctrl_t [7:0]   lane_ctrl,

  output logic               train_enable,
  output logic [3:0]         link_used,
  output logic [3:0]         any_exit_idle,
  output logic [3:0]         any_detected,
  output logic [3:0]         any_pad,
  output logic [3:0]         all_pad,
  output logic [3:0]         all_ts2_pad,
  output logic [3:0]         any_ts1_link,
  output logic [3:0]         accept_none,
  output logic [3:0]         all_ts1_match,
  output logic [3:0]         all_ts1_opposite,
  output logic [3:0]         all_ts2_match,
  output logic [3:0]         all_match,
  output logic [3:0]         all_ts2,
  output logic [3:0]         any_ts1,
  output logic [3:0]         all_hot_reset,
  output logic [3:0]         all_disable,
  output logic [3:0]         all_speed,
  output logic [3:0]         all_idle,
  output logic [3:0]         all_elecidle,
  output logic [3:0]         width_change,
  output logic [3:0][4:0]    partner_rates,

  output logic [1:0]         sts_bifurcation,
  output logic               sts_cfg_pending,
  output logic [15:0]        sts_link_width,
  output logic [3:0]         sts_reversed
);


  // link width of a bifurcation, less one
  function automatic logic [2:0] width_mask(input logic [1:0] bifurcation);
    case (bifurcation)
      2'd1:    return 3'd3;
      2'd2:    return 3'd1;
      default: return 3'd7;
    endcase
  endfunction

  // link that owns a logical position, from the position's upper two bits
  function automatic logic [1:0] position_link(input logic [1:0] bifurcation, input logic [1:0] upper);
    case (bifurcation)
      2'd1:    return {1'b0, upper[1]};
      2'd2:    return upper;
      default: return 2'd0;
    endcase
  endfunction

  // logical slot of a link's logical lane
  function automatic logic [2:0] link_slot(input logic [1:0] bifurcation, input logic [1:0] link,
                                           input logic [2:0] number);
    case (bifurcation)
      2'd1:    return {link[0], number[1:0]};
      2'd2:    return {link, number[0]};
      default: return number;
    endcase
  endfunction

  function automatic logic [3:0] largest_width(input logic [3:0] value, input logic [3:0] limit);
    logic [3:0] power;
    if (value >= 4'd8)
      power = 4'd8;
    else if (value >= 4'd4)
      power = 4'd4;
    else if (value >= 4'd2)
      power = 4'd2;
    else
      power = 4'd1;
    return power > limit ? limit : power;
  endfunction

  // Width and direction at Linkwidth.Accept for a link of the given width: the widest W
  // such that positions 0 to W-1, or width-1 down to width-W, all hold a TS1 with the
  // link number. Normal order wins a tie.
  function automatic logic [4:0] accept_width(input logic [7:0] lanes, input int width,
                                              input logic [3:0] target, input logic reverse_ok);
    logic [7:0] mirrored;
    logic [7:0] needed;
    mirrored = 8'd0;
    for (int i = 0; i < width; i++) begin
      mirrored[i] = lanes[width-1-i];
    end
    for (int w = 8; w >= 1; w = w / 2) begin
      needed = 8'((9'd1 << w) - 9'd1);
      if (w <= width && 4'(w) <= target) begin
        if ((lanes & needed) == needed)
          return {4'(w), 1'b0};
        if (reverse_ok && (mirrored & needed) == needed)
          return {4'(w), 1'b1};
      end
    end
    return 5'd0;
  endfunction

  logic [3:0] rst_q;

  for (genvar g = 0; g < 4; g++) begin : g_reset
    logic reset_q;

    always_ff @(posedge clk_group[g]) begin
      reset_q <= rst;
    end

    assign rst_q[g] = reset_q;
  end

  // crossbar reach, bit 8s+l set when slot s can take lane l
  function automatic logic [63:0] reach_table(input int sources);
    logic [63:0] table_bits;
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 8; l++) begin
        table_bits[8*s+l] = steer_reachable(s, l, sources);
      end
    end
    return table_bits;
  endfunction

  localparam logic [63:0] REACH = reach_table(STEER_SOURCES);

  function automatic logic reachable(input logic [2:0] slot, input logic [2:0] lane);
    return REACH[{slot, lane}];
  endfunction

  // bifurcation and steering in force
  logic [1:0]      bifurcation_q;
  logic [23:0]     steer_written_q;
  logic [7:0][2:0] steer_q;
  logic            pending_q;
  logic            train_enable_q;
  logic [2:0]      mask;

  assign mask = width_mask(bifurcation_q);

  // A map that names a lane twice or asks for a lane its slot cannot reach is
  // replaced whole by the identity.
  logic [7:0][2:0] cfg_steer_lane;
  logic [7:0]      cfg_reach_ok;
  logic [7:0]      cfg_lane_named;
  logic            cfg_steer_ok;
  logic            cfg_differs;
  logic            apply;

  assign cfg_steer_lane = cfg_steer;

  always_comb begin
    cfg_lane_named = 8'd0;
    for (int q = 0; q < 8; q++) begin
      cfg_reach_ok[q] = reachable(3'(q), cfg_steer_lane[q]);
      cfg_lane_named = cfg_lane_named | (8'd1 << cfg_steer_lane[q]);
    end
  end

  assign cfg_steer_ok = cfg_reach_ok == 8'hFF && cfg_lane_named == 8'hFF;
  assign cfg_differs = cfg_bifurcation != bifurcation_q || cfg_steer != steer_written_q;

  // Quiet links are held while a value is pending, so one cycle of pending_q
  // guarantees that no ltssm leaves Detect.Quiet as the value is applied.
  assign apply = pending_q && cfg_differs && cfg_valid && quiescent == 4'hF;

  always_ff @(posedge clk_group[0]) begin
    if (rst_q[0]) begin
      bifurcation_q <= 2'd0;
      pending_q <= 1'b0;
      train_enable_q <= 1'b0;
    end else begin
      if (apply) begin
        bifurcation_q <= cfg_bifurcation;
      end
      pending_q <= cfg_differs && !apply;
      train_enable_q <= cfg_valid && !cfg_differs;
    end
  end

  // applied steering, each position in the group of its slots
  for (genvar q = 0; q < 8; q++) begin : g_steer_applied
    logic [2:0] written_q;
    logic [2:0] lane_q;

    always_ff @(posedge clk_group[q/2]) begin
      if (rst_q[q/2]) begin
        written_q <= 3'(q);
        lane_q <= 3'(q);
      end else if (apply) begin
        written_q <= cfg_steer[3*q+:3];
        lane_q <= cfg_steer_ok ? cfg_steer[3*q+:3] : 3'(q);
      end
    end

    assign steer_written_q[3*q+:3] = written_q;
    assign steer_q[q] = lane_q;
  end

  for (genvar k = 0; k < 4; k++) begin : g_used
    logic used;
    logic used_q;

    always_comb begin
      case (bifurcation_q)
        2'd1:    used = k < 2;
        2'd2:    used = 1'b1;
        default: used = k == 0;
      endcase
    end

    always_ff @(posedge clk_group[k]) begin
      if (rst_q[k])
        used_q <= k == 0;
      else
        used_q <= used;
    end

    assign link_used[k] = used_q;
  end

  logic [3:0][3:0] target_width;

  for (genvar k = 0; k < 4; k++) begin : g_target
    assign target_width[k] = largest_width(cfg_target_width[4*k+3:4*k], {1'b0, mask} + 4'd1);
  end

  // registered state, one copy per lane, slot or link
  logic [7:0]         active;
  logic [7:0]         fresh;
  logic [7:0][1:0]    lane_link;
  logic [7:0][2:0]    lane_index;
  logic [7:0][2:0]    lane_number;
  logic [7:0]         lane_candidate;
  logic [3:0][3:0]    width;
  logic [3:0]         reversed;
  logic [3:0][3:0]    accepted_width;
  logic [3:0]         accepted_reversed;

  // lane to position, the inverse of the map
  logic [7:0][2:0] position;

  always_comb begin
    position = '0;
    for (int q = 0; q < 8; q++) begin
      for (int p = 0; p < 8; p++) begin
        if (steer_q[q] == 3'(p))
          position[p] = position[p] | 3'(q);
      end
    end
  end

  // Each lane's link, index and candidate bit change only with the configuration, so
  // they are registered to keep the inverse map out of the summary and set paths.
  for (genvar p = 0; p < 8; p++) begin : g_lane_ctrl
    logic [1:0] link_q;
    logic [2:0] index_q;
    logic       candidate_q;
    logic [2:0] number;
    logic [2:0] number_q;
    logic [2:0] rate_q;
    logic [2:0] sel_tx_q;

    assign number = index_q ^ (reversed[link_q] ? mask : 3'd0);

    always_ff @(posedge clk_group[p/2]) begin
      link_q <= position_link(bifurcation_q, 2'(position[p] >> 1));
      index_q <= position[p] & mask;
      candidate_q <= {1'b0, index_q} < target_width[link_q];
      number_q <= number;
      rate_q <= link_rate[3*link_q+:3];
      sel_tx_q <= link_slot(bifurcation_q, link_q, number);
    end

    assign lane_link[p] = link_q;
    assign lane_index[p] = index_q;
    assign lane_candidate[p] = candidate_q;
    assign lane_number[p] = number_q;
    assign lane_ctrl[p].active = active[p];
    assign lane_ctrl[p].link = link_q;
    assign lane_ctrl[p].lane_num = number_q;
    assign lane_ctrl[p].rate = rate_q;
    assign sel_tx[p] = sel_tx_q;
  end

  // receive selects and slot enables
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [1:0] slot_link;
    logic [2:0] mirror_lane;
    logic [2:0] sel_rx_q;
    logic       enable_q;

    assign slot_link = position_link(bifurcation_q, 2'(s / 2));

    always_comb begin
      case (bifurcation_q)
        2'd1:    mirror_lane = steer_q[s^3];
        2'd2:    mirror_lane = steer_q[s^1];
        default: mirror_lane = steer_q[s^7];
      endcase
    end

    always_ff @(posedge clk_group[s/2]) begin
      sel_rx_q <= reversed[slot_link] ? mirror_lane : steer_q[s];
    end

    always_ff @(posedge clk_group[s/2]) begin
      if (rst_q[s/2])
        enable_q <= 1'b0;
      else
        enable_q <= {1'b0, 3'(s) & mask} < width[slot_link];
    end

    assign sel_rx[s] = sel_rx_q;
    assign rx_slot_en[s] = enable_q;
    assign rx_slot_up[s] = link_up_next[slot_link];
  end

  // stage 1: lane results against the lane's link and number
  typedef struct packed {
    logic       detected;
    logic       elecidle;
    logic       idle;
    logic       pad;
    logic       ts1;
    logic       ts2;
    logic       link;
    logic       match;
    logic       opposite;
    logic       hot_reset;
    logic       disable_link;
    logic       speed;
    logic [4:0] rates;
  } lane_check_t;

  lane_check_t [7:0] check;

  for (genvar p = 0; p < 8; p++) begin : g_check
    lane_result_t result;
    logic         link_ok;
    logic         lane_ok;
    logic         lane_opposite;
    lane_check_t  check_d;
    lane_check_t  check_q;

    assign result = lane_result[p];
    assign link_ok = !result.link_pad && result.link_num == {6'd0, lane_link[p]};
    assign lane_ok = !result.lane_pad && result.lane_num == {5'd0, lane_number[p]};
    assign lane_opposite = !result.lane_pad && result.lane_num == {5'd0, lane_number[p] ^ mask};

    always_comb begin
      check_d.detected = result.detected;
      check_d.elecidle = result.elecidle;
      check_d.idle = result.idle;
      check_d.pad = result.held && result.link_pad && result.lane_pad;
      check_d.ts1 = result.held && !result.ts2;
      check_d.ts2 = result.held && result.ts2;
      check_d.link = result.held && link_ok;
      check_d.match = result.held && link_ok && lane_ok;
      check_d.opposite = result.held && !result.ts2 && link_ok && lane_opposite;
      check_d.hot_reset = result.ctrl_sym[0];
      check_d.disable_link = result.ctrl_sym[1];
      check_d.speed = result.rate_sym[7];
      check_d.rates = result.rate_sym[5:1];
    end

    always_ff @(posedge clk_group[p/2]) begin
      check_q <= check_d;
    end

    assign check[p] = check_q;
  end

  // lanes holding a ts1 with the link number, by logical position
  logic [7:0] linked_lane;
  logic [7:0] linked_position;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      linked_lane[p] = active[p] && fresh[p] && check[p].ts1 && check[p].link;
    end
    for (int q = 0; q < 8; q++) begin
      linked_position[q] = linked_lane[steer_q[q]];
    end
  end

  // positions whose lane the mirrored slot of an x8, x4 or x2 link can also reach
  logic [7:0] mirror8_ok;
  logic [7:0] mirror4_ok;
  logic [7:0] mirror2_ok;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      mirror8_ok[q] = reachable(3'(q) ^ 3'd7, steer_q[q]);
      mirror4_ok[q] = reachable(3'(q) ^ 3'd3, steer_q[q]);
      mirror2_ok[q] = reachable(3'(q) ^ 3'd1, steer_q[q]);
    end
  end

  // stage 2: per-link summary
  typedef struct packed {
    logic       any_exit_idle;
    logic       any_detected;
    logic       any_pad;
    logic       all_pad;
    logic       all_ts2_pad;
    logic       any_ts1_link;
    logic       all_ts1_match;
    logic       all_ts1_opposite;
    logic       all_ts2_match;
    logic       all_match;
    logic       all_ts2;
    logic       any_ts1;
    logic       all_hot_reset;
    logic       all_disable;
    logic       all_speed;
    logic       all_idle;
    logic       all_elecidle;
    logic       width_change;
    logic [4:0] partner_rates;
  } link_summary_t;

  for (genvar k = 0; k < 4; k++) begin : g_summary
    logic [7:0]    owned;
    logic [7:0]    member;
    logic [7:0]    owned_candidate;
    logic          some;
    logic          every_ts1;
    logic          reverse_ok;
    logic [4:0]    accepted;
    link_summary_t summary_d;
    link_summary_t summary_q;
    logic [3:0]    accepted_width_q;
    logic          accepted_reversed_q;
    logic [3:0]    accepted_target_q;
    logic [3:0]    width_q;
    logic          reversed_q;
    logic [3:0]    configured_target_q;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        owned[p] = lane_link[p] == 2'(k);
        member[p] = owned[p] && active[p];
        owned_candidate[p] = owned[p] && lane_candidate[p];
      end
    end

    assign some = member != 8'd0;

    // an empty set holds nothing, so every "all" needs a member
    always_comb begin
      summary_d.any_exit_idle = 1'b0;
      summary_d.any_detected = 1'b0;
      summary_d.any_pad = 1'b0;
      summary_d.all_pad = some;
      summary_d.any_ts1_link = 1'b0;
      every_ts1 = some;
      summary_d.all_ts1_opposite = some && width_q == {1'b0, mask} + 4'd1 && reverse_ok;
      summary_d.all_match = some;
      summary_d.all_ts2 = some;
      summary_d.any_ts1 = 1'b0;
      summary_d.all_hot_reset = some;
      summary_d.all_disable = some;
      summary_d.all_speed = some;
      summary_d.all_idle = some;
      summary_d.all_elecidle = 1'b1;
      summary_d.width_change = configured_target_q != target_width[k];
      summary_d.partner_rates = some ? 5'h1F : 5'h00;
      for (int p = 0; p < 8; p++) begin
        if (owned_candidate[p]) begin
          summary_d.any_exit_idle = summary_d.any_exit_idle || !check[p].elecidle;
          summary_d.any_detected = summary_d.any_detected || check[p].detected;
        end
        if (member[p]) begin
          summary_d.any_pad = summary_d.any_pad || check[p].pad;
          summary_d.all_pad = summary_d.all_pad && check[p].pad;
          summary_d.any_ts1_link = summary_d.any_ts1_link || linked_lane[p];
          summary_d.all_ts1_opposite = summary_d.all_ts1_opposite && check[p].opposite;
          summary_d.all_match = summary_d.all_match && check[p].match;
          summary_d.all_ts2 = summary_d.all_ts2 && check[p].ts2;
          summary_d.any_ts1 = summary_d.any_ts1 || check[p].ts1;
          every_ts1 = every_ts1 && check[p].ts1;
          summary_d.all_hot_reset = summary_d.all_hot_reset && check[p].hot_reset;
          summary_d.all_disable = summary_d.all_disable && check[p].disable_link;
          summary_d.all_speed = summary_d.all_speed && check[p].speed;
          summary_d.all_idle = summary_d.all_idle && check[p].idle;
          summary_d.all_elecidle = summary_d.all_elecidle && check[p].elecidle;
          summary_d.partner_rates = summary_d.partner_rates & check[p].rates;
        end
      end
      summary_d.all_ts2_pad = summary_d.all_pad && summary_d.all_ts2;
      summary_d.all_ts1_match = summary_d.all_match && every_ts1;
      summary_d.all_ts2_match = summary_d.all_match && summary_d.all_ts2;
      summary_d.all_hot_reset = summary_d.all_hot_reset && every_ts1;
      summary_d.all_disable = summary_d.all_disable && every_ts1;
      summary_d.all_speed = summary_d.all_speed && summary_d.all_ts2;
    end

    // one answer for each bifurcation that gives the link its positions
    logic [4:0] accepted_x8;
    logic [4:0] accepted_x4;
    logic [4:0] accepted_x2;
    logic       reverse_ok_x8;
    logic       reverse_ok_x4;
    logic       reverse_ok_x2;

    if (k == 0) begin : g_x8
      assign reverse_ok_x8 = mirror8_ok == 8'hFF;
      assign accepted_x8 = accept_width(linked_position, 8, target_width[k], reverse_ok_x8);
    end else begin : g_no_x8
      assign reverse_ok_x8 = 1'b0;
      assign accepted_x8 = 5'd0;
    end

    if (k < 2) begin : g_x4
      assign reverse_ok_x4 = mirror4_ok[4*k+:4] == 4'hF;
      assign accepted_x4 = accept_width({4'd0, linked_position[4*k+:4]}, 4, target_width[k],
                                        reverse_ok_x4);
    end else begin : g_no_x4
      assign reverse_ok_x4 = 1'b0;
      assign accepted_x4 = 5'd0;
    end

    assign reverse_ok_x2 = mirror2_ok[2*k+:2] == 2'h3;
    assign accepted_x2 = accept_width({6'd0, linked_position[2*k+:2]}, 2, target_width[k],
                                      reverse_ok_x2);

    always_comb begin
      case (bifurcation_q)
        2'd1: begin
          accepted = accepted_x4;
          reverse_ok = reverse_ok_x4;
        end
        2'd2: begin
          accepted = accepted_x2;
          reverse_ok = reverse_ok_x2;
        end
        default: begin
          accepted = accepted_x8;
          reverse_ok = reverse_ok_x8;
        end
      endcase
    end

    always_ff @(posedge clk_group[k]) begin
      summary_q <= summary_d;
      accepted_width_q <= accepted[4:1];
      accepted_reversed_q <= accepted[0];
      accepted_target_q <= target_width[k];
    end

    // Width, reversal and the target width they were chosen for. Recovery reruns
    // Configuration only for a new target, not for a partner narrower than the target.
    always_ff @(posedge clk_group[k]) begin
      if (rst_q[k] || apply || set_clear[k]) begin
        width_q <= 4'd0;
        reversed_q <= 1'b0;
        configured_target_q <= 4'd0;
      end else if (set_accept[k]) begin
        width_q <= accepted_width_q;
        reversed_q <= accepted_reversed_q;
        configured_target_q <= accepted_target_q;
      end else if (set_reverse[k]) begin
        reversed_q <= !reversed_q;
      end
    end

    assign width[k] = width_q;
    assign reversed[k] = reversed_q;
    assign accepted_width[k] = accepted_width_q;
    assign accepted_reversed[k] = accepted_reversed_q;

    assign any_exit_idle[k] = summary_q.any_exit_idle;
    assign any_detected[k] = summary_q.any_detected;
    assign any_pad[k] = summary_q.any_pad;
    assign all_pad[k] = summary_q.all_pad;
    assign all_ts2_pad[k] = summary_q.all_ts2_pad;
    assign any_ts1_link[k] = summary_q.any_ts1_link;
    assign accept_none[k] = accepted_width_q == 4'd0;
    assign all_ts1_match[k] = summary_q.all_ts1_match;
    assign all_ts1_opposite[k] = summary_q.all_ts1_opposite;
    assign all_ts2_match[k] = summary_q.all_ts2_match;
    assign all_match[k] = summary_q.all_match;
    assign all_ts2[k] = summary_q.all_ts2;
    assign any_ts1[k] = summary_q.any_ts1;
    assign all_hot_reset[k] = summary_q.all_hot_reset;
    assign all_disable[k] = summary_q.all_disable;
    assign all_speed[k] = summary_q.all_speed;
    assign all_idle[k] = summary_q.all_idle;
    assign all_elecidle[k] = summary_q.all_elecidle;
    assign width_change[k] = summary_q.width_change;
    assign partner_rates[k] = summary_q.partner_rates;
    assign sts_link_width[4*k+3:4*k] = width_q;
    assign sts_reversed[k] = reversed_q;
  end

  // lane set, changed by the link's ltssm
  for (genvar p = 0; p < 8; p++) begin : g_set
    logic [1:0] link;
    logic [2:0] chosen_index;
    logic       active_q;
    logic       fresh_q;

    assign link = lane_link[p];
    assign chosen_index = lane_index[p] ^ (accepted_reversed[link] ? mask : 3'd0);

    always_ff @(posedge clk_group[p/2]) begin
      if (rst_q[p/2] || apply || set_clear[link])
        active_q <= 1'b0;
      else if (set_detect[link])
        active_q <= lane_candidate[p] && check[p].detected;
      else if (set_shrink[link])
        active_q <= active_q && check[p].pad;
      else if (set_candidates[link])
        active_q <= lane_candidate[p];
      else if (set_accept[link])
        active_q <= {1'b0, chosen_index} < accepted_width[link];
    end

    assign active[p] = active_q;

    // A TS1 hold with the link number counts in Linkwidth.Start only if it began after
    // entry, so a lane must first be seen without one. A hold kept through Recovery
    // would otherwise be accepted before the partner has sent a new TS1.
    always_ff @(posedge clk_group[p/2]) begin
      if (rst_q[p/2] || set_candidates[link])
        fresh_q <= 1'b0;
      else if (!(check[p].ts1 && check[p].link))
        fresh_q <= 1'b1;
    end

    assign fresh[p] = fresh_q;
  end

  assign train_enable = train_enable_q;
  assign sts_bifurcation = bifurcation_q;
  assign sts_cfg_pending = pending_q;

  // every select in use names a lane or slot that the crossbar can reach
  logic [7:0] sel_rx_reachable;
  logic [7:0] sel_tx_reachable;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sel_rx_reachable[i] = reachable(3'(i), sel_rx[i]);
      sel_tx_reachable[i] = reachable(sel_tx[i], 3'(i));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_reach_check
    always_ff @(posedge clk_group[i/2]) begin
      if (!rst_q[i/2]) begin
        assert (!rx_slot_en[i] || sel_rx_reachable[i]);
        assert (!active[i] || sel_tx_reachable[i]);
      end
    end
  end

endmodule

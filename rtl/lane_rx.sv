module lane_rx
  import brezice_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   rate,
  input  logic [2:0]   lane_num,
  input  logic [31:0]  pipe_rx_data,
  input  logic [1:0]   pipe_rx_sync,
  input  logic         pipe_rx_valid,
  input  logic         pipe_rx_elecidle,
  input  logic         pipe_rx_detected,
  output logic [31:0]  rx_data,
  output logic [1:0]   rx_sync,
  output logic         rx_valid,
  output lane_result_t lane_result
);

  localparam logic [31:0] EIEOS_WORD = 32'hFF00FF00;
  localparam logic [31:0] SDS_WORD   = {{3{SYM_SDS_BODY}}, SYM_SDS};
  localparam logic [31:0] SKP_WORD   = {4{SYM_SKP_G3}};
  localparam logic [31:0] EIOS_WORD  = {4{SYM_EIOS_G3}};

  // gen1/2 ordered-set body: which D symbols after a COM are sent unscrambled
  typedef struct packed {
    logic       after_com;
    logic [3:0] left;
  } body_t;

  // gen1/2 ordered-set parser, one symbol at a time
  typedef struct packed {
    logic [3:0] pos;
    logic       ts2;
  } parse_t;

  typedef struct packed {
    logic link;
    logic lane;
    logic rate;
    logic ctrl;
    logic done;
    logic restart;
    logic eios;
  } parse_found_t;

  typedef struct packed {
    parse_t       state;
    parse_found_t found;
  } parse_step_t;

  function automatic body_t body_step(input body_t body, input logic k, input logic [7:0] symbol);
    body_step.after_com = k && symbol == SYM_COM;
    if (body_step.after_com)
      body_step.left = 4'd0;
    else if (body.after_com)
      body_step.left = k && (symbol == SYM_SKP || symbol == SYM_IDL) ? 4'd0 : 4'd14;
    else if (body.left != 4'd0)
      body_step.left = body.left - 4'd1;
    else
      body_step.left = 4'd0;
  endfunction

  // A symbol that breaks a TS aborts it at once and restarts the count, so a damaged
  // TS never reaches the comparison.
  function automatic parse_step_t parse_symbol(input parse_t state, input logic k, input logic [7:0] symbol);
    logic [7:0] id;
    logic       abort;
    id = state.ts2 ? SYM_TS2_ID : SYM_TS1_ID;
    abort = 1'b0;
    parse_symbol.state = state;
    parse_symbol.found = '0;
    if (k && symbol == SYM_COM) begin
      parse_symbol.found.restart = state.pos != 4'd0;
      parse_symbol.state.pos = 4'd1;
    end else if (state.pos == 4'd1) begin
      if (k && symbol == SYM_SKP) begin
        parse_symbol.state.pos = 4'd0;
      end else if (k && symbol == SYM_IDL) begin
        parse_symbol.found.eios = 1'b1;
        parse_symbol.found.restart = 1'b1;
        parse_symbol.state.pos = 4'd0;
      end else if (!k || symbol == SYM_PAD) begin
        parse_symbol.found.link = 1'b1;
        parse_symbol.state.pos = 4'd2;
      end else begin
        abort = 1'b1;
      end
    end else if (state.pos == 4'd2) begin
      parse_symbol.found.lane = 1'b1;
      parse_symbol.state.pos = 4'd3;
      abort = k && symbol != SYM_PAD;
    end else if (state.pos >= 4'd3 && state.pos <= 4'd5) begin
      parse_symbol.found.rate = state.pos == 4'd4;
      parse_symbol.found.ctrl = state.pos == 4'd5;
      parse_symbol.state.pos = state.pos + 4'd1;
      abort = k;
    end else if (state.pos == 4'd6) begin
      parse_symbol.state.ts2 = symbol == SYM_TS2_ID;
      parse_symbol.state.pos = 4'd7;
      abort = k || (symbol != SYM_TS1_ID && symbol != SYM_TS2_ID);
    end else if (state.pos != 4'd0) begin
      parse_symbol.found.done = state.pos == 4'd15;
      parse_symbol.state.pos = state.pos + 4'd1;
      abort = k || symbol != id;
    end
    if (abort) begin
      parse_symbol.found = '0;
      parse_symbol.found.restart = 1'b1;
      parse_symbol.state.pos = 4'd0;
    end
  endfunction

  logic rst_q;
  logic [2:0] rate_q;
  logic [2:0] lane_num_q;
  logic gen3;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rate_q <= RATE_GEN1;
      lane_num_q <= 3'd0;
    end else begin
      rate_q <= rate;
      lane_num_q <= lane_num;
    end
  end

  assign gen3 = rate_q >= RATE_GEN3;

  // r1: pipe input register
  logic        r1_valid;
  logic [31:0] r1_data;
  logic [1:0]  r1_sync;
  logic        r1_elecidle;
  logic        r1_detected;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      r1_valid <= 1'b0;
      r1_elecidle <= 1'b1;
      r1_detected <= 1'b0;
    end else begin
      r1_valid <= pipe_rx_valid;
      r1_elecidle <= pipe_rx_elecidle;
      r1_detected <= pipe_rx_detected;
    end
  end

  always_ff @(posedge clk) begin
    r1_data <= pipe_rx_data;
    r1_sync <= pipe_rx_sync;
  end

  // gen3+ block framing
  logic       block_data_q;
  logic       block_os_q;
  logic [1:0] block_index_q;
  logic       r1_header;
  logic       r1_block_data;
  logic       r1_block_os;
  logic [1:0] r1_index;

  assign r1_header = r1_sync != 2'b00;
  assign r1_block_data = r1_header ? r1_sync == SYNC_DATA : block_data_q;
  assign r1_block_os = r1_header ? r1_sync == SYNC_OS : block_os_q;
  assign r1_index = r1_header ? 2'd0 : block_index_q;

  // words past the fourth without a new header belong to no block
  always_ff @(posedge clk) begin
    if (rst_q || !gen3) begin
      block_data_q <= 1'b0;
      block_os_q <= 1'b0;
      block_index_q <= 2'd0;
    end else if (r1_valid) begin
      block_data_q <= r1_block_data && r1_index != 2'd3;
      block_os_q <= r1_block_os && r1_index != 2'd3;
      block_index_q <= r1_index + 2'd1;
    end
  end

  // gen3+ descrambler
  logic        g3_word;
  logic        g3_load;
  logic        g3_clk;
  logic [31:0] g3_mask_q;

  assign g3_word = r1_valid && gen3 && r1_block_data;
  assign g3_load = r1_valid && gen3 && r1_header && r1_sync == SYNC_OS
                   && (r1_data == EIEOS_WORD || r1_data == SDS_WORD);

  clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (rst_q || g3_word || g3_load),
    .test_enable (scan_en),
    .gated_clk   (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    if (rst_q || g3_load) begin
      g3_mask_q <= g3_mask(g3_seed(lane_num_q));
    end else begin
      g3_mask_q <= g3_mask_next(g3_mask_q);
    end
  end

  // gen1/2 descrambler
  logic           g12_word;
  logic           g12_clk;
  logic [7:0]     symbol0;
  logic [7:0]     symbol1;
  logic           k0;
  logic           k1;
  logic           com0;
  logic           skp0;
  logic           com1;
  logic           skp1;
  g12_scrambler_t g12_q;
  body_t          body_q;
  body_t          body0;
  body_t          body1;
  logic           scramble0;
  logic           scramble1;

  assign g12_word = r1_valid && !gen3;
  assign symbol0 = r1_data[7:0];
  assign symbol1 = r1_data[15:8];
  assign k0 = r1_sync[0];
  assign k1 = r1_sync[1];
  assign com0 = k0 && symbol0 == SYM_COM;
  assign skp0 = k0 && symbol0 == SYM_SKP;
  assign com1 = k1 && symbol1 == SYM_COM;
  assign skp1 = k1 && symbol1 == SYM_SKP;

  clock_gate u_g12_gate (
    .clk         (clk),
    .enable      (rst_q || g12_word),
    .test_enable (scan_en),
    .gated_clk   (g12_clk)
  );

  always_ff @(posedge g12_clk) begin
    if (rst_q)
      g12_q <= g12_reset();
    else
      g12_q <= g12_next(g12_q, com0, skp0, com1, skp1);
  end

  assign body0 = body_step(body_q, k0, symbol0);
  assign body1 = body_step(body0, k1, symbol1);
  assign scramble0 = !k0 && !body_q.after_com && body_q.left == 4'd0;
  assign scramble1 = !k1 && !body0.after_com && body0.left == 4'd0;

  always_ff @(posedge clk) begin
    if (rst_q || gen3)
      body_q <= '0;
    else if (r1_valid)
      body_q <= body1;
  end

  // r2: descrambled word
  logic        r2_clk;
  logic        r2_valid;
  logic [31:0] r2_data;
  logic [1:0]  r2_sync;
  logic        r2_block_data;
  logic        r2_block_os;
  logic [1:0]  r2_index;
  logic        r2_scramble0;
  logic        r2_scramble1;
  logic [31:0] r1_mask;

  always_comb begin
    if (gen3) begin
      r1_mask = r1_block_data ? g3_mask_q : 32'd0;
    end else begin
      r1_mask[31:16] = 16'd0;
      r1_mask[15:8] = scramble1 ? g12_mask1(g12_q, com0, skp0) : 8'd0;
      r1_mask[7:0] = scramble0 ? g12_q.mask0 : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_data <= r1_data ^ r1_mask;
    r2_sync <= r1_sync;
    r2_block_data <= gen3 && r1_block_data;
    r2_block_os <= gen3 && r1_block_os;
    r2_index <= r1_index;
    r2_scramble0 <= !gen3 && scramble0;
    r2_scramble1 <= !gen3 && scramble1;
  end

  // r3: word to the crossbar
  logic        r3_clk;
  logic        r3_valid;
  logic [31:0] r3_data;
  logic [1:0]  r3_sync;
  logic        r3_block_data;
  logic        r3_block_os;
  logic [1:0]  r3_index;
  logic        r3_scramble0;
  logic        r3_scramble1;

  always_ff @(posedge clk) begin
    if (rst_q)
      r3_valid <= 1'b0;
    else
      r3_valid <= r2_valid;
  end

  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_data <= r2_data;
    r3_sync <= r2_sync;
    r3_block_data <= r2_block_data;
    r3_block_os <= r2_block_os;
    r3_index <= r2_index;
    r3_scramble0 <= r2_scramble0;
    r3_scramble1 <= r2_scramble1;
  end

  assign rx_valid = r3_valid;
  assign rx_data = r3_data;
  assign rx_sync = r3_sync;

  // ordered-set parse of r3
  logic [7:0]   r3_symbol [4];
  logic         g3_ts_q;
  logic         g3_ts_next;
  logic [3:0]   parse_pos_q;
  parse_t       parse_now;
  logic         field_ts2;
  logic         field_link_pad;
  logic [7:0]   field_link;
  logic         field_lane_pad;
  logic [7:0]   field_lane;
  logic [7:0]   field_rate;
  logic [7:0]   field_ctrl;
  parse_step_t  step0;
  parse_step_t  step1;
  parse_found_t found_next;
  logic         capture_link;
  logic         capture_lane;
  logic         capture_rate;
  logic         capture_ctrl;
  logic         ts2_next;
  logic         zero_next;
  logic         nonzero_next;
  logic         data_next;
  logic [7:0]   g3_id;

  for (genvar n = 0; n < 4; n++) begin : g_symbol
    assign r3_symbol[n] = r3_data[8*n+7:8*n];
  end

  assign parse_now = {parse_pos_q, field_ts2};
  assign step0 = parse_symbol(parse_now, r3_sync[0], r3_symbol[0]);
  assign step1 = parse_symbol(step0.state, r3_sync[1], r3_symbol[1]);
  assign g3_id = field_ts2 ? SYM_TS2_ID : SYM_TS1_ID;

  always_comb begin
    found_next = '0;
    g3_ts_next = g3_ts_q;
    ts2_next = field_ts2;
    zero_next = 1'b0;
    nonzero_next = 1'b0;
    data_next = 1'b0;
    if (r3_valid && gen3) begin
      if (r3_block_os && r3_index == 2'd0) begin
        found_next.restart = g3_ts_q;
        g3_ts_next = 1'b0;
        if (r3_symbol[0] == SYM_TS1_G3 || r3_symbol[0] == SYM_TS2_G3) begin
          found_next.link = 1'b1;
          found_next.lane = 1'b1;
          ts2_next = r3_symbol[0] == SYM_TS2_G3;
          g3_ts_next = 1'b1;
        end else if (r3_data == EIOS_WORD) begin
          found_next.eios = 1'b1;
          found_next.restart = 1'b1;
        end else if (r3_data != SKP_WORD && r3_data != EIEOS_WORD && r3_data != SDS_WORD) begin
          found_next.restart = 1'b1;
        end
      end else if (r3_block_os) begin
        if (g3_ts_q) begin
          found_next.rate = r3_index == 2'd1;
          found_next.ctrl = r3_index == 2'd1;
          found_next.done = r3_index == 2'd3;
          g3_ts_next = r3_index != 2'd3;
          if (r3_symbol[3] != g3_id || r3_symbol[2] != g3_id
              || (r3_index != 2'd1 && (r3_symbol[1] != g3_id || r3_symbol[0] != g3_id))) begin
            found_next.restart = 1'b1;
            found_next.done = 1'b0;
            g3_ts_next = 1'b0;
          end
        end
      end else if (r3_block_data) begin
        g3_ts_next = 1'b0;
        data_next = 1'b1;
        zero_next = r3_data == 32'd0;
        nonzero_next = r3_data != 32'd0;
      end else begin
        g3_ts_next = 1'b0;
        found_next.restart = 1'b1;
      end
    end else if (r3_valid) begin
      found_next = step0.found | step1.found;
      ts2_next = step1.state.ts2;
      zero_next = r3_scramble0 && r3_scramble1 && r3_data[15:0] == 16'd0;
      nonzero_next = (r3_scramble0 && r3_symbol[0] != 8'd0) || (r3_scramble1 && r3_symbol[1] != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      g3_ts_q <= 1'b0;
      parse_pos_q <= 4'd0;
    end else if (r3_valid) begin
      g3_ts_q <= g3_ts_next;
      parse_pos_q <= gen3 ? 4'd0 : step1.state.pos;
    end
  end

  // ts field capture
  logic       capture_link_clk;
  logic       capture_lane_clk;
  logic       capture_rate_clk;
  logic       capture_ctrl_clk;
  logic [7:0] link_symbol;
  logic       link_pad;
  logic [7:0] lane_symbol;
  logic       lane_pad;
  logic [7:0] rate_symbol;
  logic [7:0] ctrl_symbol;

  assign capture_link = found_next.link;
  assign capture_lane = found_next.lane;
  assign capture_rate = found_next.rate;
  assign capture_ctrl = found_next.ctrl;

  always_comb begin
    if (gen3) begin
      link_symbol = r3_symbol[1];
      link_pad = r3_symbol[1] == SYM_PAD;
      lane_symbol = r3_symbol[2];
      lane_pad = r3_symbol[2] == SYM_PAD;
      rate_symbol = r3_symbol[0];
      ctrl_symbol = r3_symbol[1];
    end else begin
      link_symbol = step0.found.link ? r3_symbol[0] : r3_symbol[1];
      link_pad = step0.found.link ? r3_sync[0] : r3_sync[1];
      lane_symbol = step0.found.lane ? r3_symbol[0] : r3_symbol[1];
      lane_pad = step0.found.lane ? r3_sync[0] : r3_sync[1];
      rate_symbol = step0.found.rate ? r3_symbol[0] : r3_symbol[1];
      ctrl_symbol = step0.found.ctrl ? r3_symbol[0] : r3_symbol[1];
    end
  end

  clock_gate u_capture_link_gate (
    .clk         (clk),
    .enable      (capture_link),
    .test_enable (scan_en),
    .gated_clk   (capture_link_clk)
  );

  clock_gate u_capture_lane_gate (
    .clk         (clk),
    .enable      (capture_lane),
    .test_enable (scan_en),
    .gated_clk   (capture_lane_clk)
  );

  clock_gate u_capture_rate_gate (
    .clk         (clk),
    .enable      (capture_rate),
    .test_enable (scan_en),
    .gated_clk   (capture_rate_clk)
  );

  clock_gate u_capture_ctrl_gate (
    .clk         (clk),
    .enable      (capture_ctrl),
    .test_enable (scan_en),
    .gated_clk   (capture_ctrl_clk)
  );

  always_ff @(posedge capture_link_clk) begin
    field_link <= link_symbol;
    field_link_pad <= link_pad;
  end

  always_ff @(posedge capture_lane_clk) begin
    field_lane <= lane_symbol;
    field_lane_pad <= lane_pad;
  end

  always_ff @(posedge capture_rate_clk) begin
    field_rate <= rate_symbol;
  end

  always_ff @(posedge capture_ctrl_clk) begin
    field_ctrl <= ctrl_symbol;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      field_ts2 <= 1'b0;
    else if (r3_valid)
      field_ts2 <= ts2_next;
  end

  // parse events, one cycle after r3
  logic ts_done_q;
  logic ts_restart_q;
  logic eios_seen_q;
  logic zero_q;
  logic nonzero_q;
  logic data_q;
  logic r3_elecidle;
  logic lock_lost_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ts_done_q <= 1'b0;
      ts_restart_q <= 1'b0;
      eios_seen_q <= 1'b0;
      zero_q <= 1'b0;
      nonzero_q <= 1'b0;
      data_q <= 1'b0;
      lock_lost_q <= 1'b1;
    end else begin
      ts_done_q <= found_next.done;
      ts_restart_q <= found_next.restart;
      eios_seen_q <= found_next.eios;
      zero_q <= zero_next;
      nonzero_q <= nonzero_next;
      data_q <= data_next;
      lock_lost_q <= r3_elecidle;
    end
  end

  // eight in a row
  logic       last_clk;
  logic       last_ts2;
  logic       last_link_pad;
  logic [7:0] last_link;
  logic       last_lane_pad;
  logic [7:0] last_lane;
  logic [7:0] last_rate;
  logic [7:0] last_ctrl;
  logic       same;
  logic [3:0] ts_count_q;
  logic [3:0] ts_count_next;
  logic       held_q;

  assign same = {field_ts2, field_link_pad, field_link, field_lane_pad, field_lane, field_rate, field_ctrl}
                == {last_ts2, last_link_pad, last_link, last_lane_pad, last_lane, last_rate, last_ctrl};

  // electrical idle at the receiver means lost symbol lock and restarts both counts,
  // delayed to stay in order with the words
  always_comb begin
    if (ts_restart_q || data_q || lock_lost_q)
      ts_count_next = 4'd0;
    else if (ts_done_q && same && ts_count_q == 4'd8)
      ts_count_next = 4'd8;
    else if (ts_done_q && same && ts_count_q != 4'd0)
      ts_count_next = ts_count_q + 4'd1;
    else if (ts_done_q)
      ts_count_next = 4'd1;
    else
      ts_count_next = ts_count_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ts_count_q <= 4'd0;
      held_q <= 1'b0;
    end else begin
      ts_count_q <= ts_count_next;
      held_q <= ts_count_next == 4'd8;
    end
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (rst_q || ts_done_q),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (rst_q) begin
      last_ts2 <= 1'b0;
      last_link_pad <= 1'b1;
      last_link <= SYM_PAD;
      last_lane_pad <= 1'b1;
      last_lane <= SYM_PAD;
      last_rate <= 8'd0;
      last_ctrl <= 8'd0;
    end else begin
      last_ts2 <= field_ts2;
      last_link_pad <= field_link_pad;
      last_link <= field_link;
      last_lane_pad <= field_lane_pad;
      last_lane <= field_lane;
      last_rate <= field_rate;
      last_ctrl <= field_ctrl;
    end
  end

  // idle data and electrical idle
  logic [3:0] idle_count_q;
  logic       idle_q;
  logic       eios_q;
  logic       elecidle_q;
  logic       detected_q;
  logic [3:0] idle_count_next;

  always_comb begin
    if (ts_restart_q || ts_done_q || nonzero_q || lock_lost_q)
      idle_count_next = 4'd0;
    else if (zero_q && idle_count_q != 4'd8)
      idle_count_next = idle_count_q + 4'd1;
    else
      idle_count_next = idle_count_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      idle_count_q <= 4'd0;
      idle_q <= 1'b0;
      eios_q <= 1'b0;
      elecidle_q <= 1'b1;
      r3_elecidle <= 1'b1;
      detected_q <= 1'b0;
    end else begin
      idle_count_q <= idle_count_next;
      idle_q <= idle_count_next == 4'd8;
      eios_q <= eios_seen_q || (eios_q && !(elecidle_q && !r1_elecidle));
      elecidle_q <= r1_elecidle;
      r3_elecidle <= elecidle_q;
      detected_q <= r1_detected;
    end
  end

  assign lane_result.held = held_q;
  assign lane_result.ts2 = last_ts2;
  assign lane_result.link_pad = last_link_pad;
  assign lane_result.link_num = last_link;
  assign lane_result.lane_pad = last_lane_pad;
  assign lane_result.lane_num = last_lane;
  assign lane_result.rate_sym = last_rate;
  assign lane_result.ctrl_sym = last_ctrl;
  assign lane_result.idle = idle_q;
  assign lane_result.eios = eios_q;
  assign lane_result.elecidle = elecidle_q;
  assign lane_result.detected = detected_q;

endmodule

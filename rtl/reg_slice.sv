module reg_slice (
  input  logic        hclk,
  input  logic        pclk,
  input  logic        scan_en,
  input  logic        h_rst,
  input  logic        h_rx_rst,
  input  logic        h_src_clr,
  input  logic        h_hold,
  input  logic        p_rst_n,
  input  logic        h_rst_p_n,
  input  logic        p_rst_echo_n,
  input  logic        access_select,
  input  logic        access_write,
  input  logic [4:0]  access_index,
  input  logic [23:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        event_pending,
  input  logic        tick,
  input  logic        fast_train,
  input  logic        global_loaded,
  output logic        tile_prst_n,
  output logic        timeout_tick,
  output logic        cfg_fast_train,
  output logic        cfg_valid,
  output logic [1:0]  cfg_bifurcation,
  output logic [23:0] cfg_steer,
  output logic [11:0] cfg_target_rate,
  output logic [15:0] cfg_target_width,
  output logic [3:0]  cfg_hot_reset,
  output logic [3:0]  cfg_disable,
  output logic [3:0]  cfg_retrain,
  input  logic [19:0] sts_ltssm_state,
  input  logic [15:0] sts_link_width,
  input  logic [11:0] sts_link_rate,
  input  logic [3:0]  sts_reversed,
  input  logic [1:0]  sts_bifurcation,
  input  logic        sts_cfg_pending,
  input  logic [3:0]  sts_link_up,
  input  logic [3:0]  evt_link_up,
  input  logic [3:0]  evt_link_down
);

  localparam logic [23:0] STEER_RESET = 24'hFAC688;
  localparam logic [2:0]  RATE_RESET = 3'd4;
  localparam logic [3:0]  WIDTH_RESET = 4'd8;

  // hclk access stage
  logic        request_valid;
  logic        request_write;
  logic [4:0]  request_index;
  logic [23:0] request_wdata;
  logic        write_strobe;
  logic        read_strobe;
  logic        write_tile_cfg;
  logic        write_tile_steer;
  logic [3:0]  write_link_ctrl;
  logic [3:0]  write_link_evt;
  logic [3:0]  write_link_evt_en;
  logic [31:0] read_value;
  logic [1:0]  read_link;

  // hclk register file
  logic [1:0]       bifurcation;
  logic [23:0]      steer;
  logic [3:0][2:0]  target_rate;
  logic [3:0][3:0]  target_width;
  logic [3:0]       hot_reset;
  logic [3:0]       link_disable;
  logic [3:0]       retrain;
  logic [3:0]       evt_up;
  logic [3:0]       evt_down;
  logic [3:0]       evt_up_en;
  logic [3:0]       evt_down_en;

  // configuration transfer, hclk side
  logic             config_send;
  logic             config_dirty;
  logic             config_busy;
  logic             config_request;
  logic             config_ack_sync;
  logic             config_ack_seen;
  logic             config_ack_edge;
  logic             config_held_clk;
  logic [1:0]       held_bifurcation;
  logic [23:0]      held_steer;
  logic [11:0]      held_target_rate;
  logic [15:0]      held_target_width;
  logic [3:0]       held_hot_reset;
  logic [3:0]       held_disable;
  logic [3:0]       held_retrain;

  // configuration transfer, pclk side
  logic             p_rst;
  logic             p_rx_rst;
  logic             p_src_clr;
  logic             p_hold;
  logic             config_request_sync;
  logic             config_request_seen;
  logic             config_load;
  logic             config_ack;
  logic             config_copy_clk;
  logic             config_loaded;
  logic             tile_loaded;

  // status loop
  logic             status_send;
  logic             status_busy;
  logic             status_request;
  logic             status_ack_sync;
  logic             status_ack_seen;
  logic             status_ack_edge;
  logic             status_held_clk;
  logic [19:0]      held_state;
  logic [15:0]      held_width;
  logic [11:0]      held_rate;
  logic [3:0]       held_reversed;
  logic [3:0]       held_link_up;
  logic [1:0]       held_sts_bifurcation;
  logic             held_pending;
  logic             held_cfg_valid;
  logic             status_request_sync;
  logic             status_request_seen;
  logic             status_load;
  logic             status_ack;
  logic             status_copy_clk;
  logic [3:0][4:0]  copy_state;
  logic [3:0][3:0]  copy_width;
  logic [3:0][2:0]  copy_rate;
  logic [3:0]       copy_reversed;
  logic [3:0]       copy_link_up;
  logic [1:0]       copy_bifurcation;
  logic             copy_pending;
  logic             copy_cfg_valid;
  logic             copy_fresh;

  // events
  logic [7:0]       event_pulse;
  logic [7:0]       event_toggle;
  logic [7:0]       event_sync;
  logic [7:0]       event_seen;
  logic [7:0]       event_arrival;

  // access stage
  // keep the per-slice copies, which synthesis would otherwise merge between the two slices of a clock group
  (* keep *)
  always_ff @(posedge hclk) begin
    if (h_rst)
      request_valid <= 1'b0;
    else
      request_valid <= access_select;
  end

  (* keep *)
  always_ff @(posedge hclk) begin
    request_write <= access_write;
    request_index <= access_index;
    request_wdata <= access_wdata;
  end

  assign write_strobe = request_valid && request_write;
  assign read_strobe = request_valid && !request_write;
  assign write_tile_cfg = write_strobe && request_index == 5'd0;
  assign write_tile_steer = write_strobe && request_index == 5'd1;

  for (genvar k = 0; k < 4; k++) begin : g_decode
    assign write_link_ctrl[k] = write_strobe && request_index == {1'b1, 2'(k), 2'd0};
    assign write_link_evt[k] = write_strobe && request_index == {1'b1, 2'(k), 2'd2};
    assign write_link_evt_en[k] = write_strobe && request_index == {1'b1, 2'(k), 2'd3};
  end

  // tile registers
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      bifurcation <= 2'd0;
      steer <= STEER_RESET;
    end else begin
      if (write_tile_cfg)
        bifurcation <= request_wdata[1:0];
      if (write_tile_steer)
        steer <= request_wdata;
    end
  end

  // link registers
  for (genvar k = 0; k < 4; k++) begin : g_link
    always_ff @(posedge hclk) begin
      if (h_rst) begin
        target_rate[k] <= RATE_RESET;
        target_width[k] <= WIDTH_RESET;
        hot_reset[k] <= 1'b0;
        link_disable[k] <= 1'b0;
        evt_up_en[k] <= 1'b0;
        evt_down_en[k] <= 1'b0;
      end else begin
        if (write_link_ctrl[k]) begin
          target_rate[k] <= request_wdata[2:0];
          target_width[k] <= request_wdata[7:4];
          hot_reset[k] <= request_wdata[8];
          link_disable[k] <= request_wdata[9];
        end
        if (write_link_evt_en[k]) begin
          evt_up_en[k] <= request_wdata[0];
          evt_down_en[k] <= request_wdata[1];
        end
      end
    end

    always_ff @(posedge hclk) begin
      if (h_rst)
        retrain[k] <= 1'b0;
      else if (write_link_ctrl[k] && request_wdata[16])
        retrain[k] <= 1'b1;
      else if (config_send)
        retrain[k] <= 1'b0;
    end

    // an event arriving with the clearing write wins
    always_ff @(posedge hclk) begin
      if (h_rst) begin
        evt_up[k] <= 1'b0;
        evt_down[k] <= 1'b0;
      end else begin
        if (event_arrival[k])
          evt_up[k] <= 1'b1;
        else if (write_link_evt[k] && request_wdata[0])
          evt_up[k] <= 1'b0;
        if (event_arrival[4 + k])
          evt_down[k] <= 1'b1;
        else if (write_link_evt[k] && request_wdata[1])
          evt_down[k] <= 1'b0;
      end
    end
  end

  // interrupt contribution
  always_ff @(posedge hclk) begin
    if (h_rst)
      event_pending <= 1'b0;
    else
      event_pending <= |((evt_up & evt_up_en) | (evt_down & evt_down_en));
  end

  // read
  assign read_link = request_index[3:2];

  always_comb begin
    read_value = 32'h0;
    if (request_index[4]) begin
      case (request_index[1:0])
        2'd0: begin
          read_value[2:0] = target_rate[read_link];
          read_value[7:4] = target_width[read_link];
          read_value[8] = hot_reset[read_link];
          read_value[9] = link_disable[read_link];
        end
        2'd1: begin
          if (copy_fresh) begin
            read_value[4:0] = copy_state[read_link];
            read_value[11:8] = copy_width[read_link];
            read_value[14:12] = copy_rate[read_link];
            read_value[15] = copy_reversed[read_link];
            read_value[16] = copy_link_up[read_link];
          end
        end
        2'd2: begin
          read_value[0] = evt_up[read_link];
          read_value[1] = evt_down[read_link];
        end
        default: begin
          read_value[0] = evt_up_en[read_link];
          read_value[1] = evt_down_en[read_link];
        end
      endcase
    end else begin
      case (request_index[1:0])
        2'd0: read_value[1:0] = bifurcation;
        2'd1: read_value[23:0] = steer;
        2'd2: begin
          if (copy_fresh) begin
            read_value[1:0] = copy_bifurcation;
            read_value[4] = copy_pending;
            read_value[8] = copy_cfg_valid;
          end
        end
        default: read_value = 32'h0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (read_strobe)
      access_rdata <= read_value;
    else
      access_rdata <= 32'h0;
  end

  // configuration transfer, hclk side
  assign config_ack_edge = config_ack_sync != config_ack_seen && !h_rx_rst;
  assign config_send = config_dirty && !config_busy && !h_hold;

  always_ff @(posedge hclk) begin
    if (h_rx_rst)
      config_dirty <= 1'b1;
    else if (write_tile_cfg || write_tile_steer || |write_link_ctrl)
      config_dirty <= 1'b1;
    else if (config_send)
      config_dirty <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (h_rx_rst)
      config_busy <= 1'b0;
    else if (config_send)
      config_busy <= 1'b1;
    else if (config_ack_edge)
      config_busy <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (h_src_clr)
      config_request <= 1'b0;
    else if (config_send)
      config_request <= !config_request;
  end

  clock_gate u_config_held_gate (
    .clk         (hclk),
    .enable      (config_send),
    .test_enable (scan_en),
    .gated_clk   (config_held_clk)
  );

  always_ff @(posedge config_held_clk) begin
    held_bifurcation <= bifurcation;
    held_steer <= steer;
    held_target_rate <= target_rate;
    held_target_width <= target_width;
    held_hot_reset <= hot_reset;
    held_disable <= link_disable;
    held_retrain <= retrain;
  end

  sync_cell #(.STAGES(2)) u_config_ack_sync (
    .clk (hclk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  always_ff @(posedge hclk) begin
    config_ack_seen <= config_ack_sync;
  end

  // local copies of the pclk resets, tick and global configuration
  (* keep *)
  always_ff @(posedge pclk) begin
    p_rst <= !p_rst_n;
    p_rx_rst <= !p_rst_n || !h_rst_p_n;
    p_src_clr <= !p_rst_n && !p_rst_echo_n;
    p_hold <= !p_rst_n || !p_rst_echo_n || !h_rst_p_n;
    tile_prst_n <= p_rst_n;
    timeout_tick <= tick;
    cfg_fast_train <= fast_train;
    tile_loaded <= global_loaded;
  end

  // configuration transfer, pclk side
  sync_cell #(.STAGES(2)) u_config_request_sync (
    .clk (pclk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  always_ff @(posedge pclk) begin
    config_request_seen <= config_request_sync;
  end

  assign config_load = config_request_sync != config_request_seen && !p_rx_rst;

  always_ff @(posedge pclk) begin
    if (p_src_clr)
      config_ack <= 1'b0;
    else if (config_load)
      config_ack <= !config_ack;
  end

  clock_gate u_config_copy_gate (
    .clk         (pclk),
    .enable      (config_load || p_rst),
    .test_enable (scan_en),
    .gated_clk   (config_copy_clk)
  );

  always_ff @(posedge config_copy_clk) begin
    if (p_rst) begin
      cfg_bifurcation <= 2'd0;
      cfg_steer <= STEER_RESET;
      cfg_target_rate <= {4{RATE_RESET}};
      cfg_target_width <= {4{WIDTH_RESET}};
      cfg_hot_reset <= 4'h0;
      cfg_disable <= 4'h0;
      config_loaded <= 1'b0;
    end else begin
      cfg_bifurcation <= held_bifurcation;
      cfg_steer <= held_steer;
      cfg_target_rate <= held_target_rate;
      cfg_target_width <= held_target_width;
      cfg_hot_reset <= held_hot_reset;
      cfg_disable <= held_disable;
      config_loaded <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      cfg_retrain <= 4'h0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_retrain <= config_load ? held_retrain : 4'h0;
      cfg_valid <= config_loaded && tile_loaded;
    end
  end

  // status snapshot, pclk side
  assign status_ack_edge = status_ack_sync != status_ack_seen && !p_rx_rst;
  assign status_send = !status_busy && !p_hold;

  always_ff @(posedge pclk) begin
    if (p_rx_rst)
      status_busy <= 1'b0;
    else if (status_send)
      status_busy <= 1'b1;
    else if (status_ack_edge)
      status_busy <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (p_src_clr)
      status_request <= 1'b0;
    else if (status_send)
      status_request <= !status_request;
  end

  clock_gate u_status_held_gate (
    .clk         (pclk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    held_state <= sts_ltssm_state;
    held_width <= sts_link_width;
    held_rate <= sts_link_rate;
    held_reversed <= sts_reversed;
    held_link_up <= sts_link_up;
    held_sts_bifurcation <= sts_bifurcation;
    held_pending <= sts_cfg_pending;
    held_cfg_valid <= cfg_valid;
  end

  sync_cell #(.STAGES(2)) u_status_ack_sync (
    .clk (pclk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always_ff @(posedge pclk) begin
    status_ack_seen <= status_ack_sync;
  end

  // status snapshot, hclk side
  sync_cell #(.STAGES(2)) u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  always_ff @(posedge hclk) begin
    status_request_seen <= status_request_sync;
  end

  assign status_load = status_request_sync != status_request_seen && !h_rx_rst;

  always_ff @(posedge hclk) begin
    if (h_src_clr)
      status_ack <= 1'b0;
    else if (status_load)
      status_ack <= !status_ack;
  end

  // the copy reads as a tile in reset until the first snapshot after either reset
  always_ff @(posedge hclk) begin
    if (h_rx_rst)
      copy_fresh <= 1'b0;
    else if (status_load)
      copy_fresh <= 1'b1;
  end

  clock_gate u_status_copy_gate (
    .clk         (hclk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    copy_state <= held_state;
    copy_width <= held_width;
    copy_rate <= held_rate;
    copy_reversed <= held_reversed;
    copy_link_up <= held_link_up;
    copy_bifurcation <= held_sts_bifurcation;
    copy_pending <= held_pending;
    copy_cfg_valid <= held_cfg_valid;
  end

  // link events
  assign event_pulse = {evt_link_down, evt_link_up};

  for (genvar j = 0; j < 8; j++) begin : g_event
    always_ff @(posedge pclk) begin
      if (p_src_clr)
        event_toggle[j] <= 1'b0;
      else if (event_pulse[j] && !p_hold)
        event_toggle[j] <= !event_toggle[j];
    end

    sync_cell #(.STAGES(2)) u_event_sync (
      .clk (hclk),
      .d   (event_toggle[j]),
      .q   (event_sync[j])
    );
  end

  always_ff @(posedge hclk) begin
    event_seen <= event_sync;
  end

  assign event_arrival = (event_sync ^ event_seen) & {8{!h_rx_rst}};

endmodule

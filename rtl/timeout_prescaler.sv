module timeout_prescaler (
  input  logic        hclk,
  input  logic        pclk,
  input  logic        h_rst,
  input  logic        h_rx_rst,
  input  logic        h_src_clr,
  input  logic        h_hold,
  input  logic        p_rst_n,
  input  logic        h_rst_p_n,
  input  logic        p_rst_echo_n,
  input  logic        prescale_write,
  input  logic        train_write,
  input  logic [19:0] write_data,
  output logic [19:0] prescale,
  output logic        fast_train,
  output logic        tick,
  output logic        p_fast_train,
  output logic        p_loaded
);

  localparam logic [19:0] PRESCALE_RESET = 20'd999999;

  logic        send;
  logic        dirty;
  logic        busy;
  logic        request;
  logic [19:0] held_prescale;
  logic        held_fast_train;
  logic        ack;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_edge;

  logic        p_rst;
  logic        p_rx_rst;
  logic        p_src_clr;
  logic        request_sync;
  logic        request_seen;
  logic        load;
  logic [19:0] period;
  logic [19:0] count;

  // registers
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      prescale <= PRESCALE_RESET;
      fast_train <= 1'b0;
    end else begin
      if (prescale_write)
        prescale <= write_data;
      if (train_write)
        fast_train <= write_data[0];
    end
  end

  // transfer to pclk
  assign ack_edge = ack_sync != ack_seen && !h_rx_rst;
  assign send = dirty && !busy && !h_hold;

  always_ff @(posedge hclk) begin
    if (h_rx_rst)
      dirty <= 1'b1;
    else if (prescale_write || train_write)
      dirty <= 1'b1;
    else if (send)
      dirty <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (h_rx_rst)
      busy <= 1'b0;
    else if (send)
      busy <= 1'b1;
    else if (ack_edge)
      busy <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (h_src_clr)
      request <= 1'b0;
    else if (send)
      request <= !request;
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      held_prescale <= prescale;
      held_fast_train <= fast_train;
    end
  end

  sync_cell #(.STAGES(2)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge hclk) begin
    ack_seen <= ack_sync;
  end

  // local pclk resets
  always_ff @(posedge pclk) begin
    p_rst <= !p_rst_n;
    p_rx_rst <= !p_rst_n || !h_rst_p_n;
    p_src_clr <= !p_rst_n && !p_rst_echo_n;
  end

  // pclk copy
  sync_cell #(.STAGES(2)) u_request_sync (
    .clk (pclk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge pclk) begin
    request_seen <= request_sync;
  end

  assign load = request_sync != request_seen && !p_rx_rst;

  always_ff @(posedge pclk) begin
    if (p_src_clr)
      ack <= 1'b0;
    else if (load)
      ack <= !ack;
  end

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      period <= PRESCALE_RESET;
      p_fast_train <= 1'b0;
      p_loaded <= 1'b0;
    end else if (load) begin
      period <= held_prescale;
      p_fast_train <= held_fast_train;
      p_loaded <= 1'b1;
    end
  end

  // divider, restarted when a new period arrives so a long old period does not delay it
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      count <= PRESCALE_RESET;
      tick <= 1'b0;
    end else if (load && held_prescale != period) begin
      count <= held_prescale;
      tick <= 1'b0;
    end else if (count == 20'd0) begin
      count <= period;
      tick <= 1'b1;
    end else begin
      count <= count - 20'd1;
      tick <= 1'b0;
    end
  end

endmodule

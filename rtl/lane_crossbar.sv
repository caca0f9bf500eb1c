module lane_crossbar
  import brezice_pkg::*;
#(
  parameter int STEER_SOURCES = 8
) (
  input  logic [3:0]       clk_group,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0][34:0] rx_lane_word,
  input  logic [7:0][2:0]  sel_rx,
  input  logic [7:0]       rx_slot_en,
  input  logic [7:0]       rx_slot_up,
  output logic [255:0]     ll_rx_data,
  output logic [15:0]      ll_rx_sync,
  output logic [7:0]       ll_rx_valid,
  input  logic [255:0]     ll_tx_data,
  input  logic [15:0]      ll_tx_sync,
  input  logic [7:0]       ll_tx_valid,
  input  logic [7:0][2:0]  sel_tx,
  output logic [7:0][34:0] tx_lane_word
);

  // words are {valid, sync[1:0], data[31:0]}
  localparam int VALID = 34;

  logic [3:0] rst_q;

  for (genvar g = 0; g < 4; g++) begin : g_reset
    always_ff @(posedge clk_group[g]) begin
      rst_q[g] <= rst;
    end
  end

  // t1: link-layer input register
  logic [7:0][34:0] t1_word;

  for (genvar s = 0; s < 8; s++) begin : g_t1
    logic        t1_valid;
    logic [1:0]  t1_sync;
    logic [31:0] t1_data;

    always_ff @(posedge clk_group[s/2]) begin
      if (rst_q[s/2])
        t1_valid <= 1'b0;
      else
        t1_valid <= ll_tx_valid[s];
    end

    always_ff @(posedge clk_group[s/2]) begin
      t1_sync <= ll_tx_sync[2*s+1:2*s];
      t1_data <= ll_tx_data[32*s+31:32*s];
    end

    assign t1_word[s] = {t1_valid, t1_sync, t1_data};
  end

  // Slot s and lane s share index and phase group, so one loop places the receive
  // registers of slot s and the transmit register of lane s.
  for (genvar i = 0; i < 8; i++) begin : g_index
    logic [7:0][34:0] rx_term;
    logic [7:0][34:0] tx_term;
    logic [34:0]      rx_pick;
    logic [34:0]      tx_pick;
    logic             r4_clk;
    logic             r4_valid;
    logic [33:0]      r4_word;
    logic             r5_clk;
    logic             r5_load;
    logic             r5_valid;
    logic [33:0]      r5_word;
    logic             t2_clk;
    logic             t2_valid;
    logic [33:0]      t2_word;

    for (genvar j = 0; j < 8; j++) begin : g_source
      if (steer_reachable(i, j, STEER_SOURCES)) begin : g_rx_reach
        assign rx_term[j] = sel_rx[i] == 3'(j) ? rx_lane_word[j] : 35'd0;
      end else begin : g_rx_cut
        assign rx_term[j] = 35'd0;
      end

      if (steer_reachable(j, i, STEER_SOURCES)) begin : g_tx_reach
        assign tx_term[j] = sel_tx[i] == 3'(j) ? t1_word[j] : 35'd0;
      end else begin : g_tx_cut
        assign tx_term[j] = 35'd0;
      end
    end

    always_comb begin
      rx_pick = 35'd0;
      tx_pick = 35'd0;
      for (int j = 0; j < 8; j++) begin
        rx_pick = rx_pick | rx_term[j];
        tx_pick = tx_pick | tx_term[j];
      end
    end

    // r4: slot word
    always_ff @(posedge clk_group[i/2]) begin
      if (rst_q[i/2])
        r4_valid <= 1'b0;
      else
        r4_valid <= rx_pick[VALID];
    end

    clock_gate u_r4_gate (
      .clk         (clk_group[i/2]),
      .enable      (rx_pick[VALID]),
      .test_enable (scan_en),
      .gated_clk   (r4_clk)
    );

    always_ff @(posedge r4_clk) begin
      r4_word <= rx_pick[33:0];
    end

    // r5: link-layer output register
    assign r5_load = r4_valid && rx_slot_en[i];

    // The valid bit takes the next value of ll_link_up from the ltssm and changes at the
    // same edge. The word register is gated without it to keep that path short.
    always_ff @(posedge clk_group[i/2]) begin
      if (rst_q[i/2])
        r5_valid <= 1'b0;
      else
        r5_valid <= r5_load && rx_slot_up[i];
    end

    clock_gate u_r5_gate (
      .clk         (clk_group[i/2]),
      .enable      (r5_load),
      .test_enable (scan_en),
      .gated_clk   (r5_clk)
    );

    always_ff @(posedge r5_clk) begin
      r5_word <= r4_word;
    end

    assign ll_rx_valid[i] = r5_valid;
    assign ll_rx_sync[2*i+1:2*i] = r5_word[33:32];
    assign ll_rx_data[32*i+31:32*i] = r5_word[31:0];

    // t2: lane word
    always_ff @(posedge clk_group[i/2]) begin
      if (rst_q[i/2])
        t2_valid <= 1'b0;
      else
        t2_valid <= tx_pick[VALID];
    end

    clock_gate u_t2_gate (
      .clk         (clk_group[i/2]),
      .enable      (tx_pick[VALID]),
      .test_enable (scan_en),
      .gated_clk   (t2_clk)
    );

    always_ff @(posedge t2_clk) begin
      t2_word <= tx_pick[33:0];
    end

    assign tx_lane_word[i] = {t2_valid, t2_word};
  end

endmodule

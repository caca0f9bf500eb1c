`timescale 1ns/1ps

module pipe_phy (
  input  logic          clk,

  input  logic [7:0]    lane_present,
  input  logic [15:0]   lane_partner,
  input  logic [23:0]   lane_index,
  input  logic [31:0]   eq_delay,

  input  logic [255:0]  pipe_tx_data,
  input  logic [15:0]   pipe_tx_sync,
  input  logic [7:0]    pipe_tx_valid,
  input  logic [7:0]    pipe_tx_elecidle,
  input  logic [7:0]    pipe_eq_req,
  output logic [255:0]  pipe_rx_data,
  output logic [15:0]   pipe_rx_sync,
  output logic [7:0]    pipe_rx_valid,
  output logic [7:0]    pipe_rx_elecidle,
  output logic [7:0]    pipe_rx_detected,
  output logic [7:0]    pipe_eq_ack,

  input  logic [1023:0] partner_tx_data,
  input  logic [63:0]   partner_tx_sync,
  input  logic [31:0]   partner_tx_valid,
  input  logic [31:0]   partner_tx_elecidle,
  output logic [1023:0] partner_rx_data,
  output logic [63:0]   partner_rx_sync,
  output logic [31:0]   partner_rx_valid,
  output logic [31:0]   partner_rx_elecidle
);

  int eq_count [8];

  // lane wiring, both directions
  always_comb begin
    int far;
    partner_rx_data = '0;
    partner_rx_sync = '0;
    partner_rx_valid = '0;
    partner_rx_elecidle = '1;
    for (int p = 0; p < 8; p++) begin
      far = 8 * int'(lane_partner[2*p +: 2]) + int'(lane_index[3*p +: 3]);
      pipe_rx_detected[p] = lane_present[p];
      if (lane_present[p]) begin
        pipe_rx_data[32*p +: 32] = partner_tx_data[32*far +: 32];
        pipe_rx_sync[2*p +: 2] = partner_tx_sync[2*far +: 2];
        pipe_rx_valid[p] = partner_tx_valid[far] && !partner_tx_elecidle[far];
        pipe_rx_elecidle[p] = partner_tx_elecidle[far];
        partner_rx_data[32*far +: 32] = pipe_tx_data[32*p +: 32];
        partner_rx_sync[2*far +: 2] = pipe_tx_sync[2*p +: 2];
        partner_rx_valid[far] = pipe_tx_valid[p] && !pipe_tx_elecidle[p];
        partner_rx_elecidle[far] = pipe_tx_elecidle[p];
      end else begin
        pipe_rx_data[32*p +: 32] = '0;
        pipe_rx_sync[2*p +: 2] = '0;
        pipe_rx_valid[p] = 1'b0;
        pipe_rx_elecidle[p] = 1'b1;
      end
    end
  end

  // equalization answers after a per-lane delay
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!pipe_eq_req[p]) begin
        eq_count[p] <= 0;
        pipe_eq_ack[p] <= 1'b0;
      end else begin
        eq_count[p] <= eq_count[p] + 1;
        pipe_eq_ack[p] <= eq_count[p] >= int'(eq_delay[4*p +: 4]);
      end
    end
  end

endmodule

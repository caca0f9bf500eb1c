`timescale 1ns/1ps

module xcheck_tile_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int TICK_PERIOD = 20;

  logic          pclk = 1'b0;
  logic          prst_n = 1'b0;
  logic          tclk0 = 1'b0;
  logic          tclk1 = 1'b0;
  logic          tclk2 = 1'b0;
  logic          tclk3 = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [255:0]  pipe_rx_data;
  logic [15:0]   pipe_rx_sync = '0;
  logic [7:0]    pipe_rx_valid = '1;
  logic [7:0]    pipe_rx_elecidle = '0;
  logic [7:0]    pipe_rx_detected = '1;
  logic [255:0]  pipe_tx_data;
  logic [15:0]   pipe_tx_sync;
  logic [7:0]    pipe_tx_valid;
  logic [7:0]    pipe_tx_elecidle;
  logic [23:0]   pipe_rate;
  logic [7:0]    pipe_eq_req;
  logic [7:0]    pipe_eq_ack = '0;
  logic [255:0]  ll_rx_data;
  logic [15:0]   ll_rx_sync;
  logic [7:0]    ll_rx_valid;
  logic [255:0]  ll_tx_data;
  logic [15:0]   ll_tx_sync = '0;
  logic [7:0]    ll_tx_valid = '1;
  logic [3:0]    ll_tx_ready;
  logic [3:0]    ll_tx_os_req;
  logic [3:0]    ll_tx_os_ack = '0;
  logic [3:0]    ll_link_up;
  logic [11:0]   ll_link_rate;
  logic          cfg_valid = 1'b0;
  logic [1:0]    cfg_bifurcation = 2'd0;
  logic [23:0]   cfg_steer = 24'hFAC688;
  logic          cfg_fast_train = 1'b1;
  logic [11:0]   cfg_target_rate = {4{3'd4}};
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

  brezice_tile dut (.*);

  always #0.5 pclk = !pclk;

  // known stimulus
  int cycle = 0;

  always @(posedge pclk) begin
    cycle <= cycle + 1;
  end

  assign pipe_rx_data = {8{cycle}};
  assign ll_tx_data = {8{~cycle}};

  always @(negedge pclk) begin
    timeout_tick <= cycle % TICK_PERIOD == 0;
  end

  // checks
  int failures = 0;
  bit checking = 1'b0;
  bit reported [64];

  function automatic int first_unknown(input logic [255:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i]))
        return i;
    end
    return -1;
  endfunction

  task automatic check(input int id, input string name, input logic [255:0] value, input int width);
    int position;
    position = first_unknown(value, width);
    if (position >= 0 && !reported[id]) begin
      reported[id] = 1'b1;
      failures++;
      $display("xcheck: FAIL %s[%0d] is %b at pclk cycle %0d after reset release",
               name, position, value[position], cycle - RESET_CYCLES);
    end
  endtask

  always @(negedge pclk) begin
    if (checking) begin
      check(0, "scan_out", scan_out, 16);
      check(1, "pipe_tx_valid", pipe_tx_valid, 8);
      check(2, "pipe_tx_elecidle", pipe_tx_elecidle, 8);
      check(3, "pipe_rate", pipe_rate, 24);
      check(4, "pipe_eq_req", pipe_eq_req, 8);
      check(5, "ll_rx_valid", ll_rx_valid, 8);
      check(6, "ll_tx_ready", ll_tx_ready, 4);
      check(7, "ll_tx_os_req", ll_tx_os_req, 4);
      check(8, "ll_link_up", ll_link_up, 4);
      check(9, "ll_link_rate", ll_link_rate, 12);
      check(10, "sts_ltssm_state", sts_ltssm_state, 20);
      check(11, "sts_link_width", sts_link_width, 16);
      check(12, "sts_link_rate", sts_link_rate, 12);
      check(13, "sts_reversed", sts_reversed, 4);
      check(14, "sts_bifurcation", sts_bifurcation, 2);
      check(15, "sts_cfg_pending", sts_cfg_pending, 1);
      check(16, "evt_link_up", evt_link_up, 4);
      check(17, "evt_link_down", evt_link_down, 4);

      // data words count only where their valid is high
      for (int lane = 0; lane < 8; lane++) begin
        if (pipe_tx_valid[lane] === 1'b1) begin
          check(20 + lane, $sformatf("pipe_tx_data lane %0d", lane), pipe_tx_data[32*lane +: 32], 32);
          check(28 + lane, $sformatf("pipe_tx_sync lane %0d", lane), pipe_tx_sync[2*lane +: 2], 2);
        end
        if (ll_rx_valid[lane] === 1'b1) begin
          check(36 + lane, $sformatf("ll_rx_data slot %0d", lane), ll_rx_data[32*lane +: 32], 32);
          check(44 + lane, $sformatf("ll_rx_sync slot %0d", lane), ll_rx_sync[2*lane +: 2], 2);
        end
      end
    end
  end

  // reset and run
  int tx_valid_cycles = 0;

  always @(negedge pclk) begin
    if (checking && pipe_tx_valid !== 8'd0)
      tx_valid_cycles++;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    prst_n = 1'b1;
    cfg_valid = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(negedge pclk);
    $display("xcheck: tile ran %0d cycles after reset, pipe_tx_valid high in %0d, states %h",
             RUN_CYCLES, tx_valid_cycles, sts_ltssm_state);
    if (failures != 0) begin
      $display("xcheck: FAIL %0d outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module crossing_rules (
  input logic pclk,
  input logic hclk,
  input logic prst_n,
  input logic hresetn
);

  // results
  string run = "";
  int    broken = 0;
  int    transfers = 0;
  int    pclk_guarded = 0;
  int    hclk_guarded = 0;

  initial
    void'($value$plusargs("test=%s", run));

  function automatic void report(input string text);
    broken++;
    if (broken <= 20)
      $display("CROSSING FAIL %s t=%0t: %s", run, $time, text);
  endfunction

  final begin
    if (broken != 0)
      $display("CROSSING FAIL %s: %0d broken rules", run, broken);
    else
      $display("CROSSING PASS %s: %0d transfers, %0d pclk and %0d hclk cycles in reset before the echo",
               run, transfers, pclk_guarded, hclk_guarded);
  end

  // The power-up state of the synchronizers is random, so no rule is held
  // until both resets have been released once.
  bit armed = 1'b0;

  always @(posedge pclk)
    if (prst_n && hresetn)
      armed <= 1'b1;

  // reset and echo, two falling edges back
  // A source changes on the rising edge after its registered clear or hold,
  // and both are registered from the reset and echo of the edge before, so
  // the guard for the change seen at this falling edge comes from two
  // falling edges earlier.
  logic [1:0] pclk_in_reset;
  logic [1:0] pclk_echo_high;
  logic [1:0] hclk_in_reset;
  logic [1:0] hclk_echo_high;

  always @(negedge pclk) begin
    pclk_in_reset <= {pclk_in_reset[0], !u_reset_sync.p_rst_n};
    pclk_echo_high <= {pclk_echo_high[0], u_reset_sync.p_rst_echo_n};
  end

  always @(negedge hclk) begin
    hclk_in_reset <= {hclk_in_reset[0], !hresetn};
    hclk_echo_high <= {hclk_echo_high[0], u_reset_sync.h_rst_echo_n};
  end

  wire pclk_guard = armed && pclk_in_reset[1] === 1'b1 && pclk_echo_high[1] === 1'b1;
  wire hclk_guard = armed && hclk_in_reset[1] === 1'b1 && hclk_echo_high[1] === 1'b1;

  always @(negedge pclk)
    if (pclk_guard)
      pclk_guarded++;

  always @(negedge hclk)
    if (hclk_guard)
      hclk_guarded++;

  // register slices
  // An acknowledge counts as returned when the sender's synchronized copy
  // changes. The sender's own edge register is not used, so a fault in it
  // cannot hide the transfer from this count.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    wire [65:0] config_word = {u_slice[s].held_bifurcation, u_slice[s].held_steer,
                               u_slice[s].held_target_rate, u_slice[s].held_target_width,
                               u_slice[s].held_hot_reset, u_slice[s].held_disable,
                               u_slice[s].held_retrain};
    wire [59:0] status_word = {u_slice[s].held_state, u_slice[s].held_width,
                               u_slice[s].held_rate, u_slice[s].held_reversed,
                               u_slice[s].held_link_up, u_slice[s].held_sts_bifurcation,
                               u_slice[s].held_pending, u_slice[s].held_cfg_valid};

    logic [65:0] config_last;
    logic        config_request_last;
    logic        config_ack_sync_last;
    logic        config_ack_last;
    int          config_open = 0;
    logic [59:0] status_last;
    logic        status_request_last;
    logic        status_ack_sync_last;
    logic        status_ack_last;
    int          status_open = 0;
    logic [7:0]  event_last;

    // configuration word and hclk sources
    always @(negedge hclk) begin
      if (config_open > 0 && config_word !== config_last)
        report($sformatf("slice %0d configuration: held word %h changed to %h with %0d requests unacknowledged",
                         s, config_last, config_word, config_open));

      if (!armed || u_slice[s].h_rx_rst)
        config_open = 0;
      else begin
        if (u_slice[s].config_ack_sync !== config_ack_sync_last && config_open > 0) begin
          config_open--;
          transfers++;
        end
        if (u_slice[s].config_request !== config_request_last)
          config_open++;
      end

      if (hclk_guard && (u_slice[s].config_request !== config_request_last || config_word !== config_last))
        report($sformatf("slice %0d configuration request or held word changed in hclk reset before the echo", s));
      if (hclk_guard && u_slice[s].status_ack !== status_ack_last)
        report($sformatf("slice %0d status acknowledge changed from %b to %b in hclk reset before the echo",
                         s, status_ack_last, u_slice[s].status_ack));

      config_last = config_word;
      config_request_last = u_slice[s].config_request;
      config_ack_sync_last = u_slice[s].config_ack_sync;
      status_ack_last = u_slice[s].status_ack;
    end

    // status word and pclk sources
    always @(negedge pclk) begin
      if (status_open > 0 && status_word !== status_last)
        report($sformatf("slice %0d status: held word %h changed to %h with %0d requests unacknowledged",
                         s, status_last, status_word, status_open));

      if (!armed || u_slice[s].p_rx_rst)
        status_open = 0;
      else begin
        if (u_slice[s].status_ack_sync !== status_ack_sync_last && status_open > 0) begin
          status_open--;
          transfers++;
        end
        if (u_slice[s].status_request !== status_request_last)
          status_open++;
      end

      if (pclk_guard && (u_slice[s].status_request !== status_request_last || status_word !== status_last))
        report($sformatf("slice %0d status request or held word changed in pclk reset before the echo", s));
      if (pclk_guard && u_slice[s].event_toggle !== event_last)
        report($sformatf("slice %0d event toggles changed from %b to %b in pclk reset before the echo",
                         s, event_last, u_slice[s].event_toggle));
      if (pclk_guard && u_slice[s].config_ack !== config_ack_last)
        report($sformatf("slice %0d configuration acknowledge changed from %b to %b in pclk reset before the echo",
                         s, config_ack_last, u_slice[s].config_ack));

      status_last = status_word;
      status_request_last = u_slice[s].status_request;
      status_ack_sync_last = u_slice[s].status_ack_sync;
      event_last = u_slice[s].event_toggle;
      config_ack_last = u_slice[s].config_ack;
    end
  end

  // timeout prescaler
  wire [20:0] prescale_word = {u_timeout_prescaler.held_prescale, u_timeout_prescaler.held_fast_train};

  logic [20:0] prescale_last;
  logic        prescale_request_last;
  logic        prescale_ack_sync_last;
  logic        prescale_ack_last;
  int          prescale_open = 0;

  always @(negedge hclk) begin
    if (prescale_open > 0 && prescale_word !== prescale_last)
      report($sformatf("prescaler: held word %h changed to %h with %0d requests unacknowledged",
                       prescale_last, prescale_word, prescale_open));

    if (!armed || u_timeout_prescaler.h_rx_rst)
      prescale_open = 0;
    else begin
      if (u_timeout_prescaler.ack_sync !== prescale_ack_sync_last && prescale_open > 0) begin
        prescale_open--;
        transfers++;
      end
      if (u_timeout_prescaler.request !== prescale_request_last)
        prescale_open++;
    end

    if (hclk_guard && (u_timeout_prescaler.request !== prescale_request_last || prescale_word !== prescale_last))
      report("prescaler request or held word changed in hclk reset before the echo");

    prescale_last = prescale_word;
    prescale_request_last = u_timeout_prescaler.request;
    prescale_ack_sync_last = u_timeout_prescaler.ack_sync;
  end

  always @(negedge pclk) begin
    if (pclk_guard && u_timeout_prescaler.ack !== prescale_ack_last)
      report($sformatf("prescaler acknowledge changed from %b to %b in pclk reset before the echo",
                       prescale_ack_last, u_timeout_prescaler.ack));

    prescale_ack_last = u_timeout_prescaler.ack;
  end

endmodule

bind brezice_cluster crossing_rules u_crossing_rules (
  .pclk    (pclk),
  .hclk    (hclk),
  .prst_n  (prst_n),
  .hresetn (hresetn)
);

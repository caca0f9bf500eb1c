`timescale 1ns/1ps

module xcheck_cluster_tb;

  localparam int PCLK_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic          pclk = 1'b0;
  logic          hclk = 1'b0;
  logic          prst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          irq;
  logic          tclk0 = 1'b0;
  logic          tclk1 = 1'b0;
  logic          tclk2 = 1'b0;
  logic          tclk3 = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [2047:0] pipe_rx_data;
  logic [127:0]  pipe_rx_sync = '0;
  logic [63:0]   pipe_rx_valid = '1;
  logic [63:0]   pipe_rx_elecidle = '0;
  logic [63:0]   pipe_rx_detected = '1;
  logic [2047:0] pipe_tx_data;
  logic [127:0]  pipe_tx_sync;
  logic [63:0]   pipe_tx_valid;
  logic [63:0]   pipe_tx_elecidle;
  logic [191:0]  pipe_rate;
  logic [63:0]   pipe_eq_req;
  logic [63:0]   pipe_eq_ack = '0;
  logic [2047:0] ll_rx_data;
  logic [127:0]  ll_rx_sync;
  logic [63:0]   ll_rx_valid;
  logic [2047:0] ll_tx_data;
  logic [127:0]  ll_tx_sync = '0;
  logic [63:0]   ll_tx_valid = '1;
  logic [31:0]   ll_tx_ready;
  logic [31:0]   ll_tx_os_req;
  logic [31:0]   ll_tx_os_ack = '0;
  logic [31:0]   ll_link_up;
  logic [95:0]   ll_link_rate;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  brezice_cluster dut (.*);

  // The master sees only this slave, so its ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  // hclk is offset from pclk, so no edges of the two coincide.
  always #0.5 pclk = !pclk;

  initial begin
    #0.25;
    forever #1.0 hclk = !hclk;
  end

  // known stimulus
  int cycle = 0;

  always @(posedge pclk) begin
    cycle <= cycle + 1;
  end

  assign pipe_rx_data = {64{cycle}};
  assign ll_tx_data = {64{~cycle}};

  // checks
  int failures = 0;
  bit checking = 1'b0;
  bit reported [64];

  function automatic int first_unknown(input logic [191:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i]))
        return i;
    end
    return -1;
  endfunction

  task automatic check(input int id, input string name, input logic [191:0] value, input int width);
    int position;
    position = first_unknown(value, width);
    if (position >= 0 && !reported[id]) begin
      reported[id] = 1'b1;
      failures++;
      $display("xcheck: FAIL %s[%0d] is %b at pclk cycle %0d after reset release",
               name, position, value[position], cycle - PCLK_RESET_CYCLES);
    end
  endtask

  task automatic check_lanes(input int id, input string name, input logic [2047:0] value,
                             input logic [63:0] valid, input int width);
    for (int lane = 0; lane < 64; lane++) begin
      if (valid[lane] === 1'b1)
        check(id, $sformatf("%s lane %0d", name, lane), value[width*lane +: 32], width);
    end
  endtask

  always @(negedge pclk) begin
    if (checking) begin
      check(0, "irq", irq, 1);
      check(1, "scan_out", scan_out, 16);
      check(2, "pipe_tx_valid", pipe_tx_valid, 64);
      check(3, "pipe_tx_elecidle", pipe_tx_elecidle, 64);
      check(4, "pipe_rate", pipe_rate, 192);
      check(5, "pipe_eq_req", pipe_eq_req, 64);
      check(6, "ll_rx_valid", ll_rx_valid, 64);
      check(7, "ll_tx_ready", ll_tx_ready, 32);
      check(8, "ll_tx_os_req", ll_tx_os_req, 32);
      check(9, "ll_link_up", ll_link_up, 32);
      check(10, "ll_link_rate", ll_link_rate, 96);
      check(11, "ahb_hreadyout", ahb_hreadyout, 1);
      check(12, "ahb_hresp", ahb_hresp, 1);

      // data words count only where their valid is high
      check_lanes(20, "pipe_tx_data", pipe_tx_data, pipe_tx_valid, 32);
      check_lanes(21, "pipe_tx_sync", {1920'd0, pipe_tx_sync}, pipe_tx_valid, 2);
      check_lanes(22, "ll_rx_data", ll_rx_data, ll_rx_valid, 32);
      check_lanes(23, "ll_rx_sync", {1920'd0, ll_rx_sync}, ll_rx_valid, 2);
    end
  end

  // ahb master
  // Inputs change and outputs are read at the falling edge of hclk. A transfer
  // is taken at the next rising edge when ahb_hreadyout is high.
  int reads = 0;
  int errors = 0;
  bit transfers_done = 1'b0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_htrans = 2'b10;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    if (ahb_hresp === 1'b1) begin
      errors++;
    end else if (!write) begin
      reads++;
      check(13, $sformatf("ahb_hrdata of read %03hh", address), ahb_hrdata, 32);
    end
    @(negedge hclk);
  endtask

  // reset and run
  initial begin
    fork
      begin
        repeat (PCLK_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        prst_n = 1'b1;
      end
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    @(negedge pclk);
    checking = 1'b1;

    fork
      begin
        @(negedge hclk);
        transfer(1'b0, 12'h000, '0);
        transfer(1'b0, 12'h004, '0);
        transfer(1'b1, 12'h004, 32'd9);
        transfer(1'b1, 12'h008, 32'd1);
        transfer(1'b1, 12'h14C, 32'h3);
        transfer(1'b0, 12'h00C, '0);
        transfer(1'b0, 12'h108, '0);
        transfer(1'b0, 12'h144, '0);
        transfer(1'b0, 12'h4C4, '0);
        transfer(1'b0, 12'hFF0, '0);
        transfers_done = 1'b1;
      end
    join_none

    while (cycle < PCLK_RESET_CYCLES + RUN_CYCLES)
      @(negedge pclk);
    $display("xcheck: cluster ran %0d pclk cycles after reset, %0d reads checked, %0d errors, pipe_tx_valid %h",
             cycle - PCLK_RESET_CYCLES, reads, errors, pipe_tx_valid);
    if (!transfers_done) begin
      $display("xcheck: FAIL the ahb transfers after reset did not end");
      failures++;
    end
    if (failures != 0) begin
      $display("xcheck: FAIL %0d outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule

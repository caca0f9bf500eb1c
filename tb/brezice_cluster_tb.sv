`timescale 1ns/1ps

module brezice_cluster_tb;


  localparam int TILES = 8;
  localparam int LANES = 64;
  localparam int LINKS = 32;
  localparam int RING = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PRESCALE = 12'h004;
  localparam logic [11:0] ADDR_TRAIN_CTRL = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam int TILE_CFG = 'h0;
  localparam int TILE_STEER = 'h4;
  localparam int TILE_STS = 'h8;
  localparam int LINK_CTRL = 'h0;
  localparam int LINK_STS = 'h4;
  localparam int LINK_EVT = 'h8;
  localparam int LINK_EVT_EN = 'hC;

  localparam logic [31:0] ID_VALUE = 32'h42525A01;
  localparam logic [31:0] PRESCALE_RESET = 32'd999999;
  localparam logic [31:0] STEER_IDENTITY = 32'hFAC688;
  localparam logic [31:0] LINK_CTRL_RESET = 32'h84;

  localparam logic [1:0] HT_IDLE = 2'b00;
  localparam logic [1:0] HT_BUSY = 2'b01;
  localparam logic [1:0] HT_NONSEQ = 2'b10;
  localparam logic [1:0] HT_SEQ = 2'b11;

  // a 512-cycle tick, because Config.Idle times out after two ticks and its
  // idle exchange at Gen1 takes about 300 cycles
  localparam logic [31:0] PRESCALE_TRAIN = 32'd511;

  // loop bounds held in variables keep the simulator from unrolling every
  // loop over lanes and links into straight code
  int tile_total = TILES;
  int link_total = LINKS;
  int lane_total = LANES;

  // clocks, which stop low while their enable is off
  logic pclk;
  logic hclk;
  bit   pclk_on = 1'b1;
  bit   hclk_on = 1'b1;
  real  pclk_half;
  longint cycle;
  longint bus_cycle;

  initial begin
    real period;
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period))
      $display("pclk period %0.3f ns", period);
    pclk_half = period / 2.0;
    pclk = 1'b0;
    forever #(pclk_half) pclk = pclk_on && !pclk;
  end

  // hclk starts off the pclk grid, so the two never share an edge
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.0 hclk = hclk_on && !hclk;
  end

  // test clocks and test mode
  logic [3:0] tclk;
  logic       test_mode;

  initial begin
    tclk = 4'h0;
    test_mode = 1'b0;
  end

  initial begin
    cycle = 0;
    bus_cycle = 0;
  end

  always @(posedge pclk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    bus_cycle <= bus_cycle + 1;

  // cluster ports
  logic          prst_n;
  logic          hresetn;
  logic          irq;
  logic [15:0]   scan_out;
  wire  [2047:0] pipe_rx_data;
  wire  [127:0]  pipe_rx_sync;
  wire  [63:0]   pipe_rx_valid;
  wire  [63:0]   pipe_rx_elecidle;
  wire  [63:0]   pipe_rx_detected;
  logic [2047:0] pipe_tx_data;
  logic [127:0]  pipe_tx_sync;
  logic [63:0]   pipe_tx_valid;
  logic [63:0]   pipe_tx_elecidle;
  logic [191:0]  pipe_rate;
  logic [63:0]   pipe_eq_req;
  wire  [63:0]   pipe_eq_ack;
  wire  [63:0]   phy_eq_ack;
  logic [2047:0] ll_rx_data;
  logic [127:0]  ll_rx_sync;
  logic [63:0]   ll_rx_valid;
  logic [2047:0] ll_tx_data;
  logic [127:0]  ll_tx_sync;
  logic [63:0]   ll_tx_valid;
  logic [31:0]   ll_tx_ready;
  logic [31:0]   ll_tx_os_req;
  logic [31:0]   ll_tx_os_ack;
  logic [31:0]   ll_link_up;
  logic [95:0]   ll_link_rate;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  brezice_cluster dut (
    .pclk             (pclk),
    .hclk             (hclk),
    .prst_n           (prst_n),
    .hresetn          (hresetn),
    .irq              (irq),
    .tclk0            (tclk[0]),
    .tclk1            (tclk[1]),
    .tclk2            (tclk[2]),
    .tclk3            (tclk[3]),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .pipe_rx_data     (pipe_rx_data),
    .pipe_rx_sync     (pipe_rx_sync),
    .pipe_rx_valid    (pipe_rx_valid),
    .pipe_rx_elecidle (pipe_rx_elecidle),
    .pipe_rx_detected (pipe_rx_detected),
    .pipe_tx_data     (pipe_tx_data),
    .pipe_tx_sync     (pipe_tx_sync),
    .pipe_tx_valid    (pipe_tx_valid),
    .pipe_tx_elecidle (pipe_tx_elecidle),
    .pipe_rate        (pipe_rate),
    .pipe_eq_req      (pipe_eq_req),
    .pipe_eq_ack      (pipe_eq_ack),
    .ll_rx_data       (ll_rx_data),
    .ll_rx_sync       (ll_rx_sync),
    .ll_rx_valid      (ll_rx_valid),
    .ll_tx_data       (ll_tx_data),
    .ll_tx_sync       (ll_tx_sync),
    .ll_tx_valid      (ll_tx_valid),
    .ll_tx_ready      (ll_tx_ready),
    .ll_tx_os_req     (ll_tx_os_req),
    .ll_tx_os_ack     (ll_tx_os_ack),
    .ll_link_up       (ll_link_up),
    .ll_link_rate     (ll_link_rate),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // failures
  string test;
  int    errors;

  initial errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s t=%0t cycle=%0d: %s", test, $time, cycle, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + ahb.errors;
    if (total != 0)
      $display("BENCH FAIL %s: %0d failed checks", test, total);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // register addresses
  function automatic logic [11:0] tile_reg(input int t, input int offset);
    return 12'(32'h100 + 32'h80 * t + offset);
  endfunction

  function automatic logic [11:0] link_reg(input int l, input int offset);
    return 12'(32'h140 + 32'h80 * (l / 4) + 32'h10 * (l % 4) + offset);
  endfunction

  // hclk side register model
  class register_model;
    logic [31:0] prescale;
    logic [31:0] train_ctrl;
    logic [31:0] tile_cfg [TILES];
    logic [31:0] tile_steer [TILES];
    logic [31:0] link_ctrl [LINKS];
    logic [31:0] link_evt_en [LINKS];

    function void reset();
      prescale = PRESCALE_RESET;
      train_ctrl = 0;
      for (int t = 0; t < TILES; t++) begin
        tile_cfg[t] = 0;
        tile_steer[t] = STEER_IDENTITY;
      end
      for (int l = 0; l < LINKS; l++) begin
        link_ctrl[l] = LINK_CTRL_RESET;
        link_evt_en[l] = 0;
      end
    endfunction

    function int offset(input logic [11:0] addr);
      return (int'(addr) - 'h100) % 'h80;
    endfunction

    function int tile(input logic [11:0] addr);
      return (int'(addr) - 'h100) / 'h80;
    endfunction

    function int link(input logic [11:0] addr);
      return 4 * tile(addr) + (offset(addr) - 'h40) / 'h10;
    endfunction

    // writable bits, zero where nothing is writable
    function logic [31:0] mask(input logic [11:0] addr);
      if (addr == ADDR_PRESCALE)
        return 32'h000F_FFFF;
      if (addr == ADDR_TRAIN_CTRL)
        return 32'h1;
      if (addr < 12'h100 || addr >= 12'h500 || addr[1:0] != 0)
        return 32'h0;
      case (offset(addr))
        'h00: return 32'h3;
        'h04: return 32'hFF_FFFF;
        'h40, 'h50, 'h60, 'h70: return 32'h3F7;
        'h4C, 'h5C, 'h6C, 'h7C: return 32'h3;
        default: return 32'h0;
      endcase
    endfunction

    function logic [31:0] value(input logic [11:0] addr);
      if (addr == ADDR_ID)
        return ID_VALUE;
      if (addr == ADDR_PRESCALE)
        return prescale;
      if (addr == ADDR_TRAIN_CTRL)
        return train_ctrl;
      case (offset(addr))
        'h00: return tile_cfg[tile(addr)];
        'h04: return tile_steer[tile(addr)];
        'h40, 'h50, 'h60, 'h70: return link_ctrl[link(addr)];
        'h4C, 'h5C, 'h6C, 'h7C: return link_evt_en[link(addr)];
        default: return 0;
      endcase
    endfunction

    function void write(input logic [11:0] addr, input logic [31:0] data);
      if (mask(addr) == 0)
        return;
      data = data & mask(addr);
      if (addr == ADDR_PRESCALE)
        prescale = data;
      else if (addr == ADDR_TRAIN_CTRL)
        train_ctrl = data;
      else if (offset(addr) == 'h00)
        tile_cfg[tile(addr)] = data;
      else if (offset(addr) == 'h04)
        tile_steer[tile(addr)] = data;
      else if (offset(addr) % 'h10 == 0)
        link_ctrl[link(addr)] = data;
      else
        link_evt_en[link(addr)] = data;
    endfunction
  endclass

  register_model regs;

  initial begin
    regs = new();
    regs.reset();
  end

  // single accesses
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    ahb.write(addr, data, error);
    if (error)
      fail($sformatf("write %03h = %08h got ERROR", addr, data));
    else
      regs.write(addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read %03h got ERROR", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read %03h got ERROR", addr));
    else if (data !== expected)
      fail($sformatf("read %03h = %08h, expected %08h", addr, data, expected));
  endtask

  // back-to-back transfer lists
  int          burst_count;
  logic [31:0] burst_expect [256];
  logic [31:0] burst_mask [256];
  bit          burst_error [256];

  function automatic void burst_add(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                    input logic [31:0] expected, input logic [31:0] mask,
                                    input bit error, input logic [2:0] size = 3'b010);
    ahb.set(burst_count, HT_NONSEQ, write, addr, data, size);
    burst_expect[burst_count] = expected;
    burst_mask[burst_count] = mask;
    burst_error[burst_count] = error;
    burst_count++;
  endfunction

  function automatic void burst_write(input logic [11:0] addr, input logic [31:0] data);
    burst_add(1'b1, addr, data, 0, 0, 1'b0);
    regs.write(addr, data);
  endfunction

  function automatic void burst_read(input logic [11:0] addr, input logic [31:0] expected,
                                     input logic [31:0] mask = 32'hFFFF_FFFF);
    burst_add(1'b0, addr, 0, expected, mask, 1'b0);
  endfunction

  function automatic void burst_bad(input logic write, input logic [11:0] addr,
                                    input logic [2:0] size = 3'b010, input logic [31:0] data = 32'hFFFF_FFFF);
    burst_add(write, addr, data, 0, 0, 1'b1, size);
  endfunction

  task automatic burst_run(input string what);
    string kind;
    ahb.execute(burst_count);
    for (int i = 0; i < burst_count; i++) begin
      kind = pick(ahb.list_write[i], "write", "read");
      if (ahb.list_error[i] != burst_error[i])
        fail($sformatf("%s: %s %03h size %0d got %s", what, kind, ahb.list_addr[i], ahb.list_size[i],
                       pick(ahb.list_error[i], "ERROR", "OKAY")));
      else if (!ahb.list_write[i] && !burst_error[i]
               && (ahb.list_rdata[i] & burst_mask[i]) !== (burst_expect[i] & burst_mask[i]))
        fail($sformatf("%s: read %03h = %08h, expected %08h under mask %08h", what, ahb.list_addr[i],
                       ahb.list_rdata[i], burst_expect[i], burst_mask[i]));
    end
    burst_count = 0;
  endtask

  initial burst_count = 0;

  // every hclk side register against the model
  task automatic check_model_registers(input string what);
    burst_read(ADDR_ID, ID_VALUE);
    burst_read(ADDR_PRESCALE, regs.prescale);
    burst_read(ADDR_TRAIN_CTRL, regs.train_ctrl);
    for (int t = 0; t < tile_total; t++) begin
      burst_read(tile_reg(t, TILE_CFG), regs.tile_cfg[t]);
      burst_read(tile_reg(t, TILE_STEER), regs.tile_steer[t]);
    end
    for (int l = 0; l < link_total; l++) begin
      burst_read(link_reg(l, LINK_CTRL), regs.link_ctrl[l]);
      burst_read(link_reg(l, LINK_EVT_EN), regs.link_evt_en[l]);
    end
    burst_run(what);
  endtask

  task automatic check_events(input logic [31:0] up, input logic [31:0] down, input string what);
    for (int l = 0; l < link_total; l++)
      burst_read(link_reg(l, LINK_EVT), {30'h0, down[l], up[l]});
    burst_run(what);
  endtask

  // waits until TILE_STS reads OKAY with cfg_valid, the given bifurcation in
  // force and the given pending bit, on every tile in the mask
  task automatic wait_tile_sts(input logic [7:0] tiles, input int bifurcation [TILES], input logic [7:0] pending,
                               input int limit_hclk, input string what);
    logic [31:0] data;
    logic error;
    longint start;
    logic [7:0] left;
    start = bus_cycle;
    left = tiles;
    while (left != 0 && bus_cycle - start < longint'(limit_hclk)) begin
      for (int t = 0; t < tile_total; t++) begin
        if (left[t]) begin
          ahb.read(tile_reg(t, TILE_STS), data, error);
          if (!error && data == {23'h0, 1'b1, 3'h0, pending[t], 2'h0, 2'(bifurcation[t])})
            left[t] = 1'b0;
        end
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      if (left[t]) begin
        ahb.read(tile_reg(t, TILE_STS), data, error);
        fail($sformatf("%s: TILE_STS %0d = %08h%s after %0d hclk, expected %08h", what, t, data,
                       pick(error, " with ERROR", ""), limit_hclk,
                       {23'h0, 1'b1, 3'h0, pending[t], 2'h0, 2'(bifurcation[t])}));
      end
    end
  endtask

  // resets
  initial begin
    prst_n = 1'b0;
    hresetn = 1'b0;
  end

  // hold the units' invariant assertions off for the first ten pclk cycles.
  // prst_n reaches them only through the top's synchronizer and the tile's
  // reset registers, so until then they check the power-up state.
  task automatic power_on_reset();
    $assertoff(0, dut);
    fork
      begin
        pclk_cycles(10);
        $asserton(0, dut);
      end
      begin
        pclk_cycles(24);
        #0.13 prst_n = 1'b1;
      end
      begin
        hclk_cycles(12);
        #0.1 hresetn = 1'b1;
      end
    join
  endtask

  // plan of the configuration under test, and the lane map it gives
  int          tile_bifurcation [TILES];
  logic [23:0] tile_steer [TILES];
  int          link_width [LINKS];
  int          link_target_width [LINKS];
  int          link_target_rate [LINKS];
  int          link_partner_rate [LINKS];
  bit          link_reversed [LINKS];
  int          lane_slot [LANES];
  int          lane_number [LANES];
  int          slot_lane [LANES];
  int          slot_link [LANES];

  function automatic int bifurcation_width(input int bifurcation);
    return bifurcation == 1 ? 4 : bifurcation == 2 ? 2 : 8;
  endfunction

  function automatic int steer_lane(input int t, input int position);
    return 8 * t + int'(tile_steer[t][3 * position +: 3]);
  endfunction

  // link k of width w owns slots k*w..k*w+w-1; reversal maps logical lane j
  // to position k*w+w-1-j, and the steering turns positions into lanes
  function automatic void build_map();
    int w;
    int lane;
    int slot;
    int l;
    for (int p = 0; p < lane_total; p++) begin
      lane_slot[p] = -1;
      lane_number[p] = -1;
      slot_lane[p] = -1;
      slot_link[p] = -1;
    end
    for (int t = 0; t < tile_total; t++) begin
      w = bifurcation_width(tile_bifurcation[t]);
      for (int k = 0; k < 8 / w; k++) begin
        l = 4 * t + k;
        for (int j = 0; j < link_width[l]; j++) begin
          lane = steer_lane(t, link_reversed[l] ? k * w + w - 1 - j : k * w + j);
          slot = 8 * t + k * w + j;
          lane_slot[lane] = slot;
          lane_number[lane] = j;
          slot_lane[slot] = lane;
          slot_link[slot] = l;
        end
      end
    end
  endfunction

  function automatic void clear_plan();
    for (int t = 0; t < tile_total; t++) begin
      tile_bifurcation[t] = 0;
      tile_steer[t] = STEER_IDENTITY[23:0];
    end
    for (int l = 0; l < link_total; l++) begin
      link_width[l] = 0;
      link_target_width[l] = 8;
      link_target_rate[l] = 4;
      link_partner_rate[l] = -1;
      link_reversed[l] = 1'b0;
    end
    build_map();
  endfunction

  // the partner supports up to its own rate, else up to the target
  function automatic int partner_max_rate(input int l);
    return link_partner_rate[l] >= 0 ? link_partner_rate[l] : link_target_rate[l];
  endfunction

  function automatic int expected_rate(input int l);
    return partner_max_rate(l) < link_target_rate[l] ? partner_max_rate(l) : link_target_rate[l];
  endfunction

  // link partners and their phy, one phy per tile and a partner per link
  logic [7:0]  phy_present [TILES];
  logic [15:0] phy_partner [TILES];
  logic [23:0] phy_index [TILES];
  logic [31:0] phy_eq_delay [TILES];

  logic        partner_rst_n [LINKS];
  logic [3:0]  partner_lanes [LINKS];
  logic [2:0]  partner_rate [LINKS];
  logic [2:0]  partner_slot [LINKS];
  logic [55:0] partner_gap [LINKS];
  logic        partner_skp_odd [LINKS];
  logic        partner_recover [LINKS];

  logic [7:0]  partner_recv_ts [LINKS];
  logic [7:0]  partner_recv_ts_bad [LINKS];
  logic [7:0]  partner_recv_os_bad [LINKS];
  logic [63:0] partner_recv_ts_link [LINKS];
  logic [63:0] partner_recv_ts_ctrl [LINKS];
  logic [3:0]  partner_state [LINKS];

  localparam logic [3:0] PARTNER_L0 = 4'd7;

  initial begin
    for (int t = 0; t < tile_total; t++) begin
      phy_present[t] = 8'h0;
      phy_partner[t] = 16'h0;
      phy_index[t] = 24'h0;
      phy_eq_delay[t] = 32'h0;
    end
    for (int l = 0; l < link_total; l++) begin
      partner_rst_n[l] = 1'b0;
      partner_lanes[l] = 4'd0;
      partner_rate[l] = 3'd4;
      partner_slot[l] = 3'd0;
      partner_gap[l] = 56'h0;
      partner_skp_odd[l] = 1'b0;
      partner_recover[l] = 1'b0;
    end
    clear_plan();
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    wire [1023:0] far_tx_data;
    wire [63:0]   far_tx_sync;
    wire [31:0]   far_tx_valid;
    wire [31:0]   far_tx_elecidle;
    wire [1023:0] far_rx_data;
    wire [63:0]   far_rx_sync;
    wire [31:0]   far_rx_valid;
    wire [31:0]   far_rx_elecidle;

    pipe_phy phy (
      .clk                 (pclk),
      .lane_present        (phy_present[t]),
      .lane_partner        (phy_partner[t]),
      .lane_index          (phy_index[t]),
      .eq_delay            (phy_eq_delay[t]),
      .pipe_tx_data        (pipe_tx_data[256 * t +: 256]),
      .pipe_tx_sync        (pipe_tx_sync[16 * t +: 16]),
      .pipe_tx_valid       (pipe_tx_valid[8 * t +: 8]),
      .pipe_tx_elecidle    (pipe_tx_elecidle[8 * t +: 8]),
      .pipe_eq_req         (pipe_eq_req[8 * t +: 8]),
      .pipe_rx_data        (pipe_rx_data[256 * t +: 256]),
      .pipe_rx_sync        (pipe_rx_sync[16 * t +: 16]),
      .pipe_rx_valid       (pipe_rx_valid[8 * t +: 8]),
      .pipe_rx_elecidle    (pipe_rx_elecidle[8 * t +: 8]),
      .pipe_rx_detected    (pipe_rx_detected[8 * t +: 8]),
      .pipe_eq_ack         (phy_eq_ack[8 * t +: 8]),
      .partner_tx_data     (far_tx_data),
      .partner_tx_sync     (far_tx_sync),
      .partner_tx_valid    (far_tx_valid),
      .partner_tx_elecidle (far_tx_elecidle),
      .partner_rx_data     (far_rx_data),
      .partner_rx_sync     (far_rx_sync),
      .partner_rx_valid    (far_rx_valid),
      .partner_rx_elecidle (far_rx_elecidle)
    );

    for (genvar k = 0; k < 4; k++) begin : g_link
      link_partner partner (
        .clk          (pclk),
        .rst_n        (partner_rst_n[4 * t + k]),
        .lane_count   (partner_lanes[4 * t + k]),
        .max_rate     (partner_rate[4 * t + k]),
        .slot_base    (partner_slot[4 * t + k]),
        .gap_phase    (partner_gap[4 * t + k]),
        .skp_interval (16'd370),
        .skp_odd      (partner_skp_odd[4 * t + k]),
        .auto_start   (1'b1),
        .recover      (partner_recover[4 * t + k]),
        .direct_ctrl  (2'b00),
        .mute         (8'h00),
        .framing      (1'b0),
        .skew         (8'h00),
        .tx_data      (far_tx_data[256 * k +: 256]),
        .tx_sync      (far_tx_sync[16 * k +: 16]),
        .tx_valid     (far_tx_valid[8 * k +: 8]),
        .tx_elecidle  (far_tx_elecidle[8 * k +: 8]),
        .rx_data      (far_rx_data[256 * k +: 256]),
        .rx_sync      (far_rx_sync[16 * k +: 16]),
        .rx_valid     (far_rx_valid[8 * k +: 8]),
        .rx_elecidle  (far_rx_elecidle[8 * k +: 8]),
        .sent_valid   (),
        .sent_plain   (),
        .sent_sync    (),
        .sent_pattern (),
        .recv_valid   (),
        .recv_data    (),
        .recv_skp     (),
        .recv_eios    (),
        .recv_os_bad  (partner_recv_os_bad[4 * t + k]),
        .recv_ts      (partner_recv_ts[4 * t + k]),
        .recv_ts_bad  (partner_recv_ts_bad[4 * t + k]),
        .recv_ts2     (),
        .recv_ts_link (partner_recv_ts_link[4 * t + k]),
        .recv_ts_lane (),
        .recv_ts_rate (),
        .recv_ts_ctrl (partner_recv_ts_ctrl[4 * t + k]),
        .state        (partner_state[4 * t + k]),
        .rate         ()
      );
    end
  end

  // wires partner k of tile t to the positions that link k takes at width w
  function automatic void wire_partner(input int t, input int k, input int w, input int lanes,
                                       input bit reversed, input int rate);
    int lane;
    int l;
    l = 4 * t + k;
    for (int j = 0; j < lanes; j++) begin
      lane = steer_lane(t, reversed ? k * w + w - 1 - j : k * w + j) - 8 * t;
      phy_present[t][lane] = 1'b1;
      phy_partner[t][2 * lane +: 2] = 2'(k);
      phy_index[t][3 * lane +: 3] = 3'(j);
      phy_eq_delay[t][4 * lane +: 4] = 4'((3 * l + 5 * j) % 11 + 1);
    end
    partner_lanes[l] = 4'(lanes);
    partner_rate[l] = 3'(rate);
    partner_slot[l] = 3'(k * w);
    for (int q = 0; q < 8; q++)
      partner_gap[l][7 * q +: 7] = 7'((17 * l + 23 * q) % 65);
  endfunction

  // far end sees only its own link number, and well-formed sets
  always @(posedge pclk) begin
    logic [7:0] number;
    for (int l = 0; l < link_total; l++) begin
      if (!partner_rst_n[l])
        continue;
      for (int q = 0; q < int'(partner_lanes[l]); q++) begin
        number = partner_recv_ts_link[l][8 * q +: 8];
        if (partner_recv_ts[l][q] && number != 8'hF7 && number != 8'(l % 4))
          fail($sformatf("link %0d: partner lane %0d received a TS with link number %0d", l, q, number));
        if (partner_recv_ts[l][q] && partner_recv_ts_bad[l][q])
          fail($sformatf("link %0d: partner lane %0d received a malformed TS", l, q));
        if (ll_link_up[l] && partner_state[l] == PARTNER_L0 && partner_recv_os_bad[l][q])
          fail($sformatf("link %0d: partner lane %0d received a malformed ordered set in L0", l, q));
      end
    end
  end

  // partners that have received a TS1 with the Hot Reset bit
  bit partner_hot_reset [LINKS];

  initial
    for (int l = 0; l < LINKS; l++)
      partner_hot_reset[l] = 1'b0;

  always @(posedge pclk) begin
    for (int l = 0; l < link_total; l++)
      for (int q = 0; q < int'(partner_lanes[l]); q++)
        if (partner_rst_n[l] && partner_recv_ts[l][q] && partner_recv_ts_ctrl[l][8 * q])
          partner_hot_reset[l] = 1'b1;
  end

  // equalization acknowledges pass as the phy gives them, or as one-cycle
  // pulses at their rising edge
  bit          eq_pulse = 1'b0;
  logic [63:0] phy_eq_ack_last;

  initial phy_eq_ack_last = '0;

  always @(posedge pclk)
    phy_eq_ack_last <= phy_eq_ack;

  assign pipe_eq_ack = eq_pulse ? phy_eq_ack & ~phy_eq_ack_last : phy_eq_ack;

  // a lane's request is raised only at Gen3+ and falls only after the lane
  // has had its own acknowledge
  logic [63:0] eq_req_last;
  logic [63:0] eq_acked;
  int          eq_done [LANES];

  initial begin
    eq_req_last = '0;
    eq_acked = '0;
    for (int p = 0; p < LANES; p++)
      eq_done[p] = 0;
  end

  always @(posedge pclk) begin
    for (int p = 0; p < lane_total; p++) begin
      if (prst_n && pipe_eq_req[p] && pipe_rate[3 * p +: 3] < 3'd2)
        fail($sformatf("lane %0d: pipe_eq_req high at rate %0d", p, pipe_rate[3 * p +: 3]));
      if (prst_n && eq_req_last[p] && !pipe_eq_req[p]) begin
        if (!eq_acked[p])
          fail($sformatf("lane %0d: pipe_eq_req fell before the lane's pipe_eq_ack", p));
        else
          eq_done[p]++;
      end
    end
    eq_acked <= pipe_eq_req & (eq_acked | pipe_eq_ack);
    eq_req_last <= pipe_eq_req;
  end

  // descramblers, one set for pipe_tx (side 0) and one for pipe_rx (side 1)
  logic [22:0] lfsr_g3 [2][LANES];
  logic [15:0] lfsr_g12 [2][LANES];
  int          block_word [2][LANES];
  bit          block_os [2][LANES];
  int          set_left [2][LANES];

  initial begin
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < lane_total; p++) begin
        lfsr_g3[side][p] = '0;
        lfsr_g12[side][p] = 16'hFFFF;
        block_word[side][p] = 4;
        block_os[side][p] = 1'b0;
        set_left[side][p] = 0;
      end
    end
  end

  function automatic logic [22:0] lane_seed(input int number);
    case (number)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  // returns the word as the link layer sees it, with data set for a Gen3+
  // data block word or a word of two Gen1/2 data symbols
  function automatic logic [31:0] descramble(input int side, input int p, input logic [31:0] word,
                                             input logic [1:0] sync, input logic [2:0] rate,
                                             output bit data);
    logic [31:0] plain;
    logic [22:0] g3;
    logic [15:0] g12;
    logic [7:0] symbol;
    bit os_symbol;
    plain = word;
    data = 1'b0;
    if (rate >= 3'd2) begin
      if (sync != 2'b00) begin
        block_word[side][p] = sync == 2'b11 ? 4 : 0;
        block_os[side][p] = (sync == 2'b01);
        if (sync == 2'b01 && (word == 32'hFF00FF00 || word == 32'h555555E1))
          lfsr_g3[side][p] = lane_seed(lane_number[p]);
      end else begin
        block_word[side][p]++;
      end
      if (block_word[side][p] < 4 && !block_os[side][p]) begin
        g3 = lfsr_g3[side][p];
        for (int i = 0; i < 32; i++) begin
          plain[i] = word[i] ^ g3[22];
          g3 = {g3[21:0], 1'b0} ^ (g3[22] ? 23'h210125 : 23'h0);
        end
        lfsr_g3[side][p] = g3;
        data = 1'b1;
      end
    end else begin
      data = 1'b1;
      for (int n = 0; n < 2; n++) begin
        symbol = word[8 * n +: 8];
        os_symbol = set_left[side][p] > 0;
        if (sync[n] && symbol == 8'hBC) begin
          lfsr_g12[side][p] = 16'hFFFF;
          set_left[side][p] = 15;
          os_symbol = 1'b1;
        end else if (sync[n] && symbol == 8'h1C) begin
          if (set_left[side][p] > 2)
            set_left[side][p] = 2;
          else if (set_left[side][p] > 0)
            set_left[side][p]--;
        end else begin
          if (sync[n] && symbol == 8'h7C && set_left[side][p] > 2)
            set_left[side][p] = 2;
          else if (set_left[side][p] > 0)
            set_left[side][p]--;
          g12 = lfsr_g12[side][p];
          for (int i = 0; i < 8; i++) begin
            if (!sync[n] && !os_symbol)
              plain[8 * n + i] = symbol[i] ^ g12[15];
            g12 = {g12[14:0], 1'b0} ^ (g12[15] ? 16'h0039 : 16'h0);
          end
          lfsr_g12[side][p] = g12;
        end
        if (sync[n] || os_symbol)
          data = 1'b0;
      end
    end
    return plain;
  endfunction

  // link layer transmit side; offer_mode 0 offers nothing, 1 a word on every
  // slot in every cycle, 2 a word at random
  int   offer_mode [LINKS];
  int   block_slot [LINKS];
  bit   ack_done [LINKS];
  longint ack_cycle [LINKS];
  logic [31:0] link_up_last;

  initial begin
    for (int l = 0; l < link_total; l++) begin
      offer_mode[l] = 0;
      block_slot[l] = 0;
      ack_done[l] = 1'b0;
      ack_cycle[l] = -8;
    end
    link_up_last = '0;
    ll_tx_data = '0;
    ll_tx_sync = '0;
    ll_tx_valid = '0;
  end

  function automatic bit link_gen3(input int l);
    return ll_link_rate[3 * l +: 3] >= 3'd2;
  endfunction

  // the acknowledge goes out in a data slot, at Gen3+ only in the third
  // slot of a block. Stray ones go out in cycles with neither a request nor
  // a data slot, and the tile must ignore them
  bit stray_ack = 1'b0;

  always_comb begin
    for (int l = 0; l < link_total; l++)
      ll_tx_os_ack[l] = ll_tx_os_req[l] && !ack_done[l] && ll_tx_ready[l]
                        && (!link_gen3(l) || block_slot[l] == 2)
                        || stray_ack && !ll_tx_os_req[l] && !ll_tx_ready[l];
  end

  // words handed over at ll_tx, per slot, for the pipe_tx check
  logic [33:0] tx_ring_word [LANES][RING];
  longint      tx_ring_time [LANES][RING];
  int          tx_ring_head [LANES];
  int          tx_ring_count [LANES];
  bit          tx_started [LANES];
  longint      tx_accepted [LANES];
  bit          skp_seen [LANES];
  int          skp_count [LANES];
  int          skp_sets [LANES];
  int          skp_data [LANES];
  longint      tx_checked;

  initial begin
    tx_checked = 0;
    for (int s = 0; s < lane_total; s++) begin
      tx_ring_head[s] = 0;
      tx_ring_count[s] = 0;
      tx_started[s] = 1'b0;
      tx_accepted[s] = 0;
      skp_seen[s] = 1'b0;
      skp_count[s] = 0;
      skp_sets[s] = 0;
      skp_data[s] = 0;
    end
  end

  localparam logic [31:0] EDS = 32'h0090_801F;

  always @(posedge pclk) begin
    int l;
    int k;
    bit offered;

    // block position and acknowledge, per link
    for (l = 0; l < link_total; l++) begin
      if (!ll_link_up[l] && !ll_tx_ready[l])
        block_slot[l] <= 0;
      else if (ll_tx_ready[l])
        block_slot[l] <= (block_slot[l] + 1) % 4;
      if (!ll_tx_os_req[l])
        ack_done[l] <= 1'b0;
      else if (ll_tx_os_ack[l])
        ack_done[l] <= 1'b1;
      if (ll_tx_os_ack[l] && ll_tx_os_req[l])
        ack_cycle[l] <= cycle;
      if (prst_n && cycle == ack_cycle[l] + 1 && !ll_tx_os_req[l] && ll_link_up[l])
        fail($sformatf("link %0d: ll_tx_os_req fell one cycle after the acknowledge", l));
      if (prst_n && cycle == ack_cycle[l] + 2 && ll_tx_os_req[l])
        fail($sformatf("link %0d: ll_tx_os_req still high two cycles after the acknowledge", l));
      if (prst_n && ll_tx_os_req[l] && !ll_link_up[l])
        fail($sformatf("link %0d: ll_tx_os_req high while ll_link_up is low", l));
      if (prst_n && ll_tx_ready[l] && !(ll_link_up[l] && link_up_last[l]))
        fail($sformatf("link %0d: ll_tx_ready high without ll_link_up in this and the previous cycle", l));
    end
    link_up_last <= ll_link_up;

    // taken words and the next offer, per slot
    for (int s = 0; s < lane_total; s++) begin
      l = slot_link[s];
      if (l < 0) begin
        ll_tx_valid[s] <= 1'b0;
        continue;
      end
      if (ll_tx_ready[l]) begin
        if (tx_ring_count[s] == RING) begin
          fail($sformatf("slot %0d: transmit ring overflow", s));
        end else begin
          k = (tx_ring_head[s] + tx_ring_count[s]) % RING;
          tx_ring_word[s][k] = ll_tx_valid[s] ? {ll_tx_sync[2 * s +: 2], ll_tx_data[32 * s +: 32]} : 34'h0;
          tx_ring_time[s][k] = cycle;
          tx_ring_count[s]++;
        end
        if (ll_tx_valid[s])
          tx_accepted[s]++;
      end

      // bits 31:16 stay random at Gen1/2, where the tile ignores them, and
      // after an acknowledge at Gen3+ the last slot before the set carries EDS
      offered = offer_mode[l] == 1 || (offer_mode[l] == 2 && $urandom_range(3) != 0);
      if (ll_tx_ready[l] && ll_tx_os_ack[l] && link_gen3(l)) begin
        ll_tx_data[32 * s +: 32] <= EDS;
        ll_tx_sync[2 * s +: 2] <= 2'b00;
        ll_tx_valid[s] <= 1'b1;
      end else if (ll_tx_ready[l] || !ll_tx_valid[s]) begin
        ll_tx_data[32 * s +: 32] <= offered ? $urandom : 32'h0;
        ll_tx_sync[2 * s +: 2] <= 2'b00;
        ll_tx_valid[s] <= offered;
      end
    end
  end

  // pipe_tx: every word taken at ll_tx leaves four cycles later, once, in order
  always @(posedge pclk) begin
    logic [31:0] plain;
    logic [33:0] expected;
    bit is_data;
    int s;
    int l;
    logic [2:0] rate;

    // words in flight when prst_n falls are lost with the reset
    if (!prst_n) begin
      for (int q = 0; q < lane_total; q++) begin
        tx_ring_count[q] = 0;
        tx_started[q] = 1'b0;
      end
    end
    for (int p = 0; p < lane_total; p++) begin
      if (!pipe_tx_valid[p] || !prst_n)
        continue;
      rate = pipe_rate[3 * p +: 3];
      plain = descramble(0, p, pipe_tx_data[32 * p +: 32], pipe_tx_sync[2 * p +: 2], rate, is_data);
      if (rate < 3'd2 && pipe_tx_data[32 * p + 16 +: 16] != 16'h0)
        fail($sformatf("lane %0d: pipe_tx_data[31:16] = %04h at Gen1/2", p, pipe_tx_data[32 * p + 16 +: 16]));
      s = lane_slot[p];
      if (s < 0)
        continue;
      l = slot_link[s];

      // with the acknowledge at the first chance, sets are 370 blocks or
      // 590 data slots apart
      if (ll_link_up[l]) begin
        if (rate >= 3'd2 ? pipe_tx_sync[2 * p +: 2] == 2'b01 && pipe_tx_data[32 * p +: 32] == 32'hAAAA_AAAA
                         : pipe_tx_sync[2 * p +: 2] == 2'b11 && pipe_tx_data[32 * p +: 16] == 16'h1CBC) begin
          if (skp_seen[p] && skp_count[p] != (rate >= 3'd2 ? 370 : 590))
            fail($sformatf("lane %0d: SKP set after %0d %s, expected %0d", p, skp_count[p],
                           pick(rate >= 3'd2, "data blocks", "data slots"), rate >= 3'd2 ? 370 : 590));
          skp_seen[p] = 1'b1;
          skp_count[p] = 0;
          skp_sets[p]++;
          skp_data[p] = 0;
        end else if (rate >= 3'd2 ? pipe_tx_sync[2 * p +: 2] == 2'b10 : is_data) begin
          skp_count[p]++;
        end
      end
      if (!is_data)
        continue;
      if (tx_ring_count[s] > 0 && tx_ring_time[s][tx_ring_head[s]] + 4 == cycle) begin
        expected = tx_ring_word[s][tx_ring_head[s]];
        if (rate >= 3'd2 && plain !== expected[31:0])
          fail($sformatf("slot %0d lane %0d: sent %08h, expected %08h", s, p, plain, expected[31:0]));
        if (rate < 3'd2 && (plain[15:0] !== expected[15:0] || pipe_tx_sync[2 * p +: 2] !== expected[33:32]))
          fail($sformatf("slot %0d lane %0d: sent %04h k %02b, expected %04h k %02b", s, p, plain[15:0],
                         pipe_tx_sync[2 * p +: 2], expected[15:0], expected[33:32]));
        tx_ring_head[s] = (tx_ring_head[s] + 1) % RING;
        tx_ring_count[s]--;
        tx_checked++;
        skp_data[p]++;
        tx_started[s] = 1'b1;
      end else if (tx_started[s]) begin
        fail($sformatf("slot %0d lane %0d: data word %08h matches no word taken four cycles before", s, p, plain));
      end else if (rate >= 3'd2 ? plain != 0 && plain != EDS : plain[15:0] != 0) begin
        fail($sformatf("slot %0d lane %0d: idle data word is %08h", s, p, plain));
      end
    end
    for (int q = 0; q < lane_total; q++) begin
      l = slot_link[q];
      if (l >= 0 && !ll_link_up[l])
        skp_seen[slot_lane[q]] = 1'b0;
      if (l >= 0 && !ll_link_up[l] && tx_ring_count[q] == 0)
        tx_started[q] = 1'b0;
      while (tx_ring_count[q] > 0 && tx_ring_time[q][tx_ring_head[q]] + 4 < cycle) begin
        fail($sformatf("slot %0d: word %09h taken at cycle %0d never left on pipe_tx", q,
                       tx_ring_word[q][tx_ring_head[q]], tx_ring_time[q][tx_ring_head[q]]));
        tx_ring_head[q] = (tx_ring_head[q] + 1) % RING;
        tx_ring_count[q]--;
      end
    end
  end

  // pipe_tx_valid pacing: one word in 8 at Gen1, in 4 at Gen2, and at Gen5 a
  // gap every 65 cycles, while the lane stays out of electrical idle
  longint pacing_last [LANES];
  logic [2:0] pacing_rate [LANES];

  initial begin
    for (int p = 0; p < lane_total; p++) begin
      pacing_last[p] = -1;
      pacing_rate[p] = 3'd0;
    end
  end

  always @(posedge pclk) begin
    logic [2:0] rate;
    bit mark;
    for (int p = 0; p < lane_total; p++) begin
      rate = pipe_rate[3 * p +: 3];
      if (!prst_n || pipe_tx_elecidle[p] || rate != pacing_rate[p] || rate == 3'd2 || rate == 3'd3) begin
        pacing_last[p] = -1;
        pacing_rate[p] = rate;
        continue;
      end
      mark = rate == 3'd4 ? !pipe_tx_valid[p] : pipe_tx_valid[p];
      if (!mark)
        continue;
      if (pacing_last[p] >= 0 && cycle - pacing_last[p] != (rate == 3'd4 ? 65 : rate == 3'd1 ? 4 : 8))
        fail($sformatf("lane %0d at rate %0d: pipe_tx_valid %s %0d cycles apart", p, rate,
                       pick(rate == 3'd4, "gaps", "words"), cycle - pacing_last[p]));
      pacing_last[p] = cycle;
    end
  end

  // receive: a valid pipe_rx word of cycle t shows on its slot in cycle t+5
  // when ll_link_up of its link is high in cycle t+5, and never otherwise
  logic [33:0] rx_history_word [LANES][8];
  bit          rx_history_valid [LANES][8];

  // recent words for the latency figure, found by content
  logic [33:0] rx_ring_word [LANES][RING];
  longint      rx_ring_time [LANES][RING];
  bit          rx_ring_data [LANES][RING];
  int          rx_written [LANES];
  int          rx_latency_max;
  longint      rx_matched;

  initial begin
    rx_latency_max = 0;
    rx_matched = 0;
    for (int p = 0; p < lane_total; p++) begin
      rx_written[p] = 0;
      for (int i = 0; i < 8; i++)
        rx_history_valid[p][i] = 1'b0;
    end
  end

  always @(posedge pclk) begin
    logic [31:0] plain;
    logic [33:0] word;
    bit is_data;
    bit expected;
    int p;
    int k;
    int l;
    int past;
    int now;
    int before5;
    now = int'(cycle % 8);
    before5 = int'((cycle + 3) % 8);
    for (int q = 0; q < lane_total; q++) begin
      rx_history_valid[q][now] = 1'b0;
      if (!pipe_rx_valid[q])
        continue;
      plain = descramble(1, q, pipe_rx_data[32 * q +: 32], pipe_rx_sync[2 * q +: 2], pipe_rate[3 * q +: 3], is_data);
      rx_history_word[q][now] = {pipe_rx_sync[2 * q +: 2], plain};
      rx_history_valid[q][now] = 1'b1;
      k = rx_written[q] % RING;
      rx_ring_word[q][k] = {pipe_rx_sync[2 * q +: 2], plain};
      rx_ring_time[q][k] = cycle;
      rx_ring_data[q][k] = is_data;
      rx_written[q]++;
    end
    for (int s = 0; s < lane_total && prst_n && cycle >= 8; s++) begin
      p = slot_lane[s];
      l = slot_link[s];
      if (p < 0) begin
        if (ll_rx_valid[s])
          fail($sformatf("ll_rx_valid on slot %0d, which no trained link uses", s));
        continue;
      end
      word = {ll_rx_sync[2 * s +: 2], ll_rx_data[32 * s +: 32]};
      expected = rx_history_valid[p][before5] && ll_link_up[l];
      if (ll_rx_valid[s] != expected)
        fail($sformatf("slot %0d: ll_rx_valid %0b, expected %0b (pipe_rx valid %0b five cycles ago, link %0d up %0b)",
                       s, ll_rx_valid[s], expected, rx_history_valid[p][before5], l, ll_link_up[l]));
      else if (expected && word !== rx_history_word[p][before5])
        fail($sformatf("slot %0d: ll_rx word %09h, expected %09h from lane %0d", s, word,
                       rx_history_word[p][before5], p));
      if (!ll_rx_valid[s])
        continue;

      // latency from the newest distinct data word of the lane that matches
      for (int n = rx_written[p] - 1; n >= 0 && n >= rx_written[p] - RING; n--) begin
        k = n % RING;
        if (rx_ring_time[p][k] + 16 < cycle)
          break;
        if (rx_ring_data[p][k] && rx_ring_word[p][k][31:0] != 0 && rx_ring_word[p][k] == word) begin
          past = int'(cycle - rx_ring_time[p][k]);
          if (past > rx_latency_max)
            rx_latency_max = past;
          rx_matched++;
          break;
        end
      end
    end
  end

  // a rate change reaches pipe_rate six or more cycles after the lane went
  // to electrical idle
  longint idle_from [LANES];
  logic [191:0] rate_last;

  initial begin
    for (int p = 0; p < lane_total; p++)
      idle_from[p] = -1;
    rate_last = '0;
  end

  always @(posedge pclk) begin
    for (int p = 0; p < lane_total; p++) begin
      if (!pipe_tx_elecidle[p])
        idle_from[p] = -1;
      else if (idle_from[p] < 0)
        idle_from[p] = cycle;
      if (prst_n && cycle > 32 && pipe_rate[3 * p +: 3] != rate_last[3 * p +: 3]
          && (idle_from[p] < 0 || cycle - idle_from[p] < 6))
        fail($sformatf("lane %0d: pipe_rate changed to %0d %0d cycles after electrical idle", p,
                       pipe_rate[3 * p +: 3], idle_from[p] < 0 ? 0 : cycle - idle_from[p]));
    end
    rate_last <= pipe_rate;
  end

  // links that must stay in L0, and the pclk outputs while the pclk side is in reset
  logic [31:0] links_held;
  bit          quiet_check;
  int          irq_expect;
  logic [31:0] irq_release;

  initial begin
    links_held = '0;
    quiet_check = 1'b0;
    irq_expect = -1;
    irq_release = '0;
  end

  always @(posedge pclk) begin
    for (int l = 0; l < link_total; l++) begin
      if (links_held[l] && !ll_link_up[l]) begin
        fail($sformatf("link %0d left L0", l));
        links_held[l] = 1'b0;
      end
    end
    if ((ll_link_up & irq_release) != 0) begin
      irq_expect = -1;
      irq_release = '0;
    end
    if (quiet_check && (pipe_tx_elecidle != '1 || ll_tx_ready != '0 || ll_rx_valid != '0 || ll_link_up != '0))
      fail($sformatf("pclk side in reset: pipe_tx_elecidle %016h ll_tx_ready %08h ll_rx_valid %016h ll_link_up %08h",
                     pipe_tx_elecidle, ll_tx_ready, ll_rx_valid, ll_link_up));
    if (quiet_check && (pipe_tx_valid != '0 || pipe_eq_req != '0 || pipe_rate != '0 || ll_tx_os_req != '0
                        || ll_link_rate != '0))
      fail($sformatf("pclk side in reset: pipe_tx_valid %016h pipe_eq_req %016h pipe_rate %048h ll_tx_os_req %08h ll_link_rate %024h",
                     pipe_tx_valid, pipe_eq_req, pipe_rate, ll_tx_os_req, ll_link_rate));
  end

  always @(posedge hclk) begin
    if (irq_expect >= 0 && irq !== 1'(irq_expect))
      fail($sformatf("irq is %0b, expected %0d", irq, irq_expect));
  end

  // common steps of the link runs
  task automatic configure();
    reg_write(ADDR_PRESCALE, PRESCALE_TRAIN);
    reg_write(ADDR_TRAIN_CTRL, 32'h1);
    for (int t = 0; t < tile_total; t++) begin
      if (tile_bifurcation[t] != 0)
        reg_write(tile_reg(t, TILE_CFG), tile_bifurcation[t]);
      if (tile_steer[t] != STEER_IDENTITY[23:0])
        reg_write(tile_reg(t, TILE_STEER), {8'h0, tile_steer[t]});
    end
    for (int l = 0; l < link_total; l++) begin
      if (link_target_rate[l] != 4 || link_target_width[l] != 8)
        reg_write(link_reg(l, LINK_CTRL), 32'(link_target_width[l] << 4 | link_target_rate[l]));
    end
    wait_tile_sts(8'hFF, tile_bifurcation, 8'h00, 200, "configuration in force before training");
    build_map();
  endtask

  // every planned partner is wired as its link's bifurcation places it
  task automatic attach_partners(input logic [31:0] links);
    for (int l = 0; l < link_total; l++)
      if (links[l] && link_width[l] != 0)
        wire_partner(l / 4, l % 4, bifurcation_width(tile_bifurcation[l / 4]), link_width[l], link_reversed[l],
                     partner_max_rate(l));
    @(posedge pclk);
    #0.2;
    for (int l = 0; l < link_total; l++)
      if (links[l] && link_width[l] != 0)
        partner_rst_n[l] = 1'b1;
  endtask

  function automatic logic [31:0] planned_links();
    logic [31:0] links;
    links = '0;
    for (int l = 0; l < link_total; l++)
      links[l] = link_width[l] != 0;
    return links;
  endfunction

  task automatic wait_links_up(input logic [31:0] links, input int limit, input string what);
    longint start;
    bit done;
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < longint'(limit)) begin
      @(posedge pclk);
      done = 1'b1;
      for (int l = 0; l < link_total; l++)
        if (links[l] && (!ll_link_up[l] || int'(ll_link_rate[3 * l +: 3]) != expected_rate(l)))
          done = 1'b0;
    end
    if (!done) begin
      for (int l = 0; l < link_total; l++)
        if (links[l] && (!ll_link_up[l] || int'(ll_link_rate[3 * l +: 3]) != expected_rate(l)))
          fail($sformatf("%s: link %0d not in L0 at rate %0d after %0d cycles (link up %0b, rate %0d, partner state %0d)",
                         what, l, expected_rate(l), limit, ll_link_up[l], ll_link_rate[3 * l +: 3],
                         partner_state[l]));
    end else begin
      $display("%s: links %08h in L0 after %0d cycles", what, links, cycle - start);
    end
  endtask

  // every lane of the links sends a SKP set in L0 and then eight checked data words
  task automatic wait_skp_sets(input logic [31:0] links, input int limit, input string what);
    longint start;
    int missing;
    start = cycle;
    missing = 0;
    while (missing >= 0 && cycle - start < longint'(limit)) begin
      @(posedge pclk);
      missing = -1;
      for (int s = 0; s < lane_total; s++)
        if (slot_link[s] >= 0 && links[slot_link[s]]
            && (skp_sets[slot_lane[s]] == 0 || skp_data[slot_lane[s]] < 8))
          missing = slot_lane[s];
    end
    if (missing >= 0)
      fail($sformatf("%s: lane %0d had %0d SKP sets and %0d data words after the last one after %0d cycles",
                     what, missing, skp_sets[missing], skp_data[missing], limit));
    else
      $display("%s: every lane done after %0d cycles", what, cycle - start);
  endtask

  // a status read ends at most 25 ns after its snapshot; three more ns cover
  // the register behind ll_link_up
  task automatic status_follows(input int l, input logic level);
    logic [31:0] data;
    realtime change;
    change = $realtime;
    data = {15'h0, !level, 16'h0};
    while (data[16] !== level && $realtime - change < 300.0) begin
      reg_read(link_reg(l, LINK_STS), data);
      if (data[16] !== level && $realtime - change > 28.0) begin
        fail($sformatf("LINK_STS %0d = %08h in a read ending %0.1f ns after ll_link_up became %0b", l, data,
                       $realtime - change, level));
        break;
      end
    end
  endtask

  task automatic wait_link(input int l, input logic level, input int limit, input string what);
    longint start;
    start = cycle;
    while (ll_link_up[l] !== level && cycle - start < longint'(limit))
      @(posedge pclk);
    if (ll_link_up[l] !== level)
      fail($sformatf("%s: ll_link_up[%0d] not %0b after %0d cycles", what, l, level, limit));
  endtask

  function automatic logic [31:0] link_sts_value(input int l);
    return {15'h0, 1'b1, link_reversed[l], 3'(expected_rate(l)), 4'(link_width[l]), 3'h0, 5'd9};
  endfunction

  task automatic check_link_sts(input logic [31:0] links, input string what);
    for (int l = 0; l < link_total; l++)
      if (links[l])
        burst_read(link_reg(l, LINK_STS), link_sts_value(l));
    burst_run(what);
  endtask

  // an unused link stays quiet, and Detect.Active and Polling show no width,
  // reversal or rate
  task automatic check_link_sts_training(input string what);
    logic [31:0] data;
    logic error;
    int state;
    for (int l = 0; l < link_total; l++) begin
      ahb.read(link_reg(l, LINK_STS), data, error);
      state = int'(data[4:0]);
      if (error)
        fail($sformatf("%s: LINK_STS %0d got ERROR", what, l));
      else if (link_width[l] == 0 && data != 0)
        fail($sformatf("%s: LINK_STS %0d = %08h on an unused link", what, l, data));
      else if (state >= 1 && state <= 3 && data[15:8] != 0)
        fail($sformatf("%s: LINK_STS %0d = %08h in state %0d", what, l, data, state));
      else if (data[11:8] != 0 && int'(data[11:8]) != link_width[l])
        fail($sformatf("%s: LINK_STS %0d = %08h, width other than %0d", what, l, data, link_width[l]));
      else if ((data[15] && !link_reversed[l]) || int'(data[14:12]) > expected_rate(l))
        fail($sformatf("%s: LINK_STS %0d = %08h, reversal or rate not planned", what, l, data));
    end
  endtask

  task automatic bring_up(input int limit, input string what);
    logic [31:0] links;
    configure();
    links = planned_links();
    attach_partners(links);
    wait_links_up(links, limit, what);
    hclk_cycles(48);
    check_link_sts(links, what);
  endtask

  // registers run
  task automatic registers_reset_values();
    burst_read(ADDR_ID, ID_VALUE);
    burst_read(ADDR_PRESCALE, PRESCALE_RESET);
    burst_read(ADDR_TRAIN_CTRL, 32'h0);
    burst_read(ADDR_IRQ_STATUS, 32'h0);
    for (int t = 0; t < tile_total; t++) begin
      burst_read(tile_reg(t, TILE_CFG), 32'h0);
      burst_read(tile_reg(t, TILE_STEER), STEER_IDENTITY);
      burst_read(tile_reg(t, TILE_STS), 32'h100);
    end
    for (int l = 0; l < link_total; l++) begin
      burst_read(link_reg(l, LINK_CTRL), LINK_CTRL_RESET);
      burst_read(link_reg(l, LINK_STS), 32'h0);
      burst_read(link_reg(l, LINK_EVT), 32'h0);
      burst_read(link_reg(l, LINK_EVT_EN), 32'h0);
    end
    burst_run("reset values");
  endtask

  // each writable bit is set, cleared and set against its neighbours
  task automatic registers_rw();
    logic [11:0] addr [82];
    int count;
    addr[0] = ADDR_PRESCALE;
    addr[1] = ADDR_TRAIN_CTRL;
    count = 2;
    for (int t = 0; t < tile_total; t++) begin
      addr[count++] = tile_reg(t, TILE_CFG);
      addr[count++] = tile_reg(t, TILE_STEER);
    end
    for (int l = 0; l < link_total; l++) begin
      addr[count++] = link_reg(l, LINK_CTRL);
      addr[count++] = link_reg(l, LINK_EVT_EN);
    end
    for (int i = 0; i < count; i++) begin
      burst_write(addr[i], 32'hFFFF_FFFF);
      burst_read(addr[i], regs.mask(addr[i]));
      if (burst_count > 240)
        burst_run("rw all ones");
    end
    burst_run("rw all ones");
    for (int i = 0; i < count; i++) begin
      burst_write(addr[i], i % 2 != 0 ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A);
      burst_read(addr[i], regs.mask(addr[i]) & (i % 2 != 0 ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A));
      burst_write(addr[i], 32'h0);
      if (burst_count > 240)
        burst_run("rw patterns");
    end
    burst_run("rw patterns");
    check_model_registers("rw all zeros");

    // retrain reads 0, read-only registers ignore writes
    burst_write(link_reg(14, LINK_CTRL), 32'h0001_0084);
    burst_read(link_reg(14, LINK_CTRL), 32'h84);
    burst_write(ADDR_ID, 32'h0);
    burst_read(ADDR_ID, ID_VALUE);
    burst_write(ADDR_IRQ_STATUS, 32'hFF);
    burst_read(ADDR_IRQ_STATUS, 32'h0);
    burst_write(tile_reg(3, TILE_STS), 32'hFFFF_FFFF);
    burst_read(tile_reg(3, TILE_STS), 32'h100);
    burst_write(link_reg(21, LINK_STS), 32'hFFFF_FFFF);
    burst_read(link_reg(21, LINK_STS), 32'h0);
    burst_write(link_reg(21, LINK_EVT), 32'h3);
    burst_read(link_reg(21, LINK_EVT), 32'h0);
    burst_run("retrain and read-only bits");

    // back to reset values
    burst_write(ADDR_PRESCALE, PRESCALE_RESET);
    for (int t = 0; t < tile_total; t++)
      burst_write(tile_reg(t, TILE_STEER), STEER_IDENTITY);
    for (int l = 0; l < link_total; l++)
      burst_write(link_reg(l, LINK_CTRL), LINK_CTRL_RESET);
    burst_run("restore reset values");
  endtask

  // with every link quiet a bifurcation write takes effect at once
  task automatic registers_bifurcation_quiet();
    int bifurcation [TILES];
    for (int t = 0; t < tile_total; t++) begin
      bifurcation[t] = (t + 1) % 3;
      burst_write(tile_reg(t, TILE_CFG), bifurcation[t]);
    end
    burst_run("bifurcation writes");
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "bifurcation write with links quiet");
    for (int t = 0; t < tile_total; t++) begin
      bifurcation[t] = 0;
      burst_write(tile_reg(t, TILE_CFG), 0);
    end
    burst_run("bifurcation writes");
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "bifurcation back to x8");

    // back-to-back writes merge, and the last one is applied
    burst_write(tile_reg(5, TILE_CFG), 32'h1);
    burst_write(tile_reg(5, TILE_CFG), 32'h2);
    burst_write(tile_reg(5, TILE_CFG), 32'h0);
    burst_write(tile_reg(5, TILE_CFG), 32'h2);
    burst_run("merged bifurcation writes");
    bifurcation[5] = 2;
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "merged bifurcation writes");
    burst_write(tile_reg(5, TILE_CFG), 32'h0);
    burst_run("bifurcation writes");
  endtask

  task automatic registers_back_to_back();
    logic [11:0] addr [8];
    logic [31:0] value;
    addr[0] = ADDR_PRESCALE;
    addr[1] = ADDR_TRAIN_CTRL;
    addr[2] = tile_reg(0, TILE_CFG);
    addr[3] = tile_reg(7, TILE_STEER);
    addr[4] = link_reg(11, LINK_CTRL);
    addr[5] = link_reg(24, LINK_EVT_EN);
    addr[6] = tile_reg(4, TILE_STEER);
    addr[7] = link_reg(31, LINK_CTRL);
    for (int i = 0; i < 8; i++) begin
      value = $urandom & regs.mask(addr[i]);
      if (value == regs.value(addr[i]))
        value = value ^ 32'h1;
      if (i == 2)
        value = 32'h2;
      burst_write(addr[i], value);
      burst_read(addr[i], value);
    end
    burst_run("write then read of one register");

    // two writes then a read, and a read between two registers
    burst_write(ADDR_PRESCALE, 32'd4321);
    burst_write(ADDR_PRESCALE, 32'd1234);
    burst_read(ADDR_PRESCALE, 32'd1234);
    burst_write(tile_reg(1, TILE_STEER), 32'h00C688);
    burst_read(tile_reg(1, TILE_CFG), regs.tile_cfg[1]);
    burst_read(tile_reg(1, TILE_STEER), 32'h00C688);
    burst_write(link_reg(5, LINK_EVT_EN), 32'h2);
    burst_write(link_reg(6, LINK_EVT_EN), 32'h1);
    burst_read(link_reg(5, LINK_EVT_EN), 32'h2);
    burst_run("write, write, read");
  endtask

  task automatic registers_idle_busy();
    ahb.set(0, HT_IDLE, 1'b1, ADDR_PRESCALE, 32'h0);
    ahb.set(1, HT_NONSEQ, 1'b0, ADDR_ID);
    ahb.set(2, HT_BUSY, 1'b0, ADDR_PRESCALE);
    ahb.set(3, HT_SEQ, 1'b0, ADDR_PRESCALE);
    ahb.set(4, HT_IDLE, 1'b1, tile_reg(6, TILE_STEER), 32'h12_3456);
    ahb.set(5, HT_BUSY, 1'b1, link_reg(7, LINK_EVT_EN), 32'h3);
    ahb.set(6, HT_NONSEQ, 1'b1, ADDR_TRAIN_CTRL, 32'h1);
    ahb.set(7, HT_IDLE, 1'b0, ADDR_ID);
    ahb.execute(8);
    for (int i = 0; i < 8; i++) begin
      if (ahb.list_error[i])
        fail($sformatf("IDLE/BUSY sequence entry %0d got ERROR", i));
      if (!ahb.list_trans[i][1] && ahb.list_waits[i] != 0)
        fail($sformatf("IDLE/BUSY entry %0d took %0d wait states", i, ahb.list_waits[i]));
    end
    if (ahb.list_rdata[1] !== ID_VALUE)
      fail($sformatf("ID read in IDLE/BUSY sequence = %08h", ahb.list_rdata[1]));
    if (ahb.list_rdata[3] !== regs.prescale)
      fail($sformatf("PRESCALE read after BUSY = %08h", ahb.list_rdata[3]));
    regs.write(ADDR_TRAIN_CTRL, 1);

    // a transfer with ahb_hsel low belongs to another slave
    ahb.set(0, HT_NONSEQ, 1'b1, tile_reg(2, TILE_CFG), regs.tile_cfg[2] ^ 32'h3, 3'b010, 1'b0);
    ahb.set(1, HT_NONSEQ, 1'b1, ADDR_PRESCALE, 32'd77, 3'b010, 1'b0);
    ahb.execute(2);
  endtask

  task automatic registers_errors();
    logic [11:0] unmapped [14];
    logic [11:0] sized [4];
    unmapped = '{12'h010, 12'h0FC, 12'h080, 12'h10C, 12'h13C, 12'h18C, 12'h2A0,
                 12'h4BC, 12'h500, 12'h504, 12'h540, 12'h7FC, 12'h900, 12'hFFC};
    for (int i = 0; i < 14; i++) begin
      burst_bad(1'b0, unmapped[i]);
      burst_bad(1'b1, unmapped[i], 3'b010, $urandom);
    end
    burst_run("unmapped addresses");

    // every other size on registers of each kind
    sized = '{ADDR_PRESCALE, tile_reg(3, TILE_STEER), link_reg(22, LINK_CTRL), link_reg(5, LINK_EVT_EN)};
    for (int i = 0; i < 4; i++) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        burst_bad(1'b0, sized[i], 3'(size));
        burst_bad(1'b1, sized[i], 3'(size), 32'h0000_0003);
      end
    end
    burst_bad(1'b0, ADDR_ID, 3'b000);
    burst_run("sizes other than word");

    // misaligned word accesses
    for (int i = 0; i < 4; i++) begin
      for (int offset = 1; offset < 4; offset++) begin
        burst_bad(1'b0, sized[i] + 12'(offset));
        burst_bad(1'b1, sized[i] + 12'(offset), 3'b010, 32'h0000_0002);
      end
    end
    burst_bad(1'b0, ADDR_ID + 12'h1);
    burst_bad(1'b0, tile_reg(6, TILE_STS) + 12'h2);
    burst_bad(1'b1, link_reg(0, LINK_EVT) + 12'h3, 3'b010, 32'h3);
    burst_run("misaligned addresses");

    // ERROR between good transfers
    burst_bad(1'b0, 12'h600);
    burst_read(ADDR_ID, ID_VALUE);
    burst_bad(1'b1, 12'h0F0, 3'b010, 32'h1);
    burst_write(ADDR_PRESCALE, 32'd2047);
    burst_read(ADDR_PRESCALE, 32'd2047);
    burst_bad(1'b1, ADDR_PRESCALE, 3'b001, 32'd5);
    burst_read(ADDR_PRESCALE, 32'd2047);
    burst_run("ERROR between good transfers");

    check_model_registers("after back-to-back, IDLE, BUSY, deselected and ERROR transfers");
    check_no_events("after ERROR responses");
  endtask

  task automatic check_no_events(input string what);
    burst_read(ADDR_IRQ_STATUS, 0);
    burst_run(what);
    check_events('0, '0, what);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high with no event", what));
  endtask

  // status reads while the pclk domain is in reset end in ERROR
  task automatic registers_pclk_reset();
    int bifurcation [TILES];
    @(posedge pclk);
    #0.13 prst_n = 1'b0;
    hclk_cycles(12);
    for (int t = 0; t < tile_total; t++) begin
      burst_bad(1'b0, tile_reg(t, TILE_STS));
      burst_bad(1'b0, link_reg(5 * t % 32, LINK_STS));
    end
    burst_read(ADDR_ID, ID_VALUE);
    burst_read(ADDR_IRQ_STATUS, 0);
    burst_write(tile_reg(2, TILE_CFG), 32'h2);
    burst_write(link_reg(9, LINK_CTRL), 32'h42);
    burst_read(tile_reg(2, TILE_CFG), 32'h2);
    burst_bad(1'b0, tile_reg(2, TILE_STS));
    burst_run("status reads in pclk reset");
    check_model_registers("in pclk reset");
    #0.13 prst_n = 1'b1;
    for (int t = 0; t < tile_total; t++)
      bifurcation[t] = int'(regs.tile_cfg[t]);
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "status after pclk reset");
    for (int l = 0; l < link_total; l++)
      burst_read(link_reg(l, LINK_STS), 32'h0);
    burst_run("LINK_STS after pclk reset");
    check_model_registers("after pclk reset");
  endtask

  task automatic run_registers();
    int bifurcation [TILES];
    for (int t = 0; t < tile_total; t++)
      bifurcation[t] = 0;
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "after power-on reset");
    registers_reset_values();
    registers_rw();
    registers_bifurcation_quiet();
    registers_back_to_back();
    registers_idle_busy();
    registers_errors();
    registers_pclk_reset();
    check_no_events("end of run");
  endtask

  // irq is sampled at hclk edges, so the expectation changes between them
  task automatic irq_level(input int level);
    #0.2 irq_expect = level;
  endtask

  task automatic expect_irq_after(input int level, input int settle_hclk, input int hold_hclk);
    irq_level(-1);
    hclk_cycles(settle_hclk);
    irq_level(level);
    hclk_cycles(hold_hclk);
    irq_level(-1);
  endtask

  // irq run: every tile 4 x2, all 32 links at Gen1
  task automatic run_irq();
    logic [31:0] all;
    logic [63:0] lanes;
    longint fall;
    int l;
    for (int t = 0; t < tile_total; t++)
      tile_bifurcation[t] = 2;
    for (int k = 0; k < link_total; k++) begin
      link_width[k] = 2;
      link_target_rate[k] = 0;
      offer_mode[k] = 2;
    end
    bring_up(9000, "all links up");
    all = planned_links();
    links_held = all;

    // events set, none enabled
    irq_level(0);
    check_events(all, '0, "link-up events, none enabled");
    reg_check(ADDR_IRQ_STATUS, 32'h0);
    irq_level(-1);

    // one enable raises irq and holds it
    reg_write(link_reg(14, LINK_EVT_EN), 32'h1);
    expect_irq_after(1, 3, 40);
    reg_check(ADDR_IRQ_STATUS, 32'h08);

    // a 0 or the other bit leaves the event, a 1 clears it
    irq_level(1);
    reg_write(link_reg(14, LINK_EVT), 32'h0);
    reg_write(link_reg(14, LINK_EVT), 32'h2);
    reg_check(link_reg(14, LINK_EVT), 32'h1);
    irq_level(-1);
    reg_write(link_reg(14, LINK_EVT), 32'h1);
    expect_irq_after(0, 3, 40);
    reg_check(link_reg(14, LINK_EVT), 32'h0);
    reg_check(ADDR_IRQ_STATUS, 32'h0);

    // enables on two tiles, then each source removed
    reg_write(link_reg(0, LINK_EVT_EN), 32'h3);
    reg_write(link_reg(31, LINK_EVT_EN), 32'h1);
    expect_irq_after(1, 3, 20);
    reg_check(ADDR_IRQ_STATUS, 32'h81);
    reg_write(link_reg(0, LINK_EVT_EN), 32'h0);
    expect_irq_after(1, 3, 20);
    reg_check(ADDR_IRQ_STATUS, 32'h80);
    reg_check(link_reg(0, LINK_EVT), 32'h1);
    reg_write(link_reg(31, LINK_EVT), 32'h1);
    expect_irq_after(0, 3, 20);
    reg_check(ADDR_IRQ_STATUS, 32'h00);

    // a retrain from L0 passes through Recovery and raises no event, and
    // LINK_STS follows ll_link_up
    reg_write(link_reg(14, LINK_EVT_EN), 32'h3);
    links_held[14] = 1'b0;
    irq_level(0);
    reg_write(link_reg(14, LINK_CTRL), 32'h0001_0080);
    wait_link(14, 1'b0, 200, "retrain of link 14");
    status_follows(14, 1'b0);
    wait_link(14, 1'b1, 4000, "link 14 back in L0");
    status_follows(14, 1'b1);
    links_held[14] = 1'b1;
    hclk_cycles(20);
    reg_check(link_reg(14, LINK_EVT), 32'h0);
    reg_check(ADDR_IRQ_STATUS, 32'h0);

    // link-down event with only its enable set
    l = 21;
    reg_write(link_reg(l, LINK_EVT), 32'h3);
    reg_write(link_reg(l, LINK_EVT_EN), 32'h2);
    reg_write(ADDR_PRESCALE, 32'd15);
    links_held[l] = 1'b0;
    partner_rst_n[l] = 1'b0;
    lanes = '0;
    for (int s = 0; s < lane_total; s++)
      if (slot_link[s] == l)
        lanes[slot_lane[s]] = 1'b1;
    reg_write(link_reg(l, LINK_CTRL), 32'h0001_0080);
    wait_link(l, 1'b0, 200, "retrain of link 21");
    fall = cycle;

    // the silent partner's lanes are in electrical idle, which restarts their
    // TS counts, so RcvrLock times out after 24 ticks of 16 cycles
    while ((pipe_tx_elecidle & lanes) != lanes && cycle - fall < 2000)
      @(posedge pclk);
    irq_level(-1);
    if (cycle - fall < 23 * 16 || cycle - fall > 24 * 16 + 16)
      fail($sformatf("link 21 reached electrical idle %0d cycles after leaving L0, expected 24 ticks of 16",
                     cycle - fall));
    fork
      begin
        pclk_cycles(2000);
      end
      begin
        wait (irq);
      end
    join_any
    disable fork;
    hclk_cycles(2);
    irq_level(1);
    reg_check(link_reg(l, LINK_EVT), 32'h2);
    reg_check(ADDR_IRQ_STATUS, 32'h20);
    hclk_cycles(40);
    irq_level(-1);
    reg_write(link_reg(l, LINK_EVT), 32'h2);
    expect_irq_after(0, 3, 20);
    reg_write(ADDR_PRESCALE, PRESCALE_TRAIN);

    // the other links were not disturbed
    all[l] = 1'b0;
    check_events(all & ~32'h8000_4000, '0, "other links after the link-down event");
    check_link_sts(all, "other links after the link-down event");
    irq_level(-1);

    // COM reseeds the Gen1 scrambler and the three SKP symbols must leave it
    // as it is, so the data after a SKP set is checked on every lane
    wait_skp_sets(all, 8000, "SKP sets at Gen1");
  endtask

  // bifurcation run: tile 0 x8 with a x4 link in L0, then 2 x4, beside a
  // x8 link on tile 6 whose reversal undoes a reversed steering map
  logic [63:0] quiet_lanes;
  longint      eios_cycle;
  longint      silent_cycle;

  initial begin
    quiet_lanes = '0;
    eios_cycle = -1;
    silent_cycle = -1;
  end

  // lanes in quiet_lanes stay in electrical idle until six cycles after the
  // lanes of link 0 of tile 0 went to electrical idle behind its EIOS
  always @(posedge pclk) begin
    for (int p = 0; p < 4; p++)
      if (pipe_tx_valid[p] && pipe_rate[3 * p +: 3] < 3'd2 && pipe_tx_sync[2 * p +: 2] == 2'b11
          && pipe_tx_data[32 * p +: 16] == 16'h7CBC && eios_cycle < 0)
        eios_cycle = cycle;
    if (quiet_lanes != 0 && eios_cycle >= 0 && pipe_tx_elecidle[3:0] == 4'hF && silent_cycle < 0)
      silent_cycle = cycle;
    if (quiet_lanes != 0 && silent_cycle >= 0 && cycle - silent_cycle >= 6)
      quiet_lanes = '0;
    if ((quiet_lanes & ~pipe_tx_elecidle) != 0)
      fail($sformatf("lanes %016h left electrical idle before link 0 had sent its EIOS and been idle six cycles",
                     quiet_lanes & ~pipe_tx_elecidle));
  end

  task automatic run_bifurcation();
    int bifurcation [TILES];
    logic [31:0] data;
    logic error;
    longint start;
    bit applied;
    for (int t = 0; t < tile_total; t++)
      bifurcation[t] = 0;
    link_width[0] = 4;
    link_target_width[0] = 4;
    link_target_rate[0] = 0;
    offer_mode[0] = 1;
    offer_mode[1] = 1;

    // position i of tile 6 takes lane 7-i, which slot i and its mirror 7-i
    // both reach at any source count. The partner's lane j sits on lane j, so
    // link 24 must train as a reversed x8 with slot 48+j on lane 48+j.
    tile_steer[6] = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    link_width[24] = 8;
    link_reversed[24] = 1'b1;
    offer_mode[24] = 1;
    bring_up(9000, "x4 link on a x8 tile, reversed x8 on tile 6");
    links_held[0] = 1'b1;
    links_held[24] = 1'b1;

    // second partner on lanes 4 to 7, awake but unused under x8
    wire_partner(0, 1, 4, 4, 1'b0, 0);
    quiet_lanes = 64'hF0;
    @(posedge pclk);
    #0.2 partner_rst_n[1] = 1'b1;

    // 2 x4 waits while link 0 is in L0, and a write back of x8 cancels it
    reg_write(tile_reg(0, TILE_CFG), 32'h1);
    bifurcation[0] = 0;
    wait_tile_sts(8'h01, bifurcation, 8'h01, 100, "2 x4 pending while link 0 is in L0");
    reg_write(tile_reg(0, TILE_CFG), 32'h0);
    wait_tile_sts(8'h01, bifurcation, 8'h00, 100, "x8 written back over the pending 2 x4");
    reg_write(tile_reg(0, TILE_CFG), 32'h1);
    wait_tile_sts(8'h01, bifurcation, 8'h01, 100, "2 x4 pending again");
    hclk_cycles(200);
    wait_tile_sts(8'h01, bifurcation, 8'h01, 20, "2 x4 still pending");
    reg_check(link_reg(1, LINK_STS), 32'h0);

    // disable link 0, then 2 x4 applies once its EIOS is out
    links_held[0] = 1'b0;
    tile_bifurcation[0] = 1;
    link_width[1] = 4;
    link_target_rate[1] = 0;
    reg_write(link_reg(0, LINK_CTRL), 32'h240);
    start = bus_cycle;
    applied = 1'b0;
    while (!applied && bus_cycle - start < 8000) begin
      ahb.read(tile_reg(0, TILE_STS), data, error);
      if (error)
        fail("TILE_STS read got ERROR");
      else if (data == 32'h101)
        applied = 1'b1;
      else if (data != 32'h110)
        fail($sformatf("TILE_STS 0 = %08h while link 0 goes to Disabled", data));
    end
    if (!applied)
      fail("2 x4 not applied after link 0 was disabled");
    else if (eios_cycle < 0)
      fail("2 x4 applied before link 0 sent an EIOS");
    else
      $display("link 0 sent EIOS at cycle %0d, 2 x4 seen in force at cycle %0d", eios_cycle, cycle);
    build_map();

    // link 1 trains on lanes 4 to 7 and link 0 returns as x4
    reg_write(link_reg(0, LINK_CTRL), 32'h40);
    @(posedge pclk);
    #0.2 partner_rst_n[0] = 1'b0;
    pclk_cycles(4);
    #0.2 partner_rst_n[0] = 1'b1;
    wait_links_up(32'h3, 12000, "both x4 links of tile 0");
    hclk_cycles(48);
    check_link_sts(32'h3, "both x4 links of tile 0");
    bifurcation[0] = 1;
    wait_tile_sts(8'h01, bifurcation, 8'h00, 20, "2 x4 in force");
    check_events(32'h0100_0003, 32'h1, "events of tiles 0 and 6");
  endtask

  // reset_hclk run: hresetn alone while every link carries traffic
  task automatic run_reset_hclk();
    logic [31:0] all;
    int bifurcation [TILES];
    logic [7:0] pending;
    tile_bifurcation[0] = 1;
    tile_bifurcation[1] = 2;
    tile_steer[2] = 24'h053977;
    for (int t = 0; t < tile_total; t++) begin
      for (int k = 0; k < 8 / bifurcation_width(tile_bifurcation[t]); k++) begin
        link_width[4 * t + k] = bifurcation_width(tile_bifurcation[t]);
        link_target_rate[4 * t + k] = 0;
        offer_mode[4 * t + k] = 2;
      end
    end
    link_reversed[4 * 5] = 1'b1;
    bring_up(9000, "links before hresetn");
    all = planned_links();
    links_held = all;

    // pending events on tiles 0 to 3, all enabled
    for (int l = 0; l < link_total; l++) begin
      burst_write(link_reg(l, LINK_EVT_EN), 32'h3);
      if (l >= 16)
        burst_write(link_reg(l, LINK_EVT), 32'h3);
    end
    burst_run("events before hresetn");
    expect_irq_after(1, 3, 20);
    reg_check(ADDR_IRQ_STATUS, 32'h0F);

    // hresetn alone, with a write offered in its last cycle
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    hclk_cycles(1);
    irq_level(0);
    hclk_cycles(10);
    #0.1;
    ahb.set(0, HT_NONSEQ, 1'b1, tile_reg(3, TILE_CFG), 32'h2);
    ahb.drive_address(0, 1);

    // first cycle after release: write back tile 0's bifurcation and read it
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    regs.reset();
    burst_write(tile_reg(0, TILE_CFG), 32'h1);
    burst_read(tile_reg(0, TILE_CFG), 32'h1);
    ahb.execute(burst_count, 1'b1);
    if (ahb.list_error[0] || ahb.list_error[1] || ahb.list_rdata[1] !== 32'h1)
      fail($sformatf("write in the first cycle after hresetn: errors %0b %0b, read back %08h",
                     ahb.list_error[0], ahb.list_error[1], ahb.list_rdata[1]));
    burst_count = 0;

    // register file at reset values, and no event from the crossing
    check_model_registers("register file after hresetn");
    check_no_events("after hresetn");
    for (int l = 0; l < link_total; l++)
      burst_write(link_reg(l, LINK_EVT_EN), 32'h3);
    burst_run("enables after hresetn");
    hclk_cycles(100);
    check_no_events("events enabled after hresetn");

    // the tiles keep their configuration and the reset values wait
    for (int t = 0; t < tile_total; t++)
      bifurcation[t] = tile_bifurcation[t];
    pending = 8'h06;
    wait_tile_sts(8'hFF, bifurcation, pending, 200, "configuration after hresetn");
    check_link_sts(all, "links after hresetn");

    // writing the values in force clears the pending state
    reg_write(tile_reg(1, TILE_CFG), 32'h2);
    reg_write(tile_reg(2, TILE_STEER), {8'h0, tile_steer[2]});
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "configuration written back");
    check_link_sts(all, "links at the end");
    irq_level(-1);
    reset_both_pclk_first();
  endtask

  // both resets in mid traffic, prst_n released long before hresetn. The
  // pclk side waits unconfigured, so every tile shows its reset state, x8
  // with nothing pending, and the reset values sent after hresetn keep it
  task automatic reset_both_pclk_first();
    links_held = '0;
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    prst_n = 1'b0;
    for (int l = 0; l < link_total; l++)
      partner_rst_n[l] = 1'b0;
    for (int t = 0; t < tile_total; t++)
      phy_present[t] = 8'h0;
    clear_plan();
    pclk_cycles(8);
    quiet_check = 1'b1;
    pclk_cycles(16);
    #0.13 prst_n = 1'b1;
    pclk_cycles(400);

    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    regs.reset();
    for (int i = 0; i < 6; i++)
      burst_read(tile_reg(0, TILE_STS), 32'h0, 32'hFF);
    for (int t = 0; t < tile_total; t++)
      burst_read(tile_reg(t, TILE_STS), 32'h0, 32'hFF);
    burst_run("TILE_STS after prst_n and then hresetn");
    wait_tile_sts(8'hFF, tile_bifurcation, 8'h00, 200, "reset configuration after both resets");
    quiet_check = 1'b0;
    for (int l = 0; l < link_total; l++)
      burst_read(link_reg(l, LINK_STS), 32'h0);
    burst_run("LINK_STS after both resets");
    check_model_registers("register file after both resets");
  endtask

  // reset_pclk run: prst_n alone while every link carries traffic
  task automatic run_reset_pclk();
    logic [31:0] all;
    int bifurcation [TILES];
    logic [31:0] data;
    logic error;
    longint start;
    tile_bifurcation[0] = 1;
    tile_bifurcation[1] = 2;
    for (int t = 0; t < tile_total; t++) begin
      for (int k = 0; k < 8 / bifurcation_width(tile_bifurcation[t]); k++) begin
        link_width[4 * t + k] = bifurcation_width(tile_bifurcation[t]);
        link_target_rate[4 * t + k] = 0;
        offer_mode[4 * t + k] = 2;
      end
      bifurcation[t] = tile_bifurcation[t];
    end
    partner_skp_odd[0] = 1'b1;
    partner_skp_odd[12] = 1'b1;
    bring_up(9000, "links before prst_n");
    all = planned_links();
    links_held = all;

    // tiles 0 to 3 cleared and enabled, tiles 4 to 7 pending and not enabled
    for (int l = 0; l < 16; l++) begin
      burst_write(link_reg(l, LINK_EVT), 32'h3);
      burst_write(link_reg(l, LINK_EVT_EN), 32'h3);
    end
    burst_run("events before prst_n");
    irq_level(0);
    reg_check(ADDR_IRQ_STATUS, 32'h0);

    // prst_n alone, in mid traffic
    links_held = '0;
    @(posedge pclk);
    #0.13 prst_n = 1'b0;
    pclk_cycles(8);
    quiet_check = 1'b1;
    irq_release = 32'h0000_FFFF;
    hclk_cycles(8);
    burst_bad(1'b0, tile_reg(0, TILE_STS));
    burst_bad(1'b0, tile_reg(5, TILE_STS));
    burst_bad(1'b0, link_reg(6, LINK_STS));
    burst_bad(1'b0, link_reg(24, LINK_STS));
    burst_read(ADDR_ID, ID_VALUE);
    burst_read(tile_reg(0, TILE_CFG), 32'h1);
    burst_run("reads while prst_n is low");

    // a configuration write held over the reset: link 12 trains as x4
    reg_write(link_reg(12, LINK_CTRL), 32'h40);
    link_width[12] = 4;
    build_map();
    check_events(32'hFFFF_0000 & all, '0, "events while prst_n is low");
    reg_check(ADDR_IRQ_STATUS, 32'h0);

    // release, then a write in the first hclk cycle: link 16 trains as x4
    #0.13 prst_n = 1'b1;
    fork
      begin
        longint rise;
        rise = cycle;
        pclk_cycles(3);
        quiet_check = 1'b0;
        wait (pipe_tx_elecidle != '1);
        $display("first lane out of electrical idle %0d cycles after prst_n rose", cycle - rise);
      end
    join_none
    @(posedge hclk);
    #0.1;
    burst_write(link_reg(16, LINK_CTRL), 32'h40);
    burst_read(link_reg(16, LINK_CTRL), 32'h40);
    burst_add(1'b0, tile_reg(4, TILE_STS), 0, 0, 0, 1'b0);
    ahb.execute(burst_count, 1'b1);
    if (ahb.list_error[0] || ahb.list_error[1] || ahb.list_rdata[1] !== 32'h40)
      fail($sformatf("write in the first cycle after prst_n: errors %0b %0b, read back %08h",
                     ahb.list_error[0], ahb.list_error[1], ahb.list_rdata[1]));
    burst_count = 0;
    link_width[16] = 4;
    build_map();

    // status comes back with the configuration in force and nothing pending
    wait_tile_sts(8'hFF, bifurcation, 8'h00, 200, "configuration after prst_n");
    check_events(32'hFFFF_0000 & all, '0, "events after prst_n, before training");
    start = cycle;
    while (cycle - start < 3000) begin
      for (int t = 0; t < tile_total; t++) begin
        ahb.read(tile_reg(t, TILE_STS), data, error);
        if (error || data != {24'h1, 8'(tile_bifurcation[t])})
          fail($sformatf("TILE_STS %0d = %08h%s while the links retrain", t, data, pick(error, " with ERROR", "")));
      end

      // link 2 is unused under 2 x4, and links 0 and 4 never show width 8
      ahb.read(link_reg(2, LINK_STS), data, error);
      if (error || data[4:0] != 0 || data[11:8] != 0)
        fail($sformatf("LINK_STS 2 = %08h while the links retrain", data));
      ahb.read(link_reg(0, LINK_STS), data, error);
      if (error || (data[11:8] != 0 && data[11:8] != 4))
        fail($sformatf("LINK_STS 0 = %08h while the links retrain", data));
      ahb.read(link_reg(4, LINK_STS), data, error);
      if (error || (data[11:8] != 0 && data[11:8] != 2))
        fail($sformatf("LINK_STS 4 = %08h while the links retrain", data));
      check_link_sts_training("links retraining after prst_n");
    end

    // links retrain with the configuration in force and the held writes
    wait_links_up(all, 9000, "links after prst_n");
    hclk_cycles(48);
    check_link_sts(all, "links after prst_n");
    check_events(all, '0, "events after the links retrained");
    reg_check(ADDR_IRQ_STATUS, 32'h0F);
    if (irq !== 1'b1)
      fail("irq low with enabled link-up events pending");
  endtask

  bit decline_done = 1'b0;

  // the partner advertises Gen5 through Configuration and drops to Gen1 as
  // the link reaches L0, so it declines the speed change. Back at Gen5 it
  // starts a recovery of its own, in which the tile must not ask again.
  task automatic decline_speed_change(input int l);
    wait (ll_link_up[l]);
    #0.2;
    partner_rate[l] = 3'd0;
    link_partner_rate[l] = 0;
    wait_link(l, 1'b0, 400, $sformatf("link %0d leaving L0 for a speed change", l));
    wait_link(l, 1'b1, 4000, $sformatf("link %0d after the partner declined the speed change", l));
    pclk_cycles(300);
    if (!ll_link_up[l] || ll_link_rate[3 * l +: 3] != 3'd0)
      fail($sformatf("link %0d after a declined speed change: link up %0b, rate %0d, expected L0 at Gen1", l,
                     ll_link_up[l], ll_link_rate[3 * l +: 3]));

    partner_rate[l] = 3'd4;
    partner_recover[l] = 1'b1;
    wait_link(l, 1'b0, 1500, $sformatf("link %0d in a recovery started by its partner", l));
    partner_recover[l] = 1'b0;
    wait_link(l, 1'b1, 4000, $sformatf("link %0d after a recovery started by its partner", l));
    pclk_cycles(300);
    if (!ll_link_up[l] || ll_link_rate[3 * l +: 3] != 3'd0)
      fail($sformatf("link %0d after the partner's recovery: link up %0b, rate %0d, expected L0 at Gen1", l,
                     ll_link_up[l], ll_link_rate[3 * l +: 3]));
    decline_done = 1'b1;
  endtask

  // training run: rates capped by either end, a reversed x4, a lane that
  // Polling drops, a far end outside a link's width, equalization
  // acknowledged by single pulses, a held Hot Reset, and a speed change
  // that the partner declines
  task automatic run_training();
    logic [31:0] all;
    logic [31:0] declining;
    logic [31:0] data;
    longint start;
    bit held;
    tile_bifurcation[0] = 2;
    tile_bifurcation[3] = 2;
    tile_bifurcation[4] = 2;
    tile_bifurcation[6] = 1;
    tile_bifurcation[7] = 2;
    for (int k = 0; k < 4; k++) begin
      link_width[k] = 2;
      link_width[28 + k] = 2;
    end
    link_width[14] = 2;
    link_width[16] = 1;
    link_width[17] = 1;
    link_target_width[17] = 1;
    link_width[20] = 8;
    link_width[24] = 4;
    link_width[25] = 4;
    link_reversed[24] = 1'b1;
    for (int l = 0; l < link_total; l++) begin
      link_target_rate[l] = 0;
      offer_mode[l] = link_width[l] != 0 ? 2 : 0;
    end
    link_target_rate[0] = 2;
    link_target_rate[3] = 4;
    link_partner_rate[3] = 3;
    link_target_rate[29] = 4;
    link_partner_rate[29] = 2;
    link_target_rate[30] = 1;
    link_target_rate[31] = 4;
    link_partner_rate[31] = 1;
    link_target_rate[14] = 4;
    declining = 32'h0000_4000;
    eq_pulse = 1'b1;

    // lane 0 of tile 0 acknowledges last, well after lane 1 has
    configure();
    all = planned_links();
    attach_partners(all);
    phy_eq_delay[0][3:0] = 4'd14;
    phy_eq_delay[0][7:4] = 4'd2;

    // lane 1 of tile 4 is detected but stays in electrical idle, so link 16
    // waits 24 ticks in Polling.Active and goes on as x1
    phy_present[4][1] = 1'b1;
    phy_partner[4][3:2] = 2'd0;
    phy_index[4][5:3] = 3'd1;

    // lane 3 of tile 4 lies outside link 17's single lane, and the lone far
    // end there stays in Polling, so its words must never reach slot 35
    phy_present[4][3] = 1'b1;
    phy_partner[4][7:6] = 2'd3;
    phy_index[4][11:9] = 3'd0;
    partner_lanes[19] = 4'd1;
    partner_rate[19] = 3'd0;
    partner_rst_n[19] = 1'b1;

    // link 14 declines its speed change meanwhile
    fork
      decline_speed_change(14);
    join_none

    wait_links_up(all & ~32'h1_0000 & ~declining, 12000, "links at their common rates");
    hclk_cycles(48);
    check_link_sts(all & ~32'h1_0000 & ~declining, "links at their common rates");
    links_held = all & ~32'h1_0000 & ~declining;
    for (int p = 0; p < 2; p++)
      if (eq_done[p] == 0)
        fail($sformatf("lane %0d of link 0 was never equalized", p));

    // a declined change is wanted again only after a directed retrain
    wait (decline_done);
    check_link_sts(declining, "link 14 after the declined speed change");
    link_partner_rate[14] = 4;
    reg_write(link_reg(14, LINK_CTRL), 32'h0001_0084);

    // Hot Reset of link 2 is held past its two ticks until released
    links_held[2] = 1'b0;
    reg_write(link_reg(2, LINK_EVT), 32'h3);
    reg_write(link_reg(2, LINK_CTRL), 32'h180);
    wait_link(2, 1'b0, 400, "Hot Reset of link 2");
    hclk_cycles(16);
    start = cycle;
    held = 1'b0;
    while (cycle - start < 2000) begin
      reg_read(link_reg(2, LINK_STS), data);
      if (data[4:0] == 5'd15)
        held = 1'b1;
      else if (held)
        fail($sformatf("LINK_STS 2 = %08h, out of Hot Reset while hot_reset is set", data));
      if (data[16] || ll_link_up[2])
        fail($sformatf("link 2 up while hot_reset is set, LINK_STS %08h", data));
      hclk_cycles(40);
    end
    if (!held)
      fail("link 2 never reached Hot Reset");
    if (!partner_hot_reset[2])
      fail("the partner of link 2 received no TS1 with the Hot Reset bit");
    for (int l = 0; l < link_total; l++)
      if (l != 2 && partner_hot_reset[l])
        fail($sformatf("the partner of link %0d received a TS1 with the Hot Reset bit", l));
    reg_check(link_reg(2, LINK_EVT), 32'h2);
    reg_write(link_reg(2, LINK_CTRL), 32'h80);
    wait_link(2, 1'b1, 9000, "link 2 after Hot Reset");
    links_held[2] = 1'b1;

    // link 16 is meanwhile still in Polling
    wait_links_up(32'h1_0000, 16000, "link 16 as x1");
    links_held[16] = 1'b1;
    wait_links_up(declining, 6000, "link 14 after a directed retrain");
    links_held |= declining;
    hclk_cycles(48);
    check_link_sts(all, "links at the end of training");
    check_events(all, 32'h4, "events after the Hot Reset of link 2");

    reset_under_test_clocks();
  endtask

  // tclkG rises 2.5 x G ns into each 10 ns period, high for half of it
  task automatic test_clock_periods(input int count);
    repeat (count) begin
      tclk[0] = 1'b1;
      tclk[2] = 1'b0;
      #2.5 tclk[1] = 1'b1;
      tclk[3] = 1'b0;
      #2.5 tclk[2] = 1'b1;
      tclk[0] = 1'b0;
      #2.5 tclk[3] = 1'b1;
      tclk[1] = 1'b0;
      #2.5;
    end
    tclk[2] = 1'b0;
    #2.5 tclk[3] = 1'b0;
  endtask

  function automatic logic [5026:0] output_state();
    return {pipe_tx_data, pipe_tx_sync, pipe_tx_valid, pipe_tx_elecidle, pipe_rate, pipe_eq_req, ll_rx_data,
            ll_rx_sync, ll_rx_valid, ll_tx_ready, ll_tx_os_req, ll_link_up, ll_link_rate, irq, ahb_hrdata,
            ahb_hreadyout, ahb_hresp};
  endfunction

  // in test mode every flop runs on its group's test clock, so a reset
  // asserted with pclk and hclk stopped must reach the outputs under tclk0
  // to tclk3 alone
  task automatic reset_under_test_clocks();
    logic [5026:0] held_outputs;
    links_held = '0;
    for (int l = 0; l < link_total; l++)
      partner_rst_n[l] = 1'b0;
    pclk_on = 1'b0;
    hclk_on = 1'b0;
    #4 test_mode = 1'b1;
    #1 prst_n = 1'b0;
    #1 held_outputs = output_state();
    if (pipe_tx_elecidle[47:40] != 8'h00 || ll_link_up[20] !== 1'b1)
      fail($sformatf("link 20 not in L0 as test mode starts: pipe_tx_elecidle %016h", pipe_tx_elecidle));

    // pclk alone moves nothing
    pclk_on = 1'b1;
    #40 pclk_on = 1'b0;
    #2;
    if (output_state() !== held_outputs)
      fail("outputs changed under pclk in test mode");

    test_clock_periods(48);
    if (pipe_tx_elecidle !== '1 || pipe_tx_valid !== '0 || pipe_rate !== '0 || pipe_eq_req !== '0)
      fail($sformatf("prst_n under the test clocks: pipe_tx_elecidle %016h pipe_tx_valid %016h pipe_rate %048h pipe_eq_req %016h",
                     pipe_tx_elecidle, pipe_tx_valid, pipe_rate, pipe_eq_req));
    if (ll_tx_ready !== '0 || ll_tx_os_req !== '0 || ll_rx_valid !== '0 || ll_link_up !== '0 || ll_link_rate !== '0)
      fail($sformatf("prst_n under the test clocks: ll_tx_ready %08h ll_tx_os_req %08h ll_rx_valid %016h ll_link_up %08h ll_link_rate %024h",
                     ll_tx_ready, ll_tx_os_req, ll_rx_valid, ll_link_up, ll_link_rate));
  endtask

  // workload run: every lane in L0 at Gen5 with traffic both ways
  localparam int WINDOW = 65 * 48;

  bit     window_on;
  int     window_tx [LANES];
  int     window_rx [LANES];
  int     window_acks [LINKS];
  longint window_ack_cycle [LINKS][2];
  longint window_ack_words [LANES][2];

  initial begin
    window_on = 1'b0;
    for (int p = 0; p < lane_total; p++) begin
      window_tx[p] = 0;
      window_rx[p] = 0;
    end
    for (int l = 0; l < link_total; l++)
      window_acks[l] = 0;
  end

  always @(posedge pclk) begin
    int l;
    if (window_on) begin
      for (int p = 0; p < lane_total; p++) begin
        window_tx[p] += pipe_tx_valid[p];
        window_rx[p] += ll_rx_valid[p];
      end
      for (l = 0; l < link_total; l++) begin
        if (ll_tx_os_ack[l] && ll_tx_ready[l]) begin
          window_ack_cycle[l][window_acks[l] == 0 ? 0 : 1] = cycle;
          for (int s = 0; s < lane_total; s++)
            if (slot_link[s] == l)
              window_ack_words[s][window_acks[l] == 0 ? 0 : 1] = tx_accepted[s];
          window_acks[l]++;
        end
      end
    end
  end

  task automatic run_workload();
    logic [31:0] all;
    int lane_rate;
    int tx_rate;
    int rate;
    longint words;
    longint cycles;
    for (int t = 0; t < tile_total; t++)
      tile_bifurcation[t] = 2;
    tile_steer[6] = {3'd4, 3'd5, 3'd6, 3'd7, 3'd0, 3'd1, 3'd2, 3'd3};
    for (int t = 0; t < tile_total; t++) begin
      for (int k = 0; k < 8 / bifurcation_width(tile_bifurcation[t]); k++) begin
        link_width[4 * t + k] = bifurcation_width(tile_bifurcation[t]);
        link_target_rate[4 * t + k] = 4;
        offer_mode[4 * t + k] = 1;
      end
    end
    link_reversed[4] = 1'b1;
    link_reversed[13] = 1'b1;
    link_reversed[21] = 1'b1;
    link_reversed[23] = 1'b1;
    stray_ack = 1'b1;
    bring_up(20000, "every lane at Gen5");
    all = planned_links();
    links_held = all;
    pclk_cycles(200);

    // measured window
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    window_on = 1'b1;
    pclk_cycles(WINDOW);
    window_on = 1'b0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    for (int l = 0; l < link_total; l++)
      if (all[l] && int'(ll_link_rate[3 * l +: 3]) != 4)
        fail($sformatf("link %0d left Gen5", l));

    lane_rate = 1000000;
    for (int p = 0; p < lane_total; p++) begin
      rate = window_tx[p] * 1000 / WINDOW;
      if (rate < lane_rate)
        lane_rate = rate;
      rate = window_rx[p] * 1000 / WINDOW;
      if (rate < lane_rate)
        lane_rate = rate;
    end

    // taken words over whole SKP periods, from one acknowledge to the last
    tx_rate = 1000000;
    for (int s = 0; s < lane_total; s++) begin
      if (slot_link[s] < 0)
        continue;
      if (window_acks[slot_link[s]] < 2) begin
        fail($sformatf("link %0d: fewer than two SKP acknowledges in the window", slot_link[s]));
        continue;
      end
      words = window_ack_words[s][1] - window_ack_words[s][0];
      cycles = window_ack_cycle[slot_link[s]][1] - window_ack_cycle[slot_link[s]][0];
      rate = int'(words * 1000 / cycles);
      if (rate < tx_rate)
        tx_rate = rate;
    end
    if (tx_checked == 0 || rx_matched == 0)
      fail($sformatf("no traffic checked: %0d sent, %0d received", tx_checked, rx_matched));
    $display("words checked: %0d sent, %0d received", tx_checked, rx_matched);
    $display("FIGURE lane_words_per_kcycle %0d", lane_rate);
    $display("FIGURE ll_tx_words_per_kcycle %0d", tx_rate);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
  endtask

  // watchdog, also on time because pclk stops in test mode
  task automatic watchdog(input int limit_cycles);
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    fork
      pclk_cycles(limit_cycles);
      #(2.0 * period * limit_cycles);
    join_any
    $display("BENCH FAIL %s: watchdog after %0d pclk cycles", test, limit_cycles);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "registers";
    fork
      watchdog(60000);
    join_none
    power_on_reset();
    case (test)
      "registers": run_registers();
      "irq": run_irq();
      "bifurcation": run_bifurcation();
      "reset_hclk": run_reset_hclk();
      "reset_pclk": run_reset_pclk();
      "workload": run_workload();
      "training": run_training();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

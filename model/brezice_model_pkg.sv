`timescale 1ns/1ps

package brezice_model_pkg;

  // rate codes
  localparam logic [2:0] GEN1 = 3'd0;
  localparam logic [2:0] GEN2 = 3'd1;
  localparam logic [2:0] GEN3 = 3'd2;
  localparam logic [2:0] GEN4 = 3'd3;
  localparam logic [2:0] GEN5 = 3'd4;

  // ltssm state codes
  localparam int S_DETECT_QUIET   = 0;
  localparam int S_DETECT_ACTIVE  = 1;
  localparam int S_POLL_ACTIVE    = 2;
  localparam int S_POLL_CONFIG    = 3;
  localparam int S_LW_START       = 4;
  localparam int S_LW_ACCEPT      = 5;
  localparam int S_LANENUM_WAIT   = 6;
  localparam int S_CFG_COMPLETE   = 7;
  localparam int S_CFG_IDLE       = 8;
  localparam int S_L0             = 9;
  localparam int S_RCVRLOCK       = 10;
  localparam int S_RCVRCFG        = 11;
  localparam int S_SPEED          = 12;
  localparam int S_EQUALIZATION   = 13;
  localparam int S_RECOVERY_IDLE  = 14;
  localparam int S_HOT_RESET      = 15;
  localparam int S_DISABLED       = 16;

  // symbols
  localparam logic [7:0] COM      = 8'hBC;
  localparam logic [7:0] SKP      = 8'h1C;
  localparam logic [7:0] IDL      = 8'h7C;
  localparam logic [7:0] PAD      = 8'hF7;
  localparam logic [7:0] STP      = 8'hFB;
  localparam logic [7:0] END      = 8'hFD;
  localparam logic [7:0] TS1_ID   = 8'h4A;
  localparam logic [7:0] TS2_ID   = 8'h45;
  localparam logic [7:0] TS1_G3   = 8'h1E;
  localparam logic [7:0] TS2_G3   = 8'h2D;
  localparam logic [7:0] SKP_G3   = 8'hAA;
  localparam logic [7:0] SKP_END  = 8'hE1;
  localparam logic [7:0] EIOS_G3  = 8'h66;
  localparam logic [7:0] SDS_G3   = 8'hE1;
  localparam logic [7:0] SDS_BODY = 8'h55;
  localparam logic [7:0] N_FTS    = 8'hFF;

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_OS   = 2'b01;

  // ts symbol positions
  localparam int TS_LINK = 1;
  localparam int TS_LANE = 2;
  localparam int TS_NFTS = 3;
  localparam int TS_RATE = 4;
  localparam int TS_CTRL = 5;
  localparam int TS_ID   = 6;

  localparam logic [7:0] RATE_SPEED_CHANGE = 8'h80;
  localparam logic [7:0] CTRL_HOT_RESET    = 8'h01;
  localparam logic [7:0] CTRL_DISABLE      = 8'h02;

  localparam logic [22:0] G3_POLY  = 23'h210125;
  localparam logic [15:0] G12_POLY = 16'h0039;
  localparam logic [15:0] G12_INIT = 16'hFFFF;

  localparam logic [23:0] STEER_IDENTITY = 24'hFAC688;

  // ordered-set kinds
  typedef enum logic [2:0] {
    OS_NONE, OS_TS1, OS_TS2, OS_SKP, OS_EIOS, OS_EIEOS, OS_SDS
  } os_kind_t;

  typedef struct packed {
    logic       ok;
    logic [3:0] width;
    logic       reversed;
  } outcome_t;

  function automatic logic [22:0] g3_seed(input int lane);
    case (lane)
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

  // gen3+ scrambler, one 32-bit word, bit 0 of symbol 0 first
  function automatic logic [31:0] g3_scramble(input logic [31:0] data, inout logic [22:0] lfsr);
    logic [31:0] result;
    logic        msb;
    for (int i = 0; i < 32; i++) begin
      msb = lfsr[22];
      result[i] = data[i] ^ msb;
      lfsr = {lfsr[21:0], 1'b0} ^ (msb ? G3_POLY : 23'h0);
    end
    return result;
  endfunction

  // gen1/2 mask for one symbol
  function automatic logic [7:0] g12_advance(inout logic [15:0] lfsr);
    logic [7:0] mask;
    logic       msb;
    for (int i = 0; i < 8; i++) begin
      msb = lfsr[15];
      mask[i] = msb;
      lfsr = {lfsr[14:0], 1'b0} ^ (msb ? G12_POLY : 16'h0);
    end
    return mask;
  endfunction

  // one gen1/2 symbol through the scrambler, in_ts marks the d symbols of a TS1 or TS2
  function automatic logic [7:0] g12_symbol(input logic [7:0] symbol, input logic k,
                                           input logic in_ts, inout logic [15:0] lfsr);
    logic [7:0] mask;
    if (k && symbol == COM) begin
      lfsr = G12_INIT;
      return symbol;
    end
    if (k && symbol == SKP)
      return symbol;
    mask = g12_advance(lfsr);
    if (k || in_ts)
      return symbol;
    return symbol ^ mask;
  endfunction

  function automatic logic [7:0] rate_symbol(input logic [2:0] max_rate, input logic speed_change);
    logic [7:0] symbol;
    symbol = 8'h0;
    for (int r = 0; r <= int'(max_rate); r++)
      symbol[r + 1] = 1'b1;
    symbol[7] = speed_change;
    return symbol;
  endfunction

  function automatic logic [2:0] highest_rate(input logic [7:0] symbol);
    logic [2:0] rate;
    rate = GEN1;
    for (int r = 0; r < 5; r++)
      if (symbol[r + 1])
        rate = 3'(r);
    return rate;
  endfunction

  // gen3+ blocks, symbol n in bits 8n+7:8n
  function automatic logic [127:0] g3_ts(input logic ts2, input logic [7:0] link, input logic [7:0] lane,
                                         input logic [7:0] rate, input logic [7:0] ctrl);
    logic [127:0] block;
    block[7:0] = ts2 ? TS2_G3 : TS1_G3;
    block[15:8] = link;
    block[23:16] = lane;
    block[31:24] = N_FTS;
    block[39:32] = rate;
    block[47:40] = ctrl;
    for (int n = TS_ID; n < 16; n++)
      block[8*n +: 8] = ts2 ? TS2_ID : TS1_ID;
    return block;
  endfunction

  function automatic logic [127:0] g3_os(input os_kind_t kind);
    logic [127:0] block;
    for (int n = 0; n < 16; n++) begin
      case (kind)
        OS_SKP:   block[8*n +: 8] = n < 12 ? SKP_G3 : (n == 12 ? SKP_END : 8'h00);
        OS_EIOS:  block[8*n +: 8] = EIOS_G3;
        OS_EIEOS: block[8*n +: 8] = n[0] ? 8'hFF : 8'h00;
        OS_SDS:   block[8*n +: 8] = n == 0 ? SDS_G3 : SDS_BODY;
        default:  block[8*n +: 8] = 8'h00;
      endcase
    end
    return block;
  endfunction

  function automatic os_kind_t g3_classify(input logic [127:0] block);
    if (block == g3_os(OS_SKP))
      return OS_SKP;
    if (block == g3_os(OS_EIOS))
      return OS_EIOS;
    if (block == g3_os(OS_EIEOS))
      return OS_EIEOS;
    if (block == g3_os(OS_SDS))
      return OS_SDS;
    if (block[7:0] == TS1_G3)
      return OS_TS1;
    if (block[7:0] == TS2_G3)
      return OS_TS2;
    return OS_NONE;
  endfunction

  // gen1/2 ordered sets with their k flags
  function automatic logic [127:0] g12_ts(input logic ts2, input logic [7:0] link, input logic [7:0] lane,
                                          input logic [7:0] rate, input logic [7:0] ctrl,
                                          output logic [15:0] k);
    logic [127:0] set;
    set = g3_ts(ts2, link, lane, rate, ctrl);
    set[7:0] = COM;
    k = 16'h0001;
    k[TS_LINK] = link == PAD;
    k[TS_LANE] = lane == PAD;
    return set;
  endfunction

  function automatic logic [31:0] g12_short_os(input os_kind_t kind);
    return kind == OS_EIOS ? {IDL, IDL, IDL, COM} : {SKP, SKP, SKP, COM};
  endfunction

  function automatic logic ts_id_ok(input logic [127:0] set, input logic ts2);
    for (int n = TS_ID; n < 16; n++)
      if (set[8*n +: 8] != (ts2 ? TS2_ID : TS1_ID))
        return 1'b0;
    return 1'b1;
  endfunction

  // transmit pacing per rate
  function automatic logic frame_valid(input logic [2:0] rate, input int counter);
    case (rate)
      GEN1: return counter % 8 == 0;
      GEN2: return counter % 4 == 0;
      GEN3: return counter % 65 <= 60 && counter % 65 % 4 == 0;
      GEN4: return counter % 65 <= 62 && counter % 65 % 2 == 0;
      default: return counter % 65 != 64;
    endcase
  endfunction

  function automatic int words_per_frame(input logic [2:0] rate);
    case (rate)
      GEN3: return 16;
      GEN4: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic int valid_step(input logic [2:0] rate);
    case (rate)
      GEN1: return 8;
      GEN2: return 4;
      GEN3: return 4;
      GEN4: return 2;
      default: return 1;
    endcase
  endfunction

  // link-layer test words: never zero, slot and serial recoverable, direction marked
  function automatic logic [31:0] pattern_word(input int slot, input int serial, input logic toward_tile,
                                               input logic gen12);
    logic [13:0] count;
    if (gen12) begin
      count = 14'(serial + slot * 1900);
      return {16'h0, toward_tile, count[13:7], 1'b1, count[6:0]};
    end
    return {3'(slot), toward_tile, 28'(serial)};
  endfunction

  function automatic int bifurcation_width(input logic [1:0] bifurcation);
    case (bifurcation)
      2'd1: return 4;
      2'd2: return 2;
      default: return 8;
    endcase
  endfunction

  function automatic int steer_lane(input logic [23:0] steer, input int position);
    return int'(steer[3*position +: 3]);
  endfunction

  // physical lane carrying logical lane j of link k
  function automatic int link_lane(input logic [1:0] bifurcation, input logic [23:0] steer, input int link,
                                   input int logical, input logic reversed);
    int w;
    w = bifurcation_width(bifurcation);
    return steer_lane(steer, reversed ? link * w + w - 1 - logical : link * w + logical);
  endfunction

  // heavy rules sit in a class so that simulators call them rather than copy them into every caller
  class link_rules;

    // lanes that slot s can take with the given number of steering sources
    static function automatic logic [7:0] reachable_lanes(input int slot, input int sources);
      logic [7:0] lanes;
      int count;
      int candidate;
      lanes = 8'h0;
      lanes[slot] = 1'b1;
      lanes[7 - slot] = 1'b1;
      lanes[4 * (slot / 4) + 3 - slot % 4] = 1'b1;
      lanes[slot ^ 1] = 1'b1;
      for (int distance = 1; distance < 8; distance++) begin
        for (int side = 0; side < 2; side++) begin
          count = $countones(lanes);
          candidate = side == 0 ? slot - distance : slot + distance;
          if (count < sources && candidate >= 0 && candidate < 8)
            lanes[candidate] = 1'b1;
        end
      end
      return lanes;
    endfunction

    static function automatic logic steer_valid(input logic [23:0] steer, input int sources);
      logic [7:0] used;
      logic [7:0] reach;
      int lane;
      used = 8'h0;
      for (int position = 0; position < 8; position++) begin
        lane = steer_lane(steer, position);
        reach = link_rules::reachable_lanes(position, sources);
        if (used[lane] || !reach[lane])
          return 1'b0;
        used[lane] = 1'b1;
      end
      return 1'b1;
    endfunction

    static function automatic logic [23:0] steer_in_force(input logic [23:0] steer, input int sources);
      return link_rules::steer_valid(steer, sources) ? steer : STEER_IDENTITY;
    endfunction

    // every lane of the link's group within reach of its mirrored slot
    static function automatic logic reversible(input logic [1:0] bifurcation, input int link,
                                               input logic [23:0] steer, input int sources);
      logic [7:0] reach;
      int w;
      w = bifurcation_width(bifurcation);
      for (int i = 0; i < w; i++) begin
        reach = link_rules::reachable_lanes(link * w + w - 1 - i, sources);
        if (!reach[steer_lane(steer, link * w + i)])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // training outcome of link k against one partner, from the lanes it is wired to (present) and the
    // partner's own lane number on each of them
    static function automatic outcome_t expected_outcome(input logic [1:0] bifurcation, input int link,
                                                  input logic [3:0] target_width, input logic [23:0] steer,
                                                  input logic [7:0] present, input logic [23:0] partner_lane,
                                                  input int sources);
      outcome_t result;
      int w;
      int candidates;
      logic [7:0] in_set;
      int number [8];
      int width;
      logic normal_fits;
      logic reversed_fits;
      logic normal_order;
      logic opposite_order;
      logic reversed_order;
      logic can_reverse;
      result = '0;
      w = bifurcation_width(bifurcation);
      if (link >= 8 / w)
        return result;
      candidates = int'(target_width) < w ? int'(target_width) : w;
      in_set = 8'h0;
      for (int i = 0; i < w; i++) begin
        number[i] = int'(partner_lane[3*steer_lane(steer, link * w + i) +: 3]);
        in_set[i] = i < candidates && present[steer_lane(steer, link * w + i)];
      end
      can_reverse = link_rules::reversible(bifurcation, link, steer, sources);
      width = 0;
      normal_fits = 1'b0;
      reversed_fits = 1'b0;
      for (int size = 8; size >= 1; size = size / 2) begin
        logic normal_ok;
        logic reversed_ok;
        if (width == 0 && size <= candidates) begin
          normal_ok = 1'b1;
          reversed_ok = can_reverse;
          for (int j = 0; j < size; j++) begin
            normal_ok &= in_set[j];
            reversed_ok &= in_set[w - 1 - j];
          end
          if (normal_ok || reversed_ok) begin
            width = size;
            normal_fits = normal_ok;
            reversed_fits = reversed_ok;
          end
        end
      end
      if (width == 0)
        return result;
      normal_order = 1'b1;
      opposite_order = width == w && can_reverse;
      reversed_order = 1'b1;
      for (int j = 0; j < width; j++) begin
        normal_order &= number[j] == j;
        opposite_order &= number[j] == width - 1 - j;
        reversed_order &= number[w - 1 - j] == j;
      end
      result.width = 4'(width);
      if (normal_fits && normal_order) begin
        result.ok = 1'b1;
      end else if ((normal_fits && opposite_order) || (reversed_fits && reversed_order)) begin
        result.ok = 1'b1;
        result.reversed = 1'b1;
      end
      return result;
    endfunction

  endclass

  function automatic logic [2:0] expected_rate(input logic [2:0] target_rate, input logic [2:0] partner_rate);
    return target_rate < partner_rate ? target_rate : partner_rate;
  endfunction

endpackage

package brezice_pkg;

  // rate codes
  localparam logic [2:0] RATE_GEN1 = 3'd0;
  localparam logic [2:0] RATE_GEN2 = 3'd1;
  localparam logic [2:0] RATE_GEN3 = 3'd2;
  localparam logic [2:0] RATE_GEN4 = 3'd3;
  localparam logic [2:0] RATE_GEN5 = 3'd4;

  // ltssm state codes, as read in LINK_STS
  localparam logic [4:0] ST_DETECT_QUIET   = 5'd0;
  localparam logic [4:0] ST_DETECT_ACTIVE  = 5'd1;
  localparam logic [4:0] ST_POLL_ACTIVE    = 5'd2;
  localparam logic [4:0] ST_POLL_CONFIG    = 5'd3;
  localparam logic [4:0] ST_CFG_LW_START   = 5'd4;
  localparam logic [4:0] ST_CFG_LW_ACCEPT  = 5'd5;
  localparam logic [4:0] ST_CFG_LN_WAIT    = 5'd6;
  localparam logic [4:0] ST_CFG_COMPLETE   = 5'd7;
  localparam logic [4:0] ST_CFG_IDLE       = 5'd8;
  localparam logic [4:0] ST_L0             = 5'd9;
  localparam logic [4:0] ST_REC_RCVRLOCK   = 5'd10;
  localparam logic [4:0] ST_REC_RCVRCFG    = 5'd11;
  localparam logic [4:0] ST_REC_SPEED      = 5'd12;
  localparam logic [4:0] ST_REC_EQ         = 5'd13;
  localparam logic [4:0] ST_REC_IDLE       = 5'd14;
  localparam logic [4:0] ST_HOT_RESET      = 5'd15;
  localparam logic [4:0] ST_DISABLED       = 5'd16;

  // symbols
  localparam logic [7:0] SYM_COM       = 8'hBC;
  localparam logic [7:0] SYM_SKP       = 8'h1C;
  localparam logic [7:0] SYM_IDL       = 8'h7C;
  localparam logic [7:0] SYM_PAD       = 8'hF7;
  localparam logic [7:0] SYM_TS1_ID    = 8'h4A;
  localparam logic [7:0] SYM_TS2_ID    = 8'h45;
  localparam logic [7:0] SYM_TS1_G3    = 8'h1E;
  localparam logic [7:0] SYM_TS2_G3    = 8'h2D;
  localparam logic [7:0] SYM_SKP_G3    = 8'hAA;
  localparam logic [7:0] SYM_SKP_END   = 8'hE1;
  localparam logic [7:0] SYM_EIOS_G3   = 8'h66;
  localparam logic [7:0] SYM_SDS       = 8'hE1;
  localparam logic [7:0] SYM_SDS_BODY  = 8'h55;
  localparam logic [7:0] SYM_NFTS      = 8'hFF;

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_OS   = 2'b01;

  localparam logic [22:0] G3_POLY = 23'h210125;
  localparam logic [15:0] G12_POLY = 16'h0039;

  function automatic logic [22:0] g3_seed(input logic [2:0] lane);
    case (lane)
      3'd0: g3_seed = 23'h1DBFBC;
      3'd1: g3_seed = 23'h0607BB;
      3'd2: g3_seed = 23'h1EC760;
      3'd3: g3_seed = 23'h18C0DB;
      3'd4: g3_seed = 23'h010F12;
      3'd5: g3_seed = 23'h19CFC9;
      3'd6: g3_seed = 23'h0277CE;
      default: g3_seed = 23'h1BB807;
    endcase
  endfunction

  // what a link sends in one pclk cycle
  localparam logic [3:0] TXK_ELECIDLE = 4'd0;
  localparam logic [3:0] TXK_GAP      = 4'd1;
  localparam logic [3:0] TXK_TS1      = 4'd2;
  localparam logic [3:0] TXK_TS2      = 4'd3;
  localparam logic [3:0] TXK_EIEOS    = 4'd4;
  localparam logic [3:0] TXK_EIOS     = 4'd5;
  localparam logic [3:0] TXK_SDS      = 4'd6;
  localparam logic [3:0] TXK_SKP      = 4'd7;
  localparam logic [3:0] TXK_DATA     = 4'd8;

  // per-link transmit command, aligned with ll_tx_ready
  typedef struct packed {
    logic [3:0] kind;
    logic [2:0] word;        // word of the ordered set, 0..3 at Gen3+, 0..7 at Gen1/2
    logic       block_start; // Gen3+ data word that opens a block
    logic       eds;         // Gen3+ data word that ends the stream with EDS
    logic       gen3;        // 128b/130b framing
    logic       link_pad;    // send PAD in the link field
    logic       lane_pad;    // send PAD in the lane field
    logic [7:0] link_num;
    logic [7:0] rate_sym;
    logic [7:0] ctrl_sym;
    logic       lfsr_load;   // load the lane seed after this word
  } tx_cmd_t;

  // per-physical-lane control from the arbiter, registered once per lane
  typedef struct packed {
    logic       active;      // lane belongs to a trained or training link
    logic [1:0] link;        // link index
    logic [2:0] lane_num;    // logical lane number in the link
    logic [2:0] rate;
  } lane_ctrl_t;

  // per-physical-lane receive result, registered in lane_rx
  typedef struct packed {
    logic       held;        // last eight TS were equal
    logic       ts2;         // type of the held TS
    logic       link_pad;
    logic [7:0] link_num;
    logic       lane_pad;
    logic [7:0] lane_num;
    logic [7:0] rate_sym;
    logic [7:0] ctrl_sym;
    logic       idle;        // eight idle data words in a row
    logic       eios;        // EIOS seen since the lane last left electrical idle
    logic       elecidle;
    logic       detected;
  } lane_result_t;

  // gen3+ scrambler keystream of 32 bits from an LFSR state, for the seeds
  function automatic logic [31:0] g3_mask(input logic [22:0] state);
    logic [22:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      g3_mask[i] = lfsr[22];
      lfsr = {lfsr[21:0], 1'b0} ^ (lfsr[22] ? G3_POLY : 23'd0);
    end
  endfunction

  // The 32 mask bits of a word determine the LFSR state, so the scramblers keep only the
  // mask. The next word's mask follows from the keystream recurrence
  // k[n+23] = k[n] ^ k[n+2] ^ k[n+5] ^ k[n+8] ^ k[n+16] ^ k[n+21], flattened to one XOR per bit.
  function automatic logic [31:0] g3_mask_next(input logic [31:0] mask);
    logic [31:0] term [64];
    for (int n = 0; n < 32; n++) begin
      term[n] = 32'd1 << n;
    end
    for (int n = 32; n < 64; n++) begin
      term[n] = term[n-23] ^ term[n-21] ^ term[n-18] ^ term[n-15] ^ term[n-7] ^ term[n-2];
    end
    for (int j = 0; j < 32; j++) begin
      g3_mask_next[j] = ^(mask & term[32+j]);
    end
  endfunction

  // gen1/2 keystream from an LFSR state, for the COM reload
  function automatic logic [23:0] g12_keystream(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 24; i++) begin
      g12_keystream[i] = lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? G12_POLY : 16'd0);
    end
  endfunction

  localparam logic [23:0] G12_COM_STREAM = g12_keystream(16'hFFFF);

  // keystream bits 16 to 31 from bits 0 to 15, k[n+16] = k[n] ^ k[n+3] ^ k[n+4] ^ k[n+5]
  function automatic logic [15:0] g12_mask_next(input logic [15:0] window);
    logic [15:0] term [32];
    for (int n = 0; n < 16; n++) begin
      term[n] = 16'd1 << n;
    end
    for (int n = 16; n < 32; n++) begin
      term[n] = term[n-16] ^ term[n-13] ^ term[n-12] ^ term[n-11];
    end
    for (int j = 0; j < 16; j++) begin
      g12_mask_next[j] = ^(window & term[16+j]);
    end
  endfunction

  // gen1/2 scrambler: the masks of the two symbols of the next word, which determine the LFSR
  typedef struct packed {
    logic [7:0] mask1;
    logic [7:0] mask0;
  } g12_scrambler_t;

  function automatic g12_scrambler_t g12_reset();
    g12_reset = G12_COM_STREAM[15:0];
  endfunction

  // mask of symbol 1, chosen by symbol 0: COM reloads the LFSR, SKP leaves it alone
  function automatic logic [7:0] g12_mask1(input g12_scrambler_t scrambler,
                                            input logic com0, input logic skp0);
    if (com0)
      g12_mask1 = G12_COM_STREAM[7:0];
    else if (skp0)
      g12_mask1 = scrambler.mask0;
    else
      g12_mask1 = scrambler.mask1;
  endfunction

  // scrambler after a word of two symbols, each COM, SKP or other (an 8-bit advance)
  function automatic g12_scrambler_t g12_next(input g12_scrambler_t scrambler,
                                              input logic com0, input logic skp0,
                                              input logic com1, input logic skp1);
    logic [15:0] ahead;
    logic        other0;
    logic        other1;
    ahead = g12_mask_next(scrambler);
    other0 = !com0 && !skp0;
    other1 = !com1 && !skp1;
    if (com1 || (skp1 && com0))
      g12_next = G12_COM_STREAM[15:0];
    else if (other1 && com0)
      g12_next = G12_COM_STREAM[23:8];
    else if (skp1 && skp0)
      g12_next = scrambler;
    else if (other1 && other0)
      g12_next = ahead;
    else
      g12_next = {ahead[7:0], scrambler.mask1};
  endfunction

  // crossbar reach: slot s always takes lanes s, 7-s, s^3 and s^1, and each further
  // source adds the nearest remaining lane, the lower one first on a tie
  function automatic logic steer_reachable(input int slot, input int lane, input int sources);
    int rank;
    int distance;
    int other_distance;
    if (lane == slot || lane == (slot ^ 7) || lane == (slot ^ 3) || lane == (slot ^ 1))
      return 1'b1;
    rank = 4;
    distance = lane > slot ? lane - slot : slot - lane;
    for (int other = 0; other < 8; other++) begin
      other_distance = other > slot ? other - slot : slot - other;
      if (other == slot || other == (slot ^ 7) || other == (slot ^ 3) || other == (slot ^ 1))
        continue;
      if (other_distance < distance || (other_distance == distance && other < lane))
        rank++;
    end
    return rank < sources;
  endfunction

endpackage

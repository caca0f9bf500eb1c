module lane_tx
  import brezice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  tx_cmd_t     tx_cmd,
  input  logic [2:0]  lane_num,
  input  logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic [1:0]  tx_sync,
  input  logic        tx_valid,
  output logic [31:0] pipe_tx_data,
  output logic [1:0]  pipe_tx_sync,
  output logic        pipe_tx_valid,
  output logic        pipe_tx_elecidle
);

  localparam logic [31:0] EIEOS_WORD = 32'hFF00FF00;
  localparam logic [31:0] SDS_WORD   = {{3{SYM_SDS_BODY}}, SYM_SDS};
  localparam logic [31:0] EDS_WORD   = 32'h0090801F;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // word of the ordered set or data
  logic        ts2;
  logic [7:0]  id_symbol;
  logic [7:0]  link_symbol;
  logic [7:0]  lane_symbol;
  logic        send;
  logic [31:0] word;
  logic [1:0]  k;
  logic        accept;

  assign ts2 = tx_cmd.kind == TXK_TS2;
  assign id_symbol = ts2 ? SYM_TS2_ID : SYM_TS1_ID;
  assign link_symbol = tx_cmd.link_pad ? SYM_PAD : tx_cmd.link_num;
  assign lane_symbol = tx_cmd.lane_pad ? SYM_PAD : {5'd0, lane_num};
  assign accept = tx_ready && tx_valid;

  always_comb begin
    send = 1'b1;
    word = 32'd0;
    k = 2'b00;
    if (tx_cmd.gen3) begin
      k = tx_cmd.word == 3'd0 ? SYNC_OS : 2'b00;
      case (tx_cmd.kind)
        TXK_TS1, TXK_TS2: begin
          if (tx_cmd.word == 3'd0)
            word = {SYM_NFTS, lane_symbol, link_symbol, ts2 ? SYM_TS2_G3 : SYM_TS1_G3};
          else if (tx_cmd.word == 3'd1)
            word = {id_symbol, id_symbol, tx_cmd.ctrl_sym, tx_cmd.rate_sym};
          else
            word = {4{id_symbol}};
        end
        TXK_SKP: begin
          word = tx_cmd.word == 3'd3 ? {24'd0, SYM_SKP_END} : {4{SYM_SKP_G3}};
        end
        TXK_EIOS: begin
          word = {4{SYM_EIOS_G3}};
        end
        TXK_EIEOS: begin
          word = EIEOS_WORD;
        end
        TXK_SDS: begin
          word = tx_cmd.word == 3'd0 ? SDS_WORD : {4{SYM_SDS_BODY}};
        end
        TXK_DATA: begin
          if (tx_cmd.eds)
            word = EDS_WORD;
          else
            word = accept ? tx_data : 32'd0;
          k = tx_cmd.block_start ? SYNC_DATA : 2'b00;
        end
        default: begin
          send = 1'b0;
        end
      endcase
    end else begin
      case (tx_cmd.kind)
        TXK_TS1, TXK_TS2: begin
          if (tx_cmd.word == 3'd0) begin
            word[15:0] = {link_symbol, SYM_COM};
            k = {tx_cmd.link_pad, 1'b1};
          end else if (tx_cmd.word == 3'd1) begin
            word[15:0] = {SYM_NFTS, lane_symbol};
            k = {1'b0, tx_cmd.lane_pad};
          end else if (tx_cmd.word == 3'd2) begin
            word[15:0] = {tx_cmd.ctrl_sym, tx_cmd.rate_sym};
          end else begin
            word[15:0] = {id_symbol, id_symbol};
          end
        end
        TXK_SKP: begin
          word[15:0] = {SYM_SKP, tx_cmd.word == 3'd0 ? SYM_COM : SYM_SKP};
          k = 2'b11;
        end
        TXK_EIOS: begin
          word[15:0] = {SYM_IDL, tx_cmd.word == 3'd0 ? SYM_COM : SYM_IDL};
          k = 2'b11;
        end
        TXK_DATA: begin
          word[15:0] = accept ? tx_data[15:0] : 16'd0;
          k = accept ? tx_sync : 2'b00;
        end
        default: begin
          send = 1'b0;
        end
      endcase
    end
  end

  // t3: formed word
  logic        t3_clk;
  logic        t3_valid;
  logic        t3_elecidle;
  logic        t3_load;
  logic [2:0]  t3_lane_num;
  logic [31:0] t3_data;
  logic [1:0]  t3_sync;
  logic        t3_gen3;
  logic        t3_scramble;
  logic        t3_scramble0;
  logic        t3_scramble1;
  logic        t3_com0;
  logic        t3_skp0;
  logic        t3_com1;
  logic        t3_skp1;
  logic        data_word;

  assign data_word = tx_cmd.kind == TXK_DATA;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      t3_valid <= 1'b0;
      t3_elecidle <= 1'b1;
      t3_load <= 1'b0;
    end else begin
      t3_valid <= send;
      t3_elecidle <= tx_cmd.kind == TXK_ELECIDLE;
      t3_load <= tx_cmd.gen3 && tx_cmd.lfsr_load;
    end
  end

  always_ff @(posedge clk) begin
    t3_lane_num <= lane_num;
  end

  clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  // TS symbols go out unscrambled at gen1/2, K symbols always do
  always_ff @(posedge t3_clk) begin
    t3_data <= word;
    t3_sync <= k;
    t3_gen3 <= tx_cmd.gen3;
    t3_scramble <= tx_cmd.gen3 && data_word;
    t3_scramble0 <= !tx_cmd.gen3 && data_word && !k[0];
    t3_scramble1 <= !tx_cmd.gen3 && data_word && !k[1];
    t3_com0 <= k[0] && word[7:0] == SYM_COM;
    t3_skp0 <= k[0] && word[7:0] == SYM_SKP;
    t3_com1 <= k[1] && word[15:8] == SYM_COM;
    t3_skp1 <= k[1] && word[15:8] == SYM_SKP;
  end

  // gen3+ scrambler
  logic        g3_clk;
  logic [31:0] g3_mask_q;

  clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (rst_q || t3_load || (t3_valid && t3_scramble)),
    .test_enable (scan_en),
    .gated_clk   (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    if (rst_q || t3_load) begin
      g3_mask_q <= g3_mask(g3_seed(t3_lane_num));
    end else begin
      g3_mask_q <= g3_mask_next(g3_mask_q);
    end
  end

  // gen1/2 scrambler
  logic           g12_clk;
  g12_scrambler_t g12_q;

  clock_gate u_g12_gate (
    .clk         (clk),
    .enable      (rst_q || (t3_valid && !t3_gen3)),
    .test_enable (scan_en),
    .gated_clk   (g12_clk)
  );

  always_ff @(posedge g12_clk) begin
    if (rst_q)
      g12_q <= g12_reset();
    else
      g12_q <= g12_next(g12_q, t3_com0, t3_skp0, t3_com1, t3_skp1);
  end

  // t4: pipe output register
  logic        t4_clk;
  logic [31:0] t3_mask;

  always_comb begin
    t3_mask = t3_scramble ? g3_mask_q : 32'd0;
    if (t3_scramble1)
      t3_mask[15:8] = g12_mask1(g12_q, t3_com0, t3_skp0);
    if (t3_scramble0)
      t3_mask[7:0] = g12_q.mask0;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pipe_tx_valid <= 1'b0;
      pipe_tx_elecidle <= 1'b1;
    end else begin
      pipe_tx_valid <= t3_valid;
      pipe_tx_elecidle <= t3_elecidle;
    end
  end

  clock_gate u_t4_gate (
    .clk         (clk),
    .enable      (t3_valid),
    .test_enable (scan_en),
    .gated_clk   (t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    pipe_tx_data <= t3_data ^ t3_mask;
    pipe_tx_sync <= t3_sync;
  end

endmodule

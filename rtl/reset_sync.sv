module reset_sync (
  input  logic pclk,
  input  logic hclk,
  input  logic prst_n,
  input  logic hresetn,
  output logic p_rst_n,
  output logic h_rst_p_n,
  output logic p_rst_echo_n,
  output logic h_rst,
  output logic p_rst_h,
  output logic h_rx_rst,
  output logic h_src_clr,
  output logic h_hold
);

  logic p_rst_h_n;
  logic h_rst_echo_n;

  // pclk side
  sync_cell #(.STAGES(3)) u_prst_sync (
    .clk (pclk),
    .d   (prst_n),
    .q   (p_rst_n)
  );

  sync_cell #(.STAGES(2)) u_hrst_sync (
    .clk (pclk),
    .d   (hresetn),
    .q   (h_rst_p_n)
  );

  sync_cell #(.STAGES(2)) u_prst_echo_sync (
    .clk (pclk),
    .d   (p_rst_h_n),
    .q   (p_rst_echo_n)
  );

  // hclk side
  sync_cell #(.STAGES(2)) u_prst_h_sync (
    .clk (hclk),
    .d   (p_rst_n),
    .q   (p_rst_h_n)
  );

  sync_cell #(.STAGES(2)) u_hrst_echo_sync (
    .clk (hclk),
    .d   (h_rst_p_n),
    .q   (h_rst_echo_n)
  );

  // combined hclk resets
  // crossing sources clear only once their reset has come back from pclk, so the receiver is already held.
  // receivers stay held one cycle past p_rst_h to cover the slices' registered source clear on pclk.
  always_ff @(posedge hclk) begin
    h_rst <= !hresetn;
    p_rst_h <= !p_rst_h_n;
    h_rx_rst <= !hresetn || !p_rst_h_n || p_rst_h;
    h_src_clr <= !hresetn && !h_rst_echo_n;
    h_hold <= !hresetn || !h_rst_echo_n || !p_rst_h_n || p_rst_h;
  end

endmodule

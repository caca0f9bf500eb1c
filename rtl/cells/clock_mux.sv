module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic out_clk
);

  logic functional_mode;

  // the kit has no mux cell, and test_mode changes only while both clocks are stopped
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (functional_clk),
    .B2 (functional_mode),
    .Y  (out_clk)
  );

endmodule

module irq_combine (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic [7:0] tile_pending,
  output logic [7:0] irq_status,
  output logic       irq
);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 8'h00;
      irq <= 1'b0;
    end else begin
      irq_status <= tile_pending;
      irq <= |tile_pending;
    end
  end

endmodule

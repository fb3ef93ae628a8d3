module mcr_axi_bridge_phase (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic clk,
  output logic aligned
);

  logic toggle;
  logic sample;
  logic sample_last;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  always_ff @(posedge clk) begin
    sample <= toggle;
    sample_last <= sample;
  end

  // high in the clk cycle that ends on an axi_clk edge
  assign aligned = sample != sample_last;

endmodule

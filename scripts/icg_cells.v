// The kit's Liberty gives the clock gates a state table that the Liberty reader
// skips, so the netlist simulations take this model of them.

module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latched;

  // latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

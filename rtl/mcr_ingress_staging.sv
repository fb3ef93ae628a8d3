module mcr_ingress_staging (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic [511:0] read_data
);

  // one macro per 64-bit word, address {slot, beat}
  for (genvar word = 0; word < 8; word++) begin : g_word
    mcr_rf_64x64 u_rf (
      .clk  (clk),
      .write(write),
      .waddr(write_addr),
      .wdata(write_data[64 * word +: 64]),
      .read (read),
      .raddr(read_addr),
      .rdata(read_data[64 * word +: 64])
    );
  end

endmodule

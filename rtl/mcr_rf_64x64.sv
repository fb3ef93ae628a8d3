module mcr_rf_64x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (write),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (raddr),
    .rdata_out(macro_rdata)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule

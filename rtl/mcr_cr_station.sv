module mcr_cr_station
  import mcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [BLOCKS-1:0] cr_return_in,
  output logic [BLOCKS-1:0] cr_return_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_return_out <= '0;
    end else begin
      cr_return_out <= cr_return_in;
    end
  end

  // c1 follows the block credit register by exactly one edge
  assert property (@(posedge clk) rst_n |=> cr_return_out == $past(cr_return_in));
  assert property (@(posedge clk) !rst_n |=> cr_return_out == '0);

endmodule

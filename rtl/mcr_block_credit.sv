module mcr_block_credit (
  input  logic       clk,
  input  logic       reset,
  input  logic       release_last,
  input  logic       release_zero,
  output logic       cr_return,
  output logic [6:0] credits_owed
);

  logic send;

  // a last-copy return and a zero-copy return can meet, so credits wait in a count and leave one a cycle
  assign send = release_last || release_zero || (credits_owed != 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= '0;
      cr_return <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 7'(release_last) + 7'(release_zero) - 7'(send);
      cr_return <= send;
    end
  end


endmodule

module mcr_reset_pipeline #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic [STAGES-1:0] stage;

  // the first stage sits at the reset pin
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = stage[STAGES-1];
  assign rst_n_early = stage[STAGES-2];

endmodule

module mcr_pb_stage
  import mcr_pkg::*;
(
  input  logic             clk,
  input  logic [BUS_W-1:0] data_in,
  output logic [BUS_W-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

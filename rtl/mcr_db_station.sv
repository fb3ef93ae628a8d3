module mcr_db_station
  import mcr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       db_valid_in,
  input  logic [1:0]                 db_beat_in,
  input  logic [BUS_W-1:0]           db_data_in,
  input  logic [BLOCKS-1:0]          db_enable_in,
  input  logic [BLOCKS*SUBSET_W-1:0] db_subset_in,

  output logic                       db_valid_out,
  output logic [1:0]                 db_beat_out,
  output logic [BUS_W-1:0]           db_data_out,
  output logic [BLOCKS-1:0]          db_enable_out,
  output logic [BLOCKS*SUBSET_W-1:0] db_subset_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid_out <= 1'b0;
    end else begin
      db_valid_out <= db_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    db_beat_out <= db_beat_in;
    db_data_out <= db_data_in;
    db_enable_out <= db_enable_in;
    db_subset_out <= db_subset_in;
  end

  // e1 follows the ingress output register by exactly one edge
  assert property (@(posedge clk) rst_n |=> db_valid_out == $past(db_valid_in));
  assert property (@(posedge clk) !rst_n |=> !db_valid_out);
  assert property (@(posedge clk) rst_n && db_valid_in |=>
                   db_beat_out == $past(db_beat_in) &&
                   db_data_out == $past(db_data_in) &&
                   db_enable_out == $past(db_enable_in) &&
                   db_subset_out == $past(db_subset_in));

endmodule

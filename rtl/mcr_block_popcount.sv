module mcr_block_popcount #(
  parameter int WIDTH = 32,
  parameter int LEVELS = 5,
  parameter int COUNT_W = 6
) (
  input  logic [WIDTH-1:0]   vector,
  output logic [COUNT_W-1:0] count
);

  logic [COUNT_W-1:0] partial [LEVELS+1][WIDTH];

  // balanced adder tree
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        partial[level][i] = '0;
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      partial[0][i] = COUNT_W'(vector[i]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (WIDTH >> level); i++) begin
        partial[level][i] = partial[level-1][2*i] + partial[level-1][2*i+1];
      end
    end
  end

  assign count = partial[LEVELS][0];

endmodule

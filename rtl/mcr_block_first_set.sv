module mcr_block_first_set #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   vector,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0] covered;
  logic [WIDTH-1:0] lowest;

  // prefix or in log2 steps, to keep the depth at about a dozen gates
  always_comb begin
    covered = vector;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      covered = covered | (covered << step);
    end
  end

  assign lowest = vector & ~(covered << 1);

  // one-hot to binary
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (lowest[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule

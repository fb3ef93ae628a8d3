module mcr_secded_enc #(
  parameter int DATA_W = 64,
  parameter int CODE_W = DATA_W + mcr_pkg::secded_hamming_bits(DATA_W) + 1
) (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  localparam int P = mcr_pkg::secded_hamming_bits(DATA_W);

  logic [P-1:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      for (int j = 0; j < P; j++) begin
        if (((mcr_pkg::secded_data_pos(i) >> j) & 1) == 1) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
  end

  // layout: overall parity, hamming check bits, data in the low bits
  assign code = {^{check, data}, check, data};

endmodule

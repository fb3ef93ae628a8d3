module mcr_secded_dec #(
  parameter int DATA_W = 64,
  parameter int CODE_W = DATA_W + mcr_pkg::secded_hamming_bits(DATA_W) + 1
) (
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data,
  output logic              corrected,
  output logic              uncorrectable
);

  localparam int P = mcr_pkg::secded_hamming_bits(DATA_W);

  logic [DATA_W-1:0] stored_data;
  logic [P-1:0]      stored_check;
  logic [P-1:0]      syndrome;
  logic              parity_error;
  logic              syndrome_zero;
  logic              syndrome_single;
  logic              syndrome_hits_data;

  assign stored_data = code[DATA_W-1:0];
  assign stored_check = code[DATA_W+P-1:DATA_W];
  assign parity_error = ^code;

  always_comb begin
    syndrome = stored_check;
    for (int i = 0; i < DATA_W; i++) begin
      for (int j = 0; j < P; j++) begin
        if (((mcr_pkg::secded_data_pos(i) >> j) & 1) == 1) begin
          syndrome[j] = syndrome[j] ^ stored_data[i];
        end
      end
    end
  end

  assign syndrome_zero = (syndrome == '0);
  assign syndrome_single = ((syndrome & (syndrome - 1'b1)) == '0);

  // correction of one data bit
  always_comb begin
    data = stored_data;
    syndrome_hits_data = 1'b0;
    for (int i = 0; i < DATA_W; i++) begin
      if (syndrome == P'(mcr_pkg::secded_data_pos(i))) begin
        syndrome_hits_data = 1'b1;
        data[i] = stored_data[i] ^ parity_error;
      end
    end
  end

  // a single error flips the overall parity; a syndrome that names no bit is a multiple error
  assign corrected = parity_error & (syndrome_single | syndrome_hits_data);
  assign uncorrectable = (~parity_error & ~syndrome_zero) | (parity_error & ~syndrome_single & ~syndrome_hits_data);

endmodule

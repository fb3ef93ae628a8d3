module mcr_block_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_valid,
  input  logic [1:0]   read_beat,
  input  logic [4:0]   read_link,
  input  logic         read_bank,
  input  logic [575:0] bank0_rdata,
  input  logic [575:0] bank1_rdata,
  output logic [511:0] egr_data,
  output logic [4:0]   egr_link,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic         egr_valid,
  output logic         copy_sent,
  output logic [3:0]   data_corrected,
  output logic         data_error
);

  logic         sampled_valid;
  logic [1:0]   sampled_beat;
  logic [4:0]   sampled_link;
  logic         sampled_bank;
  logic         ready_valid;
  logic [1:0]   ready_beat;
  logic [4:0]   ready_link;
  logic         ready_bank;
  logic         muxed_valid;
  logic [1:0]   muxed_beat;
  logic [4:0]   muxed_link;
  logic [575:0] muxed_code;
  logic [511:0] decoded_data;
  logic [7:0]   decoded_corrected;
  logic [7:0]   decoded_uncorrectable;
  logic         checked_valid;
  logic [1:0]   checked_beat;
  logic [4:0]   checked_link;
  logic [511:0] checked_data;
  logic [7:0]   checked_corrected;
  logic         checked_uncorrectable;
  logic         cell_bad;
  logic         beat_bad;
  logic [3:0]   corrected_count;

  // beat tags alongside the macros and their output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sampled_valid <= 1'b0;
      ready_valid <= 1'b0;
      muxed_valid <= 1'b0;
      checked_valid <= 1'b0;
    end else begin
      sampled_valid <= read_valid;
      ready_valid <= sampled_valid;
      muxed_valid <= ready_valid;
      checked_valid <= muxed_valid;
    end
  end

  always_ff @(posedge clk) begin
    sampled_beat <= read_beat;
    sampled_link <= read_link;
    sampled_bank <= read_bank;
    ready_beat <= sampled_beat;
    ready_link <= sampled_link;
    ready_bank <= sampled_bank;
    muxed_beat <= ready_beat;
    muxed_link <= ready_link;
    checked_beat <= muxed_beat;
    checked_link <= muxed_link;
  end

  // bank mux register
  always_ff @(posedge clk) begin
    if (ready_valid) begin
      muxed_code <= ready_bank ? bank1_rdata : bank0_rdata;
    end
  end

  // correction register, eight 72-bit words
  for (genvar word = 0; word < 8; word++) begin : gen_word
    mcr_secded_dec #(
      .DATA_W(64)
    ) u_decoder (
      .code         (muxed_code[72*word +: 72]),
      .data         (decoded_data[64*word +: 64]),
      .corrected    (decoded_corrected[word]),
      .uncorrectable(decoded_uncorrectable[word])
    );
  end

  always_ff @(posedge clk) begin
    if (muxed_valid) begin
      checked_data <= decoded_data;
      checked_corrected <= decoded_corrected;
      checked_uncorrectable <= |decoded_uncorrectable;
    end
  end

  // egress output register, with the bad-cell mark on beat 3
  assign beat_bad = checked_uncorrectable || (cell_bad && (checked_beat != 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid <= 1'b0;
      egr_link <= '0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      cell_bad <= 1'b0;
    end else begin
      egr_valid <= checked_valid;
      egr_sop <= checked_valid && ((checked_beat == 2'd0) || ((checked_beat == 2'd3) && beat_bad));
      egr_eop <= checked_valid && (checked_beat == 2'd3);
      if (checked_valid) begin
        egr_link <= checked_link;
        cell_bad <= beat_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checked_valid) begin
      egr_data <= checked_data;
    end
  end

  // counter increments
  mcr_block_popcount #(
    .WIDTH  (8),
    .LEVELS (3),
    .COUNT_W(4)
  ) u_corrected_count (
    .vector(checked_corrected),
    .count (corrected_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_sent <= 1'b0;
      data_error <= 1'b0;
      data_corrected <= '0;
    end else begin
      copy_sent <= checked_valid && (checked_beat == 2'd3);
      data_error <= checked_valid && (checked_beat == 2'd3) && beat_bad;
      data_corrected <= checked_valid ? corrected_count : 4'd0;
    end
  end

endmodule

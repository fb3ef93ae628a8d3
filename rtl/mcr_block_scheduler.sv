module mcr_block_scheduler (
  input  logic             clk,
  input  logic             reset,
  input  logic [31:0]      link_ready,
  input  logic [31:0]      occupied,
  input  logic [31:0][5:0] head_handle,
  output logic             pop,
  output logic [4:0]       pop_link,
  output logic             read_valid,
  output logic [1:0]       read_beat,
  output logic [5:0]       read_handle,
  output logic [4:0]       read_link
);

  logic [31:0] ready;
  logic [31:0] eligible;
  logic [31:1] above_last;
  logic [31:0] masked;
  logic [4:0]  masked_index;
  logic        masked_found;
  logic [4:0]  any_index;
  logic        any_found;
  logic        arbitrate;
  logic        pick_valid;
  logic [4:0]  pick_link;

  // link ready registered at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      eligible <= '0;
    end else begin
      ready <= link_ready;
      eligible <= occupied & ready;
    end
  end

  // round robin, links above the last grant first
  assign masked = eligible & {above_last, 1'b0};
  assign masked_found = |masked;
  assign any_found = |eligible;

  mcr_block_first_set #(
    .WIDTH  (32),
    .INDEX_W(5)
  ) u_first_masked (
    .vector(masked),
    .index (masked_index)
  );

  mcr_block_first_set #(
    .WIDTH  (32),
    .INDEX_W(5)
  ) u_first_any (
    .vector(eligible),
    .index (any_index)
  );

  // pick while the reader is idle or on beat 2 or 3, so copies follow back to back.
  // a pick pops its queue one cycle later and eligibility is registered, so picks stay four cycles apart.
  assign arbitrate = !pick_valid && (!read_valid || read_beat[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_link <= '0;
      above_last <= '0;
    end else begin
      pick_valid <= arbitrate && any_found;
      if (arbitrate) begin
        pick_link <= masked_found ? masked_index : any_index;
      end
      if (pick_valid) begin
        for (int link = 1; link < 32; link++) begin
          above_last[link] <= (5'(link) > pick_link);
        end
      end
    end
  end

  assign pop = pick_valid;
  assign pop_link = pick_link;

  // buffer read register, one beat a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_beat <= '0;
    end else if (pick_valid) begin
      read_valid <= 1'b1;
      read_beat <= 2'd0;
    end else if (read_valid && (read_beat == 2'd3)) begin
      read_valid <= 1'b0;
    end else if (read_valid) begin
      read_beat <= read_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_handle <= head_handle[pick_link];
      read_link <= pick_link;
    end
  end

endmodule

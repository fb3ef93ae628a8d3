module mcr_block_subset (
  input  logic        clk,
  input  logic        reset,
  input  logic        lookup,
  input  logic [7:0]  lookup_index,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_wdata,
  input  logic [7:0]  table_inject,
  output logic        table_ack,
  output logic        table_err,
  output logic [31:0] table_rdata,
  output logic [31:0] cell_mask,
  output logic        subset_error,
  output logic        subset_corrected
);

  logic        pending;
  logic        pending_write;
  logic [7:0]  pending_index;
  logic [38:0] pending_code;
  logic [38:0] encoded;
  logic        table_issue;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic        lookup_sampled;
  logic        lookup_ready;
  logic        read_sampled;
  logic        read_ready;
  logic        write_done;
  logic [31:0] decoded_mask;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  // configuration access, encoded when it is taken
  mcr_secded_enc #(
    .DATA_W(32)
  ) u_encoder (
    .data(table_wdata),
    .code(encoded)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (table_request) begin
      pending <= 1'b1;
    end else if (table_issue) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      pending_write <= table_write;
      pending_index <= table_index;
      pending_code <= encoded ^ {31'd0, table_inject};
    end
  end

  // lookups first, a table access takes the next free cycle
  assign table_issue = pending && !lookup;
  assign ram_enable = lookup || pending;
  assign ram_write = table_issue && pending_write;
  assign ram_addr = lookup ? lookup_index : pending_index;

  mcr_ram_256x64 u_subset_table (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata ({25'd0, pending_code}),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sampled <= 1'b0;
      lookup_ready <= 1'b0;
      read_sampled <= 1'b0;
      read_ready <= 1'b0;
      write_done <= 1'b0;
    end else begin
      lookup_sampled <= lookup;
      lookup_ready <= lookup_sampled;
      read_sampled <= table_issue && !pending_write;
      read_ready <= read_sampled;
      write_done <= ram_write;
    end
  end

  // correction of the registered entry
  mcr_secded_dec #(
    .DATA_W(32)
  ) u_decoder (
    .code         (ram_rdata[38:0]),
    .data         (decoded_mask),
    .corrected    (decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  // an uncorrectable entry queues no copy
  always_ff @(posedge clk) begin
    if (lookup_ready) begin
      cell_mask <= decoded_uncorrectable ? 32'd0 : decoded_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      subset_error <= 1'b0;
      subset_corrected <= 1'b0;
      table_ack <= 1'b0;
      table_err <= 1'b0;
      table_rdata <= '0;
    end else begin
      subset_error <= lookup_ready && decoded_uncorrectable;
      subset_corrected <= lookup_ready && decoded_corrected;
      table_ack <= read_ready || write_done;
      table_err <= read_ready && decoded_uncorrectable;
      // the decoder leaves an uncorrectable word raw
      if (read_ready) begin
        table_rdata <= decoded_mask;
      end else begin
        table_rdata <= '0;
      end
    end
  end

endmodule

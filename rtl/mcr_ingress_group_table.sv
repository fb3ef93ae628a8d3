module mcr_ingress_group_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_request,
  input  logic [9:0]  lookup_group,
  input  logic [3:0]  lookup_slot,
  input  logic        cell_cancel,
  input  logic [3:0]  cancel_slot,
  output logic        result_valid,
  output logic [3:0]  result_slot,
  output logic [35:0] result_entry,
  output logic        result_error,
  output logic        result_corrected,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_group,
  input  logic [42:0] access_code,
  output logic        access_done,
  output logic [35:0] access_entry,
  output logic [35:0] access_raw,
  output logic        access_error,
  output logic        table_commit
);

  logic        lookup_valid;
  logic [9:0]  lookup_group_held;
  logic [3:0]  lookup_slot_held;
  logic        lookup_kill;

  logic        access_pending;
  logic        access_write_held;
  logic [9:0]  access_group_held;
  logic [42:0] access_code_held;
  logic [1:0]  access_wait;
  logic        access_clk;

  logic        steal;
  logic        grant_lookup;
  logic        grant_access;
  logic [1:0]  grant_macro;
  logic [7:0]  table_addr;
  logic [3:0]  table_enable;
  logic        table_write;
  logic [3:0][63:0] table_rdata;

  logic        read_lookup;
  logic        read_access;
  logic        read_write;
  logic [3:0]  read_select;
  logic [3:0]  read_slot;
  logic        data_lookup;
  logic        data_access;
  logic        data_write;
  logic [3:0]  data_select;
  logic [3:0]  data_slot;

  logic [42:0] stored_code;
  logic [35:0] decoded_entry;
  logic        decoded_corrected;
  logic        decoded_error;

  // lookup request register
  // a new request replaces a held one. both are then for the slot at the ring's
  // tail, because the held one waited only for the single cycle that an access took.
  assign lookup_kill = cell_cancel & (lookup_slot_held == cancel_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (lookup_request) begin
      lookup_valid <= 1'b1;
    end else if (grant_lookup || lookup_kill) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_request) begin
      lookup_group_held <= lookup_group;
      lookup_slot_held <= lookup_slot;
    end
  end

  // configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (access_request) begin
      access_pending <= 1'b1;
    end else if (grant_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_wait <= 2'd0;
    end else if (!access_pending || grant_access) begin
      access_wait <= 2'd0;
    end else if (access_wait != 2'd3) begin
      access_wait <= access_wait + 2'd1;
    end
  end

  mcr_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (access_request),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_held <= access_write;
    access_group_held <= access_group;
    access_code_held <= access_code;
  end

  // arbitration
  // lookups go first. an access that has waited three cycles takes the next
  // one, so that a stream of start beats cannot hold it off.
  assign steal = access_pending & (access_wait == 2'd3);
  assign grant_lookup = lookup_valid & ~steal;
  assign grant_access = access_pending & ~grant_lookup;
  assign grant_macro = grant_lookup ? lookup_group_held[9:8] : access_group_held[9:8];
  assign table_addr = grant_lookup ? lookup_group_held[7:0] : access_group_held[7:0];
  assign table_write = grant_access & access_write_held;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    assign table_enable[macro] = (grant_lookup | grant_access) & (grant_macro == 2'(macro));

    mcr_ram_256x64 u_ram (
      .clk   (clk),
      .enable(table_enable[macro]),
      .write (table_write),
      .addr  (table_addr),
      .wdata ({21'd0, access_code_held}),
      .rdata (table_rdata[macro])
    );
  end

  // read pipeline, aligned with the macro and its output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_access <= 1'b0;
      read_write <= 1'b0;
      data_lookup <= 1'b0;
      data_access <= 1'b0;
      data_write <= 1'b0;
    end else begin
      read_lookup <= grant_lookup & ~lookup_kill;
      read_access <= grant_access & ~access_write_held;
      read_write <= table_write;
      data_lookup <= read_lookup & ~(cell_cancel & (read_slot == cancel_slot));
      data_access <= read_access;
      data_write <= read_write;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= table_enable;
    read_slot <= lookup_slot_held;
    data_select <= read_select;
    data_slot <= read_slot;
  end

  // entry check, registered ahead of the queue and the configuration response
  always_comb begin
    stored_code = 43'd0;
    for (int macro = 0; macro < 4; macro++) begin
      stored_code = stored_code | (table_rdata[macro][42:0] & {43{data_select[macro]}});
    end
  end

  mcr_secded_dec #(
    .DATA_W(36)
  ) u_decode (
    .code         (stored_code),
    .data         (decoded_entry),
    .corrected    (decoded_corrected),
    .uncorrectable(decoded_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      result_valid <= data_lookup & ~(cell_cancel & (data_slot == cancel_slot));
      access_done <= data_access | data_write;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= data_slot;
    result_entry <= decoded_entry;
    result_error <= decoded_error;
    result_corrected <= decoded_corrected;
    access_raw <= stored_code[35:0];
  end

  // the drain status takes the commit one cycle after the write
  assign table_commit = read_write;

  assign access_entry = result_entry;
  assign access_error = result_error;

endmodule

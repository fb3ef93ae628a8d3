module mcr_ingress_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cell_issue,
  input  logic [3:0]   head_slot,
  input  logic [3:0]   head_bitmap,
  input  logic [31:0]  head_subset,
  input  logic [9:0]   data_inject,
  output logic         issue_allowed,
  output logic         engine_reading,
  output logic         stage_read,
  output logic [5:0]   stage_read_addr,
  input  logic [511:0] stage_read_data,
  output logic         db_valid,
  output logic [1:0]   db_beat,
  output logic [575:0] db_data,
  output logic [3:0]   db_enable,
  output logic [31:0]  db_subset
);

  logic         cell_clk;
  logic         read_active;
  logic [1:0]   read_beat;
  logic [3:0]   cell_slot;
  logic [3:0]   cell_bitmap;
  logic [31:0]  cell_subset;
  logic [9:0]   cell_inject;

  logic         macro_valid;
  logic [1:0]   macro_beat;
  logic [7:0]   macro_inject;
  logic         data_valid;
  logic [1:0]   data_beat;
  logic [7:0]   data_inject_mask;

  logic [575:0] encoded;
  logic         bus_clk;

  // staging read, one beat a cycle
  // the next cell may issue in the cycle that reads beat 3, so cells follow
  // each other on the bus without a gap. issue_allowed tells that ahead, as a
  // register of its own for the issue loop.
  assign engine_reading = read_active;
  assign stage_read = read_active;
  assign stage_read_addr = {cell_slot, read_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beat <= 2'd0;
    end else if (cell_issue) begin
      read_active <= 1'b1;
      read_beat <= 2'd0;
    end else if (read_active) begin
      read_active <= read_beat != 2'd3;
      read_beat <= read_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_allowed <= 1'b1;
    end else begin
      issue_allowed <= ~cell_issue & (~read_active | read_beat[1]);
    end
  end

  // issued cell
  mcr_clock_gate u_cell_gate (
    .clk      (clk),
    .enable   (cell_issue),
    .scan_en  (scan_en),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_slot <= head_slot;
    cell_bitmap <= head_bitmap;
    cell_subset <= head_subset;
    cell_inject <= data_inject;
  end

  // beat control beside the macro and its output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= read_active;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_beat <= read_beat;
    macro_inject <= (read_beat == cell_inject[9:8]) ? cell_inject[7:0] : 8'd0;
    data_beat <= macro_beat;
    data_inject_mask <= macro_inject;
  end

  // sec-ded per 64-bit word
  for (genvar word = 0; word < 8; word++) begin : g_word
    mcr_secded_enc #(
      .DATA_W(64)
    ) u_encode (
      .data(stage_read_data[64 * word +: 64]),
      .code(encoded[72 * word +: 72])
    );
  end

  // output register (e0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid <= 1'b0;
      db_beat <= 2'd0;
      db_enable <= 4'd0;
      db_subset <= 32'd0;
    end else begin
      db_valid <= data_valid;
      db_beat <= data_beat;
      if (!data_valid) begin
        db_enable <= 4'd0;
      end else if (data_beat == 2'd0) begin
        db_enable <= cell_bitmap;
        db_subset <= cell_subset;
      end
    end
  end

  mcr_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (data_valid),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    db_data <= encoded ^ {568'd0, data_inject_mask};
  end

endmodule

module mcr_block_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       push,
  input  logic [5:0] push_handle,
  input  logic       pop,
  output logic       full,
  output logic       occupied,
  output logic [5:0] head_handle
);

  localparam int DEPTH = mcr_pkg::QUEUE_DEPTH;

  logic [5:0]       head;
  logic [5:0]       tail;
  logic [5:0]       count;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [5:0]       entry [DEPTH];
  logic [5:0]       head_entry;

  assign full = (count == 6'(DEPTH));
  assign occupied = (count != 6'd0);

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == 6'(DEPTH - 1)) ? 6'd0 : tail + 6'd1;
      end
      if (pop) begin
        head <= (head == 6'(DEPTH - 1)) ? 6'd0 : head + 6'd1;
      end
      if (push && !pop) begin
        count <= count + 6'd1;
      end else if (pop && !push) begin
        count <= count - 6'd1;
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    assign entry_write[e] = push && (tail == 6'(e));

    mcr_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [5:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= push_handle;
    end

    assign entry[e] = stored;
  end

  // registered head read
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head == 6'(e)) begin
        head_entry = entry[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_handle <= head_entry;
  end

endmodule

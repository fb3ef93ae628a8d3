module mcr_ingress_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cell_open,
  input  logic        cell_cancel,
  input  logic        cell_commit,
  output logic [3:0]  tail_slot,
  output logic [4:0]  cells_waiting,
  input  logic        result_valid,
  input  logic [3:0]  result_slot,
  input  logic [35:0] result_entry,
  input  logic        result_error,
  input  logic        result_corrected,
  input  logic        cell_issue,
  output logic        head_ready,
  output logic [3:0]  head_slot,
  output logic [3:0]  head_bitmap,
  output logic [31:0] head_subset,
  input  logic        table_commit,
  output logic        table_drain,
  output logic        count_table_error,
  output logic        count_empty,
  output logic        count_corrected
);

  logic [4:0]  tail_pointer;
  logic [4:0]  head_pointer;
  logic [15:0] tail_select;
  logic [15:0] head_select;
  logic        cell_leave;

  logic [15:0] open_mask;
  logic [15:0] cancel_mask;
  logic [15:0] leave_mask;
  logic [15:0] result_mask;
  logic [15:0] lookup_done;
  logic [15:0] occupied;
  logic [15:0] watched;
  logic [4:0]  drain_timer;

  logic [37:0] entry [16];
  logic [37:0] head_entry;
  logic        head_present;
  logic        head_issuable;
  logic        head_drop;
  logic        head_error;
  logic        head_corrected;

  assign tail_slot = tail_pointer[3:0];
  assign head_slot = head_pointer[3:0];
  assign cells_waiting = tail_pointer - head_pointer;
  assign cell_leave = cell_issue | head_drop;

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= 5'd0;
      head_pointer <= 5'd0;
    end else begin
      tail_pointer <= tail_pointer + {4'd0, cell_commit};
      head_pointer <= head_pointer + {4'd0, cell_leave};
    end
  end

  // one-hot copies of the pointers for the slot flags and the head read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_select <= 16'd1;
      head_select <= 16'd1;
    end else begin
      if (cell_commit) begin
        tail_select <= {tail_select[14:0], tail_select[15]};
      end
      if (cell_leave) begin
        head_select <= {head_select[14:0], head_select[15]};
      end
    end
  end

  // slot flags
  for (genvar slot = 0; slot < 16; slot++) begin : g_mask
    assign open_mask[slot] = cell_open & tail_select[slot];
    assign cancel_mask[slot] = cell_cancel & tail_select[slot];
    assign leave_mask[slot] = cell_leave & head_select[slot];
    assign result_mask[slot] = result_valid & (result_slot == 4'(slot));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 16'd0;
      occupied <= 16'd0;
    end else begin
      lookup_done <= (lookup_done | result_mask) & ~open_mask;
      occupied <= (occupied & ~cancel_mask & ~leave_mask) | open_mask;
    end
  end

  // lookup results, one gated bank per slot
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        slot_clk;
    logic [37:0] slot_entry;

    mcr_clock_gate u_gate (
      .clk      (clk),
      .enable   (result_mask[slot]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= {result_corrected, result_error, result_entry};
    end

    assign entry[slot] = slot_entry;
  end

  // head of the queue, registered ahead of the issue loop
  // the head registers read as empty in the cycle after a cell leaves, while
  // they load the next entry.
  always_comb begin
    head_entry = 38'd0;
    for (int slot = 0; slot < 16; slot++) begin
      head_entry = head_entry | (entry[slot] & {38{head_select[slot]}});
    end
  end

  assign head_present = (head_pointer != tail_pointer) & ((lookup_done & head_select) != 16'd0);
  assign head_issuable = ~head_entry[36] & (head_entry[3:0] != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_drop <= 1'b0;
    end else begin
      head_ready <= ~cell_leave & head_present & head_issuable;
      head_drop <= ~cell_leave & head_present & ~head_issuable;
    end
  end

  always_ff @(posedge clk) begin
    head_bitmap <= head_entry[3:0];
    head_subset <= head_entry[35:4];
    head_error <= head_entry[36];
    head_corrected <= head_entry[37];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_table_error <= 1'b0;
      count_empty <= 1'b0;
      count_corrected <= 1'b0;
    end else begin
      count_table_error <= head_drop & head_error;
      count_empty <= head_drop & ~head_error;
      count_corrected <= cell_leave & head_corrected;
    end
  end

  // group table drain
  // a commit marks every slot that holds a cell whose lookup may have read the
  // old entry. the status stays up until they have left and 16 cycles more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watched <= 16'd0;
    end else if (table_commit) begin
      watched <= occupied & ~cancel_mask & ~leave_mask;
    end else begin
      watched <= watched & ~cancel_mask & ~leave_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_timer <= 5'd0;
    end else if (table_commit || watched != 16'd0) begin
      drain_timer <= 5'd16;
    end else if (drain_timer != 5'd0) begin
      drain_timer <= drain_timer - 5'd1;
    end
  end

  assign table_drain = drain_timer != 5'd0;

endmodule

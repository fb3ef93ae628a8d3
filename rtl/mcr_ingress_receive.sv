module mcr_ingress_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic [511:0] mci_data,
  input  logic [31:0]  mci_side,
  input  logic         mci_valid,
  output logic         mci_ready,
  input  logic [3:0]   tail_slot,
  input  logic [4:0]   cells_waiting,
  input  logic         engine_reading,
  output logic         stage_write,
  output logic [5:0]   stage_write_addr,
  output logic [511:0] stage_write_data,
  output logic         cell_open,
  output logic         cell_cancel,
  output logic         cell_commit,
  output logic         lookup_request,
  output logic [9:0]   lookup_group,
  output logic         count_cells_in,
  output logic [1:0]   count_framing,
  output logic         count_rx_error,
  output logic         count_parity
);

  logic         beat_valid;
  logic [511:0] beat_data;
  logic [31:0]  beat_side;
  logic [15:0]  lane_error;

  logic         checked_valid;
  logic [511:0] checked_data;
  logic [15:0]  checked_side;
  logic         parity_error;

  logic         start;
  logic         end_of_cell;
  logic         receive_error;
  logic         reserved_error;

  logic         open;
  logic [1:0]   beat_index;
  logic         reserved_seen;
  logic         receive_seen;
  logic         parity_seen;

  logic         open_next;
  logic [1:0]   beat_index_next;
  logic         reserved_next;
  logic         receive_next;
  logic         parity_next;
  logic [1:0]   write_index;
  logic [1:0]   framing_drops;
  logic         good_framing;
  logic         receive_drop;
  logic         parity_drop;
  logic [5:0]   occupancy;

  // input registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mci_valid & mci_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= mci_data;
    beat_side <= mci_side;
  end

  // lane parity, registered with its beat
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_error[lane] = ^{beat_side[16 + lane], beat_data[32 * lane +: 32]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    checked_data <= beat_data;
    checked_side <= beat_side[15:0];
    parity_error <= |lane_error;
  end

  // sideband checks
  assign start = checked_side[0];
  assign end_of_cell = checked_side[1];
  assign receive_error = checked_side[2];
  assign reserved_error = |checked_side[15:3];

  // framing
  // a cell that is dropped gives its slot back at once, so the next cell opens
  // in the same slot and every open cell sits at the ring's tail.
  always_comb begin
    open_next = open;
    beat_index_next = beat_index;
    reserved_next = reserved_seen | reserved_error;
    receive_next = receive_seen | receive_error;
    parity_next = parity_seen | parity_error;
    write_index = beat_index;
    stage_write = 1'b0;
    cell_open = 1'b0;
    cell_cancel = 1'b0;
    cell_commit = 1'b0;
    framing_drops = 2'd0;
    good_framing = 1'b0;
    receive_drop = 1'b0;
    parity_drop = 1'b0;

    if (checked_valid && start) begin
      cell_cancel = open;
      cell_open = ~end_of_cell;
      stage_write = ~end_of_cell;
      write_index = 2'd0;
      open_next = ~end_of_cell;
      beat_index_next = 2'd1;
      reserved_next = reserved_error;
      receive_next = receive_error;
      parity_next = parity_error;
      framing_drops = {1'b0, open} + {1'b0, end_of_cell};
    end else if (checked_valid && open) begin
      stage_write = 1'b1;
      beat_index_next = beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        open_next = 1'b0;
        good_framing = end_of_cell & ~reserved_next;
        if (!good_framing) begin
          framing_drops = 2'd1;
          cell_cancel = 1'b1;
        end else if (receive_next) begin
          receive_drop = 1'b1;
          cell_cancel = 1'b1;
        end else if (parity_next) begin
          parity_drop = 1'b1;
          cell_cancel = 1'b1;
        end else begin
          cell_commit = 1'b1;
        end
      end else if (end_of_cell) begin
        open_next = 1'b0;
        framing_drops = 2'd1;
        cell_cancel = 1'b1;
      end
    end else if (checked_valid) begin
      framing_drops = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      beat_index <= 2'd0;
      reserved_seen <= 1'b0;
      receive_seen <= 1'b0;
      parity_seen <= 1'b0;
    end else if (checked_valid) begin
      open <= open_next;
      beat_index <= beat_index_next;
      reserved_seen <= reserved_next;
      receive_seen <= receive_next;
      parity_seen <= parity_next;
    end
  end

  // staging write and lookup
  assign stage_write_addr = {tail_slot, write_index};
  assign stage_write_data = checked_data;
  assign lookup_request = cell_open;
  assign lookup_group = checked_data[9:0];

  // drop events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_cells_in <= 1'b0;
      count_framing <= 2'd0;
      count_rx_error <= 1'b0;
      count_parity <= 1'b0;
    end else begin
      count_cells_in <= good_framing;
      count_framing <= framing_drops;
      count_rx_error <= receive_drop;
      count_parity <= parity_drop;
    end
  end

  // ready
  // the slot flags run two cycles behind the port, and ready is registered
  // straight from them, so the four beats that can arrive beyond that state
  // open at most one more slot (a second one takes at least five). ready
  // therefore stays high while one slot is free. the slot still being read
  // out to the bus counts as taken.
  assign occupancy = {1'b0, cells_waiting} + {5'd0, open} + {5'd0, engine_reading};

  // ready falls one cycle ahead of the reset, so that no beat is taken while
  // the logic behind the port is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mci_ready <= 1'b0;
    end else begin
      mci_ready <= (occupancy < 6'd16) & ready_rst_n;
    end
  end

endmodule

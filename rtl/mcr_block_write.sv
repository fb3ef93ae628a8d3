module mcr_block_write (
  input  logic         clk,
  input  logic         reset,
  input  logic         db_valid,
  input  logic [1:0]   db_beat,
  input  logic [575:0] db_data,
  input  logic         db_enable,
  input  logic [7:0]   db_subset,
  input  logic [5:0]   free_handle,
  output logic         allocate,
  output logic         lookup,
  output logic [7:0]   lookup_index,
  output logic         write_valid,
  output logic [1:0]   write_beat,
  output logic [5:0]   write_handle,
  output logic [575:0] write_data,
  output logic         enqueue,
  output logic [5:0]   enqueue_handle,
  output logic         cell_received
);

  logic         bus_valid;
  logic [1:0]   bus_beat;
  logic [575:0] bus_data;
  logic         bus_enable;
  logic [7:0]   bus_subset;
  logic         cell_open;
  logic         beat_taken;

  // input registers at the pins (e2)
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= db_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_beat <= db_beat;
    bus_data <= db_data;
    bus_enable <= db_enable;
    bus_subset <= db_subset;
  end

  // cell framing
  assign allocate = bus_valid && bus_enable && (bus_beat == 2'd0);
  assign beat_taken = allocate || (bus_valid && cell_open && (bus_beat != 2'd0));
  assign lookup = allocate;
  assign lookup_index = bus_subset;

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_open <= 1'b0;
    end else if (allocate) begin
      cell_open <= 1'b1;
    end else if (beat_taken && (bus_beat == 2'd3)) begin
      cell_open <= 1'b0;
    end
  end

  // write register (e3), the buffer writes at the next edge (e4)
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      cell_received <= 1'b0;
    end else begin
      write_valid <= beat_taken;
      cell_received <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      write_beat <= bus_beat;
      write_data <= bus_data;
    end
    if (allocate) begin
      write_handle <= free_handle;
    end
  end

  // the handle stays put while the queues take it, so the gated entries never race the write register
  always_ff @(posedge clk) begin
    if (beat_taken && (bus_beat == 2'd3)) begin
      enqueue_handle <= write_handle;
    end
  end

  assign enqueue = write_valid && (write_beat == 2'd3);

  // e2 to buffer write in exactly two edges
  assert property (@(posedge clk) disable iff (reset !== 1'b0) beat_taken |=> (write_valid && (write_beat == $past(bus_beat))));

endmodule

module mcr_block_queues (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            enqueue,
  input  logic [5:0]      enqueue_handle,
  input  logic [31:0]     cell_mask,
  input  logic            pop,
  input  logic [4:0]      pop_link,
  output logic [31:0]     occupied,
  output logic [31:0][5:0] head_handle,
  output logic            enqueued,
  output logic [31:0]     pushed,
  output logic [5:0]      full_drops
);

  logic [31:0] full;
  logic [31:0] push;
  logic [31:0] drop;
  logic [31:0] dropped;
  logic [5:0]  dropped_count;

  // every masked queue in one cycle, a full one drops its copy
  assign push = {32{enqueue}} & cell_mask & ~full;
  assign drop = {32{enqueue}} & cell_mask & full;

  for (genvar link = 0; link < 32; link++) begin : gen_link
    mcr_block_queue u_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (push[link]),
      .push_handle(enqueue_handle),
      .pop        (pop && (pop_link == 5'(link))),
      .full       (full[link]),
      .occupied   (occupied[link]),
      .head_handle(head_handle[link])
    );
  end

  // outcome of the enqueue, counted a stage later
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueued <= 1'b0;
      pushed <= '0;
      dropped <= '0;
      full_drops <= '0;
    end else begin
      enqueued <= enqueue;
      pushed <= push;
      dropped <= drop;
      full_drops <= dropped_count;
    end
  end

  mcr_block_popcount #(
    .WIDTH  (32),
    .LEVELS (5),
    .COUNT_W(6)
  ) u_drop_count (
    .vector(dropped),
    .count (dropped_count)
  );

endmodule

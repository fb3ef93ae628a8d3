module mcr_block_refcount (
  input  logic        clk,
  input  logic        reset,
  input  logic        enqueued,
  input  logic [31:0] pushed,
  input  logic [5:0]  enqueue_handle,
  input  logic        copy_done,
  input  logic [5:0]  copy_handle,
  output logic        release_last,
  output logic [5:0]  release_last_handle,
  output logic        release_zero,
  output logic [5:0]  release_zero_handle,
  output logic [5:0]  copies_queued
);

  logic [5:0]  copies;
  logic [5:0]  reference_count [64];
  logic [63:0] last_copy;

  mcr_block_popcount #(
    .WIDTH  (32),
    .LEVELS (5),
    .COUNT_W(6)
  ) u_copies (
    .vector(pushed),
    .count (copies)
  );

  // set on enqueue, one less per copy read
  for (genvar handle = 0; handle < 64; handle++) begin : gen_count
    always_ff @(posedge clk) begin
      if (reset) begin
        reference_count[handle] <= '0;
      end else if (enqueued && (enqueue_handle == 6'(handle))) begin
        reference_count[handle] <= copies;
      end else if (copy_done && (copy_handle == 6'(handle))) begin
        reference_count[handle] <= reference_count[handle] - 6'd1;
      end
    end

    assign last_copy[handle] = (reference_count[handle] == 6'd1);
  end

  // handle returns: the last copy read, or a cell that queued no copy
  always_ff @(posedge clk) begin
    if (reset) begin
      release_last <= 1'b0;
      release_zero <= 1'b0;
      copies_queued <= '0;
    end else begin
      release_last <= copy_done && last_copy[copy_handle];
      release_zero <= enqueued && (pushed == 32'd0);
      copies_queued <= enqueued ? copies : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    release_last_handle <= copy_handle;
    release_zero_handle <= enqueue_handle;
  end


endmodule

module mcr_block_free_list (
  input  logic       clk,
  input  logic       reset,
  input  logic       allocate,
  input  logic       release_last,
  input  logic [5:0] release_last_handle,
  input  logic       release_zero,
  input  logic [5:0] release_zero_handle,
  output logic [5:0] free_handle,
  output logic [6:0] free_count
);

  logic [63:0] free_map;
  logic [5:0]  first_index;

  // bitmap with one take and two returns a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      for (int handle = 0; handle < 64; handle++) begin
        if (allocate && (free_handle == 6'(handle))) begin
          free_map[handle] <= 1'b0;
        end else if ((release_last && (release_last_handle == 6'(handle))) || (release_zero && (release_zero_handle == 6'(handle)))) begin
          free_map[handle] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 7'd64;
    end else begin
      free_count <= free_count - 7'(allocate) + 7'(release_last) + 7'(release_zero);
    end
  end

  // lowest free handle, registered a cycle ahead of use
  mcr_block_first_set #(
    .WIDTH  (64),
    .INDEX_W(6)
  ) u_first_free (
    .vector(free_map),
    .index (first_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_handle <= '0;
    end else begin
      free_handle <= first_index;
    end
  end


endmodule

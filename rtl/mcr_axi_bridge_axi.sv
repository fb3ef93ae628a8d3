module mcr_axi_bridge_axi
  import mcr_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,

  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [15:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  output logic                  req_toggle,
  output logic                  req_write,
  output logic [BLOCKS:0]       req_select,
  output logic [CFG_ADDR_W-1:0] req_addr,
  output logic [31:0]           req_wdata,
  input  logic                  resp_toggle,
  input  logic                  resp_error,
  input  logic [31:0]           resp_rdata,
  input  logic [BLOCKS:0]       active_status
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_5201;
  localparam logic [31:0] QUEUE_DEPTH_VALUE = 32'(QUEUE_DEPTH);

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_whole;
  logic        ar_full;
  logic [15:2] ar_addr;

  logic        core_wait;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic [31:0] r_data;
  logic [31:0] scratch;

  logic        idle;
  logic        write_go;
  logic        read_go;
  logic [15:2] access_addr;
  logic [2:0]  target;
  logic [10:0] word;
  logic        to_core;
  logic        top_hit;
  logic        write_local;
  logic        read_local;
  logic        core_go;
  logic        core_done;
  logic [31:0] top_rdata;

  // channel holding registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (s_axi_awvalid && !aw_full) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end

      if (s_axi_wvalid && !w_full) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end

      if (s_axi_arvalid && !ar_full) begin
        ar_full <= 1'b1;
      end else if (read_go) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && !aw_full) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && !w_full) begin
      w_data <= s_axi_wdata;
      w_whole <= s_axi_wstrb == 4'b1111;
    end
    if (s_axi_arvalid && !ar_full) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // dispatch, one access at a time, writes first
  assign idle = !core_wait && !b_valid && !r_valid;
  assign write_go = idle && aw_full && w_full;
  assign read_go = idle && ar_full && !(aw_full && w_full);

  assign access_addr = write_go ? aw_addr : ar_addr;
  assign target = access_addr[15:13];
  assign word = access_addr[12:2];
  assign to_core = target != 3'd0 && target != 3'd7;
  assign top_hit = target == 3'd0 && word[10:2] == '0;

  // partial writes and writes to no partition end here
  assign write_local = write_go && (!to_core || !w_whole);
  assign read_local = read_go && !to_core;
  assign core_go = (write_go && to_core && w_whole) || (read_go && to_core);

  always_comb begin
    case (word[1:0])
      2'd0: top_rdata = ID_VALUE;
      2'd1: top_rdata = 32'(active_status);
      2'd2: top_rdata = scratch;
      default: top_rdata = QUEUE_DEPTH_VALUE;
    endcase
  end

  // top registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      scratch <= '0;
    end else if (write_local && w_whole && top_hit && word[1:0] == 2'd2) begin
      scratch <= w_data;
    end
  end

  // request to the clk side, held until its reply
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      req_toggle <= 1'b0;
      core_wait <= 1'b0;
    end else if (core_go) begin
      req_toggle <= !req_toggle;
      core_wait <= 1'b1;
    end else if (core_done) begin
      core_wait <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (core_go) begin
      req_write <= write_go;
      req_select[0] <= target == 3'd1 || target == 3'd2;
      for (int b = 0; b < BLOCKS; b++) begin
        req_select[b+1] <= target == 3'(b + 3);
      end
      req_addr <= {target == 3'd2, word};
    end
    if (core_go && write_go) begin
      req_wdata <= w_data;
    end
  end

  // reply from the clk side
  assign core_done = core_wait && resp_toggle == req_toggle;

  // write response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else if (write_local) begin
      b_valid <= 1'b1;
      b_error <= !(w_whole && top_hit && word[1:0] == 2'd2);
    end else if (core_done && req_write) begin
      b_valid <= 1'b1;
      b_error <= resp_error;
    end else if (s_axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      r_valid <= 1'b0;
      r_error <= 1'b0;
    end else if (read_local) begin
      r_valid <= 1'b1;
      r_error <= !top_hit;
    end else if (core_done && !req_write) begin
      r_valid <= 1'b1;
      r_error <= resp_error;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_local) begin
      r_data <= top_hit ? top_rdata : '0;
    end else if (core_done && !req_write) begin
      r_data <= resp_rdata;
    end
  end

  // every ready and valid is low while axi_rst_n is low, before the first edge too
  assign s_axi_awready = axi_rst_n && !aw_full;
  assign s_axi_wready = axi_rst_n && !w_full;
  assign s_axi_arready = axi_rst_n && !ar_full;
  assign s_axi_bvalid = axi_rst_n && b_valid;
  assign s_axi_rvalid = axi_rst_n && r_valid;
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};
  assign s_axi_rdata = r_data;

endmodule

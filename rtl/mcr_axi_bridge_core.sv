module mcr_axi_bridge_core
  import mcr_pkg::*;
(
  input  logic                              clk,
  input  logic                              axi_rst_n,
  input  logic                              aligned,

  input  logic                              req_toggle,
  input  logic                              req_write,
  input  logic [BLOCKS:0]                   req_select,
  input  logic [CFG_ADDR_W-1:0]             req_addr,
  input  logic [31:0]                       req_wdata,
  output logic                              resp_toggle,
  output logic                              resp_error,
  output logic [31:0]                       resp_rdata,
  output logic [BLOCKS:0]                   active_status,

  output logic [BLOCKS:0]                   cfg_req,
  output logic [BLOCKS:0]                   cfg_write,
  output logic [BLOCKS:0][CFG_ADDR_W-1:0]   cfg_addr,
  output logic [BLOCKS:0][31:0]             cfg_wdata,
  input  logic [BLOCKS:0]                   cfg_ack,
  input  logic [BLOCKS:0]                   cfg_err,
  input  logic [BLOCKS:0][31:0]             cfg_rdata,
  input  logic [BLOCKS:0]                   cfg_active
);

  localparam int TARGETS = BLOCKS + 1;

  logic                reset_n;
  logic                req_sample;
  logic                req_taken;
  logic [BLOCKS:0]     active;
  logic [BLOCKS:0]     pending;
  logic                live;
  logic                answered;
  logic                answer_error;
  logic                answer_empty;
  logic [31:0]         answer_rdata;

  logic                start;
  logic [BLOCKS:0]     send;
  logic                refuse;
  logic                acked;
  logic                lost;
  logic                pending_error;
  logic [31:0]         pending_rdata;
  logic                handoff;

  // axi_clk inputs sampled on clk
  always_ff @(posedge clk) begin
    reset_n <= axi_rst_n;
    req_sample <= req_toggle;
  end

  // partition out-of-reset bits
  always_ff @(posedge clk) begin
    active <= cfg_active;
  end

  // a copy for the axi_clk side that changes only between axi_clk edges
  always_ff @(posedge clk) begin
    if (!aligned) begin
      active_status <= active;
    end
  end

  // request start
  assign start = reset_n && req_sample != req_taken && pending == '0 && !live;
  assign send = start ? req_select & active : '0;
  assign refuse = start && (req_select & active) == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_taken <= 1'b0;
    end else if (start) begin
      req_taken <= req_sample;
    end
  end

  always_ff @(posedge clk) begin
    cfg_req <= send;
  end

  // the selected target's fields follow the request, so they are in place at its cfg_req pulse
  always_ff @(posedge clk) begin
    for (int p = 0; p < TARGETS; p++) begin
      if (req_select[p]) begin
        cfg_write[p] <= req_write;
        cfg_addr[p] <= req_addr;
        cfg_wdata[p] <= req_wdata;
      end
    end
  end

  // partition answer
  assign acked = (pending & cfg_ack) != '0;
  assign lost = (pending & ~active) != '0;

  // answer of the pending target, selected by the registered pending bits alone
  always_comb begin
    pending_error = 1'b0;
    pending_rdata = '0;
    for (int p = 0; p < TARGETS; p++) begin
      pending_error = pending_error | (pending[p] & cfg_err[p]);
      pending_rdata = pending_rdata | ({32{pending[p]}} & cfg_rdata[p]);
    end
  end

  // an access in flight when axi_rst_n falls stays pending until its partition acks or enters reset,
  // so that the next request never meets the old answer; only the reply is dropped
  always_ff @(posedge clk) begin
    for (int p = 0; p < TARGETS; p++) begin
      if (send[p]) begin
        pending[p] <= 1'b1;
      end else if (cfg_ack[p] || !active[p]) begin
        pending[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= 1'b0;
    end else if (start) begin
      live <= 1'b1;
    end else if (handoff) begin
      live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answered <= 1'b0;
    end else if (start) begin
      answered <= refuse;
    end else if (handoff) begin
      answered <= 1'b0;
    end else if (live && (acked || lost)) begin
      answered <= 1'b1;
    end
  end

  // an ack in the same cycle as the target's reset still counts
  always_ff @(posedge clk) begin
    if (!answered) begin
      answer_error <= refuse || (acked ? pending_error : lost);
      answer_empty <= !acked;
      answer_rdata <= pending_rdata;
    end
  end

  // reply, changed only on clk edges between axi_clk edges
  assign handoff = live && answered && !aligned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_toggle <= 1'b0;
    end else if (handoff) begin
      resp_toggle <= !resp_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      resp_error <= answer_error;
      resp_rdata <= answer_empty ? '0 : answer_rdata;
    end
  end

endmodule

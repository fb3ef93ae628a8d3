module mcr_axi_bridge
  import mcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            axi_clk,
  input  logic                            axi_rst_n,

  input  logic [15:0]                     s_axi_awaddr,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [31:0]                     s_axi_wdata,
  input  logic [3:0]                      s_axi_wstrb,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  output logic [1:0]                      s_axi_bresp,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  input  logic [15:0]                     s_axi_araddr,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  output logic [31:0]                     s_axi_rdata,
  output logic [1:0]                      s_axi_rresp,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,

  // index 0 is the ingress, 1 to 4 the blocks
  output logic [BLOCKS:0]                 cfg_req,
  output logic [BLOCKS:0]                 cfg_write,
  output logic [BLOCKS:0][CFG_ADDR_W-1:0] cfg_addr,
  output logic [BLOCKS:0][31:0]           cfg_wdata,
  input  logic [BLOCKS:0]                 cfg_ack,
  input  logic [BLOCKS:0]                 cfg_err,
  input  logic [BLOCKS:0][31:0]           cfg_rdata,
  input  logic [BLOCKS:0]                 cfg_active
);

  logic                  aligned;
  logic                  req_toggle;
  logic                  req_write;
  logic [BLOCKS:0]       req_select;
  logic [CFG_ADDR_W-1:0] req_addr;
  logic [31:0]           req_wdata;
  logic                  resp_toggle;
  logic                  resp_error;
  logic [31:0]           resp_rdata;
  logic [BLOCKS:0]       active_status;

  mcr_axi_bridge_phase u_phase (
    .axi_clk  (axi_clk),
    .axi_rst_n(axi_rst_n),
    .clk      (clk),
    .aligned  (aligned)
  );

  mcr_axi_bridge_axi u_axi (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_select   (req_select),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .resp_toggle  (resp_toggle),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata),
    .active_status(active_status)
  );

  mcr_axi_bridge_core u_core (
    .clk          (clk),
    .axi_rst_n    (axi_rst_n),
    .aligned      (aligned),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_select   (req_select),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .resp_toggle  (resp_toggle),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata),
    .active_status(active_status),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .cfg_active   (cfg_active)
  );

endmodule

module mcr_top
  import mcr_pkg::*;
(
  input  logic               clk,
  input  logic               axi_clk,
  input  logic               rst_n,
  input  logic               axi_rst_n,

  input  logic [BEAT_W-1:0]  mci_data,
  input  logic [31:0]        mci_side,
  input  logic               mci_valid,
  output logic               mci_ready,

  input  logic [BUS_W-1:0]   pb_in,
  output logic [BUS_W-1:0]   pb_out,

  output logic [BEAT_W-1:0]  eg0_data,
  output logic [4:0]         eg0_link,
  output logic               eg0_sop,
  output logic               eg0_eop,
  output logic               eg0_valid,
  input  logic [LINKS-1:0]   eg0_link_ready,

  output logic [BEAT_W-1:0]  eg1_data,
  output logic [4:0]         eg1_link,
  output logic               eg1_sop,
  output logic               eg1_eop,
  output logic               eg1_valid,
  input  logic [LINKS-1:0]   eg1_link_ready,

  output logic [BEAT_W-1:0]  eg2_data,
  output logic [4:0]         eg2_link,
  output logic               eg2_sop,
  output logic               eg2_eop,
  output logic               eg2_valid,
  input  logic [LINKS-1:0]   eg2_link_ready,

  output logic [BEAT_W-1:0]  eg3_data,
  output logic [4:0]         eg3_link,
  output logic               eg3_sop,
  output logic               eg3_eop,
  output logic               eg3_valid,
  input  logic [LINKS-1:0]   eg3_link_ready,

  input  logic [15:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [15:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  input  logic               scan_en,
  input  logic [SCAN_W-1:0]  scan_in,
  output logic [SCAN_W-1:0]  scan_out
);

  logic                            core_rst_n;

  logic                            ingress_db_valid;
  logic [1:0]                      ingress_db_beat;
  logic [BUS_W-1:0]                ingress_db_data;
  logic [BLOCKS-1:0]               ingress_db_enable;
  logic [BLOCKS*SUBSET_W-1:0]      ingress_db_subset;
  logic                            db_valid;
  logic [1:0]                      db_beat;
  logic [BUS_W-1:0]                db_data;
  logic [BLOCKS-1:0]               db_enable;
  logic [BLOCKS*SUBSET_W-1:0]      db_subset;

  logic [BLOCKS-1:0]               block_cr_return;
  logic [BLOCKS-1:0]               cr_return;

  logic [BLOCKS:0]                 cfg_req;
  logic [BLOCKS:0]                 cfg_write;
  logic [BLOCKS:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [BLOCKS:0][31:0]           cfg_wdata;
  logic [BLOCKS:0]                 cfg_ack;
  logic [BLOCKS:0]                 cfg_err;
  logic [BLOCKS:0][31:0]           cfg_rdata;
  logic [BLOCKS:0]                 cfg_active;

  logic [BUS_W-1:0]                pb_ingress;
  logic [BUS_W-1:0]                pb_block0;
  logic [BUS_W-1:0]                pb_stage1;
  logic [BUS_W-1:0]                pb_block1;
  logic [BUS_W-1:0]                pb_block2;
  logic [BUS_W-1:0]                pb_stage2;

  // core reset, port register and one stage
  mcr_reset_pipeline #(
    .STAGES(2)
  ) u_reset_pipeline (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n),
    .rst_n_early()
  );

  // own chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  mcr_ingress u_ingress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_CHAINS+:INGRESS_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS+:INGRESS_CHAINS]),
    .mci_data  (mci_data),
    .mci_side  (mci_side),
    .mci_valid (mci_valid),
    .mci_ready (mci_ready),
    .db_valid  (ingress_db_valid),
    .db_beat   (ingress_db_beat),
    .db_data   (ingress_db_data),
    .db_enable (ingress_db_enable),
    .db_subset (ingress_db_subset),
    .cr_return (cr_return),
    .cfg_req   (cfg_req[0]),
    .cfg_write (cfg_write[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_ack   (cfg_ack[0]),
    .cfg_err   (cfg_err[0]),
    .cfg_rdata (cfg_rdata[0]),
    .cfg_active(cfg_active[0]),
    .pbf_in    (pb_in),
    .pbf_out   (pb_ingress)
  );

  // distribution bus station e1
  mcr_db_station u_db_station (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .db_valid_in  (ingress_db_valid),
    .db_beat_in   (ingress_db_beat),
    .db_data_in   (ingress_db_data),
    .db_enable_in (ingress_db_enable),
    .db_subset_in (ingress_db_subset),
    .db_valid_out (db_valid),
    .db_beat_out  (db_beat),
    .db_data_out  (db_data),
    .db_enable_out(db_enable),
    .db_subset_out(db_subset)
  );

  // credit station c1
  mcr_cr_station u_cr_station (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cr_return_in (block_cr_return),
    .cr_return_out(cr_return)
  );

  mcr_block u_block0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+INGRESS_CHAINS+:BLOCK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+INGRESS_CHAINS+:BLOCK_CHAINS]),
    .db_valid      (db_valid),
    .db_beat       (db_beat),
    .db_data       (db_data),
    .db_enable     (db_enable[0]),
    .db_subset     (db_subset[0*SUBSET_W+:SUBSET_W]),
    .cr_return     (block_cr_return[0]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_err       (cfg_err[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_active    (cfg_active[1]),
    .egr_data      (eg0_data),
    .egr_link      (eg0_link),
    .egr_sop       (eg0_sop),
    .egr_eop       (eg0_eop),
    .egr_valid     (eg0_valid),
    .egr_link_ready(eg0_link_ready),
    .pbf_in        (pb_ingress),
    .pbf_out       (pb_block0)
  );

  // passing bus flop p1
  mcr_pb_stage u_pb_stage1 (
    .clk     (clk),
    .data_in (pb_block0),
    .data_out(pb_stage1)
  );

  mcr_block u_block1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+INGRESS_CHAINS+BLOCK_CHAINS+:BLOCK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+INGRESS_CHAINS+BLOCK_CHAINS+:BLOCK_CHAINS]),
    .db_valid      (db_valid),
    .db_beat       (db_beat),
    .db_data       (db_data),
    .db_enable     (db_enable[1]),
    .db_subset     (db_subset[1*SUBSET_W+:SUBSET_W]),
    .cr_return     (block_cr_return[1]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_err       (cfg_err[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_active    (cfg_active[2]),
    .egr_data      (eg1_data),
    .egr_link      (eg1_link),
    .egr_sop       (eg1_sop),
    .egr_eop       (eg1_eop),
    .egr_valid     (eg1_valid),
    .egr_link_ready(eg1_link_ready),
    .pbf_in        (pb_stage1),
    .pbf_out       (pb_block1)
  );

  mcr_block u_block2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+INGRESS_CHAINS+2*BLOCK_CHAINS+:BLOCK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+INGRESS_CHAINS+2*BLOCK_CHAINS+:BLOCK_CHAINS]),
    .db_valid      (db_valid),
    .db_beat       (db_beat),
    .db_data       (db_data),
    .db_enable     (db_enable[2]),
    .db_subset     (db_subset[2*SUBSET_W+:SUBSET_W]),
    .cr_return     (block_cr_return[2]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_err       (cfg_err[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_active    (cfg_active[3]),
    .egr_data      (eg2_data),
    .egr_link      (eg2_link),
    .egr_sop       (eg2_sop),
    .egr_eop       (eg2_eop),
    .egr_valid     (eg2_valid),
    .egr_link_ready(eg2_link_ready),
    .pbf_in        (pb_block1),
    .pbf_out       (pb_block2)
  );

  // passing bus flop p2
  mcr_pb_stage u_pb_stage2 (
    .clk     (clk),
    .data_in (pb_block2),
    .data_out(pb_stage2)
  );

  mcr_block u_block3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS+INGRESS_CHAINS+3*BLOCK_CHAINS+:BLOCK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+INGRESS_CHAINS+3*BLOCK_CHAINS+:BLOCK_CHAINS]),
    .db_valid      (db_valid),
    .db_beat       (db_beat),
    .db_data       (db_data),
    .db_enable     (db_enable[3]),
    .db_subset     (db_subset[3*SUBSET_W+:SUBSET_W]),
    .cr_return     (block_cr_return[3]),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_addr      (cfg_addr[4]),
    .cfg_wdata     (cfg_wdata[4]),
    .cfg_ack       (cfg_ack[4]),
    .cfg_err       (cfg_err[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_active    (cfg_active[4]),
    .egr_data      (eg3_data),
    .egr_link      (eg3_link),
    .egr_sop       (eg3_sop),
    .egr_eop       (eg3_eop),
    .egr_valid     (eg3_valid),
    .egr_link_ready(eg3_link_ready),
    .pbf_in        (pb_stage2),
    .pbf_out       (pb_out)
  );

  mcr_axi_bridge u_axi_bridge (
    .clk          (clk),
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

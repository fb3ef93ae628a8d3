module mcr_ingress (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [mcr_pkg::INGRESS_CHAINS-1:0]           scan_in,
  output logic [mcr_pkg::INGRESS_CHAINS-1:0]           scan_out,
  input  logic [mcr_pkg::BEAT_W-1:0]                   mci_data,
  input  logic [31:0]                                  mci_side,
  input  logic                                         mci_valid,
  output logic                                         mci_ready,
  output logic                                         db_valid,
  output logic [1:0]                                   db_beat,
  output logic [mcr_pkg::BUS_W-1:0]                    db_data,
  output logic [mcr_pkg::BLOCKS-1:0]                   db_enable,
  output logic [mcr_pkg::BLOCKS*mcr_pkg::SUBSET_W-1:0] db_subset,
  input  logic [mcr_pkg::BLOCKS-1:0]                   cr_return,
  input  logic                                         cfg_req,
  input  logic                                         cfg_write,
  input  logic [mcr_pkg::CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [31:0]                                  cfg_wdata,
  output logic                                         cfg_ack,
  output logic                                         cfg_err,
  output logic [31:0]                                  cfg_rdata,
  output logic                                         cfg_active,
  input  logic [mcr_pkg::BUS_W-1:0]                    pbf_in,
  output logic [mcr_pkg::BUS_W-1:0]                    pbf_out
);

  logic            core_rst_n;
  logic            ready_rst_n;

  logic            stage_write;
  logic [5:0]      stage_write_addr;
  logic [511:0]    stage_write_data;
  logic            stage_read;
  logic [5:0]      stage_read_addr;
  logic [511:0]    stage_read_data;

  logic [3:0]      tail_slot;
  logic [4:0]      cells_waiting;
  logic            cell_open;
  logic            cell_cancel;
  logic            cell_commit;
  logic            lookup_request;
  logic [mcr_pkg::GROUP_W-1:0] lookup_group;

  logic            result_valid;
  logic [3:0]      result_slot;
  logic [35:0]     result_entry;
  logic            result_error;
  logic            result_corrected;

  logic            access_request;
  logic            access_write;
  logic [9:0]      access_group;
  logic [42:0]     access_code;
  logic            access_done;
  logic [35:0]     access_entry;
  logic [35:0]     access_raw;
  logic            access_error;
  logic            table_commit;
  logic            table_drain;

  logic            head_ready;
  logic [3:0]      head_slot;
  logic [3:0]      head_bitmap;
  logic [31:0]     head_subset;
  logic            cell_issue;
  logic            issue_allowed;
  logic            engine_reading;

  logic [3:0]      limit_write;
  logic [6:0]      limit_value;
  logic [3:0][6:0] credit_limit;
  logic [3:0][6:0] outstanding;
  logic [9:0]      data_inject;

  logic            count_cells_in;
  logic [1:0]      count_framing;
  logic            count_rx_error;
  logic            count_parity;
  logic            count_table_error;
  logic            count_empty;
  logic            count_corrected;

  // passing bus feedthrough and scan
  // the chains are stitched after placement, so scan_in is left open here.
  assign pbf_out = pbf_in;
  assign scan_out = '0;

  // reset: pin register and two stages
  mcr_reset_pipeline #(
    .STAGES(3)
  ) u_reset (
    .clk      (clk),
    .rst_n_in   (rst_n),
    .rst_n_out  (core_rst_n),
    .rst_n_early(ready_rst_n)
  );

  mcr_ingress_receive u_receive (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready_rst_n     (ready_rst_n),
    .mci_data        (mci_data),
    .mci_side        (mci_side),
    .mci_valid       (mci_valid),
    .mci_ready       (mci_ready),
    .tail_slot       (tail_slot),
    .cells_waiting   (cells_waiting),
    .engine_reading  (engine_reading),
    .stage_write     (stage_write),
    .stage_write_addr(stage_write_addr),
    .stage_write_data(stage_write_data),
    .cell_open       (cell_open),
    .cell_cancel     (cell_cancel),
    .cell_commit     (cell_commit),
    .lookup_request  (lookup_request),
    .lookup_group    (lookup_group),
    .count_cells_in  (count_cells_in),
    .count_framing   (count_framing),
    .count_rx_error  (count_rx_error),
    .count_parity    (count_parity)
  );

  mcr_ingress_staging u_staging (
    .clk       (clk),
    .write     (stage_write),
    .write_addr(stage_write_addr),
    .write_data(stage_write_data),
    .read      (stage_read),
    .read_addr (stage_read_addr),
    .read_data (stage_read_data)
  );

  mcr_ingress_group_table u_group_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lookup_request  (lookup_request),
    .lookup_group    (lookup_group),
    .lookup_slot     (tail_slot),
    .cell_cancel     (cell_cancel),
    .cancel_slot     (tail_slot),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_entry    (result_entry),
    .result_error    (result_error),
    .result_corrected(result_corrected),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_group    (access_group),
    .access_code     (access_code),
    .access_done     (access_done),
    .access_entry    (access_entry),
    .access_raw      (access_raw),
    .access_error    (access_error),
    .table_commit    (table_commit)
  );

  mcr_ingress_queue u_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cell_open        (cell_open),
    .cell_cancel      (cell_cancel),
    .cell_commit      (cell_commit),
    .tail_slot        (tail_slot),
    .cells_waiting    (cells_waiting),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_entry     (result_entry),
    .result_error     (result_error),
    .result_corrected (result_corrected),
    .cell_issue       (cell_issue),
    .head_ready       (head_ready),
    .head_slot        (head_slot),
    .head_bitmap      (head_bitmap),
    .head_subset      (head_subset),
    .table_commit     (table_commit),
    .table_drain      (table_drain),
    .count_table_error(count_table_error),
    .count_empty      (count_empty),
    .count_corrected  (count_corrected)
  );

  mcr_ingress_credit u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cr_return    (cr_return),
    .head_ready   (head_ready),
    .head_bitmap  (head_bitmap),
    .issue_allowed(issue_allowed),
    .limit_write  (limit_write),
    .limit_value  (limit_value),
    .cell_issue   (cell_issue),
    .outstanding  (outstanding),
    .credit_limit (credit_limit)
  );

  mcr_ingress_issue u_issue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cell_issue     (cell_issue),
    .head_slot      (head_slot),
    .head_bitmap    (head_bitmap),
    .head_subset    (head_subset),
    .data_inject    (data_inject),
    .issue_allowed  (issue_allowed),
    .engine_reading (engine_reading),
    .stage_read     (stage_read),
    .stage_read_addr(stage_read_addr),
    .stage_read_data(stage_read_data),
    .db_valid       (db_valid),
    .db_beat        (db_beat),
    .db_data        (db_data),
    .db_enable      (db_enable),
    .db_subset      (db_subset)
  );

  mcr_ingress_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .cfg_active       (cfg_active),
    .limit_write      (limit_write),
    .limit_value      (limit_value),
    .credit_limit     (credit_limit),
    .outstanding      (outstanding),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_group     (access_group),
    .access_code      (access_code),
    .access_done      (access_done),
    .access_entry     (access_entry),
    .access_raw       (access_raw),
    .access_error     (access_error),
    .table_drain      (table_drain),
    .data_inject      (data_inject),
    .cell_issue       (cell_issue),
    .count_cells_in   (count_cells_in),
    .count_framing    (count_framing),
    .count_rx_error   (count_rx_error),
    .count_parity     (count_parity),
    .count_table_error(count_table_error),
    .count_empty      (count_empty),
    .count_corrected  (count_corrected)
  );

endmodule

module mcr_block (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         db_valid,
  input  logic [1:0]   db_beat,
  input  logic [575:0] db_data,
  input  logic         db_enable,
  input  logic [7:0]   db_subset,
  output logic         cr_return,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_active,
  output logic [511:0] egr_data,
  output logic [4:0]   egr_link,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic         egr_valid,
  input  logic [31:0]  egr_link_ready,
  input  logic [575:0] pbf_in,
  output logic [575:0] pbf_out
);

  logic                rst_n_core;
  logic                reset;
  logic [5:0]          free_handle;
  logic [6:0]          free_count;
  logic                allocate;
  logic                lookup;
  logic [7:0]          lookup_index;
  logic                write_valid;
  logic [1:0]          write_beat;
  logic [5:0]          write_handle;
  logic [575:0]        write_data;
  logic [6:0]          write_address;
  logic                enqueue;
  logic [5:0]          enqueue_handle;
  logic                cell_received;
  logic [31:0]         cell_mask;
  logic                subset_error;
  logic                subset_corrected;
  logic                table_request;
  logic                table_write;
  logic [7:0]          table_index;
  logic [31:0]         table_wdata;
  logic [7:0]          table_inject;
  logic                table_ack;
  logic                table_err;
  logic [31:0]         table_rdata;
  logic [31:0]         occupied;
  logic [31:0][5:0]    head_handle;
  logic                enqueued;
  logic [31:0]         pushed;
  logic [5:0]          full_drops;
  logic                pop;
  logic [4:0]          pop_link;
  logic                read_valid;
  logic [1:0]          read_beat;
  logic [5:0]          read_handle;
  logic [4:0]          read_link;
  logic [6:0]          read_address;
  logic                release_last;
  logic [5:0]          release_last_handle;
  logic                release_zero;
  logic [5:0]          release_zero_handle;
  logic [5:0]          copies_queued;
  logic [6:0]          credits_owed;
  logic [575:0]        bank0_rdata;
  logic [575:0]        bank1_rdata;
  logic                copy_sent;
  logic [3:0]          data_corrected;
  logic                data_error;

  // passing bus feedthrough
  assign pbf_out = pbf_in;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset pin register and one more stage
  mcr_reset_pipeline #(
    .STAGES(2)
  ) u_reset_pipeline (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(rst_n_core),
    .rst_n_early()
  );

  assign reset = !rst_n_core;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_active <= 1'b0;
    end else begin
      cfg_active <= 1'b1;
    end
  end

  // distribution bus in, buffer write
  mcr_block_write u_write (
    .clk           (clk),
    .reset         (reset),
    .db_valid      (db_valid),
    .db_beat       (db_beat),
    .db_data       (db_data),
    .db_enable     (db_enable),
    .db_subset     (db_subset),
    .free_handle   (free_handle),
    .allocate      (allocate),
    .lookup        (lookup),
    .lookup_index  (lookup_index),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .write_handle  (write_handle),
    .write_data    (write_data),
    .enqueue       (enqueue),
    .enqueue_handle(enqueue_handle),
    .cell_received (cell_received)
  );

  mcr_block_free_list u_free_list (
    .clk                (clk),
    .reset              (reset),
    .allocate           (allocate),
    .release_last       (release_last),
    .release_last_handle(release_last_handle),
    .release_zero       (release_zero),
    .release_zero_handle(release_zero_handle),
    .free_handle        (free_handle),
    .free_count         (free_count)
  );

  // subset table
  mcr_block_subset u_subset (
    .clk             (clk),
    .reset           (reset),
    .lookup          (lookup),
    .lookup_index    (lookup_index),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_inject    (table_inject),
    .table_ack       (table_ack),
    .table_err       (table_err),
    .table_rdata     (table_rdata),
    .cell_mask       (cell_mask),
    .subset_error    (subset_error),
    .subset_corrected(subset_corrected)
  );

  // descriptor queues and scheduler
  mcr_block_queues u_queues (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .enqueue       (enqueue),
    .enqueue_handle(enqueue_handle),
    .cell_mask     (cell_mask),
    .pop           (pop),
    .pop_link      (pop_link),
    .occupied      (occupied),
    .head_handle   (head_handle),
    .enqueued      (enqueued),
    .pushed        (pushed),
    .full_drops    (full_drops)
  );

  mcr_block_scheduler u_scheduler (
    .clk        (clk),
    .reset      (reset),
    .link_ready (egr_link_ready),
    .occupied   (occupied),
    .head_handle(head_handle),
    .pop        (pop),
    .pop_link   (pop_link),
    .read_valid (read_valid),
    .read_beat  (read_beat),
    .read_handle(read_handle),
    .read_link  (read_link)
  );

  // reference counts and credit return
  mcr_block_refcount u_refcount (
    .clk                (clk),
    .reset              (reset),
    .enqueued           (enqueued),
    .pushed             (pushed),
    .enqueue_handle     (enqueue_handle),
    .copy_done          (read_valid && (read_beat == 2'd3)),
    .copy_handle        (read_handle),
    .release_last       (release_last),
    .release_last_handle(release_last_handle),
    .release_zero       (release_zero),
    .release_zero_handle(release_zero_handle),
    .copies_queued      (copies_queued)
  );

  mcr_block_credit u_credit (
    .clk         (clk),
    .reset       (reset),
    .release_last(release_last),
    .release_zero(release_zero),
    .cr_return   (cr_return),
    .credits_owed(credits_owed)
  );

  // a freed handle or a credit owed leaves c0 as a pulse
  // The reset pin and an unknown reset also disable it, because the state is random or
  // unknown until the reset pipeline has filled.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset !== 1'b0) (release_last || release_zero || (credits_owed != 7'd0)) |=> cr_return);

  // cell buffer, bank by handle bit 5
  assign write_address = {write_handle[4:0], write_beat};
  assign read_address = {read_handle[4:0], read_beat};

  mcr_rf_128x64 u_buffer_bank0_word0 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[63:0])
  );

  mcr_rf_128x64 u_buffer_bank0_word1 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[127:64])
  );

  mcr_rf_128x64 u_buffer_bank0_word2 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[191:128])
  );

  mcr_rf_128x64 u_buffer_bank0_word3 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[255:192])
  );

  mcr_rf_128x64 u_buffer_bank0_word4 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[319:256])
  );

  mcr_rf_128x64 u_buffer_bank0_word5 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[383:320])
  );

  mcr_rf_128x64 u_buffer_bank0_word6 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[447:384])
  );

  mcr_rf_128x64 u_buffer_bank0_word7 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[511:448])
  );

  mcr_rf_128x64 u_buffer_bank0_word8 (
    .clk   (clk),
    .write (write_valid && !write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[575:512]),
    .read  (read_valid && !read_handle[5]),
    .raddr (read_address),
    .rdata (bank0_rdata[575:512])
  );

  mcr_rf_128x64 u_buffer_bank1_word0 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[63:0])
  );

  mcr_rf_128x64 u_buffer_bank1_word1 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[127:64])
  );

  mcr_rf_128x64 u_buffer_bank1_word2 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[191:128])
  );

  mcr_rf_128x64 u_buffer_bank1_word3 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[255:192])
  );

  mcr_rf_128x64 u_buffer_bank1_word4 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[319:256])
  );

  mcr_rf_128x64 u_buffer_bank1_word5 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[383:320])
  );

  mcr_rf_128x64 u_buffer_bank1_word6 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[447:384])
  );

  mcr_rf_128x64 u_buffer_bank1_word7 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[511:448])
  );

  mcr_rf_128x64 u_buffer_bank1_word8 (
    .clk   (clk),
    .write (write_valid && write_handle[5]),
    .waddr (write_address),
    .wdata (write_data[575:512]),
    .read  (read_valid && read_handle[5]),
    .raddr (read_address),
    .rdata (bank1_rdata[575:512])
  );

  // egress
  mcr_block_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_link     (read_link),
    .read_bank     (read_handle[5]),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .egr_data      (egr_data),
    .egr_link      (egr_link),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_valid     (egr_valid),
    .copy_sent     (copy_sent),
    .data_corrected(data_corrected),
    .data_error    (data_error)
  );

  // configuration target
  mcr_block_config u_config (
    .clk             (clk),
    .reset           (reset),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .free_count      (free_count),
    .credits_owed    (credits_owed),
    .cell_received   (cell_received),
    .copies_queued   (copies_queued),
    .copy_sent       (copy_sent),
    .full_drops      (full_drops),
    .zero_copy       (release_zero),
    .subset_error    (subset_error),
    .subset_corrected(subset_corrected),
    .data_corrected  (data_corrected),
    .data_error      (data_error),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_inject    (table_inject),
    .table_ack       (table_ack),
    .table_err       (table_err),
    .table_rdata     (table_rdata)
  );

endmodule

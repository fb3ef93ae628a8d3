module mcr_block_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic [6:0]  free_count,
  input  logic [6:0]  credits_owed,
  input  logic        cell_received,
  input  logic [5:0]  copies_queued,
  input  logic        copy_sent,
  input  logic [5:0]  full_drops,
  input  logic        zero_copy,
  input  logic        subset_error,
  input  logic        subset_corrected,
  input  logic [3:0]  data_corrected,
  input  logic        data_error,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [31:0] table_wdata,
  output logic [7:0]  table_inject,
  input  logic        table_ack,
  input  logic        table_err,
  input  logic [31:0] table_rdata
);

  localparam logic [11:0] FREE_HANDLES = 12'h000;
  localparam logic [11:0] TABLE_INJECT = 12'h001;
  localparam logic [11:0] CREDITS_OWED = 12'h002;
  localparam int COUNTERS = 9;

  logic        request;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic [7:0]  inject;
  logic        table_access;
  logic        counter_access;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic [5:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // request registers at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // address decode
  assign table_access = (address[11:8] == 4'h1);
  assign counter_access = (address[11:4] == 8'h01) && (address[3:0] < 4'(COUNTERS));
  assign mapped = table_access || counter_access || (address == FREE_HANDLES) || (address == TABLE_INJECT) || (address == CREDITS_OWED);
  assign writable = (address == TABLE_INJECT);

  always_comb begin
    read_value = '0;
    if (counter_access) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (address[3:0] == 4'(index)) begin
          read_value = counter[index];
        end
      end
    end else if (address == FREE_HANDLES) begin
      read_value = {25'd0, free_count};
    end else if (address == TABLE_INJECT) begin
      read_value = {24'd0, inject};
    end else if (address == CREDITS_OWED) begin
      read_value = {25'd0, credits_owed};
    end
  end

  // subset table accesses go on to the table
  assign table_request = request && table_access;
  assign table_write = write;
  assign table_index = address[7:0];
  assign table_wdata = wdata;
  assign table_inject = inject;

  // the error mask applies to the next table write only
  always_ff @(posedge clk) begin
    if (reset) begin
      inject <= '0;
    end else if (request && write && (address == TABLE_INJECT)) begin
      inject <= wdata[7:0];
    end else if (table_request && write) begin
      inject <= '0;
    end
  end

  // response registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else if (request && !table_access) begin
      cfg_ack <= 1'b1;
      cfg_err <= !mapped || (write && !writable);
      cfg_rdata <= write ? 32'd0 : read_value;
    end else begin
      cfg_ack <= table_ack;
      cfg_err <= table_err;
      cfg_rdata <= table_rdata;
    end
  end

  // counters
  assign increment[0] = 6'(cell_received);
  assign increment[1] = copies_queued;
  assign increment[2] = 6'(copy_sent);
  assign increment[3] = full_drops;
  assign increment[4] = 6'(zero_copy);
  assign increment[5] = 6'(subset_error);
  assign increment[6] = 6'(subset_corrected);
  assign increment[7] = 6'(data_corrected);
  assign increment[8] = 6'(data_error);

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

endmodule

module mcr_ingress_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cfg_req,
  input  logic            cfg_write,
  input  logic [11:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic            cfg_err,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_active,
  output logic [3:0]      limit_write,
  output logic [6:0]      limit_value,
  input  logic [3:0][6:0] credit_limit,
  input  logic [3:0][6:0] outstanding,
  output logic            access_request,
  output logic            access_write,
  output logic [9:0]      access_group,
  output logic [42:0]     access_code,
  input  logic            access_done,
  input  logic [35:0]     access_entry,
  input  logic [35:0]     access_raw,
  input  logic            access_error,
  input  logic            table_drain,
  output logic [9:0]      data_inject,
  input  logic            cell_issue,
  input  logic            count_cells_in,
  input  logic [1:0]      count_framing,
  input  logic            count_rx_error,
  input  logic            count_parity,
  input  logic            count_table_error,
  input  logic            count_empty,
  input  logic            count_corrected
);

  logic        request;
  logic        write_access;
  logic [11:0] address;
  logic [31:0] write_data;

  logic        table_space;
  logic [10:0] word;
  logic        register_access;
  logic        shadow_write;
  logic        register_mapped;
  logic        register_writable;
  logic        register_error;
  logic [31:0] register_data;
  logic        limit_legal;

  logic [7:0]  table_inject;
  logic [31:0] shadow;
  logic        shadow_clk;
  logic [35:0] commit_entry;
  logic [42:0] commit_code;
  logic        access_read;
  logic        access_high;
  logic [31:0] access_data;

  logic [7:0][1:0]  increment;
  logic [7:0][31:0] counter;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_access <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_active <= 1'b0;
    end else begin
      cfg_active <= 1'b1;
    end
  end

  // decode
  assign table_space = address[11];
  assign word = address[10:0];
  assign register_access = request & ~table_space;
  assign shadow_write = request & table_space & write_access & ~address[0];
  assign access_request = request & table_space & (~write_access | address[0]);
  assign access_write = write_access;
  assign access_group = address[10:1];
  assign limit_legal = (write_data != 32'd0) & (write_data <= 32'd64);

  always_comb begin
    register_mapped = 1'b1;
    register_writable = 1'b0;
    register_data = 32'd0;
    if (word[10:5] != 6'd0) begin
      register_mapped = 1'b0;
    end else if (word[4]) begin
      register_mapped = ~word[3];
      register_data = counter[word[2:0]];
    end else begin
      case (word[3:0])
        4'd0, 4'd1, 4'd2, 4'd3: begin
          register_writable = limit_legal;
          register_data = {25'd0, credit_limit[word[1:0]]};
        end
        4'd4, 4'd5, 4'd6, 4'd7: begin
          register_data = {25'd0, outstanding[word[1:0]]};
        end
        4'd8: begin
          register_data = {31'd0, table_drain};
        end
        4'd9: begin
          register_writable = 1'b1;
          register_data = {24'd0, table_inject};
        end
        4'd10: begin
          register_writable = 1'b1;
          register_data = {22'd0, data_inject};
        end
        default: begin
          register_mapped = 1'b0;
        end
      endcase
    end
  end

  assign register_error = ~register_mapped | (write_access & ~register_writable);

  // register writes
  // a credit limit takes effect one cycle after the write is answered, before
  // any further request can read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_write <= 4'd0;
    end else begin
      for (int block = 0; block < 4; block++) begin
        limit_write[block] <= register_access & write_access & (word == 11'(block)) & limit_legal;
      end
    end
  end

  always_ff @(posedge clk) begin
    limit_value <= write_data[6:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_inject <= 8'd0;
    end else if (register_access && write_access && word == 11'd9) begin
      table_inject <= write_data[7:0];
    end else if (access_request && write_access) begin
      table_inject <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_inject <= 10'd0;
    end else if (register_access && write_access && word == 11'd10) begin
      data_inject <= write_data[9:0];
    end else if (cell_issue && data_inject[7:0] != 8'd0) begin
      data_inject <= 10'd0;
    end
  end

  // group table entry for a high-word write
  mcr_clock_gate u_shadow_gate (
    .clk      (clk),
    .enable   (shadow_write),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= write_data;
  end

  assign commit_entry = {shadow, write_data[3:0]};

  mcr_secded_enc #(
    .DATA_W(36)
  ) u_encode (
    .data(commit_entry),
    .code(commit_code)
  );

  assign access_code = commit_code ^ {35'd0, table_inject};

  always_ff @(posedge clk) begin
    if (access_request) begin
      access_read <= ~write_access;
      access_high <= address[0];
    end
  end

  always_comb begin
    if (!access_read) begin
      access_data = 32'd0;
    end else if (access_error) begin
      access_data = access_high ? {28'd0, access_raw[3:0]} : access_raw[35:4];
    end else begin
      access_data = access_high ? {28'd0, access_entry[3:0]} : access_entry[35:4];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= register_access | shadow_write | access_done;
      cfg_err <= (register_access & register_error) | (access_done & access_read & access_error);
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      cfg_rdata <= write_access ? 32'd0 : register_data;
    end else if (shadow_write) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= access_data;
    end
  end

  // counters, in register order from 0x40
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, count_cells_in};
      increment[1] <= {1'b0, cell_issue};
      increment[2] <= count_framing;
      increment[3] <= {1'b0, count_rx_error};
      increment[4] <= {1'b0, count_parity};
      increment[5] <= {1'b0, count_table_error};
      increment[6] <= {1'b0, count_empty};
      increment[7] <= {1'b0, count_corrected};
    end
  end

  // carry select between the two halves
  // an increment is at most 2, so the carry into the high half comes from the
  // low half's top bits alone rather than through its adder.
  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic [15:0] low_sum;
    logic [15:0] high_up;
    logic        low_carry;

    assign low_sum = counter[index][15:0] + {14'd0, increment[index]};
    assign high_up = counter[index][31:16] + 16'd1;
    assign low_carry = (increment[index][0] & (&counter[index][15:0])) | (increment[index][1] & (&counter[index][15:1]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= {low_carry ? high_up : counter[index][31:16], low_sum};
      end
    end
  end

endmodule

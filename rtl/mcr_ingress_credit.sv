module mcr_ingress_credit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      cr_return,
  input  logic            head_ready,
  input  logic [3:0]      head_bitmap,
  input  logic            issue_allowed,
  input  logic [3:0]      limit_write,
  input  logic [6:0]      limit_value,
  output logic            cell_issue,
  output logic [3:0][6:0] outstanding,
  output logic [3:0][6:0] credit_limit
);

  localparam logic [6:0] LIMIT_RESET = 7'(mcr_pkg::QUEUE_DEPTH);

  logic [3:0] credit_return;
  logic [3:0] credit_open;
  logic [3:0] issue_block;

  // credit input register (c2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= cr_return;
    end
  end

  // issue loop
  // credit_open holds outstanding < limit as a register, so that the loop
  // is an and of registered bits followed by the count update (c3).
  assign cell_issue = head_ready & issue_allowed & ((credit_open | ~head_bitmap) == 4'hF);
  assign issue_block = head_bitmap & {4{cell_issue}};

  for (genvar block = 0; block < 4; block++) begin : g_block
    logic [6:0] limit_next;
    logic [6:0] count_up;
    logic [6:0] count_down;
    logic       open_up;
    logic       open_same;
    logic       open_down;

    assign limit_next = limit_write[block] ? limit_value : credit_limit[block];
    assign count_up = outstanding[block] + 7'd1;
    assign count_down = outstanding[block] - 7'd1;
    assign open_up = count_up < limit_next;
    assign open_same = outstanding[block] < limit_next;
    assign open_down = count_down < limit_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_limit[block] <= LIMIT_RESET;
      end else begin
        credit_limit[block] <= limit_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[block] <= 7'd0;
        credit_open[block] <= 1'b1;
      end else if (issue_block[block] && !credit_return[block]) begin
        outstanding[block] <= count_up;
        credit_open[block] <= open_up;
      end else if (!issue_block[block] && credit_return[block]) begin
        outstanding[block] <= count_down;
        credit_open[block] <= open_down;
      end else begin
        credit_open[block] <= open_same;
      end
    end

    // credit checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit_return[block] && !issue_block[block] |=> outstanding[block] == $past(outstanding[block]) - 7'd1);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit_return[block] && issue_block[block] |=> outstanding[block] == $past(outstanding[block]));

  end

endmodule

// Settings, row counters and curve port of the engine
//
// Settings are written over the cfg port before a page and held here for all
// lanes. Each row has its own column counter, advanced by that row's live
// items as they leave the skew lines, so we never need to know how far apart
// the tokens were. A position counts as in flight from the port until its
// drop slot leaves, and the curve port answers two cycles after it drives
// the lane memories.
module engine_control #(
  parameter int unsigned ROWS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Settings port
  input  logic                  cfg_valid,
  input  logic [4:0]            cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [9:0]            last_word,
  output logic [7:1][1:0][11:0] threshold,
  output logic [7:1][1:0][11:0] volume,
  output logic [7:1][3:0]       code,
  output logic [7:1]            enable,

  // Rows leaving the skew lines (stage 1)
  input  logic [ROWS-1:0]       row_strobe,
  input  logic [ROWS-1:0]       row_valid_live,
  input  logic [ROWS-1:0]       row_first,

  // Row state of those items (stage 2)
  output logic [ROWS-1:0]       row_live,
  output logic [ROWS-1:0]       row_start,
  output logic [ROWS-1:0]       row_end,
  output logic [12:0]           top_column,
  output logic                  top_first_group,
  output logic [12:0]           bottom_column,
  output logic                  bottom_first_group,

  // Positions in flight
  input  logic                  enter,
  input  logic                  leave,
  output logic                  idle,

  // Curve port
  input  logic                  crv_req,
  input  logic                  crv_we,
  input  logic [7:0]            crv_addr,
  input  logic [63:0]           crv_wdata,
  output logic                  crv_ack,
  output logic                  curve_read,
  output logic                  curve_write,
  output logic [7:0]            curve_address,
  output logic [63:0]           curve_data
);

  // Settings copies
  logic [12:0] width_last;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      if (cfg_addr == 5'd0) begin
        width_last <= cfg_data[12:0] - 13'd1;
      end
      for (int k = 1; k < 8; k++) begin
        if (cfg_addr == 5'(k)) begin
          volume[k][0] <= cfg_data[11:0];
          volume[k][1] <= cfg_data[23:12];
          code[k] <= cfg_data[27:24];
          enable[k] <= cfg_data[31];
        end
        if (cfg_addr == 5'(k + 8)) begin
          threshold[k][0] <= cfg_data[11:0];
          threshold[k][1] <= cfg_data[23:12];
        end
      end
    end
  end

  // Assertions hold once the reset has been seen at two edges in a row, since the
  // state before it, the top's included, is arbitrary
  logic reset_seen = 1'b0;
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // The error-line phases rest on these widths
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(cfg_valid && cfg_addr == 5'd0) || (cfg_data[2:0] == 3'd0 && cfg_data[12:0] >= 13'(ink_split_pkg::MIN_WIDTH) && cfg_data[12:0] <= 13'(ink_split_pkg::MAX_WIDTH)));

  assign last_word = width_last[12:3];

  // Column counters, and the first-group flag of the top and bottom rows
  logic [ROWS-1:0][12:0] column;
  logic [1:0]            first_group;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic advance;

    assign advance = row_strobe[row] && row_valid_live[row];
    assign row_start[row] = column[row] == 13'd0;
    assign row_end[row] = column[row] == width_last;

    always_ff @(posedge clk) begin
      row_live[row] <= advance;
      if (advance) begin
        if (row_first[row] || row_end[row]) begin
          column[row] <= 13'd0;
        end else begin
          column[row] <= column[row] + 13'd1;
        end
      end
      if (!rst_n) begin
        row_live[row] <= 1'b0;
        column[row] <= 13'd0;
      end
    end

    if (row == 0 || row == ROWS - 1) begin : g_group
      localparam int unsigned EDGE = row == 0 ? 0 : 1;

      always_ff @(posedge clk) begin
        if (advance) begin
          if (row_first[row]) begin
            first_group[EDGE] <= 1'b1;
          end else if (row_end[row]) begin
            first_group[EDGE] <= 1'b0;
          end
        end
        if (!rst_n) begin
          first_group[EDGE] <= 1'b1;
        end
      end
    end
  end

  assign top_column = column[0];
  assign top_first_group = first_group[0];
  assign bottom_column = column[ROWS-1];
  assign bottom_first_group = first_group[1];

  // Positions in flight
  logic [4:0] in_flight;
  logic [4:0] in_flight_next;

  assign in_flight_next = in_flight + 5'(enter) - 5'(leave);

  always_ff @(posedge clk) begin
    in_flight <= in_flight_next;
    idle <= in_flight_next == 5'd0;
    if (!rst_n) begin
      in_flight <= 5'd0;
      idle <= 1'b1;
    end
  end

  // Curve port
  logic curve_request;
  logic curve_we;
  logic curve_answer;

  always_ff @(posedge clk) begin
    curve_request <= crv_req;
    curve_we <= crv_we;
    curve_address <= crv_addr;
    curve_data <= crv_wdata;
    curve_answer <= curve_request;
    crv_ack <= curve_answer;
    if (!rst_n) begin
      curve_request <= 1'b0;
      curve_answer <= 1'b0;
      crv_ack <= 1'b0;
    end
  end

  assign curve_read = curve_request && !curve_we;
  assign curve_write = curve_request && curve_we;

endmodule

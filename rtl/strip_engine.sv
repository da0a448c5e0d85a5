// Strip engine: one head module's halftoning partition
//
// Pixels pass an input register and a skew line per row that delays row i by
// 3 * i tokens, so the row above has made the errors that a pixel needs. Each
// lane runs one row, or two rows in alternate cycles at two lanes, and hands
// its residuals to the lane of the row below, while the last row writes the
// error line for the first row of the next group. The drop codes are
// de-skewed by token, so the slot of token t holds the pixels of token t - 9.
module strip_engine #(
  parameter int unsigned LANES = ink_split_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // Scan, stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Pixels
  input  logic        px_valid,
  input  logic        px_live,
  input  logic        px_first,
  input  logic [63:0] px_data,

  // Drops
  output logic        dr_valid,
  output logic [15:0] dr_data,

  // Settings
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  // Curve port
  input  logic        crv_req,
  input  logic        crv_we,
  input  logic [7:0]  crv_addr,
  input  logic [63:0] crv_wdata,
  output logic        crv_ack,
  output logic [63:0] crv_rdata,

  output logic        st_idle
);

  localparam int unsigned ROWS = ink_split_pkg::ROWS;
  localparam int unsigned SLOTS = ROWS / LANES;

  assign scan_out = 4'h0;

  // Input register
  logic        in_valid;
  logic        in_live;
  logic        in_first;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= px_valid;
    in_live <= px_valid && px_live;
    in_first <= px_first;
    in_data <= px_data;
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_live <= 1'b0;
    end
  end

  // Second item of each token at two lanes
  logic follow_valid;

  if (SLOTS > 1) begin : g_follow
    always_ff @(posedge clk) begin
      follow_valid <= in_valid;
      if (!rst_n) begin
        follow_valid <= 1'b0;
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

    // Two lanes take a token every second cycle at most
    assert property (@(posedge clk) disable iff (!rst_n || !checking) !(px_valid && in_valid));
  end else begin : g_single
    assign follow_valid = 1'b0;
  end

  // Input skew, a slot-1 row one entry longer as it is read a cycle later
  logic [ROWS-1:0][15:0] row_value;
  logic [ROWS-1:0]       row_valid_live;
  logic [ROWS-1:0]       row_first;
  logic [ROWS-1:0]       row_strobe;

  assign row_value[0] = in_data[15:0];
  assign row_valid_live[0] = in_live;
  assign row_first[0] = in_first;

  for (genvar row = 1; row < ROWS; row++) begin : g_skew
    skew_line #(
      .WIDTH       (18),
      .DEPTH       (3 * row + row / LANES),
      .RESET_WIDTH (2)
    ) u_skew (
      .clk   (clk),
      .rst_n (rst_n),
      .shift (in_valid),
      .in    ({in_data[16 * row +: 16], in_live, in_first}),
      .out   ({row_value[row], row_valid_live[row], row_first[row]})
    );
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_strobe
    assign row_strobe[row] = row / LANES == 0 ? in_valid : follow_valid;
  end

  // Settings, counters and curve port
  logic [9:0]            last_word;
  logic [7:1][1:0][11:0] threshold;
  logic [7:1][1:0][11:0] volume;
  logic [7:1][3:0]       code;
  logic [7:1]            enable;
  logic [ROWS-1:0]       row_live;
  logic [ROWS-1:0]       row_start;
  logic [ROWS-1:0]       row_end;
  logic [12:0]           top_column;
  logic                  top_first_group;
  logic [12:0]           bottom_column;
  logic                  bottom_first_group;
  logic                  out_token;
  logic                  out_leave;
  logic                  curve_read;
  logic                  curve_write;
  logic [7:0]            curve_address;
  logic [63:0]           curve_data;

  engine_control #(
    .ROWS (ROWS)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .last_word          (last_word),
    .threshold          (threshold),
    .volume             (volume),
    .code               (code),
    .enable             (enable),
    .row_strobe         (row_strobe),
    .row_valid_live     (row_valid_live),
    .row_first          (row_first),
    .row_live           (row_live),
    .row_start          (row_start),
    .row_end            (row_end),
    .top_column         (top_column),
    .top_first_group    (top_first_group),
    .bottom_column      (bottom_column),
    .bottom_first_group (bottom_first_group),
    .enter              (px_valid && px_live),
    .leave              (out_leave),
    .idle               (st_idle),
    .crv_req            (crv_req),
    .crv_we             (crv_we),
    .crv_addr           (crv_addr),
    .crv_wdata          (crv_wdata),
    .crv_ack            (crv_ack),
    .curve_read         (curve_read),
    .curve_write        (curve_write),
    .curve_address      (curve_address),
    .curve_data         (curve_data)
  );

  // Lanes, row l + LANES * s in slot s of lane l
  logic [ROWS-1:0][1:0][11:0]      row_partial;
  logic [ROWS-1:0][1:0][9:0]       row_last;
  logic [ROWS-1:0][3:0][1:0][11:0] row_residual;
  logic [ROWS-1:0][3:0]            row_drop;
  logic [LANES-1:0]                lane_prep_start;
  logic [LANES-1:0]                lane_last_end;
  logic [LANES-1:0]                lane_last_valid;
  logic [LANES-1:0]                lane_last_slot;
  logic [LANES-1:0]                lane_out_valid;
  logic [LANES-1:0]                lane_out_slot;
  logic [LANES-1:0]                lane_out_live;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][63:0]          lane_curve_word;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOTS-1:0][15:0]           value;
    logic [SLOTS-1:0]                 value_live;
    logic [SLOTS-1:0]                 live;
    logic [SLOTS-1:0]                 start;
    logic [SLOTS-1:0]                 finish;
    logic [SLOTS-1:0][1:0][11:0]      partial;
    logic [SLOTS-1:0][1:0][9:0]       last;
    logic [SLOTS-1:0][3:0][1:0][11:0] residual;
    logic [SLOTS-1:0][3:0]            drop;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign value[slot] = row_value[lane + LANES * slot];
      assign value_live[slot] = row_valid_live[lane + LANES * slot];
      assign live[slot] = row_live[lane + LANES * slot];
      assign start[slot] = row_start[lane + LANES * slot];
      assign finish[slot] = row_end[lane + LANES * slot];
      assign partial[slot] = row_partial[lane + LANES * slot];
      assign last[slot] = row_last[lane + LANES * slot];
      assign row_residual[lane + LANES * slot] = residual[slot];
      assign row_drop[lane + LANES * slot] = drop[slot];
    end

    engine_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .threshold     (threshold),
      .volume        (volume),
      .code          (code),
      .enable        (enable),
      .curve_read    (lane == 0 && curve_read),
      .curve_write   (curve_write),
      .curve_address (curve_address),
      .curve_data    (curve_data),
      .curve_word    (lane_curve_word[lane]),
      .item_valid    (in_valid || follow_valid),
      .item_slot     (follow_valid),
      .value         (value),
      .value_live    (value_live),
      .row_live      (live),
      .row_start     (start),
      .row_end       (finish),
      .error_partial (partial),
      .error_last    (last),
      .prep_start    (lane_prep_start[lane]),
      .last_end      (lane_last_end[lane]),
      .last_valid    (lane_last_valid[lane]),
      .last_slot     (lane_last_slot[lane]),
      .out_valid     (lane_out_valid[lane]),
      .out_slot      (lane_out_slot[lane]),
      .out_live      (lane_out_live[lane]),
      .residual      (residual),
      .drop          (drop)
    );
  end

  assign crv_rdata = lane_curve_word[0];

  // Shares into the row below
  for (genvar row = 1; row < ROWS; row++) begin : g_forward
    localparam int unsigned UPPER_LANE = (row - 1) % LANES;
    localparam int unsigned UPPER_SLOT = (row - 1) / LANES;
    localparam int unsigned LANE = row % LANES;

    // The upper lane's loop flags again, a copy for each ink and share. One register drove
    // about 200 loads spread over the lane below and started most of its worst setup paths.
    logic [1:0][1:0] near_valid;
    logic [1:0][1:0] near_slot;

    always_ff @(posedge clk) begin
      near_valid <= {4{lane_last_valid[UPPER_LANE]}};
      if (!rst_n) begin
        near_valid <= '0;
      end
    end

    if (SLOTS > 1) begin : g_slots
      always_ff @(posedge clk) begin
        near_slot <= {4{lane_last_slot[UPPER_LANE]}};
      end
    end else begin : g_one_slot
      assign near_slot = '0;
    end

    error_forward #(
      .UPPER_SLOT (UPPER_SLOT),
      .LEAD       (UPPER_SLOT < row / LANES),
      .LINE       (1'b0)
    ) u_forward (
      .residual   (row_residual[row - 1]),
      .last_valid (lane_last_valid[UPPER_LANE]),
      .last_slot  (lane_last_slot[UPPER_LANE]),
      .loop_valid (near_valid),
      .loop_slot  (near_slot),
      .mask_left  (lane_prep_start[LANE]),
      .mask_right (lane_last_end[LANE]),
      .partial    (row_partial[row]),
      .last       (row_last[row])
    );
  end

  // Error line into row 0, which has no last diagonal share
  assign row_last[0] = '0;

  error_line u_error_line (
    .clk                (clk),
    .rst_n              (rst_n),
    .last_word          (last_word),
    .top_live           (row_live[0]),
    .top_column         (top_column),
    .top_first_group    (top_first_group),
    .top_error          (row_partial[0]),
    .bottom_live        (row_live[ROWS-1]),
    .bottom_column      (bottom_column),
    .bottom_first_group (bottom_first_group),
    .bottom_residual    (row_residual[ROWS-1])
  );

  // Drop slot
  assign out_token = lane_out_valid[LANES-1] && lane_out_slot[LANES-1] == 1'(SLOTS - 1);
  assign out_leave = out_token && lane_out_live[LANES-1];

  output_packer #(
    .ROWS (ROWS)
  ) u_packer (
    .clk      (clk),
    .rst_n    (rst_n),
    .token    (out_token),
    .drop     (row_drop),
    .dr_valid (dr_valid),
    .dr_data  (dr_data)
  );

endmodule

// Drop merger at the east end of the spine. An engine in column j has 4 - j
// register stages to the east edge, so the slots of one token all arrive in the
// same cycle. The first nine tokens of a page are dropped, and for the rest,
// counters for each engine follow the drop beats as the distributor's follow
// the pixel beats. Where engine e is in its first O columns, the stitch mask
// zeroes either its slot or that of engine e - 1.
module drop_merger
  import ink_split_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // Page settings
  input  logic                     page_start,
  input  logic [12:0]              strip_width,
  input  logic [6:0]               overlap,
  input  logic [15:0]              row_groups,
  input  logic [63:0]              stitch_mask,

  // Engines
  input  logic [ENGINES-1:0]       dr_valid,
  input  logic [ENGINES-1:0][15:0] dr_data,

  // Merged beats
  output logic                     beat_valid,
  output logic [127:0]             beat_data
);

  localparam int unsigned COLUMNS = ENGINES / 2;

  logic [12:0]              stagger;
  logic [12:0]              last_column;
  logic [12:0]              handover_column;
  logic [15:0]              last_group;

  logic                     arrived;
  logic [ENGINES-1:0]       aligned_valid;
  logic [ENGINES-1:0][15:0] aligned;

  logic [3:0]               skipped;
  logic                     beat;

  logic [ENGINES-1:0]       live;
  logic [ENGINES-1:0][12:0] column;
  logic [ENGINES-1:0][15:0] group;
  logic [ENGINES-1:0]       starting;
  logic [ENGINES-1:0]       last_position;
  logic [ENGINES-1:0]       stitch;
  logic [ENGINES-1:0]       take_stitch;
  logic [ENGINES-1:0]       cleared;

  // Page constants
  assign stagger = strip_width - 13'(overlap);

  always_ff @(posedge clk) begin
    last_column <= strip_width - 13'd1;
    handover_column <= stagger - 13'd1;
    last_group <= row_groups - 16'd1;
  end

  // Spine stages
  // All engines give the drops of one token in the same cycle once the stages
  // have lined them up, so a token has arrived when every slot is in.
  for (genvar e = 0; e < ENGINES; e++) begin : g_spine
    localparam int unsigned STAGES = COLUMNS - e % COLUMNS;

    logic [STAGES-1:0]       valid_stage;
    logic [STAGES-1:0][15:0] data_stage;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_stage <= '0;
      end else begin
        valid_stage[0] <= dr_valid[e];
        for (int k = 1; k < STAGES; k++) begin
          valid_stage[k] <= valid_stage[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_stage[0] <= dr_data[e];
      for (int k = 1; k < STAGES; k++) begin
        data_stage[k] <= data_stage[k-1];
      end
    end

    assign aligned_valid[e] = valid_stage[STAGES-1];
    assign aligned[e] = data_stage[STAGES-1];
  end

  assign arrived = &aligned_valid;

  // Lead tokens
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skipped <= '0;
    end else if (page_start) begin
      skipped <= '0;
    end else if (arrived & (skipped != 4'(SKEW_TOKENS))) begin
      skipped <= skipped + 4'd1;
    end
  end

  assign beat = arrived & (skipped == 4'(SKEW_TOKENS));

  // Stagger counters
  assign starting[0] = 1'b0;
  assign stitch[0] = 1'b0;
  assign take_stitch[0] = 1'b0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_counter
    assign last_position[e] = (column[e] == last_column) & (group[e] == last_group);

    // Stitch columns
    // Mask bit j set gives column j to engine e, so engine e - 1 is cleared.
    if (e > 0) begin : g_follower
      assign starting[e] = live[e-1] & (group[e-1] == 16'd0) & (column[e-1] == handover_column);
      assign stitch[e] = live[e] & (column[e] < 13'(overlap));
      assign take_stitch[e] = stitch_mask[column[e][5:0]];
    end

    if (e < ENGINES - 1) begin : g_cleared
      assign cleared[e] = (stitch[e] & ~take_stitch[e]) | (stitch[e+1] & take_stitch[e+1]);
    end else begin : g_last_cleared
      assign cleared[e] = stitch[e] & ~take_stitch[e];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        live[e] <= 1'b0;
      end else if (page_start) begin
        live[e] <= (e == 0);
      end else if (beat) begin
        live[e] <= starting[e] | (live[e] & ~last_position[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (page_start) begin
        column[e] <= '0;
        group[e] <= '0;
      end else if (beat & live[e]) begin
        if (column[e] == last_column) begin
          column[e] <= '0;
          group[e] <= group[e] + 16'd1;
        end else begin
          column[e] <= column[e] + 13'd1;
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      beat_data[16*e +: 16] <= cleared[e] ? 16'd0 : aligned[e];
    end
  end

endmodule

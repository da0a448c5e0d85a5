// Pixel distributor at the west end of the spine. Accepted beats and drain
// tokens enter the input register, and counters for each engine give its live
// and first flags and the stitch copy from the slot of the engine before it.
// Each engine starts when the one before it passes column D - 1 of its first
// row group. The slots then ride one register stage per engine column, so
// column j is reached j + 1 stages after the input register.
module pixel_distributor
  import ink_split_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // Pixel port
  input  logic                     pix_valid,
  input  logic                     pix_ready,
  input  logic [511:0]             pix_data,

  // Page settings
  input  logic                     page_start,
  input  logic [12:0]              strip_width,
  input  logic [6:0]               overlap,
  input  logic [15:0]              row_groups,

  // Flow control
  input  logic                     drain_issue,
  output logic                     beats_open_next,
  output logic                     drains_open_next,

  // Engines
  output logic [ENGINES-1:0]       px_valid,
  output logic [ENGINES-1:0]       px_live,
  output logic [ENGINES-1:0]       px_first,
  output logic [ENGINES-1:0][63:0] px_data
);

  logic [12:0]              stagger;
  logic [12:0]              last_column;
  logic [12:0]              handover_column;
  logic [15:0]              last_group;
  logic [15:0]              lead_beats;

  logic                     accept;
  logic                     token;
  logic [ENGINES-1:0][63:0] slot;

  logic                     beats_open;
  logic                     final_beat;
  logic [15:0]              lead_left;
  logic [12:0]              page_column;
  logic [15:0]              page_group;
  logic [3:0]               drains_left;

  logic [ENGINES-1:0]       live;
  logic [ENGINES-1:0]       first_group;
  logic [ENGINES-1:0][12:0] column;
  logic [ENGINES-1:0][15:0] group;
  logic [ENGINES-1:0]       starting;
  logic [ENGINES-1:0]       last_position;
  logic [ENGINES-1:0]       first_position;
  logic [ENGINES-1:0][63:0] slot_out;

  // Page constants
  // The settings stay put from the START until the page ends, so these are
  // registered every cycle and have long settled when page_start comes.
  assign stagger = strip_width - 13'(overlap);

  always_ff @(posedge clk) begin
    last_column <= strip_width - 13'd1;
    handover_column <= stagger - 13'd1;
    last_group <= row_groups - 16'd1;
    lead_beats <= (16'(stagger) << 3) - 16'(stagger);
  end

  // Input register
  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    slot <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token <= 1'b0;
    end else begin
      token <= accept | drain_issue;
    end
  end

  // Page beat counter
  // It follows engine 7, which takes the last beat of the page: 7 * D beats
  // of lead, then G row groups of S columns.
  assign final_beat = (lead_left == 16'd0) & (page_column == last_column) & (page_group == last_group);
  assign beats_open_next = page_start | (beats_open & ~(accept & final_beat));
  assign drains_open_next = (accept & final_beat) | (drains_left > 4'd1) | ((drains_left == 4'd1) & ~drain_issue);

  always_ff @(posedge clk) begin
    if (page_start) begin
      lead_left <= lead_beats;
      page_column <= '0;
      page_group <= '0;
    end else if (accept) begin
      if (lead_left != 16'd0) begin
        lead_left <= lead_left - 16'd1;
      end else if (page_column == last_column) begin
        page_column <= '0;
        page_group <= page_group + 16'd1;
      end else begin
        page_column <= page_column + 13'd1;
      end
    end
  end

  // Drain tokens
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_open <= 1'b0;
      drains_left <= '0;
    end else begin
      beats_open <= beats_open_next;
      if (accept & final_beat) begin
        drains_left <= 4'(SKEW_TOKENS);
      end else if (drain_issue) begin
        drains_left <= drains_left - 4'd1;
      end
    end
  end

  // Stagger counters
  assign starting[0] = 1'b0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_counter
    assign last_position[e] = (column[e] == last_column) & (group[e] == last_group);
    assign first_position[e] = live[e] & first_group[e] & (column[e] == 13'd0);

    // Stitch copy
    if (e > 0) begin : g_follower
      logic copy;

      assign starting[e] = live[e-1] & first_group[e-1] & (column[e-1] == handover_column);
      assign copy = live[e] & (column[e] < 13'(overlap));
      assign slot_out[e] = copy ? slot[e-1] : slot[e];
    end else begin : g_leader
      assign slot_out[e] = slot[e];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        live[e] <= 1'b0;
      end else if (page_start) begin
        live[e] <= (e == 0);
      end else if (token) begin
        live[e] <= starting[e] | (live[e] & ~last_position[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (page_start) begin
        first_group[e] <= 1'b1;
        column[e] <= '0;
        group[e] <= '0;
      end else if (token & live[e]) begin
        if (column[e] == last_column) begin
          first_group[e] <= 1'b0;
          column[e] <= '0;
          group[e] <= group[e] + 16'd1;
        end else begin
          column[e] <= column[e] + 13'd1;
        end
      end
    end
  end

  // Spine stages
  for (genvar e = 0; e < ENGINES; e++) begin : g_spine
    localparam int unsigned STAGES = e % 4 + 1;

    logic [STAGES-1:0]       valid_stage;
    logic [STAGES-1:0]       live_stage;
    logic [STAGES-1:0]       first_stage;
    logic [STAGES-1:0][63:0] data_stage;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_stage <= '0;
        live_stage <= '0;
        first_stage <= '0;
      end else begin
        valid_stage[0] <= token;
        live_stage[0] <= token & live[e];
        first_stage[0] <= token & first_position[e];
        for (int k = 1; k < STAGES; k++) begin
          valid_stage[k] <= valid_stage[k-1];
          live_stage[k] <= live_stage[k-1];
          first_stage[k] <= first_stage[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_stage[0] <= slot_out[e];
      for (int k = 1; k < STAGES; k++) begin
        data_stage[k] <= data_stage[k-1];
      end
    end

    assign px_valid[e] = valid_stage[STAGES-1];
    assign px_live[e] = live_stage[STAGES-1];
    assign px_first[e] = first_stage[STAGES-1];
    assign px_data[e] = data_stage[STAGES-1];
  end

endmodule

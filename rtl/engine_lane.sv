// One lane of the engine
//
// A lane takes one item a cycle through lookup, interpolation, prep,
// last-diagonal and loop stages. With four lanes an item is one row of a
// token. With two lanes each token gives two items in consecutive cycles,
// slot 0 for the lane's upper row and slot 1 for the row two below, and every
// stage carries the slot so that settings, shares and carries follow the row.
module engine_lane #(
  parameter int unsigned SLOTS = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Settings
  input  logic [7:1][1:0][11:0]            threshold,
  input  logic [7:1][1:0][11:0]            volume,
  input  logic [7:1][3:0]                  code,
  input  logic [7:1]                       enable,

  // Curve port
  input  logic                             curve_read,
  input  logic                             curve_write,
  input  logic [7:0]                       curve_address,
  input  logic [63:0]                      curve_data,
  output logic [63:0]                      curve_word,

  // Stage 1, from the skew lines
  input  logic                             item_valid,
  input  logic                             item_slot,
  input  logic [SLOTS-1:0][15:0]           value,
  input  logic [SLOTS-1:0]                 value_live,

  // Stage 2, from the row counters
  input  logic [SLOTS-1:0]                 row_live,
  input  logic [SLOTS-1:0]                 row_start,
  input  logic [SLOTS-1:0]                 row_end,

  // Shares from the row above
  input  logic [SLOTS-1:0][1:0][11:0]      error_partial,
  input  logic [SLOTS-1:0][1:0][9:0]       error_last,

  // Stage flags for the neighbouring lanes
  output logic                             prep_start,
  output logic                             last_end,
  output logic                             last_valid,
  output logic                             last_slot,
  output logic                             out_valid,
  output logic                             out_slot,
  output logic                             out_live,

  output logic [SLOTS-1:0][3:0][1:0][11:0] residual,
  output logic [SLOTS-1:0][3:0]            drop
);

  // Item pipeline, stages 2 to 7
  logic       valid_read;
  logic       slot_read;
  logic       live_read;
  logic       start_read;
  logic       end_read;
  logic       valid_interp;
  logic       slot_interp;
  logic       live_interp;
  logic       start_interp;
  logic       end_interp;
  logic       valid_prep;
  logic       slot_prep;
  logic       live_prep;
  logic       start_prep;
  logic       end_prep;
  logic       live_last;
  logic       loop_valid;
  logic       loop_slot;
  logic       live_loop;
  logic       end_loop;

  assign live_read = slot_read ? row_live[SLOTS-1] : row_live[0];
  assign start_read = slot_read ? row_start[SLOTS-1] : row_start[0];
  assign end_read = slot_read ? row_end[SLOTS-1] : row_end[0];

  always_ff @(posedge clk) begin
    valid_read <= item_valid;
    valid_interp <= valid_read;
    live_interp <= live_read;
    start_interp <= start_read;
    end_interp <= end_read;
    valid_prep <= valid_interp;
    live_prep <= live_interp;
    start_prep <= start_interp;
    end_prep <= end_interp;
    last_valid <= valid_prep;
    live_last <= live_prep;
    last_end <= end_prep;
    loop_valid <= last_valid;
    live_loop <= live_last;
    end_loop <= last_end;
    out_valid <= loop_valid;
    out_live <= live_loop;
    if (!rst_n) begin
      valid_read <= 1'b0;
      valid_interp <= 1'b0;
      valid_prep <= 1'b0;
      last_valid <= 1'b0;
      loop_valid <= 1'b0;
      out_valid <= 1'b0;
    end
  end

  // Slots of a two-lane engine. With four lanes every item is slot 0, and
  // registers that only ever hold 0 would start the worst setup paths.
  if (SLOTS > 1) begin : g_slots
    always_ff @(posedge clk) begin
      slot_read <= item_slot;
      slot_interp <= slot_read;
      slot_prep <= slot_interp;
      last_slot <= slot_prep;
      loop_slot <= last_slot;
      out_slot <= loop_slot;
    end
  end else begin : g_one_slot
    assign slot_read = 1'b0;
    assign slot_interp = 1'b0;
    assign slot_prep = 1'b0;
    assign last_slot = 1'b0;
    assign loop_slot = 1'b0;
    assign out_slot = 1'b0;
  end

  assign prep_start = start_prep;

  // Lookup and interpolation
  logic [15:0]      lookup_value;
  logic             lookup_live;
  logic [1:0][13:0] level_sum;
  logic [1:0][13:0] level_carry;
  logic [1:0]       level_carry_in;

  assign lookup_value = item_slot ? value[SLOTS-1] : value[0];
  assign lookup_live = item_slot ? value_live[SLOTS-1] : value_live[0];

  split_interpolator u_interpolator (
    .clk           (clk),
    .lookup        (item_valid && lookup_live),
    .value         (lookup_value),
    .curve_read    (curve_read),
    .curve_write   (curve_write),
    .curve_address (curve_address),
    .curve_data    (curve_data),
    .curve_word     (curve_word),
    .level_sum      (level_sum),
    .level_carry    (level_carry),
    .level_carry_in (level_carry_in)
  );

  // Allocation
  joint_allocator #(
    .SLOTS (SLOTS)
  ) u_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .threshold     (threshold),
    .volume        (volume),
    .code          (code),
    .enable        (enable),
    .level_sum     (level_sum),
    .level_carry   (level_carry),
    .level_carry_in (level_carry_in),
    .error_partial (slot_prep ? error_partial[SLOTS-1] : error_partial[0]),
    .error_last    (last_slot ? error_last[SLOTS-1] : error_last[0]),
    .loop_valid    (loop_valid),
    .loop_slot     (loop_slot),
    .loop_live     (live_loop),
    .loop_end      (end_loop),
    .residual      (residual),
    .drop          (drop)
  );

endmodule

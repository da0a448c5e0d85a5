// Shares of the upper row's residuals for one row below
//
// The upper lane keeps its last four residuals in token order. We count how
// many upper-row items of earlier tokens are still between the consumer and
// the loop, and pick the residuals of tokens t-3 and t-4 for the prep stage
// and of token t-2 for the last-diagonal stage, so the choice holds for any
// spacing of tokens. Shares that would cross the strip's edge are dropped.
module error_forward #(
  parameter int unsigned UPPER_SLOT = 0,
  // The upper row's item of the same token runs one stage ahead
  parameter bit LEAD = 1'b0,
  // Consumer is the error line, one stage after the loop
  parameter bit LINE = 1'b0
) (
  input  logic [3:0][1:0][11:0] residual,
  input  logic                  last_valid,
  input  logic                  last_slot,
  // Copies of the upper lane's loop flags, one for each ink's prep share and last share
  input  logic [1:0][1:0]       loop_valid,
  input  logic [1:0][1:0]       loop_slot,
  input  logic                  mask_left,
  input  logic                  mask_right,
  output logic [1:0][11:0]      partial,
  output logic [1:0][9:0]       last
);

  // ceil(r / 2), the half that goes down
  function automatic logic [11:0] downward(input logic [11:0] r);
    return 12'(({r[11], r} + 13'd1) >> 1);
  endfunction

  // floor(ceil(r / 2) / 4), which is floor((r + 1) / 8)
  function automatic logic [9:0] diagonal(input logic [11:0] r);
    return 10'(({r[11], r} + 13'd1) >> 3);
  endfunction

  logic upper_last;

  assign upper_last = last_valid && last_slot == 1'(UPPER_SLOT);

  // Upper-row items of earlier tokens still ahead of the consumer
  for (genvar ink = 0; ink < 2; ink++) begin : g_ink
    logic            upper_loop_prep;
    logic            upper_loop_last;
    logic [1:0]      ahead_prep;
    logic            ahead_last;
    logic [1:0]      pick_straight;
    logic [1:0]      pick_left;
    logic [1:0]      pick_right;
    logic [11:0]     down;
    logic [10:0]     straight;
    logic [9:0]      left;
    logic [11:0]     last_residual;
    logic [9:0]      last_shift;
    logic            last_round;

    assign upper_loop_prep = loop_valid[ink][0] && loop_slot[ink][0] == 1'(UPPER_SLOT);
    assign upper_loop_last = loop_valid[ink][1] && loop_slot[ink][1] == 1'(UPPER_SLOT);
    assign ahead_prep = LINE ? 2'd1 : {1'b0, upper_last && !LEAD} + {1'b0, upper_loop_prep};
    assign ahead_last = LINE ? 1'b1 : upper_loop_last && !LEAD;

    assign pick_straight = 2'd2 - ahead_prep;
    assign pick_left = 2'd3 - ahead_prep;
    assign pick_right = 2'd1 - {1'b0, ahead_last};

    // Diagonal is floor(down / 4) and straight is down - 2 * diagonal
    assign down = downward(residual[pick_straight][ink]);
    assign straight = {down[11:2], 1'b0} + {9'd0, down[1:0]};
    assign left = mask_left ? 10'd0 : diagonal(residual[pick_left][ink]);

    assign partial[ink] = {straight[10], straight} + {{2{left[9]}}, left};

    // The last share as a shift and a rounding carry, so that the lane below adds it into
    // its demand with one carry chain
    assign last_residual = residual[pick_right][ink];
    assign last_shift = mask_right ? 10'd0 : {last_residual[11], last_residual[11:3]};
    assign last_round = !mask_right && &last_residual[2:0];
    assign last[ink] = last_shift + 10'(last_round);
  end

endmodule

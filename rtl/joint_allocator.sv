// Joint drop allocator of one lane
//
// The prep stage saturates the interpolated amounts and adds the straight and
// left-diagonal shares from the row above. The last-diagonal stage adds the
// share of token t-2 and forms each entry's threshold for the carry and its
// residual term, clamped to ranges where the loop still gives exact results.
// The loop compares, sums, picks the highest qualifying entry and feeds half
// the residual back in one cycle, with one carry for each row of the lane.
module joint_allocator #(
  parameter int unsigned SLOTS = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Settings
  input  logic [7:1][1:0][11:0]           threshold,
  input  logic [7:1][1:0][11:0]           volume,
  input  logic [7:1][3:0]                 code,
  input  logic [7:1]                      enable,

  // Prep stage
  input  logic [1:0][13:0]                level_sum,
  input  logic [1:0][13:0]                level_carry,
  input  logic [1:0]                      level_carry_in,
  input  logic [1:0][11:0]                error_partial,

  // Last-diagonal stage
  input  logic [1:0][9:0]                 error_last,

  // Loop stage
  input  logic                            loop_valid,
  input  logic                            loop_slot,
  input  logic                            loop_live,
  input  logic                            loop_end,

  output logic [SLOTS-1:0][3:0][1:0][11:0] residual,
  output logic [SLOTS-1:0][3:0]           drop
);

  // Threshold that no carry reaches, for a disabled entry
  localparam logic signed [11:0] NEVER = 12'sd1024;

  function automatic logic [11:0] clamp_amount(input logic [13:0] x);
    if (x[13]) begin
      return 12'd0;
    end
    if (x[12]) begin
      return 12'd4095;
    end
    return x[11:0];
  endfunction

  // Carries lie in -1024..1023, so thresholds beyond that act the same
  function automatic logic [11:0] clamp_threshold(input logic signed [14:0] x);
    if (x < -15'sd1024) begin
      return -12'sd1024;
    end
    if (x > 15'sd1024) begin
      return 12'sd1024;
    end
    return x[11:0];
  endfunction

  // Keeps the 13-bit loop sum saturating to the same residual
  function automatic logic [12:0] clamp_volume(input logic signed [13:0] x);
    if (x < -14'sd3072) begin
      return -13'sd3072;
    end
    if (x > 14'sd3071) begin
      return 13'sd3071;
    end
    return x[12:0];
  endfunction

  function automatic logic [11:0] saturate(input logic signed [12:0] x);
    if (x[12] != x[11]) begin
      return {x[12], {11{!x[12]}}};
    end
    return x[11:0];
  endfunction

  // Prep stage, the rounded amount finished from carry-save form
  logic [1:0][13:0] level;
  logic [1:0][13:0] prep_demand;

  always_comb begin
    for (int ink = 0; ink < 2; ink++) begin
      level[ink] = level_sum[ink] + level_carry[ink] + 14'(level_carry_in[ink]);
    end
  end

  always_ff @(posedge clk) begin
    for (int ink = 0; ink < 2; ink++) begin
      prep_demand[ink] <= {2'b00, clamp_amount(level[ink])} + {{2{error_partial[ink][11]}}, error_partial[ink]};
    end
  end

  // Last-diagonal stage
  logic [1:0][13:0]      demand;
  logic [7:1][1:0][11:0] loop_threshold;
  logic [7:0][1:0][12:0] loop_volume;

  always_comb begin
    for (int ink = 0; ink < 2; ink++) begin
      demand[ink] = prep_demand[ink] + {{4{error_last[ink][9]}}, error_last[ink]};
    end
  end

  always_ff @(posedge clk) begin
    for (int ink = 0; ink < 2; ink++) begin
      loop_volume[0][ink] <= clamp_volume(demand[ink]);
      for (int k = 1; k < 8; k++) begin
        if (enable[k]) begin
          loop_threshold[k][ink] <= clamp_threshold($signed({{3{threshold[k][ink][11]}}, threshold[k][ink]}) - $signed({demand[ink][13], demand[ink]}));
        end else begin
          loop_threshold[k][ink] <= NEVER;
        end
        loop_volume[k][ink] <= clamp_volume(demand[ink] - {2'b00, volume[k][ink]});
      end
    end
  end

  // Loop
  logic [SLOTS-1:0][1:0][10:0] carry;
  logic [7:1]                  qualify;
  logic [7:0]                  pick;
  logic [7:0][1:0][11:0]       outcome;
  logic [1:0][11:0]            chosen;
  logic [3:0]                  chosen_drop;
  logic [1:0][10:0]            carry_next;

  always_comb begin
    for (int k = 1; k < 8; k++) begin
      qualify[k] = $signed({carry[0][0][10], carry[0][0]}) >= $signed(loop_threshold[k][0]) && $signed({carry[0][1][10], carry[0][1]}) >= $signed(loop_threshold[k][1]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int ink = 0; ink < 2; ink++) begin
        outcome[k][ink] = saturate({{2{carry[0][ink][10]}}, carry[0][ink]} + loop_volume[k][ink]);
      end
    end
  end

  // Highest qualifying entry, entry 0 when none
  always_comb begin
    pick[0] = !(|qualify);
    for (int k = 1; k < 7; k++) begin
      pick[k] = qualify[k] && !(|(qualify >> k));
    end
    pick[7] = qualify[7];
  end

  always_comb begin
    chosen = '0;
    chosen_drop = '0;
    for (int k = 0; k < 8; k++) begin
      if (pick[k]) begin
        chosen = chosen | outcome[k];
      end
    end
    for (int k = 1; k < 8; k++) begin
      if (pick[k]) begin
        chosen_drop = chosen_drop | code[k];
      end
    end
    for (int ink = 0; ink < 2; ink++) begin
      carry_next[ink] = chosen[ink][11:1];
    end
  end

  // Carry ring, cleared after the last column of a row
  always_ff @(posedge clk) begin
    if (loop_valid) begin
      for (int s = 1; s < int'(SLOTS); s++) begin
        carry[s - 1] <= carry[s];
      end
      if (!loop_live) begin
        carry[SLOTS - 1] <= carry[0];
      end else if (loop_end) begin
        carry[SLOTS - 1] <= '0;
      end else begin
        carry[SLOTS - 1] <= carry_next;
      end
    end
    if (!rst_n) begin
      carry <= '0;
    end
  end

  // Residual history and drop codes of each row
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (loop_valid && loop_slot == 1'(s)) begin
        residual[s][0] <= chosen;
        residual[s][3:1] <= residual[s][2:0];
        drop[s] <= loop_live ? chosen_drop : 4'h0;
      end
    end
  end

endmodule

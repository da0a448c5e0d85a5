// Error line between row groups
//
// The last row's errors for the row below are rounded to steps of 8, with
// each column's remainder carried into the next, and packed eight columns to
// a word of one of three memories. The first row reads each word eight
// columns ahead and unpacks a column for each of its items. Reads at
// first-row column 0 mod 8 and writes at last-row column 3 mod 8 leave the
// same pipeline stage, so a memory never gets both in one cycle.
module error_line (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            last_word,

  // First row at stage 2, error out at its prep stage
  input  logic                  top_live,
  input  logic [12:0]           top_column,
  input  logic                  top_first_group,
  output logic [1:0][11:0]      top_error,

  // Last row at its stage 2, residuals from its loop
  input  logic                  bottom_live,
  input  logic [12:0]           bottom_column,
  input  logic                  bottom_first_group,
  input  logic [3:0][1:0][11:0] bottom_residual
);

  localparam int unsigned MEMORIES = 3;
  localparam int unsigned REQUEST_DELAY = 3;
  localparam int unsigned SHARE_DELAY = 5;

  // Requests at stage 2
  logic       read_request;
  logic [9:0] read_word;
  logic       write_request;
  logic [9:0] write_word;

  assign read_request = top_live && top_column[2:0] == 3'd0;
  assign read_word = top_column[12:3] == last_word ? 10'd0 : top_column[12:3] + 10'd1;

  // The last word of a group is finished at column 0 of the next group
  assign write_request = bottom_live && bottom_column[2:0] == 3'd3 && !(bottom_first_group && bottom_column[12:3] == 10'd0);
  assign write_word = bottom_column[12:3] == 10'd0 ? last_word : bottom_column[12:3] - 10'd1;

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

  // Both phases share one request pipeline
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(read_request && write_request));

  // Request pipeline to stage 5
  logic [REQUEST_DELAY-1:0]       pipe_read;
  logic [REQUEST_DELAY-1:0]       pipe_write;
  logic [REQUEST_DELAY-1:0][9:0]  pipe_word;

  always_ff @(posedge clk) begin
    pipe_read[0] <= read_request;
    pipe_write[0] <= write_request;
    pipe_word[0] <= write_request ? write_word : read_word;
    for (int k = 1; k < REQUEST_DELAY; k++) begin
      pipe_read[k] <= pipe_read[k - 1];
      pipe_write[k] <= pipe_write[k - 1];
      pipe_word[k] <= pipe_word[k - 1];
    end
    if (!rst_n) begin
      pipe_read <= '0;
      pipe_write <= '0;
    end
  end

  // Memory inputs, sampled by the memories one cycle later
  logic [MEMORIES-1:0] ram_read;
  logic [MEMORIES-1:0] ram_write;
  logic [7:0]          ram_address;
  logic [MEMORIES-1:0] return_read;
  logic [127:0]        finished;
  logic [MEMORIES-1:0][127:0] read_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      ram_read[m] <= pipe_read[REQUEST_DELAY-1] && pipe_word[REQUEST_DELAY-1][9:8] == 2'(m);
      ram_write[m] <= pipe_write[REQUEST_DELAY-1] && pipe_word[REQUEST_DELAY-1][9:8] == 2'(m);
    end
    ram_address <= pipe_word[REQUEST_DELAY-1][7:0];
    return_read <= ram_read;
    if (!rst_n) begin
      ram_read <= '0;
      ram_write <= '0;
      return_read <= '0;
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_ram
    line_ram u_line_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_enable  (ram_read[m]),
      .write_enable (ram_write[m]),
      .address      (ram_address),
      .write_data   (finished),
      .read_data    (read_data[m])
    );
  end

  // Read word taken from the memory output
  logic [127:0] next_word;
  logic [127:0] current_word;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (return_read[m]) begin
        next_word <= read_data[m];
      end
    end
  end

  // Unpacking at the first row's stage 3
  logic       top_take;
  logic [2:0] top_place;
  logic       top_zero;
  logic [127:0] top_source;
  logic [15:0]  top_field;

  always_ff @(posedge clk) begin
    top_take <= read_request;
    top_place <= top_column[2:0];
    top_zero <= top_first_group;
  end

  assign top_source = top_place == 3'd0 ? next_word : current_word;
  assign top_field = top_source[16 * top_place +: 16];

  always_ff @(posedge clk) begin
    if (top_take) begin
      current_word <= next_word;
    end
    for (int ink = 0; ink < 2; ink++) begin
      if (top_zero) begin
        top_error[ink] <= 12'd0;
      end else begin
        top_error[ink] <= {top_field[8 * ink + 7], top_field[8 * ink +: 8], 3'b000};
      end
    end
  end

  // Last-row flags at stage 2: E of the previous column is complete
  logic       share_valid;
  logic       share_first;
  logic       share_final;
  logic [2:0] share_place;

  assign share_valid = bottom_live && !(bottom_first_group && bottom_column == 13'd0);
  assign share_first = bottom_column == 13'd1;
  assign share_final = bottom_column == 13'd0;
  assign share_place = bottom_column[2:0] - 3'd1;

  logic [SHARE_DELAY-1:0]      pipe_valid;
  logic [SHARE_DELAY-1:0]      pipe_first;
  logic [SHARE_DELAY-1:0]      pipe_final;
  logic [SHARE_DELAY-1:0][2:0] pipe_place;

  always_ff @(posedge clk) begin
    pipe_valid[0] <= share_valid;
    pipe_first[0] <= share_first;
    pipe_final[0] <= share_final;
    pipe_place[0] <= share_place;
    for (int k = 1; k < SHARE_DELAY; k++) begin
      pipe_valid[k] <= pipe_valid[k - 1];
      pipe_first[k] <= pipe_first[k - 1];
      pipe_final[k] <= pipe_final[k - 1];
      pipe_place[k] <= pipe_place[k - 1];
    end
    if (!rst_n) begin
      pipe_valid <= '0;
    end
  end

  // Error of the row below, one stage after the last row's loop
  logic [1:0][11:0] share_partial;
  logic [1:0][9:0]  share_last;

  error_forward #(
    .UPPER_SLOT (0),
    .LEAD       (1'b0),
    .LINE       (1'b1)
  ) u_forward (
    .residual   (bottom_residual),
    .last_valid (1'b0),
    .last_slot  (1'b0),
    .loop_valid ('0),
    .loop_slot  ('0),
    .mask_left  (pipe_first[SHARE_DELAY-1]),
    .mask_right (pipe_final[SHARE_DELAY-1]),
    .partial    (share_partial),
    .last       (share_last)
  );

  logic [1:0][11:0] line_error;
  logic             line_valid;
  logic             line_first;
  logic [2:0]       line_place;

  always_ff @(posedge clk) begin
    for (int ink = 0; ink < 2; ink++) begin
      line_error[ink] <= share_partial[ink] + {{2{share_last[ink][9]}}, share_last[ink]};
    end
    line_valid <= pipe_valid[SHARE_DELAY-1];
    line_first <= pipe_first[SHARE_DELAY-1];
    line_place <= pipe_place[SHARE_DELAY-1];
    if (!rst_n) begin
      line_valid <= 1'b0;
    end
  end

  // Rounding with the remainder carried from column to column
  logic [1:0][2:0]  rest;
  logic [1:0][12:0] rounded;
  logic [15:0]      stored;
  logic [6:0][15:0] assembly;

  always_comb begin
    for (int ink = 0; ink < 2; ink++) begin
      rounded[ink] = {line_error[ink][11], line_error[ink]} + 13'd4;
      if (!line_first) begin
        rounded[ink] = rounded[ink] + {{10{rest[ink][2]}}, rest[ink]};
      end
      if (!rounded[ink][12] && rounded[ink][11:10] != 2'b00) begin
        stored[8 * ink +: 8] = 8'd127;
      end else begin
        stored[8 * ink +: 8] = rounded[ink][10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      for (int ink = 0; ink < 2; ink++) begin
        rest[ink] <= {!rounded[ink][2], rounded[ink][1:0]};
      end
      if (line_place == 3'd7) begin
        finished <= {stored, assembly};
      end else begin
        assembly[line_place] <= stored;
      end
    end
  end

endmodule

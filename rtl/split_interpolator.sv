// Split interpolator of one lane
//
// The channel value's high byte reads the lane's curve word and the low byte
// is the fraction, which we recode into radix-4 Booth digits while the memory
// reads. The memory output is registered first. Each ink's base, rounding
// constant and partial products are then reduced to carry-save form, and the
// allocator's prep stage finishes the sum above the rounding point.
module split_interpolator (
  input  logic                 clk,

  // Stage 1
  input  logic                 lookup,
  input  logic [15:0]          value,

  // Curve port
  input  logic                 curve_read,
  input  logic                 curve_write,
  input  logic [7:0]           curve_address,
  input  logic [63:0]          curve_data,
  output logic [63:0]          curve_word,

  // Prep stage: amount before saturation is sum + carry + carry_in
  output logic [1:0][13:0]     level_sum,
  output logic [1:0][13:0]     level_carry,
  output logic [1:0]           level_carry_in
);

  // Three rows into two, carries above the sums
  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [24:0] majority;
    majority = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  logic        curve_access;
  logic [7:0]  address;
  logic [63:0] read_data;
  logic [7:0]  fraction_read;
  logic [63:0] word;

  assign curve_access = curve_read | curve_write;
  assign address = curve_access ? curve_address : value[15:8];

  curve_ram u_curve_ram (
    .clk          (clk),
    .read_enable  (lookup | curve_read),
    .write_enable (curve_write),
    .address      (address),
    .write_data   (curve_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    fraction_read <= value[7:0];
    word <= read_data;
  end

  assign curve_word = word;

  // Booth digits of the fraction, digit j from bits 2j+1, 2j and 2j-1
  logic [10:0] bits;
  logic [4:0]  negative;
  logic [4:0]  single;
  logic [4:0]  double;

  assign bits = {2'b00, fraction_read, 1'b0};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      negative[j] <= bits[2 * j + 2] && !(bits[2 * j + 1] && bits[2 * j]);
      single[j] <= bits[2 * j + 1] ^ bits[2 * j];
      double[j] <= bits[2 * j + 2] ? !bits[2 * j + 1] && !bits[2 * j] : bits[2 * j + 1] && bits[2 * j];
    end
  end

  // Word is {DS, DB, LS, LB}
  for (genvar ink = 0; ink < 2; ink++) begin : g_ink
    logic [15:0]      base;
    logic [15:0]      slope;
    logic [6:0][25:0] row;
    logic [51:0]      first_a;
    logic [51:0]      first_b;
    logic [51:0]      second;
    logic [51:0]      third;
    logic [51:0]      fourth;
    logic             low_carry;

    assign base = word[32 * ink +: 16];
    assign slope = word[32 * ink + 16 +: 16];

    // Base, then the constants with the ones of negative digits. Each term's
    // sign bit is inverted instead of extended, and the constant takes back
    // 2^17 at every term's weight, which keeps the rows short.
    assign row[0] = {2'b00, base, 8'h00};
    assign row[1] = 26'h1560800 | {17'd0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    // Partial products, inverted for a negative digit
    for (genvar j = 0; j < 5; j++) begin : g_digit
      logic [17:0] term;

      assign term = (single[j] ? {{2{slope[15]}}, slope} : double[j] ? {slope[15], slope, 1'b0} : 18'd0) ^ {18{negative[j]}};
      assign row[2 + j] = 26'({!term[17], term[16:0]}) << (2 * j);
    end

    assign first_a = compress(row[0], row[1], row[2]);
    assign first_b = compress(row[3], row[4], row[5]);
    assign second = compress(first_a[25:0], first_a[51:26], first_b[25:0]);
    assign third = compress(second[25:0], second[51:26], first_b[51:26]);
    assign fourth = compress(third[25:0], third[51:26], row[6]);

    // Only the carry out of the bits below the rounding point is kept
    assign low_carry = 1'(({1'b0, fourth[11:0]} + {1'b0, fourth[37:26]}) >> 12);

    always_ff @(posedge clk) begin
      level_sum[ink] <= fourth[25:12];
      level_carry[ink] <= fourth[51:38];
      level_carry_in[ink] <= low_carry;
    end
  end

endmodule

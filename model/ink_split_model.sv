// Bit-exact reference model of the ink split block
package ink_split_model;

  localparam int ENGINES = 8;
  localparam int ROWS = 4;
  localparam int ENTRIES = 8;
  localparam int SKEW_TOKENS = 9;

  // One ladder entry as the allocator uses it
  typedef struct {
    int light_volume;
    int dark_volume;
    int light_threshold;
    int dark_threshold;
    int light_code;
    int dark_code;
    bit enable;
  } entry_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Curve interpolation, rounded once to the allocator unit
  function automatic int interpolate(logic [15:0] base, logic [15:0] slope, logic [7:0] fraction);
    int base_value;
    int slope_value;
    int fraction_value;
    int sum;
    base_value = int'(base);
    slope_value = int'($signed(slope));
    fraction_value = int'(fraction);
    sum = base_value * 256 + slope_value * fraction_value + 2048;
    return clamp(sum >>> 12, 0, 4095);
  endfunction

  // Ladder entry from its two register words
  function automatic entry_t decode_entry(logic [31:0] volume, logic [31:0] threshold, bit enable);
    entry_t entry;
    entry.light_volume = int'(volume[11:0]);
    entry.dark_volume = int'(volume[23:12]);
    entry.light_code = int'(volume[25:24]);
    entry.dark_code = int'(volume[27:26]);
    entry.light_threshold = int'($signed(threshold[11:0]));
    entry.dark_threshold = int'($signed(threshold[23:12]));
    entry.enable = enable;
    return entry;
  endfunction

  // Error shares of one residual
  function automatic void split_residual(int residual, output int right, output int diagonal, output int straight);
    int down;
    right = residual >>> 1;
    down = residual - right;
    diagonal = down >>> 2;
    straight = down - 2 * diagonal;
  endfunction

  // One strip engine: the drop slots of a page's positions, before the stitch mask.
  // The ladder words are the engine's own, with bit 31 already cleared by the ink limit.
  class strip_model;
    int width = 64;
    int groups = 1;
    logic [31:0] volume[1:7];
    logic [31:0] threshold[1:7];
    logic [63:0] curve[256];
    logic [63:0] pixels[$];
    logic [15:0] drops[$];

    function new();
      for (int k = 1; k < ENTRIES; k++) begin
        volume[k] = '0;
        threshold[k] = '0;
      end
      for (int w = 0; w < 256; w++)
        curve[w] = '0;
    endfunction

    // Settings word at engine settings address, or zero where none is held
    function logic [31:0] settings_word(int address);
      if (address == 0)
        return 32'(width);
      if (address >= 1 && address <= 7)
        return volume[address];
      if (address >= 9 && address <= 15)
        return threshold[address - 8];
      return '0;
    endfunction

    function void run();
      entry_t ladder[ENTRIES];
      int error_light[];
      int error_dark[];
      int next_light[];
      int next_dark[];
      int carry_light;
      int carry_dark;
      int rest_light;
      int rest_dark;

      ladder[0] = decode_entry('0, '0, 1'b1);
      for (int k = 1; k < ENTRIES; k++)
        ladder[k] = decode_entry(volume[k], threshold[k], volume[k][31]);

      error_light = new[width];
      error_dark = new[width];
      next_light = new[width];
      next_dark = new[width];
      for (int c = 0; c < width; c++) begin
        error_light[c] = 0;
        error_dark[c] = 0;
      end

      drops.delete();
      for (int p = 0; p < groups * width; p++)
        drops.push_back('0);

      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < ROWS; i++) begin
          for (int c = 0; c < width; c++) begin
            next_light[c] = 0;
            next_dark[c] = 0;
          end
          carry_light = 0;
          carry_dark = 0;

          for (int c = 0; c < width; c++) begin
            int position;
            logic [15:0] value;
            logic [63:0] word;
            int amount_light;
            int amount_dark;
            int demand_light;
            int demand_dark;
            int chosen;
            int residual_light;
            int residual_dark;
            int right;
            int diagonal;
            int straight;

            position = g * width + c;
            value = pixels[position][16 * i +: 16];
            word = curve[value[15:8]];
            amount_light = interpolate(word[15:0], word[31:16], value[7:0]);
            amount_dark = interpolate(word[47:32], word[63:48], value[7:0]);
            demand_light = amount_light + error_light[c] + carry_light;
            demand_dark = amount_dark + error_dark[c] + carry_dark;

            // highest enabled entry that both inks reach
            chosen = 0;
            for (int k = ENTRIES - 1; k > 0; k--) begin
              if (ladder[k].enable && demand_light >= ladder[k].light_threshold
                  && demand_dark >= ladder[k].dark_threshold) begin
                chosen = k;
                break;
              end
            end
            residual_light = clamp(demand_light - ladder[chosen].light_volume, -2048, 2047);
            residual_dark = clamp(demand_dark - ladder[chosen].dark_volume, -2048, 2047);
            drops[position][4 * i +: 2] = 2'(ladder[chosen].light_code);
            drops[position][4 * i + 2 +: 2] = 2'(ladder[chosen].dark_code);

            // shares to the right and to the row below
            split_residual(residual_light, right, diagonal, straight);
            carry_light = right;
            next_light[c] += straight;
            if (c > 0)
              next_light[c - 1] += diagonal;
            if (c < width - 1)
              next_light[c + 1] += diagonal;

            split_residual(residual_dark, right, diagonal, straight);
            carry_dark = right;
            next_dark[c] += straight;
            if (c > 0)
              next_dark[c - 1] += diagonal;
            if (c < width - 1)
              next_dark[c + 1] += diagonal;
          end

          if (i < ROWS - 1) begin
            for (int c = 0; c < width; c++) begin
              error_light[c] = next_light[c];
              error_dark[c] = next_dark[c];
            end
          end else begin
            // error line: steps of 8, each column's remainder into the next
            rest_light = 0;
            rest_dark = 0;
            for (int c = 0; c < width; c++) begin
              int total;
              int quotient;
              total = next_light[c] + rest_light;
              quotient = (total + 4) >>> 3;
              rest_light = total - 8 * quotient;
              error_light[c] = 8 * clamp(quotient, -128, 127);
              total = next_dark[c] + rest_dark;
              quotient = (total + 4) >>> 3;
              rest_dark = total - 8 * quotient;
              error_dark[c] = 8 * clamp(quotient, -128, 127);
            end
          end
        end
      end
    endfunction
  endclass

  // The whole block: pixel beats of a page in, drop beats out
  class page_model;
    int strip_width = 6144;
    int overlap = 64;
    int row_groups = 1;
    int ink_limit = 8191;
    logic [63:0] stitch_mask = '0;
    logic [31:0] ladder_volume[1:7];
    logic [31:0] ladder_threshold[1:7];
    logic [63:0] curve[ENGINES][256];
    logic [511:0] pixel_beats[$];
    logic [127:0] drop_beats[$];
    strip_model engine[ENGINES];

    function new();
      for (int k = 1; k < ENTRIES; k++) begin
        ladder_volume[k] = '0;
        ladder_threshold[k] = '0;
      end
      for (int e = 0; e < ENGINES; e++) begin
        engine[e] = new();
        for (int w = 0; w < 256; w++)
          curve[e][w] = '0;
      end
    endfunction

    function int stagger();
      return strip_width - overlap;
    endfunction

    function int beats();
      return row_groups * strip_width + (ENGINES - 1) * stagger();
    endfunction

    // Volume word as the engines get it, with the ink limit applied once per page
    function logic [31:0] engine_volume(int k);
      logic [31:0] word;
      int total;
      word = ladder_volume[k];
      total = int'(word[11:0]) + int'(word[23:12]);
      if (total > ink_limit)
        word[31] = 1'b0;
      return word;
    endfunction

    // Whether engine's slot at a column is zeroed by the stitch mask
    function bit masked(int e, int column);
      if (e < ENGINES - 1 && column >= strip_width - overlap && stitch_mask[column - (strip_width - overlap)])
        return 1'b1;
      if (e > 0 && column < overlap && !stitch_mask[column])
        return 1'b1;
      return 1'b0;
    endfunction

    function void run();
      int distance;
      int positions;
      distance = stagger();
      positions = row_groups * strip_width;

      for (int e = 0; e < ENGINES; e++) begin
        engine[e].width = strip_width;
        engine[e].groups = row_groups;
        for (int k = 1; k < ENTRIES; k++) begin
          engine[e].volume[k] = engine_volume(k);
          engine[e].threshold[k] = ladder_threshold[k];
        end
        for (int w = 0; w < 256; w++)
          engine[e].curve[w] = curve[e][w];

        // an engine's first columns come from the slot before it
        engine[e].pixels.delete();
        for (int p = 0; p < positions; p++) begin
          int column;
          int source;
          column = p % strip_width;
          source = (e > 0 && column < overlap) ? e - 1 : e;
          engine[e].pixels.push_back(pixel_beats[e * distance + p][64 * source +: 64]);
        end
        engine[e].run();
      end

      drop_beats.delete();
      for (int b = 0; b < beats(); b++) begin
        logic [127:0] beat;
        beat = '0;
        for (int e = 0; e < ENGINES; e++) begin
          int p;
          p = b - e * distance;
          if (p >= 0 && p < positions && !masked(e, p % strip_width))
            beat[16 * e +: 16] = engine[e].drops[p];
        end
        drop_beats.push_back(beat);
      end
    endfunction
  endclass

endpackage

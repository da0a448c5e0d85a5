// Block-wide constants
package ink_split_pkg;

  // Lanes per engine, 4 or 2
  localparam int unsigned LANES = 4;

  localparam int unsigned ENGINES = 8;
  localparam int unsigned ROWS = 4;

  // Least and largest strip width, largest overlap
  localparam int unsigned MIN_WIDTH = 64;
  localparam int unsigned MAX_WIDTH = 6144;
  localparam int unsigned MAX_OVERLAP = 64;

  // Tokens between a pixel and its drops, from the wavefront skew
  localparam int unsigned SKEW_TOKENS = 9;

endpackage

// Shared widths and encodings
package rop_pkg;

  // quad and block geometry
  localparam int QUAD_BITS = 128;
  localparam int QUAD_BE_BITS = 16;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BE_BITS = 32;
  localparam int VA_BITS = 44;
  localparam int PA_BITS = 36;
  localparam int BLOCK_ADDR_BITS = 30;

  // tile key: surface and tile index relative to the surface's first tile
  localparam int SURFACE_BITS = 4;
  localparam int SURFACES = 16;
  localparam int TILE_BITS = 28;
  localparam int REL_TILE_BITS = 18;
  localparam int OFFSET_BITS = 12;
  localparam int PFN_BITS = 20;
  localparam int BASE_BITS = 24;

  // slice interface
  localparam int SLICES = 4;
  localparam int SLICE_CREDITS = 8;
  localparam int SLICE_SCAN_CHAINS = 2;

  // miss request kinds
  localparam logic MISS_TRANSLATION = 1'b0;
  localparam logic MISS_RESIDENCY = 1'b1;

  // top-level scan chains: two a slice, seven core chains and one control chain at the top
  localparam int SCAN_CHAINS = 16;

endpackage

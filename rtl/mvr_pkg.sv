package mvr_pkg;

  // sizing
  localparam int VIEWS = 4;
  localparam int SLOTS = 4;
  localparam int TILES = VIEWS * SLOTS;

  // tile latency, input register to output register, both lanes
  localparam int TILE_LATENCY = 8;

  // meshlet limits
  localparam int MAX_VERTICES = 64;
  localparam int MAX_TRIANGLES = 126;

  // descriptor RAM accesses per meshlet set the shortest admission interval
  localparam int MIN_ADMIT_INTERVAL = 8;

  // register ring
  localparam logic [3:0] RING_NODE = 4'h5;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hbf80_0000;
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;

endpackage

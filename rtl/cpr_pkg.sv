// Archivolt-CPR shared parameters
package cpr_pkg;

  // sizing parameter: number of test phases (12 to 20)
  localparam int NUM_PHASES = 20;

  // phase codes span a full turn in 4*NUM_PHASES steps
  localparam int PHASE_BITS = $clog2(4 * NUM_PHASES);

  // half the test phases; phase b rotates by (b - HALF_PHASES) steps
  localparam int HALF_PHASES = NUM_PHASES / 2;

  // symbol lanes
  localparam int NUM_LANES = 16;
  localparam int NUM_TILES = 8;
  localparam int LANES_PER_TILE = 2;

  // metric and sum widths
  localparam int ROT_BITS = 10;
  localparam int METRIC_BITS = 10;
  localparam int TILE_SUM_BITS = 12;
  localparam int BLOCK_SUM_BITS = 15;
  localparam int WINDOW_SUM_BITS = 17;

  // fixed latency from eq_* to dm_*, in cycles
  localparam int LATENCY = 20;

endpackage

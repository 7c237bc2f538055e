// Sum tree: tile-pair sums per row in stage 9, block sums in stage 10. The
// block sum register holds 0 for a slot without a block, and reset clears
// it, so the window can add it as it stands.
module cpr_sum_tree
  import cpr_pkg::*;
#(
  localparam int ROWS = NUM_TILES / 2,
  localparam int PAIR_SUM_BITS = TILE_SUM_BITS + 1
) (
  input  logic                                                 clk,
  input  logic                                                 reset_n,
  input  logic                                                 scan_en,
  input  logic                                                 valid_tile,
  input  logic                                                 valid_pair,
  input  logic                                                 valid_block,
  input  logic [NUM_TILES-1:0][NUM_PHASES*TILE_SUM_BITS-1:0]   tile_sum,
  output logic [NUM_PHASES-1:0][BLOCK_SUM_BITS-1:0]            block_sum
);

  logic [ROWS-1:0][NUM_PHASES-1:0][PAIR_SUM_BITS-1:0] pair_sum;
  logic [NUM_PHASES-1:0][BLOCK_SUM_BITS-1:0]          row_total;
  logic                                               block_clk;

  // tile pairs, one gate per row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                                         pair_clk;
    logic [NUM_PHASES-1:0][PAIR_SUM_BITS-1:0]     pair_register;

    cpr_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (valid_tile),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int phase = 0; phase < NUM_PHASES; phase++) begin
        pair_register[phase] <= PAIR_SUM_BITS'(tile_sum[2*row][TILE_SUM_BITS*phase +: TILE_SUM_BITS])
                              + PAIR_SUM_BITS'(tile_sum[2*row+1][TILE_SUM_BITS*phase +: TILE_SUM_BITS]);
      end
    end

    assign pair_sum[row] = pair_register;
  end

  // block sums; an empty slot loads 0 once behind a block
  always_comb begin
    for (int phase = 0; phase < NUM_PHASES; phase++) begin
      row_total[phase] = '0;
      for (int row = 0; row < ROWS; row++) begin
        row_total[phase] = row_total[phase] + BLOCK_SUM_BITS'(pair_sum[row][phase]);
      end
    end
  end

  cpr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (valid_pair | valid_block | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (valid_pair && reset_n) begin
      block_sum <= row_total;
    end else begin
      block_sum <= '0;
    end
  end

endmodule

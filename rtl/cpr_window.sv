// Window sums. The block sum of stage 10 and its copy in stage 11 hold 0 for
// a slot without a block, and reset clears them, so the window adds them as
// they stand. Stage 11 adds the sums of slots n-1 and n, and stage 12 adds
// that of slot n+1, which is then in stage 10. Stage 12 also decides whether
// the slot may move U.
module cpr_window
  import cpr_pkg::*;
#(
  localparam int PAIR_SUM_BITS = BLOCK_SUM_BITS + 1
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,
  input  logic                                         valid_block,
  input  logic                                         valid_pair,
  input  logic                                         has_metric_next,
  input  logic                                         has_metric_center,
  input  logic                                         has_metric_previous,
  input  logic [NUM_PHASES-1:0][BLOCK_SUM_BITS-1:0]    block_sum,
  output logic [NUM_PHASES-1:0][WINDOW_SUM_BITS-1:0]   window_sum,
  output logic                                         update
);

  logic [NUM_PHASES-1:0][BLOCK_SUM_BITS-1:0]    previous_sum;
  logic [NUM_PHASES-1:0][PAIR_SUM_BITS-1:0]     pair_sum;
  logic                                         previous_clk;
  logic                                         pair_clk;
  logic                                         window_clk;

  // stage 11: copy of the block sum, and the sum of slots n-1 and n
  cpr_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (valid_block | valid_pair | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (reset_n) begin
      previous_sum <= block_sum;
    end else begin
      previous_sum <= '0;
    end
  end

  cpr_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (valid_block),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int phase = 0; phase < NUM_PHASES; phase++) begin
      pair_sum[phase] <= PAIR_SUM_BITS'(previous_sum[phase]) + PAIR_SUM_BITS'(block_sum[phase]);
    end
  end

  // stage 12
  cpr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (valid_pair),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int phase = 0; phase < NUM_PHASES; phase++) begin
      window_sum[phase] <= WINDOW_SUM_BITS'(pair_sum[phase]) + WINDOW_SUM_BITS'(block_sum[phase]);
    end
  end

  always_ff @(posedge clk) begin
    update <= valid_pair & (has_metric_next | has_metric_center | has_metric_previous) & reset_n;
  end

endmodule

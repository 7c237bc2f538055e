// Minimum search over the window sums, in two stages of comparisons. Stage
// 13 keeps the best of each group of four test phases and stage 14 the best
// of the groups. Each candidate carries its test phase and the pilot
// symbol's quadrant at that phase, so the unwrap gets both at once. Equal
// sums keep the lower phase.
module cpr_min_search
  import cpr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(NUM_PHASES),
  localparam int GROUPS = (NUM_PHASES + 3) / 4
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,
  input  logic                                         valid_window,
  input  logic                                         valid_group,
  input  logic [NUM_PHASES-1:0][WINDOW_SUM_BITS-1:0]   window_sum,
  input  logic [NUM_PHASES-1:0][1:0]                   pilot_quadrant,
  input  logic [1:0]                                   pilot_entry,
  input  logic                                         update_window,
  input  logic                                         pilot_window,
  output logic [INDEX_BITS-1:0]                        phase_index,
  output logic [1:0]                                   quadrant,
  output logic [1:0]                                   entry,
  output logic                                         update,
  output logic                                         use_pilot
);

  typedef struct packed {
    logic [WINDOW_SUM_BITS-1:0] sum;
    logic [INDEX_BITS-1:0]      index;
    logic [1:0]                 quadrant;
  } candidate_t;

  // the group's own phase is implied by its place, so only the offset is kept
  typedef struct packed {
    logic [WINDOW_SUM_BITS-1:0] sum;
    logic [1:0]                 offset;
    logic [1:0]                 quadrant;
  } group_t;

  function automatic candidate_t lower(input candidate_t left, input candidate_t right);
    return (left.sum <= right.sum) ? left : right;
  endfunction

  group_t [GROUPS-1:0]        group_best;
  group_t [GROUPS-1:0]        group;
  logic [1:0]                 entry_group;
  logic [INDEX_BITS-1:0]      best_index;
  logic [1:0]                 best_quadrant;
  logic                       update_group;
  logic                       pilot_group;
  logic                       group_clk;
  logic                       result_clk;

  // stage 13: best of each group of four
  always_comb begin
    for (int index = 0; index < GROUPS; index++) begin
      candidate_t best;
      best.sum = window_sum[4*index];
      best.index = INDEX_BITS'(4 * index);
      best.quadrant = pilot_quadrant[4*index];
      for (int offset = 1; offset < 4; offset++) begin
        if (4 * index + offset < NUM_PHASES) begin
          candidate_t next;
          next.sum = window_sum[4*index+offset];
          next.index = INDEX_BITS'(4 * index + offset);
          next.quadrant = pilot_quadrant[4*index+offset];
          best = lower(best, next);
        end
      end
      group_best[index].sum = best.sum;
      group_best[index].offset = best.index[1:0];
      group_best[index].quadrant = best.quadrant;
    end
  end

  cpr_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (valid_window),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group <= group_best;
    entry_group <= pilot_entry;
  end

  // stage 14: best of the groups, pairwise in order so that ties keep the lower phase
  always_comb begin
    candidate_t level [GROUPS];
    int         count;
    for (int index = 0; index < GROUPS; index++) begin
      level[index].sum = group[index].sum;
      level[index].index = INDEX_BITS'(4 * index) | INDEX_BITS'(group[index].offset);
      level[index].quadrant = group[index].quadrant;
    end
    count = GROUPS;
    while (count > 1) begin
      for (int index = 0; index < count / 2; index++) begin
        level[index] = lower(level[2*index], level[2*index+1]);
      end
      if (count % 2 == 1) begin
        level[count/2] = level[count-1];
      end
      count = (count + 1) / 2;
    end
    best_index = level[0].index;
    best_quadrant = level[0].quadrant;
  end

  cpr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_group),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    phase_index <= best_index;
    quadrant <= best_quadrant;
    entry <= entry_group;
  end

  // slot bits
  always_ff @(posedge clk) begin
    update_group <= update_window & reset_n;
    pilot_group <= pilot_window & reset_n;
    update <= update_group & reset_n;
    use_pilot <= pilot_group & reset_n;
  end

endmodule

// Unwrap and the decided-phase registers. U moves by the step
// d = ((b - U) mod B) - h, which is ((k - U + h) mod B) - h with k = b - h,
// or is set to k + qB with q = (e - r[b]) mod 4 when the slot's pilot anchors
// it. U is one register and its update takes one cycle, because slot n+1
// starts from the U of slot n. Stage 16 copies U for every tile row.
module cpr_unwrap
  import cpr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(NUM_PHASES),
  localparam int ROWS = NUM_TILES / 2
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                update,
  input  logic                                use_pilot,
  input  logic [INDEX_BITS-1:0]               phase_index,
  input  logic [1:0]                          quadrant,
  input  logic [1:0]                          entry,
  input  logic                                valid_phase,
  input  logic                                phase_read,
  output logic [ROWS-1:0][PHASE_BITS-1:0]     decided_phase,
  output logic [ROWS-1:0]                     decided_valid
);

  localparam int TURN = 4 * NUM_PHASES;

  int                    residue;
  int                    difference;
  int                    stepped;
  int                    anchored;
  logic [PHASE_BITS-1:0] phase;
  logic [1:0]            correction;
  logic [PHASE_BITS-1:0] next_phase;
  logic                  phase_clk;
  logic                  decided_clk;

  assign correction = entry - quadrant;

  always_comb begin
    residue = int'(phase) % NUM_PHASES;
    difference = int'(phase_index) - residue;
    if (difference < 0) begin
      difference = difference + NUM_PHASES;
    end
    stepped = int'(phase) + difference - HALF_PHASES;
    if (stepped < 0) begin
      stepped = stepped + TURN;
    end
    if (stepped >= TURN) begin
      stepped = stepped - TURN;
    end
    anchored = int'(phase_index) - HALF_PHASES + int'(correction) * NUM_PHASES;
    if (anchored < 0) begin
      anchored = anchored + TURN;
    end
    next_phase = PHASE_BITS'(use_pilot ? anchored : stepped);
  end

  // stage 15
  cpr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (update | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= next_phase;
    end
  end

  // stage 16, one copy per row
  always_ff @(posedge clk) begin
    decided_valid <= {ROWS{valid_phase & reset_n}};
  end

  cpr_clock_gate u_decided_gate (
    .clk         (clk),
    .enable      (valid_phase | phase_read),
    .test_enable (scan_en),
    .gated_clk   (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    decided_phase <= {ROWS{phase}};
  end

endmodule

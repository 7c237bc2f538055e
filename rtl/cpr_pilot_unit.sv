// Pilot unit. In stage 3 it takes the block's first pilot symbol (the lowest
// lane with its pilot flag set) and carries it, with its sequence entry e, to
// stage 11. There it rotates the symbol by every test phase with the tiles'
// rotator and registers the quadrant r[b] at each phase b beside the window
// sums. The minimum search picks r[b] with its result, and the unwrap forms
// the correction q = (e - r[b]) mod 4.
module cpr_pilot_unit
  import cpr_pkg::*;
#(
  localparam int FIRST_STAGE = 4,
  localparam int LAST_STAGE = 11
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               valid_block,
  input  logic                               pilot_enable,
  input  logic [NUM_LANES-1:0]               pilot_flag,
  input  logic [255:0]                       symbols,
  input  logic [1:0]                         entry_first,
  output logic [NUM_PHASES-1:0][1:0]         quadrant,
  output logic [1:0]                         entry_last,
  output logic                               use_pilot
);

  logic [15:0]                               first_symbol;
  logic [LAST_STAGE:FIRST_STAGE]             carries;
  logic [LAST_STAGE:FIRST_STAGE][15:0]       symbol;
  logic [LAST_STAGE:FIRST_STAGE][1:0]        entry;
  logic [NUM_PHASES-1:0][ROT_BITS-1:0]       rotated_x;
  logic [NUM_PHASES-1:0][ROT_BITS-1:0]       rotated_y;
  logic [NUM_PHASES-1:0][1:0]                rotated_quadrant;
  logic                                      first_carries;
  logic [15:0]                               first_register;
  logic                                      first_clk;
  logic                                      quadrant_clk;

  // first pilot lane
  always_comb begin
    first_symbol = symbols[15:0];
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (pilot_flag[lane]) begin
        first_symbol = symbols[16*lane +: 16];
      end
    end
  end

  // stage 4
  always_ff @(posedge clk) begin
    first_carries <= valid_block & pilot_enable & (|pilot_flag) & reset_n;
  end

  cpr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (valid_block & (|pilot_flag)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_register <= first_symbol;
  end

  assign carries[FIRST_STAGE] = first_carries;
  assign symbol[FIRST_STAGE] = first_register;
  assign entry[FIRST_STAGE] = entry_first;

  // stages 5 to 11
  for (genvar stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin : g_carry
    logic        carry_clk;
    logic        carries_register;
    logic [15:0] symbol_register;
    logic [1:0]  entry_register;

    always_ff @(posedge clk) begin
      carries_register <= carries[stage-1] & reset_n;
    end

    cpr_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carries[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      symbol_register <= symbol[stage-1];
      entry_register <= entry[stage-1];
    end

    assign carries[stage] = carries_register;
    assign symbol[stage] = symbol_register;
    assign entry[stage] = entry_register;
  end

  // quadrant at every test phase
  cpr_rotator u_rotator (
    .symbol_i  (symbol[LAST_STAGE][7:0]),
    .symbol_q  (symbol[LAST_STAGE][15:8]),
    .rotated_x (rotated_x),
    .rotated_y (rotated_y)
  );

  always_comb begin
    for (int phase = 0; phase < NUM_PHASES; phase++) begin
      rotated_quadrant[phase] = {rotated_y[phase][ROT_BITS-1], rotated_x[phase][ROT_BITS-1] ^ rotated_y[phase][ROT_BITS-1]};
    end
  end

  // stage 12
  always_ff @(posedge clk) begin
    use_pilot <= carries[LAST_STAGE] & reset_n;
  end

  cpr_clock_gate u_quadrant_gate (
    .clk         (clk),
    .enable      (carries[LAST_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    quadrant <= rotated_quadrant;
    entry_last <= entry[LAST_STAGE];
  end

endmodule

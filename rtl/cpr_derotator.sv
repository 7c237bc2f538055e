// Derotator for the tile's two lanes
//
// Splits the decided phase into quarter turns and a remainder, looks up the
// cosine and sine of the remainder, and holds the complex products of each
// raw symbol in the product registers. The second half turns the products by
// the quarter turns, rounds them half to even to input LSBs and saturates
// them to 8 bits for the tile's derotation registers. Rounding half to even
// commutes with negation, so the quarter turn costs no more than the
// rounding increment, and the short table keeps the products stage short.
module cpr_derotator (
  input  logic                            clk,
  input  logic [cpr_pkg::PHASE_BITS-1:0]  phase,
  input  logic [31:0]                     symbols,
  output logic [31:0]                     derotated
);

  import cpr_pkg::*;
  import cpr_constants_pkg::*;

  localparam int TABLE_BITS = 10;
  localparam int PRODUCT_BITS = 17;
  localparam int REMAINDER_BITS = $clog2(NUM_PHASES);

  typedef logic signed [TABLE_BITS-1:0] table_t;
  typedef logic signed [PRODUCT_BITS-1:0] product_t;

  // the table must turn by exactly a quarter every NUM_PHASES entries
  function automatic bit quarter_symmetric();
    for (int entry = 0; entry < 3 * NUM_PHASES; entry++) begin
      if (DEROT_COS[entry + NUM_PHASES] != -DEROT_SIN[entry]) begin
        return 1'b0;
      end
      if (DEROT_SIN[entry + NUM_PHASES] != DEROT_COS[entry]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  if (!quarter_symmetric()) begin : g_table_check
    $error("DEROT_COS and DEROT_SIN are not symmetric under a quarter turn");
  end

  // quarter turn and first-quadrant lookup
  logic [1:0]                quarter;
  logic [REMAINDER_BITS-1:0] remainder;
  table_t                    cosine;
  table_t                    sine;

  assign quarter = 2'(phase / NUM_PHASES);
  assign remainder = REMAINDER_BITS'(phase % NUM_PHASES);
  assign cosine = table_t'(DEROT_COS[PHASE_BITS'(remainder)]);
  assign sine = table_t'(DEROT_SIN[PHASE_BITS'(remainder)]);

  logic [1:0] quarter_q;

  always_ff @(posedge clk) begin
    quarter_q <= quarter;
  end

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane

    logic signed [7:0] symbol_i;
    logic signed [7:0] symbol_q;

    assign symbol_i = symbols[16*lane +: 8];
    assign symbol_q = symbols[16*lane+8 +: 8];

    // complex products, below 2^16 in magnitude
    product_t i_cos;
    product_t q_sin;
    product_t i_sin;
    product_t q_cos;
    product_t product_x;
    product_t product_y;

    assign i_cos = symbol_i * cosine;
    assign q_sin = symbol_q * sine;
    assign i_sin = symbol_i * sine;
    assign q_cos = symbol_q * cosine;
    assign product_x = i_cos - q_sin;
    assign product_y = i_sin + q_cos;

    product_t product_x_q;
    product_t product_y_q;

    always_ff @(posedge clk) begin
      product_x_q <= product_x;
      product_y_q <= product_y;
    end

    // quarter turn: multiply by j once per quarter
    product_t turned_x;
    product_t turned_y;
    logic     negate_x;
    logic     negate_y;

    assign turned_x = quarter_q[0] ? product_y_q : product_x_q;
    assign turned_y = quarter_q[0] ? product_x_q : product_y_q;
    assign negate_x = quarter_q[1] ^ quarter_q[0];
    assign negate_y = quarter_q[1];

    assign derotated[16*lane +: 8] = round_saturate(turned_x, negate_x);
    assign derotated[16*lane+8 +: 8] = round_saturate(turned_y, negate_y);

  end

  // round half to even at 1/256, negate if asked, then clip to -128..127
  function automatic logic [7:0] round_saturate(input product_t product, input logic negate);
    logic signed [8:0] whole;
    logic              round_up;
    logic signed [9:0] rounded;
    whole = product[PRODUCT_BITS-1:8];
    round_up = product[7] && ((|product[6:0]) || whole[0]);
    // -(whole + round_up) = ~whole + !round_up
    rounded = $signed(10'(whole) ^ {10{negate}}) + $signed({9'd0, round_up ^ negate});
    if (rounded > 10'sd127) begin
      return 8'h7f;
    end else if (rounded < -10'sd128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

endmodule

// Test-phase rotator
//
// Rotates one symbol by every test phase with the signed-digit constants,
// at half-LSB resolution rounded half up. Each product is a sum of shifted
// copies of I or Q, one per nonzero digit. Phases +k and -k share their
// four products, because their cosines are equal and their sines opposite,
// so only the phases without a mirror build products of their own.
module cpr_rotator (
  input  logic [7:0] symbol_i,
  input  logic [7:0] symbol_q,
  output logic [cpr_pkg::NUM_PHASES-1:0][cpr_pkg::ROT_BITS-1:0] rotated_x,
  output logic [cpr_pkg::NUM_PHASES-1:0][cpr_pkg::ROT_BITS-1:0] rotated_y
);

  import cpr_pkg::*;
  import cpr_constants_pkg::*;

  localparam int PRODUCT_BITS = 18;

  if (CONSTANTS_NUM_PHASES != NUM_PHASES) begin : g_constants_check
    $error("cpr_constants_pkg was generated for another NUM_PHASES");
  end

  typedef logic signed [PRODUCT_BITS-1:0] product_t;
  typedef logic [$clog2(NUM_PHASES)-1:0] phase_t;

  product_t in_i;
  product_t in_q;

  assign in_i = PRODUCT_BITS'(signed'(symbol_i));
  assign in_q = PRODUCT_BITS'(signed'(symbol_q));

  // shift-and-add product with the digits of one constant
  function automatic product_t digit_product(
    input product_t value,
    input phase_t   phase,
    input logic     use_sine
  );
    product_t sum;
    int       sign;
    int       shift;
    sum = '0;
    for (int digit = 0; digit < CSD_DIGITS; digit++) begin
      sign = use_sine ? ROT_SIN_SIGN[phase][digit] : ROT_COS_SIGN[phase][digit];
      shift = use_sine ? ROT_SIN_SHIFT[phase][digit] : ROT_COS_SHIFT[phase][digit];
      if (sign > 0) begin
        sum = sum + (value <<< shift);
      end else if (sign < 0) begin
        sum = sum - (value <<< shift);
      end
    end
    return sum;
  endfunction

  // products of the phases without a mirror
  product_t i_cos [NUM_PHASES];
  product_t q_cos [NUM_PHASES];
  product_t i_sin [NUM_PHASES];
  product_t q_sin [NUM_PHASES];

  for (genvar phase = 0; phase < NUM_PHASES; phase++) begin : g_phase

    localparam int MIRROR = 2 * HALF_PHASES - phase;
    localparam bit SHARED = (phase < HALF_PHASES) && (MIRROR < NUM_PHASES)
                            && (ROT_COS[MIRROR] == ROT_COS[phase])
                            && (ROT_SIN[MIRROR] == -ROT_SIN[phase]);

    product_t sum_x;
    product_t sum_y;

    if (SHARED) begin : g_mirror
      // the mirror's sine has the opposite sign
      assign sum_x = i_cos[MIRROR] + q_sin[MIRROR];
      assign sum_y = q_cos[MIRROR] - i_sin[MIRROR];
    end else begin : g_own
      assign i_cos[phase] = digit_product(in_i, phase_t'(phase), 1'b0);
      assign q_cos[phase] = digit_product(in_q, phase_t'(phase), 1'b0);
      assign i_sin[phase] = digit_product(in_i, phase_t'(phase), 1'b1);
      assign q_sin[phase] = digit_product(in_q, phase_t'(phase), 1'b1);

      assign sum_x = i_cos[phase] - q_sin[phase];
      assign sum_y = i_sin[phase] + q_cos[phase];
    end

    // round half up at half-LSB resolution
    assign rotated_x[phase] = ROT_BITS'((sum_x + product_t'(64)) >>> 7);
    assign rotated_y[phase] = ROT_BITS'((sum_y + product_t'(64)) >>> 7);

  end

endmodule

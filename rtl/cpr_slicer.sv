// Format-selected slicer
//
// Finds the point of the symbol's format nearest to one rotated symbol and
// returns the distance along each axis, at half-LSB resolution, after folding
// the symbol into the first quadrant. QPSK and 16QAM are sliced per axis. For
// 8QAM we pick among the three folded candidates by the differences of their
// squared distances, which are linear in the folded coordinates. A distance
// of 64 or more always saturates the metric, so it is only flagged.
module cpr_slicer (
  input  logic [1:0]                   format,
  input  logic [cpr_pkg::ROT_BITS-1:0] rotated_x,
  input  logic [cpr_pkg::ROT_BITS-1:0] rotated_y,
  output logic [5:0]                   distance_x,
  output logic                         saturated_x,
  output logic [5:0]                   distance_y,
  output logic                         saturated_y
);

  import cpr_pkg::*;

  // constellation levels in input LSBs
  localparam int QPSK_LEVEL = 49;
  localparam int QAM8_INNER = 32;
  localparam int QAM8_OUTER = 87;
  localparam int QAM16_INNER = 22;
  localparam int QAM16_OUTER = 66;

  localparam logic [1:0] FORMAT_QPSK = 2'd0;
  localparam logic [1:0] FORMAT_QAM8 = 2'd1;
  localparam logic [1:0] FORMAT_QAM16 = 2'd2;

  localparam int FOLD_BITS = ROT_BITS;
  localparam int DIFF_BITS = ROT_BITS + 1;
  localparam int BOUND_BITS = ROT_BITS + 8;

  typedef logic [FOLD_BITS-1:0] fold_t;
  typedef logic signed [DIFF_BITS-1:0] diff_t;
  typedef logic signed [BOUND_BITS-1:0] bound_t;

  // 8QAM: the outer point on an axis beats the inner point when
  // (OUTER - INNER) * along - INNER * across > OUTER^2 - 2 * INNER^2
  localparam int QAM8_ALONG = QAM8_OUTER - QAM8_INNER;
  localparam int QAM8_BOUND = QAM8_OUTER * QAM8_OUTER - 2 * QAM8_INNER * QAM8_INNER;

  fold_t fold_x;
  fold_t fold_y;

  // fold into the first quadrant
  assign fold_x = rotated_x[ROT_BITS-1] ? fold_t'(-rotated_x) : fold_t'(rotated_x);
  assign fold_y = rotated_y[ROT_BITS-1] ? fold_t'(-rotated_y) : fold_t'(rotated_y);

  // 16QAM level per axis
  logic qam16_outer_x;
  logic qam16_outer_y;

  assign qam16_outer_x = fold_x >= fold_t'(QAM16_INNER + QAM16_OUTER);
  assign qam16_outer_y = fold_y >= fold_t'(QAM16_INNER + QAM16_OUTER);

  // 8QAM candidate
  bound_t bound_x;
  bound_t bound_y;
  logic   qam8_outer_x;
  logic   qam8_outer_y;

  assign bound_x = bound_t'(QAM8_ALONG) * bound_t'(fold_x) - bound_t'(QAM8_INNER) * bound_t'(fold_y);
  assign bound_y = bound_t'(QAM8_ALONG) * bound_t'(fold_y) - bound_t'(QAM8_INNER) * bound_t'(fold_x);
  assign qam8_outer_x = (bound_x > bound_t'(QAM8_BOUND)) && (fold_x >= fold_y);
  assign qam8_outer_y = (bound_y > bound_t'(QAM8_BOUND)) && (fold_y > fold_x);

  // nearest level per axis, half-LSB
  fold_t level_x;
  fold_t level_y;

  always_comb begin
    case (format)
      FORMAT_QPSK: begin
        level_x = fold_t'(2 * QPSK_LEVEL);
        level_y = fold_t'(2 * QPSK_LEVEL);
      end
      FORMAT_QAM8: begin
        if (qam8_outer_x) begin
          level_x = fold_t'(2 * QAM8_OUTER);
          level_y = '0;
        end else if (qam8_outer_y) begin
          level_x = '0;
          level_y = fold_t'(2 * QAM8_OUTER);
        end else begin
          level_x = fold_t'(2 * QAM8_INNER);
          level_y = fold_t'(2 * QAM8_INNER);
        end
      end
      FORMAT_QAM16: begin
        level_x = qam16_outer_x ? fold_t'(2 * QAM16_OUTER) : fold_t'(2 * QAM16_INNER);
        level_y = qam16_outer_y ? fold_t'(2 * QAM16_OUTER) : fold_t'(2 * QAM16_INNER);
      end
      default: begin
        // an excluded lane sits on its own level and measures zero
        level_x = fold_x;
        level_y = fold_y;
      end
    endcase
  end

  // distance per axis, flagged from 64 up
  diff_t diff_x;
  diff_t diff_y;
  fold_t size_x;
  fold_t size_y;

  assign diff_x = diff_t'(fold_x) - diff_t'(level_x);
  assign diff_y = diff_t'(fold_y) - diff_t'(level_y);
  assign size_x = diff_x[DIFF_BITS-1] ? fold_t'(-diff_x) : fold_t'(diff_x);
  assign size_y = diff_y[DIFF_BITS-1] ? fold_t'(-diff_y) : fold_t'(diff_y);

  assign distance_x = size_x[5:0];
  assign distance_y = size_y[5:0];
  assign saturated_x = |size_x[FOLD_BITS-1:6];
  assign saturated_y = |size_y[FOLD_BITS-1:6];

endmodule

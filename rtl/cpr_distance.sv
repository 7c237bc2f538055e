// Squared distance to the sliced point, in input LSB^2, saturated to the metric width
module cpr_distance (
  input  logic [5:0]                      distance_x,
  input  logic                            saturated_x,
  input  logic [5:0]                      distance_y,
  input  logic                            saturated_y,
  output logic [cpr_pkg::METRIC_BITS-1:0] metric
);

  import cpr_pkg::*;

  // half-LSB squares, below 2 * 63^2
  logic [11:0] square_x;
  logic [11:0] square_y;
  logic [12:0] square_sum;

  assign square_x = distance_x * distance_x;
  assign square_y = distance_y * distance_y;
  assign square_sum = square_x + square_y;

  // quarter to input LSB^2, saturate from 4096 half-LSB^2 up
  assign metric = (saturated_x || saturated_y || square_sum[12]) ? '1 : square_sum[11:2];

endmodule

// Tile: two symbol lanes of the phase search and the derotator
//
// The metric half rotates both symbols by every test phase, slices them,
// forms the saturated squared distances and adds the two lanes into one
// partial sum per phase, four cycles after the input registers. The
// derotation half turns the delayed symbols by the decided phase in two
// cycles. Each stage is clocked through a gate opened by the valid bit of
// the data it loads, and only the valid bits see reset.
module cpr_tile (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 sym_valid,
  input  logic [31:0]                                          sym_data,
  input  logic [3:0]                                           sym_format,
  output logic [cpr_pkg::TILE_SUM_BITS*cpr_pkg::NUM_PHASES-1:0] sum_data,
  input  logic                                                 dec_valid,
  input  logic [cpr_pkg::PHASE_BITS-1:0]                       dec_phase,
  input  logic [31:0]                                          dly_data,
  output logic [31:0]                                          out_data,
  input  logic                                                 scan_en,
  input  logic [1:0]                                           scan_in,
  output logic [1:0]                                           scan_out
);

  import cpr_pkg::*;

  typedef logic [NUM_PHASES-1:0][ROT_BITS-1:0] rotation_t;

  // chains are stitched in layout
  assign scan_out = '0;

  // reset and valid pipeline
  logic reset_n_q;
  logic input_valid_q;
  logic rotation_valid_q;
  logic slicer_valid_q;
  logic distance_valid_q;
  logic dec_valid_q;
  logic product_valid_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      input_valid_q <= 1'b0;
      rotation_valid_q <= 1'b0;
      slicer_valid_q <= 1'b0;
      distance_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      input_valid_q <= sym_valid;
      rotation_valid_q <= input_valid_q;
      slicer_valid_q <= rotation_valid_q;
      distance_valid_q <= slicer_valid_q;
      dec_valid_q <= dec_valid;
      product_valid_q <= dec_valid_q;
    end
  end

  // input registers
  logic        input_clk;
  logic [31:0] symbol_q;
  logic [3:0]  format_q;

  cpr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    symbol_q <= sym_data;
    format_q <= sym_format;
  end

  // lanes: rotation, slicer, squared distance
  logic [LANES_PER_TILE-1:0][NUM_PHASES-1:0][METRIC_BITS-1:0] lane_metric;

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane

    // rotation registers
    logic       rotation_clk;
    rotation_t  rotated_x;
    rotation_t  rotated_y;
    rotation_t  rotated_x_q;
    rotation_t  rotated_y_q;
    logic [1:0] rotation_format_q;

    cpr_clock_gate u_rotation_gate (
      .clk         (clk),
      .enable      (input_valid_q),
      .test_enable (scan_en),
      .gated_clk   (rotation_clk)
    );

    cpr_rotator u_rotator (
      .symbol_i  (symbol_q[16*lane +: 8]),
      .symbol_q  (symbol_q[16*lane+8 +: 8]),
      .rotated_x (rotated_x),
      .rotated_y (rotated_y)
    );

    always_ff @(posedge rotation_clk) begin
      rotated_x_q <= rotated_x;
      rotated_y_q <= rotated_y;
      rotation_format_q <= format_q[2*lane +: 2];
    end

    // slicer registers
    logic                       slicer_clk;
    logic [NUM_PHASES-1:0][5:0] distance_x;
    logic [NUM_PHASES-1:0][5:0] distance_y;
    logic [NUM_PHASES-1:0]      saturated_x;
    logic [NUM_PHASES-1:0]      saturated_y;
    logic [NUM_PHASES-1:0][5:0] distance_x_q;
    logic [NUM_PHASES-1:0][5:0] distance_y_q;
    logic [NUM_PHASES-1:0]      saturated_x_q;
    logic [NUM_PHASES-1:0]      saturated_y_q;

    cpr_clock_gate u_slicer_gate (
      .clk         (clk),
      .enable      (rotation_valid_q),
      .test_enable (scan_en),
      .gated_clk   (slicer_clk)
    );

    for (genvar phase = 0; phase < NUM_PHASES; phase++) begin : g_phase
      cpr_slicer u_slicer (
        .format      (rotation_format_q),
        .rotated_x   (rotated_x_q[phase]),
        .rotated_y   (rotated_y_q[phase]),
        .distance_x  (distance_x[phase]),
        .saturated_x (saturated_x[phase]),
        .distance_y  (distance_y[phase]),
        .saturated_y (saturated_y[phase])
      );
    end

    always_ff @(posedge slicer_clk) begin
      distance_x_q <= distance_x;
      distance_y_q <= distance_y;
      saturated_x_q <= saturated_x;
      saturated_y_q <= saturated_y;
    end

    // squared distance registers
    logic                                   distance_clk;
    logic [NUM_PHASES-1:0][METRIC_BITS-1:0] metric;
    logic [NUM_PHASES-1:0][METRIC_BITS-1:0] metric_q;

    cpr_clock_gate u_distance_gate (
      .clk         (clk),
      .enable      (slicer_valid_q),
      .test_enable (scan_en),
      .gated_clk   (distance_clk)
    );

    for (genvar phase = 0; phase < NUM_PHASES; phase++) begin : g_metric
      cpr_distance u_distance (
        .distance_x  (distance_x_q[phase]),
        .saturated_x (saturated_x_q[phase]),
        .distance_y  (distance_y_q[phase]),
        .saturated_y (saturated_y_q[phase]),
        .metric      (metric[phase])
      );
    end

    always_ff @(posedge distance_clk) begin
      metric_q <= metric;
    end

    assign lane_metric[lane] = metric_q;

  end

  // metric registers: lane sums
  logic                                     sum_clk;
  logic [NUM_PHASES-1:0][TILE_SUM_BITS-1:0] metric_sum_q;

  cpr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (distance_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int phase = 0; phase < NUM_PHASES; phase++) begin
      metric_sum_q[phase] <= TILE_SUM_BITS'(lane_metric[0][phase]) + TILE_SUM_BITS'(lane_metric[1][phase]);
    end
  end

  assign sum_data = metric_sum_q;

  // decided phase and delayed symbols
  logic                  dec_clk;
  logic [PHASE_BITS-1:0] phase_q;
  logic [31:0]           delayed_q;

  cpr_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    phase_q <= dec_phase;
    delayed_q <= dly_data;
  end

  // derotation: products, then rounding into the derotation registers
  logic        product_clk;
  logic        output_clk;
  logic [31:0] derotated;
  logic [31:0] derot_q;

  cpr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (dec_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  cpr_derotator u_derotator (
    .clk       (product_clk),
    .phase     (phase_q),
    .symbols   (delayed_q),
    .derotated (derotated)
  );

  cpr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    derot_q <= derotated;
  end

  assign out_data = derot_q;

endmodule

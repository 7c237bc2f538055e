// Slot control bits and format codes that travel beside the data
module cpr_slot_pipeline
  import cpr_pkg::*;
#(
  localparam int LAST_STAGE = LATENCY - 1
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,
  input  logic                                    valid_input,
  input  logic                                    frame_start_input,
  input  logic                                    response_input,
  input  logic                                    phase_read_input,
  input  logic                                    pilot_enable_input,
  input  logic [2*NUM_LANES-1:0]                  format_input,
  output logic [LAST_STAGE:1]                     valid,
  output logic [LAST_STAGE:1]                     frame_start,
  output logic [LAST_STAGE:1]                     response,
  output logic [16:15]                            phase_read,
  output logic                                    pilot_enable,
  output logic [12:10]                            has_metric,
  output logic [LAST_STAGE:3][2*NUM_LANES-1:0]    format
);

  logic [LAST_STAGE:2]                      valid_stage;
  logic [LAST_STAGE:2]                      frame_start_stage;
  logic [LAST_STAGE:2]                      response_stage;
  logic [16:2]                              phase_read_stage;
  logic [3:2]                               pilot_enable_stage;
  logic [12:4]                              has_metric_stage;
  logic [LAST_STAGE:4][2*NUM_LANES-1:0]     format_stage;
  logic [NUM_LANES-1:0]                     lane_metric;

  assign valid = {valid_stage, valid_input};
  assign frame_start = {frame_start_stage, frame_start_input};
  assign response = {response_stage, response_input};
  assign phase_read = phase_read_stage[16:15];
  assign pilot_enable = pilot_enable_stage[3];
  assign has_metric = has_metric_stage[12:10];
  assign format = {format_stage, format_input};

  // has-metric: some lane of the block has a format
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_metric[lane] = format_input[2*lane +: 2] != 2'd3;
    end
  end

  // control bits; reset empties every stage
  always_ff @(posedge clk) begin
    valid_stage <= valid[LAST_STAGE-1:1] & {(LAST_STAGE-1){reset_n}};
    frame_start_stage <= frame_start[LAST_STAGE-1:1] & {(LAST_STAGE-1){reset_n}};
    response_stage <= response[LAST_STAGE-1:1] & {(LAST_STAGE-1){reset_n}};
    phase_read_stage <= {phase_read_stage[15:2], phase_read_input} & {15{reset_n}};
    pilot_enable_stage <= {pilot_enable_stage[2], pilot_enable_input};
    has_metric_stage <= {has_metric_stage[11:4], valid[3] & (|lane_metric)} & {9{reset_n}};
  end

  // format codes for the output
  for (genvar stage = 4; stage <= LAST_STAGE; stage++) begin : g_format
    logic                   format_clk;
    logic [2*NUM_LANES-1:0] format_register;

    cpr_clock_gate u_format_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (format_clk)
    );

    always_ff @(posedge format_clk) begin
      format_register <= format[stage-1];
    end

    assign format_stage[stage] = format_register;
  end

endmodule

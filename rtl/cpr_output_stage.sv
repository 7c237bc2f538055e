// Output registers. The data and format registers load whenever the stage
// carries something or carried something in the last cycle, and load 0 when
// it is empty, so the outputs are clean without gates after the flops. The
// port reset clears the stage directly, one cycle ahead of the registered
// reset.
module cpr_output_stage
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       valid,
  input  logic                       frame_start,
  input  logic                       response,
  input  logic [2*NUM_LANES-1:0]     format,
  input  logic [255:0]               symbols,
  input  logic [63:0]                response_data,
  output logic                       dm_valid,
  output logic                       dm_frame_start,
  output logic                       dm_config,
  output logic [255:0]               dm_data,
  output logic [2*NUM_LANES-1:0]     dm_format
);

  logic keep;
  logic keep_valid;
  logic keep_response;
  logic data_clk;

  assign keep = rst_n & reset_n;
  assign keep_valid = valid & keep;
  assign keep_response = response & keep;

  always_ff @(posedge clk) begin
    dm_valid <= keep_valid;
    dm_frame_start <= frame_start & keep_valid;
    dm_config <= keep_response;
  end

  cpr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid | response | dm_valid | dm_config | ~keep),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (keep_valid) begin
      dm_data <= symbols;
      dm_format <= format;
    end else if (keep_response) begin
      dm_data <= {192'd0, response_data};
      dm_format <= '0;
    end else begin
      dm_data <= '0;
      dm_format <= '0;
    end
  end

endmodule

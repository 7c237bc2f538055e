// Read responses after the delay line, stages 17 to 19
module cpr_response_path
  import cpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [18:16]            response,
  input  logic                    phase_read,
  input  logic [PHASE_BITS-1:0]   phase,
  input  logic [63:0]             delay_read_data,
  output logic [63:0]             response_data
);

  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        first_clk;
  logic        second_clk;
  logic        third_clk;

  // a phase read takes U as it was when the request passed the unwrap
  cpr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (response[16]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (phase_read) begin
      first_data <= 64'(phase);
    end else begin
      first_data <= delay_read_data;
    end
  end

  cpr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (response[17]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
  end

  cpr_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (response[18]),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    response_data <= second_data;
  end

endmodule

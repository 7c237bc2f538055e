// Input registers of the equalizer stream
module cpr_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         eq_valid,
  input  logic         eq_frame_start,
  input  logic         eq_config,
  input  logic [255:0] eq_data,
  output logic         valid,
  output logic         frame_start,
  output logic         packet,
  output logic         collision,
  output logic [255:0] data
);

  logic data_clk;

  // slot kind, cleared by the port reset itself so that a slot in reset is ignored
  always_ff @(posedge clk) begin
    valid <= eq_valid & rst_n;
    frame_start <= eq_frame_start & eq_valid & rst_n;
    packet <= eq_config & ~eq_valid & rst_n;
    collision <= eq_config & eq_valid & rst_n;
  end

  // symbols or packet
  cpr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (eq_valid | eq_config),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= eq_data;
  end

endmodule

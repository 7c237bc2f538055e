// Stage-2 slot register and the stage-3 feed registers that drive the tiles
module cpr_feed
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     valid_input,
  input  logic                     read_register,
  input  logic                     read_format,
  input  logic [15:0]              register_value,
  input  logic [255:0]             data_input,
  input  logic                     valid_read,
  input  logic                     response_read,
  input  logic [63:0]              format_read_data,
  output logic [255:0]             symbols,
  output logic [NUM_TILES/2-1:0]   row_valid
);

  logic [255:64] read_upper;
  logic [63:0]   read_lower;
  logic [255:64] feed_upper;
  logic [63:0]   feed_lower;
  logic          read_format_pending;
  logic          read_upper_clk;
  logic          read_lower_clk;
  logic          feed_upper_clk;
  logic          feed_lower_clk;

  always_ff @(posedge clk) begin
    read_format_pending <= read_format & reset_n;
    row_valid <= {(NUM_TILES/2){valid_read & reset_n}};
  end

  // stage 2: a register read leaves its value in lanes 0 to 3
  cpr_clock_gate u_read_upper_gate (
    .clk         (clk),
    .enable      (valid_input),
    .test_enable (scan_en),
    .gated_clk   (read_upper_clk)
  );

  always_ff @(posedge read_upper_clk) begin
    read_upper <= data_input[255:64];
  end

  cpr_clock_gate u_read_lower_gate (
    .clk         (clk),
    .enable      (valid_input | read_register),
    .test_enable (scan_en),
    .gated_clk   (read_lower_clk)
  );

  always_ff @(posedge read_lower_clk) begin
    if (read_register) begin
      read_lower <= {48'd0, register_value};
    end else begin
      read_lower <= data_input[63:0];
    end
  end

  // stage 3: symbols, or a read response in lanes 0 to 3
  cpr_clock_gate u_feed_upper_gate (
    .clk         (clk),
    .enable      (valid_read),
    .test_enable (scan_en),
    .gated_clk   (feed_upper_clk)
  );

  always_ff @(posedge feed_upper_clk) begin
    feed_upper <= read_upper;
  end

  cpr_clock_gate u_feed_lower_gate (
    .clk         (clk),
    .enable      (valid_read | response_read),
    .test_enable (scan_en),
    .gated_clk   (feed_lower_clk)
  );

  always_ff @(posedge feed_lower_clk) begin
    if (read_format_pending) begin
      feed_lower <= format_read_data;
    end else begin
      feed_lower <= read_lower;
    end
  end

  assign symbols = {feed_upper, feed_lower};

endmodule

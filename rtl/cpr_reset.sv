// Registered reset and its copies for the core and the tile rows
module cpr_reset
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     core_reset_n,
  output logic [NUM_TILES/2-1:0]   row_reset_n
);

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    row_reset_n <= {(NUM_TILES/2){rst_n}};
  end

endmodule

// Delay-line control. Every register file is written at the base address in
// stage 3 and read DELAY words behind it in stage 15, so the word reaches the
// tiles' dly_data in stage 16 beside the decided phase. Row 0 carries a read
// response in place of lanes 0 to 3.
module cpr_delay_control
  import cpr_pkg::*;
#(
  localparam int ROWS = NUM_TILES / 2
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      valid_write,
  input  logic                      response_write,
  input  logic                      pilot_response,
  input  logic [255:0]              symbols,
  input  logic [31:0]               pilot_read_data,
  input  logic                      valid_read,
  input  logic                      response_read,
  output logic [ROWS-1:0]           write_enable,
  output logic [5:0]                write_address,
  output logic [ROWS-1:0][63:0]     write_data,
  output logic [ROWS-1:0]           read_enable,
  output logic [5:0]                read_address
);

  // stage 15 is 12 cycles behind stage 3
  localparam logic [5:0] DELAY = 6'd12;

  logic [5:0] next_base;

  // base counter; the read address is registered beside it, DELAY behind
  assign next_base = reset_n ? write_address + 6'd1 : 6'd0;

  always_ff @(posedge clk) begin
    write_address <= next_base;
    read_address <= next_base - DELAY;
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      write_enable[row] = valid_write;
      write_data[row] = symbols[64*row +: 64];
      read_enable[row] = valid_read;
    end
    write_enable[0] = valid_write | response_write;
    read_enable[0] = valid_read | response_read;
    if (pilot_response) begin
      write_data[0] = {32'd0, pilot_read_data};
    end
  end

endmodule

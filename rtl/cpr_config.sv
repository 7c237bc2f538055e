// Configuration decoder and registers. A packet is decoded while it sits in
// the input registers, so its register and format-table writes land at the
// end of that cycle and a read returns what the earlier slots left. The
// pattern length also sets the constants that the pattern sequencer steps
// with, which we compute once here when the length is written.
module cpr_config
  import cpr_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         packet,
  input  logic         collision,
  input  logic [3:0]   opcode,
  input  logic [7:0]   address,
  input  logic [11:0]  write_data,
  output logic         write_format,
  output logic         read_format,
  output logic         write_pilot,
  output logic         read_pilot,
  output logic         read_register,
  output logic         read_phase,
  output logic         response,
  output logic [15:0]  register_value,
  output logic [11:0]  pattern_last,
  output logic         pattern_short,
  output logic [4:0]   pattern_step,
  output logic [11:0]  pattern_back,
  output logic [12:0]  pattern_wrap_limit,
  output logic [11:0]  pattern_run_limit,
  output logic [11:0]  pilot_last,
  output logic         pilot_enable
);

  localparam logic [3:0] OP_WRITE_REGISTER = 4'd1;
  localparam logic [3:0] OP_READ_REGISTER  = 4'd2;
  localparam logic [3:0] OP_WRITE_FORMAT   = 4'd3;
  localparam logic [3:0] OP_READ_FORMAT    = 4'd4;
  localparam logic [3:0] OP_WRITE_PILOT    = 4'd5;
  localparam logic [3:0] OP_READ_PILOT     = 4'd6;

  localparam logic [7:0] ADDRESS_PATTERN_LEN = 8'd0;
  localparam logic [7:0] ADDRESS_PILOT_LEN   = 8'd1;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'd2;
  localparam logic [7:0] ADDRESS_STATUS      = 8'd3;
  localparam logic [7:0] ADDRESS_PHASE       = 8'd4;
  localparam logic [7:0] ADDRESS_INFO        = 8'd5;

  localparam logic [15:0] INFO_VALUE = {8'(LATENCY), 8'(NUM_PHASES)};

  typedef struct packed {
    logic        short_length;
    logic [4:0]  step;
    logic [11:0] back;
    logic [12:0] wrap_limit;
    logic [11:0] run_limit;
  } pattern_settings_t;

  // Step constants of a pattern of last + 1 positions. A lane advances by
  // step, or moves back by length - step (back) once it would reach the
  // length. The two limits tell the pattern sequencer when lane 0's run of
  // 16 positions reaches the last position, so that it reads the last word
  // instead.
  function automatic pattern_settings_t settings_for(input logic [11:0] last);
    pattern_settings_t settings;
    logic [12:0]       length;
    length = {1'b0, last} + 13'd1;
    settings.short_length = (length < 13'd16);
    settings.step = 5'd16;
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (length == 13'(candidate)) begin
        settings.step = 5'(16 % candidate);
      end
    end
    settings.back = 12'(length - 13'(settings.step));
    settings.wrap_limit = {settings.back, 1'b0};
    settings.run_limit = (length >= 13'd32) ? 12'(length - 13'd32) : 12'd0;
    return settings;
  endfunction

  logic              write_register;
  logic              bad_opcode;
  logic              register_enable;
  logic              register_clk;
  logic [1:0]        status;
  pattern_settings_t pattern_settings;

  // decode
  assign write_register = packet & (opcode == OP_WRITE_REGISTER);
  assign read_register = packet & (opcode == OP_READ_REGISTER);
  assign write_format = packet & (opcode == OP_WRITE_FORMAT);
  assign read_format = packet & (opcode == OP_READ_FORMAT);
  assign write_pilot = packet & (opcode == OP_WRITE_PILOT);
  assign read_pilot = packet & (opcode == OP_READ_PILOT);
  assign bad_opcode = packet & ((opcode == 4'd0) | (opcode > OP_READ_PILOT));
  assign read_phase = read_register & (address == ADDRESS_PHASE);
  assign response = read_register | read_format | read_pilot;

  // register read; the phase is inserted after the delay line
  always_comb begin
    case (address)
      ADDRESS_PATTERN_LEN: register_value = {4'd0, pattern_last};
      ADDRESS_PILOT_LEN:   register_value = {4'd0, pilot_last};
      ADDRESS_CONTROL:     register_value = {15'd0, pilot_enable};
      ADDRESS_STATUS:      register_value = {14'd0, status};
      ADDRESS_INFO:        register_value = INFO_VALUE;
      default:             register_value = 16'd0;
    endcase
  end

  // registers
  assign register_enable = write_register | collision | bad_opcode | ~reset_n;

  cpr_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!reset_n) begin
      pattern_last <= 12'd0;
      pattern_settings <= settings_for(12'd0);
      pilot_last <= 12'd0;
      pilot_enable <= 1'b1;
      status <= 2'd0;
    end else begin
      if (write_register && address == ADDRESS_PATTERN_LEN) begin
        pattern_last <= write_data;
        pattern_settings <= settings_for(write_data);
      end
      if (write_register && address == ADDRESS_PILOT_LEN) begin
        pilot_last <= write_data;
      end
      if (write_register && address == ADDRESS_CONTROL) begin
        pilot_enable <= write_data[0];
      end
      if (write_register && address == ADDRESS_STATUS) begin
        status <= status & ~write_data[1:0];
      end
      if (collision) begin
        status[0] <= 1'b1;
      end
      if (bad_opcode) begin
        status[1] <= 1'b1;
      end
    end
  end

  assign pattern_short = pattern_settings.short_length;
  assign pattern_step = pattern_settings.step;
  assign pattern_back = pattern_settings.back;
  assign pattern_wrap_limit = pattern_settings.wrap_limit;
  assign pattern_run_limit = pattern_settings.run_limit;

endmodule

// Pattern sequencer. Every lane keeps its position in the format pattern and
// steps it for each valid block, and the block's table read is addressed in
// the same cycle from lane 0's new position. The 16 positions of a block lie
// in the word just read, the word read for the previous block or word 0, so
// the two older words are kept in registers and each lane picks its four
// bits from one of the three in the next cycle.
module cpr_pattern_sequencer
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     block,
  input  logic                     frame_start,
  input  logic                     block_decode,
  input  logic                     write_format,
  input  logic                     read_format,
  input  logic [7:0]               packet_address,
  input  logic [63:0]              packet_write_data,
  input  logic [11:0]              pattern_last,
  input  logic                     pattern_short,
  input  logic [4:0]               pattern_step,
  input  logic [11:0]              pattern_back,
  input  logic [12:0]              pattern_wrap_limit,
  input  logic [11:0]              pattern_run_limit,
  output logic                     table_enable,
  output logic                     table_write,
  output logic [7:0]               table_address,
  output logic [63:0]              table_write_data,
  input  logic [63:0]              table_read_data,
  output logic [NUM_LANES-1:0]     pilot_flag_next,
  output logic [2*NUM_LANES-1:0]   format,
  output logic [NUM_LANES-1:0]     pilot_flag
);

  logic                          restart;
  logic                          restart_frame;
  logic [NUM_LANES-1:0][11:0]    start_position;
  logic [NUM_LANES-1:0][11:0]    next_position;
  logic [NUM_LANES-1:0][11:0]    position;
  logic                          first_wraps;
  logic [7:0]                    run_word;
  logic [7:0]                    wrap_word;
  logic [7:0]                    block_word;
  logic [7:0]                    read_word;
  logic [7:0]                    last_word_address;
  logic [63:0]                   last_word;
  logic [63:0]                   first_word;
  logic                          write_accepted;
  logic                          last_word_refresh;
  logic                          position_clk;
  logic                          last_word_clk;
  logic                          first_word_clk;
  logic                          format_clk;
  logic [NUM_LANES-1:0][1:0]     lane_format;

  // after reset the next block starts like a frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart <= 1'b1;
    end else if (block) begin
      restart <= 1'b0;
    end
  end

  assign restart_frame = frame_start | restart;

  // frame-start positions, lane mod length
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      start_position[lane] = 12'(lane);
      for (int length = 1; length < 16; length++) begin
        if (pattern_short && pattern_last == 12'(length - 1)) begin
          start_position[lane] = 12'(lane % length);
        end
      end
    end
  end

  // Next positions. The borrow of the subtraction is the comparison with
  // the length, so both candidates are formed side by side.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [12:0] wrapped;
      logic [11:0] stepped;
      wrapped = {1'b0, position[lane]} - {1'b0, pattern_back};
      stepped = position[lane] + 12'(pattern_step);
      if (restart_frame) begin
        next_position[lane] = start_position[lane];
      end else if (!wrapped[12]) begin
        next_position[lane] = wrapped[11:0];
      end else begin
        next_position[lane] = stepped;
      end
    end
  end

  cpr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (block),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= next_position;
    read_word <= block_word;
  end

  // Word of the last position before the wrap: lane 0's new position plus
  // 15, or the pattern's last position if the run of 16 reaches it.
  assign first_wraps = position[0] >= pattern_back;
  assign run_word = position[0][11:4] + 8'd1 + 8'(position[0][3:0] != 4'd0);
  assign wrap_word = 8'((position[0] - pattern_back + 12'd15) >> 4);

  always_comb begin
    if (restart_frame || pattern_short) begin
      block_word = 8'd0;
    end else if (first_wraps) begin
      block_word = ({1'b0, position[0]} >= pattern_wrap_limit) ? pattern_last[11:4] : wrap_word;
    end else begin
      block_word = (position[0] >= pattern_run_limit) ? pattern_last[11:4] : run_word;
    end
  end

  // table port: blocks and packets never share a slot
  assign write_accepted = write_format & rst_n;
  assign table_enable = block | read_format | write_accepted;
  assign table_write = write_accepted;
  assign table_address = block ? block_word : packet_address;
  assign table_write_data = packet_write_data;

  // Previous block's word. A write packet to its address refreshes it, and
  // wins over the load of a block read that was made before the write. The
  // port reset only gates the clock here, to keep it off the wide select. A
  // refresh whose table write the reset stopped can then only land beside a
  // block that the same reset discards, and the first block after reset
  // reads word 0 and reloads the register before any lane uses it.
  assign last_word_refresh = write_format & (packet_address == (block_decode ? read_word : last_word_address));

  cpr_clock_gate u_last_word_gate (
    .clk         (clk),
    .enable      (block_decode | (last_word_refresh & rst_n)),
    .test_enable (scan_en),
    .gated_clk   (last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    if (block_decode) begin
      last_word_address <= read_word;
    end
    if (last_word_refresh) begin
      last_word <= packet_write_data;
    end else begin
      last_word <= table_read_data;
    end
  end

  // word 0
  cpr_clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (write_accepted & (packet_address == 8'd0)),
    .test_enable (scan_en),
    .gated_clk   (first_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    first_word <= packet_write_data;
  end

  // lane decode
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [63:0] source;
      if (position[lane][11:4] == read_word) begin
        source = table_read_data;
      end else if (position[lane][11:4] == last_word_address) begin
        source = last_word;
      end else begin
        source = first_word;
      end
      lane_format[lane] = source[4*position[lane][3:0] +: 2];
      pilot_flag_next[lane] = source[4*position[lane][3:0] + 2];
    end
  end

  cpr_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (block_decode),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format <= lane_format;
    pilot_flag <= pilot_flag_next;
  end

endmodule

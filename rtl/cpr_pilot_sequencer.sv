// Pilot sequencer. The pilot counter c is the sequence entry for the next
// block's first pilot. We read the pilot table for a block while it is in
// stage 2, which is the earliest cycle in which the count of the block just
// ahead of it is known, and packets use the table port in the same stage so
// that table accesses stay in slot order. The entry itself is picked out of
// the word in stage 3.
module cpr_pilot_sequencer
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   block,
  input  logic                   block_read,
  input  logic                   frame_start_read,
  input  logic                   block_count,
  input  logic [NUM_LANES-1:0]   pilot_flag_next,
  input  logic [11:0]            pilot_last,
  input  logic                   write_pilot,
  input  logic                   read_pilot,
  input  logic [7:0]             packet_address,
  input  logic [31:0]            packet_write_data,
  output logic                   table_enable,
  output logic                   table_write,
  output logic [7:0]             table_address,
  output logic [31:0]            table_write_data,
  input  logic [31:0]            table_read_data,
  output logic                   pilot_response,
  output logic [1:0]             entry
);

  logic                      write_pending;
  logic                      read_pending;
  logic [7:0]                address_pending;
  logic [31:0]               data_pending;
  logic [12:0]               length_read;
  logic                      length_short;
  logic [3:0]                length_index;
  logic [12:0]               length_count;
  logic [4:0]                flag_total;
  logic [NUM_LANES-1:0][4:0] remainder;
  logic [4:0]                flag_advance;
  logic [4:0]                advance;
  logic [11:0]               count;
  logic [11:0]               block_entry;
  logic [12:0]               advanced;
  logic [11:0]               after_block;
  logic [11:0]               before_block;
  logic                      length_clk;
  logic                      packet_clk;
  logic                      count_clk;
  logic                      advance_clk;
  logic                      entry_clk;

  // Length as the block found it in stage 1, so that a later write packet
  // cannot reach back into a block already under way.
  cpr_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (block),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_read <= {1'b0, pilot_last} + 13'd1;
    length_short <= pilot_last < 12'(NUM_LANES);
    length_index <= pilot_last[3:0];
  end

  // packet fields for the stage-2 table access
  always_ff @(posedge clk) begin
    write_pending <= write_pilot & reset_n;
    read_pending <= read_pilot & reset_n;
    pilot_response <= read_pending & reset_n;
  end

  cpr_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (write_pilot | read_pilot),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    address_pending <= packet_address;
    data_pending <= packet_write_data;
  end

  // Pilot flags of the block in stage 2, counted modulo a short length. The
  // remainders for every short length are formed side by side and the
  // registered length picks one, to keep the count's path short.
  always_comb begin
    flag_total = 5'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      flag_total = flag_total + 5'(pilot_flag_next[lane]);
    end
    for (int length = 1; length <= NUM_LANES; length++) begin
      remainder[length-1] = 5'(int'(flag_total) % length);
    end
    flag_advance = length_short ? remainder[length_index] : flag_total;
  end

  cpr_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (block_read),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    advance <= flag_advance;
    length_count <= length_read;
    block_entry <= before_block;
  end

  // counter after the block in stage 3, and before the block in stage 2
  assign advanced = {1'b0, block_entry} + 13'(advance);
  assign after_block = (advanced >= length_count) ? 12'(advanced - length_count) : advanced[11:0];

  always_comb begin
    if (frame_start_read) begin
      before_block = 12'd0;
    end else if (block_count) begin
      before_block = after_block;
    end else begin
      before_block = count;
    end
  end

  cpr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (block_count | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      count <= 12'd0;
    end else begin
      count <= after_block;
    end
  end

  // table port
  assign table_write = write_pending & reset_n;
  assign table_enable = block_read | read_pending | table_write;
  assign table_address = block_read ? before_block[11:4] : address_pending;
  assign table_write_data = data_pending;

  // entry of the block's first pilot
  cpr_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (block_count),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= table_read_data[2*block_entry[3:0] +: 2];
  end

endmodule

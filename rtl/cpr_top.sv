// Archivolt-CPR top level: the eight tiles, the six SRAMs and the shared
// logic. A slot moves one stage per cycle from the input registers (stage 1)
// to the output registers (stage 20). The tiles work on stages 4 to 8 and
// 17 to 19, and the delay line carries each slot's raw symbols, or its read
// response, from stage 3 to stage 16.
module cpr_top
  import cpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic         eq_frame_start,
  input  logic         eq_config,
  input  logic [255:0] eq_data,
  output logic         dm_valid,
  output logic         dm_frame_start,
  output logic         dm_config,
  output logic [255:0] dm_data,
  output logic [31:0]  dm_format,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ROWS = NUM_TILES / 2;
  localparam int LAST_STAGE = LATENCY - 1;
  localparam int INDEX_BITS = $clog2(NUM_PHASES);

  // reset
  logic                                               core_reset_n;
  logic [ROWS-1:0]                                    row_reset_n;

  // stage 1
  logic                                               input_valid;
  logic                                               input_frame_start;
  logic                                               input_packet;
  logic                                               input_collision;
  logic [255:0]                                       input_data;

  // configuration
  logic                                               write_format;
  logic                                               read_format;
  logic                                               write_pilot;
  logic                                               read_pilot;
  logic                                               read_register;
  logic                                               read_phase;
  logic                                               read_response;
  logic [15:0]                                        register_value;
  logic [11:0]                                        pattern_last;
  logic                                               pattern_short;
  logic [4:0]                                         pattern_step;
  logic [11:0]                                        pattern_back;
  logic [12:0]                                        pattern_wrap_limit;
  logic [11:0]                                        pattern_run_limit;
  logic [11:0]                                        pilot_last;
  logic                                               pilot_enable_register;

  // slot pipeline
  logic [LAST_STAGE:1]                                valid;
  logic [LAST_STAGE:1]                                frame_start;
  logic [LAST_STAGE:1]                                response;
  logic [16:15]                                       phase_read;
  logic                                               pilot_enable;
  logic [12:10]                                       has_metric;
  logic [LAST_STAGE:3][2*NUM_LANES-1:0]               format;

  // tables
  logic                                               format_enable;
  logic                                               format_write;
  logic [7:0]                                         format_address;
  logic [63:0]                                        format_write_data;
  logic [63:0]                                        format_read_data;
  logic [2*NUM_LANES-1:0]                             block_format;
  logic [NUM_LANES-1:0]                               pilot_flag_next;
  logic [NUM_LANES-1:0]                               pilot_flag;
  logic                                               pilot_table_enable;
  logic                                               pilot_table_write;
  logic [7:0]                                         pilot_table_address;
  logic [31:0]                                        pilot_table_write_data;
  logic [31:0]                                        pilot_table_read_data;
  logic                                               pilot_response;
  logic [1:0]                                         pilot_entry;

  // feed
  logic [255:0]                                       symbols;
  logic [ROWS-1:0]                                    row_valid;

  // delay line
  logic [ROWS-1:0]                                    delay_write_enable;
  logic [5:0]                                         delay_write_address;
  logic [ROWS-1:0][63:0]                              delay_write_data;
  logic [ROWS-1:0]                                    delay_read_enable;
  logic [5:0]                                         delay_read_address;
  logic [ROWS-1:0][63:0]                              delay_read_data;

  // estimate
  logic [NUM_TILES-1:0][NUM_PHASES*TILE_SUM_BITS-1:0] tile_sum;
  logic [NUM_PHASES-1:0][BLOCK_SUM_BITS-1:0]          block_sum;
  logic [NUM_PHASES-1:0][WINDOW_SUM_BITS-1:0]         window_sum;
  logic                                               window_update;
  logic [NUM_PHASES-1:0][1:0]                         pilot_quadrant;
  logic [1:0]                                         pilot_entry_window;
  logic                                               pilot_usable;
  logic [INDEX_BITS-1:0]                              phase_index;
  logic [1:0]                                         phase_quadrant;
  logic [1:0]                                         phase_entry;
  logic                                               phase_update;
  logic                                               phase_use_pilot;
  logic [ROWS-1:0][PHASE_BITS-1:0]                    decided_phase;
  logic [ROWS-1:0]                                    decided_valid;

  // output
  logic [255:0]                                       tile_out;
  logic [63:0]                                        response_data;

  cpr_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset_n (core_reset_n),
    .row_reset_n  (row_reset_n)
  );

  cpr_input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .eq_valid       (eq_valid),
    .eq_frame_start (eq_frame_start),
    .eq_config      (eq_config),
    .eq_data        (eq_data),
    .valid          (input_valid),
    .frame_start    (input_frame_start),
    .packet         (input_packet),
    .collision      (input_collision),
    .data           (input_data)
  );

  cpr_config u_config (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .packet             (input_packet),
    .collision          (input_collision),
    .opcode             (input_data[3:0]),
    .address            (input_data[15:8]),
    .write_data         (input_data[75:64]),
    .write_format       (write_format),
    .read_format        (read_format),
    .write_pilot        (write_pilot),
    .read_pilot         (read_pilot),
    .read_register      (read_register),
    .read_phase         (read_phase),
    .response           (read_response),
    .register_value     (register_value),
    .pattern_last       (pattern_last),
    .pattern_short      (pattern_short),
    .pattern_step       (pattern_step),
    .pattern_back       (pattern_back),
    .pattern_wrap_limit (pattern_wrap_limit),
    .pattern_run_limit  (pattern_run_limit),
    .pilot_last         (pilot_last),
    .pilot_enable       (pilot_enable_register)
  );

  cpr_slot_pipeline u_slot_pipeline (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .valid_input        (input_valid),
    .frame_start_input  (input_frame_start),
    .response_input     (read_response),
    .phase_read_input   (read_phase),
    .pilot_enable_input (pilot_enable_register),
    .format_input       (block_format),
    .valid              (valid),
    .frame_start        (frame_start),
    .response           (response),
    .phase_read         (phase_read),
    .pilot_enable       (pilot_enable),
    .has_metric         (has_metric),
    .format             (format)
  );

  cpr_pattern_sequencer u_pattern_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .block              (input_valid),
    .frame_start        (input_frame_start),
    .block_decode       (valid[2]),
    .write_format       (write_format),
    .read_format        (read_format),
    .packet_address     (input_data[15:8]),
    .packet_write_data  (input_data[127:64]),
    .pattern_last       (pattern_last),
    .pattern_short      (pattern_short),
    .pattern_step       (pattern_step),
    .pattern_back       (pattern_back),
    .pattern_wrap_limit (pattern_wrap_limit),
    .pattern_run_limit  (pattern_run_limit),
    .table_enable       (format_enable),
    .table_write        (format_write),
    .table_address      (format_address),
    .table_write_data   (format_write_data),
    .table_read_data    (format_read_data),
    .pilot_flag_next    (pilot_flag_next),
    .format             (block_format),
    .pilot_flag         (pilot_flag)
  );

  cpr_format_ram u_format_ram (
    .clk          (clk),
    .chip_enable  (format_enable),
    .write_enable (format_write),
    .address      (format_address),
    .write_data   (format_write_data),
    .read_data    (format_read_data)
  );

  cpr_feed u_feed (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .valid_input      (input_valid),
    .read_register    (read_register),
    .read_format      (read_format),
    .register_value   (register_value),
    .data_input       (input_data),
    .valid_read       (valid[2]),
    .response_read    (response[2]),
    .format_read_data (format_read_data),
    .symbols          (symbols),
    .row_valid        (row_valid)
  );

  cpr_pilot_sequencer u_pilot_sequencer (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .block             (input_valid),
    .block_read        (valid[2]),
    .frame_start_read  (frame_start[2]),
    .block_count       (valid[3]),
    .pilot_flag_next   (pilot_flag_next),
    .pilot_last        (pilot_last),
    .write_pilot       (write_pilot),
    .read_pilot        (read_pilot),
    .packet_address    (input_data[15:8]),
    .packet_write_data (input_data[95:64]),
    .table_enable      (pilot_table_enable),
    .table_write       (pilot_table_write),
    .table_address     (pilot_table_address),
    .table_write_data  (pilot_table_write_data),
    .table_read_data   (pilot_table_read_data),
    .pilot_response    (pilot_response),
    .entry             (pilot_entry)
  );

  cpr_pilot_ram u_pilot_ram (
    .clk          (clk),
    .chip_enable  (pilot_table_enable),
    .write_enable (pilot_table_write),
    .address      (pilot_table_address),
    .write_data   (pilot_table_write_data),
    .read_data    (pilot_table_read_data)
  );

  cpr_pilot_unit u_pilot_unit (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .valid_block  (valid[3]),
    .pilot_enable (pilot_enable),
    .pilot_flag   (pilot_flag),
    .symbols      (symbols),
    .entry_first  (pilot_entry),
    .quadrant     (pilot_quadrant),
    .entry_last   (pilot_entry_window),
    .use_pilot    (pilot_usable)
  );

  // delay line
  cpr_delay_control u_delay_control (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .valid_write     (valid[3]),
    .response_write  (response[3]),
    .pilot_response  (pilot_response),
    .symbols         (symbols),
    .pilot_read_data (pilot_table_read_data),
    .valid_read      (valid[15]),
    .response_read   (response[15]),
    .write_enable    (delay_write_enable),
    .write_address   (delay_write_address),
    .write_data      (delay_write_data),
    .read_enable     (delay_read_enable),
    .read_address    (delay_read_address)
  );

  cpr_delay_ram u_delay_ram_0 (
    .clk           (clk),
    .write_enable  (delay_write_enable[0]),
    .write_address (delay_write_address),
    .write_data    (delay_write_data[0]),
    .read_enable   (delay_read_enable[0]),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data[0])
  );

  cpr_delay_ram u_delay_ram_1 (
    .clk           (clk),
    .write_enable  (delay_write_enable[1]),
    .write_address (delay_write_address),
    .write_data    (delay_write_data[1]),
    .read_enable   (delay_read_enable[1]),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data[1])
  );

  cpr_delay_ram u_delay_ram_2 (
    .clk           (clk),
    .write_enable  (delay_write_enable[2]),
    .write_address (delay_write_address),
    .write_data    (delay_write_data[2]),
    .read_enable   (delay_read_enable[2]),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data[2])
  );

  cpr_delay_ram u_delay_ram_3 (
    .clk           (clk),
    .write_enable  (delay_write_enable[3]),
    .write_address (delay_write_address),
    .write_data    (delay_write_data[3]),
    .read_enable   (delay_read_enable[3]),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data[3])
  );

  // tiles
  cpr_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (row_reset_n[0]),
    .sym_valid  (row_valid[0]),
    .sym_data   (symbols[31:0]),
    .sym_format (format[3][3:0]),
    .sum_data   (tile_sum[0]),
    .dec_valid  (decided_valid[0]),
    .dec_phase  (decided_phase[0]),
    .dly_data   (delay_read_data[0][31:0]),
    .out_data   (tile_out[31:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  cpr_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (row_reset_n[0]),
    .sym_valid  (row_valid[0]),
    .sym_data   (symbols[63:32]),
    .sym_format (format[3][7:4]),
    .sum_data   (tile_sum[1]),
    .dec_valid  (decided_valid[0]),
    .dec_phase  (decided_phase[0]),
    .dly_data   (delay_read_data[0][63:32]),
    .out_data   (tile_out[63:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  cpr_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (row_reset_n[1]),
    .sym_valid  (row_valid[1]),
    .sym_data   (symbols[95:64]),
    .sym_format (format[3][11:8]),
    .sum_data   (tile_sum[2]),
    .dec_valid  (decided_valid[1]),
    .dec_phase  (decided_phase[1]),
    .dly_data   (delay_read_data[1][31:0]),
    .out_data   (tile_out[95:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  cpr_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (row_reset_n[1]),
    .sym_valid  (row_valid[1]),
    .sym_data   (symbols[127:96]),
    .sym_format (format[3][15:12]),
    .sum_data   (tile_sum[3]),
    .dec_valid  (decided_valid[1]),
    .dec_phase  (decided_phase[1]),
    .dly_data   (delay_read_data[1][63:32]),
    .out_data   (tile_out[127:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  cpr_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (row_reset_n[2]),
    .sym_valid  (row_valid[2]),
    .sym_data   (symbols[159:128]),
    .sym_format (format[3][19:16]),
    .sum_data   (tile_sum[4]),
    .dec_valid  (decided_valid[2]),
    .dec_phase  (decided_phase[2]),
    .dly_data   (delay_read_data[2][31:0]),
    .out_data   (tile_out[159:128]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  cpr_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (row_reset_n[2]),
    .sym_valid  (row_valid[2]),
    .sym_data   (symbols[191:160]),
    .sym_format (format[3][23:20]),
    .sum_data   (tile_sum[5]),
    .dec_valid  (decided_valid[2]),
    .dec_phase  (decided_phase[2]),
    .dly_data   (delay_read_data[2][63:32]),
    .out_data   (tile_out[191:160]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  cpr_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (row_reset_n[3]),
    .sym_valid  (row_valid[3]),
    .sym_data   (symbols[223:192]),
    .sym_format (format[3][27:24]),
    .sum_data   (tile_sum[6]),
    .dec_valid  (decided_valid[3]),
    .dec_phase  (decided_phase[3]),
    .dly_data   (delay_read_data[3][31:0]),
    .out_data   (tile_out[223:192]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  cpr_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (row_reset_n[3]),
    .sym_valid  (row_valid[3]),
    .sym_data   (symbols[255:224]),
    .sym_format (format[3][31:28]),
    .sum_data   (tile_sum[7]),
    .dec_valid  (decided_valid[3]),
    .dec_phase  (decided_phase[3]),
    .dly_data   (delay_read_data[3][63:32]),
    .out_data   (tile_out[255:224]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // estimate
  cpr_sum_tree u_sum_tree (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .valid_tile  (valid[8]),
    .valid_pair  (valid[9]),
    .valid_block (valid[10]),
    .tile_sum    (tile_sum),
    .block_sum   (block_sum)
  );

  cpr_window u_window (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .valid_block         (valid[10]),
    .valid_pair          (valid[11]),
    .has_metric_next     (has_metric[10]),
    .has_metric_center   (has_metric[11]),
    .has_metric_previous (has_metric[12]),
    .block_sum           (block_sum),
    .window_sum          (window_sum),
    .update              (window_update)
  );

  cpr_min_search u_min_search (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .valid_window   (valid[12]),
    .valid_group    (valid[13]),
    .window_sum     (window_sum),
    .pilot_quadrant (pilot_quadrant),
    .pilot_entry    (pilot_entry_window),
    .update_window  (window_update),
    .pilot_window   (pilot_usable),
    .phase_index    (phase_index),
    .quadrant       (phase_quadrant),
    .entry          (phase_entry),
    .update         (phase_update),
    .use_pilot      (phase_use_pilot)
  );

  cpr_unwrap u_unwrap (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .update        (phase_update),
    .use_pilot     (phase_use_pilot),
    .phase_index   (phase_index),
    .quadrant      (phase_quadrant),
    .entry         (phase_entry),
    .valid_phase   (valid[15]),
    .phase_read    (phase_read[15]),
    .decided_phase (decided_phase),
    .decided_valid (decided_valid)
  );

  // output
  cpr_response_path u_response_path (
    .clk             (clk),
    .scan_en         (scan_en),
    .response        (response[18:16]),
    .phase_read      (phase_read[16]),
    .phase           (decided_phase[0]),
    .delay_read_data (delay_read_data[0]),
    .response_data   (response_data)
  );

  cpr_output_stage u_output_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .valid          (valid[LAST_STAGE]),
    .frame_start    (frame_start[LAST_STAGE]),
    .response       (response[LAST_STAGE]),
    .format         (format[LAST_STAGE]),
    .symbols        (tile_out),
    .response_data  (response_data),
    .dm_valid       (dm_valid),
    .dm_frame_start (dm_frame_start),
    .dm_config      (dm_config),
    .dm_data        (dm_data),
    .dm_format      (dm_format)
  );

endmodule

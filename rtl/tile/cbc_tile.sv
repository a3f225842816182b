// One hardened tile: the chain node at the west edge, a tag demodulator for each channel, the
// phase loop, the DAC slot and the response node at the east edge. Samples, markers and packets
// arrive on the chain and leave one cycle later, and responses travel the other way. Scan is
// stitched in the layout, and until then scan_out is tied low and scan_in is not read.
module cbc_tile #(
  parameter int CHANNELS = 6
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        test_rst_n,

  output logic [15:0] dac_word,
  output logic [2:0]  dac_channel,

  input  logic [15:0] chain_in_sample,
  input  logic        chain_in_sample_valid,
  input  logic        chain_in_window_end,
  input  logic        chain_in_load,
  input  logic        chain_in_frame,
  input  logic [31:0] chain_in_packet,
  input  logic        chain_in_packet_valid,
  input  logic        chain_in_reset_n,
  input  logic [2:0]  chain_in_tile_index,

  output logic [31:0] rsp_out_data,
  output logic        rsp_out_kind,
  output logic [5:0]  rsp_out_index,
  output logic        rsp_out_valid,

  output logic [15:0] chain_out_sample,
  output logic        chain_out_sample_valid,
  output logic        chain_out_window_end,
  output logic        chain_out_load,
  output logic        chain_out_frame,
  output logic [31:0] chain_out_packet,
  output logic        chain_out_packet_valid,
  output logic        chain_out_reset_n,
  output logic [2:0]  chain_out_tile_index,

  input  logic [31:0] rsp_in_data,
  input  logic        rsp_in_kind,
  input  logic [5:0]  rsp_in_index,
  input  logic        rsp_in_valid,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic        tile_rst_n;

  logic [15:0] sample;
  logic        sample_valid;
  logic        window_end;
  logic        frame;
  logic [2:0]  tile_index;
  logic        window_strobe;
  logic        load_strobe;

  logic        write_valid;
  logic [2:0]  write_channel;
  logic [3:0]  write_register;
  logic [31:0] write_data;

  logic        read_valid;
  logic [2:0]  read_channel;
  logic [3:0]  read_register;
  logic        read_address_ok;
  logic [31:0] read_data;
  logic        read_taken;

  logic        error_write;
  logic [2:0]  error_channel;
  logic [17:0] error_value;
  logic        command_write;
  logic [2:0]  command_channel;
  logic        command_update;
  logic [15:0] command_value;
  logic        loop_done;

  logic [CHANNELS-1:0][23:0] increment;
  logic [CHANNELS-1:0][23:0] offset;
  logic [CHANNELS-1:0][11:0] gain;
  logic [CHANNELS-1:0][9:0]  amplitude_target;
  logic [CHANNELS-1:0][15:0] command;
  logic [CHANNELS-1:0][17:0] error;
  logic [CHANNELS-1:0][15:0] record_command;
  logic [CHANNELS-1:0]       window_started;
  logic [5:0]                loop_shift;
  logic [14:0]               range;
  logic [9:0]                ramp_step;

  logic [CHANNELS-1:0][7:0]  slot_phase;
  logic [CHANNELS-1:0][39:0] dump;
  // Every channel dumps in the same cycle and the loop follows channel 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0]       dump_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  cbc_chain_node u_chain_node (
    .clk                    (clk),
    .test_mode              (test_mode),
    .test_rst_n             (test_rst_n),
    .tile_rst_n             (tile_rst_n),
    .chain_in_sample        (chain_in_sample),
    .chain_in_sample_valid  (chain_in_sample_valid),
    .chain_in_window_end    (chain_in_window_end),
    .chain_in_load          (chain_in_load),
    .chain_in_frame         (chain_in_frame),
    .chain_in_packet        (chain_in_packet),
    .chain_in_packet_valid  (chain_in_packet_valid),
    .chain_in_reset_n       (chain_in_reset_n),
    .chain_in_tile_index    (chain_in_tile_index),
    .chain_out_sample       (chain_out_sample),
    .chain_out_sample_valid (chain_out_sample_valid),
    .chain_out_window_end   (chain_out_window_end),
    .chain_out_load         (chain_out_load),
    .chain_out_frame        (chain_out_frame),
    .chain_out_packet       (chain_out_packet),
    .chain_out_packet_valid (chain_out_packet_valid),
    .chain_out_reset_n      (chain_out_reset_n),
    .chain_out_tile_index   (chain_out_tile_index),
    .sample                 (sample),
    .sample_valid           (sample_valid),
    .window_end             (window_end),
    .frame                  (frame),
    .tile_index             (tile_index),
    .window_strobe          (window_strobe),
    .load_strobe            (load_strobe),
    .write_valid            (write_valid),
    .write_channel          (write_channel),
    .write_register         (write_register),
    .write_data             (write_data),
    .read_valid             (read_valid),
    .read_channel           (read_channel),
    .read_register          (read_register),
    .read_address_ok        (read_address_ok),
    .read_taken             (read_taken)
  );

  cbc_tile_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .tile_index       (tile_index),
    .window_strobe    (window_strobe),
    .load_strobe      (load_strobe),
    .write_valid      (write_valid),
    .write_channel    (write_channel),
    .write_register   (write_register),
    .write_data       (write_data),
    .read_channel     (read_channel),
    .read_register    (read_register),
    .read_address_ok  (read_address_ok),
    .read_data        (read_data),
    .error_write      (error_write),
    .error_channel    (error_channel),
    .error_value      (error_value),
    .command_write    (command_write),
    .command_channel  (command_channel),
    .command_update   (command_update),
    .command_value    (command_value),
    .increment        (increment),
    .offset           (offset),
    .gain             (gain),
    .amplitude_target (amplitude_target),
    .command          (command),
    .error            (error),
    .record_command   (record_command),
    .window_started   (window_started),
    .loop_shift       (loop_shift),
    .range            (range),
    .ramp_step        (ramp_step)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    cbc_tag_demod u_demod (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .sample       (sample),
      .sample_valid (sample_valid),
      .window_end   (window_end),
      .increment    (increment[c]),
      .offset       (offset[c]),
      .slot_phase   (slot_phase[c]),
      .dump         (dump[c]),
      .dump_valid   (dump_valid[c])
    );
  end

  cbc_phase_loop #(
    .CHANNELS (CHANNELS)
  ) u_phase_loop (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .dump            (dump),
    .dump_valid      (dump_valid[0]),
    .shift           (loop_shift),
    .gain            (gain),
    .command         (command),
    .started         (window_started),
    .range           (range),
    .error_write     (error_write),
    .error_channel   (error_channel),
    .error_value     (error_value),
    .command_write   (command_write),
    .command_channel (command_channel),
    .command_update  (command_update),
    .command_value   (command_value),
    .loop_done       (loop_done)
  );

  cbc_dac_slot #(
    .CHANNELS (CHANNELS)
  ) u_dac_slot (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .frame            (frame),
    .slot_phase       (slot_phase),
    .amplitude_target (amplitude_target),
    .ramp_step        (ramp_step),
    .command          (command),
    .dac_word         (dac_word),
    .dac_channel      (dac_channel)
  );

  cbc_rsp_node #(
    .CHANNELS (CHANNELS)
  ) u_rsp_node (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .rsp_in_data    (rsp_in_data),
    .rsp_in_kind    (rsp_in_kind),
    .rsp_in_index   (rsp_in_index),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_out_data   (rsp_out_data),
    .rsp_out_kind   (rsp_out_kind),
    .rsp_out_index  (rsp_out_index),
    .rsp_out_valid  (rsp_out_valid),
    .tile_index     (tile_index),
    .read_valid     (read_valid),
    .read_channel   (read_channel),
    .read_data      (read_data),
    .read_taken     (read_taken),
    .loop_done      (loop_done),
    .error          (error),
    .record_command (record_command)
  );

endmodule

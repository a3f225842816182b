// Rincara-CBC block: front end, bridge, capture buffer and DAC gather around six tiles.

module cbc_top (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [13:0] adc_data_a,
    input  logic [13:0] adc_data_b,
    input  logic        adc_valid,

    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic [31:0] cfg_in_data,
    input  logic        cfg_in_valid,
    output logic        cfg_in_ready,
    output logic [31:0] cfg_out_data,
    output logic        cfg_out_valid,
    input  logic        cfg_out_ready,

    output logic [95:0] dac_word,
    output logic [17:0] dac_channel,
    output logic        dac_frame,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [4:0]  scan_out
);

    localparam int TILES = 6;
    localparam int CHANNELS = 6;

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

    // Resets
    logic compute_reset_released;
    logic fabric_reset_released;

    cbc_sync #(
        .STAGES      (2),
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_compute_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (compute_reset_released)
    );

    cbc_sync #(
        .STAGES      (2),
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_fabric_reset_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (1'b1),
        .q     (fabric_reset_released)
    );

    // Each domain's reset is also sent to the other domain as a flag through a synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    wire compute_rst_n = test_mode ? rst_n : compute_reset_released;
    wire fabric_domain_rst_n = test_mode ? fabric_rst_n : fabric_reset_released;
    /* verilator lint_on SYNCASYNCNET */

    // Chain into tile k
    logic [TILES-1:0][15:0] chain_sample;
    logic [TILES-1:0]       chain_sample_valid;
    logic [TILES-1:0]       chain_window_end;
    logic [TILES-1:0]       chain_load;
    logic [TILES-1:0]       chain_frame;
    logic [TILES-1:0][31:0] chain_packet;
    logic [TILES-1:0]       chain_packet_valid;
    logic [TILES-1:0]       chain_reset_n;
    logic [TILES-1:0][2:0]  chain_tile_index;

    // Response chain out of tile k
    logic [TILES:0][31:0] rsp_data;
    logic [TILES:0]       rsp_kind;
    logic [TILES:0][5:0]  rsp_index;
    logic [TILES:0]       rsp_valid;

    assign chain_tile_index[0] = 3'd0;
    assign rsp_data[TILES] = '0;
    assign rsp_kind[TILES] = 1'b0;
    assign rsp_index[TILES] = '0;
    assign rsp_valid[TILES] = 1'b0;

    // DAC lanes
    logic [TILES-1:0][15:0] lane_word;
    logic [TILES-1:0][2:0]  lane_channel;

    // Tiles. Their scan outputs and the last tile's chain outputs are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    cbc_tile u_tile_0 (
        .clk                    (clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .test_rst_n             (rst_n),
        .dac_word               (lane_word[0]),
        .dac_channel            (lane_channel[0]),
        .chain_in_sample        (chain_sample[0]),
        .chain_in_sample_valid  (chain_sample_valid[0]),
        .chain_in_window_end    (chain_window_end[0]),
        .chain_in_load          (chain_load[0]),
        .chain_in_frame         (chain_frame[0]),
        .chain_in_packet        (chain_packet[0]),
        .chain_in_packet_valid  (chain_packet_valid[0]),
        .chain_in_reset_n       (chain_reset_n[0]),
        .chain_in_tile_index    (chain_tile_index[0]),
        .chain_out_sample       (chain_sample[1]),
        .chain_out_sample_valid (chain_sample_valid[1]),
        .chain_out_window_end   (chain_window_end[1]),
        .chain_out_load         (chain_load[1]),
        .chain_out_frame        (chain_frame[1]),
        .chain_out_packet       (chain_packet[1]),
        .chain_out_packet_valid (chain_packet_valid[1]),
        .chain_out_reset_n      (chain_reset_n[1]),
        .chain_out_tile_index   (chain_tile_index[1]),
        .rsp_out_data           (rsp_data[0]),
        .rsp_out_kind           (rsp_kind[0]),
        .rsp_out_index          (rsp_index[0]),
        .rsp_out_valid          (rsp_valid[0]),
        .rsp_in_data            (rsp_data[1]),
        .rsp_in_kind            (rsp_kind[1]),
        .rsp_in_index           (rsp_index[1]),
        .rsp_in_valid           (rsp_valid[1]),
        .scan_in                (4'd0),
        .scan_out               ()
    );

    cbc_tile u_tile_1 (
        .clk                    (clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .test_rst_n             (rst_n),
        .dac_word               (lane_word[1]),
        .dac_channel            (lane_channel[1]),
        .chain_in_sample        (chain_sample[1]),
        .chain_in_sample_valid  (chain_sample_valid[1]),
        .chain_in_window_end    (chain_window_end[1]),
        .chain_in_load          (chain_load[1]),
        .chain_in_frame         (chain_frame[1]),
        .chain_in_packet        (chain_packet[1]),
        .chain_in_packet_valid  (chain_packet_valid[1]),
        .chain_in_reset_n       (chain_reset_n[1]),
        .chain_in_tile_index    (chain_tile_index[1]),
        .chain_out_sample       (chain_sample[2]),
        .chain_out_sample_valid (chain_sample_valid[2]),
        .chain_out_window_end   (chain_window_end[2]),
        .chain_out_load         (chain_load[2]),
        .chain_out_frame        (chain_frame[2]),
        .chain_out_packet       (chain_packet[2]),
        .chain_out_packet_valid (chain_packet_valid[2]),
        .chain_out_reset_n      (chain_reset_n[2]),
        .chain_out_tile_index   (chain_tile_index[2]),
        .rsp_out_data           (rsp_data[1]),
        .rsp_out_kind           (rsp_kind[1]),
        .rsp_out_index          (rsp_index[1]),
        .rsp_out_valid          (rsp_valid[1]),
        .rsp_in_data            (rsp_data[2]),
        .rsp_in_kind            (rsp_kind[2]),
        .rsp_in_index           (rsp_index[2]),
        .rsp_in_valid           (rsp_valid[2]),
        .scan_in                (4'd0),
        .scan_out               ()
    );

    cbc_tile u_tile_2 (
        .clk                    (clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .test_rst_n             (rst_n),
        .dac_word               (lane_word[2]),
        .dac_channel            (lane_channel[2]),
        .chain_in_sample        (chain_sample[2]),
        .chain_in_sample_valid  (chain_sample_valid[2]),
        .chain_in_window_end    (chain_window_end[2]),
        .chain_in_load          (chain_load[2]),
        .chain_in_frame         (chain_frame[2]),
        .chain_in_packet        (chain_packet[2]),
        .chain_in_packet_valid  (chain_packet_valid[2]),
        .chain_in_reset_n       (chain_reset_n[2]),
        .chain_in_tile_index    (chain_tile_index[2]),
        .chain_out_sample       (chain_sample[3]),
        .chain_out_sample_valid (chain_sample_valid[3]),
        .chain_out_window_end   (chain_window_end[3]),
        .chain_out_load         (chain_load[3]),
        .chain_out_frame        (chain_frame[3]),
        .chain_out_packet       (chain_packet[3]),
        .chain_out_packet_valid (chain_packet_valid[3]),
        .chain_out_reset_n      (chain_reset_n[3]),
        .chain_out_tile_index   (chain_tile_index[3]),
        .rsp_out_data           (rsp_data[2]),
        .rsp_out_kind           (rsp_kind[2]),
        .rsp_out_index          (rsp_index[2]),
        .rsp_out_valid          (rsp_valid[2]),
        .rsp_in_data            (rsp_data[3]),
        .rsp_in_kind            (rsp_kind[3]),
        .rsp_in_index           (rsp_index[3]),
        .rsp_in_valid           (rsp_valid[3]),
        .scan_in                (4'd0),
        .scan_out               ()
    );

    cbc_tile u_tile_3 (
        .clk                    (clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .test_rst_n             (rst_n),
        .dac_word               (lane_word[3]),
        .dac_channel            (lane_channel[3]),
        .chain_in_sample        (chain_sample[3]),
        .chain_in_sample_valid  (chain_sample_valid[3]),
        .chain_in_window_end    (chain_window_end[3]),
        .chain_in_load          (chain_load[3]),
        .chain_in_frame         (chain_frame[3]),
        .chain_in_packet        (chain_packet[3]),
        .chain_in_packet_valid  (chain_packet_valid[3]),
        .chain_in_reset_n       (chain_reset_n[3]),
        .chain_in_tile_index    (chain_tile_index[3]),
        .chain_out_sample       (chain_sample[4]),
        .chain_out_sample_valid (chain_sample_valid[4]),
        .chain_out_window_end   (chain_window_end[4]),
        .chain_out_load         (chain_load[4]),
        .chain_out_frame        (chain_frame[4]),
        .chain_out_packet       (chain_packet[4]),
        .chain_out_packet_valid (chain_packet_valid[4]),
        .chain_out_reset_n      (chain_reset_n[4]),
        .chain_out_tile_index   (chain_tile_index[4]),
        .rsp_out_data           (rsp_data[3]),
        .rsp_out_kind           (rsp_kind[3]),
        .rsp_out_index          (rsp_index[3]),
        .rsp_out_valid          (rsp_valid[3]),
        .rsp_in_data            (rsp_data[4]),
        .rsp_in_kind            (rsp_kind[4]),
        .rsp_in_index           (rsp_index[4]),
        .rsp_in_valid           (rsp_valid[4]),
        .scan_in                (4'd0),
        .scan_out               ()
    );

    cbc_tile u_tile_4 (
        .clk                    (clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .test_rst_n             (rst_n),
        .dac_word               (lane_word[4]),
        .dac_channel            (lane_channel[4]),
        .chain_in_sample        (chain_sample[4]),
        .chain_in_sample_valid  (chain_sample_valid[4]),
        .chain_in_window_end    (chain_window_end[4]),
        .chain_in_load          (chain_load[4]),
        .chain_in_frame         (chain_frame[4]),
        .chain_in_packet        (chain_packet[4]),
        .chain_in_packet_valid  (chain_packet_valid[4]),
        .chain_in_reset_n       (chain_reset_n[4]),
        .chain_in_tile_index    (chain_tile_index[4]),
        .chain_out_sample       (chain_sample[5]),
        .chain_out_sample_valid (chain_sample_valid[5]),
        .chain_out_window_end   (chain_window_end[5]),
        .chain_out_load         (chain_load[5]),
        .chain_out_frame        (chain_frame[5]),
        .chain_out_packet       (chain_packet[5]),
        .chain_out_packet_valid (chain_packet_valid[5]),
        .chain_out_reset_n      (chain_reset_n[5]),
        .chain_out_tile_index   (chain_tile_index[5]),
        .rsp_out_data           (rsp_data[4]),
        .rsp_out_kind           (rsp_kind[4]),
        .rsp_out_index          (rsp_index[4]),
        .rsp_out_valid          (rsp_valid[4]),
        .rsp_in_data            (rsp_data[5]),
        .rsp_in_kind            (rsp_kind[5]),
        .rsp_in_index           (rsp_index[5]),
        .rsp_in_valid           (rsp_valid[5]),
        .scan_in                (4'd0),
        .scan_out               ()
    );

    cbc_tile u_tile_5 (
        .clk                    (clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .test_rst_n             (rst_n),
        .dac_word               (lane_word[5]),
        .dac_channel            (lane_channel[5]),
        .chain_in_sample        (chain_sample[5]),
        .chain_in_sample_valid  (chain_sample_valid[5]),
        .chain_in_window_end    (chain_window_end[5]),
        .chain_in_load          (chain_load[5]),
        .chain_in_frame         (chain_frame[5]),
        .chain_in_packet        (chain_packet[5]),
        .chain_in_packet_valid  (chain_packet_valid[5]),
        .chain_in_reset_n       (chain_reset_n[5]),
        .chain_in_tile_index    (chain_tile_index[5]),
        .chain_out_sample       (),
        .chain_out_sample_valid (),
        .chain_out_window_end   (),
        .chain_out_load         (),
        .chain_out_frame        (),
        .chain_out_packet       (),
        .chain_out_packet_valid (),
        .chain_out_reset_n      (),
        .chain_out_tile_index   (),
        .rsp_out_data           (rsp_data[5]),
        .rsp_out_kind           (rsp_kind[5]),
        .rsp_out_index          (rsp_index[5]),
        .rsp_out_valid          (rsp_valid[5]),
        .rsp_in_data            (rsp_data[6]),
        .rsp_in_kind            (rsp_kind[6]),
        .rsp_in_index           (rsp_index[6]),
        .rsp_in_valid           (rsp_valid[6]),
        .scan_in                (4'd0),
        .scan_out               ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Front end
    logic [31:0] packet;
    logic        packet_valid;
    logic        commit;
    logic [4:0]  window_log2;
    logic [4:0]  dc_control;
    logic        commit_pending;
    logic        pair_lost;
    logic [31:0] window_count;
    logic [31:0] load_window;

    cbc_frontend #(
        .CHANNELS (CHANNELS)
    ) u_frontend (
        .clk                 (clk),
        .rst_n               (compute_rst_n),
        .scan_en             (scan_en),
        .adc_data_a          (adc_data_a),
        .adc_data_b          (adc_data_b),
        .adc_valid           (adc_valid),
        .window_log2_written (window_log2),
        .dc_control          (dc_control),
        .commit              (commit),
        .packet              (packet),
        .packet_valid        (packet_valid),
        .chain_sample        (chain_sample[0]),
        .chain_sample_valid  (chain_sample_valid[0]),
        .chain_window_end    (chain_window_end[0]),
        .chain_load          (chain_load[0]),
        .chain_frame         (chain_frame[0]),
        .chain_packet        (chain_packet[0]),
        .chain_packet_valid  (chain_packet_valid[0]),
        .chain_reset_n       (chain_reset_n[0]),
        .commit_pending      (commit_pending),
        .pair_lost           (pair_lost),
        .window_count        (window_count),
        .load_window         (load_window)
    );

    // Response register beside tile 0
    logic [31:0] response_data;
    logic        response_kind;
    logic [5:0]  response_index;
    logic        response_valid;

    always_ff @(posedge clk or negedge compute_rst_n)
        if (!compute_rst_n)
            response_valid <= 1'b0;
        else
            response_valid <= rsp_valid[0];

    always_ff @(posedge clk) begin
        response_data <= rsp_data[0];
        response_kind <= rsp_kind[0];
        response_index <= rsp_index[0];
    end

    // Bridge and top registers
    logic [15:0] reg_address;
    logic        reg_write;
    logic [31:0] reg_write_data;
    logic        reg_present;
    logic [31:0] reg_read_data;
    logic        capture_arm;
    logic        capture_active;
    logic        capture_done;
    logic        readback_start;
    logic [9:0]  readback_address;
    logic [9:0]  readback_length;
    logic        readback_abort;
    logic [3:0]  readback_room;
    logic        readback_busy;
    logic        readback_valid;
    logic [31:0] readback_data;

    cbc_bridge u_bridge (
        .scan_en          (scan_en),
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_domain_rst_n),
        .cfg_in_data      (cfg_in_data),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_ready     (cfg_in_ready),
        .cfg_out_data     (cfg_out_data),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_ready    (cfg_out_ready),
        .clk              (clk),
        .rst_n            (compute_rst_n),
        .packet           (packet),
        .packet_valid     (packet_valid),
        .commit           (commit),
        .response_data    (response_data),
        .response_kind    (response_kind),
        .response_valid   (response_valid),
        .reg_address      (reg_address),
        .reg_write        (reg_write),
        .reg_write_data   (reg_write_data),
        .reg_present      (reg_present),
        .reg_read_data    (reg_read_data),
        .capture_active   (capture_active),
        .readback_start   (readback_start),
        .readback_address (readback_address),
        .readback_length  (readback_length),
        .readback_abort   (readback_abort),
        .readback_room    (readback_room),
        .readback_busy    (readback_busy),
        .readback_valid   (readback_valid),
        .readback_data    (readback_data)
    );

    cbc_top_regs #(
        .TILES    (TILES),
        .CHANNELS (CHANNELS)
    ) u_regs (
        .clk            (clk),
        .rst_n          (compute_rst_n),
        .scan_en        (scan_en),
        .address        (reg_address),
        .write          (reg_write),
        .write_data     (reg_write_data),
        .present        (reg_present),
        .read_data      (reg_read_data),
        .window_log2    (window_log2),
        .dc_control     (dc_control),
        .capture_arm    (capture_arm),
        .capture_active (capture_active),
        .capture_done   (capture_done),
        .commit_pending (commit_pending),
        .pair_lost      (pair_lost),
        .window_count   (window_count),
        .load_window    (load_window)
    );

    // Capture buffer
    cbc_capture u_capture (
        .clk              (clk),
        .rst_n            (compute_rst_n),
        .scan_en          (scan_en),
        .arm              (capture_arm),
        .active           (capture_active),
        .done             (capture_done),
        .sample           (chain_sample[0]),
        .sample_valid     (chain_sample_valid[0]),
        .window_end       (chain_window_end[0]),
        .record_data      (response_data),
        .record_kind      (response_kind),
        .record_index     (response_index),
        .record_valid     (response_valid),
        .readback_start   (readback_start),
        .readback_address (readback_address),
        .readback_length  (readback_length),
        .readback_abort   (readback_abort),
        .readback_room    (readback_room),
        .readback_busy    (readback_busy),
        .readback_valid   (readback_valid),
        .readback_data    (readback_data)
    );

    // DAC gather
    cbc_dac_gather #(
        .LANES (TILES)
    ) u_dac_gather (
        .clk          (clk),
        .lane_word    (lane_word),
        .lane_channel (lane_channel),
        .dac_word     (dac_word),
        .dac_channel  (dac_channel),
        .dac_frame    (dac_frame)
    );

endmodule

// The capture buffer records front-end samples and per-window records in four SRAMs and reads
// them back on request. An arm waits for the next window end, then we pack the next 1,024 samples
// two to a word into SRAMs 0 and 1 and write each record of the following 14 windows at the word
// given by its window, tile and channel in SRAMs 2 and 3. A readback issues one SRAM read a cycle
// while the response queue has room for every word already on its way.

module cbc_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        arm,
    output logic        active,
    output logic        done,

    input  logic [15:0] sample,
    input  logic        sample_valid,
    input  logic        window_end,

    input  logic [31:0] record_data,
    input  logic        record_kind,
    input  logic [5:0]  record_index,
    input  logic        record_valid,

    input  logic        readback_start,
    input  logic [9:0]  readback_address,
    input  logic [9:0]  readback_length,
    input  logic        readback_abort,
    input  logic [3:0]  readback_room,
    output logic        readback_busy,
    output logic        readback_valid,
    output logic [31:0] readback_data
);

    localparam int SAMPLES = 1024;
    localparam int WINDOWS = 14;
    localparam int WINDOW_RECORDS = 36;
    localparam int RECORDS = WINDOWS * WINDOW_RECORDS;

    wire marker = sample_valid && window_end;

    // Capture control
    logic        running;
    logic [10:0] sample_count;
    logic [8:0]  record_count;
    logic [3:0]  windows_seen;
    logic [8:0]  window_base;
    logic        sample_write;
    logic        record_write;

    wire start = active && !running && marker;
    wire samples_complete = sample_count == 11'(SAMPLES);
    wire records_complete = record_count == 9'(RECORDS);
    wire take_sample = running && sample_valid && !samples_complete;
    wire record_window = windows_seen != 4'd0 && windows_seen <= 4'(WINDOWS);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            active <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
        end else if (arm && !readback_busy) begin
            active <= 1'b1;
            running <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (running && samples_complete && records_complete) begin
            active <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
        end

    // Records that arrive before the first window end after the start belong to the window that
    // the start marker closed, so they are not stored. The base is kept as an offset from word
    // 512 and starts one window below it.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            windows_seen <= '0;
            window_base <= '0;
        end else if (start) begin
            windows_seen <= '0;
            window_base <= -9'(WINDOW_RECORDS);
        end else if (running && marker && windows_seen != 4'd15) begin
            windows_seen <= windows_seen + 4'd1;
            window_base <= window_base + 9'(WINDOW_RECORDS);
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sample_count <= '0;
            record_count <= '0;
        end else if (start) begin
            sample_count <= '0;
            record_count <= '0;
        end else begin
            if (take_sample)
                sample_count <= sample_count + 11'd1;
            if (record_write)
                record_count <= record_count + 9'd1;
        end

    // Sample pairing
    logic        low_clk;
    logic [15:0] sample_low;

    assign sample_write = take_sample && sample_count[0];

    cbc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (take_sample && !sample_count[0]),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk)
        sample_low <= sample;

    // Records
    logic        record_clk;
    logic [31:0] record_word;
    logic [5:0]  record_slot;
    wire         take_record = running && record_window && record_valid && record_kind;
    wire  [5:0]  tile = 6'(record_index[5:3]);
    wire  [5:0]  channel = 6'(record_index[2:0]);
    wire  [8:0]  record_offset = window_base + 9'(record_slot);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            record_write <= 1'b0;
        else
            record_write <= take_record;

    cbc_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (take_record),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_word <= record_data;
        record_slot <= (tile << 2) + (tile << 1) + channel;
    end

    // Readback
    logic       reading;
    logic [9:0] read_address;
    logic [9:0] read_left;
    logic [2:0] read_stage;
    logic [1:0] read_select [3];
    wire  [3:0] in_flight = 4'(read_stage[0]) + 4'(read_stage[1]) + 4'(read_stage[2]);
    wire        issue = reading && readback_room > in_flight;
    wire  [3:0] read_hit = issue ? 4'd1 << read_address[9:8] : 4'd0;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            reading <= 1'b0;
        else if (readback_abort)
            reading <= 1'b0;
        else if (readback_start)
            reading <= 1'b1;
        else if (issue && read_left == '0)
            reading <= 1'b0;

    always_ff @(posedge clk)
        if (readback_start) begin
            read_address <= readback_address;
            read_left <= readback_length;
        end else if (issue) begin
            read_address <= read_address + 10'd1;
            read_left <= read_left - 10'd1;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_stage <= '0;
        else if (readback_abort)
            read_stage <= '0;
        else
            read_stage <= {read_stage[1:0], issue};

    always_ff @(posedge clk) begin
        read_select[0] <= read_address[9:8];
        read_select[1] <= read_select[0];
        read_select[2] <= read_select[1];
    end

    assign readback_busy = reading || |read_stage;
    assign readback_valid = read_stage[2];

    // SRAM input registers, one set a pair. Capture writes and readback reads never meet,
    // because a readback is refused while a capture is active.
    logic [3:0]  ram_enable;
    logic [1:0]  pair_write;
    logic        sample_pair_clk;
    logic        record_pair_clk;
    logic [7:0]  sample_pair_address;
    logic [31:0] sample_pair_data;
    logic [7:0]  record_pair_address;
    logic [31:0] record_pair_data;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ram_enable <= '0;
            pair_write <= '0;
        end else begin
            ram_enable[0] <= read_hit[0] || (sample_write && !sample_count[9]);
            ram_enable[1] <= read_hit[1] || (sample_write && sample_count[9]);
            ram_enable[2] <= read_hit[2] || (record_write && !record_offset[8]);
            ram_enable[3] <= read_hit[3] || (record_write && record_offset[8]);
            pair_write <= {record_write, sample_write};
        end

    cbc_clock_gate u_sample_pair_gate (
        .clk         (clk),
        .enable      (sample_write || read_hit[0] || read_hit[1]),
        .test_enable (scan_en),
        .gated_clk   (sample_pair_clk)
    );

    cbc_clock_gate u_record_pair_gate (
        .clk         (clk),
        .enable      (record_write || read_hit[2] || read_hit[3]),
        .test_enable (scan_en),
        .gated_clk   (record_pair_clk)
    );

    always_ff @(posedge sample_pair_clk) begin
        sample_pair_address <= issue ? read_address[7:0] : sample_count[8:1];
        sample_pair_data <= {sample, sample_low};
    end

    always_ff @(posedge record_pair_clk) begin
        record_pair_address <= issue ? read_address[7:0] : record_offset[7:0];
        record_pair_data <= record_word;
    end

    // SRAMs, each with its output register beside it
    logic [31:0] ram_output [4];

    for (genvar i = 0; i < 4; i++) begin : g_ram
        logic        output_clk;
        logic [31:0] read_data;
        logic [31:0] held;

        cbc_sram u_sram (
            .clk        (clk),
            .enable     (ram_enable[i]),
            .write      (pair_write[i / 2]),
            .address    (i < 2 ? sample_pair_address : record_pair_address),
            .write_data (i < 2 ? sample_pair_data : record_pair_data),
            .read_data  (read_data)
        );

        cbc_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (read_stage[1] && read_select[1] == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always_ff @(posedge output_clk)
            held <= read_data;

        assign ram_output[i] = held;
    end

    assign readback_data = ram_output[read_select[2]];

endmodule

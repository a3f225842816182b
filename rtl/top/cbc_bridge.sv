// The bridge carries request words from fabric_clk to clk and response words back, each way
// through an eight-word queue. On the compute side one request is served at a time, in order:
// tile packets go into the chain, top registers are handled here, and a tile read or a readback
// starts only when the response queue can take its answer. Each side clears its pointers while
// the other side's reset, seen through a two-stage synchronizer, is active, and the compute side
// then waits 63 cycles so that a late tile answer is dropped rather than taken for a new one.

module cbc_bridge (
    input  logic        scan_en,

    // Fabric side
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic [31:0] cfg_in_data,
    input  logic        cfg_in_valid,
    output logic        cfg_in_ready,
    output logic [31:0] cfg_out_data,
    output logic        cfg_out_valid,
    input  logic        cfg_out_ready,

    // Compute side
    input  logic        clk,
    input  logic        rst_n,

    output logic [31:0] packet,
    output logic        packet_valid,
    output logic        commit,

    input  logic [31:0] response_data,
    input  logic        response_kind,
    input  logic        response_valid,

    output logic [15:0] reg_address,
    output logic        reg_write,
    output logic [31:0] reg_write_data,
    input  logic        reg_present,
    input  logic [31:0] reg_read_data,

    input  logic        capture_active,
    output logic        readback_start,
    output logic [9:0]  readback_address,
    output logic [9:0]  readback_length,
    output logic        readback_abort,
    output logic [3:0]  readback_room,
    input  logic        readback_busy,
    input  logic        readback_valid,
    input  logic [31:0] readback_data
);

    // Reset flags across the domains
    logic compute_running;
    logic fabric_running;

    cbc_sync #(
        .STAGES      (2),
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_compute_reset_flag (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (rst_n),
        .q     (compute_running)
    );

    cbc_sync #(
        .STAGES      (2),
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_fabric_reset_flag (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fabric_rst_n),
        .q     (fabric_running)
    );

    wire fabric_flush = !compute_running;
    wire compute_flush = !fabric_running;

    // Queues
    logic [3:0]  request_count;
    logic        request_valid;
    logic [31:0] request_word;
    logic        request_pop;
    wire         request_push = cfg_in_valid && cfg_in_ready;

    logic [3:0]  response_count;
    logic        response_ready;
    logic [31:0] response_head;
    wire         response_load = response_ready && (!cfg_out_valid || cfg_out_ready);
    logic        response_push;
    logic [31:0] response_word;

    cbc_async_fifo #(
        .WIDTH (32)
    ) u_request_queue (
        .scan_en     (scan_en),
        .write_clk   (fabric_clk),
        .write_rst_n (fabric_rst_n),
        .write_flush (fabric_flush),
        .push        (request_push),
        .write_data  (cfg_in_data),
        .write_count (request_count),
        .read_clk    (clk),
        .read_rst_n  (rst_n),
        .read_flush  (compute_flush),
        .pop         (request_pop),
        .read_valid  (request_valid),
        .read_data   (request_word)
    );

    cbc_async_fifo #(
        .WIDTH (32)
    ) u_response_queue (
        .scan_en     (scan_en),
        .write_clk   (clk),
        .write_rst_n (rst_n),
        .write_flush (compute_flush),
        .push        (response_push),
        .write_data  (response_word),
        .write_count (response_count),
        .read_clk    (fabric_clk),
        .read_rst_n  (fabric_rst_n),
        .read_flush  (fabric_flush),
        .pop         (response_load),
        .read_valid  (response_ready),
        .read_data   (response_head)
    );

    // Fabric ports
    wire [4:0] request_fill = 5'(request_count) + 5'(request_push);

    always_ff @(posedge fabric_clk or negedge fabric_rst_n)
        if (!fabric_rst_n)
            cfg_in_ready <= 1'b0;
        else
            cfg_in_ready <= !fabric_flush && request_fill < 5'd8;

    // The offered word is held through a compute reset, so only the fabric reset clears it. The
    // register is clocked during that reset as well, for a simulator that starts in reset.
    logic out_clk;

    cbc_clock_gate u_out_gate (
        .clk         (fabric_clk),
        .enable      (response_load || !fabric_rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge fabric_rst_n)
        if (!fabric_rst_n)
            cfg_out_data <= '0;
        else
            cfg_out_data <= response_head;

    always_ff @(posedge fabric_clk or negedge fabric_rst_n)
        if (!fabric_rst_n)
            cfg_out_valid <= 1'b0;
        else if (response_load)
            cfg_out_valid <= 1'b1;
        else if (cfg_out_ready)
            cfg_out_valid <= 1'b0;

    // Request decoding
    typedef enum logic [3:0] {
        IDLE,
        WRITE,
        WRITE_DATA,
        READ,
        READ_WAIT,
        READ_DATA,
        TILE_DATA,
        READBACK,
        STREAM
    } state_t;

    state_t      state;
    logic [31:0] header;
    logic [5:0]  quiet;

    wire [3:0] target = header[29:26];
    wire       to_tile = target <= 4'd5;
    wire       to_chain = to_tile || target == 4'd15;
    wire       top_present = target == 4'd8 && reg_present;
    wire       tile_answer = response_valid && !response_kind;
    wire       answer_error = response_data == 32'hFFFF_FFFF;
    wire       out_of_range = 17'(header[15:0]) + 17'(header[25:16]) >= 17'd1024;
    wire       refused = capture_active || out_of_range;

    // Words the response queue can still take beyond the one in the push register.
    wire [3:0] room = 4'd8 - response_count - 4'(response_push);
    wire       room_for_two = room >= 4'd2;
    wire       room_for_one = room != 4'd0;

    wire take_header = state == IDLE && request_valid && quiet == '0 && !compute_flush;
    wire forward_header = !compute_flush
                       && ((state == WRITE && request_valid && to_chain)
                        || (state == READ && room_for_two && to_tile));
    wire forward_data = state == WRITE_DATA;
    wire take_data = state == WRITE && request_valid && !to_chain && !compute_flush;
    wire keep_answer = state == READ_WAIT && tile_answer && !compute_flush;

    assign request_pop = take_header || forward_data || take_data;

    assign reg_address = header[15:0];
    assign reg_write = take_data && target == 4'd8;
    assign reg_write_data = request_word;

    assign readback_start = state == READBACK && room_for_one && !refused && !compute_flush;
    assign readback_address = header[9:0];
    assign readback_length = header[25:16];
    assign readback_abort = compute_flush;
    assign readback_room = room;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            quiet <= '1;
        else if (compute_flush)
            quiet <= '1;
        else if (quiet != '0)
            quiet <= quiet - 6'd1;

    // A write's data word stays in the queue until it is forwarded, so WRITE_DATA finishes
    // even when a flush starts in that cycle and the tile never sees a header alone.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            state <= IDLE;
        else if (compute_flush && state != WRITE_DATA)
            state <= IDLE;
        else
            case (state)
                IDLE:
                    if (take_header)
                        case (request_word[31:30])
                            2'd0: state <= WRITE;
                            2'd1: state <= READ;
                            2'd2: state <= READBACK;
                            2'd3: state <= IDLE;
                        endcase
                WRITE:
                    if (request_valid)
                        state <= to_chain ? WRITE_DATA : IDLE;
                WRITE_DATA:
                    state <= IDLE;
                READ:
                    if (room_for_two)
                        state <= to_tile ? READ_WAIT : READ_DATA;
                READ_WAIT:
                    if (tile_answer)
                        state <= TILE_DATA;
                READ_DATA,
                TILE_DATA:
                    state <= IDLE;
                READBACK:
                    if (room_for_one)
                        state <= refused ? IDLE : STREAM;
                STREAM:
                    if (!readback_busy)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            commit <= 1'b0;
        else
            commit <= take_header && request_word[31:30] == 2'd3;

    // Header register, reused for the tile's data word once the response header is built
    logic header_clk;

    cbc_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (take_header || keep_answer),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk)
        if (state == IDLE)
            header <= request_word;
        else
            header <= response_data;

    // Chain packets
    logic packet_clk;

    cbc_clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (forward_header || forward_data),
        .test_enable (scan_en),
        .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk)
        if (forward_data)
            packet <= request_word;
        else
            packet <= header;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            packet_valid <= 1'b0;
        else
            packet_valid <= forward_header || forward_data;

    // Responses
    logic response_error;
    logic next_push;
    logic response_clk;

    always_comb begin
        next_push = 1'b0;
        response_error = 1'b0;
        if (!compute_flush)
            case (state)
                READ: begin
                    next_push = room_for_two && !to_tile;
                    response_error = !top_present;
                end
                READ_WAIT: begin
                    next_push = tile_answer;
                    response_error = answer_error;
                end
                READ_DATA,
                TILE_DATA:
                    next_push = 1'b1;
                READBACK: begin
                    next_push = room_for_one;
                    response_error = refused;
                end
                STREAM:
                    next_push = readback_valid;
                default: ;
            endcase
    end

    cbc_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (next_push),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk)
        case (state)
            READ_DATA:
                response_word <= top_present ? reg_read_data : 32'hFFFF_FFFF;
            TILE_DATA:
                response_word <= header;
            STREAM:
                response_word <= readback_data;
            default:
                response_word <= {header[31:26], response_error, 9'd0, header[15:0]};
        endcase

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            response_push <= 1'b0;
        else
            response_push <= next_push;

endmodule

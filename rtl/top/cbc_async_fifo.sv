// Eight-word queue between two clocks, with Gray pointers through three-stage synchronizers.

module cbc_async_fifo #(
    parameter int WIDTH = 32
) (
    input  logic             scan_en,

    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_flush,
    input  logic             push,
    input  logic [WIDTH-1:0] write_data,
    output logic [3:0]       write_count,

    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_flush,
    input  logic             pop,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 8;

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] from_gray(input logic [3:0] value);
        logic [3:0] result;
        result[3] = value[3];
        for (int i = 2; i >= 0; i--)
            result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    // Write side
    logic [3:0] write_pointer;
    logic [3:0] write_gray;
    logic [3:0] read_gray;
    logic [3:0] read_gray_synced;

    cbc_sync #(
        .STAGES      (3),
        .WIDTH       (4),
        .RESET_VALUE (4'd0)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign write_count = write_pointer - from_gray(read_gray_synced);

    always_ff @(posedge write_clk or negedge write_rst_n)
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_flush) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_pointer <= write_pointer + 4'd1;
            write_gray <= to_gray(write_pointer + 4'd1);
        end

    // Storage
    logic [WIDTH-1:0] memory [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic             word_clk;
        logic [WIDTH-1:0] word;

        cbc_clock_gate u_gate (
            .clk         (write_clk),
            .enable      (push && write_pointer[2:0] == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk)
            word <= write_data;

        assign memory[i] = word;
    end

    // Read side
    logic [3:0] read_pointer;
    logic [3:0] write_gray_synced;

    cbc_sync #(
        .STAGES      (3),
        .WIDTH       (4),
        .RESET_VALUE (4'd0)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_valid = read_gray != write_gray_synced && !read_flush;
    assign read_data = memory[read_pointer[2:0]];

    always_ff @(posedge read_clk or negedge read_rst_n)
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_flush) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (pop && read_valid) begin
            read_pointer <= read_pointer + 4'd1;
            read_gray <= to_gray(read_pointer + 4'd1);
        end

endmodule

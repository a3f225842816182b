// Registers of target 8: the written window length, DC control, capture arm and status.

module cbc_top_regs #(
    parameter int TILES    = 6,
    parameter int CHANNELS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [15:0] address,
    input  logic        write,
    input  logic [31:0] write_data,
    output logic        present,
    output logic [31:0] read_data,

    output logic [4:0]  window_log2,
    output logic [4:0]  dc_control,
    output logic        capture_arm,

    input  logic        capture_active,
    input  logic        capture_done,
    input  logic        commit_pending,
    input  logic        pair_lost,
    input  logic [31:0] window_count,
    input  logic [31:0] load_window
);

    localparam logic [31:0] ID = {16'hCBC0, 8'(TILES), 8'(CHANNELS)};

    assign present = address < 16'd7;

    // Writes. The banks are clocked during reset as well, so a simulator that starts with the
    // reset already low still loads their reset values.
    logic window_clk;
    logic dc_clk;

    cbc_clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((write && address == 16'd1) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    cbc_clock_gate u_dc_gate (
        .clk         (clk),
        .enable      ((write && address == 16'd2) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (dc_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n)
        if (!rst_n)
            window_log2 <= 5'd10;
        else if (write_data[4:0] < 5'd10)
            window_log2 <= 5'd10;
        else if (write_data[4:0] > 5'd16)
            window_log2 <= 5'd16;
        else
            window_log2 <= write_data[4:0];

    always_ff @(posedge dc_clk or negedge rst_n)
        if (!rst_n)
            dc_control <= '0;
        else
            dc_control <= write_data[4:0];

    assign capture_arm = write && address == 16'd3 && write_data[0];

    // Reads
    always_comb
        case (address[2:0])
            3'd0: read_data = ID;
            3'd1: read_data = 32'(window_log2);
            3'd2: read_data = 32'(dc_control);
            3'd3: read_data = {30'd0, capture_done, capture_active};
            3'd4: read_data = {30'd0, pair_lost, commit_pending};
            3'd5: read_data = window_count;
            default: read_data = load_window;
        endcase

endmodule

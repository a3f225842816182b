// The front end turns ADC pairs into one sample a cycle for the chain. Sample a of a pair moves
// on in the cycle after capture and sample b one cycle later, and a pair that follows directly is
// dropped and flagged. Each sample is converted from offset binary, cleaned of DC and marked by
// the window and frame counters in the chain output register. A pending commit rides on the next
// window end as the load flag, and we load our own window length at that same marker.

module cbc_frontend #(
    parameter int CHANNELS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [13:0] adc_data_a,
    input  logic [13:0] adc_data_b,
    input  logic        adc_valid,

    input  logic [4:0]  window_log2_written,
    input  logic [4:0]  dc_control,
    input  logic        commit,
    input  logic [31:0] packet,
    input  logic        packet_valid,

    output logic [15:0] chain_sample,
    output logic        chain_sample_valid,
    output logic        chain_window_end,
    output logic        chain_load,
    output logic        chain_frame,
    output logic [31:0] chain_packet,
    output logic        chain_packet_valid,
    output logic        chain_reset_n,

    output logic        commit_pending,
    output logic        pair_lost,
    output logic [31:0] window_count,
    output logic [31:0] load_window
);

    // ADC input registers
    logic [13:0] adc_a_q;
    logic [13:0] adc_b_q;
    logic        adc_valid_q;
    logic        b_pending;

    // Sample b waits one cycle in its input register, so that register holds at the edge that
    // moves sample a on. The pair captured at that same edge is the one that gets dropped.
    wire take_a = adc_valid_q && !b_pending;

    always_ff @(posedge clk) begin
        adc_a_q <= adc_data_a;
        if (!take_a)
            adc_b_q <= adc_data_b;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            adc_valid_q <= 1'b0;
        else
            adc_valid_q <= adc_valid;

    // Pair unpacking
    logic [13:0] code;
    logic        code_valid;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            code_valid <= 1'b0;
            b_pending <= 1'b0;
            pair_lost <= 1'b0;
        end else begin
            code_valid <= take_a || b_pending;
            b_pending <= take_a;
            if (b_pending && adc_valid_q)
                pair_lost <= 1'b1;
        end

    always_ff @(posedge clk)
        if (take_a)
            code <= adc_a_q;
        else if (b_pending)
            code <= adc_b_q;

    // Offset conversion
    logic [15:0] x;
    logic        x_valid;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            x_valid <= 1'b0;
        else
            x_valid <= code_valid;

    always_ff @(posedge clk)
        x <= {~code[13], code[12:0], 2'b00};

    // DC removal
    wire               dc_enable = dc_control[4];
    wire         [3:0] dc_shift = dc_control[3:0];
    logic signed [31:0] dc_acc;
    wire  signed [31:0] dc = dc_acc >>> dc_shift;
    wire  signed [32:0] residual = 33'(signed'(x)) - 33'(dc);
    wire                residual_fits = &residual[32:15] || !(|residual[32:15]);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            dc_acc <= '0;
        else if (!dc_enable)
            dc_acc <= '0;
        else if (x_valid)
            dc_acc <= dc_acc + residual[31:0];

    logic [15:0] y;
    logic        y_valid;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            y_valid <= 1'b0;
        else
            y_valid <= x_valid;

    always_ff @(posedge clk)
        if (residual_fits)
            y <= residual[15:0];
        else
            y <= {residual[32], {15{!residual[32]}}};

    // Window counter
    logic [4:0]  window_log2;
    logic [15:0] window_position;
    wire  [15:0] window_mask = 16'((17'd1 << window_log2) - 17'd1);
    wire         window_last = &(window_position | ~window_mask);
    wire         marker = y_valid && window_last;
    wire         load = marker && commit_pending;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            window_position <= '0;
        else if (marker)
            window_position <= '0;
        else if (y_valid)
            window_position <= window_position + 16'd1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            commit_pending <= 1'b0;
        else
            commit_pending <= commit || (commit_pending && !marker);

    // Window count and load banks. Both are clocked during reset as well, so a simulator that
    // starts with the reset already low still loads their reset values.
    logic count_clk;
    logic load_clk;

    cbc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (marker || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    cbc_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n)
        if (!rst_n)
            window_count <= '0;
        else
            window_count <= window_count + 32'd1;

    always_ff @(posedge load_clk or negedge rst_n)
        if (!rst_n) begin
            window_log2 <= 5'd10;
            load_window <= '0;
        end else begin
            window_log2 <= window_log2_written;
            load_window <= window_count + 32'd1;
        end

    // Frame counter
    logic [2:0] frame_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            frame_count <= '0;
        else if (frame_count == 3'(CHANNELS - 1))
            frame_count <= '0;
        else
            frame_count <= frame_count + 3'd1;

    // Chain output register
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            chain_sample_valid <= 1'b0;
            chain_window_end <= 1'b0;
            chain_load <= 1'b0;
            chain_frame <= 1'b0;
            chain_packet_valid <= 1'b0;
            chain_reset_n <= 1'b0;
        end else begin
            chain_sample_valid <= y_valid;
            chain_window_end <= marker;
            chain_load <= load;
            chain_frame <= frame_count == 3'd0;
            chain_packet_valid <= packet_valid;
            chain_reset_n <= 1'b1;
        end

    always_ff @(posedge clk) begin
        chain_sample <= y;
        chain_packet <= packet;
    end

endmodule

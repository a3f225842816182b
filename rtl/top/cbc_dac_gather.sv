// DAC lanes to the notch pins, lane k delayed 5 - k cycles so that every lane shows the same channel.

module cbc_dac_gather #(
    parameter int LANES = 6
) (
    input  logic                     clk,
    input  logic [LANES-1:0][15:0]   lane_word,
    input  logic [LANES-1:0][2:0]    lane_channel,
    output logic [LANES*16-1:0]      dac_word,
    output logic [LANES*3-1:0]       dac_channel,
    output logic                     dac_frame
);

    logic [LANES-1:0][18:0] aligned;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        localparam int DELAY = LANES - 1 - k;

        logic [18:0] near;
        logic [18:0] middle;

        always_ff @(posedge clk) begin
            near <= {lane_channel[k], lane_word[k]};
            middle <= near;
        end

        if (DELAY == 0) begin : g_direct
            assign aligned[k] = middle;
        end else begin : g_delay
            logic [18:0] delay [DELAY];

            always_ff @(posedge clk) begin
                delay[0] <= middle;
                for (int i = 1; i < DELAY; i++)
                    delay[i] <= delay[i-1];
            end

            assign aligned[k] = delay[DELAY-1];
        end

        always_ff @(posedge clk)
            {dac_channel[3*k +: 3], dac_word[16*k +: 16]} <= aligned[k];
    end

    always_ff @(posedge clk)
        dac_frame <= aligned[0][18:16] == 3'd0;

endmodule

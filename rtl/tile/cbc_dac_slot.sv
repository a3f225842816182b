// Forms one DAC word a cycle for the channel whose slot starts at the chain register, channel 0
// with the frame marker. The word is the command plus the channel's amplitude times the sine at
// its NCO phase, through six registers up to the lane register. The channel's amplitude steps
// toward its target in the cycle that it is read for the product.
module cbc_dac_slot #(
  parameter int CHANNELS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      frame,
  input  logic [CHANNELS-1:0][7:0]  slot_phase,
  input  logic [CHANNELS-1:0][9:0]  amplitude_target,
  input  logic [9:0]                ramp_step,
  input  logic [CHANNELS-1:0][15:0] command,

  output logic [15:0]               dac_word,
  output logic [2:0]                dac_channel
);

  localparam logic [2:0] LAST_CHANNEL = 3'(CHANNELS - 1);

  // Channel tables
  // The tables are padded to eight entries so that a 3-bit channel never reads past the end.
  logic [CHANNELS-1:0][9:0] amplitude;
  logic [7:0][7:0]          phase_table;
  logic [7:0][9:0]          amplitude_table;
  logic [7:0][9:0]          target_table;
  logic [7:0][15:0]         command_table;

  always_comb begin
    phase_table = '0;
    amplitude_table = '0;
    target_table = '0;
    command_table = '0;
    phase_table[CHANNELS-1:0] = slot_phase;
    amplitude_table[CHANNELS-1:0] = amplitude;
    target_table[CHANNELS-1:0] = amplitude_target;
    command_table[CHANNELS-1:0] = command;
  end

  // Slot sequence
  logic [2:0] slot_channel;
  logic [2:0] next_channel;

  assign slot_channel = frame ? 3'd0 : next_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_channel <= '0;
    end else if (slot_channel == LAST_CHANNEL) begin
      next_channel <= '0;
    end else begin
      next_channel <= slot_channel + 3'd1;
    end
  end

  // Phase select
  logic [7:0] phase;
  logic [2:0] phase_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_channel <= '0;
    end else begin
      phase <= phase_table[slot_channel];
      phase_channel <= slot_channel;
    end
  end

  // Sine lookup
  logic [10:0]        magnitude;
  logic               negative;
  logic signed [11:0] sine;
  logic [2:0]         sine_channel;

  cbc_sine_table u_sine (
    .phase     (phase),
    .magnitude (magnitude),
    .negative  (negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      sine_channel <= '0;
    end else begin
      sine <= negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
      sine_channel <= phase_channel;
    end
  end

  // Amplitude ramp
  logic [9:0] present;
  logic [9:0] target;
  logic [9:0] ramped;

  assign present = amplitude_table[sine_channel];
  assign target = target_table[sine_channel];

  always_comb begin
    if (ramp_step == '0) begin
      ramped = target;
    end else if (target > present) begin
      ramped = (target - present > ramp_step) ? present + ramp_step : target;
    end else begin
      ramped = (present - target > ramp_step) ? present - ramp_step : target;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_amplitude
    logic [9:0] amplitude_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_q <= '0;
      end else if (sine_channel == 3'(c)) begin
        amplitude_q <= ramped;
      end
    end

    assign amplitude[c] = amplitude_q;
  end

  // Dither product, first stage
  logic signed [5:0]  amplitude_low;
  logic signed [5:0]  amplitude_high;
  logic signed [16:0] low_product;
  logic signed [16:0] high_product;
  logic [2:0]         product_channel;

  assign amplitude_low = {1'b0, present[4:0]};
  assign amplitude_high = {1'b0, present[9:5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      product_channel <= '0;
    end else begin
      low_product <= 17'(sine) * 17'(amplitude_low);
      high_product <= 17'(sine) * 17'(amplitude_high);
      product_channel <= sine_channel;
    end
  end

  // Dither product, second stage
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] dither;
  logic [2:0]         dither_channel;

  assign full_product = 22'(low_product) + (22'(high_product) <<< 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= '0;
      dither_channel <= '0;
    end else begin
      dither <= full_product[21:10];
      dither_channel <= product_channel;
    end
  end

  // Command add with saturation
  logic signed [16:0] sum;
  logic [15:0]        word;
  logic [2:0]         word_channel;

  assign sum = 17'($signed(command_table[dither_channel])) + 17'(dither);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_channel <= '0;
    end else begin
      word <= (sum[16] != sum[15]) ? {sum[16], {15{!sum[16]}}} : sum[15:0];
      word_channel <= dither_channel;
    end
  end

  // Lane register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_word <= '0;
      dac_channel <= '0;
    end else begin
      dac_word <= word;
      dac_channel <= word_channel;
    end
  end

endmodule

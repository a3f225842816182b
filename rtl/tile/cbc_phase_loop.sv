// Integrates each channel's dumped error into its phase command, one channel a cycle, through
// four stages: scale and round, two for the gain product, and the command update. The command is
// read and written in the same cycle. A packet write to it can therefore meet the update only in
// that cycle, where the register bank lets the packet win.
module cbc_phase_loop #(
  parameter int CHANNELS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CHANNELS-1:0][39:0] dump,
  input  logic                      dump_valid,
  input  logic [5:0]                shift,
  input  logic [CHANNELS-1:0][11:0] gain,
  input  logic [CHANNELS-1:0][15:0] command,
  input  logic [CHANNELS-1:0]       started,
  input  logic [14:0]               range,

  output logic                      error_write,
  output logic [2:0]                error_channel,
  output logic [17:0]               error_value,
  output logic                      command_write,
  output logic [2:0]                command_channel,
  output logic                      command_update,
  output logic [15:0]               command_value,
  output logic                      loop_done
);

  localparam logic [2:0] LAST_CHANNEL = 3'(CHANNELS - 1);

  // Channel tables
  // The tables are padded to eight entries so that a 3-bit channel never reads past the end.
  logic [7:0][39:0] dump_table;
  logic [7:0][11:0] gain_table;
  logic [7:0][15:0] command_table;
  logic [7:0]       started_table;

  always_comb begin
    dump_table = '0;
    gain_table = '0;
    command_table = '0;
    started_table = '0;
    dump_table[CHANNELS-1:0] = dump;
    gain_table[CHANNELS-1:0] = gain;
    command_table[CHANNELS-1:0] = command;
    started_table[CHANNELS-1:0] = started;
  end

  // Channel sequence
  logic       feed;
  logic [2:0] feed_channel;
  logic       feed_busy;
  logic [2:0] feed_next;

  assign feed = dump_valid || feed_busy;
  assign feed_channel = dump_valid ? 3'd0 : feed_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_busy <= 1'b0;
      feed_next <= '0;
    end else if (feed) begin
      feed_busy <= feed_channel != LAST_CHANNEL;
      feed_next <= feed_channel + 3'd1;
    end
  end

  // Scale, round half up and saturate to 18 bits
  // (S + 2^(s-1)) >>> s is formed as ((S >>> (s-1)) + 1) >>> 1, which needs an incrementer
  // after the shifter instead of a full adder before it.
  logic signed [39:0] selected;
  logic [5:0]         shift_amount;
  logic signed [39:0] shifted;
  logic signed [40:0] rounded;
  logic signed [17:0] error_next;

  assign selected = dump_table[feed_channel];
  assign shift_amount = (shift == '0) ? '0 : shift - 6'd1;
  assign shifted = selected >>> shift_amount;
  assign rounded = (shift == '0) ? 41'(shifted) : (41'(shifted) + 41'sd1) >>> 1;

  always_comb begin
    if (&rounded[40:17] || !(|rounded[40:17])) begin
      error_next = rounded[17:0];
    end else begin
      error_next = {rounded[40], {17{!rounded[40]}}};
    end
  end

  logic signed [17:0] scaled_error;
  logic [2:0]         scale_channel;
  logic               scale_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_error <= '0;
      scale_channel <= '0;
      scale_valid <= 1'b0;
    end else begin
      scaled_error <= error_next;
      scale_channel <= feed_channel;
      scale_valid <= feed;
    end
  end

  assign error_write = scale_valid;
  assign error_channel = scale_channel;
  assign error_value = scaled_error;

  // Gain product, first stage
  logic signed [11:0] gain_selected;
  logic signed [6:0]  gain_low;
  logic signed [5:0]  gain_high;
  logic signed [23:0] low_product;
  logic signed [23:0] high_product;
  logic [2:0]         product_channel;
  logic               product_valid;

  assign gain_selected = gain_table[scale_channel];
  assign gain_low = {1'b0, gain_selected[5:0]};
  assign gain_high = gain_selected[11:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      product_channel <= '0;
      product_valid <= 1'b0;
    end else begin
      low_product <= 24'(scaled_error) * 24'(gain_low);
      high_product <= 24'(scaled_error) * 24'(gain_high);
      product_channel <= scale_channel;
      product_valid <= scale_valid;
    end
  end

  // Gain product, second stage, and the step limit of one cycle
  localparam logic signed [17:0] STEP_LIMIT = 18'sd4096;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] step_raw;
  logic signed [13:0] step;
  logic [2:0]         step_channel;
  logic               step_valid;

  assign full_product = 30'(low_product) + (30'(high_product) <<< 6);
  assign step_raw = full_product[29:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      step_channel <= '0;
      step_valid <= 1'b0;
    end else begin
      if (step_raw > STEP_LIMIT) begin
        step <= 14'(STEP_LIMIT);
      end else if (step_raw < -STEP_LIMIT) begin
        step <= 14'(-STEP_LIMIT);
      end else begin
        step <= step_raw[13:0];
      end
      step_channel <= product_channel;
      step_valid <= product_valid;
    end
  end

  // Command update and range step
  localparam logic signed [17:0] TURN = 18'sd4096;

  logic signed [15:0] current;
  logic signed [17:0] upper;
  logic signed [17:0] lower;
  logic signed [17:0] moved;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] wrapped;
  /* verilator lint_on UNUSEDSIGNAL */

  assign current = command_table[step_channel];
  assign upper = {3'd0, range};
  assign lower = -upper;
  assign moved = 18'(current) + 18'(step);

  always_comb begin
    if (moved > upper) begin
      wrapped = moved - TURN;
    end else if (moved < lower) begin
      wrapped = moved + TURN;
    end else begin
      wrapped = moved;
    end
  end

  assign command_write = step_valid;
  assign command_channel = step_channel;
  assign command_update = started_table[step_channel];
  assign command_value = wrapped[15:0];
  assign loop_done = step_valid && step_channel == LAST_CHANNEL;

endmodule

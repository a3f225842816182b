// Four-state reset bench of cbc_top: outputs must be known once the resets end
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int FILL_CYCLES = 48;
  localparam int RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [13:0] adc_data_a = '0;
  logic [13:0] adc_data_b = '0;
  logic        adc_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;

  wire         cfg_in_ready;
  wire  [31:0] cfg_out_data;
  wire         cfg_out_valid;
  wire  [95:0] dac_word;
  wire  [17:0] dac_channel;
  wire         dac_frame;
  wire  [4:0]  scan_out;

  cbc_top dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .adc_data_a    (adc_data_a),
      .adc_data_b    (adc_data_b),
      .adc_valid     (adc_valid),
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_rst_n),
      .cfg_in_data   (cfg_in_data),
      .cfg_in_valid  (cfg_in_valid),
      .cfg_in_ready  (cfg_in_ready),
      .cfg_out_data  (cfg_out_data),
      .cfg_out_valid (cfg_out_valid),
      .cfg_out_ready (cfg_out_ready),
      .dac_word      (dac_word),
      .dac_channel   (dac_channel),
      .dac_frame     (dac_frame),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = !clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;

  // Resets at their minimum lengths, both asserted from time 0
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  end

  initial begin
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // ADC pairs every other cycle, a ramp in both samples
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    adc_valid <= cycle[0];
    adc_data_a <= 14'(8192 + 37 * cycle);
    adc_data_b <= 14'(8192 - 53 * cycle);
  end

  // Checks at the falling edge, away from every rising edge of clk
  int released_at = -1;
  int control_x = 0;
  int word_x = 0;
  int first_control_x = -1;
  int first_word_x = -1;

  always @(negedge clk) begin
    if (released_at < 0 && rst_n && fabric_rst_n) begin
      released_at = cycle;
    end
    if (released_at >= 0) begin
      if ($isunknown({cfg_in_ready, cfg_out_valid, dac_frame, dac_channel, scan_out})) begin
        if (first_control_x < 0) begin
          first_control_x = cycle - released_at;
          $display("X on a control output %0d cycles after reset: cfg_in_ready %b cfg_out_valid %b dac_frame %b dac_channel %h scan_out %b",
                   first_control_x, cfg_in_ready, cfg_out_valid, dac_frame, dac_channel, scan_out);
        end
        control_x++;
      end
      if (cycle - released_at >= FILL_CYCLES && $isunknown(dac_word)) begin
        if (first_word_x < 0) begin
          first_word_x = cycle - released_at;
          $display("X on dac_word %0d cycles after reset: %h", first_word_x, dac_word);
        end
        word_x++;
      end
    end
  end

  initial begin
    wait (released_at >= 0);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("XCHECK cycles %0d control_x %0d word_x %0d", RUN_CYCLES, control_x, word_x);
    if (control_x == 0 && word_x == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

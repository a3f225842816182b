// Scan shift benches of the stitched cbc_tile and cbc_top netlists
`timescale 1ns / 1ps

// Shifts a pattern into every chain and compares each scan_out with the bit
// that went in its chain's length earlier. Lengths come as plusargs
// (+length0=N and so on), and +extra=N sets the compared bits a chain.
module scan_shift_driver #(
    parameter int CHAINS = 4
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 20.0;
  localparam int MAX_BITS = 1 << 16;

  int length [CHAINS];
  int extra = 512;
  int cycles = 0;
  bit pattern [CHAINS][MAX_BITS];

  // Pattern of one chain: runs of 0 and of 1, alternation, a single 0 in
  // every eight bits, then a linear feedback sequence. A 0 passing through a
  // chain reset register with 1 around it shows a reset that fires in shift.
  function automatic void fill(int chain, int bits);
    logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int i = 0; i < bits; i++) begin
      if (i < 64) begin
        pattern[chain][i] = 1'b0;
      end else if (i < 128) begin
        pattern[chain][i] = 1'b1;
      end else if (i < 192) begin
        pattern[chain][i] = i[0];
      end else if (i < 448) begin
        pattern[chain][i] = (i % 8) != 7;
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][i] = lfsr[0];
      end
    end
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
    end
    void'($value$plusargs("extra=%d", extra));
    foreach (length[chain]) begin
      cycles = (length[chain] + extra > cycles) ? length[chain] + extra : cycles;
    end
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill(chain, cycles);
    end
  end

  // Shift: inputs change at the falling edge, outputs are sampled just
  // before the rising edge
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_bad [CHAINS];

  initial begin
    #1;
    foreach (first_bad[chain]) begin
      first_bad[chain] = -1;
    end
    for (int edge_number = 0; edge_number <= cycles; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_number < cycles ? pattern[chain][edge_number] : 1'b0;
      end
      #(PERIOD_NS / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number >= length[chain] && edge_number - length[chain] < cycles) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][edge_number - length[chain]]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = edge_number - length[chain];
            end
          end
        end
      end
      #1 clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d first at bit %0d",
               chain, length[chain], compared[chain], mismatches[chain], first_bad[chain]);
    end
    if (mismatches.sum() == 0 && compared.sum() > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

module scan_shift_tile_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
      .clk      (clk),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  cbc_tile dut (
      .clk                    (clk),
      .scan_en                (1'b1),
      .test_mode              (1'b1),
      .test_rst_n             (1'b1),
      .dac_word               (),
      .dac_channel            (),
      .chain_in_sample        (16'd0),
      .chain_in_sample_valid  (1'b0),
      .chain_in_window_end    (1'b0),
      .chain_in_load          (1'b0),
      .chain_in_frame         (1'b0),
      .chain_in_packet        (32'd0),
      .chain_in_packet_valid  (1'b0),
      .chain_in_reset_n       (1'b1),
      .chain_in_tile_index    (3'd0),
      .chain_out_sample       (),
      .chain_out_sample_valid (),
      .chain_out_window_end   (),
      .chain_out_load         (),
      .chain_out_frame        (),
      .chain_out_packet       (),
      .chain_out_packet_valid (),
      .chain_out_reset_n      (),
      .chain_out_tile_index   (),
      .rsp_out_data           (),
      .rsp_out_kind           (),
      .rsp_out_index          (),
      .rsp_out_valid          (),
      .rsp_in_data            (32'd0),
      .rsp_in_kind            (1'b0),
      .rsp_in_index           (6'd0),
      .rsp_in_valid           (1'b0),
      .scan_in                (scan_in),
      .scan_out               (scan_out)
  );

endmodule

// Both clocks run in phase at the shift period, as in shift mode.
module scan_shift_top_tb;

  logic       clk;
  logic [4:0] scan_in;
  wire  [4:0] scan_out;

  scan_shift_driver #(.CHAINS(5)) u_driver (
      .clk      (clk),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  cbc_top dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .adc_data_a    (14'd0),
      .adc_data_b    (14'd0),
      .adc_valid     (1'b0),
      .fabric_clk    (clk),
      .fabric_rst_n  (1'b1),
      .cfg_in_data   (32'd0),
      .cfg_in_valid  (1'b0),
      .cfg_in_ready  (),
      .cfg_out_data  (),
      .cfg_out_valid (),
      .cfg_out_ready (1'b0),
      .dac_word      (),
      .dac_channel   (),
      .dac_frame     (),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

endmodule

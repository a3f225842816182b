// One channel's tag demodulator. A 24-bit NCO steps once per valid sample, and a local copy of
// the sample is multiplied by the sine at the NCO phase plus the offset, in two stages, and summed
// into a saturating 40-bit integrator. The sum is dumped one cycle after the window's last sample
// is added and restarts with the next sample.
module cbc_tag_demod (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] sample,
  input  logic        sample_valid,
  input  logic        window_end,
  input  logic [23:0] increment,
  input  logic [23:0] offset,

  output logic [7:0]  slot_phase,
  output logic [39:0] dump,
  output logic        dump_valid
);

  // Sample copy
  logic [15:0] copy_sample;
  logic        copy_valid;
  logic        copy_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_sample <= '0;
      copy_valid <= 1'b0;
      copy_end <= 1'b0;
    end else begin
      copy_sample <= sample;
      copy_valid <= sample_valid;
      copy_end <= window_end;
    end
  end

  // NCO
  // The NCO steps on the chain register's valid, not the copy's, so that its phase always belongs
  // to the sample in the chain register, or to the next valid one during a gap. The DAC slot reads
  // it there, and the shadowed settings load at that register.
  logic [23:0] phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] demod_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  demod_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sample_valid) begin
      phase <= phase + increment;
    end
  end

  assign slot_phase = phase[23:16];
  assign demod_phase = phase + offset;

  // Demodulation phase
  // The offset add and the sine table did not fit one cycle together at the
  // slow corner, so the table index is registered and the sample copy waits
  // a cycle beside it.
  logic [15:0] align_sample;
  logic        align_valid;
  logic        align_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_index <= '0;
      align_sample <= '0;
      align_valid <= 1'b0;
      align_end <= 1'b0;
    end else begin
      demod_index <= demod_phase[23:16];
      align_sample <= copy_sample;
      align_valid <= copy_valid;
      align_end <= copy_end;
    end
  end

  // Sine lookup, beside the sample copy
  logic [10:0] magnitude;
  logic        negative;
  logic [10:0] sine_magnitude;
  logic        sine_negative;

  cbc_sine_table u_sine (
    .phase     (demod_index),
    .magnitude (magnitude),
    .negative  (negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude <= '0;
      sine_negative <= 1'b0;
    end else begin
      sine_magnitude <= magnitude;
      sine_negative <= negative;
    end
  end

  // Multiply, first stage
  // The table magnitude is split in two partial products. The sign of the sine is applied in
  // the integrator, where it costs only an inversion and a carry in.
  logic signed [21:0] low_product;
  logic signed [20:0] high_product;
  logic               low_valid;
  logic               low_end;
  logic               low_negative;
  logic signed [15:0] signed_sample;
  logic signed [6:0]  low_magnitude;
  logic signed [5:0]  high_magnitude;

  assign signed_sample = align_sample;
  assign low_magnitude = {1'b0, sine_magnitude[5:0]};
  assign high_magnitude = {1'b0, sine_magnitude[10:6]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      low_valid <= 1'b0;
      low_end <= 1'b0;
      low_negative <= 1'b0;
    end else begin
      low_product <= 22'(signed_sample) * 22'(low_magnitude);
      high_product <= 21'(signed_sample) * 21'(high_magnitude);
      low_valid <= align_valid;
      low_end <= align_end;
      low_negative <= sine_negative;
    end
  end

  // Multiply, second stage
  logic signed [26:0] product;
  logic               product_valid;
  logic               product_end;
  logic               product_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_end <= 1'b0;
      product_negative <= 1'b0;
    end else begin
      product <= 27'(low_product) + (27'(high_product) <<< 6);
      product_valid <= low_valid;
      product_end <= low_end;
      product_negative <= low_negative;
    end
  end

  // Integrate
  logic signed [39:0] sum;
  logic               restart;
  logic               dump_now;
  logic signed [39:0] base;
  logic signed [26:0] flipped;
  logic signed [40:0] total;

  assign base = restart ? '0 : sum;
  assign flipped = product ^ {27{product_negative}};
  assign total = 41'(base) + 41'(flipped) + 41'(product_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      restart <= 1'b0;
      dump_now <= 1'b0;
    end else begin
      if (product_valid) begin
        if (total[40] != total[39]) begin
          sum <= {total[40], {39{!total[40]}}};
        end else begin
          sum <= total[39:0];
        end
        restart <= product_end;
      end
      dump_now <= product_valid && product_end;
    end
  end

  // Dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= '0;
      dump_valid <= 1'b0;
    end else begin
      if (dump_now) begin
        dump <= sum;
      end
      dump_valid <= dump_now;
    end
  end

endmodule

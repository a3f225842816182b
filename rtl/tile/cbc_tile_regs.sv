// The tile's registers and the copies of the shadowed ones that are in use. Each channel's
// registers form one clock-gated bank that the phase loop also writes. The in-use copies load
// through their own gate at the edge that takes a load marker out of the chain register. The
// window's last sample is then still demodulated and stepped with the old values.
module cbc_tile_regs #(
  parameter int CHANNELS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [2:0]                tile_index,
  input  logic                      window_strobe,
  input  logic                      load_strobe,

  input  logic                      write_valid,
  input  logic [2:0]                write_channel,
  input  logic [3:0]                write_register,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [2:0]                read_channel,
  input  logic [3:0]                read_register,
  input  logic                      read_address_ok,
  output logic [31:0]               read_data,

  input  logic                      error_write,
  input  logic [2:0]                error_channel,
  input  logic [17:0]               error_value,
  input  logic                      command_write,
  input  logic [2:0]                command_channel,
  input  logic                      command_update,
  input  logic [15:0]               command_value,

  output logic [CHANNELS-1:0][23:0] increment,
  output logic [CHANNELS-1:0][23:0] offset,
  output logic [CHANNELS-1:0][11:0] gain,
  output logic [CHANNELS-1:0][9:0]  amplitude_target,
  output logic [CHANNELS-1:0][15:0] command,
  output logic [CHANNELS-1:0][17:0] error,
  output logic [CHANNELS-1:0][15:0] record_command,
  output logic [CHANNELS-1:0]       window_started,
  output logic [5:0]                loop_shift,
  output logic [14:0]               range,
  output logic [9:0]                ramp_step
);

  localparam logic [2:0] SHARED = 3'd7;

  localparam logic [3:0] REG_INCREMENT = 4'd0;
  localparam logic [3:0] REG_OFFSET = 4'd1;
  localparam logic [3:0] REG_GAIN = 4'd2;
  localparam logic [3:0] REG_AMPLITUDE = 4'd3;
  localparam logic [3:0] REG_START_WINDOW = 4'd4;
  localparam logic [3:0] REG_COMMAND = 4'd5;
  localparam logic [3:0] REG_ERROR = 4'd6;

  localparam logic [3:0] REG_ERROR_SHIFT = 4'd0;
  localparam logic [3:0] REG_RANGE = 4'd1;
  localparam logic [3:0] REG_RAMP_STEP = 4'd2;
  localparam logic [3:0] REG_CONTROL = 4'd3;
  localparam logic [3:0] REG_TILE_INDEX = 4'd4;

  localparam logic [5:0] SHIFT_MAX = 6'd40;
  localparam logic [14:0] RANGE_MIN = 15'd2048;
  localparam logic [14:0] RANGE_RESET = 15'd32767;

  logic [CHANNELS-1:0][23:0] increment_written;
  logic [CHANNELS-1:0][23:0] offset_written;
  logic [CHANNELS-1:0][9:0]  amplitude;
  logic [CHANNELS-1:0][5:0]  start_window;

  logic [5:0] shift_written;
  logic       run_written;
  logic [5:0] shift;
  logic       run;
  logic [5:0] windows_since_run;

  // The gates also open while the tile is held in reset. In two-state simulation the reset can
  // start low and never fall, and the gated banks would then never see a reset.
  logic in_reset;

  assign in_reset = !rst_n;

  // Channel banks
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        packet_hit;
    logic        error_hit;
    logic        command_hit;
    logic        command_written;
    logic [15:0] command_next;
    logic        bank_clk;

    logic [23:0] increment_q;
    logic [23:0] offset_q;
    logic [11:0] gain_q;
    logic [9:0]  amplitude_q;
    logic [5:0]  start_window_q;
    logic [15:0] command_q;
    logic [17:0] error_q;
    logic [15:0] record_command_q;

    assign packet_hit = write_valid && write_channel == 3'(c);
    assign error_hit = error_write && error_channel == 3'(c);
    assign command_hit = command_write && command_channel == 3'(c);
    assign command_written = packet_hit && write_register == REG_COMMAND;

    // A packet write to the command wins over the loop's update in the same cycle.
    always_comb begin
      if (command_written) begin
        command_next = write_data[15:0];
      end else if (command_hit && command_update) begin
        command_next = command_value;
      end else begin
        command_next = command_q;
      end
    end

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (packet_hit || error_hit || command_hit || in_reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        increment_q <= '0;
        offset_q <= '0;
        gain_q <= '0;
        amplitude_q <= '0;
        start_window_q <= '0;
        command_q <= '0;
        error_q <= '0;
        record_command_q <= '0;
      end else begin
        if (packet_hit && write_register == REG_INCREMENT) begin
          increment_q <= write_data[23:0];
        end
        if (packet_hit && write_register == REG_OFFSET) begin
          offset_q <= write_data[23:0];
        end
        if (packet_hit && write_register == REG_GAIN) begin
          gain_q <= write_data[11:0];
        end
        if (packet_hit && write_register == REG_AMPLITUDE) begin
          amplitude_q <= write_data[9:0];
        end
        if (packet_hit && write_register == REG_START_WINDOW) begin
          start_window_q <= write_data[5:0];
        end
        command_q <= command_next;
        if (error_hit) begin
          error_q <= error_value;
        end
        if (command_hit) begin
          record_command_q <= command_next;
        end
      end
    end

    assign increment_written[c] = increment_q;
    assign offset_written[c] = offset_q;
    assign gain[c] = gain_q;
    assign amplitude[c] = amplitude_q;
    assign start_window[c] = start_window_q;
    assign command[c] = command_q;
    assign error[c] = error_q;
    assign record_command[c] = record_command_q;
  end

  // Shared bank
  logic shared_hit;
  logic shared_clk;

  assign shared_hit = write_valid && write_channel == SHARED;

  cbc_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (shared_hit || in_reset),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_written <= '0;
      range <= RANGE_RESET;
      ramp_step <= '0;
      run_written <= 1'b0;
    end else begin
      case (write_register)
        REG_ERROR_SHIFT: shift_written <= (write_data[5:0] > SHIFT_MAX) ? SHIFT_MAX : write_data[5:0];
        REG_RANGE: range <= (write_data[14:0] < RANGE_MIN) ? RANGE_MIN : write_data[14:0];
        REG_RAMP_STEP: ramp_step <= write_data[9:0];
        REG_CONTROL: run_written <= write_data[0];
        default: ;
      endcase
    end
  end

  // NCO settings in use
  logic load_clk;

  cbc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_strobe || in_reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      offset <= '0;
    end else begin
      increment <= increment_written;
      offset <= offset_written;
    end
  end

  // Start order
  logic [CHANNELS-1:0] started;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_started
    assign started[c] = run && windows_since_run >= start_window[c];
    assign amplitude_target[c] = started[c] ? amplitude[c] : '0;
  end

  // Window end bank
  // The loop works on the window that the marker closes. It keeps that window's shift and
  // started flags while the marker loads the new settings.
  logic window_clk;

  cbc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_strobe || in_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      run <= 1'b0;
      windows_since_run <= '0;
      loop_shift <= '0;
      window_started <= '0;
    end else begin
      loop_shift <= shift;
      window_started <= started;
      if (load_strobe) begin
        shift <= shift_written;
        run <= run_written;
      end
      if (load_strobe && run_written && !run) begin
        windows_since_run <= '0;
      end else if (windows_since_run != '1) begin
        windows_since_run <= windows_since_run + 6'd1;
      end
    end
  end

  // Read data
  always_comb begin
    read_data = '1;
    if (read_address_ok && read_channel == SHARED) begin
      case (read_register)
        REG_ERROR_SHIFT: read_data = {26'd0, shift_written};
        REG_RANGE: read_data = {17'd0, range};
        REG_RAMP_STEP: read_data = {22'd0, ramp_step};
        REG_CONTROL: read_data = {31'd0, run_written};
        REG_TILE_INDEX: read_data = {29'd0, tile_index};
        default: ;
      endcase
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_address_ok && read_channel == 3'(c)) begin
        case (read_register)
          REG_INCREMENT: read_data = {8'd0, increment_written[c]};
          REG_OFFSET: read_data = {8'd0, offset_written[c]};
          REG_GAIN: read_data = {20'd0, gain[c]};
          REG_AMPLITUDE: read_data = {22'd0, amplitude[c]};
          REG_START_WINDOW: read_data = {26'd0, start_window[c]};
          REG_COMMAND: read_data = {16'd0, command[c]};
          REG_ERROR: read_data = {14'd0, error[c]};
          default: ;
        endcase
      end
    end
  end

endmodule

// Arithmetic of the phase controller, as the testbench predicts it
package cbc_tb_pkg;

  localparam int TILES = 6;
  localparam int CHANNELS = 6;
  localparam int BLOCK_CHANNELS = TILES * CHANNELS;
  localparam int PHASE_MASK = 24'hFFFFFF;
  localparam bit [31:0] ERROR_WORD = 32'hFFFFFFFF;
  localparam bit [31:0] ID_VALUE = 32'hCBC00606;

  // Request fields
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_READBACK = 2;
  localparam int OP_COMMIT = 3;
  localparam int TARGET_TOP = 8;
  localparam int TARGET_ALL = 15;

  // Top registers
  localparam int TOP_ID = 0;
  localparam int TOP_WINDOW_LOG2 = 1;
  localparam int TOP_DC_CONTROL = 2;
  localparam int TOP_CAPTURE = 3;
  localparam int TOP_STATUS = 4;
  localparam int TOP_WINDOW_COUNT = 5;
  localparam int TOP_LOAD_WINDOW = 6;

  // Tile registers, channel field 0 to 5
  localparam int REG_NCO_INCREMENT = 0;
  localparam int REG_NCO_OFFSET = 1;
  localparam int REG_GAIN = 2;
  localparam int REG_AMPLITUDE = 3;
  localparam int REG_START_WINDOW = 4;
  localparam int REG_COMMAND = 5;
  localparam int REG_ERROR = 6;

  // Tile registers, channel field 7
  localparam int SHARED = 7;
  localparam int REG_ERROR_SHIFT = 0;
  localparam int REG_RANGE = 1;
  localparam int REG_RAMP_STEP = 2;
  localparam int REG_CONTROL = 3;
  localparam int REG_TILE_INDEX = 4;

  localparam int BUFFER_WORDS = 1024;
  localparam int RECORD_BASE = 512;
  localparam int RECORD_WINDOWS = 14;

  int quarter_wave[64];

  function automatic void init_tables();
    for (int i = 0; i < 64; i++)
      quarter_wave[i] = int'($floor(2047.0 * $sin(3.14159265358979323846 / 2.0 * (real'(i) + 0.5) / 64.0) + 0.5));
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint field = value & ((longint'(1) <<< bits) - 1);
    if (field[bits - 1]) return field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic int sine(int phase);
    int quadrant = (phase >> 22) & 3;
    int index = (phase >> 16) & 63;
    case (quadrant)
      0: return quarter_wave[index];
      1: return quarter_wave[63 - index];
      2: return -quarter_wave[index];
      default: return -quarter_wave[63 - index];
    endcase
  endfunction

  function automatic int expected_word(int command, int amplitude, int phase);
    longint dither = (longint'(amplitude) * sine(phase)) >>> 10;
    return int'(saturate(longint'(command) + dither, 16));
  endfunction

  // Scaled error of one dumped sum
  function automatic int loop_error(longint sum, int shift);
    if (shift == 0) return int'(saturate(sum, 18));
    return int'(saturate((sum + (longint'(1) <<< (shift - 1))) >>> shift, 18));
  endfunction

  function automatic int loop_step(int error, int gain);
    longint step = (longint'(error) * gain) >>> 12;
    if (step > 4096) step = 4096;
    if (step < -4096) step = -4096;
    return int'(step);
  endfunction

  function automatic int next_command(int command, int step, int range);
    int next = command + step;
    if (next > range) next -= 4096;
    else if (next < -range) next += 4096;
    return next;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // xorshift64, so stimulus repeats in any simulator and start state
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage

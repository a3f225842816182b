// Self-checking top-level testbench of cbc_top
module cbc_tb;
  import cbc_tb_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int ADC_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int MAX_STATES = 48;
  localparam int MAX_OPS = 96;
  localparam int COMMAND_LATENCY = 41;
  localparam int START_TOLERANCE = 48;
  localparam int SETTLE_CYCLES = 48;
  localparam int DAC_START_CYCLES = 40;
  localparam real FABRIC_PERIOD_NS = 20.0;

  // DAC model operations and their queues
  localparam int SET_COMMAND = 0;
  localparam int SET_AMPLITUDE = 1;
  localparam int SET_RAMP = 2;
  localparam int SET_STARTED = 3;
  localparam int UPDATE = 4;
  localparam int WRITES = 0;
  localparam int STARTS = 1;
  localparam int UPDATES = 2;

  // Response expectations
  localparam int EXPECT_READ = 0;
  localparam int EXPECT_READBACK = 1;
  localparam int EXPECT_HELD = 2;

  // Capture controller states
  localparam int CAPTURE_IDLE = 0;
  localparam int CAPTURE_ARMED = 1;
  localparam int CAPTURE_STORING = 2;

  typedef struct {
    int command;
    int amplitude;
    int target;
    int ramp;
    bit started;
    int writes;
    int starts;
    int updates;
  } dac_state_t;

  typedef struct {
    int kind;
    int value;
    longint earliest;
    longint latest;
    int request;
    longint window;
    longint arrival;
    bit seen;
    bit clean;
    longint seen_edge;
  } dac_op_t;

  typedef struct {
    int id;
    int op;
    bit [31:0] header;
    bit [31:0] data;
    bit script;
    bit [31:0] script_header;
    bit [31:0] script_data;
    bit script_data_check;
    int script_words;
    int expect_base;
    int split_gap;
  } request_t;

  typedef struct {
    int kind;
    int request;
    bit [31:0] header;
    bit [31:0] data;
    bit [31:0] alternative;
    bit check_data;
    bit script;
    bit [31:0] script_header;
    bit [31:0] script_data;
    bit script_data_check;
    int expect_base;
    int words;
    int requested;
    int received;
    int predicted_base;
    int tile;
    int channel;
    int index;
    int version;
  } expectation_t;

  typedef struct {
    int request;
    int tile;
    int channel;
    int index;
    int old_value;
  } write_record_t;

  // Ports
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [13:0] adc_data_a = '0;
  logic [13:0] adc_data_b = '0;
  logic adc_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire [95:0] dac_word;
  wire [17:0] dac_channel;
  wire dac_frame;
  wire [4:0] scan_out;

  cbc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data_a(adc_data_a),
    .adc_data_b(adc_data_b),
    .adc_valid(adc_valid),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .dac_word(dac_word),
    .dac_channel(dac_channel),
    .dac_frame(dac_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  string case_folder = "";
  real clk_period_ns = 7.142;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;
  bit ports_armed = 1'b0;
  longint cycle = 0;
  longint fabric_cycle = 0;
  longint watchdog_cycles = 2_000_000;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.142;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts off the compute edges so that the two drift past each other.
  initial begin
    #3.3;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Reporting
  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (!finished && errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors == 400) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(next_random(random_state) % longint'(limit));
  endfunction

  // Register model

  int tile_value [TILES][8][16];
  int tile_alternative [TILES][8][16];
  bit tile_unsure [TILES][8][16];
  int tile_version [TILES][8][16];
  int top_value [8];
  int top_alternative [8];
  bit top_unsure [8];
  int top_version [8];

  int inc_use [BLOCK_CHANNELS];
  int offset_use [BLOCK_CHANNELS];
  int shift_use [TILES];
  bit run_use [TILES];
  longint run_start_window [TILES];
  int window_log2_use = 10;

  bit commit_pending = 1'b0;
  bit pair_lost = 1'b0;
  longint window_count = 0;
  longint load_window = 0;

  // Front end and channels
  int dc_accumulator = 0;
  longint samples_total = 0;
  longint window_position = 0;
  longint window_index = 0;
  bit started [BLOCK_CHANNELS];
  int phase [BLOCK_CHANNELS];
  longint demod_sum [BLOCK_CHANNELS];
  int phase_ring [BLOCK_CHANNELS][64];
  longint count_ring [64];
  longint samples_arrived = 0;
  longint arrival_edges [$];

  // Capture buffer
  int capture_state = CAPTURE_IDLE;
  bit capture_done = 1'b0;
  int capture_samples = 0;
  longint capture_first_window = 0;
  bit [31:0] buffer_word [BUFFER_WORDS];
  bit buffer_known [BUFFER_WORDS];

  // Throughput bookkeeping
  longint stream_cycles = 0;
  longint segment_first_arrival = -1;
  longint cumulative_samples [$];
  longint cumulative_cycles [$];

  // Latency bookkeeping, per window
  int latency_max [longint];
  int latency_channels [longint];
  longint dac_observations = 0;
  longint last_window_end_arrival = -1000;
  longint dac_informative = 0;

  // Every channel keeps the DAC states that the words seen so far still allow.
  // Fixed arrays with counts, because the simulator loses pushes onto arrays of queues.
  dac_state_t dac_states [BLOCK_CHANNELS][MAX_STATES];
  int state_count [BLOCK_CHANNELS];
  dac_op_t dac_ops [BLOCK_CHANNELS][3][MAX_OPS];
  int op_count [BLOCK_CHANNELS][3];
  longint dac_resume_edge = NEVER;
  int last_dac_channel = -1;
  int dac_start_wait = -1;
  int start_window_switches = 0;

  function automatic int tile_signed(int tile, int channel, int index, int bits);
    return int'(sign_extend(longint'(tile_value[tile][channel][index]), bits));
  endfunction

  function automatic bit tile_register_exists(int address, bit for_write);
    int channel = (address >> 4) & 7;
    int index = address & 15;
    if ((address >> 7) != 0) return 1'b0;
    if (channel < CHANNELS) return for_write ? (index <= REG_COMMAND) : (index <= REG_ERROR);
    if (channel == SHARED) return for_write ? (index <= REG_CONTROL) : (index <= REG_TILE_INDEX);
    return 1'b0;
  endfunction

  function automatic int tile_write_value(int channel, int index, bit [31:0] data);
    if (channel < CHANNELS) begin
      case (index)
        REG_NCO_INCREMENT, REG_NCO_OFFSET: return int'(data[23:0]);
        REG_GAIN: return int'(data[11:0]);
        REG_AMPLITUDE: return int'(data[9:0]);
        REG_START_WINDOW: return int'(data[5:0]);
        default: return int'(data[15:0]);
      endcase
    end
    case (index)
      REG_ERROR_SHIFT: return clamp(int'(data[5:0]), 0, 40);
      REG_RANGE: return clamp(int'(data[14:0]), 2048, 32767);
      REG_RAMP_STEP: return int'(data[9:0]);
      default: return int'(data[0]);
    endcase
  endfunction

  function automatic bit capture_active();
    return capture_state != CAPTURE_IDLE;
  endfunction

  task automatic push_op(int channel, int queue, dac_op_t op);
    if (op_count[channel][queue] == MAX_OPS) begin
      fail($sformatf("DAC model of channel %0d has %0d changes pending", channel, MAX_OPS));
      return;
    end
    dac_ops[channel][queue][op_count[channel][queue]] = op;
    op_count[channel][queue]++;
  endtask

  function automatic dac_op_t new_op(int kind, int value, longint earliest, longint latest);
    dac_op_t op;
    op.kind = kind;
    op.value = value;
    op.earliest = earliest;
    op.latest = latest;
    op.request = -1;
    op.window = -1;
    op.arrival = earliest;
    op.seen = 1'b0;
    op.clean = 1'b0;
    op.seen_edge = 0;
    return op;
  endfunction

  task automatic dac_reset();
    dac_state_t state;
    state.command = 0;
    state.amplitude = 0;
    state.target = 0;
    state.ramp = 0;
    state.started = 1'b0;
    state.writes = 0;
    state.starts = 0;
    state.updates = 0;
    for (int channel = 0; channel < BLOCK_CHANNELS; channel++) begin
      dac_states[channel][0] = state;
      state_count[channel] = 1;
      for (int queue = 0; queue < 3; queue++) op_count[channel][queue] = 0;
    end
  endtask

  // Everything that the compute reset clears
  task automatic model_reset();
    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < 8; channel++)
        for (int index = 0; index < 16; index++) begin
          tile_value[tile][channel][index] = 0;
          tile_unsure[tile][channel][index] = 1'b0;
          tile_alternative[tile][channel][index] = 0;
          tile_version[tile][channel][index] = 0;
        end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_value[tile][SHARED][REG_RANGE] = 32767;
      shift_use[tile] = 0;
      run_use[tile] = 1'b0;
      run_start_window[tile] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      top_value[index] = 0;
      top_alternative[index] = 0;
      top_unsure[index] = 1'b0;
      top_version[index] = 0;
    end
    top_value[TOP_WINDOW_LOG2] = 10;
    window_log2_use = 10;
    commit_pending = 1'b0;
    pair_lost = 1'b0;
    window_count = 0;
    load_window = 0;
    dc_accumulator = 0;
    samples_total = 0;
    window_position = 0;
    window_index = 0;
    samples_arrived = 0;
    arrival_edges.delete();
    for (int channel = 0; channel < BLOCK_CHANNELS; channel++) begin
      inc_use[channel] = 0;
      offset_use[channel] = 0;
      started[channel] = 1'b0;
      phase[channel] = 0;
      demod_sum[channel] = 0;
      phase_ring[channel][0] = 0;
    end
    for (int index = 0; index < 64; index++) count_ring[index] = 0;
    capture_state = CAPTURE_IDLE;
    capture_done = 1'b0;
    capture_samples = 0;
    // The SRAMs keep their contents, but nothing says which capture they hold.
    for (int index = 0; index < BUFFER_WORDS; index++) buffer_known[index] = 1'b0;
    segment_first_arrival = -1;
    stream_cycles = 0;
    cumulative_samples.delete();
    cumulative_cycles.delete();
    dac_reset();
  endtask

  // Samples, windows and the loop

  task automatic window_end(longint arrival);
    longint window = window_index;
    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int block_channel = CHANNELS * tile + channel;
        int error = loop_error(demod_sum[block_channel], shift_use[tile]);
        int old_command = tile_signed(tile, channel, REG_COMMAND, 16);
        int new_command = old_command;
        bit [31:0] record;
        tile_value[tile][channel][REG_ERROR] = error & 32'h3FFFF;
        tile_unsure[tile][channel][REG_ERROR] = 1'b0;
        if (started[block_channel]) begin
          int step = loop_step(error, tile_signed(tile, channel, REG_GAIN, 12));
          new_command = next_command(old_command, step, tile_value[tile][SHARED][REG_RANGE]);
          tile_value[tile][channel][REG_COMMAND] = new_command & 32'hFFFF;
          tile_unsure[tile][channel][REG_COMMAND] = 1'b0;
        end
        record = {16'(saturate(longint'(error), 16)), 16'(new_command)};
        if (capture_state == CAPTURE_STORING && window >= capture_first_window
            && window < capture_first_window + RECORD_WINDOWS) begin
          int address = RECORD_BASE + 36 * int'(window - capture_first_window) + block_channel;
          buffer_word[address] = record;
          buffer_known[address] = 1'b1;
        end
        if (new_command != old_command) begin
          dac_op_t op = new_op(UPDATE, new_command, arrival, arrival + COMMAND_LATENCY);
          op.window = window;
          push_op(block_channel, UPDATES, op);
        end
        demod_sum[block_channel] = 0;
      end

    if (trace) $display("TRACE window %0d ends at edge %0d, %0d samples, load %0b", window, arrival, samples_total, commit_pending);
    window_count++;
    last_window_end_arrival = arrival;
    cumulative_samples.push_back(samples_total);
    cumulative_cycles.push_back(stream_cycles + (arrival - segment_first_arrival + 1));

    if (capture_state == CAPTURE_STORING && window == capture_first_window + RECORD_WINDOWS - 1) begin
      capture_state = CAPTURE_IDLE;
      capture_done = 1'b1;
    end

    // Settings load on the marker
    if (commit_pending) begin
      window_log2_use = top_value[TOP_WINDOW_LOG2];
      for (int tile = 0; tile < TILES; tile++) begin
        bit run = tile_value[tile][SHARED][REG_CONTROL][0];
        for (int channel = 0; channel < CHANNELS; channel++) begin
          inc_use[CHANNELS * tile + channel] = tile_value[tile][channel][REG_NCO_INCREMENT];
          offset_use[CHANNELS * tile + channel] = tile_value[tile][channel][REG_NCO_OFFSET];
        end
        shift_use[tile] = tile_value[tile][SHARED][REG_ERROR_SHIFT];
        if (run && !run_use[tile]) run_start_window[tile] = window;
        run_use[tile] = run;
      end
      load_window = window + 1;
      commit_pending = 1'b0;
    end

    if (capture_state == CAPTURE_ARMED) begin
      capture_state = CAPTURE_STORING;
      capture_first_window = window + 1;
      capture_samples = 0;
    end

    window_index = window + 1;
    window_position = 0;

    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int block_channel = CHANNELS * tile + channel;
        bit now_started = run_use[tile]
            && (window_index - (run_start_window[tile] + 1) >= tile_value[tile][channel][REG_START_WINDOW]);
        if (now_started != started[block_channel]) begin
          dac_op_t op = new_op(SET_STARTED, int'(now_started), arrival, arrival + START_TOLERANCE);
          op.window = window_index;
          push_op(block_channel, STARTS, op);
          started[block_channel] = now_started;
        end
      end
  endtask

  task automatic model_sample(int code, longint arrival);
    int x = (code - 8192) * 4;
    int y;
    if (top_value[TOP_DC_CONTROL][4]) begin
      longint dc = longint'(dc_accumulator) >>> (top_value[TOP_DC_CONTROL] & 15);
      longint difference = longint'(x) - dc;
      y = int'(saturate(difference, 16));
      dc_accumulator = int'(sign_extend(longint'(dc_accumulator) + difference, 32));
    end else begin
      y = x;
      dc_accumulator = 0;
    end

    if (capture_state == CAPTURE_STORING && capture_samples < 2 * RECORD_BASE) begin
      int address = capture_samples >> 1;
      if (capture_samples[0]) begin
        buffer_word[address][31:16] = 16'(y);
        buffer_known[address] = 1'b1;
      end else begin
        buffer_word[address][15:0] = 16'(y);
        buffer_known[address] = 1'b0;
      end
      capture_samples++;
    end

    for (int channel = 0; channel < BLOCK_CHANNELS; channel++) begin
      int now = phase[channel];
      demod_sum[channel] = saturate(demod_sum[channel]
          + longint'(y) * sine((now + offset_use[channel]) & PHASE_MASK), 40);
      phase[channel] = (now + inc_use[channel]) & PHASE_MASK;
      phase_ring[channel][(samples_total + 1) & 63] = phase[channel];
    end
    samples_total++;
    window_position++;
    if (segment_first_arrival < 0) segment_first_arrival = arrival;
    if (window_position == (longint'(1) << window_log2_use)) window_end(arrival);
  endtask

  // DAC bus check

  function automatic dac_state_t apply_ops(dac_state_t state, int channel, int writes, int starts, int updates);
    dac_state_t next = state;
    for (int j = state.writes; j < writes; j++) begin
      dac_op_t op = dac_ops[channel][WRITES][j];
      case (op.kind)
        SET_COMMAND: next.command = op.value;
        SET_AMPLITUDE: next.target = op.value;
        default: next.ramp = op.value;
      endcase
    end
    for (int j = state.starts; j < starts; j++) next.started = dac_ops[channel][STARTS][j].value[0];
    for (int j = state.updates; j < updates; j++) next.command = dac_ops[channel][UPDATES][j].value;
    next.writes = writes;
    next.starts = starts;
    next.updates = updates;
    return next;
  endfunction

  function automatic bit same_state(dac_state_t a, dac_state_t b);
    return a.command == b.command && a.amplitude == b.amplitude && a.target == b.target && a.ramp == b.ramp
        && a.started == b.started && a.writes == b.writes && a.starts == b.starts && a.updates == b.updates;
  endfunction

  // Range of ops of one queue that may have reached the word shown from this edge
  function automatic void op_range(int channel, int queue, int applied, longint shown, output int low, output int high);
    low = applied;
    high = applied;
    while (high < op_count[channel][queue] && dac_ops[channel][queue][high].earliest <= shown) high++;
    for (int j = applied; j < op_count[channel][queue]; j++)
      if (dac_ops[channel][queue][j].latest <= shown) low = j + 1;
    if (high < low) high = low;
  endfunction

  task automatic observe_channel(int channel, longint shown, int word_phase, int word);
    dac_state_t survivors [$];
    dac_state_t candidates [$];
    dac_state_t state;
    int updates_pending = op_count[channel][UPDATES];
    bit none_before [$];
    bit duplicate;

    for (int j = 0; j < updates_pending; j++) begin
      bit none = 1'b1;
      for (int i = 0; i < state_count[channel]; i++) if (dac_states[channel][i].updates > j) none = 1'b0;
      none_before.push_back(none);
    end

    for (int i = 0; i < state_count[channel]; i++) begin
      int write_low, write_high, start_low, start_high, update_low, update_high;
      op_range(channel, WRITES, dac_states[channel][i].writes, shown, write_low, write_high);
      op_range(channel, STARTS, dac_states[channel][i].starts, shown, start_low, start_high);
      op_range(channel, UPDATES, dac_states[channel][i].updates, shown, update_low, update_high);
      for (int w = write_low; w <= write_high; w++)
        for (int s = start_low; s <= start_high; s++)
          for (int u = update_low; u <= update_high; u++) begin
            state = apply_ops(dac_states[channel][i], channel, w, s, u);
            duplicate = 1'b0;
            foreach (candidates[j]) if (same_state(candidates[j], state)) duplicate = 1'b1;
            if (!duplicate) begin
              candidates.push_back(state);
              if (expected_word(state.command, state.amplitude, word_phase) == word) survivors.push_back(state);
            end
          end
    end

    dac_observations++;
    if (survivors.size() == 0) begin
      string list = "";
      foreach (candidates[j])
        if (j < 4) list = {list, $sformatf(" %0d (command %0d, amplitude %0d)",
            expected_word(candidates[j].command, candidates[j].amplitude, word_phase),
            candidates[j].command, candidates[j].amplitude)};
      fail($sformatf("DAC lane %0d channel %0d word from edge %0d is %0d, expected one of%s (phase %06h)",
          channel / CHANNELS, channel % CHANNELS, shown, word, list, word_phase));
      survivors = candidates;
    end else if (survivors.size() == 1 && survivors[0].amplitude != 0 && sine(word_phase) != 0) begin
      dac_informative++;
    end

    // Ramp after the word
    foreach (survivors[i]) begin
      int target = survivors[i].started ? survivors[i].target : 0;
      int amplitude = survivors[i].amplitude;
      int ramp = survivors[i].ramp;
      if (ramp == 0) amplitude = target;
      else if (amplitude < target) amplitude = (target - amplitude > ramp) ? amplitude + ramp : target;
      else if (amplitude > target) amplitude = (amplitude - target > ramp) ? amplitude - ramp : target;
      survivors[i].amplitude = amplitude;
    end

    // Ramping can make two states equal
    state_count[channel] = 0;
    foreach (survivors[i]) begin
      duplicate = 1'b0;
      for (int j = 0; j < state_count[channel]; j++) if (same_state(dac_states[channel][j], survivors[i])) duplicate = 1'b1;
      if (!duplicate) begin
        if (state_count[channel] == MAX_STATES) begin
          fail($sformatf("DAC model of channel %0d needs more than %0d states", channel, MAX_STATES));
          break;
        end
        dac_states[channel][state_count[channel]] = survivors[i];
        state_count[channel]++;
      end
    end

    // First word that can only carry the new command
    for (int j = 0; j < updates_pending; j++) begin
      bit all_after = 1'b1;
      for (int i = 0; i < state_count[channel]; i++) if (dac_states[channel][i].updates <= j) all_after = 1'b0;
      if (all_after && !dac_ops[channel][UPDATES][j].seen) begin
        dac_ops[channel][UPDATES][j].seen = 1'b1;
        dac_ops[channel][UPDATES][j].clean = none_before[j];
        dac_ops[channel][UPDATES][j].seen_edge = shown;
      end
    end

    retire_ops(channel);
  endtask

  function automatic int applied_count(int channel, int index, int queue);
    case (queue)
      WRITES: return dac_states[channel][index].writes;
      STARTS: return dac_states[channel][index].starts;
      default: return dac_states[channel][index].updates;
    endcase
  endfunction

  // Ops that every state has taken leave their queue
  task automatic retire_ops(int channel);
    for (int queue = 0; queue < 3; queue++) begin
      int done = op_count[channel][queue];
      for (int i = 0; i < state_count[channel]; i++)
        if (applied_count(channel, i, queue) < done) done = applied_count(channel, i, queue);
      if (done == 0) continue;
      if (queue == UPDATES)
        for (int j = 0; j < done; j++) begin
          dac_op_t op = dac_ops[channel][UPDATES][j];
          if (op.seen && op.clean) begin
            int latency = int'(op.seen_edge - op.arrival);
            if (!latency_max.exists(op.window) || latency > latency_max[op.window]) latency_max[op.window] = latency;
            latency_channels[op.window] = latency_channels.exists(op.window) ? latency_channels[op.window] + 1 : 1;
          end
        end
      for (int j = done; j < op_count[channel][queue]; j++) dac_ops[channel][queue][j - done] = dac_ops[channel][queue][j];
      op_count[channel][queue] -= done;
      for (int i = 0; i < state_count[channel]; i++)
        case (queue)
          WRITES: dac_states[channel][i].writes -= done;
          STARTS: dac_states[channel][i].starts -= done;
          default: dac_states[channel][i].updates -= done;
        endcase
    end
  endtask

  task automatic observe_dac(longint shown);
    int channel = int'(dac_channel[2:0]);
    longint sample;
    for (int lane = 1; lane < TILES; lane++)
      if (int'(dac_channel[3 * lane +: 3]) != channel)
        fail($sformatf("DAC lane %0d shows channel %0d while lane 0 shows %0d", lane, dac_channel[3 * lane +: 3], channel));
    if (dac_frame != (channel == 0)) fail($sformatf("dac_frame is %0b with channel %0d", dac_frame, channel));
    // The lanes hold channel 0 after a compute reset until the frame marker has reached them.
    if (dac_start_wait >= 0 && channel == 0) begin
      dac_start_wait++;
      if (dac_start_wait > DAC_START_CYCLES) begin
        fail($sformatf("DAC channels not cycling %0d cycles after the compute reset", DAC_START_CYCLES));
        dac_start_wait = -1;
      end
    end else begin
      if (last_dac_channel >= 0 && channel != (last_dac_channel + 1) % CHANNELS)
        fail($sformatf("DAC channel %0d follows %0d", channel, last_dac_channel));
      dac_start_wait = -1;
    end
    last_dac_channel = channel;
    if (channel >= CHANNELS) return;

    sample = count_ring[(shown - 19) & 63];
    for (int lane = 0; lane < TILES; lane++) begin
      int block_channel = CHANNELS * lane + channel;
      observe_channel(block_channel, shown, phase_ring[block_channel][sample & 63],
          int'($signed(dac_word[16 * lane +: 16])));
    end
  endtask

  // ADC driver

  bit [16:0] adc_file [ADC_DEPTH];
  int adc_pointer = 0;
  bit adc_from_file = 1'b0;
  int adc_pairs_left = 0;
  int adc_gap_max = 0;
  int adc_hold = 0;
  bit adc_inject_lost = 1'b0;
  longint adc_lost_edge = -1;
  longint adc_release_edge = 0;
  realtime compute_edge_time = 0;
  longint compute_edge_index = 0;
  int tone_phase [4];
  int tone_increment [4];
  int tone_amplitude [4];
  bit rail_codes = 1'b0;
  bit quiet_codes = 1'b0;

  function automatic int generated_code();
    int value = 8192 + 300;
    if (rail_codes) return random_below(2) == 0 ? 0 : 16383;
    if (quiet_codes) return 8192;
    for (int j = 0; j < 4; j++) begin
      tone_phase[j] = (tone_phase[j] + tone_increment[j]) & PHASE_MASK;
      value += (sine(tone_phase[j]) * tone_amplitude[j]) >>> 11;
    end
    value += random_below(513) - 256;
    return clamp(value, 0, 16383);
  endfunction

  function automatic int next_code();
    if (!adc_from_file) return generated_code();
    if (adc_pointer >= ADC_DEPTH || adc_file[adc_pointer][16]) begin
      fail("adc.hex has fewer samples than the script drives");
      return 8192;
    end
    adc_pointer++;
    return int'(adc_file[adc_pointer - 1][13:0]);
  endfunction

  // Compute clock side

  always @(posedge clk) begin : compute_side
    longint edge_now;
    int code_a;
    int code_b;
    edge_now = cycle;
    compute_edge_time = $realtime;
    compute_edge_index = edge_now;

    count_ring[edge_now & 63] = samples_arrived;
    while (arrival_edges.size() > 0 && arrival_edges[0] <= edge_now) begin
      void'(arrival_edges.pop_front());
      samples_arrived++;
    end

    if (edge_now - 1 >= dac_resume_edge) observe_dac(edge_now - 1);
    if (ports_armed && scan_out != 5'b0) fail($sformatf("scan_out is %b in functional mode", scan_out));

    adc_valid <= 1'b0;
    if (adc_hold > 0) adc_hold--;
    if (adc_lost_edge == edge_now) begin
      // A pair right behind another must be dropped by the front end.
      adc_data_a <= 14'(random_below(16384));
      adc_data_b <= 14'(random_below(16384));
      adc_valid <= 1'b1;
      pair_lost = 1'b1;
      adc_lost_edge = -1;
    end else if (adc_hold == 0 && adc_pairs_left > 0 && rst_n && edge_now >= adc_release_edge) begin
      code_a = next_code();
      code_b = next_code();
      adc_data_a <= 14'(code_a);
      adc_data_b <= 14'(code_b);
      adc_valid <= 1'b1;
      model_sample(code_a, edge_now + 1);
      model_sample(code_b, edge_now + 2);
      arrival_edges.push_back(edge_now + 1);
      arrival_edges.push_back(edge_now + 2);
      adc_pairs_left--;
      adc_hold = 2 + random_below(adc_gap_max + 1);
      if (adc_inject_lost) begin
        adc_inject_lost = 1'b0;
        adc_lost_edge = edge_now + 1;
        adc_hold = 4;
      end
      if (adc_pairs_left == 0) begin
        stream_cycles += edge_now + 2 - segment_first_arrival + 1;
        segment_first_arrival = -1;
      end
    end

    if (edge_now > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, edge_now));
      finish_bench();
    end
    cycle = edge_now + 1;
  end

  // Requests and responses

  request_t request_queue [$];
  int request_word_index = 0;
  int request_gap = 0;
  int request_gap_max = 0;
  int split_wait = 0;
  int next_request_id = 1;
  int confirmed_through = 0;
  int requests_taken = 0;
  expectation_t expected [$];
  bit [32:0] predicted_words [$];
  bit [31:0] read_result [int];
  bit request_finished [int];
  longint response_edge [int];
  realtime request_time [int];
  bit [31:0] read_alternative [int];
  write_record_t unconfirmed_writes [$];
  bit [32:0] expect_file [EXPECT_DEPTH];

  int out_ready_mode = 0;
  bit out_hold_valid = 1'b0;
  bit [31:0] out_hold_data = '0;
  bit compute_flush = 1'b0;
  int compute_fall_edges = -1;
  int compute_rise_edges = -1;
  longint fabric_release_edge = 0;
  int fabric_rise_edges = -1;
  bit watch_ready_fall = 1'b0;
  bit saw_ready_low = 1'b0;
  realtime fabric_fall_time = 0;
  int compute_resets = 0;
  int fabric_resets = 0;
  int held_words = 0;

  task automatic confirm_requests(int request);
    if (request <= confirmed_through) return;
    confirmed_through = request;
    while (unconfirmed_writes.size() > 0 && unconfirmed_writes[0].request <= request) void'(unconfirmed_writes.pop_front());
    for (int channel = 0; channel < BLOCK_CHANNELS; channel++)
      for (int queue = WRITES; queue <= STARTS; queue++)
        for (int j = 0; j < op_count[channel][queue]; j++)
          if (dac_ops[channel][queue][j].request >= 0 && dac_ops[channel][queue][j].request <= request
              && dac_ops[channel][queue][j].latest == NEVER)
            dac_ops[channel][queue][j].latest = cycle + 40;
  endtask

  task automatic set_tile_register(int request, int tile, int channel, int index, int value);
    write_record_t record;
    record.request = request;
    record.tile = tile;
    record.channel = channel;
    record.index = index;
    record.old_value = tile_value[tile][channel][index];
    unconfirmed_writes.push_back(record);
    tile_value[tile][channel][index] = value;
    tile_unsure[tile][channel][index] = 1'b0;
    tile_version[tile][channel][index]++;
  endtask

  task automatic set_top_register(int request, int index, int value);
    write_record_t record;
    record.request = request;
    record.tile = -1;
    record.channel = 0;
    record.index = index;
    record.old_value = top_value[index];
    unconfirmed_writes.push_back(record);
    top_value[index] = value;
    top_unsure[index] = 1'b0;
    top_version[index]++;
  endtask

  task automatic dac_op_for_write(int request, int tile, int channel, int index, int value);
    dac_op_t op;
    // A new START_WINDOW starts or stops a channel of a running tile at once, and the window's
    // update follows the value in the register at the window end.
    if (channel < CHANNELS && index == REG_START_WINDOW) begin
      int block_channel = CHANNELS * tile + channel;
      bit now_started = run_use[tile] && (window_index - (run_start_window[tile] + 1) >= value);
      if (now_started != started[block_channel]) begin
        start_window_switches++;
        op = new_op(SET_STARTED, int'(now_started), cycle, NEVER);
        op.request = request;
        push_op(block_channel, STARTS, op);
        started[block_channel] = now_started;
      end
      return;
    end
    if (channel < CHANNELS && index == REG_AMPLITUDE) op = new_op(SET_AMPLITUDE, value, cycle, NEVER);
    else if (channel < CHANNELS && index == REG_COMMAND) op = new_op(SET_COMMAND, int'(sign_extend(longint'(value), 16)), cycle, NEVER);
    else if (channel == SHARED && index == REG_RAMP_STEP) op = new_op(SET_RAMP, value, cycle, NEVER);
    else return;
    op.request = request;
    if (channel == SHARED)
      for (int c = 0; c < CHANNELS; c++) push_op(CHANNELS * tile + c, WRITES, op);
    else
      push_op(CHANNELS * tile + channel, WRITES, op);
  endtask

  task automatic model_write(int request, bit [31:0] header, bit [31:0] data);
    int target = int'(header[29:26]);
    int address = int'(header[15:0]);
    if (target == TARGET_TOP) begin
      case (address)
        TOP_WINDOW_LOG2: set_top_register(request, TOP_WINDOW_LOG2, clamp(int'(data[4:0]), 10, 16));
        TOP_DC_CONTROL: begin
          // The accumulator is held at 0 while bit 4 is clear, not only cleared by samples.
          set_top_register(request, TOP_DC_CONTROL, int'(data[4:0]));
          if (!data[4]) dc_accumulator = 0;
        end
        TOP_CAPTURE: if (data[0]) begin
          capture_state = CAPTURE_ARMED;
          capture_done = 1'b0;
        end
        default: ;
      endcase
    end else if (target < TILES || target == TARGET_ALL) begin
      if (tile_register_exists(address, 1'b1)) begin
        int channel = (address >> 4) & 7;
        int index = address & 15;
        int value = tile_write_value(channel, index, data);
        for (int tile = 0; tile < TILES; tile++)
          if (target == TARGET_ALL || target == tile) begin
            set_tile_register(request, tile, channel, index, value);
            dac_op_for_write(request, tile, channel, index, value);
          end
      end
    end
  endtask

  function automatic expectation_t empty_expectation();
    expectation_t entry;
    entry.kind = EXPECT_READ;
    entry.request = 0;
    entry.header = '0;
    entry.data = '0;
    entry.alternative = '0;
    entry.check_data = 1'b0;
    entry.script = 1'b0;
    entry.script_header = '0;
    entry.script_data = '0;
    entry.script_data_check = 1'b0;
    entry.expect_base = 0;
    entry.words = 0;
    entry.requested = 0;
    entry.received = 0;
    entry.predicted_base = 0;
    entry.tile = -2;
    entry.channel = 0;
    entry.index = 0;
    entry.version = 0;
    return entry;
  endfunction

  // Expected answer to a read, from the register model
  task automatic predict_read(bit [31:0] header, output expectation_t entry);
    int target = int'(header[29:26]);
    int address = int'(header[15:0]);
    bit error = 1'b0;
    entry = empty_expectation();
    entry.kind = EXPECT_READ;
    entry.header = {2'b01, header[29:26], 1'b0, 9'b0, header[15:0]};
    entry.data = '0;
    entry.alternative = '0;
    entry.check_data = 1'b1;
    entry.tile = -2;
    entry.channel = 0;
    entry.index = 0;
    entry.version = 0;
    entry.words = 1;
    entry.requested = 1;
    entry.received = 0;
    entry.predicted_base = 0;
    if (target == TARGET_TOP) begin
      case (address)
        TOP_ID: entry.data = ID_VALUE;
        TOP_WINDOW_LOG2, TOP_DC_CONTROL: begin
          entry.data = 32'(top_value[address]);
          entry.alternative = top_unsure[address] ? 32'(top_alternative[address]) : entry.data;
          entry.tile = -1;
          entry.index = address;
          entry.version = top_version[address];
        end
        TOP_CAPTURE: entry.data = {30'b0, capture_done, capture_active()};
        TOP_STATUS: entry.data = {30'b0, pair_lost, commit_pending};
        TOP_WINDOW_COUNT: entry.data = 32'(window_count);
        TOP_LOAD_WINDOW: entry.data = 32'(load_window);
        default: error = 1'b1;
      endcase
    end else if (target < TILES) begin
      if (!tile_register_exists(address, 1'b0)) error = 1'b1;
      else begin
        int channel = (address >> 4) & 7;
        int index = address & 15;
        if (channel == SHARED && index == REG_TILE_INDEX) entry.data = 32'(target);
        else begin
          entry.data = 32'(tile_value[target][channel][index]);
          entry.alternative = tile_unsure[target][channel][index] ? 32'(tile_alternative[target][channel][index]) : entry.data;
          entry.tile = target;
          entry.channel = channel;
          entry.index = index;
          entry.version = tile_version[target][channel][index];
        end
      end
    end else begin
      error = 1'b1;
    end
    if (entry.tile == -2) entry.alternative = entry.data;
    if (error) begin
      entry.header[25] = 1'b1;
      entry.data = ERROR_WORD;
      entry.alternative = ERROR_WORD;
    end
  endtask

  task automatic predict_readback(bit [31:0] header, output expectation_t entry);
    int address = int'(header[15:0]);
    int length = int'(header[25:16]);
    bit refused = capture_active() || (address + length + 1 > BUFFER_WORDS);
    entry = empty_expectation();
    entry.kind = EXPECT_READBACK;
    entry.header = {2'b10, header[29:26], refused, 9'b0, header[15:0]};
    entry.data = '0;
    entry.alternative = '0;
    entry.check_data = 1'b1;
    entry.tile = -2;
    entry.channel = 0;
    entry.index = 0;
    entry.version = 0;
    entry.received = 0;
    entry.words = refused ? 0 : length + 1;
    entry.requested = length + 1;
    entry.predicted_base = predicted_words.size();
    for (int j = 0; j < entry.requested; j++)
      predicted_words.push_back({buffer_known[address + j], buffer_word[address + j]});
  endtask

  // A request's last word has been taken by the block
  task automatic request_taken(request_t request);
    expectation_t entry;
    requests_taken++;
    request_time[request.id] = $realtime;
    if (trace) $display("TRACE request %0d taken at cycle %0d: %08h %08h%s", request.id, cycle, request.header,
        request.data, compute_flush ? " (emptied by the compute reset)" : "");
    // Emptied with the queues by a compute reset, so never carried out
    if (compute_flush) begin
      request_finished[request.id] = 1'b1;
      return;
    end
    case (request.op)
      OP_WRITE: begin
        model_write(request.id, request.header, request.data);
        request_finished[request.id] = 1'b1;
      end
      OP_COMMIT: begin
        commit_pending = 1'b1;
        request_finished[request.id] = 1'b1;
      end
      OP_READ, OP_READBACK: begin
        if (request.op == OP_READ) predict_read(request.header, entry);
        else predict_readback(request.header, entry);
        if (read_alternative.exists(request.id)) entry.alternative = read_alternative[request.id];
        entry.request = request.id;
        entry.script = request.script;
        entry.script_header = request.script_header;
        entry.script_data = request.script_data;
        entry.script_data_check = request.script_data_check;
        entry.expect_base = request.expect_base;
        if (request.script && request.op == OP_READBACK && request.script_words != entry.words && !request.script_header[25])
          $display("NOTE [cycle %0d] script expects %0d readback words, the model %0d", cycle, request.script_words, entry.words);
        expected.push_back(entry);
      end
      default: ;
    endcase
  endtask

  task automatic check_word(string what, bit [31:0] word, bit [31:0] model, bit [31:0] alternative,
                            bit model_check, bit script, bit [31:0] script_word);
    if (script && word != script_word)
      fail($sformatf("%s is %08h, the scenario expects %08h (bench model %08h)", what, word, script_word, model));
    if (model_check && word != model && word != alternative)
      fail($sformatf("%s is %08h, the bench model expects %08h%s", what, word, model,
          script ? $sformatf(" (scenario %08h)", script_word) : ""));
  endtask

  task automatic take_response(bit [31:0] word);
    expectation_t head;
    if (expected.size() == 0) begin
      fail($sformatf("response word %08h with no request outstanding", word));
      return;
    end
    head = expected[0];

    if (head.kind == EXPECT_HELD) begin
      if (word != head.data) fail($sformatf("word held on cfg_out over a reset changed from %08h to %08h", head.data, word));
      void'(expected.pop_front());
      return;
    end

    if (head.received == 0) begin
      check_word($sformatf("response header of request %0d", head.request), word, head.header, head.header,
          1'b1, head.script, head.script_header);
      confirm_requests(head.request - 1);
      response_edge[head.request] = cycle;
      if (head.kind == EXPECT_READBACK) expected[0].words = word[25] ? 0 : head.requested;
    end else if (head.kind == EXPECT_READ) begin
      bit [31:0] script_word = head.script_data;
      check_word($sformatf("read data of request %0d (header %08h)", head.request, head.header), word, head.data,
          head.alternative, head.check_data, head.script && head.script_data_check, script_word);
      read_result[head.request] = word;
      // A register that a reset left in doubt takes the value read back
      if (head.tile >= 0 && tile_unsure[head.tile][head.channel][head.index]
          && tile_version[head.tile][head.channel][head.index] == head.version) begin
        tile_value[head.tile][head.channel][head.index] = int'(word);
        tile_unsure[head.tile][head.channel][head.index] = 1'b0;
      end
      if (head.tile == -1 && top_unsure[head.index] && top_version[head.index] == head.version) begin
        top_value[head.index] = int'(word);
        top_unsure[head.index] = 1'b0;
      end
    end else begin
      int position = head.received - 1;
      bit [32:0] model = predicted_words[head.predicted_base + position];
      bit [32:0] script_word = head.script ? expect_file[head.expect_base + position] : 33'h0;
      bit script_check = head.script && model[32];
      if (head.script && script_word[32]) begin
        fail("expect.hex has fewer words than the readbacks need");
        script_check = 1'b0;
      end
      // Words that the capture never wrote hold whatever the SRAM held.
      check_word($sformatf("readback word %0d of request %0d", position, head.request), word, model[31:0], model[31:0],
          model[32], script_check, script_word[31:0]);
    end

    expected[0].received = head.received + 1;
    if (expected[0].received > expected[0].words) begin
      request_finished[head.request] = 1'b1;
      confirm_requests(head.request);
      void'(expected.pop_front());
    end
  endtask

  task automatic take_request_word();
    request_t request = request_queue[0];
    if (request_word_index == 0 && request.op == OP_WRITE) begin
      request_word_index = 1;
      split_wait = request.split_gap;
    end else begin
      request_word_index = 0;
      void'(request_queue.pop_front());
      request_gap = random_below(request_gap_max + 1);
      request_taken(request);
    end
  endtask

  task automatic drop_partial_request();
    if (request_word_index == 0) return;
    request_finished[request_queue[0].id] = 1'b1;
    void'(request_queue.pop_front());
    request_word_index = 0;
    split_wait = 0;
  endtask

  // By the fourth fabric edge after rst_n falls the fabric side has seen the reset. Only the word
  // it offers then may still come out, and nothing else until new requests are answered.
  task automatic compute_flush_snapshot();
    expectation_t held;
    bit [31:0] next_word;
    bit known = 1'b0;
    if (cfg_out_valid && fabric_rst_n) begin
      if (expected.size() == 0) begin
        fail($sformatf("cfg_out offers %08h during a compute reset with no response owed", cfg_out_data));
      end else begin
        if (expected[0].kind == EXPECT_HELD) begin
          next_word = expected[0].data;
          known = 1'b1;
        end else if (expected[0].received == 0) begin
          next_word = expected[0].header;
          known = 1'b1;
        end else if (expected[0].kind == EXPECT_READ) begin
          next_word = expected[0].data;
          known = expected[0].data == expected[0].alternative;
        end
        if (known && cfg_out_data != next_word)
          fail($sformatf("cfg_out offers %08h during a compute reset, the next word owed was %08h", cfg_out_data, next_word));
      end
    end
    foreach (expected[j]) request_finished[expected[j].request] = 1'b1;
    expected.delete();
    if (cfg_out_valid && fabric_rst_n) begin
      held = empty_expectation();
      held.kind = EXPECT_HELD;
      held_words++;
      held.request = 0;
      held.data = cfg_out_data;
      expected.push_back(held);
    end
  endtask

  task automatic compute_reset_begin();
    compute_resets++;
    model_reset();
    compute_flush = 1'b1;
    compute_fall_edges = 0;
    compute_rise_edges = -1;
    dac_resume_edge = NEVER;
    adc_pairs_left = 0;
    adc_lost_edge = -1;
    unconfirmed_writes.delete();
  endtask

  always @(negedge rst_n) compute_reset_begin();

  always @(posedge rst_n) begin
    compute_flush = 1'b0;
    compute_rise_edges = 0;
    // Judge the DAC bus from the words it shows at the release on
    dac_resume_edge = cycle - 1;
    last_dac_channel = -1;
    dac_start_wait = 0;
    if (compute_fall_edges >= 0 && compute_fall_edges < 4) compute_flush_snapshot();
    compute_fall_edges = -1;
  end

  always @(negedge fabric_rst_n) begin
    foreach (expected[j]) request_finished[expected[j].request] = 1'b1;
    expected.delete();
    out_hold_valid = 1'b0;
    // Writes not yet answered for may or may not have been carried out. The first such write
    // to a register gives the value from before the doubt.
    fabric_fall_time = $realtime;
    fabric_resets++;
    if (trace) $display("TRACE fabric reset at cycle %0d, %0d writes unconfirmed", cycle, unconfirmed_writes.size());
    foreach (unconfirmed_writes[j]) begin
      write_record_t record;
      record = unconfirmed_writes[j];
      if (record.tile >= 0 && tile_unsure[record.tile][record.channel][record.index]) begin
      end else if (record.tile < 0 && top_unsure[record.index]) begin
      end else if (record.tile >= 0) begin
        tile_alternative[record.tile][record.channel][record.index] = record.old_value;
        tile_unsure[record.tile][record.channel][record.index] = 1'b1;
      end else begin
        top_alternative[record.index] = record.old_value;
        top_unsure[record.index] = 1'b1;
      end
    end
    unconfirmed_writes.delete();
    drop_partial_request();
    fabric_rise_edges = -1;
    #1;
    if (cfg_out_valid || cfg_in_ready) fail("cfg_out_valid or cfg_in_ready still high 1 ns into a fabric reset");
  end

  always @(posedge fabric_rst_n) begin
    fabric_rise_edges = 0;
    fabric_release_edge = fabric_cycle;
  end

  always @(posedge fabric_clk) begin : fabric_side
    bit in_taken;
    bit out_taken;
    fabric_cycle++;
    in_taken = cfg_in_valid && cfg_in_ready;
    out_taken = cfg_out_valid && cfg_out_ready;

    // An edge in the same time step as the reset's fall still shows the old values.
    if (ports_armed && !fabric_rst_n && $realtime > fabric_fall_time && (cfg_in_ready || cfg_out_valid))
      fail($sformatf("cfg_in_ready %0b cfg_out_valid %0b during a fabric reset", cfg_in_ready, cfg_out_valid));

    if (compute_fall_edges >= 0) begin
      compute_fall_edges++;
      if (compute_fall_edges == 4) compute_flush_snapshot();
      if (compute_fall_edges >= 4 && !rst_n && cfg_in_ready)
        fail($sformatf("cfg_in_ready high %0d fabric cycles into a compute reset", compute_fall_edges - 1));
    end
    if (compute_rise_edges >= 0) begin
      compute_rise_edges++;
      if (compute_rise_edges == 5) begin
        if (fabric_rst_n && fabric_cycle - fabric_release_edge > 12 && !cfg_in_ready)
          fail("cfg_in_ready still low 4 fabric cycles after a compute reset");
        compute_rise_edges = -1;
      end
    end
    if (fabric_rise_edges >= 0) begin
      fabric_rise_edges++;
      if (fabric_rise_edges > 16) begin
        if (rst_n && !compute_flush && !cfg_in_ready)
          fail("cfg_in_ready still low 16 fabric cycles after a fabric reset");
        fabric_rise_edges = -1;
      end
    end
    if (fabric_rst_n && !cfg_in_ready) saw_ready_low = 1'b1;

    if (out_hold_valid && fabric_rst_n && (!cfg_out_valid || cfg_out_data != out_hold_data))
      fail($sformatf("offered word %08h withdrawn or changed to %0b/%08h before it was taken", out_hold_data, cfg_out_valid, cfg_out_data));
    out_hold_valid = cfg_out_valid && !cfg_out_ready && fabric_rst_n;
    out_hold_data = cfg_out_data;

    if (out_taken && fabric_rst_n) take_response(cfg_out_data);
    if (in_taken && fabric_rst_n && request_queue.size() > 0) take_request_word();

    // Once the block stops taking words in a compute reset, a half-sent write is abandoned.
    if (compute_flush && compute_fall_edges >= 4 && !cfg_in_ready) drop_partial_request();

    if (split_wait > 0) begin
      split_wait--;
      cfg_in_valid <= 1'b0;
    end else if (request_queue.size() > 0 && (request_word_index == 1 || request_gap == 0)) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= request_word_index == 1 ? request_queue[0].data : request_queue[0].header;
    end else begin
      cfg_in_valid <= 1'b0;
      if (request_gap > 0) request_gap--;
    end

    case (out_ready_mode)
      0: cfg_out_ready <= 1'b1;
      1: cfg_out_ready <= random_below(8) < 5;
      default: cfg_out_ready <= 1'b0;
    endcase
  end

  // Stimulus helpers

  function automatic request_t make_request(int op, int target, int address, bit [31:0] data, int length);
    request_t request;
    request.id = 0;
    request.op = op;
    request.header = {2'(op), 4'(target), op == OP_READBACK ? 10'(length) : 10'b0, 16'(address)};
    request.data = data;
    request.script = 1'b0;
    request.script_header = '0;
    request.script_data = '0;
    request.script_data_check = 1'b0;
    request.script_words = 0;
    request.expect_base = 0;
    request.split_gap = 0;
    return request;
  endfunction

  task automatic send(inout request_t request);
    request.id = next_request_id++;
    request_queue.push_back(request);
  endtask

  task automatic write_register(int target, int address, bit [31:0] data);
    request_t request = make_request(OP_WRITE, target, address, data, 0);
    send(request);
  endtask

  task automatic send_commit();
    request_t request = make_request(OP_COMMIT, 0, 0, 0, 0);
    send(request);
  endtask

  task automatic send_read(int target, int address, output int id);
    request_t request = make_request(OP_READ, target, address, 0, 0);
    send(request);
    id = request.id;
  endtask

  task automatic send_readback(int address, int words, output int id);
    request_t request = make_request(OP_READBACK, TARGET_TOP, address, 0, words - 1);
    send(request);
    id = request.id;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_request(int id, int limit_cycles);
    int waited = 0;
    while (!request_finished.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("request %0d not answered within %0d cycles", id, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit_cycles);
    int waited = 0;
    while (request_queue.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%0d requests and %0d responses still open after %0d cycles",
            request_queue.size(), expected.size(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic read_wait(int target, int address, output bit [31:0] data);
    int id;
    send_read(target, address, id);
    wait_request(id, 20000);
    data = read_result.exists(id) ? read_result[id] : ERROR_WORD;
  endtask

  task automatic sync();
    bit [31:0] status;
    read_wait(TARGET_TOP, TOP_STATUS, status);
    wait_cycles(16);
  endtask

  // Settings must have landed before samples flow, and the last window's update must be done after.
  task automatic start_samples(int count, int gap_max);
    if (request_queue.size() > 0 || expected.size() > 0 || confirmed_through < next_request_id - 1) sync();
    if (count % 2 != 0) fail($sformatf("odd sample count %0d", count));
    adc_gap_max = gap_max;
    adc_pairs_left = count / 2;
  endtask

  task automatic finish_samples();
    while (adc_pairs_left > 0 || arrival_edges.size() > 0) @(posedge clk);
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic run_samples(int count, int gap_max);
    start_samples(count, gap_max);
    finish_samples();
  endtask

  function automatic int samples_to_window_end();
    return int'((longint'(1) << window_log2_use) - window_position);
  endfunction

  task automatic check_informative(longint at_least);
    $display("DAC words checked %0d, with a dither that identified the state %0d", dac_observations, dac_informative);
    if (dac_informative < at_least)
      fail($sformatf("only %0d DAC words exercised the dither check, %0d wanted", dac_informative, at_least));
  endtask

  // Whole-block set-up with every channel in the loop
  task automatic configure_block(int ramp, int window_log2);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int block_channel = CHANNELS * tile + channel;
        write_register(tile, (channel << 4) | REG_NCO_INCREMENT, 84000 + 53000 * block_channel);
        write_register(tile, (channel << 4) | REG_NCO_OFFSET, (700001 * block_channel) & PHASE_MASK);
        write_register(tile, (channel << 4) | REG_GAIN, 12'((block_channel % 2 ? -1 : 1) * (300 + 41 * block_channel)));
        write_register(tile, (channel << 4) | REG_AMPLITUDE, 150 + 23 * block_channel);
        write_register(tile, (channel << 4) | REG_START_WINDOW, block_channel % 3);
        write_register(tile, (channel << 4) | REG_COMMAND, 16'(1733 * block_channel - 30000));
      end
      write_register(tile, 8'h70, 18 + tile);
      write_register(tile, 8'h71, 6000 + 4000 * tile);
      write_register(tile, 8'h72, ramp);
      write_register(tile, 8'h73, 1);
    end
    write_register(TARGET_TOP, TOP_WINDOW_LOG2, window_log2);
    write_register(TARGET_TOP, TOP_DC_CONTROL, 5'h13);
    send_commit();
    sync();
  endtask

  task automatic set_tones(int level);
    for (int j = 0; j < 4; j++) begin
      tone_phase[j] = 0;
      tone_increment[j] = 84000 + 53000 * (7 * j + 3);
      tone_amplitude[j] = level;
    end
  endtask

  // Both resets at the start of every run
  task automatic start_reset(real length_ns);
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    // Registers start anywhere in a netlist run, so ports are judged only once the resets have acted.
    #(length_ns / 2.0);
    ports_armed = 1'b1;
    #(length_ns / 2.0);
    fabric_rst_n = 1'b1;
    #(3.1 * clk_period_ns);
    rst_n = 1'b1;
    out_ready_mode = 0;
    wait_cycles(60);
  endtask

  function automatic real compute_reset_ns();
    real length = 16.0 * clk_period_ns;
    return length > 4.0 * FABRIC_PERIOD_NS ? length : 4.0 * FABRIC_PERIOD_NS;
  endfunction

  function automatic real fabric_reset_ns();
    real length = 8.0 * clk_period_ns;
    return length > 4.0 * FABRIC_PERIOD_NS ? length : 4.0 * FABRIC_PERIOD_NS;
  endfunction

  // Resets start a little after the edge that the caller waited for, so no edge sees them in its own time step.
  task automatic pulse_compute_reset();
    #0.2;
    rst_n = 1'b0;
    #(compute_reset_ns());
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    #0.2;
    fabric_rst_n = 1'b0;
    #(fabric_reset_ns());
    fabric_rst_n = 1'b1;
  endtask

  // Draws in their own statements, so that every simulator makes them in the same order
  task automatic send_random_read(int index);
    int id;
    int tile = random_below(TILES);
    int channel = random_below(CHANNELS);
    send_read(tile, (channel << 4) | index, id);
  endtask

  task automatic expect_register(int target, int address, bit [31:0] value);
    bit [31:0] data;
    read_wait(target, address, data);
    if (data != value) fail($sformatf("target %0d register %02h reads %08h, %08h expected", target, address, data, value));
  endtask

  // Scenarios written by the reference model

  task automatic load_scenario_files(string folder);
    int file;
    for (int j = 0; j < ADC_DEPTH; j++) adc_file[j] = 17'h10000;
    for (int j = 0; j < EXPECT_DEPTH; j++) expect_file[j] = 33'h1_0000_0000;
    file = $fopen({folder, "/adc.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/adc.hex"}, adc_file);
    end
    file = $fopen({folder, "/expect.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/expect.hex"}, expect_file);
    end
  endtask

  task automatic run_scenario(string name);
    string folder = case_folder != "" ? case_folder : {"tests/cases/", name};
    string line;
    string command;
    int file;
    int fields;
    int line_number = 0;
    int expect_pointer = 0;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    bit [31:0] count;
    bit [31:0] windows;
    bit [31:0] status;
    bit ended = 1'b0;

    file = $fopen({folder, "/script.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/script.txt", folder));
      return;
    end
    load_scenario_files(folder);
    adc_from_file = 1'b1;
    out_ready_mode = 0;

    while (!ended && !$feof(file)) begin
      request_t request;
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      command = "";
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command.len() == 0 || command.getc(0) == 8'h23) continue;
      // Headers and data are hexadecimal, counts decimal
      case (command)
        "write": fields = $sscanf(line, "%s %h %h", command, first, second);
        "read": fields = $sscanf(line, "%s %h %h %h", command, first, second, third);
        "readback": fields = $sscanf(line, "%s %h %h %d", command, first, second, third);
        "adc", "idle": fields = $sscanf(line, "%s %d", command, first);
        default: ;
      endcase
      case (command)
        "write": begin
          request = make_request(OP_WRITE, 0, 0, second, 0);
          request.header = first;
          send(request);
        end
        "commit": send_commit();
        "sync": sync();
        "read": begin
          request = make_request(OP_READ, 0, 0, 0, 0);
          request.header = first;
          request.script = 1'b1;
          request.script_header = second;
          request.script_data = third;
          request.script_data_check = 1'b1;
          send(request);
        end
        "readback": begin
          request = make_request(OP_READBACK, 0, 0, 0, 0);
          request.header = first;
          request.script = 1'b1;
          request.script_header = second;
          request.script_words = int'(third);
          request.expect_base = expect_pointer;
          expect_pointer += int'(third);
          send(request);
        end
        "adc": run_samples(int'(first), 0);
        "idle": wait_cycles(int'(first));
        "end": ended = 1'b1;
        default: fail($sformatf("%s/script.txt line %0d: unknown command '%s'", folder, line_number, command));
      endcase
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s/script.txt has no end line", folder));

    wait_idle(400000);
    read_wait(TARGET_TOP, TOP_WINDOW_COUNT, windows);
    read_wait(TARGET_TOP, TOP_STATUS, status);
    $display("scenario %s: %0d samples driven, %0d windows counted, status %08h", name, samples_total, windows, status);

    if (name == "workload") report_workload(windows, status);
  endtask

  task automatic report_workload(bit [31:0] windows, bit [31:0] status);
    longint samples;
    longint cycles;
    int worst = -1;
    int measured = 0;
    int complete = 0;
    if (windows == 0 || windows > cumulative_samples.size()) begin
      fail($sformatf("WINDOW_COUNT %0d does not match the %0d windows driven", windows, cumulative_samples.size()));
      return;
    end
    if (status[1]) fail("the workload lost ADC pairs");
    samples = cumulative_samples[windows - 1];
    cycles = cumulative_cycles[windows - 1];
    foreach (latency_max[window]) begin
      measured++;
      if (latency_channels[window] == BLOCK_CHANNELS) complete++;
      if (latency_max[window] > worst) worst = latency_max[window];
    end
    $display("update latency measured in %0d windows, %0d of them on all 36 channels", measured, complete);
    $display("FIGURE samples_per_cycle %0.4f", real'(samples) / real'(cycles));
    if (measured == 0) fail("no window gave a clean command change on the DAC bus");
    else $display("FIGURE update_latency_cycles %0d", worst);
    if (worst > COMMAND_LATENCY) fail($sformatf("update latency %0d cycles is over %0d", worst, COMMAND_LATENCY));
    check_informative(10000);
  endtask

  // Runs of the bench's own

  // Lanes, channel order and the dither phase of every lane, with gaps in the ADC stream
  task automatic run_alignment();
    set_tones(1800);
    configure_block(0, 10);
    run_samples(3 * 1024, 3);
    run_samples(samples_to_window_end(), 0);

    write_register(TARGET_ALL, 8'h72, 7);
    for (int tile = 0; tile < TILES; tile++) write_register(tile, 8'h23, 1023 - 97 * tile);
    run_samples(2 * 1024, 1);

    write_register(3, 8'h73, 0);
    send_commit();
    run_samples(samples_to_window_end() + 1024, 2);

    // START_WINDOW and the window length rewritten in mid-window while samples flow
    start_samples(samples_to_window_end() + 5 * 1024, 0);
    wait_mid_window();
    for (int tile = 0; tile < TILES; tile++) begin
      write_register(tile, (tile << 4) | REG_START_WINDOW, 63);
      write_register(tile, (((tile + 2) % CHANNELS) << 4) | REG_START_WINDOW, 40);
    end
    write_register(TARGET_TOP, TOP_WINDOW_LOG2, 11);
    send_commit();
    wait_next_window();
    wait_mid_window();
    for (int tile = 0; tile < TILES; tile++) write_register(tile, (tile << 4) | REG_START_WINDOW, 1);
    write_register(TARGET_ALL, (1 << 4) | REG_START_WINDOW, 50);
    write_register(TARGET_TOP, TOP_WINDOW_LOG2, 10);
    send_commit();
    wait_next_window();
    wait_mid_window();
    write_register(TARGET_ALL, (1 << 4) | REG_START_WINDOW, 0);
    finish_samples();
    $display("%0d channels started or stopped by START_WINDOW writes", start_window_switches);
    if (start_window_switches < 20)
      fail($sformatf("only %0d channels started or stopped by START_WINDOW writes", start_window_switches));
    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int id;
        send_read(tile, (channel << 4) | REG_COMMAND, id);
      end
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 32'(window_count));
    check_informative(20000);
  endtask

  // Writes in mid-window land far from both window ends
  task automatic wait_mid_window();
    longint length = longint'(1) << window_log2_use;
    while (window_position < length / 4 || window_position > length / 2) @(posedge clk);
  endtask

  task automatic wait_next_window();
    longint window = window_index;
    while (window_index == window) @(posedge clk);
  endtask

  // Register reads to every tile while the window records travel and are captured
  task automatic run_reads_during_records();
    int id;
    int in_burst = 0;
    int reads = 0;
    set_tones(2000);
    configure_block(4, 10);
    write_register(TARGET_TOP, TOP_CAPTURE, 1);

    // Rail-to-rail codes with K = 0 drive the DC-removed sample into saturation while the capture stores it
    write_register(TARGET_TOP, TOP_DC_CONTROL, 5'h10);
    rail_codes = 1'b1;
    start_samples(16 * 1024, 0);
    while (adc_pairs_left > 0) begin
      int tile = random_below(TILES);
      int channel = random_below(CHANNELS);
      int choice = random_below(12);
      int address;
      if (window_index >= 3) rail_codes = 1'b0;
      case (choice)
        0: address = (channel << 4) | REG_GAIN;
        1: address = (channel << 4) | REG_AMPLITUDE;
        2: address = (channel << 4) | REG_NCO_INCREMENT;
        3: address = (channel << 4) | REG_START_WINDOW;
        4: address = 8'h74;
        5: address = 8'h71;
        6: address = 8'h70 | random_below(4);
        7: address = (channel << 4) | (7 + random_below(9));
        8: address = 8'h60 | random_below(16);
        default: address = (channel << 4) | REG_NCO_OFFSET;
      endcase
      if (choice == 11) send_read(TARGET_TOP, random_below(3), id);
      else send_read(tile, address, id);
      wait_request(id, 4000);
      reads++;
      if (response_edge.exists(id) && response_edge[id] - last_window_end_arrival < 60) in_burst++;
    end
    finish_samples();
    $display("%0d reads during the capture, %0d answered within 64 samples of a window end", reads, in_burst);
    if (in_burst == 0) fail("no read was answered near a window end");
    expect_register(TARGET_TOP, TOP_CAPTURE, 32'h2);
    send_readback(0, 1016, id);
    wait_request(id, 20000);
    check_informative(5000);

    run_late_command_writes();
    run_last_channel_boundary();
  endtask

  // Reads racing the last channel's update
  // A read of COMMAND of tile 0 is handed over at a planned fabric edge, and the window's last
  // sample arrives offset cycles after the first compute edge behind that fabric edge. Both
  // clocks are fixed, so the read then reaches the tile at the same distance from the update in
  // every trial. Outcome 0 is the command from before the update, 1 the one after, and -1 a
  // window that left the command unchanged.
  localparam int BOUNDARY_FIRST = -18;
  localparam int BOUNDARY_LAST = -5;

  task automatic boundary_read(int channel, int offset, output int outcome);
    int id;
    int old_value;
    int new_value;
    int lead = 4 + int'($ceil((8 - offset) * clk_period_ns / FABRIC_PERIOD_NS));
    realtime read_time;
    real steps;
    longint read_edge;
    bit [31:0] data;

    outcome = -2;
    run_samples(samples_to_window_end() - 2, 0);
    old_value = tile_value[0][channel][REG_COMMAND];

    // A fabric edge that falls on a compute edge would leave the order to the simulator.
    @(posedge fabric_clk);
    forever begin
      read_time = $realtime + lead * FABRIC_PERIOD_NS;
      steps = (read_time - compute_edge_time) / clk_period_ns;
      if (steps - $floor(steps) > 0.05 && steps - $floor(steps) < 0.95) break;
      lead++;
    end
    read_edge = compute_edge_index + longint'($floor(steps)) + 1;
    adc_release_edge = read_edge + offset - 2;
    if (adc_release_edge <= cycle) begin
      fail($sformatf("boundary read at offset %0d planned too late", offset));
      adc_release_edge = 0;
      return;
    end
    adc_gap_max = 0;
    adc_pairs_left = 1;

    repeat (lead - 2) @(posedge fabric_clk);
    #1;
    send_read(0, (channel << 4) | REG_COMMAND, id);
    read_alternative[id] = 32'(old_value);
    wait_request(id, 4000);
    finish_samples();
    adc_release_edge = 0;

    if (!request_time.exists(id) || request_time[id] < read_time - 0.01 || request_time[id] > read_time + 0.01) begin
      fail($sformatf("boundary read %0d was not taken at the planned fabric edge", id));
      return;
    end
    data = read_result.exists(id) ? read_result[id] : ERROR_WORD;
    new_value = tile_value[0][channel][REG_COMMAND];
    if (old_value == new_value) outcome = -1;
    else if (data == 32'(old_value)) outcome = 0;
    else if (data == 32'(new_value)) outcome = 1;
    if (trace) $display("TRACE boundary read of channel %0d at offset %0d: %04h before, %04h after, %04h read",
        channel, offset, old_value, new_value, data);
  endtask

  // The loop writes channel 5 one cycle after channel 4, and the tile sends no record before it
  // has written channel 5. A read at a fixed distance from the window end must therefore find
  // channel 5 still old exactly one offset earlier than channel 4.
  task automatic run_last_channel_boundary();
    int first_old [2];
    int outcome;
    for (int channel = 4; channel < 6; channel++) begin
      bit seen_new = 1'b0;
      first_old[channel - 4] = BOUNDARY_LAST + 1;
      for (int offset = BOUNDARY_FIRST; offset <= BOUNDARY_LAST; offset++) begin
        outcome = -1;
        for (int attempt = 0; attempt < 4 && outcome == -1; attempt++) boundary_read(channel, offset, outcome);
        if (outcome < 0) begin
          fail($sformatf("boundary read of channel %0d at offset %0d gave no answer to judge", channel, offset));
          continue;
        end
        if (outcome == 1) begin
          seen_new = 1'b1;
          if (first_old[channel - 4] <= BOUNDARY_LAST)
            fail($sformatf("channel %0d reads the updated command at offset %0d after the old one at %0d",
                channel, offset, first_old[channel - 4]));
        end else if (first_old[channel - 4] > BOUNDARY_LAST) begin
          first_old[channel - 4] = offset;
        end
      end
      if (!seen_new || first_old[channel - 4] > BOUNDARY_LAST)
        fail($sformatf("boundary reads of channel %0d never switch between offsets %0d and %0d",
            channel, BOUNDARY_FIRST, BOUNDARY_LAST));
    end
    $display("boundary reads: the old command from offset %0d on channel 4 and %0d on channel 5",
        first_old[0], first_old[1]);
    if (first_old[1] != first_old[0] - 1)
      fail("the read that meets the update of channel 5 does not see the old command");
  endtask

  // Write COMMAND of channel 3 once the window's update is done and before its records leave.
  // The write is pushed LATE_WRITE_CYCLES after the window's last sample arrived, which is past
  // the phase loop of every tile, so the record must keep the loop's result. The channel's gain
  // is 0 there, so the update holds the command and a write that the DAC shows is never undone.
  localparam int LATE_WRITE_CYCLES = 26;

  task automatic late_command_write(int target, int value);
    start_samples(samples_to_window_end(), 0);
    while (adc_pairs_left > 0 || arrival_edges.size() > 0) @(posedge clk);
    while (cycle < last_window_end_arrival + LATE_WRITE_CYCLES) @(posedge clk);
    write_register(target, (3 << 4) | REG_COMMAND, 16'(value));
    wait_cycles(SETTLE_CYCLES);
    for (int tile = 0; tile < TILES; tile++)
      if (target == TARGET_ALL || target == tile) expect_register(tile, (3 << 4) | REG_COMMAND, {16'b0, 16'(value)});
  endtask

  task automatic run_late_command_writes();
    int id;
    for (int tile = 0; tile < TILES; tile++) begin
      write_register(tile, (3 << 4) | REG_GAIN, 0);
      write_register(tile, (3 << 4) | REG_COMMAND, 16'(1500 - 700 * tile));
    end
    run_samples(samples_to_window_end(), 0);
    write_register(TARGET_TOP, TOP_CAPTURE, 1);
    run_samples(1024, 0);

    late_command_write(0, -1900);
    late_command_write(TARGET_ALL, 2300);
    late_command_write(0, 700);

    run_samples(samples_to_window_end() + 12 * 1024, 0);
    expect_register(TARGET_TOP, TOP_CAPTURE, 32'h2);
    send_readback(RECORD_BASE, 36 * RECORD_WINDOWS, id);
    wait_request(id, 20000);
  endtask

  // cfg_out_ready held low through reads of present and absent registers and a capture readback
  task automatic run_backpressure();
    int id;
    set_tones(1500);
    configure_block(0, 10);
    write_register(TARGET_TOP, TOP_CAPTURE, 1);
    run_samples(16 * 1024, 0);

    out_ready_mode = 2;
    saw_ready_low = 1'b0;
    for (int target = 0; target < 16; target++) send_read(target, 8'h74, id);
    send_read(TARGET_TOP, TOP_ID, id);
    send_read(TARGET_TOP, 7, id);
    send_read(TARGET_TOP, 16'h0100, id);
    send_read(2, 8'h07, id);
    send_read(2, 8'h60, id);
    send_read(4, 8'h75, id);
    send_read(5, 16'h0080, id);
    send_read(1, 16'h8012, id);
    send_readback(0, 1016, id);
    send_read(0, 8'h52, id);
    send_readback(1000, 100, id);
    send_read(TARGET_TOP, TOP_CAPTURE, id);
    wait_cycles(3000);
    if (!saw_ready_low) fail("cfg_in_ready never fell while responses were held back");
    if (!cfg_out_valid) fail("no response offered while cfg_out_ready was low");

    out_ready_mode = 1;
    wait_idle(40000);

    // Stall in mid-readback
    send_readback(300, 500, id);
    wait_cycles(400);
    out_ready_mode = 2;
    wait_cycles(1500);
    out_ready_mode = 0;
    wait_request(id, 20000);
    check_informative(1000);
  endtask

  // Compute reset in mid-readback, over an offered word and in live traffic
  task automatic run_reset_compute();
    int id;
    bit [31:0] data;
    set_tones(1500);
    configure_block(3, 10);
    run_samples(2 * 1024, 0);

    // Mid-readback, cfg_out_ready toggling
    out_ready_mode = 1;
    send_readback(0, 1016, id);
    wait_cycles(300 + random_below(200));
    pulse_compute_reset();
    send_read(TARGET_TOP, TOP_ID, id);
    wait_request(id, 4000);
    wait_idle(4000);
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 0);

    // An offered header held over the reset
    out_ready_mode = 2;
    send_read(3, 8'h74, id);
    while (!cfg_out_valid) @(posedge clk);
    wait_cycles(5 + random_below(10));
    pulse_compute_reset();
    wait_cycles(40);
    if (!cfg_out_valid) fail("offered word dropped by a compute reset");
    send_read(TARGET_TOP, TOP_ID, id);
    wait_cycles(40);
    out_ready_mode = 0;
    wait_request(id, 4000);

    // Live traffic with samples, loop and reads running
    configure_block(3, 10);
    out_ready_mode = 1;
    request_gap_max = 3;
    start_samples(4 * 1024, 0);
    for (int j = 0; j < 40; j++) send_random_read(REG_GAIN);
    wait_cycles(1500 + random_below(1000));
    fork
      pulse_compute_reset();
    join_none
    // A request offered for the first cycle after the reset
    send_read(TARGET_TOP, TOP_ID, id);
    wait_idle(20000);
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 0);
    expect_register(4, 8'h71, 32767);
    expect_register(1, 8'h32, 0);
    request_gap_max = 0;
    check_first_window();

    // Full pipelines and records on the response chain
    for (int round = 0; round < 4; round++) reset_in_traffic(1'b0, round % 2 == 1);

    // Stale requests at every queue pointer
    // The reads fill the response path, so the writes behind them are still queued at the reset.
    // Stepping the leading reads moves the queue pointers through all 16 values, and by then every
    // word of the queue memory holds a read or a write.
    for (int step = 0; step < 16; step++) begin
      int tile = step % TILES;
      int channel = (5 * step) % CHANNELS;
      for (int j = 0; j < step; j++) send_read(TARGET_TOP, TOP_ID, id);
      wait_idle(4000);
      out_ready_mode = 2;
      for (int j = 0; j < 6; j++) send_read(tile, (channel << 4) | REG_GAIN, id);
      write_register(tile, (channel << 4) | REG_COMMAND, 32'(4000 + 97 * step));
      write_register(tile, (channel << 4) | REG_GAIN, 32'(1000 + step));
      write_register(tile, 8'h71, 32'(5000 + step));
      wait_cycles(200);
      if (request_queue.size() > 0) fail($sformatf("%0d requests not taken before the reset", request_queue.size()));
      pulse_compute_reset();
      out_ready_mode = 0;

      // Only the held word may come out before the next request
      wait_cycles(300);
      expect_register(tile, (channel << 4) | REG_COMMAND, 0);
      expect_register(tile, (channel << 4) | REG_GAIN, 0);
      expect_register(tile, 8'h71, 32767);
    end

    // The block works normally afterwards
    configure_block(0, 10);
    run_samples(3 * 1024, 0);
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 3);
    check_informative(2000);
  endtask

  // Compute reset, with the fabric reset if both is set, at a random point of a window while
  // samples stream, or while the window's records and a read answer are on the response chain
  task automatic reset_in_traffic(bit both, bit at_records);
    int id;
    configure_block(3, 10);
    out_ready_mode = 1;
    start_samples(3 * 1024, 0);
    if (at_records) begin
      longint window_seen = window_count;
      while (window_count == window_seen) @(posedge clk);
      while (cycle < last_window_end_arrival + 12) @(posedge clk);
      send_random_read(REG_COMMAND);
      while (cycle < last_window_end_arrival + 20 + random_below(30)) @(posedge clk);
    end else begin
      wait_cycles(100 + random_below(800));
    end
    fork
      pulse_compute_reset();
      if (both) pulse_fabric_reset();
    join_none
    send_read(TARGET_TOP, TOP_ID, id);
    wait_idle(20000);
    out_ready_mode = 0;
    check_first_window();
  endtask

  // The first window after a compute reset, at reset settings with the converted samples at 0,
  // must dump sums of 0 in every channel
  task automatic check_first_window();
    int id;
    if (window_count != 0 || window_position != 0) fail("first window check after other windows");
    quiet_codes = 1'b1;
    run_samples(1024, 0);
    quiet_codes = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) send_read(tile, (channel << 4) | REG_ERROR, id);
    wait_idle(20000);
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 1);
  endtask

  // Fabric reset alone, with the compute side running on untouched
  task automatic run_reset_fabric();
    int id;
    bit [31:0] data;
    set_tones(1500);
    configure_block(2, 10);
    run_samples(1024, 0);

    // Samples keep flowing through every case below
    start_samples(20 * 1024, 0);

    // Mid-traffic reads and shadow writes, one write a register so that a cut leaves two possible values
    out_ready_mode = 1;
    for (int j = 0; j < BLOCK_CHANNELS; j++) begin
      if (random_below(2) == 0) write_register(j / CHANNELS, ((j % CHANNELS) << 4) | REG_NCO_OFFSET, 32'(random_below(1 << 24)));
      else send_random_read(REG_NCO_OFFSET);
    end
    wait_cycles(200 + random_below(300));
    pulse_fabric_reset();
    send_read(TARGET_TOP, TOP_ID, id);
    wait_idle(20000);
    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) send_read(tile, (channel << 4) | REG_NCO_OFFSET, id);
    wait_idle(20000);

    // Offered word dropped at once
    out_ready_mode = 2;
    send_read(2, 8'h74, id);
    while (!cfg_out_valid) @(posedge clk);
    wait_cycles(10);
    pulse_fabric_reset();
    out_ready_mode = 0;
    send_read(TARGET_TOP, TOP_ID, id);
    wait_idle(4000);

    // Mid-readback abort, then a full readback
    out_ready_mode = 1;
    send_readback(0, 1016, id);
    wait_cycles(500 + random_below(500));
    pulse_fabric_reset();
    send_read(TARGET_TOP, TOP_ID, id);
    wait_idle(8000);
    send_readback(0, 1016, id);
    wait_idle(20000);
    out_ready_mode = 0;

    // Reset between the header and the data word of a write
    for (int gap = 1; gap <= 4; gap++) begin
      request_t request = make_request(OP_WRITE, 5, (gap << 4) | REG_NCO_INCREMENT, 32'h00AB_CD00 + gap, 0);
      request.split_gap = 8;
      send(request);
      while (request_word_index == 0) @(posedge fabric_clk);
      repeat (gap) @(posedge fabric_clk);
      pulse_fabric_reset();
      send_read(5, (gap << 4) | REG_NCO_INCREMENT, id);
      wait_idle(4000);
    end

    finish_samples();
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 32'(window_count));
    check_informative(5000);
  endtask

  // Both resets, together and overlapping, stepped through one request's crossing
  task automatic run_reset_both();
    int id;
    set_tones(1500);
    configure_block(0, 10);
    run_samples(1024, 0);

    // Step the reset start through every compute cycle of a read's crossing
    for (int step = 0; step < 40; step++) begin
      out_ready_mode = step % 3 == 2 ? 1 : 0;
      send_read(step % TILES, 8'h74, id);
      while (request_queue.size() > 0) @(posedge clk);
      wait_cycles(step);
      fork
        pulse_compute_reset();
        pulse_fabric_reset();
      join
      send_read(TARGET_TOP, TOP_ID, id);
      wait_idle(4000);
    end

    // The same with a write, whose effect the compute reset must clear
    for (int step = 0; step < 24; step += 2) begin
      write_register(1, 8'h02, 32'h0000_0123);
      while (request_queue.size() > 0) @(posedge clk);
      wait_cycles(step);
      fork
        pulse_compute_reset();
        pulse_fabric_reset();
      join
      expect_register(1, 8'h02, 0);
    end

    // Overlapping resets at random points in live traffic
    for (int round = 0; round < 12; round++) begin
      int order = random_below(3);
      out_ready_mode = random_below(2);
      for (int j = 0; j < 6; j++) send_read(random_below(16), 8'h74, id);
      wait_cycles(random_below(80));
      case (order)
        0: fork
             pulse_compute_reset();
             pulse_fabric_reset();
           join
        1: begin
             rst_n = 1'b0;
             #(random_below(int'(compute_reset_ns())));
             pulse_fabric_reset();
             #(compute_reset_ns());
             rst_n = 1'b1;
           end
        default: begin
             fabric_rst_n = 1'b0;
             #(random_below(60));
             pulse_compute_reset();
             #(fabric_reset_ns());
             fabric_rst_n = 1'b1;
           end
      endcase
      send_read(TARGET_TOP, TOP_ID, id);
      wait_idle(8000);
    end
    out_ready_mode = 0;

    for (int round = 0; round < 2; round++) reset_in_traffic(1'b1, round == 1);

    configure_block(0, 10);
    run_samples(2 * 1024, 0);
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 32'(window_count));
    check_informative(1000);
  endtask

  // Random requests against the register model, with sample bursts between them
  task automatic random_request();
    int target;
    int address;
    int choice = random_below(100);
    int id;
    bit [31:0] data = 32'(next_random(random_state));
    case (random_below(10))
      0: target = TARGET_TOP;
      1: target = TARGET_ALL;
      2: target = 6 + random_below(10);
      default: target = random_below(TILES);
    endcase
    if (target == TARGET_TOP) address = random_below(4) == 0 ? random_below(1 << 16) : random_below(8);
    else begin
      case (random_below(8))
        0: address = random_below(1 << 16);
        1: address = 8'h70 | random_below(16);
        default: begin
          address = random_below(8) << 4;
          address |= random_below(8);
        end
      endcase
    end
    // Fields whose writes clamp get values inside the field, where the rule is plain
    if (target != TARGET_TOP && (address == 8'h70)) data = random_below(64);
    if (target != TARGET_TOP && (address == 8'h71)) data = random_below(1 << 15);
    if (target == TARGET_TOP && address == TOP_WINDOW_LOG2) data = random_below(32);

    if (choice < 45) begin
      if (target == TARGET_TOP && address == TOP_CAPTURE && random_below(3) != 0) return;
      write_register(target, address, data);
    end else if (choice < 90) begin
      send_read(target, address, id);
    end else if (choice < 95) begin
      request_t request = make_request(OP_COMMIT, 0, 0, 0, 0);
      request.header[29:0] = 30'(next_random(random_state));
      send(request);
    end else begin
      int start = random_below(1100);
      int words = 1 + random_below(64);
      if (random_below(2) == 0) start = random_below(1024 - words);
      send_readback(start, words, id);
    end
  endtask

  // Commands on and next to both range edges, with the gain at 0 so that t equals COMMAND
  task automatic run_range_boundaries();
    int ranges [TILES] = '{2048, 2049, 5000, 5001, 32766, 20001};
    for (int tile = 0; tile < TILES; tile++) write_register(tile, 8'h73, 0);
    send_commit();
    run_samples(samples_to_window_end(), 0);

    for (int tile = 0; tile < TILES; tile++) begin
      int range = ranges[tile];
      int commands [CHANNELS] = '{range, range + 1, -range, -range - 1, 32767, -range - 2};
      write_register(tile, 8'h71, range);
      write_register(tile, 8'h73, 1);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        write_register(tile, (channel << 4) | REG_GAIN, 0);
        write_register(tile, (channel << 4) | REG_START_WINDOW, 0);
        write_register(tile, (channel << 4) | REG_COMMAND, 16'(commands[channel]));
      end
    end
    send_commit();
    run_samples(samples_to_window_end() + 2 * 1024, 0);
    for (int tile = 0; tile < TILES; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int id;
        send_read(tile, (channel << 4) | REG_COMMAND, id);
      end
    wait_idle(20000);
  endtask

  task automatic run_random();
    int extra;
    set_tones(1500);
    scan_in = 5'(random_below(32));
    configure_block(2, 10);
    run_samples(1024, 0);
    for (int round = 0; round < 24; round++) begin
      out_ready_mode = random_below(3) == 0 ? 1 : 0;
      request_gap_max = random_below(3);
      for (int j = 0; j < 40; j++) random_request();
      wait_idle(40000);
      if (top_value[TOP_WINDOW_LOG2] != 10) write_register(TARGET_TOP, TOP_WINDOW_LOG2, 10);
      if (round % 6 == 5) adc_inject_lost = 1'b1;
      extra = 1024 * random_below(2);
      run_samples(samples_to_window_end() + extra, random_below(2));
      scan_in = 5'(random_below(32));
    end
    out_ready_mode = 0;
    request_gap_max = 0;
    $display("%0d channels started or stopped by START_WINDOW writes", start_window_switches);
    run_range_boundaries();
    expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 32'(window_count));
    check_informative(1000);
  endtask

  // Main

  initial begin : main
    longint unsigned seed;
    init_tables();
    model_reset();
    for (int j = 0; j < 4; j++) begin
      tone_phase[j] = 0;
      tone_increment[j] = 0;
      tone_amplitude[j] = 0;
    end
    for (int j = 0; j < BUFFER_WORDS; j++) buffer_word[j] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "";
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    for (int j = 0; j < test_name.len(); j++) random_state = random_state * 31 + longint'(test_name.getc(j));
    if (random_state == 0) random_state = 1;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    compute_reset_begin();
    start_reset(200.0);

    case (test_name)
      "workload", "saturation", "range_edges", "shadow_change", "registers": run_scenario(test_name);
      "alignment": run_alignment();
      "reads_during_records": run_reads_during_records();
      "backpressure": run_backpressure();
      "reset_compute": run_reset_compute();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(40000);
    wait_cycles(100);
    if (compute_resets > 1 || fabric_resets > 0)
      $display("resets: %0d compute, %0d fabric, %0d offered words held over a compute reset",
          compute_resets - 1, fabric_resets, held_words);
    finish_bench();
  end

endmodule

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -60,7 +60,57 @@
 release on. Every word must be 0, and all lanes hold channel 0 with
 ``dac_frame`` high until the frame marker reaches them. The channels must
 then cycle, at the latest 40 cycles after the release. On the RTL the
-lanes hold channel 0 for 19 cycles.
+lanes hold channel 0 for 19 cycles. A hold in effect at the reset, and
+power-up, add checks inside the reset, as the next section gives.
+
+The DAC safe word
+-----------------
+
+The bench follows ``DAC_SAFE`` as the frames see it. A frame starts in a
+cycle with ``dac_frame`` high and takes its hold and word from ``DAC_SAFE``
+after edge u - 2. A write whose data word was taken at the fabric edge just
+before clk edge c lands at edge c + 3 at the earliest. With nothing ahead of
+it in the bridge it lands by c + 4, and otherwise we only know that it has
+landed once the answer to a later request comes back. Each frame start
+therefore allows a range of counts of landed writes, and so a short list of
+outcomes: live, or held at one word. Every cycle of the frame must fit one
+outcome on all six lanes, so a frame is wholly held at one word or wholly
+live, and the outcome found narrows the counts for the frames after it.
+
+In a live frame the words go through the DAC check above. In a held frame
+the channel states still take their updates, writes and ramp steps, since
+the tiles keep running, but no word filters them. The first live frame after
+a hold is then checked against every state the hold may have led to, so
+the commands must be the ones the loop reached meanwhile. Command changes
+first seen after a hold do not count towards ``update_latency_cycles``.
+
+Over a compute reset with a hold in effect, every lane must carry the held
+word from the fall of ``rst_n`` until the first frame that starts at edge
+a + 11 or later, where a is the first clk edge after the fall. From that
+frame until the release every lane must show 0 on channel 0 with
+``dac_frame`` high, so each of those cycles is a frame. From the release on
+the bus is judged as in release 1.0. On the RTL the lanes show channel 0
+with ``dac_frame`` high from a + 10 on, so the hold ends at exactly a + 11,
+and a bench that ends it at a + 10 or a + 12 fails. Where the last frame
+before the reset was live, nothing is checked inside the reset, as in
+release 1.0. Where the bench cannot tell the held state (after power-up, or
+with a ``DAC_SAFE`` write still open at the fall) it leaves the words
+unchecked until the frame at a + 11 or later and checks the 0 words from
+there. Power-up counts as a compute reset that falls before edge 0, so a is
+edge 0.
+
+The directed cases measure the distance from the write's data word to the
+first frame that shows it, in clk edges after the fabric edge. A write that
+lands at edge w = c + 3 shows in the first frame from w + 2 on, so at most
+c + 10, which is 11 edges after the fabric edge, and a write that lands at
+c + 4 shows by c + 11, 12 edges after it. A case fails above 11, or above
+12 where the frame is the one that only the later landing gives. For the
+first write after a reset the bench fails above 63 + 12 cycles from the
+later of the data word and the flush end (r + 3 after a compute reset,
+f + 1 after a fabric reset alone), because it cannot see whether either
+synchronizer took its extra cycle there. On the RTL the measured maxima are
+11 cycles in ``alignment``, 58 after a compute reset and 60 after a fabric
+reset.
 
 Responses must come in request order with the header and data that the
 register model predicts, and the scenario's own expected words must match as
@@ -107,13 +157,24 @@
    * - ``+test=registers``
      - the model's scenario writing and reading every register, clamps and
        errored reads, then turning DC removal off and on again with no
-       sample in between, which must restart the accumulator from 0
+       sample in between, which must restart the accumulator from 0.
+       ``DAC_SAFE`` reads 0 after reset, keeps bits 16 to 0 of a write, and
+       top addresses 0x8, 0xF, 0x107, 0x8007 and 0xFFFF stay absent while a
+       hold is in effect. A broadcast write to address 0x7 goes to the tiles
+       and leaves ``DAC_SAFE`` as it is
    * - ``+test=alignment``
      - lane alignment and the dither phase of every lane, with random gaps in
        the ADC stream, a ramp step change and one tile stopped. Then, while
        samples flow, ``START_WINDOW`` stops and starts channels of the
        running tiles in mid-window (24 switches), and ``WINDOW_LOG2`` goes to
-       11 and back through two commits. Every ``COMMAND`` is read at the end
+       11 and back through two commits. Then, still with samples flowing,
+       ``DAC_SAFE`` writes with nothing ahead of them turn the hold on,
+       change the word and turn it off until each of the three has landed in
+       every cycle of the frame, and each must show in exactly the frame
+       that its landing edge gives. Eight pairs of writes queued behind a
+       tile read land within one frame, so the first word is often never
+       shown. A last hold spans two window updates. Prints the measured
+       bound and the frames held. Every ``COMMAND`` is read at the end
    * - ``+test=reads_during_records``
      - reads to every tile and the top while window records are captured,
        then a readback of all samples and records; the first windows use
@@ -124,7 +185,13 @@
    * - ``+test=backpressure``
      - ``cfg_out_ready`` held low through reads of present and absent
        targets and registers, a broadcast read, a full readback and a refused
-       one; ``cfg_in_ready`` must fall, and nothing may be lost or repeated
+       one; ``cfg_in_ready`` must fall, and nothing may be lost or repeated.
+       At the end a ``DAC_SAFE`` write waits behind a 200-word readback that
+       ``cfg_out_ready`` holds back for 700 cycles. No frame may be held
+       before ``cfg_out_ready`` returns, the first held frame must start by 7
+       cycles after the answer to a read sent behind the write, and reads of
+       ``DAC_SAFE`` ahead of and behind the write return 0 and the written
+       value
    * - ``+test=reset_compute``
      - ``rst_n`` alone at its minimum length in mid-readback, with an offered
        word held over it, and in live traffic; ``cfg_in_ready`` low from 3
@@ -133,11 +200,24 @@
        in live traffic, two at random points of a window and two while the
        window's records and a read answer are on the response chain, each
        followed by the first-window check. Then 16 more resets with reads
-       and writes still queued, one at each queue pointer value (see below)
+       and writes still queued, one at each queue pointer value (see below).
+       Last, seven resets at the minimum length during a hold, at each of
+       the six phases of the frame: the held word must stay on every lane
+       until the first frame from a + 11 on, then 0 on channel 0 until the
+       release, and the hold must end before the release. Six of them are
+       followed by a ``DAC_SAFE`` write as the first request, which must
+       show within 63 + 12 cycles of the later of its data word and the
+       flush end, and by a read of it. After the seventh ``DAC_SAFE`` must
+       read 0
    * - ``+test=reset_fabric``
      - ``fabric_rst_n`` alone at its minimum length in live traffic, over an
        offered word, in mid-readback and between the two words of a write,
-       while samples keep flowing; windows and DAC words must not notice
+       while samples keep flowing; windows and DAC words must not notice.
+       Then a fabric reset during a hold, over which every frame must stay
+       held and ``DAC_SAFE`` must read back unchanged, and a second one
+       followed by a new safe word as the first request, which must show
+       within 63 + 12 cycles of the later of its data word and f + 1 with
+       no live frame in between
    * - ``+test=reset_both +seed=1``
      - both resets together, stepped through every cycle of a request's
        crossing, overlapping at random points, and twice more in live
@@ -147,7 +227,8 @@
        registers, checked against the register model, with ADC bursts and a
        lost pair between batches, then commands on and next to both range
        edges with the gain at 0. ``START_WINDOW`` writes reach running tiles
-       too (24 channels started or stopped)
+       too (24 channels started or stopped), and random writes to top
+       address 0x7 turn the hold on and off
 
 Every run starts with both resets asserted and releases them in turn. The
 compute reset is applied for 16 ``clk`` cycles (or 4 fabric cycles where that
@@ -180,6 +261,30 @@
 * ``DC_CONTROL`` with bit 4 clear holds the accumulator at 0 from the write
   on, also while no sample arrives. Enabling the removal again therefore
   starts from 0.
+* The interface document gives channel 0 with ``dac_frame`` high in every
+  cycle while the reset's words fill the gather. The bench expects it from
+  the first frame at a + 11 or later until the release, and after the
+  release until the frame marker reaches the lanes, with each such cycle a
+  frame of its own.
+* With no hold in effect at a compute reset the bus is left unchecked
+  inside the reset, because release 1.0 says nothing about the words there.
+* After power-up the bench takes a as edge 0, since ``rst_n`` is low from
+  time 0, and checks the bus only once the ports are armed halfway through
+  the first reset.
+* A compute reset that falls while a ``DAC_SAFE`` write may still land on
+  edge a or earlier leaves the held word open. The bench then checks only
+  the 0 words from the frame at a + 11 on. No run places a reset there.
+* A fabric reset while a ``DAC_SAFE`` write is still open fails the run,
+  because the write may or may not be carried out and the bench does not
+  follow both outcomes. No run exercises this case, so a write lost or kept
+  by a fabric reset is not checked at all. The directed cases read
+  ``DAC_SAFE`` back before every fabric reset.
+* The flush end after a fabric reset alone is not checked on its own. On
+  the RTL the first write after it shows 77 cycles after f + 1, whether its
+  data word is taken 17 or 66 cycles after f + 1, which is about 5 cycles
+  later than a flush ending at f + 1 or f + 2 and a 63-cycle wait allow.
+  The bound from the later of the data word and the flush end still holds,
+  because the data word is taken 17 cycles after f + 1 at the earliest.
 
 Stale requests over a compute reset
 -----------------------------------
diff -ruN a/tb/cbc_tb.sv b/tb/cbc_tb.sv
--- a/tb/cbc_tb.sv
+++ b/tb/cbc_tb.sv
@@ -5,7 +5,7 @@
   localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
   localparam int ADC_DEPTH = 1 << 19;
   localparam int EXPECT_DEPTH = 1 << 16;
-  localparam int MAX_STATES = 48;
+  localparam int MAX_STATES = 128;
   localparam int MAX_OPS = 96;
   localparam int COMMAND_LATENCY = 41;
   localparam int START_TOLERANCE = 48;
@@ -23,6 +23,21 @@
   localparam int STARTS = 1;
   localparam int UPDATES = 2;
 
+  // How observe_channel treats a word
+  localparam int WORD_CHECK = 0;
+  localparam int WORD_PROBE = 1;
+  localparam int WORD_HIDDEN = 2;
+
+  // DAC safe word
+  localparam int MAX_SAFE_OPS = 32;
+  localparam int LIVE = -1;
+  localparam int UNKNOWN = -2;
+  localparam int RESET_HOLD_EDGES = 11;
+  localparam int FLUSH_END_EDGES = 3;
+  localparam int FLUSH_WAIT = 63;
+  localparam int SAFE_BOUND = 11;
+  localparam int SAFE_BOUND_SLOW = 12;
+
   // Response expectations
   localparam int EXPECT_READ = 0;
   localparam int EXPECT_READBACK = 1;
@@ -69,6 +84,7 @@
     int script_words;
     int expect_base;
     int split_gap;
+    bit timed;
   } request_t;
 
   typedef struct {
@@ -101,6 +117,14 @@
     int old_value;
   } write_record_t;
 
+  // A DAC_SAFE write lands on an edge from earliest to latest
+  typedef struct {
+    int value;
+    longint earliest;
+    longint latest;
+    int request;
+  } safe_op_t;
+
   // Ports
   logic clk = 1'b0;
   logic fabric_clk = 1'b0;
@@ -266,6 +290,38 @@
   int dac_start_wait = -1;
   int start_window_switches = 0;
 
+  // DAC_SAFE as the frames decide it. A frame from edge u follows the register after edge u - 2,
+  // and the writes whose landing is still open leave several counts of landed writes possible.
+  safe_op_t safe_ops [MAX_SAFE_OPS];
+  int safe_count = 0;
+  int safe_base = 0;
+  bit safe_possible [MAX_SAFE_OPS + 1];
+  bit taking_timed = 1'b0;
+  longint safe_data_edge [int];
+
+  // The frame on the bus and what it may still be: LIVE or a held word
+  bit frame_open = 1'b0;
+  longint frame_edge = -1;
+  bit frame_candidate [MAX_SAFE_OPS + 1];
+  int frame_options [$];
+  bit frame_failed = 1'b0;
+  longint held_frames = 0;
+  longint live_frames = 0;
+  int watch_target = LIVE;
+  bit watch_armed = 1'b0;
+  longint watch_edge = -1;
+
+  // Over a compute reset the lanes keep the held word until the first frame from edge a + 11 on,
+  // then show the reset's word 0. Power-up counts as a reset that falls before edge 0.
+  int reset_hold = UNKNOWN;
+  bit reset_hold_active = 1'b1;
+  bit reset_zero_active = 1'b0;
+  longint reset_release_edge = -1;
+  longint reset_fall_edge = 0;
+  longint reset_hold_end = -1;
+  int reset_hold_errors = 0;
+  int reset_zero_errors = 0;
+
   function automatic int tile_signed(int tile, int channel, int index, int bits);
     return int'(sign_extend(longint'(tile_value[tile][channel][index]), bits));
   endfunction
@@ -555,7 +611,9 @@
     if (high < low) high = low;
   endfunction
 
-  task automatic observe_channel(int channel, longint shown, int word_phase, int word);
+  // WORD_PROBE only tells through fits whether some state gives the word. WORD_HIDDEN is for a
+  // held frame, where the tile still forms its word and ramps but the bus does not show it.
+  task automatic observe_channel(int channel, longint shown, int word_phase, int word, int mode, output bit fits);
     dac_state_t survivors [$];
     dac_state_t candidates [$];
     dac_state_t state;
@@ -587,8 +645,11 @@
           end
     end
 
-    dac_observations++;
-    if (survivors.size() == 0) begin
+    fits = survivors.size() > 0;
+    if (mode == WORD_PROBE) return;
+    if (mode == WORD_HIDDEN) begin
+      survivors = candidates;
+    end else if (survivors.size() == 0) begin
       string list = "";
       foreach (candidates[j])
         if (j < 4) list = {list, $sformatf(" %0d (command %0d, amplitude %0d)",
@@ -600,6 +661,7 @@
     end else if (survivors.size() == 1 && survivors[0].amplitude != 0 && sine(word_phase) != 0) begin
       dac_informative++;
     end
+    if (mode == WORD_CHECK) dac_observations++;
 
     // Ramp after the word
     foreach (survivors[i]) begin
@@ -633,7 +695,7 @@
       for (int i = 0; i < state_count[channel]; i++) if (dac_states[channel][i].updates <= j) all_after = 1'b0;
       if (all_after && !dac_ops[channel][UPDATES][j].seen) begin
         dac_ops[channel][UPDATES][j].seen = 1'b1;
-        dac_ops[channel][UPDATES][j].clean = none_before[j];
+        dac_ops[channel][UPDATES][j].clean = none_before[j] && mode == WORD_CHECK;
         dac_ops[channel][UPDATES][j].seen_edge = shown;
       end
     end
@@ -696,14 +758,190 @@
       dac_start_wait = -1;
     end
     last_dac_channel = channel;
+
+    if (reset_hold_active) begin
+      reset_cycle(shown);
+      if (reset_hold_active) return;
+    end
+    reset_zero_active = 1'b0;
     if (channel >= CHANNELS) return;
 
+    if (dac_frame || !frame_open) start_frame(shown);
     sample = count_ring[(shown - 19) & 63];
+    frame_cycle(shown, channel, sample);
+  endtask
+
+  // DAC safe word on the bus
+
+  function automatic int safe_decision(int count);
+    int value = count == 0 ? safe_base : safe_ops[count - 1].value;
+    return value[16] ? (value & 'hFFFF) : LIVE;
+  endfunction
+
+  function automatic int safe_least();
+    for (int count = 0; count <= safe_count; count++) if (safe_possible[count]) return count;
+    return safe_count;
+  endfunction
+
+  task automatic safe_reset();
+    safe_count = 0;
+    safe_base = 0;
+    for (int count = 0; count <= MAX_SAFE_OPS; count++) safe_possible[count] = count == 0;
+    frame_open = 1'b0;
+  endtask
+
+  task automatic push_safe_op(int request, int value);
+    safe_op_t op;
+    if (safe_count == MAX_SAFE_OPS) begin
+      fail($sformatf("DAC_SAFE model has %0d writes pending", MAX_SAFE_OPS));
+      return;
+    end
+    // Taken at the fabric edge before clk edge number cycle, so the compute side sees it after
+    // edge cycle + 2 at the earliest and the write lands one edge later, or one more when the
+    // synchronizer's first stage misses the pointer. Other writes wait for a response.
+    op.value = value;
+    op.earliest = cycle + 3;
+    op.latest = taking_timed ? cycle + 4 : NEVER;
+    op.request = request;
+    safe_data_edge[request] = cycle;
+    safe_ops[safe_count] = op;
+    safe_count++;
+    safe_possible[safe_count] = 1'b0;
+  endtask
+
+  function automatic bit has_option(int decision);
+    foreach (frame_options[j]) if (frame_options[j] == decision) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The frame from edge u follows DAC_SAFE as it stands after edge u - 2
+  task automatic start_frame(longint shown);
+    int least = safe_least();
+    int low = least;
+    int high = 0;
+    finish_frame();
+    while (high < safe_count && safe_ops[high].earliest <= shown - 2) high++;
+    for (int j = 0; j < safe_count; j++) if (safe_ops[j].latest <= shown - 2 && j + 1 > low) low = j + 1;
+    if (high < low) high = low;
+    frame_options.delete();
+    for (int count = 0; count <= MAX_SAFE_OPS; count++) begin
+      frame_candidate[count] = count >= low && count <= high;
+      if (frame_candidate[count] && !has_option(safe_decision(count))) frame_options.push_back(safe_decision(count));
+    end
+    frame_open = 1'b1;
+    frame_edge = shown;
+    frame_failed = 1'b0;
+  endtask
+
+  // Each cycle leaves the options that its six words allow: all equal to a held word, or all live
+  task automatic frame_cycle(longint shown, int channel, longint sample);
+    int remaining [$];
+    int mode;
+    bit fits;
+    string list = "";
+    if (frame_options.size() == 1 && frame_options[0] == LIVE) begin
+      for (int lane = 0; lane < TILES; lane++) begin
+        int block_channel = CHANNELS * lane + channel;
+        observe_channel(block_channel, shown, phase_ring[block_channel][sample & 63],
+            int'($signed(dac_word[16 * lane +: 16])), WORD_CHECK, fits);
+      end
+      return;
+    end
+
+    foreach (frame_options[j]) begin
+      bit all = 1'b1;
+      for (int lane = 0; lane < TILES; lane++) begin
+        int block_channel = CHANNELS * lane + channel;
+        if (frame_options[j] == LIVE) begin
+          observe_channel(block_channel, shown, phase_ring[block_channel][sample & 63],
+              int'($signed(dac_word[16 * lane +: 16])), WORD_PROBE, fits);
+          if (!fits) all = 1'b0;
+        end else if (dac_word[16 * lane +: 16] != 16'(frame_options[j])) begin
+          all = 1'b0;
+        end
+      end
+      if (all) remaining.push_back(frame_options[j]);
+    end
+    if (remaining.size() == 0) begin
+      if (!frame_failed) begin
+        foreach (frame_options[j]) list = {list, frame_options[j] == LIVE ? " live" : $sformatf(" held %04h", frame_options[j])};
+        fail($sformatf("DAC frame from edge %0d, channel %0d: words %024h fit none of%s", frame_edge, channel,
+            dac_word, list));
+      end
+      frame_failed = 1'b1;
+    end else begin
+      frame_options = remaining;
+    end
+
+    mode = frame_options.size() == 1 && frame_options[0] == LIVE && !frame_failed ? WORD_CHECK : WORD_HIDDEN;
     for (int lane = 0; lane < TILES; lane++) begin
       int block_channel = CHANNELS * lane + channel;
       observe_channel(block_channel, shown, phase_ring[block_channel][sample & 63],
-          int'($signed(dac_word[16 * lane +: 16])));
+          int'($signed(dac_word[16 * lane +: 16])), mode, fits);
+    end
+  endtask
+
+  // The frame's outcome narrows the counts of landed writes, and writes that every count has taken leave
+  task automatic finish_frame();
+    if (!frame_open) return;
+    frame_open = 1'b0;
+    for (int count = 0; count <= MAX_SAFE_OPS; count++)
+      safe_possible[count] = frame_candidate[count] && (frame_failed || has_option(safe_decision(count)));
+    if (frame_options.size() == 1 && !frame_failed) begin
+      if (frame_options[0] == LIVE) live_frames++;
+      else held_frames++;
+      if (watch_armed && watch_edge < 0 && frame_options[0] == watch_target) watch_edge = frame_edge;
+    end
+    while (safe_count > 0 && !safe_possible[0]) begin
+      safe_base = safe_ops[0].value;
+      for (int j = 1; j < safe_count; j++) safe_ops[j - 1] = safe_ops[j];
+      for (int count = 0; count < MAX_SAFE_OPS; count++) safe_possible[count] = safe_possible[count + 1];
+      safe_possible[MAX_SAFE_OPS] = 1'b0;
+      safe_count--;
+    end
+  endtask
+
+  // The word a compute reset keeps on the bus: the frame's, if no write can still change it
+  function automatic int bus_state_at_reset();
+    int state;
+    if (reset_hold_active) return reset_hold;
+    if (!frame_open || frame_options.size() != 1 || frame_failed) return UNKNOWN;
+    state = frame_options[0];
+    for (int count = safe_least(); count <= safe_count; count++) if (safe_decision(count) != state) return UNKNOWN;
+    return state;
+  endfunction
+
+  // One error a reset for each part, and a count of the cycles that broke it
+  task automatic check_reset_hold(longint shown);
+    bit held = 1'b1;
+    for (int lane = 0; lane < TILES; lane++) if (dac_word[16 * lane +: 16] !== 16'(reset_hold)) held = 1'b0;
+    if (held) return;
+    if (reset_hold_errors == 0)
+      fail($sformatf("DAC words %024h from edge %0d over a compute reset, the held word is %04h (fall before edge %0d)",
+          dac_word, shown, 16'(reset_hold), reset_fall_edge));
+    reset_hold_errors++;
+  endtask
+
+  task automatic check_reset_zero(longint shown);
+    if (dac_word === '0 && dac_frame === 1'b1 && dac_channel === '0) return;
+    if (reset_zero_errors == 0)
+      fail($sformatf("DAC words %024h, channels %05h, frame %b from edge %0d in a compute reset, 0 on channel 0 expected from the frame at %0d",
+          dac_word, dac_channel, dac_frame, shown, reset_hold_end));
+    reset_zero_errors++;
+  endtask
+
+  // The held word, or any word after power-up or with a write open at the fall, until the first
+  // frame from a + 11 on. From that frame to the release every lane shows 0 on channel 0.
+  task automatic reset_cycle(longint shown);
+    if (reset_hold_active && dac_frame === 1'b1 && shown >= reset_fall_edge + RESET_HOLD_EDGES) begin
+      reset_hold_active = 1'b0;
+      reset_hold_end = shown;
+      reset_zero_active = reset_hold != LIVE;
+      if (reset_hold_errors > 0)
+        $display("the held word was missing in %0d cycles before the frame from edge %0d", reset_hold_errors, shown);
     end
+    if (reset_hold_active && reset_hold >= 0) check_reset_hold(shown);
+    else if (reset_zero_active && shown < dac_resume_edge) check_reset_zero(shown);
   endtask
 
   // ADC driver
@@ -764,6 +1002,7 @@
     end
 
     if (edge_now - 1 >= dac_resume_edge) observe_dac(edge_now - 1);
+    else if (ports_armed) reset_cycle(edge_now - 1);
     if (ports_armed && scan_out != 5'b0) fail($sformatf("scan_out is %b in functional mode", scan_out));
 
     adc_valid <= 1'b0;
@@ -832,6 +1071,7 @@
   int compute_fall_edges = -1;
   int compute_rise_edges = -1;
   longint fabric_release_edge = 0;
+  longint fabric_release_clk_edge = 0;
   int fabric_rise_edges = -1;
   bit watch_ready_fall = 1'b0;
   bit saw_ready_low = 1'b0;
@@ -850,6 +1090,9 @@
           if (dac_ops[channel][queue][j].request >= 0 && dac_ops[channel][queue][j].request <= request
               && dac_ops[channel][queue][j].latest == NEVER)
             dac_ops[channel][queue][j].latest = cycle + 40;
+    // A write ahead of an answered request has landed before the answer left.
+    for (int j = 0; j < safe_count; j++)
+      if (safe_ops[j].request <= request && safe_ops[j].latest == NEVER) safe_ops[j].latest = cycle;
   endtask
 
   task automatic set_tile_register(int request, int tile, int channel, int index, int value);
@@ -920,6 +1163,10 @@
           capture_state = CAPTURE_ARMED;
           capture_done = 1'b0;
         end
+        TOP_DAC_SAFE: begin
+          set_top_register(request, TOP_DAC_SAFE, int'(data) & SAFE_MASK);
+          push_safe_op(request, int'(data) & SAFE_MASK);
+        end
         default: ;
       endcase
     end else if (target < TILES || target == TARGET_ALL) begin
@@ -982,7 +1229,7 @@
     if (target == TARGET_TOP) begin
       case (address)
         TOP_ID: entry.data = ID_VALUE;
-        TOP_WINDOW_LOG2, TOP_DC_CONTROL: begin
+        TOP_WINDOW_LOG2, TOP_DC_CONTROL, TOP_DAC_SAFE: begin
           entry.data = 32'(top_value[address]);
           entry.alternative = top_unsure[address] ? 32'(top_alternative[address]) : entry.data;
           entry.tile = -1;
@@ -1057,7 +1304,9 @@
     end
     case (request.op)
       OP_WRITE: begin
+        taking_timed = request.timed;
         model_write(request.id, request.header, request.data);
+        taking_timed = 1'b0;
         request_finished[request.id] = 1'b1;
       end
       OP_COMMIT: begin
@@ -1207,6 +1456,14 @@
 
   task automatic compute_reset_begin();
     compute_resets++;
+    reset_hold = bus_state_at_reset();
+    reset_hold_active = reset_hold != LIVE;
+    reset_zero_active = 1'b0;
+    reset_release_edge = -1;
+    reset_fall_edge = cycle;
+    reset_hold_errors = 0;
+    reset_zero_errors = 0;
+    safe_reset();
     model_reset();
     compute_flush = 1'b1;
     compute_fall_edges = 0;
@@ -1222,6 +1479,7 @@
   always @(posedge rst_n) begin
     compute_flush = 1'b0;
     compute_rise_edges = 0;
+    reset_release_edge = cycle;
     // Judge the DAC bus from the words it shows at the release on
     dac_resume_edge = cycle - 1;
     last_dac_channel = -1;
@@ -1253,6 +1511,8 @@
       end
     end
     unconfirmed_writes.delete();
+    for (int j = 0; j < safe_count; j++)
+      if (safe_ops[j].latest == NEVER) fail("a fabric reset leaves a DAC_SAFE write in doubt, which the bench does not follow");
     drop_partial_request();
     fabric_rise_edges = -1;
     #1;
@@ -1262,6 +1522,7 @@
   always @(posedge fabric_rst_n) begin
     fabric_rise_edges = 0;
     fabric_release_edge = fabric_cycle;
+    fabric_release_clk_edge = cycle;
   end
 
   always @(posedge fabric_clk) begin : fabric_side
@@ -1343,6 +1604,7 @@
     request.script_words = 0;
     request.expect_base = 0;
     request.split_gap = 0;
+    request.timed = 1'b0;
     return request;
   endfunction
 
@@ -1528,6 +1790,189 @@
     if (data != value) fail($sformatf("target %0d register %02h reads %08h, %08h expected", target, address, data, value));
   endtask
 
+  // DAC safe word cases
+
+  localparam int HOLD_ON = 0;
+  localparam int HOLD_WORD = 1;
+  localparam int HOLD_OFF = 2;
+  int safe_phases [3];
+  int safe_changes = 0;
+  int safe_bound_max = -1;
+  int safe_late_frames = 0;
+
+  function automatic longint next_frame_start(longint edge_index);
+    longint offset = edge_index - frame_edge;
+    return frame_edge + ((offset % 6 + 6) % 6 == 0 ? offset : offset + 6 - (offset % 6 + 6) % 6);
+  endfunction
+
+  task automatic watch_for(int value);
+    watch_target = value[16] ? (value & 'hFFFF) : LIVE;
+    watch_edge = -1;
+    watch_armed = 1'b1;
+  endtask
+
+  task automatic wait_watch(int limit_cycles, string what);
+    int waited = 0;
+    while (watch_edge < 0 && waited < limit_cycles) begin
+      @(posedge clk);
+      waited++;
+    end
+    watch_armed = 1'b0;
+    if (watch_edge < 0)
+      fail($sformatf("%s: no frame %s within %0d cycles", what,
+          watch_target == LIVE ? "live" : $sformatf("held at %04h", watch_target), limit_cycles));
+  endtask
+
+  // A DAC_SAFE write with nothing ahead of it in the bridge. The first frame that shows it must be
+  // the first from w + 2 on, for w the fourth or fifth clk edge after the data word was taken.
+  task automatic safe_change(int value, int kind);
+    request_t request;
+    longint data_edge;
+    longint first;
+    longint second;
+    int phase;
+    int bound;
+    wait_idle(4000);
+    wait_cycles(12 + random_below(6));
+    watch_for(value);
+    if (safe_count != 0 || safe_decision(0) == watch_target)
+      fail($sformatf("DAC_SAFE write %05h would not change the bus", value));
+    request = make_request(OP_WRITE, TARGET_TOP, TOP_DAC_SAFE, 32'(value), 0);
+    request.timed = 1'b1;
+    send(request);
+    wait_request(request.id, 400);
+    wait_watch(60, $sformatf("DAC_SAFE write %05h", value));
+    if (watch_edge < 0 || !safe_data_edge.exists(request.id)) return;
+
+    data_edge = safe_data_edge[request.id];
+    first = next_frame_start(data_edge + 3 + 2);
+    second = next_frame_start(data_edge + 4 + 2);
+    phase = int'((data_edge + 3 - frame_edge) % 6 + 6) % 6;
+    bound = int'(watch_edge - data_edge + 1);
+    if (watch_edge != first && watch_edge != second)
+      fail($sformatf("DAC_SAFE write %05h taken before edge %0d first shows from edge %0d, frames from %0d or %0d expected",
+          value, data_edge, watch_edge, first, second));
+    if (watch_edge != first) safe_late_frames++;
+    // 11 cycles, or 12 where the frame shows that the synchronizer took its extra cycle
+    if (bound > (watch_edge == first ? SAFE_BOUND : SAFE_BOUND_SLOW))
+      fail($sformatf("DAC_SAFE write %05h shows %0d cycles after its data word, over %0d", value, bound,
+          watch_edge == first ? SAFE_BOUND : SAFE_BOUND_SLOW));
+    if (bound > safe_bound_max) safe_bound_max = bound;
+    safe_phases[kind] |= 1 << phase;
+    safe_changes++;
+    if (trace) $display("TRACE DAC_SAFE %05h: data word before edge %0d, frame from %0d, phase %0d, %0d cycles",
+        value, data_edge, watch_edge, phase, bound);
+  endtask
+
+  task automatic report_safe_changes();
+    $display("DAC_SAFE changes %0d, landing phases on %02h, word %02h, off %02h, %0d a frame late, bound measured %0d cycles",
+        safe_changes, safe_phases[HOLD_ON], safe_phases[HOLD_WORD], safe_phases[HOLD_OFF], safe_late_frames,
+        safe_bound_max);
+    $display("DAC frames %0d held, %0d live", held_frames, live_frames);
+    for (int kind = HOLD_ON; kind <= HOLD_OFF; kind++)
+      if (safe_phases[kind] != 6'h3F) fail($sformatf("DAC_SAFE changes of kind %0d landed only at frame phases %02h", kind, safe_phases[kind]));
+  endtask
+
+  // Hold on, a new word and hold off, until each has landed at every phase of the frame
+  task automatic run_hold_changes();
+    int words [6] = '{'h8000, 'h7FFF, 'h0000, 'hFFFF, 'h1234, 'hA5A5};
+    for (int round = 0; round < 40; round++) begin
+      safe_change('h10000 | words[round % 6], HOLD_ON);
+      safe_change('h10000 | words[(round + 3) % 6], HOLD_WORD);
+      safe_change((round * 'h0731) & 'hFFFF, HOLD_OFF);
+      if (round >= 12 && safe_phases[HOLD_ON] == 6'h3F && safe_phases[HOLD_WORD] == 6'h3F
+          && safe_phases[HOLD_OFF] == 6'h3F) break;
+    end
+    report_safe_changes();
+  endtask
+
+  // Two writes that land within one frame, queued behind a tile read. The first may never show.
+  task automatic run_hold_pairs();
+    int id;
+    int skipped = 0;
+    for (int round = 0; round < 8; round++) begin
+      int first = 'h10000 | (16'h3C00 + round);
+      int second = round % 2 == 1 ? 'h10000 | (16'hC300 + round) : 'h00000;
+      wait_idle(4000);
+      wait_cycles(random_below(6));
+      watch_for(first);
+      send_read(round % TILES, 8'h22, id);
+      write_register(TARGET_TOP, TOP_DAC_SAFE, 32'(first));
+      write_register(TARGET_TOP, TOP_DAC_SAFE, 32'(second));
+      expect_register(TARGET_TOP, TOP_DAC_SAFE, 32'(second));
+      wait_cycles(20);
+      watch_armed = 1'b0;
+      if (watch_edge < 0) skipped++;
+    end
+    $display("DAC_SAFE pairs in one frame: the first word never shown in %0d of 8", skipped);
+    if (skipped == 0) fail("no pair of DAC_SAFE writes landed within one frame");
+    safe_change('h00000, HOLD_OFF);
+  endtask
+
+  task automatic wait_frame_phase(int phase);
+    do begin
+      @(posedge clk);
+      #0.1;
+    end while (((cycle - frame_edge) % 6 + 6) % 6 != phase);
+  endtask
+
+  // A compute reset at its minimum length during a hold, at each phase of the frame. The first
+  // request after it is a DAC_SAFE write, which the bridge serves after its wait.
+  task automatic run_reset_during_hold();
+    int bound_max = -1;
+    int flush_min = 1000;
+    int flush_max = -1;
+    int hold_min = 1000;
+    int hold_max = -1;
+    for (int phase = 0; phase < 7; phase++) begin
+      int held = 'h10000 | (16'h9100 + 16'h0111 * phase);
+      int next = 'h10000 | (16'h2200 + phase);
+      request_t request;
+      longint flush_end;
+      longint data_edge;
+      int bound;
+      for (int channel = 0; channel < CHANNELS; channel++)
+        write_register(TARGET_ALL, (channel << 4) | REG_COMMAND, 32'(16'h0500 + 16'h0321 * channel + phase));
+      safe_change(held, HOLD_ON);
+      wait_frame_phase(phase % 6);
+      pulse_compute_reset();
+
+      if (phase == 6) begin
+        // Only the reset's words once the hold has ended, and DAC_SAFE cleared
+        expect_register(TARGET_TOP, TOP_DAC_SAFE, 0);
+        wait_cycles(40);
+      end else begin
+        watch_for(next);
+        request = make_request(OP_WRITE, TARGET_TOP, TOP_DAC_SAFE, 32'(next), 0);
+        send(request);
+        wait_request(request.id, 400);
+        wait_watch(200, "first DAC_SAFE write after a compute reset");
+        flush_end = reset_release_edge + FLUSH_END_EDGES;
+        if (watch_edge >= 0 && safe_data_edge.exists(request.id)) begin
+          data_edge = safe_data_edge[request.id] - 1;
+          bound = int'(watch_edge - (data_edge > flush_end ? data_edge : flush_end));
+          if (bound > bound_max) bound_max = bound;
+          if (watch_edge - flush_end < flush_min) flush_min = int'(watch_edge - flush_end);
+          if (watch_edge - flush_end > flush_max) flush_max = int'(watch_edge - flush_end);
+          if (bound > FLUSH_WAIT + SAFE_BOUND_SLOW)
+            fail($sformatf("first DAC_SAFE write after a compute reset shows %0d cycles after the later of its data word and the flush, over %0d",
+                bound, FLUSH_WAIT + SAFE_BOUND_SLOW));
+        end
+        expect_register(TARGET_TOP, TOP_DAC_SAFE, 32'(next));
+        safe_change(next & 'hFFFF, HOLD_OFF);
+      end
+      if (reset_hold_active) fail("the hold over the compute reset has not ended");
+      else begin
+        if (reset_hold_end - reset_fall_edge < hold_min) hold_min = int'(reset_hold_end - reset_fall_edge);
+        if (reset_hold_end - reset_fall_edge > hold_max) hold_max = int'(reset_hold_end - reset_fall_edge);
+        if (reset_hold_end >= reset_release_edge) fail("the hold over a minimum-length compute reset lasted to its release");
+      end
+    end
+    $display("holds over a compute reset end at edge a + %0d to a + %0d, first write after it shows within %0d cycles of the later of its data word and the flush end",
+        hold_min, hold_max, bound_max);
+    $display("first write after a compute reset shows %0d to %0d cycles after the flush end", flush_min, flush_max);
+  endtask
+
   // Scenarios written by the reference model
 
   task automatic load_scenario_files(string folder);
@@ -1693,6 +2138,18 @@
     wait_mid_window();
     write_register(TARGET_ALL, (1 << 4) | REG_START_WINDOW, 0);
     finish_samples();
+
+    // DAC safe word while samples flow. One hold spans two window updates, after which the live
+    // words must carry the commands that the loop reached meanwhile.
+    start_samples(samples_to_window_end() + 4 * 1024, 1);
+    run_hold_changes();
+    run_hold_pairs();
+    safe_change('h18001, HOLD_ON);
+    wait_next_window();
+    wait_next_window();
+    safe_change('h08001, HOLD_OFF);
+    finish_samples();
+    expect_register(TARGET_TOP, TOP_DAC_SAFE, 32'h08001);
     $display("%0d channels started or stopped by START_WINDOW writes", start_window_switches);
     if (start_window_switches < 20)
       fail($sformatf("only %0d channels started or stopped by START_WINDOW writes", start_window_switches));
@@ -1935,6 +2392,36 @@
     wait_cycles(1500);
     out_ready_mode = 0;
     wait_request(id, 20000);
+
+    // A DAC_SAFE write behind a readback that cfg_out_ready holds back must wait for it, and the
+    // reads on either side of the write return the values from either side of it.
+    wait_idle(4000);
+    out_ready_mode = 2;
+    send_readback(0, 200, id);
+    begin
+      int before_id;
+      int after_id;
+      longint ready_edge;
+      send_read(TARGET_TOP, TOP_DAC_SAFE, before_id);
+      watch_for('h12468);
+      write_register(TARGET_TOP, TOP_DAC_SAFE, 32'h12468);
+      send_read(TARGET_TOP, TOP_DAC_SAFE, after_id);
+      wait_cycles(700);
+      if (watch_edge >= 0) fail("the DAC_SAFE write behind a stalled readback was carried out before the readback ended");
+      ready_edge = cycle;
+      out_ready_mode = 0;
+      wait_request(after_id, 4000);
+      wait_watch(40, "DAC_SAFE write behind a readback");
+      if (!read_result.exists(before_id) || read_result[before_id] != 0 || !read_result.exists(after_id)
+          || read_result[after_id] != 32'h12468)
+        fail("the reads around the DAC_SAFE write behind a readback do not return 0 and 12468");
+      if (watch_edge >= 0 && (watch_edge <= ready_edge || watch_edge > response_edge[after_id] + 7))
+        fail($sformatf("the write behind the readback shows from edge %0d, cfg_out_ready rose after %0d, the read answer came at %0d",
+            watch_edge, ready_edge, response_edge[after_id]));
+      $display("DAC_SAFE write behind a readback: cfg_out_ready back at edge %0d, read answered at %0d, held from %0d",
+          ready_edge, response_edge[after_id], watch_edge);
+    end
+    safe_change('h00000, HOLD_OFF);
     check_informative(1000);
   endtask
 
@@ -2017,6 +2504,8 @@
       expect_register(tile, 8'h71, 32767);
     end
 
+    run_reset_during_hold();
+
     // The block works normally afterwards
     configure_block(0, 10);
     run_samples(3 * 1024, 0);
@@ -2122,6 +2611,49 @@
       wait_idle(4000);
     end
 
+    // A fabric reset during a hold leaves DAC_SAFE and the hold as they are
+    safe_change('h1C3A5, HOLD_ON);
+    expect_register(TARGET_TOP, TOP_DAC_SAFE, 32'h1C3A5);
+    begin
+      longint live_before = live_frames;
+      longint held_before = held_frames;
+      pulse_fabric_reset();
+      wait_cycles(120);
+      if (live_frames != live_before || held_frames - held_before < 20)
+        fail($sformatf("over a fabric reset the bus showed %0d held and %0d live frames", held_frames - held_before,
+            live_frames - live_before));
+    end
+    expect_register(TARGET_TOP, TOP_DAC_SAFE, 32'h1C3A5);
+
+    // A new word as the first request after a fabric reset alone, whose flush ends at f + 1 or
+    // f + 2. We measure from f + 1 and allow the one extra cycle that either synchronizer may take.
+    begin
+      request_t request;
+      longint flush_end;
+      longint data_edge;
+      longint live_before = live_frames;
+      int bound;
+      pulse_fabric_reset();
+      watch_for('h15A5A);
+      request = make_request(OP_WRITE, TARGET_TOP, TOP_DAC_SAFE, 32'h15A5A, 0);
+      send(request);
+      wait_request(request.id, 400);
+      wait_watch(200, "first DAC_SAFE write after a fabric reset");
+      if (watch_edge >= 0 && safe_data_edge.exists(request.id)) begin
+        flush_end = fabric_release_clk_edge + 1;
+        data_edge = safe_data_edge[request.id] - 1;
+        bound = int'(watch_edge - (data_edge > flush_end ? data_edge : flush_end));
+        $display("first DAC_SAFE write after a fabric reset shows %0d cycles after the later of its data word and f + 1, %0d after f + 1",
+            bound, watch_edge - flush_end);
+        if (bound > FLUSH_WAIT + SAFE_BOUND_SLOW)
+          fail($sformatf("first DAC_SAFE write after a fabric reset shows %0d cycles after the later of its data word and the flush, over %0d",
+              bound, FLUSH_WAIT + SAFE_BOUND_SLOW));
+      end
+      if (live_frames != live_before) fail("a live frame over a fabric reset during a hold");
+    end
+    expect_register(TARGET_TOP, TOP_DAC_SAFE, 32'h15A5A);
+    safe_change('h05A5A, HOLD_OFF);
+
     finish_samples();
     expect_register(TARGET_TOP, TOP_WINDOW_COUNT, 32'(window_count));
     check_informative(5000);
@@ -2335,6 +2867,7 @@
     endcase
     wait_idle(40000);
     wait_cycles(100);
+    if (held_frames > 0) $display("DAC frames %0d held, %0d live", held_frames, live_frames);
     if (compute_resets > 1 || fabric_resets > 0)
       $display("resets: %0d compute, %0d fabric, %0d offered words held over a compute reset",
           compute_resets - 1, fabric_resets, held_words);
diff -ruN a/tb/cbc_tb_pkg.sv b/tb/cbc_tb_pkg.sv
--- a/tb/cbc_tb_pkg.sv
+++ b/tb/cbc_tb_pkg.sv
@@ -24,6 +24,8 @@
   localparam int TOP_STATUS = 4;
   localparam int TOP_WINDOW_COUNT = 5;
   localparam int TOP_LOAD_WINDOW = 6;
+  localparam int TOP_DAC_SAFE = 7;
+  localparam int SAFE_MASK = 'h1FFFF;
 
   // Tile registers, channel field 0 to 5
   localparam int REG_NCO_INCREMENT = 0;

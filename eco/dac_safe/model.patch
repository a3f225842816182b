diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,8 +6,12 @@
 end, the 36 NCOs and integrate-and-dump sums, the phase loop, the registers
 and shadows, the request decoding and the capture buffer. The DAC words are
 given as functions (``dac_word`` and ``ramp_amplitude``), because their
-timing is for the testbench to follow cycle by cycle. The model needs only
-the Python 3.11 standard library.
+timing is for the testbench to follow cycle by cycle. The same holds for
+the safe word. The model keeps ``DAC_SAFE`` as a register, cleared by the
+compute reset, and ``bus_word`` gives the word of a lane in a frame decided
+with a given ``DAC_SAFE``: the held word when bit 16 is set, else the lane's
+own word. Which frame a write reaches is left to the testbench. The model
+needs only the Python 3.11 standard library.
 
 ``gen_cases.py`` drives the model through five scenarios and writes them to
 ``tests/cases/<name>/`` for the testbench. The output does not change from
@@ -53,7 +57,10 @@
        stopped, so that the accumulator starts again from 0 (the reads of
        every ``COMMAND`` and ``ERROR`` after it follow the restart), then
        every register written and read, clamps, read-only and absent
-       registers, absent targets, broadcast, refused readbacks
+       registers, absent targets, broadcast, refused readbacks. ``DAC_SAFE``
+       is written with bits above 16, its neighbours 0x8, 0xF, 0x107, 0x8007
+       and 0xFFFF stay absent while a hold is in effect, and a broadcast
+       write to address 0x7 leaves it unchanged
 
 The beam in ``workload`` is closed around the model's own commands: each
 channel's DAC word sets its phase in the field sum, so the synthesized
diff -ruN a/model/cbc_model.py b/model/cbc_model.py
--- a/model/cbc_model.py
+++ b/model/cbc_model.py
@@ -20,7 +20,7 @@
 BROADCAST = 15
 
 # top registers
-ID, WINDOW_LOG2, DC_CONTROL, CAPTURE, STATUS, WINDOW_COUNT, LOAD_WINDOW = range(7)
+ID, WINDOW_LOG2, DC_CONTROL, CAPTURE, STATUS, WINDOW_COUNT, LOAD_WINDOW, DAC_SAFE = range(8)
 ID_VALUE = 0xCBC00000 | (TILES << 8) | CHANNELS
 
 # channel registers at (c << 4) | n
@@ -33,6 +33,9 @@
 SUM_LOW = -(1 << 39)
 STEP_LIMIT = 4096
 
+SAFE_MASK = 0x1FFFF
+DAC_HOLD = 1 << 16
+
 LoopEvent = namedtuple(
     "LoopEvent", "window tile channel total error raw_step step before after started range")
 
@@ -102,6 +105,13 @@
     return saturate(command + ((amplitude * sine(phase)) >> 10), 16)
 
 
+def bus_word(safe, live):
+    """Word of a lane in a frame decided with DAC_SAFE = safe; live is the lane's own word."""
+    if safe & DAC_HOLD:
+        return signed(safe, 16)
+    return live
+
+
 def ramp_amplitude(amplitude, target, step):
     """One frame of the amplitude ramp, taken after the word is formed."""
     if step == 0 or abs(target - amplitude) <= step:
@@ -274,6 +284,7 @@
         self.tiles = [Tile(index) for index in range(TILES)]
         self.window_log2 = Shadowed(10)
         self.dc_control = 0
+        self.dac_safe = 0
         self.accumulator = 0
         self.commit_pending = False
         self.pair_lost = False
@@ -437,6 +448,7 @@
             STATUS: int(self.commit_pending) | (int(self.pair_lost) << 1),
             WINDOW_COUNT: self.window_index & WORD_MASK,
             LOAD_WINDOW: self.load_window & WORD_MASK,
+            DAC_SAFE: self.dac_safe,
         }
         return values.get(address)
 
@@ -448,6 +460,8 @@
             # held at 0 from the write on, not first cleared by the next sample
             if not self.dc_control & 0x10:
                 self.accumulator = 0
+        elif address == DAC_SAFE:
+            self.dac_safe = data & SAFE_MASK
         elif address == CAPTURE and data & 1:
             self.capture_waiting = True
             self.capture_active = True
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,7 @@
 from pathlib import Path
 
 from cbc_model import (
-    AMPLITUDE, BROADCAST, CAPTURE, CHANNELS, COMMAND, CONTROL, DC_CONTROL, ERROR, ERROR_SHIFT,
+    AMPLITUDE, BROADCAST, CAPTURE, CHANNELS, COMMAND, CONTROL, DAC_SAFE, DC_CONTROL, ERROR, ERROR_SHIFT,
     GAIN, ID, LOAD_WINDOW, NCO_INCREMENT, NCO_OFFSET, OP_COMMIT, OP_READ, OP_READBACK, OP_WRITE,
     PHASE_MASK, RAMP_STEP, RANGE, SINE_BY_PHASE, START_WINDOW, STATUS, TILE_INDEX, TILES, TOP,
     WINDOW_COUNT, WINDOW_LOG2, WORD_MASK, CbcModel, dac_word, header, ramp_amplitude)
@@ -418,7 +418,7 @@
     rng = random.Random(15)
 
     scenario.note("reset values")
-    for address in range(7):
+    for address in range(DAC_SAFE + 1):
         scenario.read(TOP, address)
     for k in range(TILES):
         for c in range(CHANNELS):
@@ -440,11 +440,23 @@
     for address in (ID, STATUS, WINDOW_COUNT, LOAD_WINDOW):
         scenario.write(TOP, address, 0xFFFFFFFF)
         scenario.read(TOP, address)
-    for address in (0x7, 0x8, 0xF, 0x10, 0x101, 0x8000, 0xFFFF):
+    for value in (0xFFFFFFFF, 0x00018000, 0xFFFE1234, 0x0000FFFF, 0x00017FFF):
+        scenario.write(TOP, DAC_SAFE, value)
+        scenario.read(TOP, DAC_SAFE)
+    for address in (0x8, 0xF, 0x10, 0x101, 0x107, 0x8000, 0x8007, 0xFFFF):
         scenario.write(TOP, address, 14)
         scenario.read(TOP, address)
     scenario.read(TOP, WINDOW_LOG2)
     scenario.read(TOP, DC_CONTROL)
+    scenario.read(TOP, DAC_SAFE)
+
+    scenario.note("address 7 of the tiles is not DAC_SAFE")
+    scenario.write(BROADCAST, DAC_SAFE, 0x00001357)
+    scenario.read(TOP, DAC_SAFE)
+    scenario.read(BROADCAST, DAC_SAFE)
+    scenario.read(0, DAC_SAFE)
+    scenario.write(TOP, DAC_SAFE, 0)
+    scenario.read(TOP, DAC_SAFE)
 
     scenario.note("channel registers, with bits above each field")
     for k in range(TILES):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,11 +1,11 @@
 """Hand-worked cases for the reference model."""
 
 from cbc_model import (
-    AMPLITUDE, BROADCAST, CAPTURE, COMMAND, CONTROL, DC_CONTROL, ERROR, ERROR_BIT, ERROR_SHIFT,
-    ERROR_WORD, GAIN, ID, LOAD_WINDOW, NCO_INCREMENT, NCO_OFFSET, QUARTER_WAVE, RANGE,
+    AMPLITUDE, BROADCAST, CAPTURE, COMMAND, CONTROL, DAC_SAFE, DC_CONTROL, ERROR, ERROR_BIT,
+    ERROR_SHIFT, ERROR_WORD, GAIN, ID, LOAD_WINDOW, NCO_INCREMENT, NCO_OFFSET, QUARTER_WAVE, RANGE,
     START_WINDOW, STATUS, SUM_HIGH, SUM_LOW, TILE_INDEX, TOP, WINDOW_COUNT, WINDOW_LOG2,
-    CbcModel, command_step, dac_word, next_command, offset_binary, ramp_amplitude, raw_step,
-    scaled_error, sine)
+    CbcModel, bus_word, command_step, dac_word, next_command, offset_binary, ramp_amplitude,
+    raw_step, scaled_error, sine)
 
 
 def channel_address(channel, register):
@@ -292,7 +292,7 @@
     assert model.read(1, 0x65) == [0x44000065 | ERROR_BIT, ERROR_WORD]
     assert model.read(1, 0x75) == [0x44000075 | ERROR_BIT, ERROR_WORD]
     assert model.read(1, 0x85) == [0x44000085 | ERROR_BIT, ERROR_WORD]
-    assert model.read(TOP, 0x7) == [0x60000007 | ERROR_BIT, ERROR_WORD]
+    assert model.read(TOP, 0x8) == [0x60000008 | ERROR_BIT, ERROR_WORD]
     model.write(1, 0x85, 1234)
     assert model.read(1, channel_address(0, COMMAND))[1] == 0
 
@@ -387,3 +387,37 @@
     assert ramp_amplitude(0, 1023, 0) == 1023
     assert ramp_amplitude(20, 0, 8) == 12
     assert ramp_amplitude(5, 0, 8) == 0
+
+
+def test_dac_safe_register():
+    model = CbcModel()
+    assert model.read(TOP, DAC_SAFE) == [0x60000007, 0]
+
+    for written, kept in [(0xFFFFFFFF, 0x1FFFF), (0xFFFE1234, 0x01234), (0x00018000, 0x18000)]:
+        model.write(TOP, DAC_SAFE, written)
+        assert model.read(TOP, DAC_SAFE)[1] == kept
+
+    # the first absent top address is 0x8, and only all 16 address bits select DAC_SAFE
+    for address in (0x8, 0xF, 0x107, 0x8007, 0xFFFF):
+        model.write(TOP, address, 0x1ABCD)
+        assert model.read(TOP, address) == [0x60000000 | ERROR_BIT | address, ERROR_WORD]
+    assert model.read(TOP, DAC_SAFE)[1] == 0x18000
+
+    # address 7 of target 15 is an absent tile register
+    model.write(BROADCAST, 0x07, 0x1ABCD)
+    assert model.read(TOP, DAC_SAFE)[1] == 0x18000
+    assert model.read(BROADCAST, 0x07) == [0x7C000007 | ERROR_BIT, ERROR_WORD]
+
+    # kept over samples and windows, cleared by the compute reset
+    model.run([8192] * 1024)
+    assert model.read(TOP, DAC_SAFE)[1] == 0x18000
+    model.reset()
+    assert model.read(TOP, DAC_SAFE)[1] == 0
+
+
+def test_held_word_replaces_every_live_word():
+    assert bus_word(0x18000, 1234) == -32768
+    assert bus_word(0x17FFF, -5) == 32767
+    assert bus_word(0x10000, 99) == 0
+    assert bus_word(0x0ABCD, 99) == 99
+    assert bus_word(0, -7) == -7

"""Bit-accurate reference model of the Rincara-CBC phase controller."""

import math
from collections import namedtuple

TILES = 6
CHANNELS = 6
PHASE_MASK = (1 << 24) - 1
WORD_MASK = 0xFFFFFFFF

BUFFER_WORDS = 1024
RECORD_BASE = 512
CAPTURE_SAMPLES = 1024
CAPTURE_WINDOWS = 14
ERROR_WORD = 0xFFFFFFFF
ERROR_BIT = 1 << 25

OP_WRITE, OP_READ, OP_READBACK, OP_COMMIT = range(4)
TOP = 8
BROADCAST = 15

# top registers
ID, WINDOW_LOG2, DC_CONTROL, CAPTURE, STATUS, WINDOW_COUNT, LOAD_WINDOW = range(7)
ID_VALUE = 0xCBC00000 | (TILES << 8) | CHANNELS

# channel registers at (c << 4) | n
NCO_INCREMENT, NCO_OFFSET, GAIN, AMPLITUDE, START_WINDOW, COMMAND, ERROR = range(7)

# shared tile registers
ERROR_SHIFT, RANGE, RAMP_STEP, CONTROL, TILE_INDEX = range(0x70, 0x75)

SUM_HIGH = (1 << 39) - 1
SUM_LOW = -(1 << 39)
STEP_LIMIT = 4096

LoopEvent = namedtuple(
    "LoopEvent", "window tile channel total error raw_step step before after started range")


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


QUARTER_WAVE = [math.floor(2047 * math.sin(math.pi / 2 * (i + 0.5) / 64) + 0.5)
                for i in range(64)]


def sine(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 16) & 63
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[63 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[63 - index]


# only phase[23:16] reaches the table
SINE_BY_PHASE = [sine(upper << 16) for upper in range(256)]


def offset_binary(code):
    return (code - 8192) * 4


def scaled_error(total, shift):
    if shift == 0:
        return saturate(total, 18)
    return saturate((total + (1 << (shift - 1))) >> shift, 18)


def raw_step(error, gain):
    return (error * gain) >> 12


def command_step(error, gain):
    return max(-STEP_LIMIT, min(STEP_LIMIT, raw_step(error, gain)))


def next_command(command, step, limit):
    total = command + step
    if total > limit:
        total -= 4096
    elif total < -limit:
        total += 4096
    return total


def record_word(error, command):
    return ((saturate(error, 16) & 0xFFFF) << 16) | (command & 0xFFFF)


def dac_word(command, amplitude, phase):
    return saturate(command + ((amplitude * sine(phase)) >> 10), 16)


def ramp_amplitude(amplitude, target, step):
    """One frame of the amplitude ramp, taken after the word is formed."""
    if step == 0 or abs(target - amplitude) <= step:
        return target
    return amplitude + step if target > amplitude else amplitude - step


def header(op, target=0, address=0, length=0):
    return (op << 30) | (target << 26) | (length << 16) | address


class Shadowed:
    __slots__ = ("written", "active")

    def __init__(self, value):
        self.written = value
        self.active = value

    def load(self):
        self.active = self.written


class Channel:
    def __init__(self):
        self.increment = Shadowed(0)
        self.offset = Shadowed(0)
        self.gain = 0
        self.amplitude = 0
        self.start_window = 0
        self.command = 0
        self.error = 0
        self.phase = 0
        self.total = 0


class Tile:
    def __init__(self, index):
        self.index = index
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.error_shift = Shadowed(0)
        self.range = 32767
        self.ramp_step = 0
        self.run = Shadowed(0)
        self.run_start = None

    def started(self, channel, window):
        if not self.run.active or self.run_start is None:
            return False
        return window - (self.run_start + 1) >= self.channels[channel].start_window

    def amplitude_target(self, channel, window):
        if self.started(channel, window):
            return self.channels[channel].amplitude
        return 0

    def load(self, window):
        was_running = self.run.active
        for channel in self.channels:
            channel.increment.load()
            channel.offset.load()
        self.error_shift.load()
        self.run.load()

        # The start order counts from the load that switched run on, so a
        # later commit with run still 1 does not restart it.
        if not self.run.active:
            self.run_start = None
        elif not was_running:
            self.run_start = window

    def read(self, address):
        if address >> 7:
            return None
        number, register = address >> 4, address & 15
        if number < CHANNELS:
            channel = self.channels[number]
            values = {
                NCO_INCREMENT: channel.increment.written,
                NCO_OFFSET: channel.offset.written,
                GAIN: channel.gain & 0xFFF,
                AMPLITUDE: channel.amplitude,
                START_WINDOW: channel.start_window,
                COMMAND: channel.command & 0xFFFF,
                ERROR: channel.error & 0x3FFFF,
            }
            return values.get(register)
        if number == 7:
            values = {
                ERROR_SHIFT: self.error_shift.written,
                RANGE: self.range,
                RAMP_STEP: self.ramp_step,
                CONTROL: self.run.written,
                TILE_INDEX: self.index,
            }
            return values.get(address)
        return None

    def write(self, address, data):
        if address >> 7:
            return
        number, register = address >> 4, address & 15
        if number < CHANNELS:
            channel = self.channels[number]
            if register == NCO_INCREMENT:
                channel.increment.written = data & PHASE_MASK
            elif register == NCO_OFFSET:
                channel.offset.written = data & PHASE_MASK
            elif register == GAIN:
                channel.gain = signed(data, 12)
            elif register == AMPLITUDE:
                channel.amplitude = data & 0x3FF
            elif register == START_WINDOW:
                channel.start_window = data & 0x3F
            elif register == COMMAND:
                channel.command = signed(data, 16)
        elif address == ERROR_SHIFT:
            self.error_shift.written = min(data & 0x3F, 40)
        elif address == RANGE:
            self.range = max(data & 0x7FFF, 2048)
        elif address == RAMP_STEP:
            self.ramp_step = data & 0x3FF
        elif address == CONTROL:
            self.run.written = data & 1

    def demodulate(self, samples):
        table = SINE_BY_PHASE
        for channel in self.channels:
            phase = channel.phase
            total = channel.total
            increment = channel.increment.active
            offset = channel.offset.active
            for y in samples:
                total += y * table[((phase + offset) & PHASE_MASK) >> 16]
                if total > SUM_HIGH:
                    total = SUM_HIGH
                elif total < SUM_LOW:
                    total = SUM_LOW
                phase = (phase + increment) & PHASE_MASK
            channel.phase = phase
            channel.total = total

    def dump(self, window):
        shift = self.error_shift.active
        words = []
        events = []
        for number, channel in enumerate(self.channels):
            total = channel.total
            channel.total = 0
            error = scaled_error(total, shift)
            channel.error = error
            before = channel.command
            started = self.started(number, window)
            unlimited = raw_step(error, channel.gain)
            step = command_step(error, channel.gain)
            if started:
                channel.command = next_command(before, step, self.range)
            words.append(record_word(error, channel.command))
            events.append(LoopEvent(window, self.index, number, total, error, unlimited, step,
                                    before, channel.command, started, self.range))
        return words, events


class CbcModel:
    def __init__(self):
        self.buffer = [None] * BUFFER_WORDS
        self.reset()

    def reset(self):
        """Compute reset. The capture SRAMs keep their content."""
        self.tiles = [Tile(index) for index in range(TILES)]
        self.window_log2 = Shadowed(10)
        self.dc_control = 0
        self.accumulator = 0
        self.commit_pending = False
        self.pair_lost = False
        self.window_index = 0
        self.load_window = 0
        self.window_fill = 0
        self.sample_count = 0

        self.capture_waiting = False
        self.capture_active = False
        self.capture_done = False
        self.capture_window = None
        self.captured_samples = 0
        self.captured_windows = 0
        self.low_half = 0

        self.records = {}
        self.dumps = {}
        self.loop_log = []

    # ADC side

    def window_length(self):
        return 1 << self.window_log2.active

    def pair(self, code_a, code_b, back_to_back=False):
        if back_to_back:
            self.pair_lost = True
            return []
        return self.run([code_a, code_b])

    def run(self, codes):
        sent = []
        position = 0
        while position < len(codes):
            room = self.window_length() - self.window_fill
            segment = codes[position:position + room]
            samples = self.front_end(segment)
            self.capture_samples(samples)
            for tile in self.tiles:
                tile.demodulate(samples)
            sent.extend(samples)
            position += len(segment)
            self.window_fill += len(segment)
            self.sample_count += len(segment)
            if self.window_fill == self.window_length():
                self.window_end()
        return sent

    def front_end(self, codes):
        enable = (self.dc_control >> 4) & 1
        shift = self.dc_control & 15
        accumulator = self.accumulator
        samples = []
        for code in codes:
            x = offset_binary(code)
            if enable:
                difference = x - (accumulator >> shift)
                samples.append(saturate(difference, 16))
                accumulator = signed(accumulator + difference, 32)
            else:
                samples.append(x)
        self.accumulator = accumulator
        return samples

    def capture_samples(self, samples):
        if not self.capture_active or self.capture_window is None:
            return
        for y in samples:
            if self.captured_samples >= CAPTURE_SAMPLES:
                return
            if self.captured_samples % 2 == 0:
                self.low_half = y & 0xFFFF
            else:
                self.buffer[self.captured_samples // 2] = ((y & 0xFFFF) << 16) | self.low_half
            self.captured_samples += 1

    def window_end(self):
        window = self.window_index
        words = []
        for tile in self.tiles:
            tile_words, events = tile.dump(window)
            words.extend(tile_words)
            self.loop_log.extend(events)
        self.records[window] = words
        self.dumps[window] = [event.total for event in self.loop_log[-TILES * CHANNELS:]]

        # records of the capture
        first = self.capture_window
        if self.capture_active and first is not None and first <= window < first + CAPTURE_WINDOWS:
            base = RECORD_BASE + TILES * CHANNELS * (window - first)
            self.buffer[base:base + len(words)] = words
            self.captured_windows += 1
            complete = self.captured_samples == CAPTURE_SAMPLES
            if complete and self.captured_windows == CAPTURE_WINDOWS:
                self.capture_active = False
                self.capture_done = True

        self.window_index += 1
        self.window_fill = 0

        if self.capture_waiting:
            self.capture_waiting = False
            self.capture_window = window + 1
            self.captured_samples = 0
            self.captured_windows = 0

        if self.commit_pending:
            self.window_log2.load()
            for tile in self.tiles:
                tile.load(window)
            self.load_window = window + 1
            self.commit_pending = False

    # configuration side

    def request(self, words):
        head = words[0]
        op = head >> 30
        target = (head >> 26) & 15
        length = (head >> 16) & 0x3FF
        address = head & 0xFFFF

        if op == OP_COMMIT:
            self.commit_pending = True
            return []

        if op == OP_WRITE:
            data = words[1] & WORD_MASK
            if target == TOP:
                self.top_write(address, data)
            elif target < TILES:
                self.tiles[target].write(address, data)
            elif target == BROADCAST:
                for tile in self.tiles:
                    tile.write(address, data)
            return []

        if op == OP_READ:
            value = None
            if target == TOP:
                value = self.top_read(address)
            elif target < TILES:
                value = self.tiles[target].read(address)
            answer = header(OP_READ, target, address)
            if value is None:
                return [answer | ERROR_BIT, ERROR_WORD]
            return [answer, value]

        answer = header(OP_READBACK, target, address)
        if self.capture_active or address + length + 1 > BUFFER_WORDS:
            return [answer | ERROR_BIT]
        return [answer] + self.buffer[address:address + length + 1]

    def top_read(self, address):
        values = {
            ID: ID_VALUE,
            WINDOW_LOG2: self.window_log2.written,
            DC_CONTROL: self.dc_control,
            CAPTURE: int(self.capture_active) | (int(self.capture_done) << 1),
            STATUS: int(self.commit_pending) | (int(self.pair_lost) << 1),
            WINDOW_COUNT: self.window_index & WORD_MASK,
            LOAD_WINDOW: self.load_window & WORD_MASK,
        }
        return values.get(address)

    def top_write(self, address, data):
        if address == WINDOW_LOG2:
            self.window_log2.written = min(max(data & 0x1F, 10), 16)
        elif address == DC_CONTROL:
            self.dc_control = data & 0x1F
            # held at 0 from the write on, not first cleared by the next sample
            if not self.dc_control & 0x10:
                self.accumulator = 0
        elif address == CAPTURE and data & 1:
            self.capture_waiting = True
            self.capture_active = True
            self.capture_done = False
            self.capture_window = None

    def write(self, target, address, data):
        return self.request([header(OP_WRITE, target, address), data])

    def read(self, target, address):
        return self.request([header(OP_READ, target, address)])

    def readback(self, address, count):
        return self.request([header(OP_READBACK, TOP, address, count - 1)])

    def commit(self):
        return self.request([header(OP_COMMIT)])

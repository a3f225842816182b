"""Hand-worked cases for the reference model."""

from cbc_model import (
    AMPLITUDE, BROADCAST, CAPTURE, COMMAND, CONTROL, DC_CONTROL, ERROR, ERROR_BIT, ERROR_SHIFT,
    ERROR_WORD, GAIN, ID, LOAD_WINDOW, NCO_INCREMENT, NCO_OFFSET, QUARTER_WAVE, RANGE,
    START_WINDOW, STATUS, SUM_HIGH, SUM_LOW, TILE_INDEX, TOP, WINDOW_COUNT, WINDOW_LOG2,
    CbcModel, command_step, dac_word, next_command, offset_binary, ramp_amplitude, raw_step,
    scaled_error, sine)


def channel_address(channel, register):
    return (channel << 4) | register


def test_sine_table_ends_and_symmetry():
    assert QUARTER_WAVE[0] == 25
    assert QUARTER_WAVE[63] == 2047
    assert QUARTER_WAVE == sorted(QUARTER_WAVE)

    assert sine(0x000000) == 25
    assert sine(0x3FFFFF) == 2047
    assert sine(0x400000) == 2047
    assert sine(0x7FFFFF) == 25
    assert sine(0x800000) == -25
    assert sine(0xBFFFFF) == -2047
    assert sine(0xC00000) == -2047
    assert sine(0xFFFFFF) == -25

    # only phase[23:16] counts
    assert sine(0x12FFFF) == sine(0x120000)

    for upper in range(128):
        phase = upper << 16
        assert sine(phase) == sine(0x7FFFFF - phase)
        assert sine(phase) == -sine(phase + 0x800000)
        assert sine(phase) != 0
    values = [sine(upper << 16) for upper in range(256)]
    assert max(values) == 2047 and min(values) == -2047


def test_error_rounds_half_up():
    # s = 1: 0.5, -0.5, 1.5 and -1.5
    assert scaled_error(1, 1) == 1
    assert scaled_error(-1, 1) == 0
    assert scaled_error(3, 1) == 2
    assert scaled_error(-3, 1) == -1
    assert scaled_error(-2, 1) == -1

    # s = 16: the same ties scaled by 2^16
    assert scaled_error(0x8000, 16) == 1
    assert scaled_error(-0x8000, 16) == 0
    assert scaled_error(0x18000, 16) == 2
    assert scaled_error(-0x18000, 16) == -1
    assert scaled_error(0x7FFF, 16) == 0
    assert scaled_error(-0x8001, 16) == -1


def test_error_saturates_to_18_bits():
    assert scaled_error(131071, 0) == 131071
    assert scaled_error(131072, 0) == 131071
    assert scaled_error(-131072, 0) == -131072
    assert scaled_error(-131073, 0) == -131072
    assert scaled_error(SUM_HIGH, 16) == 131071
    assert scaled_error(SUM_LOW, 21) == -131072
    assert scaled_error(SUM_LOW, 40) == 0
    assert scaled_error(SUM_HIGH, 40) == 0
    assert scaled_error(SUM_HIGH, 24) == 32768


def test_step_saturates_at_one_cycle():
    assert raw_step(131071, 2047) == 65503
    assert command_step(131071, 2047) == 4096
    assert command_step(131071, -2048) == -4096
    assert command_step(-131072, -2048) == 4096
    assert command_step(-131072, 2047) == -4096

    # edge of the limit
    assert command_step(8196, 2047) == 4095
    assert command_step(8197, 2047) == 4096
    assert command_step(8200, 2047) == 4096
    assert command_step(-8200, 2047) == -4096

    # >>> rounds toward minus infinity
    assert command_step(-1, 1) == -1
    assert command_step(1, -2048) == -1
    assert command_step(-1, -2048) == 0


def test_step_back_with_smallest_range():
    model = CbcModel()
    model.write(0, RANGE, 0)
    assert model.read(0, RANGE)[1] == 2048
    limit = model.tiles[0].range

    assert next_command(1000, 1500, limit) == -1596
    assert next_command(-1000, -1500, limit) == 1596
    assert next_command(2048, 0, limit) == 2048
    assert next_command(-2048, 0, limit) == -2048
    assert next_command(2048, 1, limit) == -2047
    assert next_command(-2048, -1, limit) == 2047

    # Largest error and both gain extremes through a whole window. A step
    # of 4096 is one full cycle, so a stepped-back command comes back to
    # where it was.
    settings = [(2000, 2047, 0), (-2000, -2048, 0), (-2000, 2047, 0x800000),
                (2000, -2048, 0x800000), (0, 2047, 0), (100, 2047, 0x800000)]
    for channel, (command, gain, offset) in enumerate(settings):
        model.write(0, channel_address(channel, COMMAND), command & 0xFFFF)
        model.write(0, channel_address(channel, GAIN), gain & 0xFFF)
        model.write(0, channel_address(channel, NCO_OFFSET), offset)
    model.write(0, CONTROL, 1)
    model.commit()
    model.run([16383] * 2048)

    events = [event for event in model.loop_log if event.window == 1 and event.tile == 0]
    assert [event.error for event in events] == [131071, 131071, -131072, -131072, 131071, -131072]
    assert [event.step for event in events] == [4096, -4096, -4096, 4096, 4096, -4096]
    assert [event.after for event in events] == [2000, -2000, -2000, 2000, 0, 100]
    assert [model.read(0, channel_address(c, COMMAND))[1] for c in range(6)] == [
        2000, 0x10000 - 2000, 0x10000 - 2000, 2000, 0, 100]


def test_review_case_saturates_before_step_back():
    # range edge 16384, command 16000, unlimited step 9000
    assert raw_step(18010, 2047) == 9000
    assert command_step(18010, 2047) == 4096
    assert next_command(16000, command_step(18010, 2047), 16384) == 16000

    model = CbcModel()
    tile = model.tiles[0]
    model.write(0, RANGE, 16384)
    model.write(0, channel_address(0, COMMAND), 16000)
    model.write(0, channel_address(0, GAIN), 2047)
    tile.error_shift.active = 10
    tile.run.active = 1
    tile.run_start = -1
    tile.channels[0].total = 18010 << 10
    words, events = tile.dump(0)
    assert events[0].error == 18010
    assert events[0].after == 16000
    assert words[0] == (18010 << 16) | 16000


def test_sum_saturates_over_full_scale_window():
    model = CbcModel()
    model.write(TOP, WINDOW_LOG2, 16)
    model.write(0, channel_address(0, NCO_OFFSET), 0xC00000)
    model.write(0, channel_address(1, NCO_OFFSET), 0x400000)
    model.commit()
    model.run([8192] * 1024)
    assert model.window_length() == 1 << 16

    # y = -32768 against SINE = -2047 and +2047
    model.run([0] * (1 << 16))
    assert model.dumps[1][0] == SUM_HIGH
    assert model.dumps[1][1] == SUM_LOW

    # Saturation is per addition. Without it this window would end near
    # +2.7e8 instead of at the negative limit.
    model.run([0] * (1 << 15) + [16383] * (1 << 15))
    assert model.dumps[2][0] == SUM_LOW
    assert model.dumps[2][1] == SUM_HIGH


def test_shift_change_scales_old_window_with_old_shift():
    model = CbcModel()
    model.write(TOP, WINDOW_LOG2, 16)
    model.write(BROADCAST, ERROR_SHIFT, 16)
    model.write(0, channel_address(0, NCO_OFFSET), 0x400000)
    model.commit()
    model.run([8192] * 1024)
    assert model.read(TOP, LOAD_WINDOW)[1] == 1

    # y = 4 against SINE = 2047 gives 8188 a sample
    model.run([8193] * 30000)
    model.write(TOP, WINDOW_LOG2, 10)
    model.write(BROADCAST, ERROR_SHIFT, 10)
    model.commit()
    model.run([8193] * ((1 << 16) - 30000))
    assert model.window_index == 2
    assert model.dumps[1][0] == 8188 << 16
    assert model.tiles[0].channels[0].error == 8188
    assert model.records[1][0] >> 16 == 8188
    assert model.read(TOP, LOAD_WINDOW)[1] == 2

    # next window is 2^10 long and scaled by 10
    model.run([8193] * 1024)
    assert model.window_index == 3
    assert model.tiles[0].channels[0].error == 8188

    # and back: the window ended by this load is still scaled by 10
    model.run([8193] * 500)
    model.write(TOP, WINDOW_LOG2, 16)
    model.write(BROADCAST, ERROR_SHIFT, 16)
    model.commit()
    model.run([8193] * 524)
    assert model.window_index == 4
    assert model.tiles[0].channels[0].error == 8188
    assert model.window_length() == 1 << 16


def test_front_end_conversion_and_dc_removal():
    assert offset_binary(0) == -32768
    assert offset_binary(8192) == 0
    assert offset_binary(16383) == 32764

    model = CbcModel()
    assert model.run([8292] * 4) == [400] * 4

    model.write(TOP, DC_CONTROL, 0x12)
    assert model.run([8292] * 5) == [400, 300, 225, 169, 127]
    assert model.accumulator == 1221

    # negative accumulator floors
    model = CbcModel()
    model.write(TOP, DC_CONTROL, 0x12)
    assert model.run([8091] * 3) == [-404, -303, -227]

    model.write(TOP, DC_CONTROL, 0x02)
    assert model.run([8091]) == [-404]
    assert model.accumulator == 0


def test_dc_restart_without_samples_starts_from_zero():
    model = CbcModel()
    model.write(TOP, DC_CONTROL, 0x12)
    model.run([8292] * 5)
    assert model.accumulator == 1221

    # off and on again with the ADC stopped
    model.write(TOP, DC_CONTROL, 0x02)
    assert model.accumulator == 0
    model.write(TOP, DC_CONTROL, 0x12)
    assert model.run([8292] * 5) == [400, 300, 225, 169, 127]
    assert model.accumulator == 1221

    # a new shift with the removal left on keeps the accumulator
    model.write(TOP, DC_CONTROL, 0x13)
    assert model.accumulator == 1221
    assert model.run([8292]) == [400 - (1221 >> 3)]


def test_increment_loads_on_window_marker():
    model = CbcModel()
    tile = model.tiles[0]
    model.write(0, channel_address(0, NCO_INCREMENT), 0x1000)
    model.commit()
    model.run([8192] * 1024)
    assert tile.channels[0].phase == 0

    model.run([8192] * 100)
    model.write(0, channel_address(0, NCO_INCREMENT), 0x30)
    assert model.read(0, channel_address(0, NCO_INCREMENT))[1] == 0x30
    model.commit()
    model.run([8192] * 924)
    assert tile.channels[0].phase == (1024 * 0x1000) & 0xFFFFFF

    model.run([8192] * 10)
    assert tile.channels[0].phase == (1024 * 0x1000 + 10 * 0x30) & 0xFFFFFF


def test_registers_clamps_and_errors():
    model = CbcModel()
    assert model.read(TOP, ID) == [0x60000000, 0xCBC00606]

    for written, kept in [(0, 10), (9, 10), (12, 12), (17, 16), (31, 16)]:
        model.write(TOP, WINDOW_LOG2, written)
        assert model.read(TOP, WINDOW_LOG2)[1] == kept
    for written, kept in [(0, 0), (40, 40), (41, 40), (63, 40)]:
        model.write(3, ERROR_SHIFT, written)
        assert model.read(3, ERROR_SHIFT)[1] == kept
    for written, kept in [(0, 2048), (2047, 2048), (2049, 2049), (0x7FFF, 0x7FFF)]:
        model.write(3, RANGE, written)
        assert model.read(3, RANGE)[1] == kept

    # raw bits, zero-extended
    model.write(2, channel_address(4, GAIN), 0xFFFFF800)
    assert model.read(2, channel_address(4, GAIN)) == [0x48000042, 0x800]
    model.write(2, channel_address(4, COMMAND), 0xFFFF8000)
    assert model.read(2, channel_address(4, COMMAND))[1] == 0x8000
    model.write(2, channel_address(4, NCO_INCREMENT), 0xFFFFFFFF)
    assert model.read(2, channel_address(4, NCO_INCREMENT))[1] == 0xFFFFFF

    # read-only and absent registers
    model.write(5, TILE_INDEX, 0)
    model.write(5, channel_address(0, ERROR), 77)
    model.write(TOP, ID, 0)
    assert model.read(5, TILE_INDEX)[1] == 5
    assert model.read(5, channel_address(0, ERROR))[1] == 0
    assert model.read(TOP, ID)[1] == 0xCBC00606
    assert model.read(1, 0x07) == [0x44000007 | ERROR_BIT, ERROR_WORD]
    assert model.read(1, 0x65) == [0x44000065 | ERROR_BIT, ERROR_WORD]
    assert model.read(1, 0x75) == [0x44000075 | ERROR_BIT, ERROR_WORD]
    assert model.read(1, 0x85) == [0x44000085 | ERROR_BIT, ERROR_WORD]
    assert model.read(TOP, 0x7) == [0x60000007 | ERROR_BIT, ERROR_WORD]
    model.write(1, 0x85, 1234)
    assert model.read(1, channel_address(0, COMMAND))[1] == 0

    # absent targets and broadcast
    for target in (6, 7, 9, 10, 11, 12, 13, 14, BROADCAST):
        assert model.read(target, 0x05) == [0x40000000 | (target << 26) | ERROR_BIT | 5, ERROR_WORD]
    model.write(6, channel_address(0, AMPLITUDE), 99)
    model.write(BROADCAST, channel_address(1, START_WINDOW), 0x7F)
    for tile in range(6):
        assert model.read(tile, channel_address(0, AMPLITUDE))[1] == 0
        assert model.read(tile, channel_address(1, START_WINDOW))[1] == 0x3F

    # commit pending until the next marker
    model.commit()
    assert model.read(TOP, STATUS)[1] == 1
    model.run([8192] * 1024)
    assert model.read(TOP, STATUS)[1] == 0
    assert model.read(TOP, WINDOW_COUNT)[1] == 1
    assert model.read(TOP, LOAD_WINDOW)[1] == 1


def test_capture_layout_and_refusals():
    model = CbcModel()
    model.run([8192] * 100)
    model.write(TOP, CAPTURE, 1)
    assert model.read(TOP, CAPTURE)[1] == 1
    assert model.readback(0, 4) == [0xA2000000 | ERROR_BIT]

    # marker at the end of window 0, samples from sample 1024 on
    codes = [(n * 37) % 16384 for n in range(1024 * 16)]
    sent = model.run(codes[100:])
    samples = sent[924:924 + 1024]
    assert model.read(TOP, CAPTURE)[1] == 2
    words = model.readback(0, 1016)
    assert words[0] == 0xA0000000
    data = words[1:]
    assert data[0] == ((samples[1] & 0xFFFF) << 16) | (samples[0] & 0xFFFF)
    assert data[511] == ((samples[1023] & 0xFFFF) << 16) | (samples[1022] & 0xFFFF)
    for j in range(14):
        for k in range(6):
            for c in range(6):
                assert data[512 + 36 * j + 6 * k + c] == model.records[1 + j][6 * k + c]

    assert model.readback(990, 26) == [0xA00003DE] + data[990:1016]
    assert len(model.readback(1000, 24)) == 25
    assert model.readback(1000, 25) == [0xA00003E8 | ERROR_BIT]


def test_start_window_orders_channels():
    model = CbcModel()
    model.write(0, channel_address(0, START_WINDOW), 0)
    model.write(0, channel_address(1, START_WINDOW), 2)
    for channel in (0, 1):
        model.write(0, channel_address(channel, NCO_OFFSET), 0x400000)
        model.write(0, channel_address(channel, GAIN), 100)
        model.write(0, channel_address(channel, AMPLITUDE), 50)
    model.write(0, ERROR_SHIFT, 10)
    model.write(0, CONTROL, 1)
    model.commit()
    model.run([8193] * 1024 * 5)

    # e = 8188 and d = 199 in every window, run loaded at the end of window 0
    started = [[event.started for event in model.loop_log
                if event.tile == 0 and event.channel == channel] for channel in (0, 1)]
    assert started[0] == [False, True, True, True, True]
    assert started[1] == [False, False, False, True, True]
    assert model.tiles[0].channels[0].command == 4 * 199
    assert model.tiles[0].channels[1].command == 2 * 199
    assert model.tiles[0].amplitude_target(1, 2) == 0
    assert model.tiles[0].amplitude_target(1, 3) == 50

    # run = 0 stops every channel
    model.write(0, CONTROL, 0)
    model.commit()
    model.run([8193] * 1024 * 2)
    assert model.tiles[0].channels[0].command == 5 * 199
    assert model.tiles[0].amplitude_target(0, 6) == 0


def test_dac_word_and_ramp():
    assert dac_word(0, 1023, 0x400000) == 2045
    assert dac_word(32000, 1023, 0x400000) == 32767
    assert dac_word(-32000, 1023, 0xC00000) == -32768
    assert dac_word(0, 1, 0x800000) == -1
    assert dac_word(-7, 0, 0x123456) == -7

    amplitude, seen = 0, []
    for _ in range(5):
        amplitude = ramp_amplitude(amplitude, 10, 3)
        seen.append(amplitude)
    assert seen == [3, 6, 9, 10, 10]
    assert ramp_amplitude(0, 1023, 0) == 1023
    assert ramp_amplitude(20, 0, 8) == 12
    assert ramp_amplitude(5, 0, 8) == 0

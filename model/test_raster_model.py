# ==============================================================
# test_raster_model.py  hand-worked checks of the reference model
# ==============================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import raster_model as model


# ==============================================================
# Record builders
# ==============================================================

def constant_record(n, sample):
    return [model.join_word([sample] * 8)] * model.record_words(n - 1)


def samples_to_words(samples):
    return [model.join_word(samples[i:i + 8]) for i in range(0, len(samples), 8)]


# ==============================================================
# Scaling
# ==============================================================

def test_scale_reset_values():
    assert model.scale_sample(0, 0, 32) == (0, 0)
    assert model.scale_sample(1, 0, 32) == (0, 0)
    assert model.scale_sample(3, 0, 32) == (1, 0)
    assert model.scale_sample(255, 0, 32) == (127, 0)


def test_scale_offset_above_sample():
    # -10 * 32 = -320, -320 / 64 = -5
    assert model.scale_sample(10, 20, 32) == (0, 1)

    # -1 * 1 = -1 rounds down to -1, so the sample is off-screen
    assert model.scale_sample(19, 20, 1) == (0, 1)

    # -255 * 255 = -65025, floor(-1016.02) = -1017
    assert model.scale_sample(0, 255, 255) == (0, 1)


def test_scale_gain_limits():
    for sample in (0, 77, 255):
        assert model.scale_sample(sample, 100, 0) == (0, 0)

    # 255 * 255 = 65025, 65025 / 64 = 1016
    assert model.scale_sample(255, 0, 255) == (127, 1)
    assert model.scale_sample(0, 0, 255) == (0, 0)


def test_scale_clamp_edges():
    # 100 * 81 = 8100 gives 126, 100 * 82 = 8200 gives 128
    assert model.scale_sample(200, 100, 81) == (126, 0)
    assert model.scale_sample(200, 100, 82) == (127, 1)

    assert model.scale_sample(191, 64, 64) == (127, 0)
    assert model.scale_sample(192, 64, 64) == (127, 1)
    assert model.scale_sample(64, 64, 64) == (0, 0)
    assert model.scale_sample(63, 64, 64) == (0, 1)


def test_capture_byte_layout():
    assert model.capture_byte(5, 0) == 0x05
    assert model.capture_byte(0, 1) == 0x80
    assert model.capture_byte(127, 1) == 0xFF
    assert model.scale_word(0x00FF_0000_0000_0A02, 0, 32) == 0x007F_0000_0000_0501


# ==============================================================
# Capture
# ==============================================================

def test_capture_pretrigger():
    capture = model.Capture()
    capture.start(0, 4)
    records = []

    # trigger on word 2 comes before four words are written and is ignored
    for cycle in range(60):
        record = capture.push(cycle, cycle in (2, 10, 20))
        if record:
            records.append(record)

    assert records == [list(range(6, 38))]
    assert records[0][4] == 10

    # exactly four words before the trigger is enough
    capture.start(0, 4)
    for cycle in range(4, 40):
        record = capture.push(cycle, cycle == 8) or record

    assert record == list(range(4, 36))


def test_capture_pretrigger_limit():
    assert model.trigger_position(0, 200) == 31
    assert model.trigger_position(7, 255) == 255
    assert model.trigger_position(2, 95) == 95

    capture = model.Capture()
    capture.start(0, 200)
    for cycle in range(40):
        record = capture.push(cycle, cycle == 35)
        if record:
            break

    assert record == list(range(4, 36))


def test_capture_holdoff():
    capture = model.Capture(holdoff=50)
    capture.start(0, 0)
    first = None
    for cycle in range(32):
        first = capture.push(cycle, cycle == 0) or first

    # 40 cycles after the first trigger is too early, 50 is enough
    capture.start(0, 0)
    second = None
    for cycle in range(32, 100):
        second = capture.push(cycle, cycle in (40, 50)) or second

    assert first == list(range(0, 32))
    assert second == list(range(50, 82))


def run_triggers(capture, last, triggers, enable=True):
    """Pushes cycles up to last, each word equal to its cycle, with triggers on the listed cycles.

    A record opens at once if none is open, and again after each record
    ends while enable is set (N = 1, P = 0). Returns the trigger cycle of
    every record that ends.
    """
    taken = []
    if not capture.open:
        capture.start(0, 0)
    for cycle in range(capture.cycle, last):
        if not capture.open and enable:
            capture.start(0, 0)
        record = capture.push(cycle, cycle in triggers)
        if record:
            assert record == list(range(record[0], record[0] + 32))
            taken.append(record[0])
    return taken


def test_holdoff_count():
    capture = model.Capture(holdoff=3)
    assert capture.holdoff_count() == model.HOLDOFF_MAX

    # trigger word in cycle 5, so cycle 6 counts 1 and cycle 9 counts 4
    capture.start(0, 0)
    for cycle in range(6):
        capture.push(cycle, cycle == 5)
    assert capture.holdoff_count() == 1
    for cycle in range(6, 9):
        capture.push(cycle, 0)
    assert capture.holdoff_count() == 4


def test_holdoff_across_records():
    # 300 cycles span the record that ends in cycle 31 and the next one, which opens in cycle 32
    capture = model.Capture(holdoff=300)
    assert run_triggers(capture, 400, {0, 32, 150, 299, 300}) == [0, 300]

    # the count also runs while no record is open
    capture = model.Capture(holdoff=300)
    assert run_triggers(capture, 40, {0}, enable=False) == [0]
    capture.idle(200)
    assert run_triggers(capture, 400, {299, 300}) == [300]


def test_holdoff_above_16_bits():
    # 65,540 = 0x10004: a trigger 65,539 cycles after the last is held off, one 65,540 after is not
    capture = model.Capture(holdoff=65540)
    triggers = {0, 1000, 65535, 65539, 65540, 131079, 131080}
    assert run_triggers(capture, 131200, triggers) == [0, 65540, 131080]


def test_holdoff_upper_bits_only():
    # 0x00020000 = 131,072, with nothing in the lower 16 bits
    capture = model.Capture(holdoff=0x00020000)
    assert run_triggers(capture, 131200, {0, 65536, 65540, 131071, 131072}) == [0, 131072]


def test_holdoff_saturates():
    # 2^32 - 2 cycles after the last trigger is too early for 0xFFFFFFFF, 2^32 - 1 is enough
    capture = model.Capture(holdoff=0xFFFFFFFF)
    assert run_triggers(capture, 40, {0}, enable=False) == [0]
    capture.idle(4294967290 - capture.cycle)
    assert run_triggers(capture, 4294967330, {4294967294, 4294967295}, enable=False) == [4294967295]

    # the count stops at 4,294,967,295 however long it runs
    capture.idle(2 ** 33)
    assert capture.holdoff_count() == 4294967295
    assert capture.holdoff_passed()


def test_holdoff_write_in_window():
    # 0xFFFFFFFF written in cycle 2,000 holds off cycle 70,000, which 65,540 would have let through.
    # 100,000 written in cycle 70,010 is measured from cycle 0, not from the write.
    capture = model.Capture(holdoff=65540)
    assert run_triggers(capture, 2000, {0}) == [0]
    capture.set_holdoff(0xFFFFFFFF)
    assert run_triggers(capture, 70010, {65540, 70000}) == []
    capture.set_holdoff(100000)
    assert run_triggers(capture, 100100, {99999, 100000}) == [100000]

    # a value below the distance already run lets the next trigger through at once
    capture = model.Capture(holdoff=0xFFFFFFFF)
    assert run_triggers(capture, 4000, {0, 3000}) == [0]
    capture.set_holdoff(2000)
    assert run_triggers(capture, 5100, {5000}) == [5000]


def test_holdoff_resets():
    # rst_smp_n or a BIST exit in mid-holdoff: the next trigger is taken even at 0xFFFFFFFF
    capture = model.Capture(holdoff=0xFFFFFFFF)
    assert run_triggers(capture, 1000, {0, 500}) == [0]
    capture.reset()
    assert run_triggers(capture, 2000, {1510, 1800}) == [1510]

    # hresetn leaves the count alone and brings HOLDOFF = 0 until the next write
    capture.set_holdoff(0)
    assert run_triggers(capture, 3000, {2500}) == [2500]
    capture.set_holdoff(4000)
    assert run_triggers(capture, 4000, set()) == []
    capture.set_holdoff(0)
    assert run_triggers(capture, 4500, set()) == []
    capture.set_holdoff(4000)
    assert run_triggers(capture, 6600, {6499, 6500}) == [6500]


def test_holdoff_range():
    for cycles in (-1, 0x1_0000_0000):
        try:
            model.Capture(holdoff=cycles)
        except ValueError:
            continue
        raise AssertionError(f"HOLDOFF of {cycles} accepted")


# ==============================================================
# Segments and accumulation
# ==============================================================

def test_last_segment_is_one_row():
    samples = [100] * 255 + [180]
    raster = model.Rasterizer()
    raster.draw_samples(samples_to_words(samples), 1, 0, 32)

    # rows 50 and 90
    column_254 = raster.counters[254]
    assert column_254[49] == 0 and column_254[50] == 1 and column_254[90] == 1 and column_254[91] == 0
    assert sum(column_254) == 41

    assert raster.counters[255][90] == 1
    assert sum(raster.counters[255]) == 1

    assert raster.counters[0][50] == 1
    assert sum(raster.counters[0]) == 1


def test_segment_columns_at_n3():
    segments = model.record_segments(constant_record(3, 0), 3)
    assert len(segments) == 768
    assert [s.column for s in segments[:7]] == [0, 0, 0, 1, 1, 1, 2]
    assert segments[-1].column == 255


def test_dropped_segments():
    # rows with gain 64 and offset 64: 10 -> 0 off, 64 -> 0, 191 -> 127, 250 -> 127 off
    samples = [10, 20, 250, 255, 10, 64, 250, 191, 191] + [120] * 7
    points = samples_to_words(samples)
    buffer = [model.scale_word(word, 64, 64) for word in points]
    segments = model.record_segments(buffer, 1)

    assert [s.dropped for s in segments[:8]] == [True, False, True, False, False, False, False, False]
    assert (segments[1].row_low, segments[1].row_high) == (0, 127)
    assert (segments[4].row_low, segments[4].row_high) == (0, 0)
    assert (segments[6].row_low, segments[6].row_high) == (127, 127)

    raster = model.Rasterizer()
    raster.draw_record(buffer + [model.scale_word(model.join_word([120] * 8), 64, 64)] * 30, 1)
    assert sum(raster.counters[0]) == 0
    assert sum(raster.counters[1]) == 128
    assert sum(raster.counters[2]) == 0


def test_multi_stripe_segment():
    assert model.stripe_masks(5, 20) == [
        (0, [0, 0, 2, 3]),
        (1, [3, 3, 3, 3]),
        (2, [3, 3, 1, 0]),
    ]
    assert model.stripe_masks(0, 127)[-1] == (15, [3, 3, 3, 3])
    assert model.stripe_masks(9, 9) == [(1, [2, 0, 0, 0])]

    raster = model.Rasterizer()
    raster.add_segment(9, 5, 20)
    raster.add_segment(9, 20, 20)
    counts = raster.counters[9]
    assert counts[4] == 0 and counts[5] == 1 and counts[19] == 1 and counts[20] == 2 and counts[21] == 0

    # column 9 is local column 2 of partition 1
    banks = raster.bank_image(1)
    assert banks[2][0x20] == 0x0001_0000
    assert banks[3][0x20] == 0x0001_0001
    assert banks[2][0x22] == 0x0000_0002
    assert banks[3][0x22] == 0


def test_storage_locations():
    assert model.storage_location(0, 0) == (0, 0, 0x000, 0)
    assert model.storage_location(5, 3) == (1, 1, 0x010, 1)
    assert model.storage_location(130, 42) == (2, 1, 0x205, 0)
    assert model.storage_location(255, 127) == (3, 3, 0x3FF, 1)
    assert model.storage_location(7, 64) == (3, 0, 0x018, 0)


def test_saturation():
    raster = model.Rasterizer()
    raster.counters[17][33] = 65533
    for _ in range(4):
        raster.add_segment(17, 30, 40)

    assert raster.counters[17][33] == 65535
    assert raster.counters[17][30] == 4


# ==============================================================
# Readout
# ==============================================================

def test_readout_word_layout():
    raster = model.Rasterizer()
    raster.counters[6][3] = 0x1234
    raster.counters[4][3] = 0x00AB
    raster.counters[253][127] = 0xBEEF
    raster.counters[0][0] = 0x0001

    words = raster.drain(model.MODE_CLEAR, 0)
    assert len(words) == 8192
    assert words[0] == 0x0000_0000_0000_0001
    assert words[131] == 0x0000_1234_0000_00AB
    assert words[8191] == 0x0000_0000_BEEF_0000
    assert sum(1 for word in words if word) == 3


def test_clear_drain():
    raster = model.Rasterizer()
    raster.counters[100][50] = 900

    # the shift field is ignored when clearing
    first = raster.drain(model.MODE_CLEAR, 3)
    second = raster.drain(model.MODE_CLEAR, 0)

    assert first[25 * 128 + 50] == 900
    assert not any(second)


def test_decay_drain():
    raster = model.Rasterizer()
    raster.counters[1][0] = 0x8765
    raster.counters[2][1] = 0xFFFF
    raster.counters[3][2] = 7

    raster.drain(model.MODE_DECAY, 3)
    assert raster.counters[1][0] == 0x10EC
    assert raster.counters[2][1] == 0x1FFF
    assert raster.counters[3][2] == 0

    words = raster.drain(model.MODE_DECAY, 0)
    assert words[0] == 0x10EC_0000
    assert words[1] == 0x1FFF_0000_0000
    assert raster.counters[1][0] == 0x10EC

    raster.drain(model.MODE_DECAY, 15)
    assert raster.counters[1][0] == 0
    assert raster.counters[2][1] == 0
    assert model.write_back(0xFFFF, model.MODE_DECAY, 15) == 1


def test_record_counts():
    raster = model.Rasterizer()
    raster.record_count = 0xFFFF
    raster.draw_record(constant_record(1, 0), 1)
    assert raster.record_count == 0

    raster.draw_record(constant_record(1, 0), 1)
    raster.drain(model.MODE_CLEAR, 0)
    assert raster.frame_records == 1


def test_register_fields():
    assert model.acq_config(7, 0x40) == 0x0000_4007
    assert model.scale_config(0x12, 0x34) == 0x3412
    assert model.drain_config(1, 15) == 0xF1
    assert model.drain_fields(0x21) == (1, 2)
    assert model.holdoff_config(65540) == 0x0001_0004
    assert model.holdoff_config(0xFFFFFFFF) == 0xFFFF_FFFF


# ==============================================================
# Plain runner
# ==============================================================

if __name__ == "__main__":
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]

    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name} {type(error).__name__} {error}")

    print(f"{len(tests) - failures} of {len(tests)} passed")
    sys.exit(1 if failures else 0)

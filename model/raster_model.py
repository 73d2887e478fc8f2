# ==============================================================
# raster_model.py  reference model of the rasterizer function
# ==============================================================

from collections import deque, namedtuple

# ==============================================================
# Sizes
# ==============================================================

COLUMNS          = 256
ROWS             = 128
PARTITIONS       = 4
BANKS            = 4
BANK_WORDS       = 1024
SAMPLES_PER_WORD = 8
COUNTER_MAX      = 0xFFFF
COUNT_MASK       = 0xFFFF
HOLDOFF_MAX      = 0xFFFFFFFF
DRAIN_WORDS      = COLUMNS * ROWS // PARTITIONS

MODE_CLEAR = 0
MODE_DECAY = 1


# ==============================================================
# Register fields
# ==============================================================

def acq_config(spc, pretrigger, enable=0):
    return (spc & 0x7) | (pretrigger & 0xFF) << 8 | (enable & 1) << 16


def scale_config(offset, gain):
    return (offset & 0xFF) | (gain & 0xFF) << 8


def holdoff_config(cycles):
    if not 0 <= cycles <= HOLDOFF_MAX:
        raise ValueError(f"HOLDOFF of {cycles} cycles is outside 0 to {HOLDOFF_MAX}")
    return cycles


def drain_config(mode, shift):
    return (mode & 1) | (shift & 0xF) << 4


def drain_fields(value):
    return value & 1, (value >> 4) & 0xF


def record_words(spc):
    return 32 * (spc + 1)


def trigger_position(spc, pretrigger):
    return min(pretrigger, record_words(spc) - 1)


# ==============================================================
# Sample scaling
# ==============================================================

def scale_sample(sample, offset, gain):
    # Python's >> rounds toward minus infinity, as the arithmetic shift does.
    position = ((sample - offset) * gain) >> 6
    off = int(position < 0 or position > ROWS - 1)
    row = min(max(position, 0), ROWS - 1)
    return row, off


def capture_byte(row, off):
    return off << 7 | row


def split_word(word):
    return [(word >> (8 * k)) & 0xFF for k in range(SAMPLES_PER_WORD)]


def join_word(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * k)
    return word


def scale_word(word, offset, gain):
    stored = [capture_byte(*scale_sample(s, offset, gain)) for s in split_word(word)]
    return join_word(stored)


# ==============================================================
# Capture
# ==============================================================

class Capture:
    """Builds records from the per-cycle stream of scaled words.

    The caller decides when a record may start, which in the device
    depends on a free half. Every clk_smp cycle is pushed, also while no
    record is open, so that the holdoff counts real cycles. Long waits
    with no record open can be passed over with idle().
    """

    def __init__(self, holdoff=0):
        self.set_holdoff(holdoff)
        self.cycle = 0
        self.last_trigger = None
        self.open = False

    def set_holdoff(self, holdoff):
        """HOLDOFF as the clk_smp side holds it from the next pushed cycle on.

        A write in mid-holdoff does not restart the count, and the reset
        values that follow hresetn arrive here as set_holdoff(0).
        """
        self.holdoff = holdoff_config(holdoff)

    def reset(self):
        """rst_smp_n or a BIST exit: the open record is lost and the holdoff counts as passed."""
        self.open = False
        self.last_trigger = None

    def start(self, spc, pretrigger):
        self.words = record_words(spc)
        self.pretrigger = trigger_position(spc, pretrigger)
        self.stored = deque(maxlen=self.words)
        self.written = 0
        self.remaining = None
        self.open = True

    def idle(self, cycles):
        assert not self.open, "idle cycles are only skipped with no record open"
        self.cycle += cycles

    def holdoff_count(self):
        """Count of the current cycle: 1 in the cycle after an accepted trigger word, saturating."""
        if self.last_trigger is None:
            return HOLDOFF_MAX
        return min(self.cycle - self.last_trigger, HOLDOFF_MAX)

    def holdoff_passed(self):
        return self.holdoff_count() >= self.holdoff

    def push(self, word, trigger):
        finished = None

        if self.open:
            armed = self.remaining is None and self.written >= self.pretrigger
            self.stored.append(word)
            self.written += 1

            if armed and trigger and self.holdoff_passed():
                self.last_trigger = self.cycle
                self.remaining = self.words - self.pretrigger

            if self.remaining is not None:
                self.remaining -= 1
                if self.remaining == 0:
                    finished = list(self.stored)
                    self.open = False

        self.cycle += 1
        return finished


# ==============================================================
# Segments
# ==============================================================

Segment = namedtuple("Segment", "index column row_low row_high dropped")


def buffer_points(buffer_words):
    points = []
    for word in buffer_words:
        for byte in split_word(word):
            points.append((byte & 0x7F, byte >> 7))
    return points


def record_segments(buffer_words, n):
    points = buffer_points(buffer_words)
    last = len(points) - 1
    segments = []

    for index in range(len(points)):
        row, off = points[index]
        next_row, next_off = points[min(index + 1, last)]
        dropped = bool(off and next_off and row == next_row)
        segments.append(Segment(index, index // n, min(row, next_row), max(row, next_row), dropped))

    return segments


# ==============================================================
# Raster storage
# ==============================================================

def storage_location(column, row):
    """Partition, bank, address and counter half (0 low, 1 high) of a counter."""
    pair = row // 2
    address = (column // PARTITIONS) << 4 | pair // BANKS
    return column % PARTITIONS, pair % BANKS, address, row % 2


def stripe_masks(row_low, row_high):
    """Stripes of a segment in issue order, each with its 2-bit mask per bank."""
    stripes = []

    for stripe in range(row_low // 8, row_high // 8 + 1):
        masks = []
        for bank in range(BANKS):
            mask = 0
            for half in range(2):
                row = 8 * stripe + 2 * bank + half
                if row_low <= row <= row_high:
                    mask |= 1 << half
            masks.append(mask)
        stripes.append((stripe, masks))

    return stripes


def write_back(value, mode, shift):
    if mode == MODE_CLEAR:
        return 0
    return value >> shift


# ==============================================================
# Rasterizer
# ==============================================================

class Rasterizer:
    """Raster, record count and drains as seen at the top-level ports."""

    def __init__(self):
        self.counters = [[0] * ROWS for _ in range(COLUMNS)]
        self.record_count = 0
        self.frame_records = 0

    def add_segment(self, column, row_low, row_high):
        counts = self.counters[column]
        for row in range(row_low, row_high + 1):
            counts[row] = min(counts[row] + 1, COUNTER_MAX)

    def draw_record(self, buffer_words, n):
        for segment in record_segments(buffer_words, n):
            if not segment.dropped:
                self.add_segment(segment.column, segment.row_low, segment.row_high)
        self.record_count = (self.record_count + 1) & COUNT_MASK

    def draw_samples(self, sample_words, n, offset, gain):
        self.draw_record([scale_word(word, offset, gain) for word in sample_words], n)

    def readout_word(self, number):
        row = number % ROWS
        group = number // ROWS
        word = 0
        for partition in range(PARTITIONS):
            word |= self.counters[PARTITIONS * group + partition][row] << (16 * partition)
        return word

    def drain(self, mode, shift):
        self.frame_records = self.record_count
        words = []

        for number in range(DRAIN_WORDS):
            words.append(self.readout_word(number))
            row = number % ROWS
            group = number // ROWS
            for partition in range(PARTITIONS):
                column = PARTITIONS * group + partition
                self.counters[column][row] = write_back(self.counters[column][row], mode, shift)

        return words

    def bank_image(self, partition):
        """Contents of the four banks of one partition, 1024 words each."""
        banks = [[0] * BANK_WORDS for _ in range(BANKS)]

        for column in range(partition, COLUMNS, PARTITIONS):
            for row in range(ROWS):
                _, bank, address, half = storage_location(column, row)
                banks[bank][address] |= self.counters[column][row] << (16 * half)

        return banks

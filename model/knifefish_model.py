# Knifefish-LBS reference model

from dataclasses import dataclass, field

STRIPS = 96
PARTITIONS = 4
PARTITION_STRIPS = 24
HALF_STRIPS = 12
PHASES = 32
BEATS = 3
BEAT_BITS = 32

STROBE_SPACING = 3
BEAT_OFFSETS = (7, 8, 9)
CROSSING_MODULO = 4096

RING_DEPTH = 512
FIFO_DEPTH = 8
EVENT_MODULO = 1024
DAQ_MARKER = 0xA
L1_LATENCY_MIN = 4
L1_LATENCY_MAX = 500

COUNT_LIMIT = (1 << 32) - 1
OVERFLOW_BIT = 1 << 31
RATE_LIMIT = (1 << 24) - 1
STATUS_LIMIT = (1 << 16) - 1
RATE_GATE_MAX = 20

STRIP_CFG_RESET = 0x00007C00
ID_VALUE = 0x4B464C42

# Partition word addresses
PART_BIN_LIMIT = 0x300
PART_STRIP_CFG = 0x300
PART_CUT = 0x318
PART_RATE_GATE = 0x319
PART_HIST_CTRL = 0x31A
PART_HIST_STATUS = 0x31B
PART_HIST_DROPPED0 = 0x31C
PART_HIST_DROPPED1 = 0x31D
PART_RATE = 0x320

# Top byte offsets
TOP_ID = 0x000
TOP_HIST_CTRL = 0x004
TOP_CAL_CTRL = 0x008
TOP_L1_LATENCY = 0x00C
TOP_DAQ_DROPPED = 0x010
TOP_BX_ERRORS = 0x014
TOP_BX_COUNT = 0x018
TOP_EVENT_COUNT = 0x01C
TOP_CAL_RESULT = 0x400

OKAY = "OKAY"
ERROR = "ERROR"


def align(phase, offset):
    """Return the aligned phase and whether the offset carries the hit into the next crossing."""
    total = phase + offset
    return total % PHASES, total >= PHASES


def in_window(phase, start, width_m1):
    return (phase - start) % PHASES <= width_m1


def cut_limit(cut):
    """Widest run that survives, or None when the cut is off."""
    return {1: 1, 2: 2}.get(cut & 3)


def cluster_cut(bits, cuts):
    """Apply each partition's cut to a 96-strip frame."""
    result = list(bits)
    start = 0
    while start < STRIPS:
        if not bits[start]:
            start += 1
            continue

        # Find the run of adjacent hit strips
        end = start
        while end < STRIPS and bits[end]:
            end += 1
        width = end - start

        # Remove every strip of a run wider than its partition's cut
        for strip in range(start, end):
            limit = cut_limit(cuts[strip // PARTITION_STRIPS])
            if limit is not None and width > limit:
                result[strip] = 0
        start = end
    return result


def calibrate_channel(bins, width):
    """Return (start, no_hits) of the circular window of `width` bins with the most hits."""
    if not any(bins):
        return 0, True

    # Slide the window one bin at a time and keep the first maximum
    total = sum(bins[bin_index % PHASES] for bin_index in range(width))
    best_start = 0
    best_total = total
    for start in range(1, PHASES):
        total += bins[(start + width - 1) % PHASES] - bins[start - 1]
        if total > best_total:
            best_total = total
            best_start = start
    return best_start, False


def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


@dataclass
class StripConfig:
    offset: int = 0
    win_start: int = 0
    win_width_m1: int = 31
    delay: int = 0
    mask: bool = False

    @classmethod
    def from_word(cls, word, delay_depth):
        delay = min((word >> 16) & 0x3F, delay_depth - 1)
        return cls(word & 0x1F, (word >> 5) & 0x1F, (word >> 10) & 0x1F, delay, bool(word >> 15 & 1))

    def word(self):
        return self.offset | self.win_start << 5 | self.win_width_m1 << 10 | int(self.mask) << 15 | self.delay << 16


@dataclass
class Frame:
    count: int
    strobe_cycle: int
    bits: list
    hit_cycles: dict = field(default_factory=dict)

    @property
    def crossing(self):
        return self.count % CROSSING_MODULO

    @property
    def beats(self):
        """(cycle, trig_data) of beats 0 to 2."""
        result = []
        for beat in range(BEATS):
            data = bits_to_int(self.bits[beat * BEAT_BITS:(beat + 1) * BEAT_BITS])
            result.append((self.strobe_cycle + BEAT_OFFSETS[beat], data))
        return result

    @property
    def last_beat_cycle(self):
        return self.strobe_cycle + BEAT_OFFSETS[-1]

    def partition_counts(self):
        return [sum(self.bits[p * PARTITION_STRIPS:(p + 1) * PARTITION_STRIPS]) for p in range(PARTITIONS)]

    def ring_word(self):
        word = bits_to_int(self.bits)
        word |= self.crossing << 96
        for partition, hits in enumerate(self.partition_counts()):
            word |= hits << (108 + 5 * partition)
        return word


@dataclass
class DaqEvent:
    number: int
    crossing: int
    not_written: bool
    dropped_before: bool
    ring_word: object

    @property
    def words(self):
        """The 10 words on daq_data. Payload words of a not-written event are None."""
        header = DAQ_MARKER << 12 | int(self.not_written) << 11 | int(self.dropped_before) << 10 | self.number
        result = [header, self.crossing]
        for index in range(8):
            if self.ring_word is None:
                result.append(None)
            else:
                result.append((self.ring_word >> (16 * index)) & 0xFFFF)
        return result


class HistogramHalf:
    def __init__(self, first_strip):
        self.first_strip = first_strip
        self.bins = [0] * (HALF_STRIPS * PHASES)
        self.reset()

    def reset(self):
        self.dropped = 0
        self.overflow = False
        self.last_served = HALF_STRIPS - 1
        self.pending = {}

    def clear(self):
        self.bins = [0] * (HALF_STRIPS * PHASES)
        self.overflow = False
        self.pending = {}

    def load(self, hits, phases):
        if self.overflow:
            return
        for local in range(HALF_STRIPS):
            strip = self.first_strip + local
            if hits[strip]:
                self.pending[local] = phases[strip]

    def serve(self, slots):
        """Serve pending hits, one per cycle. With slots None every pending hit is served."""
        served = 0
        while self.pending and (slots is None or served < slots):
            local = self._next_pending()
            address = local * PHASES + self.pending.pop(local)
            self.last_served = local
            served += 1

            # Write the increment, then stop for good once bit 31 is seen
            old = self.bins[address]
            self.bins[address] = old + 1
            if old & OVERFLOW_BIT:
                self.overflow = True
                self.pending = {}
                return

        self.dropped = min(self.dropped + len(self.pending), COUNT_LIMIT)
        self.pending = {}

    def _next_pending(self):
        for step in range(1, HALF_STRIPS + 1):
            local = (self.last_served + step) % HALF_STRIPS
            if local in self.pending:
                return local
        raise LookupError("no pending hit")


class KnifefishModel:
    def __init__(self, delay_depth=32):
        self.delay_depth = delay_depth
        self.halves = [HistogramHalf(first) for first in range(0, STRIPS, HALF_STRIPS)]
        self.ring = [0] * RING_DEPTH
        self.reset()

    # Reset the main domain
    def reset(self):
        """Main reset. Histogram bins and ring contents are kept."""
        self.strips = [StripConfig.from_word(STRIP_CFG_RESET, self.delay_depth) for _ in range(STRIPS)]
        self.cuts = [0] * PARTITIONS
        self.rate_gates = [10] * PARTITIONS
        self.hist_run = False
        self.partition_run = [False] * PARTITIONS
        self.cal_width = 32
        self.l1_latency = 4
        self.cal_results = [(0, False)] * STRIPS

        self.count = 0
        self.last_strobe_cycle = None
        self.strobe_cycles = {}
        self.bx_errors = 0
        self.carry = [None] * STRIPS
        self.line = [{} for _ in range(STRIPS)]
        self.frames = []

        self.rate_counts = [0] * STRIPS
        self.rates = [0] * STRIPS

        for half in self.halves:
            half.reset()

        self.events = []
        self.daq_dropped = 0
        self.drop_flag = False

    # Step one strobe
    def strobe(self, cycle, hits, phases, l1a=False, events_done=None):
        """Present one strobe cycle. Returns the frame, or None for an ignored strobe.

        events_done is the number of events whose word 9 has been transferred since
        reset, up to and including the edge that samples l1a. None means the FIFO
        is always drained.
        """
        if self.last_strobe_cycle is not None and cycle - self.last_strobe_cycle < STROBE_SPACING:
            self.bx_errors = min(self.bx_errors + 1, STATUS_LIMIT)
            return None

        # Serve the previous crossing's histogram hits
        if self.last_strobe_cycle is not None:
            for half in self.halves:
                half.serve(cycle - self.last_strobe_cycle)
        self.last_strobe_cycle = cycle

        count = self.count
        self.strobe_cycles[count] = cycle
        frame = self._make_frame(count, cycle, hits, phases)
        self.frames.append(frame)
        self.ring[count % RING_DEPTH] = frame.ring_word()

        self._count_rates(count, hits)
        for index, half in enumerate(self.halves):
            if self.partition_run[index // 2]:
                half.load(hits, phases)

        if l1a:
            self._trigger(count, events_done)

        self.count += 1
        return frame

    def finish(self):
        """Serve every hit still pending, as when no further strobe comes."""
        for half in self.halves:
            half.serve(None)

    def _make_frame(self, count, cycle, hits, phases):
        raw_bits = [0] * STRIPS
        sources = {}
        for strip in range(STRIPS):
            config = self.strips[strip]

            # Align the raw hit
            own = False
            carried = False
            if hits[strip] and in_window(phases[strip], config.win_start, config.win_width_m1):
                carried = align(phases[strip], config.offset)[1]
                own = not carried
            entry = []
            if own:
                entry.append(count)
            if self.carry[strip] is not None:
                entry.append(self.carry[strip])
            self.carry[strip] = count if carried else None

            # Store in the delay line and read the programmed tap, which a set MASK reads as no hit
            line = self.line[strip]
            line[count] = entry
            line.pop(count - self.delay_depth, None)
            tapped = line.get(count - config.delay, [])
            if tapped and not config.mask:
                raw_bits[strip] = 1
                sources[strip] = tuple(self.strobe_cycles[source] for source in tapped)

        bits = cluster_cut(raw_bits, self.cuts)
        hit_cycles = {strip: sources[strip] for strip in sources if bits[strip]}
        return Frame(count, cycle, bits, hit_cycles)

    def _count_rates(self, count, hits):
        for partition in range(PARTITIONS):
            first = partition * PARTITION_STRIPS
            for strip in range(first, first + PARTITION_STRIPS):
                if hits[strip]:
                    self.rate_counts[strip] = min(self.rate_counts[strip] + 1, RATE_LIMIT)

            # Copy the counts at the end of the gate, which is aligned to the crossing count
            mask = (1 << self.rate_gates[partition]) - 1
            if count & mask == mask:
                for strip in range(first, first + PARTITION_STRIPS):
                    self.rates[strip] = self.rate_counts[strip]
                    self.rate_counts[strip] = 0

    def _trigger(self, count, events_done):
        queued = len(self.events)
        waiting = 0 if events_done is None else queued - events_done
        if waiting >= FIFO_DEPTH:
            self.daq_dropped = min(self.daq_dropped + 1, STATUS_LIMIT)
            self.drop_flag = True
            return

        target = count - self.l1_latency
        not_written = target < 0
        event = DaqEvent(
            number=queued % EVENT_MODULO,
            crossing=target % CROSSING_MODULO,
            not_written=not_written,
            dropped_before=self.drop_flag,
            ring_word=None if not_written else self.ring[target % RING_DEPTH],
        )
        self.events.append(event)
        self.drop_flag = False

    # Control the histograms
    def histogram_running(self):
        return self.hist_run or any(self.partition_run)

    def clear_histograms(self):
        for half in self.halves:
            half.clear()

    def bins(self, strip):
        half = self.halves[strip // HALF_STRIPS]
        local = strip % HALF_STRIPS
        return half.bins[local * PHASES:(local + 1) * PHASES]

    def set_bin(self, strip, phase, value):
        half = self.halves[strip // HALF_STRIPS]
        half.bins[(strip % HALF_STRIPS) * PHASES + phase] = value

    def calibrate(self, width=None):
        width = self.cal_width if width is None else width
        self.cal_results = [calibrate_channel(self.bins(strip), width) for strip in range(STRIPS)]
        return self.cal_results

    # Write the configuration
    def set_strip(self, strip, **fields):
        config = self.strips[strip]
        for name, value in fields.items():
            setattr(config, name, value)
        config.delay = min(config.delay, self.delay_depth - 1)

    def write_partition(self, partition, address, value):
        """Partition bus write, as seen through the partition's own AHB range."""
        if address < PART_BIN_LIMIT:
            return ERROR
        if PART_STRIP_CFG <= address < PART_STRIP_CFG + PARTITION_STRIPS:
            strip = partition * PARTITION_STRIPS + address - PART_STRIP_CFG
            self.strips[strip] = StripConfig.from_word(value, self.delay_depth)
        elif address == PART_CUT:
            self.cuts[partition] = value & 3
        elif address == PART_RATE_GATE:
            self.rate_gates[partition] = min(value & 0x1F, RATE_GATE_MAX)
        elif address == PART_HIST_CTRL:
            self.partition_run[partition] = bool(value & 1)
            if value & 2:
                for half in self.halves[2 * partition:2 * partition + 2]:
                    half.clear()
        return OKAY

    def write_broadcast(self, address, value):
        if address < PART_BIN_LIMIT:
            return ERROR
        for partition in range(PARTITIONS):
            self.write_partition(partition, address, value)
        return OKAY

    def write_top(self, offset, value):
        if offset == TOP_HIST_CTRL:
            self.hist_run = bool(value & 1)
            self.partition_run = [self.hist_run] * PARTITIONS
            if value & 2:
                self.clear_histograms()
        elif offset == TOP_CAL_CTRL:
            width = value & 0x3F
            if not 1 <= width <= 32:
                return ERROR
            if value & 0x100 and self.histogram_running():
                return ERROR
            self.cal_width = width
            if value & 0x100:
                self.calibrate()
        elif offset == TOP_L1_LATENCY:
            latency = value & 0x1FF
            if not L1_LATENCY_MIN <= latency <= L1_LATENCY_MAX:
                return ERROR
            self.l1_latency = latency
        return OKAY

    # Read the registers
    def read_partition(self, partition, address):
        """Return (response, data) of a read through the partition's AHB range."""
        first = partition * PARTITION_STRIPS
        if address < PART_BIN_LIMIT:
            if self.histogram_running():
                return ERROR, 0
            strip, phase = divmod(address, PHASES)
            return OKAY, self.bins(first + strip)[phase]
        halves = self.halves[2 * partition:2 * partition + 2]
        if PART_STRIP_CFG <= address < PART_STRIP_CFG + PARTITION_STRIPS:
            return OKAY, self.strips[first + address - PART_STRIP_CFG].word()
        if address == PART_CUT:
            return OKAY, self.cuts[partition]
        if address == PART_RATE_GATE:
            return OKAY, self.rate_gates[partition]
        if address == PART_HIST_CTRL:
            return OKAY, int(self.partition_run[partition])
        if address == PART_HIST_STATUS:
            busy = 3 if self.partition_run[partition] else 0
            return OKAY, busy | int(halves[0].overflow) << 2 | int(halves[1].overflow) << 3
        if address == PART_HIST_DROPPED0:
            return OKAY, halves[0].dropped
        if address == PART_HIST_DROPPED1:
            return OKAY, halves[1].dropped
        if PART_RATE <= address < PART_RATE + PARTITION_STRIPS:
            return OKAY, self.rates[first + address - PART_RATE]
        return OKAY, 0

    def read_top(self, offset):
        if TOP_CAL_RESULT <= offset < TOP_CAL_RESULT + 4 * STRIPS and offset % 4 == 0:
            start, no_hits = self.cal_results[(offset - TOP_CAL_RESULT) // 4]
            return OKAY, start | int(no_hits) << 5
        values = {
            TOP_ID: ID_VALUE,
            TOP_HIST_CTRL: int(self.hist_run),
            TOP_CAL_CTRL: self.cal_width,
            TOP_L1_LATENCY: self.l1_latency,
            TOP_DAQ_DROPPED: self.daq_dropped,
            TOP_BX_ERRORS: self.bx_errors,
            TOP_BX_COUNT: (self.count - 1) % CROSSING_MODULO if self.count else 0,
            TOP_EVENT_COUNT: len(self.events) % EVENT_MODULO,
        }
        return OKAY, values.get(offset, 0)

    # Measure one hit
    def hit_latency(self, strip, source_count):
        """Cycles from the strobe of `source_count` to the last beat of the frame carrying that hit."""
        cycle = self.strobe_cycles[source_count]
        for frame in self.frames:
            if cycle in frame.hit_cycles.get(strip, ()):
                return frame.last_beat_cycle - cycle
        return None


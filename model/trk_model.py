#!/usr/bin/env python3
# ===========================================================================
# trk_model.py : bit-exact packet model of the tracking core
# ===========================================================================

import argparse
import sys
import time

import numpy as np


# ===========================================================================
# Constants
# ===========================================================================

SEGMENT_SAMPLES = 20460
WORD_SAMPLES    = 16
DEADLINE_WORDS  = 2474
PASS_PAIRS      = SEGMENT_SAMPLES // 2
PASSES          = 4
ENGINES         = 4
CHANNELS        = 16
SEGMENT_MODULUS = 4096
EPOCH_MODULUS   = 16
MASK32          = 0xFFFFFFFF
SUM_LIMIT       = 1 << 23

CARRIER_AID_SCALE = 26146312
CHIP_AID_SCALE    = 108943

# timing in nanoseconds
CORE_NS         = 7.5
LINK_NS         = 20.0
SAMPLE_NS       = 24.43
WORD_NS         = WORD_SAMPLES * SAMPLE_NS
PASS_NS         = PASS_PAIRS * CORE_NS
REPLAY_CYCLES   = PASSES * PASS_PAIRS
REPLAY_NS       = REPLAY_CYCLES * CORE_NS
UPDATE_NS       = 1000.0
ANSWER_NS       = 100.0
LINK_TIMEOUT_NS = 1024 * CORE_NS
WATCHDOG_NS     = 104 * CORE_NS + 500.0

# packet types
WRITE_REG = 0x01
READ_REG  = 0x02
AIDING    = 0x03
REPORT    = 0x81
READ_DATA = 0x82
EVENT     = 0x83

HOST_LENGTHS = {WRITE_REG: 7, READ_REG: 3, AIDING: 52}

EVENT_RESET    = 0x01
EVENT_WATCHDOG = 0x02

# registers
REG_ID             = 0x00
REG_LOOP_GAIN      = 0x01
REG_LOCK_THRESH    = 0x02
REG_STATUS         = 0x03
REG_REPLAY_CYCLES  = 0x04
REG_REPLAY_BUBBLES = 0x05
REG_LINK_ERRORS    = 0x06
REG_SEG_COUNTS     = 0x07
REG_CH_CFG         = 0x10
REG_CH_CAR_RATE    = 0x20
REG_CH_CHIP_RATE   = 0x30

LOOP_GAIN_RESET   = 0x0E050E05
LOCK_THRESH_RESET = 0x00000400
LOOP_GAIN_MASK    = 0x1F1F1F1F
LOCK_THRESH_MASK  = 0x00FFFFFF
CH_CFG_LAGS_RESET = (2, 1, 3, 4, 5)

# link error counter fields
ERROR_CHECKSUM  = 0
ERROR_UNKNOWN   = 1
ERROR_TRUNCATED = 2
ERROR_AIDING    = 3

# sample and oscillator tables
COMPONENT = np.array([1, 3, -1, -3], dtype=np.int64)
COSINE    = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE      = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


# ===========================================================================
# Utilities
# ===========================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def little_endian(value, count):
    return [(value >> (8 * index)) & 0xFF for index in range(count)]


def checksum(body):
    return (-sum(body)) & 0xFF


def packet(body):
    return list(body) + [checksum(body)]


def make_tag(epoch, segment):
    return ((epoch % EPOCH_MODULUS) << 12) | (segment % SEGMENT_MODULUS)


def scale_aid(doppler, factor):
    return ((signed(doppler, 24) * factor) >> 24) & MASK32


def first_word(segment):
    return (SEGMENT_SAMPLES * segment) // WORD_SAMPLES


def last_word(segment):
    return (SEGMENT_SAMPLES * (segment + 1) - 1) // WORD_SAMPLES


def cfg_value(enable, lag_values, lags):
    value = 1 if enable else 0
    for slot, lag in enumerate(lag_values[:lags]):
        value |= (lag - 1) << (3 * slot + 8)
    return value


def cfg_lags(value, lags):
    return [((value >> (3 * slot + 8)) & 7) + 1 for slot in range(lags)]


# ===========================================================================
# Host packets
# ===========================================================================

def write_reg_packet(address, data):
    return packet([WRITE_REG, address & 0xFF] + little_endian(data, 4))


def read_reg_packet(address):
    return packet([READ_REG, address & 0xFF])


def aiding_packet(tag, dopplers):
    body = [AIDING] + little_endian(tag, 2)
    for doppler in dopplers:
        body += little_endian(doppler & 0xFFFFFF, 3)
    return packet(body)


def report_length(lags):
    return 20 + 6 * lags


# ===========================================================================
# Correlator
# ===========================================================================

def unpack_samples(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(WORD_SAMPLES, dtype=np.uint64) * np.uint64(4)
    nibbles = ((words[:, None] >> shifts[None, :]) & np.uint64(0xF))
    nibbles = nibbles.reshape(-1).astype(np.intp)
    return COMPONENT[nibbles >> 2], COMPONENT[nibbles & 3]


def octants(phase, rate):
    index = np.arange(SEGMENT_SAMPLES, dtype=np.uint64)
    phases = (np.uint64(phase) + index * np.uint64(rate)) & np.uint64(MASK32)
    return (phases >> np.uint64(29)).astype(np.intp)


def wipe_sum(real, imaginary, octant):
    cosine = COSINE[octant]
    sine = SINE[octant]
    total_i = int(np.sum(real * cosine + imaginary * sine))
    total_q = int(np.sum(imaginary * cosine - real * sine))
    return total_i, total_q


def correlate(inphase, quadrature, context):
    assert len(inphase) == SEGMENT_SAMPLES

    # carrier sum of squared samples
    carrier = octants(context["carrier_phase"], context["carrier_rate"])
    squared_i = inphase * inphase - quadrature * quadrature
    squared_q = 2 * inphase * quadrature
    carrier_sum = wipe_sum(squared_i, squared_q, carrier)

    # lag sums
    chip = octants(context["chip_phase"], context["chip_rate"])
    lag_sums = []
    for lag in context["lags"]:
        late_i = inphase[lag:]
        late_q = quadrature[lag:]
        early_i = inphase[:-lag]
        early_q = quadrature[:-lag]
        product_i = late_i * early_i + late_q * early_q
        product_q = late_q * early_i - late_i * early_q
        lag_sums.append(wipe_sum(product_i, product_q, chip[lag:]))

    # range check
    for total in [carrier_sum] + lag_sums:
        for value in total:
            assert -SUM_LIMIT <= value < SUM_LIMIT, "sum exceeds 24 bits"

    return {
        "carrier_end": (context["carrier_phase"] + SEGMENT_SAMPLES * context["carrier_rate"]) & MASK32,
        "chip_end": (context["chip_phase"] + SEGMENT_SAMPLES * context["chip_rate"]) & MASK32,
        "carrier_sum": carrier_sum,
        "lag_sums": lag_sums,
    }


def correlate_scalar(inphase, quadrature, context):
    inphase = [int(value) for value in inphase]
    quadrature = [int(value) for value in quadrature]
    carrier_i = carrier_q = 0
    lag_sums = [[0, 0] for _ in context["lags"]]
    for index in range(SEGMENT_SAMPLES):
        carrier_octant = ((context["carrier_phase"] + index * context["carrier_rate"]) & MASK32) >> 29
        chip_octant = ((context["chip_phase"] + index * context["chip_rate"]) & MASK32) >> 29
        real = inphase[index] ** 2 - quadrature[index] ** 2
        imaginary = 2 * inphase[index] * quadrature[index]
        cosine = int(COSINE[carrier_octant])
        sine = int(SINE[carrier_octant])
        carrier_i += real * cosine + imaginary * sine
        carrier_q += imaginary * cosine - real * sine
        cosine = int(COSINE[chip_octant])
        sine = int(SINE[chip_octant])
        for slot, lag in enumerate(context["lags"]):
            if index < lag:
                continue
            real = inphase[index] * inphase[index - lag] + quadrature[index] * quadrature[index - lag]
            imaginary = quadrature[index] * inphase[index - lag] - inphase[index] * quadrature[index - lag]
            lag_sums[slot][0] += real * cosine + imaginary * sine
            lag_sums[slot][1] += imaginary * cosine - real * sine
    return (carrier_i, carrier_q), [tuple(pair) for pair in lag_sums]


# ===========================================================================
# Loop state
# ===========================================================================

class Loop:

    def __init__(self):
        self.phase = 0
        self.integrator = 0
        self.fraction = 0
        self.last_aid = 0

    def start(self, rate):
        self.phase = 0
        self.integrator = rate & MASK32
        self.fraction = 0
        self.last_aid = 0

    def update(self, end_phase, error, proportional_shift, integral_shift):
        # section 5.3: the error times 2^16, shifted right by ki into the
        # integrator and its 16-bit fraction, and by kp into the phase
        scaled = error << 16
        integral = ((self.integrator << 16) | self.fraction) + (scaled >> integral_shift)
        self.integrator = (integral >> 16) & MASK32
        self.fraction = integral & 0xFFFF
        self.phase = (end_phase + (scaled >> proportional_shift)) & MASK32

    def skip(self):
        self.phase = (self.phase + SEGMENT_SAMPLES * (self.integrator + self.last_aid)) & MASK32


class Channel:

    def __init__(self):
        self.carrier = Loop()
        self.chip = Loop()
        self.lock_count = 0

    def flags(self, skipped):
        locked = 1 if self.lock_count >= 8 else 0
        return locked | (2 if skipped else 0) | (self.lock_count << 4)


# ===========================================================================
# Core model
# ===========================================================================

class TrackingModel:
    """Packet-level model of trk_core fed by a sample stream and host bytes.

    words is the whole sample stream as 64-bit words, word w being written
    into the delay line at (w + 1) * WORD_NS.  run() takes the host timeline
    and returns the outgoing packets in order.
    """

    def __init__(self, lags, words, watchdog_at_end=True):
        assert 2 <= lags <= 5
        self.lags = lags
        self.words = np.asarray(words, dtype=np.uint64)
        self.stream_words = len(self.words)
        self.watchdog_at_end = watchdog_at_end
        self.inphase, self.quadrature = unpack_samples(self.words)

        # registers
        self.loop_gain = LOOP_GAIN_RESET
        self.lock_thresh = LOCK_THRESH_RESET
        self.ch_cfg = [cfg_value(False, CH_CFG_LAGS_RESET, lags)] * CHANNELS
        self.link_errors = [0, 0, 0, 0]
        self.segments_skipped = 0
        self.restarts = 0
        self.last_replay_tag = 0
        self.replay_cycles = 0
        self.replay_bubbles = 0

        # loops
        self.channels = [Channel() for _ in range(CHANNELS)]

        # segment states
        self.epoch = 0
        self.epoch_first_word = 0
        self.next_segment = 0
        self.running = None
        self.aiding = {}
        self.watchdog_done = False

        # output
        self.packets = []
        self.received_floor = 0
        self.log = []

    # -----------------------------------------------------------------------
    # Sample-domain positions
    # -----------------------------------------------------------------------

    def words_written(self, now):
        count = int(np.floor(now / WORD_NS + 1e-9))
        return max(0, min(count, self.stream_words))

    def writing_segment(self, now):
        epoch_words = max(0, self.words_written(now) - self.epoch_first_word)
        return (epoch_words * WORD_SAMPLES) // SEGMENT_SAMPLES

    def word_time(self, epoch_word):
        index = self.epoch_first_word + epoch_word
        if index >= self.stream_words:
            return float("inf")
        return (index + 1) * WORD_NS

    def complete_time(self, segment):
        return self.word_time(last_word(segment))

    def deadline_time(self, segment):
        return self.word_time(first_word(segment) + DEADLINE_WORDS)

    def segment_samples(self, segment):
        start = (self.epoch_first_word * WORD_SAMPLES) + segment * SEGMENT_SAMPLES
        stop = start + SEGMENT_SAMPLES
        return self.inphase[start:stop], self.quadrature[start:stop]

    # -----------------------------------------------------------------------
    # Sample-domain events
    # -----------------------------------------------------------------------

    def next_event(self):
        events = []
        if self.running is not None:
            events.append((self.running["end"], 0, "finish"))

        segment = self.next_segment
        deadline = self.deadline_time(segment)
        start = float("inf")
        if segment in self.aiding:
            start = max(self.complete_time(segment), self.aiding[segment]["time"])
            if self.running is not None:
                start = max(start, self.running["end"])
        if start < deadline:
            events.append((start, 1, "start"))
        elif deadline < float("inf"):
            events.append((deadline, 1, "skip"))

        if self.watchdog_at_end and not self.watchdog_done:
            events.append((self.stream_words * WORD_NS + WATCHDOG_NS, 2, "watchdog"))

        events = [event for event in events if event[0] < float("inf")]
        if not events:
            return None
        return min(events)

    def advance(self, now):
        while True:
            event = self.next_event()
            if event is None or event[0] > now:
                return
            when, _, kind = event
            if kind == "finish":
                self.finish(when)
            elif kind == "start":
                self.replay(when)
            elif kind == "skip":
                self.skip(when)
            else:
                self.watchdog_done = True
                self.restart(when, EVENT_WATCHDOG, self.stream_words)

    def step(self):
        event = self.next_event()
        if event is None:
            return False
        self.advance(event[0])
        return True

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def emit(self, when, body, note):
        self.packets.append({"time": when, "order": len(self.packets),
                             "bytes": packet(body), "note": note,
                             "after": self.received_floor})

    def ordered_packets(self):
        ordered = sorted(self.packets, key=lambda item: (item["time"], item["order"]))
        free = 0.0
        for item in ordered:
            begin = max(item["time"], free)
            free = begin + len(item["bytes"]) * LINK_NS
            item["received"] = free
        return ordered

    def report(self, when, tag, channel, flags, carrier_end, chip_end, carrier_sum, lag_sums):
        body = [REPORT] + little_endian(tag, 2) + [channel, flags]
        body += little_endian(carrier_end, 4) + little_endian(chip_end, 4)
        body += little_endian(carrier_sum[0], 3) + little_endian(carrier_sum[1], 3)
        for total in lag_sums:
            body += little_endian(total[0], 3) + little_endian(total[1], 3)
        assert len(body) + 1 == report_length(self.lags)
        note = "REPORT tag %04x channel %d flags %02x" % (tag, channel, flags)
        self.emit(when, body, note)

    # -----------------------------------------------------------------------
    # Replay
    # -----------------------------------------------------------------------

    def replay(self, when):
        segment = self.next_segment
        aiding = self.aiding.pop(segment)
        tag = aiding["tag"]
        self.running = {"tag": tag, "end": when + REPLAY_NS}
        self.last_replay_tag = tag
        self.next_segment += 1
        self.log.append((when, "replay %04x" % tag))

        inphase, quadrature = self.segment_samples(segment)
        carrier_kp = self.loop_gain & 31
        carrier_ki = (self.loop_gain >> 8) & 31
        chip_kp = (self.loop_gain >> 16) & 31
        chip_ki = (self.loop_gain >> 24) & 31

        for pass_index in range(PASSES):
            for engine in range(ENGINES):
                number = ENGINES * engine + pass_index
                channel = self.channels[number]
                config = self.ch_cfg[number]

                # context build
                carrier_aid = scale_aid(aiding["doppler"][number], CARRIER_AID_SCALE)
                chip_aid = scale_aid(aiding["doppler"][number], CHIP_AID_SCALE)
                context = {
                    "carrier_phase": channel.carrier.phase,
                    "carrier_rate": (channel.carrier.integrator + carrier_aid) & MASK32,
                    "chip_phase": channel.chip.phase,
                    "chip_rate": (channel.chip.integrator + chip_aid) & MASK32,
                    "lags": cfg_lags(config, self.lags),
                }
                channel.carrier.last_aid = carrier_aid
                channel.chip.last_aid = chip_aid

                if not config & 1:
                    continue

                # pass and loop update
                dump = correlate(inphase, quadrature, context)
                carrier_error = dump["carrier_sum"][1]
                chip_error = dump["lag_sums"][0][1]
                channel.carrier.update(dump["carrier_end"], carrier_error, carrier_kp, carrier_ki)
                channel.chip.update(dump["chip_end"], chip_error, chip_kp, chip_ki)

                # lock detector
                magnitude_i = abs(dump["carrier_sum"][0])
                magnitude_q = abs(dump["carrier_sum"][1])
                if magnitude_i >= self.lock_thresh and magnitude_i > 2 * magnitude_q:
                    channel.lock_count = min(15, channel.lock_count + 1)
                else:
                    channel.lock_count = max(0, channel.lock_count - 1)

                ready = when + (pass_index + 1) * PASS_NS + UPDATE_NS + engine
                self.report(ready, tag, number, channel.flags(False), dump["carrier_end"],
                            dump["chip_end"], dump["carrier_sum"], dump["lag_sums"])

    def finish(self, when):
        self.running = None
        self.replay_cycles = REPLAY_CYCLES
        self.replay_bubbles = 0

    # -----------------------------------------------------------------------
    # Skip and restart
    # -----------------------------------------------------------------------

    def skip(self, when):
        segment = self.next_segment
        tag = make_tag(self.epoch, segment)
        self.aiding.pop(segment, None)
        self.next_segment += 1
        self.segments_skipped = min(0xFFFF, self.segments_skipped + 1)
        self.log.append((when, "skip %04x" % tag))

        zero = (0, 0)
        for number in range(CHANNELS):
            if not self.ch_cfg[number] & 1:
                continue
            channel = self.channels[number]
            channel.carrier.skip()
            channel.chip.skip()
            self.report(when + UPDATE_NS + number, tag, number, channel.flags(True),
                        channel.carrier.phase, channel.chip.phase, zero, [zero] * self.lags)

    def restart(self, when, code, resume_word):
        """Sample-domain restart at time when. resume_word is the stream word
        that becomes word 0 of the new epoch."""
        self.advance(when)
        tag = make_tag(self.epoch, self.writing_segment(when))
        self.log.append((when, "restart code %d drops %04x" % (code, tag)))
        self.aiding.clear()
        self.epoch = (self.epoch + 1) % EPOCH_MODULUS
        self.epoch_first_word = resume_word
        self.next_segment = 0
        self.restarts = min(0xFFFF, self.restarts + 1)
        self.emit(when + UPDATE_NS, [EVENT, code] + little_endian(tag, 2),
                  "EVENT code %d tag %04x" % (code, tag))

    # -----------------------------------------------------------------------
    # Aiding
    # -----------------------------------------------------------------------

    def accept_aiding(self, when, tag, dopplers):
        held = {item["tag"] for item in self.aiding.values()}
        if self.running is not None:
            held.add(self.running["tag"])
        in_use = len(self.aiding) + (1 if self.running is not None else 0)

        writing = self.writing_segment(when)
        offset = ((tag & 0xFFF) - self.next_segment) % SEGMENT_MODULUS
        segment = self.next_segment + offset
        pending = (tag >> 12) == self.epoch and segment <= writing

        if tag in held or not pending or in_use >= 2:
            self.count_error(ERROR_AIDING)
            self.log.append((when, "aiding %04x dropped" % tag))
            return
        self.aiding[segment] = {"tag": tag, "doppler": list(dopplers), "time": when}
        self.log.append((when, "aiding %04x held" % tag))

    # -----------------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------------

    def count_error(self, field):
        self.link_errors[field] = min(255, self.link_errors[field] + 1)

    def read_register(self, address, when):
        if address == REG_ID:
            return 0x54524B00 + self.lags
        if address == REG_LOOP_GAIN:
            return self.loop_gain
        if address == REG_LOCK_THRESH:
            return self.lock_thresh
        if address == REG_STATUS:
            writing = make_tag(self.epoch, self.writing_segment(when))
            return writing | (self.last_replay_tag << 16)
        if address == REG_REPLAY_CYCLES:
            return self.replay_cycles
        if address == REG_REPLAY_BUBBLES:
            return self.replay_bubbles
        if address == REG_LINK_ERRORS:
            return sum(count << (8 * field) for field, count in enumerate(self.link_errors))
        if address == REG_SEG_COUNTS:
            return self.segments_skipped | (self.restarts << 16)
        if REG_CH_CFG <= address < REG_CH_CFG + CHANNELS:
            return self.ch_cfg[address - REG_CH_CFG]
        if REG_CH_CAR_RATE <= address < REG_CH_CAR_RATE + CHANNELS:
            return self.channels[address - REG_CH_CAR_RATE].carrier.integrator
        if REG_CH_CHIP_RATE <= address < REG_CH_CHIP_RATE + CHANNELS:
            return self.channels[address - REG_CH_CHIP_RATE].chip.integrator
        return 0

    def write_register(self, address, data):
        if address == REG_LOOP_GAIN:
            self.loop_gain = data & LOOP_GAIN_MASK
        elif address == REG_LOCK_THRESH:
            self.lock_thresh = data & LOCK_THRESH_MASK
        elif REG_CH_CFG <= address < REG_CH_CFG + CHANNELS:
            mask = 1 | (((1 << (3 * self.lags)) - 1) << 8)
            self.ch_cfg[address - REG_CH_CFG] = data & mask
        elif REG_CH_CAR_RATE <= address < REG_CH_CAR_RATE + CHANNELS:
            channel = self.channels[address - REG_CH_CAR_RATE]
            channel.carrier.start(data)
            channel.lock_count = 0
        elif REG_CH_CHIP_RATE <= address < REG_CH_CHIP_RATE + CHANNELS:
            self.channels[address - REG_CH_CHIP_RATE].chip.start(data)

    # -----------------------------------------------------------------------
    # Host packets
    # -----------------------------------------------------------------------

    def host_packet(self, when, data):
        self.advance(when)
        if sum(data) & 0xFF:
            self.count_error(ERROR_CHECKSUM)
            return
        kind = data[0]
        if kind == WRITE_REG:
            value = int.from_bytes(bytes(data[2:6]), "little")
            self.write_register(data[1], value)
        elif kind == READ_REG:
            value = self.read_register(data[1], when)
            self.emit(when + ANSWER_NS, [READ_DATA, data[1]] + little_endian(value, 4),
                      "READ_DATA address %02x data %08x" % (data[1], value))
        else:
            tag = data[1] | (data[2] << 8)
            dopplers = [int.from_bytes(bytes(data[3 + 3 * index:6 + 3 * index]), "little")
                        for index in range(CHANNELS)]
            self.accept_aiding(when, tag, dopplers)

    def wait_packets(self, count):
        while True:
            ordered = self.ordered_packets()
            if len(ordered) >= count:
                target = ordered[count - 1]["received"]
                before = len(self.packets)
                self.advance(target)
                if len(self.packets) == before:
                    return target
            elif not self.step():
                raise RuntimeError("only %d packets ever leave the chip" % len(ordered))

    def run(self, host):
        """host is a list of byte values and markers: ("word", w) waits until
        stream word w is written, ("cycles", n) waits n link cycles,
        ("packets", n) waits until n packets have been received, and
        ("restart", code, w) restarts the sample domain with word w as the
        first word of the new epoch."""
        now = 0.0
        state = "idle"
        collected = []
        last_byte = None

        for item in host:
            if isinstance(item, tuple):
                if item[0] == "word":
                    now = max(now, (item[1] + 1) * WORD_NS)
                elif item[0] == "cycles":
                    now += item[1] * LINK_NS
                elif item[0] == "packets":
                    now = max(now, self.wait_packets(item[1]))
                    self.received_floor = item[1]
                elif item[0] == "restart":
                    self.restart(now, item[1], item[2])
                else:
                    raise ValueError(item)
                continue

            # byte arrival and timeouts
            now += LINK_NS
            if last_byte is not None and now - last_byte > LINK_TIMEOUT_NS:
                if state == "packet":
                    self.count_error(ERROR_TRUNCATED)
                state = "idle"
            last_byte = now

            # parser
            if state == "discard":
                continue
            if state == "idle":
                if item in HOST_LENGTHS:
                    state = "packet"
                    collected = [item]
                else:
                    self.count_error(ERROR_UNKNOWN)
                    state = "discard"
                continue
            collected.append(item)
            if len(collected) == HOST_LENGTHS[collected[0]]:
                self.host_packet(now, collected)
                state = "idle"

        if state == "packet":
            self.count_error(ERROR_TRUNCATED)
        self.advance(float("inf"))
        return self.ordered_packets()


# ===========================================================================
# Self-test
# ===========================================================================

def test_stream(words, seed):
    generator = np.random.default_rng(seed)
    count = words * WORD_SAMPLES
    index = np.arange(count)
    chips = np.where(generator.random(count // 4 + 1) < 0.5, -1.0, 1.0)[index // 4]
    phase = 2 * np.pi * 0.0131 * index
    inphase = 0.9 * np.cos(phase) * chips + generator.normal(size=count)
    quadrature = 0.9 * np.sin(phase) * chips + generator.normal(size=count)

    def quantize(values):
        return ((values < 0).astype(np.uint64) << np.uint64(1)) | (np.abs(values) > 1.0).astype(np.uint64)

    nibbles = (quantize(inphase) << np.uint64(2)) | quantize(quadrature)
    nibbles = nibbles.reshape(words, WORD_SAMPLES)
    shifts = np.arange(WORD_SAMPLES, dtype=np.uint64) * np.uint64(4)
    return np.bitwise_or.reduce(nibbles << shifts[None, :], axis=1)


def selftest_lags(lags):
    failures = []
    words = first_word(3) + 900
    stream = test_stream(words, 7 + lags)
    model = TrackingModel(lags, stream)

    # host timeline with one skipped segment
    lag_sets = [(1, 8, 2, 3, 4), (8, 1, 5, 6, 7), (2, 4, 1, 8, 3), (3, 2, 8, 1, 6)]
    host = [("cycles", 100)]
    for number in range(CHANNELS):
        host += write_reg_packet(REG_CH_CFG + number, cfg_value(True, lag_sets[number % 4], lags))
        host += write_reg_packet(REG_CH_CAR_RATE + number, int(2 * 0.0131 * 2**32) + 1000 * number)
        host += write_reg_packet(REG_CH_CHIP_RATE + number, 0x40000000 - 300 * number)
    dopplers = [(40000 * number - 300000) & 0xFFFFFF for number in range(CHANNELS)]
    host += read_reg_packet(REG_ID)
    host += aiding_packet(make_tag(0, 0), dopplers)
    host += [("word", last_word(1) + 4)]
    host += aiding_packet(make_tag(0, 2), dopplers)
    host += [("packets", 1 + 2 * CHANNELS)]
    host += read_reg_packet(REG_SEG_COUNTS)
    packets = model.run(host)

    # invariants
    for item in packets:
        data = item["bytes"]
        if sum(data) & 0xFF:
            failures.append("checksum of %s" % item["note"])
        expected = {REPORT: report_length(lags), READ_DATA: 7, EVENT: 5}.get(data[0])
        if expected != len(data):
            failures.append("length %d of %s" % (len(data), item["note"]))
        if data[0] == REPORT:
            for offset in range(14, len(data) - 1, 3):
                value = signed(data[offset] | (data[offset + 1] << 8) | (data[offset + 2] << 16), 24)
                if not -SUM_LIMIT <= value < SUM_LIMIT:
                    failures.append("sum range in %s" % item["note"])

    # packet counts and kinds
    kinds = [item["bytes"][0] for item in packets]
    reports = [item for item in packets if item["bytes"][0] == REPORT]
    skipped = [item for item in reports if item["bytes"][4] & 2]
    if kinds.count(REPORT) != 3 * CHANNELS:
        failures.append("%d reports" % kinds.count(REPORT))
    if len(skipped) != CHANNELS or any(item["bytes"][1] != 1 for item in skipped):
        failures.append("skip reports")
    if kinds[0] != READ_DATA or packets[0]["bytes"][2] != lags:
        failures.append("ID read")
    if kinds[-1] != EVENT:
        failures.append("no watchdog event at the end")
    if not any(item["bytes"][0] == READ_DATA and item["bytes"][2] == 1 for item in packets):
        failures.append("skip count read")

    # vectorized against scalar correlator
    inphase, quadrature = unpack_samples(stream[:first_word(1) + 1])
    inphase = inphase[:SEGMENT_SAMPLES]
    quadrature = quadrature[:SEGMENT_SAMPLES]
    context = {"carrier_phase": 0x12345678, "carrier_rate": 0x06B4E3A1,
               "chip_phase": 0xF0000000, "chip_rate": 0x40001234,
               "lags": [1, 8, 3, 5, 2][:lags]}
    fast = correlate(inphase, quadrature, context)
    slow_carrier, slow_lags = correlate_scalar(inphase, quadrature, context)
    if fast["carrier_sum"] != slow_carrier or fast["lag_sums"] != slow_lags:
        failures.append("vectorized and scalar sums differ")

    # restart in mid-stream
    resume = last_word(0) + 400
    restarted = TrackingModel(lags, test_stream(resume + last_word(0) + 900, 3))
    host = [("cycles", 100)]
    for number in range(CHANNELS):
        host += write_reg_packet(REG_CH_CFG + number, cfg_value(True, lag_sets[number % 4], lags))
    host += aiding_packet(make_tag(0, 0), dopplers)
    host += [("word", last_word(0) + 300), ("restart", EVENT_RESET, resume)]
    host += aiding_packet(make_tag(1, 0), dopplers)
    summary = []
    events = []
    for item in restarted.run(host):
        summary.append((item["bytes"][0], item["bytes"][1] | (item["bytes"][2] << 8)))
        if item["bytes"][0] == EVENT:
            events.append(item["bytes"])
    if summary.count((REPORT, 0x0000)) != CHANNELS or summary.count((REPORT, 0x1000)) != CHANNELS:
        failures.append("reports around a restart")
    if len(events) != 2 or events[0][1:4] != [EVENT_RESET, 0x01, 0x00] or events[1][1:4] != [EVENT_WATCHDOG, 0x01, 0x10]:
        failures.append("restart events")

    # aiding scale rounds toward minus infinity
    if scale_aid(0xFFFFFF, CARRIER_AID_SCALE) != (-2 & MASK32):
        failures.append("aid scaling")
    return failures, len(packets)


def selftest():
    status = 0
    for lags in (2, 3, 5):
        begin = time.time()
        failures, count = selftest_lags(lags)
        elapsed = time.time() - begin
        result = "pass" if not failures else "FAIL " + "; ".join(failures)
        print("LAGS %d: %d packets, %.1f s, %s" % (lags, count, elapsed, result))
        if failures:
            status = 1
    return status


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Reedbuck-TRK packet model")
    parser.add_argument("--selftest", action="store_true", help="check model invariants at LAGS 2, 3 and 5")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

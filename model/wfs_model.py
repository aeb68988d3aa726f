# =============================================================================
# wfs_model.py : bit-exact reference model of the renderer
# =============================================================================

from math import isqrt

# =============================================================================
# Sizes and timing
# =============================================================================

TAPS             = 4
DMAX             = 1016 - TAPS
OBJECTS          = 32
PARTITIONS       = 4
PART_DRIVERS     = 256
DRIVERS          = PARTITIONS * PART_DRIVERS
POSITIONS        = 1024
POSITION_MASK    = POSITIONS - 1
FRAME_NUMBERS    = 1024
PATTERN_FRAMES   = 24
SHORT_FRAME      = 11067
PAIR_CYCLES      = 8192
UPDATE_END       = 8384
END_WINDOW       = 64
RUN_LEAD         = 16
HOLD_FRAMES      = 1016
SLEW_STEP        = 256
QUEUE_DEPTH      = 8
BEATS_PER_FRAME  = DRIVERS // 8
STOPPED_FRAME    = 1023

TYPE_AUDIO       = 0
TYPE_STATE       = 1
TYPE_DRIVER      = 2
TYPE_COEF        = 3
TYPE_CONTROL     = 4


class ModelError(Exception):
    pass


# =============================================================================
# Timebase pattern
# =============================================================================

def long_frame(phase):
    return 1 if ((phase + 1) * 17) // 24 > (phase * 17) // 24 else 0


def frame_length(phase):
    return SHORT_FRAME + long_frame(phase)


# =============================================================================
# Fixed-point helpers
# =============================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat24(value):
    return saturate(value, 24)


def sat27(value):
    return saturate(value, 27)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# =============================================================================
# Pair arithmetic
# =============================================================================

def pair_delay(source, bulk, driver):
    """Integer delay, fraction, clamp flag and driving factor of one pair.

    source is the object position in 1/16 sample (p >>> 8), driver the
    table entry (x, y, z, taper).
    """
    dx = driver[0] - source[0]
    dy = driver[1] - source[1]
    dz = driver[2] - source[2]
    square = dx * dx + dy * dy + dz * dz
    r8 = isqrt(square << 8)
    t = r8 - (bulk << 8)
    delay = t >> 8
    phi = t & 255
    clamped = delay < 0 or delay > DMAX
    if delay < 0:
        delay, phi = 0, 0
    elif delay > DMAX:
        delay, phi = DMAX, 0
    factor = 0 if dy <= 0 else min(65535, (dy << 27) // square)
    return delay, phi, clamped, factor, r8


def pair_gain(geff, taper, factor, clamped):
    if clamped:
        return 0
    a = (geff * taper) >> 15
    return min(65535, (a * factor) >> 15)


def interpolate(window, coefficients):
    total = 0
    for k in range(TAPS):
        total += coefficients[k] * window[k]
    return sat24(total >> 14)


def apply_gain(sample, gain):
    return (sample * gain) >> 15


def late_position(position, frame):
    """True when a sample at this position is dropped by a beat of this frame."""
    offset = (position - frame) & POSITION_MASK
    return not 1 <= offset <= 8


# =============================================================================
# Packet fields
# =============================================================================

PACKET_FIELDS = {
    TYPE_AUDIO:   {"object": (244, 240), "first": (233, 224), "samples": (191, 0)},
    TYPE_STATE:   {"object": (244, 240), "x": (26, 0), "y": (58, 32), "z": (90, 64),
                   "vx": (111, 96), "vy": (127, 112), "vz": (143, 128),
                   "gain": (159, 144), "bulk": (175, 160)},
    TYPE_DRIVER:  {"partition": (241, 240), "address": (239, 232), "data": (63, 0)},
    TYPE_COEF:    {"broadcast": (243, 243), "partition": (241, 240), "address": (239, 232),
                   "data": (63, 0)},
    TYPE_CONTROL: {"run": (248, 248), "phase": (244, 240), "number": (233, 224)},
}

WORD_MASK = (1 << 256) - 1


def reserved_mask(kind):
    used = 0xF << 252
    for high, low in PACKET_FIELDS.get(kind, {}).values():
        used |= ((1 << (high - low + 1)) - 1) << low
    return WORD_MASK & ~used


def _put(word, high, low, value):
    width = high - low + 1
    return word | ((value & ((1 << width) - 1)) << low)


def pack_audio(obj, first, samples, junk=0):
    word = _put(TYPE_AUDIO << 252, 244, 240, obj)
    word = _put(word, 233, 224, first)
    for k, sample in enumerate(samples):
        word = _put(word, 24 * k + 23, 24 * k, sample)
    return word | (junk & reserved_mask(TYPE_AUDIO))


def pack_state(obj, position, velocity, gain, bulk, junk=0):
    word = _put(TYPE_STATE << 252, 244, 240, obj)
    for axis, (high, low) in enumerate(((26, 0), (58, 32), (90, 64))):
        word = _put(word, high, low, position[axis])
    for axis, (high, low) in enumerate(((111, 96), (127, 112), (143, 128))):
        word = _put(word, high, low, velocity[axis])
    word = _put(word, 159, 144, gain)
    word = _put(word, 175, 160, bulk)
    return word | (junk & reserved_mask(TYPE_STATE))


def pack_driver(partition, address, x, y, z, taper, junk=0):
    word = _put(TYPE_DRIVER << 252, 241, 240, partition)
    word = _put(word, 239, 232, address)
    for k, value in enumerate((x, y, z, taper)):
        word = _put(word, 16 * k + 15, 16 * k, value)
    return word | (junk & reserved_mask(TYPE_DRIVER))


def pack_coef(partition, address, coefficients, broadcast=False, junk=0):
    word = _put(TYPE_COEF << 252, 243, 243, 1 if broadcast else 0)
    word = _put(word, 241, 240, partition)
    word = _put(word, 239, 232, address)
    for k, value in enumerate(coefficients):
        word = _put(word, 16 * k + 15, 16 * k, value)
    return word | (junk & reserved_mask(TYPE_COEF))


def pack_control(run, phase, number, junk=0):
    word = _put(TYPE_CONTROL << 252, 248, 248, 1 if run else 0)
    word = _put(word, 244, 240, phase)
    word = _put(word, 233, 224, number)
    return word | (junk & reserved_mask(TYPE_CONTROL))


def pack_invalid(kind, payload=0):
    return (kind << 252) | (payload & reserved_mask(kind))


def decode(word):
    kind = bits_of(word, 255, 252)
    if kind == TYPE_AUDIO:
        return kind, {
            "object": bits_of(word, 244, 240),
            "first": bits_of(word, 233, 224),
            "samples": [to_signed(bits_of(word, 24 * k + 23, 24 * k), 24) for k in range(8)],
        }
    if kind == TYPE_STATE:
        return kind, {
            "object": bits_of(word, 244, 240),
            "position": [to_signed(bits_of(word, h, l), 27) for h, l in ((26, 0), (58, 32), (90, 64))],
            "velocity": [to_signed(bits_of(word, h, l), 16) for h, l in ((111, 96), (127, 112), (143, 128))],
            "gain": bits_of(word, 159, 144),
            "bulk": bits_of(word, 175, 160),
        }
    if kind == TYPE_DRIVER:
        return kind, {
            "partition": bits_of(word, 241, 240),
            "address": bits_of(word, 239, 232),
            "entry": (to_signed(bits_of(word, 15, 0), 16), to_signed(bits_of(word, 31, 16), 16),
                      to_signed(bits_of(word, 47, 32), 16), bits_of(word, 63, 48)),
        }
    if kind == TYPE_COEF:
        return kind, {
            "broadcast": bits_of(word, 243, 243),
            "partition": bits_of(word, 241, 240),
            "address": bits_of(word, 239, 232),
            "entry": tuple(to_signed(bits_of(word, 16 * k + 15, 16 * k), 16) for k in range(TAPS)),
        }
    if kind == TYPE_CONTROL:
        phase = bits_of(word, 244, 240)
        if phase >= PATTERN_FRAMES:
            return None, {}
        return kind, {"run": bits_of(word, 248, 248), "phase": phase, "number": bits_of(word, 233, 224)}
    return None, {}


# =============================================================================
# Output beats and drop rule
# =============================================================================

def bank_beats(bank, dropped=0):
    head = (bank.number << 238) | (min(bank.clamped, 65535) << 222) | ((dropped & 255) << 214)
    head |= (min(bank.late, 255) << 206) | (min(bank.errors, 255) << 198)
    beats = []
    for index in range(BEATS_PER_FRAME):
        word = head | (index << 248)
        if index == 0:
            word |= 1 << 255
        for k in range(8):
            word |= (sat24(bank.sums[8 * index + k]) & 0xFFFFFF) << (24 * k)
        beats.append(word)
    return beats


def dropped_counts(sent_whole):
    """Dropped-frame field carried by each bank, given which banks were sent whole."""
    fields = []
    count = 0
    for whole in sent_whole:
        fields.append(count & 255)
        if not whole:
            count += 1
    return fields


def merge_banks(available, ready, end):
    """Transaction-level output merge.

    available[j] is the first cycle at which bank j can be offered, ready(cycle)
    the state of drv_ready. Returns which banks were sent whole and the cycle
    at which each bank's first beat was taken (None if never).
    """
    count = len(available)
    whole = [False] * count
    first_taken = [None] * count
    newest = -1
    started = -1
    current = None
    index = 0
    for cycle in range(available[0], end):
        while newest + 1 < count and available[newest + 1] <= cycle:
            newest += 1
        if current is None and newest > started:
            current = newest
            started = newest
            index = 0
        if current is None or not ready(cycle):
            continue
        if index == 0:
            first_taken[current] = cycle
        index += 1
        if index == BEATS_PER_FRAME:
            whole[current] = True
            current = None
        elif newest > current:
            current = None
    return whole, first_taken


# =============================================================================
# Renderer state
# =============================================================================

class ObjectState:
    __slots__ = ("position", "target", "velocity", "gain", "bulk", "hold",
                 "pending", "pending_bulk", "next_position", "next_velocity",
                 "next_gain", "next_bulk")

    def __init__(self):
        self.position = [0, 0, 0]
        self.target = [0, 0, 0]
        self.velocity = [0, 0, 0]
        self.gain = 0
        self.bulk = 0
        self.hold = 0
        self.pending = False
        self.pending_bulk = False
        self.next_position = [0, 0, 0]
        self.next_velocity = [0, 0, 0]
        self.next_gain = 0
        self.next_bulk = 0

    def geff(self):
        return self.gain if self.hold == 0 else 0

    def source(self):
        return [axis >> 8 for axis in self.position]


class Bank:
    __slots__ = ("index", "number", "phase", "start", "length", "sums", "clamped",
                 "late", "errors", "complete", "sent", "audible", "r8", "unwritten")

    def __init__(self, index, number, phase, start, length):
        self.index = index
        self.number = number
        self.phase = phase
        self.start = start
        self.length = length
        self.sums = [0] * DRIVERS
        self.clamped = 0
        self.late = 0
        self.errors = 0
        self.complete = False
        self.sent = True
        self.audible = []
        self.r8 = {}
        self.unwritten = 0


def promote(state):
    """Update-window step of one object (promotion, bulk change, motion)."""
    old_geff = state.geff()
    if state.hold > 0:
        state.hold -= 1

    if state.pending:
        state.target = list(state.next_position)
        state.velocity = list(state.next_velocity)
        state.gain = state.next_gain
        state.pending = False
    else:
        state.target = [sat27(t + v) for t, v in zip(state.target, state.velocity)]

    if state.pending_bulk:
        if state.next_bulk == state.bulk:
            state.pending_bulk = False
        elif old_geff == 0:
            state.bulk = state.next_bulk
            state.hold = HOLD_FRAMES
            state.pending_bulk = False

    new_geff = state.geff()
    if old_geff == 0 or new_geff == 0:
        state.position = list(state.target)
    else:
        state.position = [p + clamp(t - p, -SLEW_STEP, SLEW_STEP)
                          for p, t in zip(state.position, state.target)]


# =============================================================================
# Renderer
# =============================================================================

class Renderer:
    """Frame-level model of wfs_top.

    Packets are given with the cycle interval in which the testbench may have
    them accepted. The interval must lie in one acceptance zone, so that the
    outcome does not depend on the cycle the hardware picks.
    """

    def __init__(self, trace_objects=()):
        self.trace_objects = set(trace_objects)
        self.drivers = [[None] * PART_DRIVERS for _ in range(PARTITIONS)]
        self.coefs = [[None] * 256 for _ in range(PARTITIONS)]
        self.reset()

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------

    def reset(self):
        # tables keep their contents through reset
        self.objects = [ObjectState() for _ in range(OBJECTS)]
        self.delay = [[0] * POSITIONS for _ in range(OBJECTS)]
        self.written = [bytearray(POSITIONS) for _ in range(OBJECTS)]
        self.queue = []
        self.banks = []
        self.mode = "stopped"
        self.stop_frame = STOPPED_FRAME
        self.stopping = False
        self.alignment = None
        self.first_start = None
        self.start_number = None
        self.start_phase = None
        self.number = None
        self.phase = None
        self.start = None
        self.length = None
        self.updated = False
        self.bank = None
        self.last_deadline = -1
        self.stopped_late = 0
        self.stopped_errors = 0
        self.counts = {"audio": 0, "state": 0, "driver": 0, "coef": 0, "control": 0,
                       "error": 0, "late": 0}

    # -------------------------------------------------------------------------
    # Timebase
    # -------------------------------------------------------------------------

    def advance(self, cycle):
        while True:
            if self.mode == "starting" and cycle >= self.first_start:
                self._begin_frame(self.first_start, self.start_number, self.start_phase)
            elif self.mode == "running" and not self.updated and cycle >= self.start + PAIR_CYCLES:
                self._update_window()
            elif self.mode == "running" and cycle >= self.start + self.length:
                self._end_frame()
            else:
                return

    def zone(self, cycle):
        if self.mode == "stopped":
            return "stopped"
        if self.mode == "starting":
            return "lead"
        n = cycle - self.start
        if n < PAIR_CYCLES:
            return "A"
        if n < UPDATE_END:
            return "update"
        if n < self.length - END_WINDOW:
            return "B"
        return "end"

    def _begin_frame(self, cycle, number, phase):
        self.mode = "running"
        self.number = number
        self.phase = phase
        self.start = cycle
        self.length = frame_length(phase)
        self.updated = False
        self.bank = Bank(len(self.banks), number, phase, cycle, self.length)
        self.banks.append(self.bank)
        self._render(self.bank)

    def _update_window(self):
        for state in self.objects:
            promote(state)
        self._drain_queue()
        self.updated = True

    def _end_frame(self):
        bank = self.bank
        bank.complete = True
        end = self.start + self.length
        if self.stopping:
            bank.sent = False
            self.mode = "stopped"
            self.stopping = False
            self.stop_frame = self.number
            self.alignment = None
            # writes still queued at the stop are applied with the stop
            self._drain_queue()
            return
        if self.alignment is not None:
            number, phase = self.alignment
            self.alignment = None
        else:
            number = (self.number + 1) % FRAME_NUMBERS
            phase = (self.phase + 1) % PATTERN_FRAMES
        self._begin_frame(end, number, phase)

    def _drain_queue(self):
        for kind, fields in self.queue:
            self._apply_table(kind, fields)
        self.queue = []

    # -------------------------------------------------------------------------
    # Packet acceptance
    # -------------------------------------------------------------------------

    def accept(self, word, earliest, deadline):
        """Accept one packet somewhere in [earliest, deadline]. Returns its zone."""
        if deadline < earliest:
            raise ModelError("deadline before earliest cycle")
        self.advance(earliest)
        zone = self.zone(earliest)
        kind, fields = decode(word)
        if zone in ("lead", "update", "end"):
            raise ModelError(f"packet offered at cycle {earliest} while obj_ready is low ({zone})")

        if zone in ("A", "B"):
            last_accepting = self.start + self.length - END_WINDOW - 1
            zone_end = self.start + PAIR_CYCLES - 1 if zone == "A" else last_accepting
            limit = zone_end if kind in (TYPE_STATE, TYPE_DRIVER, TYPE_COEF) else last_accepting
            if deadline > limit:
                raise ModelError(f"deadline {deadline} leaves zone {zone} of frame {self.bank.index}")

        if kind == TYPE_CONTROL and fields["run"] and zone == "stopped":
            if deadline != earliest:
                raise ModelError("a run packet must have deadline equal to earliest")
            if self.last_deadline >= earliest:
                raise ModelError("a packet before the run packet may still be pending")
        self.last_deadline = max(self.last_deadline, deadline)

        running = zone in ("A", "B")
        if kind is None:
            self.counts["error"] += 1
            if running:
                self.bank.errors += 1
            else:
                self.stopped_errors += 1
        elif kind == TYPE_AUDIO:
            self.counts["audio"] += 1
            self._write_beat(fields, running)
        elif kind == TYPE_STATE:
            self.counts["state"] += 1
            self._state_update(fields, running)
        elif kind in (TYPE_DRIVER, TYPE_COEF):
            self.counts["driver" if kind == TYPE_DRIVER else "coef"] += 1
            if running:
                if len(self.queue) >= QUEUE_DEPTH:
                    raise ModelError("table-write queue full: the write would slip to a later zone")
                self.queue.append((kind, fields))
            else:
                self._apply_table(kind, fields)
        elif kind == TYPE_CONTROL:
            self.counts["control"] += 1
            self._control(fields, earliest, running)
        return zone

    def _write_beat(self, fields, running):
        frame = self.number if running else self.stop_frame
        line = self.delay[fields["object"]]
        written = self.written[fields["object"]]
        late = 0
        for k, sample in enumerate(fields["samples"]):
            position = (fields["first"] + k) & POSITION_MASK
            if late_position(position, frame):
                late += 1
            else:
                line[position] = sample
                written[position] = 1
        self.counts["late"] += late
        if running:
            self.bank.late += late
        else:
            self.stopped_late += late

    def _state_update(self, fields, running):
        state = self.objects[fields["object"]]
        if running:
            state.next_position = list(fields["position"])
            state.next_velocity = list(fields["velocity"])
            state.next_gain = fields["gain"]
            state.next_bulk = fields["bulk"]
            state.pending = True
            state.pending_bulk = True
        else:
            state.position = list(fields["position"])
            state.target = list(fields["position"])
            state.velocity = list(fields["velocity"])
            state.gain = fields["gain"]
            state.bulk = fields["bulk"]
            state.hold = 0
            state.pending = False
            state.pending_bulk = False

    def _apply_table(self, kind, fields):
        address = fields["address"]
        if kind == TYPE_DRIVER:
            self.drivers[fields["partition"]][address] = fields["entry"]
        elif fields["broadcast"]:
            for table in self.coefs:
                table[address] = fields["entry"]
        else:
            self.coefs[fields["partition"]][address] = fields["entry"]

    def _control(self, fields, cycle, running):
        if not running:
            if fields["run"]:
                self.mode = "starting"
                self.first_start = cycle + RUN_LEAD
                self.start_number = fields["number"]
                self.start_phase = fields["phase"]
            return
        # last control packet of a frame wins
        if fields["run"]:
            self.alignment = (fields["number"], fields["phase"])
            self.stopping = False
        else:
            self.stopping = True

    # -------------------------------------------------------------------------
    # Pair pipeline of one frame
    # -------------------------------------------------------------------------

    def _render(self, bank):
        sums = bank.sums
        clamped = 0
        unwritten = 0
        number = self.number
        taps = range(TAPS)
        for obj, state in enumerate(self.objects):
            geff = state.geff()
            if geff == 0:
                continue
            bank.audible.append(obj)
            qx, qy, qz = state.source()
            bulk8 = state.bulk << 8
            line = self.delay[obj]
            written = self.written[obj]
            trace = [] if obj in self.trace_objects else None
            for part in range(PARTITIONS):
                table = self.drivers[part]
                coefs = self.coefs[part]
                base = part * PART_DRIVERS
                for driver in range(PART_DRIVERS):
                    entry = table[driver]
                    if entry is None:
                        raise ModelError(f"driver {part}/{driver} used before it was loaded")
                    x, y, z, taper = entry
                    dx = x - qx
                    dy = y - qy
                    dz = z - qz
                    square = dx * dx + dy * dy + dz * dz
                    r8 = isqrt(square << 8)
                    if trace is not None:
                        trace.append(r8)
                    t = r8 - bulk8
                    delay = t >> 8
                    if delay < 0 or delay > DMAX:
                        clamped += 1
                        continue
                    factor = 0 if dy <= 0 else min(65535, (dy << 27) // square)
                    gain = min(65535, (((geff * taper) >> 15) * factor) >> 15)
                    if gain == 0:
                        continue
                    row = coefs[t & 255]
                    if row is None:
                        raise ModelError(f"coefficient {part}/{t & 255} used before it was loaded")
                    newest = number - delay
                    total = 0
                    filled = 1
                    for k in taps:
                        position = (newest - k) & POSITION_MASK
                        total += row[k] * line[position]
                        filled &= written[position]
                    unwritten += 1 - filled
                    sample = total >> 14
                    if sample > 0x7FFFFF:
                        sample = 0x7FFFFF
                    elif sample < -0x800000:
                        sample = -0x800000
                    sums[base + driver] += (sample * gain) >> 15
            if trace is not None:
                bank.r8[obj] = trace
        bank.clamped = clamped
        bank.unwritten = unwritten

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    def finish(self, frames):
        """Run the timebase to the end of rendered frame frames-1."""
        self.enter_frame(frames - 1)
        while not self.banks[frames - 1].complete:
            if self.mode != "running":
                raise ModelError("renderer stopped before the last expected frame")
            self.advance(self.start + self.length)
        for bank in self.banks[:frames]:
            if not bank.sent:
                raise ModelError(f"bank {bank.index} is never sent")

    def expected_beats(self, frames):
        self.finish(frames)
        words = []
        for bank in self.banks[:frames]:
            words.extend(bank_beats(bank))
        return words

    def enter_frame(self, index):
        """Run the timebase to the start of frame index; returns its start and length."""
        while len(self.banks) <= index:
            if self.mode == "starting":
                self.advance(self.first_start)
            elif self.mode == "running":
                self.advance(self.start + self.length)
            else:
                raise ModelError(f"frame {index} never starts")
        bank = self.banks[index]
        return bank.start, bank.length

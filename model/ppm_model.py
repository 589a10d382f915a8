PHASE_BINS = 160
LANES = 16
GROUP_BINS = 8
GROUPS = PHASE_BINS // GROUP_BINS
RING_FRAMES = 12
REPORT_DELAY = 512
REPORT_WORDS = 5
PICK_DELAY = 2
CORR_DELAY = 3
FOLD_DONE_DELAY = 8
BALANCE_MAX = 2047
BALANCE_MIN = -2048
LATENCY = 6
ACC_MAX = (1 << 16) - 1
MARKER = [2, 8, 9, 12, 4, 14, 10, 15, 13, 7, 6, 3, 11, 1, 5, 0]

WAIT, SWITCH, FOLD, LOCKED = 0, 1, 2, 3

# GUARD WINDOWS
# Leading guard slots left out of the window energy. The late change skips the
# first guard slot, which holds the detector's afterpulses.
GUARD_SKIP = {"frozen": 0, "late": 1}
EVENT_FRAME, EVENT_LOCK_GAINED, EVENT_LOCK_LOST = 1, 2, 3

# REGISTER MAP
ORDER, FRAME_LEN, WINDOW, FOLD_COUNT, FOLD_SHIFT = 0x00, 0x01, 0x02, 0x03, 0x04
ACQ_THRESH, LOCK_THRESH, RESTART = 0x05, 0x06, 0x07
RATE0 = 0x08
STATUS, OFFSET, PEAKS = 0x10, 0x11, 0x12
REPORT_E0, REPORT_PHASE = 0x14, 0x18
RESTART_ADDRESSES = {ORDER, FRAME_LEN, WINDOW, FOLD_COUNT, FOLD_SHIFT, RESTART,
                     RATE0, RATE0 + 1, RATE0 + 2, RATE0 + 3}
OP_WRITE, OP_READ = 1, 2


def sizes(order):
    m = 16 << order
    return m, m // 4, m + m // 4


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def control_word(opcode, address, tag=0, data=0):
    return (opcode << 60) | ((address & 0xFF) << 48) | ((tag & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.order = 0
        self.frame_len = 1023
        self.window = 1
        self.fold = 1
        self.fold_shift = 0
        self.acq_thresh = 1
        self.lock_thresh = 1
        self.rates = [0, 0, 0, 0]

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.rates = list(self.rates)
        return other

    def write(self, address, data):
        if address == ORDER:
            self.order = data & 3
            if PHASE_BINS < 160 and self.order == 3:
                self.order = 2
        elif address == FRAME_LEN:
            self.frame_len = max(1023, data & 0xFFF)
        elif address == WINDOW:
            self.window = min(12, max(1, data & 0xF))
        elif address == FOLD_COUNT:
            self.fold = min(16, max(1, data & 0x1F))
        elif address == FOLD_SHIFT:
            self.fold_shift = min(4, data & 7)
        elif address == ACQ_THRESH:
            self.acq_thresh = data & 0xFF
        elif address == LOCK_THRESH:
            self.lock_thresh = data & 0xFF
        elif RATE0 <= address <= RATE0 + 3:
            self.rates[address - RATE0] = data & 0xFFFFFF
        return address in RESTART_ADDRESSES

    def read(self, address):
        if address == ORDER:
            return self.order
        if address == FRAME_LEN:
            return self.frame_len
        if address == WINDOW:
            return self.window
        if address == FOLD_COUNT:
            return self.fold
        if address == FOLD_SHIFT:
            return self.fold_shift
        if address == ACQ_THRESH:
            return self.acq_thresh
        if address == LOCK_THRESH:
            return self.lock_thresh
        if RATE0 <= address <= RATE0 + 3:
            return self.rates[address - RATE0]
        return None


class Tracker:
    """One slot-rate hypothesis: base, slip and fractional accumulator."""

    def __init__(self):
        self.inhibits = 0
        self.reset()

    def reset(self):
        self.base = 0
        self.slip = 0
        self.frac = 0

    def advance(self, rate, m, length, phases):
        base_next = (self.base + 16 + self.slip) % length
        total = self.frac + signed24(rate)
        if total >= 1 << 24:
            slip, frac = 1, total - (1 << 24)
        elif total < 0:
            slip, frac = -1, total + (1 << 24)
        else:
            slip, frac = 0, total

        # +1 inhibit: the next beat's lane 0 ends a data beat of a primary
        if slip == 1:
            for phase in phases:
                rel = (base_next - phase) % length
                if rel % 16 == 15 and rel < m - 16:
                    slip, frac = 0, self.frac
                    self.inhibits += 1
                    break

        self.base = base_next
        self.slip = slip
        self.frac = frac


class Partition:
    """ppm_fold: slot path, frame engine, ring and report at its pins."""

    def __init__(self, skip=0):
        self.skip = skip
        self.ring = [[0] * PHASE_BINS for _ in range(RING_FRAMES)]
        self.rep_out = None
        self.p1 = None
        self.p1_cfg = None
        self.p1_restart = False
        self.p1_rst = False
        self.clear()
        self.max_hits = 0
        self.saturated = 0

    def clear(self):
        self.acc = [0] * PHASE_BINS
        self.hits = [0] * PHASE_BINS
        self.p2 = None
        self.symbols = 0
        self.frames_written = 0
        self.pointer = 0
        self.dumps = {}
        self.pass_at = None
        self.words = {}
        self.rep_out = None

    def step(self, cycle, pins, cfg, restart_pin, rst_pin):
        """Advance one cycle. pins is the slot beat on the pins or None."""
        reset_now = not self.p1_rst
        restart_now = self.p1_restart
        cfg_now = self.p1_cfg

        # P3 add, with dumps of groups that end this cycle
        beat = self.p2
        dump_group = self.dumps.pop(cycle, None)
        if dump_group is not None:
            group, slot = dump_group
            low = group * GROUP_BINS
            for bin_index in range(low, low + GROUP_BINS):
                self.ring[slot][bin_index] = self.acc[bin_index]
                self.saturated += self.acc[bin_index] == ACC_MAX
                self.acc[bin_index] = 0
                self.max_hits = max(self.max_hits, self.hits[bin_index])
                self.hits[bin_index] = 0
        if beat is not None:
            base, data, length = beat
            for lane in range(LANES):
                bin_index = (base + lane) % length
                self.acc[bin_index] = min(ACC_MAX, self.acc[bin_index] + data[lane])
                self.hits[bin_index] += 1

        # symbol count on the P1 beat
        if self.p1 is not None and cfg_now is not None:
            base, wrap, data = self.p1
            if wrap:
                self.symbols += 1
                if self.symbols == cfg_now.frame_len + 1:
                    self.symbols = 0
                    self.frame_end(cycle - 1, cfg_now)

        # window pass and report words
        if self.pass_at == cycle:
            self.window_pass(cycle)
        self.rep_out = self.words.pop(cycle + 1, None)

        # P2 and P1 registers
        if self.p1 is not None and cfg_now is not None:
            m, guard, length = sizes(cfg_now.order)
            self.p2 = (self.p1[0], self.p1[2], length)
        else:
            self.p2 = None
        self.p1 = pins
        self.p1_cfg = cfg
        self.p1_restart = restart_pin
        self.p1_rst = rst_pin

        if reset_now:
            self.clear()
            self.p1 = None
        elif restart_now:
            self.clear()

    def frame_end(self, end_cycle, cfg):
        slot = self.pointer
        for group in range(GROUPS):
            self.dumps[end_cycle + 3 + group] = (group, slot)
        self.pointer = (self.pointer + 1) % RING_FRAMES
        self.frames_written = min(RING_FRAMES, self.frames_written + 1)
        if self.frames_written >= cfg.window:
            self.pass_at = end_cycle + 3 + GROUPS
            self.pass_cfg = cfg
            self.pass_slot = slot
            self.pass_end = end_cycle

    def window_pass(self, cycle):
        cfg = self.pass_cfg
        m, guard, length = sizes(cfg.order)
        sums = [0] * length
        for back in range(cfg.window):
            frame = self.ring[(self.pass_slot - back) % RING_FRAMES]
            for bin_index in range(length):
                sums[bin_index] += frame[bin_index]
        window = sum(sums[(m + i) % length] for i in range(self.skip, guard))
        energies = []
        for phase in range(length):
            energies.append(window)
            window += sums[(phase + m + guard) % length] - sums[(phase + m + self.skip) % length]
        best = min(range(length), key=lambda p: (energies[p], p))
        second = min((p for p in range(length) if p != best), key=lambda p: (energies[p], p))
        best_e = energies[best]
        second_e = energies[second]
        words = [(best << 8) | second, best_e >> 16, best_e & 0xFFFF,
                 second_e >> 16, second_e & 0xFFFF]
        start = self.pass_end + REPORT_DELAY
        for offset, word in enumerate(words):
            self.words[start + offset] = word
        self.pass_at = None


class Collector:
    """Top-side report entry register and word collector of one partition."""

    def __init__(self):
        self.entry = None
        self.clear()

    def clear(self):
        self.state = "wait_low"
        self.words = []

    def step(self):
        """Process the entry register of this cycle; returns a report or None."""
        word = self.entry
        if word is None:
            self.state = "ready"
            self.words = []
            return None
        if self.state != "ready":
            return None
        self.words.append(word)
        if len(self.words) < REPORT_WORDS:
            return None
        w = self.words
        self.state = "wait_low"
        self.words = []
        return {"best": w[0] >> 8, "second": w[0] & 0xFF,
                "best_e": ((w[1] & 0x1FF) << 16) | w[2],
                "second_e": ((w[3] & 0x1FF) << 16) | w[4]}


class Aligner:
    """Builds data beats of one alignment from the current and previous slot beats."""

    def __init__(self, primary):
        self.primary = primary
        self.started = False
        self.acquire_mark = False
        self.doubles = 0
        self.late_starts = 0

    def restart(self, acquire):
        self.started = False
        self.acquire_mark = acquire

    def complete(self, alignment, beat, previous, m, length):
        hypothesis, phase = alignment
        rel = (beat["bases"][hypothesis] - phase) % length
        slip = beat["slips"][hypothesis]
        done = [j for j in range(m // 16) if (16 * j + 15 - rel) % length <= 15 + slip]
        if not done:
            return None
        # Only primaries inhibit a +1 slip, so a secondary can meet a skip that
        # completes two data beats. It sends the later one, and correlator B
        # misses the earlier.
        if len(done) > 1:
            if self.primary:
                raise AssertionError("two data beats complete in one slot beat")
            self.doubles += 1
        j = done[-1]
        # A symbol starts with its data beat 0, also where a double completion
        # passes data beat 0 and sends data beat 1.
        if not self.started:
            if done[0] != 0:
                return None
            self.started = True
            if j != 0:
                self.late_starts += 1
        # Count positions from the data beat's end without wrapping, so that a
        # sample of the previous symbol never lands in this one (L = 20 < 32).
        start = rel + (16 * j + 15 - rel) % length - 15
        step_back = 16 + previous["slips"][hypothesis]
        lanes = []
        for i in range(LANES):
            total = 0
            lane = start + i - rel
            if 0 <= lane < LANES:
                total += beat["data"][lane]
            lane += step_back
            if 0 <= lane < LANES:
                total += previous["data"][lane]
            lanes.append(min(15, total))
        first = self.acquire_mark and j == 0
        if first:
            self.acquire_mark = False
        return {"j": j, "last": j == m // 16 - 1, "lanes": lanes, "first": first}


class Correlator:
    """Marker correlation over a 16-stage partial-sum chain."""

    def __init__(self):
        self.pulses = {}
        self.clear()

    def clear(self):
        self.partial = [0] * 15
        self.current = [0] * 16

    # The marker counts stay from symbol to symbol, so a data beat that a
    # secondary misses leaves the last symbol's counts in the sum.
    def feed(self, cycle, data_beat, m, tag=None):
        for k, mark in enumerate(MARKER):
            position = mark * m // 16
            if position // 16 == data_beat["j"]:
                self.current[k] = data_beat["lanes"][position % 16]
        if not data_beat["last"]:
            return
        value = self.partial[14] + self.current[15]
        self.partial = [self.current[0]] + [self.partial[k - 1] + self.current[k] for k in range(1, 15)]
        self.pulses[cycle + CORR_DELAY] = (value, tag)


class Pairing:
    """Pairs every primary correlation of the fold with the secondary's own symbol."""

    def __init__(self):
        self.newest = 0
        self.older = 0
        self.missing = 0
        self.overwritten = 0
        self.clear()

    def clear(self):
        self.balance = 0
        self.held = None

    @property
    def b_lost(self):
        return self.missing + self.overwritten

    def step(self, primary, secondary):
        """primary is (value, tag) of a counted correlator A pulse, secondary the value
        of a counted correlator B pulse. Returns (tag, A, B) of the entry made, or None."""
        balance = self.balance
        if secondary is not None:
            balance = min(BALANCE_MAX, balance + 1)
            self.older, self.newest = self.newest, secondary

        entry = None
        if self.held is not None:
            if balance >= 1 or primary is not None:
                entry = self.held
                self.held = primary
        elif primary is not None:
            if balance >= 1:
                entry = primary
            else:
                self.held = primary
        if entry is None:
            self.balance = balance
            return None

        # B's value has not come (0 or less) or was overwritten (3 or more)
        if balance == 1:
            value_b = self.newest
        elif balance == 2:
            value_b = self.older
        else:
            value_b = 0
            if balance <= 0:
                self.missing += 1
            else:
                self.overwritten += 1
        self.balance = max(BALANCE_MIN, balance - 1)
        value_a, tag = entry
        return tag, value_a, value_b


class MarkerFold:
    """Fold of candidate A and B correlations per symbol offset."""

    def __init__(self):
        self.sums = {}
        self.done = {}
        self.peak = None
        self.max_sum = 0
        self.last_entry = None

    def abort(self):
        self.done = {}
        self.peak = None

    def entry(self, cycle, tag, corr_a, corr_b, shift, frames, symbols):
        n, f = tag["n"], tag["f"]
        self.last_entry = (cycle, n, f)
        a = corr_a >> shift
        b = corr_b >> shift
        if f == 1:
            self.sums[n] = (a, b)
        else:
            old_a, old_b = self.sums.get(n, (0, 0))
            self.sums[n] = (min(255, old_a + a), min(255, old_b + b))
        self.max_sum = max(self.max_sum, *self.sums[n])
        if f != frames:
            return
        if n == 0 or self.peak is None:
            self.peak = [-1, 0, -1, 0]
        sum_a, sum_b = self.sums[n]
        if sum_a > self.peak[0]:
            self.peak[0], self.peak[1] = sum_a, n
        if sum_b > self.peak[2]:
            self.peak[2], self.peak[3] = sum_b, n
        if n == symbols - 1:
            self.done[cycle + FOLD_DONE_DELAY] = tuple(self.peak)
            self.peak = None


class PpmSync:
    """The top level: one call of step() per clock cycle."""

    def __init__(self, window="frozen"):
        self.cycle = 0
        self.port = (0, 0, 0, 0)
        self.rst_q = False
        self.cfg = Config()
        self.trackers = [Tracker() for _ in range(4)]
        self.partitions = [Partition(GUARD_SKIP[window]) for _ in range(4)]
        self.collectors = [Collector() for _ in range(4)]
        self.aligners = [Aligner(True), Aligner(False)]
        self.correlators = [Correlator(), Correlator()]
        self.pairing = Pairing()
        self.clear_count = 0
        self.fold = MarkerFold()
        self.stage_i = self.stage_t = self.stage_a = self.stage_d = None
        self.stage_o = None
        self.previous = {"data": [0] * LANES, "bases": [0] * 4, "slips": [0] * 4}
        self.cfg_restart_out = False
        self.log = []
        self.reset_state()

    # RESET AND RESTART
    def reset_state(self):
        self.active = None
        self.pending = None
        self.armed = False
        self.state = WAIT
        self.takeover = False
        self.fresh = [False] * 4
        self.buffers = [{"best": 0, "second": 0, "best_e": 0, "second_e": 0} for _ in range(4)]
        self.picker_due = None
        self.track_check = []
        self.track_due = None
        self.n = 0
        self.f = 0
        self.frame_locked = False
        self.fold_active = False
        self.offset_a = 0
        self.check_value = 0
        self.peaks = (0, 0, 0)
        self.status_pending = None
        self.events = {}
        for tracker in self.trackers:
            tracker.reset()
        for collector in self.collectors:
            collector.clear()
        for aligner in self.aligners:
            aligner.restart(False)
        for correlator in self.correlators:
            correlator.clear()
            correlator.pulses = {}
        self.pairing.clear()
        self.fold.abort()

    def sizes(self):
        return sizes(self.cfg.order)

    # REGISTER READ
    def read_register(self, address):
        value = self.cfg.read(address)
        if value is not None:
            return value
        if address == STATUS:
            prim = self.active["prim"] if self.active else (0, 0)
            sec = self.active["sec"] if self.active else (0, 0)
            fresh = sum(1 << h for h in range(4) if self.fresh[h])
            return (self.state | (bool(self.active) << 2) | (self.takeover << 3)
                    | (bool(self.pending) << 4) | (self.frame_locked << 5)
                    | (prim[0] << 6) | (sec[0] << 8) | (prim[1] << 10) | (sec[1] << 18)
                    | (fresh << 26))
        if address == OFFSET:
            return self.offset_a | (self.n << 12) | (self.check_value << 24)
        if address == PEAKS:
            return self.peaks[0] | (self.peaks[1] << 8) | (self.peaks[2] << 16)
        if REPORT_E0 <= address <= REPORT_E0 + 3:
            return self.buffers[address - REPORT_E0]["best_e"]
        if address == REPORT_PHASE:
            return sum(self.buffers[h]["best"] << (8 * h) for h in range(4))
        return 0

    def status_word(self, event):
        prim = self.active["prim"] if self.active else (0, 0)
        sec = self.active["sec"] if self.active else (0, 0)
        return ((3 << 60) | (event << 56) | (self.state << 54) | (self.takeover << 53)
                | (bool(self.active) << 52) | (prim[0] << 50) | (sec[0] << 48)
                | (prim[1] << 40) | (sec[1] << 32) | (self.offset_a << 20)
                | ((self.f & 0xFFF) << 8) | self.check_value)

    # ONE CYCLE
    def step(self, rst_n, in_valid, in_ctrl, in_data):
        # Stage P registers the ports, so the rest of the cycle runs on the
        # inputs of the cycle before. Source cycles stay in in_ cycles.
        port = (rst_n, in_valid, in_ctrl, in_data)
        rst_n, in_valid, in_ctrl, in_data = self.port
        self.port = port
        t = self.cycle
        out = self.stage_o
        m, guard, length = self.sizes()
        symbols = self.cfg.frame_len + 1

        next_state = None
        next_pending = None
        next_takeover = self.takeover
        lock_event = None
        frame_event = False
        restart = False

        # status capture of last cycle's event
        new_status = None
        event = self.events.pop(t - 1, None)
        if event is not None:
            new_status = self.status_word(event)

        # read in stage I
        beat_i = self.stage_i
        if beat_i is not None and beat_i["kind"] == "ctrl":
            opcode = beat_i["data"] >> 60
            address = (beat_i["data"] >> 48) & 0xFF
            if opcode == OP_READ:
                beat_i["response"] = ((2 << 60) | (address << 48)
                                      | (((beat_i["data"] >> 32) & 0xFFFF) << 32)
                                      | (self.read_register(address) & 0xFFFFFFFF))

        # CORRELATION PULSES
        pulse_b = self.correlators[1].pulses.pop(t, None)
        pulse_a = self.correlators[0].pulses.pop(t, None)
        next_check_value = self.check_value
        counted_a = None
        if pulse_a is not None:
            value, tag = pulse_a
            if tag is not None and tag["check"] and self.state == LOCKED:
                next_check_value = value
                if value < self.cfg.lock_thresh:
                    next_state = WAIT
                    lock_event = EVENT_LOCK_LOST
                    self.log.append((t, "lock lost", value))
            if tag is not None and tag["pair"]:
                counted_a = pulse_a

        # Correlator B's pulses count from the last acquire clear on, so the
        # pulses of earlier symbols still under way are left out.
        counted_b = None
        if pulse_b is not None and pulse_b[1] == self.clear_count:
            counted_b = pulse_b[0]

        # FOLD ENTRY
        paired = self.pairing.step(counted_a, counted_b)
        if paired is not None and paired[0]["fold"]:
            tag, corr_a, corr_b = paired
            self.fold.entry(t, tag, corr_a, corr_b, self.cfg.fold_shift, self.cfg.fold, symbols)

        # FOLD RESULT
        next_peaks = self.peaks
        next_offset = self.offset_a
        next_fold_active = self.fold_active
        result = self.fold.done.pop(t, None)
        if result is not None:
            peak_a, offset_a, peak_b, offset_b = result
            next_peaks = (peak_a, peak_b, offset_b)
            next_offset = offset_a
            next_fold_active = False
            self.log.append((t, "fold done", result))
            if self.state == FOLD:
                if peak_b > peak_a and not self.takeover:
                    next_state = SWITCH
                    next_takeover = True
                    next_pending = {"kind": "acquire", "prim": self.active["sec"],
                                    "sec": self.active["prim"]}
                    self.log.append((t, "takeover", next_pending))
                elif peak_a >= self.cfg.acq_thresh:
                    next_state = LOCKED
                    lock_event = EVENT_LOCK_GAINED
                    self.log.append((t, "locked", offset_a))
                else:
                    next_state = WAIT
                    self.log.append((t, "fold failed"))

        # STAGE D
        beat_d = self.stage_d
        next_o = None
        next_n, next_f = self.n, self.f
        next_frame_locked = self.frame_locked
        if beat_d is not None and beat_d["kind"] == "slot":
            if beat_d["switch"] == "acquire" and self.active:
                for correlator in self.correlators:
                    correlator.partial = [0] * 15
                    correlator.current = [0] * 16
                self.pairing.clear()
                self.clear_count += 1
            primary = beat_d["prim"]
            if primary is not None:
                out_cw = False
                if self.active:
                    n_now, f_now = self.n, self.f
                    if primary["first"]:
                        n_now, f_now = 0, 0
                        next_fold_active = True
                    if primary["j"] == 0 and n_now == 0:
                        frame_event = True
                        next_frame_locked = self.state == LOCKED
                    if (primary["j"] == 0 and self.state == LOCKED and next_frame_locked
                            and n_now == (self.offset_a + 1) % symbols):
                        out_cw = True
                    tag = None
                    if primary["last"]:
                        tag = {"n": n_now, "f": f_now, "pair": next_fold_active,
                               "fold": next_fold_active and 1 <= f_now <= self.cfg.fold,
                               "check": (self.state == LOCKED and next_frame_locked
                                         and n_now == self.offset_a)}
                        n_now = (n_now + 1) % symbols
                        if n_now == 0:
                            f_now = (f_now + 1) & 0xFFF
                    next_n, next_f = n_now, f_now
                    self.correlators[0].feed(t, primary, m, tag)
                next_o = {"valid": 1, "ctrl": 0, "sym": int(primary["j"] == 0), "cw": int(out_cw),
                          "data": sum(v << (4 * i) for i, v in enumerate(primary["lanes"])),
                          "src": beat_d["src"]}
            secondary = beat_d["sec"]
            if secondary is not None and self.active:
                self.correlators[1].feed(t, secondary, m, self.clear_count)
        elif beat_d is not None and beat_d.get("response") is not None:
            next_o = {"valid": 1, "ctrl": 1, "sym": 0, "cw": 0, "data": beat_d["response"], "src": None}
        send_status = next_o is None and self.status_pending is not None
        if send_status:
            next_o = {"valid": 1, "ctrl": 1, "sym": 0, "cw": 0, "data": self.status_pending,
                      "src": None, "status": True}
        if lock_event is not None:
            self.events[t] = lock_event
        elif frame_event:
            self.events[t] = EVENT_FRAME

        # PARTITIONS
        rep_now = [partition.rep_out for partition in self.partitions]
        pins = beat_i if beat_i is not None and beat_i["kind"] == "slot" else None
        for h, partition in enumerate(self.partitions):
            slot_pins = None
            if pins is not None:
                slot_pins = (pins["bases"][h], pins["wraps"][h], pins["data"])
            partition.step(t, slot_pins, self.cfg, self.cfg_restart_out, self.rst_q)

        # REPORT COLLECTORS AND PICKER
        next_fresh = list(self.fresh)
        for h, collector in enumerate(self.collectors):
            report = collector.step()
            collector.entry = rep_now[h]
            if report is None:
                continue
            old_best = self.buffers[h]["best"]
            self.buffers[h] = report
            self.log.append((t, "report", h, report))
            if self.state == WAIT:
                next_fresh[h] = True
            self.track_check.append((t + 1, h, (report["best"] - old_best) % length))
        if self.state == WAIT and all(next_fresh) and self.picker_due is None:
            pairs = []
            for h in range(4):
                pairs.append((self.buffers[h]["best_e"], h, 0, self.buffers[h]["best"]))
                pairs.append((self.buffers[h]["second_e"], h, 1, self.buffers[h]["second"]))
            pairs.sort()
            self.picker_due = (t + PICK_DELAY, {"kind": "acquire", "prim": (pairs[0][1], pairs[0][3]),
                                                "sec": (pairs[1][1], pairs[1][3])})
        if self.picker_due is not None and self.picker_due[0] == t:
            next_pending = self.picker_due[1]
            next_state = SWITCH
            next_fresh = [False] * 4
            next_takeover = False
            self.picker_due = None
            self.log.append((t, "pick", next_pending))
        remaining = []
        for due, h, delta in self.track_check:
            if due != t:
                remaining.append((due, h, delta))
                continue
            if (self.state == LOCKED and self.active and self.active["prim"][0] == h
                    and delta in (1, length - 1)):
                step = 1 if delta == 1 else -1
                prim = (h, (self.active["prim"][1] + step) % length)
                self.track_due = (t + 1, {"kind": "track", "prim": prim, "sec": self.active["sec"]})
        self.track_check = remaining
        if self.track_due is not None and self.track_due[0] == t:
            next_pending = self.track_due[1]
            self.track_due = None
            self.log.append((t, "track", next_pending))

        # STAGE I
        discard = False
        if beat_i is not None and beat_i["kind"] == "ctrl":
            opcode = beat_i["data"] >> 60
            address = (beat_i["data"] >> 48) & 0xFF
            discard = opcode == OP_WRITE and address in RESTART_ADDRESSES
        accept = bool(in_valid and rst_n and self.rst_q)
        next_i = None
        next_active = self.active
        consumed = False
        if accept and in_ctrl:
            next_i = {"kind": "ctrl", "data": in_data, "src": t - 1}
        elif accept and not discard:
            data = [(in_data >> (4 * i)) & 15 for i in range(LANES)]
            bases = [tracker.base for tracker in self.trackers]
            slips = [tracker.slip for tracker in self.trackers]
            wraps = [bases[h] + 16 + slips[h] >= length for h in range(4)]
            alignment = self.active
            switch = None
            if self.pending is not None and self.armed:
                ready = self.active is None
                if not ready:
                    h, p = self.active["prim"]
                    rel = (bases[h] - p) % length
                    ready = rel >= m or rel == 0

                # A track switch also waits for the new primary's guard or first
                # slot, or a +1 step at M = 16 would send data beat 0 twice.
                if ready and self.pending["kind"] == "track":
                    h, p = self.pending["prim"]
                    rel = (bases[h] - p) % length
                    ready = rel >= m or rel == 0
                if ready:
                    alignment = self.pending
                    switch = self.pending["kind"]
                    next_active = {"prim": alignment["prim"], "sec": alignment["sec"]}
                    consumed = True
                    for aligner in self.aligners:
                        aligner.restart(switch == "acquire")
                    if switch == "acquire" and self.state == SWITCH:
                        next_state = FOLD
                    self.log.append((t, "switch", switch, next_active))
            beat = {"kind": "slot", "data": data, "bases": bases, "slips": slips, "wraps": wraps,
                    "src": t - 1, "switch": switch, "alignment": alignment, "prim": None, "sec": None}
            if alignment is not None:
                beat["prim"] = self.aligners[0].complete(alignment["prim"], beat, self.previous, m, length)
                beat["sec"] = self.aligners[1].complete(alignment["sec"], beat, self.previous, m, length)

            phases = [[] for _ in range(4)]
            for entry in (self.active, self.pending):
                if entry is not None:
                    h, p = entry["prim"]
                    phases[h].append(p)
            for h, tracker in enumerate(self.trackers):
                tracker.advance(self.cfg.rates[h], m, length, phases[h])
            self.previous = beat
            next_i = beat
        next_armed = self.armed
        if consumed:
            next_armed = False
        elif self.pending is not None and next_i is not None and next_i["kind"] == "slot":
            next_armed = True
        pending_after = None if consumed else self.pending
        if next_pending is not None:
            pending_after = next_pending
            next_armed = False

        # WRITE DECODE
        next_cfg = self.cfg
        if beat_i is not None and beat_i["kind"] == "ctrl":
            opcode = beat_i["data"] >> 60
            address = (beat_i["data"] >> 48) & 0xFF
            if opcode == OP_WRITE:
                next_cfg = self.cfg.copy()
                restart = next_cfg.write(address, beat_i["data"] & 0xFFFFFFFF)

        # COMMIT
        self.cfg = next_cfg
        self.active = next_active
        self.pending = pending_after
        self.armed = next_armed
        if next_state is not None:
            self.state = next_state
        self.takeover = next_takeover
        self.fresh = next_fresh
        self.n, self.f = next_n, next_f
        self.frame_locked = next_frame_locked and self.state == LOCKED
        self.fold_active = next_fold_active
        self.peaks = next_peaks
        self.offset_a = next_offset
        self.check_value = next_check_value
        if send_status:
            self.status_pending = None
        if new_status is not None:
            self.status_pending = new_status
        self.stage_o = next_o
        self.stage_d = self.stage_a
        self.stage_a = self.stage_t
        self.stage_t = self.stage_i
        self.stage_i = next_i
        self.cfg_restart_out = restart

        if restart:
            self.reset_state()
            self.log.append((t, "restart"))
        if not self.rst_q:
            self.cfg = Config()
            self.reset_state()
            self.stage_i = self.stage_t = self.stage_a = self.stage_d = self.stage_o = None
            self.cfg_restart_out = False
            for collector in self.collectors:
                collector.entry = None
        self.rst_q = bool(rst_n)
        self.cycle += 1
        return out

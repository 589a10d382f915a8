import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ppm_model as pm  # noqa: E402

COMMAND = "python3 model/cases.py"
NO_SOURCE = 0xFFFFFF
RATE_FAR = [0x060000, -0x058000, 0x048000, -0x070000]
SATURATING_RATE = -7456540
SLOW_RATE = 14000
RATE_UP = 0x5EB851
RATE_DOWN = -0x4CCCCD
RATE_SLIP = 272283    # about 2^-6 slot per beat
READ_REPORTS = [pm.REPORT_E0, pm.REPORT_E0 + 1, pm.REPORT_E0 + 2, pm.REPORT_E0 + 3, pm.REPORT_PHASE]
READ_FOLD = [pm.PEAKS, pm.OFFSET, pm.STATUS]


def rate_field(rate):
    return rate & 0xFFFFFF


class Channel:
    """The received slot stream: PPM symbols, marker, background and slips."""

    def __init__(self, seed, order=0, rate=0, frame=1024, marker_offset=100,
                 pulse_mean=6.0, background=0.05):
        self.rng = random.Random(seed)
        self.afterpulse_rng = random.Random(seed + 1)
        self.set_order(order)
        self.rate = rate
        self.frame = frame
        self.marker_offset = marker_offset
        self.pulse_mean = pulse_mean
        self.background = background
        self.position = 0
        self.slip = 0
        self.frac = 0
        self.symbols = {}
        self.data_positions = None
        self.pulse_range = None
        self.afterpulse = None
        self.prepulse = 0.0
        self.full_count = False
        self.weak = False
        self.all_fifteen = False
        self.fade = set()
        self.steps = {}
        self.beats = 0

    def set_order(self, order):
        self.m, self.guard, self.length = pm.sizes(order)
        self.symbols = {}

    def realign(self, phase):
        # symbol start at tracker bin `phase` for a tracker that restarts at base 0
        ahead = self.position + 4 * self.length
        self.position = ahead - (ahead % self.length) - phase
        if self.position < ahead - self.length:
            self.position += self.length
        self.slip = 0
        self.frac = 0

    def poisson(self, mean):
        if mean <= 0:
            return 0
        limit = math.exp(-mean)
        count = 0
        product = self.rng.random()
        while product > limit:
            count += 1
            product *= self.rng.random()
        return count

    def pulse(self, symbol):
        entry = self.symbols.get(symbol)
        if entry is not None:
            return entry
        frame, offset = divmod(symbol, self.frame)
        k = offset - self.marker_offset
        marker = 0 <= k < 16
        if marker:
            position = pm.MARKER[k] * self.m // 16
        elif self.data_positions is not None:
            position = self.rng.choice(self.data_positions)
        else:
            position = self.rng.randrange(self.m)
        if self.full_count:
            count = 15
        elif self.weak:
            count = 1
            if marker and k == (frame * 7) % 16:
                count = 0
        elif self.pulse_range is not None:
            count = self.rng.randint(*self.pulse_range)
        else:
            count = self.poisson(self.pulse_mean)
        if marker and frame in self.fade:
            count = 0
        after = 0
        if self.afterpulse is not None and count:
            after = self.afterpulse_rng.randint(*self.afterpulse)
        entry = (position, count, after)
        if len(self.symbols) > 4096:
            self.symbols = {s: v for s, v in self.symbols.items() if s >= symbol - 64}
        self.symbols[symbol] = entry
        return entry

    def beat(self):
        step = self.steps.pop(self.beats, 0)
        self.position += step
        self.last_position = self.position
        word = 0
        for lane in range(16):
            if self.all_fifteen:
                count = 15
            else:
                symbol, place = divmod(self.position + lane, self.length)
                count = self.poisson(self.background)
                if place < self.m:
                    position, pulse, after = self.pulse(symbol)
                    if place == position:
                        count += pulse
                    elif place == position + 1:
                        count += after
                elif place == self.m and self.afterpulse is not None:
                    position, pulse, after = self.pulse(symbol)
                    if position == self.m - 1:
                        count += after
                elif place == self.length - 1 and self.prepulse:
                    count += self.poisson(self.prepulse)
            word |= min(15, count) << (4 * lane)
        self.position += 16 + self.slip
        total = self.frac + self.rate
        if total >= 1 << 24:
            self.slip, self.frac = 1, total - (1 << 24)
        elif total < 0:
            self.slip, self.frac = -1, total + (1 << 24)
        else:
            self.slip, self.frac = 0, total
        self.beats += 1
        return word


class Scenario:
    """Drives the model cycle by cycle and records stimulus and expected lines."""

    def __init__(self, name, channel, seed=1):
        self.name = name
        self.model = pm.PpmSync()
        self.channel = channel
        self.rng = random.Random(seed)
        self.stim = []
        self.expect = []
        self.outputs = []
        self.window = False
        self.rst_history = [0]
        self.realign_phase = None
        self.realign_from = 0
        self.compare_from = 0
        self.notes = []
        self.slip_coverage = None
        self.trace = None
        self.readback = True
        self.read_queue = []
        self.read_tag = 0x8000
        self.log_seen = 0
        self.reported = set()

    @property
    def cycle(self):
        return self.model.cycle

    def apply(self, rst_n=1, valid=0, ctrl=0, data=0):
        t = self.model.cycle
        out = self.model.step(rst_n, valid, ctrl, data)
        self.stim.append((1 << 70 if self.window else 0) | (rst_n << 66) | (ctrl << 65)
                         | (valid << 64) | data)
        line = NO_SOURCE << 72
        if t < self.compare_from:
            line |= 1 << 70
        if out is not None:
            if out.get("src") is not None:
                line = (out["src"] << 72) | (line & ((1 << 72) - 1))
            line |= (out.get("status", False) << 68) | (out["cw"] << 67) | (out["sym"] << 66)
            line |= (out["ctrl"] << 65) | (out["valid"] << 64) | out["data"]
        self.expect.append(line)
        self.outputs.append(out)
        self.rst_history.append(rst_n)
        beat = self.model.stage_i
        if self.trace is not None and beat is not None and beat["kind"] == "slot":
            self.trace_symbols(beat)
        self.observe()

    # READ-BACK
    # Reads replace slot beats one at a time, so a wait on a model condition
    # still sees every cycle.
    def observe(self):
        log = self.model.log
        while self.log_seen < len(log):
            entry = log[self.log_seen]
            self.log_seen += 1
            kind = entry[1]
            if kind == "restart":
                self.reported = set()
            if not self.readback:
                continue
            if kind == "report":
                self.reported.add(entry[2])
                if len(self.reported) == 4:
                    self.reported = set()
                    self.queue_reads(READ_REPORTS, 3)
            elif kind == "fold done":
                self.queue_reads(READ_FOLD, 2)
            elif kind == "switch":
                self.queue_reads([pm.STATUS], 6)

    def queue_reads(self, addresses, delay):
        for address in addresses:
            self.read_queue.append((self.cycle + delay, address))

    def trial(self):
        """A copy to try stimulus on, without the lines written so far."""
        kept = {name: getattr(self, name) for name in ("stim", "expect", "outputs", "rst_history")}
        for name in kept:
            setattr(self, name, kept[name][-1:])
        try:
            return copy.deepcopy(self)
        finally:
            for name, value in kept.items():
                setattr(self, name, value)

    # STIMULUS STEPS
    def reset(self, cycles=4, traffic=False):
        for _ in range(cycles):
            if traffic:
                self.apply(rst_n=0, valid=1, data=self.channel.beat())
            else:
                self.apply(rst_n=0)
        self.realign_from = self.cycle + 1

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.apply()

    def slot(self):
        if self.realign_phase is not None and self.cycle >= self.realign_from:
            self.channel.realign(self.realign_phase)
            self.realign_phase = None
        inhibits = [tracker.inhibits for tracker in self.model.trackers]
        word = self.channel.beat()
        if self.trace is not None:
            self.trace_positions[self.cycle] = self.channel.last_position
        self.apply(valid=1, data=word)
        beat = self.model.stage_i
        if self.slip_coverage is None or beat is None or beat["kind"] != "slot" or not self.model.active:
            return
        hypothesis, phase = self.model.active["prim"]
        m, guard, length = self.model.sizes()
        tracker = self.model.trackers[hypothesis]
        if tracker.inhibits != inhibits[hypothesis]:
            position = (tracker.base + 16 - phase) % length
            self.slip_coverage.add((m, 0, position))
        slip = beat["slips"][hypothesis]
        if slip:
            position = (beat["bases"][hypothesis] + (16 if slip > 0 else 15) - phase) % length
            if position < m and position % 16 in (0, 15):
                self.slip_coverage.add((m, slip, position))

    # SYMBOL TRACE
    # Each symbol that an aligner completes is traced to the channel symbol of
    # its last data slot, with the source beat's lane of that slot.
    def start_trace(self):
        self.trace = {"prim": [], "sec": []}
        self.trace_positions = {}

    def trace_symbols(self, beat):
        position = self.trace_positions.pop(beat["src"], None)
        if position is None:
            return
        m, guard, length = self.model.sizes()
        for role in ("prim", "sec"):
            done = beat[role]
            if done is None or not done["last"]:
                continue
            hypothesis, phase = beat["alignment"][role]
            rel = (beat["bases"][hypothesis] - phase) % length
            lane = (16 * done["j"] + 15 - rel) % length
            symbol = (position + lane) // self.channel.length
            self.trace[role].append((beat["src"], symbol, lane))

    def write(self, address, data):
        self.apply(valid=1, ctrl=1, data=pm.control_word(pm.OP_WRITE, address, 0, data))
        if address in pm.RESTART_ADDRESSES:
            self.realign_from = self.cycle + 1

    def read(self, address, tag):
        self.apply(valid=1, ctrl=1, data=pm.control_word(pm.OP_READ, address, tag))

    def configure(self, phase, order=0, frame=1024, window=1, fold=1, shift=0, rates=None,
                  acq=None, lock=None):
        rates = rates or [0, 0, 0, 0]
        self.write(pm.ORDER, order)
        self.write(pm.FRAME_LEN, frame - 1)
        self.write(pm.WINDOW, window)
        self.write(pm.FOLD_COUNT, fold)
        self.write(pm.FOLD_SHIFT, shift)
        for h in range(4):
            self.write(pm.RATE0 + h, rate_field(rates[h]))
        if acq is not None:
            self.write(pm.ACQ_THRESH, acq)
        if lock is not None:
            self.write(pm.LOCK_THRESH, lock)
        self.idle(1)
        self.channel.set_order(order)
        self.channel.frame = frame
        self.realign_phase = phase

    def traffic(self, cycles, gap=0.0):
        for _ in range(cycles):
            if gap and self.rng.random() < gap:
                self.idle()
            elif self.read_queue and self.read_queue[0][0] <= self.cycle:
                self.read(self.read_queue.pop(0)[1], self.read_tag)
                self.read_tag = (self.read_tag + 1) & 0xFFFF
            else:
                self.slot()

    def until(self, predicate, limit, gap=0.0):
        start = self.cycle
        while not predicate():
            if self.cycle - start > limit:
                raise RuntimeError(f"{self.name}: condition not met within {limit} cycles")
            self.traffic(1, gap)

    def wait_state(self, state, limit, gap=0.0):
        self.until(lambda: self.model.state == state, limit, gap)

    def wait_cw(self, limit=None, gap=0.0):
        m, guard, length = self.model.sizes()
        limit = 3 * (self.model.cfg.frame_len + 1) * length // 16 + 1000
        self.until(lambda: self.outputs and self.outputs[-1] is not None
                   and self.outputs[-1]["cw"], limit, gap)

    def wait_log(self, kind, limit, gap=0.0):
        count = sum(1 for entry in self.model.log if entry[1] == kind)
        self.until(lambda: sum(1 for entry in self.model.log if entry[1] == kind) > count, limit, gap)
        return [entry for entry in self.model.log if entry[1] == kind][-1]

    def drain(self, cycles=12):
        self.idle(cycles)

    def steer(self, kind, wanted, limit=40):
        """Idles now so that the slot beat accepted in the cycle of the next `kind`
        event passes wanted(trial, event, beat). Gaps only move that beat when the
        event itself is already fixed in time, as a report is after its frame end."""
        for gaps in range(limit):
            trial = copy.deepcopy(self)
            trial.idle(gaps)
            count = len(trial.events(kind))
            trial.until(lambda: len(trial.events(kind)) > count, 4000)
            beat = trial.model.stage_i
            if (beat is not None and beat["kind"] == "slot" and beat["src"] == trial.cycle - 2
                    and wanted(trial, trial.events(kind)[-1], beat)):
                self.idle(gaps)
                return gaps
        raise RuntimeError(f"{self.name}: no beat for the {kind} within {limit} gaps")

    def reports_due(self):
        return all(p.words or p.pass_at is not None for p in self.model.partitions)

    def events(self, kind):
        return [entry for entry in self.model.log if entry[1] == kind]

    # FILES
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = f"// {COMMAND} --case {self.name}\n"
        with open(os.path.join(folder, self.name + ".stim"), "w") as handle:
            handle.write(header)
            for line in self.stim:
                handle.write(f"{line:018x}\n")
            handle.write(f"{1 << 71:018x}\n")
        with open(os.path.join(folder, self.name + ".expect"), "w") as handle:
            handle.write(header)
            for line in self.expect:
                handle.write(f"{line:024x}\n")
            handle.write(f"{(NO_SOURCE << 72) | (1 << 71):024x}\n")


def start(scenario):
    # The outputs come from registers that the reset reaches through stage P
    # and the reset register, so they are defined from the third cycle of reset.
    scenario.compare_from = 3
    scenario.reset(4)
    scenario.idle(2)


def relative(trial, alignment, beat):
    hypothesis, phase = alignment
    m, guard, length = trial.model.sizes()
    return (beat["bases"][hypothesis] - phase + guard) % length - guard


def secondary_up(trial, pick, beat):
    # a +1 slip of the secondary's hypothesis, stepped position inside the
    # symbol and in the upper half of a data beat
    m, guard, length = trial.model.sizes()
    position = relative(trial, pick[2]["sec"], beat)
    return beat["slips"][pick[2]["sec"][0]] == 1 and position < m - 17 and (position + 17) & 8


def primary_down(trial, pick, beat):
    # a -1 slip of the primary's hypothesis, stepped position in the upper half
    # of a 4-slot group
    m, guard, length = trial.model.sizes()
    position = relative(trial, pick[2]["prim"], beat) + 15
    if position >= m:
        position -= length
    return beat["slips"][pick[2]["prim"][0]] == -1 and position & 2


def primary_steady(trial, track, beat):
    # no slip of the primary, stepped position in the upper half of a 4-slot group
    m, guard, length = trial.model.sizes()
    position = relative(trial, trial.model.active["prim"], beat) + 16
    if position >= m:
        position -= length
    return beat["slips"][track[2]["prim"][0]] == 0 and position & 2


def primary_short(ones, zeros):
    # a -1 slip of the primary, stepped position with the bits of ones set and
    # those of zeros clear
    def wanted(trial, track, beat):
        m, guard, length = trial.model.sizes()
        position = relative(trial, trial.model.active["prim"], beat) + 15
        if position >= m:
            position -= length
        return (beat["slips"][track[2]["prim"][0]] == -1 and position & ones == ones
                and position & zeros == 0)
    return wanted


def active_test_passes_at(position):
    # the first tested beat on which the active primary's test alone passes is
    # at the active primary's relative position `position`
    def wanted(trial, track, event_beat):
        m, guard, length = trial.model.sizes()
        hypothesis, phase = trial.model.active["prim"]
        for _ in range(40):
            tested = trial.model.pending is not None and trial.model.armed
            trial.traffic(1)
            beat = trial.model.stage_i
            if tested and beat is not None and beat["kind"] == "slot" and beat["src"] == trial.cycle - 2:
                rel = (beat["bases"][hypothesis] - phase) % length
                if rel >= m or rel == 0:
                    return rel == position
        return False
    return wanted


def codeword_symbols(s, since):
    """Channel symbols of the codeword starts sent from cycle `since` on."""
    symbols = {src: symbol for src, symbol, lane in s.trace["prim"]}
    return [symbols[out["src"]] for out in s.outputs[since:] if out is not None and out["cw"]]


def replay(stim, window):
    model = pm.PpmSync(window)
    outputs = []
    for word in stim:
        outputs.append(model.step(word >> 66 & 1, word >> 64 & 1, word >> 65 & 1, word & ((1 << 64) - 1)))
    return model, outputs


# SCENARIOS
def case_workload():
    # Afterpulses follow every pulse, so the first guard slot holds counts in
    # one symbol of 16. Under the late window the phase then wins over the one
    # before it, and the throughput window of the replayed case keeps one
    # alignment.
    channel = Channel(11, rate=SLOW_RATE, marker_offset=302)
    channel.afterpulse = (3, 4)
    s = Scenario("workload", channel, 11)
    start(s)
    rates = [RATE_FAR[0], 0, SLOW_RATE, RATE_FAR[3]]
    s.configure(phase=2, rates=rates)

    # Hypothesis 1 misses the channel's one slip late in the first frame, so
    # its least energy lies just above that of hypothesis 2 in the other pair.
    pick = s.wait_log("pick", 4000)
    margin = s.model.buffers[1]["best_e"] - s.model.buffers[2]["best_e"]
    assert 0 < margin < 128 and pick[2]["prim"] == (2, 2), (margin, pick)
    s.wait_state(pm.LOCKED, 8000)
    s.wait_cw(2000)
    s.until(lambda: not s.read_queue, 100)
    s.readback = False
    s.window = True
    window = s.cycle
    s.traffic(2560)
    s.window = False
    s.drain()
    assert s.model.active["prim"] == (2, 2), s.model.active
    late, outputs = replay(s.stim, "late")
    switches = [entry for entry in late.log if entry[1] == "switch" and entry[0] > window]
    assert not switches, switches
    s.notes.append(f"least energies of partitions 1 and 2 {margin} apart at the pick")
    return s


def case_orders():
    channel = Channel(12, rate=RATE_UP, marker_offset=500)
    s = Scenario("orders", channel, 12)
    start(s)

    # At M = 32 and M = 64 the winner slips +1 in the picker's merge cycle, so
    # the candidates' positions are stepped by 17.
    rates = [RATE_UP, RATE_FAR[1], RATE_FAR[2], RATE_FAR[3]]
    s.configure(phase=29, order=1, rates=rates)
    s.read(pm.ORDER, 1)
    s.until(s.reports_due, 5000)
    s.steer("pick", secondary_up)
    s.wait_state(pm.LOCKED, 12000)
    s.wait_cw(3000)
    s.traffic(200)
    rates = [RATE_FAR[0], RATE_FAR[1], RATE_FAR[2], RATE_UP]
    s.configure(phase=66, order=2, rates=rates)
    s.read(pm.ORDER, 2)
    s.until(s.reports_due, 9000)
    s.steer("pick", secondary_up)
    s.wait_state(pm.LOCKED, 24000)
    s.wait_cw(6000)
    s.traffic(200)
    channel.rate = 0
    rates = [RATE_FAR[0], RATE_FAR[1], RATE_FAR[2], 0]
    s.configure(phase=150, order=3, rates=rates)
    s.read(pm.ORDER, 3)
    s.wait_log("switch", 14000)
    s.traffic(600)
    s.drain()
    assert s.model.active["prim"] == (3, 150), s.model.active
    return s


def slip_cases(m):
    """Every slip that can touch a data-beat boundary: a -1 slip re-sampling the
    first or last position of data beat j, a +1 slip skipping the first position
    of data beat j or the last of data beat 0, and the inhibited +1 slips."""
    cases = set()
    for j in range(m // 16):
        cases.add((m, -1, 16 * j))
        cases.add((m, -1, 16 * j + 15))
        cases.add((m, 1, 16 * j))
        if j:
            cases.add((m, 0, 16 * j + 15))
    cases.add((m, 1, 15))
    return cases


def case_slips():
    channel = Channel(13, marker_offset=40)
    s = Scenario("slips", channel, 13)
    s.slip_coverage = set()
    start(s)
    plans = [(0, 0x5EB851, 1, 3), (0, -0x4CCCCD, 2, 17), (3, 0x61C8F4, 0, 101), (3, -0x451EB8, 3, 40)]
    for order, rate, winner, phase in plans:
        rates = [RATE_FAR[h] for h in range(4)]
        rates[winner] = rate
        channel.rate = rate
        s.configure(phase=phase, order=order, rates=rates)
        s.wait_log("switch", 16000, gap=0.15)
        s.traffic(1600 if order == 0 else 2400, gap=0.15)
        assert s.model.active["prim"] == (winner, phase), (order, s.model.active)
    s.drain()
    for m in (16, 128):
        wanted = slip_cases(m)
        missing = wanted - s.slip_coverage
        s.notes.append(f"M = {m}: {len(wanted) - len(missing)} of {len(wanted)} slip cases at "
                       f"data-beat boundaries, missing {sorted(p for _, _, p in missing)}")
        assert all(slip == 1 and position % 16 == 0 for _, slip, position in missing), missing
    s.notes.append(f"inhibited +1 slips {sum(t.inhibits for t in s.model.trackers)}")

    # Both candidates on tracker 0 at M = 128, 64 slots apart, since no pulse
    # falls on data positions 32 to 63 and both guard windows hold background
    # alone. The marker is left out, because four of its pulses lie there. The
    # two residues mod 16 are equal, so if the secondary held off +1 slips as
    # well, one of the two would block every beat and the tracker would stop at
    # residue 15.
    rate = (1 << 18) + 0x123
    channel.rate = rate
    channel.data_positions = list(range(32)) + list(range(64, 128))
    channel.pulse_range = (8, 12)
    channel.background = 0.002
    channel.marker_offset = channel.frame
    s.configure(phase=37, order=3, fold=2, rates=[rate, RATE_FAR[1], RATE_FAR[2], RATE_FAR[3]])
    pick = s.wait_log("pick", 14000)
    prim, sec = pick[2]["prim"], pick[2]["sec"]
    assert prim[0] == sec[0] == 0 and (prim[1] - sec[1]) % 160 in (64, 96), pick
    s.wait_log("switch", 200)
    doubles = s.model.aligners[1].doubles
    beats = slips = 0
    while beats < 4096:
        s.traffic(1)
        beat = s.model.stage_i
        if beat is not None and beat["kind"] == "slot" and beat["src"] == s.cycle - 2:
            beats += 1
            slips += beat["slips"][0] == 1
    s.drain()

    # At most M/16 - 1 increments are lost each time the primary's residue is 15.
    expected = beats * rate >> 24
    lost = (128 // 16 - 1) * (slips // 16 + 1) * rate >> 24
    doubles = s.model.aligners[1].doubles - doubles
    assert slips >= expected - lost - 1, (slips, expected, lost)
    assert doubles > 0
    s.notes.append(f"M = 128 with both candidates on tracker 0: {slips} +1 slips in {beats} beats "
                   f"({expected} from the rate), {doubles} double completions of the secondary")
    return s


def case_reset():
    channel = Channel(14, marker_offset=200)
    s = Scenario("reset", channel, 14)
    start(s)
    s.configure(phase=5, rates=[0, RATE_FAR[1], RATE_FAR[2], RATE_FAR[3]])
    s.wait_state(pm.LOCKED, 8000)
    s.wait_cw(2000)

    # reset during a window pass, with a read just after
    partition = s.model.partitions[0]
    s.until(lambda: partition.pass_at is None and partition.words, 3000)
    s.traffic(20)
    s.reset(4, traffic=True)
    s.realign_phase = 12
    s.read(pm.STATUS, 0x51)
    s.read(pm.STATUS, 0x52)
    s.traffic(300)

    # reset with slot beats right after it
    s.reset(4, traffic=True)
    s.realign_phase = 12
    s.slot()
    s.slot()
    s.wait_state(pm.LOCKED, 8000)
    s.wait_cw(2000)
    s.traffic(40)
    s.drain()
    return s


def case_restart():
    channel = Channel(15, marker_offset=60)
    s = Scenario("restart", channel, 15)
    start(s)
    s.configure(phase=9, window=12, rates=[RATE_FAR[0], 0, RATE_FAR[2], RATE_FAR[3]])
    reports = lambda: len(s.events("report"))
    s.until(lambda: reports() >= 8, 20000)
    s.traffic(300)
    s.read(pm.REPORT_PHASE, 1)

    # The restart lands while partition 0 sends its report. Its last two words
    # reach the top after the restart, so the report must not be taken.
    partition = s.model.partitions[0]
    s.until(lambda: len(partition.words) == 2, 3000)
    s.write(pm.ORDER, 3)
    s.slot()
    s.traffic(6)
    s.read(pm.REPORT_E0, 3)
    s.read(pm.REPORT_PHASE, 4)
    assert s.model.buffers[0]["best_e"] == 0
    s.write(pm.WINDOW, 2)
    s.write(pm.RATE0 + 1, rate_field(RATE_FAR[1]))
    s.write(pm.RATE0 + 2, 0)
    s.idle(1)
    channel.set_order(3)
    s.realign_phase = 154
    s.read(pm.STATUS, 2)
    first = len(s.events("report"))
    s.wait_log("switch", 24000)
    s.traffic(400)
    s.drain()
    assert s.model.active["prim"] == (2, 154), s.model.active
    s.notes.append(f"reports after restart before the pick: {len(s.events('report')) - first}")
    return s


def case_energy():
    channel = Channel(16, rate=SATURATING_RATE, frame=4096)
    channel.all_fifteen = True
    s = Scenario("energy", channel, 16)
    start(s)
    s.configure(phase=0, frame=4096, window=2,
                rates=[SATURATING_RATE, RATE_FAR[1], -0x2AAAAB, 0])
    s.until(lambda: len(s.events("report")) >= 4, 14000)
    s.traffic(4)
    for h in range(4):
        s.read(pm.REPORT_E0 + h, h)
    s.read(pm.REPORT_PHASE, 9)
    s.traffic(40)
    hits = max(p.max_hits for p in s.model.partitions)
    saturated = s.model.partitions[0].saturated
    energy = max(entry[3]["best_e"] for entry in s.events("report"))

    # M = 128 with every count at 15, so every bin up to 159 holds about 15,360
    s.configure(phase=0, order=3, frame=1024, window=1,
                rates=[SATURATING_RATE, RATE_FAR[1], -0x2AAAAB, 0])
    first = len(s.events("report"))
    s.until(lambda: len(s.events("report")) >= first + 4, 13000)
    s.traffic(40)

    # Least energies a few counts apart. One partition tracks the channel's late
    # slip and wins at phase 0, the last window before a gap in the search stream.
    # A rate-0 partition misses the slip and must give the secondary, so the
    # winner's own second never counts. The four pairs take every merge select.
    channel.all_fifteen = False
    channel.rate = SLOW_RATE
    margins = []
    for winner, missing in ((3, 1), (0, 2), (1, 3), (2, 0)):
        rates = list(RATE_FAR)
        rates[winner] = SLOW_RATE
        rates[missing] = 0
        s.configure(phase=0, rates=rates)
        pick = s.wait_log("pick", 4000)
        assert pick[2]["prim"] == (winner, 0) and pick[2]["sec"] == (missing, 0), pick
        margins.append(s.model.buffers[missing]["best_e"] - s.model.buffers[winner]["best_e"])
        s.wait_log("switch", 200)
        s.traffic(20)

    # Candidates on hypotheses whose rates differ by 0.025 slot per beat, so that
    # B's symbols drift by one against A's in about 640 symbols, ahead of A's and
    # then behind them. Entries then find B's value overwritten or not yet come.
    # Up to the pick the stream is silent but for one symbol with every data slot
    # lit, which gives both hypotheses a sharp window in spite of their rates.
    # Pulses and the marker then return, so that B's fold sums show its entries.
    class BurstChannel(Channel):
        def pulse(self, symbol):
            if self.quiet:
                return (0, 0, 0)
            return super().pulse(symbol)

        def beat(self):
            word = super().beat()
            for lane in range(16):
                symbol, place = divmod(self.last_position + lane, self.length)
                if self.quiet and symbol == self.burst and place < self.m:
                    count = 15 if place in (0, self.m - 1) else 10
                    word |= count << (4 * lane)
            return word

    s.channel = channel = BurstChannel(24, marker_offset=600, background=0.0)
    channel.quiet = True
    channel.burst = None
    fallbacks = []
    for rate, counter in ((0x066666, "overwritten"), (-0x066666, "missing")):
        channel.quiet = True
        s.configure(phase=5, rates=[0, rate, RATE_FAR[2], RATE_FAR[3]])
        s.until(lambda: s.realign_phase is None, 100)
        channel.burst = channel.last_position // channel.length + 100
        pick = s.wait_log("pick", 4000)
        assert pick[2]["prim"] == (0, 5) and pick[2]["sec"][0] == 1, pick
        channel.quiet = False
        before = getattr(s.model.pairing, counter)
        s.wait_log("fold done", 4000)
        s.traffic(20)
        fallbacks.append(getattr(s.model.pairing, counter) - before)
    assert all(fallbacks), fallbacks
    s.drain()
    s.notes.append(f"entries with B overwritten {fallbacks[0]}, with B not yet come {fallbacks[1]}")
    s.notes.append(f"most hits of one bin in a frame {hits}, saturated bins in partition 0 "
                   f"{saturated}, largest best energy {energy}, secondary margins {margins}")
    assert saturated > 0
    assert energy > 1 << 16
    return s


def case_takeover():
    channel = Channel(17, order=1, marker_offset=700, pulse_mean=8.0, background=0.01)
    channel.data_positions = list(range(31))
    channel.prepulse = 0.1
    s = Scenario("takeover", channel, 17)
    start(s)
    s.configure(phase=20, order=1, rates=[RATE_FAR[0], RATE_FAR[1], RATE_FAR[2], 0], lock=48)
    s.wait_log("takeover", 16000)
    s.wait_state(pm.LOCKED, 12000)
    s.wait_cw(3000)

    # phase jump: lock is lost and a far winner is picked while beats flow
    partition = s.model.partitions[3]
    s.until(lambda: partition.pass_at is None and partition.words, 3000)
    s.until(lambda: not partition.words, 1000)
    channel.steps[channel.beats + 4] = 13
    s.wait_log("lock lost", 4000)
    first = s.events("pick")[0][2]
    pick = s.wait_log("pick", 6000)
    s.wait_log("switch", 200)
    s.traffic(300)
    s.drain()
    assert pick[2]["prim"][1] != first["prim"][1], (first, pick)

    # No data pulse falls on the last data slot and the only background is in
    # the last guard slot, so the window of phase 8 holds one marker pulse and
    # that of phase 9 more. A = (0, 8) is one slot early and B = (0, 9) is the
    # true phase, ahead of the other hypotheses' smeared windows. The marker's
    # last symbol ends in lane 15 of its beat under A, so B's symbol ends in
    # lane 0 of the next beat and B's pulse comes after A's.
    channel.background = 0.0
    channel.pulse_range = (8, 12)
    channel.data_positions = list(range(15))
    segment = s.cycle
    s.configure(phase=9, fold=2, acq=100, lock=1, rates=[0, RATE_FAR[1], RATE_FAR[2], RATE_FAR[3]])
    s.start_trace()
    s.until(lambda: s.realign_phase is None, 100)

    # A frame is a whole number of beats, so the lane of A's last data slot in
    # the marker's last symbol (channel slot 14) is the same in every frame.
    origin = channel.last_position
    end = next(symbol for symbol in range(515, 615) if (channel.length * symbol + 14 - origin) % 16 == 15)
    channel.marker_offset = end - 15
    lost = s.model.pairing.b_lost
    pick = s.wait_log("pick", 4000)
    assert pick[2]["prim"] == (0, 8) and pick[2]["sec"] == (0, 9), pick
    done = s.wait_log("fold done", 6000)
    assert s.events("takeover")[-1][0] == done[0]

    # Entry s takes B's symbol s counted from the clear, and A's n of that entry is s mod N.
    offset = next(index for index, (src, symbol, lane) in enumerate(s.trace["sec"])
                  if symbol % channel.frame == end) % channel.frame
    lanes = {lane for src, symbol, lane in s.trace["prim"] if symbol % channel.frame == end}
    assert lanes == {15}, lanes
    assert s.model.fold.sums[offset][1] == 255 and s.model.peaks[1] == 255, (offset, s.model.fold.sums[offset])
    s.notes.append(f"B's fold sum 255 at the marker end, offset {offset}")
    s.wait_state(pm.LOCKED, 6000)
    s.wait_cw(3000)
    codewords = codeword_symbols(s, segment)
    s.traffic(20)
    s.drain()
    assert s.model.active["prim"] == (0, 9), s.model.active
    assert codewords and codewords[-1] % channel.frame == (end + 1) % channel.frame, (codewords, end)
    assert s.model.pairing.b_lost == lost
    return s


def case_fold():
    # The marker offsets put both fold peaks in lane 13 of an odd fold word,
    # which is filled from the second word buffer and not from the close path.
    channel = Channel(18, marker_offset=340, background=0.05)
    channel.full_count = True
    s = Scenario("fold", channel, 18)
    start(s)
    s.configure(phase=14, fold=16, shift=4, rates=[RATE_FAR[0], RATE_FAR[1], 0, RATE_FAR[3]], acq=100)
    s.wait_state(pm.LOCKED, 26000)
    s.read(pm.PEAKS, 1)
    s.read(pm.OFFSET, 2)
    s.wait_cw(3000)
    peak_full = s.model.peaks[0]
    offsets = [s.model.offset_a]

    channel.full_count = False
    channel.weak = True
    channel.marker_offset = 350
    channel.background = 0.01
    s.configure(phase=3, fold=16, shift=0, rates=[0, RATE_FAR[1], RATE_FAR[2], RATE_FAR[3]], acq=100)
    s.wait_state(pm.LOCKED, 26000)
    s.read(pm.PEAKS, 3)
    s.read(pm.OFFSET, 4)
    offsets.append(s.model.offset_a)
    s.wait_cw(3000)
    s.traffic(20)
    s.drain()
    assert all(offset % 32 == 29 for offset in offsets), offsets
    s.notes.append(f"peak with full counts {peak_full}, peak of the weak marker {s.model.peaks[0]}, "
                   f"largest fold sum {s.model.fold.max_sum}")

    # Reset values, with the marker ending on the second symbol after the switch.
    # Its frame 0 correlation sums two marker symbols, so only frame 1 can find it.
    # Afterpulses follow every pulse, and those of the last data slot land in the
    # first guard slot, which the frozen window still sees as guard.
    segment = s.cycle
    s.reset(4)
    s.idle(2)
    channel.weak = False
    channel.background = 0.005
    channel.pulse_range = (6, 12)
    channel.afterpulse = (3, 4)
    s.realign_phase = 7
    s.start_trace()
    trial = copy.deepcopy(s)
    trial.until(lambda: trial.trace["prim"], 4000)
    first = trial.trace["prim"][0][1]
    channel.marker_offset = (first + 1 - 15) % channel.frame
    s.wait_state(pm.LOCKED, 6000)
    s.wait_cw(2000)
    codewords = codeword_symbols(s, segment)
    s.traffic(20)
    s.drain()
    assert s.trace["prim"][0][1] == first, (s.trace["prim"][0], first)
    assert s.model.offset_a == 1, s.model.offset_a
    assert len(codewords) == 1 and (codewords[0] - first) % channel.frame == 2, (codewords, first)

    # The same stimulus under the late window locks in the same cycle.
    late, outputs = replay(s.stim[segment:], "late")
    late_codewords = [out["src"] + segment for out in outputs if out is not None and out["cw"]]
    frozen_codewords = [out["src"] for out in s.outputs[segment:] if out is not None and out["cw"]]
    assert late.offset_a == 1 and late_codewords == frozen_codewords, (late.offset_a, late_codewords)
    s.notes.append(f"fold offset 1 after the clear, first symbol {first % channel.frame} of the channel frame")

    # Both candidates on one hypothesis at M = 32 with a positive rate. No pulse
    # falls on the last data slot or in the guard, so the window a slot before
    # the true phase ties with that of the true phase at 0, and the picker takes
    # A a slot early and B on the true phase. The phase and the idle
    # cycles after the partitions' first frame ends place the acquire switch on
    # a beat with a +1 slip where B's rel is 15, so the beat passes the ends of
    # B's data beats 0 and 1 while B waits for its symbol start. That beat
    # starts B's symbol, so B's symbols are counted from the one whose data
    # beat 0 it passed, and entry s takes B's symbol s.
    segment = s.cycle
    s.reset(4)
    s.idle(2)
    channel.afterpulse = None
    channel.background = 0.0
    channel.prepulse = 0.0
    channel.data_positions = list(range(31))
    channel.pulse_range = (8, 12)
    channel.rate = RATE_SLIP
    channel.marker_offset = 600
    rates = [RATE_SLIP, -RATE_SLIP, RATE_SLIP + (1 << 21), RATE_SLIP - (1 << 21)]

    def before_switch(trial, phase):
        trial.configure(phase=phase, order=1, fold=2, shift=0, rates=rates, acq=1)
        trial.start_trace()
        trial.until(lambda: trial.realign_phase is None, 100)
        trial.until(lambda: all(p.frames_written >= 1 for p in trial.model.partitions), 8000)

    def placement(phase):
        # Trackers move only on slot beats, so the beat that an idle count makes
        # the switch beat is read from one run without idles.
        trial = s.trial()
        before_switch(trial, phase)
        beats = []
        count = len(trial.events("switch"))
        while len(trial.events("switch")) == count:
            trial.traffic(1)
            beat = trial.model.stage_i
            if beat is not None and beat["kind"] == "slot":
                beats.append(beat)
        pick = trial.events("pick")[-1][2]
        if pick["prim"] != (0, phase - 1) or pick["sec"] != (0, phase):
            return None
        m, guard, length = trial.model.sizes()
        for back, beat in enumerate(reversed(beats)):
            rel = (beat["bases"][0] - pick["sec"][1] + guard) % length - guard
            if back and beat["slips"][0] == 1 and rel == 15:
                return back
        return None

    phase, gaps = next((phase, gaps) for phase in range(27, 40) for gaps in [placement(phase)] if gaps is not None)
    before_switch(s, phase)
    late_starts = s.model.aligners[1].late_starts
    s.idle(gaps)
    lost = s.model.pairing.b_lost
    switch = s.wait_log("switch", 4200)[0]
    done = s.wait_log("fold done", 12000)
    s.wait_state(pm.LOCKED, 12000)
    s.wait_cw(3000)
    s.traffic(20)
    s.drain()
    # The codeword's first data beat is sent before its symbol ends.
    codewords = [next(symbol for src, symbol, lane in s.trace["prim"] if src >= out["src"])
                 for out in s.outputs[segment:] if out is not None and out["cw"]]
    # B's symbols from the one its switch beat starts (source cycle switch - 1)
    counted = [symbol for src, symbol, lane in s.trace["sec"] if src >= switch - 1]
    offset = next(index for index, symbol in enumerate(counted) if symbol % channel.frame == 615) % channel.frame
    assert done[2][2:] == (255, offset), (done, offset)
    assert s.model.pairing.b_lost == lost, (s.model.pairing.b_lost, lost)
    assert s.model.aligners[1].late_starts == late_starts + 1
    assert s.model.active["prim"] == (0, phase), s.model.active
    assert codewords and codewords[-1] % channel.frame == 616, codewords
    s.notes.append(f"phase {phase}, {gaps} idle cycles before the switch; B's fold argmax {offset} at its marker end")
    return s


def case_frame4096():
    channel = Channel(19, frame=4096, marker_offset=4070)
    s = Scenario("frame4096", channel, 19)
    start(s)
    s.configure(phase=18, frame=4096, rates=[RATE_FAR[0], 0, RATE_FAR[2], RATE_FAR[3]])
    s.read(pm.FRAME_LEN, 1)
    s.wait_state(pm.LOCKED, 16000)
    s.read(pm.OFFSET, 2)
    s.wait_cw(7000)
    s.traffic(40)
    s.drain()
    return s


def case_wrap1025():
    channel = Channel(20, frame=1025, marker_offset=1009)
    s = Scenario("wrap1025", channel, 20)
    start(s)
    s.configure(phase=11, frame=1025, fold=2, rates=[RATE_FAR[0], RATE_FAR[1], RATE_FAR[2], 0x012345])
    channel.rate = 0x012345
    s.wait_state(pm.LOCKED, 8000)
    s.wait_cw(2000)
    s.wait_cw(2000)
    s.traffic(20)
    s.drain()

    # At M = 32 the one-symbol word at the wrap of the second fold frame closes
    # three cycles after word 63. Its read then takes the fold SRAM first, and
    # the write of word 63 follows from the held write register. One idle cycle
    # near the wrap sets that spacing.
    def wrap_spacing(trial):
        cycles = {}
        def seen():
            entry = trial.model.fold.last_entry
            if entry is not None and entry[2] == 2 and entry[1] >= 1023:
                cycles[entry[1]] = entry[0]
            return len(cycles) == 2
        trial.until(seen, 400)
        return cycles[1024] - cycles[1023]

    s.configure(phase=27, order=1, frame=1025, fold=2, rates=[RATE_FAR[0], RATE_FAR[1], RATE_FAR[2], 0x012345])
    s.until(lambda: s.model.fold_active and s.model.f == 2 and s.model.n >= 1016, 14000)
    for beats in range(12):
        trial = copy.deepcopy(s)
        trial.traffic(beats)
        trial.idle(1)
        if wrap_spacing(trial) == 3:
            break
    else:
        raise RuntimeError("wrap1025: no gap closes word 64 three cycles after word 63")
    s.traffic(beats)
    s.idle(1)
    s.wait_state(pm.LOCKED, 1000)
    s.wait_cw(3000)
    s.traffic(20)
    s.drain()
    s.notes.append(f"M = 32 idle cycle {beats} cycles after symbol 1,016 of the second fold frame")
    return s


def case_control():
    channel = Channel(21, marker_offset=640)
    s = Scenario("control", channel, 21)
    start(s)
    s.configure(phase=2, rates=[RATE_FAR[0], 0, RATE_FAR[2], RATE_FAR[3]])
    for address in list(range(0x00, 0x0C)) + [0x0C, 0x10, 0x11, 0x12, 0x13, 0x14, 0x18, 0x19, 0xFF]:
        s.read(address, 0x100 + address)
    s.apply(valid=1, ctrl=1, data=pm.control_word(0, pm.ACQ_THRESH, 0, 7))
    s.apply(valid=1, ctrl=1, data=pm.control_word(5, pm.ACQ_THRESH, 0, 7))
    s.write(pm.STATUS, 0xFFFFFFFF)
    s.read(pm.STATUS, 0x200)
    s.wait_log("switch", 4000)

    # control beats inside symbols while data beats flow
    tag = 0x300
    for _ in range(600):
        choice = s.rng.random()
        if choice < 0.08:
            s.read(s.rng.choice([pm.STATUS, pm.OFFSET, pm.ACQ_THRESH, pm.REPORT_PHASE]), tag)
            tag += 1
        elif choice < 0.11:
            s.write(pm.ACQ_THRESH, s.rng.randrange(1, 20))
            s.read(pm.ACQ_THRESH, tag)
            tag += 1
        else:
            s.slot()
    s.write(pm.LOCK_THRESH, 2)
    s.write(pm.ACQ_THRESH, 10)
    s.read(pm.LOCK_THRESH, 0x400)

    # a read while a status packet is pending
    s.wait_state(pm.LOCKED, 6000)
    s.until(lambda: s.model.status_pending is not None or 3 in [e for e in s.model.events.values()], 3000)
    s.read(pm.STATUS, 0x500)
    s.read(pm.OFFSET, 0x501)
    s.wait_cw(2000)

    # restart with a slot beat in the discard cycle and a read after it
    s.write(pm.RESTART, 1)
    s.slot()
    s.read(pm.STATUS, 0x600)
    s.traffic(30)
    s.drain()
    return s


def case_lock():
    channel = Channel(22, rate=RATE_DOWN, marker_offset=150)
    s = Scenario("lock", channel, 22)
    start(s)
    rates = [RATE_FAR[0], RATE_DOWN, RATE_FAR[2], RATE_FAR[3]]
    s.configure(phase=19, rates=rates, lock=0)

    # The primary slips -1 in the picker's merge cycle.
    s.until(s.reports_due, 3000)
    s.steer("pick", primary_down)
    s.wait_state(pm.LOCKED, 8000)
    s.wait_cw(2000)
    partition = s.model.partitions[1]

    # One-slot steps of the phase, across the wrap between L-1 and 0. The first
    # two are loaded together with a slot beat on which the primary does not slip,
    # the last two with a beat on which it slips -1.
    steps = ((-1, 0, primary_steady), (1, 19, primary_steady),
             (-1, 0, primary_short(2, 8)), (1, 19, primary_short(9, 2)))
    for step, phase, wanted in steps:
        s.until(lambda: partition.pass_at is not None, 2000)
        channel.steps[channel.beats + 40] = step
        s.until(lambda: partition.pass_at is None, 2000)
        s.until(lambda: partition.pass_at is not None, 2000)
        s.steer("track", wanted)
        s.wait_log("track", 4000)
        s.wait_log("switch", 200)
        assert s.model.active["prim"] == (1, phase), s.model.active
        assert s.model.state == pm.LOCKED
        s.read(pm.STATUS, 0x10 + phase)
        s.wait_cw(2000)

    # a fade of one frame's marker drops lock, and a fresh pick folds again
    s.write(pm.LOCK_THRESH, 40)
    frame = channel.position // channel.length // channel.frame
    channel.fade = {frame + 1}
    s.wait_log("lock lost", 4000)
    s.read(pm.STATUS, 0x30)
    pick = s.wait_log("pick", 4000)
    assert pick[2]["prim"] == (1, 19), pick
    s.wait_state(pm.LOCKED, 4000)
    s.wait_cw(2000)
    s.traffic(20)
    s.drain()

    # A +1 step at M = 16 while locked. At rate 0 the bases stay multiples of 4,
    # so with phase 8 the old primary's test passes at relative positions 16 and
    # 0. The steer makes 16 the first, where the new primary's lane 0 ends data
    # beat 0 of the symbol just sent.
    channel.rate = 0
    channel.fade = set()
    s.configure(phase=8, frame=1030, fold=2, lock=0)
    s.wait_state(pm.LOCKED, 12000)
    s.wait_cw(3000)
    segment = s.cycle
    s.start_trace()
    partition = s.model.partitions[0]
    s.until(lambda: partition.pass_at is not None, 2000)
    channel.steps[channel.beats + 40] = -1
    s.until(lambda: partition.pass_at is None, 2000)
    s.until(lambda: partition.pass_at is not None, 2000)
    s.steer("track", active_test_passes_at(16))
    s.wait_log("track", 4000)
    s.wait_log("switch", 200)
    assert s.model.active["prim"] == (0, 9), s.model.active
    s.wait_cw(3000)
    s.traffic(20)
    s.drain()
    symbols = [symbol for src, symbol, lane in s.trace["prim"]]
    steps = {b - a for a, b in zip(symbols, symbols[1:])}
    codewords = codeword_symbols(s, segment)
    assert steps == {1}, steps
    assert codewords and all(symbol % channel.frame == channel.marker_offset + 16 for symbol in codewords), codewords
    assert s.model.state == pm.LOCKED
    return s


def case_afterpulse():
    """Detector afterpulses in the first guard slot, at M = 16 and M = 128. The
    expected outputs follow the late change, whose window leaves that slot out.
    The frozen window takes the afterpulses for guard energy and picks the phase
    one slot late, which the frozen RTL must therefore fail on."""

    class AfterpulseChannel(Channel):
        def beat(self):
            position = self.position + self.steps.get(self.beats, 0)
            word = super().beat()
            for lane in range(16):
                if (position + lane) % self.length == self.m:
                    count = min(15, (word >> 4 * lane & 15) + self.poisson(1.0))
                    word = word & ~(15 << 4 * lane) | count << 4 * lane
            return word

    channel = AfterpulseChannel(23, marker_offset=400)
    s = Scenario("afterpulse", channel, 23)
    s.model = pm.PpmSync("late")
    start(s)

    # Both windows wrap past bin L - 1 at these phases.
    s.configure(phase=2, window=2, rates=[RATE_FAR[0], 0, RATE_FAR[2], RATE_FAR[3]])
    pick = s.wait_log("pick", 6000)
    assert pick[2]["prim"] == (1, 2), pick
    s.wait_state(pm.LOCKED, 8000)
    s.wait_cw(2000)
    s.traffic(40)
    s.configure(phase=10, order=3, rates=[RATE_FAR[0], RATE_FAR[1], 0, RATE_FAR[3]])
    pick = s.wait_log("pick", 14000)
    assert pick[2]["prim"] == (2, 10), pick
    s.wait_log("switch", 200)
    s.traffic(600)

    # As in the energy case, each partition in turn follows one late slip of the
    # channel and wins at phase 0, whose window ends before a gap in the search
    # stream, and a rate-0 partition gives the secondary. The winner's own second
    # lies above that, so the pairs take every select of the picker's merge stage.
    channel.rate = SLOW_RATE
    margins = []
    for winner, missing in ((3, 1), (0, 2), (1, 3), (2, 0)):
        rates = list(RATE_FAR)
        rates[winner] = SLOW_RATE
        rates[missing] = 0
        s.configure(phase=0, rates=rates)
        pick = s.wait_log("pick", 4000)
        assert pick[2]["prim"] == (winner, 0) and pick[2]["sec"] == (missing, 0), pick
        best = s.model.buffers[winner]
        margins.append((s.model.buffers[missing]["best_e"] - best["best_e"],
                        best["second_e"] - s.model.buffers[missing]["best_e"]))
        s.wait_log("switch", 200)
        s.traffic(20)
    s.drain()
    s.notes.append(f"secondary margins {margins}")

    # The same stimulus under the frozen window
    frozen = pm.PpmSync()
    for word in s.stim:
        frozen.step(word >> 66 & 1, word >> 64 & 1, word >> 65 & 1, word & ((1 << 64) - 1))
    picks = [entry[2]["prim"] for entry in frozen.log if entry[1] == "pick"]
    assert picks[:2] == [(1, 3), (2, 11)], picks
    s.notes.append(f"frozen window picks {picks}")
    return s


case_afterpulse.window = "late"


CASES = {
    "workload": case_workload,
    "orders": case_orders,
    "slips": case_slips,
    "reset": case_reset,
    "restart": case_restart,
    "energy": case_energy,
    "takeover": case_takeover,
    "fold": case_fold,
    "frame4096": case_frame4096,
    "wrap1025": case_wrap1025,
    "control": case_control,
    "lock": case_lock,
    "afterpulse": case_afterpulse,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", help="case name (default: all)")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    total = 0
    for name in args.case or list(CASES):
        scenario = CASES[name]()
        scenario.write_files(args.out)
        total += scenario.cycle
        notes = "; ".join(scenario.notes)
        print(f"{name:10s} {scenario.cycle:7d} cycles {notes}")
    print(f"total      {total:7d} cycles")


if __name__ == "__main__":
    main()

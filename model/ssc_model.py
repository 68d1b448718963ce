from dataclasses import dataclass, field

from ssc_arith import (BLOCK, CARRIER_BITS, CHANNELS, CODE_BITS, CORR_BITS, COUNTER, DELAY, GAIN_BITS, SLOTS,
                       VISIT_LAG, chip, generator_step, jump, product, replica, requantize, rshift, sat, signed,
                       window_epoch)

CLOCK_FS = 954_600
PCLK_FS = 10_000_000
# pclk edges sit 33 fs off the 50 fs grid of clk edges, so the two never meet
PCLK_OFFSET_FS = 333
APB_SPACING = 9
# samples from a block start over which the residuals with the old and the new gains are given
APPLY_WINDOW = 40
LANES = CHANNELS // SLOTS
ID_VALUE = 0x55C0_0001 | LANES << 8
CONTROL_RESET = {"cancel": 1, "scale": 5, "gain_shift": 8}
COUNTERS = {0x010: "saturation", 0x014: "late", 0x018: "replace", 0x01C: "format", 0x020: "strobe_error"}


def id_value(lanes):
    """ID of the block with this many lanes, which stand in bits 15:8."""
    return ID_VALUE & ~0xFF00 | lanes << 8


def set_clock_period(period_fs):
    """Core clock period of the scenarios. Whole 100 fs keep every clk edge on the 50 fs grid."""
    global CLOCK_FS
    if period_fs <= 0 or period_fs % 100:
        raise ValueError(f"core clock period of {period_fs} fs is not a positive multiple of 100 fs")
    CLOCK_FS = period_fs


def clock_edge_fs(edge):
    return (2 * edge + 1) * CLOCK_FS // 2


def pclk_edge_fs(edge):
    return PCLK_OFFSET_FS + (2 * edge + 1) * PCLK_FS // 2


def first_clock_edge_after(time_fs):
    return (time_fs - CLOCK_FS // 2) // CLOCK_FS + 1


def landing(edge):
    """The clk edges at which the core may carry out a transfer requested at pclk edge `edge`."""
    first = first_clock_edge_after(pclk_edge_fs(edge))
    return first + 2, first + 4


def first_pclk_edge_at(time_fs):
    return max(0, -((PCLK_OFFSET_FS + PCLK_FS // 2 - time_fs) // PCLK_FS))


def served_after(rise_fs):
    """Time of the seventh pclk edge after a rise of rst_n, from which every access is served."""
    return pclk_edge_fs(first_pclk_edge_at(rise_fs + 1) + 6)


# rst_n changes a quarter cycle after the posedge that starts its cycle
def core_reset_fs(cycle):
    return clock_edge_fs(cycle) + CLOCK_FS // 4


def apb_reset_fs(cycle):
    return pclk_edge_fs(cycle) + PCLK_FS // 4


@dataclass
class ApbOp:
    write: bool
    address: int
    data: int = 0
    earliest: int = 0
    note: str = ""
    window: tuple = None
    abandon: bool = False
    exact: bool = False
    min_edge: int = 0
    edge: int = None
    expect: int = 0
    mask: int = 0
    slverr: int = 0
    timing: str = "normal"
    # a chained transfer starts in the cycle after the one it follows completes
    after: "ApbOp" = None
    latest: int = None
    timings: list = None
    effects: list = None
    problems: list = None

    @property
    def chained(self):
        return self.after is not None


@dataclass
class Beat:
    cycle: int
    first: int
    last: int
    data: int


@dataclass
class Scenario:
    name: str
    end: int
    core_resets: list = field(default_factory=list)
    apb_resets: list = field(default_factory=list)
    strobes: dict = field(default_factory=dict)
    beats: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    scan_windows: list = field(default_factory=list)
    # first sample of a block after whose start the bench measures when the new gains apply
    gain_apply: int = None
    lanes: int = LANES

    def epochs(self):
        """(release cycle, first sample cycle or None, cycle of the next reset) of each core epoch."""
        found = []
        for index, (fall, rise) in enumerate(self.core_resets):
            stop = self.core_resets[index + 1][0] if index + 1 < len(self.core_resets) else self.end + 1
            starts = [cycle for cycle in self.strobes if rise + 2 <= cycle < stop]
            found.append((rise, min(starts) if starts else None, stop))
        return found


@dataclass
class Staged:
    stamp: int
    code_phase: int
    carrier_phase: int
    window: int
    g1: int
    g2: int
    code_rate: int
    carrier_rate: int
    edge: int


class Conflict(Exception):
    def __init__(self, op, text):
        super().__init__(text)
        self.op = op


class Channel:
    def __init__(self):
        self.reset()
        self.loaded = False
        self.code_phase = self.carrier_phase = self.window = self.g1 = self.g2 = None
        self.corr_i = self.corr_q = None
        self.code_rate = self.carrier_rate = None

    def reset(self):
        self.enable = 0
        self.system = 0
        self.code_select = 0
        self.gain_i = 0
        self.gain_q = 0
        self.active = False
        self.first_block = False
        self.pending = None
        self.late = 0
        self.underrun = 0
        self.loaded = False
        self.gain_written = False
        self.history = [(False, 0, 0)] * 3
        self.last_visit = None
        self.judged = None


class Block:
    """Bit-exact model of the block at sample level, with the cycle rules that decide scheduling."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.lanes = scenario.lanes
        self.channels = [Channel() for _ in range(SLOTS * self.lanes)]
        self.fields = {}
        self.residuals = []
        self.ready_windows = []
        self.result_dont_care = []
        self.conflicts = []
        self.in_reset = True
        self.sampling_from = None
        self.c0 = None
        self.next_c0 = None
        self.apply_visits = {}
        self.apply_gains = {}
        self.apply_inputs = {}
        self.apply = []
        self._reset_core_state(0, 0)

    # field histories, for reads and clears
    def set(self, key, value, first, last, tag=None, event=False):
        """Record a field's value from a window of edges on; an event is kept even where the value stands,
        so that a clearing write that meets it is found."""
        entries = self.fields.setdefault(key, [])
        if entries and entries[-1][2] == value and not event:
            return
        entries.append((first, last, value, tag))

    def change(self, key, value, after=0):
        """The window of edges of the first change from `after` on in which a field takes a value, or None."""
        entries = self.fields.get(key, [])
        return next(((first, last) for first, last, entry, _ in entries if entry == value and first >= after), None)

    def _reset_core_state(self, first, last):
        for number, channel in enumerate(self.channels):
            channel.reset()
            for name, value in (("enable", 0), ("system", 0), ("code_select", 0), ("gain_i", 0), ("gain_q", 0),
                                ("active", 0), ("pending", 0), ("late", 0), ("underrun", 0)):
                self.set((name, number), value, first, last)
        for name, value in CONTROL_RESET.items():
            self.set((name,), value, first, last)
        self.set(("restart",), 1, first, last)
        self.set(("strobe_error",), 0, first, last)
        self.set(("sample_count",), 0, first, last)
        for name in COUNTERS.values():
            self.set(("count", name), 0, first, last)
        self.control = dict(CONTROL_RESET)
        self.counts = {name: 0 for name in COUNTERS.values()}
        self.inputs = {}
        self.sums = {}
        self.results = {}
        self.c0 = None
        self.framing = "drop"
        self.collected = []
        self.header_edge = None
        self.header_lag = 0
        self.set_channel = None
        self.set_held = False
        self.hold_start = None
        self.hold_end = None
        self.hold_lag = 0
        self.staging_queue = []
        self.ending = {}
        self.cancels = {}
        self.cancelled_due = {}

    def count(self, name, first, last):
        self.counts[name] = min(self.counts[name] + 1, COUNTER - 1)
        self.set(("count", name), self.counts[name], first, last)

    # time
    def timebase(self):
        """Cycle of the first strobe of this core epoch, known ahead from the scenario, or None."""
        return self.c0 if self.c0 is not None else self.next_c0

    def visit_cycle(self, sample, slot):
        return self.timebase() + SLOTS * (sample + VISIT_LAG) + slot

    def first_visit(self, edge, slot):
        """First visit whose slot cycle ends at least 8 edges after edge. A set that ends before the edge
        that samples the first strobe is judged as if it ended at that edge."""
        c0 = self.timebase()
        edge = max(edge, c0 + 1)
        periods = -(-(edge + 7 - c0 - slot) // SLOTS)
        return periods - VISIT_LAG

    def visit_sample(self, cycle):
        """Sample that the lanes visit in a cycle; before the first strobe they count as visiting -1023."""
        return max(cycle - self.timebase(), 0) // SLOTS - VISIT_LAG

    # run
    def run(self):
        scenario = self.scenario
        # scan mode changes only how the resets act, so no reset pin may move while it is high
        moves = [edge for pair in scenario.core_resets for edge in pair]
        moves += [first_clock_edge_after(apb_reset_fs(edge)) for pair in scenario.apb_resets for edge in pair]
        for first, last in scenario.scan_windows:
            if any(first - 4 <= edge <= last + 4 for edge in moves):
                raise ValueError(f"{scenario.name}: a reset pin moves in the scan window {first}..{last}")
        falls = {fall: rise for fall, rise in scenario.core_resets}
        rises = {rise: start for rise, start, _ in scenario.epochs()}
        self.writes_at = {}
        self.ops_by_channel = {}
        self.chain_of = [head(scenario, index) for index in range(len(scenario.ops))]
        for index, op in enumerate(scenario.ops):
            self._classify(index, op)
        self.control_ops = [index for index, op in enumerate(scenario.ops) if op.write and op.effect and op.decoded == 4]
        self.beat_index = 0
        self.ready_bound = 0
        self.previous_transfer = self.previous_lag = -100
        self.last_activation = {}
        for cycle in range(scenario.end + 1):
            if cycle in falls:
                self._core_fall(cycle, falls[cycle])
            if cycle in rises:
                self.next_c0 = rises[cycle]
                self.in_reset = False
                self.sampling_from = cycle + 2
                self.ready_windows.append((cycle + 2, cycle + 5, 2))
                self.ready_bound = cycle + 5
            for index in self.writes_at.get(cycle, []):
                self._apply_write(index, scenario.ops[index])
            while self.staging_queue and self.staging_queue[0][0] <= cycle:
                self._apply_staging(*self.staging_queue.pop(0)[1:])
            self._stream(cycle)
            self._sample_input(cycle)
            if self.c0 is not None and cycle >= self.c0:
                period, slot = divmod(cycle - self.c0, SLOTS)
                sample = period - VISIT_LAG
                for lane in range(self.lanes):
                    self._visit(lane * SLOTS + slot, sample, cycle)
                if slot == 13:
                    self._subtract(period - DELAY + 1, cycle)
        self._check_clears()
        self._evaluate_reads()
        if scenario.gain_apply is not None:
            self._gain_apply(scenario.gain_apply)
        return self

    def _core_fall(self, cycle, rise):
        self.in_reset = True
        self.sampling_from = None
        self.next_c0 = None
        self._reset_core_state(cycle, rise + 3)
        self.ready_windows.append((cycle, cycle + 1, 2))
        self.ready_windows.append((cycle + 2, rise + 1, 0))
        self.result_dont_care.append((cycle, cycle + 1))
        self.residuals = [entry for entry in self.residuals if entry[0] < cycle]
        self.last_activation = {}

    # sample input
    def _sample_input(self, cycle):
        strobe = self.scenario.strobes.get(cycle)
        if self.in_reset or self.sampling_from is None or cycle < self.sampling_from:
            return
        if self.c0 is None:
            if strobe is None:
                return
            self.c0 = cycle
        period, slot = divmod(cycle - self.c0, SLOTS)
        if slot == 0:
            if strobe is None:
                self.inputs[period] = (0, 0)
                self._strobe_error(cycle)
            else:
                self.inputs[period] = strobe
            self.set(("sample_count",), period % COUNTER, cycle, cycle + 8)
        elif strobe is not None:
            self._strobe_error(cycle)

    def _strobe_error(self, cycle):
        self.set(("strobe_error",), 1, cycle, cycle + 8, event=True)
        self.count("strobe_error", cycle, cycle + 8)

    # parameter stream
    def _ready(self, cycle):
        return not (self.in_reset or self.sampling_from is None or cycle < self.sampling_from)

    def _due_stamp(self, number, cycle):
        """Stamp of a set of the channel that is due within two sample periods in this cycle, or None.

        An on-time set counts from the cycle after its last beat, ahead of its pending flag, because the
        hold must keep a following set out of the bank that the set's activation flips."""
        if self.timebase() is None:
            return None
        sample = self.visit_sample(cycle)
        stamps = [stamp for first, _, stamp in self.ending.get(number, []) if first <= cycle]
        if self.channels[number].pending is not None:
            stamps.append(self.channels[number].pending.stamp)
        for stamp in stamps:
            if (stamp - 1 - sample) % COUNTER <= 2:
                return stamp
        return None

    def _due_at(self, number, cycle):
        return self._due_stamp(number, cycle) is not None

    def _stream(self, cycle):
        # the rest of a set waits in every cycle after one in which its channel has a due set
        stamp = None if self.set_channel is None else self._due_stamp(self.set_channel, cycle - 1)
        held = stamp is not None
        if self.set_channel is not None and self.timebase() is not None:
            sample = self.visit_sample(cycle - 1)
            for cancelled in self.cancelled_due.get(self.set_channel, []):
                if (cancelled - 1 - sample) % COUNTER <= 2:
                    self.conflicts.append(f"set for channel {self.set_channel} follows a cancelled set that is due")
        if held:
            for first, lag, _ in self.ending.get(self.set_channel, []):
                if first <= cycle - 1 < first + lag:
                    self.conflicts.append(f"set for channel {self.set_channel} meets the end of a due set")
            if self.hold_start is None:
                self.hold_start = cycle
                self.hold_lag = self.previous_lag
                self.set_held = True
                if (stamp - 1 - self.visit_sample(cycle - 5)) % COUNTER > 2:
                    # where a period boundary makes the set due, the first cycles of the hold are left open
                    waiting = self.beat_index < len(self.scenario.beats) and self.scenario.beats[self.beat_index].cycle <= cycle
                    if waiting or self.previous_transfer >= cycle - 4:
                        self.conflicts.append(f"set for channel {self.set_channel} meets the start of a due set")
                    self.hold_lag = max(self.hold_lag, 4)
            self.hold_end = cycle
        elif self.hold_start is not None:
            first = self.hold_start
            self.ready_windows.append((first, first + self.hold_lag - 1, 2))
            self.ready_windows.append((first + self.hold_lag, self.hold_end, 0))
            self.ready_windows.append((self.hold_end + 1, self.hold_end + 8, 2))
            self.ready_bound = self.hold_end + 8
            self.hold_start = None
        beats = self.scenario.beats
        if self.beat_index >= len(beats):
            return
        beat = beats[self.beat_index]
        if cycle < beat.cycle or held or not self._ready(cycle):
            return
        # how much later the block may take this beat than the model, where the rules leave prm_ready open
        lag = max(0, self.ready_bound - cycle, self.previous_transfer + self.previous_lag + 1 - cycle)
        self.previous_transfer, self.previous_lag = cycle, lag
        self.beat_index += 1
        self._decode(beat, cycle + 1, lag)

    def _decode(self, beat, edge, lag):
        window = (edge - 1, edge + 8 + lag)
        if beat.first:
            # a header that cuts a set, and is itself a short set, counts once
            cut = self.framing == "inside"
            self.collected = [beat]
            self.set_channel = None
            if beat.last or cut:
                self.count("format", *window)
            if beat.last:
                self.collected = []
                self.framing = "drop"
                return
            self.framing = "inside"
            self.header_edge = edge
            self.header_lag = lag
            self.set_held = False
            number = beat.data & 0x3F
            self.set_channel = number if number < len(self.channels) else None
            return
        if self.framing == "drop":
            return
        if self.framing == "header":
            self.count("format", *window)
            self.framing = "drop"
            return
        self.collected.append(beat)
        count = len(self.collected)
        if count < 4 and not beat.last:
            return
        words = [item.data for item in self.collected]
        self.collected = []
        self.set_channel = None
        if count != 4 or not beat.last or words[0] & 0x3F >= len(self.channels):
            self.count("format", *window)
            self.framing = "drop"
            return
        self.framing = "header"
        number = words[0] & 0x3F
        stamp = words[0] >> 16 & 0xFFFF
        started = self.timebase() is not None
        if started and (stamp - 1 - self.first_visit(edge, number % SLOTS)) % COUNTER < COUNTER // 2:
            if self._cancelled(number, self.header_edge, self.header_lag, edge, lag):
                self.cancelled_due.setdefault(number, []).append(stamp)
            else:
                self.ending.setdefault(number, []).append((edge, lag, stamp))
        self.staging_queue.append((edge + 7, words, edge, self.header_edge, lag, self.set_held, self.header_lag))
        self.staging_queue.sort(key=lambda item: item[0])

    def _cancelled(self, number, header_edge, header_lag, edge, slack):
        """Whether a write of enable 0 that has landed cancels a set of the channel with this header."""
        cancelled = False
        for low, high, index, cleared in self.cancels.get(number, []):
            if header_edge > high + 4:
                continue
            if header_edge + header_lag < low:
                cancelled = True
                continue
            self.conflicts.append((index, f"header of a set for channel {number} meets a write of enable 0"))
        return cancelled

    def _apply_staging(self, words, edge, header_edge, slack, held, header_lag):
        number = words[0] & 0x3F
        self.ending[number] = [entry for entry in self.ending.get(number, []) if entry[0] != edge]
        cancelled = self._cancelled(number, header_edge, header_lag, edge, slack)
        stamp = words[0] >> 16 & 0xFFFF
        slot = number % SLOTS
        channel = self.channels[number]
        if self.timebase() is None:
            raise ValueError(f"set for channel {number} with no strobe after it")
        first = self.first_visit(edge, slot)
        on_time = (stamp - 1 - first) % COUNTER < COUNTER // 2
        if on_time != ((stamp - 1 - self.first_visit(edge + slack, slot)) % COUNTER < COUNTER // 2):
            self.conflicts.append(f"lateness of the set for channel {number} at edge {edge} is undecided")
        # a write of enable 0 follows the cancellation rule. Any other configuration write must keep clear
        # of the set, whose jump-ahead reads it.
        for index in self.ops_by_channel.get(number, []):
            op = self.scenario.ops[index]
            low, high = op.window_edges
            if op.address & 0xC == 0 and op.data & 1 and high >= header_edge - 2 and low <= edge + slack + 8:
                self.conflicts.append((index, f"configuration write meets the set for channel {number}"))
        window = (edge - 1, edge + slack + 8)
        if not on_time:
            channel.late = 1
            self.set(("late", number), 1, *window, event=True)
            self.count("late", *window)
            return
        last = self.last_activation.get(number)
        if last is not None and edge - 10 <= last <= edge + slack + 9 and not held:
            self.conflicts.append(f"set for channel {number} meets an activation")
        # a write of enable 0 that lands after the last beat leaves the set counted as a replacement of the
        # pending set that it clears, one that lands before it does not, and the edge of the last beat is open
        replaced = channel.pending is not None
        for low, high, index, cleared in self.cancels.get(number, []):
            if not cleared or high < edge:
                continue
            if low > edge + slack:
                replaced = True
            else:
                self.conflicts.append((index, f"write of enable 0 meets the judgement of a set for channel {number}"))
        channel.judged = (edge, edge + slack, replaced)
        if channel.pending is not None:
            sample = self.visit_sample(edge)
            ahead = (channel.pending.stamp - 1 - sample) % COUNTER
            activation = self.visit_cycle(sample + ahead, slot)
            if activation <= edge + slack + 9:
                self.conflicts.append(f"set for channel {number} meets the activation of its pending set")
        if replaced:
            self.count("replace", *window)
        if cancelled:
            return
        g1, g2 = jump(channel.system, channel.code_select, words[1] >> 16 & 0x7FF)
        signs = (words[3] & 0x3FF) ^ (words[3] >> 16 & 0x3FF)
        channel.pending = Staged(stamp, (words[1] & 0xFFFF) << 13, (words[2] & 0xFFFF) << 8, 1 << 10 | signs,
                                 g1, g2, words[1] >> 32 & (1 << CODE_BITS) - 1,
                                 words[2] >> 32 & (1 << CARRIER_BITS) - 1, edge)
        self.set(("pending", number), 1, *window)

    # lane visit
    def _visit(self, number, sample, cycle):
        channel = self.channels[number]
        self._check_visit(number, channel, sample, cycle)
        staged = channel.pending
        activate = staged is not None and (staged.stamp - 1 - sample) % COUNTER == 0
        block_end = (sample - 3) % BLOCK == BLOCK - 1

        if channel.active:
            sigma = chip(channel.system, channel.g1, channel.g2, channel.code_select) ^ (channel.window & 1)
            index = channel.carrier_phase >> 18
            value = replica(index, sigma, channel.gain_i, channel.gain_q)
            if self._in_apply_window(sample):
                self.apply_visits.setdefault(sample, []).append((number, sigma, index, channel.gain_i, channel.gain_q))
            if sample >= 0:
                total = self.sums.setdefault(sample, [0, 0])
                total[0] += value[0]
                total[1] += value[1]
            entry = (True, sigma, index)
        else:
            entry = (False, 0, 0)
        channel.last_visit = (cycle, channel.gain_i >> 8, channel.gain_q >> 8)
        before = channel.history[0]
        channel.history = channel.history[1:] + [entry]

        if before[0]:
            residual = self.results.get(sample - 3, (0, 0))
            product_i, product_q = product(before[2], before[1], *residual)
            channel.corr_i = sat(channel.corr_i + product_i, CORR_BITS)
            channel.corr_q = sat(channel.corr_q + product_q, CORR_BITS)

        if block_end:
            self._check_control(cycle, 3, 5, (2,))
            if channel.active and not channel.first_block and not channel.gain_written:
                shift = self.control["gain_shift"]
                old = channel.gain_i, channel.gain_q
                channel.gain_i = sat(channel.gain_i + rshift(channel.corr_i, shift), GAIN_BITS)
                channel.gain_q = sat(channel.gain_q + rshift(channel.corr_q, shift), GAIN_BITS)
                if self._in_apply_window(sample):
                    self.apply_gains[number] = old, (channel.gain_i, channel.gain_q)
                self.set(("gain_i", number), channel.gain_i & 0xFFFF, cycle - 4, cycle + 16)
                self.set(("gain_q", number), channel.gain_q & 0xFFFF, cycle - 4, cycle + 16)
            channel.first_block = False
            channel.corr_i = channel.corr_q = 0
        channel.gain_written = False

        window = (cycle - 4, cycle + 8)
        if activate:
            channel.code_phase = staged.code_phase
            channel.carrier_phase = staged.carrier_phase
            channel.window = staged.window
            channel.g1, channel.g2 = staged.g1, staged.g2
            channel.code_rate, channel.carrier_rate = staged.code_rate, staged.carrier_rate
            if not channel.active:
                channel.corr_i = channel.corr_q = 0
                channel.first_block = True
            channel.active = bool(channel.enable)
            channel.pending = None
            channel.loaded = True
            self.last_activation[number] = cycle
            self.set(("active", number), int(channel.active), *window)
            self.set(("pending", number), 0, *window)
        elif channel.loaded:
            total = channel.code_phase + channel.code_rate
            channel.code_phase = total & (1 << CODE_BITS) - 1
            channel.carrier_phase = (channel.carrier_phase + channel.carrier_rate) & (1 << CARRIER_BITS) - 1
            if total >> CODE_BITS:
                channel.g1, channel.g2, epoch = generator_step(channel.system, channel.g1, channel.g2)
                if epoch:
                    channel.window, underrun = window_epoch(channel.window)
                    if underrun and channel.active:
                        channel.underrun = 1
                        self.set(("underrun", number), 1, *window, event=True)

    def _check_visit(self, number, channel, sample, cycle):
        for index in self.ops_by_channel.get(number, []):
            op = self.scenario.ops[index]
            low, high = op.window_edges
            if high < cycle - 3 or low > cycle + 5:
                continue
            applied = high <= cycle
            if op.decoded & 0xC == 4:
                new = (signed(op.data, 16) >> 8, signed(op.data >> 16, 16) >> 8)
                other = op.applied_old if applied else (channel.gain_i >> 8, channel.gain_q >> 8)
                if new != other:
                    self.conflicts.append((index, f"gain write meets the visit of channel {number}"))
                if (sample + 1 - 3) % BLOCK == BLOCK - 1:
                    self.conflicts.append((index, f"gain write meets the visit before a block end of channel {number}"))
            else:
                new = (op.data & 1, op.data >> 4 & 3, op.data >> 16 & 0x7FF)
                other = op.applied_old if applied else (channel.enable, channel.system, channel.code_select)
                staged = channel.pending
                activate = staged is not None and (staged.stamp - 1 - sample) % COUNTER == 0
                if ((new[0] != other[0] and (activate or channel.loaded)) or (new[1:] != other[1:] and channel.loaded)
                        or (not new[0] and activate)):
                    self.conflicts.append((index, f"configuration write meets the visit of channel {number}"))

    def _check_control(self, cycle, before, after, bits):
        for index in self.control_ops:
            op = self.scenario.ops[index]
            low, high = op.window_edges
            if high < cycle - before or low > cycle + after:
                continue
            new = (op.data & 1, op.data >> 8 & 0xF, op.data >> 16 & 0x1F)
            other = op.applied_old if high <= cycle else (self.control["cancel"], self.control["scale"],
                                                           self.control["gain_shift"])
            if any(new[bit] != other[bit] for bit in bits):
                self.conflicts.append((index, "control write meets its use"))

    # subtractor and requantizer
    def _subtract(self, sample, cycle):
        self._check_control(cycle, 4, 6, (0, 1))
        if sample < 0:
            return
        x_i, x_q = self.inputs.get(sample, (0, 0))
        total = self.sums.pop(sample, [0, 0])
        cancel, scale = self.control["cancel"], self.control["scale"]
        res_i, clip_i = requantize(x_i, total[0], cancel, scale)
        res_q, clip_q = requantize(x_q, total[1], cancel, scale)
        self.results[sample] = (res_i, res_q)
        self.results.pop(sample - 8, None)
        present = self.c0 + SLOTS * (sample + DELAY)
        if self._in_apply_window(sample):
            self.apply_inputs[sample] = (x_i, x_q, cancel, scale, present, res_i, res_q)
        if present <= self.scenario.end:
            self.residuals.append((present, res_i, res_q))
        if clip_i or clip_q:
            self.count("saturation", cycle - 1, cycle + 8)

    # gain apply
    def _in_apply_window(self, sample):
        start = self.scenario.gain_apply
        return start is not None and start <= sample < start + APPLY_WINDOW

    def _gain_apply(self, start):
        """Residuals from a block start as the gains before and after the update at its block-end visit
        would give them, for every channel that the update changed."""
        if start % BLOCK:
            raise ValueError(f"{self.scenario.name}: sample {start} does not start a block")
        if not self.apply_gains:
            raise ValueError(f"{self.scenario.name}: no gain update at the block end before sample {start}")
        for sample in range(start, start + APPLY_WINDOW):
            if sample not in self.apply_inputs:
                break
            x_i, x_q, cancel, scale, present, res_i, res_q = self.apply_inputs[sample]
            if present > self.scenario.end:
                break
            totals = {"old": [0, 0], "new": [0, 0]}
            for number, sigma, index, gain_i, gain_q in self.apply_visits.get(sample, []):
                gains = {"old": (gain_i, gain_q), "new": (gain_i, gain_q)}
                if number in self.apply_gains:
                    gains["old"], gains["new"] = self.apply_gains[number]
                    used = gains["old"] if sample < start + 3 else gains["new"]
                    if used != (gain_i, gain_q):
                        raise ValueError(f"{self.scenario.name}: a gain write meets the gain apply window")
                for name, (value_i, value_q) in gains.items():
                    part = replica(index, sigma, value_i, value_q)
                    totals[name][0] += part[0]
                    totals[name][1] += part[1]
            old = tuple(requantize(x, total, cancel, scale)[0] for x, total in zip((x_i, x_q), totals["old"]))
            new = tuple(requantize(x, total, cancel, scale)[0] for x, total in zip((x_i, x_q), totals["new"]))
            if (res_i, res_q) != (old if sample < start + 3 else new):
                raise ValueError(f"{self.scenario.name}: gain apply residuals disagree with the model at {sample}")
            if sample == start + 3 and old == new:
                raise ValueError(f"{self.scenario.name}: the first residual with the new gains shows no change")
            self.apply.append((present, old, new))

    # APB
    def _classify(self, index, op):
        if op.problems:
            raise Conflict(index, op.problems[0])
        op.window_edges = (landing(op.edge)[0], landing(op.latest)[1])
        op.applied_old = None
        op.touched = []
        op.timing = op.timings[0] if len(set(op.timings)) == 1 else "mixed"
        if op.write and len(set(op.effects)) > 1:
            raise Conflict(index, f"whether the APB write at edges {op.edge} to {op.latest} takes effect is undecided")
        op.effect = op.effects[0]
        if op.write and op.effect:
            self.writes_at.setdefault(op.window_edges[1], []).append(index)
        address = op.address & 0xFFC
        if address >= 0x400:
            number = (address - 0x400) >> 4
            if number < len(self.channels) and address & 0xC in (0, 4) and op.write and op.effect:
                self.ops_by_channel.setdefault(number, []).append(index)
        op.decoded = address


    def _apply_write(self, index, op):
        low, high = op.window_edges
        op.touched = []
        window = (low, high)
        address = op.decoded
        data = op.data
        if address == 0x004:
            new = {"cancel": data & 1, "scale": data >> 8 & 0xF, "gain_shift": data >> 16 & 0x1F}
            op.applied_old = (self.control["cancel"], self.control["scale"], self.control["gain_shift"])
            self.control = new
            for name, value in new.items():
                self.set((name,), value, *window, tag=index)
        elif address == 0x008:
            for bit, name in ((0, "restart"), (1, "strobe_error")):
                if data >> bit & 1:
                    op.touched.append((name,))
                    self.set((name,), 0, *window, tag=index)
        elif address in COUNTERS:
            name = COUNTERS[address]
            self.counts[name] = 0
            op.touched.append(("count", name))
            self.set(("count", name), 0, *window, tag=index)
        elif address >= 0x400:
            number = (address - 0x400) >> 4
            register = address & 0xC
            if number >= len(self.channels):
                return
            channel = self.channels[number]
            if register == 0:
                op.applied_old = (channel.enable, channel.system, channel.code_select)
                channel.enable = data & 1
                channel.system = data >> 4 & 3
                channel.code_select = data >> 16 & 0x7FF
                self.set(("enable", number), channel.enable, *window, tag=index)
                self.set(("system", number), channel.system, *window, tag=index)
                self.set(("code_select", number), channel.code_select, *window, tag=index)
                if not channel.enable and channel.active:
                    channel.active = False
                    self.set(("active", number), 0, *window, tag=index)
                if not channel.enable:
                    self._cancel(index, number, low, high)
            elif register == 4:
                op.applied_old = (channel.gain_i >> 8, channel.gain_q >> 8)
                channel.gain_i = signed(data, 16)
                channel.gain_q = signed(data >> 16, 16)
                channel.gain_written = True
                self.set(("gain_i", number), data & 0xFFFF, *window, tag=index)
                self.set(("gain_q", number), data >> 16 & 0xFFFF, *window, tag=index)
            elif register == 8:
                for bit, name in ((2, "late"), (3, "underrun")):
                    if data >> bit & 1:
                        op.touched.append((name, number))
                        setattr(channel, name, 0)
                        self.set((name, number), 0, *window, tag=index)

    def _cancel(self, index, number, low, high):
        channel = self.channels[number]
        judged = channel.judged
        if judged and judged[2] and low <= judged[1]:
            self.conflicts.append((index, f"write of enable 0 meets the judgement of a set for channel {number}"))
        if self.set_channel == number and any(self._due_at(number, cycle) for cycle in range(low - 1, high + 2)):
            self.conflicts.append((index, f"write of enable 0 meets a hold of channel {number}"))
        cleared = channel.pending is not None
        if cleared:
            channel.pending = None
            self.set(("pending", number), 0, low, high)
        for _, _, stamp in self.ending.pop(number, []):
            self.cancelled_due.setdefault(number, []).append(stamp)
        self.cancels.setdefault(number, []).append((low, high, index, cleared))

    def _check_clears(self):
        for index, op in enumerate(self.scenario.ops):
            low, high = op.window_edges
            for key in getattr(op, "touched", []):
                for first, last, _, tag in self.fields.get(key, []):
                    if tag != index and first <= high and last >= low:
                        self.conflicts.append((index, f"write meets a change of {key}"))

    def read_value(self, address, low, high, reader=None):
        """(value, mask of known bits) just before any edge low..high, or None if an edge matters. Writes of
        the reader's own chain are ordered by the chain, whatever their windows."""
        parts = register_fields(address, len(self.channels))
        if parts is None:
            return None
        value = mask = 0
        for key, shift, width in parts:
            if key is None:
                value |= id_value(self.lanes)
                mask |= 0xFFFF_FFFF
                continue
            current = None
            for first, last, entry, tag in self.fields.get(key, []):
                if reader is not None and tag is not None and self.chain_of[tag] == self.chain_of[reader]:
                    if tag < reader:
                        current = entry
                elif last < low:
                    current = entry
                elif first < high:
                    return None
            bits = (1 << width) - 1
            if current is not None:
                value |= (current & bits) << shift
                mask |= bits << shift
        return value, mask

    def _evaluate_reads(self):
        for index, op in enumerate(self.scenario.ops):
            op.expect = op.mask = 0
            op.slverr = 0
            kinds = set(op.timings)
            if kinds <= {"inreset", "aborted", "refused"}:
                op.slverr = 1
                continue
            if register_fields(op.decoded, len(self.channels)) is None:
                op.slverr = 1
                continue
            if op.write:
                continue
            found = self.read_value(op.decoded, *op.window_edges, reader=index)
            if found is None:
                if kinds != {"abandoned"}:
                    self.conflicts.append((index, f"read of 0x{op.address:03x} at edge {op.edge} is undecided"))
                continue
            op.expect, op.mask = found


def register_fields(address, channels=CHANNELS):
    address &= 0xFFC
    if address == 0x000:
        return [(None, 0, 32)]
    if address == 0x004:
        return [(("cancel",), 0, 1), (("scale",), 8, 4), (("gain_shift",), 16, 5)]
    if address == 0x008:
        return [(("restart",), 0, 1), (("strobe_error",), 1, 1)]
    if address == 0x00C:
        return [(("sample_count",), 0, 16)]
    if address in COUNTERS:
        return [(("count", COUNTERS[address]), 0, 16)]
    if address < 0x400:
        return None
    number, register = (address - 0x400) >> 4, address & 0xC
    if number >= channels or register == 0xC:
        return None
    if register == 0:
        return [(("enable", number), 0, 1), (("system", number), 4, 2), (("code_select", number), 16, 11)]
    if register == 4:
        return [(("gain_i", number), 0, 16), (("gain_q", number), 16, 16)]
    return [(("active", number), 0, 1), (("pending", number), 1, 1), (("late", number), 2, 1),
            (("underrun", number), 3, 1)]


# pclk cycles from the request edge to the completing edge, by the class of the request edge
TOOK = {"normal": (3, 6), "inreset": (1, 1), "aborted": (1, 8), "either": (1, 6), "abandoned": (3, 6),
        "cut": (1, 8), "refused": (1, 5)}


def request_class(scenario, op, edge):
    """Class of a transfer requested at a pclk edge, whether a write takes effect, and what leaves the
    outcome open, if anything."""
    request = pclk_edge_fs(edge)
    timing, effect = "normal", True
    for fall, rise in scenario.core_resets:
        fall_fs, rise_fs = core_reset_fs(fall), core_reset_fs(rise)
        if fall == 0 and request < rise_fs:
            timing, effect = "inreset", False
        elif fall_fs - 7 * PCLK_FS < request < fall_fs:
            # refused at the fall if the core cannot have carried it out before
            if clock_edge_fs(landing(edge)[0]) > fall_fs:
                timing, effect = "aborted", False
            elif op.write:
                return timing, effect, f"APB write at edge {edge} meets the core reset at cycle {fall}"
            else:
                timing, effect = "cut", False
        elif fall_fs <= request <= rise_fs:
            timing = "refused" if request < fall_fs + 3 * PCLK_FS else "inreset"
            effect = False
        elif rise_fs < request < served_after(rise_fs):
            if op.write:
                return timing, effect, f"APB write at edge {edge} just after the core reset"
            timing, effect = "either", False
    for fall, rise in scenario.apb_resets:
        fall_fs, rise_fs = apb_reset_fs(fall), apb_reset_fs(rise)
        if op.chained and op.abandon and request >= fall_fs:
            # the APB reset ends the chain, and this transfer never starts
            return "abandoned", False, None
        if rise_fs < request < pclk_edge_fs(rise + 3):
            return timing, effect, f"APB transfer at edge {edge} before the APB interface samples"
        if fall_fs - 7 * PCLK_FS < request <= rise_fs:
            if not op.abandon:
                return timing, effect, f"APB transfer at edge {edge} meets the APB reset"
            if op.write and clock_edge_fs(landing(edge)[1]) >= fall_fs:
                return timing, effect, f"abandoned write at edge {edge} is undecided"
            timing = "abandoned"
    if op.abandon and timing == "normal":
        timing = "abandoned"
    return timing, effect, None


def classify(scenario, op):
    op.timings, op.effects, op.problems = [], [], []
    for edge in range(op.edge, op.latest + 1):
        timing, effect, problem = request_class(scenario, op, edge)
        op.timings.append(timing)
        op.effects.append(effect)
        if problem:
            op.problems.append(problem)


def took_range(op):
    return min(TOOK[timing][0] for timing in op.timings), max(TOOK[timing][1] for timing in op.timings)


def free_edge(scenario, op):
    """The first request edge that a transfer placed after op may have."""
    if op is None:
        return 0
    if op.abandon:
        for fall, rise in scenario.apb_resets:
            if op.edge - 7 < fall <= op.latest + 8:
                return rise + 3
    if op.abandon and not op.chained:
        return op.latest + 3
    if op.chained:
        return op.latest + max(APB_SPACING, took_range(op)[1] + 2)
    return op.latest + APB_SPACING


def arrange(ops):
    """Transfers by their earliest cycle, each chained transfer right after the one it follows."""
    following = {id(op.after): op for op in ops if op.chained}
    ordered = []
    for op in sorted((op for op in ops if not op.chained), key=lambda op: op.earliest):
        ordered.append(op)
        while id(ordered[-1]) in following:
            ordered.append(following[id(ordered[-1])])
    if len(ordered) != len(ops):
        raise ValueError("a chained transfer follows a transfer that is not in the scenario")
    return ordered


def _visit_window_hit(epochs, slot, low, high, before, after):
    """Whether some visit cycle c of the slot has [c - before, c + after] meeting [low, high]."""
    for _, c0, stop in epochs:
        if c0 is None:
            continue
        first = max(c0, low - after)
        last = min(stop - 1, high + before)
        if first > last:
            continue
        offset = (c0 + slot - first) % SLOTS
        if first + offset <= last:
            return True
    return False


def _block_end_hit(epochs, low, high):
    for _, c0, stop in epochs:
        if c0 is None:
            continue
        for edge in range(max(c0, low - 6), min(stop, high + 6)):
            if ((edge - c0) // SLOTS - VISIT_LAG - 3) % BLOCK == BLOCK - 1:
                return True
    return False


def acceptable(scenario, epochs, op, edge):
    request = pclk_edge_fs(edge)
    for fall, rise in scenario.apb_resets:
        fall_fs, rise_fs = apb_reset_fs(fall), apb_reset_fs(rise)
        if fall_fs - 7 * PCLK_FS < request < pclk_edge_fs(rise + 3) and not op.abandon:
            return False
    for fall, rise in scenario.core_resets[1:]:
        fall_fs, rise_fs = core_reset_fs(fall), core_reset_fs(rise)
        if fall_fs - 7 * PCLK_FS < request < fall_fs + 3 * PCLK_FS:
            return False
        if op.write and rise_fs < request < served_after(rise_fs):
            return False
    if not op.write or op.window == "free":
        return True
    low, high = landing(edge)
    address = op.address & 0xFFC
    if address == 0x004:
        if _visit_window_hit(epochs, 13, low, high, 4, 6):
            return False
        return not _block_end_hit(epochs, low, high)
    if address >= 0x400 and address & 0xC in (0, 4):
        slot = ((address - 0x400) >> 4) % SLOTS
        return not _visit_window_hit(epochs, slot, low, high, 3, 5)
    return True


def schedule(scenario):
    epochs = scenario.epochs()
    previous = None
    for op in scenario.ops:
        if op.chained:
            if previous is not op.after:
                raise ValueError(f"{scenario.name}: a chained transfer is out of place")
            if previous.abandon and not op.abandon:
                raise ValueError(f"{scenario.name}: a transfer chained to one that the APB reset may abandon")
            low, high = took_range(previous)
            op.edge = previous.edge + low + 2
            op.latest = previous.latest + high + 2
        elif op.exact:
            if op.min_edge < free_edge(scenario, previous):
                raise ValueError(f"{scenario.name}: transfer at edge {op.min_edge} follows another too closely")
            op.edge = op.latest = op.min_edge
        else:
            edge = max(op.min_edge, first_pclk_edge_at(clock_edge_fs(op.earliest)), free_edge(scenario, previous),
                       previous.latest + APB_SPACING if previous else -APB_SPACING)
            while not acceptable(scenario, epochs, op, edge):
                edge += 1
            op.edge = op.latest = edge
        classify(scenario, op)
        previous = op


def head(scenario, index):
    """Index of the first transfer of the chain that holds the transfer at index."""
    while scenario.ops[index].chained:
        index -= 1
    return index


def solve(scenario, attempts=400):
    """Place the APB transfers so that no outcome depends on what the rules leave open, and run the model."""
    scenario.ops[:] = arrange(scenario.ops)
    for _ in range(attempts):
        schedule(scenario)
        try:
            block = Block(scenario).run()
        except Conflict as conflict:
            first = head(scenario, conflict.op)
            if scenario.ops[first].exact:
                raise ValueError(f"{scenario.name}: {conflict}") from None
            scenario.ops[first].min_edge = scenario.ops[first].edge + 1
            continue
        tied = [item for item in block.conflicts if isinstance(item, tuple)]
        loose = [item for item in block.conflicts if not isinstance(item, tuple)]
        if loose:
            raise ValueError(f"{scenario.name}: " + "; ".join(loose[:5]))
        if not tied:
            return block
        index = head(scenario, min(item[0] for item in tied))
        if scenario.ops[index].exact:
            raise ValueError(f"{scenario.name}: {tied[0][1]}")
        scenario.ops[index].min_edge = scenario.ops[index].edge + 1
    raise ValueError(f"{scenario.name}: no placement of the APB transfers after {attempts} attempts: {tied[:3]}")

import random
from pathlib import Path

import ssc_model
from signals import mix
from ssc_arith import SLOTS, VISIT_LAG
from ssc_model import (LANES, PCLK_FS, PCLK_OFFSET_FS, TOOK, ApbOp, Beat, Scenario, core_reset_fs,
                       first_clock_edge_after, first_pclk_edge_at, clock_edge_fs, landing, pclk_edge_fs, served_after,
                       solve)

CONTROL = 0x004
STATUS = 0x008
SAMPLE_COUNT = 0x00C
SATURATION_COUNT = 0x010
LATE_COUNT = 0x014
REPLACE_COUNT = 0x018
FORMAT_COUNT = 0x01C
STROBE_ERROR_COUNT = 0x020
FIRST_TRANSFER = 80


def config_address(channel):
    return 0x400 + 16 * channel


def gain_address(channel):
    return 0x404 + 16 * channel


def flags_address(channel):
    return 0x408 + 16 * channel


def config_word(enable, system=0, code_select=0):
    return enable | system << 4 | code_select << 16


def gain_word(gain_i, gain_q):
    return gain_i & 0xFFFF | (gain_q & 0xFFFF) << 16


def control_word(cancel=1, scale=5, gain_shift=8):
    return cancel | scale << 8 | gain_shift << 16


class ScenarioError(ValueError):
    """A case whose scenario does not hold at the clock period, named by the condition that fails."""


def completed(op):
    """The clk edge by which a placed transfer has completed on APB, whatever its class."""
    return first_clock_edge_after(pclk_edge_fs(op.latest + max(TOOK[timing][1] for timing in op.timings)))


class Case:
    """A bench run: stimulus written by hand, expectations from the model."""

    # lanes of the block under test, set once by the generator
    lanes = LANES

    def __init__(self, name, periods, seed=1, release=20, first_strobe=40, apb_release=2):
        self.name = name
        self.c0 = first_strobe
        self.periods = periods
        self.scenario = Scenario(name, end=first_strobe + SLOTS * periods + 40, lanes=self.lanes)
        self.scenario.core_resets.append((0, release))
        self.scenario.apb_resets.append((0, apb_release))
        self.random = random.Random(seed)
        self.satellites = []
        self.noise = 0.0
        # no transfer before the first request edge from which both interfaces serve every access
        served = max(served_after(core_reset_fs(release)), pclk_edge_fs(apb_release + 3))
        self.first_transfer = max(FIRST_TRANSFER, first_clock_edge_after(served - PCLK_FS))
        self.conditions = []
        self.deadlines = []
        # the end of a set that a reset of the tracking engine cut short, which the block drops
        self.words(release + 6, [0x0064_0001, 0], firsts=[0, 0])

    # channels
    @property
    def channel_count(self):
        return SLOTS * self.lanes

    def lane_channel(self, lane, slot):
        """The channel in a slot of a lane, where lane -1 is the east lane."""
        return SLOTS * (lane % self.lanes) + slot

    def by_lanes(self, four, three):
        """A channel of the four-lane plan, or the one that takes its part on three lanes."""
        if self.lanes not in (3, 4):
            raise ValueError(f"{self.name}: no plan for {self.lanes} lanes")
        return four if self.lanes == 4 else three

    # time
    def cycle(self, period, slot=0, c0=None):
        return (self.c0 if c0 is None else c0) + SLOTS * period + slot

    def visit(self, sample, slot, c0=None):
        return self.cycle(sample + VISIT_LAG, slot, c0)

    def first_visit(self, last_cycle, channel, c0=None):
        """First visit that a set whose last beat is shown in last_cycle can still reach."""
        c0 = self.c0 if c0 is None else c0
        return -(-(last_cycle + 1 + 7 - c0 - channel % SLOTS) // SLOTS) - VISIT_LAG

    def on_time_limit(self, stamp, channel, c0=None):
        """Cycle of the last beat of the latest set for the stamp that is still on time."""
        return self.visit(stamp - 1, channel % SLOTS, c0) - 8

    # samples
    def strobe(self, cycle, value):
        self.scenario.strobes[cycle] = value

    def samples(self, first_period, count, c0=None, source=None, skip=()):
        for period in range(first_period, first_period + count):
            if period in skip:
                continue
            value = source(period) if source else mix(self.satellites, period, self.noise, self.random)
            self.strobe(self.cycle(period, 0, c0), value)

    def extend(self, periods):
        """Lengthen the run to `periods` sample periods, with samples for those added."""
        if periods > self.periods:
            self.samples(self.periods, periods - self.periods)
            self.periods = periods
            self.scenario.end = self.cycle(periods) + 40

    # stream
    def beat(self, cycle, first, last, data):
        self.scenario.beats.append(Beat(cycle, first, last, data))

    def words(self, cycle, words, lasts=None, firsts=None):
        """Beats in consecutive cycles, by default one set: prm_first on the first, prm_last on the last."""
        lasts = lasts or [0] * (len(words) - 1) + [1]
        firsts = firsts or [1] + [0] * (len(words) - 1)
        for offset, (word, first, last) in enumerate(zip(words, firsts, lasts)):
            self.beat(cycle + offset, first, last, word)
        return cycle + len(words) - 1

    def send(self, cycle, channel, satellite, stamp):
        return self.words(cycle, satellite.beats(channel, stamp))

    # registers
    def write(self, cycle, address, data, **options):
        op = ApbOp(True, address, data, max(cycle, self.first_transfer), **options)
        self.scenario.ops.append(op)
        return op

    def read(self, cycle, address, **options):
        op = ApbOp(False, address, 0, max(cycle, self.first_transfer), **options)
        self.scenario.ops.append(op)
        return op

    def then(self, previous, write, address, data=0, **options):
        """A transfer that starts in the cycle after the previous one completes."""
        op = ApbOp(write, address, data, previous.earliest, after=previous, **options)
        self.scenario.ops.append(op)
        return op

    def burst(self, first, transfers, **options):
        """Transfers back to back after first, each given as (write, address, data)."""
        ops = [first]
        for write, address, data in transfers:
            ops.append(self.then(ops[-1], write, address, data, **options))
        return ops

    def at_edge(self, op, edge):
        """Request the transfer at exactly this pclk edge."""
        op.exact = True
        op.min_edge = edge
        op.earliest = first_clock_edge_after(pclk_edge_fs(edge)) - 1
        return op

    def edge_clear_of(self, cycle, slot, c0=None):
        """The first pclk edge from cycle on whose landing keeps clear of the visits of a slot."""
        c0 = self.c0 if c0 is None else c0
        edge = first_pclk_edge_at(clock_edge_fs(cycle))
        while True:
            low, high = landing(edge)
            if all((visit - c0 - slot) % SLOTS for visit in range(low - 5, high + 4)):
                return edge
            edge += 1

    def edge_landing_from(self, cycle):
        """The first pclk edge whose transfer lands no earlier than the clk edge `cycle`, and its landing."""
        edge = first_pclk_edge_at(clock_edge_fs(cycle - 6))
        while landing(edge)[0] < cycle:
            edge += 1
        return edge, landing(edge)

    # conditions
    def require(self, condition, holds):
        """A condition that the scenario needs, which holds(block) tests on the model's run."""
        self.conditions.append((condition, holds))

    def require_landed(self, ops, cycle, condition):
        """A condition that transfers have landed before clk edge `cycle`."""
        self.deadlines.append((list(ops), cycle, condition))

    def overrun(self):
        """Cycles by which the placed transfers miss their deadlines, and by which the stimulus misses the end."""
        late = max((op.window_edges[1] + 1 - cycle for ops, cycle, _ in self.deadlines for op in ops), default=0)
        last = max([completed(op) for op in self.scenario.ops] + [beat.cycle for beat in self.scenario.beats]
                   + list(self.scenario.strobes))
        return max(late, 0), max(last + 1 - self.scenario.end, 0)

    def check(self, block):
        failed = []
        for ops, cycle, condition in self.deadlines:
            late = [op for op in ops if op.window_edges[1] >= cycle]
            if late:
                failed.append(f"{condition} (the transfer from pclk edge {late[0].edge} lands up to clk edge "
                              f"{late[0].window_edges[1]}, where {cycle - 1} is the latest)")
        beyond = self.overrun()[1]
        if beyond:
            failed.append(f"the stimulus ends within the run ({beyond} cycles past clk edge {self.scenario.end})")
        failed += [condition for condition, holds in self.conditions if not holds(block)]
        if failed:
            more = f"; and {len(failed) - 3} more" if len(failed) > 3 else ""
            raise ScenarioError(f"{self.name}: condition not met: " + "; ".join(failed[:3]) + more)

    def solve(self):
        self.scenario.beats.sort(key=lambda beat: beat.cycle)
        self.scenario.ops.sort(key=lambda op: op.earliest)
        return solve(self.scenario)

    # output
    def build(self, folder):
        block = self.solve()
        self.check(block)
        write_case(Path(folder) / self.name, self.scenario, block)
        return block


HEADER = "# generated by model/make_cases.py from the block model; do not edit\n"


def write_case(folder, scenario, block):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [HEADER, f"clock {ssc_model.CLOCK_FS} {PCLK_FS} {PCLK_OFFSET_FS}\n", f"end {scenario.end}\n"]
    for fall, rise in scenario.core_resets:
        lines.append(f"core {fall} {rise}\n")
    for fall, rise in scenario.apb_resets:
        lines.append(f"apb {fall} {rise}\n")
    for first, last, mode in sorted(block.ready_windows):
        lines.append(f"ready {first} {last} {mode}\n")
    for first, last in block.result_dont_care:
        lines.append(f"loose {first} {last}\n")
    for first, last in scenario.scan_windows:
        lines.append(f"scan {first} {last}\n")
    if block.apply:
        lines.append(f"apply {scenario.gain_apply}\n")
    (folder / "control.txt").write_text("".join(lines))

    lines = [HEADER]
    for cycle in sorted(scenario.strobes):
        value_i, value_q = scenario.strobes[cycle]
        lines.append(f"{cycle} {value_i & 0xF:x} {value_q & 0xF:x}\n")
    (folder / "samples.txt").write_text("".join(lines))

    lines = [HEADER]
    for beat in scenario.beats:
        lines.append(f"{beat.cycle} {beat.first} {beat.last} {beat.data:016x}\n")
    (folder / "beats.txt").write_text("".join(lines))

    # one class for each request edge from the earliest to the latest
    timing = {"normal": 0, "inreset": 1, "aborted": 2, "either": 3, "abandoned": 4, "cut": 5, "refused": 6}
    lines = [HEADER]
    for op in scenario.ops:
        classes = "".join(str(timing[kind]) for kind in op.timings)
        lines.append(f"{op.edge} {op.latest} {int(op.chained)} {int(op.write)} {op.address:03x} {op.data:08x} "
                     f"{op.expect:08x} {op.mask:08x} {op.slverr} {classes}\n")
    (folder / "apb.txt").write_text("".join(lines))

    if block.apply:
        lines = [HEADER]
        for cycle, (old_i, old_q), (new_i, new_q) in block.apply:
            lines.append(f"{cycle} {old_i & 0xFF:02x} {old_q & 0xFF:02x} {new_i & 0xFF:02x} {new_q & 0xFF:02x}\n")
        (folder / "apply.txt").write_text("".join(lines))

    lines = [HEADER]
    for cycle, value_i, value_q in block.residuals:
        lines.append(f"{cycle} {value_i & 0xFF:02x} {value_q & 0xFF:02x}\n")
    (folder / "residuals.txt").write_text("".join(lines))

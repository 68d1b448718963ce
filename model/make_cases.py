#!/usr/bin/env python3
import argparse
import filecmp
import math
import sys
import tempfile
import time
from pathlib import Path

from cases import (CONTROL, FORMAT_COUNT, LATE_COUNT, REPLACE_COUNT, SAMPLE_COUNT, SATURATION_COUNT, STATUS,
                   STROBE_ERROR_COUNT, Case, config_address, config_word, control_word, flags_address, gain_address,
                   gain_word)
from signals import CARRIER, GLONASS_L1, GLONASS_STEP, Satellite, b1i_select, ca_select, mix
from ssc_arith import BLOCK, DELAY, SLOTS, SYSTEM_B1I, SYSTEM_CA, SYSTEM_GLONASS, VISIT_LAG
from ssc_model import (APB_SPACING, CLOCK_FS, arrange, clock_edge_fs, first_clock_edge_after, first_pclk_edge_at,
                       landing, pclk_edge_fs, schedule, set_clock_period, solve)

CA_DELAYS = [5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258, 469, 470, 471, 472, 473, 474,
             509, 512, 513, 514, 515, 516, 859, 860, 861, 862]
B1I_TAPS = [(1, 3), (1, 4), (1, 5), (1, 6), (1, 8), (1, 9), (1, 10), (1, 11), (2, 7), (3, 4), (3, 5), (3, 6),
            (3, 8), (3, 9), (3, 10), (3, 11)]
# SBAS PRN 120 to 138 and QZSS PRN 193 to 197, by G2 delay
OTHER_DELAYS = [145, 175, 52, 21, 237, 235, 886, 657, 634, 762, 355, 1012, 176, 603, 130, 359, 595, 68, 386,
                339, 208, 711, 189, 263]


def true_gain(satellite, offset=None):
    offset = satellite.offset if offset is None else offset
    size = satellite.amplitude * 256 / 15 * 256
    return round(size * math.cos(offset)), round(size * math.sin(offset))


def gps(index, amplitude=1.0, doppler=0.0, **options):
    return Satellite(SYSTEM_CA, ca_select(CA_DELAYS[index % 32]), CARRIER[SYSTEM_CA], doppler, amplitude,
                     seed=100 + index, **options)


def beidou(index, amplitude=1.0, doppler=0.0, **options):
    return Satellite(SYSTEM_B1I, b1i_select(*B1I_TAPS[index % 16]), CARRIER[SYSTEM_B1I], doppler, amplitude,
                     seed=200 + index, **options)


def glonass(slot, amplitude=1.0, doppler=0.0, **options):
    return Satellite(SYSTEM_GLONASS, 0, GLONASS_L1 + slot * GLONASS_STEP, doppler, amplitude, seed=300 + slot,
                     **options)


def other(index, amplitude=1.0, doppler=0.0, **options):
    satellite = Satellite(SYSTEM_CA, ca_select(OTHER_DELAYS[index % 24]), CARRIER[SYSTEM_CA], doppler, amplitude,
                          seed=400 + index, **options)
    satellite.system = 3
    return satellite


def configure(case, cycle, channel, satellite, gain=None):
    ops = [case.write(cycle, config_address(channel), config_word(1, satellite.system, satellite.code_select))]
    if gain is not None:
        ops.append(case.write(cycle, gain_address(channel), gain_word(*gain)))
    return ops


def set_up(case, ops, channel, arrival, stamp, c0=None):
    """Conditions: the configuration that configure() wrote lands before the set arrives at clk edge `arrival`,
    because the jump-ahead reads it, and the gain lands before the set applies."""
    case.require_landed(ops[:1], arrival, f"channel {channel} is configured before its set arrives")
    case.require_landed(ops[1:], case.visit(stamp - 1, channel % SLOTS, c0), f"channel {channel} is set up before "
                        "its set applies")


def block_end(case, block, slot=0, c0=None):
    """The visit at which a channel in this slot adds the last residual of a block and updates its gain."""
    return case.visit(BLOCK * (block + 1) + 2, slot, c0)


def latest_period(case, period, count, cycle):
    """The latest period from `period` back from which `count` transfers, at the usual spacing on an idle
    APB, all land before clk edge `cycle`."""
    while landing(first_pclk_edge_at(clock_edge_fs(case.cycle(period))) + APB_SPACING * (count - 1))[1] >= cycle:
        period -= 1
    return period


def in_time(case, ops, cycle):
    """Move the transfers earlier by whole sample periods until, as the schedule places them, they land before
    clk edge `cycle`."""
    while True:
        place(case)
        late = max(landing(op.latest)[1] for op in ops) + 1 - cycle
        if late <= 0:
            return
        for op in ops:
            op.earliest -= SLOTS * -(-late // SLOTS)
            if op.earliest < case.first_transfer:
                raise ValueError(f"{case.name}: no room for the transfers that must land before clk edge {cycle}")


def with_room(make, attempts=8):
    """The case that make() gives, its first strobe moved on and its run lengthened by whole sample periods
    until its transfers land in time and its stimulus ends within the run. The same APB traffic takes more
    core cycles at a shorter clock period."""
    case = make()
    for _ in range(attempts):
        case.solve()
        early, late = case.overrun()
        if not early and not late:
            break
        case = make(first_strobe=case.c0 + SLOTS * -(-early // SLOTS), periods=case.periods + -(-late // SLOTS))
    return case


def with_delay(make, attempts=8):
    """The case that make(delay) gives, its delay in sample periods raised until its transfers land in time.
    The model may move a transfer that the schedule alone placed in time."""
    delay = 0
    for _ in range(attempts):
        case = make(delay)
        case.solve()
        early = case.overrun()[0]
        if not early:
            break
        delay += -(-early // SLOTS)
    return case


def period_after(case, period, ops, offsets):
    """The first period from `period` on such that each transfer, as the schedule places it, lands before the clk
    edge at its offset into that period."""
    place(case)
    needed = [-(-(landing(op.latest)[1] + 1 - offset - case.c0) // SLOTS) for op, offset in zip(ops, offsets)]
    return max([period] + needed)


def marked_late(case, channels, op, after):
    """Condition: every channel's late flag is set from `after` on, before the transfer lands."""
    def holds(block):
        marks = [block.change(("late", channel), 1, after) for channel in channels]
        return all(mark is not None and mark[1] < op.window_edges[0] for mark in marks)
    return holds


def read_channel(case, cycle, channel):
    case.read(cycle, flags_address(channel))
    case.read(cycle, gain_address(channel))


def workload():
    case = Case("workload", 2700, seed=11)
    case.noise = 1.0
    signals = []
    for channel in range(case.channel_count):
        family = channel % 4
        amplitude = 0.35 + 0.01 * (channel % 7)
        doppler = -4500 + 140 * channel
        offset = 0.1 * channel
        if family == 0:
            satellite = gps(channel // 4, amplitude, doppler, offset=offset, chip_offset=37.3 * channel)
        elif family == 1:
            satellite = beidou(channel // 4, amplitude, doppler, offset=offset, chip_offset=91.7 * channel)
        elif family == 2:
            satellite = glonass(channel // 4 - 7, amplitude, doppler, offset=offset, chip_offset=11.1 * channel)
        else:
            satellite = other(channel // 4, amplitude, doppler, offset=offset, chip_offset=53.9 * channel)
        signals.append(satellite)
    case.satellites = signals
    case.samples(0, 2700)

    case.write(0, CONTROL, control_word(gain_shift=5))
    setup = [configure(case, 0, channel, satellite) for channel, satellite in enumerate(signals)]
    for channel, satellite in enumerate(signals):
        gain = true_gain(satellite) if channel % 2 == 0 else (0, 0)
        setup[channel].append(case.write(case.cycle(400), gain_address(channel), gain_word(*gain)))
    for channel, satellite in enumerate(signals):
        case.send(case.cycle(420 + 6 * channel, 3), channel, satellite, 2 * channel)
        set_up(case, setup[channel], channel, case.cycle(420 + 6 * channel, 3), 2 * channel)

    # parameter updates while the residuals flow
    for channel, satellite in enumerate(signals):
        stamp = 1250 + 9 * channel
        case.send(case.cycle(1030 + 11 * channel, 5), channel, satellite, stamp)

    # register traffic
    case.read(case.cycle(1100), CONTROL)
    for channel in range(0, case.channel_count, 5):
        read_channel(case, case.cycle(1600), channel)
    changes = [case.write(case.cycle(1900), CONTROL, control_word(gain_shift=6))]
    for channel in range(2, case.channel_count, 9):
        satellite = signals[channel]
        changes.append(case.write(case.cycle(1950), gain_address(channel), gain_word(*true_gain(satellite))))
    case.require_landed(changes, block_end(case, 1), "the gain shift and gains written after block 0 land before "
                        "the updates at the end of block 1")
    case.read(case.cycle(2300), SATURATION_COUNT)
    case.read(case.cycle(2300), REPLACE_COUNT)
    case.read(case.cycle(2300), LATE_COUNT)
    for channel in range(1, case.channel_count, 6):
        read_channel(case, case.cycle(2350), channel)

    # most channels make their first update at the end of block 1, and the bench measures from the start of
    # block 2 when the new gains apply
    case.scenario.gain_apply = 2 * BLOCK
    return case


def impulse():
    case = Case("impulse", 1400, seed=12)
    impulses = {60: (5, -3), 61: (-8, 7), 300: (7, 7), 301: (-8, -8), 302: (1, -1)}
    case.samples(0, 1400, source=lambda period: impulses.get(period, (0, 0)))
    first = [case.read(0, address) for address in (0x000, CONTROL, STATUS, SAMPLE_COUNT)]
    case.require("the reads of the reset values are served", lambda block: all(set(op.timings) == {"normal"}
                                                                                for op in first))
    case.read(case.cycle(200), SAMPLE_COUNT)
    case.read(case.cycle(300), SATURATION_COUNT)
    # scale and cancel take effect from the sample whose subtraction follows the write
    switch = case.write(case.cycle(1200), CONTROL, control_word(cancel=0, scale=0))
    case.require_landed([switch], case.cycle(300 + DELAY - 1), "scale and cancel change before the second "
                        "impulse is subtracted")
    case.read(case.cycle(1250), CONTROL)
    case.read(case.cycle(1390), SATURATION_COUNT)
    return case


# the first strobe comes long after the release, so that sets can end before it
LATENESS_FIRST_STROBE = 1200


def lateness():
    case = Case("lateness", 1500, seed=13, first_strobe=LATENESS_FIRST_STROBE)
    case.noise = 0.5
    on_time = gps(3, 2.5, 1500.0, offset=0.4)
    late = beidou(4, 2.0, -2200.0, offset=-0.7)
    paused = gps(12, 1.5, -800.0, offset=1.1)
    dropped = glonass(-5, 1.5, 2400.0, offset=-0.3)
    early = before_first_strobe(case)
    case.satellites = [on_time, late, paused, dropped] + early
    case.samples(0, 1500)
    setup = {3: configure(case, 0, 3, on_time, true_gain(on_time)), 24: configure(case, 0, 24, late, true_gain(late)),
             12: configure(case, 0, 12, paused, true_gain(paused)),
             29: configure(case, 0, 29, dropped, true_gain(dropped)), 41: configure(case, 0, 41, gps(9))}

    # at the limit and one cycle beyond it
    stamp = 40
    limit = case.on_time_limit(stamp, 3)
    case.send(limit - 3, 3, on_time, stamp)
    set_up(case, setup[3], 3, limit - 3, stamp)
    limit = case.on_time_limit(stamp, 24)
    case.send(limit + 1 - 3, 24, late, stamp)
    set_up(case, setup[24], 24, limit + 1 - 3, stamp)

    # a pending set for channel 41, left alone by a late set, and stamps half the counter range ahead
    case.send(case.cycle(300), 41, gps(9), 1800)
    set_up(case, setup[41], 41, case.cycle(300), 1800)
    base = case.cycle(400)
    for offset, (channel, ahead) in enumerate(((41, 32768), (42, 32767), (43, 32768))):
        last = base + 8 * offset + 3
        stamp = case.first_visit(last, channel) + 1 + ahead
        case.send(last - 3, channel, gps(channel - 32), stamp)

    case.read(case.cycle(500), LATE_COUNT)
    for channel in (41, 42, 43):
        case.read(case.cycle(500), flags_address(channel))
    case.write(case.cycle(560), flags_address(41), 0x4)
    case.read(case.cycle(600), flags_address(41))

    # the 8-edge rule at the limit from every slot of arrival, for slots 0, 5, 10 and 15, with slot 10 in
    # lane 1 on three lanes because channel 42 holds a set of its own
    for number, channel in enumerate((0, 21, case.by_lanes(58, 26), 47)):
        first = 640 + 66 * number
        signal = gps(channel % 32, 1.0, 400.0 * number)
        for offset in range(SLOTS):
            stamp = first + 3 - VISIT_LAG + 4 * offset
            case.send(case.on_time_limit(stamp, channel) - offset - 3, channel, signal, stamp)
            case.send(case.on_time_limit(stamp + 1, channel) + 1 + offset - 3, channel, signal, stamp + 1)
        case.read(case.cycle(first + 66), LATE_COUNT)
        case.read(case.cycle(first + 66), flags_address(channel))
    for channel in (3, 24):
        case.read(case.cycle(1100), flags_address(channel))
    case.read(case.cycle(1100), LATE_COUNT)
    case.write(case.cycle(1120), flags_address(24), 0x4)
    case.read(case.cycle(1130), flags_address(24))
    case.write(case.cycle(1150), LATE_COUNT, 0)
    case.read(case.cycle(1200), LATE_COUNT)

    # the header is early and a pause moves the last beat to the limit, or one edge beyond it
    for channel, satellite, beyond in ((12, paused, 0), (29, dropped, 1)):
        stamp = 1250 - VISIT_LAG + 1 + 20 * beyond
        words = satellite.beats(channel, stamp)
        limit = case.on_time_limit(stamp, channel)
        case.words(limit - 60, words[:3], lasts=[0, 0, 0])
        case.words(limit + beyond, words[3:], firsts=[0])
        set_up(case, setup[channel], channel, limit - 60, stamp)
    case.read(case.cycle(1320), LATE_COUNT)
    for channel in (12, 29):
        case.read(case.cycle(1320), flags_address(channel))
    return case


def before_first_strobe(case):
    # Sets that end before the edge that samples the first strobe are judged as if they ended at that
    # edge, so slots 0 to 7 are on time from stamp -1021 and slots 8 to 15 from -1022, which activates at
    # the visits of sample -1023. Those that end after it follow the usual rule, at the limit and one edge
    # beyond. The channels that apply a set follow signals that are there.
    seen = {39: glonass(1, 1.5, 700.0, offset=0.5), 8: gps(15, 1.5, -1200.0, offset=-0.8),
            27: beidou(6, 1.5, 300.0, offset=1.3)}
    setup = {}
    for channel, satellite in seen.items():
        setup[channel] = configure(case, 0, channel, satellite, true_gain(satellite))
    # Three lanes have three channels a slot, so the late sets of slots 8 and 7 move to slots 12 and 6,
    # which follow the same rules.
    start = case.c0 - 400
    plan = ((7, -1022), (39, -1021), (23, 32768 - 1022), (8, -1022), (case.by_lanes(56, 44), -1023),
            (40, 32768 - 1022))
    for number, (channel, stamp) in enumerate(plan):
        case.send(start + 8 * number, channel, seen.get(channel, gps(channel % 32)), stamp)
        if channel in setup:
            set_up(case, setup[channel], channel, start + 8 * number, stamp)
    # last beats at the edge before the one that samples the strobe, at the limit of slot 11 and one edge
    # beyond that of slot 14
    ending = (case.by_lanes(55, 38), 27, 14)
    for number, channel in enumerate(ending):
        case.send(case.c0 - 4 + 4 * number, channel, seen.get(channel, gps(channel % 32)), -1022)
        if channel in setup:
            set_up(case, setup[channel], channel, case.c0 - 4 + 4 * number, -1022)
    for channel, _ in plan:
        case.read(case.cycle(100), flags_address(channel))
    for channel in ending:
        case.read(case.cycle(100), flags_address(channel))
    case.read(case.cycle(100), LATE_COUNT)
    return list(seen.values())


def pending():
    case = Case("pending", 1700, seed=14)
    case.noise = 0.5
    first = gps(5, 2.0, 800.0, offset=0.3)
    second = gps(5, 2.0, 800.0, offset=0.3, chip_offset=400.0)
    applied = glonass(2, 2.0, -1700.0, offset=-0.4)
    case.satellites = [second, applied]
    case.samples(0, 1700)
    set_up(case, configure(case, 0, 5, first, true_gain(second)), 5, case.cycle(200), 30)
    set_up(case, configure(case, 0, 40, applied, true_gain(applied)), 40, case.cycle(10 + 1016, 12), 10)

    # set A is replaced by set B while pending
    case.send(case.cycle(200), 5, first, 30)
    case.send(case.cycle(260), 5, second, 30)
    case.read(case.cycle(300), REPLACE_COUNT)
    case.read(case.cycle(300), flags_address(5))

    # set C arrives 1,016 samples after its stamp and is applied
    stamp = 10
    case.send(case.cycle(stamp + 1016, 12), 40, applied, stamp)
    case.read(case.cycle(1040), flags_address(40))

    # every other channel takes a set one period before its pending set falls due, and waits for it
    others = [channel for channel in range(case.channel_count) if channel not in (5, 40)]
    for number, channel in enumerate(others):
        due = 400 + 3 * number + 1 - VISIT_LAG
        held = gps(channel % 32, 1.0, 50.0 * number)
        case.send(case.cycle(330) + 4 * number, channel, held, due)
        case.send(case.visit(due - 2, channel % SLOTS), channel, held, due + 100)

    # a set that follows a due set of its channel at once waits for that activation, and one that follows
    # a set that is not due, with another set between them, does not wait and replaces it
    for number, channel in enumerate((1, 18, 35, case.lane_channel(-1, 4))):
        signal = gps(channel % 32, 1.5, 300.0 * number - 600, offset=0.4 * number)
        moved = gps(channel % 32, 1.5, 300.0 * number - 600, offset=0.4 * number, phase=1.0)
        setup = configure(case, case.cycle(600), channel, signal, true_gain(signal))
        due = 740 + 30 * number + 1 - VISIT_LAG
        set_up(case, setup, channel, case.visit(due - 2, channel % SLOTS) - 3, due)
        last = case.words(case.visit(due - 2, channel % SLOTS) - 3, signal.beats(channel, due))
        case.send(last + 1, channel, moved, due + 12)
    for number, (channel, between) in enumerate(((2, 19), (case.lane_channel(-1, 2), 3))):
        far = 900 + 40 * number
        start = case.cycle(860 + 10 * number, 3)
        case.words(start, gps(channel % 32).beats(channel, far))
        case.words(start + 4, gps(between % 32).beats(between, far))
        case.words(start + 8, gps(channel % 32, phase=2.0).beats(channel, far + 1))
    case.read(case.cycle(920), REPLACE_COUNT)

    # a set whose last beat comes after its channel's pending set has fallen due, so that the last beat waits
    due = 960 + 1 - VISIT_LAG
    first = gps(25 % 32, 1.0, 700.0)
    case.send(case.cycle(930), 25, first, due)
    words = gps(25 % 32, 1.0, 700.0, phase=1.5).beats(25, due + 10)
    boundary = case.cycle(due - 3 + VISIT_LAG)
    case.words(boundary - 20, words[:3], lasts=[0, 0, 0])
    case.words(boundary + 8, words[3:], firsts=[0])
    case.read(case.cycle(1000), REPLACE_COUNT)

    # set E for channel 5 comes while set D is due within two periods, and waits at prm_ready
    due = 1250 - 1023 + 1
    case.send(case.cycle(1100), 5, second, due)
    shifted = gps(5, 2.0, 800.0, offset=0.3, chip_offset=400.0, phase=0.8)
    case.send(case.cycle(1249, 8), 5, shifted, 1330 - 1023 + 1)
    case.send(case.cycle(1249, 12), 40, applied, 1400 - 1023)
    case.read(case.cycle(1200), flags_address(5))
    # a set for channel 40 pauses after its header, and its channel's pending set falls due in the pause
    later = glonass(2, 2.0, -1700.0, offset=-0.4, phase=0.5)
    words = later.beats(40, 1500 - 1023)
    case.words(case.cycle(1390, 3), words[:1], lasts=[0])
    case.words(case.cycle(1398, 2), words[1:], firsts=[0, 0, 0])
    case.read(case.cycle(1300), REPLACE_COUNT)
    case.read(case.cycle(1300), flags_address(5))
    case.read(case.cycle(1300), flags_address(40))
    case.read(case.cycle(1650), flags_address(5))
    case.read(case.cycle(1650), flags_address(40))
    paused_sets(case)
    return case


def paused_sets(case):
    # set B pauses while the pending set A falls due, and its rest waits for A's activation. Each set
    # moves the carrier phase, so the residuals show where it applies.
    plan = ((5, lambda phase: gps(5, 2.0, 800.0, offset=0.3, chip_offset=400.0, phase=phase), 2),
            (40, lambda phase: glonass(2, 2.0, -1700.0, offset=-0.4, phase=phase), 3))
    for number, (channel, signal, resume) in enumerate(plan):
        activation = 1560 + 20 * number
        stamp = activation - VISIT_LAG + 1
        case.send(case.cycle(1510 + 2 * number), channel, signal(0.6), stamp)
        words = signal(1.2).beats(channel, stamp + 40)
        case.words(case.cycle(activation - 15), words[:resume], lasts=[0] * resume)
        case.words(case.cycle(activation - 2) + 6, words[resume:], firsts=[0] * (4 - resume))


RESETS_PERIODS = 2720


def resets():
    case = Case("resets", RESETS_PERIODS, seed=15)
    case.noise = 0.7
    signals = [gps(1, 1.5, 2000.0, offset=0.2), beidou(7, 1.5, -900.0, offset=1.0), glonass(-3, 1.2, 300.0)]
    case.satellites = signals
    channels = [6, 22, case.lane_channel(-1, 7)]
    for channel, satellite in zip(channels, signals):
        setup = configure(case, 0, channel, satellite, true_gain(satellite))
        case.send(case.cycle(300 + channel), channel, satellite, 5)
        set_up(case, setup, channel, case.cycle(300 + channel), 5)
    case.read(case.cycle(1050), 0x000)

    # rst_n falls 1.25 cycles after a pclk request edge in mid-sample, and after two beats of a set
    edge = first_pclk_edge_at(clock_edge_fs(case.cycle(1100, 6)))
    fall = first_clock_edge_after(pclk_edge_fs(edge))
    case.at_edge(case.read(0, SAMPLE_COUNT), edge)
    case.at_edge(case.read(0, STATUS), edge + 9)
    # the transfer after that has its request edge first after the release
    rise = first_clock_edge_after(pclk_edge_fs(edge + 17))
    case.scenario.core_resets.append((fall, rise))
    case.require("rst_n falls in mid-sample", lambda block: (fall - case.c0) % SLOTS)
    case.at_edge(case.read(0, 0x000), edge + 18)
    case.samples(0, (fall - case.c0) // SLOTS + 1)
    for cycle in range(case.cycle((fall - case.c0) // SLOTS + 1), rise + 2, SLOTS):
        case.strobe(cycle, (1, -1))
    # the first strobe after the release comes long after the lanes would drain, and the software's first
    # accesses run in scan mode with shift off, which changes nothing while the reset pins hold still
    c1 = rise + 202
    case.samples(0, RESETS_PERIODS - (c1 - case.c0) // SLOTS - 2, c0=c1)
    case.scenario.scan_windows.append((rise + 250, rise + 2000))
    cut_by_reset(case, fall, c1, signals[0])
    due_before_first_strobe(case, rise)

    # software reads the restart, re-bases its stamps and sets the channels up again
    case.read(rise + 300, STATUS)
    case.read(rise + 300, SAMPLE_COUNT)
    case.write(rise + 300, STATUS, 1)
    case.read(rise + 300, STATUS)
    for channel in channels:
        read_channel(case, rise + 400, channel)
    case.read(rise + 400, config_address(6))
    case.read(rise + 400, CONTROL)
    case.read(rise + 400, FORMAT_COUNT)
    first = [op for op in case.scenario.ops if op.earliest in (rise + 300, rise + 400)]
    scan = case.scenario.scan_windows[-1]
    case.require("the first accesses after the release land in scan mode",
                 lambda block: all(scan[0] <= op.window_edges[0] and op.window_edges[1] <= scan[1] for op in first))
    setup = [configure(case, rise + 600, channel, satellite, true_gain(satellite))
             for channel, satellite in zip(channels[:2], signals)]
    # on three lanes the channels of lane 2 move to lane 1, so that the east lane stays idle
    counted = case.by_lanes(40, 24)
    setup.append(configure(case, rise + 600, counted, signals[2], true_gain(signals[2])))
    case.send(rise + 3040, 22, signals[1], 3)
    set_up(case, setup[1], 22, rise + 3040, 3, c0=c1)
    # the counted set comes after the tenth residual strobe
    set_up(case, setup[2], counted, case.cycle(DELAY, 0, c0=c1), 10 + 150, c0=c1)
    # the east lane stays idle until residuals flow again, and then takes a register write that lands
    # before its chain slot
    edge = first_pclk_edge_at(clock_edge_fs(case.cycle(1100, 0, c0=c1)))
    while any((clock - c1) % SLOTS not in (5, 6, 7) for clock in range(landing(edge)[0], landing(edge)[1] + 1)):
        edge += 1
    case.at_edge(case.write(0, gain_address(channels[2]), 0), edge)

    # presetn falls 1.25 pclk cycles after the request edge of a gain write, which lands before it
    edge = case.edge_clear_of(case.cycle(600, 0, c0=c1), 22 % SLOTS, c0=c1)
    case.at_edge(case.write(0, gain_address(22), gain_word(1000, -2000), abandon=True), edge)
    case.scenario.apb_resets.append((edge + 1, edge + 4))
    case.at_edge(case.read(0, gain_address(22)), edge + 7)
    case.read(case.cycle(700, 0, c0=c1), gain_address(22))
    for channel in channels:
        read_channel(case, case.cycle(1300, 0, c0=c1), channel)
    counted_stamp(case, rise, counted, signals[2])
    rise = short_resets(case, case.cycle(1340, 0, c0=c1))
    set_after_reset(case, rise)
    interrupted_bursts(case, rise + 800)
    return case


def cut_by_reset(case, fall, start, satellite):
    # the third beat waits for the release and is dropped up to the next header
    words = satellite.beats(6, 1200)
    case.words(fall - 2, words[:2], lasts=[0, 0])
    case.words(fall - 0, words[2:3], lasts=[0], firsts=[0])
    case.send(start + 2, 6, satellite, 3)


def due_before_first_strobe(case, rise):
    # Before the first strobe the lanes count as visiting sample -1023, so set A, stamped -1021, is due,
    # and the rest of set B of the same channel waits for A's activation at the visit of sample -1022.
    channel = case.by_lanes(35, 19)
    case.send(rise + 30, channel, gps(3), -1021)
    case.send(rise + 80, channel, gps(3, phase=1.0), 900)
    case.read(rise + 500, flags_address(channel))


def counted_stamp(case, rise, channel, satellite):
    # stamped as the tracking engine does, by counting residual strobes from the first after the release
    case.scenario.beats.sort(key=lambda beat: beat.cycle)
    case.scenario.ops.sort(key=lambda op: op.earliest)
    probe = solve(case.scenario)
    strobes = [cycle for cycle, _, _ in probe.residuals if cycle > rise]
    count = 10
    case.send(strobes[count] + 3, channel, satellite, count + 150)


def short_resets(case, start):
    # rst_n low for 13 cycles, falling one cycle after the request edge of a write
    edge = first_pclk_edge_at(clock_edge_fs(start))
    for address, data in ((config_address(9), config_word(1, SYSTEM_GLONASS, 0x155)),
                          (CONTROL, control_word(cancel=0, scale=3, gain_shift=4))):
        case.at_edge(case.write(0, address, data), edge)
        fall = first_clock_edge_after(pclk_edge_fs(edge)) + 1
        case.scenario.core_resets.append((fall, fall + 13))
        case.at_edge(case.read(0, address), edge + 9)
        edge += 18

    # the read's request edge is the third pclk edge after the release
    request = edge + 4
    rise = first_clock_edge_after(pclk_edge_fs(request - 3)) + 2
    case.scenario.core_resets.append((rise - 13, rise))
    case.at_edge(case.read(0, 0x000), request)
    return rise


def interrupted_bursts(case, start):
    # A burst of transfers back to back, which a core reset cuts. The reads around the fall may be served,
    # refused or cut, and those in the reset are refused in the cycle after their request edge.
    gain = gain_address(33)
    edge = first_pclk_edge_at(clock_edge_fs(start))
    first = case.at_edge(case.read(0, CONTROL), edge)
    burst = case.burst(first, [(True, gain, gain_word(0x11, 0x22)), (False, gain, 0)] + [(False, 0x000, 0)] * 5)
    fall = first_clock_edge_after(pclk_edge_fs(edge + 23))
    case.scenario.core_resets.append((fall, fall + 1))
    place(case)
    rise = first_clock_edge_after(pclk_edge_fs(burst[-1].latest + 9))
    case.scenario.core_resets[-1] = (fall, rise)

    # the first access has its request edge first after the release, and the rest follow it at once
    first = case.at_edge(case.read(0, 0x000), burst[-1].latest + 10)
    burst = case.burst(first, [(False, gain, 0), (False, CONTROL, 0), (True, gain, gain_word(0x33, 0x44)),
                               (False, gain, 0)])

    # A burst that the APB reset cuts. The transfers that it may find in progress are abandoned, and
    # the first access after the release comes in the first cycle that the APB interface samples.
    config = config_address(33)
    place(case)
    edge = burst[-1].latest + 20
    first = case.at_edge(case.read(0, 0x000), edge)
    case.burst(first, [(True, config, config_word(0, SYSTEM_B1I, 0x123)), (False, config, 0)])
    case.burst(case.scenario.ops[-1], [(False, 0x000, 0)] * 3, abandon=True)
    case.scenario.apb_resets.append((edge + 23, edge + 26))
    first = case.at_edge(case.read(0, config), edge + 29)
    case.burst(first, [(True, config, config_word(0, SYSTEM_GLONASS, 0x321)), (False, config, 0),
                       (False, gain, 0)])


def place(case):
    """Request edges of the transfers placed so far, which a burst's windows need."""
    case.scenario.ops[:] = arrange(case.scenario.ops)
    schedule(case.scenario)


def set_after_reset(case, rise):
    # the stream was idle at the reset
    start = min(cycle for cycle in case.scenario.strobes if cycle >= rise + 2)
    signal = gps(12, 1.0, 600.0)
    case.send(start + 1, 12, signal, 20 - VISIT_LAG + 1)
    case.write(rise + 60, config_address(12), config_word(1, signal.system, signal.code_select))
    case.read(rise + 150, flags_address(12))
    case.read(rise + 400, flags_address(12))


def gating():
    case = Case("gating", 1600, seed=16)
    case.noise = 0.6
    lane_two = gps(12, 2.0, 1200.0, offset=0.5)
    spare = beidou(3, 1.8, -600.0, offset=-0.2)
    outside = glonass(4, 1.5, 900.0, offset=0.9)
    lane_three = gps(20, 1.5, -3000.0, offset=-1.1)
    moved = gps(26, 1.5, 2200.0, offset=0.7)
    renamed = glonass(6, 1.5, -1400.0, offset=-0.6)
    cancelled = gps(11, 1.5, 1700.0, offset=1.9)
    case.satellites = [lane_two, spare, outside, lane_three, moved, renamed, cancelled]
    case.samples(0, 1600)
    set_up(case, configure(case, 0, 37, lane_two, true_gain(lane_two)), 37, case.cycle(200), 2)
    set_up(case, configure(case, 0, 9, outside, true_gain(outside)), 9, case.cycle(210), 2)
    case.send(case.cycle(200), 37, lane_two, 2)
    case.send(case.cycle(210), 9, outside, 2)

    # a channel of the east lane idle with a set pending, enabled before its activation
    waiting = case.lane_channel(-1, 2)
    setup = [case.write(case.cycle(250), config_address(waiting),
                        config_word(0, lane_three.system, lane_three.code_select))]
    case.send(case.cycle(300), waiting, lane_three, 1150 - 1022)
    setup.append(case.write(case.cycle(320), gain_address(waiting), gain_word(*true_gain(lane_three))))
    set_up(case, setup, waiting, case.cycle(300), 1150 - 1022)
    enable = case.write(case.cycle(1100), config_address(waiting),
                        config_word(1, lane_three.system, lane_three.code_select))
    case.require_landed([enable], case.visit(1150 - 1023, waiting % SLOTS), f"channel {waiting} is enabled before "
                        "its pending set applies")
    # a pending set on a channel disabled before its activation leaves it inactive
    dropped = case.lane_channel(-1, 12)
    setup = case.write(case.cycle(250), config_address(dropped),
                       config_word(1, lane_three.system, lane_three.code_select))
    case.send(case.cycle(310), dropped, lane_three, 1180 - 1022)
    set_up(case, [setup], dropped, case.cycle(310), 1180 - 1022)
    disable = case.write(case.cycle(1110), config_address(dropped),
                         config_word(0, lane_three.system, lane_three.code_select))
    case.require_landed([disable], case.visit(1180 - 1023, dropped % SLOTS), f"channel {dropped} is disabled "
                        "before its pending set applies")

    # the last channel of lane 2 is disabled in mid-sample
    case.write(case.cycle(1060, 6), config_address(37), config_word(0, lane_two.system, lane_two.code_select))
    case.read(case.cycle(1070), flags_address(37))
    # the idle lane then takes a gain and a set, and the channels are enabled again
    case.write(case.cycle(1130), gain_address(45), gain_word(*true_gain(spare)))
    setup = case.write(case.cycle(1140), config_address(45), config_word(0, spare.system, spare.code_select))
    case.send(case.cycle(1160), 45, spare, 1300 - 1022)
    set_up(case, [setup], 45, case.cycle(1160), 1300 - 1022)
    case.send(case.cycle(1170), 37, lane_two, 1320 - 1022)
    for channel, satellite, stamp in ((45, spare, 1300 - 1022), (37, lane_two, 1320 - 1022)):
        enable = case.write(case.cycle(1200), config_address(channel), config_word(1, satellite.system,
                                                                                    satellite.code_select))
        case.require_landed([enable], case.visit(stamp - 1, channel % SLOTS), f"channel {channel} is enabled again "
                            "before its set applies")
    for channel in (37, 45, waiting, dropped):
        read_channel(case, case.cycle(1450), channel)
    reassign(case, moved, renamed)
    cancel_in_set(case, cancelled)
    replaced_at_cancel(case)
    return case


def reassign(case, moved, renamed):
    # a GPS channel with a set pending far ahead is given a GLONASS signal and enabled again
    set_up(case, configure(case, 0, 26, moved, true_gain(moved)), 26, case.cycle(400), 0)
    case.send(case.cycle(400), 26, moved, 0)
    case.send(case.cycle(1040), 26, moved, 1400 - VISIT_LAG + 1)
    change = case.write(case.cycle(1100), config_address(26), config_word(0, renamed.system, renamed.code_select))
    gain = case.write(case.cycle(1100), gain_address(26), gain_word(*true_gain(renamed)))
    case.read(case.cycle(1150), flags_address(26))
    enable = case.write(case.cycle(1290), config_address(26), config_word(1, renamed.system, renamed.code_select))
    case.read(case.cycle(1420), flags_address(26))
    case.send(case.cycle(1425), 26, renamed, 1480 - VISIT_LAG + 1)
    set_up(case, [change, gain, enable], 26, case.cycle(1425), 1480 - VISIT_LAG + 1)
    case.read(case.cycle(1500), flags_address(26))


def cancel_in_set(case, cancelled):
    # set C spans the landing of a write of enable 0, and set D starts 6 edges after its window, in each
    # lane. Channel 11 follows a signal, and the others show a kept set C in REPLACE_COUNT alone.
    for lane in range(case.lanes):
        channel = case.lane_channel(lane, 11)
        signal = cancelled if lane == 0 else gps(channel % 32)
        setup = configure(case, 0, channel, signal, true_gain(signal) if lane == 0 else None)
        edge = case.edge_clear_of(case.cycle(1230 + 10 * lane), channel % SLOTS)
        case.at_edge(case.write(0, config_address(channel), config_word(0, signal.system, signal.code_select)), edge)
        low, high = landing(edge)
        words = signal.beats(channel, 1400 - VISIT_LAG + 1)
        case.words(low - 4, words[:3], lasts=[0, 0, 0])
        case.words(high + 1, words[3:], firsts=[0])
        set_up(case, setup, channel, low - 4, 1400 - VISIT_LAG + 1)
        case.send(high + 5, channel, signal, 1450 - VISIT_LAG + 1)
        enable = case.write(case.cycle(1300), config_address(channel), config_word(1, signal.system,
                                                                                    signal.code_select))
        case.require_landed([enable], case.visit(1450 - VISIT_LAG, channel % SLOTS), f"channel {channel} is enabled "
                            "again before set D applies")
        case.read(case.cycle(1310), flags_address(channel))
        case.read(case.cycle(1500), flags_address(channel))
    case.read(case.cycle(1310), REPLACE_COUNT)


# edges from the last beat of set B to the first landing edge of a write of enable 0 that lands after it,
# and from the last landing edge of one that lands before it to that beat
AFTER_LAST_BEAT = (1, 4, 8)
BEFORE_LAST_BEAT = (1, 2)


def replaced_at_cancel(case):
    # Set A is pending when set B of the same channel ends, and a write of enable 0 lands after B's last
    # beat, so B counts as a replacement, or before it, so B does not. Both sets' headers come before the
    # write, so neither is left pending. Each case is read back alone. Three lanes have no free channel in
    # slot 4 for the third, which takes slot 8.
    after = (20, 36, case.by_lanes(52, 40))
    plan = list(zip(after, AFTER_LAST_BEAT, (None,) * 3)) + list(zip((4, 23), (None,) * 2, BEFORE_LAST_BEAT))
    for number, (channel, gap, lead) in enumerate(plan):
        period = 500 + 30 * number
        case.send(case.cycle(period), channel, gps(channel % 32), 30000)
        edge = case.edge_clear_of(case.cycle(period + 10), channel % SLOTS)
        case.at_edge(case.write(0, config_address(channel), config_word(0)), edge)
        low, high = landing(edge)
        words = gps(channel % 32, phase=1.0).beats(channel, 30000 + number)
        if gap is not None:
            case.words(low - gap - 4, words)
        else:
            case.words(low - 5, words[:3], lasts=[0, 0, 0])
            case.words(high + lead - 1, words[3:], firsts=[0])
        case.read(case.cycle(period + 20), REPLACE_COUNT)
        case.read(case.cycle(period + 20), flags_address(channel))
    case.write(case.cycle(680), REPLACE_COUNT, 0)


# B1I code selections by lane parity, so that every lane sees each G2 stage in some mask
B1I_LANE_TAPS = ([8, 1, 10, 3, 12, 5, 14, 7], [8, 9, 2, 11, 4, 13, 6, 15])


def codes(first_strobe=40, periods=1450):
    case = Case("codes", periods, seed=17, first_strobe=first_strobe)
    case.noise = 0.4
    plan = []
    counts = {"gps": 0, "beidou": 0, "glonass": 0, "other": 0}
    # every lane serves eight B1I, five C/A and three GLONASS channels, in slots that move from lane to lane
    for channel in range(case.channel_count):
        lane, slot = divmod(channel, SLOTS)
        role = (slot + 5 * lane) % SLOTS
        if role < 8:
            family = "beidou"
        elif role < 13:
            family = "other" if role % 2 else "gps"
        else:
            family = "glonass"
        number = counts[family]
        counts[family] += 1
        if family == "gps":
            satellite = gps(number * 4, 1.0, -5000 + 700 * number, offset=0.2 * number,
                            chips_per_sample=0.05 + 0.06 * number, chip_offset=1023 * number / 12 + 0.3)
        elif family == "beidou":
            satellite = beidou(B1I_LANE_TAPS[lane % 2][role], 1.0, 4000 - 250 * number, offset=-0.3 * number,
                               chips_per_sample=0.1 + 0.028 * number, chip_offset=(2046 - 40 - 97 * number) % 2046)
        elif family == "glonass":
            satellite = glonass(number - 6, 1.0, 3000 - 400 * number, offset=0.5 * number,
                                chips_per_sample=0.3 + 0.05 * number, chip_offset=37 * number + 0.7)
        else:
            satellite = other(number * 5, 1.0, 1000 - 100 * number, offset=-0.1 * number,
                              chips_per_sample=0.2 + 0.04 * number, chip_offset=1023 - 30 - 13 * number)
        plan.append((channel, satellite))
    case.satellites = [satellite for _, satellite in plan]
    case.samples(0, periods)
    setup = [configure(case, 0, channel, satellite, true_gain(satellite)) for channel, satellite in plan]
    for channel, satellite in plan:
        set_up(case, setup[channel], channel, case.cycle(650 + 5 * channel), 0)
        words = satellite.beats(channel, 0)
        index = words[1] >> 16 & 0x7FF
        length = len(satellite.chips)
        # chip indices a whole code period on, which the jump-ahead must bring to the same state
        if channel % 5 == 0 and index + length < 2048 and satellite.system != SYSTEM_B1I:
            words[1] += length << 16
        case.words(case.cycle(650 + 5 * channel), words)
    return case


def signs(first_strobe=40, periods=6000):
    case = Case("signs", periods, seed=18, first_strobe=first_strobe)
    case.noise = 0.3
    fast = glonass(5, 2.0, 0.0, offset=0.3, chips_per_sample=0.998, chip_offset=436.0)
    slow = gps(4, 2.0, 0.0, offset=-0.5, chips_per_sample=0.9, chip_offset=1021.0)
    wide = beidou(2, 2.0, 0.0, offset=0.8, chips_per_sample=0.95, chip_offset=2043.0)
    case.satellites = [fast, slow, wide]
    case.samples(0, periods)
    plan = ((12, fast), (28, slow), (case.lane_channel(-1, 13), wide))
    setup = [configure(case, 0, channel, satellite, true_gain(satellite)) for channel, satellite in plan]
    for index, (channel, satellite) in enumerate(plan):
        case.send(case.cycle(40 + 6 * index), channel, satellite, 72 - 1023)
        set_up(case, setup[index], channel, case.cycle(40 + 6 * index), 72 - 1023)
    # every other channel follows a GLONASS signal that is not there, at gain zero, from the end of a code
    # period once all are enabled, and runs out of signs too
    others = [channel for channel in range(case.channel_count) if channel not in [number for number, _ in plan]]
    for number, channel in enumerate(others):
        absent = glonass(number % 14 - 7, 1.0, 0.0, chips_per_sample=0.998, chip_offset=494.5 - 0.3 * number)
        setup = configure(case, 0, channel, absent)
        case.send(case.cycle(460) + 4 * number, channel, absent, 520 - 1022)
        set_up(case, setup, channel, case.cycle(460) + 4 * number, 520 - 1022)
    for period in range(400, 4400, 400):
        for channel, _ in plan:
            case.read(case.cycle(period), flags_address(channel))

    # once every window has run out, clear late alone on each channel; a control write with reserved bits 2
    # and 3 set clears nothing
    running_out = [12] + others
    case.require(f"every window but those of channels 28 and {plan[2][0]} runs out of signs",
                 lambda block: all(block.change(("underrun", channel), 1) for channel in running_out))
    probe = case.solve()
    found = [probe.change(("underrun", channel), 1) for channel in running_out]
    underrun = max((window[0] for window in found if window), default=case.scenario.end)
    case.read(underrun + 200, flags_address(12))
    case.read(underrun + 200, flags_address(28))
    sample = (underrun - case.c0) // SLOTS - VISIT_LAG
    for channel in range(case.channel_count):
        case.send(underrun + 300 + 4 * channel, channel, fast, sample - 100)
    control = case.write(underrun + 600, CONTROL, control_word() | 0xC)
    for channel in range(case.channel_count):
        case.write(underrun + 600, flags_address(channel), 0x4)
        case.read(underrun + 600, flags_address(channel))
    case.require("every channel is marked late before the control write and the clears of late",
                 marked_late(case, range(case.channel_count), control, underrun))
    return case


def first_block():
    case = Case("first_block", 2650, seed=19)
    case.noise = 0.8
    early = gps(6, 1.5, 1800.0, offset=0.6)
    mid = beidou(9, 1.5, -700.0, offset=-0.9)
    reassigned = glonass(1, 1.5, 200.0, offset=1.4)
    replaced = gps(7, 1.5, -300.0, offset=-0.2)
    steady = other(5, 1.2, 2600.0, offset=2.0)
    case.satellites = [early, mid, reassigned, steady]
    case.samples(0, 2650)
    case.write(0, CONTROL, control_word(gain_shift=5))
    # channel 14 starts with zero gain in the middle of block 0, so block 0 makes no update
    set_up(case, configure(case, 0, 14, early), 14, case.cycle(300), 200)
    case.send(case.cycle(300), 14, early, 200)
    # channel 30 starts in the middle of block 1
    set_up(case, configure(case, 0, 30, mid), 30, case.cycle(1200), 512 + 190)
    case.send(case.cycle(1200), 30, mid, 512 + 190)
    # channel 47 follows a signal that is not there, is disabled in mid-block and given another signal
    set_up(case, configure(case, 0, 47, replaced, true_gain(replaced)), 47, case.cycle(400), 100)
    case.send(case.cycle(400), 47, replaced, 100)
    case.write(case.cycle(1023 + 512 + 300), config_address(47), config_word(0, replaced.system, replaced.code_select))
    enable = case.write(case.cycle(1023 + 512 + 330), config_address(47), config_word(1, reassigned.system, 0))
    case.send(case.cycle(1023 + 512 + 340), 47, reassigned, 512 + 400)
    set_up(case, [enable], 47, case.cycle(1023 + 512 + 340), 512 + 400)
    # a channel of the east lane runs from block 0 on, and the last update is made with gain_shift 0, which
    # saturates the gains of these channels but not those of channels that follow no signal from zero gain
    east = case.lane_channel(-1, 12)
    set_up(case, configure(case, 0, east, steady, true_gain(steady)), east, case.cycle(500), 30)
    case.send(case.cycle(500), east, steady, 30)
    idle = tuple(case.lane_channel(lane, 3) for lane in range(case.lanes))
    for number, channel in enumerate(idle):
        absent = glonass(number - 5, 1.0, 900.0 * number)
        set_up(case, configure(case, 0, channel, absent), channel, case.cycle(520 + 4 * number), 60)
        case.send(case.cycle(520 + 4 * number), channel, absent, 60)
    last = case.write(case.cycle(1023 + 1027 + 60), CONTROL, control_word(gain_shift=0))
    case.require_landed([last], block_end(case, 2), "gain shift 0 is set before the update at the end of block 2")
    # the first reads land before block 0's update, so at a shorter period they may start earlier
    first = latest_period(case, 1023 + 515 - 20, 4, block_end(case, 0))
    for period in (first, 1023 + 515 + 20, 1023 + 1027 + 20, 1023 + 1539 + 20):
        reads = [case.read(case.cycle(period), gain_address(channel))
                 for channel in (14, 30, 47, east) + (idle if period > 1023 + 1539 else ())]
        if period == first:
            case.require_landed(reads, block_end(case, 0), "the first gain reads land before the update at the end "
                                "of block 0")
    return case


def saturation():
    case = Case("saturation", 2600, seed=20)
    case.noise = 0.4
    strong = gps(8, 5.0, 700.0, offset=0.0)
    weak = beidou(11, 1.0, 1300.0, offset=0.5)
    quadrature = gps(9, 2.0, -900.0, offset=1.57)
    case.satellites = [strong, weak, quadrature]
    case.samples(0, 2600)
    # a small scale clips the residual, which the strong channel at gain zero correlates past 21 bits; the
    # gains of both strong channels saturate at the first update
    case.write(0, CONTROL, control_word(scale=2, gain_shift=2))
    for channel, satellite, period in ((8, strong, 300), (24, weak, 310), (40, quadrature, 320)):
        set_up(case, configure(case, 0, channel, satellite), channel, case.cycle(period), 0)
        case.send(case.cycle(period), channel, satellite, 0)
    # every channel is marked late, and then a clear of underrun alone, or a control write with reserved
    # bits 2 and 3 set, leaves the mark
    for channel in range(case.channel_count):
        case.send(case.cycle(240) + 4 * channel, channel, weak, -900)
    control = case.write(case.cycle(260), CONTROL, control_word(scale=2, gain_shift=2) | 0xC)
    case.require("every channel is marked late before the control write and the clears of underrun",
                 marked_late(case, range(case.channel_count), control, 0))
    for channel in range(case.channel_count):
        case.write(case.cycle(260), flags_address(channel), 0x8)
        case.read(case.cycle(260), flags_address(channel))
    case.read(case.cycle(1100), SATURATION_COUNT)
    case.read(case.cycle(1100), SATURATION_COUNT)
    before = latest_period(case, 1023 + 515 - 20, 3, block_end(case, 0))
    for period in (before, 1023 + 515 + 20):
        reads = [case.read(case.cycle(period), gain_address(channel)) for channel in (8, 24, 40)]
        if period == before:
            case.require_landed(reads, block_end(case, 0), "the first gain reads land before the update at the end "
                                "of block 0")
    case.write(case.cycle(1600), SATURATION_COUNT, 0)
    # then the gains settle with a longer loop
    settle = case.write(case.cycle(1620), CONTROL, control_word(scale=2, gain_shift=7))
    case.require_landed([settle], block_end(case, 1), "gain shift 7 is set before the update at the end of block 1")
    for period in (1023 + 1027 + 20, 1023 + 1539 + 20):
        case.read(case.cycle(period), gain_address(8))
        case.read(case.cycle(period), gain_address(24))
    case.read(case.cycle(2590), SATURATION_COUNT)
    return case


# first landing edge of each sweep write, counted from the cycle of its channel's block-end visit
SWEEP = (-6, -5, -4, -3, -2, 0, 1, 2, 3, 4, 5, 7)
# the sweep's channels are activated at the visit of sample 1535, the last residual of the converging
# channel's third update, so that its first three updates do not depend on them
SWEEP_START = 1023 + 2 + BLOCK * 4
SWEEP_STAMP = 1536
# first landing edge of the writes at block ends 0, 1 and 2, counted in the same way
TARGETS = (-1, 7, 6)


def target_edge(case, period, offset):
    """A request edge whose first landing edge is `offset` cycles from the block-end visit of a slot in the period,
    and that slot. It is the first such edge from ten cycles into the period on, or else the last one before."""
    def slot(edge):
        return landing(edge)[0] - offset - case.cycle(period)

    edge = case.edge_landing_from(case.cycle(period) + 10)[0]
    step = -1 if slot(edge) >= SLOTS else 1
    while not 0 <= slot(edge) < SLOTS:
        edge += step
    return edge, slot(edge)


def gain_write():
    ends = [SWEEP_START + BLOCK * index for index in range(len(SWEEP))]
    periods = ends[-1] + 24
    case = Case("gain_write", periods, seed=21)
    case.noise = 0.5
    case.write(0, CONTROL, control_word(gain_shift=4))
    targets = []
    # block ends 0, 1 and 2: a write whose landing window holds the update's visit, and two that land after it
    for block, offset in enumerate(TARGETS):
        edge, slot = target_edge(case, 1023 + 514 + BLOCK * block, offset)
        targets.append((slot + 16 * block, edge, block))
    signals = {}
    for channel, _, block in targets:
        signals[channel] = gps(channel, 1.5, 500.0 * channel - 3000, offset=0.3 * block)
    # a channel that starts at gain zero and is left to the loop
    converging = case.lane_channel(-1, 2)
    if converging in signals:
        raise ValueError(f"{case.name}: channel {converging} has two parts")
    signals[converging] = glonass(3, 1.5, -2500.0, offset=2.2)
    sweep = sweep_targets(case, ends, set(signals))
    late = [satellite for _, _, satellite in sweep]
    case.satellites = list(signals.values())
    case.samples(0, periods, source=lambda period: mix(case.satellites + (late if period >= SWEEP_STAMP else []),
                                                        period, case.noise, case.random))
    starts = {}
    for channel, satellite in signals.items():
        starts[channel] = (0, 0) if channel == converging else true_gain(satellite, satellite.offset + 0.6)
        setup = configure(case, 0, channel, satellite, starts[channel])
        case.send(case.cycle(300 + 4 * channel), channel, satellite, 0)
        set_up(case, setup, channel, case.cycle(300 + 4 * channel), 0)
    for period in (1023 + 514 + 20, 1023 + 1026 + 20, 1023 + 1538 + 20):
        case.read(case.cycle(period), gain_address(converging))
    for channel, edge, block in targets:
        # the write around the update keeps the top bytes, so that the replica of that visit is known
        gain_i, gain_q = starts[channel]
        if block == 0:
            data = gain_word(gain_i & ~0xFF | 0x5A, gain_q & ~0xFF | 0xA5)
        else:
            data = gain_word(-3000 * (block + 1), 2500 * block)
        case.at_edge(case.write(0, gain_address(channel), data), edge)
        period = 1023 + 514 + BLOCK * block
        case.read(case.cycle(period + 8), gain_address(channel))
        case.read(case.cycle(period + 100), gain_address(channel))
    gain_sweep(case, ends, sweep)
    return case


def sweep_targets(case, ends, used):
    # a channel and request edge for each block end, by the visit's place in the landing window
    found = []
    for number, (period, offset) in enumerate(zip(ends, SWEEP)):
        edge = first_pclk_edge_at(clock_edge_fs(case.cycle(period - 2)))
        while True:
            slot = landing(edge)[0] - offset - case.cycle(period)
            free = [slot + SLOTS * lane for lane in range(case.lanes) if slot + SLOTS * lane not in used]
            if 0 <= slot < SLOTS and free:
                channel = free[number % len(free)]
                break
            edge += 1
        used.add(channel)
        found.append((channel, edge, beidou(number, 0.6, 300.0 * number - 1800, offset=0.5 * number)))
    return found


def gain_sweep(case, ends, sweep):
    # each channel's gain is set before its block end, so the write can keep the top bytes
    activation = SWEEP_STAMP - 1 + VISIT_LAG
    setup = []
    for number, (channel, _, satellite) in enumerate(sweep):
        setup.append(configure(case, case.cycle(activation - 260), channel, satellite, (0, 0)))
        case.send(case.cycle(activation - 100) + 4 * number, channel, satellite, SWEEP_STAMP)
        set_up(case, setup[-1], channel, case.cycle(activation - 100) + 4 * number, SWEEP_STAMP)
    in_time(case, [op for ops in setup for op in ops], case.cycle(activation - 100))
    shift = case.write(case.cycle(SWEEP_START - 400), CONTROL, control_word(gain_shift=8))
    case.require_landed([shift], case.cycle(ends[0]), "gain shift 8 is set before the sweep's first block end")
    for (channel, edge, satellite), period in zip(sweep, ends):
        gain_i, gain_q = (value & ~0xFF for value in true_gain(satellite))
        case.write(case.cycle(period - 60), gain_address(channel), gain_word(gain_i, gain_q))
        case.at_edge(case.write(0, gain_address(channel), gain_word(gain_i | 0x5A, gain_q | 0xA5)), edge)
        case.read(case.cycle(period + 8), gain_address(channel))


def framing(case):
    # a header cuts a set, a header with prm_last cuts a set, and beats follow a complete set
    stamp = 500 - VISIT_LAG + 1
    sets = {channel: gps(channel - 35).beats(channel, stamp) for channel in range(35, 41)}
    case.words(case.cycle(360), sets[35][:2], lasts=[0, 0])
    case.words(case.cycle(360) + 2, sets[36])
    case.words(case.cycle(365), sets[37][:2], lasts=[0, 0])
    case.words(case.cycle(365) + 2, sets[38][:2], lasts=[1, 0])
    case.words(case.cycle(370), sets[39])
    case.words(case.cycle(370) + 4, sets[39][1:3], firsts=[0, 0])
    case.words(case.cycle(375), sets[40])


def back_to_back(case, cycle):
    # each transfer starts in the cycle after the previous one completes: a write read back at once, two
    # writes and two reads of one register, and reads and writes of others, unmapped ones included
    config = config_address(20)
    first = case.write(cycle, config, config_word(1, SYSTEM_GLONASS, 0x155))
    case.burst(first, [(False, config, 0),
                       (True, config, config_word(0, SYSTEM_B1I, 0x2AA)),
                       (True, config, config_word(1, 3, 0x7FF)),
                       (False, config, 0),
                       (False, config, 0),
                       (False, 0x000, 0),
                       (True, gain_address(20), gain_word(0x66, 0x77)),
                       (True, FORMAT_COUNT, 0),
                       (False, gain_address(20), 0),
                       (False, FORMAT_COUNT, 0),
                       (False, 0x7FC, 0),
                       (True, 0x024, 0x1234_5678),
                       (False, config, 0)])


def missing_channels(case):
    # Registers and sets of the channels that a block with fewer lanes lacks: every access is refused and
    # leaves the east lane's channels as they were, and every set counts as malformed.
    missing = range(case.channel_count, 4 * SLOTS)
    some = missing[::5]
    for channel in missing:
        case.write(case.cycle(20), config_address(channel), config_word(1, SYSTEM_GLONASS, 0x7FF))
    for channel in some:
        case.write(case.cycle(20), gain_address(channel), gain_word(0x7FFF, -0x8000))
        case.write(case.cycle(20), flags_address(channel), 0xC)
    for channel in missing:
        case.read(case.cycle(20), config_address(channel))
    for channel in some:
        case.read(case.cycle(20), gain_address(channel))
        case.read(case.cycle(20), flags_address(channel))
        case.read(case.cycle(20), config_address(channel - SLOTS))
        case.read(case.cycle(20), gain_address(channel - SLOTS))
    for number, channel in enumerate(missing):
        case.send(case.cycle(200) + 8 * number, channel, gps(channel % 32), 500)


def errors(delay=0):
    case = Case("errors", 2470, seed=22)
    case.noise = 0.6
    satellite = gps(2, 2.0, -1000.0, offset=0.1)
    case.satellites = [satellite]
    case.samples(0, 2470, skip=(100, 650))
    case.strobe(case.cycle(200, 5), (3, 3))
    case.strobe(case.cycle(201, 15), (1, 1))
    configure(case, 0, 33, satellite, true_gain(satellite))
    missing_channels(case)
    words = satellite.beats(33, 20)
    case.words(case.cycle(300), words[:2], lasts=[0, 1])
    case.words(case.cycle(310), words + [0x1234], lasts=[0, 0, 0, 0, 1])
    case.words(case.cycle(330), [0x12345678], lasts=[1])
    case.send(case.cycle(340), 33, satellite, 20)
    # a complete set with pauses before each of its beats
    for index, word in enumerate(gps(3).beats(34, 30)):
        case.beat(case.cycle(350) + 5 * index, int(index == 0), int(index == 3), word)
    framing(case)
    case.read(case.cycle(400), FORMAT_COUNT)
    case.read(case.cycle(400), STROBE_ERROR_COUNT)
    case.read(case.cycle(400), STATUS)
    case.read(case.cycle(400), FORMAT_COUNT)
    for channel in range(35, 41):
        case.read(case.cycle(400), flags_address(channel))
    case.write(case.cycle(450), STATUS, 0x2)
    case.read(case.cycle(450), STATUS)
    case.write(case.cycle(450), FORMAT_COUNT, 0)
    case.read(case.cycle(450), FORMAT_COUNT)
    case.read(case.cycle(450), STROBE_ERROR_COUNT)
    for address in (0x003, 0x024, 0x3FC, 0x40C, 0x7FC, 0x800, 0xFFC):
        case.read(case.cycle(500), address)
    case.write(case.cycle(520), 0x024, 0xFFFFFFFF)
    case.write(case.cycle(520), 0x000, 0xFFFFFFFF)
    case.write(case.cycle(520), SAMPLE_COUNT, 0xFFFFFFFF)
    last = case.channel_count - 1
    case.write(case.cycle(520), config_address(last), 0xFFFFFFFF)
    case.write(case.cycle(520), gain_address(last), 0x80017FFF)
    case.write(case.cycle(520), flags_address(last), 0xFFFFFFFF)
    for address in (0x000, SAMPLE_COUNT, config_address(last), gain_address(last), flags_address(last)):
        case.read(case.cycle(560), address)
    case.write(case.cycle(600), config_address(last), 0)
    back_to_back(case, case.cycle(610))
    case.read(case.cycle(1250), STROBE_ERROR_COUNT)
    case.read(case.cycle(1250), STATUS)

    # every channel runs C/A from a G2 state of its own with system 0, and then from the complement of that
    # state with system 3, so that each configuration bit of every channel takes both values in a replica
    rounds = []
    for system, flip in ((0, 0), (3, 0x3FF)):
        rounds.append([Satellite(system, ((channel * 389 + 117) % 1021 + 1) ^ flip, CARRIER[SYSTEM_CA], 0.0,
                                 chips_per_sample=0.5 + 0.007 * channel, chip_offset=13.0 * channel,
                                 seed=500 + channel) for channel in range(case.channel_count)])
    # Each round's sets apply once its configuration writes have landed, and the second round's sets follow
    # its configuration. Where the writes take longer, as at a shorter clock period, the rounds move later and
    # the run is lengthened. A set of the first round may pass its own channel's configuration write, as the
    # last channel's does at 954.6 ps, and that channel then takes its G2 state from the configuration before.
    channels = range(case.channel_count)
    setup = [configure(case, case.cycle(700), channel, signal,
                       (256 * (3 + channel % 3) + 17 * channel, -256 * (2 + channel % 4) - 5 * channel))
             for channel, signal in enumerate(rounds[0])]
    activation = delay + period_after(case, 1540, [op for ops in setup for op in ops],
                                      [channel % SLOTS for channel in channels for _ in range(2)])
    for channel, signal in enumerate(rounds[0]):
        case.send(case.cycle(activation - 40) + 4 * channel, channel, signal, activation - VISIT_LAG + 1)
        case.require_landed(setup[channel], case.visit(activation - VISIT_LAG, channel % SLOTS),
                            f"channel {channel} is configured and has its gain before its first set applies")
    changes = []
    for channel, signal in enumerate(rounds[1]):
        word = config_word(0, signal.system, signal.code_select)
        changes.append(case.write(case.cycle(activation + 30), config_address(channel), word))
    start = period_after(case, 2000, changes, [4 * channel for channel in channels])
    enables = []
    for channel, signal in enumerate(rounds[1]):
        word = config_word(1, signal.system, signal.code_select)
        enables.append(case.write(case.cycle(start - 20), config_address(channel), word))
    activation = delay + period_after(case, start + 430, enables, [channel % SLOTS for channel in channels])
    for channel, signal in enumerate(rounds[1]):
        case.send(case.cycle(start) + 4 * channel, channel, signal, activation - VISIT_LAG + 1)
        case.require_landed(changes[channel:channel + 1], case.cycle(start) + 4 * channel,
                            f"channel {channel} takes its second configuration before its second set arrives")
        case.require_landed(enables[channel:channel + 1], case.visit(activation - VISIT_LAG, channel % SLOTS),
                            f"channel {channel} is enabled again before its second set applies")
    case.extend(activation + 40)
    return case


CASES = {
    "workload": workload,
    "impulse": impulse,
    "lateness": lateness,
    "pending": pending,
    "resets": resets,
    "gating": gating,
    "codes": lambda: with_room(codes),
    "signs": lambda: with_room(signs),
    "first_block": first_block,
    "saturation": saturation,
    "gain_write": gain_write,
    "errors": lambda: with_delay(errors),
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's vectors from the block model")
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, choices=(3, 4), default=Case.lanes, help="lanes of the block")
    parser.add_argument("--period-ps", type=float, default=CLOCK_FS / 1000, help="core clock period in ps")
    parser.add_argument("--check", action="store_true", help="compare with the vectors in --out, and write nothing")
    arguments = parser.parse_args()
    Case.lanes = arguments.lanes
    try:
        set_clock_period(round(arguments.period_ps * 1000))
    except ValueError as error:
        parser.error(str(error))
    scratch = tempfile.TemporaryDirectory() if arguments.check else None
    folder = scratch.name if scratch else arguments.out
    for name in arguments.names:
        start = time.time()
        try:
            case = CASES[name]()
            block = case.build(folder)
        except ValueError as error:
            message = str(error) if str(error).startswith(f"{name}: ") else f"{name}: {error}"
            print(f"make_cases: {message}", file=sys.stderr)
            return 1
        print(f"{name}: {len(block.residuals)} residuals, {len(case.scenario.ops)} APB transfers, "
              f"{len(case.scenario.beats)} beats, {case.scenario.end} cycles, {time.time() - start:.1f} s")
    if not scratch:
        return 0

    differ = []
    for name in arguments.names:
        made, kept = Path(folder) / name, Path(arguments.out) / name
        files = sorted({path.name for path in made.iterdir()} | {path.name for path in kept.glob("*")})
        _, mismatch, errors = filecmp.cmpfiles(made, kept, files, shallow=False)
        differ += [f"{name}/{file}" for file in mismatch + errors]
    scratch.cleanup()
    for file in differ:
        print(f"differs from the model: {file}")
    print(f"{len(arguments.names)} cases checked, {len(differ)} files differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())

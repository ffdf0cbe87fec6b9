"""Writes the testbench cases into tests/cases from the reference model."""

import argparse
import pathlib
import random

from dds_model import (
    ADDRESS_APB_STATUS, ADDRESS_CH_STATUS, ADDRESS_DELAY, ADDRESS_EPOCH_HI, ADDRESS_EPOCH_LO, ADDRESS_ID,
    ADDRESS_PLAYER_STATUS, ADDRESS_UNKNOWN_COUNT, CHANNELS, LATE, NOP, OVERRUN, PHASE_MASK, REALIGN,
    REALIGN_LATE, RegisterFile, SET_AMPLITUDE, SET_FREQUENCY, SET_SLOPE, SET_TIME, START_RAMP, STOP_RAMP,
    Top, WORD_MASK, extend_slope, link_message, segment_word, sram_address, unpack_link,
)

LEAD = 130
MIN_LEAD = 128
LINK_SPACING = 7
SEARCH_CYCLES = 40
PROBE_QUIET = 16
EVENT_LATENCY = 10
FIRST_CYCLE = 0

# APB access codes of apb.hex
WRITE, READ, WRITE_ERROR, READ_ERROR = 1, 2, 3, 4

# update types of events.hex
PROBE_FREQUENCY, PROBE_SLOPE, PROBE_AMPLITUDE, PROBE_REALIGN, PROBE_SEGMENT = 1, 2, 3, 4, 5


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, anchor):
        self.name = name
        self.anchor = anchor
        self.link = {0: link_message(anchor, SET_TIME)}
        self.origin_cycle = 2
        self.origin_time = anchor
        self.registers = RegisterFile()
        self.apb = []
        self.probes = []
        self.loaded = set()
        self.cycles = None
        self.result = None

    # TIME AND LINK SCHEDULE

    def cycle_of(self, time):
        return self.origin_cycle + time - self.origin_time

    def time_of(self, cycle):
        return self.origin_time + cycle - self.origin_cycle

    def free(self, cycle):
        return cycle > 0 and all(abs(cycle - other) >= LINK_SPACING for other in self.link)

    def send(self, cycle, message, late=False):
        if not self.free(cycle):
            raise CaseError(f"{self.name}: link slot at cycle {cycle} is within {LINK_SPACING} cycles of another")
        timestamp, opcode, _, _ = unpack_link(message)
        lead = self.cycle_of(timestamp) - cycle
        if SET_FREQUENCY <= opcode <= STOP_RAMP and not late and lead < MIN_LEAD:
            raise CaseError(f"{self.name}: message at cycle {cycle} has a lead of {lead} cycles")
        self.link[cycle] = message
        return cycle

    def post(self, time, opcode, mask, argument=0, lead=LEAD):
        """Sends at the given lead, or at the nearest free earlier slot."""
        cycle = self.cycle_of(time) - lead
        for _ in range(SEARCH_CYCLES):
            if self.free(cycle):
                return self.send(cycle, link_message(time, opcode, mask, argument))
            cycle -= 1
        raise CaseError(f"{self.name}: no free link slot for time {time:#x}")

    def exact(self, cycle, time, opcode, mask, argument=0, late=False):
        return self.send(cycle, link_message(time, opcode, mask, argument), late)

    def set_time(self, cycle, time):
        self.send(cycle, link_message(time, SET_TIME))
        self.origin_cycle = cycle + 2
        self.origin_time = time

    # APB ACCESSES

    def write(self, address, data, phase=0):
        error = self.registers.write(address, data)
        self.apb.append((WRITE_ERROR if error else WRITE, phase, address, data & WORD_MASK, 0))

    def read(self, address, phase=1):
        data, error = self.registers.read(address)
        self.apb.append((READ_ERROR if error else READ, phase, address, data, WORD_MASK))

    def epoch(self, value):
        self.write(ADDRESS_EPOCH_LO, value & WORD_MASK)
        self.write(ADDRESS_EPOCH_HI, value >> 32)

    def delay(self, channel, value):
        self.write(ADDRESS_DELAY + 4 * channel, value)

    def ramp(self, player, address, segments):
        for offset, (slope, step, duration) in enumerate(segments):
            word = segment_word(slope, step, duration)
            word_address = (address + offset) & 0xFF
            if (player, word_address) in self.loaded:
                raise CaseError(f"{self.name}: SRAM {player} word {word_address} is loaded twice")
            self.loaded.add((player, word_address))
            self.write(sram_address(player, word_address), word & WORD_MASK)
            self.write(sram_address(player, word_address, True), word >> 32)

    # MODEL RUN AND CHECKS

    def run(self, cycles):
        self.cycles = cycles
        top = Top(self.registers.memories, self.registers.epoch, self.registers.delays)
        self.result = top.run(self.link, cycles)
        return self.result

    def rerun(self, **transit):
        top = Top(self.registers.memories, self.registers.epoch, self.registers.delays, **transit)
        return top.run(self.link, self.cycles)

    def expect(self, condition, message):
        if not condition:
            raise CaseError(f"{self.name}: {message}")

    def fires(self, channel, time=None, cycle=None):
        return [fire for fire in self.result.fires[channel]
                if (time is None or fire.time == time) and (cycle is None or fire.cycle == cycle)]

    def fired(self, channel, time):
        found = self.fires(channel, time=time)
        self.expect(len(found) == 1, f"channel {channel} fires {len(found)} times at time {time:#x}")
        return found[0]

    def state_after(self, channel, fire):
        return self.result.states[channel][fire.cycle + 1]

    def expect_status(self, channels, players=0, unknown=0):
        result = self.result
        self.expect(result.status == list(channels), f"CH_STATUS {result.status}, meant {list(channels)}")
        self.expect(result.player_status == players, f"PLAYER_STATUS {result.player_status:#x}, meant {players:#x}")
        self.expect(result.unknown_count == unknown, f"UNKNOWN_COUNT {result.unknown_count}, meant {unknown}")

    def probe(self, time, channels, kind):
        for channel in channels:
            self.probes.append((self.cycle_of(time), channel, kind))

    def check_probes(self):
        for cycle, channel, kind in self.probes:
            self.fired(channel, self.time_of(cycle))

            def word(at):
                return self.result.dac[at] >> (32 * channel) & WORD_MASK
            change = cycle + EVENT_LATENCY
            quiet = {word(at) for at in range(change - PROBE_QUIET, change)}
            self.expect(len(quiet) == 1, f"probe type {kind} on channel {channel} at cycle {cycle} is not quiet before")
            self.expect(word(change) not in quiet, f"probe type {kind} on channel {channel} at cycle {cycle} shows no change")

    # OUTPUT

    def finish(self):
        self.check_probes()
        self.registers.settle(self.result)
        for channel in range(CHANNELS):
            self.read(ADDRESS_CH_STATUS + 4 * channel)
        self.read(ADDRESS_PLAYER_STATUS)
        self.read(ADDRESS_UNKNOWN_COUNT)
        self.read(ADDRESS_EPOCH_LO)
        self.read(ADDRESS_EPOCH_HI)
        for channel in range(CHANNELS):
            self.read(ADDRESS_DELAY + 4 * channel)
        self.read(ADDRESS_ID)
        self.read(ADDRESS_APB_STATUS)

        # Clears of registers that live at the top; a channel status clear travels
        # over the chain and is left out, because its arrival time is not specified.
        self.write(ADDRESS_PLAYER_STATUS, 0xF, phase=1)
        self.read(ADDRESS_PLAYER_STATUS)
        self.write(ADDRESS_UNKNOWN_COUNT, 0, phase=1)
        self.read(ADDRESS_UNKNOWN_COUNT)
        self.write(ADDRESS_ID, 0x12345678, phase=1)
        self.read(ADDRESS_ID)
        self.write(0xA000, 0x5A5A5A5A, phase=1)
        self.read(0x0200)

        written = sorted({(memory, word) for memory in range(CHANNELS) for word in range(256)
                          if self.registers.memories[memory][word]})
        for memory, word in written[:: max(1, len(written) // 6)][:6]:
            self.read(sram_address(memory, word))
            self.read(sram_address(memory, word, True))
        return self

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        link_lines = [f"{(cycle << 128) | message:040x}" for cycle, message in sorted(self.link.items())]
        apb_lines = [f"{op:x}{phase:x}{address:04x}00{data:08x}{mask:08x}" for op, phase, address, data, mask in self.apb]
        dac_lines = [f"{word:032x}" for word in self.result.dac[FIRST_CYCLE:]]
        event_lines = [f"{cycle:08x}{channel:02x}{kind:02x}0000" for cycle, channel, kind in sorted(self.probes)]
        meta_lines = [f"{value:08x}" for value in (FIRST_CYCLE, len(dac_lines), len(link_lines), len(apb_lines), len(event_lines))]

        (folder / "link.hex").write_text("\n".join(link_lines + ["f" * 40]) + "\n")
        (folder / "apb.hex").write_text("\n".join(apb_lines + ["f" * 24]) + "\n")
        (folder / "dac.hex").write_text("\n".join(dac_lines) + "\n")
        (folder / "meta.hex").write_text("\n".join(meta_lines) + "\n")
        events = folder / "events.hex"
        if event_lines:
            events.write_text("\n".join(event_lines) + "\n")
        elif events.exists():
            events.unlink()
        status = " ".join(f"{value:x}" for value in self.result.status)
        return (f"{self.name}: {len(link_lines)} link messages, {len(dac_lines)} DAC cycles, "
                f"{len(apb_lines)} APB accesses, {len(event_lines)} probes, CH_STATUS {status}, "
                f"PLAYER_STATUS {self.result.player_status:x}, UNKNOWN_COUNT {self.result.unknown_count}")


# UPDATES
# Review rows R1 (merge, replace with overrun) and S1 (phase continuity), and
# the interface cases same-timestamp merge, replace with overrun, late fire
# and arrival in the firing cycle.

def updates_case():
    case = Case("updates", anchor=0x0000_0001_0000_0000)
    base = case.anchor

    def at(offset):
        return base + offset

    # all four field kinds at one timestamp, messages seven cycles apart
    merged = at(400)
    cycle = case.cycle_of(merged) - 170
    for opcode, mask, argument in (
        (SET_AMPLITUDE, 0xF, 40000),
        (SET_FREQUENCY, 0x3, 0x0123_4567_89AB),
        (SET_SLOPE, 0x5, 0x0001_2345),
        (REALIGN, 0x9, 0x0800_0000_0000),
        (SET_FREQUENCY, 0x2, 0x0400_0000_0000),
        (SET_AMPLITUDE, 0x4, 45000),
    ):
        case.exact(cycle, merged, opcode, mask, argument)
        cycle += LINK_SPACING

    # slopes of both signs
    case.post(at(800), SET_SLOPE, 0x1, -0x0002_0000 & WORD_MASK)
    case.post(at(850), SET_SLOPE, 0x2, 0x7FFF_FFFF)
    case.post(at(900), SET_SLOPE, 0x4, 0x8000_0000)

    # replace with overrun
    replaced = case.exact(case.cycle_of(at(1200)) - 200, at(1200), SET_FREQUENCY, 0x4, 0x0555_0000_0000)
    case.exact(replaced + LINK_SPACING, at(1210), SET_AMPLITUDE, 0x4, 20000)

    # merge into an event one cycle before its fire decision (tile 0)
    case.post(at(1400), SET_FREQUENCY, 0x1, 0x0100_0000_0000, lead=150)
    case.exact(case.cycle_of(at(1400)) - 4, at(1400), SET_AMPLITUDE, 0x1, 30000, late=True)

    # arrival in the firing cycle (tile 1): no merge and no overrun, fires late
    firing = case.cycle_of(at(1600))
    case.post(at(1600), SET_FREQUENCY, 0x2, 0x0300_0000_0000, lead=150)
    case.exact(firing - 4, at(1600), SET_AMPLITUDE, 0x2, 25000, late=True)

    # late update
    late = case.exact(case.cycle_of(at(1800)), at(1750), SET_FREQUENCY, 0x2, 0x0000_0800_0000, late=True)

    # phase continuity: p = 0 and f = 1/16 turn before a frequency update to 5/16
    case.post(at(2000), REALIGN, 0x8, 1 << 44, lead=150)
    case.post(at(2200), SET_FREQUENCY, 0x8, 5 << 44)

    # opcodes that do nothing, or only count
    case.post(at(230), 8, 0xF, 0x1234)
    case.post(at(1130), 12, 0x0, 0)
    case.post(at(2630), 15, 0x3, 0xFFFF)
    case.post(at(1230), NOP, 0xF, 0x7777)
    case.post(at(1480), SET_AMPLITUDE, 0x0, 1000)

    # argument bits above the field are ignored
    case.post(at(2400), SET_AMPLITUDE, 0x4, 0xAB_CDEF_0123_0000 | 33000)

    # set time past a pending update, and a pending update that keeps its timestamp
    set_cycle = case.cycle_of(at(2900))
    new_time = at(3902)
    case.post(at(3000), SET_AMPLITUDE, 0x8, 10000, lead=300)
    case.exact(set_cycle - 100, new_time + 400, SET_FREQUENCY, 0x1, 0x0020_0000_0000)
    case.set_time(set_cycle, new_time)
    case.post(new_time + 600, SET_AMPLITUDE, 0x2, 50000)
    case.post(new_time + 700, SET_SLOPE, 0x4, 0)

    result = case.run(set_cycle + 2 + 800)
    case.expect_status([0, LATE, OVERRUN, LATE], unknown=3)

    first = case.fired(0, merged)
    state = case.state_after(0, first)
    case.expect(first.update.realign == 0x0800_0000_0000 and state.frequency == 0x0800_0000_0000,
                "the realign's frequency must win over set frequency")
    case.expect(state.slope == 0x0001_2345 and state.amplitude == 40000, "merged slope and amplitude")
    case.expect(case.state_after(1, case.fired(1, merged)).frequency == 0x0400_0000_0000, "newer frequency")
    case.expect(case.state_after(2, case.fired(2, merged)).amplitude == 45000, "newer amplitude")
    case.expect(case.state_after(2, case.fired(2, at(900))).slope == extend_slope(0x8000_0000), "negative slope")

    case.expect(not case.fires(2, time=at(1200)), "the replaced event must not fire")
    fire = case.fired(2, at(1210))
    case.expect(fire.update.frequency is None and fire.update.amplitude == 20000, "replacing event")

    fire = case.fired(0, at(1400))
    case.expect(fire.update.frequency is not None and fire.update.amplitude == 30000, "merge before the decision")

    on_time = case.fires(1, cycle=firing)
    again = case.fires(1, cycle=firing + 1)
    case.expect(len(on_time) == 1 and on_time[0].update.amplitude is None, "the firing event stays alone")
    case.expect(len(again) == 1 and again[0].update.amplitude == 25000, "arrival in the firing cycle fires next")

    late_fire = case.fires(1, cycle=late + 5)
    case.expect(late_fire and late_fire[0].update.timestamp == at(1750), "late update fires at arrival + 2")

    continuity = case.fired(3, at(2200))
    before = result.states[3][continuity.cycle]
    after = case.state_after(3, continuity)
    case.expect(before.phase == 0 and before.frequency == 1 << 44 and before.slope == 0, "continuity set-up")
    case.expect(after.phase == 2 << 44 and (after.phase + after.frequency) & PHASE_MASK == 7 << 44,
                "the first pair after the update must be (2/16, 7/16) of a turn")

    passed = case.fires(3, cycle=set_cycle + 7)
    case.expect(len(passed) == 1 and passed[0].update.timestamp == at(3000), "set time past a pending update")
    case.expect(case.fired(0, new_time + 400).cycle == set_cycle + 2 + 400, "a pending update keeps its timestamp")
    return case.finish()


# REALIGN
# Review rows R4 (late realign, set time past a pending realign) and R10 (two
# frequencies with one fractional link delay), and the interface case register
# write and realign in flight for values loaded before the anchor.

def realign_case():
    case = Case("realign", anchor=0x0002_0000_0000_0000)
    base = case.anchor
    epoch = 0x0000_0123_4567_89AB
    delays = (0x0001_8000, 0x0050_4000, 0x0012_C000, 0x0007_0001)
    case.epoch(epoch)
    for channel, value in enumerate(delays):
        case.delay(channel, value)

    def at(offset):
        return base + offset

    case.post(at(200), SET_AMPLITUDE, 0xF, 50000)
    case.post(at(200), SET_SLOPE, 0x1, 0x0000_4000)
    case.post(at(200), SET_FREQUENCY, 0xE, 0x0000_0100_0000)

    # in time, with a slope in force
    case.post(at(600), REALIGN, 0x1, 0x0000_1234_5678_9ABC, lead=200)

    # arrival exactly 64 cycles ahead on tile 2, and 63 cycles ahead on tile 1
    boundary = case.exact(case.cycle_of(at(700)) - 68, at(700), REALIGN, 0x4, 0x0100_0000_0001, late=True)
    case.exact(case.cycle_of(at(800)) - 66, at(800), REALIGN, 0x2, 0x0000_8000_0000, late=True)

    # less than 64 cycles of lead
    short = case.exact(case.cycle_of(at(1100)) - 30, at(1100), REALIGN, 0x2, 0x0A00_0000_0000, late=True)

    # second frequency on the channel of the fractional delay
    case.post(at(1300), REALIGN, 0x4, 0x3000_0000_0000 - 7, lead=150)

    # realign and set frequency merged, in both orders
    case.post(at(1600), REALIGN, 0x4, 0x0000_0345_6789_0000, lead=160)
    case.post(at(1600), SET_FREQUENCY, 0x4, 0x0700_0000_0000, lead=150)
    case.post(at(1650), SET_FREQUENCY, 0x8, 0x0700_0000_0000, lead=160)
    case.post(at(1650), REALIGN, 0x8, 0x0300_0000_0000, lead=150)

    # set time with realigns pending: passed, too close, far enough
    set_cycle = case.cycle_of(at(2000))
    new_time = at(2000) + 2 + 3000
    case.exact(case.cycle_of(at(1850)), new_time + 30, REALIGN, 0x1, 0x0004_0000_0000)
    case.exact(case.cycle_of(at(1870)), new_time + 200, REALIGN, 0x2, 0x0000_0000_1000)
    case.exact(case.cycle_of(at(1900)), at(2500), REALIGN, 0x8, 0x00FF_FFFF_FFFF)
    case.set_time(set_cycle, new_time)
    case.post(new_time + 400, REALIGN, 0x4, 0x000F_0000_0000, lead=150)

    case.run(set_cycle + 2 + 600)
    flagged = LATE | REALIGN_LATE
    case.expect_status([flagged, flagged, 0, flagged])

    case.expect(case.fired(2, at(700)).cycle == boundary + 68, "a realign 64 cycles ahead is on time")
    case.fired(1, at(801))
    case.expect(case.fires(1, cycle=short + 3 + 64), "a short realign fires 64 cycles after arrival")
    for channel, offset in ((2, 1600), (3, 1650)):
        fire = case.fired(channel, at(offset))
        case.expect(case.state_after(channel, fire).frequency == fire.update.realign, "the realign's frequency wins")
    case.fired(0, new_time + 65)
    case.fired(1, new_time + 200)
    case.fired(3, new_time + 68)
    case.fired(2, new_time + 400)
    return case.finish()


# RAMPS
# Review rows R2 (stop and start inside a long segment and 0 to 8 cycles after
# a boundary), S2 (players in step, start one cycle after a boundary) and S3
# (two waiting commands, a third overruns), and the interface cases ramp queue
# truncation, link and ramp in one cycle and player commands.

TRIAL_SEGMENT = 200             # longer than the lead, so the next segment is queued when the command arrives
TRIAL = [(0x0200_0000, 2, TRIAL_SEGMENT), (-0x0300_0000, -4, 24), (0x0080_0000, 0, 0)]
SECOND = [(-0x0100_0000, -6, 20), (0, 0, 0)]


def trials(case, player, first, spacing, offsets, start_address, second_address=None):
    boundaries = []
    for index, offset in enumerate(offsets):
        start = first + spacing * index
        case.post(start, START_RAMP, 1 << player, start_address)
        if second_address is None:
            case.post(start + TRIAL_SEGMENT + offset, STOP_RAMP, 1 << player)
        else:
            case.post(start + TRIAL_SEGMENT + offset, START_RAMP, 1 << player, second_address)
        boundaries.append((start + TRIAL_SEGMENT, offset))
    return boundaries


def check_trials(case, player, boundaries):
    for boundary, offset in boundaries:
        fires = [fire for fire in case.result.fires[player] if boundary <= fire.time <= boundary + 8]
        command = case.fired(player, boundary + offset)
        case.expect(command.ramp is not None and command.ramp.command, f"command at boundary + {offset}")
        if offset == 0:
            case.expect(len(fires) == 1, "a command due with a segment must drop the segment")
        else:
            case.expect(len(fires) == 2 and not fires[0].ramp.command, f"segment then command at boundary + {offset}")


def ramps_case():
    case = Case("ramps", anchor=0x0000_0000_1000_0000)
    base = case.anchor

    def at(offset):
        return base + offset

    long_ramp = [(0x0100_0000, 3, 1000), (-0x0100_0000, -3, 0)]
    short_durations = [(0x0040_0000, 5, 1), (-0x0020_0000, -7, 5), (0x0010_0000, 9, 15),
                       (-0x0030_0000, -2, 16), (0x0005_0000, 1, 17), (0, 0, 0)]
    case.ramp(0, 0, long_ramp)
    case.ramp(0, 2, short_durations)
    case.ramp(0, 10, TRIAL)
    case.ramp(1, 10, [(0x0180_0000, -1, TRIAL_SEGMENT), (-0x0100_0000, 3, 24), (0, 0, 0)])
    case.ramp(1, 20, SECOND)
    wrap = [(0x0100_0000, 10, 16), (0x0200_0000, -10, 16), (-0x0300_0000, 20, 3), (0x0050_0000, -20, 20), (0, 0, 0)]
    case.ramp(1, 253, wrap)
    case.ramp(2, 0, [(0x0300_0000, 0, 500), (-0x0300_0000, 0, 0)])
    case.ramp(2, 5, [((-1) ** index * 0x0100_0000, (-1) ** index * 4, 16) for index in range(10)] + [(0, 0, 0)])
    case.ramp(2, 20, [(0x7FFF_FFFF, 100, 0)])
    case.ramp(2, 40, [(0, 800, 40), (0, -4000, 40), (0, 100, 30), (0, 0, 0)])
    case.ramp(2, 50, [(-0x0200_0000, 1, TRIAL_SEGMENT), (0x0100_0000, -1, 24), (0, 0, 0)])
    linked = [(0x0010_0000 * (index % 7 - 3), 3 - index % 5, 16) for index in range(30)] + [(0, 0, 0)]
    case.ramp(3, 0, linked)
    case.ramp(3, 60, [(0x0400_0000, 7, 16), (0, 0, 0)])
    case.ramp(3, 70, TRIAL)
    case.ramp(3, 80, SECOND)
    for player in range(CHANNELS):
        case.ramp(player, 100, [(0x0020_0000 * (player + 1), player - 2, 16)] * 8 + [(0, 0, 0)])
        case.ramp(player, 120, [(-0x0040_0000, 5 - player, 16)] * 3 + [(0, 0, 0)])

    # channel 2: two waiting commands and a third that overruns, saturation
    ramp_a = at(500)
    case.exact(case.cycle_of(ramp_a + 60), ramp_a + 200, START_RAMP, 0x4, 5)
    case.exact(case.cycle_of(ramp_a + 160), ramp_a + 300, STOP_RAMP, 0x4)
    case.exact(case.cycle_of(ramp_a + 170), ramp_a + 400, START_RAMP, 0x4, 20)
    case.post(ramp_a, START_RAMP, 0x4, 0)

    case.post(at(150), SET_AMPLITUDE, 0xF, 30000)

    # channel 0: stop and start inside a long segment, durations below 16
    case.post(at(300), START_RAMP, 0x1, 0)
    case.post(at(600), STOP_RAMP, 0x1)
    case.post(at(800), START_RAMP, 0x1, 0)
    case.post(at(1200), START_RAMP, 0x1, 2)
    stops_early = trials(case, 0, at(1500), 350, range(5), 10)

    # channel 1: start after a boundary, address wrap
    starts_early = trials(case, 1, at(400), 350, range(5), 10, 20)
    case.post(at(2200), START_RAMP, 0x2, 253)

    # channel 2: saturation
    case.post(at(1150), SET_AMPLITUDE, 0x4, 60000)
    case.post(at(1200), START_RAMP, 0x4, 40)
    stops_late = trials(case, 2, at(1600), 350, range(5, 9), 50)

    # channel 3: link updates in the cycle of a segment or command
    linked_start = at(400)
    case.post(linked_start, START_RAMP, 0x8, 0)
    case.post(linked_start + 48, SET_SLOPE, 0x8, 0x0123_4567)
    case.post(linked_start + 240, SET_AMPLITUDE, 0x8, 20000)
    case.post(linked_start + 432, SET_FREQUENCY, 0x8, 0x0200_0000_0000)
    case.post(at(1000), START_RAMP, 0x8, 60)
    case.post(at(1000), SET_SLOPE, 0x8, -0x1000 & WORD_MASK)
    starts_late = trials(case, 3, at(1300), 350, range(5, 9), 70, 80)

    # all players on 16-cycle segments, restarted one cycle after a boundary
    in_step = at(3500)
    case.post(in_step, START_RAMP, 0xF, 100)
    case.post(in_step + 17, START_RAMP, 0xF, 120)

    result = case.run(case.cycle_of(at(3800)))
    case.expect_status([0, 0, 0, 0], players=0x4)

    case.fired(0, at(300))
    case.fired(0, at(600))
    case.expect(not [fire for fire in result.fires[0] if at(600) < fire.time < at(800)], "stop clears the queued segment")
    for time in (1200, 1216, 1232, 1248, 1264, 1281):
        case.fired(0, at(time))
    case.expect(not case.fires(0, time=at(1800)), "the long segment's successor must be dropped")

    for time in range(0, 100, 16):
        case.fired(2, ramp_a + 200 + time)
    case.fired(2, ramp_a + 300)
    case.expect(not [fire for fire in result.fires[2] if ramp_a + 300 < fire.time <= ramp_a + 500],
                "the discarded command must never run")
    case.expect(not case.fires(2, time=ramp_a + 500), "ramp A's second segment must be dropped")
    amplitudes = [state.amplitude for state in result.states[2][case.cycle_of(at(1200)):case.cycle_of(at(1300))]]
    case.expect(65535 in amplitudes and 0 in amplitudes, "amplitude saturates at both ends")

    for index, time in enumerate((2200, 2216, 2232, 2248, 2268)):
        fire = case.fired(1, at(time))
        case.expect(fire.ramp.slope == wrap[index][0] & WORD_MASK, "segments across the address wrap")

    fire = case.fired(3, linked_start + 48)
    state = case.state_after(3, fire)
    case.expect(fire.ramp is not None and state.slope == 0x0123_4567 and state.step == linked[3][1],
                "link slope wins, step from the segment")
    fire = case.fired(3, linked_start + 240)
    case.expect(fire.ramp is not None and case.state_after(3, fire).amplitude == 20000, "set amplitude wins")
    fire = case.fired(3, linked_start + 432)
    case.expect(fire.ramp is not None and case.state_after(3, fire).frequency == 0x0200_0000_0000, "set frequency wins")
    fire = case.fired(3, at(1000))
    state = case.state_after(3, fire)
    case.expect(fire.ramp.command and state.slope == extend_slope(-0x1000) and state.step == 7,
                "link slope wins over a command")

    check_trials(case, 0, stops_early)
    check_trials(case, 1, starts_early)
    check_trials(case, 2, stops_late)
    check_trials(case, 3, starts_late)

    for player in range(CHANNELS):
        for time in (0, 16, 17):
            case.fired(player, in_step + time)
        case.expect(not case.fires(player, time=in_step + 32), "no old segment after a start")
    return case.finish()


# WORKLOAD
# Review rows R1 (full link rate, every update applied) and R5 (a latency
# probe per update type and channel).

EVENT_SPACING = 252
EVENT_STAGGER = 63
WINDOW_MARGIN = 3
UNKNOWN_EVERY = 97
RESTART_EVERY = 800
SUSTAINED_END = 11_300


def workload_case():
    rng = random.Random(0x51CE)
    case = Case("workload", anchor=0x0000_0010_0000_0000)
    base = case.anchor
    case.epoch(0x0000_000F_FFFF_0000)
    for channel, value in enumerate((0x0002_0000, 0x0011_8000, 0x0020_4000, 0x0033_0001)):
        case.delay(channel, value)

    def at(offset):
        return base + offset

    # ramp loops: every duration from 1 to 16, so every segment lasts 16 cycles
    loop_start = 7
    for player in range(CHANNELS):
        words = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-48, 49), rng.randrange(1, 17)) for _ in range(256)]
        words[loop_start] = (0, -300, 16)
        case.ramp(player, 0, words)

    # probe phase, one event per channel in flight
    every = range(CHANNELS)
    case.post(at(200), SET_AMPLITUDE, 0xF, 65535)
    case.post(at(200), SET_FREQUENCY, 0xF, 1 << 31)
    case.post(at(400), SET_FREQUENCY, 0xF, 0)

    case.post(at(600), SET_SLOPE, 0xF, 0x7FFF_FFFF)
    case.probe(at(600), every, PROBE_SLOPE)
    case.post(at(800), SET_SLOPE, 0xF, 0)
    case.post(at(800), SET_FREQUENCY, 0xF, 0)

    case.post(at(1000), SET_AMPLITUDE, 0xF, 40000)
    case.probe(at(1000), every, PROBE_AMPLITUDE)

    case.post(at(1200), SET_FREQUENCY, 0xF, 1 << 38)
    case.probe(at(1200), every, PROBE_FREQUENCY)
    case.post(at(1400), SET_FREQUENCY, 0xF, 0)

    case.post(at(1600), REALIGN, 0xF, 0x0000_0765_4321_0FED)
    case.probe(at(1600), every, PROBE_REALIGN)
    case.post(at(1800), SET_FREQUENCY, 0xF, 0)

    case.post(at(2000), START_RAMP, 0xF, loop_start)
    case.probe(at(2000), every, PROBE_SEGMENT)

    # sustained phase: a message in every slot, each for the next event of a
    # channel whose previous event has fired by the time the message reaches it
    start = case.cycle_of(at(2000)) - 60
    events = {channel: [start + 150 + EVENT_STAGGER * channel + EVENT_SPACING * index for index in range(60)]
              for channel in range(CHANNELS)}
    restarts = {channel: start + 400 + 200 * channel for channel in range(CHANNELS)}
    pointer = 0
    unknown = 0
    for index, slot in enumerate(range(start, SUSTAINED_END, LINK_SPACING)):
        if index % UNKNOWN_EVERY == UNKNOWN_EVERY // 2:
            unknown += 1
            case.exact(slot, case.time_of(slot + LEAD), 8 + rng.randrange(8), rng.randrange(16))
            continue

        choice = None
        for offset in range(CHANNELS):
            channel = (pointer + offset) % CHANNELS
            earlier = [fire for fire in events[channel] if fire < slot + LEAD]
            if not earlier or earlier[-1] <= slot + 2 + channel - WINDOW_MARGIN:
                choice = channel, min(fire for fire in events[channel] if fire >= slot + LEAD)
                break
        case.expect(choice is not None, f"no channel can take the link message at cycle {slot}")
        channel, fire = choice
        pointer = channel + 1
        if slot >= restarts[channel]:
            restarts[channel] = slot + RESTART_EVERY
            case.exact(slot, case.time_of(slot + LEAD + rng.randrange(64)), START_RAMP, 1 << channel, rng.randrange(256))
        else:
            opcode = rng.choice((SET_FREQUENCY, SET_SLOPE, SET_AMPLITUDE, REALIGN))
            argument = rng.getrandbits(16 if opcode == SET_AMPLITUDE else 32 if opcode == SET_SLOPE else 48)
            case.exact(slot, case.time_of(fire), opcode, 1 << channel, argument)

    case.run(SUSTAINED_END + LEAD + EVENT_SPACING + 40)
    case.expect_status([0, 0, 0, 0], unknown=unknown)
    last = max(fire.cycle for channel in every for fire in case.result.fires[channel] if fire.update is not None)
    case.expect(last + EVENT_LATENCY < len(case.result.dac), "every link event must reach the port")
    return case.finish()


def write_all(output):
    return [build().write_files(output / build.__name__.removesuffix("_case"))
            for build in (updates_case, realign_case, ramps_case, workload_case)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    for summary in write_all(args.output):
        print(summary)


if __name__ == "__main__":
    main()

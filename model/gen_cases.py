"""Writes the testbench cases into tests/cases from the reference model."""

import argparse
import pathlib
import random

from dds_model import (
    BASE, DERIVATIVE, ADDRESS_RAMP_WORDS, IDLE, KIND_IDLE, KIND_LINK, KIND_REGISTER, KIND_SEGMENT, RAMP_OVERFLOW, REGISTER_CLEAR, REGISTER_DELAY,
    REGISTER_EPOCH, Tile, register_payload, segment_payload,
    ADDRESS_APB_STATUS, ADDRESS_CH_STATUS, ADDRESS_DAC_ENABLE, ADDRESS_DAC_FORMAT, ADDRESS_DELAY, ADDRESS_EPOCH_HI, ADDRESS_EPOCH_LO, ADDRESS_ID,
    ADDRESS_PLAYER_STATUS, ADDRESS_UNKNOWN_COUNT, ADDRESS_BIST_CONTROL, ADDRESS_BIST_FAIL, ADDRESS_BIST_STATUS, ADDRESS_TABLE_STATE,
    BIST_BUSY, BIST_DONE, BIST_REFUSED, BIST_WINDOW_REFUSED, BIST_DROPPED, TABLE_HELD, CHANNELS, LATE, NOP, OVERRUN, PHASE_MASK, REALIGN,
    REALIGN_CYCLES, REALIGN_LATE, ChannelState, RegisterFile, SET_AMPLITUDE, SET_FREQUENCY, SET_SLOPE, SET_TIME, START_RAMP,
    STOP_RAMP, SineLane, Top, WORD_MASK, extend_slope, link_message, segment_word, sram_address, unpack_link,
)

LEAD = 130
MIN_LEAD = 128
LINK_SPACING = 7
SEARCH_CYCLES = 40
PROBE_QUIET = 16
EVENT_LATENCY = 10
FIRST_CYCLE = 0

# Status bits cleared one after the other, starting with a write of zero
CLEAR_ORDER = (0x0, 0x2, 0x8, 0x1, 0x4)

# APB access codes of apb.hex, and its phase for accesses made while the link messages run
WRITE, READ, WRITE_ERROR, READ_ERROR = 1, 2, 3, 4
TRAFFIC_PHASE = 2

# DAC_ENABLE and DAC_FORMAT writes of enable.hex and format.hex. The testbench can place the edge of every
# write of a case only on one grid of eight cycles, because pclk falling edges take the same place against clk
# every eight cycles. Writes of both registers share the crossing, so the spacing holds across the two files.
WRITE_GRID = 8
WRITE_SPACING = 16              # six pclk cycles, one core transfer
READ_SPACING = 48               # a write, its read-back and the wait for the next grid edge
NO_READ = WORD_MASK

# update types of events.hex
PROBE_FREQUENCY, PROBE_SLOPE, PROBE_AMPLITUDE, PROBE_REALIGN, PROBE_SEGMENT, PROBE_COMMAND = 1, 2, 3, 4, 5, 6


class CaseError(Exception):
    pass


def case_name(name, variant):
    """Cases of the 512-segment derivative lie in folders of their own."""
    return name if variant is BASE else f"d512_{name}"


class Case:
    def __init__(self, name, anchor, variant=BASE, declare=True):
        self.name = name
        self.anchor = anchor
        self.variant = variant
        self.declare = declare
        self.link = {0: link_message(anchor, SET_TIME)}
        self.origin_cycle = 2
        self.origin_time = anchor
        self.registers = RegisterFile(variant)
        self.apb = []
        self.probes = []
        self.enables = {}
        self.formats = {}
        self.reads = {}
        self.loaded = set()
        self.cycles = None
        self.result = None
        self.top = None
        self.first = FIRST_CYCLE
        self.window = None
        self.state = {}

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

    def read(self, address, phase=1, mask=WORD_MASK):
        data, error = self.registers.read(address)
        mask &= self.registers.known_bits(address)
        self.apb.append((READ_ERROR if error else READ, phase, address, data & mask, mask))

    def epoch(self, value):
        self.write(ADDRESS_EPOCH_LO, value & WORD_MASK)
        self.write(ADDRESS_EPOCH_HI, value >> 32)

    def delay(self, channel, value):
        self.write(ADDRESS_DELAY + 4 * channel, value)

    def port_write(self, address, edge, data, read):
        name = "DAC_ENABLE" if address == ADDRESS_DAC_ENABLE else "DAC_FORMAT"
        last = max(self.reads, default=None)
        if edge % WRITE_GRID or edge <= 0:
            raise CaseError(f"{self.name}: {name} write at edge {edge} is off the grid of {WRITE_GRID}")
        if last is not None and edge - last < (READ_SPACING if self.reads[last] != NO_READ else WRITE_SPACING):
            raise CaseError(f"{self.name}: {name} write at edge {edge} is too close to the write at {last}")
        self.registers.write(address, data)
        writes = self.enables if address == ADDRESS_DAC_ENABLE else self.formats
        writes[edge] = data & WORD_MASK
        self.reads[edge] = self.registers.read(address)[0] if read else NO_READ

    def enable(self, edge, data, read=False):
        """DAC_ENABLE write that the core performs at edge n0 + edge, with a read-back after it."""
        self.port_write(ADDRESS_DAC_ENABLE, edge, data, read)

    def format(self, edge, data, read=False):
        """DAC_FORMAT write that the core performs at edge n0 + edge, with a read-back after it."""
        self.port_write(ADDRESS_DAC_FORMAT, edge, data, read)

    def ramp(self, player, address, segments):
        for offset, (slope, step, duration) in enumerate(segments):
            word = segment_word(slope, step, duration)
            word_address = (address + offset) % self.variant.ramp_words
            if (player, word_address) in self.loaded:
                raise CaseError(f"{self.name}: SRAM {player} word {word_address} is loaded twice")
            self.loaded.add((player, word_address))
            self.write(self.sram_address(player, word_address), word & WORD_MASK)
            self.write(self.sram_address(player, word_address, True), word >> 32)

    def sram_address(self, memory, word, upper=False):
        return sram_address(memory, word, upper, self.variant)

    # MODEL RUN AND CHECKS

    def declare_tables(self):
        """TABLE_STATE = 0 after the last access before the anchor, unless the case writes it there itself."""
        if any(address == ADDRESS_TABLE_STATE and phase == 0 for _, phase, address, _, _ in self.apb):
            return
        last = max((index for index, access in enumerate(self.apb) if access[1] == 0), default=-1)
        self.registers.write(ADDRESS_TABLE_STATE, 0)
        self.apb.insert(last + 1, (WRITE, 0, ADDRESS_TABLE_STATE, 0, 0))

    def anchor_state(self):
        registers = self.registers
        self.expect(registers.running() is False, "a self-test run may still go on at the anchor")
        return dict(held=registers.held, bist=registers.bist)

    def run(self, cycles):
        self.cycles = cycles
        if self.declare:
            self.declare_tables()
        self.state = self.anchor_state()
        self.top = Top(self.registers.memories, self.registers.epoch, self.registers.delays, **self.state)
        self.result = self.top.run(self.link, cycles, self.enables, self.formats)
        self.expect(max(self.reads, default=0) + READ_SPACING < cycles, "a DAC_ENABLE or DAC_FORMAT write after the compared cycles")
        self.expect(not self.declare or not self.result.drops, f"ramp starts dropped in cycles {self.result.drops[:4]}")
        return self.result

    def rerun(self, **transit):
        top = Top(self.registers.memories, self.registers.epoch, self.registers.delays, **self.state, **transit)
        return top.run(self.link, self.cycles, self.enables, self.formats)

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
            self.probes.append((self.cycle_of(time), channel, kind, time))

    def check_probes(self):
        for cycle, channel, kind, time in self.probes:
            found = self.fires(channel, time=time, cycle=cycle)
            self.expect(len(found) == 1, f"probe type {kind} on channel {channel} at cycle {cycle}: {len(found)} fires at {time:#x}")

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
        if self.variant.ramp_words_mapped:
            self.read(ADDRESS_RAMP_WORDS)
        self.read(ADDRESS_TABLE_STATE)
        self.read(ADDRESS_BIST_STATUS)

        # write one to clear, a bit at a time, each followed by a read
        for bits in CLEAR_ORDER:
            self.write(ADDRESS_PLAYER_STATUS, bits, phase=1)
            self.read(ADDRESS_PLAYER_STATUS)
        for channel in range(CHANNELS):
            if self.registers.status[channel]:
                for bits in CLEAR_ORDER:
                    self.write(ADDRESS_CH_STATUS + 4 * channel, bits, phase=1)
                    self.read(ADDRESS_CH_STATUS + 4 * channel)
        self.write(ADDRESS_UNKNOWN_COUNT, 0, phase=1)
        self.read(ADDRESS_UNKNOWN_COUNT)
        self.write(ADDRESS_ID, 0x12345678, phase=1)
        self.read(ADDRESS_ID)
        self.write(0xA000 if self.variant is BASE else 0xC000, 0x5A5A5A5A, phase=1)
        self.read(0x0200)

        written = sorted({(memory, word) for memory in range(CHANNELS) for word in range(self.variant.ramp_words)
                          if self.registers.memories[memory][word]})
        for memory, word in written[:: max(1, len(written) // 6)][:6]:
            self.read(self.sram_address(memory, word))
            self.read(self.sram_address(memory, word, True))
        return self

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        link_lines = [f"{(cycle << 128) | message:040x}" for cycle, message in sorted(self.link.items())]
        apb_lines = [f"{op:x}{phase:x}{address:04x}00{data:08x}{mask:08x}" for op, phase, address, data, mask in self.apb]
        dac_lines = [f"{word:032x}" for word in self.result.dac[self.first:]]
        event_lines = [f"{cycle:08x}{channel:02x}{kind:02x}0000" for cycle, channel, kind, _ in sorted(self.probes)]
        enable_lines = [f"{edge:08x}{data:08x}{self.reads[edge]:08x}" for edge, data in sorted(self.enables.items())]
        format_lines = [f"{edge:08x}{data:08x}{self.reads[edge]:08x}" for edge, data in sorted(self.formats.items())]
        meta_lines = [f"{value:08x}" for value in (self.first, len(dac_lines), len(link_lines), len(apb_lines), len(event_lines),
                                                   len(enable_lines), len(format_lines), *(self.window or ()))]

        (folder / "link.hex").write_text("\n".join(link_lines + ["f" * 40]) + "\n")
        (folder / "apb.hex").write_text("\n".join(apb_lines + ["f" * 24]) + "\n")
        (folder / "dac.hex").write_text("\n".join(dac_lines) + "\n")
        (folder / "meta.hex").write_text("\n".join(meta_lines) + "\n")
        for name, lines in (("events.hex", event_lines), ("enable.hex", enable_lines), ("format.hex", format_lines)):
            optional = folder / name
            if lines:
                optional.write_text("\n".join(lines) + "\n")
            elif optional.exists():
                optional.unlink()
        status = " ".join(f"{value:x}" for value in self.result.status)
        return (f"{self.name}: {len(link_lines)} link messages, {len(dac_lines)} DAC cycles, "
                f"{len(apb_lines)} APB accesses, {len(event_lines)} probes, {len(enable_lines)} DAC_ENABLE writes, "
                f"{len(format_lines)} DAC_FORMAT writes, "
                f"CH_STATUS {status}, "
                f"PLAYER_STATUS {self.result.player_status:x}, UNKNOWN_COUNT {self.result.unknown_count}")


# UPDATES
# Review rows R1 (merge, replace with overrun) and S1 (phase continuity), and
# the interface cases same-timestamp merge, replace with overrun, late fire
# and arrival in the firing cycle.

def updates_case(variant=BASE):
    case = Case(case_name("updates", variant), anchor=0x0000_0001_0000_0000, variant=variant)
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

def realign_case(variant=BASE):
    case = Case(case_name("realign", variant), anchor=0x0002_0000_0000_0000, variant=variant)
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


def ramps_case(variant=BASE):
    case = Case(case_name("ramps", variant), anchor=0x0000_0000_1000_0000, variant=variant)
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


# PLAYER COMMANDS
# The interface cases player commands and ramp queue truncation, on every
# player and tile at once. Starts are sent at each offset from a segment
# boundary of a running ramp, so that on every player the segment read of a
# start meets the next command in each stage of the read pipeline: first a
# start that the next command drops, then a stop that waits behind the start.
# The derivative's case takes every offset from 4 cycles before a boundary to
# 15 after it, because its read pipeline is longer and its reads give way to
# the running ramp's. Then two waiting commands and a third after the first has started, a stop
# that drops the later waiting command, an overrun and a replace, a stop whose
# ignored argument names a segment, and every tile flag but ramp overflow.

LOOP = 0
LOOP_LENGTH = 20
DECOY = 40
RAMP_A, RAMP_B, RAMP_C = 60, 80, 100
STOP_ARGUMENT = 0xA7
SWEEP_OFFSETS = range(-2, 10)
SWEEP_OFFSETS_DERIVATIVE = range(-4, 16)   # every phase of a segment, for the longer read pipeline
SWEEP_LEAD = 140
COMMAND_LEAD = 300


def commands_case(variant=BASE):
    case = Case(case_name("commands", variant), anchor=0x0000_0000_3000_0000, variant=variant)
    base = case.anchor

    def at(offset):
        return base + offset

    for player in range(CHANNELS):
        sign = 1 if player % 2 else -1
        case.ramp(player, LOOP, [(sign * (-1) ** index * 0x0008_0000 * (player + 1) * (index + 1),
                                  (-1) ** index * (3 + player + index % 4), 16)
                                 for index in range(LOOP_LENGTH)] + [(0, 0, 0)])
        case.ramp(player, DECOY, [(0x0100_0000 + 0x0010_0000 * player, 25, 40), (-0x0100_0000, -25, 0)])
        case.ramp(player, RAMP_A, [(0x0030_0000, 4, 48), (-0x0060_0000, -4, 48), (0x0030_0000, 0, 0)])
        case.ramp(player, RAMP_B, [(-0x0050_0000, -6, 32), (0x0050_0000, 6, 0)])
        case.ramp(player, RAMP_C, [(0x0070_0000, 9, 40), (-0x0070_0000, -9, 16), (0, 0, 0)])
        case.ramp(player, STOP_ARGUMENT + 1, [(0x0200_0000, -50, 16), (0, 0, 0)])

    case.post(at(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(at(150), SET_FREQUENCY, 0xF, 0x0080_0000_0000)

    # dropped command against the segment boundaries of a running ramp
    offsets = SWEEP_OFFSETS if variant is BASE else SWEEP_OFFSETS_DERIVATIVE
    stop_after = 200 if variant is BASE else 220       # after the next start's stamp at every offset
    running = at(300)
    case.post(running, START_RAMP, 0xF, LOOP)
    trials = []
    for index, offset in enumerate(offsets):
        edge = case.cycle_of(running + 3 * 16) + offset
        dropped = case.time_of(edge) + SWEEP_LEAD
        kept = dropped - 3 * (index % 2)
        case.exact(edge, dropped, START_RAMP, 0xF, DECOY)
        case.exact(edge + LINK_SPACING, kept, START_RAMP, 0xF, LOOP)
        trials.append((dropped, kept))
        running = kept

    # a stop that waits behind a start whose segment read is held up
    restarts = []
    for offset in offsets:
        edge = case.cycle_of(running + 3 * 16) + offset
        started = case.time_of(edge) + SWEEP_LEAD
        case.exact(edge, started, START_RAMP, 0xF, LOOP)
        case.exact(edge + LINK_SPACING, started + stop_after, STOP_RAMP, 0xF)
        restarts.append(started)
        running = started

    # two waiting commands, and a third after the first has started
    waiting = running + 600
    edge = case.cycle_of(waiting) - COMMAND_LEAD
    case.exact(edge, waiting, START_RAMP, 0xF, RAMP_A)
    case.exact(edge + LINK_SPACING, waiting + 200, START_RAMP, 0xF, RAMP_B)
    case.exact(case.cycle_of(waiting + 60), waiting + 400, START_RAMP, 0xF, RAMP_C)

    # a stop that drops the later waiting command and keeps the earlier one
    dropping = waiting + 700
    edge = case.cycle_of(dropping) - COMMAND_LEAD
    case.exact(edge, dropping, START_RAMP, 0xF, RAMP_A)
    case.exact(edge + LINK_SPACING, dropping + 200, START_RAMP, 0xF, RAMP_B)
    case.exact(edge + 2 * LINK_SPACING, dropping + 100, STOP_RAMP, 0xF, STOP_ARGUMENT)

    # overrun, then a replace that drops both waiting commands
    overrun = dropping + 400
    edge = case.cycle_of(overrun) - COMMAND_LEAD
    case.exact(edge, overrun, START_RAMP, 0xF, RAMP_C)
    case.exact(edge + LINK_SPACING, overrun + 100, START_RAMP, 0xF, RAMP_B)
    case.exact(edge + 2 * LINK_SPACING, overrun + 200, START_RAMP, 0xF, RAMP_A)
    case.exact(edge + 3 * LINK_SPACING, overrun - 50, START_RAMP, 0xF, RAMP_A)

    # a stop alone after a start, with an argument that names a segment
    case.post(overrun + 150, STOP_RAMP, 0xF, STOP_ARGUMENT)

    # overrun, late and retargeted realign on every tile
    flags = overrun + 600
    edge = case.post(flags, SET_AMPLITUDE, 0xF, 20000)
    case.exact(edge + LINK_SPACING, flags + 10, SET_AMPLITUDE, 0xF, 25000)
    case.exact(edge + 2 * LINK_SPACING, case.time_of(edge) - 20, SET_FREQUENCY, 0xF, 0x0123_0000_0000, late=True)
    case.exact(edge + 3 * LINK_SPACING, case.time_of(edge) + 60, REALIGN, 0xF, 0x0200_0000_0000, late=True)

    case.run(case.cycle_of(flags + 300))
    case.expect_status([OVERRUN | LATE | REALIGN_LATE] * CHANNELS, players=0xF)

    for channel in range(CHANNELS):
        for dropped, kept in trials:
            fire = case.fired(channel, kept)
            case.expect(fire.ramp.command and fire.ramp.step == (3 + channel), "the kept command starts the loop")
            if dropped != kept:
                case.expect(not case.fires(channel, time=dropped), "a dropped command must never fire")
        for started in restarts:
            fire = case.fired(channel, started)
            case.expect(fire.ramp.command and fire.ramp.step == (3 + channel), "each start restarts the loop")
            stops = [fire for fire in case.fires(channel, time=started + stop_after) if fire.ramp is not None and fire.ramp.command]
            case.expect(not stops or started == restarts[-1], "a stop dropped by the next start must never fire")
        case.fired(channel, restarts[-1] + stop_after)
        for time in (waiting, waiting + 48, waiting + 200, waiting + 400, waiting + 440, dropping, dropping + 48,
                     dropping + 100, overrun - 50, overrun - 2, overrun + 46, overrun + 150):
            case.fired(channel, time)
        case.expect(not case.fires(channel, time=dropping + 200), "the dropped command must never fire")
        for time in (overrun, overrun + 100, overrun + 200):
            case.expect(not case.fires(channel, time=time), "replaced and discarded commands must never fire")
        ramps_after = [fire for fire in case.result.fires[channel]
                       if fire.ramp is not None and overrun + 150 < fire.time]
        case.expect(not ramps_after, "nothing of a ramp after the last stop")
    return case.finish()



# LATE COMMANDS
# Ramp commands that reach the players after their time, or within a few
# cycles of it. Such a command fires at once with the late flag, in a cycle
# that rests on the transit from player to tile, so its segment 0 has no
# slope and no step and finds the channel without either. What the port
# shows comes from the segments that follow, which are due far enough ahead
# to fire at their stamps: a late start plays its ramp, a late start catches
# up over segments that have already passed, and a late stop clears a segment
# that its ramp had already sent. In the last trials a command near its time
# waits in one slot while another near its time arrives in the other, 14 to
# 17 cycles later, so that the second is read while the player's idle reads
# run and takes over as soon as its command segment has left.

LATE_NULL = 80
LATE_SPACING = 400
LATE_START, LATE_CATCH_UP, LATE_STOP, LATE_WAITING, LATE_BLANK = 0, 30, 40, 50, 60
LATE_OFFSETS = (-20, -3, -1, 0, 2, 5)


def late_case(variant=BASE):
    case = Case(case_name("late", variant), anchor=0x0000_0000_5000_0000, variant=variant)
    for player in range(CHANNELS):
        scale = player + 1
        case.ramp(player, LATE_START, [(0, 0, LATE_NULL), (0x0080_0000 * scale, 3, 32), (-0x0040_0000 * scale, -5, 24),
                                       (0, 0, 0)])
        case.ramp(player, LATE_CATCH_UP, [(0, 0, 16)] * 4 + [(-0x0060_0000 * scale, 4, 40), (0, 0, 0)])
        case.ramp(player, LATE_STOP, [(0, 0, LATE_NULL), (0x0100_0000 * scale, -6, 0)])
        case.ramp(player, LATE_WAITING, [(0, 0, 100), (0, 0, 0)])
        case.ramp(player, LATE_BLANK, [(0, 0, 0)])
    case.post(case.time_of(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(case.time_of(150), SET_FREQUENCY, 0xF, 0x0100_0000_0000)

    trials = []
    cycle = 300

    # late and near starts
    for offset in LATE_OFFSETS:
        case.exact(cycle, case.time_of(cycle) + offset, START_RAMP, 0xF, LATE_START, late=True)
        trials.append((case.time_of(cycle) + offset + LATE_NULL, "start"))
        cycle += LATE_SPACING

    # a start 10 cycles late over four segments that have passed
    case.exact(cycle, case.time_of(cycle) - 10, START_RAMP, 0xF, LATE_CATCH_UP, late=True)
    trials.append((case.time_of(cycle) - 10 + 64, "catch-up"))
    cycle += LATE_SPACING

    # a late stop clears the segment that its ramp sent when it began
    start = case.time_of(cycle) + 130
    case.exact(cycle, start, START_RAMP, 0xF, LATE_STOP)
    stop_cycle = case.cycle_of(start) + 20
    case.exact(stop_cycle, start + 10, STOP_RAMP, 0xF, late=True)
    trials.append((start + LATE_NULL, "stop"))
    cycle += 2 * LATE_SPACING

    # two near commands, one in each slot
    for first_offset, second_offset in ((2, 4), (-5, -2), (6, 9)):
        for phase in range(4):
            second = cycle + 14 + phase
            case.exact(cycle, case.time_of(second) + first_offset, START_RAMP, 0xF, LATE_WAITING, late=True)
            case.exact(second, case.time_of(second) + second_offset, START_RAMP, 0xF, LATE_START, late=True)
            trials.append((case.time_of(second) + second_offset + LATE_NULL, "second slot"))
            cycle += LATE_SPACING

    case.run(cycle + 200)
    case.expect_status([LATE] * CHANNELS)

    # intent
    for channel in range(CHANNELS):
        for time, kind in trials:
            if kind == "stop":
                case.expect(not case.fires(channel, time=time), f"channel {channel}: the late stop clears the segment at {time:#x}")
                continue
            fire = case.fired(channel, time)
            case.expect(fire.ramp is not None and not fire.ramp.command and fire.ramp.slope,
                        f"channel {channel}: the {kind} trial plays a segment at {time:#x}")
    return case.finish()


# CROWDED MERGE
# Near commands on player 0 while every player catches up over passed
# segments, so that the merge is busy for many cycles and a command segment
# waits there. A start X near its time takes the first waiting place, a start
# Y eight cycles later the second, and a stop Z arrives seven cycles after Y.
# In some trials Z arrives while X takes over and Y's command has not left the
# player yet. Every passed segment, X and Y's segment 0 have neither slope nor
# step and meet a channel with neither, so what the port shows does not rest
# on the transit: Y's segment 1, due long after the merge has emptied, is the
# only segment that acts, and Z comes after Y's last segment. Whether Z finds
# a free place depends on the transit too, so an overrun at the end sets the
# player's flag in any case. Y's segment 0 lasts two cycles longer in each
# trial than in the one before.

CROWD_RAMP = 0
CROWD_LENGTH = 40
NEAR_FIRST = 48
NEAR_SECOND = 64
NEAR_DURATION = 200
CROWD_SPACING = 560
CROWD_TRIALS = [(late, offset, lead) for late in (360, 380, 400) for offset in (20, 22, 24, 26) for lead in (15, 17)][:20]


def crowded_case(variant=BASE):
    case = Case(case_name("crowded", variant), anchor=0x0000_0000_7000_0000, variant=variant)
    for player in range(CHANNELS):
        case.ramp(player, CROWD_RAMP, [(0, 0, 16)] * CROWD_LENGTH + [(0, 0, 0)])
    case.ramp(0, NEAR_FIRST, [(0, 0, 0)])
    for index in range(len(CROWD_TRIALS)):
        case.ramp(0, NEAR_SECOND + 3 * index, [(0, 0, NEAR_DURATION + 2 * index),
                                               ((-1) ** index * 0x0100_0000 * (index % 5 + 1), 40 - 8 * (index % 3), 16),
                                               (0, 0, 0)])
    case.post(case.time_of(200), SET_AMPLITUDE, 0xF, 30000)
    for channel in range(CHANNELS):
        case.post(case.time_of(200), SET_FREQUENCY, 1 << channel, 0x0080_0000_0000 * (channel + 1))

    trials = []
    cycle = 300
    for index, (late, offset, lead) in enumerate(CROWD_TRIALS):
        case.exact(cycle, case.time_of(cycle) - late, START_RAMP, 0x1, CROWD_RAMP, late=True)
        case.exact(cycle + LINK_SPACING, case.time_of(cycle) - late, START_RAMP, 0xE, CROWD_RAMP, late=True)
        first = cycle + LINK_SPACING + offset
        first_time = case.time_of(first) + lead
        second_time = first_time + 8
        case.exact(first, first_time, START_RAMP, 0x1, NEAR_FIRST, late=True)
        case.exact(first + LINK_SPACING, second_time, START_RAMP, 0x1, NEAR_SECOND + 3 * index, late=True)
        stop_time = second_time + NEAR_DURATION + 2 * index + 100
        case.exact(first + 2 * LINK_SPACING, stop_time, STOP_RAMP, 0x1)
        trials.append((second_time + NEAR_DURATION + 2 * index, stop_time))
        cycle += CROWD_SPACING

    # two waiting commands and a third
    far = case.time_of(cycle) + 300
    case.exact(cycle, far, STOP_RAMP, 0x1)
    case.exact(cycle + LINK_SPACING, far + 10, STOP_RAMP, 0x1)
    case.exact(cycle + 2 * LINK_SPACING, far + 20, STOP_RAMP, 0x1)

    case.run(case.cycle_of(far) + 100)
    case.expect_status([LATE] * CHANNELS, players=0x1)

    # intent
    for segment, stop in trials:
        fire = case.fired(0, segment)
        case.expect(fire.ramp is not None and fire.ramp.slope and fire.cycle == case.cycle_of(segment),
                    f"Y's segment 1 fires on time at {segment:#x}")
        case.expect(case.fired(0, segment + 16).ramp.slope == 0, "Y's last segment follows")
    sloped = [fire for channel in range(CHANNELS) for fire in case.result.fires[channel]
              if fire.ramp is not None and (fire.ramp.slope or fire.ramp.step)]
    case.expect(len(sloped) == len(trials) and all(fire.time in {segment for segment, _ in trials} for fire in sloped),
                "only Y's segment 1 acts")
    return case.finish()


# BOUNDARY
# Sample 1 of every channel sits one LSB below a residual step of the sine
# lane for hundreds of cycles after a set frequency, so that a frequency one
# LSB off shows at the port. A realign with F = 2^15 loads the phase
# (t + 1 - epoch) 2^16 + delay, which the delay places exactly. Then a set
# time retargets a pending realign on every tile.

BOUNDARY_BITS = (1 << 26) - 1
BOUNDARY_FREQUENCY = 1 << 15


def boundary_case(variant=BASE):
    case = Case(case_name("boundary", variant), anchor=0x0000_0003_0000_0000, variant=variant)
    base = case.anchor

    def at(offset):
        return base + offset

    epoch = 0x0000_0002_FFFF_F123
    realigned = at(400)
    loaded = at(600)
    delay = (BOUNDARY_BITS - ((loaded + 1 - epoch) << 16)) & BOUNDARY_BITS
    case.epoch(epoch)
    for channel in range(CHANNELS):
        case.delay(channel, delay + (channel << 26))

    case.post(at(200), SET_AMPLITUDE, 0xF, 65535)
    case.post(realigned, REALIGN, 0xF, BOUNDARY_FREQUENCY)
    for channel in range(CHANNELS):
        case.post(loaded, SET_FREQUENCY, 1 << channel, (0x0155 + 0x00AB * channel) << 26)

    # set time with a realign pending on every tile
    pending = at(1300)
    case.post(pending, REALIGN, 0xF, 0x0000_0345_6789_0ABC, lead=150)
    set_cycle = case.cycle_of(pending - 60)
    new_time = pending - 40
    case.set_time(set_cycle, new_time)

    result = case.run(set_cycle + 2 + 300)
    case.expect_status([LATE | REALIGN_LATE] * CHANNELS)

    lane = SineLane()
    for channel in range(CHANNELS):
        fire = case.fired(channel, loaded)
        window = result.states[channel][fire.cycle + 1:set_cycle]
        case.expect(all((state.phase + state.frequency) & BOUNDARY_BITS == BOUNDARY_BITS for state in window),
                    "sample 1 must stay one LSB below a residual step")
        shifted = [lane.sample((state.phase + state.frequency + 1) & PHASE_MASK, state.amplitude) for state in window]
        exact = [lane.sample((state.phase + state.frequency) & PHASE_MASK, state.amplitude) for state in window]
        case.expect(sum(value != other for value, other in zip(shifted, exact)) >= 8,
                    "a phase one LSB higher must show at the port")
        case.fired(channel, new_time + channel + 1 + REALIGN_CYCLES)
    return case.finish()


# CARRY
# No other case stamps a message across a carry out of time bit 27, so time
# bits 22 to 27 change here only. The time base crosses 0x4_1000_0000 twice:
# first with a latency probe of slope, amplitude and frequency before the
# carry and a realign on every channel stamped from two cycles before it to
# one after, then, after a set time back, with ramps whose command or segment
# 3 is probed at the carry and probes of the other update types after it.
# The epoch's low 28 bits are zero, so the realign's elapsed time carries at
# the same instant. Last, the counters pass 2^64 - 1 with every channel
# running and nothing pending, and updates sent after the wrap fire on time.

CARRY = 0x0000_0004_1000_0000
CARRY_EPOCH = 0x0000_0003_E000_0000
CARRY_DELAYS = (0x0000_8000, 0x0001_4000, 0x0002_C000, 0x0003_0001)
CARRY_REALIGNS = (0x0123_4567_89AB, 0x0765_4321_0FED, 0x00FE_DCBA_9876, 0x0800_0000_0001)
CARRY_SPACING = 200
CARRY_WRAP_LEAD = 400
TIME_WRAP = 1 << 64


def carry_case(variant=BASE):
    case = Case(case_name("carry", variant), anchor=CARRY - 1200, variant=variant)
    case.epoch(CARRY_EPOCH)
    for channel, value in enumerate(CARRY_DELAYS):
        case.delay(channel, value)
    every = range(CHANNELS)

    def carried(offset):
        return CARRY + offset

    def staggered(around, opcode, argument, kind=None):
        """One update per channel, channel c stamped c - 2 cycles from the given time."""
        for channel in every:
            time = around + channel - 2
            case.post(time, opcode, 1 << channel, argument(channel) if callable(argument) else argument)
            if kind is not None:
                case.probe(time, [channel], kind)

    # ramps of the second pass: channels 0 and 1 start at the carry, 2 and 3
    # reach their first sloped segment there
    for player in range(CHANNELS):
        scale = 0x0040_0000 * (player + 1)
        if player < 2:
            case.ramp(player, 0, [(scale, -300, 16), (-scale, 250, 16), (scale // 2, -5, 10), (0, 0, 0)])
        else:
            case.ramp(player, 0, [(0, 0, 16), (0, 0, 16), (0, 0, 16), (scale, -300, 16), (-scale, 250, 16), (0, 0, 0)])

    # first pass: probes before the carry, realigns around it
    case.post(carried(-1000), SET_AMPLITUDE, 0xF, 65535)
    case.post(carried(-1000), SET_FREQUENCY, 0xF, 1 << 31)
    case.post(carried(-800), SET_FREQUENCY, 0xF, 0)
    staggered(carried(-600), SET_SLOPE, 0x7FFF_FFFF, PROBE_SLOPE)
    case.post(carried(-400), SET_SLOPE, 0xF, 0)
    case.post(carried(-400), SET_FREQUENCY, 0xF, 0)
    staggered(carried(-200), SET_AMPLITUDE, 40000, PROBE_AMPLITUDE)
    staggered(carried(0), REALIGN, lambda channel: CARRY_REALIGNS[channel], PROBE_REALIGN)
    case.post(carried(200), SET_FREQUENCY, 0xF, 0)
    staggered(carried(400), SET_FREQUENCY, 1 << 38, PROBE_FREQUENCY)
    case.post(carried(600), SET_FREQUENCY, 0xF, 0)

    # second pass: a frequency probe before the carry, ramps at it, slope and
    # amplitude probes after it
    case.set_time(case.cycle_of(carried(700)), carried(-700))
    staggered(carried(-400), SET_FREQUENCY, 1 << 37, PROBE_FREQUENCY)
    case.post(carried(-200), SET_FREQUENCY, 0xF, 0)
    for channel in every:
        if channel < 2:
            start = carried(channel - 1)
            case.probe(start, [channel], PROBE_COMMAND)
        else:
            start = carried(channel - 2 - 3 * 16)
            case.probe(start + 3 * 16, [channel], PROBE_SEGMENT)
        case.post(start, START_RAMP, 1 << channel, 0)
    case.post(carried(200), REALIGN, 0xF, 0)
    case.post(carried(400), SET_AMPLITUDE, 0xF, 65535)
    staggered(carried(600), SET_SLOPE, 0x7FFF_FFFF, PROBE_SLOPE)
    case.post(carried(800), SET_SLOPE, 0xF, 0)
    case.post(carried(800), SET_FREQUENCY, 0xF, 0)
    staggered(carried(1000), SET_AMPLITUDE, 20000, PROBE_AMPLITUDE)
    case.post(carried(1200), SET_AMPLITUDE, 0xF, 30000)
    for channel in every:
        case.post(carried(1200), SET_FREQUENCY, 1 << channel, 0x0100_0000_0000 * (channel + 1))

    # the wrap: every channel running and nothing pending, then updates timed
    # from zero, sent once the counters have wrapped
    set_cycle = case.cycle_of(carried(1400))
    case.set_time(set_cycle, TIME_WRAP - CARRY_WRAP_LEAD)
    wrap_cycle = case.cycle_of(TIME_WRAP)
    case.origin_cycle, case.origin_time = wrap_cycle, 0
    case.post(0x100, SET_FREQUENCY, 0xF, 0)
    staggered(0x300, SET_FREQUENCY, 1 << 36, PROBE_FREQUENCY)
    case.post(0x500, REALIGN, 0xF, 0x0000_0321_0000)

    result = case.run(case.cycle_of(0x700))
    case.expect_status([0, 0, 0, 0])

    # intent
    for channel in every:
        fire = case.fires(channel, time=carried(channel - 2))[0]
        case.expect(fire.update.realign is not None, f"channel {channel} realigns at the carry")
    stamps = {fire.time for channel in every for fire in result.fires[channel] if fire.ramp is not None}
    case.expect(any(stamp >> 22 & 0x3F == 0x3F for stamp in stamps) and any(stamp >> 22 & 0x3F == 0 for stamp in stamps),
                "ramp stamps on both sides of the carry through time bits 22 to 27")
    quiet = [fire for channel in every for fire in result.fires[channel] if set_cycle < fire.cycle < wrap_cycle + 0x100]
    case.expect(not quiet, "nothing fires around the wrap")
    case.expect(all(result.states[channel][wrap_cycle].frequency and result.states[channel][wrap_cycle].amplitude
                    for channel in every), "every channel runs through the wrap")
    for channel in every:
        case.expect(case.fires(channel, cycle=case.cycle_of(0x500)), f"channel {channel} realigns after the wrap")
    return case.finish()


# WRAP
# A set time to 2^64 - 2 makes every tile's one-ahead counter wrap as it
# loads, while the players' compare sees 2^64 - 2 and takes the queued
# segment as passed. Each player then sends its next segment at once, and the
# tile holds both. First, R1's last segment is queued behind the kept head,
# and both fire once the counter reaches them again. Then R4 does the same
# after a set time back, a start of R2 stamped between its two queued
# segments waits at the player, and a further wrap sends R2's segment 1 into
# the full queue, where it drops the tail; R2's command clears it again when
# it fires. Last, R3 runs across the wrap: its segment 2, stamped past 2^64
# and so near zero, drops the head stamped just below 2^64, and segment 3
# follows from the wrapped stamp. All four players run the same traffic, each
# with its own slopes and steps.

WRAP_SET = TIME_WRAP - 2
WRAP_ANCHOR = 0x200
WRAP_BACK = 0x100
WRAP_R1, WRAP_R2, WRAP_R3, WRAP_R4 = 0, 10, 20, 30
WRAP_LATE_START = TIME_WRAP - 800


def wrap_case(variant=BASE):
    case = Case(case_name("wrap", variant), anchor=WRAP_ANCHOR, variant=variant)
    every = range(CHANNELS)
    for player in every:
        scale = player + 1
        sign = (-1) ** player
        case.ramp(player, WRAP_R1, [(0x0004_0000 * scale, 8 * sign, 16), (-0x0002_0000 * scale, -2 * sign, 500),
                                    (0x0006_0000 * scale, 12 * sign, 100), (-0x0005_0000 * scale, -9 * sign, 0)])
        case.ramp(player, WRAP_R2, [(0x0003_0000 * scale, 5 * sign, 16), (0x0008_0000 * scale, -20 * sign, 0)])
        case.ramp(player, WRAP_R3, [(-0x0003_0000 * scale, -4 * sign, 200), (0x0007_0000 * scale, 30 * sign, 1000),
                                    (0x0002_0000 * scale, 10 * sign, 100), (-0x0001_0000 * scale, -3 * sign, 0)])
        case.ramp(player, WRAP_R4, [(-0x0005_0000 * scale, 6 * sign, 16), (0x0003_0000 * scale, 3 * sign, 300),
                                    (-0x0004_0000 * scale, -10 * sign, 100), (0x0006_0000 * scale, 7 * sign, 0)])

    def wrap(time):
        """Set time to 2^64 - 2 when the counter reads the given time, then count from the wrap."""
        case.set_time(case.cycle_of(time), WRAP_SET)
        case.origin_cycle, case.origin_time = case.cycle_of(TIME_WRAP), 0

    case.post(WRAP_ANCHOR + 250, SET_AMPLITUDE, 0xF, 30000)
    for channel in every:
        case.post(WRAP_ANCHOR + 250, SET_FREQUENCY, 1 << channel, 0x0040_0000_0000 + 0x0013_0000_0000 * channel)

    # R1's segment 2 is queued when the first wrap sends segment 3, and both fire
    start = WRAP_ANCHOR + 400
    head = start + 16 + 500
    tail = head + 100
    case.post(start, START_RAMP, 0xF, WRAP_R1)
    wrap(start + 40)

    # R4 queued the same way, then R2's segment 1 drops its tail
    case.set_time(case.cycle_of(tail + 50), WRAP_BACK)
    again = WRAP_BACK + 200
    kept = again + 16 + 300
    truncated = kept + 100
    case.post(again, START_RAMP, 0xF, WRAP_R4)
    wrap(again + 40)
    second = kept + 34
    case.exact(case.cycle_of(30), second, START_RAMP, 0xF, WRAP_R2)
    wrap(100)

    # R3 across the wrap, from below 2^64
    case.set_time(case.cycle_of(second + 100), TIME_WRAP - 1000)
    case.post(WRAP_LATE_START, START_RAMP, 0xF, WRAP_R3)
    dropped = WRAP_LATE_START + 200
    wrapped = (dropped + 1000) % TIME_WRAP
    wrap(TIME_WRAP - 700)

    case.run(case.cycle_of(wrapped + 300))
    case.expect_status([0, 0, 0, 0])

    # intent
    for channel in every:
        arrivals = [(entry.timestamp, before, after) for _, entry, before, after in case.top.tiles[channel].arrivals
                    if not entry.command]
        case.expect((tail, [head], [head, tail]) in arrivals, f"channel {channel}: R1's last segment is queued behind its head")
        case.expect((truncated, [kept], [kept, truncated]) in arrivals,
                    f"channel {channel}: R4's last segment is queued behind its head")
        case.expect((second + 16, [kept, truncated], [kept, second + 16]) in arrivals,
                    f"channel {channel}: R2's segment 1 drops the tail and is queued behind the head")
        case.expect((wrapped, [dropped], [wrapped]) in arrivals, f"channel {channel}: the wrapped stamp drops the head")
        for time in (start, start + 16, head, tail, again, again + 16, kept, second, WRAP_LATE_START, wrapped, wrapped + 100):
            case.fired(channel, time)
        for time in (truncated, second + 16, dropped):
            case.expect(not case.fires(channel, time=time), f"channel {channel}: nothing fires at {time:#x}")
        case.expect(case.fired(channel, second).ramp.command, f"channel {channel}: R2's command fires")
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


def workload_case(variant=BASE):
    rng = random.Random(0x51CE)
    case = Case(case_name("workload", variant), anchor=0x0000_0010_0000_0000, variant=variant)
    base = case.anchor
    case.epoch(0x0000_000F_FFFF_0000)
    for channel, value in enumerate((0x0002_0000, 0x0011_8000, 0x0020_4000, 0x0033_0001)):
        case.delay(channel, value)

    def at(offset):
        return base + offset

    # ramp loops: every duration from 1 to 16, so every segment lasts 16 cycles
    words_per_table = variant.ramp_words
    loop_start = 7 if variant is BASE else 263
    for player in range(CHANNELS):
        words = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-48, 49), rng.randrange(1, 17))
                 for _ in range(words_per_table)]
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
            case.exact(slot, case.time_of(slot + LEAD + rng.randrange(64)), START_RAMP, 1 << channel,
                       rng.randrange(words_per_table))
        else:
            opcode = rng.choice((SET_FREQUENCY, SET_SLOPE, SET_AMPLITUDE, REALIGN))
            argument = rng.getrandbits(16 if opcode == SET_AMPLITUDE else 32 if opcode == SET_SLOPE else 48)
            case.exact(slot, case.time_of(fire), opcode, 1 << channel, argument)

    case.run(SUSTAINED_END + LEAD + EVENT_SPACING + 40)
    case.expect_status([0, 0, 0, 0], unknown=unknown)
    last = max(fire.cycle for channel in every for fire in case.result.fires[channel] if fire.update is not None)
    case.expect(last + EVENT_LATENCY < len(case.result.dac), "every link event must reach the port")
    return case.finish()


# PEAK ACTIVITY
# Everything at once for the power run: every player streams segments of at
# most 16 cycles, so each lasts exactly 16, and restarts its ramp every 400
# cycles; a link message fills every slot, each channel's event takes about
# nine of them and begins with a realign; and the APB side loads SRAM 1 word
# after word, above the words that player 1 plays, until after the sustained
# phase has ended. Phase 1 reads every loaded word back. The power window runs
# from the second round of events to the end of the sustained phase.

PEAK_WORDS = 64
PEAK_LOADED = 1
PEAK_LOAD_BASE = 64
PEAK_RESTART = 400
PEAK_LOOP = 16
PEAK_START = 300
PEAK_END = 4_500
PEAK_LOAD_CYCLES = 24           # at most this many cycles for an SRAM word written over APB


def peak_case(variant=BASE):
    rng = random.Random(0x9EA4)
    case = Case(case_name("peak", variant), anchor=0x0000_0006_2000_0000, variant=variant)
    played = 0 if variant is BASE else 256
    case.epoch(0x0000_0006_1FF0_0000)
    for channel, value in enumerate((0x0001_2000, 0x0004_8000, 0x0000_C001, 0x0010_0000)):
        case.delay(channel, value)
    for player in range(CHANNELS):
        words = [(rng.randrange(-1 << 24, 1 << 24), rng.randrange(-48, 49), rng.randrange(1, 17)) for _ in range(PEAK_WORDS - 1)]
        case.ramp(player, played, words + [(0, 0, 0)])

    every = range(CHANNELS)
    case.post(case.time_of(PEAK_START - 100), SET_AMPLITUDE, 0xF, 40000)
    for channel in every:
        case.post(case.time_of(PEAK_START - 100), REALIGN, 1 << channel, rng.getrandbits(48))
    case.post(case.time_of(PEAK_START), START_RAMP, 0xF, played)

    # sustained phase, as in the workload, with a realign first in every event
    start = PEAK_START - 60
    events = {channel: [start + 150 + EVENT_STAGGER * channel + EVENT_SPACING * index for index in range(40)]
              for channel in every}
    restarts = {channel: start + 100 * (channel + 1) for channel in every}
    opened = set()
    pointer = 0
    for slot in range(start, PEAK_END, LINK_SPACING):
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
            restarts[channel] = slot + PEAK_RESTART
            case.exact(slot, case.time_of(slot + LEAD + rng.randrange(64)), START_RAMP, 1 << channel,
                       played + rng.randrange(PEAK_LOOP))
        elif (channel, fire) not in opened:
            opened.add((channel, fire))
            case.exact(slot, case.time_of(fire), REALIGN, 1 << channel, rng.getrandbits(48))
        else:
            opcode = rng.choice((SET_FREQUENCY, SET_SLOPE, SET_AMPLITUDE, REALIGN))
            argument = rng.getrandbits(16 if opcode == SET_AMPLITUDE else 32 if opcode == SET_SLOPE else 48)
            case.exact(slot, case.time_of(fire), opcode, 1 << channel, argument)

    # SRAM 1 loaded over APB while the messages run
    loads = (PEAK_END + PEAK_LOAD_CYCLES - 1) // PEAK_LOAD_CYCLES
    case.expect(PEAK_LOAD_BASE + loads <= variant.ramp_words
                and not set(range(PEAK_LOAD_BASE, PEAK_LOAD_BASE + loads)) & set(range(played, played + PEAK_WORDS)),
                "the loaded words lie apart from the played ones")
    loaded = []
    for index in range(loads):
        word = PEAK_LOAD_BASE + index
        value = rng.getrandbits(64)
        case.write(case.sram_address(PEAK_LOADED, word), value & WORD_MASK, phase=TRAFFIC_PHASE)
        case.write(case.sram_address(PEAK_LOADED, word, True), value >> 32, phase=TRAFFIC_PHASE)
        loaded.append(word)

    case.window = (start + LEAD + EVENT_SPACING, PEAK_END)
    result = case.run(PEAK_END + LEAD + EVENT_SPACING + 40)
    case.expect_status([0, 0, 0, 0])

    # intent
    for channel in every:
        realigns = [fire for fire in result.fires[channel] if fire.update is not None and fire.update.realign is not None]
        case.expect(len(realigns) >= 15, f"channel {channel} realigns in every event")
        first, last = case.window
        streamed = sorted(fire.cycle for fire in result.fires[channel] if fire.ramp is not None and first <= fire.cycle <= last)
        case.expect(streamed and all(later - earlier <= 16 for earlier, later in zip(streamed, streamed[1:]))
                    and streamed[0] - first < 16 and last - streamed[-1] <= 16,
                    f"player {channel} streams a segment or command at least every 16 cycles through the window")
    slots = sorted(cycle for cycle in case.link if start <= cycle < PEAK_END)
    case.expect(all(later - earlier == LINK_SPACING for earlier, later in zip(slots, slots[1:])), "a link message in every slot")

    for word in loaded:
        case.read(case.sram_address(PEAK_LOADED, word))
        case.read(case.sram_address(PEAK_LOADED, word, True))
    return case.finish()


# LONG RAMP TABLES
# The derivative's 512-word tables. Player 0 plays every word of the upper
# half, 256 to 511, and wraps to word 0. Player 1 starts at word 5 and at
# word 261 of a table whose halves differ, with the argument's bits above the
# address set on some starts. Player 2 runs across the halves' boundary and
# across the wrap, and player 3 starts on the last word of each half. Then
# players 1 to 3 start at once in the upper half and in the lower one, while
# player 0 plays the last two words of its table. Slopes
# and steps alternate in sign, so frequency and amplitude stay in range and
# every segment shows at the port.

TABLE_UPPER = 256
TABLE_TRIAL_SPACING = 600
TABLE_JUNK = ((1 << 56) - 1) & ~0x1FF   # argument bits above the start address


def tables_case():
    rng = random.Random(0x512A)
    variant = DERIVATIVE
    case = Case("d512_tables", anchor=0x0000_0000_9000_0000, variant=variant)
    words = variant.ramp_words

    def alternating(index, duration=16):
        sign = (-1) ** index
        return (sign * rng.randrange(1 << 18, 1 << 23), -sign * rng.randrange(1, 9), duration)

    # player 0: the upper half, then the wrap to word 0
    upper = [alternating(index) for index in range(words - TABLE_UPPER)]
    case.ramp(0, TABLE_UPPER, upper + [(0x0040_0000, 0, 0)])

    # player 1: one table offset in each half
    lower_ramp = [alternating(index, 24) for index in range(3)] + [(0x0030_0000, 0, 0)]
    upper_ramp = [alternating(index, 20) for index in range(3)] + [(-0x0030_0000, 0, 0)]
    case.ramp(1, 5, lower_ramp)
    case.ramp(1, 5 + TABLE_UPPER, upper_ramp)

    # player 2: across the halves' boundary and across the wrap
    boundary = [alternating(index) for index in range(12)] + [(0x0010_0000, 0, 0)]
    wrapping = [alternating(index) for index in range(9)] + [(-0x0010_0000, 0, 0)]
    case.ramp(2, 250, boundary)
    case.ramp(2, words - 6, wrapping)

    # player 3: the last word of each half
    last_lower = [alternating(0, 18), (0x0020_0000, 0, 0)]
    last_upper = [alternating(1, 18), (-0x0020_0000, 0, 0)]
    case.ramp(3, TABLE_UPPER - 1, last_lower)
    case.ramp(3, words - 1, last_upper)
    case.expect(case.registers.memories[3][0] == segment_word(*last_upper[1]), "player 3's upper ramp wraps to word 0")

    # players 1 to 3 at once, from a word of each half, while player 0 plays its last two upper words
    together = {0: upper[-2:] + [(0x0040_0000, 0, 0)]}
    for player in range(1, CHANNELS):
        pair = [alternating(player, 17), ((-1) ** player * 0x0008_0000 * (player + 1), player + 1, 0)]
        decoy = [alternating(player + 1, 30), (0, 0, 0)]
        case.ramp(player, 0x180, pair)
        case.ramp(player, 0x080, decoy)
        together[player] = pair

    start = case.time_of(300)
    case.post(case.time_of(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(case.time_of(150), SET_FREQUENCY, 0xF, 0x0100_0000_0000)

    case.post(start, START_RAMP, 0x1, TABLE_UPPER)
    trials = [(1, 5, lower_ramp), (1, TABLE_JUNK | (5 + TABLE_UPPER), upper_ramp), (1, TABLE_JUNK | 5, lower_ramp),
              (1, 5 + TABLE_UPPER, upper_ramp),
              (2, 250, boundary), (2, words - 6, wrapping),
              (3, TABLE_UPPER - 1, last_lower), (3, words - 1, last_upper), (3, TABLE_JUNK | (words - 1), last_upper)]
    times = []
    for index, (player, argument, ramp) in enumerate(trials):
        time = start + 100 + TABLE_TRIAL_SPACING * (index // 3) + 200 * (index % 3)
        case.post(time, START_RAMP, 1 << player, argument)
        times.append(time)
    together_time = start + 16 * (words - TABLE_UPPER) + 400
    case.post(together_time, START_RAMP, 0x1, words - 2)
    case.post(together_time, START_RAMP, 0xE, 0x180)
    case.post(together_time + 200, START_RAMP, 0xE, 0x080)

    result = case.run(case.cycle_of(together_time + 400))
    case.expect_status([0, 0, 0, 0])

    # intent
    def slopes(channel, first, last):
        return [fire.ramp.slope for fire in result.fires[channel] if fire.ramp is not None and first <= fire.time < last]

    def meant(ramp):
        return [slope & WORD_MASK for slope, _, _ in ramp]
    played = slopes(0, start, start + 16 * (words - TABLE_UPPER) + 16)
    case.expect(played == meant(upper + [(0x0040_0000, 0, 0)]), "player 0 plays words 256 to 511 and then word 0")
    bounds = times[1:] + [together_time]
    for (player, argument, ramp), time, bound in zip(trials, times, bounds):
        upto = min((later for later, (other, _, _) in zip(times, trials) if other == player and later > time), default=together_time)
        case.expect(slopes(player, time, upto) == meant(ramp), f"player {player} plays its ramp from argument {argument:#x}")
    for player, pair in together.items():
        case.expect(slopes(player, together_time, together_time + 200) == meant(pair), f"player {player} starts with the others")
    return case.finish()


# READ PIPELINE OF THE DERIVATIVE
# Commands that meet the derivative's longer read pipeline, on every player at
# once. First, on idle players, a start X is dropped 7 to 14 cycles after it
# arrives by a start Y stamped five cycles earlier, which takes X's place, so
# that the drop meets each stage of X's reads of segments 0 and 1. Y must play
# its own segments. Then a late start R catches up over passed segments
# without slope or step, reading its words back to back, and a late start S
# arrives 7 to 29 cycles later, stamped between R's segments. S takes over as
# soon as R's last segment before it has left, while R's next read runs. S's
# segment 0 fires at once and has neither slope nor step, and its segment 1,
# due 700 cycles after its stamp, must carry S's slope and not R's word.
# Every ramp ends without slope or step, so that the late words, whose
# cycles rest on the transit, meet a channel with neither.

PIPE_ZERO = 0x000
PIPE_X = 0x100
PIPE_Y = 0x140
PIPE_S = 0x180
PIPE_TRIAL = 380
PIPE_GAPS = range(7, 15)
PIPE_LATE = 600
PIPE_CUTS = [(arrival, 16 * 10 + offset) for arrival, offset in
             zip(range(7, 30, 2), (0, 5, 11, 2, 7, 13, 1, 9, 15, 4, 10, 3))]


def pipeline_case():
    variant = DERIVATIVE
    case = Case("d512_pipeline", anchor=0x0000_0000_B000_0000, variant=variant)
    x_ramp = [(0x0060_0000, 4, 40), (-0x0090_0000, -4, 40), (0, 0, 0)]
    y_ramp = [(-0x0050_0000, 3, 24), (0x00A0_0000, -3, 24), (0, 0, 0)]
    s_ramp = [(0, 0, 700), (0x0070_0000, 5, 32), (0, 0, 0)]
    for player in range(CHANNELS):
        case.ramp(player, PIPE_ZERO, [(0, 0, 16)] * 60 + [(0, 0, 0)])
        case.ramp(player, PIPE_X, x_ramp)
        case.ramp(player, PIPE_Y, y_ramp)
        case.ramp(player, PIPE_S, s_ramp)
    case.post(case.time_of(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(case.time_of(150), SET_FREQUENCY, 0xF, 0x0100_0000_0000)

    # drops at each stage of the dropped start's reads, twice, so that both slots take part
    drops = []
    cycle = 300
    for round_index in range(2):
        for gap in PIPE_GAPS:
            stamp = case.time_of(cycle) + 300
            case.exact(cycle, stamp, START_RAMP, 0xF, PIPE_X)
            case.exact(cycle + gap, stamp - 5, START_RAMP, 0xF, PIPE_Y)
            drops.append((stamp, stamp - 5))
            cycle += PIPE_TRIAL

    # takeovers while the running ramp's next read runs
    cuts = []
    for arrival, offset in PIPE_CUTS:
        late_stamp = case.time_of(cycle) - PIPE_LATE
        case.exact(cycle, late_stamp, START_RAMP, 0xF, PIPE_ZERO, late=True)
        case.exact(cycle + arrival, late_stamp + offset, START_RAMP, 0xF, PIPE_S, late=True)
        cuts.append(late_stamp + offset)
        cycle += PIPE_TRIAL + 20

    case.run(cycle + 200)
    case.expect_status([LATE] * CHANNELS)

    # intent
    for channel in range(CHANNELS):
        for dropped, kept in drops:
            case.expect(not case.fires(channel, time=dropped), f"channel {channel}: the dropped start at {dropped:#x} never fires")
            for index, (slope, step, _) in enumerate(y_ramp):
                fire = case.fired(channel, kept + 24 * index)
                case.expect(fire.ramp.slope == slope & WORD_MASK and fire.ramp.step == step,
                            f"channel {channel}: Y's segment {index} at {kept + 24 * index:#x}")
        for stamp in cuts:
            fire = case.fired(channel, stamp + 700)
            case.expect(fire.cycle == case.cycle_of(stamp + 700) and fire.ramp.slope == s_ramp[1][0] & WORD_MASK,
                        f"channel {channel}: S's segment 1 fires on time at {stamp + 700:#x}")
    return case.finish()


# SLOTS OF THE DERIVATIVE'S PLAYERS
# On every player a start K takes the first waiting place, and a start S
# stamped 150 cycles after K arrives 5 to 2 cycles before K takes over, so
# that it takes the other place and its reads wait behind K's takeover, the
# send of K's segment 1 and the read of K's segment 2. A start Q stamped after S arrives seven cycles after S,
# once K has taken over, into the place that K left, while S may still wait
# for its reads. S must send its own command segment and play its own ramp,
# then Q cuts it. Every command arrives well ahead of its time.

SLOT_OFFSETS = [offset for _ in range(2) for offset in range(-5, -1)]
SLOT_TRIAL = 420
SLOT_K, SLOT_S, SLOT_Q = 0x040, 0x1C0, 0x0C0


def slots_case():
    variant = DERIVATIVE
    case = Case("d512_slots", anchor=0x0000_0000_C000_0000, variant=variant)
    k_ramp = [(0x0030_0000, 2, 50), (-0x0030_0000, -2, 50), (0, 0, 0)]
    s_ramp = [(0x0050_0000, 4, 40), (-0x00A0_0000, -4, 40), (0, 0, 0)]
    q_ramp = [(-0x0030_0000, 2, 30), (0, 0, 0)]
    for player in range(CHANNELS):
        case.ramp(player, SLOT_K, k_ramp)
        case.ramp(player, SLOT_S, s_ramp)
        case.ramp(player, SLOT_Q, q_ramp)
    case.post(case.time_of(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(case.time_of(150), SET_FREQUENCY, 0xF, 0x0100_0000_0000)

    trials = []
    cycle = 300
    for offset in SLOT_OFFSETS:
        start = case.time_of(cycle) + 60
        arrival = case.cycle_of(start) + offset
        case.exact(cycle, start, START_RAMP, 0xF, SLOT_K, late=True)
        case.exact(arrival, start + 150, START_RAMP, 0xF, SLOT_S)
        case.exact(arrival + LINK_SPACING, start + 300, START_RAMP, 0xF, SLOT_Q)
        trials.append(start)
        cycle += SLOT_TRIAL

    case.run(cycle + 200)
    case.expect_status([0] * CHANNELS)

    # intent
    for channel in range(CHANNELS):
        for start in trials:
            for time, (slope, step, _) in zip((0, 50, 100, 150, 190, 230, 300, 330), k_ramp + s_ramp + q_ramp):
                fire = case.fired(channel, start + time)
                case.expect(fire.cycle == case.cycle_of(start + time) and fire.ramp.slope == slope & WORD_MASK
                            and fire.ramp.step == step, f"channel {channel}: segment at {start + time:#x}")
    return case.finish()


# DAC ENABLE
# The interface cases DAC enable write and channel activity in one cycle, and
# back-to-back writes of DAC_ENABLE. A write performed at edge W acts on the
# port from cycle W + 1. Channels 0 and 2 are disabled in the cycle in which an
# update and a realign fire on them, and enabled again where an update's first
# pair is the first one shown. Channel 3 shows an update's first pair for one
# cycle before it is disabled, and later hides another one; channel 1 hides an
# update's first pair, is enabled in the cycle of a ramp segment, disabled for
# one transfer in mid-segment and disabled again in the cycle of its last
# segment. Writes come back to back, with several bits changed at once, with
# the value in force and with ones in bits 31:4.

DAC_RAMP = 16
DAC_RAMP_SEGMENT = 48
DAC_RAMP_LENGTH = 8


def dac_enable_case():
    case = Case("dac_enable", anchor=0x0000_0002_4000_0000)
    case.epoch(0x0000_0002_3FFF_F000)
    for channel, value in enumerate((0x0000_0000, 0x0001_4000, 0x0003_8000, 0x0000_C000)):
        case.delay(channel, value)
    case.read(ADDRESS_DAC_ENABLE, phase=0)
    case.ramp(1, DAC_RAMP, [((-1) ** index * 0x0040_0000 * (index + 1), (-1) ** (index // 2) * 12, DAC_RAMP_SEGMENT)
                            for index in range(DAC_RAMP_LENGTH)] + [(0, 0, 0)])

    def time(cycle):
        return case.time_of(cycle)

    def word(dac, cycle, channel):
        return dac[cycle] >> (32 * channel) & WORD_MASK

    # every channel running
    case.post(time(200), SET_AMPLITUDE, 0xF, 30000)
    for channel, frequency in enumerate((0x0100_0000_0000, 0x0080_0000_0000, 0x0200_0000_0000, 0x0040_0000_0000)):
        case.post(time(200), SET_FREQUENCY, 1 << channel, frequency)

    # channels 0 and 2 disabled in the cycle of an update and a realign, then the value in force again
    case.post(time(400), SET_FREQUENCY, 0x1, 0x0180_0000_0000)
    case.post(time(400), REALIGN, 0x4, 0x0123_4567_89AB)
    case.enable(400, 0xA5A5_A5AA)
    case.enable(416, 0xFFFF_FFFA)

    # channel 3 shows an update's first pair for one cycle, channel 1 hides one
    case.post(time(422), SET_AMPLITUDE, 0x8, 45000)
    case.enable(432, 0x0000_0002)
    case.post(time(439), SET_AMPLITUDE, 0x2, 20000)
    case.enable(448, 0x0000_0000, read=True)

    # channel 1 enabled in the cycle of its third ramp segment
    ramp = 504
    case.post(time(ramp), START_RAMP, 0x2, DAC_RAMP)
    case.enable(ramp + 2 * DAC_RAMP_SEGMENT, 0x0000_0002, read=True)

    # channels 0 and 2 enabled again, with an update's first pair and an update that fires at the write
    case.post(time(695), SET_AMPLITUDE, 0x1, 40000)
    case.post(time(704), SET_FREQUENCY, 0x4, 0x0250_0000_0000)
    case.enable(704, 0x0000_0007, read=True)

    # channel 1 disabled for one transfer in mid-segment, channel 3 enabled after an update's first pair
    case.enable(800, 0x0000_0005)
    case.post(time(806), SET_AMPLITUDE, 0x8, 25000)
    case.enable(816, 0x0000_000F, read=True)

    # channel 1 disabled in the cycle of its last segment, channel 2 while a realign fires
    last = ramp + DAC_RAMP_LENGTH * DAC_RAMP_SEGMENT
    case.enable(last, 0x0000_000D, read=True)
    case.enable(936, 0x5A5A_5A59, read=True)
    case.post(time(960), REALIGN, 0x4, 0x0123_4567_89AB)
    case.enable(1000, 0x0000_000F, read=True)
    case.enable(1064, 0x0000_0006, read=True)

    result = case.run(1200)
    case.expect_status([0, 0, 0, 0])

    # intent
    for channel, cycle in ((0, 400), (2, 400), (3, 422), (1, 439), (0, 695), (2, 704), (3, 806), (2, 960)):
        case.expect(case.fired(channel, time(cycle)).cycle == cycle, f"channel {channel} fires in cycle {cycle}")
    case.expect(case.fired(2, time(400)).update.realign is not None, "a realign fires at the first write")
    for index in range(DAC_RAMP_LENGTH + 1):
        case.expect(case.fired(1, time(ramp + index * DAC_RAMP_SEGMENT)).ramp is not None, "the ramp runs to its end")
    case.expect(not case.fires(1, cycle=800), "no segment fires at the write in mid-segment")

    value = 0xF
    for edge, data in sorted(case.enables.items()):
        for channel in range(CHANNELS):
            if (value ^ data) >> channel & 1:
                case.expect(word(result.ungated, edge, channel) and word(result.ungated, edge + 1, channel),
                            f"channel {channel} must be running where the write at edge {edge} changes it")
                case.expect(word(result.dac, edge, channel) != word(result.dac, edge + 1, channel),
                            f"the write at edge {edge} must show on channel {channel} in the next cycle")
        value = data & 15

    def first_pair(channel, cycle):
        case.expect(word(result.ungated, cycle, channel) != word(result.ungated, cycle - 1, channel),
                    f"an update's first pair on channel {channel} in cycle {cycle}")
        return word(result.dac, cycle, channel)

    case.expect(first_pair(3, 432) and not word(result.dac, 433, 3), "channel 3 shows a first pair for one cycle")
    case.expect(not first_pair(1, 449) and word(result.dac, 448, 1), "channel 1 hides a first pair")
    case.expect(first_pair(0, 705) and not word(result.dac, 704, 0), "channel 0 comes back with a first pair")
    case.expect(not first_pair(3, 816) and word(result.dac, 817, 3), "channel 3 hides a first pair and shows the next")

    # read-back through the crossing, bits 31:4 ignored and read zero, byte address bits ignored
    case.read(ADDRESS_DAC_ENABLE)
    case.write(ADDRESS_DAC_ENABLE, 0xFFFF_FFF0, phase=1)
    case.read(ADDRESS_DAC_ENABLE)
    case.write(ADDRESS_DAC_ENABLE + 3, 0x8000_000B, phase=1)
    case.read(ADDRESS_DAC_ENABLE + 1)
    case.write(ADDRESS_DAC_ENABLE, 0x0000_000F, phase=1)
    case.read(ADDRESS_DAC_ENABLE)
    return case.finish()


# DAC FORMAT
# The interface's DAC port and DAC_FORMAT writes. Channels 0 and 3 reach full
# scale, +32767 and -32767, which the lane gives at a quarter and three
# quarters of a turn; -32768 is out of its reach at 256 coarse entries. A walk
# in Gray code over DAC_FORMAT and the four DAC_ENABLE bits holds each of the
# 32 pairs of values for one write spacing, with one bit changed by each write,
# so every format change meets a different set of disabled channels. Then come
# writes of the value in force, writes with ones in the ignored bits, a format
# change in the cycle in which a realign fires, and one where an update's first
# pair reaches the port. Last, a ramp on every channel has segments stamped
# on both sides of a carry through time bits 10 to 20, which the anchor puts
# in this case.

FORMAT_WALK = 240
FORMAT_LATER = FORMAT_WALK + 32 * WRITE_SPACING
FULL_SCALE = 32767
FORMAT_RAMP = 940
FORMAT_RAMP_ADDRESS = 64
FORMAT_RAMP_SEGMENT = 40
FORMAT_RAMP_LENGTH = 6


def dac_format_case():
    case = Case("dac_format", anchor=0x0000_0002_9A5F_FC00)
    case.read(ADDRESS_DAC_FORMAT, phase=0)
    case.read(ADDRESS_DAC_ENABLE, phase=0)
    for player in range(CHANNELS):
        case.ramp(player, FORMAT_RAMP_ADDRESS,
                  [((-1) ** index * 0x0020_0000 * (index + 1 + player), (-1) ** (index // 2) * (8 + player),
                    FORMAT_RAMP_SEGMENT) for index in range(FORMAT_RAMP_LENGTH)] + [(0, 0, 0)])

    def time(cycle):
        return case.time_of(cycle)

    def word(dac, cycle, channel):
        return dac[cycle] >> (32 * channel) & WORD_MASK

    # every channel running, 0 and 3 to full scale
    case.post(time(200), SET_AMPLITUDE, 0x9, 65535)
    case.post(time(200), SET_AMPLITUDE, 0x6, 40000)
    for channel, frequency in enumerate((0x4000_0000_0000, 0x0123_4567_89AB, 0x0345_6789_ABCD, 0x0040_0000_0000)):
        case.post(time(200), SET_FREQUENCY, 1 << channel, frequency)

    # Gray code walk: bit 0 is the format, bits 4:1 the disabled channels
    states = []
    for index in range(32):
        code = index ^ index >> 1
        states.append((0xF ^ code >> 1, code & 1))
    for index in range(1, 32):
        edge = FORMAT_WALK + (index - 1) * WRITE_SPACING
        (enable, offset_binary), (earlier_enable, earlier_format) = states[index], states[index - 1]
        if offset_binary != earlier_format:
            case.format(edge, offset_binary | (0xFFFF_FFFE if index % 4 == 1 else 0))
        else:
            case.enable(edge, enable | (0xFFFF_FFF0 if index % 3 == 0 else 0))

    # values in force, ignored bits and read-backs
    later = FORMAT_LATER
    case.format(later, 0xFFFF_FFFE, read=True)
    case.enable(later + 48, 0x0000_0007)
    case.format(later + 64, 0x0000_0000, read=True)
    case.format(later + 112, 0x8000_0001, read=True)
    case.enable(later + 160, 0x0000_0000, read=True)
    case.format(later + 208, 0x7FFF_FFFE, read=True)
    case.enable(later + 256, 0x0000_000F, read=True)

    # a realign fires at a format write, an update's first pair meets another
    case.post(time(later + 320), REALIGN, 0x2, 0x0080_0000_0000)
    case.format(later + 320, 0x0000_0001)
    case.post(time(later + 327), SET_FREQUENCY, 0x4, 0x0100_0000_0000)
    case.format(later + 336, 0x0000_0000)
    case.format(later + 352, 0xFFFF_FFFF, read=True)

    # ramps across the carry
    case.post(time(FORMAT_RAMP), START_RAMP, 0xF, FORMAT_RAMP_ADDRESS)

    result = case.run(later + 480)
    case.expect_status([0, 0, 0, 0])

    # intent
    for channel in range(CHANNELS):
        case.expect(case.fired(channel, time(200)).cycle == 200, f"channel {channel} starts in cycle 200")
    case.expect(case.fired(1, time(later + 320)).update.realign is not None, "a realign fires at a format write")
    case.expect(case.fired(2, time(later + 327)).cycle == later + 327, "an update's first pair at a format write")
    segments = [time(FORMAT_RAMP + index * FORMAT_RAMP_SEGMENT) for index in range(FORMAT_RAMP_LENGTH + 1)]
    for channel in range(CHANNELS):
        for stamp in segments:
            case.expect(case.fired(channel, stamp).ramp is not None, f"channel {channel} plays its ramp")
    before = [stamp for stamp in segments[1:] if stamp >> 10 & 0x7FF == 0x7FF]
    after = [stamp for stamp in segments[1:] if stamp >> 10 & 0x7FF == 0]
    case.expect(before and after, "segments on both sides of the carry through time bits 10 to 20")

    # each write that changes a bit shows on every channel it changes from the next edge on, and no write shows
    # earlier; dropping it changes nothing where it leaves its register as it was
    writes = sorted([(edge, "enable") for edge in case.enables] + [(edge, "format") for edge in case.formats])
    for edge, kind in writes:
        enables = {key: value for key, value in case.enables.items() if (key, kind) != (edge, "enable")}
        formats = {key: value for key, value in case.formats.items() if (key, kind) != (edge, "format")}
        without = Top(case.registers.memories).run(case.link, case.cycles, enables, formats).dac
        changed = [channel for channel in range(CHANNELS)
                   if any(word(result.dac, cycle, channel) != word(without, cycle, channel) for cycle in range(case.cycles))]
        case.expect(all(result.dac[cycle] == without[cycle] for cycle in range(edge + 1)),
                    f"the {kind} write at edge {edge} shows before edge {edge + 1}")
        for channel in changed:
            case.expect(word(result.dac, edge + 1, channel) != word(without, edge + 1, channel),
                        f"the {kind} write at edge {edge} shows late on channel {channel}")
        if kind == "format" and changed:
            case.expect(changed == list(range(CHANNELS)), f"the format write at edge {edge} misses a channel")

    # every pair of values in force, and full scale in both formats
    held = {}
    enable, offset_binary = 0xF, 0
    for cycle in range(210, case.cycles):
        enable = case.enables.get(cycle - 1, enable) & 15
        offset_binary = case.formats.get(cycle - 1, offset_binary) & 1
        held.setdefault((enable, offset_binary), []).append(cycle)
    case.expect(len(held) == 32, f"{len(held)} of the 32 pairs of DAC_ENABLE and DAC_FORMAT are held")
    for enable, offset_binary in held:
        shown = {word(result.dac, cycle, channel) for cycle in held[enable, offset_binary] for channel in range(CHANNELS)
                 if not enable >> channel & 1}
        case.expect(not shown or shown == {0x8000_8000 if offset_binary else 0},
                    f"disabled channels show {shown} with DAC_ENABLE {enable:x} and DAC_FORMAT {offset_binary}")
    for offset_binary in (0, 1):
        samples = {word(result.dac, cycle, channel) >> shift & 0xFFFF for (enable, bit), cycles in held.items()
                   if bit == offset_binary for cycle in cycles for channel in (0, 3) if enable >> channel & 1
                   for shift in (0, 16)}
        flip = 0x8000 if offset_binary else 0
        case.expect({FULL_SCALE ^ flip, -FULL_SCALE & 0xFFFF ^ flip} <= samples, f"full scale with DAC_FORMAT {offset_binary}")

    # read-back through the crossing, bits 31:1 ignored and read zero, byte address bits ignored, and the
    # addresses after DAC_FORMAT unmapped
    case.read(ADDRESS_DAC_FORMAT)
    case.write(ADDRESS_DAC_FORMAT, 0xFFFF_FFFE, phase=1)
    case.read(ADDRESS_DAC_FORMAT)
    case.write(ADDRESS_DAC_FORMAT + 3, 0x8000_0001, phase=1)
    case.read(ADDRESS_DAC_FORMAT + 1)
    case.write(ADDRESS_DAC_FORMAT + 4, 0x0000_0000, phase=1)
    case.read(ADDRESS_DAC_FORMAT + 4)
    case.write(0x01FC, 0x0000_0000, phase=1)
    case.read(ADDRESS_DAC_FORMAT + 2)
    case.read(ADDRESS_DAC_ENABLE)
    case.write(ADDRESS_DAC_FORMAT, 0x0000_0000, phase=1)
    case.read(ADDRESS_DAC_FORMAT)
    return case.finish()


# RESET SWEEP
# A realign on every channel, with its own amplitude and frequency, gives the
# samples of each cycle after it from the time alone, whatever state the
# channels had before. The reset sweep plays the case again after every reset
# and compares the port from the first pair that the realign sets.

SWEEP_EVENT = 200
SWEEP_COMPARED = 200


def sweep_case():
    case = Case("sweep", anchor=0x0000_0003_0000_0000, declare=False)
    event = case.time_of(SWEEP_EVENT)
    amplitudes = (30000, 52000, 41000, 64000)
    frequencies = (0x0123_4567_89AB, 0x0345_6789_ABCD, 0x0056_789A_BCDE, 0x0789_ABCD_EF01)
    for channel in range(CHANNELS):
        lead = LEAD + 2 * LINK_SPACING * channel
        case.post(event, SET_AMPLITUDE, 1 << channel, amplitudes[channel], lead=lead + LINK_SPACING)
        case.post(event, REALIGN, 1 << channel, frequencies[channel], lead=lead)
    case.first = SWEEP_EVENT + EVENT_LATENCY
    result = case.run(case.first + SWEEP_COMPARED)
    case.expect_status([0, 0, 0, 0])

    # intent
    for channel in range(CHANNELS):
        fire = case.fired(channel, event)
        case.expect(fire.cycle == SWEEP_EVENT and fire.update.realign is not None, f"channel {channel} realigns")
    compared = result.dac[case.first:]
    for channel in range(CHANNELS):
        case.expect(all(word >> (32 * channel) & WORD_MASK for word in compared),
                    f"channel {channel} shows a pair in every compared cycle")
    top = Top(case.registers.memories, case.registers.epoch, case.registers.delays)
    for tile in top.tiles:
        tile.state = ChannelState(phase=0x7654_3210_FEDC, frequency=0x0011_2233_4455, amplitude=12345)
    case.expect(top.run(case.link, case.cycles).dac[case.first:] == compared,
                "the compared cycles depend on the channels' state before the realign")
    return case


# SELF-TEST
# Before the anchor: tables loaded and declared, then a self-test run. While
# it runs, a second start is refused, a write of 0 to TABLE_STATE is ignored,
# and window accesses are refused, a read returning zero. Reads of
# BIST_STATUS then wait for the run's end, comparing every bit but BUSY and
# DONE, until the access count alone shows the run over at the
# specification's run time. Only the accesses just after the start rest on an
# upper bound of the access time, so a bench that pauses in the wait still
# passes. The run ends with DONE and no fail, the tables held
# and undefined. The case reloads every word that its ramps play with other
# values, and its write of 0 to TABLE_STATE is ignored while WINDOW_REFUSED is
# still set. It then clears WINDOW_REFUSED, declares the tables and plays two
# ramps on every player, one across the end of the table.

BIST_RAMP_A = 0x10
BIST_WAIT_LIMIT = 8000              # APB accesses the wait may take at most


def bist_ramps(variant, player, scale):
    sign = (-1) ** player
    first = [(sign * 0x0030_0000 * scale, 3 * sign * scale, 40), (-sign * 0x0050_0000 * scale, -5 * sign, 24),
             (sign * 0x0020_0000, 2, 0)]
    second = [(-sign * 0x0040_0000 * scale, -4 * sign, 32), (sign * 0x0060_0000, 6 * sign * scale, 20),
              (-sign * 0x0010_0000 * scale, -3, 16), (0, 0, 0)]
    return [(BIST_RAMP_A, first), (variant.ramp_words - 2, second)]


def load(case, player, address, segments):
    """Writes the words of a ramp again, where case.ramp refuses a second load."""
    for offset, (slope, step, duration) in enumerate(segments):
        word = segment_word(slope, step, duration)
        word_address = (address + offset) % case.variant.ramp_words
        case.write(case.sram_address(player, word_address), word & WORD_MASK)
        case.write(case.sram_address(player, word_address, True), word >> 32)


def bist_case(variant=BASE):
    case = Case(case_name("bist", variant), anchor=0x0000_0000_D000_0000, variant=variant)
    registers = case.registers

    # tables loaded and declared, as a chip would have them
    for player in range(CHANNELS):
        for address, segments in bist_ramps(variant, player, 2):
            load(case, player, address, segments)
    case.read(case.sram_address(3, BIST_RAMP_A, True), phase=0)
    case.write(ADDRESS_TABLE_STATE, 0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.read(ADDRESS_BIST_STATUS, phase=0)

    # the run, and what is refused while it goes on
    case.write(ADDRESS_BIST_CONTROL, 1)
    case.read(ADDRESS_BIST_STATUS, phase=0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.expect(registers.running() and registers.held, "the start is accepted and holds the tables")
    case.write(ADDRESS_BIST_CONTROL, 1)
    case.read(ADDRESS_BIST_STATUS, phase=0)
    case.write(ADDRESS_TABLE_STATE, 0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.write(case.sram_address(2, BIST_RAMP_A), 0x1234_5678)
    case.write(case.sram_address(2, BIST_RAMP_A, True), 0x9ABC_DEF0)
    case.read(case.sram_address(0, BIST_RAMP_A), phase=0)
    case.read(ADDRESS_BIST_STATUS, phase=0)
    case.write(ADDRESS_BIST_STATUS, BIST_REFUSED)
    case.read(ADDRESS_BIST_STATUS, phase=0)
    case.read(ADDRESS_BIST_CONTROL, phase=0)
    case.expect(registers.running() and registers.bist.window_refused and not registers.bist.refused,
                "the refusals are made while the run goes on")

    # wait for the run's end
    waits = 0
    while registers.running() is not False:
        case.read(ADDRESS_BIST_STATUS, phase=0, mask=WORD_MASK & ~(BIST_BUSY | BIST_DONE))
        waits += 1
        case.expect(waits < BIST_WAIT_LIMIT, "the wait for the run's end is too long")
    case.read(ADDRESS_BIST_STATUS, phase=0)
    case.expect(case.apb[-1][3] == BIST_DONE | BIST_WINDOW_REFUSED, "the run ends with DONE and no fail")
    case.waits = waits

    # the run's results
    case.write(ADDRESS_BIST_STATUS, 0xFFFF_FFF3)
    case.read(ADDRESS_BIST_STATUS, phase=0)
    for memory in range(CHANNELS):
        for offset in (0, 4, 8):
            case.read(ADDRESS_BIST_FAIL + 0x10 * memory + offset, phase=0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.expect(registers.held and all(word is None for memory in registers.memories for word in memory),
                "the run leaves the tables held and undefined")

    # reload with other values, declare once WINDOW_REFUSED is clear, read back
    ramps = {player: bist_ramps(variant, player, 1) for player in range(CHANNELS)}
    for player in range(CHANNELS):
        for address, segments in ramps[player]:
            load(case, player, address, segments)
    for player in range(CHANNELS):
        address, segments = ramps[player][1]
        case.read(case.sram_address(player, address), phase=0)
        case.read(case.sram_address(player, address, True), phase=0)
    case.write(ADDRESS_TABLE_STATE, 0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.expect(registers.held, "a write of 0 to TABLE_STATE is ignored while WINDOW_REFUSED is set")
    case.write(ADDRESS_BIST_STATUS, BIST_WINDOW_REFUSED)
    case.read(ADDRESS_BIST_STATUS, phase=0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.write(ADDRESS_TABLE_STATE, 0)
    case.read(ADDRESS_TABLE_STATE, phase=0)

    # ramps from the reloaded words
    case.post(case.time_of(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(case.time_of(150), SET_FREQUENCY, 0xF, 0x0100_0000_0000)
    first = case.time_of(300)
    second = case.time_of(600)
    case.post(first, START_RAMP, 0xF, BIST_RAMP_A)
    case.post(second, START_RAMP, 0xF, variant.ramp_words - 2)
    case.run(case.cycle_of(second + 300))
    case.expect_status([0] * CHANNELS)

    # intent
    for channel in range(CHANNELS):
        for start, (_, segments) in zip((first, second), ramps[channel]):
            time = start
            for slope, step, duration in segments:
                fire = case.fired(channel, time)
                case.expect(fire.ramp is not None and fire.ramp.slope == slope & WORD_MASK and fire.ramp.step == step,
                            f"channel {channel} plays the reloaded word at {time:#x}")
                time += duration
    return case.finish()


# HELD TABLES
# The tables are loaded but never declared: TABLE_STATE reads HELD after the
# core reset, a write of 0 clears it and a write of 1 sets it again. Every
# ramp start of the link traffic is then dropped on every channel of its
# mask, while stops, updates and realigns act as before, so the port shows
# no ramp. Phase 1 reads HELD and DROPPED, clears DROPPED, which leaves
# HELD set, and then clears HELD.

def held_case(variant=BASE):
    case = Case(case_name("held", variant), anchor=0x0000_0000_E000_0000, variant=variant, declare=False)
    for player in range(CHANNELS):
        case.ramp(player, 0, [(0x0100_0000 * (player + 1), 20, 32), (-0x0100_0000, -20, 0)])
        case.ramp(player, 40, [(-0x0080_0000, 9, 16), (0, 0, 0)])
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.write(ADDRESS_TABLE_STATE, 0)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.write(ADDRESS_TABLE_STATE, 0xFFFF_FFFD)
    case.read(ADDRESS_TABLE_STATE, phase=0)
    case.expect(case.registers.held, "the tables are held at the anchor")

    case.post(case.time_of(150), SET_AMPLITUDE, 0xF, 30000)
    case.post(case.time_of(150), SET_FREQUENCY, 0xF, 0x0100_0000_0000)
    starts = [(300, 0xF, 0), (420, 0x5, 40), (440, 0xA, 0), (700, 0x1, 40)]
    for time, mask, address in starts:
        case.post(case.time_of(time), START_RAMP, mask, address)
    case.post(case.time_of(500), STOP_RAMP, 0xF)
    case.post(case.time_of(600), SET_SLOPE, 0x6, 0x0001_0000)
    case.post(case.time_of(650), REALIGN, 0x9, 0x0200_0000_0000)
    case.post(case.time_of(800), SET_SLOPE, 0x6, 0)
    result = case.run(900)
    case.expect_status([0] * CHANNELS)

    # intent
    case.expect(len(result.drops) == len(starts) and result.bist.dropped and result.held, "every start is dropped")
    for channel in range(CHANNELS):
        ramps = [fire for fire in result.fires[channel] if fire.ramp is not None]
        case.expect(len(ramps) == 1 and ramps[0].time == case.time_of(500) and ramps[0].ramp.command,
                    f"channel {channel} takes the stop and nothing of a ramp")
    case.expect(all(case.fires(channel, time=case.time_of(650)) for channel in (0, 3)), "the realign acts")
    case.finish()
    case.write(ADDRESS_BIST_STATUS, BIST_DROPPED, phase=1)
    case.read(ADDRESS_BIST_STATUS)
    case.read(ADDRESS_TABLE_STATE)
    case.write(ADDRESS_TABLE_STATE, 0, phase=1)
    case.read(ADDRESS_TABLE_STATE)
    return case


# TILE CASES
# Chain words straight into one tile, for queue states that the ramp players
# reach seldom or never: the second entry of each queue, arrivals at the edge
# where the head fires or a command clears the segments, and truncation,
# overflow and late entries. A cycle counts from the release of the reset, and a chain word
# is in the tile's chain register in the cycle that its line names.

TILE_PORT_DELAY = 8             # the pair of cycle c is at the tile's dac_data in cycle c + 8
TILE_RESET_CYCLES = 16
TILE_NOISE_EVERY = 5


class TileCase:
    def __init__(self, name, position, seed):
        self.name = name
        self.position = position
        self.rng = random.Random(seed)
        self.words = {}
        self.resets = []
        self.origin_cycle = 0
        self.origin_time = 0
        self.outputs = None
        self.fires = None

    def cycle_of(self, time):
        return self.origin_cycle + time - self.origin_time

    def time_of(self, cycle):
        return self.origin_time + cycle - self.origin_cycle

    def put(self, cycle, kind, payload):
        if cycle in self.words:
            raise CaseError(f"{self.name}: two chain words in cycle {cycle}")
        self.words[cycle] = (kind, payload)

    def link(self, cycle, time, opcode, mask=None, argument=0):
        mask = 1 << self.position if mask is None else mask
        self.put(cycle, KIND_LINK, link_message(time, opcode, mask, argument))

    def segment(self, cycle, time, slope, step, command=False, channel=None):
        channel = self.position if channel is None else channel
        self.put(cycle, KIND_SEGMENT, segment_payload(time, channel, command, slope, step))

    def register(self, cycle, register, data, mask=None):
        mask = 1 << self.position if mask is None else mask
        self.put(cycle, KIND_REGISTER, register_payload(mask, register, data))

    def set_time(self, cycle, value):
        self.link(cycle, value, SET_TIME, 0)
        self.origin_cycle = cycle + 1
        self.origin_time = value + self.position + 1

    def reset(self, cycle, length=TILE_RESET_CYCLES):
        self.resets.append((cycle, length))
        self.origin_cycle = cycle + length
        self.origin_time = 0

    def noise(self, first, last):
        """Words for other tiles, or that no tile takes, in free cycles."""
        others = [channel for channel in range(CHANNELS) if channel != self.position]
        for cycle in range(first, last, TILE_NOISE_EVERY):
            if cycle in self.words:
                continue
            bits = self.rng.getrandbits(128)
            choice = cycle // TILE_NOISE_EVERY % 4
            if choice == 0:
                self.put(cycle, KIND_LINK, link_message(bits >> 64, NOP, 0xF, bits))
            elif choice == 1:
                self.segment(cycle, bits >> 64, bits >> 16, bits, bool(bits & 1), self.rng.choice(others))
            elif choice == 2:
                self.register(cycle, bits >> 64 & 3, bits, 0xF & ~(1 << self.position))
            else:
                self.put(cycle, KIND_IDLE, bits)

    def run(self, cycles):
        lane = SineLane()
        starts = [0] + [cycle + length for cycle, length in self.resets]
        ends = [cycle for cycle, _ in self.resets] + [cycles - 1]
        for (cycle, length) in self.resets:
            if any(cycle <= busy <= cycle + length and self.words[busy][0] != KIND_IDLE for busy in self.words):
                raise CaseError(f"{self.name}: a chain word meets the reset at cycle {cycle}")
        self.outputs = [0] * cycles
        self.fires = []
        for start, end in zip(starts, ends):
            tile = Tile(self.position)
            pairs = []
            for cycle in range(start, end + 1):
                pairs.append(lane.pair(tile.state))
                dac = pairs[cycle - start - TILE_PORT_DELAY] if cycle - start >= TILE_PORT_DELAY else 0
                self.outputs[cycle] = (tile.status << 32) | dac
                tile.clock(cycle, self.words.get(cycle, IDLE))
            self.fires += tile.fires
        return self

    def expect(self, condition, message):
        if not condition:
            raise CaseError(f"{self.name}: {message}")

    def fired(self, time, kind):
        found = [fire for fire in self.fires if fire.time == time]
        self.expect(len(found) == 1, f"{len(found)} fires at time {time:#x}")
        fire = found[0]
        what = {"update": fire.update is not None and fire.ramp is None,
                "segment": fire.ramp is not None and not fire.ramp.command,
                "command": fire.ramp is not None and fire.ramp.command}
        self.expect(what[kind], f"the fire at time {time:#x} is not a {kind}")
        return fire

    def status_in(self, cycle):
        return self.outputs[cycle] >> 32

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        chain_lines = [f"{cycle:08x}{kind:01x}{payload:032x}" for cycle, (kind, payload) in sorted(self.words.items())]
        reset_lines = [f"{cycle:08x}{length:08x}" for cycle, length in self.resets]
        output_lines = [f"{value:09x}" for value in self.outputs]
        meta_lines = [f"{value:08x}" for value in (self.position, len(output_lines), len(chain_lines), len(reset_lines))]
        (folder / "chain.hex").write_text("\n".join(chain_lines) + "\n")
        (folder / "reset.hex").write_text("\n".join(reset_lines) + "\n")
        (folder / "out.hex").write_text("\n".join(output_lines) + "\n")
        (folder / "meta.hex").write_text("\n".join(meta_lines) + "\n")
        return (f"{self.name}: {len(chain_lines)} chain words, {len(output_lines)} cycles, "
                f"{len(reset_lines)} resets, {len(self.fires)} fires")


def tile_case(position):
    case = TileCase(f"tile{position}", position, seed=0x7111E + position)
    case.set_time(3, 0x0000_0000_5000_0000 + 0x100 * position)
    base = case.origin_time + 40

    def at(offset):
        return base + offset

    def slope(index):
        return (0x0013_0000 + 0x0007_1000 * index) * (-1) ** index & WORD_MASK

    def step(index):
        return (3 + index % 5) * (-1) ** (index // 2) & 0xFFFF

    def here(time, cycle=case.origin_cycle, origin=case.origin_time):
        return cycle + time - origin

    case.register(here(at(0)), REGISTER_EPOCH, 0x0000_0000_4FFF_F000)
    case.register(here(at(1)), REGISTER_DELAY, 0x0003_4000 + 0x1000 * position)
    case.link(here(at(5)), at(30), SET_AMPLITUDE, argument=30000)
    case.link(here(at(6)), at(30), SET_FREQUENCY, 0xF, 0x0040_0000_0000)

    # two segments, with other words on the chain while they wait
    case.segment(here(at(100)), at(300), slope(1), step(1))
    case.segment(here(at(101)), at(400), slope(2), step(2))

    # truncation: a third segment drops the later one, a fourth drops both
    case.segment(here(at(450)), at(700), slope(3), step(3))
    case.segment(here(at(451)), at(800), slope(4), step(4))
    case.segment(here(at(452)), at(750), slope(5), step(5))
    case.segment(here(at(470)), at(800), slope(6), step(6))
    case.segment(here(at(500)), at(650), slope(7), step(7))

    # overflow, then its flag cleared alone
    case.segment(here(at(900)), at(1100), slope(8), step(8))
    case.segment(here(at(901)), at(1200), slope(9), step(9))
    case.segment(here(at(902)), at(1300), slope(10), step(10))
    case.register(here(at(1000)), REGISTER_CLEAR, RAMP_OVERFLOW)

    # arrivals at the edge where the head fires
    case.segment(here(at(1400)), at(1500), slope(11), step(11))
    case.segment(here(at(1401)), at(1600), slope(12), step(12))
    case.segment(here(at(1499)), at(1700), slope(13), step(13))
    case.segment(here(at(1599)), at(1650), slope(14), step(14))

    # a command clears two segments, and a segment arrives at that edge
    case.segment(here(at(1800)), at(1900), slope(15), step(15))
    case.segment(here(at(1801)), at(2000), slope(16), step(16))
    case.segment(here(at(1802)), at(1950), slope(17), step(17), command=True)
    case.segment(here(at(1803)), at(1980), slope(18), step(18))
    case.segment(here(at(1949)), at(2050), slope(19), step(19))

    # a segment and a command due in one cycle, then late ones
    case.segment(here(at(2100)), at(2200), slope(20), step(20))
    case.segment(here(at(2101)), at(2200), slope(21), step(21), command=True)
    case.segment(here(at(2300)), at(2290), slope(22), step(22))
    case.segment(here(at(2320)), at(2300), slope(23), step(23), command=True)

    # the command queue: truncation, overflow and an arrival where the head fires
    case.segment(here(at(2400)), at(2500), slope(24), step(24), command=True)
    case.segment(here(at(2401)), at(2600), slope(25), step(25), command=True)
    case.segment(here(at(2402)), at(2550), slope(26), step(26), command=True)
    case.segment(here(at(2403)), at(2700), slope(27), step(27), command=True)
    case.segment(here(at(2505)), at(2520), slope(28), step(28))
    case.segment(here(at(2506)), at(2580), slope(29), step(29))
    case.segment(here(at(2499)), at(2650), slope(30), step(30), command=True)
    case.segment(here(at(2610)), at(2750), slope(31), step(31), command=True)

    # link updates: merge, overrun, late, and a realign on time
    case.link(here(at(2800)), at(2900), SET_SLOPE, argument=0x0001_0000)
    case.link(here(at(2801)), at(2900), SET_AMPLITUDE, 0xF, 41000)
    case.link(here(at(2802)), at(2905), SET_FREQUENCY, argument=0x0050_0000_0000)
    case.link(here(at(2820)), at(2700), SET_AMPLITUDE, argument=35000)
    case.link(here(at(2830)), at(3000), REALIGN, argument=0x0000_1234_5678_9ABC)

    # every flag cleared one bit at a time, and a clear for the other tiles
    for index, bits in enumerate((OVERRUN, LATE, RAMP_OVERFLOW, REALIGN_LATE)):
        case.register(here(at(2840 + 4 * index)), REGISTER_CLEAR, bits, 0xF & ~(1 << position))
    case.segment(here(at(2860)), at(3100), slope(32), step(32))
    case.segment(here(at(2861)), at(3200), slope(33), step(33))
    case.segment(here(at(2862)), at(3300), slope(34), step(34))
    case.link(here(at(2863)), at(2863 + 40), REALIGN, argument=0x0000_0800_0000_0000)
    for index, bits in enumerate((0, OVERRUN, LATE, RAMP_OVERFLOW, REALIGN_LATE)):
        case.register(here(at(3020 + 4 * index)), REGISTER_CLEAR, bits)

    # set time with a realign pending: retargeted from the loaded counter
    case.link(here(at(3050)), at(3400), REALIGN, argument=0x0000_0099_8877_6655)
    set_cycle = here(at(3150))
    loaded = at(3150) + 190
    case.set_time(set_cycle, loaded - position - 1)
    case.noise(here(at(0)), set_cycle)

    # core reset in mid-traffic, then updates without a set time
    case.segment(case.cycle_of(loaded + 100), loaded + 180, slope(35), step(35))
    reset_cycle = case.cycle_of(loaded + 150)
    case.reset(reset_cycle)
    case.link(case.cycle_of(20), 200, SET_AMPLITUDE, argument=27000)
    case.link(case.cycle_of(21), 200, SET_FREQUENCY, argument=0x0111_0000_0000)
    case.segment(case.cycle_of(60), 260, slope(36), step(36))
    case.segment(case.cycle_of(61), 300, slope(37), step(37), command=True)
    case.segment(case.cycle_of(62), 340, slope(38), step(38))
    case.segment(case.cycle_of(305), 330, slope(39), step(39))
    case.noise(case.cycle_of(30), case.cycle_of(380))
    case.run(case.cycle_of(420))

    # intent
    for time in (300, 400, 650, 1100, 1200, 1500, 1600, 1650, 1900):
        case.fired(at(time), "segment")
    for time in (700, 750, 800, 1300, 1700, 2000, 1980):
        case.expect(not [fire for fire in case.fires if fire.time == at(time)], f"nothing fires at base + {time}")
    case.fired(at(1950), "command")
    case.fired(at(2050), "segment")
    case.fired(at(2200), "command")
    for time in (2500, 2550, 2650):
        case.fired(at(time), "command")
    case.fired(at(2520), "segment")
    case.expect(not [fire for fire in case.fires if fire.time in (at(2580), at(2600), at(2700))],
                "the command queue truncates and overflows, and a command clears the segments")
    case.expect(case.status_in(here(at(905))) & RAMP_OVERFLOW, "the third segment overflows")
    case.expect(not case.status_in(here(at(1010))) & RAMP_OVERFLOW, "the overflow flag is cleared")
    case.expect(case.status_in(here(at(3010))) == OVERRUN | LATE | RAMP_OVERFLOW | REALIGN_LATE, "every flag set")
    case.expect(case.status_in(here(at(3040))) == 0, "every flag cleared")
    case.expect(case.status_in(reset_cycle) & LATE and case.status_in(reset_cycle + 1) == 0, "the reset clears status")
    case.fired(200, "update")
    case.fired(300, "command")
    case.fired(330, "segment")
    case.fired(260, "segment")
    case.expect(not [fire for fire in case.fires if fire.time == 340], "the command clears a later segment")
    return case


DERIVATIVE_BUILDS = (updates_case, realign_case, boundary_case, wrap_case, carry_case, ramps_case, commands_case, late_case,
                     crowded_case, peak_case, workload_case, bist_case, held_case)


def write_all(output):
    cases = [build() for build in (updates_case, realign_case, boundary_case, wrap_case, carry_case, ramps_case, commands_case, late_case,
                                   crowded_case, peak_case, workload_case, dac_enable_case, dac_format_case, sweep_case,
                                   bist_case, held_case)]
    cases += [tile_case(position) for position in range(CHANNELS)]
    cases += [build(DERIVATIVE) for build in DERIVATIVE_BUILDS]
    cases += [tables_case(), pipeline_case(), slots_case()]
    return [case.write_files(output / case.name) for case in cases]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    for summary in write_all(args.output):
        print(summary)


if __name__ == "__main__":
    main()

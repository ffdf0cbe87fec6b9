"""Bit-exact, cycle-level reference model of bicske_dds and its 512-segment derivative at their ports."""

import collections
import dataclasses

from sine_table import cos_table, sin_table

# LIMITS
COARSE_ENTRIES = 256
REALIGN_CYCLES = 64
MIN_DURATION = 16
QUEUE_ENTRIES = 2
WAITING_COMMANDS = 2
CHANNELS = 4
PORT_DELAY = 9                  # the pair of cycle c is at dac_data in cycle c + 9
REGISTER_WAIT_LIMIT = 7         # a register write this old goes ahead of ramp words
UNKNOWN_LIMIT = 65535
DAC_ENABLE_RESET = 0xF
DAC_FORMAT_RESET = 0
OFFSET_BINARY = 1               # DAC_FORMAT bit 0

PHASE_MASK = (1 << 48) - 1
TIME_MASK = (1 << 64) - 1
WORD_MASK = (1 << 32) - 1
SIGN_BITS = sum(1 << (16 * sample + 15) for sample in range(2 * CHANNELS))

# LINK OPCODES
NOP = 0
SET_FREQUENCY = 1
SET_SLOPE = 2
SET_AMPLITUDE = 3
REALIGN = 4
START_RAMP = 5
STOP_RAMP = 6
SET_TIME = 7

# TILE STATUS BITS
OVERRUN = 1
LATE = 2
RAMP_OVERFLOW = 4
REALIGN_LATE = 8

# CHAIN WORD KINDS
KIND_IDLE = 0
KIND_LINK = 1
KIND_SEGMENT = 2
KIND_REGISTER = 3
IDLE = (KIND_IDLE, 0)

# TILE REGISTERS
REGISTER_EPOCH = 0
REGISTER_DELAY = 1
REGISTER_CLEAR = 2

# SELF-TEST
# A March C- pass of 5 writes and 5 reads a word for each of seven backgrounds, then the bit mask element of 3
# writes and 2 reads a word. A read takes the top's read cycles, so the derivative's read adds a gap cycle.
# The busy span adds the entry and exit around the accesses: one cycle before A_BIST_EN rises, one after it,
# one cycle for the last read's word to reach its register and one for its compare.
MARCH_BACKGROUNDS = 7
MARCH_WRITES, MARCH_READS = 5, 5
MASK_WRITES, MASK_READS = 3, 2
BIST_OVERHEAD_CYCLES = 4

# BIST_STATUS AND TABLE_STATE BITS
BIST_BUSY = 1
BIST_DONE = 2
BIST_REFUSED = 4
BIST_WINDOW_REFUSED = 8
BIST_FAIL_SHIFT = 4
BIST_DROPPED = 0x100
TABLE_HELD = 1

# Transit of ramp words from a player to the merge. The specification leaves
# these open, so no generated case may depend on them. The derivative's
# two-cycle SRAM read takes one more cycle before a command segment.
COMMAND_READ_CYCLES = 3
SEGMENT_SEND_CYCLES = 1


# TOPS
# Both tops share every function; they differ in the ramp table's length,
# the SRAM windows, the ID and the RAMP_WORDS register.

@dataclasses.dataclass(frozen=True)
class Variant:
    name: str
    ramp_words: int
    id_value: int
    sram_window: int
    sram_read_cycles: int
    ramp_words_mapped: bool

    @property
    def bist_access_cycles(self):
        march = MARCH_WRITES + MARCH_READS * self.sram_read_cycles
        mask = MASK_WRITES + MASK_READS * self.sram_read_cycles
        return self.ramp_words * (MARCH_BACKGROUNDS * march + mask)

    @property
    def bist_cycles(self):
        return self.bist_access_cycles + BIST_OVERHEAD_CYCLES


BASE = Variant("bicske_dds", 256, 0xDD540003, 0x800, 1, False)
DERIVATIVE = Variant("bicske_dds_512", 512, 0xDD540103, 0x1000, 2, True)
VARIANTS = {variant.ramp_words: variant for variant in (BASE, DERIVATIVE)}


def variant_of(memories):
    lengths = {len(memory) for memory in memories}
    if len(lengths) != 1 or next(iter(lengths)) not in VARIANTS:
        raise ValueError(f"ramp tables of {sorted(lengths)} words; a top has four of 256 or of 512")
    return VARIANTS[lengths.pop()]


# FIELD PACKING

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def extend_slope(slope):
    return to_signed(slope, 32) & PHASE_MASK


def link_message(timestamp, opcode, mask=0, argument=0):
    return ((timestamp & TIME_MASK) << 64) | ((opcode & 15) << 60) | ((mask & 15) << 56) | (argument & ((1 << 56) - 1))


def unpack_link(message):
    return message >> 64 & TIME_MASK, message >> 60 & 15, message >> 56 & 15, message & ((1 << 56) - 1)


def segment_word(slope, step, duration):
    return ((slope & WORD_MASK) << 32) | ((step & 0xFFFF) << 16) | (duration & 0xFFFF)


def unpack_segment(word):
    return word >> 32 & WORD_MASK, to_signed(word >> 16, 16), word & 0xFFFF


def segment_payload(timestamp, channel, command, slope, step):
    return ((timestamp & TIME_MASK) << 64) | (channel << 62) | (int(command) << 61) | ((slope & WORD_MASK) << 16) | (step & 0xFFFF)


def register_payload(mask, register, data):
    return (mask << 68) | (register << 64) | (data & TIME_MASK)


# SINE LANE

class SineLane:
    def __init__(self, entries=COARSE_ENTRIES):
        if entries not in (64, 128, 256):
            raise ValueError(f"COARSE_ENTRIES must be 64, 128 or 256, not {entries}")
        self.entries = entries
        self.bits = entries.bit_length() - 1
        self.sines = sin_table(entries)
        self.cosines = cos_table(entries)

    def fold(self, theta):
        quadrant = (theta >> 46) & 3
        position = theta & ((1 << 46) - 1)
        if quadrant & 1:
            position ^= (1 << 46) - 1
        index = position >> (46 - self.bits)
        residual = (position >> (34 - self.bits)) & 0xFFF
        return quadrant, index, residual

    def magnitude(self, theta):
        _, index, residual = self.fold(theta)
        offset = 2 * residual - 4095
        return max(0, self.sines[index] + ((self.cosines[index] * offset) >> 17))

    def sample(self, theta, amplitude):
        value = scale(self.magnitude(theta), amplitude)
        if (theta >> 46) & 2:
            value = -value
        return min(max(value, -32768), 32767)

    def pair(self, state):
        first = self.sample(state.phase, state.amplitude)
        second = self.sample((state.phase + state.frequency) & PHASE_MASK, state.amplitude)
        return ((second & 0xFFFF) << 16) | (first & 0xFFFF)


def scale(magnitude, amplitude):
    return (magnitude * amplitude + (1 << 16)) >> 17


def realign_phase(frequency, time, epoch, delay):
    elapsed = ((time + 1 - epoch) & PHASE_MASK) << 16
    return ((2 * frequency * (elapsed + delay)) >> 16) & PHASE_MASK


# CHANNEL STATE

@dataclasses.dataclass(frozen=True)
class ChannelState:
    phase: int = 0
    frequency: int = 0
    slope: int = 0                  # sign-extended to 48 bits
    amplitude: int = 0
    step: int = 0                   # signed


@dataclasses.dataclass
class Update:
    timestamp: int
    fire_time: int                  # the timestamp, or a realign's target
    frequency: int | None = None
    slope: int | None = None
    amplitude: int | None = None
    realign: int | None = None
    epoch: int = 0
    delay: int = 0

    def realign_phase(self):
        return realign_phase(self.realign, self.fire_time, self.epoch, self.delay)


@dataclasses.dataclass(frozen=True)
class RampEntry:
    timestamp: int
    slope: int                      # 32-bit field
    step: int                       # signed
    command: bool


def advance(state, update=None, ramp=None):
    """State of the next cycle from the state of this one and what fires in it."""
    slope = state.slope
    step = state.step
    if ramp is not None:
        slope = extend_slope(ramp.slope)
        step = ramp.step
    if update is not None and update.slope is not None:
        slope = extend_slope(update.slope)

    phase = (state.phase + 2 * state.frequency + state.slope) & PHASE_MASK
    frequency = (state.frequency + state.slope + slope) & PHASE_MASK
    amplitude = min(max(state.amplitude + step, 0), 65535)

    if update is not None:
        if update.frequency is not None:
            frequency = update.frequency
        if update.realign is not None:
            phase = update.realign_phase()
            frequency = update.realign
        if update.amplitude is not None:
            amplitude = update.amplitude
    return ChannelState(phase, frequency, slope, amplitude, step)


# TILE

@dataclasses.dataclass(frozen=True)
class Fire:
    cycle: int
    time: int
    update: Update | None
    ramp: RampEntry | None


class Tile:
    def __init__(self, position):
        self.position = position
        self.counter = 0
        self.pending = None
        self.firing_update = None
        self.firing_ramp = None
        self.segments = []
        self.commands = []
        self.status = 0
        self.epoch = 0
        self.delay = 0
        self.state = ChannelState()
        self.fires = []
        self.arrivals = []              # (cycle, entry, stamps of its queue before, stamps after)

    def clock(self, cycle, word):
        """Moves the tile from cycle to cycle + 1, given its chain register in cycle."""
        raised = 0
        clear = 0
        next_state = advance(self.state, self.firing_update, self.firing_ramp)
        if self.firing_update is not None or self.firing_ramp is not None:
            self.fires.append(Fire(cycle, self.counter, self.firing_update, self.firing_ramp))

        # FIRE DECISION FOR CYCLE + 1
        due = (self.counter + 1) & TIME_MASK
        next_update = None
        if self.pending is not None and self.pending.fire_time <= due:
            next_update = self.pending
            self.pending = None
            if next_update.fire_time < due:
                raised |= LATE
        next_ramp = None
        if self.commands and self.commands[0].timestamp <= due:
            next_ramp = self.commands.pop(0)
            self.segments.clear()
        elif self.segments and self.segments[0].timestamp <= due:
            next_ramp = self.segments.pop(0)
        if next_ramp is not None and next_ramp.timestamp < due:
            raised |= LATE

        # CHAIN WORD
        counter = due
        kind, payload = word
        if kind == KIND_LINK:
            timestamp, opcode, mask, argument = unpack_link(payload)
            if opcode == SET_TIME:
                counter = (timestamp + self.position + 1) & TIME_MASK
                pending = self.pending
                if pending is not None and pending.realign is not None and pending.fire_time < counter + REALIGN_CYCLES:
                    pending.fire_time = counter + REALIGN_CYCLES
                    raised |= LATE | REALIGN_LATE
            elif SET_FREQUENCY <= opcode <= REALIGN and mask >> self.position & 1:
                raised |= self.take_update(timestamp, opcode, argument)
        elif kind == KIND_SEGMENT and payload >> 62 & 3 == self.position:
            entry = RampEntry(payload >> 64 & TIME_MASK, payload >> 16 & WORD_MASK,
                              to_signed(payload, 16), bool(payload >> 61 & 1))
            queue = self.commands if entry.command else self.segments
            before = [queued.timestamp for queued in queue]
            queue[:] = [kept for kept in queue if kept.timestamp < entry.timestamp]
            if len(queue) >= QUEUE_ENTRIES:
                raised |= RAMP_OVERFLOW
            else:
                queue.append(entry)
            self.arrivals.append((cycle, entry, before, [queued.timestamp for queued in queue]))
        elif kind == KIND_REGISTER and payload >> (68 + self.position) & 1:
            register = payload >> 64 & 15
            if register == REGISTER_EPOCH:
                self.epoch = payload & TIME_MASK
            elif register == REGISTER_DELAY:
                self.delay = payload & WORD_MASK
            elif register == REGISTER_CLEAR:
                clear = payload & 15

        self.status = (self.status & ~clear | raised) & 15
        self.counter = counter
        self.firing_update = next_update
        self.firing_ramp = next_ramp
        self.state = next_state

    def take_update(self, timestamp, opcode, argument):
        raised = 0
        fire_time = timestamp
        if opcode == REALIGN:
            arrival = self.counter
            if timestamp < arrival + REALIGN_CYCLES:
                fire_time = arrival + REALIGN_CYCLES
                raised |= LATE | REALIGN_LATE

        pending = self.pending
        if pending is None or pending.timestamp != timestamp:
            if pending is not None:
                raised |= OVERRUN
            pending = Update(timestamp, fire_time)
            self.pending = pending

        if opcode == SET_FREQUENCY:
            pending.frequency = argument & PHASE_MASK
        elif opcode == SET_SLOPE:
            pending.slope = argument & WORD_MASK
        elif opcode == SET_AMPLITUDE:
            pending.amplitude = argument & 0xFFFF
        else:
            pending.realign = argument & PHASE_MASK
            pending.epoch = self.epoch
            pending.delay = self.delay
            pending.fire_time = fire_time
        return raised


# RAMP PLAYER

@dataclasses.dataclass
class Command:
    timestamp: int
    address: int | None             # None for stop
    sent: bool = False              # its command segment has left the player


@dataclasses.dataclass
class Running:
    address: int
    timestamp: int
    word: int
    done: bool = False              # the next segment was sent or is never sent


class Player:
    def __init__(self, channel, memory, command_cycles=COMMAND_READ_CYCLES, segment_cycles=SEGMENT_SEND_CYCLES):
        self.channel = channel
        self.memory = memory
        self.command_cycles = command_cycles
        self.segment_cycles = segment_cycles
        self.waiting = []
        self.running = None
        self.overrun = False
        self.segment_requests = collections.deque()
        self.command_requests = collections.deque()

    def word(self, address):
        word = self.memory[address]
        if word is None:
            raise ValueError(f"player {self.channel} reads word {address}, which no write has set since a self-test run")
        return word

    def active(self):
        """A waiting command, a read or send pending, or a ramp with a segment still to read or send. A ramp
        whose last segment (duration 0) has been sent stays in force but is not active."""
        running = self.running
        return bool(self.waiting or self.segment_requests or self.command_requests
                    or (running is not None and not running.done and unpack_segment(running.word)[2] != 0))

    def take_command(self, cycle, timestamp, address):
        self.waiting = [kept for kept in self.waiting if kept.timestamp < timestamp]
        if len(self.waiting) >= WAITING_COMMANDS:
            self.overrun = True
            return
        command = Command(timestamp, address)
        self.waiting.append(command)
        slope, step = 0, 0
        if address is not None:
            slope, step, _ = unpack_segment(self.word(address))
        payload = segment_payload(timestamp, self.channel, True, slope, step)
        self.command_requests.append((cycle + self.command_cycles, payload, command))

    def clock(self, cycle, time):
        # A command that arrives late runs only once its command segment has left, so that the
        # segment cannot clear the ramp's own segment 1 at the tile.
        while self.waiting and self.waiting[0].timestamp <= time and self.waiting[0].sent:
            command = self.waiting.pop(0)
            self.running = None
            if command.address is not None:
                self.running = Running(command.address, command.timestamp, self.word(command.address))

        running = self.running
        if running is None or running.done or running.timestamp > time:
            return
        running.done = True
        _, _, duration = unpack_segment(running.word)
        if duration == 0:
            return
        next_time = (running.timestamp + max(duration, MIN_DURATION)) & TIME_MASK
        if self.waiting and next_time >= self.waiting[0].timestamp:
            return
        address = (running.address + 1) % len(self.memory)
        word = self.word(address)
        slope, step, _ = unpack_segment(word)
        payload = segment_payload(next_time, self.channel, False, slope, step)
        self.segment_requests.append((cycle + self.segment_cycles, payload, None))
        self.running = Running(address, next_time, word)


# SELF-TEST RUN
# The run's accesses in order, the same for the four SRAMs. The first and the
# last March element run ascending, as the other ascending ones.

SRAM_BITS = 64
FULL_WORD = (1 << SRAM_BITS) - 1
MASK_EVEN = int("01" * 32, 2)
MASK_ODD = FULL_WORD ^ MASK_EVEN


def background(index):
    """0, then 0xAAAA..., 0xCCCC..., 0xF0F0... to 0xFFFFFFFF00000000: bit i of background k + 1 is bit k of i."""
    if index == 0:
        return 0
    return sum(1 << bit for bit in range(SRAM_BITS) if bit >> (index - 1) & 1)


def march_accesses(words):
    """(address, is write, data, mask) in run order; a read's data is the expected word."""
    up = range(words)
    down = range(words - 1, -1, -1)
    for index in range(MARCH_BACKGROUNDS):
        zero = background(index)
        one = zero ^ FULL_WORD
        for order, element in ((up, [(True, zero)]), (up, [(False, zero), (True, one)]), (up, [(False, one), (True, zero)]),
                               (down, [(False, zero), (True, one)]), (down, [(False, one), (True, zero)]), (up, [(False, zero)])):
            for address in order:
                for write, data in element:
                    yield address, write, data, FULL_WORD
    for address in up:
        yield address, True, 0, FULL_WORD
        yield address, True, FULL_WORD, MASK_EVEN
        yield address, False, MASK_EVEN, FULL_WORD
        yield address, True, MASK_ODD, MASK_ODD
        yield address, False, FULL_WORD, FULL_WORD


class Sram:
    """A fault-free SRAM for the self-test run; the faults below change its cells or decoder."""

    def __init__(self, words):
        self.cells = [0] * words

    def cell(self, address):
        return address

    def write(self, address, data, mask):
        cell = self.cell(address)
        self.cells[cell] = self.cells[cell] & ~mask | data & mask

    def read(self, address):
        return self.cells[self.cell(address)]


class StuckBit(Sram):
    def __init__(self, words, address, bit, value):
        super().__init__(words)
        self.address, self.bit, self.value = address, bit, value

    def read(self, address):
        word = super().read(address)
        if self.cell(address) == self.address:
            word = word & ~(1 << self.bit) | self.value << self.bit
        return word


class IgnoredMask(Sram):
    def write(self, address, data, mask):
        super().write(address, data, FULL_WORD)


class StuckMaskBit(Sram):
    """One bit of the write mask is stuck at value on every write."""

    def __init__(self, words, bit, value):
        super().__init__(words)
        self.bit, self.value = bit, value

    def write(self, address, data, mask):
        super().write(address, data, mask & ~(1 << self.bit) | self.value << self.bit)


class AliasedWord(Sram):
    """The decoder takes one address to another word."""

    def __init__(self, words, address, target):
        super().__init__(words)
        self.address, self.target = address, target

    def cell(self, address):
        return self.target if address == self.address else address


def self_test(srams):
    """First failing address and failing bits of each SRAM, None and 0 where it passes."""
    words = len(srams[0].cells)
    addresses = [None] * len(srams)
    bits = [0] * len(srams)
    for address, write, data, mask in march_accesses(words):
        for memory, sram in enumerate(srams):
            if write:
                sram.write(address, data, mask)
                continue
            failing = sram.read(address) ^ data
            if failing and addresses[memory] is None:
                addresses[memory] = address
                bits[memory] = failing
    return tuple(addresses), tuple(bits)


# TOP LEVEL

def gate(dac, enables, formats=None):
    """dac_data behind DAC_ENABLE and DAC_FORMAT, where enables and formats map a write's edge W to its data; W acts
    from cycle W + 1. The format acts after the enable, so a disabled channel shows the zero code of the format."""
    formats = formats or {}
    if any(edge < 0 for edge in [*enables, *formats]):
        raise ValueError("a DAC_ENABLE or DAC_FORMAT write before the anchor edge")
    if set(enables) & set(formats):
        raise ValueError("DAC_ENABLE and DAC_FORMAT written at one edge")
    enable = DAC_ENABLE_RESET
    offset_binary = DAC_FORMAT_RESET
    gated = []
    for cycle, word in enumerate(dac):
        enable = enables.get(cycle - 1, enable) & 15
        offset_binary = formats.get(cycle - 1, offset_binary) & OFFSET_BINARY
        word &= sum(WORD_MASK << (32 * channel) for channel in range(CHANNELS) if enable >> channel & 1)
        gated.append(word ^ SIGN_BITS if offset_binary else word)
    return gated


@dataclasses.dataclass
class BistStatus:
    busy: bool = False
    done: bool = False
    refused: bool = False
    window_refused: bool = False
    dropped: bool = False
    fail_addresses: tuple = (None,) * CHANNELS     # first failing address per SRAM, None for no fail
    fail_bits: tuple = (0,) * CHANNELS

    def status_word(self):
        fails = sum(1 << memory for memory, address in enumerate(self.fail_addresses) if address is not None)
        return (BIST_BUSY * self.busy | BIST_DONE * self.done | BIST_REFUSED * self.refused
                | BIST_WINDOW_REFUSED * self.window_refused | fails << BIST_FAIL_SHIFT | BIST_DROPPED * self.dropped)

    def clear(self, data):
        """A write of BIST_STATUS: ones clear the sticky flags."""
        self.refused &= not data & BIST_REFUSED
        self.window_refused &= not data & BIST_WINDOW_REFUSED
        self.dropped &= not data & BIST_DROPPED

    def started(self):
        return BistStatus(busy=True, refused=self.refused, window_refused=self.window_refused, dropped=self.dropped)


@dataclasses.dataclass
class Result:
    dac: list                       # dac_data in cycles 0 .. cycles - 1 after the anchor edge
    ungated: list                   # dac_data with every channel enabled, in two's complement
    states: list                    # channel states per cycle, one list per channel
    fires: list                     # fire records per channel
    status: list                    # CH_STATUS per channel
    player_status: int
    unknown_count: int
    time: int
    held: bool = False
    bist: BistStatus = dataclasses.field(default_factory=BistStatus)
    runs: list = dataclasses.field(default_factory=list)        # (accept edge, edge at which busy falls)
    refusals: list = dataclasses.field(default_factory=list)    # edges of refused starts
    drops: list = dataclasses.field(default_factory=list)       # cycles of ramp starts dropped at the chain head
    players_active: bool = False


class Top:
    """The top from the anchor edge on. By default the tables are declared (TABLE_STATE = 0) before the anchor
    and no self-test runs; held and bist give another state at the anchor."""

    def __init__(self, memories, epoch=0, delays=(0, 0, 0, 0), entries=COARSE_ENTRIES,
                 command_cycles=None, segment_cycles=SEGMENT_SEND_CYCLES, held=False, bist=None,
                 srams=None):
        self.variant = variant_of(memories)
        self.srams = srams
        self.memories = memories
        self.held = held
        self.bist = dataclasses.replace(bist) if bist is not None else BistStatus()
        if self.bist.busy:
            raise ValueError("a self-test run going on at the anchor")
        self.run_end = None
        self.runs = []
        self.refusals = []
        self.drops = []
        if command_cycles is None:
            command_cycles = COMMAND_READ_CYCLES + self.variant.sram_read_cycles - 1
        self.lane = SineLane(entries)
        self.tiles = [Tile(position) for position in range(CHANNELS)]
        for tile in self.tiles:
            tile.epoch = epoch
            tile.delay = delays[tile.position]
        self.players = [Player(channel, memories[channel], command_cycles, segment_cycles) for channel in range(CHANNELS)]
        self.counter = 0
        self.head = IDLE
        self.chain = [IDLE] * CHANNELS
        self.unknown_count = 0
        self.segment_pointer = 0
        self.command_pointer = 0
        self.register_writes = collections.deque()
        self.register_age = 0

    def grant(self, cycle, pick, pointer):
        for offset in range(CHANNELS):
            channel = (pointer + offset) % CHANNELS
            requests = pick(self.players[channel])
            if requests and requests[0][0] <= cycle:
                _, payload, command = requests.popleft()
                if command is not None:
                    command.sent = True
                return channel, payload
        return None, None

    def merge(self, cycle, link_word):
        waiting = bool(self.register_writes) and self.register_writes[0][0] <= cycle
        due = waiting and self.register_age >= REGISTER_WAIT_LIMIT
        head = self.choose(cycle, link_word, due)
        self.register_age = min(self.register_age + 1, REGISTER_WAIT_LIMIT) if waiting and head[0] != KIND_REGISTER else 0
        return head

    def choose(self, cycle, link_word, due):
        if link_word is not None:
            return (KIND_LINK, link_word)
        if due:
            return (KIND_REGISTER, self.register_writes.popleft()[1])
        channel, payload = self.grant(cycle, lambda player: player.segment_requests, self.segment_pointer)
        if channel is not None:
            self.segment_pointer = (channel + 1) % CHANNELS
            return (KIND_SEGMENT, payload)
        channel, payload = self.grant(cycle, lambda player: player.command_requests, self.command_pointer)
        if channel is not None:
            self.command_pointer = (channel + 1) % CHANNELS
            return (KIND_SEGMENT, payload)
        if self.register_writes and self.register_writes[0][0] <= cycle:
            return (KIND_REGISTER, self.register_writes.popleft()[1])
        return IDLE

    def control(self, edge, writes, ramp_start, active):
        """Core writes of BIST_CONTROL, BIST_STATUS and TABLE_STATE performed at the edge, decided on the
        state of the cycle that the edge ends."""
        busy = self.bist.busy
        for address, data in writes:
            address &= 0xFFFC
            if address == ADDRESS_BIST_CONTROL and data & 1:
                if ramp_start or active or busy:
                    self.bist.refused = True
                    self.refusals.append(edge)
                    continue
                self.run_end = edge + self.variant.bist_cycles
                self.runs.append((edge, self.run_end))
                self.bist = self.bist.started()
                self.held = True
                for memory in self.memories:
                    memory[:] = [None] * len(memory)
            elif address == ADDRESS_BIST_STATUS:
                self.bist.clear(data)
            elif address == ADDRESS_TABLE_STATE:
                if data & TABLE_HELD:
                    self.held = True
                elif not busy and not self.bist.window_refused:
                    self.held = False
            elif address != ADDRESS_BIST_CONTROL:
                raise ValueError(f"no core write to {address:#06x} in the model's run")

    def run(self, link, cycles, enables=None, formats=None, controls=None):
        """Runs cycles 0 .. cycles - 1, where link maps an acceptance edge to a message, and enables and
        formats map the edge of a DAC_ENABLE or DAC_FORMAT write to the data written. controls maps the edge of
        core writes of BIST_CONTROL, BIST_STATUS and TABLE_STATE to a list of (address, data)."""
        controls = controls or {}
        if any(edge <= 0 for edge in controls):
            raise ValueError("a control write at or before the anchor edge")
        pairs = []
        states = [[] for _ in range(CHANNELS)]
        for cycle in range(cycles):
            pair_word = 0
            for tile in self.tiles:
                states[tile.position].append(tile.state)
                pair_word |= self.lane.pair(tile.state) << (32 * tile.position)
            pairs.append(pair_word)

            link_word = link.get(cycle)
            if link_word is not None and unpack_link(link_word)[1] >= 8:
                self.unknown_count = min(self.unknown_count + 1, UNKNOWN_LIMIT)

            for tile in self.tiles:
                tile.clock(cycle, self.chain[tile.position])

            kind, payload = self.head
            ramp_start = False
            active = any(player.active() for player in self.players)
            if kind == KIND_LINK:
                timestamp, opcode, mask, argument = unpack_link(payload)
                ramp_start = opcode == START_RAMP and mask != 0
                if ramp_start and (self.held or self.bist.busy):
                    self.bist.dropped = True
                    self.drops.append(cycle)
                elif opcode in (START_RAMP, STOP_RAMP):
                    address = argument % self.variant.ramp_words if opcode == START_RAMP else None
                    for player in self.players:
                        if mask >> player.channel & 1:
                            player.take_command(cycle, timestamp, address)
            for player in self.players:
                player.clock(cycle, self.counter)

            ending = self.bist.busy and cycle + 1 == self.run_end
            if cycle + 1 in controls:
                self.control(cycle + 1, controls[cycle + 1], ramp_start, active)
            if ending:
                self.bist.busy = False
                self.bist.done = True
                self.run_end = None
                if self.srams is not None:
                    self.bist.fail_addresses, self.bist.fail_bits = self_test(self.srams)

            self.counter = (self.counter + 1) & TIME_MASK
            if kind == KIND_LINK and unpack_link(payload)[1] == SET_TIME:
                self.counter = unpack_link(payload)[0]
            self.chain = [self.head] + self.chain[:-1]
            self.head = self.merge(cycle, link_word)

        dac = [0] * PORT_DELAY + pairs[:max(0, cycles - PORT_DELAY)]
        return Result(
            dac=gate(dac, enables or {}, formats),
            ungated=dac,
            states=states,
            fires=[tile.fires for tile in self.tiles],
            status=[tile.status for tile in self.tiles],
            player_status=sum(int(player.overrun) << player.channel for player in self.players),
            unknown_count=self.unknown_count,
            time=self.counter,
            held=self.held,
            bist=dataclasses.replace(self.bist),
            runs=list(self.runs),
            refusals=list(self.refusals),
            drops=list(self.drops),
            players_active=any(player.active() for player in self.players),
        )


# REGISTER FILE

ID_VALUE = BASE.id_value
ADDRESS_ID = 0x0000
ADDRESS_APB_STATUS = 0x0004
ADDRESS_RAMP_WORDS = 0x0008
ADDRESS_EPOCH_LO = 0x0100
ADDRESS_EPOCH_HI = 0x0104
ADDRESS_DELAY = 0x0110
ADDRESS_CH_STATUS = 0x0120
ADDRESS_PLAYER_STATUS = 0x0130
ADDRESS_UNKNOWN_COUNT = 0x0134
ADDRESS_TIME_LO = 0x0138
ADDRESS_TIME_HI = 0x013C
ADDRESS_DAC_ENABLE = 0x0140
ADDRESS_DAC_FORMAT = 0x0144
ADDRESS_BIST_CONTROL = 0x0148
ADDRESS_BIST_STATUS = 0x014C
ADDRESS_TABLE_STATE = 0x0150
ADDRESS_BIST_FAIL = 0x0160      # BIST_FAIL_ADDRm at + 0x10 m, BIST_FAIL_BITS_LOm and _HIm after it
ADDRESS_SRAM = 0x8000
SRAM_WINDOW = BASE.sram_window
PCLK_ADDRESSES = (ADDRESS_ID, ADDRESS_APB_STATUS)

# APB ACCESS SPACING
# Bounds on the clk cycles from the core edge of one APB access to that of the next, when a phase of a case
# runs its accesses back to back. The least is a core transfer of five pclk cycles at the crossing's lowest
# ratio of two clk cycles a pclk cycle, less one for the phase. The most allows eight pclk cycles at four clk
# cycles each and the merge's wait. Between them a self-test run may be going or over.
ACCESS_LEAST_CYCLES = 9
ACCESS_MOST_CYCLES = 48


def sram_address(memory, word, upper=False, variant=BASE):
    return ADDRESS_SRAM + variant.sram_window * memory + 8 * word + (4 if upper else 0)


class RegisterFile:
    """Values behind the APB port, as seen between link traffic. A self-test run is followed in clk cycles
    with the bounds above; where a bound cannot decide a value, reads give the bits that they can compare, and
    an access whose effect rests on the run's end is refused as a ValueError."""

    def __init__(self, variant=BASE):
        self.variant = variant
        self.epoch = 0
        self.epoch_low = 0
        self.delays = [0] * CHANNELS
        self.hold = 0
        self.memories = [[0] * variant.ramp_words for _ in range(CHANNELS)]
        self.status = [0] * CHANNELS
        self.player_status = 0
        self.unknown_count = 0
        self.dac_enable = DAC_ENABLE_RESET
        self.dac_format = DAC_FORMAT_RESET
        self.held = True
        self.bist = BistStatus()
        self.elapsed = None             # (least, most) clk cycles since the accepted start while the run may go on
        self.players_active = False

    def settle(self, result):
        self.status = list(result.status)
        self.player_status = result.player_status
        self.unknown_count = result.unknown_count
        self.held = result.held
        self.bist = dataclasses.replace(result.bist)
        self.players_active = result.players_active

    # SELF-TEST RUN

    def running(self):
        """True or False where the bounds decide whether the run goes on, else None. BUSY falls at the edge
        bist_cycles after the start's; an access within a cycle of that edge is left undecided, so that the
        model does not rest on which side of its edge the register file samples."""
        if self.elapsed is None:
            return False
        least, most = self.elapsed
        if least > self.variant.bist_cycles + 1:
            self.elapsed = None
            self.bist.busy = False
            self.bist.done = True
            return False
        if most < self.variant.bist_cycles:
            return True
        return None

    def decided(self, what):
        running = self.running()
        if running is None:
            raise ValueError(f"{what} {self.elapsed} cycles after a self-test start rests on the run's end")
        return running

    def access(self, address):
        if self.elapsed is not None and address not in PCLK_ADDRESSES:
            least, most = self.elapsed
            self.elapsed = (least + ACCESS_LEAST_CYCLES, most + ACCESS_MOST_CYCLES)
        self.running()

    def known_bits(self, address):
        """Bits of a read of the address that the model can give."""
        if address & 0xFFFC == ADDRESS_BIST_STATUS and self.running() is None:
            return WORD_MASK & ~(BIST_BUSY | BIST_DONE)
        return WORD_MASK

    def start(self):
        if self.decided("a start") or self.players_active:
            self.bist.refused = True
            return
        self.bist = self.bist.started()
        self.elapsed = (0, 0)
        self.held = True
        for memory in self.memories:
            memory[:] = [None] * len(memory)

    def bist_status(self):
        running = self.running()
        self.bist.busy = bool(running)
        return self.bist.status_word()

    def fail_register(self, address):
        memory, offset = divmod(address - ADDRESS_BIST_FAIL, 0x10)
        if not 0 <= memory < CHANNELS or offset > 8:
            return None
        failing = self.bist.fail_addresses[memory]
        if offset == 0:
            return failing or 0
        bits = self.bist.fail_bits[memory]
        return bits & WORD_MASK if offset == 4 else bits >> 32

    # ACCESSES

    def sram_word(self, address):
        """(memory, word) of an address in the SRAM windows, else None."""
        window = self.variant.sram_window
        if not ADDRESS_SRAM <= address < ADDRESS_SRAM + CHANNELS * window:
            return None
        return (address - ADDRESS_SRAM) // window, (address >> 3) % self.variant.ramp_words

    def write(self, address, data):
        """Returns True where the access ends with pslverr."""
        address &= 0xFFFC
        data &= WORD_MASK
        self.access(address)
        if address in (ADDRESS_ID, ADDRESS_APB_STATUS, ADDRESS_TIME_LO, ADDRESS_TIME_HI, ADDRESS_BIST_STATUS):
            if address == ADDRESS_BIST_STATUS:
                self.bist.clear(data)
            return False
        if address == ADDRESS_RAMP_WORDS and self.variant.ramp_words_mapped:
            return False
        if address == ADDRESS_EPOCH_LO:
            self.epoch_low = data
        elif address == ADDRESS_EPOCH_HI:
            self.epoch = (data << 32) | self.epoch_low
        elif ADDRESS_DELAY <= address < ADDRESS_DELAY + 4 * CHANNELS:
            self.delays[(address - ADDRESS_DELAY) >> 2] = data
        elif ADDRESS_CH_STATUS <= address < ADDRESS_CH_STATUS + 4 * CHANNELS:
            self.status[(address - ADDRESS_CH_STATUS) >> 2] &= ~data & 15
        elif address == ADDRESS_PLAYER_STATUS:
            self.player_status &= ~data & 15
        elif address == ADDRESS_UNKNOWN_COUNT:
            self.unknown_count = 0
        elif address == ADDRESS_DAC_ENABLE:
            self.dac_enable = data & 15
        elif address == ADDRESS_DAC_FORMAT:
            self.dac_format = data & OFFSET_BINARY
        elif address == ADDRESS_BIST_CONTROL:
            if data & 1:
                self.start()
        elif address == ADDRESS_TABLE_STATE:
            if data & TABLE_HELD:
                self.held = True
            elif not self.bist.window_refused and not self.decided("a TABLE_STATE write of 0"):
                self.held = False
        elif self.fail_register(address) is not None:
            pass
        elif self.sram_word(address) is not None:
            if self.decided("an SRAM window access"):
                self.bist.window_refused = True
                return False
            memory, word = self.sram_word(address)
            if address & 4:
                self.memories[memory][word] = (data << 32) | self.hold
            else:
                self.hold = data
        else:
            return True
        return False

    def read(self, address):
        """Returns (data, pslverr). Bits that known_bits leaves out read zero."""
        address &= 0xFFFC
        self.access(address)
        if address == ADDRESS_ID:
            return self.variant.id_value, False
        if address == ADDRESS_APB_STATUS:
            return 0, False
        if address == ADDRESS_RAMP_WORDS and self.variant.ramp_words_mapped:
            return self.variant.ramp_words, False
        if address == ADDRESS_EPOCH_LO:
            return self.epoch_low, False
        if address == ADDRESS_EPOCH_HI:
            return self.epoch >> 32, False
        if ADDRESS_DELAY <= address < ADDRESS_DELAY + 4 * CHANNELS:
            return self.delays[(address - ADDRESS_DELAY) >> 2], False
        if ADDRESS_CH_STATUS <= address < ADDRESS_CH_STATUS + 4 * CHANNELS:
            return self.status[(address - ADDRESS_CH_STATUS) >> 2], False
        if address == ADDRESS_PLAYER_STATUS:
            return self.player_status, False
        if address == ADDRESS_UNKNOWN_COUNT:
            return self.unknown_count, False
        if address == ADDRESS_DAC_ENABLE:
            return self.dac_enable, False
        if address == ADDRESS_DAC_FORMAT:
            return self.dac_format, False
        if address == ADDRESS_BIST_CONTROL:
            return 0, False
        if address == ADDRESS_BIST_STATUS:
            return self.bist_status() & self.known_bits(address), False
        if address == ADDRESS_TABLE_STATE:
            return TABLE_HELD * self.held, False
        if self.fail_register(address) is not None:
            return self.fail_register(address), False
        if address in (ADDRESS_TIME_LO, ADDRESS_TIME_HI):
            raise ValueError("time registers depend on the access time")
        place = self.sram_word(address)
        if place is not None:
            if self.decided("an SRAM window access"):
                self.bist.window_refused = True
                return 0, False
            memory, word = place
            word = self.memories[memory][word]
            if word is None:
                raise ValueError(f"SRAM {memory} word {place[1]} was not written since a self-test run")
            return (word >> 32 if address & 4 else word) & WORD_MASK, False
        return 0, True

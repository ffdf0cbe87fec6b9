import fractions
import functools
import math
import pathlib
import random

import pytest

import dds_model
import gen_cases
from dds_model import (
    ADDRESS_RAMP_WORDS, BASE, DERIVATIVE, sram_address,
    ADDRESS_BIST_CONTROL, ADDRESS_BIST_FAIL, ADDRESS_BIST_STATUS, ADDRESS_TABLE_STATE, BIST_BUSY, BIST_DONE, BIST_REFUSED,
    BIST_WINDOW_REFUSED, BIST_DROPPED, TABLE_HELD,
    ADDRESS_DAC_ENABLE, ADDRESS_DAC_FORMAT, ADDRESS_ID, DAC_ENABLE_RESET, DAC_FORMAT_RESET, ID_VALUE, RegisterFile, gate, LATE, OVERRUN, RAMP_OVERFLOW, REALIGN, REALIGN_LATE, REGISTER_CLEAR, REGISTER_EPOCH, SET_AMPLITUDE,
    SET_FREQUENCY, SET_SLOPE, SET_TIME, START_RAMP, STOP_RAMP, ChannelState, KIND_LINK, KIND_REGISTER, KIND_SEGMENT,
    RampEntry, SineLane, Tile, Top, Update, advance, extend_slope, link_message, realign_phase,
    register_payload, scale, segment_payload, segment_word,
)

ANCHOR = 0x0000_0001_0000_0000
TURN = 1 << 48


def blank_memories():
    return [[0] * 256 for _ in range(4)]


def run(messages, cycles, memories=None, **options):
    """messages: (edge, timestamp offset from the anchor, opcode, mask, argument)."""
    link = {0: link_message(ANCHOR, SET_TIME)}
    for edge, offset, opcode, mask, argument in messages:
        link[edge] = link_message(ANCHOR + offset, opcode, mask, argument)
    top = Top(memories or blank_memories(), **options)
    return top, top.run(link, cycles)


def cycle_of(offset):
    return 2 + offset


def fire_cycles(result, channel):
    return [fire.cycle for fire in result.fires[channel]]


# SINE AND AMPLITUDE ARITHMETIC

@pytest.mark.parametrize("entries", [64, 128, 256])
def test_tables_fit_their_fields(entries):
    lane = SineLane(entries)
    assert len(lane.sines) == len(lane.cosines) == entries
    assert max(lane.sines) <= 65535 and min(lane.sines) > 0
    assert max(lane.cosines) < 1 << 15 and min(lane.cosines) > 0


def test_fold_and_worked_values():
    lane = SineLane(128)
    assert lane.fold(0) == (0, 0, 0)
    assert lane.fold((1 << 46) + 5) == (1, 127, 4095)
    assert lane.fold((0x55 << 39) | (0xABC << 27) | 0x7FF_FFFF) == (0, 0x55, 0xABC)

    # next to zero phase the floor reaches -1 and the clamp holds m at zero
    assert lane.sines[0] + ((lane.cosines[0] * -4095) >> 17) == -1
    assert lane.magnitude(0) == 0 and lane.sample(0, 65535) == 0

    assert lane.magnitude((1 << 46) - 1) == 65537
    assert lane.sample((1 << 46) - 1, 65535) == 32767
    assert lane.sample((3 << 46) - 1, 65535) == -32768


def test_rounding_is_to_nearest_with_ties_away_from_zero():
    assert scale(2, 32768) == 1
    assert scale(6, 32768) == 2
    assert scale(1, 65535) == 0
    assert scale(3, 65535) == 1
    lane = SineLane(128)
    theta = next(theta for theta in range(0, 1 << 46, 1 << 27) if lane.magnitude(theta) == 2)
    assert lane.sample(theta, 32768) == 1
    assert lane.sample(theta + (1 << 47), 32768) == -1


def test_fold_mirrors_and_negates():
    lane = SineLane(128)
    rng = random.Random(3)
    for _ in range(2000):
        theta = rng.getrandbits(46)
        amplitude = rng.randrange(65536)
        value = lane.sample(theta, amplitude)
        assert lane.sample((1 << 47) - 1 - theta, amplitude) == value
        assert lane.sample(theta + (1 << 47), amplitude) == max(-value, -32768)


def test_error_against_sine_within_specified_bounds():
    lane = SineLane(128)
    rng = random.Random(5)
    thetas = [rng.getrandbits(48) for _ in range(40000)]
    thetas += [(index << 39) | (residual << 27) for index in range(128) for residual in (0, 2047, 2048, 4095)]
    for theta in thetas:
        angle = 2 * math.pi * theta / TURN
        assert abs(lane.magnitude(theta) - abs(math.sin(angle)) * 65536) <= 1.7
        for amplitude in (65535, 40000, 777):
            assert abs(lane.sample(theta, amplitude) - math.sin(angle) * amplitude / 2) <= 1.4


def test_pair_word_packs_sample_zero_low():
    lane = SineLane(128)
    state = ChannelState(phase=1 << 46, frequency=1 << 47, amplitude=65535)
    word = lane.pair(state)
    assert word & 0xFFFF == 32767
    assert word >> 16 == 0x8000


# UPDATES OF THE CHANNEL STATE

def test_free_running_state():
    state = ChannelState(phase=5, frequency=100, slope=extend_slope(-3), amplitude=1000, step=-7)
    after = advance(state)
    assert after.phase == 5 + 200 - 3
    assert after.frequency == 100 - 6
    assert after.amplitude == 993


def test_frequency_update_keeps_the_phase_continuous():
    state = ChannelState(phase=0, frequency=TURN // 16, amplitude=30000)
    after = advance(state, Update(0, 0, frequency=5 * TURN // 16))
    assert (after.phase, (after.phase + after.frequency) % TURN) == (2 * TURN // 16, 7 * TURN // 16)


def test_slope_update_applies_from_the_step_into_sample_one():
    state = ChannelState(phase=0, frequency=1000, slope=extend_slope(10))
    after = advance(state, Update(0, 0, slope=0x8000_0000))
    assert after.phase == 2010
    assert after.frequency == (1000 + 10 - (1 << 31)) % TURN
    assert after.slope == TURN - (1 << 31)


def test_amplitude_saturates_and_set_amplitude_wins():
    assert advance(ChannelState(amplitude=65000, step=900)).amplitude == 65535
    assert advance(ChannelState(amplitude=100, step=-900)).amplitude == 0
    ramp = RampEntry(0, 0, -5, False)
    after = advance(ChannelState(amplitude=100, step=3), Update(0, 0, amplitude=4000), ramp)
    assert after.amplitude == 4000 and after.step == -5
    assert advance(after).amplitude == 3995


def test_link_slope_wins_over_ramp_slope():
    after = advance(ChannelState(), Update(0, 0, slope=7), RampEntry(0, 99, 4, True))
    assert after.slope == 7 and after.step == 4


def test_realign_frequency_wins_and_slope_stays():
    update = Update(0, 1000, frequency=123, realign=0x0100_0000_0000)
    after = advance(ChannelState(phase=77, frequency=5, slope=extend_slope(-2)), update)
    assert after.frequency == 0x0100_0000_0000
    assert after.phase == realign_phase(0x0100_0000_0000, 1000, 0, 0)
    assert after.slope == extend_slope(-2)


def test_realign_phase_matches_the_epoch_oscillator():
    rng = random.Random(11)
    for _ in range(500):
        frequency = rng.getrandbits(48)
        time = rng.getrandbits(64)
        epoch = rng.getrandbits(64)
        delay = rng.getrandbits(32)
        cycles = fractions.Fraction((time + 1 - epoch) % TURN) + fractions.Fraction(delay, 1 << 16)
        assert realign_phase(frequency, time, epoch, delay) == math.floor(2 * frequency * cycles) % TURN


def test_realigns_at_different_times_stay_coherent():
    frequency, epoch, delay = 0x0123_4567_89AB, 0x0FFF_0000_1234, 0x0050_4000
    state = advance(ChannelState(), Update(0, 5000, realign=frequency, epoch=epoch, delay=delay))
    for _ in range(300):
        state = advance(state)
    again = advance(ChannelState(), Update(0, 5300, realign=frequency, epoch=epoch, delay=delay))
    assert state.phase == again.phase and state.frequency == again.frequency


# PENDING EVENT AND FIRE TIMING

def test_event_fires_on_time_and_reaches_the_port_ten_cycles_later():
    _, result = run([(100, 300, SET_AMPLITUDE, 0x8, 40000), (107, 300, SET_FREQUENCY, 0x8, 1 << 44)], 400)
    fire = result.fires[3][0]
    assert fire.cycle == cycle_of(300) and fire.time == ANCHOR + 300
    assert fire.update.amplitude == 40000 and fire.update.frequency == 1 << 44
    assert result.dac[fire.cycle + 9] == 0 and result.dac[fire.cycle + 10] >> 96 != 0
    assert result.status == [0, 0, 0, 0]


def test_other_timestamp_replaces_with_overrun():
    _, result = run([(100, 300, SET_AMPLITUDE, 0x1, 40000), (107, 310, SET_FREQUENCY, 0x1, 5)], 400)
    assert [fire.update.timestamp for fire in result.fires[0]] == [ANCHOR + 310]
    assert result.fires[0][0].update.amplitude is None
    assert result.status[0] == OVERRUN


@pytest.mark.parametrize("channel", range(4))
def test_late_update_fires_two_cycles_after_the_chain_register(channel):
    edge = 200
    _, result = run([(edge, 150, SET_AMPLITUDE, 1 << channel, 1000)], 300)
    assert fire_cycles(result, channel) == [edge + 2 + channel + 2]
    assert result.status[channel] == LATE


def test_merge_up_to_the_decision_cycle():
    fire = cycle_of(300)
    _, result = run([(100, 300, SET_FREQUENCY, 0x1, 9), (fire - 4, 300, SET_AMPLITUDE, 0x1, 500)], 400)
    assert fire_cycles(result, 0) == [fire]
    assert result.fires[0][0].update.amplitude == 500
    assert result.status[0] == 0


def test_arrival_in_the_firing_cycle_is_taken_against_an_empty_register():
    fire = cycle_of(300)
    _, result = run([(100, 300, SET_FREQUENCY, 0x1, 9), (fire - 3, 300, SET_AMPLITUDE, 0x1, 500)], 400)
    assert fire_cycles(result, 0) == [fire, fire + 1]
    assert result.fires[0][0].update.amplitude is None
    assert result.status[0] == LATE


def test_empty_mask_and_unknown_opcodes():
    top, result = run([(100, 300, SET_AMPLITUDE, 0, 500), (107, 300, 9, 0, 0), (114, 300, 15, 0xF, 0)], 400)
    assert not any(result.fires) and result.unknown_count == 2
    top.unknown_count = 65534
    more = top.run({0: link_message(0, 8), 7: link_message(0, 8), 14: link_message(0, 12)}, 20)
    assert more.unknown_count == 65535


# REALIGN TIMING

@pytest.mark.parametrize("channel", range(4))
def test_realign_with_64_cycles_is_on_time(channel):
    fire = cycle_of(500)
    _, result = run([(fire - 66 - channel, 500, REALIGN, 1 << channel, 1 << 40)], 600)
    assert fire_cycles(result, channel) == [fire]
    assert result.status[channel] == 0


@pytest.mark.parametrize("lead", [65, 30, -20])
def test_short_realign_is_retargeted(lead):
    edge = cycle_of(500) - lead - 1
    _, result = run([(edge, 500, REALIGN, 0x2, 1 << 40)], 700)
    arrival = edge + 3
    fire = result.fires[1][0]
    assert fire.cycle == arrival + 64 and fire.update.fire_time == fire.time
    assert result.status[1] == LATE | REALIGN_LATE
    assert result.states[1][fire.cycle + 1].phase == realign_phase(1 << 40, fire.time, 0, 0)


def test_register_write_reaches_the_tile_over_the_chain():
    top = Top(blank_memories())
    top.register_writes.append((50, register_payload(0x4, REGISTER_EPOCH, 0x1234)))
    top.run({0: link_message(ANCHOR, SET_TIME)}, 60)
    assert top.tiles[2].epoch == 0x1234 and top.tiles[1].epoch == 0


@pytest.mark.parametrize("link_cycle", [None, 3, 7])
def test_register_write_waits_at_most_eight_cycles(link_cycle):
    top = Top(blank_memories())
    top.grant = lambda cycle, pick, pointer: (0, 0)
    top.register_writes.append((0, register_payload(0x1, REGISTER_CLEAR, 0)))
    kinds = [top.merge(cycle, 1 if cycle == link_cycle else None)[0] for cycle in range(12)]
    taken = kinds.index(KIND_REGISTER)
    assert taken == (8 if link_cycle == 7 else 7)
    assert all(kind == (KIND_LINK if cycle == link_cycle else KIND_SEGMENT) for cycle, kind in enumerate(kinds[:taken]))


def test_status_clear_and_new_flag_in_one_cycle_leave_the_flag():
    tile = Tile(0)
    tile.counter = 1000
    tile.status = LATE
    tile.pending = Update(900, 900, amplitude=1)
    tile.clock(0, (KIND_REGISTER, register_payload(0x1, REGISTER_CLEAR, LATE)))
    assert tile.status == LATE
    tile.clock(1, (KIND_REGISTER, register_payload(0x1, REGISTER_CLEAR, LATE)))
    assert tile.status == 0


# SET TIME

def test_set_time_loads_every_counter():
    top = Top(blank_memories())
    top.run({0: link_message(ANCHOR, SET_TIME), 20: link_message(ANCHOR + 5000, SET_TIME)}, 30)
    assert top.counter == ANCHOR + 5000 + 30 - 22
    for tile in top.tiles:
        assert tile.counter == top.counter


def test_set_time_past_a_pending_update_fires_it_late():
    edge = 200
    link = {0: link_message(ANCHOR, SET_TIME), 100: link_message(ANCHOR + 400, SET_AMPLITUDE, 0x8, 7),
            edge: link_message(ANCHOR + 1000, SET_TIME)}
    result = Top(blank_memories()).run(link, 300)
    assert fire_cycles(result, 3) == [edge + 2 + 3 + 2]
    assert result.status[3] == LATE


def test_set_time_retargets_a_pending_realign():
    edge = 200
    link = {0: link_message(ANCHOR, SET_TIME),
            60: link_message(ANCHOR + 1030, REALIGN, 0x1, 1 << 40),
            67: link_message(ANCHOR + 1200, REALIGN, 0x2, 1 << 40),
            74: link_message(ANCHOR + 400, REALIGN, 0x8, 1 << 40),
            edge: link_message(ANCHOR + 1000, SET_TIME)}
    result = Top(blank_memories()).run(link, 500)
    assert [fire.time - ANCHOR for fire in result.fires[0]] == [1000 + 1 + 64]
    assert [fire.time - ANCHOR for fire in result.fires[1]] == [1200]
    assert [fire.time - ANCHOR for fire in result.fires[3]] == [1000 + 4 + 64]
    assert result.status == [LATE | REALIGN_LATE, 0, 0, LATE | REALIGN_LATE]


# RAMPS

def ramp_memories(segments, address=0, player=0):
    memories = blank_memories()
    for offset, segment in enumerate(segments):
        memories[player][(address + offset) & 0xFF] = segment_word(*segment)
    return memories


def ramp_times(result, channel):
    return [fire.time - ANCHOR for fire in result.fires[channel] if fire.ramp is not None]


def test_segment_times_durations_and_last_segment():
    segments = [(1, 1, 1), (2, 2, 15), (3, 3, 16), (4, 4, 40), (5, 5, 0), (6, 6, 16)]
    _, result = run([(10, 300, START_RAMP, 0x1, 0)], 600, ramp_memories(segments))
    assert ramp_times(result, 0) == [300, 316, 332, 348, 388]
    assert result.states[0][-1].slope == 5 and result.states[0][-1].step == 5


def test_addresses_wrap():
    segments = [(1, 0, 16), (2, 0, 16), (3, 0, 16), (4, 0, 0)]
    _, result = run([(10, 300, START_RAMP, 0x4, 254)], 600, ramp_memories(segments, 254, 2))
    assert [fire.ramp.slope for fire in result.fires[2]] == [1, 2, 3, 4]


def test_stop_inside_a_long_segment_clears_the_queued_segment():
    segments = [(0x100, 2, 300), (0x200, 3, 0)]
    _, result = run([(10, 200, START_RAMP, 0x1, 0), (260, 400, STOP_RAMP, 0x1, 0)], 700, ramp_memories(segments))
    assert ramp_times(result, 0) == [200, 400]
    assert result.states[0][-1].slope == 0 and result.states[0][-1].step == 0


def test_command_wins_over_a_segment_due_in_the_same_cycle():
    segments = [(0x100, 2, 300), (0x200, 3, 0)]
    _, result = run([(10, 200, START_RAMP, 0x1, 0), (260, 500, STOP_RAMP, 0x1, 0)], 700, ramp_memories(segments))
    assert ramp_times(result, 0) == [200, 500]
    assert result.fires[0][1].ramp.command


def test_player_keeps_two_waiting_commands_and_discards_a_third():
    segments = [(0x100, 1, 16)] * 40 + [(0, 0, 0)]
    messages = [(10, 200, START_RAMP, 0x1, 0), (20, 260, START_RAMP, 0x1, 0), (27, 240, STOP_RAMP, 0x1, 0),
                (34, 300, START_RAMP, 0x1, 0), (41, 220, STOP_RAMP, 0x1, 0)]
    _, result = run(messages, 500, ramp_memories(segments))
    assert ramp_times(result, 0) == [200, 216, 220]
    assert [fire.ramp.command for fire in result.fires[0]] == [True, False, True]
    assert result.player_status == 0x1


@pytest.mark.parametrize("transit", [(3, 1), (1, 0), (12, 4)])
def test_late_start_plays_its_ramp(transit):
    segments = [(0, 0, 80), (0x100, 2, 32), (0x200, 3, 0)]
    top, result = run([(100, 60, START_RAMP, 0x1, 0)], 400, ramp_memories(segments),
                      command_cycles=transit[0], segment_cycles=transit[1])
    fires = result.fires[0]
    assert fires[0].ramp.command and fires[0].time > 100
    assert [fire.time - ANCHOR for fire in fires[1:]] == [140, 172]
    assert result.status[0] == LATE


@pytest.mark.parametrize("transit", [(3, 1), (1, 0), (12, 4)])
def test_late_start_catches_up_with_late_segments(transit):
    segments = [(0, 0, 16)] * 3 + [(0x300, 1, 0)]
    _, result = run([(100, 90, START_RAMP, 0x2, 0)], 400, ramp_memories(segments, player=1),
                    command_cycles=transit[0], segment_cycles=transit[1])
    assert [fire.ramp.command for fire in result.fires[1]] == [True, False, False, False]
    assert result.fires[1][-1].time - ANCHOR == 138 and result.fires[1][-1].ramp.slope == 0x300
    assert result.status[1] == LATE


WRAP = 1 << 64


def test_set_time_into_the_wrap_queues_the_next_segment_behind_the_head():
    segments = [(1, 1, 16), (2, 2, 300), (3, 3, 100), (4, 4, 0)]
    link = {0: link_message(0x100, SET_TIME), 10: link_message(0x1C8, START_RAMP, 0x1, 0),
            240: link_message(WRAP - 2, SET_TIME)}
    top = Top(ramp_memories(segments))
    result = top.run(link, 1200)
    assert [fire.time for fire in result.fires[0]] == [0x1C8, 0x1D8, 0x304, 0x368]
    assert [fire.cycle for fire in result.fires[0]][2:] == [244 + 0x304, 244 + 0x368]
    assert ([0x304], [0x304, 0x368]) in [(before, after) for _, entry, before, after in top.tiles[0].arrivals]
    assert result.status[0] == 0


def test_segment_stamps_wrap_through_2_64():
    segments = [(1, 1, 200), (2, 2, 1000), (3, 3, 100), (4, 4, 0)]
    link = {0: link_message(WRAP - 1000, SET_TIME), 10: link_message(WRAP - 800, START_RAMP, 0x1, 0),
            300: link_message(WRAP - 2, SET_TIME)}
    top = Top(ramp_memories(segments))
    result = top.run(link, 1000)
    assert [fire.time for fire in result.fires[0]] == [WRAP - 800, 400, 500]
    assert ([WRAP - 600], [400]) in [(before, after) for _, entry, before, after in top.tiles[0].arrivals]
    assert result.status[0] == 0


def test_tile_queue_truncates_and_overflows():
    tile = Tile(1)
    tile.counter = 0

    def segment(timestamp, command=False):
        return (KIND_SEGMENT, segment_payload(timestamp, 1, command, 7, 1))
    for cycle, timestamp in enumerate((100, 120, 110, 105)):
        tile.clock(cycle, segment(timestamp))
    assert [entry.timestamp for entry in tile.segments] == [100, 105]
    tile.clock(4, segment(130))
    assert tile.status == RAMP_OVERFLOW
    tile.clock(5, segment(90, command=True))
    assert [entry.timestamp for entry in tile.commands] == [90]


def test_link_slope_in_the_cycle_of_a_segment():
    segments = [(0x100, 2, 16), (0x300, 5, 0)]
    _, result = run([(10, 200, START_RAMP, 0x1, 0), (20, 216, SET_SLOPE, 0x1, 0x77)], 400, ramp_memories(segments))
    fire = [fire for fire in result.fires[0] if fire.time == ANCHOR + 216][0]
    state = result.states[0][fire.cycle + 1]
    assert fire.ramp is not None and fire.update.slope == 0x77
    assert state.slope == 0x77 and state.step == 5


# DAC ENABLE

def running_link():
    link = {0: link_message(ANCHOR, SET_TIME), 20: link_message(ANCHOR + 100, SET_AMPLITUDE, 0xF, 30000)}
    for channel in range(4):
        link[27 + 7 * channel] = link_message(ANCHOR + 100, SET_FREQUENCY, 1 << channel, (channel + 1) << 40)
    return link


def channel_word(word, channel):
    return word >> (32 * channel) & 0xFFFF_FFFF


def enabled_channels(word):
    return [channel for channel in range(4) if channel_word(word, channel)]


def test_dac_enable_acts_from_the_edge_after_the_write_and_the_tiles_run_on():
    plain = Top(blank_memories()).run(running_link(), 400)
    gated = Top(blank_memories()).run(running_link(), 400, {200: 0xFFFF_FFFA, 260: 0x1F})
    assert gated.ungated == plain.dac and gated.states == plain.states and gated.fires == plain.fires
    assert all(enabled_channels(plain.dac[cycle]) == [0, 1, 2, 3] for cycle in (200, 201, 260, 261))
    for cycle in range(400):
        for channel in range(4):
            enabled = cycle <= 200 or cycle > 260 or channel in (1, 3)
            assert channel_word(gated.dac[cycle], channel) == (channel_word(plain.dac[cycle], channel) if enabled else 0)


def test_dac_enable_write_of_the_value_in_force_changes_nothing():
    dac = [0x1111_2222_3333_4444_5555_6666_7777_8888 + cycle for cycle in range(40)]
    assert gate(dac, {}) == dac
    assert gate(dac, {5: 0xF, 9: 0xFFFF_FFFF}) == dac
    cleared = gate(dac, {20: 0x0000_0010})
    assert cleared[:21] == dac[:21] and not any(cleared[21:])


def test_dac_enable_writes_in_succession():
    dac = [(1 << 128) - 1] * 20
    gated = gate(dac, {3: 0x5, 4: 0xA, 5: 0x5, 10: 0xF})
    assert [enabled_channels(word) for word in gated[3:12]] == [[0, 1, 2, 3], [0, 2], [1, 3]] + [[0, 2]] * 5 + [[0, 1, 2, 3]]
    with pytest.raises(ValueError):
        gate(dac, {-1: 0})


def test_dac_enable_register():
    registers = RegisterFile()
    assert registers.read(ADDRESS_DAC_ENABLE) == (DAC_ENABLE_RESET, False) == (0xF, False)
    assert not registers.write(ADDRESS_DAC_ENABLE, 0xFFFF_FFF0)
    assert registers.read(ADDRESS_DAC_ENABLE) == (0, False)
    assert not registers.write(ADDRESS_DAC_ENABLE + 3, 0x8000_0005)
    assert registers.read(ADDRESS_DAC_ENABLE + 2) == (5, False)
    assert registers.write(ADDRESS_TABLE_STATE + 4, 0xF) and registers.read(ADDRESS_TABLE_STATE + 4) == (0, True)
    assert registers.read(ADDRESS_DAC_ENABLE) == (5, False)


# DAC FORMAT

def offset_binary(word):
    return [(word >> (16 * sample) & 0xFFFF) ^ 0x8000 for sample in range(8)]


def test_dac_format_inverts_bit_15_of_every_sample_from_the_edge_after_the_write():
    plain = Top(blank_memories()).run(running_link(), 400)
    formatted = Top(blank_memories()).run(running_link(), 400, formats={200: 0xFFFF_FFFF, 260: 0xFFFF_FFFE})
    assert formatted.ungated == plain.dac and formatted.states == plain.states
    for cycle in range(400):
        if 200 < cycle <= 260:
            assert [formatted.dac[cycle] >> (16 * sample) & 0xFFFF for sample in range(8)] == offset_binary(plain.dac[cycle])
        else:
            assert formatted.dac[cycle] == plain.dac[cycle]


def test_dac_format_codes_of_full_scale_and_zero():
    samples = (32767, 0, -32767, -32768, 1, -1, 0x1234, 0)
    word = sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(samples))
    assert offset_binary(word) == [0xFFFF, 0x8000, 0x0001, 0x0000, 0x8001, 0x7FFF, 0x9234, 0x8000]
    formatted = gate([word, word], {}, {0: 1})
    assert formatted[0] == word
    assert [formatted[1] >> (16 * sample) & 0xFFFF for sample in range(8)] == offset_binary(word)


def test_disabled_channel_drives_the_zero_code_of_the_format():
    dac = [(1 << 128) - 1] * 12
    gated = gate(dac, {2: 0x5, 6: 0xF}, {4: 0x1, 8: 0x0})
    assert gated[:3] == dac[:3]
    assert [channel_word(gated[3], channel) for channel in range(4)] == [0xFFFF_FFFF, 0, 0xFFFF_FFFF, 0]
    assert [channel_word(gated[5], channel) for channel in range(4)] == [0x7FFF_7FFF, 0x8000_8000] * 2
    assert all(channel_word(gated[7], channel) == 0x7FFF_7FFF for channel in range(4))
    assert gated[9:] == dac[9:]
    with pytest.raises(ValueError):
        gate(dac, {3: 0x1}, {3: 0x1})
    with pytest.raises(ValueError):
        gate(dac, {}, {-2: 0x1})


def test_dac_format_write_that_leaves_the_bit_changes_nothing():
    dac = [0x1111_2222_3333_4444_5555_6666_7777_8888 + cycle for cycle in range(40)]
    assert gate(dac, {}, {5: 0xFFFF_FFFE, 9: 0x8000_0000}) == dac
    assert gate(dac, {}, {3: 0x1, 10: 0x3, 20: 0x1}) == gate(dac, {}, {3: 0x1})


def test_dac_format_register_and_id():
    registers = RegisterFile()
    assert registers.read(ADDRESS_ID) == (ID_VALUE, False) == (0xDD54_0003, False)
    assert registers.read(ADDRESS_DAC_FORMAT) == (DAC_FORMAT_RESET, False) == (0, False)
    assert not registers.write(ADDRESS_DAC_FORMAT, 0xFFFF_FFFF)
    assert registers.read(ADDRESS_DAC_FORMAT) == (1, False)
    assert not registers.write(ADDRESS_DAC_FORMAT + 2, 0xFFFF_FFFE)
    assert registers.read(ADDRESS_DAC_FORMAT + 3) == (0, False)
    assert not registers.write(ADDRESS_DAC_FORMAT, 0x8000_0001)
    for address in (0x0154, 0x016C, 0x01FC):
        assert registers.write(address, 0) and registers.read(address) == (0, True)
    assert registers.read(ADDRESS_DAC_FORMAT) == (1, False) and registers.read(ADDRESS_DAC_ENABLE) == (0xF, False)


# THE 512-SEGMENT DERIVATIVE

def derivative_memories(words):
    memories = [[0] * 512 for _ in range(4)]
    for (player, address), segment in words.items():
        memories[player][address] = segment_word(*segment)
    return memories


def test_derivative_register_map():
    registers = RegisterFile(DERIVATIVE)
    assert registers.read(ADDRESS_ID) == (0xDD54_0103, False)
    assert registers.read(ADDRESS_RAMP_WORDS) == (512, False) and registers.read(ADDRESS_RAMP_WORDS + 3) == (512, False)
    assert not registers.write(ADDRESS_RAMP_WORDS, 0) and registers.read(ADDRESS_RAMP_WORDS) == (512, False)
    for memory in range(4):
        for word in (0, 255, 256, 511):
            assert sram_address(memory, word, variant=DERIVATIVE) == 0x8000 + 0x1000 * memory + 8 * word
            assert not registers.write(sram_address(memory, word, variant=DERIVATIVE), 0x1000 * memory + word)
            assert not registers.write(sram_address(memory, word, True, DERIVATIVE), 0xA000_0000 | word)
    assert registers.memories[2][0] == 0xA000_0000_0000_2000 and registers.read(0xA000) == (0x2000, False)
    assert registers.read(0xBFFC) == (0xA000_01FF, False) and registers.read(0x8FF8) == (0x01FF, False)
    for address in (0xC000, 0xC004, 0xFFFC, 0x7FFC, 0x000C, 0x0154):
        assert registers.write(address, 0) and registers.read(address) == (0, True)


def test_base_register_map_is_kept():
    registers = RegisterFile(BASE)
    assert registers.read(ADDRESS_ID) == (0xDD54_0003, False)
    assert registers.write(ADDRESS_RAMP_WORDS, 0) and registers.read(ADDRESS_RAMP_WORDS) == (0, True)
    assert registers.write(0xA000, 0) and registers.read(0xA000) == (0, True)
    assert not registers.write(0x8FF8, 1) and registers.memories[1][255] == 0 and registers.hold == 1


def test_derivative_start_address_takes_bit_8():
    words = {(0, 5): (1, 0, 0), (0, 261): (2, 0, 0)}
    _, result = run([(10, 300, START_RAMP, 0x1, 0x105)], 400, derivative_memories(words))
    assert [fire.ramp.slope for fire in result.fires[0]] == [2]
    _, result = run([(10, 300, START_RAMP, 0x1, 0xFF_FFFF_FFFF_FE05)], 400, derivative_memories(words))
    assert [fire.ramp.slope for fire in result.fires[0]] == [1]
    base = blank_memories()
    base[0][5] = segment_word(1, 0, 0)
    _, result = run([(10, 300, START_RAMP, 0x1, 0x105)], 400, base)
    assert [fire.ramp.slope for fire in result.fires[0]] == [1]


def test_derivative_addresses_run_across_the_halves_and_wrap_at_512():
    words = {(1, 255): (1, 0, 16), (1, 256): (2, 0, 16), (1, 257): (3, 0, 0),
             (1, 510): (4, 0, 16), (1, 511): (5, 0, 16), (1, 0): (6, 0, 0)}
    _, result = run([(10, 300, START_RAMP, 0x2, 255), (200, 600, START_RAMP, 0x2, 510)], 800, derivative_memories(words))
    assert [fire.ramp.slope for fire in result.fires[1]] == [1, 2, 3, 4, 5, 6]
    assert ramp_times(result, 1) == [300, 316, 332, 600, 616, 632]


def test_derivative_command_segment_takes_one_cycle_more():
    top = Top(derivative_memories({}))
    assert top.variant is DERIVATIVE and top.players[0].command_cycles == 4
    assert Top(blank_memories()).players[0].command_cycles == 3


def test_tops_have_four_tables_of_one_length():
    with pytest.raises(ValueError):
        Top([[0] * 256, [0] * 512, [0] * 256, [0] * 256])
    with pytest.raises(ValueError):
        Top([[0] * 300 for _ in range(4)])


# SELF-TEST AND TABLE STATE

def self_test_top(memories=None, **options):
    top = Top(memories or blank_memories(), **options)
    return top


def test_self_test_run_lengths():
    assert BASE.bist_access_cycles == 7 * 10 * 256 + 5 * 256 == 19_200
    assert DERIVATIVE.bist_access_cycles == 7 * 15 * 512 + 7 * 512 == 57_344
    assert BASE.bist_cycles == 19_204 and DERIVATIVE.bist_cycles == 57_348


def test_new_registers_after_reset():
    for variant, identity in ((BASE, 0xDD54_0003), (DERIVATIVE, 0xDD54_0103)):
        registers = RegisterFile(variant)
        assert registers.read(ADDRESS_ID) == (identity, False)
        assert registers.read(ADDRESS_BIST_CONTROL) == (0, False)
        assert registers.read(ADDRESS_BIST_STATUS) == (0, False)
        assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)
        for memory in range(4):
            for offset in (0, 4, 8):
                assert registers.read(ADDRESS_BIST_FAIL + 0x10 * memory + offset) == (0, False)
            assert registers.write(ADDRESS_BIST_FAIL + 0x10 * memory + 12, 0)
            assert registers.read(ADDRESS_BIST_FAIL + 0x10 * memory + 12) == (0, True)
        for address in (0x0154, 0x0158, 0x015C, 0x01A0, 0x01FC):
            assert registers.write(address, 0) and registers.read(address) == (0, True)


def test_table_state_register():
    registers = RegisterFile()
    assert not registers.write(ADDRESS_TABLE_STATE, 0xFFFF_FFFE)
    assert registers.read(ADDRESS_TABLE_STATE) == (0, False)
    assert not registers.write(ADDRESS_TABLE_STATE, 1)
    assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)
    registers.bist.dropped = True
    assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_DROPPED, False)
    assert not registers.write(ADDRESS_TABLE_STATE, 0xFFFF_FFFE)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_DROPPED, False)

    # no write of a BIST_STATUS flag changes HELD
    for held in (0, 1):
        registers.write(ADDRESS_TABLE_STATE, held)
        registers.bist.dropped = True
        assert not registers.write(ADDRESS_BIST_STATUS, 0xFFFF_FFFF)
        assert registers.read(ADDRESS_BIST_STATUS) == (0, False)
        assert registers.read(ADDRESS_TABLE_STATE) == (held, False)


def test_table_state_zero_ignored_while_window_refused():
    registers = RegisterFile()
    registers.bist.window_refused = True
    assert not registers.write(ADDRESS_TABLE_STATE, 0)
    assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)
    assert not registers.write(ADDRESS_BIST_STATUS, BIST_WINDOW_REFUSED)
    assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)
    assert not registers.write(ADDRESS_TABLE_STATE, 0)
    assert registers.read(ADDRESS_TABLE_STATE) == (0, False)


def test_ramp_starts_are_dropped_while_the_tables_are_held():
    memories = ramp_memories([(0x100, 5, 16), (0, 0, 0)])
    messages = [(10, 300, START_RAMP, 0x1, 0), (20, 400, STOP_RAMP, 0x1, 0), (30, 500, SET_AMPLITUDE, 0x1, 1000)]
    top, result = run(messages, 700, memories, held=True)
    assert result.drops == [11] and result.bist.dropped and result.held
    assert result.bist.status_word() == BIST_DROPPED
    assert [fire.update.amplitude for fire in result.fires[0] if fire.update is not None] == [1000]
    assert ramp_times(result, 0) == [400]
    _, result = run(messages, 700, ramp_memories([(0x100, 5, 16), (0, 0, 0)]))
    assert not result.drops and not result.bist.dropped and ramp_times(result, 0) == [300, 316, 400]


def test_empty_start_mask_is_no_ramp_start():
    _, result = run([(10, 300, START_RAMP, 0x0, 0)], 400, held=True)
    assert not result.bist.dropped and not result.drops


def test_table_state_write_acts_on_starts_from_its_edge():
    memories = ramp_memories([(0x100, 5, 16), (0, 0, 0)])
    link = {0: link_message(ANCHOR, SET_TIME), 10: link_message(ANCHOR + 300, START_RAMP, 1, 0),
            20: link_message(ANCHOR + 400, START_RAMP, 1, 0)}
    # the start is at the head in cycle 11, and a write at edge 11 holds its value in that cycle
    for edge, kept in ((11, [300, 316, 400, 416]), (12, [400, 416])):
        result = Top([list(memory) for memory in memories], held=True).run(link, 600, controls={edge: [(ADDRESS_TABLE_STATE, 0)]})
        assert ramp_times(result, 0) == kept and not result.held
    result = Top(memories, held=True).run(link, 600, controls={30: [(ADDRESS_TABLE_STATE, 0)], 40: [(ADDRESS_TABLE_STATE, 1)]})
    assert result.held and result.bist.dropped

    # a BIST_STATUS write clears DROPPED and leaves HELD, and WINDOW_REFUSED keeps HELD against a write of 0
    result = Top(memories, held=True).run(link, 600, controls={30: [(ADDRESS_BIST_STATUS, 0xFFFF_FFFF)]})
    assert result.held and not result.bist.dropped and result.drops == [11, 21]
    refused = dds_model.BistStatus(window_refused=True)
    result = Top(memories, held=True, bist=refused).run(link, 600, controls={5: [(ADDRESS_TABLE_STATE, 0)]})
    assert result.held and result.drops == [11, 21]
    result = Top(memories, held=True, bist=refused).run(
        link, 600, controls={5: [(ADDRESS_BIST_STATUS, BIST_WINDOW_REFUSED), (ADDRESS_TABLE_STATE, 0)]})
    assert not result.held and not result.drops


def test_self_test_run_is_busy_then_done_and_holds_the_tables():
    top = self_test_top(ramp_memories([(0x100, 5, 16), (0, 0, 0)]))
    result = top.run({0: link_message(ANCHOR, SET_TIME)}, BASE.bist_cycles + 40, controls={20: [(ADDRESS_BIST_CONTROL, 1)]})
    assert result.runs == [(20, 20 + BASE.bist_cycles)] and not result.refusals
    assert result.bist.done and not result.bist.busy and result.bist.status_word() == BIST_DONE
    assert result.held and all(word is None for memory in top.memories for word in memory)


def test_self_test_start_refused_while_busy_and_while_a_player_is_active():
    link = {0: link_message(ANCHOR, SET_TIME), 10: link_message(ANCHOR + 300, START_RAMP, 1, 0)}
    memories = ramp_memories([(0x100, 5, 16), (0, 0, 0)])
    result = Top(memories).run(link, 400, controls={12: [(ADDRESS_BIST_CONTROL, 1)], 200: [(ADDRESS_BIST_CONTROL, 3)]})
    assert result.refusals == [12, 200] and not result.runs and result.bist.refused
    assert ramp_times(result, 0) == [300, 316]
    result = Top(memories).run(link, 400, controls={340: [(ADDRESS_BIST_CONTROL, 1)], 360: [(ADDRESS_BIST_CONTROL, 1)],
                                                   370: [(ADDRESS_BIST_STATUS, BIST_REFUSED)]})
    assert result.runs == [(340, 340 + BASE.bist_cycles)] and result.refusals == [360]
    assert result.bist.busy and not result.bist.refused and result.bist.status_word() == BIST_BUSY


def test_ramp_whose_last_segment_was_sent_does_not_block_a_start():
    # segment 1 (duration 0) of the ramp at 300 is sent before edge 305 and fires at 316
    link = {0: link_message(ANCHOR, SET_TIME), 10: link_message(ANCHOR + 300, START_RAMP, 1, 0)}
    for edge, accepted in ((304, False), (305, True)):
        result = Top(ramp_memories([(0x100, 5, 16), (0, 0, 0)])).run(link, 400, controls={edge: [(ADDRESS_BIST_CONTROL, 1)]})
        assert bool(result.runs) == accepted and bool(result.refusals) == (not accepted)
        assert ramp_times(result, 0) == [300, 316]


def test_self_test_start_refused_with_a_ramp_start_at_the_head():
    link = {0: link_message(ANCHOR, SET_TIME), 10: link_message(ANCHOR + 300, START_RAMP, 1, 0)}
    # the start is at the head in cycle 11, decided at edge 12
    for edge, refused in ((11, False), (12, True)):
        memories = ramp_memories([(0x100, 5, 16), (0, 0, 0)])
        result = Top(memories).run(link, 400, controls={edge: [(ADDRESS_BIST_CONTROL, 1)]})
        assert bool(result.refusals) == refused
        assert (result.drops == [11]) == (not refused)


def test_ramp_starts_dropped_during_a_run_and_table_state_zero_ignored():
    link = {0: link_message(ANCHOR, SET_TIME), 100: link_message(ANCHOR + 300, START_RAMP, 1, 0)}
    top = self_test_top()
    result = top.run(link, 400, controls={20: [(ADDRESS_BIST_CONTROL, 1)], 50: [(ADDRESS_TABLE_STATE, 0)]})
    assert result.drops == [101] and result.held and result.bist.busy


def test_derivative_self_test_run():
    memories = [[0] * 512 for _ in range(4)]
    result = Top(memories).run({0: link_message(ANCHOR, SET_TIME)}, DERIVATIVE.bist_cycles + 10,
                               controls={5: [(ADDRESS_BIST_CONTROL, 1)]})
    assert result.runs == [(5, 5 + 57_348)] and result.bist.done


def test_player_refuses_a_word_of_a_held_table():
    memories = blank_memories()
    memories[0][3] = None
    with pytest.raises(ValueError):
        run([(10, 300, START_RAMP, 0x1, 3)], 400, memories)


def test_self_test_accesses_give_the_run_lengths():
    for variant in (BASE, DERIVATIVE):
        accesses = list(dds_model.march_accesses(variant.ramp_words))
        writes = sum(1 for access in accesses if access[1])
        assert writes + (len(accesses) - writes) * variant.sram_read_cycles == variant.bist_access_cycles
    assert [dds_model.background(index) for index in range(7)] == [
        0, 0xAAAA_AAAA_AAAA_AAAA, 0xCCCC_CCCC_CCCC_CCCC, 0xF0F0_F0F0_F0F0_F0F0, 0xFF00_FF00_FF00_FF00,
        0xFFFF_0000_FFFF_0000, 0xFFFF_FFFF_0000_0000]


def test_self_test_elements_in_order():
    words = 256
    accesses = list(dds_model.march_accesses(words))
    full = dds_model.FULL_WORD
    up = list(range(words))
    march = 5 * words + 5 * words

    # the first and last March elements run ascending, the fourth and fifth descending
    for index in range(7):
        zero = dds_model.background(index)
        block = accesses[index * march:(index + 1) * march]
        assert block[:words] == [(address, True, zero, full) for address in up]
        assert block[-words:] == [(address, False, zero, full) for address in up]
        assert [access[0] for access in block[5 * words:7 * words:2]] == up[::-1]

    # bit mask element
    odd, even = 0xAAAA_AAAA_AAAA_AAAA, 0x5555_5555_5555_5555
    assert accesses[7 * march:7 * march + 5] == [(0, True, 0, full), (0, True, full, even), (0, False, even, full),
                                                 (0, True, odd, odd), (0, False, full, full)]
    assert len(accesses) == 7 * march + 5 * words


def test_self_test_fail_capture():
    srams = [dds_model.Sram(256), dds_model.StuckBit(256, 37, 5, 0), dds_model.StuckBit(256, 0, 63, 1),
             dds_model.IgnoredMask(256)]
    assert dds_model.self_test(srams) == ((None, 37, 0, 0), (0, 1 << 5, 1 << 63, 0xAAAA_AAAA_AAAA_AAAA))
    assert dds_model.self_test([dds_model.AliasedWord(512, 10, 11)]) == ((11,), (dds_model.FULL_WORD,))


def test_self_test_catches_a_mask_bit_stuck_either_way():
    # A mask bit stuck at 1 under the 0xAAAA... write shows only because that write's data is 0xAAAA...
    srams = [dds_model.StuckMaskBit(256, 0, 1), dds_model.StuckMaskBit(256, 1, 1), dds_model.StuckMaskBit(256, 0, 0),
             dds_model.StuckMaskBit(256, 1, 0)]
    assert dds_model.self_test(srams) == ((0, 0, 0, 0), (1, 2, 1, 2))


def test_self_test_fails_in_the_registers():
    srams = [dds_model.Sram(256), dds_model.StuckBit(256, 200, 40, 1), dds_model.Sram(256), dds_model.Sram(256)]
    link = {0: link_message(ANCHOR, SET_TIME)}
    result = Top(blank_memories(), srams=srams).run(link, BASE.bist_cycles + 20, controls={10: [(ADDRESS_BIST_CONTROL, 1)]})
    assert result.bist.status_word() == BIST_DONE | 0x2 << 4
    registers = RegisterFile()
    registers.settle(result)
    assert registers.read(ADDRESS_BIST_STATUS) == (0x22, False)
    assert [registers.read(ADDRESS_BIST_FAIL + 0x10 + offset)[0] for offset in (0, 4, 8)] == [200, 0, 1 << 8]
    assert registers.read(ADDRESS_BIST_FAIL)[0] == 0
    result = Top(blank_memories(), bist=result.bist).run(link, 40, controls={10: [(ADDRESS_BIST_CONTROL, 1)]})
    assert result.bist.status_word() == BIST_BUSY


def test_register_view_of_a_run():
    registers = RegisterFile()
    registers.write(sram_address(0, 1), 5)
    registers.write(sram_address(0, 1, True), 6)
    assert not registers.write(ADDRESS_TABLE_STATE, 0)
    assert not registers.write(ADDRESS_BIST_CONTROL, 1)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_BUSY, False)
    assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)
    assert not registers.write(ADDRESS_BIST_CONTROL, 1)
    assert not registers.write(ADDRESS_TABLE_STATE, 0)
    assert registers.read(sram_address(0, 1)) == (0, False)
    assert not registers.write(sram_address(0, 1, True), 7)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_BUSY | BIST_REFUSED | BIST_WINDOW_REFUSED, False)
    assert registers.read(ADDRESS_TABLE_STATE) == (TABLE_HELD, False)

    # while the bounds cannot tell busy from done, those bits are left out and window accesses are refused
    reads = 0
    while registers.known_bits(ADDRESS_BIST_STATUS) == 0xFFFF_FFFF:
        registers.read(ADDRESS_BIST_STATUS)
        reads += 1
    assert registers.known_bits(ADDRESS_BIST_STATUS) == 0xFFFF_FFFC
    with pytest.raises(ValueError):
        registers.read(sram_address(0, 1))
    while registers.known_bits(ADDRESS_BIST_STATUS) != 0xFFFF_FFFF:
        registers.read(ADDRESS_BIST_STATUS)
        reads += 1
    # eight accesses before the loop and the refused window read count too
    assert 9 * (reads + 8) <= BASE.bist_cycles + 1 < 9 * (reads + 9)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_DONE | BIST_REFUSED | BIST_WINDOW_REFUSED, False)
    assert not registers.write(ADDRESS_BIST_STATUS, 0xFFFF_FFF3)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_DONE | BIST_REFUSED | BIST_WINDOW_REFUSED, False)
    assert not registers.write(ADDRESS_BIST_STATUS, BIST_REFUSED | BIST_WINDOW_REFUSED)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_DONE, False)
    with pytest.raises(ValueError):
        registers.read(sram_address(0, 1))
    registers.write(sram_address(0, 1), 8)
    registers.write(sram_address(0, 1, True), 9)
    assert registers.memories[0][1] == 0x9_0000_0008 and registers.read(sram_address(0, 1, True)) == (9, False)
    assert not registers.write(ADDRESS_TABLE_STATE, 0) and registers.read(ADDRESS_TABLE_STATE) == (0, False)


def test_register_view_refuses_a_start_while_a_player_is_active():
    registers = RegisterFile()
    registers.players_active = True
    registers.write(ADDRESS_TABLE_STATE, 0)
    registers.write(ADDRESS_BIST_CONTROL, 1)
    assert registers.read(ADDRESS_BIST_STATUS) == (BIST_REFUSED, False) and registers.read(ADDRESS_TABLE_STATE) == (0, False)


# GENERATED CASES

def test_cases_do_not_depend_on_ramp_transit():
    builds = [gen_cases.updates_case, gen_cases.realign_case, gen_cases.boundary_case, gen_cases.wrap_case, gen_cases.carry_case,
              gen_cases.ramps_case, gen_cases.commands_case, gen_cases.workload_case, gen_cases.dac_enable_case,
              gen_cases.dac_format_case, gen_cases.sweep_case, gen_cases.late_case, gen_cases.crowded_case,
              gen_cases.peak_case, gen_cases.tables_case, gen_cases.pipeline_case, gen_cases.slots_case,
              gen_cases.bist_case, gen_cases.held_case]
    builds += [functools.partial(build, DERIVATIVE) for build in gen_cases.DERIVATIVE_BUILDS]
    for build in builds:
        case = build()
        for command_cycles, segment_cycles in ((1, 0), (12, 4)):
            other = case.rerun(command_cycles=command_cycles, segment_cycles=segment_cycles)
            assert other.dac == case.result.dac
            assert (other.status, other.player_status) == (case.result.status, case.result.player_status)


@pytest.mark.parametrize("variant", [BASE, DERIVATIVE])
def test_self_test_case_waits_for_the_whole_run(variant):
    case = gen_cases.bist_case(variant)
    status = [access for access in case.apb if access[2] == ADDRESS_BIST_STATUS and access[0] == gen_cases.READ]
    waits = [access for access in status if access[4] == 0xFFFF_FFFC]
    assert len(waits) == case.waits
    start = next(index for index, access in enumerate(case.apb) if access[2] == ADDRESS_BIST_CONTROL and access[0] == gen_cases.WRITE)
    end = max(index for index, access in enumerate(case.apb) if access[4] == 0xFFFF_FFFC)
    assert 9 * (end + 1 - start) > variant.bist_cycles + 1
    assert case.apb[end + 1][2:] == (ADDRESS_BIST_STATUS, BIST_DONE | BIST_WINDOW_REFUSED, 0xFFFF_FFFF)


def test_held_case_drops_every_start():
    case = gen_cases.held_case()
    starts = [cycle for cycle, message in case.link.items() if message >> 60 & 15 == START_RAMP]
    assert case.result.drops == [cycle + 1 for cycle in sorted(starts)]
    assert [access[3] for access in case.apb if access[2] == ADDRESS_TABLE_STATE and access[0] == gen_cases.READ] == [
        TABLE_HELD, 0, TABLE_HELD, TABLE_HELD, TABLE_HELD, 0]
    assert [access[3] for access in case.apb if access[2] == ADDRESS_BIST_STATUS and access[0] == gen_cases.READ] == [
        BIST_DROPPED, 0]


def test_committed_cases_match_the_generator(tmp_path):
    committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    gen_cases.write_all(tmp_path)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert written == sorted(path.relative_to(committed) for path in committed.rglob("*.hex"))
    for path in written:
        assert (tmp_path / path).read_text() == (committed / path).read_text(), path


def test_case_files_follow_the_format(tmp_path):
    gen_cases.write_all(tmp_path)
    for folder in sorted(path for path in tmp_path.iterdir() if not path.name.startswith("tile")):
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        link = (folder / "link.hex").read_text().split()
        apb = (folder / "apb.hex").read_text().split()
        dac = (folder / "dac.hex").read_text().split()
        assert link[-1] == "f" * 40 and apb[-1] == "f" * 24
        assert meta[1:4] == [len(dac), len(link) - 1, len(apb) - 1]
        assert all(len(line) == 40 for line in link) and all(len(line) == 24 for line in apb)
        assert all(len(line) == 32 for line in dac) and len(dac) <= 12000
        offsets = [int(line, 16) >> 128 for line in link[:-1]]
        assert offsets[0] == 0 and int(link[0], 16) >> 60 & 15 == SET_TIME
        assert all(later - earlier >= 7 for earlier, later in zip(offsets, offsets[1:]))
        events = folder / "events.hex"
        assert meta[4] == (len(events.read_text().split()) if events.exists() else 0)
        writes = []
        for name in ("enable.hex", "format.hex"):
            lines = (folder / name).read_text().split() if (folder / name).exists() else []
            assert all(len(line) == 24 for line in lines)
            assert all(int(line[16:], 16) in (0xFFFF_FFFF, int(line[8:16], 16) & (15 if name == "enable.hex" else 1))
                       for line in lines)
            writes += [(int(line[:8], 16), int(line[16:], 16)) for line in lines]
        assert len(meta) in (7, 9) and meta[5:7] == [
            len((folder / name).read_text().split()) if (folder / name).exists() else 0 for name in ("enable.hex", "format.hex")]
        assert len(meta) == 7 or meta[7] < meta[8] <= len(dac)
        phases = {int(line[1], 16) for line in apb[:-1]}
        assert phases <= {0, 1, 2} and (2 not in phases or not writes)
        writes.sort()
        assert all(edge % 8 == 0 for edge, _ in writes)
        assert all(later - earlier >= (16 if read == 0xFFFF_FFFF else 48)
                   for (earlier, read), (later, _) in zip(writes, writes[1:]))
        assert not writes or writes[-1][0] + 48 < len(dac)
    assert (tmp_path / "dac_enable" / "enable.hex").exists()
    assert len((tmp_path / "peak" / "meta.hex").read_text().split()) == 9
    assert (tmp_path / "dac_format" / "format.hex").exists() and (tmp_path / "dac_format" / "enable.hex").exists()
    assert sum(path.stat().st_size for path in tmp_path.rglob("*")) < 10_000_000


def test_tile_case_files_follow_the_format(tmp_path):
    gen_cases.write_all(tmp_path)
    folders = sorted(path for path in tmp_path.iterdir() if path.name.startswith("tile"))
    assert [folder.name for folder in folders] == ["tile0", "tile1", "tile2", "tile3"]
    for position, folder in enumerate(folders):
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        chain = (folder / "chain.hex").read_text().split()
        resets = (folder / "reset.hex").read_text().split()
        outputs = (folder / "out.hex").read_text().split()
        assert meta == [position, len(outputs), len(chain), len(resets)] and len(outputs) <= 8192
        assert all(len(line) == 41 and int(line[8], 16) < 4 for line in chain)
        assert all(len(line) == 16 for line in resets) and all(len(line) == 9 for line in outputs)
        cycles = [int(line[:8], 16) for line in chain]
        assert cycles == sorted(set(cycles)) and cycles[0] > 0 and cycles[-1] < len(outputs)
        for line in resets:
            start, length = int(line[:8], 16), int(line[8:], 16)
            assert length >= 16
            assert all(int(line, 16) == 0 for line in outputs[start + 1:start + length + 1])


# TILE CASES

def tile_run(words, cycles, resets=()):
    case = gen_cases.TileCase("probe", 2, seed=1)
    for cycle, (kind, payload) in words.items():
        case.put(cycle, kind, payload)
    for cycle, length in resets:
        case.resets.append((cycle, length))
    return case.run(cycles)


def test_tile_case_outputs_follow_the_pair_eight_cycles_later():
    words = {3: (gen_cases.KIND_LINK, link_message(20, SET_AMPLITUDE, 0x4, 30000)),
             4: (gen_cases.KIND_LINK, link_message(20, SET_FREQUENCY, 0x4, 1 << 44))}
    case = tile_run(words, 60)
    fire = [fire for fire in case.fires if fire.time == 20][0]
    assert fire.cycle == 20
    assert all(value == 0 for value in case.outputs[:fire.cycle + 9])
    assert case.outputs[fire.cycle + 9] & 0xFFFF_FFFF != 0


def test_tile_case_restarts_the_counter_after_a_reset():
    late = {10: (gen_cases.KIND_LINK, link_message(5, SET_AMPLITUDE, 0x4, 100))}
    case = tile_run(late, 40)
    assert case.outputs[13] >> 32 == LATE
    words = {40: (gen_cases.KIND_LINK, link_message(30, SET_AMPLITUDE, 0x4, 100))}
    case = tile_run(words, 80, resets=[(4, 16)])
    assert [fire.cycle for fire in case.fires] == [20 + 30]
    assert all(value >> 32 == 0 for value in case.outputs)


def test_tile_case_refuses_a_word_in_the_reset():
    with pytest.raises(gen_cases.CaseError):
        tile_run({10: (KIND_SEGMENT, segment_payload(50, 2, False, 1, 1))}, 40, resets=[(4, 16)])

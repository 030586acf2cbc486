#!/usr/bin/env python3
"""Bit-exact transaction-level model of Kirkbean-CORR."""

import argparse
import sys

CHANNELS = 16
STATE_WORDS = 64
BURST_SAMPLES = 256
PRIMARY_CHIPS = 10230
SECONDARY_CHIPS = 100
REGISTER_ONES = 0x3FFF
SYNC = 0xE5A1B0C5

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1

# carrier table, 16 phases
COSINE = (16, 15, 11, 6, 0, -6, -11, -15, -16, -15, -11, -6, 0, 6, 11, 15)
SINE = (0, 6, 11, 15, 16, 15, 11, 6, 0, -6, -11, -15, -16, -15, -11, -6)

# replica points, 45 degrees apart
POINTS = ((7, 0), (5, 5), (0, 7), (-5, 5), (-7, 0), (-5, -5), (0, -7), (5, -5))

# feedback polynomials, coefficient of x^i in bit i
E5A_REGISTER1 = 0o40503
E5A_REGISTER2 = 0o50661
E5B_REGISTER1 = 0o64021
E5B_REGISTER2 = 0o43143

# ring registers used by the testcases
REGISTER_CONFIG_NUMBER = 0x003
REGISTER_CHANNEL_ENABLE = 0x004
REGISTER_EPOCH_CONTROL = 0x005
REGISTER_WEIGHT = 0x010


def check_fine_taps(fine_taps):
    if fine_taps % 2 or not 40 <= fine_taps <= 58:
        raise ValueError(f"FINE_TAPS must be even and in 40..58, not {fine_taps}")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Wipe-off and rotation

def round_quarter(value):
    magnitude = (abs(value) + 2) // 4
    return -magnitude if value < 0 else magnitude


def wipe_off(sample_i, sample_q, phase_index):
    cosine = COSINE[phase_index]
    sine = SINE[phase_index]
    u = sample_i * cosine + sample_q * sine
    v = sample_q * cosine - sample_i * sine
    return saturate(round_quarter(u), 6), saturate(round_quarter(v), 6)


def rotate(wiped_i, wiped_q, index):
    point_i, point_q = POINTS[index]
    return (wiped_i * point_i + wiped_q * point_q,
            wiped_q * point_i - wiped_i * point_q)


def rotations(wiped_i, wiped_q):
    return [rotate(wiped_i, wiped_q, index) for index in range(8)]


# Code generators

def lfsr_step(value, polynomial):
    feedback = ((value & (polynomial >> 1) & REGISTER_ONES).bit_count()) & 1
    return ((value << 1) & REGISTER_ONES) | feedback


def registers_at_chip(chip, start_a, start_b):
    a1 = b1 = REGISTER_ONES
    a2 = start_a
    b2 = start_b
    for _ in range(chip):
        a1 = lfsr_step(a1, E5A_REGISTER1)
        a2 = lfsr_step(a2, E5A_REGISTER2)
        b1 = lfsr_step(b1, E5B_REGISTER1)
        b2 = lfsr_step(b2, E5B_REGISTER2)
    return a1, a2, b1, b2


# Replica entries and indices

def make_entry(subcarrier_octant, code_b, code_a):
    return (subcarrier_octant << 2) | (code_b << 1) | code_a


def entry_a(entry):
    return entry & 1


def entry_b(entry):
    return (entry >> 1) & 1


def entry_octant(entry):
    return entry >> 2


def fine_index(entry):
    octant = entry_octant(entry)
    index_a = (2 + 4 * entry_a(entry) - octant) % 8
    index_b = (2 + 4 * entry_b(entry) + octant) % 8
    difference = (index_b - index_a) % 8
    if difference == 2:
        return (index_a + 1) % 8
    if difference == 6:
        return (index_a - 1) % 8
    return index_a


def e5a_index(code_entry, centre_entry):
    return (2 + 4 * entry_a(code_entry) - entry_octant(centre_entry)) % 8


def e5b_index(code_entry, centre_entry):
    return (2 + 4 * entry_b(code_entry) + entry_octant(centre_entry)) % 8


FINE_INDEX = tuple(fine_index(entry) for entry in range(32))


# State RAM words of one channel

class ChannelControl:
    """Word 4c, written by firmware only."""

    def __init__(self, carrier_rate=0, subcarrier_rate=0, code_rate=0, code_step=0,
                 subcarrier_step=0, code_request=0, subcarrier_request=0,
                 sideband_spacing=0, start_a=REGISTER_ONES, start_b=REGISTER_ONES):
        self.carrier_rate = carrier_rate
        self.subcarrier_rate = subcarrier_rate
        self.code_rate = code_rate
        self.code_step = code_step
        self.subcarrier_step = subcarrier_step
        self.code_request = code_request
        self.subcarrier_request = subcarrier_request
        self.sideband_spacing = sideband_spacing
        self.start_a = start_a
        self.start_b = start_b

    def pack(self):
        return ((self.carrier_rate & MASK32)
                | (self.subcarrier_rate & MASK32) << 32
                | (self.code_rate & MASK32) << 64
                | (self.code_step & MASK32) << 96
                | (self.subcarrier_step & MASK32) << 128
                | (self.code_request & 1) << 160
                | (self.subcarrier_request & 1) << 161
                | (self.sideband_spacing & 0x1F) << 162
                | (self.start_a & REGISTER_ONES) << 167
                | (self.start_b & REGISTER_ONES) << 181)

    @classmethod
    def unpack(cls, word):
        return cls(carrier_rate=field(word, 0, 32),
                   subcarrier_rate=field(word, 32, 32),
                   code_rate=field(word, 64, 32),
                   code_step=signed(field(word, 96, 32), 32),
                   subcarrier_step=signed(field(word, 128, 32), 32),
                   code_request=field(word, 160, 1),
                   subcarrier_request=field(word, 161, 1),
                   sideband_spacing=field(word, 162, 5),
                   start_a=field(word, 167, 14),
                   start_b=field(word, 181, 14))


class SecondaryCodes:
    """Word 4c+3, bit i = chip i, 1 means -1."""

    def __init__(self, code_a=0, code_b=0):
        self.code_a = code_a
        self.code_b = code_b

    def pack(self):
        mask = (1 << SECONDARY_CHIPS) - 1
        return (self.code_a & mask) | (self.code_b & mask) << 128

    @classmethod
    def unpack(cls, word):
        return cls(field(word, 0, SECONDARY_CHIPS), field(word, 128, SECONDARY_CHIPS))


class ChannelState:
    """Words 4c+1 and 4c+2, stored by the sequencer after every burst."""

    def __init__(self, fine_taps, carrier_phase=0, subcarrier_phase=0, code_phase=0,
                 chip_count=0, secondary_index=0, registers=None, code_acknowledge=0,
                 subcarrier_acknowledge=0, borrow_pending=0, history=None):
        self.fine_taps = fine_taps
        self.carrier_phase = carrier_phase
        self.subcarrier_phase = subcarrier_phase
        self.code_phase = code_phase
        self.chip_count = chip_count
        self.secondary_index = secondary_index
        if registers is None:
            registers = (REGISTER_ONES,) * 4
        self.a1, self.a2, self.b1, self.b2 = registers
        self.code_acknowledge = code_acknowledge
        self.subcarrier_acknowledge = subcarrier_acknowledge
        self.borrow_pending = borrow_pending
        self.history = list(history) if history is not None else [0] * fine_taps

    def copy(self):
        return ChannelState(self.fine_taps, self.carrier_phase, self.subcarrier_phase,
                            self.code_phase, self.chip_count, self.secondary_index,
                            (self.a1, self.a2, self.b1, self.b2), self.code_acknowledge,
                            self.subcarrier_acknowledge, self.borrow_pending, self.history)

    def pack(self):
        first = ((self.carrier_phase & MASK32)
                 | (self.subcarrier_phase & MASK32) << 32
                 | (self.code_phase & MASK32) << 64
                 | (self.chip_count & REGISTER_ONES) << 96
                 | (self.secondary_index & 0x7F) << 110
                 | self.a1 << 117
                 | self.a2 << 131
                 | self.b1 << 145
                 | self.b2 << 159
                 | self.code_acknowledge << 173
                 | self.subcarrier_acknowledge << 174
                 | self.borrow_pending << 175)
        second = 0
        for position, entry in enumerate(self.history):
            if position < 16:
                first |= entry << (176 + 5 * position)
            else:
                second |= entry << (5 * (position - 16))
        return first, second

    @classmethod
    def unpack(cls, fine_taps, first, second):
        history = [field(first, 176 + 5 * position, 5) for position in range(16)]
        history += [field(second, 5 * (position - 16), 5)
                    for position in range(16, fine_taps)]
        registers = (field(first, 117, 14), field(first, 131, 14),
                     field(first, 145, 14), field(first, 159, 14))
        return cls(fine_taps,
                   carrier_phase=field(first, 0, 32),
                   subcarrier_phase=field(first, 32, 32),
                   code_phase=field(first, 64, 32),
                   chip_count=field(first, 96, 14),
                   secondary_index=field(first, 110, 7),
                   registers=registers,
                   code_acknowledge=field(first, 173, 1),
                   subcarrier_acknowledge=field(first, 174, 1),
                   borrow_pending=field(first, 175, 1),
                   history=history)

    def snapshot(self):
        return ((self.carrier_phase & MASK32)
                | (self.subcarrier_phase & MASK32) << 32
                | (self.code_phase & MASK32) << 64
                | self.chip_count << 96
                | self.secondary_index << 110
                | self.borrow_pending << 117)


# Replica generator

def chip_advance(control, state):
    if state.chip_count == PRIMARY_CHIPS - 1:
        state.chip_count = 0
        state.a1 = state.b1 = REGISTER_ONES
        state.a2 = control.start_a
        state.b2 = control.start_b
        state.secondary_index = 0 if state.secondary_index == SECONDARY_CHIPS - 1 \
            else state.secondary_index + 1
    else:
        state.chip_count += 1
        state.a1 = lfsr_step(state.a1, E5A_REGISTER1)
        state.a2 = lfsr_step(state.a2, E5A_REGISTER2)
        state.b1 = lfsr_step(state.b1, E5B_REGISTER1)
        state.b2 = lfsr_step(state.b2, E5B_REGISTER2)


def load_channel(control, state):
    """Apply the one-shot code and subcarrier steps at the channel load."""
    if control.code_request != state.code_acknowledge:
        state.code_acknowledge = control.code_request
        total = state.code_phase + signed(control.code_step, 32)
        if total >= 1 << 32:
            state.code_phase = total - (1 << 32)
            if state.borrow_pending:
                state.borrow_pending = 0
            else:
                chip_advance(control, state)
        elif total < 0:
            # A second borrow while one is pending is lost (documented limit).
            state.code_phase = total + (1 << 32)
            state.borrow_pending = 1
        else:
            state.code_phase = total

    if control.subcarrier_request != state.subcarrier_acknowledge:
        state.subcarrier_acknowledge = control.subcarrier_request
        state.subcarrier_phase = (state.subcarrier_phase + control.subcarrier_step) & MASK32


def replica_entry(codes, state):
    primary_a = ((state.a1 ^ state.a2) >> 13) & 1
    primary_b = ((state.b1 ^ state.b2) >> 13) & 1
    secondary_a = (codes.code_a >> state.secondary_index) & 1
    secondary_b = (codes.code_b >> state.secondary_index) & 1
    return make_entry(state.subcarrier_phase >> 29, primary_b ^ secondary_b,
                      primary_a ^ secondary_a)


def generate(control, codes, state):
    """One sample: replica entry and carrier index from the state, then the NCO step."""
    entry = replica_entry(codes, state)
    carrier_index = state.carrier_phase >> 28

    state.subcarrier_phase = (state.subcarrier_phase + control.subcarrier_rate) & MASK32
    state.carrier_phase = (state.carrier_phase + control.carrier_rate) & MASK32
    code_phase = state.code_phase + control.code_rate
    state.code_phase = code_phase & MASK32
    if code_phase >> 32:
        if state.borrow_pending:
            state.borrow_pending = 0
        else:
            chip_advance(control, state)
    return entry, carrier_index


def run_burst(control, codes, state, samples):
    """Correlate one block of samples, return the NT burst sums as (I, Q)."""
    fine_taps = state.fine_taps
    centre = fine_taps // 2
    spacing = min(control.sideband_spacing, centre - 1)

    # Entries from sample -fine_taps on, the older ones taken from the history
    entries = list(reversed(state.history))
    rotated = []
    for sample_i, sample_q in samples:
        entry, carrier_index = generate(control, codes, state)
        entries.append(entry)
        rotated.append(rotations(*wipe_off(sample_i, sample_q, carrier_index)))
    indices = [FINE_INDEX[entry] for entry in entries]

    sums = []
    for tap in range(fine_taps):
        total_i = total_q = 0
        for sample, choices in enumerate(rotated):
            value_i, value_q = choices[indices[sample + fine_taps - tap]]
            total_i += value_i
            total_q += value_q
        sums.append((total_i, total_q))

    sidebands = [[0, 0] for _ in range(4)]
    for sample, choices in enumerate(rotated):
        position = sample + fine_taps - centre
        centre_entry = entries[position]
        early = entries[position + spacing]
        late = entries[position - spacing]
        for tap, index in enumerate((e5a_index(early, centre_entry),
                                     e5a_index(late, centre_entry),
                                     e5b_index(early, centre_entry),
                                     e5b_index(late, centre_entry))):
            value_i, value_q = choices[index]
            sidebands[tap][0] += value_i
            sidebands[tap][1] += value_q
    sums += [tuple(pair) for pair in sidebands]

    state.history = entries[:-fine_taps - 1:-1]
    return [(signed(total_i, 20), signed(total_q, 20)) for total_i, total_q in sums]


# Totals, shape metric and stream beats

def accumulate(totals, sums):
    """Totals after a burst; None for the first burst of an epoch, which writes."""
    if totals is None:
        return [tuple(pair) for pair in sums]
    return [(saturate(total_i + sum_i, 32), saturate(total_q + sum_q, 32))
            for (total_i, total_q), (sum_i, sum_q) in zip(totals, sums)]


def shape_metric(taps, fine_taps, weights, shift):
    metric = 0
    total = 0
    for tap in range(fine_taps):
        total_i, total_q = taps[tap]
        scaled_i = saturate(total_i >> shift, 16)
        scaled_q = saturate(total_q >> shift, 16)
        power = min((scaled_i * scaled_i + scaled_q * scaled_q) >> 15, 65535)
        metric += signed(weights[tap], 8) * power
        total += power
    return metric, total


def totals_word(taps, word):
    beat = 0
    for half in range(2):
        total_i, total_q = taps[2 * word + half]
        beat |= ((total_i & MASK32) << 32 | (total_q & MASK32)) << (64 * half)
    return beat


def header_beat(epoch_number, beats, mask, config_number, overruns, drops, fine_taps):
    return (SYNC
            | (epoch_number & 0xFFFF) << 32
            | (beats & 0xFFFF) << 48
            | (mask & 0xFFFF) << 64
            | (config_number & 0xFFFF) << 80
            | min(overruns, 255) << 96
            | min(drops, 255) << 104
            | fine_taps << 112)


# Core

class Configuration:
    def __init__(self, fine_taps, enable=0, run=0, blocks_per_epoch=400, power_shift=0,
                 config_number=0, weights=None):
        self.enable = enable
        self.run = run
        self.blocks_per_epoch = blocks_per_epoch
        self.power_shift = power_shift
        self.config_number = config_number
        self.weights = list(weights) if weights is not None else [0] * fine_taps

    def copy(self):
        return Configuration(len(self.weights), self.enable, self.run, self.blocks_per_epoch,
                             self.power_shift, self.config_number, self.weights)


class Correlator:
    """Block-level model: state RAM, sequencer, totals buffers and stream packets.

    Overruns and dropped epochs depend on cycle timing, so they are taken as counts
    given by the caller and default to none.
    """

    def __init__(self, fine_taps=56):
        check_fine_taps(fine_taps)
        self.fine_taps = fine_taps
        self.total_words = (fine_taps + 4) // 2
        self.state_ram = [0] * STATE_WORDS
        self.committed = Configuration(fine_taps)
        self.epoch_settings = self.committed.copy()
        self.epoch_running = False
        self.epoch_number = 0
        self.block_index = 0
        self.active = 0
        self.totals = {}
        self.snapshots = {}

    def write_state(self, address, value):
        channel = address // 4
        if address % 4 in (1, 2) and (self.committed.enable | self.active) >> channel & 1:
            return False
        self.state_ram[address] = value & MASK256
        return True

    def read_state(self, address):
        return self.state_ram[address]

    def commit(self, configuration):
        self.committed = configuration.copy()
        if not self.epoch_running:
            self.epoch_settings = self.committed.copy()

    def block(self, samples, overruns=0, drops=0):
        """Process one ready block of 256 (I, Q) samples, return the packets it ends."""
        if len(samples) != BURST_SAMPLES:
            raise ValueError("a block has 256 samples")

        if not self.committed.run:
            self.epoch_running = False
            self.active = 0
            self.epoch_settings = self.committed.copy()
            return []

        if not self.epoch_running:
            self.epoch_running = True
            self.block_index = 0
            self.epoch_settings = self.committed.copy()
            self.active = self.committed.enable
        else:
            self.active &= self.committed.enable

        blocks = max(self.epoch_settings.blocks_per_epoch, 1)
        first = self.block_index == 0
        last = self.block_index == blocks - 1
        for channel in range(CHANNELS):
            if self.active >> channel & 1:
                self.burst(channel, samples, first, last)

        if not last:
            self.block_index += 1
            return []
        self.epoch_running = False
        packet = self.packet(self.active, overruns, drops)
        self.epoch_number = (self.epoch_number + 1) & 0xFFFF
        return [packet]

    def burst(self, channel, samples, first, last):
        base = 4 * channel
        control = ChannelControl.unpack(self.state_ram[base])
        state = ChannelState.unpack(self.fine_taps, self.state_ram[base + 1],
                                    self.state_ram[base + 2])
        codes = SecondaryCodes.unpack(self.state_ram[base + 3])

        load_channel(control, state)
        sums = run_burst(control, codes, state, samples)
        self.state_ram[base + 1], self.state_ram[base + 2] = state.pack()

        self.totals[channel] = accumulate(None if first else self.totals[channel], sums)
        if last:
            self.snapshots[channel] = state.snapshot()

    def packet(self, mask, overruns, drops):
        settings = self.epoch_settings
        channels = [channel for channel in range(CHANNELS) if mask >> channel & 1]
        beats = [header_beat(self.epoch_number, 1 + (self.total_words + 2) * len(channels),
                             mask, settings.config_number, overruns, drops,
                             self.fine_taps)]
        for channel in channels:
            taps = self.totals[channel]
            beats += [totals_word(taps, word) for word in range(self.total_words)]
            beats.append(self.snapshots[channel])
            metric, total = shape_metric(taps, self.fine_taps, settings.weights,
                                         settings.power_shift)
            beats.append((metric & MASK32) | (total & MASK32) << 32 | channel << 64)
        return [(int(index == len(beats) - 1), beat) for index, beat in enumerate(beats)]


# Ring register writes that make up a configuration

def configuration_writes(configuration, fine_taps):
    writes = [(REGISTER_CONFIG_NUMBER, configuration.config_number & 0xFFFF),
              (REGISTER_CHANNEL_ENABLE, configuration.enable & 0xFFFF)]
    for register in range((fine_taps + 3) // 4):
        value = 0
        for lane in range(4):
            tap = 4 * register + lane
            if tap < fine_taps:
                value |= (configuration.weights[tap] & 0xFF) << (8 * lane)
        writes.append((REGISTER_WEIGHT + register, value))
    writes.append((REGISTER_EPOCH_CONTROL, (configuration.blocks_per_epoch & 0xFFFF)
                   | (configuration.run & 1) << 16
                   | (configuration.power_shift & 0x1F) << 17))
    return writes


def apply_writes(configuration, writes, fine_taps):
    for address, data in writes:
        if address == REGISTER_CONFIG_NUMBER:
            configuration.config_number = data & 0xFFFF
        elif address == REGISTER_CHANNEL_ENABLE:
            configuration.enable = data & 0xFFFF
        elif address == REGISTER_EPOCH_CONTROL:
            configuration.blocks_per_epoch = data & 0xFFFF
            configuration.run = (data >> 16) & 1
            configuration.power_shift = (data >> 17) & 0x1F
        elif REGISTER_WEIGHT <= address < REGISTER_WEIGHT + (fine_taps + 3) // 4:
            for lane in range(4):
                tap = 4 * (address - REGISTER_WEIGHT) + lane
                if tap < fine_taps:
                    configuration.weights[tap] = signed(data >> (8 * lane), 8)
        else:
            raise ValueError(f"register 0x{address:03x} is not part of a testcase")


# Testcase files

def format_sample(sample_i, sample_q):
    return f"{(sample_q & 0xF) << 4 | (sample_i & 0xF):02x}"


def format_beat(last, beat):
    return f"{last} {beat & MASK128:032x}"


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle
                if line.strip() and not line.startswith("#")]


def read_case(directory):
    info = {key: value for key, value in read_lines(f"{directory}/info.txt")}
    samples = []
    for (text,) in read_lines(f"{directory}/samples.hex"):
        value = int(text, 16)
        samples.append((signed(value, 4), signed(value >> 4, 4)))
    states = [(int(address, 16), int(data, 16))
              for address, data in read_lines(f"{directory}/state.hex")]
    writes = [(int(address, 16), int(data, 16))
              for address, data in read_lines(f"{directory}/regs.hex")]
    return info, samples, states, writes


def run_case(fine_taps, samples, states, writes):
    """The testbench's sequence: state writes, register writes, commit, samples."""
    correlator = Correlator(fine_taps)
    for address, value in states:
        if not correlator.write_state(address, value):
            raise ValueError(f"state word 0x{address:02x} refused")
    configuration = Configuration(fine_taps)
    apply_writes(configuration, writes, fine_taps)
    correlator.commit(configuration)

    beats = []
    for start in range(0, len(samples) - BURST_SAMPLES + 1, BURST_SAMPLES):
        for packet in correlator.block(samples[start:start + BURST_SAMPLES]):
            beats += packet
    return beats


def main():
    parser = argparse.ArgumentParser(
        description="Expected stream beats of a testcase directory.")
    parser.add_argument("case", help="directory with info.txt, samples.hex, state.hex, regs.hex")
    parser.add_argument("--output", help="write the beats here instead of standard output")
    parser.add_argument("--check", action="store_true",
                        help="compare with the case's expect.hex, exit 1 on a difference")
    arguments = parser.parse_args()

    info, samples, states, writes = read_case(arguments.case)
    fine_taps = int(info["fine_taps"])
    if len(samples) != int(info["samples"]):
        sys.exit(f"{arguments.case}: info.txt gives {info['samples']} samples, "
                 f"samples.hex has {len(samples)}")
    lines = [format_beat(last, beat) for last, beat in run_case(fine_taps, samples, states, writes)]

    if arguments.check:
        with open(f"{arguments.case}/expect.hex") as handle:
            expected = [line.strip() for line in handle if line.strip()]
        for number, (model_line, file_line) in enumerate(zip(lines, expected), 1):
            if model_line != file_line:
                sys.exit(f"{arguments.case}: beat {number} differs\n"
                         f"  model {model_line}\n  file  {file_line}")
        if len(lines) != len(expected):
            sys.exit(f"{arguments.case}: model gives {len(lines)} beats, "
                     f"expect.hex has {len(expected)}")
        print(f"{arguments.case}: {len(lines)} beats match")
        return

    text = "".join(line + "\n" for line in lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

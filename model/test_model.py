#!/usr/bin/env python3
"""Self-check of the reference model."""

import cmath
import filecmp
import math
import os
import subprocess
import sys
import tempfile
import unittest

import kirkbean_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, os.pardir, "tests", "cases")


class WipeOff(unittest.TestCase):
    def test_rounding(self):
        for value, expected in [(0, 0), (1, 0), (2, 1), (-2, -1), (3, 1), (5, 1), (-5, -1),
                                (6, 2), (-6, -2), (7, 2), (10, 3), (-10, -3), (125, 31),
                                (126, 32), (-126, -32), (-130, -33)]:
            self.assertEqual(model.round_quarter(value), expected, value)

    def test_corners(self):
        for sample_i, sample_q, phase, expected in [
                (7, 0, 0, (28, 0)),
                (-8, 0, 0, (-32, 0)),
                (-8, -8, 2, (-32, 0)),
                (7, 7, 2, (31, 0)),
                (-8, 7, 14, (-32, -3)),
                (1, 0, 3, (2, -4)),
                (-1, 0, 3, (-2, 4)),
                (1, 1, 1, (5, 2)),
                (3, -5, 4, (-20, -12)),
                (7, -8, 8, (-28, 31))]:
            self.assertEqual(model.wipe_off(sample_i, sample_q, phase), expected,
                             (sample_i, sample_q, phase))

    def test_range(self):
        for phase in range(16):
            for sample_i in range(-8, 8):
                for sample_q in range(-8, 8):
                    for value in model.wipe_off(sample_i, sample_q, phase):
                        self.assertTrue(-32 <= value <= 31)


class Rotation(unittest.TestCase):
    def test_values(self):
        for wiped, index, expected in [((31, -32), 1, (-5, -315)),
                                       ((-32, -32), 5, (320, 0)),
                                       ((3, 4), 0, (21, 28)),
                                       ((3, 4), 2, (28, -21)),
                                       ((3, 4), 4, (-21, -28)),
                                       ((3, 4), 6, (-28, 21))]:
            self.assertEqual(model.rotate(*wiped, index), expected, (wiped, index))

    def test_ten_bits(self):
        for wiped_i in range(-32, 32):
            for wiped_q in range(-32, 32):
                for value in model.rotations(wiped_i, wiped_q):
                    self.assertTrue(-512 <= value[0] < 512 and -512 <= value[1] < 512)


class ReplicaIndex(unittest.TestCase):
    def test_fine(self):
        # (a, b, octant) -> index
        for (code_a, code_b, octant), expected in [((0, 0, 0), 2), ((1, 0, 0), 6),
                                                   ((0, 0, 1), 2), ((0, 1, 1), 0),
                                                   ((1, 1, 7), 6), ((0, 0, 2), 0)]:
            entry = model.make_entry(octant, code_b, code_a)
            self.assertEqual(model.fine_index(entry), expected, (code_a, code_b, octant))

    def test_sidebands(self):
        centre = model.make_entry(3, 0, 0)
        code = model.make_entry(6, 1, 1)
        self.assertEqual(model.e5a_index(code, centre), 3)
        self.assertEqual(model.e5b_index(code, centre), 1)


class CodeGenerator(unittest.TestCase):
    def test_steps(self):
        for value, expected in [(0x0001, 0x0003), (0x2000, 0x0001), (0x0080, 0x0101),
                                (0x0040, 0x0080), (0x3FFF, 0x3FFE)]:
            self.assertEqual(model.lfsr_step(value, model.E5A_REGISTER1), expected, hex(value))

    def test_maximal_period(self):
        for polynomial in (model.E5A_REGISTER1, model.E5A_REGISTER2,
                           model.E5B_REGISTER1, model.E5B_REGISTER2):
            value = model.lfsr_step(model.REGISTER_ONES, polynomial)
            period = 1
            while value != model.REGISTER_ONES and period <= 1 << 14:
                value = model.lfsr_step(value, polynomial)
                period += 1
            self.assertEqual(period, 16383, oct(polynomial))

    def test_truncation(self):
        control = model.ChannelControl(start_a=0x0ABC, start_b=0x1DEF)
        state = model.ChannelState(40, chip_count=10229, secondary_index=99,
                                   registers=(1, 2, 3, 4))
        model.chip_advance(control, state)
        self.assertEqual((state.chip_count, state.secondary_index), (0, 0))
        self.assertEqual((state.a1, state.a2, state.b1, state.b2),
                         (0x3FFF, 0x0ABC, 0x3FFF, 0x1DEF))
        model.chip_advance(control, state)
        self.assertEqual(state.chip_count, 1)
        self.assertEqual(state.secondary_index, 0)

    def test_secondary_index(self):
        control = model.ChannelControl()
        state = model.ChannelState(40, chip_count=10229, secondary_index=41)
        model.chip_advance(control, state)
        self.assertEqual(state.secondary_index, 42)


def stepped_channel(code_phase, step, borrow_pending=0):
    control = model.ChannelControl(code_rate=0x1999999A, code_step=step, code_request=1)
    state = model.ChannelState(40, code_phase=code_phase, chip_count=500,
                               borrow_pending=borrow_pending)
    model.load_channel(control, state)
    return control, state


def chips_after(control, state, samples):
    codes = model.SecondaryCodes()
    for _ in range(samples):
        model.generate(control, codes, state)
    return state.chip_count


class CodeStep(unittest.TestCase):
    def test_borrow(self):
        control, state = stepped_channel(0x10000000, -0x30000000)
        self.assertEqual((state.code_phase, state.borrow_pending, state.chip_count),
                         (0xE0000000, 1, 500))
        self.assertEqual(state.code_acknowledge, 1)

        # The carry after the second sample is cancelled, the next one lands at sample 12.
        self.assertEqual(chips_after(control, state, 2), 500)
        self.assertEqual(state.borrow_pending, 0)
        self.assertEqual(chips_after(control, state, 9), 500)
        self.assertEqual(chips_after(control, state, 1), 501)

    def test_without_step(self):
        control = model.ChannelControl(code_rate=0x1999999A)
        state = model.ChannelState(40, code_phase=0x10000000, chip_count=500)
        self.assertEqual(chips_after(control, state, 9), 500)
        self.assertEqual(chips_after(control, state, 1), 501)

    def test_carry(self):
        control, state = stepped_channel(0xF0000000, 0x20000000)
        self.assertEqual((state.code_phase, state.borrow_pending, state.chip_count),
                         (0x10000000, 0, 501))

    def test_carry_cancels_borrow(self):
        control, state = stepped_channel(0xF0000000, 0x20000000, borrow_pending=1)
        self.assertEqual((state.code_phase, state.borrow_pending, state.chip_count),
                         (0x10000000, 0, 500))

    def test_second_borrow_lost(self):
        control, state = stepped_channel(0x01000000, -0x20000000, borrow_pending=1)
        self.assertEqual((state.code_phase, state.borrow_pending, state.chip_count),
                         (0xE1000000, 1, 500))

    def test_once(self):
        control, state = stepped_channel(0x40000000, -0x10000000)
        model.load_channel(control, state)
        self.assertEqual(state.code_phase, 0x30000000)

    def test_subcarrier(self):
        control = model.ChannelControl(subcarrier_step=-0x20000000, subcarrier_request=1)
        state = model.ChannelState(40, subcarrier_phase=0x10000000)
        model.load_channel(control, state)
        self.assertEqual((state.subcarrier_phase, state.subcarrier_acknowledge), (0xF0000000, 1))


class Words(unittest.TestCase):
    def test_state_fields(self):
        history = [0] * 56
        history[0] = 1
        history[16] = 0x1F
        state = model.ChannelState(56, chip_count=1, borrow_pending=1, registers=(0, 0, 0, 1),
                                   history=history)
        first, second = state.pack()
        self.assertEqual(first, 1 << 96 | 1 << 159 | 1 << 175 | 1 << 176)
        self.assertEqual(second, 0x1F)
        self.assertEqual(model.ChannelState.unpack(56, first, second).pack(), (first, second))

    def test_control_fields(self):
        control = model.ChannelControl(code_step=-1, sideband_spacing=1, start_a=0, start_b=1)
        self.assertEqual(control.pack(), 0xFFFFFFFF << 96 | 1 << 162 | 1 << 181)
        self.assertEqual(model.ChannelControl.unpack(control.pack()).code_step, -1)

    def test_snapshot(self):
        state = model.ChannelState(56, carrier_phase=0x11223344, subcarrier_phase=0x55667788,
                                   code_phase=0x99AABBCC, chip_count=10229, secondary_index=99,
                                   borrow_pending=1)
        self.assertEqual(f"{state.snapshot():032x}", "0038e7f599aabbcc5566778811223344")


class TotalsAndStream(unittest.TestCase):
    def test_accumulate(self):
        first = model.accumulate(None, [(-3, 4)])
        self.assertEqual(first, [(-3, 4)])
        totals = model.accumulate([(2 ** 31 - 10, -2 ** 31 + 5)], [(20, -20)])
        self.assertEqual(totals, [(2 ** 31 - 1, -2 ** 31)])

    def test_shape(self):
        weights = [0] * 40
        weights[0], weights[1], weights[2], weights[39] = -128, 3, 127, -1
        taps = [(0, 0)] * 44
        taps[0] = (-2 ** 31, -2 ** 31)
        taps[1] = (4000, -12000)
        taps[2] = (-5, 7)
        taps[39] = (2 ** 20, 0)
        taps[40] = (2 ** 20, 2 ** 20)
        self.assertEqual(model.shape_metric(taps, 40, weights, 2), (-8420331, 98606))

    def test_beats(self):
        self.assertEqual(f"{model.totals_word([(1, -1), (-2, 3)], 0):032x}",
                         "fffffffe0000000300000001ffffffff")
        header = model.header_beat(0x1234, 513, 0xFFFF, 0x0016, 300, 2, 56)
        self.assertEqual(f"{header:032x}", "003802ff0016ffff02011234e5a1b0c5")

    def test_packets(self):
        correlator = model.Correlator(40)
        correlator.commit(model.Configuration(40, enable=0x0009, run=1, blocks_per_epoch=1))
        packets = correlator.block([(1, -2)] * 256)
        beats = packets[0]
        self.assertEqual(len(beats), 1 + 2 * 24)
        self.assertEqual([last for last, _ in beats], [0] * 48 + [1])
        self.assertEqual(beats[-1][1] >> 64, 3)

        idle = model.Correlator(40)
        idle.commit(model.Configuration(40, run=1, blocks_per_epoch=0))
        header = model.header_beat(0, 1, 0, 0, 0, 0, 40)
        self.assertEqual(idle.block([(0, 0)] * 256)[0], [(1, header)])
        self.assertEqual(idle.block([(0, 0)] * 256)[0][0][1] >> 32 & 0xFFFF, 1)


class Correlation(unittest.TestCase):
    FINE_TAPS = 56

    def aligned(self, peak_tap, samples=512, spacing=3):
        """Noiseless signal and a channel whose fine tap peak_tap lines up with it."""
        fine_taps = self.FINE_TAPS
        control = model.ChannelControl(carrier_rate=0x01000000,
                                       subcarrier_rate=round(0.15 * 2 ** 32),
                                       code_rate=round(0.1 * 2 ** 32), sideband_spacing=spacing,
                                       start_a=0x1234, start_b=0x2345)
        codes = model.SecondaryCodes(0x5A5A5A5A5A5A5A5A5A5A5A5A5, 0x3C3C3C3C3C3C3C3C3C3C3C3C3)
        state = model.ChannelState(fine_taps, code_phase=0x12345678, chip_count=10200,
                                   secondary_index=7,
                                   registers=model.registers_at_chip(10200, 0x1234, 0x2345))

        entries = []
        states = []
        for _ in range(fine_taps + samples + peak_tap):
            states.append(state.copy())
            entries.append(model.generate(control, codes, state)[0])

        signal = []
        for sample in range(samples):
            entry = entries[fine_taps + sample]
            octant = model.entry_octant(entry)
            index_a = (2 + 4 * model.entry_a(entry) - octant) % 8
            index_b = (2 + 4 * model.entry_b(entry) + octant) % 8
            value = 2.5 * (cmath.exp(1j * math.pi / 4 * index_a)
                           + cmath.exp(1j * math.pi / 4 * index_b))
            value *= cmath.exp(2j * math.pi * sample * control.carrier_rate / 2 ** 32)
            signal.append((max(-8, min(7, round(value.real))), max(-8, min(7, round(value.imag)))))

        channel = states[fine_taps + peak_tap].copy()
        channel.carrier_phase = 0
        channel.history = [entries[fine_taps + peak_tap - 1 - position]
                           for position in range(fine_taps)]
        return control, codes, channel, signal

    def correlate(self, peak_tap, spacing=3):
        control, codes, state, signal = self.aligned(peak_tap, spacing=spacing)
        sums = model.run_burst(control, codes, state, signal[:256])
        sums = model.accumulate(sums, model.run_burst(control, codes, state, signal[256:]))
        return sums

    def test_fine_peak(self):
        centre = self.FINE_TAPS // 2
        for peak_tap in (centre, centre - 7, 5, self.FINE_TAPS - 1):
            sums = self.correlate(peak_tap)
            powers = [total_i ** 2 + total_q ** 2 for total_i, total_q in sums[:self.FINE_TAPS]]
            self.assertEqual(powers.index(max(powers)), peak_tap)
            total_i, total_q = sums[peak_tap]
            self.assertGreater(total_i, 2 * abs(total_q))

    def test_sidebands(self):
        centre = self.FINE_TAPS // 2
        sums = self.correlate(centre)
        peak = abs(complex(*sums[centre]))
        for tap in range(self.FINE_TAPS, self.FINE_TAPS + 4):
            self.assertGreater(abs(complex(*sums[tap])), 0.4 * peak, tap)

        # Two chips off, only the cross-correlation residue of 51 chips is left
        sums = self.correlate(centre - 20)
        peak = abs(complex(*sums[centre - 20]))
        for tap in range(self.FINE_TAPS, self.FINE_TAPS + 4):
            self.assertLess(abs(complex(*sums[tap])), 0.25 * peak, tap)

    def test_spacing_limit(self):
        centre = self.FINE_TAPS // 2
        self.assertEqual(self.correlate(centre, spacing=31)[self.FINE_TAPS:],
                         self.correlate(centre, spacing=centre - 1)[self.FINE_TAPS:])

    def test_history(self):
        control, codes, state, signal = self.aligned(self.FINE_TAPS // 2)
        whole = state.copy()
        halves = model.run_burst(control, codes, state, signal[:256])
        halves = model.accumulate(halves, model.run_burst(control, codes, state, signal[256:]))
        self.assertEqual(model.run_burst(control, codes, whole, signal), halves)
        self.assertEqual(whole.pack(), state.pack())


class Cases(unittest.TestCase):
    def test_reproducible(self):
        self.assertTrue(os.path.isdir(CASES), "tests/cases is missing")
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"),
                            "--directory", directory], check=True, stdout=subprocess.DEVNULL)
            for name in sorted(os.listdir(directory)):
                for file in sorted(os.listdir(os.path.join(directory, name))):
                    self.assertTrue(filecmp.cmp(os.path.join(directory, name, file),
                                                os.path.join(CASES, name, file), shallow=False),
                                    f"{name}/{file} differs from a fresh run of make_cases.py")


if __name__ == "__main__":
    unittest.main()

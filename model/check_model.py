#!/usr/bin/env python3
# =============================================================================
# check_model.py : hand-worked cases for the reference model
# =============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import msched_model as m


def full_matrix(value):
    return [[value] * m.PORTS for _ in range(m.PORTS)]


class LfsrTest(unittest.TestCase):

    def test_first_values(self):
        expected = [0x0002, 0x0004, 0x0008, 0x0010, 0x0020, 0x0040, 0x0080, 0x0100,
                    0x0200, 0x0400, 0x0801, 0x1002, 0x2005, 0x400B, 0x8016, 0x002D]
        value = 0x0001
        seen = []
        for _ in expected:
            value = m.lfsr_next(value)
            seen.append(value)
        self.assertEqual(seen, expected)

    def test_maximal(self):
        value = m.lfsr_next(0x0001)
        period = 1
        while value != 0x0001:
            value = m.lfsr_next(value)
            period += 1
        self.assertEqual(period, 65535)


class PortMatchTest(unittest.TestCase):

    # Review R3: all weights equal, seed g -> g, LFSR key 1
    def test_equal_weights_seeded(self):
        seeds = list(range(m.PORTS))
        for iterations in (4, 8):
            result = m.port_match(full_matrix(63), seeds, 1, 1, 1, iterations)
            self.assertEqual(sum(p is not None for p in result), 16)
            self.assertEqual(result, [g ^ 1 for g in range(m.PORTS)])

    def test_equal_weights_from_reset(self):
        for key in range(16):
            result = m.port_match(full_matrix(63), [None] * m.PORTS, key, 1, 1, 4)
            self.assertEqual(result, [g ^ key for g in range(m.PORTS)])

    # Inputs 2 and 3 saturated at port 5, input 2 holds the seed
    def test_pairing_over_seed(self):
        weights = full_matrix(0)
        weights[2][5] = weights[3][5] = 63
        seeds = [None] * m.PORTS
        seeds[2] = 5
        with_pairing = m.port_match(weights, seeds, 3 ^ 5, 1, 1, 4)
        self.assertEqual(with_pairing[3], 5)
        self.assertIsNone(with_pairing[2])
        without_pairing = m.port_match(weights, seeds, 0, 1, 1, 4)
        self.assertEqual(without_pairing[2], 5)
        self.assertIsNone(without_pairing[3])

    def test_later_iteration_leaf_order(self):
        weights = full_matrix(0)
        weights[0][1] = weights[1][1] = 10
        weights[15][15] = weights[15][0] = 20
        result = m.port_match(weights, [None] * m.PORTS, 0, 0, 0, 4)
        self.assertEqual(result[1], 1)
        self.assertIsNone(result[0])
        self.assertEqual(result[15], 15)


class ModuleMatchTest(unittest.TestCase):

    def test_tie_rotation_two_ims(self):
        sums = [[0] * 8 for _ in range(8)]
        sums[0][0] = sums[1][0] = 1008
        winners = []
        for slot in range(16):
            result = m.module_match(sums, slot % 8)
            winners.append(0 if result[0] == 0 else 1)
        self.assertEqual(winners, [0, 1, 0, 0, 0, 0, 0, 0] * 2)

    def test_all_equal_is_identity(self):
        sums = [[500] * 8 for _ in range(8)]
        for rotation in range(8):
            self.assertEqual(m.module_match(sums, rotation), list(range(8)))

    def test_largest_weight_wins(self):
        sums = [[0] * 8 for _ in range(8)]
        sums[3][2] = 40
        sums[5][2] = 41
        sums[3][6] = 7
        self.assertEqual(m.module_match(sums, 0)[5], 2)
        self.assertEqual(m.module_match(sums, 0)[3], 6)


class CoreTimingTest(unittest.TestCase):

    def run_core(self, mif):
        core = m.Core(mif)
        reset_lines = 6
        module_weights = [[0] * 8 for _ in range(16)]
        module_weights[4][2] = 9
        words = m.pack_report(module_weights, full_matrix(1))
        for _ in range(reset_lines):
            core.step(0, 0, 0, 0)
        for _ in range(30 * m.SLOT_CYCLES):
            position = core.next_position()
            if position is None:
                core.step(1, 0, 0, 0)
                continue
            _, _, phase = position
            data = 0
            for im in range(8):
                data |= words[phase] << (128 * im)
            core.step(1, 0xFF, 0xFF if phase == 0 else 0, data)
        return core

    # Slot 0 word 0 at E0+3, first valid port grant L+2 slots later
    def test_reset_and_latency(self):
        for mif in (1, 2):
            core = self.run_core(mif)
            e0 = 6
            self.assertEqual(core.epochs[0].start_edge, e0 + 3)
            delay = mif + 2
            report = 3
            last_word = core.epochs[0].start_edge + report * m.SLOT_CYCLES + 17
            launches = [e for e, out in enumerate(core.launched)
                        if out[1] and (out[2] & 0xFF) & 0x80]
            self.assertEqual(launches[0] - last_word, 23 if mif == 1 else 41)
            self.assertEqual(launches[0], core.epochs[0].start_edge + (report + delay - 1) * 18 + 4)
            byte = core.launched[launches[0]][2] & 0xFF
            self.assertEqual(byte >> 4, 0x8 | 2)


class RingTest(unittest.TestCase):

    def frame(self, lines, start, first, address, low=0, high=0):
        for k, byte in enumerate((first, address, low, high)):
            lines[start + k] = (1, 1, byte)

    def test_read_and_hops(self):
        lines = [(0, 0, 0)] * 5 + [(1, 0, 0)] * 60
        self.frame(lines, 8, 0x00, 0x00)
        self.frame(lines, 12, 0x03, 0x00)
        self.frame(lines, 16, 0x0C, 0x00)
        self.frame(lines, 20, 0x83, 0x03, 0x34, 0x12)
        self.frame(lines, 24, 0x03, 0x03)
        result = m.Ring(1).run(lines)
        out = result["outputs"]
        self.assertEqual([out[8 + 9 + k][1] for k in range(4)], [0x40, 0x00, 0x01, 0x5C])
        self.assertEqual([out[12 + 9 + k][1] for k in range(4)], [0x40, 0x00, 0x11, 0x5C])
        self.assertEqual(out[16 + 9][1], 0x03)
        self.assertEqual([out[24 + 9 + k][1] for k in range(4)], [0x40, 0x03, 0x34, 0x12])
        self.assertEqual(out[7][0], 0)


class PackageTest(unittest.TestCase):

    def test_package_value(self):
        self.assertIn(m.read_matches_in_flight(), (1, 2))


if __name__ == "__main__":
    unittest.main(verbosity=2)

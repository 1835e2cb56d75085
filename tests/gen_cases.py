#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : scenario traffic and test vectors for msched_top
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import msched_model as m

PERIOD_NS = m.CLK_PERIOD_NS
SLOT_NS = m.SLOT_CYCLES * PERIOD_NS
INITIAL_RESET = 45
RING_RESET_CYCLES = 5
FULL_MASK = 0xFF

CORE_FIELDS = ("rst_n rpt_valid rpt_sof rpt_data check exp_gnt_valid exp_gnt_sof exp_gnt_data")
RING_FIELDS = ("ring_rst_n ring_in_valid ring_in_data check exp_ring_out_valid exp_ring_out_data")


# -----------------------------------------------------------------------------
# Weights
# -----------------------------------------------------------------------------

def zeros(rows, cols):
    return [[0] * cols for _ in range(rows)]


def filled(rows, cols, value):
    return [[value] * cols for _ in range(rows)]


def high_weight(rng):
    return rng.randint(40, 63) if rng.random() < 0.8 else rng.randint(1, 39)


def sparse_weight(rng, density):
    return rng.randint(1, 63) if rng.random() < density else 0


# -----------------------------------------------------------------------------
# Ring frames
# -----------------------------------------------------------------------------

def read_frame(node, address):
    return [node & 0xF, address, 0, 0]


def write_frame(node, address, value):
    return [0x80 | (node & 0xF), address, value & 0xFF, (value >> 8) & 0xFF]


def slot_ring_cycle(slot, start_edge=INITIAL_RESET + 3):
    """Ring cycle whose edge falls just after the start of slot in the first epoch."""
    time_ns = m.clk_edge_time(start_edge + m.SLOT_CYCLES * slot, PERIOD_NS)
    return int((time_ns - m.RING_OFFSET_NS) / m.RING_PERIOD_NS)


def ring_cycle_line(cycle):
    """First core line whose clk edge follows the edge of a ring cycle."""
    return int(m.ring_edge_time(cycle) / PERIOD_NS)


# -----------------------------------------------------------------------------
# Report framing faults
# -----------------------------------------------------------------------------

def frame_words(words, fault, rng):
    """Per-phase (valid, sof, data) of one IM for one slot."""
    junk = lambda: rng.getrandbits(128)
    phases = [[1, 1 if p == 0 else 0, words[p]] for p in range(m.SLOT_CYCLES)]

    if fault is None:
        pass
    elif fault == "late":
        phases = [[0, 0, junk()]] + [[1, 1 if p == 0 else 0, words[p]] for p in range(17)]
    elif fault == "early":
        phases = [[1, 0, words[p + 1]] for p in range(17)] + [[1, 1, words[0]]]
    elif fault == "module_gap":
        phases[2] = [0, 0, junk()]
    elif fault == "port_gap":
        phases[9] = [0, 0, junk()]
    elif fault == "port_gap7":
        phases[7] = [0, 0, junk()]
    elif fault == "module_gap3":
        phases[3] = [0, 0, junk()]
    elif fault == "word17":
        phases[17] = [0, 0, junk()]
    elif fault == "sof17":
        phases[17][1] = 1
    elif fault == "sof_mid":
        phases[9][1] = 1
    elif fault == "sof_module":
        phases[3][1] = 1
    elif fault == "no_sof":
        phases[0][1] = 0
    elif fault == "idle":
        phases = [[0, 0, junk()] for _ in range(m.SLOT_CYCLES)]
    else:
        raise ValueError(f"unknown fault {fault}")
    return phases


MODULE_FAULTS = {"late", "early", "module_gap", "module_gap3", "sof_module", "no_sof", "idle"}
PORT_FAULTS = {"late", "early", "port_gap", "port_gap7", "word17", "sof17", "sof_mid", "idle"}


# -----------------------------------------------------------------------------
# Guards around clock-domain crossings
# -----------------------------------------------------------------------------

class Guards:
    """Report windows where a crossing or snapshot could land."""

    def __init__(self, crossings, snap_requests, snap_modes, mif, core_resets=()):
        self.module = []
        self.port = []
        self.quiet = []
        config = m.default_config()
        for crossing in sorted(crossings, key=lambda c: c.t_min):
            new = m.copy_config(config)
            crossing.apply(new)
            ims = set()
            if (new["ctrl"] ^ config["ctrl"]) & 1:
                ims = set(range(m.NUM_MODULES))
            changed = (new["im_enable"] ^ config["im_enable"]) & FULL_MASK
            ims |= {im for im in range(m.NUM_MODULES) if (changed >> im) & 1}
            if ims:
                self.module.append((crossing.t_min - 2 * SLOT_NS, crossing.t_max + 4 * SLOT_NS, ims))
            for tile in range(m.NUM_MODULES):
                if (new["tile_ctrl"][tile] ^ config["tile_ctrl"][tile]) & 3:
                    self.port.append((crossing.t_min - 3 * SLOT_NS, crossing.t_max + 3 * SLOT_NS, tile))
            config = new

        # A tuple of modes gives one mode to each request of the node in turn
        taken = {}
        for t_min, t_max, node in snap_requests:
            # A top request handled well inside a core reset is taken by slot 0,
            # whose counters are zero whatever the traffic after it
            if node == 0 and any(m.clk_edge_time(low + 2, PERIOD_NS) <= t_min and
                                 m.clk_edge_time(high + 3, PERIOD_NS) - t_max > m.SLOT0_MARGIN_NS
                                 for low, high in core_resets):
                continue
            mode = "top" if node == 0 else snap_modes.get(node, "free")
            if isinstance(mode, tuple):
                mode = mode[taken.get(node, 0)]
                taken[node] = taken.get(node, 0) + 1
            before = 5 if node == 0 else 6 + mif
            self.quiet.append((t_min - before * SLOT_NS, t_max + 4 * SLOT_NS, node, mode))

    def module_guard(self, im, time_ns):
        return any(lo < time_ns <= hi and im in ims for lo, hi, ims in self.module)

    def port_guard(self, im, time_ns):
        return any(lo < time_ns <= hi and tile == im for lo, hi, tile in self.port)

    def quiet_modes(self, im, time_ns):
        modes = set()
        for lo, hi, node, mode in self.quiet:
            if not lo < time_ns <= hi:
                continue
            if node == 0:
                modes.add("top")
            elif m.NODE_TILE[node] == im:
                modes.add(mode)
        return modes


# -----------------------------------------------------------------------------
# Scenario base
# -----------------------------------------------------------------------------

class Context:
    def __init__(self, rng, epoch, slot, time_ns, oms):
        self.rng = rng
        self.epoch = epoch
        self.slot = slot
        self.time_ns = time_ns
        self.oms = oms


class Scenario:
    name = ""
    description = ""
    covers = ""
    slots = 50
    seed = 1
    initial_reset = INITIAL_RESET
    core_resets = ()
    ring_resets = ()
    snap_modes = {}

    def __init__(self):
        self.rng = random.Random(self.seed)

    def core_lines(self):
        return self.initial_reset + 3 + self.slots * m.SLOT_CYCLES

    def frames(self):
        return []

    def report(self, ctx, im):
        raise NotImplementedError

    # Port weights for the OM the traffic manager was granted
    def port_weights(self, ctx, im, maker):
        if ctx.oms[im] is None:
            return zeros(m.PORTS, m.PORTS)
        return maker()


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

class Workload(Scenario):
    name = "workload"
    description = "power virus: every input backlogged, new weights every slot"
    covers = "slot period, latency and mean match size (R3)"
    slots = 52
    seed = 11

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[high_weight(rng) for _ in range(8)] for _ in range(16)]
        ports = [[high_weight(rng) for _ in range(16)] for _ in range(16)]
        return module, ports, None


class EqualWeights(Scenario):
    name = "equal_weights"
    description = "all weights 63, a saturated seed, a module tie, then weights of 62 and 63"
    covers = "R3, first-iteration tie rule, module tie rotation"
    slots = 86
    seed = 12
    SEED_OM = 6
    SEED_PORT = 5
    TIE_SLOT = 60
    TIE_VALUES = (62, 63)

    def tie_weight(self, rng):
        return rng.choice(self.TIE_VALUES) if rng.random() < 0.85 else 0

    def report(self, ctx, im):
        slot = ctx.slot
        if slot < 20:
            module = filled(16, 8, 63)
            return module, self.port_weights(ctx, im, lambda: filled(16, 16, 63)), None

        if slot < 40:
            module = zeros(16, 8)
            if im == 0:
                module[2][self.SEED_OM] = module[3][self.SEED_OM] = 63
                ports = zeros(16, 16)
                if ctx.oms[im] == self.SEED_OM:
                    ports[2][self.SEED_PORT] = ports[3][self.SEED_PORT] = 63
                return module, ports, None
            for g in range(16):
                for om in range(8):
                    if om != self.SEED_OM:
                        module[g][om] = 63
            return module, self.port_weights(ctx, im, lambda: filled(16, 16, 63)), None

        if slot < self.TIE_SLOT:
            module = zeros(16, 8)
            for g in range(16):
                for om in range(8):
                    if im in (0, 1) and om == 0:
                        module[g][om] = 63
                    elif im not in (0, 1) and om != 0:
                        module[g][om] = 40
            return module, self.port_weights(ctx, im, lambda: filled(16, 16, 63)), None

        # Two adjacent values, so seed and pairing candidates often tie
        rng = ctx.rng
        module = [[self.tie_weight(rng) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[self.tie_weight(rng) for _ in range(16)]
                                                    for _ in range(16)])
        return module, ports, None


class ResetCore(Scenario):
    name = "reset_core"
    description = "core resets in a grant message, under a long ring reset and around a snapshot"
    covers = "core reset edges, R9, both resets, snapshot during a core reset"
    seed = 13
    RESET_SLOT = 20

    # Every tile CTRL at 0 and IM 0 disabled, then a core reset under a ring
    # reset that is held for 14 slots after the core restarts
    CTRL_CYCLE = 116
    RING_RESET_CYCLE = 174
    RING_RESET_LENGTH = 38
    BOTH_RESET_CYCLE = 182
    BOTH_RESET_LINES = 8

    # A top snapshot requested during a long core reset, with module-part
    # faults in the report of the slot that takes it
    LONG_RESET_CYCLE = 226
    LONG_RESET_LINES = 130
    SNAP_CYCLE = 230
    SNAP_FAULTS = {1: "sof_module", 4: "module_gap", 6: "no_sof"}
    LAST_EPOCH_SLOTS = 16

    def __init__(self):
        super().__init__()
        start = self.initial_reset + 3
        self.reset_line = start + self.RESET_SLOT * m.SLOT_CYCLES + 2
        self.long_reset_line = ring_cycle_line(self.LONG_RESET_CYCLE)
        self.core_resets = ((self.reset_line, 5),
                            (ring_cycle_line(self.BOTH_RESET_CYCLE), self.BOTH_RESET_LINES),
                            (self.long_reset_line, self.LONG_RESET_LINES))
        self.ring_resets = ((self.RING_RESET_CYCLE, self.RING_RESET_LENGTH),)

    def core_lines(self):
        return self.long_reset_line + self.LONG_RESET_LINES + 3 + self.LAST_EPOCH_SLOTS * m.SLOT_CYCLES

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[sparse_weight(rng, 0.6) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.5) for _ in range(16)]
                                                    for _ in range(16)])
        fault = self.SNAP_FAULTS.get(im) if (ctx.epoch, ctx.slot) == (3, 0) else None
        return module, ports, fault

    def frames(self):
        frames = [(20, read_frame(0, 0x00)), (60, read_frame(3, 0x00))]
        frames += [(self.CTRL_CYCLE + 4 * (node - 1), write_frame(node, 0x01, 0x0000))
                   for node in range(1, m.RING_NODES)]
        frames += [(self.CTRL_CYCLE + 32, write_frame(0, 0x02, 0x00FE))]
        frames += [(self.SNAP_CYCLE, write_frame(0, 0x04, 0x0001)), (self.SNAP_CYCLE + 4, read_frame(0, 0x04))]
        reads = [0x05] + [0x08 + im for im in sorted(self.SNAP_FAULTS)]
        frames += [(self.SNAP_CYCLE + 14 + 4 * k, read_frame(0, address)) for k, address in enumerate(reads)]
        return frames


class ResetRing(Scenario):
    name = "reset_ring"
    description = "snapshots, ring reset in mid-frame, first read at T0+3, defaults return"
    covers = "ring reset of registers and snapshots, configuration crossing back to defaults"
    slots = 166
    seed = 14
    RESET_CYCLE = 152
    snap_modes = {node: "full" for node in range(1, m.RING_NODES)}
    FAULTS = {(0, 2): "port_gap7", (2, 3): "module_gap3", (6, 4): "sof_mid",
              (7, 5): "late", (1, 6): "word17"}

    def __init__(self):
        super().__init__()
        self.ring_resets = ((self.RESET_CYCLE, RING_RESET_CYCLES),)
        self.first_accepted = self.RESET_CYCLE + RING_RESET_CYCLES + 3

    def frames(self):
        frames = [
            (8, write_frame(0, 0x02, 0x00F7)),
            (12, write_frame(4, 0x01, 0x0001)),
            (16, write_frame(0, 0x03, 0xBEEF)),
            (20, read_frame(0, 0x02)),
            (24, read_frame(4, 0x01)),
            (28, read_frame(0, 0x03)),
        ]
        tiles = range(1, m.RING_NODES)

        # Scratch values and snapshots with nonzero counters
        frames += [(28 + 4 * node, write_frame(node, 0x03, 0x1111 * node + 0x0F00)) for node in tiles]
        frames += [(64, write_frame(0, 0x04, 0x0001))]
        frames += [(64 + 4 * node, write_frame(node, 0x04, 0x0001)) for node in tiles]
        frames += [(104 + 4 * node, read_frame(node, 0x06)) for node in tiles]
        frames += [(100, read_frame(0, 0x08)), (104, read_frame(0, 0x0A))]
        frames += [(self.RESET_CYCLE - 1, write_frame(1, 0x03, 0x5A5A))]

        # Every register back at its reset value
        after = [read_frame(0, 0x02), read_frame(4, 0x01), read_frame(0, 0x03), read_frame(1, 0x03),
                 read_frame(0, 0x01), read_frame(0, 0x05)]
        after += [read_frame(0, 0x08 + k) for k in range(m.NUM_MODULES)]
        after += [read_frame(node, 0x05) for node in tiles]
        after += [read_frame(node, 0x06) for node in tiles]
        after += [read_frame(node, 0x03) for node in tiles if node != 1]
        after += [read_frame(1, 0x04), read_frame(1, 0x01)]
        frames += [(self.first_accepted + 4 * k, frame) for k, frame in enumerate(after)]
        return frames

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[sparse_weight(rng, 0.7) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.6) for _ in range(16)]
                                                    for _ in range(16)])
        return module, ports, self.FAULTS.get((im, ctx.slot))


class Framing(Scenario):
    name = "framing"
    description = "misaligned, gapped and cut reports, all-zero reports"
    covers = "framing check of both parts, R1 word 17, error counters"
    slots = 86
    seed = 15
    FAULTS = {
        (1, 8): "late", (1, 9): "late",
        (2, 10): "early",
        (3, 11): "module_gap",
        (4, 12): "port_gap",
        (5, 13): "word17", (5, 20): "word17", (6, 21): "sof17",
        (6, 14): "sof_mid",
        (0, 18): "sof_module", (0, 19): "no_sof",
        (0, 22): "idle",
        (2, 26): "word17", (3, 26): "late", (4, 26): "sof_mid", (7, 26): "module_gap",
        (5, 28): "early", (6, 28): "port_gap",
    }
    # One wrong middle word in otherwise clean reports
    MIDDLE_FAULTS = {
        43: ("port_gap7", (0, 2, 4, 6)),
        44: ("sof_mid", (0, 3, 5, 7)),
        45: ("module_gap3", (0, 1, 4, 6)),
        47: ("port_gap7", (1, 3, 5, 7)),
        48: ("module_gap3", (2, 3, 5, 7)),
        49: ("sof_mid", (1, 2, 4, 6)),
        51: ("port_gap7", (0,)),
        52: ("sof_mid", (0,)),
    }
    ZERO_REPORTS = {(7, 15), (7, 16), (7, 17), (1, 24), (2, 24)}

    def frames(self):
        frames = []
        for slot in (35, 59):
            snap = slot_ring_cycle(slot)
            frames += [(snap, write_frame(0, 0x04, 0x0001))]
            frames += [(snap + 10 + 4 * k, read_frame(0, 0x08 + k)) for k in range(8)]
        return frames

    def fault(self, im, slot):
        if slot in self.MIDDLE_FAULTS:
            kind, ims = self.MIDDLE_FAULTS[slot]
            return kind if im in ims else None
        return self.FAULTS.get((im, slot))

    def report(self, ctx, im):
        rng = ctx.rng
        if (im, ctx.slot) in self.ZERO_REPORTS:
            return zeros(16, 8), zeros(16, 16), None
        module = [[sparse_weight(rng, 0.5) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.5) for _ in range(16)]
                                                    for _ in range(16)])
        return module, ports, self.fault(im, ctx.slot)


class RingConfig(Scenario):
    name = "ring_config"
    description = "register access, hop counts, configuration and snapshots"
    covers = "register ring, configuration crossing, status snapshots"
    slots = 266
    seed = 16
    initial_reset = 160
    snap_modes = {7: ("zero", "zero", "full"), 2: ("full", "zero", "full")}
    snap_modes.update({node: ("zero", "full") for node in (1, 3, 4, 5, 6, 8)})
    FAULTS = {(1, 2): "module_gap", (4, 3): "port_gap", (4, 4): "word17",
              (1, 5): "late", (6, 5): "sof_mid"}

    # Tile CTRL rounds: seeding only, pairing only, neither, then both again
    CTRL_START = 144
    CTRL_VALUES = (0x0001, 0x0002, 0x0000)
    TIE_VALUES = (62, 63)

    def ctrl_rounds(self):
        frames = []
        for round_index in range(4):
            for node in range(1, m.RING_NODES):
                if round_index < 3:
                    value = self.CTRL_VALUES[(round_index + node) % 3]
                else:
                    value = m.TILE_CTRL_RESET
                cycle = self.CTRL_START + 32 * round_index + 4 * (node - 1)
                frames.append((cycle, write_frame(node, 0x01, value)))
        return frames

    def ctrl_phase(self, time_ns):
        cycle = (time_ns - m.RING_OFFSET_NS) / m.RING_PERIOD_NS
        return self.CTRL_START - 8 <= cycle <= self.CTRL_START + 136

    def frames(self):
        frames = [
            (8, write_frame(0, 0x04, 0x0001)),
            (12, read_frame(0, 0x04)),
            (16, read_frame(1, 0x00)),
            (20, read_frame(0, 0x05)),
            (24, read_frame(0, 0x04)),
            (28, read_frame(8, 0x00)),
            (32, read_frame(9, 0x00)),
            (36, read_frame(15, 0x00)),
            (40, write_frame(0, 0x04, 0x0001)),
            (44, write_frame(7, 0x04, 0x0001)),
            (48, write_frame(2, 0x04, 0x0001)),
            (52, read_frame(0, 0x09)),
            (56, write_frame(0, 0x02, 0x00FB)),
            (60, read_frame(0, 0x0C)),
            (64, read_frame(0, 0x05)),
            (68, read_frame(7, 0x05)),
            (72, read_frame(7, 0x06)),
            (76, read_frame(2, 0x06)),
            (80, write_frame(0, 0x02, 0x00FF)),
            (84, write_frame(3, 0x01, 0x0002)),
            (88, write_frame(6, 0x01, 0x0001)),
            (92, write_frame(2, 0x03, 0x1234)),
            (96, read_frame(2, 0x03)),
            (100, write_frame(0, 0x01, 0x0000)),
            (104, write_frame(0, 0x00, 0xFFFF)),
            (108, read_frame(0, 0x00)),
            (112, write_frame(7, 0x03, 0x00C3)[:3]),
            (116, read_frame(7, 0x03)),
            (120, write_frame(0, 0x01, 0x0001)),
            (124, write_frame(3, 0x01, 0x0003)),
            (128, write_frame(6, 0x01, 0x0003)),
            (132, read_frame(0, 0x06)),
            (136, read_frame(3, 0x02)),
        ]
        nodes = range(m.RING_NODES)
        tiles = range(1, m.RING_NODES)
        frames += self.ctrl_rounds()

        # Scratch of every node, written and read back
        frames += [(272 + 4 * node, write_frame(node, 0x03, 0xA5C3 ^ (0x0101 * node))) for node in nodes]
        frames += [(308 + 4 * node, read_frame(node, 0x03)) for node in nodes]

        # Snapshots of every node with the tile ports quiet, then with them full
        frames += [(344 + 4 * node, write_frame(node, 0x04, 0x0001)) for node in nodes]
        frames += [(380, read_frame(0, 0x05))]
        frames += [(384 + 4 * k, read_frame(0, 0x08 + k)) for k in range(m.NUM_MODULES)]
        frames += [(412 + 4 * node, read_frame(node, 0x05)) for node in tiles]
        frames += [(448 + 4 * node, write_frame(node, 0x04, 0x0001)) for node in tiles]
        frames += [(484 + 4 * node, read_frame(node, 0x06)) for node in tiles]
        frames += [(524 + 4 * k, read_frame(node, 0x04)) for k, node in enumerate((1, 5, 8))]
        return frames

    def report(self, ctx, im):
        rng = ctx.rng
        if self.ctrl_phase(ctx.time_ns):
            weight = lambda: rng.choice(self.TIE_VALUES) if rng.random() < 0.7 else 0
        else:
            weight = lambda: sparse_weight(rng, 0.5)
        module = [[sparse_weight(rng, 0.6) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[weight() for _ in range(16)] for _ in range(16)])
        return module, ports, self.FAULTS.get((im, ctx.slot))


class Consecutive(Scenario):
    name = "consecutive"
    description = "every input changes its weights in every report"
    covers = "R1, R2, R4"
    slots = 52
    seed = 17

    def __init__(self):
        super().__init__()
        self.last_ports = {}
        self.last_module = {}

    def report(self, ctx, im):
        rng = ctx.rng
        if ctx.slot % 2 == 1 and (ctx.epoch, ctx.slot - 1, im) in self.last_module:
            previous = self.last_module[(ctx.epoch, ctx.slot - 1, im)]
            module = [list(reversed(row)) for row in previous]
        else:
            module = [[sparse_weight(rng, 0.7) for _ in range(8)] for _ in range(16)]
        self.last_module[(ctx.epoch, ctx.slot, im)] = module

        previous = self.last_ports.get(im, zeros(16, 16))
        ports = zeros(16, 16)
        for g in range(16):
            for h in range(16):
                value = sparse_weight(rng, 0.6)
                while value == previous[g][h]:
                    value = rng.randint(1, 63)
                ports[g][h] = value
        if ctx.oms[im] is None:
            ports = zeros(16, 16)
        else:
            self.last_ports[im] = ports
        return module, ports, None


class RandomTraffic(Scenario):
    name = "random"
    description = "sparse requests, random framing errors and ring traffic"
    covers = "mixed operation"
    slots = 56
    seed = 18
    FAULT_CHOICES = sorted((MODULE_FAULTS | PORT_FAULTS) - {"module_gap3", "port_gap7"})

    def frames(self):
        rng = random.Random(self.seed + 1000)
        frames = []
        cycle = 8
        while cycle + 4 + m.RING_NODES + 1 <= ring_line_count(self.core_lines()):
            node = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12])
            kind = rng.random()
            if kind < 0.35:
                frames.append((cycle, write_frame(node, 0x03, rng.getrandbits(16))))
            elif kind < 0.8:
                frames.append((cycle, read_frame(node, rng.choice([0x00, 0x01, 0x03, 0x05, 0x06, 0x07, 0x08]))))
            else:
                frames.append((cycle, read_frame(node, rng.getrandbits(8))))
            cycle += 4 + rng.choice([0, 0, 1, 3, 6])
        return frames

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[sparse_weight(rng, 0.25) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.2) for _ in range(16)]
                                                    for _ in range(16)])
        fault = rng.choice(self.FAULT_CHOICES) if rng.random() < 0.06 else None
        return module, ports, fault


SCENARIOS = [Workload, EqualWeights, ResetCore, ResetRing, Framing, RingConfig, Consecutive, RandomTraffic]


# -----------------------------------------------------------------------------
# Ring lines
# -----------------------------------------------------------------------------

def ring_line_count(core_lines):
    return int((core_lines * PERIOD_NS - m.RING_OFFSET_NS) / m.RING_PERIOD_NS)


def build_ring_lines(scenario, count):
    lines = [[1, 0, 0] for _ in range(count)]
    for cycle in range(RING_RESET_CYCLES):
        lines[cycle][0] = 0
    for start, length in scenario.ring_resets:
        for cycle in range(start, start + length):
            lines[cycle][0] = 0

    used = set()
    spans = []
    for start, data in scenario.frames():
        if start + len(data) + m.RING_NODES + 1 > count:
            raise RuntimeError(f"{scenario.name}: frame at ring cycle {start} returns after the end")
        for k, byte in enumerate(data):
            if start + k in used:
                raise RuntimeError(f"{scenario.name}: frames overlap at ring cycle {start + k}")
            used.add(start + k)
            lines[start + k][1] = 1
            lines[start + k][2] = byte
        spans.append((start, start + len(data)))
    return [tuple(line) for line in lines], spans


# -----------------------------------------------------------------------------
# Core traffic
# -----------------------------------------------------------------------------

def core_reset_spans(scenario):
    """(first line low, first line high) of every core reset, the initial one included."""
    return [(0, scenario.initial_reset)] + [(start, start + length) for start, length in scenario.core_resets]


def generate_core(scenario, mif, crossings, guards):
    core = m.Core(mif, crossings)
    rng = scenario.rng
    count = scenario.core_lines()
    low = set()
    for start, end in core_reset_spans(scenario):
        low |= set(range(start, end))

    lines = []
    positions = []
    reported = {}
    faults = {}
    buffer = None
    index = 0
    for line in range(count):
        rst_n = 0 if line in low else 1
        position = core.next_position()
        if position is not None and position[2] == 0:
            epoch, slot, _ = position
            time_ns = m.clk_edge_time(line, PERIOD_NS)
            buffer = build_slot(scenario, core, rng, epoch, slot, time_ns, guards, reported, faults)
            index = 0
        if buffer is not None and index < m.SLOT_CYCLES:
            valid, sof, data = buffer[index]
            index += 1
        else:
            valid, sof, data = 0, 0, 0
        core.step(rst_n, valid, sof, data)
        lines.append((rst_n, valid, sof, data))
        positions.append(position)
    return core, lines, positions, reported, faults


def build_slot(scenario, core, rng, epoch, slot, time_ns, guards, reported, faults):
    records = core.epochs[epoch].slots if epoch < len(core.epochs) else []
    oms = []
    for im in range(m.NUM_MODULES):
        source = slot - 3
        if 0 <= source < len(records) and records[source].complete:
            oms.append(records[source].module_grant[im])
        else:
            oms.append(None)
    ctx = Context(rng, epoch, slot, time_ns, oms)

    valid = [0] * m.SLOT_CYCLES
    sof = [0] * m.SLOT_CYCLES
    data = [0] * m.SLOT_CYCLES
    for im in range(m.NUM_MODULES):
        module, ports, fault = scenario.report(ctx, im)
        modes = guards.quiet_modes(im, time_ns)
        module_guard = guards.module_guard(im, time_ns)
        port_guard = guards.port_guard(im, time_ns)

        if modes:
            if module_guard or port_guard:
                raise RuntimeError(f"{scenario.name}: slot {slot} IM {im} needs a guard inside a quiet window")
            if fault is not None and ("top" in modes or fault in PORT_FAULTS):
                raise RuntimeError(f"{scenario.name}: slot {slot} IM {im} fault {fault} inside a quiet window")
            if {"zero", "full"} <= modes:
                raise RuntimeError(f"{scenario.name}: slot {slot} IM {im} inside a zero and a full snapshot window")
            if "zero" in modes:
                ports = zeros(16, 16)
            if "full" in modes:
                ports = filled(16, 16, 63)
        if module_guard:
            fault = "module_gap" if fault is None or fault == "module_gap" else fault
        if port_guard:
            fault = "port_gap" if fault is None or fault == "port_gap" else fault
        if module_guard and port_guard and fault not in ("late", "early", "idle"):
            fault = "late"

        reported[(epoch, slot, im)] = oms[im]
        faults[(epoch, slot, im)] = fault
        phases = frame_words(m.pack_report(module, ports), fault, rng)
        for p, (v, s, word) in enumerate(phases):
            valid[p] |= v << im
            sof[p] |= s << im
            data[p] |= word << (128 * im)
    return list(zip(valid, sof, data))


def replay_core(lines, mif, crossings, late):
    core = m.Core(mif, crossings, late)
    for rst_n, valid, sof, data in lines:
        core.step(rst_n, valid, sof, data)
    return core


# -----------------------------------------------------------------------------
# Checks on the generated traffic
# -----------------------------------------------------------------------------

def grant_bytes(launched):
    valid, sof, data = launched
    for im in range(m.NUM_MODULES):
        word = (data >> (64 * im)) & ((1 << 64) - 1)
        for byte in range(8):
            yield im, byte, (word >> (8 * byte)) & 0xFF


def scoreboard_oms(core, positions, reported):
    """Every valid port grant names the OM whose weights were reported (R2)."""
    delay = core.grant_delay
    checked = 0
    for edge, position in enumerate(positions):
        if position is None or position[2] not in (m.GRANT_PHASE, m.GRANT_PHASE + 1):
            continue
        epoch, slot, phase = position
        word = phase - m.GRANT_PHASE
        report = slot - delay + 1
        for im, byte, value in grant_bytes(core.launched[edge]):
            if not value & 0x80:
                continue
            om = reported.get((epoch, report, im))
            if om is None or (value >> 4) & 7 != om:
                raise RuntimeError(f"edge {edge}: IM {im} input {8 * word + byte} granted OM "
                                   f"{(value >> 4) & 7}, weights were reported for {om}")
            checked += 1
    return checked


def match_figures(core, reported):
    sizes = []
    grants = 0
    messages = 0
    for epoch_index, epoch in enumerate(core.epochs):
        for record in epoch.slots:
            if record.pairs is None:
                continue
            for im in range(m.NUM_MODULES):
                if reported.get((epoch_index, record.slot, im)) is not None:
                    sizes.append(record.pairs[im])
    mean = sum(sizes) / len(sizes) if sizes else 0.0
    return mean, len(sizes)


def grant_latency(core):
    """Cycles from the last word of a report to the launch of its grant word 0."""
    delay = core.grant_delay
    found = set()
    for epoch in core.epochs:
        for record in epoch.slots:
            report = record.slot
            last_word = epoch.start_edge + report * m.SLOT_CYCLES + m.SLOT_CYCLES - 1
            launch = epoch.start_edge + (report + delay - 1) * m.SLOT_CYCLES + m.GRANT_PHASE
            if launch < len(core.launched):
                found.add(launch - last_word)
    return found


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def header(scenario, mif, kind, fields):
    return [
        "# Generated by tests/gen_cases.py; do not edit, run the generator again.",
        f"# run {scenario.name} ({kind}): {scenario.description}",
        f"# MATCHES_IN_FLIGHT {mif}, clk period {PERIOD_NS} ns, seed {scenario.seed}",
        f"# fields: {fields}",
    ]


def write_core(path, scenario, mif, lines, expected, checks):
    out = header(scenario, mif, "clk", CORE_FIELDS)
    for (rst_n, valid, sof, data), (gv, gs, gd), check in zip(lines, expected, checks):
        out.append(f"{rst_n:x} {valid:02x} {sof:02x} {data:0256x} {check:x} {gv:02x} {gs:02x} {gd:0128x}")
    path.write_text("\n".join(out) + "\n")


def write_ring(path, scenario, mif, lines, expected, checks):
    out = header(scenario, mif, "ring_clk", RING_FIELDS)
    for (rst_n, valid, data), (ov, od, _), check in zip(lines, expected, checks):
        out.append(f"{rst_n:x} {valid:x} {data:02x} {check:x} {ov:x} {od:02x}")
    path.write_text("\n".join(out) + "\n")


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def generate(scenario, mif, out_dir):
    core_count = scenario.core_lines()
    ring_count = ring_line_count(core_count)
    ring_lines, spans = build_ring_lines(scenario, ring_count)

    # Ring alone first: crossings and snapshot requests
    ring = m.Ring(mif)
    first = ring.run(ring_lines)
    crossings = first["crossings"]
    guards = Guards(crossings, first["snap_requests"], scenario.snap_modes, mif, core_reset_spans(scenario))

    core, lines, positions, reported, faults = generate_core(scenario, mif, crossings, guards)

    # Each crossing landing late, alone and all together
    variants = [replay_core(lines, mif, crossings, {k}) for k in range(len(crossings))]
    if crossings:
        variants.append(replay_core(lines, mif, crossings, set(range(len(crossings)))))

    expected = [(0, 0, 0)] + core.launched[:-1]
    core_checks = []
    unsure_core = 0
    for line in range(core_count):
        check = 1 if line >= 4 else 0
        if check and any(v.launched[line - 1] != core.launched[line - 1] for v in variants):
            check = 0
            unsure_core += 1
        core_checks.append(check)

    # Ring again with snapshot contents from every variant
    readers = [m.SnapshotReader(c, first["snap_requests"], first["ring_resets"]) for c in [core] + variants]
    union = lambda node, address, time_ns: set().union(*(r(node, address, time_ns) for r in readers))
    second = ring.run(ring_lines, union)

    ring_expected = [(0, 0, False)] + second["outputs"][:-1]
    unchecked = set(range(8))
    for start, length in scenario.ring_resets:
        release = start + length
        unchecked |= set(range(start + 1, start + 9))
        for first_cycle, end in spans:
            if end > start - 10 and first_cycle < release + 3:
                unchecked |= {c + 10 for c in range(first_cycle, end)}
    ring_checks = []
    unsure_ring = 0
    for line in range(ring_count):
        check = 0 if line in unchecked else 1
        if check and ring_expected[line][2]:
            check = 0
            unsure_ring += 1
        ring_checks.append(check)

    core_path = out_dir / f"{scenario.name}.core.vec"
    ring_path = out_dir / f"{scenario.name}.ring.vec"
    write_core(core_path, scenario, mif, lines, expected, core_checks)
    write_ring(ring_path, scenario, mif, ring_lines, ring_expected, ring_checks)

    granted = scoreboard_oms(core, positions, reported)
    mean, matches = match_figures(core, reported)
    return {
        "core": core, "crossings": crossings, "guards": guards, "faults": faults,
        "core_lines": core_count, "ring_lines": ring_count,
        "core_bytes": core_path.stat().st_size, "ring_bytes": ring_path.stat().st_size,
        "unsure_core": unsure_core, "unsure_ring": unsure_ring,
        "core_unchecked": core_checks.count(0), "ring_unchecked": ring_checks.count(0),
        "granted": granted, "mean_match": mean, "matches": matches,
        "latency": grant_latency(core), "ring_outputs": second["outputs"], "ring_lines_in": ring_lines,
        "reported": reported,
    }


# -----------------------------------------------------------------------------
# Scenario goals
# -----------------------------------------------------------------------------

def goals(name, result, mif):
    core = result["core"]
    epoch = core.epochs[0]
    notes = []

    def served(im, slots, om=None):
        inputs = set()
        for record in epoch.slots:
            if record.slot in slots and record.port_result is not None:
                if om is not None and result["reported"].get((0, record.slot, im)) != om:
                    continue
                inputs |= {g for g, p in enumerate(record.port_result[im]) if p is not None}
        return inputs

    if name == "equal_weights":
        full = [r.pairs for r in epoch.slots if 3 <= r.slot < 18 and r.pairs is not None]
        assert full and all(p == [16] * 8 for p in full), "equal weights did not reach 16 pairs"
        unseeded = epoch.slots[3 - 1].pairs == [0] * 8
        assert unseeded, "report 3 should start without seeds"
        notes.append(f"all-63 phase: 16 pairs in every tile for reports 3 to 17, report 3 unseeded")
        inputs = served(0, range(23, 40), EqualWeights.SEED_OM)
        assert {2, 3} <= inputs, f"saturated seed case served {sorted(inputs)}"
        notes.append(f"saturated seed: IM 0 inputs served {sorted(inputs)}")
        winners = {}
        for record in epoch.slots[40:EqualWeights.TIE_SLOT]:
            for im in (0, 1):
                if record.module_grant[im] == 0:
                    winners.setdefault(im, []).append(record.slot)
        assert winners.get(0) and winners.get(1), f"module tie served {winners}"
        notes.append(f"module tie: OM 0 to IM 1 in reports {winners[1]}")
        ties = core.trace
        assert ties.get("accept_ties", 0) >= 20 and ties.get("grant_ties", 0) >= 20, f"tie phase reached {ties}"
        notes.append(f"first-iteration ties decided by the pairing bit: {ties.get('grant_ties', 0)} in grant trees, "
                     f"{ties.get('accept_ties', 0)} in accept trees")

    if name == "workload":
        notes.append(f"mean match size {result['mean_match']:.2f} of 16 over {result['matches']} granted matches")

    if name == "reset_core":
        scenario = ResetCore()
        start, length = scenario.ring_resets[0]
        release_ns = m.ring_edge_time(start + length)
        both = core.epochs[2]
        shown = []
        for tile in range(m.NUM_MODULES):
            reports = [r.slot for r in both.slots[3:-1]
                       if both.slots[r.slot + 1].time_ns < release_ns and r.port_result is not None
                       and both.slots[r.slot - 3].module_grant[tile] is not None
                       and m.port_match(r.port_weights[tile], [None] * m.PORTS, r.pairing_key, 0, 0,
                                        core.iterations) != r.port_result[tile]]
            assert reports, f"tile {tile}: no granted match under the ring reset that CTRL 0 would change"
            shown.append(len(reports))
        notes.append(f"both resets: granted matches per tile that CTRL 0 would change {shown}")

        faulted = [im for im in sorted(scenario.SNAP_FAULTS) if not core.epochs[3].slots[0].module_clean[im]]
        assert faulted == sorted(scenario.SNAP_FAULTS), f"report 0 module faults only in IMs {faulted}"
        outputs = result["ring_outputs"]
        for k, im in enumerate(faulted):
            cycle = scenario.SNAP_CYCLE + 18 + 4 * k
            data = [outputs[cycle + 9 + byte] for byte in (2, 3)]
            assert all(v and d == 0 and not unsure for v, d, unsure in data), f"ERR_COUNT {im} read {data}"
        notes.append(f"snapshot in reset: ERR_COUNT of IMs {faulted} read 0, report 0 has module-part faults")

    return notes


# -----------------------------------------------------------------------------
# Tile vectors
# -----------------------------------------------------------------------------

TILE_FIELDS = ("srst_n slot_start wld_valid wld_word wld_data wld_drop ring_srst_n ring_in_valid ring_in_data "
               "test_mode check exp_pm_valid exp_pm_match exp_pm_port ring_check exp_ring_out_valid "
               "exp_ring_out_data")

# The tile bench derives ring_clk from clk: one rising edge a quarter period
# after the clk edge of every line whose index is a multiple of RING_DIVIDE.
RING_DIVIDE = 9
RING_EDGE_DELAY = 0.25
TILE_FIRST_SLOT = 19
TILE_RESULT_DELAY = {1: 19, 2: 35}
TILE_CHECK_FROM = 4
TILE_INITIAL_RESET = 18
TILE_RING_RESET = 5


class TileRun:
    """Traffic and ring frames at the pins of one msched_tile."""

    name = ""
    description = ""
    seed = 1
    lines = 900
    core_resets = ()        # (first line with srst_n low, length)
    ring_resets = ()        # (first ring edge with ring_srst_n low, length in ring edges)
    test_from = None        # first line in the test mode
    test_ring_resets = ()   # (first line with ring_srst_n low, length) in the test mode

    def __init__(self):
        self.rng = random.Random(self.seed)

    def frames(self):
        """(ring edge, bytes) before the test mode."""
        return []

    def test_frames(self):
        """(line, bytes) in the test mode."""
        return []

    def report(self, epoch, index, rng):
        """Kind (clean, drop or none) and port weights of report index of an epoch."""
        raise NotImplementedError


def tile_word(weights, word):
    return m.pack_report(zeros(16, 8), weights)[6 + word]


def random_matrix(rng, make):
    return [[make() for _ in range(m.PORTS)] for _ in range(m.PORTS)]


class TileCoreReset(TileRun):
    name = "core_reset"
    description = "core resets in mid-match and in mid-report, slot start without a report after each"
    seed = 31
    lines = 1100
    core_resets = ((TILE_INITIAL_RESET + 19 + 18 * 7 + 8, 5), (TILE_INITIAL_RESET + 19 + 18 * 7 + 8 + 27 + 19 + 18 * 8 + 3, 12))

    def report(self, epoch, index, rng):
        if index == 0 and epoch > 0:
            return "none", zeros(16, 16)
        if index == 3:
            return "drop", random_matrix(rng, lambda: sparse_weight(rng, 0.6))
        return "clean", random_matrix(rng, lambda: sparse_weight(rng, 0.6))


class TileTraffic(TileRun):
    name = "traffic"
    description = "random, equal, tie-heavy and dropped reports"
    seed = 32
    lines = 1000

    def report(self, epoch, index, rng):
        phase = index // 8
        if phase == 0:
            weights = random_matrix(rng, lambda: sparse_weight(rng, 0.4))
        elif phase == 1:
            weights = filled(16, 16, 63)
        elif phase == 2:
            weights = random_matrix(rng, lambda: rng.choice((62, 63)))
        elif phase == 3:
            weights = random_matrix(rng, lambda: rng.choice((0, 62, 63)))
        else:
            weights = random_matrix(rng, lambda: sparse_weight(rng, 0.15))
        if rng.random() < 0.1:
            return "drop", weights
        return "clean", weights


class TileCtrl(TileRun):
    name = "ctrl"
    description = "CTRL written through the ring just after and between slot starts"
    seed = 33
    lines = 1350
    # (slot start index, value, byte 3 just after the slot start)
    WRITES = ((4, 0x0000, True), (8, 0x0002, False), (12, 0x0001, True), (16, 0x0003, False),
              (20, 0x0002, True), (24, 0x0000, False), (28, 0x0001, True), (32, 0x0000, True),
              (44, 0x0002, False), (54, 0x0003, True), (58, 0x0001, False), (62, 0x0003, True))
    STEER = (range(36, 44), range(46, 54))

    def frames(self):
        frames = []
        busy = set()
        for index, value, early in self.WRITES:
            # Slot start index i is sampled at line 9 (4 + 2i) + 1 after the first release
            byte3 = 4 + 2 * index + (0 if early else 1)
            frames.append((byte3 - 3, write_frame(0, 0x01, value)))
            busy |= set(range(byte3 - 3, byte3 + 1))
        # Read CTRL back after each write where the ring is free
        for index, value, early in self.WRITES:
            start = 4 + 2 * index + (0 if early else 1) + 1
            if not busy & set(range(start, start + 4)):
                frames.append((start, read_frame(0, 0x01)))
                busy |= set(range(start, start + 4))
        return frames + [(134, write_frame(0, 0x03, 0x6C39)), (138, read_frame(0, 0x03)), (142, read_frame(0, 0x00))]

    def report(self, epoch, index, rng):
        # Input 2 held on port 8, then a report where a seed on port 8 would change the result
        for steer in self.STEER:
            if index in steer:
                weights = zeros(16, 16)
                if (index - steer.start) % 2 == 0:
                    weights[2][8] = 63
                else:
                    weights[2][8] = 10
                    weights[2][9] = 20
                    weights[3][8] = 30
                return "clean", weights
        return "clean", random_matrix(rng, lambda: rng.choice((0, 62, 63)))


class TileRingReset(TileRun):
    name = "ring_reset"
    description = "ring reset in mid-frame during traffic, then the ring on clk in the test mode"
    seed = 34
    lines = 1000
    ring_resets = ((60, TILE_RING_RESET),)
    test_from = 860
    test_ring_resets = ((864, 6),)

    def frames(self):
        return [(8, write_frame(0, 0x01, 0x0001)), (12, write_frame(0, 0x03, 0x0FF0)),
                (16, read_frame(0, 0x01)), (20, read_frame(0, 0x03)),
                (59, write_frame(0, 0x03, 0x1234)),
                (68, read_frame(0, 0x01)), (72, read_frame(0, 0x03)), (76, read_frame(0, 0x00)),
                (80, read_frame(0, 0x04)), (84, read_frame(0, 0x05)), (88, read_frame(0, 0x06))]

    def test_frames(self):
        start = self.test_ring_resets[0][0] + 10
        return [(start, read_frame(0, 0x00)), (start + 4, write_frame(0, 0x03, 0xC0DE)),
                (start + 9, read_frame(0, 0x03)), (start + 13, read_frame(1, 0x03))]

    def report(self, epoch, index, rng):
        return "clean", random_matrix(rng, lambda: rng.choice((0, 0, 62, 63)))


TILE_RUNS = [TileCoreReset, TileTraffic, TileCtrl, TileRingReset]


def tile_line_time(line, period_ns=PERIOD_NS):
    return (line + 1) * period_ns


def tile_ring(run, count, mif):
    """Per-line ring inputs and expected outputs of a tile run, and the CTRL crossing windows."""
    test_from = run.test_from if run.test_from is not None else count
    edges = [n for n in range(0, test_from, RING_DIVIDE)] + list(range(test_from, count))

    # Inputs at each edge
    stimulus = {}
    for index, line in enumerate(edges):
        stimulus[line] = [1, 0, 0]
        if line < test_from:
            for start, length in run.ring_resets:
                if start <= index < start + length:
                    stimulus[line][0] = 0
            if index < TILE_RING_RESET:
                stimulus[line][0] = 0
        else:
            for start, length in run.test_ring_resets:
                if start <= line < start + length:
                    stimulus[line][0] = 0
    frames = [(edges[edge], data) for edge, data in run.frames()] + \
             [(line, data) for line, data in run.test_frames()]
    for first, data in frames:
        position = edges.index(first)
        for k, byte in enumerate(data):
            line = edges[position + k]
            if stimulus[line][1]:
                raise RuntimeError(f"tile {run.name}: frames overlap at line {line}")
            stimulus[line][1] = 1
            stimulus[line][2] = byte

    node = m.RingNode(1, mif)
    no_snapshot = lambda index, address: {0}
    outputs = {}
    windows = []
    reset_from = None
    previous_rst = 0
    for index, line in enumerate(edges):
        rst_n, valid, data = stimulus[line]
        time_ns = tile_line_time(line) + (RING_EDGE_DELAY * PERIOD_NS if line < test_from else 0.0)
        if not previous_rst:
            if reset_from is None:
                reset_from = time_ns
            node.reset_registers()
            node.reset_frame()
            node.out = (0, 0, False)
        else:
            # A ring reset may load the reset CTRL anywhere from its start to the first edge out of it
            if reset_from is not None and index > TILE_RING_RESET + 1 and line < test_from:
                windows.append((reset_from, time_ns, node.ctrl))
            reset_from = None
            node.out, event = node.process((valid, data, False), no_snapshot)
            if event is not None and event[0] == "tile_ctrl":
                windows.append((time_ns, time_ns, event[2]))
        previous_rst = rst_n
        outputs[line] = node.out[:2]

    # Per-line ring inputs, held until the edge that samples them
    inputs = []
    pending = [1, 0, 0]
    for line in range(count - 1, -1, -1):
        if line in stimulus:
            pending = stimulus[line]
        inputs.append(tuple(pending))
    inputs.reverse()

    expected = []
    current = (0, 0)
    first_checked = edges[TILE_RING_RESET + 2]
    for line in range(count):
        expected.append((current, line > first_checked))
        if line in outputs:
            current = outputs[line]
    return inputs, expected, windows


def tile_configs(starts, windows):
    """CTRL of the match at each slot start, or None where either value may govern it."""
    configs = {}
    value = m.TILE_CTRL_RESET
    pending = sorted(windows)
    times = [tile_line_time(line - 1) for line in starts]
    for line, start_ns in zip(starts, times):
        uncertain = False
        for lo, hi, new in list(pending):
            later = [t for t in times if t > hi]
            first = later[0] if later else float("inf")
            if start_ns > first:
                value = new
                pending.remove((lo, hi, new))
            elif start_ns > lo and new != value:
                uncertain = True
        configs[line] = None if uncertain else value
    return configs


def generate_tile(run, mif, out_dir):
    count = run.lines
    rng = run.rng

    # Core reset lines and epochs
    low = set(range(TILE_INITIAL_RESET))
    for start, length in run.core_resets:
        low |= set(range(start, start + length))
    releases = [line for line in range(1, count) if line not in low and line - 1 in low]
    asserts = [line for line in range(1, count) if line in low and line - 1 not in low] + [count]
    epochs = []
    for release in releases:
        stop = min(a for a in asserts if a > release)
        starts = list(range(release + TILE_FIRST_SLOT, stop, m.SLOT_CYCLES))
        starts = [line for line in starts if line + 1 < min(stop, count)]
        epochs.append((release, stop, starts))

    ring_inputs, ring_expected, windows = tile_ring(run, count, mif)
    configs = tile_configs([line for _, _, starts in epochs for line in starts], windows)

    # Reports at the pins
    lines = [{"srst_n": 0 if line in low else 1, "slot_start": 0, "wld_valid": 0,
              "wld_word": rng.getrandbits(4), "wld_data": rng.getrandbits(128), "wld_drop": 0}
             for line in range(count)]
    matches = []
    for epoch, (release, stop, starts) in enumerate(epochs):
        for index, line in enumerate(starts):
            kind, weights = run.report(epoch, index, rng)
            if configs[line] is None and kind == "clean":
                kind = "drop"
            if kind != "none":
                for word in range(12):
                    target = lines[line - 11 + word]
                    target.update(wld_valid=1, wld_word=word, wld_data=tile_word(weights, word))
            lines[line]["slot_start"] = 1
            lines[line]["wld_drop"] = 1 if kind == "drop" else 0
            matrix = weights if kind == "clean" else zeros(16, 16)
            matches.append((epoch, line, matrix, configs[line]))

    # Port matches and the result at the pins
    delay = TILE_RESULT_DELAY[mif]
    emitted = {}
    pairs = []
    for epoch, (release, stop, starts) in enumerate(epochs):
        lfsr = 0x0001
        history = []
        for _, line, matrix, config in [entry for entry in matches if entry[0] == epoch]:
            lfsr = m.lfsr_next(lfsr)
            seeds = history[-mif] if len(history) >= mif else [None] * m.PORTS
            ctrl = config if config is not None else m.TILE_CTRL_RESET
            result = m.port_match(matrix, seeds, lfsr & 0xF, ctrl & 1, (ctrl >> 1) & 1, 4 * mif)
            if config is None and any(port is not None for port in result):
                raise RuntimeError(f"tile {run.name}: uncertain CTRL at line {line} with a nonzero matrix")
            launch = line + delay
            history.append(result)
            if launch <= stop and launch < count - 1:
                emitted[launch] = result
                pairs.append(sum(port is not None for port in result))

    reset_edges = {line + 1 for line in low}
    out = [f"# Generated by tests/gen_cases.py; do not edit, run the generator again.",
           f"# tile run {run.name}: {run.description}",
           f"# MATCHES_IN_FLIGHT {mif}, ring_clk one edge every {RING_DIVIDE} clk lines, seed {run.seed}",
           f"# fields: {TILE_FIELDS}"]
    match_value = 0
    port_value = 0
    port_known = False
    checked = 0
    for line in range(count):
        launch = line - 1
        valid = 0
        if launch in reset_edges:
            match_value = 0
            port_known = False
        if launch in emitted:
            valid = 1
            result = emitted[launch]
            match_value = sum(1 << g for g, port in enumerate(result) if port is not None)
            port_value = sum((port or 0) << (4 * g) for g, port in enumerate(result))
            port_known = True
        check = 0
        if line >= TILE_CHECK_FROM:
            check = 3 if port_known else 1
            checked += 1
        (ring_valid, ring_data), ring_check = ring_expected[line]
        rst_n, in_valid, in_data = ring_inputs[line]
        test_mode = 1 if run.test_from is not None and line >= run.test_from else 0
        entry = lines[line]
        out.append(f"{entry['srst_n']:x} {entry['slot_start']:x} {entry['wld_valid']:x} {entry['wld_word']:x} "
                   f"{entry['wld_data']:032x} {entry['wld_drop']:x} {rst_n:x} {in_valid:x} {in_data:02x} "
                   f"{test_mode:x} {check:x} {valid:x} {match_value:04x} {port_value:016x} "
                   f"{1 if ring_check else 0:x} {ring_valid:x} {ring_data:02x}")
    path = out_dir / f"tile_{run.name}.vec"
    path.write_text("\n".join(out) + "\n")
    dropped = sum(1 for _, _, _, config in matches if config is None)
    return {"lines": count, "bytes": path.stat().st_size, "matches": len(matches), "results": len(emitted),
            "pairs": pairs, "uncertain": dropped, "checked": checked}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--mif", type=int, default=None,
                        help="override MATCHES_IN_FLIGHT (default: read from msched_pkg)")
    args = parser.parse_args()

    mif = args.mif if args.mif is not None else m.read_matches_in_flight()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    total = 0
    for cls in SCENARIOS:
        scenario = cls()
        if args.only and scenario.name not in args.only:
            continue
        result = generate(scenario, mif, out_dir)
        total += result["core_bytes"] + result["ring_bytes"]
        print(f"{scenario.name:14s} core {result['core_lines']:5d} lines {result['core_bytes'] / 1024:6.0f} KiB "
              f"unchecked {result['core_unchecked']:3d} (crossing {result['unsure_core']}), "
              f"ring {result['ring_lines']:4d} lines unchecked {result['ring_unchecked']:3d} "
              f"(snapshot {result['unsure_ring']}), port grants scored {result['granted']}, "
              f"latency {sorted(result['latency'])}")
        for note in goals(scenario.name, result, mif):
            print(f"{'':14s} {note}")

    for cls in TILE_RUNS:
        run = cls()
        if args.only and f"tile_{run.name}" not in args.only:
            continue
        result = generate_tile(run, mif, out_dir)
        total += result["bytes"]
        print(f"tile_{run.name:14s} {result['lines']:5d} lines {result['bytes'] / 1024:6.0f} KiB, "
              f"{result['matches']} matches ({result['uncertain']} dropped around a CTRL change), "
              f"{result['results']} results, pairs {sum(result['pairs'])}")
    print(f"total {total / 1024:.0f} KiB, MATCHES_IN_FLIGHT {mif}")


if __name__ == "__main__":
    main()

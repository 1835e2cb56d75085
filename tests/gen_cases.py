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


MODULE_FAULTS = {"late", "early", "module_gap", "sof_module", "no_sof", "idle"}
PORT_FAULTS = {"late", "early", "port_gap", "word17", "sof17", "sof_mid", "idle"}


# -----------------------------------------------------------------------------
# Guards around clock-domain crossings
# -----------------------------------------------------------------------------

class Guards:
    """Report windows where a crossing or snapshot could land."""

    def __init__(self, crossings, snap_requests, snap_modes, mif):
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

        for t_min, t_max, node in snap_requests:
            mode = "top" if node == 0 else snap_modes.get(node, "free")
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
    description = "all weights 63, then a saturated seed, then a module tie"
    covers = "R3, first-iteration tie rule, module tie rotation"
    slots = 60
    seed = 12
    SEED_OM = 6
    SEED_PORT = 5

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

        module = zeros(16, 8)
        for g in range(16):
            for om in range(8):
                if im in (0, 1) and om == 0:
                    module[g][om] = 63
                elif im not in (0, 1) and om != 0:
                    module[g][om] = 40
        return module, self.port_weights(ctx, im, lambda: filled(16, 16, 63)), None


class ResetCore(Scenario):
    name = "reset_core"
    description = "core reset of five cycles in the middle of a grant message"
    covers = "core reset edges, R9"
    slots = 52
    seed = 13
    RESET_SLOT = 20

    def __init__(self):
        super().__init__()
        start = self.initial_reset + 3
        self.reset_line = start + self.RESET_SLOT * m.SLOT_CYCLES + 2
        self.core_resets = ((self.reset_line, 5),)

    def core_lines(self):
        return self.initial_reset + 3 + self.slots * m.SLOT_CYCLES + 8

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[sparse_weight(rng, 0.6) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.5) for _ in range(16)]
                                                    for _ in range(16)])
        return module, ports, None

    def frames(self):
        return [(20, read_frame(0, 0x00)), (60, read_frame(3, 0x00))]


class ResetRing(Scenario):
    name = "reset_ring"
    description = "ring reset in mid-frame, first read at T0+3, defaults return"
    covers = "ring reset, configuration crossing back to defaults"
    slots = 56
    seed = 14
    RESET_CYCLE = 62

    def __init__(self):
        super().__init__()
        self.ring_resets = ((self.RESET_CYCLE, RING_RESET_CYCLES),)
        self.first_accepted = self.RESET_CYCLE + RING_RESET_CYCLES + 3

    def frames(self):
        first = self.first_accepted
        return [
            (8, write_frame(0, 0x02, 0x00F7)),
            (12, write_frame(4, 0x01, 0x0001)),
            (16, write_frame(0, 0x03, 0xBEEF)),
            (20, read_frame(0, 0x02)),
            (24, read_frame(4, 0x01)),
            (28, read_frame(0, 0x03)),
            (self.RESET_CYCLE - 1, write_frame(1, 0x03, 0x5A5A)),
            (first, read_frame(0, 0x02)),
            (first + 4, read_frame(4, 0x01)),
            (first + 8, read_frame(0, 0x03)),
            (first + 12, read_frame(1, 0x03)),
        ]

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[sparse_weight(rng, 0.7) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.6) for _ in range(16)]
                                                    for _ in range(16)])
        return module, ports, None


class Framing(Scenario):
    name = "framing"
    description = "misaligned, gapped and cut reports, all-zero reports"
    covers = "framing check of both parts, R1 word 17, error counters"
    slots = 62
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
    ZERO_REPORTS = {(7, 15), (7, 16), (7, 17), (1, 24), (2, 24)}

    def frames(self):
        snap = slot_ring_cycle(35)
        reads = [(snap + 10 + 4 * k, read_frame(0, 0x08 + k)) for k in range(8)]
        return [(snap, write_frame(0, 0x04, 0x0001))] + reads

    def report(self, ctx, im):
        rng = ctx.rng
        if (im, ctx.slot) in self.ZERO_REPORTS:
            return zeros(16, 8), zeros(16, 16), None
        module = [[sparse_weight(rng, 0.5) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.5) for _ in range(16)]
                                                    for _ in range(16)])
        return module, ports, self.FAULTS.get((im, ctx.slot))


class RingConfig(Scenario):
    name = "ring_config"
    description = "register access, hop counts, configuration and snapshots"
    covers = "register ring, configuration crossing, status snapshots"
    slots = 66
    seed = 16
    initial_reset = 160
    snap_modes = {7: "zero", 2: "full"}
    FAULTS = {(1, 2): "module_gap", (4, 3): "port_gap", (4, 4): "word17",
              (1, 5): "late", (6, 5): "sof_mid"}

    def frames(self):
        return [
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

    def report(self, ctx, im):
        rng = ctx.rng
        module = [[sparse_weight(rng, 0.6) for _ in range(8)] for _ in range(16)]
        ports = self.port_weights(ctx, im, lambda: [[sparse_weight(rng, 0.5) for _ in range(16)]
                                                    for _ in range(16)])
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
    FAULT_CHOICES = sorted(MODULE_FAULTS | PORT_FAULTS)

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

def generate_core(scenario, mif, crossings, guards):
    core = m.Core(mif, crossings)
    rng = scenario.rng
    count = scenario.core_lines()
    low = set(range(scenario.initial_reset))
    for start, length in scenario.core_resets:
        low |= set(range(start, start + length))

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
    guards = Guards(crossings, first["snap_requests"], scenario.snap_modes, mif)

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
        for record in epoch.slots[40:]:
            for im in (0, 1):
                if record.module_grant[im] == 0:
                    winners.setdefault(im, []).append(record.slot)
        assert winners.get(0) and winners.get(1), f"module tie served {winners}"
        notes.append(f"module tie: OM 0 to IM 1 in reports {winners[1]}")

    if name == "workload":
        notes.append(f"mean match size {result['mean_match']:.2f} of 16 over {result['matches']} granted matches")

    return notes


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
    print(f"total {total / 1024:.0f} KiB, MATCHES_IN_FLIGHT {mif}")


if __name__ == "__main__":
    main()

# =============================================================================
# msched_model.py : port-level reference model of msched_top
# =============================================================================

import re
from pathlib import Path

# -----------------------------------------------------------------------------
# Parameters
# -----------------------------------------------------------------------------

NUM_MODULES = 8
PORTS = 16
WEIGHT_BITS = 6
SLOT_CYCLES = 18
MODULE_ITERATIONS = 8
GRANT_PHASE = 4
RING_NODES = 9
RING_PERIOD_NS = 10.0
RING_OFFSET_NS = 0.55
CLK_PERIOD_NS = 1.111

PACKAGE_PATH = Path(__file__).resolve().parents[1] / "rtl" / "common" / "msched_pkg.sv"

# Ring node k serves the tile in this position of the list (node 0 is the top)
NODE_TILE = [None, 0, 4, 1, 5, 2, 6, 3, 7]
TILE_NODE = {tile: node for node, tile in enumerate(NODE_TILE) if tile is not None}

# A crossing that lands this long before slot 0 is loaded by slot 0 itself
SLOT0_MARGIN_NS = 25.0

# Longest time from the core's snapshot copy to the readable registers
SNAP_RETURN_NS = 40.0

# Uncertainty of a ring reset's ends as the core sees them: a ring edge, the
# tiles' extra register and the synchronizer
BOTH_RESET_MARGIN_NS = 15.0


def read_matches_in_flight(path=PACKAGE_PATH):
    text = Path(path).read_text()
    found = re.findall(r"localparam\s+int\s+MATCHES_IN_FLIGHT\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one MATCHES_IN_FLIGHT localparam, found {len(found)}")
    value = int(found[0])
    if value not in (1, 2):
        raise RuntimeError(f"{path}: MATCHES_IN_FLIGHT = {value}, model supports 1 and 2")
    return value


def clk_edge_time(edge, period_ns=CLK_PERIOD_NS):
    return (edge + 1) * period_ns


def ring_edge_time(edge):
    return RING_PERIOD_NS * (edge + 1) + RING_OFFSET_NS


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

TOP_CTRL_RESET = 0x0001
IM_ENABLE_RESET = 0x00FF
TILE_CTRL_RESET = 0x0003


def default_config():
    return {"ctrl": TOP_CTRL_RESET, "im_enable": IM_ENABLE_RESET,
            "tile_ctrl": [TILE_CTRL_RESET] * NUM_MODULES}


def copy_config(config):
    return {"ctrl": config["ctrl"], "im_enable": config["im_enable"],
            "tile_ctrl": list(config["tile_ctrl"])}


class Crossing:
    """Ring-to-core event that lands at a slot boundary after t_min..t_max."""

    def __init__(self, t_min, t_max, kind, node=None, value=None, reset_from=None):
        self.t_min = t_min
        self.t_max = t_max
        self.kind = kind
        self.node = node
        self.value = value
        self.reset_from = reset_from

    def __repr__(self):
        return f"Crossing({self.kind}, node={self.node}, value={self.value}, {self.t_min:.2f}..{self.t_max:.2f} ns)"

    def apply(self, config):
        if self.kind == "ring_reset":
            fresh = default_config()
            config.update(fresh)
        elif self.node == 0 and self.kind == "ctrl":
            config["ctrl"] = self.value
        elif self.node == 0 and self.kind == "im_enable":
            config["im_enable"] = self.value
        elif self.kind == "tile_ctrl":
            config["tile_ctrl"][NODE_TILE[self.node]] = self.value


def landing_options(t_min, t_max, boundaries):
    """Indices into boundaries (sorted (time, epoch, slot)) where a crossing can land."""
    after_min = [k for k, b in enumerate(boundaries) if b[0] > t_min]
    after_max = [k for k, b in enumerate(boundaries) if b[0] > t_max]
    if not after_min:
        return []
    first = after_min[0]
    if after_max:
        start = boundaries[after_max[0]]
        if start[2] == 0 and start[0] - t_max > SLOT0_MARGIN_NS and (first == after_max[0]):
            return [after_max[0]]
        last = after_max[1] if len(after_max) > 1 else after_max[0]
    else:
        last = len(boundaries) - 1
    return list(range(first, last + 1))


def resets_overlap(core_from, core_to, ring_from, ring_to):
    """True when the core and ring resets surely overlap, False when they surely do not."""
    inner = min(core_to, ring_to - BOTH_RESET_MARGIN_NS) - max(core_from, ring_from + BOTH_RESET_MARGIN_NS)
    outer = min(core_to, ring_to + BOTH_RESET_MARGIN_NS) - max(core_from, ring_from - BOTH_RESET_MARGIN_NS)
    if inner > 0:
        return True
    if outer < 0:
        return False
    raise RuntimeError(f"core reset {core_from:.2f}..{core_to:.2f} ns and ring reset "
                       f"{ring_from:.2f}..{ring_to:.2f} ns may or may not overlap")


# -----------------------------------------------------------------------------
# LFSR and matching
# -----------------------------------------------------------------------------

def lfsr_next(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


def module_match(sums, rotation):
    """8x8 request-grant-accept match on the module weights sums[im][om]."""
    im_om = [None] * NUM_MODULES
    om_im = [None] * NUM_MODULES
    order = [(rotation + k) % NUM_MODULES for k in range(NUM_MODULES)]

    for _ in range(MODULE_ITERATIONS):
        offers = {}
        for om in range(NUM_MODULES):
            if om_im[om] is not None:
                continue
            best = None
            for im in order:
                weight = sums[im][om]
                if im_om[im] is None and weight and (best is None or weight > sums[best][om]):
                    best = im
            if best is not None:
                offers.setdefault(best, set()).add(om)

        if not offers:
            break
        for im, oms in offers.items():
            best = None
            for om in order:
                if om in oms and (best is None or sums[im][om] > sums[im][best]):
                    best = om
            im_om[im] = best
            om_im[best] = im

    return im_om


def port_match(weights, seeds, pairing_key, seed_enable, pair_enable, iterations, trace=None):
    """16x16 port match; returns the granted port of each input or None.

    trace, if given, counts the first-iteration ties that the pairing bit
    decides: in a grant tree (grant_ties) and in an accept tree (accept_ties).
    """
    in_port = [None] * PORTS
    port_in = [None] * PORTS

    # First iteration: seed and pairing candidates
    grants = {}
    for port in range(PORTS):
        best = None
        best_key = None
        pair_input = port ^ pairing_key
        if pair_enable and weights[pair_input][port]:
            best = pair_input
            best_key = (weights[pair_input][port], 1)
        if seed_enable:
            for inp in range(PORTS):
                if seeds[inp] == port and weights[inp][port]:
                    is_pair = pair_enable and inp == pair_input
                    key = (weights[inp][port], 1 if is_pair else 0)
                    if trace is not None and best_key is not None and key[0] == best_key[0] and key[1] != best_key[1]:
                        trace["grant_ties"] = trace.get("grant_ties", 0) + 1
                    if best_key is None or key > best_key:
                        best, best_key = inp, key
        if best is not None:
            grants.setdefault(best, []).append(port)

    for inp, offered in grants.items():
        best = None
        best_key = None
        for port in offered:
            key = (weights[inp][port], 1 if (pair_enable and port == inp ^ pairing_key) else 0)
            if trace is not None and best_key is not None and key[0] == best_key[0] and key[1] != best_key[1]:
                trace["accept_ties"] = trace.get("accept_ties", 0) + 1
            if best_key is None or key > best_key:
                best, best_key = port, key
        in_port[inp] = best
        port_in[best] = inp

    # Later iterations: fixed leaf orders
    for _ in range(iterations - 1):
        grants = {}
        for port in range(PORTS):
            if port_in[port] is not None:
                continue
            best = None
            for k in range(PORTS):
                inp = (port + k) % PORTS
                weight = weights[inp][port]
                if in_port[inp] is None and weight and (best is None or weight > weights[best][port]):
                    best = inp
            if best is not None:
                grants.setdefault(best, []).append(port)

        if not grants:
            break
        for inp, offered in grants.items():
            best = None
            for k in range(PORTS):
                port = (inp + k) % PORTS
                if port in offered and (best is None or weights[inp][port] > weights[inp][best]):
                    best = port
            in_port[inp] = best
            port_in[best] = inp

    return in_port


# -----------------------------------------------------------------------------
# Report words
# -----------------------------------------------------------------------------

WORD_MASK = (1 << 128) - 1


def pack_report(module_weights, port_weights):
    """18 words of 128 bits from M[16][8] and W[16][16]."""
    module_bits = 0
    for g in range(PORTS):
        for om in range(NUM_MODULES):
            module_bits |= (module_weights[g][om] & 0x3F) << (6 * (8 * g + om))
    port_bits = 0
    for g in range(PORTS):
        for port in range(PORTS):
            port_bits |= (port_weights[g][port] & 0x3F) << (6 * (16 * g + port))
    words = [(module_bits >> (128 * k)) & WORD_MASK for k in range(6)]
    words += [(port_bits >> (128 * k)) & WORD_MASK for k in range(12)]
    return words


def unpack_module(words):
    bits = 0
    for k in range(6):
        bits |= words[k] << (128 * k)
    return [[(bits >> (6 * (8 * g + om))) & 0x3F for om in range(NUM_MODULES)] for g in range(PORTS)]


def unpack_port(words):
    bits = 0
    for k in range(12):
        bits |= words[6 + k] << (128 * k)
    return [[(bits >> (6 * (16 * g + port))) & 0x3F for port in range(PORTS)] for g in range(PORTS)]


ZERO_MATRIX = [[0] * PORTS for _ in range(PORTS)]


# -----------------------------------------------------------------------------
# Core clock domain
# -----------------------------------------------------------------------------

class SlotRecord:
    def __init__(self, slot, time_ns, config):
        self.slot = slot
        self.time_ns = time_ns
        self.config = config
        self.module_clean = [False] * NUM_MODULES
        self.port_clean = [False] * NUM_MODULES
        self.complete = False
        self.module_grant = [None] * NUM_MODULES
        self.port_weights = [ZERO_MATRIX] * NUM_MODULES
        self.port_result = None
        self.pairs = None
        self.pairing_key = None


class Epoch:
    """State between two core resets."""

    def __init__(self, start_edge):
        self.start_edge = start_edge
        self.slots = []
        self.lfsr = 0x0001
        self.words = [[None] * SLOT_CYCLES for _ in range(NUM_MODULES)]

    def record(self, slot):
        if 0 <= slot < len(self.slots):
            return self.slots[slot]
        return None


class Core:
    """Cycle model of the clk domain; step() once per clk edge."""

    def __init__(self, matches_in_flight, crossings=(), late=(), period_ns=CLK_PERIOD_NS):
        self.mif = matches_in_flight
        self.iterations = 4 * matches_in_flight
        self.grant_delay = matches_in_flight + 2
        self.period_ns = period_ns
        self.pending = sorted(range(len(crossings)), key=lambda k: crossings[k].t_min)
        self.crossings = list(crossings)
        self.late = set(late)
        self.seen_after = {k: 0 for k in range(len(crossings))}
        self.landed = {}
        self.config = default_config()
        self.rst_history = []
        self.reset_from_edge = 0
        self.launched = []
        self.epoch = None
        self.epochs = []
        self.boundaries = []
        self.trace = {}

    # Position of the next edge, given the rst_n it samples
    def next_position(self):
        edge = len(self.rst_history)
        if edge < 3 or self.rst_history[edge - 3] == 0:
            return None
        if self.epoch is None:
            return (len(self.epochs), 0, 0)
        slot, phase = divmod(edge - self.epoch.start_edge, SLOT_CYCLES)
        return (len(self.epochs) - 1, slot, phase)

    def step(self, rst_n, valid, sof, data):
        edge = len(self.rst_history)
        self.rst_history.append(rst_n & 1)

        if edge < 3 or self.rst_history[edge - 3] == 0:
            if self.epoch is not None:
                self.reset_from_edge = edge
            self.epoch = None
            self.launched.append((0, 0, 0))
            return

        if self.epoch is None:
            self.epoch = Epoch(edge)
            self.epochs.append(self.epoch)
            self._both_resets(clk_edge_time(self.reset_from_edge, self.period_ns),
                              clk_edge_time(edge - 1, self.period_ns))
        epoch = self.epoch
        slot, phase = divmod(edge - epoch.start_edge, SLOT_CYCLES)

        if phase == 0:
            self._slot_boundary(epoch, slot, clk_edge_time(edge, self.period_ns))

        for im in range(NUM_MODULES):
            epoch.words[im][phase] = ((valid >> im) & 1, (sof >> im) & 1,
                                      (data >> (128 * im)) & WORD_MASK)

        if phase == SLOT_CYCLES - 1:
            self._finish_report(epoch, slot)

        if GRANT_PHASE <= phase < GRANT_PHASE + 3:
            self.launched.append(self._grant_word(epoch, slot, phase - GRANT_PHASE))
        else:
            self.launched.append((0, 0, 0))

    # Configuration loads, then the port match of the previous report
    def _slot_boundary(self, epoch, slot, time_ns):
        self.boundaries.append((time_ns, len(self.epochs) - 1, slot))
        for index in list(self.pending):
            crossing = self.crossings[index]
            if self._lands(index, crossing, slot, time_ns):
                crossing.apply(self.config)
                self.landed[index] = (len(self.epochs) - 1, slot)
                self.pending.remove(index)

        epoch.slots.append(SlotRecord(slot, time_ns, copy_config(self.config)))
        if slot >= 1:
            self._port_matches(epoch, slot - 1)

    # While both resets overlap the core takes the reset configuration, which
    # the ring then holds, so every crossing up to that ring reset is spent.
    def _both_resets(self, core_from, core_to):
        for crossing in self.crossings:
            if crossing.kind != "ring_reset":
                continue
            ring_to = crossing.t_min + 3 * RING_PERIOD_NS
            if resets_overlap(core_from, core_to, crossing.reset_from, ring_to):
                self.config = default_config()
                for index in list(self.pending):
                    if self.crossings[index].t_min <= crossing.t_min:
                        self.landed[index] = (len(self.epochs) - 1, 0)
                        self.pending.remove(index)

    def _lands(self, index, crossing, slot, time_ns):
        if slot == 0 and time_ns - crossing.t_max > SLOT0_MARGIN_NS:
            return True
        if index not in self.late:
            return time_ns > crossing.t_min
        if time_ns > crossing.t_max:
            self.seen_after[index] += 1
        return self.seen_after[index] >= 2

    def _finish_report(self, epoch, slot):
        record = epoch.slots[slot]
        config = record.config
        sums = [[0] * NUM_MODULES for _ in range(NUM_MODULES)]

        for im in range(NUM_MODULES):
            words = epoch.words[im]
            module_clean = (all(words[p][0] for p in range(6)) and words[0][1]
                            and not any(words[p][1] for p in range(1, 6)))
            port_clean = all(words[p][0] and not words[p][1] for p in range(6, 18))
            record.module_clean[im] = module_clean
            record.port_clean[im] = port_clean

            enabled = (config["ctrl"] & 1) and ((config["im_enable"] >> im) & 1)
            if module_clean and enabled:
                module_weights = unpack_module([w[2] for w in words])
                for om in range(NUM_MODULES):
                    sums[im][om] = sum(module_weights[g][om] for g in range(PORTS))
            if port_clean:
                record.port_weights[im] = unpack_port([w[2] for w in words])

        result = module_match(sums, slot % NUM_MODULES)
        record.module_grant = [None if om is None else om for om in result]
        record.complete = True

    # The match of report r runs with the tile CTRL of slot r+1
    def _port_matches(self, epoch, report):
        record = epoch.slots[report]
        if not record.complete:
            return
        epoch.lfsr = lfsr_next(epoch.lfsr)
        key = epoch.lfsr & 0xF
        tile_ctrl = epoch.slots[report + 1].config["tile_ctrl"]
        seed_record = epoch.record(report - self.mif)

        results = []
        for tile in range(NUM_MODULES):
            if seed_record is not None and seed_record.port_result is not None:
                seeds = seed_record.port_result[tile]
            else:
                seeds = [None] * PORTS
            results.append(port_match(record.port_weights[tile], seeds, key,
                                      tile_ctrl[tile] & 1, (tile_ctrl[tile] >> 1) & 1,
                                      self.iterations, self.trace))
        record.port_result = results
        record.pairs = [sum(port is not None for port in result) for result in results]
        record.pairing_key = key

    def _grant_word(self, epoch, slot, word):
        valid = 0xFF
        sof = 0xFF if word == 0 else 0
        data = 0
        previous = epoch.record(slot - 1)
        matched = epoch.record(slot - self.grant_delay + 1)
        weights_grant = epoch.record(slot - self.grant_delay - 2)

        for im in range(NUM_MODULES):
            value = 0
            if word < 2:
                if matched is not None and matched.port_result is not None and weights_grant is not None:
                    om = weights_grant.module_grant[im]
                    ports = matched.port_result[im]
                    if om is not None:
                        for byte in range(8):
                            g = 8 * word + byte
                            if ports[g] is not None:
                                value |= (0x80 | (om << 4) | ports[g]) << (8 * byte)
            else:
                if previous is not None:
                    om = previous.module_grant[im]
                    if om is not None:
                        value |= 0x8 | om
                    value |= (0 if previous.module_clean[im] else 1) << 16
                    value |= ((previous.config["im_enable"] >> im) & 1) << 18
                if matched is not None:
                    value |= (0 if matched.port_clean[im] else 1) << 17
                value |= (slot & 0xFF) << 8
            data |= value << (64 * im)

        return (valid, sof, data)

    # Snapshot contents at the start of slot s of an epoch. A port-part error
    # and a match result arrive close to a slot boundary, so late=1 also
    # counts the report that races with the copy.
    def snapshot(self, epoch_index, slot, late=0):
        epoch = self.epochs[epoch_index]
        last_module = slot - 1
        last_port = slot - 2 + late
        last_match = slot - 2 - self.mif + late
        err = []
        for im in range(NUM_MODULES):
            module_errors = sum(1 for r in epoch.slots[:max(0, last_module + 1)]
                                if r.complete and not r.module_clean[im])
            port_errors = sum(1 for r in epoch.slots[:max(0, last_port + 1)]
                              if r.complete and not r.port_clean[im])
            err.append((min(port_errors, 255) << 8) | min(module_errors, 255))
        pair_count = [0] * NUM_MODULES
        last = [0] * NUM_MODULES
        for r in epoch.slots[:max(0, last_match + 1)]:
            if r.pairs is None:
                continue
            for tile in range(NUM_MODULES):
                pair_count[tile] = (pair_count[tile] + r.pairs[tile]) & 0xFFFF
                last[tile] = r.pairs[tile]
        return {"slot_count": slot & 0xFFFF, "err": err, "pair_count": pair_count, "last_match": last}


# -----------------------------------------------------------------------------
# Register ring
# -----------------------------------------------------------------------------

TOP_ID_BASE = 0x5C00
TILE_ID_BASE = 0x5C10


class RingNode:
    def __init__(self, index, mif):
        self.index = index
        self.mif = mif
        self.reset_registers()
        self.reset_frame()
        self.out = (0, 0, False)

    def reset_registers(self):
        self.scratch = 0
        if self.index == 0:
            self.ctrl = TOP_CTRL_RESET
            self.im_enable = IM_ENABLE_RESET
        else:
            self.ctrl = TILE_CTRL_RESET

    def reset_frame(self):
        self.position = 0
        self.target = False
        self.write = False
        self.address = 0
        self.data_low = 0
        self.read_values = {0}

    def read(self, address, snapshot):
        if address == 0x00:
            return {(TOP_ID_BASE if self.index == 0 else TILE_ID_BASE) + self.mif}
        if address == 0x01:
            return {self.ctrl}
        if address == 0x02 and self.index == 0:
            return {self.im_enable}
        if address == 0x03:
            return {self.scratch}
        if address in (0x04, 0x05) or (self.index == 0 and 0x08 <= address <= 0x0F) or \
                (self.index != 0 and address == 0x06):
            return snapshot(self.index, address)
        return {0}

    def write_register(self, address, value):
        """Returns the crossing kind for a write the core must see."""
        if address == 0x01:
            self.ctrl = value
            return "ctrl" if self.index == 0 else "tile_ctrl"
        if address == 0x02 and self.index == 0:
            self.im_enable = value
            return "im_enable"
        if address == 0x03:
            self.scratch = value
            return None
        if address == 0x04:
            return "snap"
        return None

    def process(self, byte_in, snapshot):
        valid, data, unsure = byte_in
        if not valid:
            self.position = 0
            return (0, 0, False), None

        position = self.position
        self.position = (position + 1) % 4
        event = None
        out = data
        if position == 0:
            ack = (data >> 6) & 1
            hop = data & 0xF
            self.target = ack == 0 and hop == 0
            self.write = bool(data >> 7)
            if self.target:
                out = data | 0x40
            elif ack == 0 and hop != 0:
                out = (data & 0xF0) | (hop - 1)
        elif position == 1:
            self.address = data
        elif position == 2:
            if self.target and not self.write:
                self.read_values = self.read(self.address, snapshot)
                out = sorted(self.read_values)[0] & 0xFF
                unsure = unsure or len({v & 0xFF for v in self.read_values}) > 1
            else:
                self.data_low = data
        else:
            if self.target and not self.write:
                out = (sorted(self.read_values)[0] >> 8) & 0xFF
                unsure = unsure or len({v >> 8 for v in self.read_values}) > 1
            elif self.target and self.write:
                value = (data << 8) | self.data_low
                kind = self.write_register(self.address, value)
                if kind is not None:
                    event = (kind, self.index, value)
        return (1, out, unsure), event


class Ring:
    """Cycle model of the ring_clk domain; run() over all ring lines."""

    def __init__(self, matches_in_flight):
        self.mif = matches_in_flight

    def run(self, lines, snapshot=None):
        if snapshot is None:
            snapshot = lambda node, address, time_ns=None: {0}
        nodes = [RingNode(k, self.mif) for k in range(RING_NODES)]
        input_register = (0, 0, False)
        history = []
        outputs = []
        crossings = []
        snap_requests = []
        ring_resets = []
        in_reset = True
        reset_from = ring_edge_time(0)

        for edge, (rst_n, valid, data) in enumerate(lines):
            history.append(rst_n & 1)
            top_reset = edge < 3 or history[edge - 3] == 0
            tile_reset = edge < 4 or history[edge - 4] == 0
            time_ns = ring_edge_time(edge)

            if in_reset and not top_reset:
                release = edge - 3
                ring_resets.append(release)
                crossings.append(Crossing(ring_edge_time(release), ring_edge_time(release + 5), "ring_reset",
                                          reset_from=reset_from))
            if top_reset and not in_reset:
                reset_from = time_ns
            in_reset = top_reset

            reader = lambda node, address: snapshot(node, address, time_ns)

            # Last node first, so every node sees its neighbour's old output
            for k in range(RING_NODES - 1, -1, -1):
                node = nodes[k]
                if (k == 0 and top_reset) or (k > 0 and tile_reset):
                    node.reset_registers()
                    node.reset_frame()
                    node.out = (0, 0, False)
                    continue
                byte_in = nodes[k - 1].out if k > 0 else input_register
                node.out, event = node.process(byte_in, reader)
                if event is not None:
                    kind, index, value = event
                    if kind == "snap":
                        snap_requests.append((time_ns - RING_PERIOD_NS, time_ns + RING_PERIOD_NS, index))
                    else:
                        crossings.append(Crossing(time_ns - RING_PERIOD_NS, time_ns + RING_PERIOD_NS,
                                                  kind, index, value))

            input_register = (0, 0, False) if top_reset else (valid & 1, data & 0xFF if valid else 0, False)
            outputs.append(nodes[-1].out)

        return {"outputs": outputs, "crossings": crossings, "snap_requests": snap_requests,
                "ring_resets": ring_resets}


# -----------------------------------------------------------------------------
# Snapshot read-back
# -----------------------------------------------------------------------------

class SnapshotReader:
    """Possible values of the snapshot registers of a node at a ring time."""

    def __init__(self, core, snap_requests, ring_resets):
        self.core = core
        self.requests = sorted(snap_requests)
        self.reset_times = [ring_edge_time(release) for release in ring_resets]

    def _options(self, t_min, t_max):
        boundaries = self.core.boundaries
        return [boundaries[k] for k in landing_options(t_min, t_max, boundaries)]

    def _values(self, node, address, options):
        values = set()
        for _, epoch_index, slot in options:
            for late in (0, 1):
                snap = self.core.snapshot(epoch_index, slot, late)
                if node == 0 and address == 0x05:
                    values.add(snap["slot_count"])
                elif node == 0:
                    values.add(snap["err"][address - 0x08])
                elif address == 0x05:
                    values.add(snap["pair_count"][NODE_TILE[node]])
                else:
                    values.add(snap["last_match"][NODE_TILE[node]])
        return values

    def __call__(self, node, address, time_ns):
        cleared = max([t for t in self.reset_times if t < time_ns], default=float("-inf"))
        current = {0}
        busy = {0}
        for t_min, t_max, request_node in self.requests:
            if request_node != node or t_min <= cleared or t_min >= time_ns:
                continue
            options = self._options(t_min, t_max)
            if not options:
                busy = {1}
                continue
            returned = options[-1][0] + SNAP_RETURN_NS
            if address == 0x04:
                if time_ns <= options[0][0]:
                    busy = {1}
                elif time_ns >= returned:
                    busy = {0}
                else:
                    busy = {0, 1}
                continue
            values = self._values(node, address, options)
            if time_ns >= returned:
                current = values
            elif time_ns > options[0][0]:
                current = current | values
        return busy if address == 0x04 else current

#!/usr/bin/env python3
# ==============================================================
# zbsy_model.py
# Bit-exact, cycle-exact model of the burst synchronizer
# ==============================================================

import argparse
import math
import sys
from collections import namedtuple
from pathlib import Path

# --------------------------------------------------------------
# Sizes and latencies
# --------------------------------------------------------------

NUM_BUFFERS = 3
WORDS = 512
EST_LATENCY = 48
BEAT_LATENCY = 14
REJECT_LATENCY = 16
RELOAD_LATENCY = 40
UW_SYMBOLS = 32

ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20)

DEFAULT_SET = {
    "enable": 0,
    "len": 1024,
    "wstart": 0,
    "wlen": 64,
    "thresh": 0x0800,
    "uw": 0xE3A51B6C4D2798F0,
}

# Ring operation codes
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_IDLE = 0x03
OP_RING_RESET = 0x04
OP_WAIT = 0x05
OP_FORWARD = 0x06
OP_RUN = 0x07
OP_RESET_RUN = 0x08

# Nominal ring timing in clk cycles of the standard grade. The bench's
# ring runs at 100 MHz against 1.0625 GHz, and a frame with its return
# and gap takes about seven ring cycles. Another grade scales them by
# the ratio of the periods.
RING_PERIOD = 10.625
FRAME_CYCLES = 75
COMMIT_ARRIVAL = 64
PENDING_CLEAR = 200


# --------------------------------------------------------------
# Arithmetic primitives
# --------------------------------------------------------------

def rnd(v, s):
    if s == 0:
        return v
    half = 1 << (s - 1)
    if v >= 0:
        return (v + half) >> s
    return -((-v + half) >> s)


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def uw_symbols(uw):
    return [(1 - 2 * ((uw >> (2 * k)) & 1), 1 - 2 * ((uw >> (2 * k + 1)) & 1))
            for k in range(UW_SYMBOLS)]


def corr(x, uw, n):
    """Correlation at position n of a sequence of (I, Q) samples."""
    symbols = uw if isinstance(uw, list) else uw_symbols(uw)
    c_i = 0
    c_q = 0
    for k, (u_i, u_q) in enumerate(symbols):
        x_i, x_q = x[n + 2 * k]
        c_i += u_i * x_i + u_q * x_q
        c_q += u_i * x_q - u_q * x_i
    return c_i, c_q


def mag(c_i, c_q):
    return min(65535, (c_i * c_i + c_q * c_q + 1024) >> 11)


def delta(mm, m0, mp):
    # Positive toward the later neighbour, so that start moves onto the
    # correlation peak.
    num = mp - mm
    den = 2 * m0 - mm - mp
    if den <= 0:
        return 0
    value = min(2048, (abs(num) * 4096 + den) // (2 * den))
    return value if num >= 0 else -value


def cordic_atan(c_i, c_q):
    if c_i < 0:
        x, y, z = -c_i << 4, -c_q << 4, 1 << 19
    else:
        x, y, z = c_i << 4, c_q << 4, 0
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + rnd(y, i), y - rnd(x, i), z + angle
        else:
            x, y, z = x - rnd(y, i), y + rnd(x, i), z - angle
    return rnd(z, 4) % (1 << 16)


def recip(length):
    distance = length - UW_SYMBOLS
    return ((1 << 25) + distance) // (2 * distance)


# The phase step is known only modulo one turn over D symbols. The
# stated carrier range keeps 0.05 turn of that half turn for the phase
# error of the two unique-word correlations.
CARRIER_MARGIN = 0.45


def carrier_range(length):
    """Largest carrier offset in turns per symbol for burst length L."""
    return CARRIER_MARGIN / (length - UW_SYMBOLS)


def handoff(p, delta_p, phi_p, delta_q, phi_q, rd):
    start = (p << 22) + (delta_p << 10)
    d_period = rnd((delta_q - delta_p) * rd, 14)
    period = (1 << 23) + d_period
    dphi16 = ((phi_q - phi_p + (1 << 15)) % (1 << 16)) - (1 << 15)
    dphi = rnd(dphi16 * rd, 16)
    phi0 = ((phi_p << 8) - rnd(31 * dphi, 1)) % (1 << 24)
    return {"start": start, "dT": d_period, "T": period, "dphi": dphi,
            "phi0": phi0}


def handoff_time(t_last, after_cycle):
    # A burst that ends early in a long slot waits for its fill to close,
    # so the drain never reads a buffer still being written and the tap
    # check sees the final word count.
    return max(t_last + EST_LATENCY - 2, after_cycle + 2)


def round_pos(position):
    rounded = rnd(position, 12)
    return rounded >> 10, rounded & 1023


def farrow(a, b, c, d, mu):
    n3 = -a + 3 * b - 3 * c + d
    n2 = 3 * a - 6 * b + 3 * c
    n1 = -2 * a - 3 * b + 6 * c - d
    c3 = sat(rnd(n3 * 1365, 10), 12)
    c2 = sat(rnd(n2 * 1365, 10), 12)
    c1 = sat(rnd(n1 * 1365, 10), 12)
    h2 = sat(rnd(c3 * mu, 10) + c2, 12)
    h1 = sat(rnd(h2 * mu, 10) + c1, 12)
    return sat(rnd(h1 * mu, 10) + 8 * b, 12)


_SINE = None


def sine_table():
    global _SINE
    if _SINE is None:
        _SINE = [int(math.floor(2047 * math.sin(math.pi * k / 512) + 0.5))
                 for k in range(257)]
    return list(_SINE)


def sincos(phase):
    table = _SINE or sine_table()
    a10 = ((phase + (1 << 13)) >> 14) % 1024
    quadrant, j = a10 >> 8, a10 % 256
    if quadrant == 0:
        return table[j], table[256 - j]
    if quadrant == 1:
        return table[256 - j], -table[j]
    if quadrant == 2:
        return -table[j], -table[256 - j]
    return -table[256 - j], table[j]


def derotate(y_i, y_q, phase):
    s, c = sincos(phase)
    z_i = y_i * c + y_q * s
    z_q = y_q * c - y_i * s
    return sat(rnd(z_i, 12), 10), sat(rnd(z_q, 12), 10)


def set_valid(cfg):
    length = cfg["len"]
    return (length % 2 == 0 and 96 <= length <= 1024 and cfg["wlen"] >= 1
            and cfg["wstart"] + cfg["wlen"] <= 2 * (length - UW_SYMBOLS))


# --------------------------------------------------------------
# Word packing
# --------------------------------------------------------------

def unpack_word(word):
    samples = []
    for k in range(4):
        i = (word >> (16 * k)) & 0xFF
        q = (word >> (16 * k + 8)) & 0xFF
        samples.append((i - 256 if i > 127 else i, q - 256 if q > 127 else q))
    return samples


def pack_word(samples):
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * k)
    return word


def pack_beat(symbols, lanes):
    data = 0
    for j, (i, q) in enumerate(symbols[:lanes]):
        data |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * j)
    return data


# --------------------------------------------------------------
# Ring domain
# --------------------------------------------------------------

REGISTER_FIELDS = {
    0x02: ("len", 0, 11), 0x03: ("len", 8, 11),
    0x04: ("wstart", 0, 11), 0x05: ("wstart", 8, 11),
    0x06: ("wlen", 0, 12), 0x07: ("wlen", 8, 12),
    0x08: ("thresh", 0, 16), 0x09: ("thresh", 8, 16),
}
for _byte in range(8):
    REGISTER_FIELDS[0x0A + _byte] = ("uw", 8 * _byte, 64)

STATUS_FIELDS = {0x20: "det", 0x22: "miss", 0x24: "drop", 0x26: "delta",
                 0x28: "rate", 0x2A: "freq", 0x2C: "phase", 0x2E: "slot"}

# Interface specification, section 3.3
ADDR_REVISION = 0x7F
REVISION = 0x18


def write_field(cfg, addr, data):
    name, shift, width = REGISTER_FIELDS[addr]
    mask = ((0xFF << shift) & ((1 << width) - 1))
    cfg[name] = (cfg[name] & ~mask) | ((data << shift) & mask)


def read_field(cfg, addr):
    name, shift, width = REGISTER_FIELDS[addr]
    return ((cfg[name] & ((1 << width) - 1)) >> shift) & 0xFF


# --------------------------------------------------------------
# Ring edges against clk
# --------------------------------------------------------------

# The bench's clocks (+period_ns of sim.mk and sign-off). The ring's
# phase against clk is left open, so each ring edge is an interval of
# times: an anchor shared by edges a whole number of ring cycles apart,
# plus an offset. Both speed grades run the same cases, keyed by clk
# frequency in MHz.
GRADE_PERIODS_NS = {"1062": 0.941, "1200": 0.833}
STANDARD_GRADE = "1062"
CLK_NS = GRADE_PERIODS_NS[STANDARD_GRADE]
RING_NS = 10.0

# Handshake stages, counted in edges of the receiving clock from the
# edge that first samples the other domain
CAPTURE_EDGES = 2    # status request to snapshot captured
REQUEST_EDGES = 1    # PENDING set to cfg_req raised, ring edges
LOAD_EDGES = 22      # cfg_req to active set: sync, start, 19 steps, load
ACK_EDGES = 2        # cfg_ack to cfg_req dropped
DROP_EDGES = 2       # cfg_req low to cfg_ack dropped
CLEAR_EDGES = 2      # cfg_ack low to PENDING cleared

# Bench ring operations: a frame takes four ring cycles, WAIT_IDLE at
# most 64 frames, and the rest are ns after an operation's first edge
FRAME_EDGES = 4
POLLS = 64
FRAME_READY = 37.7
RUN_READY = 7.7
READ_EDGE = 20.0     # registers as after this edge
DATA_EDGE = 30.0     # write or commit takes effect
RESET_EDGE = 30.0    # edge A + 2 of a ring reset

# The status handshake runs on through a clk reset. From one snapshot
# load to the next: the ring's first sampling edge, CAPTURE_EDGES to the
# capture, the acknowledge through clk (three edges to the dropped
# request), the next ring edge, CAPTURE_EDGES to the dropped
# acknowledge, and three clk edges to the next load.
def status_loop(clk_ns):
    ring_part = (2 * CAPTURE_EDGES + 2) * RING_NS
    return ring_part - RING_NS + 2 * clk_ns, ring_part + 3 * clk_ns

Edge = namedtuple("Edge", "anchor low high")


def shifted(edge, low, high=None):
    return Edge(edge.anchor, edge.low + low, edge.high + (low if high is None else high))


def grid_after(low, high):
    """First ring edge after a delay in (low, high] from a ring edge."""
    return (RING_NS * (math.floor(low / RING_NS) + 1),
            RING_NS * (math.floor(high / RING_NS) + 1))


class Window:
    """PENDING from its start edge to its clear edge."""

    def __init__(self, kind, start, clear, source):
        self.kind = kind
        self.start = start
        self.clear = clear
        self.source = source
        self.settled = False
        self.settled_by = None
        self.held_by = None

    def name(self):
        return f"{self.kind} {'line' if self.kind == 'reload' else 'op'} {self.source}"


class ClkReset:
    """A clk reset on lines first to high - 1, by the edges of its domain."""

    def __init__(self, first, high, clk_time):
        self.line = first
        self.reset_edge = clk_time(first + 3)
        self.flag_edge = clk_time(first + 4)
        self.release_edge = clk_time(high + 3)
        self.load_edge = clk_time(high + 3 + LOAD_EDGES)
        self.window = None
        self.absorbed = False


class RingEdges:
    """Ring edges and PENDING windows of the bench, for any ring phase."""

    def __init__(self, resets, clk_ns=CLK_NS):
        self.clk_ns = clk_ns
        period_ps = int(round(clk_ns * 1000))
        self.first_clk = (period_ps - period_ps // 2) / 1000
        self.anchors = [(0.0, RING_NS)]
        self.windows = []

        load = grid_after(LOAD_EDGES * clk_ns, (LOAD_EDGES + 1) * clk_ns)
        drop = grid_after(DROP_EDGES * clk_ns, (DROP_EDGES + 1) * clk_ns)
        ring_part = (REQUEST_EDGES + ACK_EDGES + CLEAR_EDGES) * RING_NS
        self.clear_after = (ring_part + load[0] + drop[0], ring_part + load[1] + drop[1])
        ack_part = (ACK_EDGES + CLEAR_EDGES) * RING_NS
        self.clear_after_load = (ack_part + drop[0], RING_NS + ack_part + drop[1])

        self.resets = [ClkReset(first, high, self.clk_time) for first, high in resets]
        for reset in self.resets:
            self.reload(reset)
        for earlier, later in zip(self.resets, self.resets[1:]):
            if later.reset_edge <= self.bounds(earlier.window.clear)[1]:
                raise ValueError(f"clk reset at line {later.line} during the reload of the one before")

    # Times
    def clk_time(self, cycle):
        return self.first_clk + cycle * self.clk_ns

    def cycles(self, time):
        return (time - self.first_clk) / self.clk_ns

    def anchor(self, low, high):
        self.anchors.append((low, high))
        return Edge(len(self.anchors) - 1, 0.0, 0.0)

    def bounds(self, edge):
        low, high = self.anchors[edge.anchor]
        return low + edge.low, high + edge.high

    def before(self, first, second):
        """True when first is certainly earlier, False when certainly not."""
        if first.anchor == second.anchor:
            low, high = second.low - first.high, second.high - first.low
        else:
            first_low, first_high = self.bounds(first)
            second_low, second_high = self.bounds(second)
            low, high = second_low - first_high, second_high - first_low
        if low > 1e-9:
            return True
        if high < 1e-9:
            return False
        return None

    # Reload after a clk reset
    def reload(self, reset):
        if reset.line == 0:
            # The bench releases the ring at its sixth edge, after the
            # power-up clk reset, and the ring captures two edges later
            if reset.release_edge >= 6 * RING_NS:
                raise ValueError("power-up clk reset outlasts the ring's")
            start = Edge(0, 8 * RING_NS, 8 * RING_NS)
            clear = shifted(start, *self.clear_after)
        else:
            # Snapshots load from edge A + 3 on with the reload flag. The
            # first follows the load before A + 3 by one status loop, and
            # the ring captures it two or three ring edges later.
            held = [reset.load_edge + offset for offset in self.clear_after_load]
            first_load = reset.flag_edge + status_loop(self.clk_ns)[1] - self.clk_ns
            earliest = reset.flag_edge + CAPTURE_EDGES * RING_NS
            latest = first_load + (CAPTURE_EDGES + 1) * RING_NS
            start = self.anchor(earliest, latest)
            clear = self.anchor(held[0], max(held[1], latest + self.clear_after[1]))
        reset.window = Window("reload", start, clear, reset.line)
        self.windows.append(reset.window)

    def reload_arrival(self, reset):
        """Earliest and latest time at which the reload after a clk reset
        reaches the active set."""
        if reset.absorbed:
            return reset.load_edge, reset.load_edge + self.clk_ns
        # A request raised before edge B + 2 is first sampled there
        latest = self.bounds(reset.window.start)[1] + REQUEST_EDGES * RING_NS
        return reset.load_edge, max(reset.load_edge, latest + (LOAD_EDGES + 1) * self.clk_ns)

    # PENDING
    def pending(self, window, edge, after):
        """PENDING of one window as after the edge, or as before it."""
        if window.settled:
            return False
        if after:
            started = self.before(edge, window.start)
            started = None if started is None else not started
            running = self.before(edge, window.clear)
        else:
            started = self.before(window.start, edge)
            running = self.before(window.clear, edge)
            running = None if running is None else not running
        if started is False or running is False:
            return False
        if started and running:
            return True
        return None

    def pending_any(self, edge, after):
        states = [self.pending(window, edge, after) for window in self.windows]
        if True in states:
            return True
        if None in states:
            return None
        return False

    # Ring operations
    def first_edge(self, cycle, ready, base):
        """First edge of an operation, from its cycle field and the end of
        the operation before."""
        if cycle == 0:
            return base
        time = self.clk_time(cycle)
        low, high = self.bounds(ready)
        if time > high:
            return self.anchor(time + RING_NS, time + 2 * RING_NS)
        if time < low:
            return base
        base_low, base_high = self.bounds(base)
        return self.anchor(min(base_low, time + RING_NS), max(base_high, time + 2 * RING_NS))

    def commit(self, edge, index):
        """Window of a commit accepted at edge."""
        clear = shifted(edge, *self.clear_after)
        request = self.bounds(shifted(edge, REQUEST_EDGES * RING_NS))
        load_low = request[0] + LOAD_EDGES * self.clk_ns
        held = None
        for reset in self.resets:
            window = reset.window
            if reset.absorbed or window.settled or self.before(window.clear, edge):
                continue
            if reset.reset_edge > self.bounds(clear)[1]:
                continue
            if not held and load_low >= reset.reset_edge and self.bounds(edge)[1] < reset.flag_edge:
                # The reset stops the load and holds the request. Its
                # load after the reset clears the reload flag, whose
                # captures all fall within this window.
                clear = self.anchor(*[reset.load_edge + offset for offset in self.clear_after_load])
                reset.absorbed = True
                self.windows.remove(window)
                held = reset
                continue
            raise ValueError(f"ring op {index}: clk reset at line {reset.line} during the commit's handshake")
        window = Window("commit", edge, clear, index)
        window.held_by = held
        self.windows.append(window)
        return window

    def ring_reset(self, edge, index):
        for window in self.windows:
            if self.pending(window, edge, True) is not False:
                raise ValueError(f"ring op {index}: ring reset while PENDING may be 1")

    def wait_idle(self, first, index):
        """Fewest and most STATUS polls, from edge first, before one reads
        PENDING 0. Windows begun by the fewest are then over."""
        fewest = most = None
        for poll in range(POLLS):
            state = self.pending_any(shifted(first, FRAME_EDGES * RING_NS * poll + READ_EDGE), True)
            if fewest is None and state is not True:
                fewest = poll
            if state is False:
                most = poll
                break
        if most is None:
            raise ValueError(f"ring op {index}: PENDING may still be 1 after {POLLS} polls")
        seen = shifted(first, FRAME_EDGES * RING_NS * fewest + READ_EDGE)
        for window in self.windows:
            if not window.settled and self.before(seen, window.start) is False:
                window.settled = True
                window.settled_by = index
        return fewest, most


def clk_resets(lines):
    """First low line and first high line of each clk reset on the pins."""
    resets = []
    index = 0
    while index < len(lines):
        if lines[index][0]:
            index += 1
            continue
        first = index
        while index < len(lines) and not lines[index][0]:
            index += 1
        resets.append((first, index))
    # The bench holds rst_n low until it drives line 0
    if not resets or resets[0][0] != 0:
        resets.insert(0, (0, 0))
    return resets


class RingTimeline:
    """Ring operations in order, with nominal and late start cycles and
    their ring edges."""

    def __init__(self, ops, resets=None, clk_ns=CLK_NS):
        self.ops = ops
        self.scale = CLK_NS / clk_ns
        self.starts = []
        self.late_starts = []
        self.commits = []
        self.committed_history = [(0, dict(DEFAULT_SET))]
        self.reads = {}
        self.status_reads = []
        self.edges = RingEdges(resets if resets is not None else [(0, 0)], clk_ns)
        self.first_edges = []
        self.on_field = {}
        self.effect_edges = {}
        self.outcomes = {}
        self._run()

    def nominal(self, cycles):
        """A nominal duration of the standard grade in clk cycles of this one."""
        return int(cycles * self.scale)

    def _duration(self, op, data, start, pending_until):
        if op in (OP_WRITE, OP_READ, OP_FORWARD):
            return self.nominal(FRAME_CYCLES)
        if op == OP_WAIT_IDLE:
            return max(0, pending_until - start) + self.nominal(FRAME_CYCLES)
        if op == OP_RING_RESET:
            return self.nominal((data + 4) * RING_PERIOD)
        if op == OP_WAIT:
            return self.nominal(data * 16 * RING_PERIOD)
        return 0

    def _ring_edges(self, op, data):
        """Offsets, low and high, from the first edge of an operation to
        the first edge of the next and to the bench's end of it."""
        if op in (OP_WRITE, OP_READ, OP_FORWARD):
            return FRAME_EDGES * RING_NS, FRAME_EDGES * RING_NS, FRAME_READY, FRAME_READY
        if op == OP_WAIT:
            length = 16 * data * RING_NS
            return length, length, length - RING_NS, length - RING_NS
        if op == OP_RING_RESET:
            hold = data or 1
            return ((hold + 2) * RING_NS, (hold + 2) * RING_NS,
                    (hold + 1) * RING_NS + RING_NS / 4, (hold + 1) * RING_NS + RING_NS / 4)
        # A run's length is not in the operation
        if op == OP_RUN:
            return 2 * RING_NS, 9 * RING_NS, RING_NS + RUN_READY, 8 * RING_NS + RUN_READY
        if op == OP_RESET_RUN:
            return 8 * RING_NS, 13 * RING_NS, 7 * RING_NS + RUN_READY, 12 * RING_NS + RUN_READY
        return 0.0, 0.0, 0.0, 0.0

    def _run(self):
        edges = self.edges
        working = dict(DEFAULT_SET)
        pending_until = -1
        refused = 0
        now = 0
        late = 0
        ready = Edge(0, 5 * RING_NS + RING_NS / 4, 5 * RING_NS + RING_NS / 4)
        base = Edge(0, 6 * RING_NS, 6 * RING_NS)
        for index, (cycle, op, addr, data) in enumerate(self.ops):
            if op == OP_END:
                break
            start = max(cycle, now)
            late_start = max(cycle, late)
            self.starts.append(start)
            self.late_starts.append(late_start)
            first = edges.first_edge(cycle, ready, base)
            self.first_edges.append(first)
            if cycle:
                self.on_field[index] = edges.clk_time(cycle) > edges.bounds(ready)[1]
            span = None
            if op == OP_WRITE:
                self.effect_edges[index] = shifted(first, DATA_EDGE)
                if addr == 0x00:
                    working["enable"] = data & 1
                    if data & 2:
                        refused = self._commit(index, start, working)
                        if not refused:
                            pending_until = start + self.nominal(PENDING_CLEAR)
                elif addr in REGISTER_FIELDS:
                    write_field(working, addr, data)
            elif op == OP_READ:
                self.effect_edges[index] = shifted(first, READ_EDGE)
                if addr == 0x00:
                    self.reads[index] = working["enable"]
                elif addr == 0x01:
                    pending = edges.pending_any(self.effect_edges[index], True)
                    if pending is None:
                        raise ValueError(f"ring op {index}: STATUS read while PENDING may change")
                    self.reads[index] = int(pending) | (refused << 1)
                elif addr in REGISTER_FIELDS:
                    self.reads[index] = read_field(working, addr)
                elif 0x20 <= addr <= 0x2E:
                    self.status_reads.append(index)
                elif addr == ADDR_REVISION:
                    self.reads[index] = REVISION
                else:
                    self.reads[index] = 0
            elif op == OP_WAIT_IDLE:
                fewest, most = edges.wait_idle(first, index)
                step = FRAME_EDGES * RING_NS
                span = (step * (fewest + 1), step * (most + 1),
                        step * fewest + FRAME_READY, step * most + FRAME_READY)
            elif op in (OP_RING_RESET, OP_RESET_RUN):
                self.effect_edges[index] = shifted(first, RESET_EDGE)
                edges.ring_reset(self.effect_edges[index], index)
                working = dict(DEFAULT_SET)
                refused = 0
                pending_until = -1
                self.committed_history.append((start, dict(DEFAULT_SET)))
            elif op == OP_RUN and addr == 0x00 and data & 2:
                raise ValueError(f"ring op {index}: a run that may commit is not modelled")
            if span is None:
                span = self._ring_edges(op, data)
            base = shifted(first, span[0], span[1])
            ready = shifted(first, span[2], span[3])
            duration = self._duration(op, data, start, pending_until)
            now = start + duration
            late = late_start + 2 * duration + (2 * self.nominal(PENDING_CLEAR) if op == OP_WAIT_IDLE else 0)
        self.late_end = late
        self.end = ready

    def _commit(self, index, start, working):
        """REFUSED after a commit written by op index."""
        edge = self.effect_edges[index]
        pending = self.edges.pending_any(edge, False)
        if pending is None:
            raise ValueError(f"ring op {index}: commit while PENDING may change")
        if pending or not set_valid(working):
            self.outcomes[index] = "pending" if pending else "invalid"
            return 1
        self.outcomes[index] = "accepted"
        self.edges.commit(edge, index)
        self.commits.append((start + self.nominal(COMMIT_ARRIVAL), index, dict(working)))
        self.committed_history.append((start, dict(working)))
        return 0

    def committed_at(self, cycle):
        current = self.committed_history[0][1]
        for start, cfg in self.committed_history:
            if start <= cycle:
                current = cfg
        return current

    def latest_end(self):
        """Last clk cycle in which the bench may still run a ring operation."""
        return math.ceil(self.edges.cycles(self.edges.bounds(self.end)[1]))


# --------------------------------------------------------------
# Handshake figures of a speed grade
# --------------------------------------------------------------

def handshake_figures(clk_ns):
    """PENDING of a commit in ring_clk cycles, and the reload's bounds in
    clk cycles, at any ring phase. The window opens at a time after edge
    A + 3 that does not depend on the reset's length. The shortest reset
    (one cycle low) gives the latest closing and arrival, counted from
    edge A + 2; a long one gives them counted from edge B + 2."""
    def figures(low_lines):
        edges = RingEdges([(0, 8), (1000, 1000 + low_lines)], clk_ns)
        reset = edges.resets[1]
        opening = edges.bounds(reset.window.start)
        closing = edges.bounds(reset.window.clear)
        arrival = edges.reload_arrival(reset)
        return edges, reset, opening, closing, arrival

    edges, short, opening, closing, arrival = figures(1)
    _, long, _, long_closing, long_arrival = figures(400)

    def cycles(time, edge):
        return (time - edge) / clk_ns

    # A commit's request rises one ring edge after the edge that took it,
    # and the active set loads LOAD_EDGES after the first clk edge that
    # samples it. A commit taken inside a long clk reset loads at edge
    # B + 2 + LOAD_EDGES instead, and clears like a held reload.
    request = REQUEST_EDGES * RING_NS
    held_clear = [LOAD_EDGES * clk_ns + offset for offset in edges.clear_after_load]

    # Status: three clk cycles are shorter than a ring cycle, so the ring
    # captures a snapshot every 2 (CAPTURE_EDGES + 1) ring edges, each
    # loaded up to CAPTURE_EDGES + 1 ring edges before its capture
    if 3 * clk_ns >= RING_NS:
        raise ValueError("the status figures assume three clk cycles within one ring cycle")
    status_age = 3 * (CAPTURE_EDGES + 1)

    return {
        "commit_arrival": ((request + LOAD_EDGES * clk_ns) / clk_ns,
                           (request + (LOAD_EDGES + 1) * clk_ns) / clk_ns),
        "held_commit_clear": tuple(value / clk_ns for value in held_clear),
        "status_age_ring_cycles": status_age,
        "pending_ring_cycles": tuple(value / RING_NS for value in edges.clear_after),
        "earliest_opening": cycles(opening[0], short.flag_edge),
        "latest_opening": cycles(opening[1], short.flag_edge),
        "earliest_closing": cycles(long_closing[0], long.release_edge),
        "latest_closing_short": cycles(closing[1], short.reset_edge),
        "latest_closing_long": cycles(long_closing[1], long.release_edge),
        "earliest_reload": cycles(long_arrival[0], long.release_edge),
        "latest_reload_short": cycles(arrival[1], short.reset_edge),
        "latest_reload_long": cycles(long_arrival[1], long.release_edge),
    }


def figure_lines():
    lines = []
    for grade, clk_ns in GRADE_PERIODS_NS.items():
        figures = handshake_figures(clk_ns)
        low, high = figures["pending_ring_cycles"]
        pending = f"{low:g}" if low == high else f"{low:g} to {high:g}"
        lines += [
            f"{grade} MHz grade, clk {clk_ns:.3f} ns",
            f"  PENDING after the commit's edge   {pending} ring_clk cycles",
            f"  reload window opens               {figures['earliest_opening']:.1f} to "
            f"{figures['latest_opening']:.1f} clk cycles after A + 3",
            f"  reload window closes              {figures['earliest_closing']:.1f} after B + 2 at the earliest, "
            f"at the latest {figures['latest_closing_short']:.1f} after A + 2 "
            f"or {figures['latest_closing_long']:.1f} after B + 2, whichever is later",
            f"  reload arrives                    {figures['earliest_reload']:.1f} after B + 2 at the earliest, "
            f"at the latest {figures['latest_reload_short']:.1f} after A + 2 "
            f"or {figures['latest_reload_long']:.1f} after B + 2, whichever is later",
            f"  commit arrives                    {figures['commit_arrival'][0]:.1f} to "
            f"{figures['commit_arrival'][1]:.1f} clk cycles after the ring_clk edge that took it",
            f"  commit taken in a long clk reset  PENDING clears {figures['held_commit_clear'][0]:.1f} to "
            f"{figures['held_commit_clear'][1]:.1f} clk cycles after B + 2",
            f"  status registers                  at most {figures['status_age_ring_cycles']} ring_clk cycles old "
            f"at the edge that samples a read's DATA byte",
        ]
    return lines


def window_lines(ring):
    """PENDING windows, and the commits and STATUS reads near them, in
    clk cycles of the run. A margin between edges that follow each other
    exactly is exact, others hold for every ring phase."""
    edges = ring.edges

    def span(edge):
        low, high = edges.bounds(edge)
        return edges.cycles(low), edges.cycles(high)

    def gap(first, second):
        if first.anchor == second.anchor:
            return (second.low - first.high) / edges.clk_ns
        return (edges.bounds(second)[0] - edges.bounds(first)[1]) / edges.clk_ns

    lines = []
    for window in edges.windows:
        start, clear = span(window.start), span(window.clear)
        text = (f"{window.name()}: starts {start[0]:.1f} to {start[1]:.1f}, "
                f"clears {clear[0]:.1f} to {clear[1]:.1f}")
        if window.held_by is not None:
            reset = window.held_by
            load = edges.bounds(shifted(window.start, REQUEST_EDGES * RING_NS))[0] + LOAD_EDGES * edges.clk_ns
            text += (f", held by the clk reset of line {reset.line}: earliest load "
                     f"{(load - reset.reset_edge) / edges.clk_ns:.1f} after edge A + 2, commit "
                     f"{(reset.flag_edge - edges.bounds(window.start)[1]) / edges.clk_ns:.1f} before edge A + 3")
        lines.append(text)
    for index, edge in sorted(ring.effect_edges.items()):
        cycle, op, addr, data = ring.ops[index]
        if op == OP_WRITE and addr == 0x00 and data & 2:
            text = f"op {index} commit, {ring.outcomes[index]}"
        elif op == OP_READ and addr == 0x01:
            text = f"op {index} STATUS read {ring.reads[index]:02x}"
        else:
            continue
        low, high = span(edge)
        text += f", cycle field {cycle}: edge {low:.1f} to {high:.1f}"
        for window in edges.windows:
            if window.source == index and window.kind == "commit":
                continue
            if window.settled_by is not None and window.settled_by < index:
                continue
            if gap(edge, window.start) > 300 or gap(window.clear, edge) > 300:
                continue
            if gap(edge, window.start) >= 0:
                text += f"; {window.name()} starts {gap(edge, window.start):.1f} later"
            elif gap(window.clear, edge) >= 0:
                text += f"; {window.name()} cleared {gap(window.clear, edge):.1f} before"
            else:
                text += (f"; inside {window.name()}, {gap(window.start, edge):.1f} after its latest start, "
                         f"{gap(edge, window.clear):.1f} before its earliest clear")
        lines.append(text)
    return lines


# --------------------------------------------------------------
# clk domain
# --------------------------------------------------------------

class Fill:
    def __init__(self, index, cycle, slot, before, cfg):
        self.index = index
        self.open_cycle = cycle
        self.slot = slot
        self.before = before
        self.words = []
        self.cycles = []
        self.length = cfg["len"]
        self.rd = cfg["rd"]
        self.thresh = cfg["thresh"]
        self.wstart = cfg["wstart"]
        self.wlen = cfg["wlen"]
        self.uw = cfg["uw"]
        self.after = None
        self.after_cycle = None
        self.outcome = None
        self.est = None

    def sample_list(self):
        samples = unpack_word(self.before)
        for word in self.words:
            samples.extend(unpack_word(word))
        samples.extend(unpack_word(self.after))
        return samples


class Block:
    """Whole block at its ports, driven by pin lines and ring operations."""

    def __init__(self, lanes=2, clk_ns=CLK_NS):
        if lanes not in (1, 2):
            raise ValueError("LANES is 1 or 2")
        self.lanes = lanes
        self.clk_ns = clk_ns

    # Estimate and outcome of one buffer at the end of its fill
    def finish(self, fill):
        samples = fill.sample_list()
        nw = len(fill.words)
        last = 4 * nw + 3
        symbols = uw_symbols(fill.uw)
        cache = {}

        def m_at(n):
            if n not in cache:
                c = corr(samples, symbols, n + 4)
                cache[n] = (c, mag(*c))
            return cache[n][1]

        def c_at(n):
            m_at(n)
            return cache[n][0]

        fill.nw = nw
        fill.last = last
        crossing = None
        for n in range(fill.wstart, fill.wstart + fill.wlen):
            if n + 62 > last:
                break
            if m_at(n) >= fill.thresh:
                crossing = n
                break
        if crossing is None or crossing + 65 > last:
            fill.outcome = "miss"
            return

        p = crossing
        for n in (crossing + 1, crossing + 2):
            if m_at(n) > m_at(p):
                p = n
        length = fill.length
        distance = length - UW_SYMBOLS
        q = p + 2 * distance
        fill.p = p
        if p + 2 * length - 1 > last:
            fill.outcome = "late"
            return

        delta_p = delta(m_at(p - 1), m_at(p), m_at(p + 1))
        delta_q = delta(m_at(q - 1), m_at(q), m_at(q + 1))
        phi_p = cordic_atan(*c_at(p))
        phi_q = cordic_atan(*c_at(q))
        est = handoff(p, delta_p, phi_p, delta_q, phi_q, fill.rd)
        est.update(p=p, q=q, delta_p=delta_p, delta_q=delta_q, phi_p=phi_p,
                   phi_q=phi_q, m_p=m_at(p), m_q=m_at(q))
        fill.est = est

        last_word = (p + 2 * length - 1) // 4
        fill.t_last = fill.cycles[last_word] if last_word < nw else fill.after_cycle

        first_tap = round_pos(est["start"])[0] - 1
        end_tap = round_pos(est["start"] + (length - 1) * est["T"])[0] + 2
        if first_tap < -4 or end_tap > last:
            fill.outcome = "tap"
            return
        fill.outcome = "drain"

    def beats(self, fill):
        est = fill.est
        samples = fill.sample_list()
        count = fill.length // self.lanes
        out = []
        for b in range(count):
            symbols = []
            for j in range(self.lanes):
                s = self.lanes * b + j
                position = wrap(est["start"] + s * est["T"], 35)
                n, mu = round_pos(position)
                taps = [samples[n - 1 + k + 4] for k in range(4)]
                y_i = farrow(*(t[0] for t in taps), mu)
                y_q = farrow(*(t[1] for t in taps), mu)
                phase = (est["phi0"] + s * est["dphi"]) % (1 << 24)
                symbols.append(derotate(y_i, y_q, phase))
            tuser = fill.slot | (0x80 if b == 0 else 0)
            out.append((b, int(b == count - 1), tuser, pack_beat(symbols, self.lanes), symbols))
        return out

    def run(self, lines, ring_ops):
        """lines: (rst_n, slot_start, tvalid, data) per cycle."""
        ring = RingTimeline(ring_ops, clk_resets(lines), self.clk_ns)
        commits = sorted((arrival, cfg) for arrival, _, cfg in ring.commits)

        def active_from(cfg):
            active = dict(cfg)
            active["rd"] = recip(cfg["len"])
            return active

        def in_reset(c):
            return c < 3 or (c - 3 < len(lines) and not lines[c - 3][0])

        events = []
        fills = []
        result = {"slots": 0, "dropped_slots": 0}
        active = active_from(DEFAULT_SET)
        reload_at = None
        commit_index = 0
        buffers_busy = [0] * NUM_BUFFERS
        buffers_filling = [False] * NUM_BUFFERS
        last_opened = NUM_BUFFERS - 1
        slot_number = 0
        last_word = 0
        fill = None
        drain_free = 0
        was_reset = True

        def reset(c):
            nonlocal active, fill, slot_number, last_word, drain_free, last_opened
            events[:] = [e for e in events if e[0] < c]
            active = active_from(DEFAULT_SET)
            fill = None
            slot_number = 0
            last_word = 0
            drain_free = c
            last_opened = NUM_BUFFERS - 1
            for b in range(NUM_BUFFERS):
                buffers_busy[b] = c
                buffers_filling[b] = False
            events.append((c, 0, "reset", None))

        def close(f, word, c):
            nonlocal drain_free
            f.after = word
            f.after_cycle = c
            buffers_filling[f.index] = False
            self.finish(f)
            if f.outcome in ("miss", "late"):
                idle = c + REJECT_LATENCY
                events.append((idle, 1, "miss" if f.outcome == "miss" else "drop", f))
                buffers_busy[f.index] = idle
                return
            handoff_cycle = handoff_time(f.t_last, c)
            f.handoff = handoff_cycle
            if f.outcome == "tap":
                idle = handoff_cycle + 1
                events.append((idle, 1, "drop", f))
                buffers_busy[f.index] = idle
                return
            t0 = max(handoff_cycle + 3, drain_free)
            count = f.length // self.lanes
            drain_free = t0 + count
            f.t0 = t0
            events.append((handoff_cycle, 1, "det", f))
            events.append((t0, 1, "last", f))
            for beat in self.beats(f):
                events.append((t0 + BEAT_LATENCY + beat[0], 2, "beat", (f, beat)))
            buffers_busy[f.index] = t0 + count

        total = len(lines) + 4
        for c in range(1, total):
            if in_reset(c):
                if not was_reset:
                    reset(c)
                was_reset = True
                continue
            if was_reset:
                was_reset = False
                reload_at = c + RELOAD_LATENCY

            if reload_at is not None and c == reload_at:
                active = active_from(ring.committed_at(c))
                reload_at = None

            if c - 1 < len(lines):
                _, start_bit, valid, word = lines[c - 1]
            else:
                start_bit, valid, word = 0, 0, 0
            if valid:
                if start_bit and active["enable"]:
                    result["slots"] += 1
                    number = slot_number
                    slot_number = (slot_number + 1) % 128
                    if fill is not None:
                        close(fill, word, c)
                        fill = None
                    chosen = None
                    for k in range(1, NUM_BUFFERS + 1):
                        b = (last_opened + k) % NUM_BUFFERS
                        if not buffers_filling[b] and buffers_busy[b] <= c:
                            chosen = b
                            break
                    if chosen is None:
                        events.append((c, 1, "drop", None))
                        result["dropped_slots"] += 1
                    else:
                        last_opened = chosen
                        fill = Fill(chosen, c, number, last_word, active)
                        fills.append(fill)
                        buffers_filling[chosen] = True
                        buffers_busy[chosen] = 1 << 60
                        fill.words.append(word)
                        fill.cycles.append(c)
                elif fill is not None:
                    if len(fill.words) < WORDS:
                        fill.words.append(word)
                        fill.cycles.append(c)
                    else:
                        close(fill, word, c)
                        fill = None
                last_word = word

            while commit_index < len(commits) and commits[commit_index][0] <= c:
                active = active_from(commits[commit_index][1])
                commit_index += 1

        return self._collect(events, fills, ring, result)

    def _collect(self, events, fills, ring, result):
        events.sort(key=lambda e: (e[0], e[1]))
        status = {"det": 0, "miss": 0, "drop": 0, "delta": 0, "rate": 0,
                  "freq": 0, "phase": 0, "slot": 0}
        history = [(0, dict(status))]
        beats = []
        drained = {}
        for cycle, _, kind, data in events:
            if kind == "reset":
                status = {k: 0 for k in status}
            elif kind in ("det", "miss", "drop"):
                status[kind] = min(65535, status[kind] + 1)
            elif kind == "last":
                est = data.est
                status["delta"] = data.est["delta_p"] & 0xFFFF
                status["rate"] = sat(est["dT"], 16) & 0xFFFF
                status["freq"] = sat(est["dphi"], 16) & 0xFFFF
                status["phase"] = est["phi_p"]
                status["slot"] = data.slot
            elif kind == "beat":
                fill, (b, last, tuser, tdata, symbols) = data
                beats.append((cycle, last, tuser, tdata))
                drained.setdefault(fill.open_cycle, []).extend(symbols[:self.lanes])
            if kind != "beat":
                history.append((cycle, dict(status)))

        reads = dict(ring.reads)
        for index in ring.status_reads:
            start = ring.starts[index]
            late = ring.late_starts[index]
            value = history[0][1]
            for cycle, snapshot in history:
                if start - 400 < cycle <= late + 300:
                    raise ValueError(f"ring op {index}: status changes near its read")
                if cycle <= start:
                    value = snapshot
            addr = ring.ops[index][2]
            base = addr & ~1
            field = value[STATUS_FIELDS[base]]
            reads[index] = (field >> (8 * (addr & 1))) & 0xFF if addr != 0x2E else field

        counts = history[-1][1]
        result.update(
            beats=beats,
            reads=reads,
            fills=fills,
            drained=drained,
            det=counts["det"],
            miss=counts["miss"],
            drop=counts["drop"],
            ring=ring,
        )
        return result


# --------------------------------------------------------------
# Case files
# --------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    lines = []
    for value in read_hex(folder / "stim.hex"):
        lines.append(((value >> 67) & 1, (value >> 65) & 1, (value >> 64) & 1,
                      value & ((1 << 64) - 1)))
    ops = []
    expected = []
    for value in read_hex(folder / "ring.hex"):
        op = (value >> 24) & 0xFF
        ops.append((value >> 32, op, (value >> 16) & 0xFF, (value >> 8) & 0xFF))
        expected.append(value & 0xFF)
        if op == OP_END:
            break
    return lines, ops, expected


def beat_line(beat):
    cycle, last, tuser, tdata = beat
    return (cycle << 51) | (last << 49) | (tuser << 41) | tdata


def check_case(folder, lanes=2, out=None, clk_ns=CLK_NS):
    """Runs a case folder and lists where its files disagree with the model."""
    folder = Path(folder)
    lines, ops, expected = load_case(folder)
    result = Block(lanes, clk_ns).run(lines, ops)
    got = [beat_line(b) for b in result["beats"]] + [(1 << 84) - 1]
    if out:
        Path(out).write_text("".join(f"{value:021x}\n" for value in got))

    problems = []
    expect_path = folder / "expect.hex"
    if expect_path.exists():
        wanted = read_hex(expect_path)
        for index, (a, b) in enumerate(zip(wanted, got)):
            if a != b:
                problems.append(f"expect.hex line {index}: file {a:021x}, model {b:021x}")
                break
        if len(wanted) != len(got):
            problems.append(f"expect.hex has {len(wanted)} lines, model {len(got)}")
    for index, value in sorted(result["reads"].items()):
        if ops[index][1] == OP_READ and expected[index] != value:
            problems.append(f"ring op {index}: file {expected[index]:02x}, model {value:02x}")
    info_path = folder / "info.hex"
    if info_path.exists():
        info = read_hex(info_path)
        if info[1] != len(result["beats"]):
            problems.append(f"info.hex beats {info[1]}, model {len(result['beats'])}")
    return result, problems


def main():
    parser = argparse.ArgumentParser(description="Burst synchronizer reference model")
    parser.add_argument("cases", nargs="*", help="case folders with stim.hex and ring.hex")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", help="write the output beats of the first case here")
    parser.add_argument("--windows", action="store_true", help="list the PENDING windows of each case")
    parser.add_argument("--grade", choices=sorted(GRADE_PERIODS_NS), default=STANDARD_GRADE,
                        help="clk grade in MHz")
    parser.add_argument("--figures", action="store_true",
                        help="print PENDING and the reload bounds of every grade")
    parser.add_argument("--reload-plusargs", action="store_true",
                        help="print the reload bounds of the grade as the commit bench's plusargs")
    args = parser.parse_args()

    if args.figures:
        print("\n".join(figure_lines()))
    if args.reload_plusargs:
        figures = handshake_figures(GRADE_PERIODS_NS[args.grade])
        print(f"+reload_earliest_b2={figures['earliest_reload']:.1f} "
              f"+reload_latest_a2={figures['latest_reload_short']:.1f} "
              f"+reload_latest_b2={figures['latest_reload_long']:.1f}")

    status = 0
    for index, folder in enumerate(args.cases):
        result, problems = check_case(folder, args.lanes, args.out if index == 0 else None,
                                      GRADE_PERIODS_NS[args.grade])
        for problem in problems:
            print(f"{folder}: {problem}")
        if args.windows:
            for line in window_lines(result["ring"]):
                print(f"{folder}: {line}")
        status |= bool(problems)
        print(f"{folder}: {len(result['beats'])} beats, det {result['det']}, "
              f"miss {result['miss']}, drop {result['drop']}, "
              f"{'agrees' if not problems else 'DIFFERS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())

"""Bit-exact reference model of the Blackthorn-SVR equalizer.

The arithmetic functions follow the specification step by step and work on
plain integers. Core is a cycle model of the core domain (swap controller,
shadow, banks, pipeline and the engine schedule) with edge 0 taken as K0, the
first edge at which the core acts out of reset. RegisterFile models the
fabric registers as far as they are deterministic.
"""

import ast
import math
import operator
import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "bt_pkg.sv"


# package constants

_OPERATORS = {
    ast.Add: operator.add,
    ast.Sub: operator.sub,
    ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv,
    ast.Div: operator.floordiv,
    ast.USub: operator.neg,
}


def _evaluate(node, names):
    if isinstance(node, ast.Expression):
        return _evaluate(node.body, names)
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.BinOp) and type(node.op) in _OPERATORS:
        return _OPERATORS[type(node.op)](_evaluate(node.left, names), _evaluate(node.right, names))
    if isinstance(node, ast.UnaryOp) and type(node.op) in _OPERATORS:
        return _OPERATORS[type(node.op)](_evaluate(node.operand, names))
    raise ValueError(f"unsupported expression in package: {ast.dump(node)}")


def read_package(path=PACKAGE_FILE):
    """Integer localparams of bt_pkg, by name."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = _evaluate(ast.parse(expression.strip(), mode="eval"), values)
    return values


FFE_TAPS = read_package()["FFE_TAPS"]

COMPONENTS = 3
TRIBUTARIES = 3
TILES = 16
SAMPLES = 32
SAMPLE_BITS = 6
FFE_COEF_BITS = 8
FFE_OUT_BITS = 10
FFE_SHIFT = 3
MIX_COEF_BITS = 12
MIX_SHIFT = 11
SOFT_BITS = 8
THRESH_BITS = 8

SWAP_WINDOW = 4
SWAP_MIN_PERIOD = SWAP_WINDOW + 1

RLS_TILE = 13
RLS_SLOT = 64
LAMBDA_INV = 33027
KINV = 39797
CORDIC_STEPS = 14
RLS_WRITE_EDGE = 58
ONE_G0 = 4096
IDENTITY_WEIGHT = 16384

DEFAULT_TARGETS = (-96, -32, 32, 96)
DEFAULT_THRESHOLDS = (-64, 0, 64)
GRAY = (0b00, 0b01, 0b11, 0b10)


# integer helpers

def rne(value, shift):
    """value / 2**shift rounded to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def rne_array(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift == 0:
        return values
    return (values + ((1 << (shift - 1)) - 1) + ((values >> shift) & 1)) >> shift


def saturate_array(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# coefficient sets

@dataclass
class CoefficientSet:
    ffe: list          # ffe[c][i], Q1.6
    inverse: list      # inverse[t][c], Q1.10
    thresholds: list   # thresholds[t][l]

    def copy(self):
        return CoefficientSet([list(row) for row in self.ffe],
                              [list(row) for row in self.inverse],
                              [list(row) for row in self.thresholds])

    @property
    def taps(self):
        return len(self.ffe[0])

    def register_writes(self):
        """Full-word staging writes (address, data) that load this set."""
        writes = []
        for component in range(COMPONENTS):
            for word in range(3):
                data = 0
                for lane in range(4):
                    tap = 4 * word + lane
                    if tap < self.taps:
                        data |= to_unsigned(self.ffe[component][tap], 8) << (8 * lane)
                writes.append((0x100 + 16 * component + 4 * word, data))
        for tributary in range(TRIBUTARIES):
            for component in range(COMPONENTS):
                writes.append((0x140 + 4 * (3 * tributary + component),
                               to_unsigned(self.inverse[tributary][component], 12)))
        for tributary in range(TRIBUTARIES):
            data = 0
            for level in range(3):
                data |= to_unsigned(self.thresholds[tributary][level], 8) << (8 * level)
            writes.append((0x180 + 4 * tributary, data))
        return writes

    def check(self):
        for rows, bits in ((self.ffe, FFE_COEF_BITS), (self.inverse, MIX_COEF_BITS),
                           (self.thresholds, THRESH_BITS)):
            for row in rows:
                assert all(saturate(value, bits) == value for value in row), (bits, row)


def reset_set(taps=FFE_TAPS):
    ffe = [[0] * taps for _ in range(COMPONENTS)]
    for component in range(COMPONENTS):
        ffe[component][(taps - 1) // 2] = 64
    inverse = [[1024 if t == c else 0 for c in range(COMPONENTS)] for t in range(TRIBUTARIES)]
    thresholds = [list(DEFAULT_THRESHOLDS) for _ in range(TRIBUTARIES)]
    return CoefficientSet(ffe, inverse, thresholds)


def identity_inverse():
    return [[1024 if t == c else 0 for c in range(COMPONENTS)] for t in range(TRIBUTARIES)]


# tile datapath

def ffe_output(window, ffe):
    """y[c] from window[c][i] (sample for tap i) and the taps."""
    return [saturate(rne(sum(coef * sample for coef, sample in zip(ffe[c], window[c])), FFE_SHIFT),
                     FFE_OUT_BITS)
            for c in range(COMPONENTS)]


def soft_values(y, inverse):
    return [saturate(rne(sum(inverse[t][c] * y[c] for c in range(COMPONENTS)), MIX_SHIFT), SOFT_BITS)
            for t in range(TRIBUTARIES)]


def slice_level(soft, thresholds):
    return sum(1 for threshold in thresholds if soft >= threshold)


def gray(level):
    return GRAY[level]


def tile_levels(window, cset):
    y = ffe_output(window, cset.ffe)
    soft = soft_values(y, cset.inverse)
    return [slice_level(soft[t], cset.thresholds[t]) for t in range(TRIBUTARIES)]


class Datapath:
    """Sample history and the windows of the sixteen tiles."""

    def __init__(self, taps=FFE_TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.history = [[0] * (self.taps - 2) for _ in range(COMPONENTS)]

    def push(self, samples):
        """Windows of one valid word, window[k][c][i]; the history advances."""
        extended = [self.history[c] + list(samples[c]) for c in range(COMPONENTS)]
        offset = self.taps - 2
        windows = [[[extended[c][offset + 2 * k + 1 - i] for i in range(self.taps)]
                    for c in range(COMPONENTS)]
                   for k in range(TILES)]
        self.history = [extended[c][len(extended[c]) - offset:] for c in range(COMPONENTS)]
        return windows


def word_levels(windows, cset):
    return [tile_levels(window, cset) for window in windows]


def pack_fec(levels):
    """96-bit fec_data from levels[k][t]."""
    data = 0
    for k in range(TILES):
        for t in range(TRIBUTARIES):
            data |= gray(levels[k][t]) << (32 * t + 2 * k)
    return data


def unpack_fec(data):
    inverse_gray = {code: level for level, code in enumerate(GRAY)}
    return [[inverse_gray[(data >> (32 * t + 2 * k)) & 3] for t in range(TRIBUTARIES)]
            for k in range(TILES)]


def pack_adc(samples):
    """576-bit adc_data from samples[c][j]."""
    data = 0
    for c in range(COMPONENTS):
        for j in range(SAMPLES):
            data |= to_unsigned(samples[c][j], SAMPLE_BITS) << (192 * c + 6 * j)
    return data


def unpack_adc(data):
    return [[to_signed(data >> (192 * c + 6 * j), SAMPLE_BITS) for j in range(SAMPLES)]
            for c in range(COMPONENTS)]


def word_outputs(words, cset, taps=FFE_TAPS):
    """fec_data of every valid word from a zero history."""
    datapath = Datapath(taps)
    return [pack_fec(word_levels(datapath.push(samples), cset)) for samples in words]


# bulk datapath (numpy), used to check many inverses at once

def window_array(words, taps=FFE_TAPS):
    """int64 array [word, tile, component, tap] of the windows from a zero history."""
    history = taps - 2
    stream = np.zeros((COMPONENTS, history + SAMPLES * len(words)), dtype=np.int64)
    for index, samples in enumerate(words):
        stream[:, history + SAMPLES * index: history + SAMPLES * (index + 1)] = np.asarray(samples)
    positions = (history + SAMPLES * np.arange(len(words))[:, None, None]
                 + 2 * np.arange(TILES)[None, :, None] + 1 - np.arange(taps)[None, None, :])
    return np.transpose(stream[:, positions], (1, 2, 0, 3))


def ffe_array(windows, ffe):
    accumulator = np.einsum("wkci,ci->wkc", windows, np.asarray(ffe, dtype=np.int64))
    return saturate_array(rne_array(accumulator, FFE_SHIFT), FFE_OUT_BITS)


def levels_array(y, inverse, thresholds):
    accumulator = np.einsum("wkc,tc->wkt", y, np.asarray(inverse, dtype=np.int64))
    soft = saturate_array(rne_array(accumulator, MIX_SHIFT), SOFT_BITS)
    thresholds = np.asarray(thresholds, dtype=np.int64)
    return (soft[..., None] >= thresholds[None, None, :, :]).sum(axis=-1)


# RLS engine arithmetic

def rls_reset_weights():
    return [[IDENTITY_WEIGHT if t == c else 0 for c in range(COMPONENTS)] for t in range(TRIBUTARIES)]


def diagonal_factor(value):
    return [[value if i == j else 0 for j in range(3)] for i in range(3)]


def weights_from_inverse(inverse):
    return [[inverse[t][c] * 16 for c in range(COMPONENTS)] for t in range(TRIBUTARIES)]


def inverse_from_weights(weights):
    return [[saturate(rne(weights[t][c], 4), MIX_COEF_BITS) for c in range(COMPONENTS)]
            for t in range(TRIBUTARIES)]


def inverse_clips(weights):
    """True when sat12 changes at least one m[t][c] of the inverse from these weights."""
    return any(saturate(rne(value, 4), MIX_COEF_BITS) != rne(value, 4) for row in weights for value in row)


def energy(y):
    return sum(value * value for value in y)


def cordic_cell(column, g0, a, k, factor, full_column=False):
    """One rotation cell: zeroes a[column] against g0 and rotates column of the factor."""
    rows = range(3) if full_column else range(column, 3)
    g0 = sat16(rne(g0 * KINV, 16))
    pivot = sat16(rne(a[column] * KINV, 16))
    for i in rows:
        k[i] = sat16(rne(k[i] * KINV, 16))
        factor[i][column] = sat16(rne(factor[i][column] * KINV, 16))
    for step in range(CORDIC_STEPS):
        sigma = 1 if pivot >= 0 else -1
        g0_old = g0
        g0 = sat16(g0 + sigma * (pivot >> step))
        pivot = sat16(pivot - sigma * (g0_old >> step))
        for i in rows:
            k_old = k[i]
            k[i] = sat16(k[i] + sigma * (factor[i][column] >> step))
            factor[i][column] = sat16(factor[i][column] - sigma * (k_old >> step))
    a[column] = pivot
    return g0


@dataclass
class RlsUpdate:
    skipped: bool
    energy: int
    weights: list = None
    factor: list = None
    inverse: list = None
    x: list = None
    d: list = None
    a: list = None
    error: list = None
    g0: int = None
    gain: list = None
    reciprocal: int = None
    q: list = None
    clipped: bool = False


def rls_update(weights, factor, y, levels, targets, floor, full_column=False):
    """One engine update from regressor y[c] and decision levels L[t].

    full_column rotates every row of each factor column, including the zero
    entries above the diagonal; the result must not change.
    """
    total = energy(y)
    if total < floor:
        return RlsUpdate(skipped=True, energy=total)

    x = [value * 64 for value in y]
    d = [targets[level] * 128 for level in levels]

    rotated = [[sat16(rne(factor[i][j] * LAMBDA_INV, 15)) if j <= i else 0 for j in range(3)]
               for i in range(3)]

    a = [sat16(rne(sum(rotated[i][j] * x[i] for i in range(j, 3)), 15)) for j in range(3)]
    error = [sat16(d[t] - rne(sum(weights[t][c] * x[c] for c in range(3)), 14)) for t in range(3)]
    a_prior = list(a)

    g0 = ONE_G0
    gain = [0, 0, 0]
    for column in (2, 1, 0):
        g0 = cordic_cell(column, g0, a, gain, rotated, full_column)

    reciprocal = min((1 << 28) // g0, 65535) if g0 > 0 else 65535
    q = [sat16(rne(error[t] * reciprocal, 16)) for t in range(3)]
    new_weights = [[sat16(weights[t][c] + rne(q[t] * gain[c], 13)) for c in range(3)]
                   for t in range(3)]
    return RlsUpdate(skipped=False, energy=total, weights=new_weights, factor=rotated,
                     inverse=inverse_from_weights(new_weights), x=x, d=d, a=a_prior,
                     error=error, g0=g0, gain=gain, reciprocal=reciprocal, q=q,
                     clipped=inverse_clips(new_weights))


FACTOR_ENTRIES = ((0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2))


def factor_entries(factor):
    return [factor[i][j] for i, j in FACTOR_ENTRIES]


def float_iqrrls_update(weights, factor, x, d, forgetting=1 - 2.0 ** -6):
    """Double-precision inverse QR-RLS step with exact Givens rotations.

    weights is [t][c] in real units, factor the lower-triangular S.
    """
    weights = np.array(weights, dtype=float)
    rotated = np.array(factor, dtype=float) / math.sqrt(forgetting)
    x = np.asarray(x, dtype=float)
    a = rotated.T @ x
    g0 = 1.0
    gain = np.zeros(3)
    for column in (2, 1, 0):
        radius = math.hypot(g0, a[column])
        cosine, sine = g0 / radius, a[column] / radius
        old_column = rotated[:, column].copy()
        rotated[:, column] = cosine * old_column - sine * gain
        gain = cosine * gain + sine * old_column
        g0 = radius
    error = np.asarray(d, dtype=float) - weights @ x
    weights = weights + np.outer(error, gain / g0)
    return weights, rotated


# core configuration and engine timing

@dataclass
class CoreConfig:
    swap_period: int = 0
    engine_enable: int = 0
    targets: tuple = DEFAULT_TARGETS
    floor: int = 1024
    rls_init: int = 0x1000

    def register_writes(self):
        return [
            (0x004, self.engine_enable & 1),
            (0x010, self.swap_period & 0xFFFF),
            (0x014, to_unsigned(self.rls_init, 16)),
            (0x018, self.floor & 0x1FFFFF),
            (0x01C, sum(to_unsigned(target, 8) << (8 * level) for level, target in enumerate(self.targets))),
        ]


@dataclass
class EngineSnapshot:
    updates: int
    skips: int
    weights: list
    factor: list
    inverse: list

    def key(self):
        return (self.updates, self.skips)


@dataclass
class Commit:
    select: int                 # bit 0 taps, 1 inverse, 2 thresholds, 3 configuration
    staging: CoefficientSet = None
    config: CoreConfig = None


class Engine:
    """Engine state and its capture and write schedule."""

    def __init__(self, write_edge=RLS_WRITE_EDGE):
        self.write_edge = write_edge
        self.weights = rls_reset_weights()
        self.factor = diagonal_factor(0x1000)
        self.updates = 0
        self.skips = 0
        self.timer = 0
        self.slot_request = False
        self.hold = False
        self.hold_from = None
        self.busy = False
        self.clipped = False
        self.captures = []
        self.capture_edge = None
        self.regressor = None
        self.result = None
        self.history = []

    def snapshot(self, shadow_inverse):
        return EngineSnapshot(self.updates, self.skips, [list(r) for r in self.weights],
                              [list(r) for r in self.factor], [list(r) for r in shadow_inverse])

    def wants_write(self, edge):
        return (self.busy and self.result is not None and not self.result.skipped
                and edge >= self.capture_edge + self.write_edge)

    def cancel(self):
        self.busy = False
        self.capture_edge = None
        self.regressor = None
        self.result = None


class Core:
    """Cycle model of the core domain; edge 0 is K0.

    The tiles act from edge 1. A commit given to request_commit before step
    lands on the first edge that is not deferred by a swap window.
    """

    def __init__(self, taps=FFE_TAPS, write_edge=RLS_WRITE_EDGE):
        self.taps = taps
        self.edge = 0
        self.config = CoreConfig()
        self.shadow = reset_set(taps)
        self.bank_ffe = [list(row) for row in self.shadow.ffe]
        self.bank_inverse = [list(row) for row in self.shadow.inverse]
        self.bank_thresholds = [list(row) for row in self.shadow.thresholds]
        self.next_swap = None
        self.restart = None
        self.swap_edges = []
        self.pending_commit = None
        self.commit_edges = []
        self.datapath = Datapath(taps)
        self.adc = (False, None)       # windows[k]
        self.ffe_a = (False, None)     # accumulators[k][c]
        self.ffe_b = (False, None)     # y[k][c]
        self.mix = (False, None)       # accumulators[k][t]
        self.slice = (False, None)     # levels[k][t]
        self.engine = Engine(write_edge)
        self.engine_writes = []
        self.engine_discards = []

    def reset(self):
        """Core reset: the core domain restarts from its reset values, edge 0 again at K0.

        A commit that was requested and has not landed stays requested, as the
        fabric still shows it pending and the core takes it after the reset.
        """
        pending = self.pending_commit
        self.__init__(self.taps, self.engine.write_edge)
        self.pending_commit = pending

    def request_commit(self, commit):
        assert self.pending_commit is None
        self.pending_commit = commit

    def swap_at(self, edge):
        return edge in self.swap_edges

    def deferred(self, edge):
        recent = self.swap_edges + ([edge] if self.next_swap == edge else [])
        return any(start <= edge <= start + 2 for start in recent)

    def step(self, valid, samples=None):
        """Advance one edge with the pins as they are in the cycle that ends at it.

        Returns (fec_valid, fec_data) as they are after the edge.
        """
        edge = self.edge
        engine = self.engine
        swap_now = self.next_swap == edge

        # shadow write arbitration
        commit = None
        engine_write = False
        if not self.deferred(edge):
            commit = self.pending_commit
            if engine.wants_write(edge):
                if commit is None:
                    engine_write = True
                else:
                    self.engine_discards.append(edge)
                    engine.cancel()

        # pipeline, from the registers and banks before the edge
        if valid:
            adc_next = (True, self.datapath.push(samples))
        else:
            adc_next = (False, self.adc[1])
        ffe_a_next = self._stage(self.adc, self.ffe_a, lambda windows: [
            [sum(coef * sample for coef, sample in zip(self.bank_ffe[c], window[c]))
             for c in range(COMPONENTS)] for window in windows])
        ffe_b_next = self._stage(self.ffe_a, self.ffe_b, lambda accumulators: [
            [saturate(rne(value, FFE_SHIFT), FFE_OUT_BITS) for value in row] for row in accumulators])
        mix_next = self._stage(self.ffe_b, self.mix, lambda ys: [
            [sum(self.bank_inverse[t][c] * y[c] for c in range(COMPONENTS)) for t in range(TRIBUTARIES)]
            for y in ys])
        slice_next = self._stage(self.mix, self.slice, lambda accumulators: [
            [slice_level(saturate(rne(row[t], MIX_SHIFT), SOFT_BITS), self.bank_thresholds[t])
             for t in range(TRIBUTARIES)] for row in accumulators])

        self._engine_edge(edge, commit)

        # bank loads from the shadow before the edge
        if swap_now or edge == 0:
            self.bank_ffe = [list(row) for row in self.shadow.ffe]
        if self.swap_at(edge - 2) or edge == 0:
            self.bank_inverse = [list(row) for row in self.shadow.inverse]
        if self.swap_at(edge - 3) or edge == 0:
            self.bank_thresholds = [list(row) for row in self.shadow.thresholds]

        # swap schedule
        if swap_now:
            self.swap_edges.append(edge)
            if self.restart is not None:
                self.next_swap, self.restart = self.restart, None
            elif self.config.swap_period:
                self.next_swap = edge + self.config.swap_period
            else:
                self.next_swap = None

        # shadow writes
        if engine_write:
            self.shadow.inverse = [list(row) for row in engine.result.inverse]
            engine.weights = engine.result.weights
            engine.factor = engine.result.factor
            engine.updates = (engine.updates + 1) & 0xFFFF
            engine.clipped = engine.clipped or engine.result.clipped
            engine.cancel()
            self.engine_writes.append(edge)
            engine.history.append((edge, engine.snapshot(self.shadow.inverse)))
        if commit is not None:
            self._land_commit(edge, commit)

        self.adc, self.ffe_a, self.ffe_b, self.mix, self.slice = (
            adc_next, ffe_a_next, ffe_b_next, mix_next, slice_next)
        self.edge += 1
        data = pack_fec(self.slice[1]) if self.slice[1] is not None else None
        return self.slice[0], data

    @staticmethod
    def _stage(previous, current, compute):
        if previous[0]:
            return True, compute(previous[1])
        return False, current[1]

    def _engine_edge(self, edge, commit):
        engine = self.engine
        config = self.config
        inverse_commit = commit is not None and commit.select & 2

        # the hold ends on the third edge after the first swap that follows the commit
        release = engine.hold and self.swap_at(edge - 3) and edge - 3 > engine.hold_from
        hold_applies = engine.hold and not release

        wrap = engine.timer == RLS_SLOT - 1
        capture = (engine.slot_request and config.engine_enable and not engine.busy
                   and not hold_applies and self.ffe_b[0] and not inverse_commit)

        if engine.busy:
            age = edge - engine.capture_edge
            if age == 1 and energy(engine.regressor) < config.floor:
                engine.skips = (engine.skips + 1) & 0xFFFF
                engine.cancel()
                engine.history.append((edge, engine.snapshot(self.shadow.inverse)))
            elif age == 2:
                levels = self.slice[1][RLS_TILE]
                engine.result = rls_update(engine.weights, engine.factor, engine.regressor, levels,
                                           config.targets, 0)

        if capture:
            engine.busy = True
            engine.capture_edge = edge
            engine.regressor = list(self.ffe_b[1][RLS_TILE])
            engine.result = None
            engine.captures.append(edge)

        engine.slot_request = bool(config.engine_enable) and (wrap or (engine.slot_request and not capture))
        engine.timer = (engine.timer + 1) % RLS_SLOT
        if release:
            engine.hold = False

    def _land_commit(self, edge, commit):
        self.commit_edges.append(edge)
        self.pending_commit = None
        staging = commit.staging
        if commit.select & 1:
            self.shadow.ffe = [list(row) for row in staging.ffe]
        if commit.select & 2:
            self.shadow.inverse = [list(row) for row in staging.inverse]
        if commit.select & 4:
            self.shadow.thresholds = [list(row) for row in staging.thresholds]
        if commit.select & 8:
            self.config = CoreConfig(**vars(commit.config))
            first = edge + self.config.swap_period if self.config.swap_period else None
            # a strobe already raised for the next edge is still sampled by the tiles
            if self.next_swap == edge + 1:
                self.restart = first
            else:
                self.next_swap = first
                self.restart = None
        if commit.select & 2:
            engine = self.engine
            engine.cancel()
            engine.weights = weights_from_inverse(staging.inverse)
            engine.factor = diagonal_factor(self.config.rls_init)
            engine.hold = True
            engine.hold_from = edge
            engine.clipped = False
            engine.history.append((edge, engine.snapshot(self.shadow.inverse)))


# register file

OKAY = 0
ERROR = 1

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_COMMIT = 0x00C
REG_SWAP_PERIOD = 0x010
REG_RLS_INIT = 0x014
REG_RLS_FLOOR = 0x018
REG_TARGET = 0x01C
REG_UPDATE_COUNT = 0x040
REG_SKIP_COUNT = 0x044
REG_ENGINE_STATUS = 0x048
REG_CORE_PERIOD = 0x04C
REG_WEIGHT = 0x050
REG_SHADOW_INV = 0x080
REG_FACTOR = 0x0B0
REG_STAGE_FFE = 0x100
REG_STAGE_INV = 0x140
REG_STAGE_THR = 0x180

ID_VALUE = 0x42540002

CONFIG_MASKS = {
    REG_CTRL: 0x1,
    REG_SWAP_PERIOD: 0xFFFF,
    REG_RLS_INIT: 0xFFFF,
    REG_RLS_FLOOR: 0x1FFFFF,
    REG_TARGET: 0xFFFFFFFF,
}

CONFIG_RESET = {
    REG_CTRL: 0,
    REG_SWAP_PERIOD: 0,
    REG_RLS_INIT: 0x1000,
    REG_RLS_FLOOR: 1024,
    REG_TARGET: 0x6020E0A0,
}


def core_registers(core):
    """Snapshot words of the core registers, by address."""
    engine = core.engine
    words = {
        REG_UPDATE_COUNT: engine.updates & 0xFFFF,
        REG_SKIP_COUNT: engine.skips & 0xFFFF,
        REG_ENGINE_STATUS: (int(engine.busy) | int(engine.hold) << 1 | int(engine.slot_request) << 2
                            | (core.config.engine_enable & 1) << 3 | int(engine.clipped) << 4),
        REG_CORE_PERIOD: core.config.swap_period & 0xFFFF,
    }
    for t in range(TRIBUTARIES):
        for c in range(COMPONENTS):
            words[REG_WEIGHT + 4 * (3 * t + c)] = to_unsigned(engine.weights[t][c], 32)
            words[REG_SHADOW_INV + 4 * (3 * t + c)] = to_unsigned(core.shadow.inverse[t][c], 32)
    for index, (i, j) in enumerate(FACTOR_ENTRIES):
        words[REG_FACTOR + 4 * index] = to_unsigned(engine.factor[i][j], 32)
    return words


class RegisterFile:
    """Fabric registers as seen by single AHB transfers.

    Staging bytes that were never written are unknown: reads return them as
    0 and leave them out of the returned mask of known bits.
    """

    def __init__(self, taps=FFE_TAPS, core=None):
        self.taps = taps
        self.core = core if core is not None else Core(taps)
        self.staging = {}
        self.reset()

    def reset(self):
        self.config = dict(CONFIG_RESET)
        self.commit_pending = False
        self.commit_select = 0

    def _staging_mask(self, address):
        if REG_STAGE_FFE <= address < REG_STAGE_FFE + 48:
            offset = address - REG_STAGE_FFE
            first_tap = offset % 16
            mask = 0
            for lane in range(4):
                if first_tap + lane < self.taps:
                    mask |= 0xFF << (8 * lane)
            return mask
        if REG_STAGE_INV <= address < REG_STAGE_INV + 36:
            return 0xFFF
        if REG_STAGE_THR <= address < REG_STAGE_THR + 12:
            return 0xFFFFFF
        return None

    @staticmethod
    def lanes(address, size):
        if size == 0:
            return 0xFF << (8 * (address & 3))
        if size == 1:
            if address & 1:
                raise ValueError("unaligned halfword")
            return 0xFFFF << (8 * (address & 2))
        if address & 3:
            raise ValueError("unaligned word")
        return 0xFFFFFFFF

    def read(self, address, size=2):
        """(response, data, known bits) of a read."""
        if size > 2:
            return ERROR, 0, 0
        self.lanes(address, size)
        word = address & ~3
        if word == REG_ID:
            return OKAY, ID_VALUE, 0xFFFFFFFF
        if word in self.config:
            return OKAY, self.config[word], 0xFFFFFFFF
        if word == REG_STATUS:
            return OKAY, int(self.commit_pending), 0xFFFFFFFF
        if word == REG_COMMIT:
            return OKAY, 0, 0xFFFFFFFF
        if 0x040 <= word < 0x100:
            return OKAY, core_registers(self.core).get(word, 0), 0xFFFFFFFF
        mask = self._staging_mask(word)
        if mask is None:
            return OKAY, 0, 0xFFFFFFFF
        data, known = 0, 0xFFFFFFFF
        stored = self.staging.get(word, [None] * 4)
        for lane in range(4):
            lane_mask = 0xFF << (8 * lane)
            if not mask & lane_mask:
                continue
            if stored[lane] is None:
                known &= ~lane_mask & 0xFFFFFFFF
            else:
                data |= stored[lane] << (8 * lane)
        return OKAY, data & mask, known

    def write(self, address, data, size=2):
        """Response of a write; byte and halfword writes merge into their own lanes."""
        if size > 2:
            return ERROR
        lanes = self.lanes(address, size)
        word = address & ~3
        if word in self.config:
            merged = ((self.config[word] & ~lanes) | (data & lanes)) & CONFIG_MASKS[word]
            if word == REG_SWAP_PERIOD and 1 <= merged < SWAP_MIN_PERIOD:
                return ERROR
            self.config[word] = merged
            return OKAY
        if word == REG_COMMIT:
            select = data & lanes & 0xF
            if select:
                if self.commit_pending:
                    raise RuntimeError("COMMIT waits for the previous commit")
                self.commit_pending = True
                self.commit_select = select
            return OKAY
        mask = self._staging_mask(word)
        if mask is None:
            return OKAY
        if self.commit_pending:
            raise RuntimeError("staging write waits for the acknowledge")
        stored = self.staging.setdefault(word, [None] * 4)
        for lane in range(4):
            lane_mask = 0xFF << (8 * lane)
            if lanes & lane_mask and mask & lane_mask:
                stored[lane] = (data >> (8 * lane)) & 0xFF
        return OKAY

    def staging_set(self):
        """The staging set as a CoefficientSet (unknown bytes read as 0)."""
        def value(address):
            return self.read(address)[1]
        ffe = [[to_signed(value(REG_STAGE_FFE + 16 * c + (i & ~3)) >> (8 * (i & 3)), 8)
                for i in range(self.taps)] for c in range(COMPONENTS)]
        inverse = [[to_signed(value(REG_STAGE_INV + 4 * (3 * t + c)), 12) for c in range(COMPONENTS)]
                   for t in range(TRIBUTARIES)]
        thresholds = [[to_signed(value(REG_STAGE_THR + 4 * t) >> (8 * level), 8) for level in range(3)]
                      for t in range(TRIBUTARIES)]
        return CoefficientSet(ffe, inverse, thresholds)

    def committed_config(self):
        target = self.config[REG_TARGET]
        return CoreConfig(swap_period=self.config[REG_SWAP_PERIOD],
                          engine_enable=self.config[REG_CTRL] & 1,
                          targets=tuple(to_signed(target >> (8 * level), 8) for level in range(4)),
                          floor=self.config[REG_RLS_FLOOR],
                          rls_init=to_signed(self.config[REG_RLS_INIT], 16))

    def take_commit(self):
        """The commit as the core takes it; the pending flag clears."""
        assert self.commit_pending
        self.commit_pending = False
        return Commit(self.commit_select, self.staging_set(), self.committed_config())

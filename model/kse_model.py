"""Transaction-level reference model of the k-space synthesis engine.

The model takes the input beats of a stream and returns the output beats and
the registers at the end, bit-exact with the specification. Time matters only
to order a solve's completion against the input, so jobs, lines and solves
advance on cycle estimates: the exact schedule lengths for synthesis and
calibration, and solve_cycles() for the solver.
"""

import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np

from model import fp32
from model.kse_rsqrt import rsqrt

POINTS = 256
COILS = 8
SOURCES = 48
TARGETS = 8
LINE_BEATS = 512
STORE_WORDS = 1560
RHS_BASE = 1176
ONE_48TH = 0x3CAAAAAB

TIKHONOV_RESET = 0x3A83126F
PIVOT_FLOOR_RESET = 0x3F800000

ERROR_TAG = 1 << 0
ERROR_SEQ = 1 << 1
ERROR_PIVOT = 1 << 2
ERROR_NO_TRIPLE = 1 << 3
ERROR_NO_WEIGHTS = 1 << 4

# The first set after reset is written into set 0, the set of the frame in
# progress, because no frame uses a set yet.
FIRST_SET = 0

# solver schedule, in cycles
RING = 9              # load slot and eight sums of a revolution
TRACE_RING = 4        # load slot and four partial traces
STEP_DRAIN = 14       # after a step's last operation, until the pipeline is empty
PIVOT_TO_ABORT = 16   # from the revolution that holds the pivot to the abort


def groups(lanes):
    return -(-POINTS // lanes)


def check_lanes(lanes):
    if lanes % 2 or not 4 <= lanes <= 14:
        raise ValueError("LANES must be even, 4 to 14")


def a_index(i, j):
    return i * (i + 1) // 2 + j


def b_index(i, t):
    return RHS_BASE + 8 * i + t


def store_place(word):
    """Bank and row of a packed store word (A, then B)."""
    if word < RHS_BASE:
        i = (math.isqrt(8 * word + 1) - 1) // 2
        j = word - a_index(i, 0)
        pair = i >> 1
        return 2 * (j & 1) + (i & 1), pair * (pair + 1) // 2 + (j >> 1)
    i, t = divmod(word - RHS_BASE, 8)
    return 2 * (t & 1) + (i & 1), 300 + 4 * (i >> 1) + (t >> 1)


# schedules and cycle counts

def synthesis_group_schedule():
    """(target pair, source, target) of each cycle of one group."""
    steps = []
    for pair in range(4):
        for source in range(SOURCES):
            for target in (2 * pair, 2 * pair + 1):
                steps.append((pair, source, target))
    return steps


def calibration_group_schedule():
    """Store word updated in each cycle of one group, None when idle."""
    steps = []
    for i in range(0, SOURCES, 2):
        steps += [None, None]
        for j in range(i + 2):
            steps.append(a_index(i, j) if j <= i else None)
            steps.append(a_index(i + 1, j))
        for t in range(TARGETS):
            steps.append(b_index(i, t))
            steps.append(b_index(i + 1, t))
    return steps


def column_groups(k):
    """Groups of eight rows in Cholesky column k."""
    return -(-(SOURCES - k) // 8)


def solve_cycles(abort_column=None):
    """Solve length in cycles, from the start pulse to the done or abort pulse.

    This follows the solver's sequencer. The Tikhonov term issues 49
    revolutions of four cycles (the first loads zero), two scalar products and
    48 diagonal updates, each step then draining the pipeline. Cholesky and the
    substitutions issue whole nine-cycle revolutions: a group's dot products
    (one revolution a term), one scaling revolution a group, and empty ones
    where the next revolution has to wait for a write.
    """
    # the update's last write leaves one cycle after its operation
    front = 1 + (TRACE_RING * SOURCES + 1 + STEP_DRAIN) + 2 * (1 + STEP_DRAIN) + (SOURCES + STEP_DRAIN + 1)

    # Empty revolutions of Cholesky: one as the step starts; 2 and 1 before the
    # pivot groups of columns 1 and 2, whose last revolution reads L(k, k - 1)
    # before the column before has its scaling written; at the end 2 waiting
    # for R(47) and 1 behind the last scaling.
    waits_before = {0: 1, 1: 3, 2: 4}
    if abort_column is not None:
        k = abort_column
        revolutions = sum(column_groups(j) * (j + 2) for j in range(k)) + waits_before.get(k, 4) + k
        return front + RING * revolutions + PIVOT_TO_ABORT

    cholesky = RING * (sum(column_groups(k) * (k + 2) for k in range(SOURCES)) + 4 + 3) + 1
    # A forward row waits like a column (2 and 1 revolutions at rows 1 and 2)
    # and a back row one revolution for the row above it; each step also has
    # its first empty revolution, two at the end and 5 drain cycles.
    substitution_revolutions = sum(i + 2 for i in range(SOURCES))
    forward = RING * (1 + substitution_revolutions + 3 + 2) + 5
    back = RING * (1 + substitution_revolutions + (SOURCES - 1) + 2) + 5
    set_free = 1
    # One cycle in which the solver finds its set free, then for each target a
    # pass for the largest exponent and one converting, 96 reads in all. The
    # pipeline drains before each shift is known (one cycle less before the
    # first) and after the last weight (one cycle more, for its write).
    weights = TARGETS * 2 * SOURCES + (STEP_DRAIN - 1) + (TARGETS - 1) * STEP_DRAIN + (STEP_DRAIN + 1)
    return front + cholesky + forward + back + set_free + weights


def cycle_counts(lanes=8):
    check_lanes(lanes)
    group = len(synthesis_group_schedule())
    calibration = calibration_group_schedule()
    return {
        "synthesis group": group,
        "missing line": group * groups(lanes),
        "calibration group": len(calibration),
        "calibration updates": sum(1 for word in calibration if word is not None),
        "calibration triple": len(calibration) * groups(lanes),
        "solve": solve_cycles(),
    }


# arithmetic

def sat16(value):
    return max(-32768, min(32767, value))


def sources(lower, upper):
    """Source matrix (256 x 48) of a missing line or a triple, as (re, im).

    lower and upper are (re, im) arrays of 8 x 256 samples; upper may be None
    for the zero line.
    """
    re = np.zeros((POINTS, SOURCES), dtype=np.int64)
    im = np.zeros((POINTS, SOURCES), dtype=np.int64)
    for r, line in enumerate((lower, upper)):
        if line is None:
            continue
        for c in range(COILS):
            for d in (-1, 0, 1):
                s = 24 * r + 3 * c + d + 1
                if d == 0:
                    re[:, s] = line[0][c]
                    im[:, s] = line[1][c]
                elif d < 0:
                    re[1:, s] = line[0][c][:-1]
                    im[1:, s] = line[1][c][:-1]
                else:
                    re[:-1, s] = line[0][c][1:]
                    im[:-1, s] = line[1][c][1:]
    return re, im


def group_sums(lower, middle, upper, lanes):
    """Exact integer sums of each calibration group, (G, 1560) for re and im."""
    x_re, x_im = sources(lower, upper)
    y_re = np.asarray(middle[0], dtype=np.int64).T
    y_im = np.asarray(middle[1], dtype=np.int64).T
    g = groups(lanes)
    padded = g * lanes

    def by_group(array):
        out = np.zeros((padded, array.shape[1]), dtype=np.int64)
        out[:POINTS] = array
        return out.reshape(g, lanes, array.shape[1])

    x_re, x_im, y_re, y_im = by_group(x_re), by_group(x_im), by_group(y_re), by_group(y_im)
    # conj(x_i) x_j = (a c + b d) + j (a d - b c)
    a_re = np.einsum("gpi,gpj->gij", x_re, x_re) + np.einsum("gpi,gpj->gij", x_im, x_im)
    a_im = np.einsum("gpi,gpj->gij", x_re, x_im) - np.einsum("gpi,gpj->gij", x_im, x_re)
    b_re = np.einsum("gpi,gpt->git", x_re, y_re) + np.einsum("gpi,gpt->git", x_im, y_im)
    b_im = np.einsum("gpi,gpt->git", x_re, y_im) - np.einsum("gpi,gpt->git", x_im, y_re)

    rows, cols = np.tril_indices(SOURCES)
    order = np.argsort(rows * (rows + 1) // 2 + cols)
    rows, cols = rows[order], cols[order]
    sums_re = np.concatenate([a_re[:, rows, cols], b_re.reshape(g, -1)], axis=1)
    sums_im = np.concatenate([a_im[:, rows, cols], b_im.reshape(g, -1)], axis=1)
    return sums_re, sums_im


def accumulate_triple(store, lower, middle, upper, lanes, fresh):
    """Adds one triple into the store (two lists of 1560 FP32 words) in place."""
    sums_re, sums_im = group_sums(lower, middle, upper, lanes)
    store_re, store_im = store
    fadd, from_int = fp32.fadd, fp32.from_int
    for g in range(sums_re.shape[0]):
        row_re = sums_re[g].tolist()
        row_im = sums_im[g].tolist()
        if g == 0 and fresh:
            store_re[:] = [from_int(v) for v in row_re]
            store_im[:] = [from_int(v) for v in row_im]
            continue
        store_re[:] = [fadd(old, from_int(v)) for old, v in zip(store_re, row_re)]
        store_im[:] = [fadd(old, from_int(v)) for old, v in zip(store_im, row_im)]


@dataclass
class SolveResult:
    weights: list = None          # 384 words {Q16, I16} at 48t + s
    shifts: list = None           # 8 shifts
    abort_column: int = None      # pivot abort
    pivots: list = None           # pivots d in column order
    store: tuple = None           # store after the solve (L over A, W over B)
    rsqrt: list = None            # R(k)


def _positive_normal_at_least(d, floor):
    exponent = (d >> 23) & 0xFF
    if d >> 31 or exponent == 0 or exponent == 255:
        return False
    return fp32.compare_ge(d, floor)


def _scaled_mantissa(part, shift):
    """sat16 of round to nearest even of part x 2^shift."""
    exponent = (part >> 23) & 0xFF
    if exponent == 0:
        return 0
    if exponent == 255:
        if part & 0x7FFFFF:
            return 0
        return -32768 if part >> 31 else 32767
    mantissa = (part & 0x7FFFFF) | 0x800000
    position = exponent - 150 + shift
    if position >= 0:
        value = mantissa << position
    else:
        down = -position
        value = mantissa >> down
        rest = mantissa & ((1 << down) - 1)
        half = 1 << (down - 1)
        if rest > half or (rest == half and value & 1):
            value += 1
    if part >> 31:
        value = -value
    return sat16(value)


_solved = {}


def solve(store, tikhonov, pivot_floor):
    """The solver on a copy of the store, in the specification's order."""
    key = (hash((tuple(store[0]), tuple(store[1]))), tikhonov, pivot_floor)
    if key not in _solved:
        _solved[key] = _solve(store, tikhonov, pivot_floor)
    return _solved[key]


def _solve(store, tikhonov, pivot_floor):
    fadd, fsub, fmul = fp32.fadd, fp32.fsub, fp32.fmul
    sign = fp32.SIGN
    store_re, store_im = list(store[0]), list(store[1])
    n = SOURCES

    # lower triangle and right-hand sides as row lists
    l_re = [[store_re[a_index(i, j)] for j in range(i + 1)] for i in range(n)]
    l_im = [[store_im[a_index(i, j)] for j in range(i + 1)] for i in range(n)]
    b_re = [[store_re[b_index(i, t)] for t in range(TARGETS)] for i in range(n)]
    b_im = [[store_im[b_index(i, t)] for t in range(TARGETS)] for i in range(n)]
    r = [0] * n
    pivots = []

    # Tikhonov term
    trace = 0
    for k in range(n):
        trace = fadd(trace, l_re[k][k])
    mu = fmul(fmul(trace, tikhonov), ONE_48TH)
    for k in range(n):
        l_re[k][k] = fadd(l_re[k][k], mu)

    # Cholesky, left-looking
    for k in range(n):
        row_re = l_re[k][:k]
        row_im_conj = [v ^ sign for v in l_im[k][:k]]
        scale = None
        for i in range(k, n):
            s_re, s_im = l_re[i][k], l_im[i][k]
            v_re_row, v_im_row = l_re[i], l_im[i]
            for j in range(k):
                u_re, u_im = row_re[j], row_im_conj[j]
                v_re, v_im = v_re_row[j], v_im_row[j]
                s_re = fsub(s_re, fsub(fmul(u_re, v_re), fmul(u_im, v_im)))
                s_im = fsub(s_im, fadd(fmul(u_re, v_im), fmul(u_im, v_re)))
            if i == k:
                pivots.append(s_re)
                if not _positive_normal_at_least(s_re, pivot_floor):
                    return SolveResult(abort_column=k, pivots=pivots)
                scale = rsqrt(s_re)
                r[k] = scale
                l_re[k][k] = fmul(s_re, scale)
                l_im[k][k] = 0
            else:
                l_re[i][k] = fmul(s_re, scale)
                l_im[i][k] = fmul(s_im, scale)

    # forward substitution, all eight targets of a row together
    for i in range(n):
        row_re, row_im = l_re[i], l_im[i]
        for t in range(TARGETS):
            s_re, s_im = b_re[i][t], b_im[i][t]
            for j in range(i):
                u_re, u_im = row_re[j], row_im[j]
                v_re, v_im = b_re[j][t], b_im[j][t]
                s_re = fsub(s_re, fsub(fmul(u_re, v_re), fmul(u_im, v_im)))
                s_im = fsub(s_im, fadd(fmul(u_re, v_im), fmul(u_im, v_re)))
            b_re[i][t] = fmul(s_re, r[i])
            b_im[i][t] = fmul(s_im, r[i])

    # back substitution with column i of L, conjugated
    for i in range(n - 1, -1, -1):
        column_re = [l_re[j][i] for j in range(i + 1, n)]
        column_im = [l_im[j][i] ^ sign for j in range(i + 1, n)]
        for t in range(TARGETS):
            s_re, s_im = b_re[i][t], b_im[i][t]
            for index, j in enumerate(range(i + 1, n)):
                u_re, u_im = column_re[index], column_im[index]
                v_re, v_im = b_re[j][t], b_im[j][t]
                s_re = fsub(s_re, fsub(fmul(u_re, v_re), fmul(u_im, v_im)))
                s_im = fsub(s_im, fadd(fmul(u_re, v_im), fmul(u_im, v_re)))
            b_re[i][t] = fmul(s_re, r[i])
            b_im[i][t] = fmul(s_im, r[i])

    # block floating point
    weights = [0] * (SOURCES * TARGETS)
    shifts = []
    for t in range(TARGETS):
        largest = 0
        for s in range(SOURCES):
            largest = max(largest, (b_re[s][t] >> 23) & 0xFF, (b_im[s][t] >> 23) & 0xFF)
        shift = 47 if largest == 0 else max(0, min(47, 141 - largest))
        shifts.append(shift)
        for s in range(SOURCES):
            real = _scaled_mantissa(b_re[s][t], shift)
            imag = _scaled_mantissa(b_im[s][t], shift)
            weights[48 * t + s] = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)

    for i in range(n):
        for j in range(i + 1):
            store_re[a_index(i, j)] = l_re[i][j]
            store_im[a_index(i, j)] = l_im[i][j]
        for t in range(TARGETS):
            store_re[b_index(i, t)] = b_re[i][t]
            store_im[b_index(i, t)] = b_im[i][t]
    return SolveResult(weights=weights, shifts=shifts, store=(store_re, store_im), rsqrt=r, pivots=pivots)


def weight_parts(word):
    real = word & 0xFFFF
    imag = word >> 16
    return real - 0x10000 if real & 0x8000 else real, imag - 0x10000 if imag & 0x8000 else imag


def synthesize(lower, upper, weights, shifts):
    """Results of one missing line, (re, im) arrays of 8 targets x 256 points."""
    x_re, x_im = sources(lower, upper)
    w = np.array([weight_parts(word) for word in weights], dtype=np.int64)
    w_re = w[:, 0].reshape(TARGETS, SOURCES).T
    w_im = w[:, 1].reshape(TARGETS, SOURCES).T
    acc_re = x_re @ w_re - x_im @ w_im
    acc_im = x_re @ w_im + x_im @ w_re
    assert np.abs(acc_re).max(initial=0) < 2 ** 47 and np.abs(acc_im).max(initial=0) < 2 ** 47

    def rounded(acc):
        out = np.empty_like(acc)
        for t in range(TARGETS):
            k = shifts[t]
            column = acc[:, t]
            if k:
                column = (column >> k) + ((column >> (k - 1)) & 1)
            out[:, t] = np.clip(column, -32768, 32767)
        return out.T

    return rounded(acc_re), rounded(acc_im)


def output_beats(line, result, lanes):
    """Output beats (data, user, last) of one missing line in the block's order."""
    re, im = result
    beats = []
    for g in range(groups(lanes)):
        for pair in range(4):
            for target in (2 * pair, 2 * pair + 1):
                for point in range(lanes * g, min(lanes * g + lanes, POINTS), 2):
                    low = ((int(im[target][point]) & 0xFFFF) << 16) | (int(re[target][point]) & 0xFFFF)
                    high = ((int(im[target][point + 1]) & 0xFFFF) << 16) | (int(re[target][point + 1]) & 0xFFFF)
                    user = (line << 11) | (target << 8) | point
                    beats.append([(high << 32) | low, user, False])
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]


# input stream

@dataclass
class Beat:
    data: int
    user: int
    last: bool
    gap: int = 0


@dataclass
class Record:
    """One line as the block sees it: beats first..drop, discards to last."""
    first: int
    drop: int
    last: int
    ok: bool
    number: int
    cal: int
    samples: tuple = None


def split_lines(beats):
    records = []
    index = 0
    while index < len(beats):
        user = beats[index].user
        number, cal = (user >> 3) & 0xFF, user >> 11
        re = np.zeros((COILS, POINTS), dtype=np.int64)
        im = np.zeros((COILS, POINTS), dtype=np.int64)
        ok = True
        count = 0
        position = index
        while True:
            if position >= len(beats):
                raise ValueError("stream ends inside a line")
            beat = beats[position]
            coil = beat.user & 7
            if coil != count // 64 or (beat.user >> 3) != (user >> 3):
                ok = False
            if ok:
                for k in range(4):
                    word = (beat.data >> (32 * k)) & 0xFFFFFFFF
                    point = 4 * (count % 64) + k
                    i_part, q_part = word & 0xFFFF, word >> 16
                    re[coil][point] = i_part - 0x10000 if i_part & 0x8000 else i_part
                    im[coil][point] = q_part - 0x10000 if q_part & 0x8000 else q_part
            if beat.last:
                ok = ok and count == LINE_BEATS - 1
                records.append(Record(index, position, position, ok, number, cal, (re, im)))
                break
            if count == LINE_BEATS - 1:
                end = position + 1
                while end < len(beats) and not beats[end].last:
                    end += 1
                if end >= len(beats):
                    raise ValueError("stream ends while beats are discarded")
                records.append(Record(index, position, end, False, number, cal, None))
                position = end
                break
            position += 1
            count += 1
        index = position + 1
    return records


# block

@dataclass
class Line:
    number: int
    cal: int
    samples: tuple
    frame: int
    loading: bool = True
    refs: int = 0
    slot: int = None


@dataclass
class Job:
    kind: str                     # synthesis, calibration, solve
    lines: list = field(default_factory=list)
    number: int = 0               # missing line, or middle line of a triple
    set: int = None               # synthesis: weight set of its frame
    queued_at: int = 0


class Kse:
    def __init__(self, lanes=8, tikhonov=TIKHONOV_RESET, pivot_floor=PIVOT_FLOOR_RESET,
                 solve_estimate=None):
        check_lanes(lanes)
        self.lanes = lanes
        self.tikhonov = tikhonov
        self.pivot_floor = pivot_floor
        self.synthesis_cycles = cycle_counts(lanes)["missing line"]
        self.triple_cycles = cycle_counts(lanes)["calibration triple"]
        self.solve_estimate = solve_estimate or solve_cycles

        self.now = 0
        self.slots = [None] * 4
        self.newest = None
        self.second = None
        self.frame = 0
        self.queue = []
        self.running = None
        self.running_end = None

        self.solver_state = "idle"    # idle, running, writing
        self.solver_end = None
        self.solver_result = None
        self.solver_start = None

        self.valid = [False, False]
        self.weights = [[0] * 384, [0] * 384]
        self.shifts = [[0] * 8, [0] * 8]
        self.frame_set = 0
        self.waiting = False
        self.fresh = True
        self.triples = 0
        self.store = ([0] * STORE_WORDS, [0] * STORE_WORDS)

        self.error = 0
        self.lines_done = 0
        self.lines_skipped = 0
        self.solves_done = 0
        self.solves_aborted = 0

        self.output = []
        self.synthesized = []
        self.log = []
        self.solves = []
        self.frame_starts = []
        self.first_beats = []
        self.queue_peak = 0

    # registers

    def status(self):
        value = 0
        value |= int(self.valid[0]) << 3
        value |= int(self.valid[1]) << 4
        value |= self.frame_set << 5
        value |= int(self.waiting) << 6
        value |= int(not any(self.valid)) << 7
        return value

    def registers(self):
        return {
            "ERROR": self.error,
            "LINES_DONE": self.lines_done & 0xFFFFFFFF,
            "LINES_SKIPPED": self.lines_skipped & 0xFFFFFFFF,
            "SOLVES": ((self.solves_aborted & 0xFFFF) << 16) | (self.solves_done & 0xFFFF),
            "STATUS": self.status(),
        }

    def note(self, text):
        self.log.append((self.now, text))

    # slots

    def holds(self, line):
        if line.loading or line.refs or line is self.newest:
            return True
        return (line is self.second and line.cal and self.newest.cal
                and self.newest.number == line.number + 1)

    def free_slot(self):
        for index, line in enumerate(self.slots):
            if line is None or not self.holds(line):
                return index
        return None

    def release(self, line):
        if line is not None and line.slot is not None and not self.holds(line):
            self.slots[line.slot] = None
            line.slot = None

    # sets

    def any_valid(self):
        return self.valid[0] or self.valid[1]

    def solve_pending(self):
        return self.solver_state != "idle" or any(job.kind == "solve" for job in self.queue)

    def write_set(self):
        return 1 - self.frame_set if self.any_valid() else FIRST_SET

    def set_in_use(self, which):
        jobs = self.queue + ([self.running] if self.running else [])
        return any(job.kind == "synthesis" and job.set == which for job in jobs)

    # input

    def first_beat_blocked(self):
        if not self.any_valid() and self.solve_pending():
            return True
        return self.free_slot() is None

    def accept_first_beat(self, record):
        self.first_beats.append(self.now)
        if self.newest is None or record.number <= self.newest.number:
            self.frame += 1
            self.frame_starts.append(self.now)
            # a waiting set that a running solve may be rewriting is taken by the next frame instead
            if self.waiting and self.solver_state == "idle":
                self.frame_set = 1 - self.frame_set
                self.waiting = False
            self.note("frame %d starts at line %d with set %d" % (self.frame, record.number, self.frame_set))
        index = self.free_slot()
        previous = self.slots[index]
        if previous is not None:
            previous.slot = None
        line = Line(record.number, record.cal, record.samples, self.frame, slot=index)
        self.slots[index] = line
        return line

    def line_loaded(self, record, line):
        line.loading = False
        if not record.ok:
            self.error |= ERROR_TAG
            self.note("line %d dropped, tag error" % record.number)
            self.release(line)
            return

        q, cal = record.number, record.cal
        p = self.newest
        if (q % 2 and not cal) or (q == 255 and p is not None and p.number == 254 and not p.cal):
            self.error |= ERROR_SEQ
            self.note("line %d dropped, sequence error" % q)
            self.release(line)
            return

        if p is None or q <= p.number:
            if p is not None and p.number % 2 == 0 and (p.number < 254 or p.cal):
                self.lines_skipped += 1
                self.note("line %d skipped at a new frame" % (p.number + 1))
        elif q > p.number + 2 or (q == p.number + 2 and p.number % 2):
            # an even line was lost
            self.error |= ERROR_SEQ
            skipped = [m for m in range(p.number + 1, q) if m % 2]
            self.lines_skipped += len(skipped)
            self.note("sequence error at line %d, %d lines skipped" % (q, len(skipped)))

        # calibration closes before the missing line below q is queued
        if p is not None and p.cal and not cal:
            self.enqueue(Job("solve", number=q))

        if p is not None and q == p.number + 2 and p.number % 2 == 0:
            self.missing(p.number + 1, [p, line])

        second = self.newest
        if (cal and p is not None and self.second is not None and p.cal and self.second.cal
                and p.number == q - 1 and self.second.number == q - 2):
            self.enqueue(Job("calibration", lines=[self.second, p, line], number=q - 1))

        if q == 254 and not cal:
            self.missing(255, [line, None])

        self.second, self.newest = second, line
        for old in self.slots:
            self.release(old)

    def missing(self, number, lines):
        if self.any_valid():
            self.enqueue(Job("synthesis", lines=lines, number=number, set=self.frame_set))
        elif self.solve_pending():
            self.enqueue(Job("synthesis", lines=lines, number=number, set=None))
        else:
            self.lines_skipped += 1
            self.error |= ERROR_NO_WEIGHTS
            self.note("line %d skipped, no weights" % number)

    def enqueue(self, job):
        for line in job.lines:
            if line is not None:
                line.refs += 1
        job.queued_at = self.now
        self.queue.append(job)
        self.queue_peak = max(self.queue_peak, len(self.queue) + (1 if self.running else 0))
        self.note("queued %s %d" % (job.kind, job.number))

    # jobs and solver

    def start_jobs(self):
        while self.queue:
            head = self.queue[0]
            if head.kind == "solve":
                if self.solver_state != "idle":
                    return
                if self.running is not None and self.running.kind == "calibration":
                    return
                self.queue.pop(0)
                self.start_solve()
                continue
            if self.running is not None:
                return
            if head.kind == "calibration":
                if self.solver_state != "idle":
                    return
                self.queue.pop(0)
                self.start_triple(head)
                continue
            if head.set is None:
                if not self.any_valid():
                    if self.solve_pending():
                        return
                    self.queue.pop(0)
                    self.lines_skipped += 1
                    self.error |= ERROR_NO_WEIGHTS
                    self.note("line %d skipped, no weights after the solve" % head.number)
                    self.finish_refs(head)
                    continue
                head.set = self.frame_set
            self.queue.pop(0)
            self.start_synthesis(head)

    def start_triple(self, job):
        lower, middle, upper = (line.samples for line in job.lines)
        accumulate_triple(self.store, lower, middle, upper, self.lanes, self.fresh)
        self.note("triple %d starts%s" % (job.number, " fresh" if self.fresh else ""))
        self.fresh = False
        self.triples += 1
        self.running = job
        self.running_end = self.now + self.triple_cycles

    def start_synthesis(self, job):
        lower, upper = job.lines
        which = job.set
        result = synthesize(lower.samples, upper.samples if upper else None,
                            self.weights[which], self.shifts[which])
        self.output += output_beats(job.number, result, self.lanes)
        self.synthesized.append((job.number, which, lower.samples, result))
        self.note("synthesis %d starts with set %d" % (job.number, which))
        self.running = job
        self.running_end = self.now + self.synthesis_cycles

    def finish_refs(self, job):
        for line in job.lines:
            if line is not None:
                line.refs -= 1
                self.release(line)

    def job_done(self):
        job = self.running
        self.running = None
        self.running_end = None
        if job.kind == "synthesis":
            self.lines_done += 1
        self.finish_refs(job)

    def start_solve(self):
        self.solver_start = self.now
        if self.triples == 0:
            self.error |= ERROR_NO_TRIPLE
            self.solves_aborted += 1
            self.fresh = True
            self.note("solve aborts, no triple")
            return
        result = solve(self.store, self.tikhonov, self.pivot_floor)
        self.solver_result = result
        self.solver_state = "running"
        if result.abort_column is None:
            self.solver_end = self.now + self.solve_estimate()
        else:
            self.solver_end = self.now + self.solve_estimate(result.abort_column)
        self.note("solve starts")

    def solver_finished(self):
        result = self.solver_result
        if result.abort_column is not None:
            self.error |= ERROR_PIVOT
            self.solves_aborted += 1
            self.end_solve()
            self.note("solve aborts at pivot %d" % result.abort_column)
            return
        self.solver_state = "writing"
        self.solver_end = None
        self.try_write()

    def try_write(self):
        which = self.write_set()
        if self.set_in_use(which):
            return
        result = self.solver_result
        self.weights[which] = result.weights
        self.shifts[which] = result.shifts
        self.store = result.store
        had_set = self.any_valid()
        self.valid[which] = True
        if had_set:
            self.waiting = True
        else:
            self.frame_set = which
        self.solves_done += 1
        self.solves.append((self.solver_start, self.now, had_set))
        self.end_solve()
        self.note("solve completes into set %d" % which)

    def end_solve(self):
        self.solver_state = "idle"
        self.solver_end = None
        self.fresh = True
        self.triples = 0

    # run

    def run(self, beats):
        records = split_lines(beats)
        index = 0
        ready = beats[0].gap if beats else 0
        loading = None                # (record, line, time of its last beat, next beat ready)
        while True:
            self.start_jobs()
            times = []
            if self.running is not None:
                times.append((self.running_end, 0))
            if self.solver_state == "running":
                times.append((self.solver_end, 1))
            if loading is not None:
                times.append((loading[2], 2))
            elif index < len(records) and not self.first_beat_blocked():
                times.append((max(self.now, ready), 3))
            if not times:
                break
            self.now, kind = min(times)

            if kind == 0:
                self.job_done()
                if self.solver_state == "writing":
                    self.try_write()
            elif kind == 1:
                self.solver_finished()
            elif kind == 2:
                record, line, _, ready = loading
                loading = None
                self.line_loaded(record, line)
            else:
                record = records[index]
                index += 1
                line = self.accept_first_beat(record)
                time = self.now
                for position in range(record.first + 1, record.drop + 1):
                    time += 1 + beats[position].gap
                drop_time = time
                for position in range(record.drop + 1, record.last + 1):
                    time += 1 + beats[position].gap
                following = time + 1 + (beats[record.last + 1].gap if record.last + 1 < len(beats) else 0)
                loading = (record, line, drop_time, following)

        if index < len(records):
            raise RuntimeError("input hangs at line %d (record %d)" % (records[index].number, index))
        return self.output

    def margins(self):
        """Smallest distance of a frame start from a solve's completion.

        For every solve that completed while a set was valid, the first beats
        of new frames must fall outside 0.8 to 1.2 times the estimated solve
        length from its start. Returns the worst ratio distance found.
        """
        worst = None
        estimate = self.solve_estimate()
        for start, end, had_set in self.solves:
            if not had_set:
                continue
            for frame_start in self.frame_starts:
                if frame_start < start:
                    continue
                ratio = (frame_start - start) / estimate
                late_enough = ratio >= 1.2 and frame_start >= end + 0.2 * estimate
                if not (late_enough or ratio <= 0.8):
                    raise AssertionError("frame start at %d is %.2f solve lengths after a solve start at %d"
                                         % (frame_start, ratio, start))
                distance = min(abs(ratio - 1.0), 10.0)
                worst = distance if worst is None else min(worst, distance)
        return worst


def run_stream(beats, lanes=8, tikhonov=TIKHONOV_RESET, pivot_floor=PIVOT_FLOOR_RESET):
    block = Kse(lanes, tikhonov, pivot_floor)
    block.run(beats)
    block.margins()
    return block


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.kse_model")
    parser.add_argument("--counts", action="store_true", help="print the cycle counts")
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args(argv)
    if not arguments.counts:
        parser.print_help()
        return 1
    counts = cycle_counts(arguments.lanes)
    print("LANES %d, G %d" % (arguments.lanes, groups(arguments.lanes)))
    for name in ("synthesis group", "missing line", "calibration group", "calibration updates",
                 "calibration triple", "solve"):
        print("%-20s %7d" % (name, counts[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

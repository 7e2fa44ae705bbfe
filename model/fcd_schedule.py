# =============================================================================
# fcd_schedule.py    Peeling, dense solve and the operation schedule
# =============================================================================

import zlib
from collections import deque

import fcd_code as code

# -----------------------------------------------------------------------------
# Error codes and op format
# -----------------------------------------------------------------------------

OK = 0
CONFIG = 1
FRAMING = 2
ID_MISMATCH = 3
INACT_LIMIT = 4
RANK = 5
SCHED_OVERFLOW = 6
ADJ_OVERFLOW = 7

ERROR_NAMES = {OK: "OK", CONFIG: "CONFIG", FRAMING: "FRAMING",
               ID_MISMATCH: "ID_MISMATCH", INACT_LIMIT: "INACT_LIMIT",
               RANK: "RANK", SCHED_OVERFLOW: "SCHED_OVERFLOW",
               ADJ_OVERFLOW: "ADJ_OVERFLOW"}

START_FLAG = 0x200
MASK_OP = 0x1FF
END_OP = 0x3FF
MAX_OPS = code.SCHED_WORDS * code.OPS_PER_WORD

COLUMN_ACTIVE = 0
COLUMN_PIVOT = 1
COLUMN_INACTIVE = 2

ROW_ACTIVE = 0
ROW_PIVOT = 1
ROW_REMAINING = 2


class ScheduleError(Exception):
    def __init__(self, error):
        super().__init__(ERROR_NAMES[error])
        self.error = error


class Pause:
    def __init__(self, pick, row, before, after):
        self.pick = pick
        self.row = row
        self.before = before
        self.after = after


class Schedule:
    def __init__(self):
        self.error = OK
        self.pause = None
        self.sweep_start = None
        self.ops = []
        self.words = []
        self.inactive = 0
        self.pivot_order = []
        self.masks = {}
        self.dense_pivots = {}
        self.column_map = []
        self.counts = {}

    def emit(self, ops):
        if len(self.ops) + len(ops) > MAX_OPS:
            self.ops.extend(ops[:MAX_OPS - len(self.ops)])
            raise ScheduleError(SCHED_OVERFLOW)
        self.ops.extend(ops)


# -----------------------------------------------------------------------------
# Row lists of a block
# -----------------------------------------------------------------------------

def block_rows(k, ids):
    s = code.ldpc_rows(k)
    h = code.dense_rows(k)
    rows = {}
    for row in range(s):
        rows[row] = code.ldpc_row(k, row)
    for row in range(h):
        rows[s + row] = code.dense_row(k, row)
    for n, symbol_id in enumerate(ids):
        rows[s + h + n] = code.lt_tuple(k, symbol_id)
    return rows


def column_rows(k, rows, ids):
    s = code.ldpc_rows(k)
    h = code.dense_rows(k)
    lists = [[] for _ in range(code.columns(k))]
    for column in range(k):
        lists[column].extend(code.ldpc_rows_of_column(k, column))
    for row in range(s):
        lists[k + row].append(row)
    for n in range(len(ids)):
        for column in rows[s + h + n]:
            lists[column].append(s + h + n)
    return lists


# -----------------------------------------------------------------------------
# Schedule construction
# -----------------------------------------------------------------------------

# The base revision has no pause (pause_limit None). In the ECO revision
# pause_limit is CTRL.LIMIT, and 0 never stops. A pause only delays the
# selection, so the schedule is the same with or without it.
def build(k, ids, limit=code.MAX_INACTIVE, pause_limit=None):
    schedule = Schedule()
    schedule.rows = block_rows(k, ids)
    try:
        peel(schedule, k, ids, limit, pause_limit)
        dense_solve(schedule)
        back_substitute(schedule)
    except ScheduleError as failure:
        schedule.error = failure.error
    schedule.words = pack(schedule.ops, schedule.error == OK)
    return schedule


def peel(schedule, k, ids, limit, pause_limit=None):
    s = code.ldpc_rows(k)
    h = code.dense_rows(k)
    l = code.columns(k)
    rows = schedule.rows
    lists = column_rows(k, rows, ids)
    peel_rows = list(range(s)) + [s + h + n for n in range(len(ids))]

    degree = {r: len(rows[r]) for r in peel_rows}
    row_state = {r: ROW_ACTIVE for r in rows}
    column_state = [COLUMN_ACTIVE] * l
    column_value = [0] * l
    masks = schedule.masks
    ripple = deque(r for r in peel_rows if degree[r] == 1)
    active_columns = l
    counts = schedule.counts
    counts.update(picks=0, ripple_picks=0, bucket_picks=0, empty_pops=0,
                  walk_visits=0, forward_xors=0, peel_cycles=0,
                  edges=sum(degree.values()))
    schedule.row_state = row_state
    schedule.column_state = column_state
    schedule.column_value = column_value

    def inactivate(column):
        if schedule.inactive >= limit:
            raise ScheduleError(INACT_LIMIT)
        column_state[column] = COLUMN_INACTIVE
        column_value[column] = schedule.inactive
        schedule.inactive += 1

    while active_columns > 0:

        # Row selection
        if ripple:
            r = ripple.popleft()
            if degree[r] == 0:
                row_state[r] = ROW_REMAINING
                counts["empty_pops"] += 1
                counts["peel_cycles"] += 1
                continue
            counts["ripple_picks"] += 1
        else:
            best = None
            for candidate in peel_rows:
                if row_state[candidate] == ROW_ACTIVE and degree[candidate] >= 2:
                    if best is None or degree[candidate] < degree[best]:
                        best = candidate
            if best is None:
                schedule.sweep_start = schedule.inactive
                for column in range(l):
                    if column_state[column] == COLUMN_ACTIVE:
                        inactivate(column)
                break
            r = best
            counts["bucket_picks"] += 1

        # Pivot and inactivations
        counts["picks"] += 1
        before = schedule.inactive
        picked = [c for c in rows[r] if column_state[c] == COLUMN_ACTIVE]
        column_state[picked[0]] = COLUMN_PIVOT
        column_value[picked[0]] = r
        for column in picked[1:]:
            inactivate(column)
        row_state[r] = ROW_PIVOT
        schedule.pivot_order.append(r)

        # Forward substitution
        mask = 0
        run = []
        for column in rows[r]:
            if column_state[column] == COLUMN_PIVOT and column_value[column] != r:
                q = column_value[column]
                run.append(q)
                mask ^= masks[q]
            elif column_state[column] == COLUMN_INACTIVE:
                mask ^= 1 << column_value[column]
        masks[r] = mask
        if run:
            counts["forward_xors"] += len(run)
            schedule.emit([START_FLAG | r] + run)

        # Degree walk
        visits = 0
        for column in picked:
            for t in lists[column]:
                visits += 1
                if t != r and row_state[t] == ROW_ACTIVE:
                    degree[t] -= 1
                    if degree[t] == 1:
                        ripple.append(t)
        counts["walk_visits"] += visits
        counts["peel_cycles"] += 2 + max(len(rows[r]), visits)
        active_columns -= len(picked)

        # Limit stop of the ECO revision, after the whole pick
        if pause_limit and before < pause_limit <= schedule.inactive:
            schedule.pause = Pause(counts["picks"], r, before, schedule.inactive)

    for r in rows:
        if row_state[r] == ROW_ACTIVE:
            row_state[r] = ROW_REMAINING
    counts["peel_ops"] = len(schedule.ops)


def remaining_mask(schedule, r):
    # XOR targets and inactive-column mask of a remaining row
    mask = 0
    run = []
    for column in schedule.rows[r]:
        if schedule.column_state[column] == COLUMN_PIVOT:
            q = schedule.column_value[column]
            run.append(q)
            mask ^= schedule.masks[q]
        else:
            mask ^= 1 << schedule.column_value[column]
    return mask, run


def dense_solve(schedule):
    pivots = schedule.dense_pivots
    counts = schedule.counts
    remaining = sorted(r for r in schedule.rows if schedule.row_state[r] == ROW_REMAINING)
    counts.update(remaining_rows=len(remaining), dense_rows_taken=0, dense_dependent=0,
                  reduction_xors=0, dense_cycles=0)
    for r in remaining:
        if len(pivots) == schedule.inactive:
            break
        counts["dense_rows_taken"] += 1
        mask, run = remaining_mask(schedule, r)
        reductions = 0
        for u in range(code.MAX_INACTIVE):
            if mask >> u & 1 and u in pivots:
                mask ^= pivots[u][0]
                run.append(pivots[u][1])
                reductions += 1
        counts["reduction_xors"] += reductions
        counts["dense_cycles"] += len(schedule.rows[r]) + reductions + 2
        if mask == 0:
            counts["dense_dependent"] += 1
            continue
        lowest = (mask & -mask).bit_length() - 1
        pivots[lowest] = (mask, r)
        if run:
            schedule.emit([START_FLAG | r] + run)
    counts["dense_ops"] = len(schedule.ops) - counts["peel_ops"]
    if len(pivots) < schedule.inactive:
        raise ScheduleError(RANK)


def back_substitute(schedule):
    pivots = schedule.dense_pivots
    masks = schedule.masks
    counts = schedule.counts

    # Back elimination
    first = len(schedule.ops)
    for u in range(code.MAX_INACTIVE - 1, -1, -1):
        if u not in pivots:
            continue
        mask, entry = pivots[u]
        run = [pivots[v][1] for v in range(u + 1, code.MAX_INACTIVE) if mask >> v & 1]
        if run:
            schedule.emit([START_FLAG | entry] + run)
    counts["back_elimination_ops"] = len(schedule.ops) - first

    # Back substitution
    counts["mask_runs"] = 0
    counts["mask_xors"] = 0
    for p in schedule.pivot_order:
        if masks[p]:
            schedule.emit([START_FLAG | p, MASK_OP])
            counts["mask_runs"] += 1
            counts["mask_xors"] += bin(masks[p]).count("1")
    schedule.emit([END_OP])

    # Column map
    schedule.column_map = [value if state == COLUMN_PIVOT else pivots[value][1]
                           for state, value in zip(schedule.column_state, schedule.column_value)]
    counts["dense_cycles"] += (counts["back_elimination_ops"] + counts["mask_runs"]
                               + len(schedule.column_map))


# -----------------------------------------------------------------------------
# Words and trace
# -----------------------------------------------------------------------------

def pack(ops, complete):
    words = []
    for first in range(0, len(ops), code.OPS_PER_WORD):
        group = ops[first:first + code.OPS_PER_WORD]
        if complete:
            group = group + [END_OP] * (code.OPS_PER_WORD - len(group))
        word = 0
        for slot, op in enumerate(group):
            word |= op << (10 * slot)
        words.append(word)
    return words


def unpack(words):
    ops = []
    for word in words:
        for slot in range(code.OPS_PER_WORD):
            ops.append(word >> (10 * slot) & 0x3FF)
    return ops


def micro_ops(words, masks, pivots):
    # START and XOR elements as executed, with MASK markers expanded
    entries = {u: pivots[u][1] for u in pivots}
    target = None
    for op in unpack(words):
        if op == END_OP:
            return
        if op & START_FLAG:
            target = op & 0x1FF
            yield op
        elif op == MASK_OP:
            for u in sorted(entries):
                if masks[target] >> u & 1:
                    yield entries[u]
        else:
            yield op


def trace_crc(elements):
    data = bytearray()
    for element in elements:
        data += bytes((element & 0xFF, element >> 8))
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def replay(words, masks, pivots, bank):
    # In-place replay on one pass of bank entries, returns the trace CRC
    elements = list(micro_ops(words, masks, pivots))
    target = None
    accumulator = 0
    for element in elements:
        if element & START_FLAG:
            if target is not None:
                bank[target] = accumulator
            target = element & 0x1FF
            accumulator = bank[target]
        else:
            accumulator ^= bank[element]
    if target is not None:
        bank[target] = accumulator
    return trace_crc(elements), len(elements)

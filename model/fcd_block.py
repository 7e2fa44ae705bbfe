# =============================================================================
# fcd_block.py    Block model: streams, passes, egress and cycles
# =============================================================================

import argparse
import random
import zlib

import fcd_code as code
import fcd_schedule as schedule_model

# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

DECODE = 0
ENCODE = 1
BEAT_MASK = (1 << 64) - 1

REPLAY_LATENCY = 6
REGEN_LATENCY = 8
BUILD_LATENCY = 8
LT_ISSUE_MIN = 4


class Config:
    # limit is CTRL.LIMIT of the ECO revision, None for the base revision
    def __init__(self, mode, k, num_rx, sym_beats, repair_first=0, repair_count=0,
                 num_banks=8, limit=None):
        self.mode = mode
        self.limit = limit
        self.k = k
        self.num_rx = k if mode == ENCODE else num_rx
        self.sym_beats = sym_beats
        self.repair_first = repair_first
        self.repair_count = repair_count
        self.num_banks = num_banks

    @property
    def slices(self):
        return self.num_banks // 2

    def pass_beats(self):
        beats = []
        for first in range(0, self.sym_beats, self.slices):
            beats.append(min(self.slices, self.sym_beats - first))
        return beats

    def output_ids(self):
        if self.mode == DECODE:
            return list(range(self.k))
        return [(self.repair_first + i) & 0xFFFF for i in range(self.repair_count)]


class Beat:
    __slots__ = ("last", "user", "data")

    def __init__(self, last, user, data):
        self.last = last
        self.user = user
        self.data = data

    def word(self):
        return (self.last << 80) | (self.user << 64) | self.data


class BlockResult:
    def __init__(self):
        self.error = schedule_model.OK
        self.pause = None
        self.inactive = 0
        self.sched_words = 0
        self.op_trace = 0
        self.trace_length = 0
        self.egress = []
        self.ingress_used = 0
        self.passes_done = 0
        self.passes_ingested = 0
        self.received = []
        self.schedule = None
        self.cycles = {}


# -----------------------------------------------------------------------------
# Symbols and received IDs
# -----------------------------------------------------------------------------

def random_symbols(count, sym_beats, rng):
    return [rng.getrandbits(64 * sym_beats) for _ in range(count)]


def received_ids(k, n, loss, rng):
    # The sender goes through the source IDs and then the repair IDs upward.
    # Each symbol is lost with probability loss.
    ids = []
    candidate = 0
    while len(ids) < n:
        if rng.random() >= loss:
            ids.append(candidate & 0xFFFF)
        candidate += 1
    return ids


def intermediate_symbols(k, source):
    # Encode solve on whole symbols, the same schedule as the hardware
    plan = schedule_model.build(k, list(range(k)))
    if plan.error:
        raise RuntimeError("encode of K=%d fails: %s" % (k, schedule_model.ERROR_NAMES[plan.error]))
    s = code.ldpc_rows(k)
    h = code.dense_rows(k)
    bank = {row: 0 for row in range(s + h)}
    for n, value in enumerate(source):
        bank[s + h + n] = value
    schedule_model.replay(plan.words, plan.masks, plan.dense_pivots, bank)
    return [bank[plan.column_map[c]] for c in range(code.columns(k))]


def symbol_of(k, intermediates, symbol_id):
    value = 0
    for column in code.lt_tuple(k, symbol_id):
        value ^= intermediates[column]
    return value


# -----------------------------------------------------------------------------
# Ingress stream
# -----------------------------------------------------------------------------

def ingress_beats(config, ids, symbols_by_pass):
    # symbols_by_pass[p][n] is the whole symbol n as sent in pass p
    beats = []
    for p, nb in enumerate(config.pass_beats()):
        first = p * config.slices
        pass_ids = ids[p] if isinstance(ids[0], list) else ids
        for n in range(config.num_rx):
            symbol = symbols_by_pass[p][n]
            user = pass_ids[n] if config.mode == DECODE else n
            for j in range(nb):
                data = symbol >> (64 * (first + j)) & BEAT_MASK
                last = int(n == config.num_rx - 1 and j == nb - 1)
                beats.append(Beat(last, user, data))
    return beats


def id_crc(ids):
    data = bytearray()
    for symbol_id in ids:
        data += bytes((symbol_id & 0xFF, symbol_id >> 8))
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Block run
# -----------------------------------------------------------------------------

def run_block(config, beats):
    result = BlockResult()
    k = config.k
    s = code.ldpc_rows(k)
    h = code.dense_rows(k)
    n_rx = config.num_rx
    outputs = config.output_ids()
    position = 0
    first_crc = None
    plan = None
    cycles = result.cycles

    for p, nb in enumerate(config.pass_beats()):

        # Ingress
        bank = {row: 0 for row in range(s + h)}
        ids = []
        for i in range(n_rx * nb):
            if position >= len(beats):
                raise ValueError("ingress file ends inside pass %d" % p)
            beat = beats[position]
            position += 1
            n, j = divmod(i, nb)
            final = i == n_rx * nb - 1
            if beat.last != final:
                result.error = schedule_model.FRAMING
                result.ingress_used = position
                return finish(result, config, plan)
            if j == 0:
                ids.append(beat.user if config.mode == DECODE else n)
                bank[s + h + n] = 0
            bank[s + h + n] |= beat.data << (64 * j)
        result.ingress_used = position
        result.passes_ingested = p + 1

        # Schedule or ID check
        if p == 0:
            first_crc = id_crc(ids)
            plan = schedule_model.build(k, ids, pause_limit=config.limit)
            result.schedule = plan
            result.pause = plan.pause
            result.received = ids
            result.inactive = plan.inactive
            if plan.error:
                result.error = plan.error
                return finish(result, config, plan)
            result.sched_words = len(plan.words)
        elif id_crc(ids) != first_crc:
            result.error = schedule_model.ID_MISMATCH
            return finish(result, config, plan)

        # Replay
        trace, length = schedule_model.replay(plan.words, plan.masks, plan.dense_pivots, bank)
        result.op_trace = trace
        result.trace_length = length

        # Regeneration and egress
        for index, symbol_id in enumerate(outputs):
            value = 0
            for column in code.lt_tuple(k, symbol_id):
                value ^= bank[plan.column_map[column]]
            for j in range(nb):
                last = int(index == len(outputs) - 1 and j == nb - 1)
                result.egress.append(Beat(last, symbol_id, value >> (64 * j) & BEAT_MASK))
        result.passes_done = p + 1

    return finish(result, config, plan)


def finish(result, config, plan):
    result.cycles = estimate_cycles(config, result, plan)
    return result


# -----------------------------------------------------------------------------
# Cycle estimate
# -----------------------------------------------------------------------------

def estimate_cycles(config, result, plan):
    k = config.k
    pass_beats = config.pass_beats()
    n_rx = config.num_rx
    cycles = {"build": 0, "peel": 0, "dense": 0, "replay": 0, "regeneration": 0,
              "ingress_later": 0}
    if plan is None:
        cycles["build"] = result.ingress_used
        cycles["total"] = result.ingress_used
        return cycles

    # Build beside pass 0 ingress
    generator = 3 * k + code.ldpc_rows(k)
    for n, symbol_id in enumerate(result.received):
        start = max(generator, n * pass_beats[0] + 1)
        generator = start + max(len(code.lt_tuple(k, symbol_id)), LT_ISSUE_MIN)
    cycles["build"] = max(n_rx * pass_beats[0], generator) + BUILD_LATENCY
    cycles["peel"] = plan.counts.get("peel_cycles", 0)
    cycles["dense"] = plan.counts.get("dense_cycles", 0)

    # Passes
    regen_per_beat = {}
    for nb in set(pass_beats):
        regen_per_beat[nb] = sum(max(len(code.lt_tuple(k, x)), nb) for x in config.output_ids())
    for p, nb in enumerate(pass_beats):
        if 0 < p < result.passes_ingested:
            cycles["ingress_later"] += n_rx * nb
        if p < result.passes_done:
            cycles["replay"] += result.trace_length + REPLAY_LATENCY
            cycles["regeneration"] += regen_per_beat[nb] + REGEN_LATENCY
    cycles["total"] = sum(cycles.values())
    cycles["pass0_schedule"] = cycles["build"] + cycles["peel"] + cycles["dense"]
    return cycles


# -----------------------------------------------------------------------------
# Decode and encode blocks
# -----------------------------------------------------------------------------

def decode_block(config, ids, seed):
    # Random source block, received symbols from the model encoder, run as a decode
    rng = random.Random(seed)
    source = random_symbols(config.k, config.sym_beats, rng)
    intermediates = intermediate_symbols(config.k, source)
    received = [symbol_of(config.k, intermediates, x) for x in ids]
    beats = ingress_beats(config, ids, [received] * len(config.pass_beats()))
    return source, beats


def encode_block(config, seed):
    rng = random.Random(seed)
    source = random_symbols(config.k, config.sym_beats, rng)
    beats = ingress_beats(config, list(range(config.k)), [source] * len(config.pass_beats()))
    return source, beats


def expected_decode(config, source):
    beats = []
    outputs = config.output_ids()
    for p, nb in enumerate(config.pass_beats()):
        first = p * config.slices
        for index, symbol_id in enumerate(outputs):
            for j in range(nb):
                last = int(index == len(outputs) - 1 and j == nb - 1)
                beats.append(Beat(last, symbol_id, source[symbol_id] >> (64 * (first + j)) & BEAT_MASK))
    return beats


def expected_encode(config, source):
    intermediates = intermediate_symbols(config.k, source)
    symbols = {x: symbol_of(config.k, intermediates, x) for x in config.output_ids()}
    beats = []
    outputs = config.output_ids()
    for p, nb in enumerate(config.pass_beats()):
        first = p * config.slices
        for index, symbol_id in enumerate(outputs):
            for j in range(nb):
                last = int(index == len(outputs) - 1 and j == nb - 1)
                beats.append(Beat(last, symbol_id, symbols[symbol_id] >> (64 * (first + j)) & BEAT_MASK))
    return beats


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run one block through the model")
    parser.add_argument("--k", type=int, default=320)
    parser.add_argument("--rx", type=int, default=336)
    parser.add_argument("--beats", type=int, default=32)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--loss", type=float, default=0.05)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--encode", action="store_true")
    parser.add_argument("--repair-first", type=int, default=320)
    parser.add_argument("--repair-count", type=int, default=16)
    parser.add_argument("--limit", type=int, default=None, help="CTRL.LIMIT of the ECO revision")
    args = parser.parse_args()

    if args.encode:
        config = Config(ENCODE, args.k, args.k, args.beats, args.repair_first,
                        args.repair_count, args.banks, args.limit)
        source, beats = encode_block(config, args.seed)
        expected = expected_encode(config, source)
    else:
        config = Config(DECODE, args.k, args.rx, args.beats, num_banks=args.banks, limit=args.limit)
        ids = received_ids(args.k, args.rx, args.loss, random.Random(args.seed))
        source, beats = decode_block(config, ids, args.seed)
        expected = expected_decode(config, source)
    result = run_block(config, beats)
    match = [b.word() for b in result.egress] == [b.word() for b in expected]
    print("error          %s" % schedule_model.ERROR_NAMES[result.error])
    print("inactivated    %d" % result.inactive)
    if result.pause is not None:
        pause = result.pause
        print("limit stop     after pick %d (row %d), count %d to %d" % (pause.pick, pause.row, pause.before,
                                                                          pause.after))
    print("schedule words %d" % result.sched_words)
    print("op trace       %08x (%d elements)" % (result.op_trace, result.trace_length))
    print("egress beats   %d, %s" % (len(result.egress), "match" if match else "MISMATCH"))
    for name, value in result.cycles.items():
        print("cycles %-14s %d" % (name, value))


if __name__ == "__main__":
    main()

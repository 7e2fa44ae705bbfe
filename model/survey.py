# =============================================================================
# survey.py    Code statistics, systematic index search and budgets
# =============================================================================

import argparse
import collections
import multiprocessing
import random
import statistics
import sys

import fcd_block as block
import fcd_code as code
import fcd_schedule as schedule_model

WORKERS = 4
BUDGET = 60000
THROUGHPUT_K = 320
THROUGHPUT_RX = 336
THROUGHPUT_BEATS = 32
PEAK_RX = 511 - 32 - 10


# -----------------------------------------------------------------------------
# Common steps
# -----------------------------------------------------------------------------

def pool_map(function, items):
    with multiprocessing.Pool(WORKERS) as pool:
        return pool.map(function, items, chunksize=max(1, len(items) // (8 * WORKERS)))


def micro_count(plan):
    return len(list(schedule_model.micro_ops(plan.words, plan.masks, plan.dense_pivots)))


def throughput_ids(seed):
    return block.received_ids(THROUGHPUT_K, THROUGHPUT_RX, 0.05, random.Random(seed))


def block_cycles(k, ids, plan, sym_beats=THROUGHPUT_BEATS, num_banks=8):
    config = block.Config(block.DECODE, k, len(ids), sym_beats, num_banks=num_banks)
    result = block.BlockResult()
    result.received = ids
    result.inactive = plan.inactive
    result.error = plan.error
    passes = len(config.pass_beats())
    result.passes_ingested = passes if plan.error == schedule_model.OK else 1
    result.passes_done = passes if plan.error == schedule_model.OK else 0
    if plan.error == schedule_model.OK:
        result.trace_length = micro_count(plan)
    return block.estimate_cycles(config, result, plan), result.trace_length


def fill_then_eliminate_rank(plan, capacity=64):
    # Rank of the first capacity remaining rows only, eliminated after the store is full
    remaining = sorted(r for r in plan.rows if plan.row_state[r] == schedule_model.ROW_REMAINING)
    rank = 0
    basis = {}
    for r in remaining[:capacity]:
        mask, _ = schedule_model.remaining_mask(plan, r)
        for u in sorted(basis):
            if mask >> u & 1:
                mask ^= basis[u]
        if mask:
            basis[(mask & -mask).bit_length() - 1] = mask
            rank += 1
    return rank


# -----------------------------------------------------------------------------
# Systematic index
# -----------------------------------------------------------------------------

def search_index(k):
    saved = code.SYSTEMATIC_INDEX
    for j in range(512):
        code.SYSTEMATIC_INDEX = saved[:k] + (j,) + saved[k + 1:]
        plan = schedule_model.build(k, list(range(k)))
        if plan.error == schedule_model.OK:
            code.SYSTEMATIC_INDEX = saved
            return j
    code.SYSTEMATIC_INDEX = saved
    return None


def encode_row(k):
    plan = schedule_model.build(k, list(range(k)))
    return (k, code.SYSTEMATIC_INDEX[k], plan.error, plan.inactive, len(plan.ops),
            len(plan.words), micro_count(plan) if plan.error == 0 else 0)


def survey_jtable(out):
    found = pool_map(search_index, list(range(1, code.K_MAX + 1)))
    mismatches = [k for k, j in zip(range(1, code.K_MAX + 1), found) if j != code.SYSTEMATIC_INDEX[k]]
    out("Systematic index search, K = 1 to 320: %d values differ from the table" % len(mismatches))
    if mismatches:
        out("  differing K: %s" % mismatches[:20])
    return not mismatches


def survey_encode(out):
    rows = pool_map(encode_row, list(range(1, code.K_MAX + 1)))
    failures = [r for r in rows if r[2] != schedule_model.OK]
    worst_inactive = max(rows, key=lambda r: (r[3], r[5]))
    worst_words = max(rows, key=lambda r: (r[5], r[3]))
    out("Encode of every K from 1 to 320 (IDs 0..K-1, N = K, J from the table)")
    out("  failures                  %d" % len(failures))
    out("  inactivated columns       mean %.1f, max %d at K = %d" %
        (statistics.mean(r[3] for r in rows), worst_inactive[3], worst_inactive[0]))
    out("  schedule words            mean %.1f, max %d at K = %d" %
        (statistics.mean(r[5] for r in rows), worst_words[5], worst_words[0]))
    out("  systematic index J        mean %.1f, max %d" %
        (statistics.mean(r[1] for r in rows), max(r[1] for r in rows)))
    out("  worst K (most inactivated columns, then words): %d" % worst_inactive[0])
    out("")
    out("  K    J  inact  ops  words  micro-ops")
    for r in rows:
        if r[0] in (1, 2, 16, 64, 128, 129, 200, 256, 320) or r[0] == worst_inactive[0]:
            out("  %3d %3d  %5d %5d %5d  %6d" % (r[0], r[1], r[3], r[4], r[5], r[6]))
    return not failures, worst_inactive[0]


# -----------------------------------------------------------------------------
# Throughput workload
# -----------------------------------------------------------------------------

def survey_budget(out, seed=0):
    ids = throughput_ids(seed)
    plan = schedule_model.build(THROUGHPUT_K, ids)
    out("Cycle estimate of the throughput block (seed %d, %d inactivated columns) against the budget" %
        (seed, plan.inactive))
    out("  banks  passes  pass 0 schedule  replay/pass  regen/pass  later ingress    total")
    for banks in (6, 8, 10):
        cycles, micro = block_cycles(THROUGHPUT_K, ids, plan, num_banks=banks)
        passes = len(block.Config(block.DECODE, THROUGHPUT_K, THROUGHPUT_RX, THROUGHPUT_BEATS,
                                  num_banks=banks).pass_beats())
        out("  %5d  %6d  %15d  %11d  %10d  %13d  %7d" % (
            banks, passes, cycles["pass0_schedule"], cycles["replay"] // passes,
            cycles["regeneration"] // passes, cycles["ingress_later"], cycles["total"]))
    cycles, micro = block_cycles(THROUGHPUT_K, ids, plan)
    out("  budget at 8 banks: pass 0 schedule %d of 8,000 (build %d, peel %d, dense %d), "
        "replay and regeneration %d of 5,300 a pass, total %d of 60,000" % (
            cycles["pass0_schedule"], cycles["build"], cycles["peel"], cycles["dense"],
            (cycles["replay"] + cycles["regeneration"]) // 8, cycles["total"]))


def workload_row(seed):
    ids = throughput_ids(seed)
    plan = schedule_model.build(THROUGHPUT_K, ids)
    cycles, micro = block_cycles(THROUGHPUT_K, ids, plan)
    return (seed, plan.error, plan.inactive, len(plan.ops), len(plan.words), micro,
            cycles["total"], cycles["pass0_schedule"], plan.counts.get("mask_xors", 0),
            plan.counts.get("back_elimination_ops", 0))


def survey_workload(out, seeds):
    rows = pool_map(workload_row, list(range(seeds)))
    good = [r for r in rows if r[1] == schedule_model.OK]
    out("Throughput workload: K = 320, N = 336 (source IDs with 5%% loss, then repair IDs), "
        "32 beats, 8 banks, %d seeds" % seeds)
    out("  decode failures           %d (%s)" % (len(rows) - len(good), ", ".join(
        "%s %d" % (schedule_model.ERROR_NAMES[e], n) for e, n in
        collections.Counter(r[1] for r in rows if r[1]).items()) or "none"))
    for index, name in ((2, "inactivated columns"), (3, "schedule ops"), (4, "schedule words"),
                        (5, "micro-ops per pass"), (8, "mask XORs per pass"),
                        (6, "block cycles"), (7, "pass 0 schedule cycles")):
        values = [r[index] for r in good]
        out("  %-25s mean %.1f, max %d" % (name, statistics.mean(values), max(values)))
    by_inactive = collections.defaultdict(list)
    for r in good:
        by_inactive[r[2]].append(r[6])
    out("")
    out("  inact  blocks  mean cycles  max cycles")
    for count in sorted(by_inactive):
        values = by_inactive[count]
        out("  %5d  %6d  %11.0f  %10d" % (count, len(values), statistics.mean(values), max(values)))
    over = [r for r in good if r[6] > BUDGET]
    first_over = min((r[2] for r in over), default=None)
    out("  blocks over %d cycles: %d; first inactivation count with a block over: %s" %
        (BUDGET, len(over), first_over))
    return good, first_over


def overhead_row(args):
    n, seed = args
    ids = block.received_ids(THROUGHPUT_K, n, 0.05, random.Random(seed))
    plan = schedule_model.build(THROUGHPUT_K, ids)
    return n, plan.error


def survey_overhead(out, seeds):
    points = (320, 324, 328, 332, 336, 344, 352)
    rows = pool_map(overhead_row, [(n, 10000 + s) for n in points for s in range(seeds)])
    out("Decode failure against received symbols, K = 320, %d seeds per point" % seeds)
    out("  N    extra  failures")
    for n in points:
        failed = sum(1 for m, e in rows if m == n and e)
        out("  %3d  %5d  %4d / %d" % (n, n - THROUGHPUT_K, failed, seeds))


# -----------------------------------------------------------------------------
# Adjacency fill
# -----------------------------------------------------------------------------

def adjacency_row(seed):
    rng = random.Random(seed)
    ids = block.received_ids(THROUGHPUT_K, PEAK_RX, 0.05, rng)
    rows = schedule_model.block_rows(THROUGHPUT_K, ids)
    lists = schedule_model.column_rows(THROUGHPUT_K, rows, ids)
    s = code.ldpc_rows(THROUGHPUT_K)
    h = code.dense_rows(THROUGHPUT_K)
    edges = sum(len(rows[r]) for r in rows if r < s or r >= s + h)
    column_fill = [len(entries) for entries in lists]
    return edges, max(column_fill), sum(column_fill), sum((f + 6) // 7 for f in column_fill)


def survey_adjacency(out, seeds):
    rows = pool_map(adjacency_row, list(range(seeds)))
    out("Adjacency fill at the highest overhead: K = 320, N = %d, %d seeds" % (PEAK_RX, seeds))
    out("  row-list edges            mean %.1f, peak %d (of 3,584 at 7 per word)" %
        (statistics.mean(r[0] for r in rows), max(r[0] for r in rows)))
    out("  rows on one column        peak %d (LDPC and received)" % max(r[1] for r in rows))
    out("  column-list edges         mean %.1f, peak %d" %
        (statistics.mean(r[2] for r in rows), max(r[2] for r in rows)))
    out("  column-list words         mean %.1f, peak %d of 512 when every column starts a new word" %
        (statistics.mean(r[3] for r in rows), max(r[3] for r in rows)))
    ids = throughput_ids(0)
    plan_rows = schedule_model.block_rows(THROUGHPUT_K, ids)
    lists = schedule_model.column_rows(THROUGHPUT_K, plan_rows, ids)
    fills = collections.Counter(len(entries) for entries in lists)
    out("  column fill histogram of the throughput workload (rows per column: columns): %s" %
        ", ".join("%d: %d" % item for item in sorted(fills.items())))


# -----------------------------------------------------------------------------
# Blocks at the 64-column limit
# -----------------------------------------------------------------------------

def heavy_ids(seed, share=0.5, k=THROUGHPUT_K, n=THROUGHPUT_RX):
    # Repair IDs biased to degrees 5 to 7, which drive the inactivation count up
    rng = random.Random(seed)
    ids = []
    chosen = set()
    while len(ids) < n:
        heavy = rng.random() < share
        x = rng.randrange(k, 40000)
        while heavy and len(code.lt_tuple(k, x)) < 5:
            x = rng.randrange(k, 40000)
        if x not in chosen:
            chosen.add(x)
            ids.append(x)
    return ids


def limit_row(seed):
    ids = heavy_ids(seed)
    plan = schedule_model.build(THROUGHPUT_K, ids)
    fill_rank = None
    if plan.inactive == 64 and plan.error in (schedule_model.OK, schedule_model.RANK):
        fill_rank = fill_then_eliminate_rank(plan)
    return (seed, plan.error, plan.inactive, len(plan.ops), len(plan.words),
            micro_count(plan) if plan.error == 0 else 0, fill_rank,
            plan.counts.get("remaining_rows", 0))


def survey_limit(out, seeds):
    rows = pool_map(limit_row, list(range(seeds)))
    at_limit = [r for r in rows if r[2] == 64 and r[1] in (schedule_model.OK, schedule_model.RANK)]
    good = [r for r in at_limit if r[1] == schedule_model.OK]
    out("Blocks at the 64-column limit: K = 320, N = 336, repair IDs biased to degrees 5 to 7, "
        "%d seeds" % seeds)
    out("  blocks that peeled to exactly 64 columns       %d" % len(at_limit))
    out("  blocks that passed 64 (INACT_LIMIT)             %d" %
        sum(1 for r in rows if r[1] == schedule_model.INACT_LIMIT))
    if not at_limit:
        return None
    out("  remaining rows at 64 columns                   mean %.1f, max %d" %
        (statistics.mean(r[7] for r in at_limit), max(r[7] for r in at_limit)))
    out("  rank-deficient, incremental solve              %d of %d" %
        (sum(1 for r in at_limit if r[1] == schedule_model.RANK), len(at_limit)))
    out("  rank-deficient, fill 64 entries then eliminate %d of %d" %
        (sum(1 for r in at_limit if r[6] < 64), len(at_limit)))
    if good:
        worst = max(good, key=lambda r: r[3])
        out("  schedule ops at 64 columns                     mean %.0f, max %d (seed %d)" %
            (statistics.mean(r[3] for r in good), worst[3], worst[0]))
        out("  schedule words at 64 columns                   mean %.0f, max %d of 1,024" %
            (statistics.mean(r[4] for r in good), max(r[4] for r in good)))
        out("  micro-ops per pass at 64 columns               mean %.0f, max %d" %
            (statistics.mean(r[5] for r in good), max(r[5] for r in good)))
        return worst[0]
    return None


# -----------------------------------------------------------------------------
# Degree
# -----------------------------------------------------------------------------

def degree_row(first):
    counts = collections.Counter()
    for x in range(first, min(first + 4096, 65536)):
        counts[len(code.lt_tuple(THROUGHPUT_K, x))] += 1
    return counts


def survey_degree(out):
    total = collections.Counter()
    for counts in pool_map(degree_row, list(range(0, 65536, 4096))):
        total.update(counts)
    ids = sum(total.values())
    mean = sum(d * n for d, n in total.items()) / ids
    regen = sum(max(d, 4) * n for d, n in total.items()) / ids
    out("LT degree over all 65,536 IDs at K = 320: mean %.3f, mean of max(d, 4) %.3f" % (mean, regen))
    out("  " + ", ".join("d=%d %.2f%%" % (d, 100.0 * total[d] / ids) for d in sorted(total)))


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Code survey")
    parser.add_argument("part", choices=("all", "jtable", "encode", "budget", "workload", "overhead",
                                         "adjacency", "limit", "degree"))
    parser.add_argument("--seeds", type=int, default=1000)
    parser.add_argument("--output", default=None)
    args = parser.parse_args()

    lines = []

    def out(text=""):
        print(text, flush=True)
        lines.append(text)

    if args.part in ("all", "degree"):
        survey_degree(out)
        out()
    if args.part in ("all", "encode"):
        survey_encode(out)
        out()
    if args.part in ("all", "budget"):
        survey_budget(out)
        out()
    if args.part in ("all", "workload"):
        survey_workload(out, args.seeds)
        out()
    if args.part in ("all", "overhead"):
        survey_overhead(out, max(50, args.seeds // 5))
        out()
    if args.part in ("all", "adjacency"):
        survey_adjacency(out, args.seeds)
        out()
    if args.part in ("all", "limit"):
        survey_limit(out, 4 * args.seeds)
        out()
    if args.part in ("all", "jtable"):
        ok = survey_jtable(out)
        if not ok:
            sys.exit(1)

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("# Generated by model/survey.py (python3 model/survey.py %s --seeds %d)\n\n" %
                         (args.part, args.seeds))
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

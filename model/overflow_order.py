#!/usr/bin/env python3
# =============================================================================
# overflow_order.py    Long schedules from reordered remaining rows
# =============================================================================

import argparse
import random
import sys

import fcd_code as code
import fcd_schedule as schedule_model

K = 320


def heavy_ids(rng, n, share):
    # Repair IDs, a share of them at degree 5 or more, as in the survey
    ids = []
    chosen = set()
    while len(ids) < n:
        heavy = rng.random() < share
        x = rng.randrange(K, 65536)
        while heavy and len(code.lt_tuple(K, x)) < 5:
            x = rng.randrange(K, 65536)
        if x not in chosen:
            chosen.add(x)
            ids.append(x)
    return ids


def reorder(plan, ids, weight):
    # The dense solve takes the remaining rows in row order, and a received
    # row's number is its place in the ID stream. The remaining rows are put
    # in the order that a greedy choice of the most operations gives: the
    # row's XORs and reductions now, and its mask bits above the pivot for
    # the back elimination.
    first_received = code.ldpc_rows(K) + code.dense_rows(K)
    remaining = [r for r in sorted(plan.rows) if plan.row_state[r] == schedule_model.ROW_REMAINING]
    pivots = {}

    def reduced(row):
        mask, run = schedule_model.remaining_mask(plan, row)
        reductions = 0
        for u in range(code.MAX_INACTIVE):
            if mask >> u & 1 and u in pivots:
                mask ^= pivots[u]
                reductions += 1
        if not mask:
            return mask, 0.0
        lowest = (mask & -mask).bit_length() - 1
        return mask, len(run) + reductions + weight * bin(mask >> (lowest + 1)).count("1")

    def take(mask):
        pivots[(mask & -mask).bit_length() - 1] = mask

    for row in remaining:
        if row < first_received and len(pivots) < plan.inactive:
            mask, _ = reduced(row)
            if mask:
                take(mask)

    received = [r for r in remaining if r >= first_received]
    left = set(received)
    order = []
    while left and len(pivots) < plan.inactive:
        best = None
        for row in sorted(left):
            mask, gain = reduced(row)
            if mask and (best is None or gain > best[0]):
                best = (gain, row, mask)
        if best is None:
            break
        _, row, mask = best
        take(mask)
        order.append(row)
        left.discard(row)
    order += sorted(left)

    positions = sorted(r - first_received for r in received)
    result = list(ids)
    for position, row in zip(positions, order):
        result[position] = ids[row - first_received]
    return result


def main():
    parser = argparse.ArgumentParser(description="Reordered remaining rows against the schedule store")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=1000)
    parser.add_argument("--received", type=int, default=469)
    parser.add_argument("--share", type=float, default=0.75)
    parser.add_argument("--weight", type=float, default=1.0)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    best = None
    decoded = 0
    for block in range(args.blocks):
        ids = heavy_ids(rng, args.received, args.share)
        plan = schedule_model.build(K, ids)
        if plan.error != schedule_model.OK:
            continue
        decoded += 1
        ordered = schedule_model.build(K, reorder(plan, ids, args.weight))
        if ordered.error != schedule_model.OK:
            continue
        if best is None or len(ordered.ops) > best[1]:
            best = (block, len(ordered.ops), len(plan.ops), ordered)
    print(f"K = {K}, N = {args.received}, share {args.share}, weight {args.weight}, "
          f"seed {args.seed}, {args.blocks} blocks, {decoded} decoded")
    if best is None:
        print("no decoded block")
        return 1
    block, ops, before, plan = best
    counts = plan.counts
    print(f"longest schedule: block {block}, {plan.inactive} inactivated columns, {ops} operations "
          f"({before} in stream order), {len(plan.words)} words")
    print(f"  peel {counts['peel_ops']}, dense solve {counts['dense_ops']}, "
          f"back elimination {counts['back_elimination_ops']}, mask runs {counts['mask_runs']}")
    print(f"  store limit 6,144 operations, {6144 - ops} short")
    return 0


if __name__ == "__main__":
    sys.exit(main())

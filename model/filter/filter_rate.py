#!/usr/bin/env python3
# ============================================================================
# filter_rate.py : completion log drop rate under fill and churn
# ============================================================================

import argparse
import functools
import random

WAYS = 4
SETS = 256
STASH_ENTRIES = 8
MAX_MOVES = 8

# Each mask selects the key bits XORed into one bit of h_k, bit 0 first.
# The key is {qid[6:0], cid[15:0]}, so bits 22:16 are qid[6:0].
HASH_MASKS = (
    (0x681028, 0x11A422, 0x0950B0, 0x006A58, 0x07C082, 0x068B01, 0x340C03, 0x0214C5),
    (0x002D19, 0x0AE110, 0x0C1204, 0x106846, 0x61C003, 0x4E0501, 0x368880, 0x40062E),
    (0x1082B2, 0x096044, 0x484040, 0x232520, 0x540242, 0x007AA0, 0x07048A, 0x2C0C09),
    (0x19C005, 0x301216, 0x5C0841, 0x02A88A, 0x002B91, 0x611048, 0x222650, 0x0A50A8),
)


# ============================================================================
# Hashes
# ============================================================================

def build_tables(masks):
    # byte tables, one per key byte, XORed together per key
    tables = []
    for way_masks in masks:
        way_tables = []
        for shift in (0, 8, 16):
            table = []
            for byte in range(256):
                chunk = byte << shift
                value = 0
                for bit, mask in enumerate(way_masks):
                    value |= (bin(chunk & mask).count("1") & 1) << bit
                table.append(value)
            way_tables.append(table)
        tables.append(way_tables)
    return tables


HASH_TABLES = build_tables(HASH_MASKS)


@functools.lru_cache(maxsize=1 << 14)
def slots(key):
    low, mid, high = key & 0xFF, (key >> 8) & 0xFF, key >> 16
    return tuple(tables[0][low] ^ tables[1][mid] ^ tables[2][high] for tables in HASH_TABLES)


# ============================================================================
# Log
# ============================================================================

class Log:

    def __init__(self):
        self.table = [[None] * SETS for _ in range(WAYS)]
        self.stash = []
        self.held = None
        self.moves = 0
        self.victim = 0
        self.drops = 0

    def room(self):
        return len(self.stash) + (self.held is not None) < STASH_ENTRIES

    def free_way(self, key):
        for way, index in enumerate(slots(key)):
            if self.table[way][index] is None:
                return way
        return None

    def insert(self, key):
        way = self.free_way(key)
        if way is not None:
            self.table[way][slots(key)[way]] = key
        elif self.room():
            self.stash.append(key)
        else:
            self.drops += 1

    def remove(self, key):
        if self.held == key:
            self.held = None
            return
        if key in self.stash:
            self.stash.remove(key)
            return
        for way, index in enumerate(slots(key)):
            if self.table[way][index] == key:
                self.table[way][index] = None
                return

    def relocate_step(self):
        key = self.held
        candidates = slots(key)
        self.moves += 1

        way = self.free_way(key)
        if way is not None:
            self.table[way][candidates[way]] = key
            self.held = None
            return

        occupants = [self.table[way][candidates[way]] for way in range(WAYS)]
        for way, occupant in enumerate(occupants):
            targets = slots(occupant)
            for other in range(WAYS):
                if other != way and self.table[other][targets[other]] is None:
                    self.table[other][targets[other]] = occupant
                    self.table[way][candidates[way]] = key
                    self.held = None
                    return

        victim = self.victim
        self.victim = (self.victim + 1) % WAYS
        self.table[victim][candidates[victim]] = key
        self.held = occupants[victim]
        if self.moves == MAX_MOVES:
            self.stash.append(self.held)
            self.held = None

    def relocate(self, budget):
        # A load from the stash takes no bank cycle, so only moves count
        # against the budget.
        while budget:
            if self.held is None:
                if not self.stash:
                    return
                self.held = self.stash.pop(0)
                self.moves = 0
            self.relocate_step()
            budget -= 1


# ============================================================================
# Workloads
# ============================================================================

def random_key(rng, queue_next):
    return rng.getrandbits(23)


def sequential_key(rng, queue_next):
    qid = rng.randrange(128)
    cid = queue_next[qid]
    queue_next[qid] = (cid + 1) & 0xFFFF
    return qid << 16 | cid


def run(rng, live_target, churn, budget, new_key):
    log = Log()
    live = []
    present = set()
    queue_next = [rng.getrandbits(16) for _ in range(128)]

    def post():
        key = new_key(rng, queue_next)
        while key in present:
            key = new_key(rng, queue_next)
        live.append(key)
        present.add(key)
        log.insert(key)
        log.relocate(budget)

    def retire():
        index = rng.randrange(len(live))
        key = live[index]
        live[index] = live[-1]
        live.pop()
        present.discard(key)
        log.remove(key)
        log.relocate(budget)

    for _ in range(live_target):
        post()
    fill_drops = log.drops

    for _ in range(churn):
        retire()
        post()

    return fill_drops, log.drops - fill_drops


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Completion log drop rate.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=10)
    parser.add_argument("--churn", type=int, default=20000)
    parser.add_argument("--moves", type=int, default=8,
                        help="relocation moves between two updates")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    workloads = (("random keys", random_key), ("sequential cids", sequential_key))
    loads = (768, WAYS * SETS - STASH_ENTRIES)

    print(f"seed {args.seed}, {args.runs} runs, {args.churn} churn updates per run, "
          f"{args.moves} relocation moves between updates")
    print()
    print(f"{'live':>6}  {'workload':<16} {'fill drops':>10} {'churn drops':>11} "
          f"{'inserts':>9} {'drop rate':>10}")
    for live_target in loads:
        for name, new_key in workloads:
            fill_drops = 0
            churn_drops = 0
            for _ in range(args.runs):
                fill, churn = run(rng, live_target, args.churn, args.moves, new_key)
                fill_drops += fill
                churn_drops += churn
            inserts = args.runs * args.churn
            print(f"{live_target:>6}  {name:<16} {fill_drops:>10} {churn_drops:>11} "
                  f"{inserts:>9} {churn_drops / inserts:>10.2e}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# filter_rate.py : completion log overflow under paced fill and churn
# ============================================================================

import argparse
import functools
import multiprocessing
import random
import sys

WAYS = 4
STASH_ENTRIES = 8

# Alternatives that the design does not take, for comparison runs: another
# stash size, and flt_req_ready held low while the stash (without the
# relocation register) holds this many entries or more (0 for never).
QUERY_HOLD = 0
MAX_MOVES = 8
QUEUE_DEPTH = 4
URGENT_AGE = 2

# live entries (one per context) and slots a way
BLOCKS = {
    768: dict(live=768, sets=256),
    1024: dict(live=1024, sets=512),
}

# Each mask selects the key bits XORed into one bit of h_k, bit 0 first.
# The key is {qid[6:0], cid[15:0]}, so bits 22:16 are qid[6:0]. Bit 8 only
# addresses ways of 512 slots.
HASH_MASKS = (
    (0x681028, 0x11A422, 0x0950B0, 0x006A58, 0x07C082, 0x068B01, 0x340C03, 0x0214C5, 0x084931),
    (0x002D19, 0x0AE110, 0x0C1204, 0x106846, 0x61C003, 0x4E0501, 0x368880, 0x40062E, 0x0023CC),
    (0x1082B2, 0x096044, 0x484040, 0x232520, 0x540242, 0x007AA0, 0x07048A, 0x2C0C09, 0x6A0112),
    (0x19C005, 0x301216, 0x5C0841, 0x02A88A, 0x002B91, 0x611048, 0x222650, 0x0A50A8, 0x0045CC),
)

# relocation steps
READ, WAIT, PROBE0, PROBE1, PROBE2, DECIDE, PLACE = range(7)


# ============================================================================
# Hashes
# ============================================================================

def build_tables(masks, bits):
    # byte tables, one per key byte, XORed together per key
    tables = []
    for way_masks in masks:
        way_tables = []
        for shift in (0, 8, 16):
            table = []
            for byte in range(256):
                chunk = byte << shift
                value = 0
                for bit, mask in enumerate(way_masks[:bits]):
                    value |= (bin(chunk & mask).count("1") & 1) << bit
                table.append(value)
            way_tables.append(table)
        tables.append(way_tables)
    return tables


def hash_function(sets):
    hash_tables = build_tables(HASH_MASKS, sets.bit_length() - 1)

    @functools.lru_cache(maxsize=1 << 16)
    def slots(key):
        low, mid, high = key & 0xFF, (key >> 8) & 0xFF, key >> 16
        return tuple(tables[0][low] ^ tables[1][mid] ^ tables[2][high] for tables in hash_tables)

    return slots


def other_ways(way):
    return [other for other in range(WAYS) if other != way]


def probed(way, step):
    # occupant whose alternative slot in this way is looked up at a probe step
    return (way + step + 1) % WAYS


# ============================================================================
# Designs
# ============================================================================

# Bank use of one relocation move. In the earlier design each probe was a
# bank cycle, every bank step waited for an empty update queue, and every
# remove that reached the table ended the attempt.
DESIGNS = {
    "probe-read": dict(probe_bank=True, abort_any_remove=True),
    "flop-probe": dict(probe_bank=False, abort_any_remove=False),
}


# ============================================================================
# Filter
# ============================================================================

class Filter:

    def __init__(self, design, query_share, rng, sets, slots):
        self.design = design
        self.query_share = query_share
        self.rng = rng
        self.slots = slots
        self.table = [[None] * sets for _ in range(WAYS)]
        self.stash = []
        self.queue = []
        self.head_probed = False
        self.ready = False
        self.query_request = False
        self.query_valid = False
        self.remove_slot = False
        self.remove_data = False
        self.held = None
        self.held_hash = None
        self.moves = 0
        self.victim = 0
        self.step = READ
        self.read_cycle = 0
        self.probe_done = 0
        self.occupants = [None] * WAYS
        self.held_free = [False] * WAYS
        self.other_free = {}
        self.cycle = 0
        self.overflows = 0
        self.peak = 0
        self.relocations = 0
        self.bank_cycles = 0

    def room(self):
        return len(self.stash) + (self.held is not None) < STASH_ENTRIES

    def empty(self, way, index):
        return self.table[way][index] is None

    # ------------------------------------------------------------ head
    def head_insert(self, key):
        candidates = self.slots(key)
        for way in range(WAYS):
            if self.empty(way, candidates[way]):
                self.table[way][candidates[way]] = key
                return
        if self.room():
            self.stash.append(key)
        else:
            self.overflows += 1

    def head_remove(self, key):
        # returns True when a relocation attempt must end
        if self.held == key:
            self.held = None
            return True
        if key in self.stash:
            self.stash.remove(key)
            return False
        candidates = self.slots(key)
        for way in range(WAYS):
            if self.table[way][candidates[way]] == key:
                self.table[way][candidates[way]] = None
                break
        self.remove_next = True
        if self.held is None:
            return False
        if self.design["abort_any_remove"]:
            return True
        return any(candidates[way] == self.held_hash[way] for way in range(WAYS))

    # ------------------------------------------------------------ relocation
    def load(self):
        self.held = self.stash.pop(0)
        self.held_hash = self.slots(self.held)
        self.moves = 0
        self.step = READ

    def capture(self):
        self.occupants = [self.table[way][self.held_hash[way]] for way in range(WAYS)]
        self.held_free = [occupant is None for occupant in self.occupants]
        self.other_free = {}

    def probe(self, step):
        for way in range(WAYS):
            owner = probed(way, step)
            occupant = self.occupants[owner]
            index = self.slots(occupant)[way]
            self.other_free[(owner, way)] = self.empty(way, index)

    def place(self):
        for way in range(WAYS):
            if self.held_free[way] and self.empty(way, self.held_hash[way]):
                self.table[way][self.held_hash[way]] = self.held
                self.held = None
                return True
        return False

    def shift_or_displace(self):
        for owner in range(WAYS):
            occupant = self.occupants[owner]
            targets = self.slots(occupant)
            for way in other_ways(owner):
                if self.other_free[(owner, way)] and self.empty(way, targets[way]):
                    self.table[way][targets[way]] = occupant
                    self.table[owner][self.held_hash[owner]] = self.held
                    self.held = None
                    return

        victim = self.victim
        self.victim = (victim + 1) % WAYS
        displaced = self.occupants[victim]
        self.table[victim][self.held_hash[victim]] = self.held
        self.moves += 1
        if self.moves == MAX_MOVES:
            self.stash.append(displaced)
            self.held = None
        else:
            self.held = displaced
            self.held_hash = self.slots(displaced)

    # ------------------------------------------------------------ one cycle
    def tick(self, update):
        design = self.design
        query_valid = self.query_valid
        head_valid = bool(self.queue)
        head_act = head_valid and self.head_probed and not query_valid
        urgent = head_valid and self.queue[0][2] == URGENT_AGE and not head_act and self.ready
        if design["probe_bank"]:
            quiet = not head_valid and not self.remove_slot and not self.remove_data
            bank_free = quiet and not query_valid
            write_ok = bank_free
        else:
            quiet = not (head_valid and self.queue[0][0])
            bank_free = not query_valid and not head_act and not self.remove_slot
            write_ok = bank_free and quiet
        probe_ok = bank_free if design["probe_bank"] else True

        # relocation step, from the state at the start of the cycle
        moved = False
        held = self.held is not None
        step = self.step
        next_step = step
        if not held:
            if quiet and self.stash:
                self.load()
                next_step = READ
        elif step == READ:
            if bank_free:
                self.bank_cycles += 1
                self.read_cycle = self.cycle
                next_step = WAIT
        elif step == WAIT:
            if self.cycle == self.read_cycle + 2:
                self.capture()
                next_step = PLACE if any(self.held_free) else PROBE0
        elif step in (PROBE0, PROBE1, PROBE2):
            if probe_ok:
                if design["probe_bank"]:
                    self.bank_cycles += 1
                self.probe(step - PROBE0)
                self.probe_done = self.cycle
                next_step = step + 1
        elif step == DECIDE:
            # a probe read lands two cycles after its bank cycle
            ready = not design["probe_bank"] or self.cycle >= self.probe_done + 3
            if write_ok and ready:
                self.bank_cycles += 1
                self.shift_or_displace()
                moved = True
                next_step = READ
        elif step == PLACE:
            if not any(self.held_free[way] and self.empty(way, self.held_hash[way])
                       for way in range(WAYS)):
                next_step = READ
            elif write_ok:
                self.bank_cycles += 1
                self.place()
                moved = True
                next_step = READ

        # head of the update queue
        self.remove_next = False
        if head_act:
            self.bank_cycles += 1
            remove, key, _ = self.queue.pop(0)
            if remove:
                if self.head_remove(key):
                    next_step = READ
            else:
                self.head_insert(key)
        if moved:
            self.relocations += 1
        self.peak = max(self.peak, len(self.stash) + (self.held is not None))
        self.step = next_step
        self.head_probed = bool(self.queue) and not head_act

        for entry in self.queue:
            entry[2] = min(entry[2] + 1, URGENT_AGE)
        if update is not None:
            assert len(self.queue) < QUEUE_DEPTH
            self.queue.append([update[0], update[1], 0])

        self.remove_data = self.remove_slot
        self.remove_slot = self.remove_next

        # query port
        accepted = self.query_request and self.ready
        self.query_valid = accepted
        if accepted or not self.query_request:
            self.query_request = self.rng.random() < self.query_share
        self.ready = len(self.queue) < 3 and not urgent
        if QUERY_HOLD and len(self.stash) >= QUERY_HOLD:
            self.ready = False
        self.cycle += 1


# ============================================================================
# Workloads
# ============================================================================

def random_key(rng, state):
    return rng.getrandbits(23)


def counted_key(rng, state):
    # random queue, one cid counter for every queue, as the testbench posts
    state["cid"] = (state["cid"] + 1) & 0xFFFF
    return rng.randrange(128) << 16 | state["cid"]


def run(rng, design, block, gap, query_share, churn, new_key):
    log = Filter(DESIGNS[design], query_share, rng, block["sets"], block["slots"])
    live = []
    present = set()
    state = {"cid": rng.getrandbits(16)}

    def paced(update):
        log.tick(update)
        for _ in range(gap - 1):
            log.tick(None)

    def post():
        key = new_key(rng, state)
        while key in present:
            key = new_key(rng, state)
        live.append(key)
        present.add(key)
        paced((False, key))

    def retire():
        index = rng.randrange(len(live))
        key = live[index]
        live[index] = live[-1]
        live.pop()
        present.discard(key)
        paced((True, key))

    for _ in range(block["live"]):
        post()
    fill = log.overflows

    for _ in range(churn):
        retire()
        post()

    # drain, so that a late drop is counted
    for _ in range(64):
        log.tick(None)
    return fill, log.overflows - fill, log.relocations, log.peak


# ============================================================================
# Main
# ============================================================================

def sustained_run(job):
    global STASH_ENTRIES, QUERY_HOLD
    size, seed, gap, query_share, churn, STASH_ENTRIES, QUERY_HOLD = job
    block = dict(BLOCKS[size], slots=hash_function(BLOCKS[size]["sets"]))
    rng = random.Random(seed)
    return (size, seed) + run(rng, "flop-probe", block, gap, query_share, churn, random_key)


def sustained(args):
    # One long churn run per seed. Every drop fails, because the sustained
    # load of the specification must show no overflow.
    jobs = [(size, seed, args.gaps[0], args.queries[0], args.churn, args.stash, args.query_hold)
            for size in args.blocks for seed in range(args.seed, args.seed + args.runs)]
    print(f"sustained churn: {args.churn} retire and post pairs, gap {args.gaps[0]}, "
          f"{args.queries[0]:.0%} queries, random keys, seeds {args.seed} to {args.seed + args.runs - 1}, "
          f"stash {args.stash}" + (f", queries held at {args.query_hold} stash entries" if args.query_hold else ""))
    print(f"{'block':>5} {'seed':>5} {'fill drops':>10} {'churn drops':>11} {'moves':>7} {'peak':>5}")
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(sustained_run, jobs)
    failed = 0
    for size in args.blocks:
        rows = [row for row in results if row[0] == size]
        for _, seed, fill, churn, moves, peak in rows:
            print(f"{size:>5} {seed:>5} {fill:>10} {churn:>11} {moves:>7} {peak:>5}")
        drops = sum(row[2] + row[3] for row in rows)
        inserts = len(rows) * args.churn
        peak = max(row[5] for row in rows)
        verdict = "PASS" if drops == 0 else "FAIL"
        failed += drops != 0
        print(f"{verdict} block {size}: {drops} drops in {len(rows)} runs of {args.churn} churn inserts "
              f"(rate {drops / inserts:.2e}), stash peak {peak} of {args.stash}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Completion log overflow at the paced update rate.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=10)
    parser.add_argument("--churn", type=int, default=2000,
                        help="retire and post pairs per run")
    parser.add_argument("--design", choices=sorted(DESIGNS), default="flop-probe")
    parser.add_argument("--gaps", type=int, nargs="+", default=[4, 8, 16])
    parser.add_argument("--queries", type=float, nargs="+", default=[0.3, 0.6])
    parser.add_argument("--blocks", type=int, nargs="+", choices=sorted(BLOCKS), default=sorted(BLOCKS),
                        help="contexts of each block to model")
    parser.add_argument("--sustained", action="store_true",
                        help="one run a seed at the first gap and query share, failing on any drop")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs of --sustained")
    parser.add_argument("--stash", type=int, default=STASH_ENTRIES,
                        help="stash entries with the relocation register, for --sustained")
    parser.add_argument("--query-hold", type=int, default=0,
                        help="hold flt_req_ready low at this many stash entries, for --sustained")
    args = parser.parse_args()
    if args.sustained:
        return sustained(args)

    workloads = (("random keys", random_key), ("counted cids", counted_key))
    print(f"design {args.design}, seed {args.seed}, {args.runs} runs of one post per context "
          f"and {args.churn} retire and post pairs")
    for size in args.blocks:
        block = dict(BLOCKS[size], slots=hash_function(BLOCKS[size]["sets"]))
        print()
        print(f"block {size}: {block['live']} live entries, {WAYS} ways of {block['sets']} slots, "
              f"{block['sets'].bit_length() - 1}-bit hashes")
        print(f"{'gap':>4} {'queries':>8}  {'workload':<13} {'fill drops':>10} {'fill runs':>9} "
              f"{'churn drops':>11} {'churn runs':>10} {'churn rate':>10} {'moves':>7} {'peak':>5}")
        for gap in args.gaps:
            for query_share in args.queries:
                for name, new_key in workloads:
                    rng = random.Random(args.seed)
                    fill_drops = churn_drops = fill_runs = churn_runs = moves = peak = 0
                    for _ in range(args.runs):
                        fill, churn, relocations, run_peak = run(rng, args.design, block, gap, query_share,
                                                                 args.churn, new_key)
                        fill_drops += fill
                        churn_drops += churn
                        fill_runs += fill > 0
                        churn_runs += churn > 0
                        moves += relocations
                        peak = max(peak, run_peak)
                    inserts = args.runs * args.churn
                    print(f"{gap:>4} {query_share:>8.0%}  {name:<13} {fill_drops:>10} {fill_runs:>9} "
                          f"{churn_drops:>11} {churn_runs:>10} {churn_drops / inserts:>10.2e} {moves:>7} {peak:>5}")

if __name__ == "__main__":
    sys.exit(main())

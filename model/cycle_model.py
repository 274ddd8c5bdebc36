#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import dice_model as model  # noqa: E402

# PIPELINE TIMING
LOOP_STAGES = 12
WRITE_OFFSET = LOOP_STAGES - 1  # SRAM write cycle after the issue cycle
ITEM_OFFSET = 10                # item reaches the coder after the bound check stage
K_DELAY = 1
FLUSH_CYCLES = 1
SWAP_CYCLES = 1
ANCHOR_CYCLES = 4
FILL_BEATS = 256
BANKS = 16
TILE_LIMIT = 2300


# BANK MAPS
def skewed_bank(u, y, z):
    return (u + 8 * (y & 1) + (y >> 1) + z) % BANKS


def skewed_address(u, y, z):
    return (z << 3) | (y >> 1)


def linear_bank(u, y, z):
    return (u + 8 * y) % BANKS


def linear_address(u, y, z):
    return (u + 8 * y + 128 * z) >> 4


BANK_MAPS = {"skewed": (skewed_bank, skewed_address), "linear": (linear_bank, linear_address)}


def word_of(n):
    x, y, z = model.coordinates(n)
    return x >> 1, y, z


def fill_words(beat):
    y, z = (beat // 2) % 16, beat // 32
    return [(4 * (beat % 2) + i, y, z) for i in range(4)]


@dataclass
class PassPlan:
    level: int
    direction: int
    reads: list         # per target: banks of its distinct words
    write_banks: list   # per target: bank of its own word
    collisions: list
    extra: list = field(default_factory=list)   # per target: read cycles beyond the first


def plan_passes(bank):
    plans = []
    for h, d in model.PASSES:
        reads, write_banks, collisions = [], [], []
        for target in model.pass_targets(h, d):
            words = {word_of(target.point)} | {word_of(n) for n in target.neighbors if n is not None}
            banks = [bank(*w) for w in words]
            reads.append(banks)
            write_banks.append(bank(*word_of(target.point)))
            if len(set(banks)) != len(banks):
                collisions.append((model.coordinates(target.point), sorted(words)))
        extra = [max(banks.count(b) for b in banks) - 1 for banks in reads]
        plans.append(PassPlan(h, d, reads, write_banks, collisions, extra))
    return plans


def check_map(name):
    bank, address = BANK_MAPS[name]
    problems = []
    placed = {(bank(u, y, z), address(u, y, z)) for u in range(8) for y in range(16) for z in range(8)}
    if len(placed) != 1024 or max(a for _, a in placed) >= 64:
        problems.append("words do not map one to one onto 16 banks of 64 words")
    for beat in range(FILL_BEATS):
        if len({bank(*w) for w in fill_words(beat)}) != 4:
            problems.append(f"fill beat {beat} writes a bank twice")
    for plan in plan_passes(bank):
        for position, words in plan.collisions:
            problems.append(f"pass h={plan.level} d={'xyz'[plan.direction]} target {position}: "
                            f"words {words} share a bank")
    return problems


# SCHEDULE
@dataclass
class PassResult:
    level: int
    direction: int
    points: int
    first_issue: int = -1
    last_issue: int = -1
    last_write: int = -1
    stall: int = 0
    drain: int = 0


@dataclass
class Schedule:
    passes: list
    period: int
    total: int
    peak_queue: int
    overflows: int
    fill_conflicts: int
    coder_overflows: int


def fill_blocking(bank, fill_cycles):
    blocked = {}
    for beat, cycle in enumerate(fill_cycles):
        for w in fill_words(beat):
            blocked[cycle] = blocked.get(cycle, 0) | 1 << bank(*w)
    return blocked


def coder_finish(item_cycles):
    """Cycle of the last code word: a block is packed one entry a cycle once its k is known."""
    pack_end = -1
    overflows = 0
    freed = []
    for start in range(0, model.PREDICTED, model.BLOCK_SIZE):
        block = item_cycles[start:start + model.BLOCK_SIZE]

        # Two block buffers: a block's first item needs the buffer that the block before last frees.
        if len(freed) >= 2 and block[0] < freed[-2]:
            overflows += 1
        pack_start = max(block[-1] + K_DELAY + 1, pack_end + 1)
        pack_end = pack_start + len(block) - 1
        freed.append(pack_end)
    return pack_end + FLUSH_CYCLES, overflows


def simulate(plans, depth, bank_blocked):
    results = [PassResult(p.level, p.direction, len(p.reads)) for p in plans]
    outstanding = [len(p.reads) for p in plans]
    arrivals = {}
    queue = []
    item_cycles = []
    peak = overflows = conflicts = 0
    held = 0
    busy_until = ANCHOR_CYCLES - 1
    pass_index = target_index = 0

    cycle = 0
    while pass_index < len(plans) or any(outstanding):
        # ISSUE STAGE
        if pass_index < len(plans) and cycle > busy_until:
            plan, result = plans[pass_index], results[pass_index]
            drained = pass_index == 0 or outstanding[pass_index - 1] == 0

            # Points already in flight still arrive after a queue stall, so the stall alone cannot stop an
            # overflow. The depth must cover the peak occupancy that the fill pattern allows.
            if (target_index or drained) and held < depth - 1:
                issue = cycle + plan.extra[target_index]
                arrivals[issue + WRITE_OFFSET] = (plan.write_banks[target_index], pass_index)
                item_cycles.append(issue + ITEM_OFFSET)
                if target_index == 0:
                    result.first_issue = cycle
                result.last_issue = busy_until = issue
                target_index += 1
                if target_index == len(plan.reads):
                    pass_index, target_index = pass_index + 1, 0

        # WRITE STAGE
        if cycle in arrivals:
            queue.append(arrivals.pop(cycle))
        peak = max(peak, len(queue))
        overflows += len(queue) > depth
        busy = bank_blocked.get(cycle, 0)
        written = 0
        remaining = []
        for bank_number, owner in queue:
            bit = 1 << bank_number
            if busy & bit or written & bit:
                conflicts += bool(busy & bit)
                remaining.append((bank_number, owner))
                continue
            written |= bit
            outstanding[owner] -= 1
            results[owner].last_write = cycle
        queue = remaining
        held = len(queue)
        cycle += 1

    for index, result in enumerate(results):
        result.stall = result.last_issue - result.first_issue + 1 - result.points
        following = results[index + 1].first_issue if index + 1 < len(results) else None
        result.drain = (following if following is not None else result.last_write + 1 + SWAP_CYCLES) \
            - result.last_issue - 1
    period = results[-1].last_write + 1 + SWAP_CYCLES
    last_word, coder_overflows = coder_finish(item_cycles)
    return Schedule(results, period, last_word + 1, peak, overflows, conflicts, coder_overflows)


# FILL PHASES
def blocked_runs(bank, blocked):
    """Longest run of consecutive cycles in which the fill holds one bank's write port."""
    longest = 0
    for number in range(BANKS):
        run = 0
        for cycle in range(min(blocked), max(blocked) + 1):
            run = run + 1 if blocked.get(cycle, 0) >> number & 1 else 0
            longest = max(longest, run)
    return longest


def fill_patterns(bank, period, gapped, seed=1):
    for start in range(0, period - FILL_BEATS + 1):
        yield f"continuous from {start}", fill_blocking(bank, [start + k for k in range(FILL_BEATS)])
    generator = random.Random(seed)
    for number in range(gapped):
        rate = generator.uniform(0.5, 0.95)
        cycle = generator.randrange(0, period // 2)
        cycles = []
        while len(cycles) < FILL_BEATS:
            if generator.random() < rate:
                cycles.append(cycle)
            cycle += 1
        yield f"gapped {number} (rate {rate:.2f})", fill_blocking(bank, cycles)


def worst_case(plans, bank, depth, gapped):
    quiet = simulate(plans, depth, {})
    worst = (quiet, "none")
    peak = quiet.peak_queue
    overflows = coder_overflows = 0
    for name, blocked in fill_patterns(bank, quiet.period, gapped):
        schedule = simulate(plans, depth, blocked)
        peak = max(peak, schedule.peak_queue)
        overflows += schedule.overflows
        coder_overflows += schedule.coder_overflows
        if (schedule.total, schedule.period) > (worst[0].total, worst[0].period):
            worst = (schedule, name)
    return quiet, worst, peak, overflows, coder_overflows


# REPORT
def print_table(schedule, title):
    print(title)
    print(f"  {'pass':8s} {'stride':>6s} {'points':>6s} {'issue':>6s} {'stall':>6s} {'drain':>6s}")
    print(f"  {'anchors':8s} {8:6d} {4:6d} {ANCHOR_CYCLES:6d} {0:6d} {0:6d}")
    for result in schedule.passes:
        name = f"{result.level}{'xyz'[result.direction]}"
        print(f"  {name:8s} {result.level:6d} {result.points:6d} {result.points:6d} {result.stall:6d} "
              f"{result.drain:6d}")
    issue = ANCHOR_CYCLES + sum(r.points for r in schedule.passes)
    stall = sum(r.stall for r in schedule.passes)
    drain = sum(r.drain for r in schedule.passes)
    last_issue = schedule.passes[-1].last_issue
    print(f"  {'sum':8s} {'':6s} {issue:6d} {issue:6d} {stall:6d} {drain:6d}")
    print(f"  tile period (swap to swap)             {schedule.period:5d} cycles")
    print(f"  coder tail after the last issue        {schedule.total - last_issue - 1:5d} cycles")
    print(f"  tile total (start to last code word)   {schedule.total:5d} cycles")


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the engine's tile schedule.")
    parser.add_argument("--bank-map", choices=sorted(BANK_MAPS), default="skewed")
    parser.add_argument("--depths", type=int, nargs="+", default=[4, 8], help="write queue depths")
    parser.add_argument("--gapped", type=int, default=100, help="random fills with idle beats to try")
    parser.add_argument("--fill-offset", type=int, help="also print the schedule with the fill starting here")
    parser.add_argument("--check", action="store_true", help="exit non-zero on a collision or a miss")
    args = parser.parse_args()

    bank, _ = BANK_MAPS[args.bank_map]
    problems = check_map(args.bank_map)
    plans = plan_passes(bank)
    collisions = sum(len(p.collisions) for p in plans)
    print(f"bank map {args.bank_map}: {sum(len(p.reads) for p in plans)} targets in {len(plans)} passes, "
          f"{collisions} targets with a read collision, {len(problems)} problems")
    for problem in problems[:10]:
        print(f"  COLLISION {problem}")
    if len(problems) > 10:
        print(f"  ... {len(problems) - 10} more")
    continuous = fill_blocking(bank, list(range(FILL_BEATS)))
    print(f"fill: longest run of cycles with one bank's write port taken: {blocked_runs(bank, continuous)}")

    failures = [f"{len(problems)} bank map problems, first: {problems[0]}"] if problems else []
    for depth in args.depths:
        quiet, (worst, phase), peak, overflows, coder_overflows = worst_case(plans, bank, depth, args.gapped)
        print()
        print_table(quiet, f"write queue depth {depth}, no fill")
        if args.fill_offset is not None:
            chosen = fill_blocking(bank, [args.fill_offset + k for k in range(FILL_BEATS)])
            print_table(simulate(plans, depth, chosen), f"write queue depth {depth}, fill from {args.fill_offset}")
        print_table(worst, f"write queue depth {depth}, worst fill phase: {phase}")
        print(f"  peak write queue occupancy {peak}, overflows {overflows}, coder buffer overflows "
              f"{coder_overflows}, fill conflicts in the worst phase {worst.fill_conflicts}")
        for figure, value in (("tile total", worst.total), ("tile period", worst.period)):
            if value > TILE_LIMIT:
                failures.append(f"depth {depth}: {figure} {value} exceeds {TILE_LIMIT}")
        if overflows:
            failures.append(f"depth {depth}: write queue overflowed {overflows} times")
        if coder_overflows:
            failures.append(f"depth {depth}: coder block buffers overflowed {coder_overflows} times")
        print(f"  tile cycles at depth {depth}: period {worst.period}, total {worst.total}")

    if args.check:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        print("CHECK", "FAIL" if failures else "PASS")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())

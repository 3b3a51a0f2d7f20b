#!/usr/bin/env python3
"""Bank-level model of the core's write-bank rule, with an optional staging buffer.

Counts dropped arrivals in case B (threshold 512, quantum 64, pool filled with
no grants, then an arrival every cycle and a grant in two cycles of three) for
the rule of the specification (depth 0) and for a buffer that holds an arrival
whose slot lies in the bank read at the same edge, writing it at a later edge
where that bank is idle. Slots are counted per bank; data are not modelled.
"""
import argparse
import random
from collections import deque

SUBQUEUES = 32


class Header:
    __slots__ = ("subqueue", "length", "bank", "staged")

    def __init__(self, subqueue, length):
        self.subqueue = subqueue
        self.length = length
        self.bank = None
        self.staged = False


class Core:
    def __init__(self, threshold, quantum, depth):
        self.threshold = threshold
        self.quantum = quantum
        self.depth = depth
        self.lists = [deque() for _ in range(SUBQUEUES)]
        self.deficit = [0] * SUBQUEUES
        self.head_time = [0] * SUBQUEUES
        self.tail_bank = [s % 2 for s in range(SUBQUEUES)]
        self.current = SUBQUEUES - 1
        self.picked = deque()
        self.claims = {}
        self.free = [256, 256]
        self.occupancy = 0
        self.staged = []
        self.step_count = 0
        self.drops = 0
        self.victims = 0

    def step(self, grant, arrival):
        n = self.step_count = self.step_count + 1
        if grant and self.picked:
            self.claims[n + 2] = self.picked.popleft()
        read = self.claims.pop(n + 1, None)
        read_bank = read.bank if read is not None and not read.staged else None
        written = set()
        if arrival is not None:
            written = self.arrive(n, read_bank, Header(*arrival))
        self.pick(n)
        if read is not None:
            self.occupancy -= 1
            self.free[read.bank] += 1
            if read.staged:
                self.staged.remove(read)
                read.staged = False
        for header in list(self.staged):
            if header.bank != read_bank and header.bank not in written:
                self.staged.remove(header)
                header.staged = False
                written.add(header.bank)

    def victim(self):
        best = None
        for s in range(SUBQUEUES):
            if self.lists[s] and (best is None or self.head_time[s] < self.head_time[best]):
                best = s
        return best

    def remove(self, n, subqueue):
        header = self.lists[subqueue].popleft()
        self.victims += 1
        self.occupancy -= 1
        self.free[header.bank] += 1
        if header.staged:
            self.staged.remove(header)
            header.staged = False
        if not self.lists[subqueue]:
            self.deficit[subqueue] = 0
        else:
            self.head_time[subqueue] = n

    def store(self, n, header, bank, staged):
        header.bank = bank
        header.staged = staged
        self.free[bank] -= 1
        self.occupancy += 1
        self.tail_bank[header.subqueue] = bank
        if staged:
            self.staged.append(header)
        if not self.lists[header.subqueue]:
            self.head_time[header.subqueue] = n
        self.lists[header.subqueue].append(header)

    def arrive(self, n, read_bank, header):
        evicts = self.occupancy >= self.threshold
        victim = self.victim() if evicts else None
        if read_bank is not None:
            bank = 1 - read_bank
        elif evicts:
            bank = self.lists[victim][0].bank
        else:
            bank = 1 - self.tail_bank[header.subqueue]
            if self.free[bank] == 0:
                bank = 1 - bank
        victim_bank = self.lists[victim][0].bank if evicts else None
        if evicts and (victim_bank == bank or self.free[bank] > 0):
            self.remove(n, victim)
            self.store(n, header, bank, False)
            return {bank}
        if not evicts and self.free[bank] > 0:
            self.store(n, header, bank, False)
            return {bank}
        # the only room lies in the bank read at this edge
        if len(self.staged) < self.depth:
            if evicts:
                self.remove(n, victim)
            if self.free[1 - bank] > 0:
                self.store(n, header, 1 - bank, True)
                return set()
        self.drops += 1
        return set()

    def pick(self, n):
        if len(self.picked) > 2:
            return
        current = self.current
        if self.lists[current] and self.deficit[current] > 0:
            chosen = current
        else:
            chosen = None
            for offset in range(1, SUBQUEUES + 1):
                candidate = (current + offset) % SUBQUEUES
                if self.lists[candidate]:
                    chosen = candidate
                    break
            if chosen is None:
                return
            self.deficit[chosen] += self.quantum
        header = self.lists[chosen].popleft()
        self.deficit[chosen] -= header.length
        self.current = chosen
        if not self.lists[chosen]:
            self.deficit[chosen] = 0
        else:
            self.head_time[chosen] = n
        self.picked.append(header)


def case_b(depth, seed, cycles):
    random.seed(seed)
    core = Core(512, 64, depth)
    while core.occupancy < 512:
        core.step(False, (random.randrange(SUBQUEUES), random.randint(1, 64)))
    core.drops = core.victims = 0
    for cycle in range(cycles):
        core.step(cycle % 3 != 0, (random.randrange(SUBQUEUES), random.randint(1, 64)))
    return core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[0, 2, 4, 8, 16, 32])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args()
    for depth in args.depths:
        core = case_b(depth, args.seed, args.cycles)
        print(f"staging depth {depth}: {core.drops} arrivals dropped, {core.victims} victims in {args.cycles} cycles")


if __name__ == "__main__":
    main()

"""Reference model of the replication node as seen at its ports and registers."""

import re
from collections import deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mrn_pkg.sv"


def load_params(path=PACKAGE):
    text = Path(path).read_text()
    params = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        params[name] = int(value)
    return params


PARAMS = load_params()
ACK_TAGS = PARAMS["ACK_TAGS"]
IN_CREDITS = PARAMS["IN_CREDITS"]
FIFO_DEPTH = PARAMS["FIFO_DEPTH"]
BR_CREDIT_MAX = PARAMS["BR_CREDIT_MAX"]
CREDIT_HOLDOFF = PARAMS["CREDIT_HOLDOFF"]

# ID of each revision ("MRNA", "MRNB")
ID_VALUES = {"A": 0x4D524E41, "B": 0x4D524E42}

# Error numbers of a tile (ERR bit 8k + e)
UP_OVERFLOW = 0
TAG_RANGE = 1
TAG_REUSE = 2
ACK_UNMATCHED = 3
ACK_TAG_RANGE = 4
TRANSFER_MISMATCH = 5
BR_CREDIT_OVERFLOW = 6
FIFO_CREDIT_OVERFLOW = 7


# Flit fields
def make_flit(mask, tag, last, payload=0, src=0, reserved=0):
    header = (mask & 0xFFFFFFFF) | (tag & 0xFF) << 32 | (last & 1) << 40 | (src & 3) << 41
    header |= (reserved & 0x1FFFFF) << 43
    return header << 512 | (payload & ((1 << 512) - 1))


def field_mask(flit):
    return flit >> 512 & 0xFFFFFFFF


def field_tag(flit):
    return flit >> 544 & 0xFF


def field_last(flit):
    return flit >> 552 & 1


def field_src(flit):
    return flit >> 553 & 3


def with_mask(flit, mask):
    return flit & ~(0xFFFFFFFF << 512) | (mask & 0xFFFFFFFF) << 512


def with_src(flit, src):
    return flit & ~(3 << 553) | (src & 3) << 553


# Ranges and routing
class Ranges:
    def __init__(self):
        self.lo = [8 * j for j in range(4)]
        self.hi = [8 * j + 7 for j in range(4)]

    def bits(self, j):
        return 0 if self.lo[j] > self.hi[j] else ((1 << (self.hi[j] + 1)) - 1) & ~((1 << self.lo[j]) - 1)

    def branch_mask(self, mask, j):
        return mask & self.bits(j)

    def targets(self, mask):
        return [j for j in range(4) if self.branch_mask(mask, j)]

    def status(self):
        empty = 0
        overlap = 0
        for j in range(4):
            if self.lo[j] > self.hi[j]:
                empty |= 1 << j
            for other in range(4):
                if other != j and self.bits(j) & self.bits(other):
                    overlap |= 1 << j
        return overlap << 4 | empty

    def copies(self, flit, src):
        """Copies that leave the node, per branch."""
        mask = field_mask(flit)
        return {j: with_src(with_mask(flit, self.branch_mask(mask, j)), src) for j in self.targets(mask)}


# Registers
class Registers:
    def __init__(self, ranges=None, revision="A"):
        self.ranges = ranges or Ranges()
        self.id_value = ID_VALUES[revision]
        self.err = 0

    def raise_errors(self, bits):
        self.err |= bits

    def access(self, write, addr, data=0, events=0):
        """One APB access. Returns (read data, slverr). events are error bits raised in the same cycle."""
        word = (addr & 0xFFF) >> 2
        rdata = 0
        error = False
        if word == 0x0:
            error = write
            rdata = self.id_value
        elif word == 0x1:
            error = write
            rdata = ACK_TAGS | IN_CREDITS << 8 | CREDIT_HOLDOFF << 16
        elif 0x4 <= word <= 0x7:
            j = word - 0x4
            if write:
                self.ranges.lo[j] = data & 0x1F
                self.ranges.hi[j] = data >> 8 & 0x1F
            rdata = self.ranges.hi[j] << 8 | self.ranges.lo[j]
        elif word == 0x8:
            if write:
                self.err &= ~data
            rdata = self.err
        elif word == 0x9:
            error = write
            rdata = self.ranges.status()
        else:
            error = True
        self.err |= events
        if error or write:
            rdata = 0
        return rdata, error


# Ack tracker of one input
class Tracker:
    def __init__(self):
        self.count = [0] * ACK_TAGS
        self.done = [False] * ACK_TAGS
        self.last_sent = ACK_TAGS - 1

    def cycle(self, pop=None, acks=()):
        """One cycle: an optional popped last flit (tag, targets) and the acks' tags.
        Returns (set of errors, merged ack tag or None)."""
        errors = set()
        per_tag = {}
        for tag in acks:
            if tag >= ACK_TAGS:
                errors.add(ACK_TAG_RANGE)
            else:
                per_tag[tag] = per_tag.get(tag, 0) + 1

        # The picker looks at the done bits as they were before this cycle.
        picked = None
        for step in range(1, ACK_TAGS + 1):
            tag = (self.last_sent + step) % ACK_TAGS
            if self.done[tag]:
                picked = tag
                break

        # Acks of this cycle count against the old state, and a set then writes exactly its targets.
        newly_done = set()
        if pop is not None and pop[0] < ACK_TAGS:
            if self.count[pop[0]] != 0 or self.done[pop[0]]:
                errors.add(TAG_REUSE)
        for tag, n in per_tag.items():
            before = self.count[tag]
            if n > before:
                errors.add(ACK_UNMATCHED)
            self.count[tag] = max(before - n, 0)
            if before != 0 and self.count[tag] == 0:
                newly_done.add(tag)
        if pop is not None and pop[0] < ACK_TAGS:
            tag, targets = pop
            self.count[tag] = targets
            newly_done.discard(tag)
            if targets == 0:
                newly_done.add(tag)

        if picked is not None:
            self.done[picked] = False
            self.last_sent = picked
        for tag in newly_done:
            self.done[tag] = True
        return errors, picked


# Allocator of the switch
class Allocator:
    """Age ranks: rank[0] is the input granted longest ago."""

    def __init__(self):
        self.rank = [0, 1, 2, 3]

    def grant(self, heads, credits):
        """heads: per input None or the set of target branches; credits: FIFO credits per branch.
        Returns the set of granted inputs; credits are debited in place."""
        granted = []
        taken = set()
        for position, k in enumerate(self.rank):
            if heads[k] is None:
                continue
            ok = True
            for b in heads[k]:
                waiting = sum(1 for i in self.rank[:position]
                              if heads[i] is not None and i not in granted and b in heads[i])
                if b in taken or credits[b] <= waiting:
                    ok = False
            if ok:
                granted.append(k)
                taken |= set(heads[k])
        for k in granted:
            for b in heads[k]:
                credits[b] -= 1
        self.rank = [k for k in self.rank if k not in granted] + [k for k in self.rank if k in granted]
        return set(granted)


# The node at transfer level
class Node:
    """Buffers, FIFOs and trackers without pipeline delays; one call to step() is one cycle."""

    def __init__(self, branch_credits=(16, 16, 16, 16), revision="A"):
        self.ranges = Ranges()
        self.registers = Registers(self.ranges, revision)
        self.buffers = [deque() for _ in range(4)]
        self.fifos = [deque() for _ in range(4)]
        self.fifo_credits = [FIFO_DEPTH] * 4
        self.branch_credits = list(branch_credits)
        self.trackers = [Tracker() for _ in range(4)]
        self.allocator = Allocator()
        self.open = [None] * 4
        self.errors = 0

    def error(self, k, e):
        self.errors |= 1 << (8 * k + e)
        self.registers.raise_errors(1 << (8 * k + e))

    def arrive(self, k, flit):
        """A flit at upstream link k. Returns False when it is dropped."""
        mask = field_mask(flit)
        tag = field_tag(flit)
        if len(self.buffers[k]) >= IN_CREDITS:
            self.error(k, UP_OVERFLOW)
            return False
        if tag >= ACK_TAGS:
            self.error(k, TAG_RANGE)
        if self.open[k] is not None and self.open[k] != (mask, tag):
            self.error(k, TRANSFER_MISMATCH)
        if self.open[k] is None:
            self.open[k] = (mask, tag)
        if field_last(flit):
            self.open[k] = None
        self.buffers[k].append(with_src(flit, k))
        return True

    def branch_credit(self, j):
        if self.branch_credits[j] >= BR_CREDIT_MAX:
            self.error(j, BR_CREDIT_OVERFLOW)
        else:
            self.branch_credits[j] += 1

    def step(self, acks=()):
        """One cycle. acks: (branch, port, tag) presented in this cycle.
        Returns (granted inputs, flits sent per branch, merged acks per input)."""
        heads = [None] * 4
        for k in range(4):
            if self.buffers[k]:
                heads[k] = set(self.ranges.targets(field_mask(self.buffers[k][0])))
        granted = self.allocator.grant(heads, self.fifo_credits)
        pops = [None] * 4
        for k in sorted(granted):
            flit = self.buffers[k].popleft()
            for j, copy in self.ranges.copies(flit, k).items():
                self.fifos[j].append(copy)
            if field_last(flit):
                pops[k] = (field_tag(flit), len(heads[k]))

        sent = {}
        for j in range(4):
            if self.fifos[j] and self.branch_credits[j] > 0:
                self.branch_credits[j] -= 1
                sent[j] = self.fifos[j].popleft()
                self.fifo_credits[j] += 1

        merged = {}
        for k in range(4):
            tags = [tag for (_, port, tag) in acks if port == k]
            errors, picked = self.trackers[k].cycle(pops[k], tags)
            for e in errors:
                self.error(k, e)
            if picked is not None:
                merged[k] = picked
        return granted, sent, merged


def grant_bound(every):
    """Cycles within which a head flit moves when its branches free an entry every `every` cycles."""
    return 7 * (every + 1)

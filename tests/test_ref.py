"""Tests of the reference model against the cases of the interface and the review."""

import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import mrn_ref as ref  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"


def load(name):
    return json.loads((CASES / name).read_text())


def ranges_from(spec):
    ranges = ref.Ranges()
    if spec is not None:
        for j, (lo, hi) in enumerate(spec):
            ranges.lo[j] = lo
            ranges.hi[j] = hi
    return ranges


# Package values
def test_params_follow_the_package():
    assert 64 <= ref.ACK_TAGS <= 192
    assert ref.IN_CREDITS == 10
    assert ref.FIFO_DEPTH == 128
    assert ref.BR_CREDIT_MAX == 63
    assert ref.CREDIT_HOLDOFF == 32


# Routing
@pytest.mark.parametrize("case", load("routing.json")["cases"], ids=lambda c: c["name"])
def test_routing(case):
    ranges = ranges_from(case["ranges"])
    flit = ref.make_flit(int(case["mask"], 16), tag=3, last=1, payload=0x1234, src=3, reserved=0x1ABCDE)
    copies = ranges.copies(flit, case["input"])
    expected = {int(j): int(m, 16) for j, m in case["copies"].items()}
    assert {j: ref.field_mask(c) for j, c in copies.items()} == expected
    for copy in copies.values():
        assert ref.field_src(copy) == case["input"]
        assert ref.field_tag(copy) == 3
        assert ref.field_last(copy) == 1
        assert copy & ((1 << 512) - 1) == 0x1234
        assert copy >> 555 == 0x1ABCDE


def test_range_status_with_overlap_and_empty():
    ranges = ranges_from([[0, 11], [8, 15], [20, 18], [24, 31]])
    assert ranges.status() == 0x34
    assert ref.Ranges().status() == 0


def test_empty_range_does_not_overlap():
    ranges = ranges_from([[0, 31], [5, 3], [8, 15], [16, 23]])
    assert ranges.status() == 0xD2


# Registers
def test_register_reads():
    cases = load("registers.json")
    registers = ref.Registers()
    for read in cases["reads"]:
        assert registers.access(False, int(read["addr"], 16)) == (int(read["data"], 16), False)


def test_id_of_each_revision():
    cases = load("registers.json")
    for revision, value in cases["id_by_revision"].items():
        registers = ref.Registers(revision=revision)
        for addr in (0x000, 0x003):
            assert registers.access(False, addr) == (int(value, 16), False)
        assert ref.Node(revision=revision).registers.access(False, 0x000) == (int(value, 16), False)


def test_params_register():
    expected = ref.ACK_TAGS | ref.IN_CREDITS << 8 | ref.CREDIT_HOLDOFF << 16
    assert ref.Registers().access(False, 0x004) == (expected, False)
    assert ref.Registers().access(False, 0x006) == (expected, False)


def test_refused_accesses_change_nothing():
    cases = load("registers.json")
    registers = ref.Registers()
    for addr in cases["refused"]:
        assert registers.access(False, int(addr, 16)) == (0, True)
        assert registers.access(True, int(addr, 16), 0xFFFFFFFF) == (0, True)
    for addr in cases["read_only"]:
        before = registers.access(False, int(addr, 16))
        assert registers.access(True, int(addr, 16), 0x12345678) == (0, True)
        assert registers.access(False, int(addr, 16)) == before
    assert registers.ranges.lo == [0, 8, 16, 24]


def test_range_writes():
    registers = ref.Registers()
    for write in load("registers.json")["range_writes"]:
        registers.access(True, int(write["addr"], 16), int(write["data"], 16))
        read_addr = int(write.get("read_addr", write["addr"]), 16)
        assert registers.access(False, read_addr) == (int(write["read"], 16), False)


def test_err_clear_keeps_an_event_of_the_same_cycle():
    registers = ref.Registers()
    registers.raise_errors(1 << 3 | 1 << 12)
    registers.access(True, 0x020, 1 << 3 | 1 << 12, events=1 << 3)
    assert registers.access(False, 0x020) == (1 << 3, False)
    registers.access(True, 0x020, 0)
    assert registers.access(False, 0x020)[0] == 1 << 3


# Ack tracker
@pytest.mark.parametrize("case", load("tracker.json")["cases"], ids=lambda c: c["name"])
def test_tracker(case):
    tracker = ref.Tracker()
    errors = set()
    merged = []
    for cycle in case["cycles"] + [{}] * 3:
        pop = tuple(cycle["pop"]) if "pop" in cycle else None
        found, picked = tracker.cycle(pop, cycle.get("acks", ()))
        errors |= found
        if picked is not None:
            merged.append(picked)
    assert sorted(errors) == case["errors"]
    assert merged == case["merged"]


def test_tag_out_of_range_is_not_tracked():
    tracker = ref.Tracker()
    assert tracker.cycle((ref.ACK_TAGS + 5, 2), ()) == (set(), None)
    assert not any(tracker.done)


def test_picker_is_round_robin():
    tracker = ref.Tracker()
    tracker.cycle((9, 0))
    tracker.cycle(None)
    for tag in (3, 12, 40):
        tracker.count[tag] = 1
    tracker.cycle(None, (3, 12, 40))
    order = [tracker.cycle(None)[1] for _ in range(3)]
    assert order == [12, 40, 3]


# The node at transfer level
def run(node, cycles, acks=None):
    grants = {k: [] for k in range(4)}
    sent = {j: [] for j in range(4)}
    merged = {k: [] for k in range(4)}
    for cycle in range(cycles):
        granted, out, acked = node.step((acks or {}).get(cycle, ()))
        for k in granted:
            grants[k].append(cycle)
        for j, flit in out.items():
            sent[j].append(flit)
            node.branch_credit(j)
        for k, tag in acked.items():
            merged[k].append(tag)
    return grants, sent, merged


def test_transfer_mismatch_routes_each_flit_by_its_own_mask():
    node = ref.Node()
    first = ref.make_flit(0x0000000F, tag=5, last=0, payload=1)
    last = ref.make_flit(0x0000FF00 | 0x00FF0000, tag=5, last=1, payload=2)
    assert node.arrive(2, first)
    assert node.arrive(2, last)
    assert node.errors == 1 << (8 * 2 + ref.TRANSFER_MISMATCH)
    acks = {20: [(1, 2, 5)], 40: [(2, 2, 5)]}
    _, sent, merged = run(node, 60, acks)
    assert [ref.field_mask(f) for f in sent[0]] == [0x0F]
    assert [ref.field_mask(f) for f in sent[1]] == [0xFF00]
    assert [ref.field_mask(f) for f in sent[2]] == [0xFF0000]
    assert sent[3] == []
    assert merged[2] == [5]
    assert node.errors == 1 << (8 * 2 + ref.TRANSFER_MISMATCH)


def test_mismatch_ack_counts_only_the_last_flit():
    node = ref.Node()
    node.arrive(2, ref.make_flit(0xFFFFFFFF, tag=6, last=0))
    node.arrive(2, ref.make_flit(0xFF000000, tag=6, last=1))
    _, sent, merged = run(node, 20, {10: [(3, 2, 6)]})
    assert merged[2] == [6]
    assert [len(sent[j]) for j in range(4)] == [1, 1, 1, 2]


def test_mismatch_of_tag_alone():
    node = ref.Node()
    node.arrive(1, ref.make_flit(0x100, tag=9, last=0))
    node.arrive(1, ref.make_flit(0x100, tag=10, last=1))
    assert node.errors == 1 << (8 + ref.TRANSFER_MISMATCH)
    node.arrive(1, ref.make_flit(0x100, tag=11, last=0))
    node.arrive(1, ref.make_flit(0x100, tag=11, last=1))
    assert node.errors == 1 << (8 + ref.TRANSFER_MISMATCH)


def test_tag_out_of_range_is_routed_and_flagged():
    node = ref.Node()
    node.arrive(0, ref.make_flit(0x100, tag=ref.ACK_TAGS + 72, last=1))
    _, sent, merged = run(node, 10, {5: [(1, 0, ref.ACK_TAGS + 72)]})
    assert len(sent[1]) == 1
    assert merged[0] == []
    assert node.errors == 1 << ref.TAG_RANGE | 1 << ref.ACK_TAG_RANGE


def test_upstream_overflow_drops_the_flit():
    node = ref.Node(branch_credits=(0, 0, 0, 0))
    node.fifo_credits = [0, 0, 0, 0]
    for _ in range(ref.IN_CREDITS):
        assert node.arrive(0, ref.make_flit(0x01000000, tag=50, last=0))
    run(node, 5)
    assert not node.arrive(0, ref.make_flit(0x01000000, tag=50, last=0))
    assert node.errors == 1 << ref.UP_OVERFLOW


def test_branch_credit_overflow_saturates():
    node = ref.Node(branch_credits=(16, 16, 16, 16))
    for _ in range(ref.BR_CREDIT_MAX - 16):
        node.branch_credit(1)
    assert node.errors == 0
    node.branch_credit(1)
    assert node.errors == 1 << (8 + ref.BR_CREDIT_OVERFLOW)
    assert node.branch_credits[1] == ref.BR_CREDIT_MAX


def test_last_flit_with_no_target_is_acked_at_once():
    node = ref.Node()
    node.arrive(3, ref.make_flit(0, tag=30, last=1))
    _, sent, merged = run(node, 4)
    assert merged[3] == [30]
    assert all(not flits for flits in sent.values())


# Allocator
def longest_wait(grants, start, end):
    times = [t for t in grants if start <= t < end]
    return max(b - a for a, b in zip(times, times[1:])) if len(times) > 1 else end - start


def simulate(heads, free, cycles):
    """heads[k]: fixed target set or None; free(j, cycle): branch j frees an entry."""
    allocator = ref.Allocator()
    credits = [0, 0, 0, 0]
    grants = {k: [] for k in range(4)}
    for cycle in range(cycles):
        for j in range(4):
            if free(j, cycle):
                credits[j] += 1
        for k in allocator.grant(heads, credits):
            grants[k].append(cycle)
        assert all(c >= 0 for c in credits)
    return grants


def test_review_parked_broadcast_moves():
    # Branch 0 frees on even cycles, branch 1 on odd; input 0 wants both.
    heads = [{0, 1}, {0}, {1}, None]
    grants = simulate(heads, lambda j, c: (j == 0 and c % 2 == 0) or (j == 1 and c % 2 == 1), 400)
    for k in range(3):
        assert longest_wait(grants[k], 50, 400) <= ref.grant_bound(2)
    assert len(grants[0]) > 40


def test_review_stopped_branch_keeps_shares():
    heads = [{0, 3}, {1}, {1}, {2}]
    grants = simulate(heads, lambda j, c: j in (0, 1, 2), 1000)
    assert grants[0] == []
    assert 450 <= len(grants[1]) <= 550
    assert 450 <= len(grants[2]) <= 550
    assert len(grants[3]) >= 990
    assert longest_wait(grants[1], 10, 1000) <= ref.grant_bound(1)


def test_multicast_beside_a_waiting_input():
    heads = [{0, 3}, {0, 1}, {0}, {1}]
    grants = simulate(heads, lambda j, c: (j == 0 and c % 2 == 0) or (j == 1 and c % 2 == 1), 600)
    assert grants[0] == []
    for k in (1, 2, 3):
        assert longest_wait(grants[k], 50, 600) <= ref.grant_bound(2)


def test_broadcast_uses_every_branch_each_cycle():
    heads = [{0, 1, 2, 3}] * 4
    grants = simulate(heads, lambda j, c: True, 100)
    assert sum(len(g) for g in grants.values()) >= 99
    assert all(len(g) >= 24 for g in grants.values())


def test_no_branch_goes_to_two_inputs():
    allocator = ref.Allocator()
    credits = [4, 4, 4, 4]
    granted = allocator.grant([{0}, {0}, {0, 1}, {1}], credits)
    assert granted == {0, 3}
    assert credits == [3, 3, 4, 4]
    assert allocator.rank == [1, 2, 0, 3]


def test_older_input_keeps_the_last_credit():
    allocator = ref.Allocator()
    credits = [1, 0, 0, 0]
    assert allocator.grant([{0, 1}, {0}, None, None], credits) == set()
    assert credits == [1, 0, 0, 0]
    credits[1] = 1
    assert allocator.grant([{0, 1}, {0}, None, None], credits) == {0}


def stream_behind_blocked(waiting):
    """Input 1 streams to branch 2 while `waiting` inputs wait on branches 2 and 3, branch 3 full.
    Returns input 1's grant cycles."""
    node = ref.Node(branch_credits=(16, 16, 16, 0))
    node.fifo_credits[3] = 0
    for k in waiting:
        node.arrive(k, ref.make_flit(0x00FF0000 | 0xFF000000, tag=k, last=1))
    grants = []
    for cycle in range(300):
        if len(node.buffers[1]) < ref.IN_CREDITS:
            node.arrive(1, ref.make_flit(0x00010000, tag=1, last=0))
        granted, _, _ = node.step()
        if 1 in granted:
            grants.append(cycle)
    return grants


@pytest.mark.parametrize("waiting", [(0,), (0, 2), (0, 2, 3)])
def test_lower_input_leaves_one_credit_per_blocked_input(waiting):
    # 128 FIFO entries and 16 downstream credits, less one credit held for each blocked input
    grants = stream_behind_blocked(waiting)
    assert len(grants) == ref.FIFO_DEPTH + 16 - len(waiting)
    assert grants == list(range(len(grants)))


def test_youngest_input_behind_a_broadcast():
    # Three unicast inputs and a broadcast wait on full FIFOs that then free one entry a cycle.
    allocator = ref.Allocator()
    heads = [{0, 1, 2, 3}, {2}, {2}, {2}]
    credits = [0, 0, 0, 0]
    order = []
    for cycle in range(8):
        for j in range(4):
            credits[j] += 1
        for k in sorted(allocator.grant(heads, credits)):
            order.append((cycle, k))
            heads[k] = None
    assert order == [(0, 0), (1, 1), (2, 2), (3, 3)]


def test_youngest_waits_for_credits_held_by_three_multicasts():
    # The allocator model's six-round wait: three older multicasts blocked on branches 0 and 1
    # hold three credits of branch 2, whose full FIFO then frees one entry a cycle.
    allocator = ref.Allocator()
    heads = [{0, 1, 2}, {0, 1, 2}, {0, 1, 2}, {2}]
    credits = [0, 0, 0, 0]
    grants = []
    for cycle in range(40):
        credits[2] += 1
        granted = allocator.grant(heads, credits)
        assert granted <= {3}
        if granted:
            grants.append(cycle)
    assert grants == list(range(3, 40))
    assert credits[2] == 3

#!/usr/bin/env python3
import argparse
import difflib
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spf_model import (make_record, make_key, key_check, offsets, bank_of, pattern_row, index_row,
                       index_tag, prefetch_word,
                       REG_CTRL, REG_STREAMS, REG_LOOKAHEAD, REG_AGE_LIMIT, REG_CONF_THRESHOLD,
                       REG_USEFUL_THRESHOLD, REG_ID, CONTROL_RESET, CONTROL_MASK, COUNTERS, LOG_ENTRIES,
                       ACTIVE_REGIONS, STREAMS)
from case_builder import (Builder, Spec, OP_PF_READY, OP_LATENCY, OP_MODE, OP_ALLOW, OP_FEEDBACK,
                          OP_CORE_RESET_HOLD, OP_CFG_RESET_WRITE, OP_CFG_STALE_READ,
                          OP_CORE_RESET_WRITE, OP_CFG_RESET_PULSE, OP_DUP_WINDOW, OP_READ_EITHER,
                          OP_READ_LIVE, OP_WRITE_IN_RESET, OP_TEST_MODE_RESETS, OP_REVISIONS,
                          OP_FEEDBACK_RESET, OP_DROP_SHARE, OP_CORE_RESET_READ, MODE_EXACT,
                          MODE_ALLOWED, MODE_PREFIX, CHECK_DRAIN, COUNT_ACCESSES, COUNT_PREFETCHES,
                          COUNT_FEEDBACK, COUNT_EPOCHS, REG_TIME)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

LATENCY_FIGURE = 0
LATENCY_BOUND = 1
LATENCY_REDUCED = 2


def sequence(b, banks, sizes=None, full=()):
    specs = []
    for i, bank in enumerate(banks):
        size = sizes[i] if sizes else None
        specs.append(b.names.spec(bank, size, full=i in full))
    return specs


# latency and drain

def case_latency(revision):
    b = Builder("latency", 101, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 1)

    head = b.names.spec(0, 3)
    full = b.names.spec(2, full=True)
    b.learn([head, full])
    b.flush()
    b.check()

    b.command(OP_LATENCY, arg=LATENCY_FIGURE)
    b.trigger(head)
    first = b.check(flags=CHECK_DRAIN)
    assert b.model.prefetch_count(first) == 32

    # appends queued in the cycles of the replay's log reads
    b.write(REG_LOOKAHEAD, 2)
    head = b.names.spec(1, 2)
    follower = b.names.spec(3, 4)
    b.learn([head, follower])
    b.flush()
    b.check()
    b.command(OP_LATENCY, arg=LATENCY_BOUND)
    b.trigger(head)
    b.noise(3, banks=[0, 2, 3])
    b.check()

    # the first read of a new stream is within the reduced degree
    if revision:
        b.write(REG_USEFUL_THRESHOLD, 255)
        b.write(REG_LOOKAHEAD, 8)
        head = b.names.spec(3, 2)
        full = b.names.spec(1, full=True)
        b.learn([head, full] + sequence(b, [2, 0, 1], sizes=[3] * 3))
        b.flush()
        b.check()
        b.command(OP_LATENCY, arg=LATENCY_REDUCED)
        b.trigger(head)
        result = b.check()
        assert b.model.prefetch_count(result) == 32

        # at full degree the stream reads on to its limit
        b.write(REG_USEFUL_THRESHOLD, 0)
        b.check()

    b.counters()
    return b.end()


# directed tests of the replay rules

def blocks_for(result, stream=None):
    found = set()
    for number, lists in result.items():
        if stream is None or number == stream:
            found.update(w >> 8 for w in lists[0])
    return found


def block_set(spec, footprint=None):
    return {(spec.region << 5) | o for o in offsets(spec.footprint if footprint is None else footprint)}


def allocations(b, mark):
    return [e for e in b.model.events[mark:] if e[1] == "allocate"]


def lowered_streams(b):
    # STREAMS goes from 8 to 2 with all eight streams active and stream 5 the least recently used.
    # A new repeat trigger replaces stream 0, the least recently used of streams 0 and 1, and
    # stream 5 still reads further when a trigger in its window extends it.
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 2)
    runs = [sequence(b, [i % 4, (i + 1) % 4, (i + 2) % 4, (i + 3) % 4], sizes=[2] * 4)
            for i in range(9)]
    for run in runs:
        b.learn(run)
        b.flush()
    b.check()
    mark = b.events_mark()
    for run in runs[:8]:
        b.trigger(run[0])
        b.idle(30)
    b.check()
    assert [e[2] for e in allocations(b, mark)] == list(range(8))
    for number in (0, 1, 2, 3, 4, 6, 7):
        b.trigger(runs[number][1], miss=0, pc=runs[number][1].pc ^ 0x9)
        b.idle(30)
    b.check()
    b.write(REG_STREAMS, 2)
    mark = b.events_mark()
    b.trigger(runs[8][0])
    b.idle(30)
    b.trigger(runs[5][1], miss=0, pc=runs[5][1].pc ^ 0x9)
    result = b.check()
    assert [e[2:] for e in allocations(b, mark)] == [(0, 2)]
    assert blocks_for(result, 5) == block_set(runs[5][3])
    b.read(0x4C)
    b.write(REG_STREAMS, 8)
    b.flush()
    b.check()


# feedback of the final revision

def record_for(spec, used, stream=7, epoch=7, key=None):
    # A record names a region, a key check and a stream. Stream 7 in epoch 7 matches no stream
    # that these cases allocate.
    check = key_check(spec.key if key is None else key)
    return prefetch_word(spec.region, offsets(spec.footprint)[0], stream, epoch, check), used


def same_key(b, spec, footprint=None):
    region = b.names.region(spec.bank)
    return Spec(region, spec.offset, spec.pc, spec.footprint if footprint is None else footprint)


def other_footprint(b, spec):
    while True:
        footprint = b.names.footprint(spec.offset, b.random.randint(2, 5))
        if footprint != spec.footprint:
            return footprint


def replay_of(b, spec, present):
    # the check after a replay, which issues blocks of the spec's region only if present
    result = b.check()
    found = blocks_for(result) & {(spec.region << 5) | o for o in range(32)}
    assert bool(found) == present, (b.name, spec.region, present)
    return result


def feedback_ages(b):
    # Records for issued blocks, taken 5,000 cycles after their issue, lower the confidence of the
    # pattern that produced them until it is masked.
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 1)
    target = b.names.spec(1, 3)
    later = same_key(b, target, other_footprint(b, target))
    heads = [b.names.spec(0, 2), b.names.spec(2, 2)]
    b.learn([heads[0], target])
    b.flush()
    b.learn([heads[1], later])
    b.flush()
    b.check()
    b.trigger(heads[0])
    result = b.check()
    words = result[min(result)][0]
    assert len(words) >= 2
    b.idle(5000)
    b.feedback([(word, 0) for word in words[:2]])
    b.idle(40)
    b.read(0x60)
    b.trigger(heads[1])
    replay_of(b, later, False)

    # Used records raise a pattern above the threshold. A register-port reset while they arrive
    # changes nothing.
    b.write(REG_CONF_THRESHOLD, 3)
    target = b.names.spec(3, 3)
    later = same_key(b, target, other_footprint(b, target))
    heads = [b.names.spec(1, 2), b.names.spec(2, 2)]
    b.learn([heads[0], target])
    b.flush()
    b.learn([heads[1], later])
    b.flush()
    b.check()
    b.trigger(heads[0])
    replay_of(b, target, False)
    b.command(OP_CFG_RESET_PULSE, count=3)
    b.feedback([record_for(target, 1)])
    b.idle(60)
    b.trigger(heads[1])
    replay_of(b, later, True)
    b.write(REG_CONF_THRESHOLD, 1)
    b.read(0x60)


def feedback_key_check(b):
    # After a replay, a demand trigger of the region under another key rewrites its index entry.
    # Records for the replayed blocks then fail the key check, are counted and move no pattern.
    b.write(REG_LOOKAHEAD, 1)
    target = b.names.spec(2, 3)
    twin = same_key(b, target)
    heads = [b.names.spec(3, 2), b.names.spec(0, 2), b.names.spec(1, 2)]
    b.learn([heads[0], target])
    b.flush()
    b.learn([heads[1], twin])
    b.flush()
    b.check()
    b.trigger(heads[0])
    result = b.check()
    words = result[min(result)][0]
    while True:
        pc, offset = b.names.key(2)
        if key_check(make_key(pc, offset)) != key_check(target.key):
            break
    demand = Spec(target.region, offset, pc, 1 << offset)
    b.learn([heads[2]])
    b.learn([demand], miss=0)
    b.flush()
    b.check()
    b.idle(40)
    b.feedback([(word, 0) for word in words[:2]])
    b.idle(40)
    b.read(0x60)
    b.write(REG_CONF_THRESHOLD, 3)
    b.trigger(heads[1])
    replay_of(b, twin, True)
    b.write(REG_CONF_THRESHOLD, 2)
    b.trigger(heads[2])
    replay_of(b, demand, True)
    b.write(REG_CONF_THRESHOLD, 1)

    # a region never triggered, one of another tag in a triggered row, and a region whose
    # generation is still open, so that no way holds its key
    stranger = b.names.spec(0, 2)
    b.feedback([record_for(stranger, 1)])
    b.idle(40)
    b.read(0x60)
    rival = Spec(b.names.region(2, index_row(target.region)), 3, 0x1234, 1 << 3)
    assert index_tag(rival.region) != index_tag(target.region)
    b.feedback([record_for(rival, 0, key=demand.key)])
    b.idle(40)
    b.read(0x60)
    b.write(REG_AGE_LIMIT, 0)
    fresh = b.names.spec(1, 2)
    b.learn([fresh], miss=0)
    b.idle(40)
    b.feedback([record_for(fresh, 1)])
    b.idle(40)
    b.read(0x60)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()


def feedback_recovery(b):
    # A masked pattern receives no feedback and recovers through generations of its key. One with
    # the stored footprint raises it by one, one with another footprint keeps it and stores the
    # new footprint. Four equal generations leave the pattern at 3.
    b.write(REG_LOOKAHEAD, 1)
    target = b.names.spec(0, 3)
    specs = [target] + [same_key(b, target) for _ in range(3)]
    heads = [b.names.spec(1 + i % 3, 2) for i in range(4)]
    for head, spec in zip(heads, specs):
        b.learn([head, spec])
        b.flush()
    b.check()
    for _ in range(3):
        b.feedback([record_for(target, 0)])
        b.idle(20)
    b.idle(20)
    b.trigger(heads[0])
    replay_of(b, specs[0], False)
    b.learn([same_key(b, target)], miss=0)
    b.flush()
    b.check()
    b.trigger(heads[1])
    replay_of(b, specs[1], True)
    b.feedback([record_for(target, 0)])
    b.idle(40)
    changed = other_footprint(b, target)
    b.learn([same_key(b, target, changed)], miss=0)
    b.flush()
    b.check()
    b.trigger(heads[2])
    replay_of(b, specs[2], False)
    b.learn([same_key(b, target, changed)], miss=0)
    b.flush()
    b.check()
    b.trigger(heads[3])
    result = replay_of(b, specs[3], True)
    assert blocks_for(result) == {(specs[3].region << 5) | o for o in offsets(changed)}


def feedback_degree(b):
    # A stream below the useful threshold reads one entry ahead. Two used records take it to full
    # degree, an unused one brings it back, and it then needs a limit of R + 7 to read entry R.
    b.write(REG_LOOKAHEAD, 8)
    b.write(REG_USEFUL_THRESHOLD, 2)
    head = b.names.spec(3, 2)
    chain = sequence(b, [i % 4 for i in range(10)], sizes=[2] * 10)
    b.learn([head] + chain)
    b.flush()
    b.check()
    mark = b.events_mark()
    b.trigger(head)
    result = b.check()
    _, stream, epoch = allocations(b, mark)[0][1:]
    assert blocks_for(result) == block_set(chain[0])
    phantom = b.names.spec(1, 2)
    used = prefetch_word(phantom.region, 0, stream, epoch, 0)
    b.feedback([(used, 1), (used, 1)])
    result = b.check()
    assert blocks_for(result) == set().union(*(block_set(s) for s in chain[1:8]))
    b.feedback([(used, 0)])
    b.idle(40)
    for spec in chain[:7]:
        b.trigger(spec, miss=0, pc=spec.pc ^ 0x6, spacing=4)
    result = b.check()
    assert not result
    b.trigger(chain[7], miss=0, pc=chain[7].pc ^ 0x6)
    result = b.check()
    assert blocks_for(result) == block_set(chain[8])
    b.write(REG_USEFUL_THRESHOLD, 0)
    b.read(0x60)
    b.flush()
    b.check()


def feedback_ways(b):
    # A confidence write to way 0 of a row whose way 1 was written last must not change the way
    # that the next generation replaces. Both thresholds are 0, as in the base revision.
    b.write(REG_CONF_THRESHOLD, 0)
    b.write(REG_LOOKAHEAD, 1)
    keys = [b.names.key(3)]
    keys += [b.names.key(3, row=pattern_row(make_key(*keys[0]))) for _ in range(2)]
    specs = [b.names.spec_with(3, pc, offset, 3) for pc, offset in keys]
    heads = [b.names.spec(i, 2) for i in range(3)]
    for head, spec in zip(heads[:2], specs[:2]):
        b.learn([head, spec])
        b.flush()
    b.check()
    assert [w[0] for w in b.ways(3, specs[0].key)[0]] == [specs[0].key, specs[1].key]
    b.feedback([record_for(specs[0], 1)])
    b.idle(40)
    b.learn([heads[2], specs[2]])
    b.flush()
    b.check()
    for head, spec, present in zip(heads, specs, (False, True, True)):
        b.trigger(head)
        replay_of(b, spec, present)
    b.write(REG_CONF_THRESHOLD, 1)


def case_directed(revision):
    b = Builder("directed", 202, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)

    # replay of a learned sequence
    seq = sequence(b, [0, 1, 2, 3, 0, 1])
    b.learn(seq)
    b.flush()
    b.check()
    mark = b.events_mark()
    b.trigger(seq[0])
    result = b.check()
    assert len(allocations(b, mark)) == 1
    for spec in seq[1:]:
        assert block_set(spec) <= blocks_for(result)

    # lookahead limit, then extensions by later triggers inside the window
    b.separate()
    b.write(REG_LOOKAHEAD, 3)
    seq = sequence(b, [1, 2, 3, 0, 1, 2, 3, 0, 1, 2])
    b.learn(seq)
    b.flush()
    b.check()
    mark = b.events_mark()
    b.trigger(seq[0])
    b.idle(60)
    for k in range(1, 6):
        b.trigger(seq[k], miss=0 if k == 3 else 1, pc=seq[k].pc ^ 0x155)
        b.idle(40)
    result = b.check()
    assert len(allocations(b, mark)) == 1
    assert block_set(seq[8]) <= blocks_for(result)

    # a learned sequence revisited at one access every two cycles
    b.separate()
    b.write(REG_LOOKAHEAD, 8)
    seq = sequence(b, [i % 4 for i in range(16)], sizes=[3] * 16)
    b.learn(seq)
    b.noise(10, gap_every=2)
    b.flush()
    b.check()
    mark = b.events_mark()
    for spec in seq:
        b.trigger(spec, spacing=2)
    result = b.check(allow_drops=True)
    assert len(allocations(b, mark)) == 1
    words = b.blocks_of(result)
    assert len(words) == len(set(w >> 8 for w in words)), "a block repeats in the revisit"
    for spec in seq[1:]:
        assert block_set(spec) <= blocks_for(result)

    # a window of 64 entries moves its lower end as it advances
    b.flush()
    b.check()
    b.separate()
    b.write(REG_LOOKAHEAD, 31)
    long = sequence(b, [i % 4 for i in range(72)], sizes=[1] * 72)
    b.learn(long)
    b.flush()
    b.check()
    mark = b.events_mark()
    b.trigger(long[0], pc=long[0].pc ^ 0x3)
    b.idle(60)
    for spec in long[1:3] + long[4:42]:
        b.trigger(spec, miss=0, pc=spec.pc ^ 0x3, spacing=3)
    b.idle(60)
    b.trigger(long[3], pc=long[3].pc ^ 0x3)
    b.check()
    assert [e[1] for e in b.model.events[mark:] if e[1] == "allocate"] == ["allocate"] * 2
    b.flush()
    b.check()

    # Every stream in turn is extended five times below the 64-entry bound, which must leave its
    # lower end in place, so that a trigger just above that end extends it once more.
    b.separate()
    b.write(REG_LOOKAHEAD, 8)
    runs = [sequence(b, [(number + i) % 4 for i in range(16)], sizes=[1] * 16) for number in range(8)]
    for run in runs:
        b.learn(run)
    b.flush()
    b.check()
    mark = b.events_mark()
    for run in runs:
        b.trigger(run[0], pc=run[0].pc ^ 0x3)
        b.idle(60)
        for spec in run[4:9]:
            b.trigger(spec, miss=0, pc=spec.pc ^ 0x3, spacing=3)
        b.idle(30)
        b.trigger(run[1], pc=run[1].pc ^ 0x3)
        b.idle(30)
    result = b.check()
    assert len(allocations(b, mark)) == 8 and sorted(result) == list(range(8))
    b.flush()
    b.check()

    # a stream waits at the newest entry and resumes as the log grows
    b.flush()
    b.check()
    b.separate()
    b.write(REG_LOOKAHEAD, 12)
    head = b.names.spec(2, 3)
    first = b.names.spec(3, 4)
    b.learn([head, first])
    b.flush()
    b.check()
    b.trigger(head)
    b.idle(60)
    reuse = [b.names.spec_with(s.bank, s.pc, s.offset, 1) for s in seq[2:6]]
    b.access([make_record(s.region, s.offset, s.pc, 0) for s in reuse])
    result = b.check()
    for spec in reuse:
        assert (spec.region << 5) | spec.offset in blocks_for(result)

    b.counters()

    # an index alias of a logged region is cancelled by the own-entry check
    b.separate()
    b.write(REG_LOOKAHEAD, 2)
    head = b.names.spec(1, 3)
    follower = b.names.spec(2, 3)
    b.learn([head, follower])
    b.flush()
    b.check()
    alias = Spec(b.names.alias(head.region), head.offset, head.pc, head.footprint)
    assert bank_of(alias.region) == head.bank and index_row(alias.region) == index_row(head.region)
    mark = b.events_mark()
    b.trigger(alias)
    result = b.check()
    assert any(e[1] == "cancel" for e in b.model.events[mark:]) and not result
    b.read(0x50)

    # the third key of a pattern row replaces the way not written last
    b.separate()
    b.write(REG_LOOKAHEAD, 3)
    row_keys = [b.names.key(3, row=77) for _ in range(3)]
    head = b.names.spec(0, 2)
    row_specs = [b.names.spec_with(3, pc, offset, 3) for pc, offset in row_keys]
    b.learn([head] + row_specs)
    b.flush()
    b.check()
    b.trigger(head)
    result = b.check()
    present = [block_set(s) <= blocks_for(result) for s in row_specs]
    assert present == [False, True, True], present

    # the later of two generations with one key replaces the earlier
    b.separate()
    head = b.names.spec(1, 2)
    first = b.names.spec(2, 3)
    b.learn([head, first])
    b.flush()
    second = b.names.spec_with(2, first.pc, first.offset, 5)
    b.learn([second])
    b.flush()
    b.check()
    b.trigger(head)
    result = b.check()
    assert {(first.region << 5) | o for o in offsets(second.footprint)} <= blocks_for(result)

    # two streams issue one block each
    b.separate()
    b.write(REG_LOOKAHEAD, 1)
    shared = b.names.spec(0, 4)
    heads = [b.names.spec(1, 2), b.names.spec(2, 2)]
    for h in heads:
        b.learn([h, shared])
        b.flush()
    b.check()
    mark = b.events_mark()
    b.trigger(heads[0])
    b.idle(30)
    b.trigger(heads[1])
    result = b.check()
    assert len(allocations(b, mark)) == 2 and len(result) == 2

    # repeat triggers that allocate nothing
    b.separate()
    b.write(REG_LOOKAHEAD, 2)
    heads = []
    for bank in (0, 1, 2):
        h = b.names.spec(bank, 2)
        b.learn([h, b.names.spec((bank + 1) % 4, 2)])
        b.flush()
        heads.append(h)
    b.check()
    mark = b.events_mark()
    b.trigger(heads[0], miss=0)
    b.idle(30)
    b.write(REG_CTRL, 0)
    b.trigger(heads[1])
    b.idle(30)
    b.write(REG_CTRL, 1)
    b.write(REG_STREAMS, 0)
    b.trigger(heads[2])
    b.idle(30)
    b.write(REG_STREAMS, 8)
    result = b.check()
    assert not allocations(b, mark) and not result
    b.read(0x4C)

    # closing age 1 with a revisited region, and closing age 0
    b.separate()
    b.write(REG_LOOKAHEAD, 2)
    head = b.names.spec(2, 3)
    b.learn([head, b.names.spec(3, 2)])
    b.flush()
    b.check()
    b.write(REG_AGE_LIMIT, 1)
    mark = b.events_mark()
    spare = b.names.spare_region(2)
    pc, offset = b.flush_key(2)
    b.trigger(head, pc=head.pc ^ 0x2AA)
    b.access([make_record(spare, offset, pc, 0)])
    b.trigger(head, pc=head.pc ^ 0x3C3)
    b.flush()
    b.check()
    assert len(allocations(b, mark)) == 2
    b.write(REG_AGE_LIMIT, 0)
    quiet = b.names.spec(1, 1)
    busy = b.names.spare_region(1)
    b.trigger(quiet, miss=0)
    b.access([make_record(busy, 3, 0x1234, 0)] * 40)
    triggers = b.model.counters["triggers"]
    b.trigger(quiet, miss=0)
    b.access([make_record(busy, 4, 0x1234, 0), make_record(busy, 5, 0x1234, 0)])
    assert b.model.counters["triggers"] == triggers
    b.read(0x44)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()
    b.counters()

    # replacement of the least recently used stream, with more streams than exist
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 2)
    b.write(REG_STREAMS, 12)
    seqs = []
    for i in range(11):
        seq = sequence(b, [i % 4, (i + 1) % 4], sizes=[2, 3])
        b.learn(seq)
        b.flush()
        seqs.append(seq)
    b.check()
    mark = b.events_mark()
    for i in range(8):
        b.trigger(seqs[i][0])
        b.idle(30)
    b.check()
    assert [e[2] for e in allocations(b, mark)] == list(range(8))
    mark = b.events_mark()
    b.trigger(seqs[0][1])
    b.idle(30)
    b.trigger(seqs[8][0])
    b.idle(30)
    b.trigger(seqs[9][0])
    b.check()
    assert [e[2:] for e in allocations(b, mark)] == [(1, 2), (2, 2)]
    b.write(REG_STREAMS, 1)
    b.trigger(seqs[10][0])
    b.check()
    assert [e[2:] for e in allocations(b, mark)][-1] == (0, 2)
    # each number of streams in use from 2 to 7, after a reset so that every stream is free
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 1)
    heads = []
    for i in range(22):
        seq = sequence(b, [i % 4, (i + 2) % 4], sizes=[2, 2])
        b.learn(seq)
        b.flush()
        heads.append(seq[0])
    b.check()
    used = set()
    for count in range(2, 8):
        b.write(REG_STREAMS, count)
        mark = b.events_mark()
        for _ in range(count - len(used) + 1):
            b.trigger(heads.pop(0))
            b.idle(30)
        b.check()
        chosen = [e[2] for e in allocations(b, mark)]
        assert max(chosen) == count - 1 and chosen[-1] < count - 1, chosen
        used.update(chosen)

    b.write(REG_LOOKAHEAD, 0)
    b.write(REG_STREAMS, 8)
    head = b.names.spec(0, 2)
    b.learn([head, b.names.spec(1, 3), b.names.spec(2, 3)])
    b.flush()
    b.check()
    b.trigger(head)
    b.check()
    b.write(REG_LOOKAHEAD, 31)
    head = b.names.spec(3, 2)
    b.learn([head] + sequence(b, [i % 4 for i in range(12)], sizes=[2] * 12))
    b.noise(24, gap_every=2)
    b.flush()
    b.check()
    b.trigger(head)
    b.check()
    b.counters()

    # every footprint bit of the first eight active-region entries of each bank
    for bank in range(4):
        b.reset()
        b.write(REG_AGE_LIMIT, 0)
        b.write(REG_LOOKAHEAD, 8)
        head = b.names.spec((bank + 1) % 4, 2)
        full = [b.names.spec(bank, full=True) for _ in range(8)]
        b.learn([head] + full)
        assert b.open_entries(bank) == 8
        b.write(REG_AGE_LIMIT, 4)
        b.flush()
        b.check()
        b.trigger(head)
        result = b.check()
        assert b.model.prefetch_count(result) == 256
    lowered_streams(b)

    if revision:
        feedback_ages(b)
        feedback_key_check(b)
        feedback_recovery(b)
        feedback_degree(b)
        feedback_ways(b)
        b.counters()
    return b.end()


def case_sweep(revision):
    b = Builder("sweep", 303, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    limit = 4

    # a generation write racing a pattern read of its row
    b.write(REG_LOOKAHEAD, 1)
    for point, delay in enumerate([-12, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 24]):
        bank = point % 4
        other_key = point % 3 == 2
        head = b.names.spec((bank + 1) % 4, 2)
        target = b.names.spec(bank, 3)
        b.learn([head, target])
        b.flush()
        if other_key:
            prow = pattern_row(target.key)
            pc, offset = b.names.key(bank, row=prow)
            b.learn([b.names.spec_with(bank, pc, offset, 2)])
            b.flush()
            pc, offset = b.names.key(bank, row=prow)
            racer = b.names.spec_with(bank, pc, offset, 4)
            ways, last = b.ways(bank, target.key)
            assert ways[1 - last][0] == target.key
        else:
            racer = b.names.spec_with(bank, target.pc, target.offset, 4)
            while racer.footprint == target.footprint:
                racer = b.names.spec_with(bank, target.pc, target.offset, 4)
        b.check()
        b.learn([racer])
        keeper = b.names.spare_region(bank)
        pc, offset = b.flush_key(bank)
        b.age_to(bank, racer.region, limit - 1, keeper, pc, offset)
        if delay < 0:
            b.access([make_record(keeper, offset, pc, 0)])
            b.idle(-delay - 1)
            b.trigger(head)
        else:
            b.trigger(head)
            b.idle(delay - 1)
            b.access([make_record(keeper, offset, pc, 0)])
        assert b.entry_age(bank, racer.region) is None
        b.check()
        b.flush()
        b.check()
    b.counters()

    # two triggers to one bank at every spacing from 1 to 12 cycles
    b.write(REG_LOOKAHEAD, 2)
    for spacing in range(1, 13):
        bank = spacing % 4
        second = [b.names.spec(bank, 2), b.names.spec((bank + 2) % 4, 2)]
        first = [b.names.spec(bank, 2), b.names.spec((bank + 1) % 4, 2)]
        b.learn(second)
        b.flush()
        b.learn(first)
        b.flush()
        b.check()
        mark = b.events_mark()
        b.trigger(first[0], pc=first[0].pc ^ 0x71)
        b.idle(spacing - 1)
        b.trigger(second[0], pc=second[0].pc ^ 0x71)
        b.check()
        assert len(allocations(b, mark)) == 2
        b.flush()
        b.check()
        mark = b.events_mark()
        b.trigger(second[0], pc=second[0].pc ^ 0x5)
        b.idle(30)
        b.trigger(first[0], pc=first[0].pc ^ 0x5)
        b.check()
        assert len(allocations(b, mark)) == 2

        owner = b.names.spec(bank, 2)
        b.learn([owner, b.names.spec((bank + 3) % 4, 2)])
        b.flush()
        b.check()
        intruder = Spec(b.names.region(bank, index_row(owner.region)), 7, 0x2468, 1 << 7)
        mark = b.events_mark()
        b.trigger(intruder)
        b.idle(spacing - 1)
        b.trigger(owner, pc=owner.pc ^ 0x9)
        b.check()
        assert not allocations(b, mark)
        b.flush()
        b.check()
        b.trigger(owner, pc=owner.pc ^ 0x11)
        b.idle(30)
        b.trigger(intruder)
        b.check()
        assert [e[1] for e in b.model.events[mark:] if e[1] in ("allocate", "extend")] == ["allocate"]
    b.counters()

    # three triggers to one bank in consecutive cycles, each found again later
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 2)
    for bank in range(4):
        b.separate()
        burst = [b.names.spec(bank, 1) for _ in range(3)]
        b.learn(burst)
        b.flush()
        b.check()
        for spec in reversed(burst):
            b.trigger(spec, pc=spec.pc ^ 0x1)
            b.idle(30)
        b.check()

    # triggers that find the position of a trigger two to five cycles before them
    for bank in range(4):
        for gap in range(4):
            b.separate()
            b.write(REG_AGE_LIMIT, 4)
            keys = [b.names.key(bank) for _ in range(2)]
            b.learn([b.names.spec_with(bank, pc, offset, 1) for pc, offset in keys])
            b.flush()
            b.check()
            pair = [b.names.spec_with(bank, pc, offset, 1) for pc, offset in keys]
            b.write(REG_AGE_LIMIT, 1)
            mark = b.events_mark()
            b.learn(pair)
            b.idle(gap)
            b.learn(pair)
            b.write(REG_AGE_LIMIT, 4)
            b.flush()
            b.check(allow_drops=("gen",))
            assert allocations(b, mark)

    # the newest of two queued writes to one index row wins, at each phase of the queue,
    # and the row keeps it once later writes have passed through the queue
    b.write(REG_LOOKAHEAD, 2)
    for bank in range(4):
        for phase, fillers in ((0, 1), (0, 2), (1, 2), (2, 2), (3, 2), (0, 3), (1, 3), (2, 3), (3, 3)):
            b.separate()
            b.write(REG_AGE_LIMIT, 4)
            owner = b.names.spec(bank, 2)
            b.learn([owner, b.names.spec((bank + 1) % 4, 2)])
            b.flush()
            b.check()
            b.write(REG_AGE_LIMIT, 1)
            b.access([make_record(b.names.spare_region(bank), 5, 0x777, 0)], spacing=6)
            while index_writes(b, bank) % 4 != phase:
                b.access([make_record(b.names.spare_region(bank), 5, 0x777, 0)], spacing=6)
            assert b.open_entries(bank) == 1
            intruder = Spec(b.names.region(bank, index_row(owner.region)), 3, 0x4321, 1 << 3)
            mark = b.events_mark()
            b.trigger(owner, pc=owner.pc ^ 0x21)
            b.trigger(intruder)
            b.access([make_record(b.names.spare_region(bank), 4, 0x4321, 0) for _ in range(fillers)])
            assert b.entry_age(bank, owner.region) is None
            b.trigger(owner, pc=owner.pc ^ 0x42)
            b.idle(8)
            for _ in range(6):
                b.access([make_record(b.names.spare_region(bank), 6, 0x999, 0)], spacing=6)
            b.write(REG_AGE_LIMIT, 4)
            b.flush()
            b.check(allow_drops=("gen", "index") if fillers == 3 else ("gen",))
            assert len(allocations(b, mark)) == 1
            mark = b.events_mark()
            b.trigger(owner, pc=owner.pc ^ 0x84)
            b.idle(30)
            b.trigger(intruder)
            b.flush()
            b.check()
            assert len(allocations(b, mark)) == 1

    # one region written every third index write, so that each of its writes passes through
    # every queue entry, and each trigger finds the newest position
    b.write(REG_LOOKAHEAD, 1)
    for bank in range(4):
        b.separate()
        b.write(REG_AGE_LIMIT, 4)
        region = b.names.spec(bank, 2)
        b.learn([region, b.names.spec((bank + 1) % 4, 2)])
        b.flush()
        b.check()
        b.write(REG_AGE_LIMIT, 1)
        mark = b.events_mark()
        for visit in range(6):
            b.trigger(region, pc=region.pc ^ (visit + 1), spacing=4)
            for _ in range(2):
                b.access([make_record(b.names.spare_region(bank), 6, 0x5151, 0)], spacing=4)
        b.write(REG_AGE_LIMIT, 4)
        b.flush()
        b.check()
        assert len(allocations(b, mark)) == 6

    # a pattern read while a generation write to a nearby row is pending
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 1)
    for bank in range(4):
        for half in range(2):
            b.separate()
            head = b.names.spec((bank + 1) % 4, 2)
            target = b.names.spec(bank, 3)
            b.learn([head, target])
            b.flush()
            b.check()
            row = pattern_row(target.key)
            racers = []
            for bit in range(4 * half, 4 * half + 4):
                pc, offset = b.names.key(bank, row=row ^ (1 << bit))
                racers.append(b.names.spec_with(bank, pc, offset, 3))
            b.write(REG_AGE_LIMIT, 0)
            b.learn(racers)
            b.write(REG_AGE_LIMIT, 1)
            keeper = b.names.spare_region(bank)
            pc, offset = b.flush_key(bank)
            b.trigger(head)
            b.idle(1 + half)
            b.access([make_record(keeper, offset, pc, 0)] * 6, spacing=2)
            assert all(b.entry_age(bank, r.region) is None for r in racers)
            b.write(REG_AGE_LIMIT, 4)
            result = b.check()
            assert block_set(target) <= blocks_for(result)
            b.flush()
            b.check()
    b.counters()

    if revision:
        for delay in (-3, -2, -1, 1, 2, 3, 4, 5):
            update_and_closing(b, delay % 4, delay, None)
        for offset in (3, 4, 5, 6, 7, 8, 9, 10, 12, 13):
            update_and_read(b, offset % 4, offset)
        # a read that holds off the update's write, in the other banks
        for bank in (0, 2, 3):
            update_and_read(b, bank, 9)
        for bank in range(4):
            merge_slots(b, bank)
        for delay, offset in ((1, 6), (1, 8), (1, 10), (2, 6), (2, 7), (2, 9), (2, 12), (3, 8)):
            update_and_closing(b, (delay + offset) % 4, delay, offset)
        b.counters()
    return b.end()


def at_offsets(b, actions):
    # each action takes one cycle, at its offset from the first
    now = None
    for offset, action in sorted(actions, key=lambda a: a[0]):
        if now is not None:
            assert offset > now
            b.idle(offset - now - 1)
        action()
        now = offset


def update_and_closing(b, bank, delay, offset):
    # An unused record at F meets the generation write of a closing at F + delay, which stores the
    # same footprint. From confidence 3 the generation goes first up to a delay of 1 and the pattern
    # ends at 2, else the update goes first and it ends at 3. With an offset, a pattern read of the
    # row captures its ways at F + offset, which sees either the old or the new word of a waiting
    # or racing generation write, and the update's word from the edge after the update's read.
    b.write(REG_LOOKAHEAD, 1)
    b.write(REG_CONF_THRESHOLD, 1)
    head = b.names.spec((bank + 1) % 4, 2)
    target = b.names.spec(bank, 3)
    check_head = b.names.spec((bank + 2) % 4, 2)
    twin = same_key(b, target)
    b.learn([head, target])
    b.flush()
    b.learn([check_head, twin])
    b.flush()
    b.check()
    racer = same_key(b, target)
    b.learn([racer], miss=0)
    keeper = b.names.spare_region(bank)
    pc, key_offset = b.flush_key(bank)
    b.age_to(bank, racer.region, 3, keeper, pc, key_offset)
    b.write(REG_CONF_THRESHOLD, 3)
    b.idle(20)
    actions = [(0, lambda: b.feedback([record_for(target, 0)])),
               (delay, lambda: b.access([make_record(keeper, key_offset, pc, 0)]))]
    if offset is not None:
        actions.append((offset - 11, lambda: b.trigger(head)))
    at_offsets(b, actions)
    assert b.entry_age(bank, racer.region) is None
    b.check()
    b.trigger(check_head)
    result = b.check()
    issued = blocks_for(result) & block_set(twin)
    if offset == 7 and delay == 2:
        # the read holds off the update, the generation starts first, and either order is allowed
        assert b.alternatives and result[min(result)][1] is not None
    else:
        assert bool(issued) == (delay >= 2), (delay, offset)
    b.write(REG_CONF_THRESHOLD, 1)
    b.flush()
    b.check()


def update_and_read(b, bank, offset):
    # An unused record at F takes a pattern from 2 to 1, masked at threshold 2. A pattern read
    # whose ways capture the row at F + offset sees the old confidence up to F + 7, where it
    # holds off the update's read, and the new one after.
    b.write(REG_LOOKAHEAD, 1)
    head = b.names.spec((bank + 1) % 4, 2)
    target = b.names.spec(bank, 3)
    b.learn([head, target])
    b.flush()
    b.check()
    b.write(REG_CONF_THRESHOLD, 2)
    b.idle(20)
    at_offsets(b, [(0, lambda: b.feedback([record_for(target, 0)])),
                   (offset - 11, lambda: b.trigger(head))])
    replay_of(b, target, offset <= 7)
    b.write(REG_CONF_THRESHOLD, 1)


def merge_slots(b, bank):
    # four pairs arrive at one per cycle behind a matching head, and a second record of the
    # fourth pair merges into it while the queue is full, so a missed merge shows as a drop. One
    # record between rounds moves the fourth pair through every queue entry. Its region has bit 34,
    # the top bit of the region compare, set.
    specs = [b.names.spec(bank, 2) for _ in range(5)]
    if not specs[3].region >> 34 & 1:
        specs[3].region = b.names.alias(specs[3].region)
    b.learn(specs)
    b.flush()
    b.check()
    for _ in range(4):
        b.feedback([record_for(spec, 1) for spec in specs[:4]] + [record_for(specs[3], 0)])
        b.idle(40)
        b.feedback([record_for(specs[4], 1)])
        b.idle(20)
    b.read(0x60)


# active-region table at its full size

FULL_TABLE = [(ACTIVE_REGIONS, 1), (ACTIVE_REGIONS, 3)]


def touch(b, region, offset=None, spacing=1):
    if offset is None:
        offset = b.random.randrange(32)
    b.access([make_record(region, offset, b.random.getrandbits(23), 0)], spacing)


def count_triggers(b):
    # the last trigger reaches the counter a few cycles after its access
    b.idle(8)
    b.read(0x44)


def add_head(b, bank, heads):
    head = b.names.spec((bank + 1 + len(heads) % 3) % 4, 1)
    b.learn([head])
    heads.append((head, b.model.write_pointer - 1))


def replay_heads(b, heads, banks=range(4), batch=1):
    # The log first grows past every window, so that no stream waits at the newest entry, and
    # nothing is closed while the streams read.
    b.noise(max(0, heads[-1][1] + 34 - b.model.write_pointer), banks=banks, gap_every=2)
    b.flush(banks)
    b.check()
    b.write(REG_AGE_LIMIT, 0)

    # newest first, so that no head lies in the window of a stream started before it
    newest_first = [head for head, _ in reversed(heads)]
    for start in range(0, len(newest_first), batch):
        for head in newest_first[start:start + batch]:
            b.trigger(head)
        b.check()
    b.write(REG_AGE_LIMIT, 4)
    b.flush(banks)
    b.check()


def lru_evictions(b, bank):
    rnd = b.random
    b.separate()
    b.write(REG_AGE_LIMIT, 0)
    heads = []
    add_head(b, bank, heads)
    originals = [b.names.spec(bank, rnd.randint(1, 3)) for _ in range(ACTIVE_REGIONS)]
    b.learn(originals[:12], miss=0, spacing=2)
    add_head(b, bank, heads)
    b.learn(originals[12:], miss=0, spacing=2)
    assert None not in b.table(bank)

    # a random order of use, then newcomers evict every original in that order
    order = list(originals)
    rnd.shuffle(order)
    for spec in order:
        touch(b, spec.region, spacing=2)
    add_head(b, bank, heads)
    newcomers = [b.names.spec(bank, rnd.randint(1, 2)) for _ in range(ACTIVE_REGIONS)]
    b.learn(newcomers[:12], miss=0, spacing=3)
    add_head(b, bank, heads)
    b.learn(newcomers[12:], miss=0, spacing=3)
    assert not {s.region for s in originals} & set(b.table(bank))

    # originals return among touches of the newcomers
    add_head(b, bank, heads)
    rnd.shuffle(order)
    mixed = order[:12] + newcomers[::2]
    rnd.shuffle(mixed)
    for spec in mixed:
        touch(b, spec.region, spacing=3)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()
    b.read(0x44)
    replay_heads(b, heads)


def saturated_tie(b, bank):
    rnd = b.random
    b.separate()
    b.write(REG_AGE_LIMIT, 0)
    heads = []
    add_head(b, bank, heads)
    specs = [b.names.spec(bank, rnd.randint(1, 3)) for _ in range(ACTIVE_REGIONS)]
    b.learn(specs, miss=0, spacing=2)
    table = b.table(bank)
    by_region = {s.region: s for s in specs}
    low, high = sorted(rnd.sample(range(ACTIVE_REGIONS), 2))
    others = [by_region[r] for i, r in enumerate(table) if i not in (low, high)]

    # the higher entry is the older until both ages saturate, when the lower goes first
    touch(b, table[low], rnd.choice(offsets(by_region[table[low]].footprint)))
    for i in range(256):
        spec = others[i % len(others)]
        touch(b, spec.region, rnd.choice(offsets(spec.footprint)))
    assert b.entry_age(bank, table[low]) == 255 and b.entry_age(bank, table[high]) == 255
    add_head(b, bank, heads)
    b.learn([b.names.spec(bank, 2)], miss=0, spacing=3)
    assert table[low] not in b.table(bank) and table[high] in b.table(bank)
    touch(b, table[high], spacing=3)
    touch(b, table[low], spacing=3)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()
    b.read(0x44)
    replay_heads(b, heads)


def saturated_order(b, bank, round_number):
    # Twenty entries saturate at 255 after a use in falling order of number, so that a tie goes
    # against the order of use, and four stay young. The saturated then go one at a time, lowest
    # number first, evicted by a newcomer or closed, and each region that went is touched again
    # at once, which takes out the next.
    rnd = b.random
    b.separate()
    b.write(REG_AGE_LIMIT, 0)
    b.learn([b.names.spec(bank, 1) for _ in range(b.table(bank).count(None))], miss=0, spacing=2)
    table = b.table(bank)
    for region in reversed(table):
        touch(b, region, spacing=2)
    young = rnd.sample(table, 4)
    for i in range(300):
        touch(b, young[i % len(young)])
    saturated = [region for region in table if region not in young]
    newcomer = b.names.spec(bank, 1)
    if round_number % 2 == 0:
        b.learn([newcomer], miss=0, spacing=3)
    else:
        b.write(REG_AGE_LIMIT, 200)
        touch(b, young[0], spacing=3)
    for region in saturated[:8 + 6 * (round_number % 3)]:
        touch(b, region, spacing=3)
    b.write(REG_AGE_LIMIT, 0)
    for region in table + [newcomer.region]:
        touch(b, region, spacing=3)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()
    b.read(0x44)


def age_ladder(b, bank, threshold, rising):
    # The other entries hold 23 consecutive ages around the threshold, rising or falling with
    # the entry number, and the closing age is set one above it, so every bit of the threshold
    # decides which entry is the lowest numbered candidate. The two entries closed are touched
    # again at once, and each must be a trigger.
    b.write(REG_AGE_LIMIT, 0)
    b.learn([b.names.spec(bank, 1) for _ in range(b.table(bank).count(None))], miss=0, spacing=2)
    table = b.table(bank)
    keeper = table[b.random.randrange(len(table))]
    others = [region for region in table if region != keeper]
    for region in (others if rising else reversed(others)):
        touch(b, region)
    for _ in range(max(0, threshold - 11)):
        touch(b, keeper)
    b.write(REG_AGE_LIMIT, threshold + 1)
    for _ in range(2):
        touch(b, keeper, spacing=3)
    b.write(REG_AGE_LIMIT, 0)
    current = b.table(bank)
    for region in table:
        if region not in current:
            touch(b, region, spacing=3)
    count_triggers(b)


def random_use(b, accesses):
    # every bank in turn, a working set larger than the table, and a new closing age now and then
    rnd = b.random
    b.separate()
    working = {bank: [b.names.region(bank) for _ in range(ACTIVE_REGIONS + 8)] for bank in range(4)}
    hot = {bank: rnd.sample(working[bank], 6) for bank in range(4)}
    for i in range(accesses):
        if i % 256 == 0:
            count_triggers(b)
            b.write(REG_AGE_LIMIT, rnd.choice([0, 1, 2, 3, 5, 8, 13, 22, 40, 90, 200]))
        bank = i % 4
        region = rnd.choice(hot[bank] if rnd.random() < 0.4 else working[bank])
        touch(b, region)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()
    b.read(0x44)


def closing_picks(b, bank, rounds):
    rnd = b.random
    b.separate()
    heads = []
    for r in range(rounds):
        b.write(REG_AGE_LIMIT, 0)
        if r % 6 == 0:
            add_head(b, bank, heads)
        free = b.table(bank).count(None)
        b.learn([b.names.spec(bank, rnd.randint(1, 2)) for _ in range(free)], miss=0, spacing=3)
        table = b.table(bank)

        # three entries untouched for 21 accesses, the others younger, and one of those at 20
        early = (r * 7) % ACTIVE_REGIONS
        while True:
            picks = sorted(rnd.sample([i for i in range(ACTIVE_REGIONS) if i != early], 3))
            if picks[1] > early or early >= ACTIVE_REGIONS - 2:
                break
        first, second, third = picks
        others = [i for i in range(ACTIVE_REGIONS) if i not in picks and i != early]
        rnd.shuffle(others)
        for i in [early] + others:
            touch(b, table[i])

        # the used entry is the lowest candidate, so only the second is closed
        b.write(REG_AGE_LIMIT, ACTIVE_REGIONS - 2)
        touch(b, table[first], spacing=3)
        touch(b, table[third], spacing=3)
        current = b.table(bank)
        assert table[second] not in current and table[third] in current
        touch(b, table[second], spacing=3)
        count_triggers(b)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()
    b.read(0x44)
    replay_heads(b, heads)


def case_regions(revision):
    b = Builder("regions", 1111, variants=FULL_TABLE, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 31)
    for bank in range(4):
        lru_evictions(b, bank)
    b.counters()
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 31)
    for bank in range(4):
        saturated_tie(b, bank)
    b.counters()
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 31)
    for bank in range(4):
        closing_picks(b, bank, ACTIVE_REGIONS)
    b.counters()
    b.reset()
    for round_number in range(3):
        for bank in range(4):
            saturated_order(b, bank, round_number + bank)
    b.counters()
    b.reset()
    for bank in range(4):
        for bit in range(8):
            for rising in (False, True):
                age_ladder(b, bank, 1 << bit, rising)
        b.write(REG_AGE_LIMIT, 4)
        b.flush()
        b.check()
    b.counters()
    b.reset()
    random_use(b, 4096)
    b.counters()
    return b.end()


# pattern and index memories

def forwarding_burst(b, bank, row, delay, racer_way):
    # Every target sits alone in a row one bit away from the racer's row, or in the way of the
    # racer's row that the racer leaves alone. The targets are read on consecutive cycles while
    # the racer's write waits, so none of them may see its word.
    rnd = b.random
    b.separate()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 9)
    rows = [row ^ (1 << bit) for bit in range(8)]
    filler_rows = rows if racer_way else [row]
    fillers = [b.names.spec_with(bank, pc, offset, 1) for pc, offset in
               (b.names.key(bank, row=r) for r in filler_rows)]
    b.learn(fillers, spacing=3)
    b.flush()
    head = b.names.spec((bank + 1) % 4, 1)
    targets = [b.names.spec_with(bank, pc, offset, rnd.randint(1, 3)) for pc, offset in
               (b.names.key(bank, row=r) for r in rows + [row])]
    b.learn([head] + targets, spacing=3)
    b.flush()
    b.check()
    ways, last = b.ways(bank, targets[-1].key)
    assert ways[1 - racer_way][0] == targets[-1].key and (ways[0] is None or last != racer_way)

    pc, offset = b.names.key(bank, row=row)
    racer = b.names.spec_with(bank, pc, offset, 2)
    b.learn([racer])
    keeper = b.names.spare_region(bank)
    keeper_pc, keeper_offset = b.flush_key(bank)
    b.age_to(bank, racer.region, 3, keeper, keeper_pc, keeper_offset)
    b.trigger(head)
    b.idle(delay - 1)
    b.access([make_record(keeper, keeper_offset, keeper_pc, 0)])
    assert b.entry_age(bank, racer.region) is None
    result = b.check()
    for spec in targets:
        assert block_set(spec) <= blocks_for(result)
    assert b.ways(bank, racer.key)[0][racer_way][0] == racer.key
    b.flush()
    b.check()


def stable_keys(b, bank, count):
    # keys whose stored footprint is their own block, so that a later generation of one block
    # under the key stores the same word and races with nothing
    specs = [b.names.spec(bank, 1) for _ in range(count)]
    b.learn(specs, miss=0, spacing=3)
    b.flush()
    b.check()
    return [(spec.pc, spec.offset) for spec in specs]


def queued_lookup(b, bank, keys, distance):
    # A region triggered again finds its position in the index write queue at this distance from
    # the newest write, or on the way in at distance 0. Triggers come every cycle, so the queue
    # cannot drain, and at distance 4 it is full and drops the write after.
    b.write(REG_LOOKAHEAD, distance + 1)
    b.write(REG_AGE_LIMIT, 1)
    first = b.names.region(bank)
    followers = [b.names.region(bank) for _ in range(distance + 1)]
    pc, offset = keys[0]
    records = [make_record(first, offset, pc, 0)]
    for region, (follower_pc, follower_offset) in zip(followers, keys[1:]):
        records.append(make_record(region, follower_offset, follower_pc, 0))
    records.append(make_record(first, offset, pc, 1))

    # a spare region opened ahead closes whatever was open, and is closed by the first
    spare_pc, spare_offset = b.flush_key(bank)
    b.access([make_record(b.names.spare_region(bank), spare_offset, spare_pc, 0)], spacing=6)
    mark = b.events_mark()
    b.access(records)
    assert b.entry_age(bank, first) == 0
    b.write(REG_AGE_LIMIT, 4)
    result = b.check(allow_drops=("index", "gen"))
    assert len(allocations(b, mark)) == 1
    for region, (_, follower_offset) in zip(followers, keys[1:]):
        assert (region << 5) | follower_offset in blocks_for(result)


def rewritten_row(b, bank, keys, place, between):
    # A region is written at this place in the index write queue, again after other writes, and
    # triggered once more before any later write, so it must find its second position.
    b.separate()
    b.write(REG_LOOKAHEAD, 1)
    b.write(REG_AGE_LIMIT, 2)
    keeper = b.names.spare_region(bank)
    keeper_pc, keeper_offset = b.flush_key(bank)

    def hold():
        b.access([make_record(keeper, keeper_offset, keeper_pc, 0)], spacing=6)

    hold()
    while index_writes(b, bank) % 4 != place:
        b.access([make_record(b.names.spare_region(bank), 5, 0x777, 0)], spacing=6)
        hold()
    region = b.names.region(bank)
    pc, offset = keys[0]

    def visit(miss):
        b.access([make_record(region, offset, pc, miss)], spacing=6)
        while b.entry_age(bank, region) is not None:
            hold()

    visit(0)
    for other_pc, other_offset in keys[1:1 + between]:
        b.access([make_record(b.names.region(bank), other_offset, other_pc, 0)], spacing=6)
        hold()
    visit(0)
    visit(1)
    b.write(REG_AGE_LIMIT, 4)
    result = b.check()
    assert blocks_for(result) == {(region << 5) | offset}


def blocked_lookup(b, bank, keys, gap, pause):
    # A region triggered again just after a trigger of another region in its row reports no
    # index hit, whether its own earlier write is on the way in, queued or in the memory.
    b.separate()
    b.write(REG_LOOKAHEAD, 1)
    b.write(REG_AGE_LIMIT, 1)
    spare_pc, spare_offset = b.flush_key(bank)
    b.access([make_record(b.names.spare_region(bank), spare_offset, spare_pc, 0)], spacing=6)
    first = b.names.region(bank)
    rival = b.names.region(bank, index_row(first))
    pc, offset = keys[0]
    mark = b.events_mark()
    b.access([make_record(first, offset, pc, 0)], spacing=1 + pause)
    records = []
    for other_pc, other_offset in keys[1:1 + gap]:
        records.append(make_record(b.names.region(bank), other_offset, other_pc, 0))
    rival_pc, rival_offset = keys[-1]
    records.append(make_record(rival, rival_offset, rival_pc, 0))
    records.append(make_record(first, offset, pc, 1))
    b.access(records)
    assert b.entry_age(bank, first) == 0
    b.write(REG_AGE_LIMIT, 4)
    result = b.check(allow_drops=("index", "gen"))
    assert not allocations(b, mark) and not result
    b.read(0x4C)


def walk_clears(b):
    # Every index row of every bank, and patterns in both ways of many rows, hold entries from
    # before a core reset. None of them may be found after it.
    rnd = b.random
    b.write(REG_AGE_LIMIT, 4)
    visits = [(b.names.region(bank, row), rnd.randrange(32), rnd.getrandbits(23))
              for row in range(256) for bank in range(4)]
    records = [make_record(region, offset, pc, 0) for region, offset, pc in visits]
    b.access(records)
    b.flush()
    b.check()
    stored = {bank: ([], []) for bank in range(4)}
    for region, offset, pc in visits:
        bank = bank_of(region)
        ways, _ = b.ways(bank, make_key(pc, offset))
        for way in (0, 1):
            if ways[way] is not None and ways[way][0] == make_key(pc, offset):
                stored[bank][way].append((pc, offset))
    kept = {bank: ways[0][:4] + ways[1][:4] for bank, ways in stored.items()}
    b.reset()

    # the same regions again under other keys, as misses that would start streams
    b.write(REG_AGE_LIMIT, 4)
    mark = b.events_mark()
    b.access([record ^ 0x3 for record in records])
    b.flush()
    b.check()
    assert not allocations(b, mark)
    b.read(0x4C)

    # old keys in the log of open regions, read by a stream
    b.write(REG_AGE_LIMIT, 0)
    b.write(REG_LOOKAHEAD, 8)
    for bank in range(4):
        other = (bank + 1) % 4
        head = b.names.spec(other, 1)
        b.learn([head])
        b.learn([b.names.spec_with(bank, pc, offset, 1) for pc, offset in kept[bank]], miss=0,
                spacing=3)
        b.learn([b.names.spec(other, 1) for _ in range(ACTIVE_REGIONS)], miss=0, spacing=3)
        assert head.region not in b.table(other)
        b.trigger(head)
        result = b.check()
        assert len(result) == 1 and not blocks_for(result)
    b.write(REG_AGE_LIMIT, 4)
    b.flush()
    b.check()


def way_replacement(b, banks):
    # Every pattern row of the tested banks takes four keys, one pass each. The first goes to way
    # 0, the second to way 1, which is then written last, the third must replace the first and
    # the fourth the second. A region is closed by the next one in its bank, and each pass visits
    # the rows in a new order, so a row's written-last bit is read among rows that hold either
    # value. Heads in the other banks replay the second pass before the fourth, since a bit that
    # follows every write of the bank only shows there, and the last two passes at the end.
    rnd = b.random
    others = [bank for bank in range(4) if bank not in banks]
    b.reset()
    b.write(REG_LOOKAHEAD, 31)
    b.write(REG_AGE_LIMIT, 1)
    keys = {}
    for bank in banks:
        for row in range(256):
            chosen = []
            while len(chosen) < 4:
                pc, offset = b.names.key(bank, row=row)
                if make_key(pc, offset) not in [make_key(*k) for k in chosen]:
                    chosen.append((pc, offset))
            keys[bank, row] = chosen

    # The last region of each bank is closed under a key that its row already holds, since any
    # other key would overwrite a tested row. Three heads go at once, as a fourth would overflow
    # the log append queue while the streams' reads hold the log port.
    def replay(step, heads):
        for bank in banks:
            pc, offset = keys[bank, orders[bank][-1]][step]
            b.access([make_record(b.names.spare_region(bank), offset, pc, 0)], spacing=3)
        b.flush(banks=others)
        b.check()
        for bank in banks:
            for row in range(256):
                ways, _ = b.ways(bank, make_key(*keys[bank, row][0]))
                stored = [make_key(*keys[bank, row][k]) for k in (2, 3 if step == 3 else 1)]
                assert [w[0] for w in ways] == stored
        replay_heads(b, heads, banks=others, batch=3)
        b.write(REG_AGE_LIMIT, 1)

    # the tested banks take turns, each closing a region every third cycle, with a head ahead of
    # every 30 tested entries, so that a head's window of 31 reaches the next one
    heads = {step: [] for step in range(4)}
    for step in range(4):
        if step == 3:
            replay(2, heads[1])
        orders = {bank: rnd.sample(range(256), 256) for bank in banks}
        for place in range(256):
            if step and place % (30 // len(banks)) == 0:
                head = b.names.spec(others[place % len(others)], 1)
                b.learn([head])
                heads[step].append((head, b.model.write_pointer - 1))
            for bank in banks:
                pc, offset = keys[bank, orders[bank][place]][step]
                b.access([make_record(b.names.spare_region(bank), offset, pc, 0)])
            b.idle(3 - len(banks))

            # A pause after the first write of the third pass empties the write queues while a
            # row of the second pass is still in a free slot, so a written-last bit that changes
            # outside a write will show.
            if step == 2 and place == 1:
                b.idle(8)
    replay(3, heads[2] + heads[3])


def case_memories(revision):
    b = Builder("memories", 1212, variants=FULL_TABLE, revision=revision)
    b.reset()
    rnd = b.random
    for bank in range(4):
        for delay in range(6, 11):
            b.reset()
            row = rnd.randrange(256)
            for racer_way in (0, 1):
                forwarding_burst(b, bank, row ^ (0xFF * racer_way), delay, racer_way)
    b.counters()

    # each distance of a queued index write from the newest, at each place in the queue
    for bank in range(4):
        b.reset()
        b.write(REG_AGE_LIMIT, 4)
        keys = stable_keys(b, bank, 6)
        for between in range(1, 4):
            for place in range(4):
                rewritten_row(b, bank, keys, place, between)
        dropped = 0
        for distance in range(5):
            for place in range(4):
                b.separate()
                b.write(REG_AGE_LIMIT, 4)
                while (index_writes(b, bank) - dropped) % 4 != place:
                    b.access([make_record(b.names.spare_region(bank), 5, 0x777, 0)], spacing=6)
                queued_lookup(b, bank, keys, distance)
                if distance == 4:
                    dropped += 1
        for gap, pause in ((0, 0), (1, 0), (2, 0), (3, 0), (0, 6)):
            blocked_lookup(b, bank, keys, gap, pause)
        b.counters()

    # every pattern row of every bank, two banks at a time
    for banks in ((0, 2), (1, 3)):
        way_replacement(b, banks)
        b.counters()
    b.reset()
    walk_clears(b)
    b.counters()
    return b.end()


# log wrap, stall and drops

def position_of(b, region):
    found = set()
    for model in b.models:
        found.add(max(i for i, entry in enumerate(model.logged) if entry[0] == region))
    assert len(found) == 1
    return found.pop()


def index_writes(b, bank):
    counts = {len(model.banks[bank].index_writes) for model in b.models}
    assert len(counts) == 1
    return counts.pop()


def noise_to(b, position, gap_every=3):
    count = position - b.model.write_pointer
    assert count >= 0
    b.noise(count, gap_every=gap_every)


def replay_at_newest(b, head_bank, follower_bank):
    # the follower is the newest entry, so the stream waits at the write pointer
    b.write(REG_AGE_LIMIT, 8)
    keepers = {}
    for bank in (head_bank, follower_bank):
        keepers[bank] = (b.names.spare_region(bank),) + b.flush_key(bank)
        region, pc, offset = keepers[bank]
        b.access([make_record(region, offset, pc, 0)])
    head = b.names.spec(head_bank, 3)
    follower = b.names.spec(follower_bank, 4)
    b.learn([head, follower])
    for bank, spec in ((head_bank, head), (follower_bank, follower)):
        region, pc, offset = keepers[bank]
        b.close_with(bank, region, pc, offset)
    learned = position_of(b, head.region)
    assert b.model.write_pointer == learned + 2
    b.idle(40)
    b.trigger(head)
    result = b.check()
    assert blocks_for(result) == block_set(head) | block_set(follower)
    b.noise(12, gap_every=1)
    b.check()
    b.write(REG_AGE_LIMIT, 2)
    b.flush()
    b.check()
    return learned


def case_logwrap(revision):
    b = Builder("logwrap", 404, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 2)
    b.write(REG_LOOKAHEAD, 8)
    old = b.names.spec(0, 3)
    b.learn([old, b.names.spec(1, 2)])
    b.flush()
    b.check()

    # first wrap: the stream stops at the newest entry, beyond which lap 0 still holds entries
    noise_to(b, LOG_ENTRIES + 40)
    b.check()
    replay_at_newest(b, 2, 3)

    # the region logged on lap 0 points at an entry since overwritten
    mark = b.events_mark()
    b.trigger(old)
    result = b.check()
    assert any(e[1] == "cancel" for e in b.model.events[mark:]) and not result
    b.read(0x50)

    # second wrap, with the 12-bit pointers passing zero inside the window
    noise_to(b, 2 * LOG_ENTRIES - 4)
    b.check()
    learned = replay_at_newest(b, 1, 0)
    assert learned < 2 * LOG_ENTRIES <= learned + 8
    b.counters()
    if revision:
        degree_wrap(b)

    # the own entry one lap back, from a fresh log
    lap_edges(b)
    lap_follower(b)
    lap_extension(b)
    window_boundary(b)
    return b.end()


def degree_wrap(b):
    # A stream at the reduced degree with a lookahead of 2 reads entry R while R + 1 is at most
    # its limit, compared modulo 4096. Its trigger is at pointer 4093, so R + 1 passes the end of
    # the 12-bit pointer one read before R does, and each extension lets it read one entry across
    # position 2047 to 0.
    b.write(REG_AGE_LIMIT, 2)
    b.write(REG_LOOKAHEAD, 2)
    b.write(REG_USEFUL_THRESHOLD, 1)
    noise_to(b, 4 * LOG_ENTRIES - 3)
    head = b.names.spec(2, 2)
    chain = sequence(b, [3, 0, 1, 2, 3], sizes=[2] * 5)
    b.learn([head] + chain)
    assert position_of(b, head.region) % (2 * LOG_ENTRIES) == 2 * LOG_ENTRIES - 3
    b.flush()
    b.check()
    b.trigger(head)
    result = b.check()
    assert blocks_for(result) == block_set(chain[0])
    for number in range(2):
        b.trigger(chain[number], miss=0, pc=chain[number].pc ^ 0x6)
        result = b.check()
        assert blocks_for(result) == block_set(chain[number + 1])
    b.write(REG_USEFUL_THRESHOLD, 0)
    b.flush()
    b.check()


def lap_repeat(b, between, follower=False):
    # R takes position p and triggers again after between others. At 2047 its own append takes
    # p + 2048 and overwrites p, and a stream allocated anyway would replay S with K's pattern.
    # A follower, a new region in the next cycle, takes p + 2049 before the stream is allocated.
    learned = b.names.spec(2, 9)
    b.learn([learned])
    region = b.names.spec(1, 1)
    b.trigger(region)
    b.noise(between, gap_every=3)
    mark = b.events_mark()
    b.trigger(region)
    if follower:
        b.noise(1, banks=[3])
        b.idle(28)
    else:
        b.idle(29)
    b.trigger(same_key(b, learned))
    result = b.check()
    b.read(0x4C)
    b.read(0x50)
    ends = ("allocate", "cancel", "lapped")
    return [event[1] for event in b.model.events[mark:] if event[1] in ends], result


def lap_edges(b):
    b.reset()
    b.write(REG_AGE_LIMIT, 1)
    b.write(REG_LOOKAHEAD, 4)
    events, result = lap_repeat(b, LOG_ENTRIES - 1)
    assert events == ["allocate", "cancel"] and not result
    events, result = lap_repeat(b, LOG_ENTRIES - 2)
    assert events == ["allocate"] and len(blocks_for(result)) == 4
    events, result = lap_repeat(b, LOG_ENTRIES)
    assert events == ["allocate", "cancel"] and not result
    b.flush()
    b.check()
    b.counters()


def lap_follower(b):
    # The own entry is one lap back, and a new region is logged before the allocation. The log
    # laps the stream before its check fails, so the stream ends without a cancel.
    b.reset()
    b.write(REG_AGE_LIMIT, 1)
    b.write(REG_LOOKAHEAD, 4)
    events, result = lap_repeat(b, LOG_ENTRIES - 1, follower=True)
    assert events == ["allocate", "lapped"] and not result
    b.flush()
    b.check()
    b.counters()


def filler_runs(b, count):
    # runs of five with a lookahead of 4, so that no head lies in the window of the run before.
    # their streams hold the lower stream numbers, since every stream has its own compares.
    runs = [sequence(b, [(number + i) % 4 for i in range(5)], sizes=[2] * 5) for number in range(count)]
    for run in runs:
        b.learn(run)
    return [run[0] for run in runs]


def occupy(b, heads):
    mark = b.events_mark()
    for head in heads:
        b.trigger(head)
        b.idle(30)
    b.check()
    assert [e[2] for e in allocations(b, mark)] == list(range(len(heads)))


def lap_extension(b):
    # stream 1 has read up to its limit, the fifth entry, when that region triggers again exactly
    # one lap later. The own append leaves the read pointer 2048 entries behind the write pointer,
    # which does not lap the stream, so the trigger extends it and it reads the sixth entry before
    # the next append overwrites it.
    b.reset()
    b.write(REG_AGE_LIMIT, 2)
    b.write(REG_LOOKAHEAD, 4)
    chain = sequence(b, [1, 2, 3, 0, 1, 2], sizes=[3] * 6)
    last = b.model.write_pointer + 4
    b.learn(chain)
    assert b.model.write_pointer == last + 2
    heads = filler_runs(b, 1)
    b.flush()
    b.check()
    occupy(b, heads)
    mark = b.events_mark()
    b.trigger(chain[0])
    result = b.check()
    assert blocks_for(result) == set().union(*(block_set(spec) for spec in chain[1:5]))
    assert [e[2] for e in allocations(b, mark)] == [1]
    noise_to(b, last + LOG_ENTRIES)
    mark = b.events_mark()
    b.trigger(chain[4], pc=chain[4].pc ^ 0x9)
    result = b.check()
    assert blocks_for(result) == block_set(chain[5])
    assert b.model.events[mark:] == [(b.model.events[mark][0], "extend", 1)]
    b.read(0x4C)
    b.read(0x50)
    b.flush()
    b.check()


def window_boundary(b):
    # stream 5 gets a window from 62 to 66, which crosses 64 with fewer than 64 entries, so
    # extensions keep its lower end. After two of them a trigger of the entry at 63 extends it
    # again and allocates no stream.
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 4)
    noise_to(b, 62)
    chain = sequence(b, [0, 1, 2, 3, 0, 1, 2, 3], sizes=[2] * 8)
    b.learn(chain)
    assert b.model.write_pointer == 70
    heads = filler_runs(b, 5)
    b.flush()
    b.check()
    occupy(b, heads)
    mark = b.events_mark()
    b.trigger(chain[0])
    result = b.check()
    assert blocks_for(result) == set().union(*(block_set(spec) for spec in chain[1:5]))
    assert [e[2] for e in allocations(b, mark)] == [5]
    mark = b.events_mark()
    for spec in (chain[3], chain[2]):
        b.trigger(spec, miss=0, pc=spec.pc ^ 0x9)
        result = b.check()
    assert blocks_for(result) == block_set(chain[6])
    b.trigger(chain[1], pc=chain[1].pc ^ 0x9)
    result = b.check()
    assert blocks_for(result) == block_set(chain[7])
    assert [e[1:] for e in b.model.events[mark:]] == [("extend", 5)] * 3
    b.read(0x4C)
    b.flush()
    b.check()
    b.counters()


def case_stall(revision):
    b = Builder("stall", 505, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 31)
    b.noise(40, gap_every=2)
    b.flush()
    b.check()
    heads = []
    for first in (0, 2):
        seq = sequence(b, [(first + i) % 4 for i in range(32)], sizes=[8] * 32)
        b.learn(seq)
        b.flush()
        b.separate()
        heads.append(seq[0])
    b.check()

    # two streams fill the issue queue and the staging store, then the log laps them twice
    for model in b.models:
        model.strict = False
    b.command(OP_PF_READY, arg=0)
    for head in heads:
        b.trigger(head)
        b.idle(40)
    b.idle(200)
    b.noise(2 * LOG_ENTRIES + 100, gap_every=3)
    b.idle(100)
    b.command(OP_MODE, arg=MODE_PREFIX)
    b.command(OP_PF_READY, arg=1)
    b.check(minimum=32, allow_drops=True)
    for model in b.models:
        model.strict = True
    b.command(OP_MODE, arg=MODE_EXACT)

    b.write(REG_LOOKAHEAD, 4)
    b.flush()
    b.check()
    head = b.names.spec(1, 3)
    b.learn([head] + sequence(b, [2, 3, 0]))
    b.flush()
    b.check()
    mark = b.events_mark()
    b.trigger(head)
    b.check()
    assert allocations(b, mark)

    # Two streams fill the staging store while the L2 holds off. A new stream takes the last
    # place with its read at edge 7, so the next one finds no room, does not keep that read, and
    # reads the entry again once the store drains.
    b.write(REG_LOOKAHEAD, 31)
    heads = []
    for first in (0, 1):
        seq = sequence(b, [(first + i) % 4 for i in range(31)], sizes=[2] * 31)
        b.learn(seq)
        b.flush()
        b.separate()
        heads.append(seq[0])
    late = [sequence(b, [2, 3], sizes=[2, 3]), sequence(b, [1, 0], sizes=[2, 3])]
    for seq in late:
        b.noise(40, gap_every=2)
        b.flush()
        b.check()
        b.learn(seq)
        b.flush()
    b.check()
    b.command(OP_PF_READY, arg=0)
    mark = b.events_mark()
    for head in heads + [seq[0] for seq in late]:
        b.trigger(head)
        b.idle(120)
    b.command(OP_PF_READY, arg=1)
    b.idle(200)
    result = b.check()
    assert len(allocations(b, mark)) == 4
    assert all(block_set(seq[1]) <= blocks_for(result) for seq in late)
    b.counters()

    # stream 0 replaced eleven times while the L2 holds off
    replaced_allocations(b)

    # eight replacements in consecutive cycles, starting three to eight cycles after the first
    for start in range(3, 9):
        replacement_burst(b, start)

    # a check or read of each stream in turn waits behind first reads
    waiting_requests(b)
    return b.end()


# the 32-entry issue queue, the replay's registered pf_ outputs and the top's two-entry skid buffer
ISSUE_PLACES = 35
CHAIN_FOOTPRINT = 0x0FFFF000

# edges after a repeat trigger at which its stream is allocated and its first block is emitted
ALLOCATION_EDGE = 8
FIRST_EXPANDER_EDGE = 15


def issued_words(spec, stream, epoch):
    check = key_check(spec.key)
    return [prefetch_word(spec.region, o, stream, epoch, check) for o in offsets(spec.footprint)]


def replaced_allocations(b):
    # The L2 holds off while stream 0 is replaced eleven times behind stream 1. The entries of
    # replaced allocations wait in the staging store past eight allocations, so the epoch of a
    # staged entry comes round to the newest allocation's again. Of stream 0 only the blocks
    # that filled the issue path before the first replacement and the newest allocation's leave.
    b.reset()
    b.write(REG_AGE_LIMIT, 1)
    b.write(REG_LOOKAHEAD, 8)
    chain = []
    for number in range(160):
        bank = number % 4
        pc, offset = b.names.key(bank, offset=b.random.choice(list(range(12)) + [28, 29, 30, 31]))
        chain.append(Spec(b.names.region(bank), offset, pc, CHAIN_FOOTPRINT | (1 << offset)))
    b.learn(chain)
    b.flush()
    b.check()

    for model in b.models:
        model.strict = False
    b.command(OP_PF_READY, arg=0)
    mark = b.events_mark()
    b.trigger(chain[0])
    b.idle(60)
    b.trigger(chain[10])
    b.idle(60)
    b.write(REG_STREAMS, 1)
    b.write(REG_LOOKAHEAD, 3)
    for number in range(20, 130, 10):
        b.trigger(chain[number])
        b.idle(50)
    b.command(OP_PF_READY, arg=1)
    b.idle(400)
    made = [event[2:] for event in allocations(b, mark)]
    assert [stream for stream, _ in made] == [0, 1] + [0] * 11
    assert made[4][1] == made[-1][1]
    held = [w for spec in chain[1:9] for w in issued_words(spec, 0, made[0][1])]
    newest = [w for spec in chain[121:124] for w in issued_words(spec, 0, made[-1][1])]
    following = [w for spec in chain[11:19] for w in issued_words(spec, 1, made[1][1])]
    b.check(expect={0: held[:ISSUE_PLACES] + newest, 1: following})
    for model in b.models:
        model.strict = True
    b.counters()


def replacement_burst(b, start):
    # Eight repeat triggers in consecutive cycles, each outside the window of the one before,
    # replace stream 0 while it reads C0's window, and their first reads hold the log port. A read
    # granted to stream 0 waits meanwhile, and by the time it is made the eighth allocation has
    # brought the epoch round to the first's. C272 then extends the last allocation.
    b.reset()
    b.write(REG_AGE_LIMIT, 1)
    b.write(REG_LOOKAHEAD, 31)
    b.write(REG_STREAMS, 1)
    chain = []
    for number in range(300):
        bank = number % 4
        pc, offset = b.names.key(bank)
        chain.append(Spec(b.names.region(bank), offset, pc, 1 << offset))
    b.learn(chain)
    b.flush()
    b.check()

    for model in b.models:
        model.strict = False
    mark = b.events_mark()
    b.trigger(chain[0])
    b.idle(start - 1)
    for number in range(40, 272, 33):
        b.trigger(chain[number])
    b.trigger(chain[272])
    b.idle(b.drain_gap())
    b.sync()
    results = b.each(lambda m: m.take_blocks())
    made = [event[2:] for event in allocations(b, mark)]
    assert [stream for stream, _ in made] == [0] * 9
    assert made[0][1] == made[-1][1] == 1
    newest = results[0][0][0]
    assert all(result == {0: [newest, None]} for result in results)
    extended = [w for spec in chain[272:] for w in issued_words(spec, 0, 1)]
    assert newest[:len(extended)] == extended

    # the burst's appends wait behind the log reads, and some may be dropped
    drops = ("log",)

    # C1 is the only block of the first allocation that can pass the expander before the first
    # replacement. Where its emission and the replacement fall at one edge, either outcome is
    # allowed.
    held = issued_words(chain[1], 0, 1)
    replaced = start + ALLOCATION_EDGE
    if replaced < FIRST_EXPANDER_EDGE:
        b.check(drain=False, allow_drops=drops, expect={0: newest})
    elif replaced == FIRST_EXPANDER_EDGE:
        b.check(drain=False, allow_drops=drops, expect={0: newest},
                alternative={0: held + newest})
    else:
        b.check(drain=False, allow_drops=drops, expect={0: held + newest})
    for model in b.models:
        model.strict = True
    b.counters()


# Repeat triggers of one step, and the cycles from the first to the other two. Their first reads
# take the log port at edges 10 and 11 of the first, where its own-entry check would read, or at
# edges 22 and 23, while it reads its window.
STEP_TRIGGERS = 3
CHECK_BURST = 3
READ_BURST = 15


def waiting_requests(b):
    # Each step allocates a stream with one repeat trigger, and two more in consecutive cycles take
    # the log port with their first reads while that stream's check or read waits in the request
    # register. They allocate other streams meanwhile, never the waiting one. The heads are triggered
    # from the top of the chain down, so that each lies below every window, and a step replaces the
    # three streams used least recently, which have read their windows. Three allocations a step put
    # every stream first in turn.
    b.reset()
    b.write(REG_AGE_LIMIT, 1)
    b.write(REG_LOOKAHEAD, 31)
    top = 2 * STREAMS * STEP_TRIGGERS
    chain = []
    for number in range(top + 32):
        bank = number % 4
        pc, offset = b.names.key(bank)
        chain.append(Spec(b.names.region(bank), offset, pc, 1 << offset))
    b.learn(chain)
    b.flush()
    b.check()

    waiting = {CHECK_BURST: [], READ_BURST: []}
    head = top
    for delay in (CHECK_BURST, READ_BURST):
        for _ in range(STREAMS):
            heads = range(head, head - STEP_TRIGGERS, -1)
            head -= STEP_TRIGGERS
            mark = b.events_mark()
            b.trigger(chain[heads[0]])
            b.idle(delay - 1)
            for number in heads[1:]:
                b.trigger(chain[number])
            result = b.check()
            assert all(event[1] in ("allocate", "replaced") for event in b.model.events[mark:])
            made = [event[2:] for event in allocations(b, mark)]
            assert len({stream for stream, _ in made}) == STEP_TRIGGERS
            waiting[delay].append(made[0][0])

            # every allocation reads its whole window
            for number, (stream, epoch) in zip(heads, made):
                window = chain[number + 1:number + 32]
                words = [w for spec in window for w in issued_words(spec, stream, epoch)]
                assert result[stream] == [words, None]
    assert all(sorted(streams) == list(range(STREAMS)) for streams in waiting.values())
    b.counters()


def case_drops(revision):
    b = Builder("drops", 606, revision=revision)
    b.reset()

    # index writes: eight triggers to one bank in consecutive cycles
    b.write(REG_AGE_LIMIT, 0)
    crowd = [make_record(b.names.spare_region(0), 1, 0x55, 1) for _ in range(8)]
    b.access(crowd)
    b.idle(60)
    b.read(0x44)
    b.read_range(0x58, 1, 3)
    b.read(0x5C)

    # generation writes: one close per cycle in one bank; the first three always land
    b.write(REG_AGE_LIMIT, 1)
    head = b.names.spec(2, 1)
    b.access([make_record(head.region, head.offset, head.pc, 1)])
    burst = [make_record(b.names.spare_region(1), 2, 0x66 + 2 * i, 0) for i in range(24)]
    b.access(burst)
    b.idle(60)
    b.read(0x44)
    b.read_range(0x58, 12, 22)
    b.read_range(0x5C, 3, 19)
    b.write(REG_LOOKAHEAD, 3)
    b.access([make_record(b.names.spare_region(2), 9, 0x99, 0)])
    b.check(allow_drops=True)
    b.trigger(head)
    result = b.check(allow_drops=True)
    assert blocks_for(result) == {((record >> 29) << 5) | 2 for record in burst[:3]}

    # the first index writes of the crowded bank landed
    b.write(REG_AGE_LIMIT, 1)
    b.flush(banks=[0])
    b.check(allow_drops=True)
    mark = b.events_mark()
    for record in reversed(crowd[:3]):
        b.access([record ^ (1 << 1)])
        b.idle(30)
    b.check(allow_drops=True)
    assert len(allocations(b, mark)) == 3

    # log appends: eight streams read the log while triggers arrive every cycle
    b.write(REG_LOOKAHEAD, 31)
    heads = []
    for i in range(8):
        head = b.names.spec(i % 4, 2)
        b.learn([head])
        b.noise(31, gap_every=1)
        heads.append(head)
    b.flush()
    b.check(allow_drops=True)
    mark = b.events_mark()
    for head in heads:
        b.trigger(head)
    b.noise(48)
    b.check(allow_drops=True)
    assert len(allocations(b, mark)) == 8
    b.read(0x44)
    b.read(0x4C)
    b.read_range(0x54, 1, 56)
    b.read_count(0x40, COUNT_ACCESSES)
    b.read_count(0x48, COUNT_PREFETCHES)
    b.read(0x60)
    ordered_checks(b)
    if revision:
        feedback_bursts(b)
        useful_counts(b)
    return b.end()


def ordered_checks(b):
    # the heads of two chains take streams 1 and 2, and an overwritten region then replaces stream
    # 0. its first read and those of two extensions of stream 2 hold stream 1's check in the request
    # register, so the checks of streams 2 and 0 wait together and go out oldest first. the failing
    # check ends stream 0 at edge 14 of its trigger, and the second overwritten region, six cycles
    # later in its window, extends it.
    b.reset()
    b.write(REG_AGE_LIMIT, 1)
    b.write(REG_LOOKAHEAD, 4)
    b.write(REG_STREAMS, 3)
    overwritten = [b.names.spec(0, 2), b.names.spec(1, 2)]
    b.learn(overwritten)
    b.flush()

    # old entries half a lap back, so the log does not lap stream 0 first
    noise_to(b, position_of(b, overwritten[0].region) + LOG_ENTRIES + LOG_ENTRIES // 2)
    chains = [sequence(b, [(number + i) % 4 for i in range(6)], sizes=[2] * 6) for number in range(3)]
    for chain in chains:
        b.learn(chain)
    b.flush()
    b.check()
    b.trigger(chains[0][0])
    b.check()
    b.read(0x4C)

    # the models end a failing check at edge 12 whatever the contention, so they let R allocate
    allocated = b.model.read(0x4C)
    b.trigger(chains[1][0])
    b.trigger(chains[2][0])
    b.trigger(overwritten[0])
    b.trigger(chains[2][1])
    b.trigger(chains[2][2])
    b.idle(3)
    b.trigger(overwritten[1])
    b.check(allow_drops=("log",))
    assert b.model.read(0x4C) == allocated + 4
    b.read_range(0x4C, allocated + 3, allocated + 3)
    b.read_range(0x50, 1, 1)


def feedback_bursts(b):
    # Thirty-two records of one region at one per cycle, used and unused in turn, make eight
    # updates that leave the pattern at 2 and drop nothing.
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 1)
    target = b.names.spec(1, 4)
    later = same_key(b, target, other_footprint(b, target))
    heads = [b.names.spec(0, 2), b.names.spec(2, 2)]
    b.learn([heads[0], target])
    b.flush()
    b.learn([heads[1], later])
    b.flush()
    b.check()
    check = key_check(target.key)
    b.feedback([(prefetch_word(target.region, i, 7, 7, check), i % 2 == 0) for i in range(32)])
    b.idle(60)
    b.read(0x60)
    b.write(REG_CONF_THRESHOLD, 3)
    b.trigger(heads[0])
    replay_of(b, target, False)
    b.write(REG_CONF_THRESHOLD, 2)
    b.trigger(heads[1])
    replay_of(b, later, True)

    # From 0, five used records and an unused one give the head +1 and the second update +2,
    # since its step is held at 3 as the records join. Records applied one by one would end at 2.
    target = b.names.spec(3, 4)
    later = same_key(b, target, other_footprint(b, target))
    heads = [b.names.spec(0, 2), b.names.spec(1, 2)]
    b.learn([heads[0], target])
    b.flush()
    b.learn([heads[1], later])
    b.flush()
    b.check()
    for _ in range(2):
        b.feedback([record_for(target, 0)])
        b.idle(20)
    b.feedback([record_for(target, i < 5) for i in range(6)])
    b.idle(60)
    b.write(REG_CONF_THRESHOLD, 3)
    b.trigger(heads[1])
    replay_of(b, later, True)
    b.write(REG_CONF_THRESHOLD, 1)
    b.read(0x60)

    # Records of one, two and three interleaved regions of one bank at one per cycle are all
    # queued or merged. Four regions overflow the queue.
    regions = [b.names.spec(2, 2) for _ in range(4)]
    b.learn(regions, miss=0)
    b.flush()
    b.check()
    for count in (1, 2, 3, 4):
        records = [record_for(regions[i % count], b.random.getrandbits(1)) for i in range(24)]
        b.feedback(records)
        b.idle(60)
        b.read(0x60)
    assert b.model.read(0x60) > 0


def useful_counts(b):
    # below a useful threshold of 2 a stream reads one entry ahead. Stream 4 reaches full degree
    # with two used records and is then replaced, and its new allocation starts again at a count
    # of 0. Stream 5 takes unused records at a count of 0, which leave the count where it is.
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 8)
    b.write(REG_USEFUL_THRESHOLD, 2)
    b.write(REG_STREAMS, 5)
    runs = [[b.names.spec(i % 4, 2)] + sequence(b, [(i + j) % 4 for j in range(1, 10)], sizes=[2] * 9)
            for i in range(7)]
    for run in runs:
        b.learn(run)
        b.flush()
    b.check()

    # streams 0 to 4 at one entry ahead
    mark = b.events_mark()
    for run in runs[:5]:
        b.trigger(run[0])
        b.idle(30)
    result = b.check()
    made = [event[2:] for event in allocations(b, mark)]
    assert [stream for stream, _ in made] == list(range(5))
    assert blocks_for(result, 4) == block_set(runs[4][1])

    # stream 4 at full degree
    phantom = b.names.spec(1, 2)
    used = prefetch_word(phantom.region, 0, 4, made[4][1], 0)
    b.feedback([(used, 1), (used, 1)])
    result = b.check()
    assert blocks_for(result, 4) == set().union(*(block_set(s) for s in runs[4][2:9]))

    # extensions leave stream 4 the least recently used, and the next repeat trigger replaces it
    for run in runs[:4]:
        b.trigger(run[1], miss=0, pc=run[1].pc ^ 0x6)
        b.idle(30)
    b.check()
    mark = b.events_mark()
    b.trigger(runs[5][0])
    result = b.check()
    assert [event[2] for event in allocations(b, mark)] == [4]
    assert blocks_for(result) == block_set(runs[5][1])

    # unused records at a count of 0
    b.write(REG_STREAMS, 6)
    mark = b.events_mark()
    b.trigger(runs[6][0])
    result = b.check()
    _, stream, epoch = allocations(b, mark)[0][1:]
    assert stream == 5
    assert blocks_for(result) == block_set(runs[6][1])
    unused = prefetch_word(phantom.region, 0, stream, epoch, 0)
    b.feedback([(unused, 0), (unused, 0)])
    b.idle(40)
    b.trigger(runs[6][1], miss=0, pc=runs[6][1].pc ^ 0x6)
    result = b.check()
    assert blocks_for(result) == block_set(runs[6][2])
    b.write(REG_USEFUL_THRESHOLD, 0)
    b.write(REG_STREAMS, 8)
    b.flush()
    b.check()


# resets

def case_core_reset(revision):
    b = Builder("core_reset", 707, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    first = sequence(b, [0, 1, 2, 3])
    second = sequence(b, [1, 2, 3])
    b.learn(first)
    b.flush()
    b.learn(second)
    b.flush()
    b.check()
    for address, value in ((REG_STREAMS, 5), (REG_LOOKAHEAD, 6), (REG_CONF_THRESHOLD, 3),
                           (REG_USEFUL_THRESHOLD, 0x44)):
        b.write(address, value)

    # prefetches wait at the port while accesses and feedback flow into the reset
    b.command(OP_PF_READY, arg=0)
    b.trigger(first[0])
    b.idle(40)
    b.command(OP_FEEDBACK, arg=2)
    b.noise(30)
    b.command(OP_WRITE_IN_RESET, count=REG_LOOKAHEAD, data=3)
    held = b.names.spec(2, 5)
    hold = 24
    b.each(lambda m: m.take_blocks())
    b.command(OP_CORE_RESET_HOLD, arg=49, count=hold,
              data=make_record(held.region, held.offset, held.pc, 1))
    b.time += hold
    b.each(lambda m: m.reset(b.time))
    b.names.clear()
    b.spare_key = {}
    b.phase_triggers = 0
    b.time += 3
    b.each(lambda m: m.access(b.time, make_record(held.region, held.offset, held.pc, 1)))
    b.time += 1
    b.command(OP_PF_READY, arg=1)
    b.noise(20)
    b.idle(50)
    b.command(OP_FEEDBACK, arg=0)
    b.idle(300)
    b.each(lambda m: m.write(REG_LOOKAHEAD, 3))
    b.check()
    for address in (REG_CTRL, REG_STREAMS, REG_LOOKAHEAD, REG_AGE_LIMIT, REG_CONF_THRESHOLD,
                    REG_USEFUL_THRESHOLD):
        b.read(address)
    b.counters()
    b.read_count(0x64, COUNT_FEEDBACK)
    b.read(0x60)

    # the access taken in the first cycle after the reset was learned
    rest = [o for o in range(32) if o != held.offset][:4]
    b.access([make_record(held.region, o, 0x77, 0) for o in rest])
    head = b.names.spec(0, 2)
    copy = b.names.spec_with(2, held.pc, held.offset, 1)
    b.learn([head, copy])
    b.write(REG_AGE_LIMIT, 4)
    keeper = b.names.spare_region(2)
    pc, offset = b.flush_key(2)
    touches = 0
    while b.open_entries(2, keep=(keeper, held.region)):
        b.access([make_record(keeper, offset, pc, 0)], spacing=3)
        touches += 1
        if touches % 2 == 0:
            b.access([make_record(held.region, rest[0], 0x77, 0)], spacing=3)
    b.close_with(2, keeper, pc, offset)
    b.flush()
    b.check()
    b.write(REG_LOOKAHEAD, 1)
    b.trigger(head)
    result = b.check()
    expected = {(copy.region << 5) | o for o in [held.offset] + rest}
    assert blocks_for(result) == expected, "the held access is not what the replay shows"

    # history from before the reset is gone in every bank
    for spec in first + second:
        b.trigger(spec, pc=spec.pc ^ 0x5A)
        b.idle(20)
    b.check()
    assert b.model.counters["allocated"] == 1
    b.read(0x4C)
    b.read(0x50)

    # a core reset while a register write is in flight, at several delays
    for delay in (0, 2, 4, 7, 11, 16):
        b.command(OP_CORE_RESET_WRITE, arg=delay, count=REG_AGE_LIMIT, data=0x11)
        b.time += delay + 60
        b.each(lambda m: m.reset(b.time))
        b.names.clear()
        b.spare_key = {}
        b.phase_triggers = 0
        b.idle(320)
        b.command(OP_READ_EITHER, count=REG_AGE_LIMIT, data=(0x11 << 32) | CONTROL_RESET[REG_AGE_LIMIT])
        b.time += REG_TIME
        b.read(REG_STREAMS)
        b.write(REG_AGE_LIMIT, 4)
    head = b.names.spec(3, 2)
    b.learn([head] + sequence(b, [0, 1]))
    b.flush()
    b.check()
    b.trigger(head)
    b.check()
    b.counters()

    # All eight streams are lapped, so they are idle, with epoch 1, at the next reset. The reset
    # must clear them although none is busy, and the streams after it start again at epoch 1.
    b.reset()
    for lap_round in range(2):
        b.write(REG_AGE_LIMIT, 4)
        b.write(REG_LOOKAHEAD, 1)
        heads = []
        for number in range(8):
            head = b.names.spec(number % 4, 2)
            b.learn([head, b.names.spec((number + 1) % 4, 2)])
            heads.append(head)
        b.flush()
        b.check()
        mark = b.events_mark()
        for head in reversed(heads):
            b.trigger(head)
            b.idle(20)
        result = b.check()
        assert sorted(result) == list(range(8))
        assert {e[3] for e in allocations(b, mark)} == {1}
        if lap_round == 0:
            b.noise(LOG_ENTRIES + 40, gap_every=3)
            b.check()
            assert not any(stream.valid for model in b.models for stream in model.streams)
            b.reset()
    b.counters()
    if revision:
        feedback_resets(b)

    # A core reset falls at each half cycle from the request of a read to past its acknowledge.
    # The read returns the value from before the reset or the reset value, and the former wherever
    # cfg_ack rises in the reset.
    for half_cycles in range(2, 41):
        b.write(REG_AGE_LIMIT, 0x5A)
        b.command(OP_CORE_RESET_READ, arg=half_cycles, count=REG_AGE_LIMIT,
                  data=(CONTROL_RESET[REG_AGE_LIMIT] << 32) | 0x5A)
        b.time += half_cycles // 2 + 60
        b.each(lambda m: m.reset(b.time))
    b.names.clear()
    b.spare_key = {}
    b.phase_triggers = 0
    b.idle(320)
    b.read(REG_AGE_LIMIT)
    return b.end()


def feedback_resets(b):
    # Stream 3 issues blocks in epoch 1 before a core reset.
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 1)
    heads = []
    for number in range(4):
        head = b.names.spec(number, 2)
        b.learn([head, b.names.spec((number + 1) % 4, 2)])
        heads.append(head)
    b.flush()
    b.check()
    for head in heads:
        b.trigger(head)
        b.idle(20)
    result = b.check()
    old_word = result[3][0][0]

    # A record is offered at every edge through the next reset and after it. The first 251 that
    # the port takes reach the banks during the walk and are discarded, and the rest fail their
    # lookup and are counted.
    b.feedback_reset(old_word, 0, 262, phase=49)
    b.read(0x60)
    b.read_count(0x64, COUNT_FEEDBACK)

    # The first allocation of stream 3 after the reset takes epoch 1 again, so a used record for
    # the block issued before the reset raises its count and takes it to full degree.
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_LOOKAHEAD, 2)
    b.write(REG_USEFUL_THRESHOLD, 1)
    runs = []
    for number in range(4):
        run = sequence(b, [number, (number + 1) % 4, (number + 2) % 4], sizes=[2] * 3)
        b.learn(run)
        runs.append(run)
    b.flush()
    b.check()
    mark = b.events_mark()
    for run in runs:
        b.trigger(run[0])
        b.idle(20)
    result = b.check()
    assert [e[2:] for e in allocations(b, mark)] == [(n, 1) for n in range(4)]
    assert blocks_for(result) == set().union(*(block_set(run[1]) for run in runs))
    b.feedback([(old_word, 1)])
    result = b.check()
    assert sorted(result) == [3] and blocks_for(result) == block_set(runs[3][2])
    b.read(0x60)
    b.write(REG_USEFUL_THRESHOLD, 0)
    result = b.check()
    assert sorted(result) == [0, 1, 2]
    b.counters()


def case_cfg_reset(revision):
    b = Builder("cfg_reset", 808, revision=revision)
    b.reset()
    b.write(REG_AGE_LIMIT, 4)
    b.write(REG_STREAMS, 5)
    b.write(REG_LOOKAHEAD, 6)
    b.noise(8, gap_every=2)
    b.flush()
    seq = sequence(b, [0, 1, 2, 3, 0])
    b.learn(seq)
    b.flush()
    b.check()

    # the core goes on through a register-port reset
    b.command(OP_CFG_RESET_PULSE, count=3)
    b.trigger(seq[0])
    b.idle(20)
    b.noise(16, gap_every=1)
    b.check()

    # a register-port reset during a write keeps the old or the new value
    for delay in range(0, 9):
        value = 0x10 + delay
        b.command(OP_CFG_RESET_WRITE, arg=delay, count=REG_LOOKAHEAD, data=value)
        b.time += 60
        b.command(OP_READ_EITHER, count=REG_LOOKAHEAD, data=(value << 32) | 6)
        b.time += REG_TIME
        b.read(REG_STREAMS)
        b.read(REG_AGE_LIMIT)
        b.write(REG_LOOKAHEAD, 6)

    # an acknowledge from before the reset never answers the next request
    for delay in range(1, 11):
        b.command(OP_CFG_STALE_READ, arg=delay, count=0x0000, data=(REG_STREAMS << 32) | 5)
        b.time += 80
    b.read(REG_LOOKAHEAD)
    b.counters()

    # in test mode both reset pins act at the next edge, here with new regions in flight
    in_flight = [make_record(b.names.region(i % 4), 3, 0x3A3A, 1) for i in range(8)]
    b.command(OP_TEST_MODE_RESETS, arg=len(in_flight), count=REG_STREAMS,
              data=CONTROL_RESET[REG_STREAMS])
    b.records.extend(in_flight)
    b.time += len(in_flight) + 4
    b.each(lambda m: m.reset(b.time))
    b.time += 3 * REG_TIME
    return b.end()


def case_regmap(revision):
    b = Builder("regmap", 909, revision=revision)
    b.reset()
    b.read(REG_ID)
    for address in sorted(CONTROL_RESET):
        b.read(address)
    for address in sorted(COUNTERS):
        b.read(address)
    for address in sorted(CONTROL_MASK):
        for value in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
            b.write(address, value)
            b.read(address)
    for address in [REG_ID] + sorted(COUNTERS):
        b.write(address, 0xFFFFFFFF)
        b.read(address)
    for address in (0x001C, 0x0020, 0x003C, 0x0068, 0x0080, 0x0100, 0x8004, 0xFFFC):
        b.write(address, 0xFFFFFFFF)
        b.read(address)
    b.write(0x0009, 3)
    b.read(REG_STREAMS)
    b.read(0x000B)
    for address, value in sorted(CONTROL_RESET.items()):
        b.write(address, value)
        b.read(address)
    return b.end()


# sustained workload

WORKLOAD_ACCESSES = 16000


def region_records(b, spec, hot):
    rnd = b.random
    records = [make_record(spec.region, spec.offset, spec.pc, 1)]
    rest = [o for o in offsets(spec.footprint) if o != spec.offset]
    rnd.shuffle(rest)
    for o in rest:
        if rnd.random() < 0.15:
            region, offset = rnd.choice(hot)
            records.append(make_record(region, offset, rnd.getrandbits(23), 0))
        records.append(make_record(spec.region, o, rnd.getrandbits(23), rnd.getrandbits(1)))
    return records


def predicted_blocks(model):
    # a logged region with any footprint ever stored under its key
    stored = {}
    for bank, key, footprint, _ in model.generations:
        stored[(bank, key)] = stored.get((bank, key), 0) | footprint
    blocks = {}
    for region, key in model.logged:
        footprint = stored.get((bank_of(region), key), 0)
        for o in offsets(footprint):
            block = (region << 5) | o
            blocks[block] = blocks.get(block, 0) | (1 << key_check(key))
    return blocks


def repeat_distance(model, result):
    shortest = None
    for stream, lists in result.items():
        last = {}
        for index, word in enumerate(lists[0]):
            key = (word >> 2) & 0x7, word >> 8
            if key in last:
                gap = index - last[key]
                shortest = gap if shortest is None else min(shortest, gap)
            last[key] = index
    return shortest


def case_workload(revision):
    b = Builder("workload", 1001, variants=[(a, 1) for a in range(8, 25)], strict=False,
                revision=revision)
    rnd = b.random
    b.reset()
    allow_at = len(b.commands)
    b.command(OP_MODE, arg=MODE_ALLOWED)
    b.command(OP_PF_READY, arg=2, count=90)
    b.command(OP_FEEDBACK, arg=1)

    sequences = []
    for _ in range(14):
        length = rnd.randint(5, 12)
        sequences.append([b.names.spec(rnd.randrange(4), rnd.randint(3, 14)) for _ in range(length)])
    hot = [(b.names.spare_region(bank), rnd.randrange(32)) for bank in range(4) for _ in range(2)]
    records = []
    while len(records) < WORKLOAD_ACCESSES:
        if rnd.random() < 0.75:
            for spec in rnd.choice(sequences):
                records.extend(region_records(b, spec, hot))
        else:
            for _ in range(rnd.randint(3, 8)):
                bank = rnd.randrange(4)
                pc, offset = b.names.key(bank)
                spec = Spec(b.names.spare_region(bank), offset, pc,
                            b.names.footprint(offset, rnd.randint(1, 4)))
                records.extend(region_records(b, spec, hot))
    records = records[:WORKLOAD_ACCESSES]
    for start in range(0, len(records), 2000):
        b.access(records[start:start + 2000])
        b.command(OP_READ_LIVE, arg=COUNT_ACCESSES, count=0x40)
    b.idle(800)
    b.command(OP_PF_READY, arg=1)
    b.idle(400)
    b.command(OP_FEEDBACK, arg=0)
    b.idle(100)

    allowed = {}
    shortest = None
    triggers = []
    for model in b.models:
        for block, mask in predicted_blocks(model).items():
            allowed[block] = allowed.get(block, 0) | mask
        gap = repeat_distance(model, model.take_blocks())
        if gap is not None:
            shortest = gap if shortest is None else min(shortest, gap)
        triggers.append(model.counters["triggers"])
    # masking shortens a stream's run of blocks, so the final revision checks no repeat distance
    window = max(4, min(256, (shortest or 512) // 2)) if not revision else 0
    b.allowed = [(mask, block) for block, mask in sorted(allowed.items())]
    b.commands.insert(allow_at, (OP_ALLOW, 0, len(b.allowed), 0))
    b.commands.insert(allow_at + 1, (OP_DUP_WINDOW, 0, window, 0))

    b.read_count(0x40, COUNT_ACCESSES)
    b.read_count(0x48, COUNT_PREFETCHES)
    b.read_count(0x64, COUNT_FEEDBACK)
    b.read_count(0x4C, COUNT_EPOCHS)
    b.read_range(0x44, min(triggers), max(triggers))
    slack = max(triggers) // 50
    for address in (0x54, 0x58, 0x5C):
        b.read_range(address, 0, slack)
    if revision:
        b.command(OP_DROP_SHARE)
        b.time += 2 * REG_TIME
    else:
        b.read(0x60)
    return b.end()


CASE_FUNCTIONS = [case_latency, case_directed, case_sweep, case_regions, case_memories, case_logwrap,
                  case_stall, case_drops, case_core_reset, case_cfg_reset, case_regmap, case_workload]


BASE_ONLY = 1
FINAL_ONLY = 2
BOTH = 3


def build(job):
    index, revision = job
    return CASE_FUNCTIONS[index](revision).text(BOTH)


def generate(names=None):
    # A case whose files are the same in both revisions is written once for both. Otherwise the
    # final revision's files go to tests/cases/final.
    chosen = [i for i, f in enumerate(CASE_FUNCTIONS) if not names or f.__name__[5:] in names]
    jobs = [(i, r) for i in chosen for r in (0, 1)]
    with multiprocessing.Pool(3) as pool:
        texts = dict(zip(jobs, pool.map(build, jobs)))
    files = {}
    for i in chosen:
        name = CASE_FUNCTIONS[i].__name__[len("case_"):]
        base, final = texts[i, 0], texts[i, 1]
        if base == final:
            sets = [("", base)]
        else:
            sets = [("", relabel(base, BASE_ONLY)), ("final/", relabel(final, FINAL_ONLY))]
        for folder, text in sets:
            for kind, body in text.items():
                files["%s%s_%s.hex" % (folder, name, kind)] = body
    return files


def relabel(text, revisions):
    cmd = text["cmd"].split("\n")
    first = "%02x%06x" % (OP_REVISIONS, BOTH)
    assert cmd[1].startswith(first)
    cmd[1] = "%02x%06x" % (OP_REVISIONS, revisions) + cmd[1][len(first):]
    return dict(text, cmd="\n".join(cmd))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare tests/cases with freshly generated files")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    files = generate(args.only)
    if args.check:
        failed = False
        for name, text in sorted(files.items()):
            path = os.path.join(CASES, name)
            if not os.path.exists(path):
                print("missing: tests/cases/%s" % name)
                failed = True
                continue
            with open(path) as handle:
                stored = handle.read()
            if stored != text:
                diff = list(difflib.unified_diff(stored.splitlines(), text.splitlines(), lineterm="",
                                                 n=0))
                print("differs: tests/cases/%s (%d lines)" % (name, len(diff)))
                for line in diff[:6]:
                    print("  " + line)
                failed = True
        if not args.only:
            for name in stored_cases():
                if name not in files:
                    print("not generated: tests/cases/%s" % name)
                    failed = True
        print("cases %s" % ("differ" if failed else "match"))
        return 1 if failed else 0
    os.makedirs(os.path.join(CASES, "final"), exist_ok=True)
    for name in stored_cases():
        case = os.path.basename(name).rsplit("_", 1)[0]
        if name not in files and (not args.only or case in args.only):
            os.remove(os.path.join(CASES, name))
    for name, text in sorted(files.items()):
        with open(os.path.join(CASES, name), "w") as handle:
            handle.write(text)
    print("wrote %d files to tests/cases" % len(files))
    return 0


def stored_cases():
    names = []
    for folder in ("", "final/"):
        path = os.path.join(CASES, folder)
        if os.path.isdir(path):
            names += [folder + n for n in sorted(os.listdir(path)) if n.endswith(".hex")]
    return names


if __name__ == "__main__":
    sys.exit(main())

import bisect

REGION_BITS = 35
LOG_ENTRIES = 2048
ACTIVE_REGIONS = 24
WALK_CYCLES = 256
STREAMS = 8
STAGING_ENTRIES = 32
QUEUE_DEPTH = 4

# pipeline offsets from the edge at which the access port samples a record
BANK_EDGE = 4
LOG_EDGE = 5
HIT_EDGE = 7
OWN_CHECK_DELAY = 3
CHECK_EDGE = 12
# an append and a log read of its position this close are not ordered by the model
OVERWRITE_SLACK = 4
WINDOW_ENTRIES = 64
PATTERN_DELAY = 4
FIRST_BLOCK_DELAY = 9

# the reset synchronizer and the first register take up to four cycles before the walk starts
RESET_SYNC = 4

# confidence updates of the final revision, in edges after the feedback port takes a record
CONF_QUEUE_EDGE = 4
USEFUL_EDGE = 2
CONF_QUEUE_DEPTH = 4
# a lookup sees the old index entry up to the seventh edge after a trigger and the new one from the
# ninth
LOOKUP_OLD = 7
LOOKUP_NEW = 9
# a register write takes effect at an edge the bench cannot place within its access
REG_WINDOW = 48

# uncertainty windows for ordering a generation write against a pattern read
GEN_WINDOW = 10
READ_WINDOW = 8

REG_ID = 0x00
REG_CTRL = 0x04
REG_STREAMS = 0x08
REG_LOOKAHEAD = 0x0C
REG_AGE_LIMIT = 0x10
REG_CONF_THRESHOLD = 0x14
REG_USEFUL_THRESHOLD = 0x18

CONTROL_RESET = {
    REG_CTRL: 0x1,
    REG_STREAMS: 0x8,
    REG_LOOKAHEAD: 0x8,
    REG_AGE_LIMIT: 0x20,
    REG_CONF_THRESHOLD: 0x1,
    REG_USEFUL_THRESHOLD: 0x0,
}

CONTROL_MASK = {
    REG_CTRL: 0x1,
    REG_STREAMS: 0xF,
    REG_LOOKAHEAD: 0x1F,
    REG_AGE_LIMIT: 0xFF,
    REG_CONF_THRESHOLD: 0x3,
    REG_USEFUL_THRESHOLD: 0xFF,
}

COUNTERS = {
    0x40: "accesses",
    0x44: "triggers",
    0x48: "prefetches",
    0x4C: "allocated",
    0x50: "cancelled",
    0x54: "log_drops",
    0x58: "index_drops",
    0x5C: "gen_drops",
    0x60: "conf_drops",
    0x64: "feedback",
}

ID_BASE = 0x5350_0000


class HazardError(Exception):
    pass


def bank_of(region):
    fold = (region >> 34) & 1
    for pair in range(17):
        fold ^= (region >> (2 * pair)) & 3
    return fold


def index_row(region):
    return (region >> 2) & 0xFF


def index_tag(region):
    return (region >> 10) & 0xFFFFFF


def pattern_row(key):
    return (key & 0xFF) ^ ((key >> 8) & 0xFF) ^ ((key >> 16) & 0xFF) ^ ((key >> 24) & 0xF)


def key_check(key):
    fold = 0
    for pair in range(14):
        fold ^= (key >> (2 * pair)) & 3
    return fold


def make_key(pc, offset):
    return ((pc & 0x7FFFFF) << 5) | (offset & 0x1F)


def make_record(region, offset, pc, miss):
    return (region << 29) | (offset << 24) | ((pc & 0x7FFFFF) << 1) | (miss & 1)


def split_record(record):
    region = (record >> 29) & ((1 << REGION_BITS) - 1)
    offset = (record >> 24) & 0x1F
    pc = (record >> 1) & 0x7FFFFF
    miss = record & 1
    return region, offset, pc, miss


def prefetch_word(region, offset, stream, epoch, check):
    block = (region << 5) | offset
    return (block << 8) | (stream << 5) | (epoch << 2) | check


def offsets(footprint):
    return [i for i in range(32) if (footprint >> i) & 1]


def lap(position):
    return (position >> 11) & 1


class ActiveEntry:
    __slots__ = ("region", "footprint", "key", "age")

    def __init__(self, region, footprint, key):
        self.region = region
        self.footprint = footprint
        self.key = key
        self.age = 0


class GenerationWrite:
    __slots__ = ("order", "early", "late", "key", "footprint")

    def __init__(self, order, early, late, key, footprint):
        self.order = order
        self.early = early
        self.late = late
        self.key = key
        self.footprint = footprint

    def apply(self, ways, last, final):
        ways = list(ways)
        chosen = None
        for way in (0, 1):
            if ways[way] is not None and ways[way][0] == self.key:
                chosen = way
        if chosen is not None:
            confidence = ways[chosen][2]
            if final and ways[chosen][1] == self.footprint:
                confidence = min(confidence + 1, 3)
        else:
            for way in (0, 1):
                if chosen is None and ways[way] is None:
                    chosen = way
            if chosen is None:
                chosen = 1 - last
            confidence = 2
        ways[chosen] = (self.key, self.footprint, confidence)
        return tuple(ways), chosen


class ConfidenceWrite:
    # A pattern read that captures its row after the update's read sees the new value, so the
    # state is visible from half an edge after that read.
    __slots__ = ("order", "early", "late", "key", "step", "dropped")

    def __init__(self, order, key, step):
        self.order = order
        self.early = order + 0.5
        self.late = order + 0.5
        self.key = key
        self.step = step
        self.dropped = False

    def apply(self, ways, last, final):
        for way in (0, 1):
            if ways[way] is not None and ways[way][0] == self.key:
                key, footprint, confidence = ways[way]
                ways = list(ways)
                ways[way] = (key, footprint, max(0, min(3, confidence + self.step)))
                self.dropped = False
                return tuple(ways), last
        self.dropped = True
        return ways, last


class RowHistory:

    def __init__(self, start, final):
        self.start = start
        self.final = final
        self.events = []
        self.free = []
        self.cache = None

    def add(self, event):
        self.events.append(event)
        self.cache = None

    def free_order(self, first, second):
        # contention leaves the order of these two read-modify-writes open
        self.free.append((first, second))
        self.cache = None

    def variants(self):
        if self.cache is None:
            ordered = sorted(self.events, key=lambda e: e.order)
            orders = [ordered]
            for first, second in self.free:
                swapped = list(ordered)
                i, j = swapped.index(first), swapped.index(second)
                swapped[i], swapped[j] = swapped[j], swapped[i]
                orders.append(swapped)

            # the sorted order goes last, so that the drop flags of confidence writes follow it
            self.cache = []
            for order in reversed(orders):
                ways = (None, None)
                last = 0
                states = [(self.start, self.start, ways, None)]
                for event in order:
                    ways, last = event.apply(ways, last, self.final)
                    states.append((event.early, event.late, ways, event))
                self.cache.insert(0, (states, last))
        return self.cache

    def states(self):
        return self.variants()[0]

    def current(self):
        return self.states()[0][-1][2]

    @property
    def last_way(self):
        return self.states()[1]

    def before(self, order):
        ways = (None, None)
        last = 0
        for event in sorted(self.events, key=lambda e: e.order):
            if event.order >= order:
                break
            ways, last = event.apply(ways, last, self.final)
        return ways

    def results(self, key, early, late, exact_late=None, threshold=0):
        # exact_late bounds the read against confidence writes, whose read edge is exact
        if exact_late is None:
            exact_late = late
        possible = []
        for states, _ in self.variants():
            count = len(states)
            for i in range(count):
                write_early, _, ways, event = states[i]
                if i > 0:
                    bound = exact_late if isinstance(event, ConfidenceWrite) else late
                    if write_early > bound:
                        continue
                if i + 1 < count and states[i + 1][1] < early:
                    continue
                footprint = 0
                for way in ways:
                    if way is not None and way[0] == key:
                        footprint = way[1] if way[2] >= threshold else 0
                if footprint not in possible:
                    possible.append(footprint)
        return possible


class Update:
    __slots__ = ("region", "check", "step", "since", "phase", "ready", "leave", "key", "rival")

    def __init__(self, region, check, step, since):
        self.region = region
        self.check = check
        self.step = step
        self.since = since
        self.phase = "lookup"
        self.ready = None
        self.leave = None
        self.key = None
        self.rival = None


class Bank:
    def __init__(self, model, number):
        self.model = model
        self.number = number
        self.clear(0)

    def clear(self, walk_start):
        self.entries = [None] * self.model.active_regions
        self.index = {}
        self.last_trigger_row = {}
        self.rows = {}
        self.walk_start = walk_start
        self.walk_end = walk_start + WALK_CYCLES
        self.index_reads = []
        self.index_writes = []
        self.gen_writes = []

        # memory users that the final revision's confidence updates meet
        self.index_history = {}
        self.triggers = []
        self.exact_reads = set()
        self.read_windows = []
        self.gen_queue = []
        self.conf_arrivals = []
        self.conf_events = []
        self.queue_drops = []
        self.lookup_drops = []
        self.sim_edge = walk_start
        self.sim_queue = []
        self.sim_gen = []
        self.sim_rmw = None
        self.sim_arrival = 0
        self.sim_gen_index = 0

    def row(self, number):
        if number not in self.rows:
            self.rows[number] = RowHistory(self.walk_end, self.model.revision == 1)
        return self.rows[number]

    def in_walk(self, edge, what):
        margin = RESET_SYNC + 2
        if self.walk_start - margin <= edge < self.walk_start + WALK_CYCLES + margin:
            if edge < self.walk_start or edge >= self.walk_end:
                self.model.hazard("%s in bank %d at edge %d is at the end of the initialization walk"
                                  % (what, self.number, edge))
            return edge < self.walk_end
        return False

    def access(self, time, region, offset, key):
        model = self.model
        used = None
        trigger = False
        evicted = False
        closed = []
        for i, entry in enumerate(self.entries):
            if entry is not None and entry.region == region:
                used = i
        if used is not None:
            entry = self.entries[used]
            entry.footprint |= 1 << offset
            entry.age = 0
        else:
            trigger = True
            for i, entry in enumerate(self.entries):
                if entry is None and used is None:
                    used = i
            if used is None:
                oldest = max(entry.age for entry in self.entries)
                used = [entry.age for entry in self.entries].index(oldest)
                victim = self.entries[used]
                closed.append((victim.key, victim.footprint, victim.region, False))
                evicted = True
                model.evictions += 1
            self.entries[used] = ActiveEntry(region, 1 << offset, key)
        for i, entry in enumerate(self.entries):
            if entry is not None and i != used:
                entry.age = min(entry.age + 1, 255)
        limit = model.registers[REG_AGE_LIMIT]
        if limit != 0 and not evicted:
            for i, entry in enumerate(self.entries):
                if entry is not None and i != used and entry.age >= limit:
                    closed.append((entry.key, entry.footprint, entry.region, True))
                    self.entries[i] = None
                    break
        for key_closed, footprint, region_closed, closing in closed:
            self.generation(time, key_closed, footprint, region_closed, closing)
        return trigger

    def generation(self, time, key, footprint, region, closing=False):
        model = self.model
        edge = time + BANK_EDGE
        model.generations.append((self.number, key, footprint, region))
        if self.in_walk(edge + 1, "generation write"):
            return
        self.gen_writes.append(edge + 1)
        backlog = sum(1 for start in self.gen_writes if start > edge - 4 * QUEUE_DEPTH)

        # An eviction's write is queued at edge 4 and a closing's at edge 5. Both start their
        # read-modify-write at the next edge unless the pattern memories are busy.
        queued = edge + (1 if closing else 0)
        event = GenerationWrite(queued + 1, edge + 1, edge + 1 + GEN_WINDOW + 3 * backlog, key,
                                footprint)
        self.row(pattern_row(key)).add(event)
        self.gen_queue.append((queued, event))

    def index_lookup(self, time, region):
        edge = time + BANK_EDGE
        row = index_row(region)
        if self.in_walk(edge, "index read"):
            return None
        self.index_reads.append(edge)
        self.triggers.append(time)
        if self.last_trigger_row.get(row) == time - 1:
            return None
        stored = self.index.get(row)
        if stored is None or stored[0] != index_tag(region):
            return None
        return stored

    def index_write(self, time, region, position, key):
        row = index_row(region)
        self.last_trigger_row[row] = time
        edge = time + BANK_EDGE + 2
        if self.in_walk(edge, "index write"):
            return
        self.index_writes.append(edge)
        self.index[row] = (index_tag(region), position, key, region)
        self.index_history.setdefault(row, []).append((time, index_tag(region), key))

    def pattern_read(self, key, early, late, exact=False, threshold=0):
        if early < self.walk_end + RESET_SYNC:
            self.model.hazard("pattern read during the walk")
            return [0]
        if exact:
            self.exact_reads.add(early)
        else:
            self.read_windows.append((early, late))
        return self.row(pattern_row(key)).results(key, early, late, early if exact else late,
                                                  threshold)

    def queue_peaks(self, since=None):
        since = -1 if since is None else since
        reads = set(self.index_reads)
        peak_index = 0
        for entry_delay in (0, 1):
            pending = []
            for start in sorted(w for w in self.index_writes if w >= since):
                start += entry_delay
                pending = [p for p in pending if p >= start]
                free = [c for c in range(start, start + 64) if c not in reads]
                finish = free[len(pending)] if len(free) > len(pending) else start + 64
                pending.append(finish)
                peak_index = max(peak_index, len(pending))
        peak_gen = 0
        pending = []
        for start in sorted(w for w in self.gen_writes if w >= since):
            pending = [p for p in pending if p >= start]
            finish = max([start] + pending) + 3
            pending.append(finish)
            peak_gen = max(peak_gen, len(pending))
        return peak_index, peak_gen

    # confidence updates (final revision)

    def confidence_record(self, edge, region, check, step, aligned=False):
        if not aligned and self.walk_end - 2 <= edge <= self.walk_end + 2:
            self.model.hazard("feedback record in bank %d reaches the queue at the end of the walk"
                              % self.number)
        self.conf_arrivals.append((edge, region, check, step))

    def index_at(self, row, edge):
        found = None
        for time, tag, key in self.index_history.get(row, []):
            if time + LOOKUP_NEW <= edge:
                found = (tag, key)
            elif time + LOOKUP_OLD < edge:
                self.model.hazard("lookup in bank %d at edge %d races the rewrite of row %d"
                                  % (self.number, edge, row))
        return found

    def read_unsure(self, edge):
        return any(early <= edge <= late for early, late in self.read_windows)

    def lookup_blocked(self, edge):
        # the trigger read and the position write of a trigger hold the index memory, and the
        # model does not place the write to the edge, so a lookup near a trigger is not decided
        for time in reversed(self.triggers):
            if time + BANK_EDGE - 1 <= edge <= time + BANK_EDGE + 6:
                return True
            if time + BANK_EDGE + 6 < edge:
                break
        return False

    def settle(self, until):
        model = self.model
        edge = self.sim_edge
        while edge < until:
            queue = self.sim_queue
            if not queue and self.sim_rmw is None and not self.sim_gen:
                upcoming = []
                if self.sim_arrival < len(self.conf_arrivals):
                    upcoming.append(self.conf_arrivals[self.sim_arrival][0])
                if self.sim_gen_index < len(self.gen_queue):
                    upcoming.append(self.gen_queue[self.sim_gen_index][0])
                if not upcoming:
                    edge = until
                    break
                edge = max(edge, min(upcoming))
                if edge >= until:
                    break
            while self.sim_gen_index < len(self.gen_queue) and \
                    self.gen_queue[self.sim_gen_index][0] <= edge:
                self.sim_gen.append(self.gen_queue[self.sim_gen_index])
                self.sim_gen_index += 1
            read_busy = edge in self.exact_reads
            head = queue[0] if queue else None
            leaving = False

            # pattern ways: the write of the read-modify-write in flight, then a new read
            ended = False
            rmw = self.sim_rmw
            if rmw is not None:
                kind, start, _ = rmw
                if kind == "none" and edge >= start + 2:
                    ended = True
                elif kind != "none" and edge >= start + 2 and not read_busy:
                    ended = True
                if ended:
                    self.sim_rmw = None
                    if kind != "gen":
                        leaving = True
                        head.leave = edge
            if self.sim_rmw is None and not ended and read_busy and head is not None and \
                    head.phase == "read" and edge >= head.ready:
                # A pattern read holds off the update, and a generation write of its row queued at
                # this edge then starts first, which without the read would start second.
                for queued, event in self.sim_gen:
                    if queued == edge and pattern_row(event.key) == pattern_row(head.key):
                        head.rival = event
            if self.sim_rmw is None and not ended and not read_busy:
                waiting = [entry for entry in self.sim_gen if entry[0] < edge]
                if waiting:
                    entry = waiting[0]
                    self.sim_gen.remove(entry)
                    entry[1].order = edge
                    self.row(pattern_row(entry[1].key)).cache = None
                    self.sim_rmw = ("gen", edge, None)
                elif head is not None and head.phase == "read" and edge >= head.ready:
                    if self.read_unsure(edge):
                        model.hazard("confidence update in bank %d reads its row at edge %d "
                                     "while a pattern read may" % (self.number, edge))
                    update = ConfidenceWrite(edge, head.key, head.step)
                    row = self.row(pattern_row(head.key))
                    row.add(update)
                    if head.rival is not None:
                        row.free_order(head.rival, update)
                    self.conf_events.append(update)
                    found = any(way is not None and way[0] == head.key for way in row.before(edge))
                    update.dropped = not found
                    head.phase = "write"
                    self.sim_rmw = ("conf" if found else "none", edge, update)

            # index memory: the lookup of the head
            if head is not None and head.phase == "lookup" and edge > head.since:
                if self.lookup_blocked(edge):
                    model.hazard("lookup in bank %d at edge %d meets a trigger"
                                 % (self.number, edge))
                else:
                    stored = self.index_at(index_row(head.region), edge)
                    if stored is None or stored[0] != index_tag(head.region) or \
                            key_check(stored[1]) != head.check:
                        head.phase = "drop"
                        head.leave = edge + 2
                    else:
                        head.phase = "read"
                        head.ready = edge + 2
                        head.key = stored[1]
            if head is not None and head.phase == "drop" and head.leave == edge:
                leaving = True
                self.lookup_drops.append(edge)

            # a record reaching the queue sees it as it stands before the edge
            while self.sim_arrival < len(self.conf_arrivals) and \
                    self.conf_arrivals[self.sim_arrival][0] <= edge:
                _, region, check, step = self.conf_arrivals[self.sim_arrival]
                self.sim_arrival += 1
                if edge < self.walk_end:
                    continue
                joined = [u for u in queue[1:] if u.region == region and u.check == check]
                if joined:
                    joined[0].step = max(-3, min(3, joined[0].step + step))
                elif len(queue) < CONF_QUEUE_DEPTH or leaving:
                    queue.append(Update(region, check, step, edge))
                else:
                    self.queue_drops.append(edge)
            if leaving:
                queue.pop(0)
                if queue:
                    queue[0].since = edge
            edge += 1
        self.sim_edge = max(self.sim_edge, edge)

    def busy(self):
        return bool(self.sim_queue) or self.sim_rmw is not None or \
            self.sim_arrival < len(self.conf_arrivals)

    def conf_drops(self, until):
        count = len([e for e in self.queue_drops if e <= until])
        count += len([e for e in self.lookup_drops if e <= until])
        count += len([u for u in self.conf_events if u.dropped and u.order + 2 <= until])
        return count

    def last_conf_drop(self):
        edges = self.queue_drops + self.lookup_drops
        edges += [u.order + 2 for u in self.conf_events if u.dropped]
        return max(edges) if edges else -1


class Token:
    __slots__ = ("stream", "epoch", "region", "key", "bank", "early", "late", "ready", "finish",
                 "position", "discarded", "phase", "exact", "threshold")

    def __init__(self, stream, epoch, region, key, bank, early, late, position, exact=False,
                 threshold=0):
        self.stream = stream
        self.epoch = epoch
        self.region = region
        self.key = key
        self.bank = bank
        self.early = early
        self.late = late
        self.position = position
        self.ready = early + FIRST_BLOCK_DELAY - PATTERN_DELAY
        self.finish = self.ready
        self.discarded = False
        self.phase = 0
        self.exact = exact
        self.threshold = threshold


class Stream:
    def __init__(self, number):
        self.number = number
        self.valid = False
        self.epoch = 0
        self.region = 0
        self.position = 0
        self.low = 0
        self.start = 0
        self.read = 0
        self.limit = 0
        self.recency = -1
        self.next_time = 0
        self.limit_time = {}
        self.tokens = []
        self.allocated_at = 0
        self.count = 0
        self.full = True
        self.check_end = None


class Model:
    def __init__(self, active_regions=16, revision=0, strict=True, read_interval=1):
        self.active_regions = active_regions
        self.revision = revision
        self.strict = strict
        self.read_interval = read_interval
        self.hazards = []
        self.generations = []
        self.logged = []
        self.evictions = 0
        self.events = []
        self.registers = dict(CONTROL_RESET)
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.banks = [Bank(self, b) for b in range(4)]
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.memory = [None] * LOG_ENTRIES
        self.entry_time = {}
        self.write_pointer = 0
        self.recency = 0
        self.port = set()
        self.issue_free = 0
        self.outstanding = []
        self.tokens = []
        self.phase = 0
        self.now = 0
        self.clock = 0
        self.reset(0)

    def hazard(self, text):
        self.hazards.append("edge %d: %s" % (self.now, text))
        if self.strict:
            raise HazardError(self.hazards[-1])

    def reset(self, time):
        self.now = time
        self.clock = time
        self.registers = dict(CONTROL_RESET)
        self.counters = {name: 0 for name in COUNTERS.values()}
        for bank in self.banks:
            bank.clear(time + RESET_SYNC)
        for stream in self.streams:
            self.discard(stream, time, check=False)
            stream.valid = False
            stream.check_end = None
            stream.epoch = 0
            stream.recency = -1
            stream.count = 0
            stream.full = True
        self.write_pointer = 0
        self.entry_time = {}
        self.read_time = {}
        self.appends = []
        self.port = set()
        self.issue_free = time
        self.outstanding = []
        self.events.append((time, "reset"))

    def write(self, address, value, time=None):
        address &= 0xFFFC
        if address not in CONTROL_MASK:
            return
        time = self.now if time is None else time
        old = self.registers[address]
        self.registers[address] = value & CONTROL_MASK[address]
        if not self.revision or old == self.registers[address]:
            return
        if address == REG_CONF_THRESHOLD:
            for token in self.tokens:
                if not token.discarded and token.early + 1 >= time:
                    self.hazard("a threshold write races the pattern response of stream %d"
                                % token.stream)
        if address == REG_USEFUL_THRESHOLD:
            for stream in self.streams:
                if stream.valid:
                    self.set_degree(stream, time)

    def read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return ID_BASE + self.revision
        if address in CONTROL_MASK:
            return self.registers[address]
        if address == 0x60 and self.revision:
            return self.conf_drops() & 0xFFFFFFFF
        if address in COUNTERS:
            return self.counters[COUNTERS[address]] & 0xFFFFFFFF
        return 0

    def feedback(self, count=1):
        self.counters["feedback"] += count

    # feedback (final revision)

    def sync(self, time):
        self.clock = max(self.clock, time)
        self.finish_checks(self.clock)

    def settle(self, until):
        if self.revision:
            for bank in self.banks:
                bank.settle(until)

    def conf_drops(self):
        # the read is made after the register access starts, and counters lag by up to three
        self.settle(self.clock + 4)
        for bank in self.banks:
            if bank.busy() or bank.last_conf_drop() > self.clock - 4:
                self.hazard("CONF_DROPS read while bank %d still serves its updates" % bank.number)
        return sum(bank.conf_drops(self.clock) for bank in self.banks)

    def feedback_record(self, time, data, used, aligned=False):
        self.now = time
        self.counters["feedback"] += 1
        if not self.revision:
            return
        region = (data >> 13) & ((1 << REGION_BITS) - 1)
        step = 1 if used else -1
        bank = self.banks[bank_of(region)]
        bank.confidence_record(time + CONF_QUEUE_EDGE, region, data & 3, step, aligned)
        stream = self.streams[(data >> 5) & 7]
        epoch = (data >> 2) & 7
        edge = time + USEFUL_EDGE
        if stream.allocated_at >= edge - 1 and epoch in (stream.epoch, (stream.epoch - 1) % 8):
            self.hazard("feedback for stream %d meets its allocation" % stream.number)
        if not stream.valid or stream.epoch != epoch:
            return
        stream.count = max(0, min(255, stream.count + step))
        self.set_degree(stream, edge + 2)

    def set_degree(self, stream, edge):
        # log reads captured from this edge on follow the degree
        full = stream.count >= self.registers[REG_USEFUL_THRESHOLD]
        if full == stream.full:
            return
        stream.full = full
        if full:
            stream.next_time = max(stream.next_time, edge)
            self.advance(edge)
            return
        lookahead = self.registers[REG_LOOKAHEAD] or 1
        for token in stream.tokens:
            late_read = token.early - PATTERN_DELAY >= edge
            if late_read and token.position + lookahead - 1 > stream.limit:
                self.hazard("the degree of stream %d drops while it reads" % stream.number)

    # access path

    def access(self, time, record):
        self.now = time
        region, offset, pc, miss = split_record(record)
        key = make_key(pc, offset)
        bank = self.banks[bank_of(region)]
        self.counters["accesses"] += 1
        if not bank.access(time, region, offset, key):
            return
        self.counters["triggers"] += 1
        position = self.write_pointer
        self.write_pointer += 1
        self.logged.append((region, key))
        stored = bank.index_lookup(time, region)
        bank.index_write(time, region, position, key)
        self.append(time, position, region, key)
        if stored is not None:
            self.repeat_trigger(time, stored[1], region, miss)

    def append(self, time, position, region, key):
        self.finish_checks(time + LOG_EDGE)
        for stream in self.streams:
            if stream.valid and position - stream.read >= LOG_ENTRIES:
                self.end(stream, time + LOG_EDGE, "lapped")
        overwritten = position - LOG_ENTRIES
        if self.read_time.pop(overwritten, -LOG_ENTRIES) + OVERWRITE_SLACK >= time + LOG_EDGE:
            self.hazard("an append overwrites log entry %d as it is read" % overwritten)
        self.memory[position % LOG_ENTRIES] = (position, region, key)
        self.entry_time[position] = time + LOG_EDGE + 1
        self.appends.append(time + LOG_EDGE)
        self.advance(time + LOG_EDGE + 1)

    # replay

    def repeat_trigger(self, time, stored_position, region, miss):
        edge = time + HIT_EDGE
        self.finish_checks(edge)
        # The old position lies 1 to 2048 entries before the trigger's own entry. At 2048 the own
        # append has overwritten it, so the own-entry check fails on the lap bit.
        pointer = self.write_pointer
        distance = (pointer - 2 - stored_position) % LOG_ENTRIES + 1
        old = pointer - 1 - distance
        in_use = min(self.registers[REG_STREAMS], STREAMS)
        enabled = self.registers[REG_CTRL] & 1
        if miss and enabled:
            self.port_take(edge)
        extended = False
        for stream in self.streams:
            if stream.valid and stream.low <= old <= stream.limit:
                stream.limit += 1
                if stream.limit - stream.low + 1 > WINDOW_ENTRIES:
                    stream.low += 1
                stream.limit_time[stream.limit] = edge
                stream.recency = self.recency
                self.recency += 1
                extended = True
                self.events.append((edge, "extend", stream.number))
        if extended:
            self.advance(edge)
            return
        if not miss or not enabled or in_use == 0:
            self.events.append((edge, "ignored"))
            return
        chosen = None
        for stream in self.streams[:in_use]:
            if not stream.valid and chosen is None:
                chosen = stream
        if chosen is None:
            chosen = min(self.streams[:in_use], key=lambda s: s.recency)
            self.end(chosen, edge, "replaced")
        lookahead = self.registers[REG_LOOKAHEAD] or 1
        chosen.valid = True
        chosen.epoch = (chosen.epoch + 1) % 8
        chosen.region = region
        chosen.position = old
        chosen.low = old
        chosen.start = old + 1
        chosen.read = old + 1
        chosen.limit = old + lookahead
        chosen.limit_time = {}
        chosen.next_time = edge
        chosen.recency = self.recency
        chosen.allocated_at = edge
        chosen.count = 0
        chosen.full = not self.revision or self.registers[REG_USEFUL_THRESHOLD] == 0
        self.recency += 1
        self.counters["allocated"] += 1
        self.events.append((edge, "allocate", chosen.number, chosen.epoch))
        self.read_time[old] = edge + OWN_CHECK_DELAY
        stored = self.memory[old % LOG_ENTRIES]
        if stored is None:
            self.hazard("own-entry check reads a log entry never written")
        if stored is None or stored[1] != region or lap(stored[0]) != lap(old):
            # The stream stays active and reads nothing until the check ends it. A lap or a
            # replacement before then ends it uncounted.
            chosen.check_end = time + CHECK_EDGE
            return
        self.port_take(edge + OWN_CHECK_DELAY)
        self.advance(edge)

    def end(self, stream, time, reason):
        # an end at this edge takes effect at the next, where a failing check still counts
        if stream.check_end is not None and stream.check_end <= time + 1:
            self.cancel(stream)
            return
        stream.check_end = None
        self.discard(stream, time, check=True)
        stream.valid = False
        self.events.append((time, reason, stream.number))

    def cancel(self, stream):
        self.counters["cancelled"] += 1
        stream.valid = False
        self.events.append((stream.check_end, "cancel", stream.number))
        stream.check_end = None

    def finish_checks(self, edge):
        for stream in self.streams:
            if stream.valid and stream.check_end is not None and stream.check_end <= edge:
                self.cancel(stream)

    def discard(self, stream, time, check):
        for token in stream.tokens:
            if token.discarded:
                continue
            if token.finish + 8 < time:
                continue
            if check and token.ready - 2 <= time:
                self.hazard("stream %d ends while its blocks are being issued" % stream.number)
            token.discarded = True
        stream.tokens = []

    def port_take(self, cycle):
        while cycle in self.port:
            cycle += 1
        self.port.add(cycle)
        return cycle

    def advance(self, time):
        progress = True
        while progress:
            progress = False
            for stream in self.streams:
                if not stream.valid or stream.check_end is not None:
                    continue
                position = stream.read
                if position > stream.limit or position >= self.write_pointer:
                    continue
                lookahead = self.registers[REG_LOOKAHEAD] or 1
                if not stream.full and position + lookahead - 1 > stream.limit:
                    continue
                self.read_entry(stream, position, time)
                progress = True

    def read_entry(self, stream, position, time):
        desired = max(stream.next_time, self.entry_time.get(position, time),
                      stream.limit_time.get(position, 0), time if position == stream.start else 0)
        first = position == stream.start and desired == stream.allocated_at
        if len(self.outstanding) > 96:
            self.outstanding = [t for t in self.outstanding if t > desired - 256]
        while True:
            busy = [t for t in self.outstanding if t > desired]
            if len(busy) < STAGING_ENTRIES:
                break
            desired = min(busy)
        cycle = desired if first else self.port_take(desired)
        stream.next_time = cycle + self.read_interval
        stream.read = position + 1
        self.read_time[position] = max(cycle, self.read_time.get(position, cycle))
        stored = self.memory[position % LOG_ENTRIES]
        if stored is None:
            self.hazard("stream reads a log entry never written")
            self.end(stream, cycle, "unwritten")
            return
        if lap(stored[0]) != lap(position):
            self.end(stream, cycle, "lap")
            return
        _, region, key = stored
        bank = bank_of(region)
        early = cycle + PATTERN_DELAY
        late = early + READ_WINDOW + max(0, cycle - desired)
        threshold = self.registers[REG_CONF_THRESHOLD] if self.revision else 0
        token = Token(stream.number, stream.epoch, region, key, bank, early, late, position, first,
                      threshold)
        token.phase = self.phase
        results = self.banks[bank].pattern_read(key, early, late, first, threshold)
        blocks = bin(results[-1]).count("1")
        start = max(token.ready, self.issue_free)
        token.finish = start + blocks
        self.issue_free = token.finish
        bisect.insort(self.outstanding, token.finish)
        stream.tokens.append(token)
        self.tokens.append(token)

    # results

    def take_blocks(self, until=None):
        # per stream, the blocks that must come and the other outcome of a race, if any
        result = {}
        remaining = []
        self.settle(max(self.now, self.clock))
        for token in self.tokens:
            if until is not None and token.early > until:
                remaining.append(token)
                continue
            if token.discarded:
                continue
            bank = self.banks[token.bank]
            choices = bank.row(pattern_row(token.key)).results(
                token.key, token.early, token.late, token.early if token.exact else token.late,
                token.threshold)
            lists = result.setdefault(token.stream, [[], None])
            words = []
            for footprint in choices:
                check = key_check(token.key)
                words.append([prefetch_word(token.region, o, token.stream, token.epoch, check)
                              for o in offsets(footprint)])
            if len(words) == 1:
                lists[0].extend(words[0])
                if lists[1] is not None:
                    lists[1].extend(words[0])
            elif len(words) == 2 and lists[1] is None:
                lists[1] = lists[0] + words[1]
                lists[0].extend(words[0])
            else:
                self.hazard("stream %d has more than one pattern read racing a generation write"
                            % token.stream)
        self.tokens = remaining
        self.outstanding = [t for t in self.outstanding if t > self.now - 64]
        return result

    def prefetch_count(self, blocks):
        return sum(len(lists[0]) for lists in blocks.values())

    def queue_peaks(self, since=None):
        return [bank.queue_peaks(since) for bank in self.banks]

    def append_peak(self, since=None):
        peak = 0
        written = -1
        finishes = []
        for arrival in self.appends:
            if since is not None and arrival < since:
                continue
            cycle = max(arrival, written + 1)
            while cycle in self.port:
                cycle += 1
            written = cycle
            finishes = [f for f in finishes if f >= arrival]
            finishes.append(cycle)
            peak = max(peak, len(finishes))
        return peak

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
WINDOW_ENTRIES = 64
PATTERN_DELAY = 4
FIRST_BLOCK_DELAY = 9

# the reset synchronizer and the first register take up to four cycles before the walk starts
RESET_SYNC = 4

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


class RowHistory:

    def __init__(self, start):
        self.ways = [(start, start, (None, None))]
        self.last_way = 0

    def current(self):
        return self.ways[-1][2]

    def write(self, key, footprint, early, late):
        ways = list(self.current())
        chosen = None
        for way in (0, 1):
            if ways[way] is not None and ways[way][0] == key:
                chosen = way
        if chosen is None:
            for way in (0, 1):
                if chosen is None and ways[way] is None:
                    chosen = way
        if chosen is None:
            chosen = 1 - self.last_way
        ways[chosen] = (key, footprint)
        self.last_way = chosen
        self.ways.append((early, late, tuple(ways)))

    def results(self, key, early, late):
        possible = []
        count = len(self.ways)
        for i in range(count):
            write_early = self.ways[i][0]
            if i > 0 and write_early > late:
                continue
            if i + 1 < count and self.ways[i + 1][1] < early:
                continue
            footprint = 0
            for way in self.ways[i][2]:
                if way is not None and way[0] == key:
                    footprint = way[1]
            if footprint not in possible:
                possible.append(footprint)
        return possible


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

    def row(self, number):
        if number not in self.rows:
            self.rows[number] = RowHistory(self.walk_end)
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
                closed.append((victim.key, victim.footprint, victim.region))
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
                    closed.append((entry.key, entry.footprint, entry.region))
                    self.entries[i] = None
                    break
        for key_closed, footprint, region_closed in closed:
            self.generation(time, key_closed, footprint, region_closed)
        return trigger

    def generation(self, time, key, footprint, region):
        model = self.model
        edge = time + BANK_EDGE
        model.generations.append((self.number, key, footprint, region))
        if self.in_walk(edge + 1, "generation write"):
            return
        self.gen_writes.append(edge + 1)
        backlog = sum(1 for start in self.gen_writes if start > edge - 4 * QUEUE_DEPTH)
        self.row(pattern_row(key)).write(key, footprint, edge + 1, edge + 1 + GEN_WINDOW + 3 * backlog)

    def index_lookup(self, time, region):
        edge = time + BANK_EDGE
        row = index_row(region)
        if self.in_walk(edge, "index read"):
            return None
        self.index_reads.append(edge)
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

    def pattern_read(self, key, early, late):
        if early < self.walk_end + RESET_SYNC:
            self.model.hazard("pattern read during the walk")
            return [0]
        return self.row(pattern_row(key)).results(key, early, late)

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


class Token:
    __slots__ = ("stream", "epoch", "region", "key", "bank", "early", "late", "ready", "finish",
                 "position", "discarded", "phase")

    def __init__(self, stream, epoch, region, key, bank, early, late, position):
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
        self.reset(0)

    def hazard(self, text):
        self.hazards.append("edge %d: %s" % (self.now, text))
        if self.strict:
            raise HazardError(self.hazards[-1])

    def reset(self, time):
        self.now = time
        self.registers = dict(CONTROL_RESET)
        self.counters = {name: 0 for name in COUNTERS.values()}
        for bank in self.banks:
            bank.clear(time + RESET_SYNC)
        for stream in self.streams:
            self.discard(stream, time, check=False)
            stream.valid = False
            stream.epoch = 0
            stream.recency = -1
        self.write_pointer = 0
        self.entry_time = {}
        self.appends = []
        self.port = set()
        self.issue_free = time
        self.outstanding = []
        self.events.append((time, "reset"))

    def write(self, address, value):
        address &= 0xFFFC
        if address in CONTROL_MASK:
            self.registers[address] = value & CONTROL_MASK[address]

    def read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return ID_BASE + self.revision
        if address in CONTROL_MASK:
            return self.registers[address]
        if address in COUNTERS:
            return self.counters[COUNTERS[address]] & 0xFFFFFFFF
        return 0

    def feedback(self, count=1):
        self.counters["feedback"] += count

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
        for stream in self.streams:
            if stream.valid and position - stream.read >= LOG_ENTRIES:
                self.end(stream, time + LOG_EDGE, "lapped")
        self.memory[position % LOG_ENTRIES] = (position, region, key)
        self.entry_time[position] = time + LOG_EDGE + 1
        self.appends.append(time + LOG_EDGE)
        self.advance(time + LOG_EDGE + 1)

    # replay

    def repeat_trigger(self, time, stored_position, region, miss):
        edge = time + HIT_EDGE
        pointer = self.write_pointer
        distance = (pointer - 1 - stored_position) % LOG_ENTRIES
        if distance > LOG_ENTRIES - 8:
            self.hazard("repeat trigger with its old position at the edge of the log")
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
        self.recency += 1
        self.counters["allocated"] += 1
        self.events.append((edge, "allocate", chosen.number, chosen.epoch))
        stored = self.memory[old % LOG_ENTRIES]
        if stored is None:
            self.hazard("own-entry check reads a log entry never written")
        if stored is None or stored[1] != region or lap(stored[0]) != lap(old):
            self.counters["cancelled"] += 1
            chosen.valid = False
            self.events.append((edge, "cancel", chosen.number))
            return
        self.port_take(edge + OWN_CHECK_DELAY)
        self.advance(edge)

    def end(self, stream, time, reason):
        self.discard(stream, time, check=True)
        stream.valid = False
        self.events.append((time, reason, stream.number))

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
                if not stream.valid:
                    continue
                position = stream.read
                if position > stream.limit or position >= self.write_pointer:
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
        token = Token(stream.number, stream.epoch, region, key, bank, early, late, position)
        token.phase = self.phase
        results = self.banks[bank].pattern_read(key, early, late)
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
        for token in self.tokens:
            if until is not None and token.early > until:
                remaining.append(token)
                continue
            if token.discarded:
                continue
            bank = self.banks[token.bank]
            choices = bank.row(pattern_row(token.key)).results(token.key, token.early, token.late)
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

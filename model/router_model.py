#!/usr/bin/env python3
"""Reference model of the spike router, tick by tick.

Pool overflow depends on how the walk of the current slot interleaves with the
new entries, which the model does not time. Each tick is played twice, with the
walk freeing its words before and after the tick's entries.

The identity chooses the behaviour: the fixed top (ID 0x5352_0002) delivers the
entries of a delay-0 row as delay 1, and the base layouts (ID 0x5352_0001) drop
them. Both count them in DELAY_DROPS.
"""

import argparse
import collections
import sys

SOURCE_DATA_BITS = 26
SOURCE_CHECK_BITS = 5
FANOUT_DATA_BITS = 57
FANOUT_CHECK_BITS = 6

SOURCE_BASE = 0x0000
SOURCE_WORDS = 1024
FANOUT_BASE = 0x0800
FANOUT_ROWS = 1024

ID = 0x1000
CONFIG = 0x1001
INJECT = 0x1002
TICK_COUNT = 0x1003
SPIKE_DROPS = 0x1004
SOURCE_CORRECTED = 0x1005
SOURCE_UNCORRECTABLE = 0x1006
RANGE_DROPS = 0x1007
FANOUT_CORRECTED = 0x1008
FANOUT_UNCORRECTABLE = 0x1009
DELAY_DROPS = 0x100A
POOL_OVERFLOW = 0x100C
PERF_SNAPSHOT = 0x1010
PERF_ENTRIES = 0x1011
PERF_CYCLES = 0x1012

ID_BASE = 0x5352_0001
ID_FIXED = 0x5352_0002
COUNTER_MAX = 0xFFFF
POOL_WORDS = 2 * 512

COUNTERS = {
    SPIKE_DROPS: "spike_drops",
    SOURCE_CORRECTED: "source_corrected",
    SOURCE_UNCORRECTABLE: "source_uncorrectable",
    RANGE_DROPS: "range_drops",
    FANOUT_CORRECTED: "fanout_corrected",
    FANOUT_UNCORRECTABLE: "fanout_uncorrectable",
    DELAY_DROPS: "delay_drops",
}


# table code

def _data_positions(data_bits):
    positions = []
    position = 1
    while len(positions) < data_bits:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


_POSITIONS = {
    SOURCE_DATA_BITS: _data_positions(SOURCE_DATA_BITS),
    FANOUT_DATA_BITS: _data_positions(FANOUT_DATA_BITS),
}
_CHECK_BITS = {SOURCE_DATA_BITS: SOURCE_CHECK_BITS, FANOUT_DATA_BITS: FANOUT_CHECK_BITS}


def _syndrome_of(data, data_bits):
    syndrome = 0
    for bit, position in enumerate(_POSITIONS[data_bits]):
        if (data >> bit) & 1:
            syndrome ^= position
    return syndrome


def _parity(value):
    return bin(value).count("1") & 1


def encode(data, data_bits):
    """Codeword of a source word (26 data bits) or a fan-out row (57)."""
    check_bits = _CHECK_BITS[data_bits]
    data &= (1 << data_bits) - 1
    word = data | (_syndrome_of(data, data_bits) << data_bits)
    return word | (_parity(word) << (data_bits + check_bits))


def decode(codeword, data_bits):
    """Returns (data, status) with status 'clean', 'corrected' or 'uncorrectable'."""
    check_bits = _CHECK_BITS[data_bits]
    data = codeword & ((1 << data_bits) - 1)
    stored = (codeword >> data_bits) & ((1 << check_bits) - 1)
    syndrome = _syndrome_of(data, data_bits) ^ stored
    odd = _parity(codeword)
    if syndrome == 0 and not odd:
        return data, "clean"
    if odd:
        positions = _POSITIONS[data_bits]
        if syndrome in positions:
            data ^= 1 << positions.index(syndrome)
        return data, "corrected"
    return data, "uncorrectable"


def encode_source(data):
    return encode(data, SOURCE_DATA_BITS)


def encode_fanout(data):
    return encode(data, FANOUT_DATA_BITS)


# field packing

def source_word(pointer, count, spare=0):
    return (pointer & 0x3FF) | ((count & 0x3FF) << 10) | ((spare & 0x3F) << 20)


def entry(quadrant, core, event, valid=1):
    return (event & 0xFFFF) | ((core & 3) << 16) | ((quadrant & 3) << 18) | ((valid & 1) << 20)


def fanout_row(entry0, entry1, delay, spare=0):
    return (entry0 & 0x1FFFFF) | ((entry1 & 0x1FFFFF) << 21) | ((delay & 0x1F) << 42) | ((spare & 0x3FF) << 47)


class Router:
    """Registers, tables and counters, as seen through the register port."""

    # The base identity stays the default, because the committed base cases
    # are generated and replayed with it.
    def __init__(self, slot_count=16, identity=ID_BASE):
        if identity not in (ID_BASE, ID_FIXED):
            raise ValueError("no behaviour for ID 0x%08x" % identity)
        self.slot_count = slot_count
        self.identity = identity
        self.source = [None] * SOURCE_WORDS
        self.fanout = [None] * FANOUT_ROWS
        self.staged_low = 0
        self.inject = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.pool_overflow = [0] * 4
        self.tick_count = 0
        self.entries_sent = 0
        self.snapshot_entries = 0

    # register port

    def _inject_mask(self, width):
        mask = 0
        for shift in (0, 8):
            if (self.inject >> (shift + 6)) & 1:
                index = (self.inject >> shift) & 0x3F
                if index < width:
                    mask ^= 1 << index
        return mask

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if SOURCE_BASE <= address < SOURCE_BASE + SOURCE_WORDS:
            codeword = encode_source(value & 0x3FFFFFF) ^ self._inject_mask(32)
            self.source[address - SOURCE_BASE] = codeword
            self.inject = 0
        elif FANOUT_BASE <= address < FANOUT_BASE + 2 * FANOUT_ROWS:
            if address & 1 == 0:
                self.staged_low = value
            else:
                data = ((value & 0x1FFFFFF) << 32) | self.staged_low
                codeword = encode_fanout(data) ^ self._inject_mask(64)
                self.fanout[(address - FANOUT_BASE) >> 1] = codeword
                self.inject = 0
        elif address == INJECT:
            self.inject = value & 0x7F7F
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif POOL_OVERFLOW <= address < POOL_OVERFLOW + 4:
            self.pool_overflow[address - POOL_OVERFLOW] = 0
        elif address == PERF_SNAPSHOT:
            self.snapshot_entries = self.entries_sent

    def read(self, address):
        if SOURCE_BASE <= address < SOURCE_BASE + SOURCE_WORDS:
            return self.source[address - SOURCE_BASE]
        if FANOUT_BASE <= address < FANOUT_BASE + 2 * FANOUT_ROWS:
            codeword = self.fanout[(address - FANOUT_BASE) >> 1]
            if codeword is None:
                return None
            return (codeword >> 32) if address & 1 else (codeword & 0xFFFFFFFF)
        if address == ID:
            return self.identity
        if address == CONFIG:
            return self.slot_count
        if address == INJECT:
            return self.inject
        if address == TICK_COUNT:
            return self.tick_count & 0xFFFFFFFF
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        if POOL_OVERFLOW <= address < POOL_OVERFLOW + 4:
            return self.pool_overflow[address - POOL_OVERFLOW]
        if address == PERF_ENTRIES:
            return self.snapshot_entries & 0xFFFFFFFF
        return 0

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # lookup

    def lookup(self, core, spike):
        """Entries of one accepted spike, as (quadrant, core, event, delay)."""
        if spike & 0xFFC0:
            self._count("spike_drops")
            return []
        index = (core << 6) | (spike & 0x3F)
        codeword = self.source[index]
        if codeword is None:
            raise ValueError("source word %d was never written" % index)
        data, status = decode(codeword, SOURCE_DATA_BITS)
        if status == "uncorrectable":
            self._count("source_uncorrectable")
            return []
        if status == "corrected":
            self._count("source_corrected")
        pointer = data & 0x3FF
        count = (data >> 10) & 0x3FF
        if pointer + count > FANOUT_ROWS:
            self._count("range_drops")
            return []
        entries = []
        for row in range(pointer, pointer + count):
            codeword = self.fanout[row]
            if codeword is None:
                raise ValueError("fan-out row %d was never written" % row)
            data, status = decode(codeword, FANOUT_DATA_BITS)
            if status == "uncorrectable":
                self._count("fanout_uncorrectable")
                continue
            if status == "corrected":
                self._count("fanout_corrected")
            delay = (data >> 42) & 0x1F
            counted = delay == 0 or delay >= self.slot_count
            kept = delay < self.slot_count and (delay != 0 or self.identity == ID_FIXED)
            delay = max(delay, 1)
            for field in (data & 0x1FFFFF, (data >> 21) & 0x1FFFFF):
                if not (field >> 20) & 1:
                    continue
                if counted:
                    self._count("delay_drops")
                if kept:
                    entries.append(((field >> 18) & 3, (field >> 16) & 3, field & 0xFFFF, delay))
        return entries

    # ticks

    def run(self, spikes, ticks):
        """Plays a trace and returns the delivered events.

        spikes: list of (tick, core, spike) in the order of acceptance.
        ticks: the number of tick advances that the trace runs for.
        """
        by_tick = collections.defaultdict(list)
        for tick, core, spike in spikes:
            if tick >= ticks:
                raise ValueError("spike in tick %d, past the last tick %d" % (tick, ticks - 1))
            by_tick[tick].append((core, spike))

        writes = collections.defaultdict(list)
        for tick in range(ticks):
            for core, spike in by_tick[tick]:
                for quadrant, target, event, delay in self.lookup(core, spike):
                    writes[tick].append((quadrant, quadrant * 4 + target, event, tick + delay))
                    self.entries_sent += 1

        early = _play_pool(writes, ticks, free_first=True)
        late = _play_pool(writes, ticks, free_first=False)
        for quadrant in range(4):
            self.pool_overflow[quadrant] = min(COUNTER_MAX, self.pool_overflow[quadrant] + late.drops[quadrant])
        self.tick_count += ticks
        return Outcome(early, late, writes, ticks)


class _PoolRun:
    def __init__(self):
        self.events = collections.defaultdict(collections.Counter)
        self.drops = [0] * 4
        self.dropped = collections.defaultdict(list)
        self.peak = [0] * 4
        self.undelivered = 0


def _play_pool(writes, ticks, free_first, open_from=None):
    run = _PoolRun()
    stored = [collections.defaultdict(list) for _ in range(4)]
    used = [0] * 4

    def walk(tick):
        for quadrant in range(4):
            for target, event in stored[quadrant].pop(tick, []):
                run.events[(tick, target)][event] += 1
                used[quadrant] -= 1

    for tick in range(ticks + 1):
        if free_first:
            walk(tick)
        for quadrant, target, event, due in writes.get(tick, []):
            unlimited = open_from is not None and tick >= open_from.get(quadrant, ticks + 1)
            if used[quadrant] >= POOL_WORDS and not unlimited:
                run.drops[quadrant] += 1
                run.dropped[(tick, quadrant)].append((target, event, due))
                continue
            used[quadrant] += 1
            run.peak[quadrant] = max(run.peak[quadrant], used[quadrant])
            stored[quadrant][due].append((target, event))
        if not free_first:
            walk(tick)
    run.undelivered = sum(len(items) for quadrant in stored for items in quadrant.values())
    return run


class Outcome:
    """Events of a trace, with the two extreme orders of walk and writes."""

    def __init__(self, early, late, writes, ticks):
        self.early = early
        self.late = late
        self.writes = writes
        self.ticks = ticks

    @property
    def exact(self):
        return self.early.events == self.late.events and self.early.drops == self.late.drops

    @property
    def events(self):
        """Every event that can be delivered, as {(tick, core): Counter}.

        Which entries find a free word depends on when the walk frees its
        words. In a quadrant whose drops differ between the two orders, every
        entry written from that tick on may be delivered.
        """
        if self.exact:
            return self.early.events
        open_from = {}
        for quadrant in range(4):
            for tick in range(self.ticks + 1):
                if self.early.dropped.get((tick, quadrant)) != self.late.dropped.get((tick, quadrant)):
                    open_from[quadrant] = tick
                    break
        return _play_pool(self.writes, self.ticks, free_first=True, open_from=open_from).events

    def drop_range(self, quadrant):
        return self.early.drops[quadrant], self.late.drops[quadrant]

    @property
    def undelivered(self):
        return max(self.early.undelivered, self.late.undelivered)


# case files

RECORD_END = 0x00
RECORD_WRITE = 0x01
RECORD_READ = 0x02
RECORD_RANGE = 0x03
RECORD_SPIKE = 0x04
RECORD_EVENT = 0x05
RECORD_TICKS = 0x06
RECORD_RUN = 0x07
RECORD_DRAIN = 0x08
RECORD_WAIT = 0x09
RECORD_SETUP = 0x0A
RECORD_START = 0x0B
RECORD_STALL = 0x0C

FLAG_EXACT = 1
FLAG_POOL_DROPS = 2


def record(kind, a=0, core=0, b=0, c=0, d=0):
    """One 128-bit line: kind, a (tick or address), core, then three words."""
    value = (kind << 120) | ((a & 0xFFFF) << 104) | ((core & 0xFF) << 96)
    value |= ((b & 0xFFFFFFFF) << 64) | ((c & 0xFFFFFFFF) << 32) | (d & 0xFFFFFFFF)
    return "%032x" % value


def parse_record(line):
    value = int(line, 16)
    return (
        value >> 120,
        (value >> 104) & 0xFFFF,
        (value >> 96) & 0xFF,
        (value >> 64) & 0xFFFFFFFF,
        (value >> 32) & 0xFFFFFFFF,
        value & 0xFFFFFFFF,
    )


def read_case(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                records.append(parse_record(line))
    return records


def case_identity(records):
    """The identity that a case expects at its first read of ID, else the base's."""
    for kind, address, _, value, mask, _ in records:
        if kind == RECORD_READ and address == ID and (mask & 3) == 3 and value in (ID_BASE, ID_FIXED):
            return value
    return ID_BASE


def replay_case(records, slot_count=None, identity=None):
    """Runs a case file through the model and lists every disagreement."""
    setup = [r for r in records if r[0] == RECORD_SETUP]
    if slot_count is None:
        slot_count = setup[0][3] if setup else 16
    flags = setup[0][4] if setup else FLAG_EXACT
    router = Router(slot_count, identity or case_identity(records))
    problems = []
    ticks = next((r[3] for r in records if r[0] == RECORD_TICKS), 0)
    spikes = [(r[1], r[2], r[3]) for r in records if r[0] == RECORD_SPIKE]
    listed = collections.Counter()
    for kind, tick, core, event, count, _ in records:
        if kind == RECORD_EVENT:
            listed[(tick, core, event)] += count
    outcome = None
    running = False
    for kind, a, core, b, c, d in records:
        if kind == RECORD_WRITE:
            router.write(a, b)
        elif kind == RECORD_READ:
            value = router.read(a)
            if value is None or (value & c) != (b & c):
                problems.append("read 0x%04x: model 0x%s, case 0x%08x" % (a, "?" if value is None else "%08x" % value, b))
        elif kind == RECORD_RANGE:
            if running:
                continue
            value = router.read(a)
            if not b <= value <= c:
                problems.append("range 0x%04x: model %d outside %d..%d" % (a, value, b, c))
        elif kind == RECORD_DRAIN:
            running = False
        elif kind == RECORD_RUN:
            running = True
            outcome = router.run(spikes, ticks)
            modelled = collections.Counter()
            for (tick, target), events in outcome.events.items():
                for event, count in events.items():
                    modelled[(tick, target, event)] += count
            if modelled != listed:
                problems.append("events differ from the model: %d listed, %d modelled" % (sum(listed.values()), sum(modelled.values())))
            if bool(flags & FLAG_EXACT) != outcome.exact:
                problems.append("case says exact=%d, model finds %d" % (flags & FLAG_EXACT, outcome.exact))
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="+", help="case files to replay through the model")
    parser.add_argument("--slot-count", type=int, default=None)
    parser.add_argument("--identity", type=lambda text: int(text, 0), choices=(ID_BASE, ID_FIXED), default=None,
                        help="behaviour by ID (0x53520001 base, 0x53520002 fixed); default: the ID that each case reads")
    args = parser.parse_args(argv)
    failed = 0
    for path in args.cases:
        problems = replay_case(read_case(path), args.slot_count, args.identity)
        for problem in problems:
            print("%s: %s" % (path, problem))
        print("%s: %s" % (path, "agrees" if not problems else "DIFFERS"))
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

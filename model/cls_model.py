#!/usr/bin/env python3
"""Ermera-CLS reference model"""

import argparse
import random
import sys

LEVELS = 10
ROWS = 256
PORTS = 8
INSTANCES = 8

SIGNATURE = 0xA5
STATUS_IDENTIFIER = 0xFFF
TARGET_RANGE = 10
TARGET_EXACT = 11
TARGET_DEFAULT = 12
TARGET_ROOT = 13
TARGET_STATUS = 14
TARGET_NONE = 15

KIND_DEFAULT = 0
KIND_RANGE = 1
KIND_EXACT = 2

LATENCY = 27
PARTITION_LATENCY = 23
QUEUE_DEPTH = 4
STALL_CYCLES = 1024
IDLE_SPACING = 128
DISCARD_LIMIT = 0xFFFF
MASK64 = (1 << 64) - 1


def nibble(key, level):
    return (key >> (36 - 4 * level)) & 0xF


def parity(value):
    return bin(value & MASK64).count("1") & 1


# Header beats

def make_header(read, instance, target, address=0, identifier=0):
    beat = SIGNATURE << 56
    beat |= (1 if read else 0) << 55
    beat |= (instance & 7) << 52
    beat |= (target & 0xF) << 48
    beat |= (address & 0x1FF) << 32
    beat |= (identifier & 0xFFF) << 16
    return beat | parity(beat)


def header_ok(beat):
    if (beat >> 56) != SIGNATURE:
        return False
    if parity(beat):
        return False
    if (beat >> 41) & 0x7F or (beat >> 28) & 0xF or (beat >> 1) & 0x7FFF:
        return False
    return ((beat >> 48) & 0xF) != TARGET_NONE


def split_header(beat):
    return {
        "read": (beat >> 55) & 1,
        "instance": (beat >> 52) & 7,
        "target": (beat >> 48) & 0xF,
        "address": (beat >> 32) & 0x1FF,
        "identifier": (beat >> 16) & 0xFFF,
    }


def response_header(instance, target, address, identifier):
    return make_header(True, instance, target, address, identifier)


# Tables of one instance

def item_of(target, address):
    """Name the stored item that a target and address select."""
    if target < LEVELS:
        return (target, (address >> 8) & 1, address & 0xFF)
    if target in (TARGET_RANGE, TARGET_EXACT):
        return (target, 0, address & 0xFF)
    if target == TARGET_DEFAULT:
        return (target, 0, address & 7)
    return (target, 0, 0)


def stored_bits(target, data):
    if target == TARGET_DEFAULT:
        return data & 0xFFFFFF
    if target == TARGET_ROOT:
        return data & 0x1FF
    return data & MASK64


class UnwrittenRead(Exception):
    pass


class Tables:
    def __init__(self):
        self.words = {}
        self.defaults = [0] * PORTS
        self.root = 0

    def reset(self):
        self.defaults = [0] * PORTS
        self.root = 0

    def copy(self):
        other = Tables()
        other.words = dict(self.words)
        other.defaults = list(self.defaults)
        other.root = self.root
        return other

    def write(self, target, address, data):
        item = item_of(target, address)
        value = stored_bits(target, data)
        if target == TARGET_DEFAULT:
            self.defaults[item[2]] = value
        elif target == TARGET_ROOT:
            self.root = value
        elif target < TARGET_DEFAULT:
            self.words[item] = value

    def read(self, target, address):
        item = item_of(target, address)
        if target == TARGET_DEFAULT:
            return self.defaults[item[2]]
        if target == TARGET_ROOT:
            return self.root
        if item not in self.words:
            raise UnwrittenRead(item)
        return self.words[item]

    def slot(self, level, base, value):
        row = (base + (value >> 3)) & 0xFF
        word = self.read(level, ((value >> 2) & 1) << 8 | row)
        return (word >> (16 * (value & 3))) & 0xFFFF

    def walk(self, key):
        """Return the range and exact indices that the walk finds."""
        range_index = 0
        exact_index = 0
        if not (self.root >> 8) & 1:
            return range_index, exact_index
        base = self.root & 0xFF
        for level in range(LEVELS):
            slot = self.slot(level, base, nibble(key, level))
            leaf = slot & 0xFF
            child = slot >> 8
            if level == LEVELS - 1:
                exact_index = leaf
                break
            if leaf:
                range_index = leaf
            if not child:
                break
            base = child
        return range_index, exact_index

    def lookup(self, key):
        """Return (action, kind) for a 40-bit key."""
        range_index, exact_index = self.walk(key)
        port = (key >> 37) & 7
        range_entry = self.read(TARGET_RANGE, range_index) if range_index else 0
        exact_entry = self.read(TARGET_EXACT, exact_index) if exact_index else 0

        # From release 1.2 an entry of priority 0 gives no hit, so index 0
        # and a withdrawn entry both leave priority 0 here
        range_priority = (range_entry >> 24) & 0xFF
        exact_priority = (exact_entry >> 24) & 0xFF
        if exact_priority and exact_priority >= range_priority:
            return exact_entry & 0xFFFFFF, KIND_EXACT
        if range_priority:
            return range_entry & 0xFFFFFF, KIND_RANGE
        return self.defaults[port], KIND_DEFAULT


# Partition, cycle by cycle from its input register P0

def apply_stage(target):
    """Cycles from P0 to the stage where lookups read the target."""
    if target < LEVELS:
        return 1 + 2 * target
    if target in (TARGET_RANGE, TARGET_EXACT):
        return 21
    if target == TARGET_DEFAULT:
        return 23
    return 0


class Partition:
    """A request is applied in its idle slot's place in the key order.

    Keys and the slot move down the pipeline in step, so a lookup ahead of
    the slot passes every stage before the request reaches it and sees the
    old tables, and every lookup behind it sees the new ones.
    """

    def __init__(self, tables=None):
        self.tables = tables if tables is not None else Tables()
        self.cycle = 0
        self.reset()

    def reset(self):
        self.tables.reset()
        self.queue = []
        self.in_flight = None
        self.line = {}
        self.applied = 0

    def request(self, read, target, address, data=0):
        if len(self.queue) >= QUEUE_DEPTH:
            raise OverflowError("request queue overrun")
        self.queue.append((read, target, address, data))

    def step(self, key=None, tag=0):
        """Clock one edge with a key (or None) entering P0.

        Returns the output register after this edge, the credit pulse and
        the read data delivered at this edge.
        """
        credit = False
        response = None
        if self.in_flight and self.in_flight[0] <= self.cycle:
            _, read, value = self.in_flight
            credit = True
            if read:
                response = value
            self.in_flight = None

        if key is not None:
            action, kind = self.tables.lookup(key)
            self.line[self.cycle + PARTITION_LATENCY] = (tag, action, kind)
        elif self.queue and self.in_flight is None and not credit:
            read, target, address, data = self.queue.pop(0)
            value = None
            if read:
                value = self.tables.read(target, address)
            else:
                self.tables.write(target, address, data)
            self.applied += 1
            self.in_flight = (self.cycle + apply_stage(target), read, value)

        result = self.line.pop(self.cycle, None)
        self.cycle += 1
        return result, credit, response


# Top level, cycle by cycle

class Top:
    """Eight partitions behind the configuration decoder.

    The request bus, the credit returns and the response bus take the
    delays given here. The specification fixes the key-to-result latency,
    the timing of both configuration ports and the reset edges, not the
    decoder's own delays.
    """

    def __init__(self, forward_delay=2, return_delay=2):
        self.forward_delay = forward_delay
        self.return_delay = return_delay
        self.partitions = [Partition() for _ in range(INSTANCES)]
        self.sync = [0, 0]
        self.core_reset = True
        self.in_ready = False
        self.cycle = 0
        self.clear()

    def clear(self):
        for partition in self.partitions:
            partition.reset()
        self.key_line = [{} for _ in range(INSTANCES)]
        self.result_line = [{} for _ in range(INSTANCES)]
        self.results = [None] * INSTANCES
        self.forward_line = []
        self.return_line = []
        self.first_beat = True
        self.write_header = None
        self.held = None
        self.pending_read = None
        self.read_busy = False
        self.discards = 0
        self.credits = [QUEUE_DEPTH] * INSTANCES
        self.waiting = [0] * INSTANCES
        self.flags = 0
        self.status_due = False

        # cfg_in: port register, skid register and the decoder's own ready
        self.port_beat = None
        self.skid_beat = None
        self.decoder_ready = True

        # cfg_out: packets waiting, the packet on the port and the beat offered
        self.answers = []
        self.out_beats = []
        self.out_answer = False
        self.out_valid = False
        self.out_data = 0
        self.out_seen = 0
        self.offer_taken = None

    def in_reset(self):
        return self.sync[1] == 0

    def status_word(self):
        word = self.discards | self.flags << 16
        for instance in range(INSTANCES):
            word |= self.credits[instance] << (32 + 4 * instance)
        return word

    def busy(self):
        return self.read_busy or self.status_due or bool(self.out_beats) or bool(self.answers)

    def take_beat(self, beat):
        if self.first_beat:
            self.first_beat = False
            return
        if self.write_header is not None:
            header = self.write_header
            self.write_header = None
            self.dispatch(header, beat)
            return
        if not header_ok(beat):
            self.discards = min(self.discards + 1, DISCARD_LIMIT)
            return
        header = split_header(beat)
        if header["read"]:
            self.dispatch(header, 0)
        else:
            self.write_header = header

    def dispatch(self, header, data):
        if header["target"] == TARGET_STATUS:
            if header["read"]:
                self.read_busy = True
                self.answers.append([
                    response_header(header["instance"], TARGET_STATUS,
                                    header["address"], header["identifier"]),
                    self.status_word(),
                ])
            else:
                self.discards = 0
            return
        if header["read"]:
            self.read_busy = True
            self.pending_read = header
        self.held = (header, data)

    def take_input(self, fired, beat):
        """Pass the port register or the skid register to the decoder."""
        head = self.skid_beat if self.skid_beat is not None else self.port_beat
        accept = head is not None and self.decoder_ready
        if accept:
            self.take_beat(head)
        if self.skid_beat is not None:
            if accept:
                self.skid_beat = self.port_beat
            elif self.port_beat is not None:
                raise OverflowError("cfg_in beat lost behind a full skid register")
        elif not accept:
            self.skid_beat = self.port_beat
        self.port_beat = beat if fired else None

    def drive_output(self, fired):
        """Offer every other cycle, and learn a cycle late whether a beat was taken."""
        if self.out_valid:
            self.offer_taken = fired
            self.out_valid = False
            return
        if self.offer_taken:
            self.out_beats.pop(0)
            if not self.out_beats and self.out_answer:
                self.read_busy = False
            if not self.out_beats:
                # the decoder clears its output register first, so a waiting
                # packet is offered a cycle later
                self.offer_taken = None
                self.out_valid = False
                self.out_data = 0
                return
        self.offer_taken = None
        if not self.out_beats and self.answers:
            self.out_beats = self.answers.pop(0)
            self.out_answer = True
        elif not self.out_beats and self.status_due:
            self.status_due = False
            self.out_beats = [response_header(0, TARGET_STATUS, 0, STATUS_IDENTIFIER), None]
            self.out_answer = False
        if self.out_beats and self.out_beats[-1] is None:
            self.out_beats[-1] = self.status_word()
        self.out_valid = bool(self.out_beats)
        self.out_data = self.out_beats[0] if self.out_beats else 0

    def step(self, rst_n=1, keys=None, cfg_in=None, cfg_out_ready=1):
        """Clock one edge.

        keys holds eight (key, tag) pairs or None, cfg_in a beat or None.
        Returns the values seen before the edge: the eight results, whether
        the offered beat was taken, and the response beat offered.
        cfg_out_data as seen before the edge is left in out_seen.
        """
        keys = keys or [None] * INSTANCES
        now = self.cycle
        results = list(self.results)
        out = self.out_data if self.out_valid else None
        seen = self.out_data
        fired_in = cfg_in is not None and self.in_ready
        fired_out = self.out_valid and bool(cfg_out_ready)

        # The key port and cfg_in_ready follow the synchronizer, and the rest
        # of the top is reset one edge later.
        reset_now = self.in_reset()
        core_reset = self.core_reset
        self.core_reset = reset_now
        self.sync = [rst_n, self.sync[0]]
        self.cycle += 1
        if reset_now:
            keys = [None] * INSTANCES
        if core_reset:
            self.clear()
            for instance in range(INSTANCES):
                if keys[instance] is not None:
                    self.key_line[instance][now + 2] = keys[instance]
            self.in_ready = not reset_now
            self.out_seen = seen
            return results, fired_in, out

        self.drive_output(fired_out)
        self.take_input(fired_in, cfg_in)

        # forward a held request
        if self.held is not None:
            header, data = self.held
            instance = header["instance"]
            if self.credits[instance]:
                self.credits[instance] -= 1
                self.forward_line.append((now + self.forward_delay, header, data))
                self.held = None

        # clock the partitions
        for entry in [entry for entry in self.forward_line if entry[0] <= now]:
            self.forward_line.remove(entry)
            _, header, data = entry
            self.partitions[header["instance"]].request(
                header["read"], header["target"], header["address"], data)
        for instance in range(INSTANCES):
            if keys[instance] is not None:
                self.key_line[instance][now + 2] = keys[instance]
            key, tag = self.key_line[instance].pop(now, (None, 0))
            result, credit, response = self.partitions[instance].step(key, tag)
            self.result_line[instance][now + 2] = result
            self.results[instance] = self.result_line[instance].pop(now, None)
            if credit:
                self.return_line.append((now + self.return_delay, instance, response))

        # take credits and read data
        returned = [False] * INSTANCES
        for entry in [entry for entry in self.return_line if entry[0] <= now]:
            self.return_line.remove(entry)
            _, instance, response = entry
            self.credits[instance] += 1
            returned[instance] = True
            if response is not None:
                header = self.pending_read
                self.answers.append([
                    response_header(header["instance"], header["target"],
                                    header["address"], header["identifier"]),
                    response,
                ])

        # stall flags and the top's own status packet
        rising = 0
        for instance in range(INSTANCES):
            if self.credits[instance] < QUEUE_DEPTH and not returned[instance]:
                self.waiting[instance] += 1
            else:
                self.waiting[instance] = 0
            bit = 1 << instance
            if self.waiting[instance] >= STALL_CYCLES:
                rising |= bit & ~self.flags
                self.flags |= bit
            else:
                self.flags &= ~bit
        if rising:
            self.status_due = True

        # Register both readies. The port closes with the decoder when a beat
        # is on its way in, and stays closed while the skid register is full.
        self.decoder_ready = self.held is None and (self.write_header is not None or not self.busy())
        self.in_ready = (not reset_now and self.skid_beat is None
                         and not (self.in_ready and not self.decoder_ready))
        self.out_seen = seen
        return results, fired_in, out


def new_top(**options):
    return Top(**options)


# Trie building

class TrieBuilder:
    """Builds a trie in free nodes and lists the writes in a safe order."""

    def __init__(self, tables, rng, root_base=None):
        self.tables = tables
        self.rng = rng
        self.free = [list(range(1, 256, 2)) for _ in range(LEVELS)]
        for pool in self.free:
            rng.shuffle(pool)
        self.writes = []
        self.root_base = rng.randrange(256) if root_base is None else root_base
        self.nodes = {}
        self.new_node(0, self.root_base)

    def put(self, target, address, data):
        self.writes.append((target, address, data))
        self.tables.write(target, address, data)

    def new_node(self, level, base=None):
        if base is None:
            base = self.free[level].pop()
        elif base in self.free[level]:
            self.free[level].remove(base)
        self.nodes[(level, base)] = [0] * 16
        for value in (0, 4, 8, 12):
            self.put(level, self.address(base, value), 0)
        return base

    @staticmethod
    def address(base, value):
        return ((value >> 2) & 1) << 8 | ((base + (value >> 3)) & 0xFF)

    def set_slot(self, level, base, value, child=None, leaf=None):
        slots = self.nodes[(level, base)]
        slot = slots[value]
        if child is not None:
            slot = (slot & 0xFF) | (child << 8)
        if leaf is not None:
            slot = (slot & 0xFF00) | leaf
        slots[value] = slot
        first = value & 0xC
        word = 0
        for lane in range(4):
            word |= slots[first + lane] << (16 * lane)
        self.put(level, self.address(base, value), word)

    def insert(self, key, depth, leaf):
        """Put a leaf at level depth - 1 on the path of key."""
        base = self.root_base
        for level in range(depth - 1):
            value = nibble(key, level)
            child = self.nodes[(level, base)][value] >> 8
            if not child:
                if not self.free[level + 1]:
                    return False
                child = self.new_node(level + 1)
                self.set_slot(level, base, value, child=child)
            base = child
        self.set_slot(depth - 1, base, nibble(key, depth - 1), leaf=leaf)
        return True


def random_tables(rng, instance_tables, ranges=12, exacts=8, entries=24):
    """Fill a trie with range and exact entries; return writes, keys and exact keys."""
    builder = TrieBuilder(instance_tables, rng, root_base=rng.choice([255, rng.randrange(256)]))
    priorities = [0, 1, 0x80, 0xFF]
    indices = sorted(set([1, 255] + [rng.randrange(1, 256) for _ in range(entries)]))
    for index in indices:
        priority = rng.choice(priorities + [rng.randrange(256)])
        for target in (TARGET_RANGE, TARGET_EXACT):
            if target == TARGET_EXACT and rng.random() < 0.5:
                priority = rng.choice(priorities + [rng.randrange(256)])
            entry = rng.getrandbits(64) & ~(0xFF << 24) | priority << 24
            builder.put(target, index | rng.choice([0, 0x100]), entry)
    prefixes = []
    for _ in range(ranges):
        key = rng.getrandbits(40)
        depth = rng.randrange(1, LEVELS)
        leaf = rng.choice(indices) if rng.random() < 0.9 else 0
        if builder.insert(key, depth, leaf):
            prefixes.append(key)
    exact_keys = []
    for _ in range(exacts):
        key = rng.choice(prefixes) if prefixes and rng.random() < 0.7 else rng.getrandbits(40)
        key ^= rng.getrandbits(16)
        if builder.insert(key, LEVELS, rng.choice(indices)):
            prefixes.append(key)
            exact_keys.append(key)

    # Withdraw four entries of each table, keeping their actions, and free one
    # as software does, by writing it all zero
    for target in (TARGET_RANGE, TARGET_EXACT):
        for index in rng.sample(indices, 4):
            entry = instance_tables.read(target, index)
            builder.put(target, index, entry & ~(0xFF << 24))
        builder.put(target, rng.choice(indices), 0)

    for port in range(PORTS):
        builder.put(TARGET_DEFAULT, port, rng.getrandbits(64))
    builder.put(TARGET_ROOT, 0, 0x100 | builder.root_base)
    return builder.writes, prefixes, exact_keys


def merge_case(tables, key):
    """Name the merge case of a key by what each table's entry gives."""
    range_index, exact_index = tables.walk(key)
    names = []
    for target, index in ((TARGET_RANGE, range_index), (TARGET_EXACT, exact_index)):
        if not index:
            names.append("none")
        elif (tables.read(target, index) >> 24) & 0xFF:
            names.append("hit")
        else:
            names.append("priority 0")
    return "range %s, exact %s" % tuple(names)


def write_vectors(path, seed, keys_per_instance=48):
    rng = random.Random(seed)
    lines = [
        "// Generated by python3 model/cls_model.py --vectors %s --seed %d; regenerate, do not edit"
        % (path, seed),
        "// [127:124] 1 write, 2 lookup, 15 end; [122:120] instance; [119:116] target;",
        "// [112:104] address; [103:64] key; [63:0] write data, or kind [25:24] and action [23:0]",
    ]
    cases = {}
    for instance in range(INSTANCES):
        tables = Tables()
        writes, prefixes, exact_keys = random_tables(rng, tables)
        for target, address, data in writes:
            lines.append("%032x" % (1 << 124 | instance << 120 | target << 116 | address << 104 | data))
        keys = []
        for _ in range(keys_per_instance):
            if prefixes and rng.random() < 0.8:
                keys.append(rng.choice(prefixes) ^ (rng.getrandbits(40) >> rng.randrange(4, 41)))
            else:
                keys.append(rng.getrandbits(40))
        keys += exact_keys
        for key in keys:
            action, kind = tables.lookup(key)
            case = merge_case(tables, key)
            cases[case] = cases.get(case, 0) + 1
            lines.append("%032x" % (2 << 124 | instance << 120 | key << 64 | kind << 24 | action))
    lines.append("%032x" % (15 << 124))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for case in sorted(cases):
        print("vectors: %-36s %4d lookups" % (case, cases[case]))
    return len(lines) - 3


# Self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("self-test: %-52s ok" % name)
        else:
            self.failed += 1
            print("self-test: %-52s FAILED %s" % (name, detail))


def test_lookup(checks):
    tables = Tables()
    checks.check("root disabled gives port default, kind 0",
                 tables.lookup(0x5 << 36) == (0, KIND_DEFAULT))

    # root at 255, so the node's second row wraps to row 0
    for value in (0, 4, 8, 12):
        tables.write(0, TrieBuilder.address(255, value), 0)
    tables.write(TARGET_ROOT, 0x1FF, 0xFFFF_FE00 | 0x1FF)
    checks.check("root keeps only enable and base", tables.read(TARGET_ROOT, 0) == 0x1FF)
    key = 0xC << 36
    checks.check("nibble 12 at base 255 reads row 0 of SRAM B",
                 TrieBuilder.address(255, 12) == 0x100)
    tables.write(0, 0x100, 0x0000_0000_0000_0307)
    tables.write(TARGET_RANGE, 7, 0x10 << 24 | 0xABCDEF)
    for value in (0, 4, 8, 12):
        tables.write(1, TrieBuilder.address(3, value), 0)
    checks.check("range leaf at level 0", tables.lookup(key) == (0xABCDEF, KIND_RANGE))

    # deeper leaf replaces the shallower one, and a child-less slot ends the walk
    tables.write(1, TrieBuilder.address(3, 5), 0x0009 << 16)
    tables.write(TARGET_RANGE, 9, 0x20 << 24 | 0x111111)
    checks.check("deepest range leaf kept", tables.lookup(key | 5 << 32) == (0x111111, KIND_RANGE))
    checks.check("leaf index 0 keeps the earlier leaf", tables.lookup(key | 6 << 32) == (0xABCDEF, KIND_RANGE))

    # an exact entry reached through every level, with a tie on priority
    builder_tables = Tables()
    builder = TrieBuilder(builder_tables, random.Random(3), root_base=0)
    full_key = 0x12_3456_789A
    builder.insert(full_key, 4, 5)
    builder.insert(full_key, LEVELS, 6)
    builder_tables.write(TARGET_RANGE, 5, 0x40 << 24 | 0x0000AA)
    builder_tables.write(TARGET_EXACT, 6, 0x40 << 24 | 0x0000BB)
    builder_tables.write(TARGET_ROOT, 0, 0x100)
    checks.check("exact wins a priority tie", builder_tables.lookup(full_key) == (0xBB, KIND_EXACT))
    builder_tables.write(TARGET_EXACT, 6, 0x3F << 24 | 0x0000BB)
    checks.check("range wins with higher priority", builder_tables.lookup(full_key) == (0xAA, KIND_RANGE))

    # child field at level 9 is ignored
    last_base = builder.root_base
    for level in range(LEVELS - 1):
        last_base = builder.nodes[(level, last_base)][nibble(full_key, level)] >> 8
    builder.set_slot(LEVELS - 1, last_base, nibble(full_key, LEVELS - 1), child=0x77)
    checks.check("child field at level 9 ignored", builder_tables.lookup(full_key) == (0xAA, KIND_RANGE))

    builder_tables.write(TARGET_DEFAULT, 0x1FD, 0x5A_123456)
    checks.check("port default keeps 24 bits, address [2:0]",
                 builder_tables.read(TARGET_DEFAULT, 5) == 0x123456)
    checks.check("miss gives the port default",
                 builder_tables.lookup(5 << 37 | 0xF_FFFF_FFFF) == (0x123456, KIND_DEFAULT))


def test_withdraw(checks):
    tables = Tables()
    builder = TrieBuilder(tables, random.Random(5), root_base=17)
    key = 0x3_4567_89AB
    builder.insert(key, 3, 7)
    builder.insert(key, LEVELS, 9)
    tables.write(TARGET_DEFAULT, key >> 37, 0x00D0D0)
    tables.write(TARGET_ROOT, 0, 0x100 | 17)

    # every pairing of a withdrawn entry with the other table's
    cases = [
        (0x20, 0x10, (0x0000E9, KIND_EXACT)),
        (0x20, 0x20, (0x0000E9, KIND_EXACT)),
        (0x10, 0x20, (0x0000A7, KIND_RANGE)),
        (0x00, 0x20, (0x0000A7, KIND_RANGE)),
        (0x20, 0x00, (0x0000E9, KIND_EXACT)),
        (0x00, 0x00, (0x00D0D0, KIND_DEFAULT)),
    ]
    for exact_priority, range_priority, expected in cases:
        tables.write(TARGET_EXACT, 9, exact_priority << 24 | 0x0000E9)
        tables.write(TARGET_RANGE, 7, range_priority << 24 | 0x0000A7)
        checks.check("exact priority %#x, range priority %#x" % (exact_priority, range_priority),
                     tables.lookup(key) == expected, "seen %s" % (tables.lookup(key),))

    # a freed entry is all zero and never gives action 0 with a hit kind
    tables.write(TARGET_EXACT, 9, 0)
    tables.write(TARGET_RANGE, 7, 0x01 << 24 | 0x0000A7)
    checks.check("freed exact entry gives the range hit", tables.lookup(key) == (0xA7, KIND_RANGE))
    tables.write(TARGET_RANGE, 7, 0)
    checks.check("freed entries on both sides give the default", tables.lookup(key) == (0xD0D0, KIND_DEFAULT))

    # a deeper withdrawn leaf hides the shallower one
    builder.insert(key, 6, 8)
    tables.write(TARGET_RANGE, 7, 0xFF << 24 | 0x0000A7)
    tables.write(TARGET_RANGE, 8, 0x0000B8)
    tables.write(TARGET_EXACT, 9, 0x01 << 24 | 0x0000E9)
    checks.check("deeper withdrawn leaf hides the shallower one", tables.lookup(key) == (0xE9, KIND_EXACT))
    checks.check("key off the deeper leaf keeps the shallower one",
                 tables.lookup(key ^ 1 << 20) == (0xA7, KIND_RANGE))

    # withdrawal, read-back and re-enable of one entry
    checks.check("read-back keeps priority 0 as written", tables.read(TARGET_RANGE, 8) == 0x0000B8)
    tables.write(TARGET_RANGE, 8, 0x02 << 24 | 0x0000B8)
    checks.check("entry written again with priority 2 hits", tables.lookup(key) == (0xB8, KIND_RANGE))


def test_header(checks):
    good = make_header(False, 3, 4, 0x1AB, 0x123)
    checks.check("well-formed header passes", header_ok(good))
    bad = [good ^ 1 << 60, good ^ 1, good ^ 1 << 45 ^ 1, good ^ 1 << 30 ^ 1, good ^ 1 << 7 ^ 1,
           make_header(False, 3, 15, 0, 0)]
    checks.check("signature, parity, reserved bits and target 15 fail",
                 not any(header_ok(beat) for beat in bad))

    top = new_top()
    for _ in range(4):
        top.step(rst_n=0)
    early = [top.step(rst_n=1, cfg_in=0)[1] for _ in range(3)]
    _, fired, _ = top.step(rst_n=1, cfg_in=0)
    checks.check("cfg_in_ready low through three edges after reset", not any(early))
    checks.check("first beat taken at the fourth edge after reset", fired)
    taken = [top.step(cfg_in=beat)[1] for beat in bad + [0]]
    settle(top, 2)
    checks.check("cfg_in_ready stays high while the decoder takes every beat", all(taken))
    checks.check("first beat uncounted, later bad beats counted", top.discards == len(bad) + 1)


def run_top(top, cycles, **inputs):
    outs = []
    for _ in range(cycles):
        outs.append(top.step(**inputs))
    return outs


def send(top, beats, keys=None, limit=10000, out_ready=1):
    """Offer beats in order; return every response beat taken."""
    taken = []
    index = 0
    cycles = 0
    while index < len(beats) and cycles < limit:
        _, fired, out = top.step(keys=keys, cfg_in=beats[index], cfg_out_ready=out_ready)
        if out is not None and out_ready:
            taken.append(out)
        if fired:
            index += 1
        cycles += 1
    return taken, index


def settle(top, cycles, keys=None):
    taken = []
    for _ in range(cycles):
        _, _, out = top.step(keys=keys)
        if out is not None:
            taken.append(out)
    return taken


def fresh_top():
    top = new_top()
    run_top(top, 4, rst_n=0)
    run_top(top, 3, rst_n=1)
    top.step(cfg_in=0)
    return top


def test_framing(checks):
    # data beat shaped as a header, held across a reset
    top = fresh_top()
    disguised = make_header(False, 2, 3, 0x010, 0x055)
    send(top, [make_header(False, 2, 3, 0x010, 0x001), disguised])
    settle(top, 40)
    before = top.partitions[2].tables.read(3, 0x010)
    send(top, [make_header(False, 2, 3, 0x020, 0x002)])
    run_top(top, 5, rst_n=0)
    run_top(top, 2, rst_n=1)
    send(top, [disguised, 0, make_header(False, 2, 3, 0x030, 0x003), 0x1234])
    settle(top, 60)
    tables = top.partitions[2].tables
    checks.check("held data beat never becomes a header",
                 tables.read(3, 0x010) == before and top.discards == 1)
    checks.check("write after the all-zero beat lands", tables.read(3, 0x030) == 0x1234)

    # saturation of the discard count
    top.discards = DISCARD_LIMIT - 1
    send(top, [1, 1, 1])
    checks.check("discard count saturates at 0xFFFF", top.discards == DISCARD_LIMIT)

    # a beat taken at the third edge of a reset is lost
    top = fresh_top()
    send(top, [make_header(False, 4, 6, 0x021, 0x004), 0x1111])
    settle(top, 40)
    top.step(rst_n=0)
    fired = [top.step(rst_n=0, cfg_in=beat)[1] for beat in (make_header(False, 4, 6, 0x021, 0x005), 0x2222, 0)]
    run_top(top, 3, rst_n=1)
    send(top, [0, make_header(True, 4, 6, 0x021, 0x006)])
    taken = settle(top, 60)
    checks.check("cfg_in_ready low after edge 3 of a reset", fired == [True, True, False])
    checks.check("write data beat taken at edge 3 of a reset is lost",
                 top.partitions[4].tables.read(6, 0x021) == 0x1111 and taken[-1:] == [0x1111])


def test_responses(checks):
    top = fresh_top()
    send(top, [make_header(False, 1, 5, 7, 1), 0xFEED])
    send(top, [make_header(True, 1, 5, 7, 9)])

    # hold the header for a while, then take it and the data beat
    seen = []
    for cycle in range(80):
        ready = cycle >= 60
        _, _, out = top.step(cfg_out_ready=ready)
        seen.append((out, top.out_seen, ready))
    offers = [cycle for cycle, (out, _, _) in enumerate(seen) if out is not None]
    taken = [cycle for cycle in offers if seen[cycle][2]]
    held = [cycle for cycle in offers if not seen[cycle][2]]
    spacing = [later - earlier for earlier, later in zip(offers, offers[1:])]
    checks.check("cfg_out_valid never high in two cycles in a row", len(offers) > 2 and min(spacing) >= 2)
    checks.check("beat not taken offered again unchanged two cycles later",
                 len(held) > 2 and set(spacing[:len(held)]) == {2}
                 and {seen[cycle][0] for cycle in held} == {response_header(1, 5, 7, 9)})
    checks.check("data beat offered two cycles after the header is taken",
                 len(taken) == 2 and taken[1] == taken[0] + 2 and seen[taken[1]][0] == 0xFEED)
    checks.check("cfg_out_data holds the beat in the cycle after an offer",
                 all(seen[cycle + 1][1] == seen[cycle][0] for cycle in offers))
    checks.check("cfg_out_data 0 at every other cycle with valid low",
                 all(data == 0 for cycle, (out, data, _) in enumerate(seen)
                     if out is None and cycle - 1 not in offers))

    # a response and results cut by a reset
    top = fresh_top()
    send(top, [make_header(True, 1, 5, 7, 10)])
    keys = [(port << 37, port) for port in range(INSTANCES)]
    run_top(top, 60, keys=keys, cfg_out_ready=0)
    during = [top.step(rst_n=0, keys=keys, cfg_out_ready=0) for _ in range(6)]
    checks.check("results and cfg_out_valid low after edge 4 of a reset",
                 all(result is not None for result in during[3][0])
                 and all(results == [None] * INSTANCES and out is None for results, _, out in during[4:]))
    run_top(top, 4, rst_n=1)
    checks.check("response cut by the reset is lost", not settle(top, 60))


def test_credits_and_stall(checks):
    top = fresh_top()
    starve = [None] * INSTANCES
    starve[3] = (0x1, 0)
    writes = []
    for index in range(5):
        writes += [make_header(False, 3, 2, index, index), index]
    start = top.cycle
    taken, sent = send(top, writes, keys=starve, limit=200)

    # offer a write to another instance and a status read behind the held write
    behind = [make_header(False, 0, 2, 0x033, 0x078), 0x5A5A, make_header(True, 0, TARGET_STATUS, 0, 0x77)]
    packets = []
    for cycle in range(STALL_CYCLES + 40):
        _, fired, out = top.step(keys=starve, cfg_in=behind[0])
        if fired:
            behind.pop(0)
        if out is not None:
            packets.append((top.cycle - start, out))
    checks.check("four requests queue, the fifth waits for a credit",
                 sent == 10 and top.held is not None and top.credits[3] == 0)
    checks.check("one beat taken behind the held request", len(behind) == 2)
    headers = [beat for _, beat in packets if (beat >> 56) == SIGNATURE]
    arrival = [when for when, beat in packets if (beat >> 56) == SIGNATURE]
    checks.check("status packet 1,024 to 1,064 cycles after the first request",
                 arrival and 1024 <= arrival[0] <= 1064, "seen %s" % arrival)
    status = [beat for _, beat in packets if (beat >> 56) != SIGNATURE]
    checks.check("starved instance flags a status packet with identifier 0xFFF",
                 len(headers) == 1 and split_header(headers[0])["identifier"] == STATUS_IDENTIFIER)
    checks.check("status word shows flag 3 and no free credit on 3",
                 len(status) == 1 and (status[0] >> 16) & 0xFF == 0x08
                 and (status[0] >> 44) & 0xF == 0 and (status[0] >> 32) & 0xF == 4)

    taken, _ = send(top, behind)
    taken += settle(top, 200)
    taken += send(top, [make_header(True, 0, TARGET_STATUS, 0, 0x78)])[0]
    taken += settle(top, 10)
    words = [beat for beat in taken if (beat >> 56) != SIGNATURE]
    checks.check("status read after the stall clears",
                 words and (words[-1] >> 16) & 0xFF == 0 and words[-1] >> 32 == 0x44444444)
    tables = top.partitions[3].tables
    checks.check("queued writes all applied in order",
                 all(tables.read(2, index) == index for index in range(5)))


def test_ordering(checks):
    rng = random.Random(11)
    partition = Partition()
    builder = TrieBuilder(partition.tables, rng, root_base=40)
    for _ in range(10):
        builder.insert(rng.getrandbits(40), rng.randrange(1, LEVELS), rng.randrange(1, 256))
    for index in range(256):
        partition.tables.write(TARGET_RANGE, index, rng.getrandbits(64))
        partition.tables.write(TARGET_EXACT, index, rng.getrandbits(64))
    partition.tables.write(TARGET_ROOT, 0, 0x100 | 40)

    # build a subtree in free nodes, then publish it with one parent-slot write
    plan = builder
    plan.tables = partition.tables.copy()
    plan.writes = []
    key = rng.getrandbits(40)
    value = nibble(key, 0)
    child = plan.new_node(1)
    grandchild = plan.new_node(2)
    plan.set_slot(1, child, nibble(key, 1), child=grandchild, leaf=3)
    plan.set_slot(2, grandchild, nibble(key, 2), leaf=4)
    plan.set_slot(0, 40, value, child=child)
    requests = plan.writes

    states = [partition.tables.copy()]
    for target, address, data in requests:
        state = states[-1].copy()
        state.write(target, address, data)
        states.append(state)
    for target, address, data in requests:
        partition.request(False, target, address, data)
        if len(partition.queue) == QUEUE_DEPTH:
            break
    pending = requests[len(partition.queue):]
    results = []
    keys = []
    slots_taken = []
    for cycle in range(600):
        if pending and len(partition.queue) < QUEUE_DEPTH:
            partition.request(False, *pending.pop(0))
        probe = key if cycle % 3 else key ^ 0xF
        if cycle % 7 == 6:
            result, _, _ = partition.step()
        else:
            keys.append(probe)
            slots_taken.append(partition.applied)
            result, _, _ = partition.step(probe, cycle & 0xFFF)
        if result:
            results.append(result)
    prefix = 0
    consistent = True
    exact = True
    for probe, taken, (_, action, kind) in zip(keys, slots_taken, results):
        while prefix < len(states) and states[prefix].lookup(probe) != (action, kind):
            prefix += 1
        consistent &= prefix < len(states)
        exact &= states[taken].lookup(probe) == (action, kind)
    checks.check("every lookup sees a prefix of the requests", consistent and prefix > 0)
    checks.check("lookups ahead of a slot see the old tables", exact)
    checks.check("published subtree seen after the parent write",
                 results[-1][1:] == states[-1].lookup(keys[len(results) - 1]))


def test_latency(checks):
    top = fresh_top()
    settle(top, 5)
    keys = [None] * INSTANCES
    keys[5] = (7 << 37, 0xABC)
    sampled = top.cycle
    top.step(keys=keys)
    seen = None
    for _ in range(40):
        before = top.cycle
        results, _, _ = top.step()
        if results[5] is not None:
            seen = before - 1 - sampled
            break
    checks.check("key to result takes 27 edges", seen == LATENCY, "seen %s" % seen)


def self_test():
    checks = Checks()
    test_lookup(checks)
    test_withdraw(checks)
    test_header(checks)
    test_framing(checks)
    test_responses(checks)
    test_credits_and_stall(checks)
    test_ordering(checks)
    test_latency(checks)
    print("self-test: %d passed, %d failed" % (checks.passed, checks.failed))
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Ermera-CLS reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--vectors", metavar="FILE", help="write lookup vectors for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lookup", nargs="*", metavar="KEY",
                        help="look up hex keys in a random table of --seed")
    options = parser.parse_args()

    if options.self_test:
        return 0 if self_test() else 1
    if options.vectors:
        count = write_vectors(options.vectors, options.seed)
        print("wrote %d records to %s" % (count, options.vectors))
        return 0
    if options.lookup is not None:
        tables = Tables()
        random_tables(random.Random(options.seed), tables)
        for text in options.lookup:
            action, kind = tables.lookup(int(text, 16))
            print("%010x action %06x kind %d" % (int(text, 16), action, kind))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())

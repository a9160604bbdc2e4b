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

# Level word widths of release 2.0 and of the large-table derivative
WORD_BITS = 64
LARGE_WORD_BITS = 128


def nibble(key, level):
    return (key >> (36 - 4 * level)) & 0xF


def parity(value):
    return bin(value & MASK64).count("1") & 1


def node_address(word_bits, base, value):
    """Address of the SRAM word that holds slot value of the node at base."""
    if word_bits == WORD_BITS:
        return ((value >> 2) & 1) << 8 | ((base + (value >> 3)) & 0xFF)

    # A large node is one row of both SRAMs, so there is no base + n[3] add
    return (value >> 3) << 8 | (base & 0xFF)


def split_words(word_bits, target, data):
    """Cut a level word into the 64-bit request or response words that carry it."""
    count = word_bits // 64 if target < LEVELS else 1
    return [(data >> (64 * index)) & MASK64 for index in range(count)]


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


def stored_bits(target, data, word_bits=WORD_BITS):
    if target == TARGET_DEFAULT:
        return data & 0xFFFFFF
    if target == TARGET_ROOT:
        return data & 0x1FF
    if target < LEVELS:
        return data & ((1 << word_bits) - 1)
    return data & MASK64


class UnwrittenRead(Exception):
    pass


class Tables:
    def __init__(self, word_bits=WORD_BITS):
        self.word_bits = word_bits
        self.lanes = word_bits // 16
        self.words = {}
        self.defaults = [0] * PORTS
        self.root = 0

    def reset(self):
        self.defaults = [0] * PORTS
        self.root = 0

    def copy(self):
        other = Tables(self.word_bits)
        other.words = dict(self.words)
        other.defaults = list(self.defaults)
        other.root = self.root
        return other

    def write(self, target, address, data):
        item = item_of(target, address)
        value = stored_bits(target, data, self.word_bits)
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
        word = self.read(level, node_address(self.word_bits, base, value))
        return (word >> (16 * (value % self.lanes))) & 0xFFFF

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

    With 128-bit level words a level write arrives as two request words. The
    low half leaves the queue for the assembly register, and the high half
    takes the idle slot and writes the whole word.
    """

    def __init__(self, tables=None, word_bits=WORD_BITS):
        self.word_bits = word_bits
        self.tables = tables if tables is not None else Tables(word_bits)
        self.cycle = 0
        self.trace = []
        self.received = 0
        self.reset()

    def reset(self):
        self.tables.reset()
        self.queue = []
        self.assembly = None
        self.in_flight = None
        self.last_credit = False
        self.line = {}
        self.applied = 0

    def request(self, read, target, address, data=0):
        if len(self.queue) >= QUEUE_DEPTH:
            raise OverflowError("request queue overrun")
        self.queue.append((read, target, address, data))
        self.received += 1

    def low_half_at_head(self):
        if self.word_bits == WORD_BITS or not self.queue or self.assembly is not None:
            return False
        read, target, _, _ = self.queue[0]
        return not read and target < LEVELS

    def step(self, key=None, tag=0):
        """Clock one edge with a key (or None) entering P0.

        Returns the output register after this edge, the credit pulse and
        the read data delivered at this edge.
        """
        credit = False
        response = None
        if self.in_flight and self.in_flight[0] <= self.cycle:
            _, words = self.in_flight
            self.in_flight = None
            if words:
                response = words[0]
            if len(words) > 1:
                # the high half follows two cycles later and retires the read
                self.in_flight = (self.cycle + 2, words[1:])
            else:
                credit = True

        # move a low half to the assembly register, one credit for its word
        low_half = self.low_half_at_head()
        if low_half and self.in_flight is None and not credit and not self.last_credit:
            self.assembly = self.queue.pop(0)[3]
            credit = True

        if key is not None:
            action, kind = self.tables.lookup(key)
            self.line[self.cycle + PARTITION_LATENCY] = (tag, action, kind)
        elif self.queue and self.in_flight is None and not credit and not low_half:
            read, target, address, data = self.queue.pop(0)
            words = []
            if read:
                words = split_words(self.word_bits, target, self.tables.read(target, address))
            else:
                if self.assembly is not None:
                    data = data << 64 | self.assembly
                    self.assembly = None
                self.tables.write(target, address, data)
            self.applied += 1
            self.in_flight = (self.cycle + apply_stage(target), words)

        result = self.line.pop(self.cycle, None)
        self.trace.append((self.cycle, credit, response))
        self.last_credit = credit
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

    def __init__(self, forward_delay=2, return_delay=2, word_bits=WORD_BITS):
        self.forward_delay = forward_delay
        self.return_delay = return_delay
        self.word_bits = word_bits
        self.partitions = [Partition(word_bits=word_bits) for _ in range(INSTANCES)]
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
        self.write_data = []
        self.held = []
        self.pending_read = None
        self.read_words = []
        self.read_busy = False
        self.discards = 0
        self.credits = [QUEUE_DEPTH] * INSTANCES
        self.waiting = [0] * INSTANCES
        self.flags = 0
        self.risen = 0
        self.status_due = False
        self.packet_word_due = False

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
        self.offer_taken = False

    def in_reset(self):
        return self.sync[1] == 0

    def status_word(self, flags=None):
        word = self.discards | (self.flags if flags is None else flags) << 16
        for instance in range(INSTANCES):
            word |= self.credits[instance] << (32 + 4 * instance)
        return word

    def busy(self):
        return self.read_busy or self.status_due or bool(self.out_beats) or bool(self.answers)

    def words_of(self, header):
        """Request words of a write, or response words of a read."""
        if header["target"] < LEVELS:
            return self.word_bits // 64
        return 1

    def take_beat(self, beat):
        if self.first_beat:
            self.first_beat = False
            return

        # Where data is due every beat is data, with no header check
        if self.write_header is not None:
            self.write_data.append(beat)
            if len(self.write_data) < self.words_of(self.write_header):
                return
            header = self.write_header
            data = 0
            for index, word in enumerate(self.write_data):
                data |= word << (64 * index)
            self.write_header = None
            self.write_data = []
            self.dispatch(header, data)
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
                    None,
                ])
            else:
                self.discards = 0
            return
        if header["read"]:
            self.read_busy = True
            self.pending_read = header
            self.held = [(header, 0)]
            return

        # A level write leaves as its words only once every data beat is in
        self.held = [(header, word) for word in split_words(self.word_bits, header["target"], data)]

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
        """Keep a beat on offer until it is taken, and learn a cycle late that it was."""
        if self.packet_word_due:
            # The top's own packet takes the status of the cycle in which its
            # header is first offered, with every flag that rose since the
            # last packet, and a flag that rises later sends a packet of its own.
            self.packet_word_due = False
            self.out_beats[1] = self.status_word(self.flags | self.risen)
            self.risen = 0
            self.status_due = False
        if self.out_valid:
            if fired:
                self.offer_taken = True
                self.out_valid = False
            return
        if self.offer_taken:
            self.offer_taken = False
            self.out_beats.pop(0)
            if not self.out_beats:
                if self.out_answer:
                    self.read_busy = False
                # the decoder clears its output register first, so a waiting
                # packet is offered a cycle later
                self.out_data = 0
                return
            if self.out_beats[0] is None:
                # a status read's word is taken when its header is taken
                self.out_beats[0] = self.status_word()
            self.out_valid = True
            self.out_data = self.out_beats[0]
            return
        if self.answers:
            self.out_beats = self.answers.pop(0)
            self.out_answer = True
        elif self.status_due:
            self.out_beats = [response_header(0, TARGET_STATUS, 0, STATUS_IDENTIFIER), None]
            self.out_answer = False
            self.packet_word_due = True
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

        # forward a held request word, one credit each
        if self.held:
            header, data = self.held[0]
            instance = header["instance"]
            if self.credits[instance]:
                self.credits[instance] -= 1
                self.forward_line.append((now + self.forward_delay, header, data))
                self.held.pop(0)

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
            if credit or response is not None:
                self.return_line.append((now + self.return_delay, instance, credit, response))

        # take credits and read data, and hold a response until its last word
        returned = [False] * INSTANCES
        for entry in [entry for entry in self.return_line if entry[0] <= now]:
            self.return_line.remove(entry)
            _, instance, credit, response = entry
            if credit:
                self.credits[instance] += 1
                returned[instance] = True
            if response is not None:
                header = self.pending_read
                self.read_words.append(response)
                if len(self.read_words) == self.words_of(header):
                    self.answers.append([
                        response_header(header["instance"], header["target"],
                                        header["address"], header["identifier"]),
                    ] + self.read_words)
                    self.read_words = []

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
            self.risen |= rising
            self.status_due = True

        # Register both readies. The port closes with the decoder when a beat
        # is on its way in, and stays closed while the skid register is full.
        self.decoder_ready = not self.held and (self.write_header is not None or not self.busy())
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
        self.word_bits = tables.word_bits
        self.lanes = tables.word_bits // 16
        if self.word_bits == WORD_BITS:
            self.free = [list(range(1, 256, 2)) for _ in range(LEVELS)]
        else:
            # A large node is one row, and only the root base may be row 0
            self.free = [list(range(256))] + [list(range(1, 256)) for _ in range(LEVELS - 1)]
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
        for value in range(0, 16, self.lanes):
            self.put(level, self.address(base, value), 0)
        return base

    def address(self, base, value):
        return node_address(self.word_bits, base, value)

    def set_slot(self, level, base, value, child=None, leaf=None):
        slots = self.nodes[(level, base)]
        slot = slots[value]
        if child is not None:
            slot = (slot & 0xFF) | (child << 8)
        if leaf is not None:
            slot = (slot & 0xFF00) | leaf
        slots[value] = slot
        first = value - value % self.lanes
        word = 0
        for lane in range(self.lanes):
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
    if instance_tables.word_bits == WORD_BITS:
        corners = [255]
    else:
        corners = [0, 255]
    builder = TrieBuilder(instance_tables, rng, root_base=rng.choice(corners + [rng.randrange(256)]))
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


def write_vectors(path, seed, keys_per_instance=None, word_bits=WORD_BITS):
    rng = random.Random(seed)

    # The large vectors take 64 keys per instance, with which seed 1 reaches
    # all nine merge cases
    if keys_per_instance is None:
        keys_per_instance = 48 if word_bits == WORD_BITS else 64
    if word_bits == WORD_BITS:
        lines = [
            "// Generated by python3 model/cls_model.py --vectors %s --seed %d; regenerate, do not edit"
            % (path, seed),
            "// [127:124] 1 write, 2 lookup, 15 end; [122:120] instance; [119:116] target;",
            "// [112:104] address; [103:64] key; [63:0] write data, or kind [25:24] and action [23:0]",
        ]
    else:
        lines = [
            "// Generated by python3 model/cls_model.py --large --vectors %s --seed %d; regenerate, do not edit"
            % (path, seed),
            "// [191:188] 1 write, 2 lookup, 15 end; [186:184] instance; [183:180] target;",
            "// [176:168] address; [167:128] key; [127:0] write data of a trie level, [63:0] of other targets,",
            "// or kind [25:24] and action [23:0]; other bits 0",
        ]
    comments = len(lines)

    # Every field sits word_bits higher than in a word of the data alone
    digits = (word_bits + 64) // 4
    record = "%%0%dx" % digits
    cases = {}
    for instance in range(INSTANCES):
        tables = Tables(word_bits)
        writes, prefixes, exact_keys = random_tables(rng, tables)
        for target, address, data in writes:
            fields = 1 << 60 | instance << 56 | target << 52 | address << 40
            lines.append(record % (fields << word_bits | data))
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
            fields = 2 << 60 | instance << 56 | key
            lines.append(record % (fields << word_bits | kind << 24 | action))
    lines.append(record % (15 << 60 + word_bits))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for case in sorted(cases):
        print("vectors: %-36s %4d lookups" % (case, cases[case]))
    return len(lines) - comments


# Self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.prefix = ""

    def check(self, name, condition, detail=""):
        name = self.prefix + name
        if condition:
            self.passed += 1
            print("self-test: %-58s ok" % name)
        else:
            self.failed += 1
            print("self-test: %-58s FAILED %s" % (name, detail))


def test_lookup(checks):
    tables = Tables()
    checks.check("root disabled gives port default, kind 0",
                 tables.lookup(0x5 << 36) == (0, KIND_DEFAULT))

    # root at 255, so the node's second row wraps to row 0
    for value in (0, 4, 8, 12):
        tables.write(0, node_address(WORD_BITS, 255, value), 0)
    tables.write(TARGET_ROOT, 0x1FF, 0xFFFF_FE00 | 0x1FF)
    checks.check("root keeps only enable and base", tables.read(TARGET_ROOT, 0) == 0x1FF)
    key = 0xC << 36
    checks.check("nibble 12 at base 255 reads row 0 of SRAM B",
                 node_address(WORD_BITS, 255, 12) == 0x100)
    tables.write(0, 0x100, 0x0000_0000_0000_0307)
    tables.write(TARGET_RANGE, 7, 0x10 << 24 | 0xABCDEF)
    for value in (0, 4, 8, 12):
        tables.write(1, node_address(WORD_BITS, 3, value), 0)
    checks.check("range leaf at level 0", tables.lookup(key) == (0xABCDEF, KIND_RANGE))

    # deeper leaf replaces the shallower one, and a child-less slot ends the walk
    tables.write(1, node_address(WORD_BITS, 3, 5), 0x0009 << 16)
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


def test_withdraw(checks, word_bits=WORD_BITS):
    tables = Tables(word_bits)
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


def test_header(checks, word_bits=WORD_BITS):
    good = make_header(False, 3, 4, 0x1AB, 0x123)
    checks.check("well-formed header passes", header_ok(good))
    bad = [good ^ 1 << 60, good ^ 1, good ^ 1 << 45 ^ 1, good ^ 1 << 30 ^ 1, good ^ 1 << 7 ^ 1,
           make_header(False, 3, 15, 0, 0)]
    checks.check("signature, parity, reserved bits and target 15 fail",
                 not any(header_ok(beat) for beat in bad))

    top = new_top(word_bits=word_bits)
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


def keys_now(top, keys):
    """Keys of this cycle, from a list or from a function of the cycle."""
    return keys(top.cycle) if callable(keys) else keys


def send(top, beats, keys=None, limit=10000, out_ready=1):
    """Offer beats in order; return every response beat taken."""
    taken = []
    index = 0
    cycles = 0
    while index < len(beats) and cycles < limit:
        _, fired, out = top.step(keys=keys_now(top, keys), cfg_in=beats[index], cfg_out_ready=out_ready)
        if out is not None and out_ready:
            taken.append(out)
        if fired:
            index += 1
        cycles += 1
    return taken, index


def settle(top, cycles, keys=None):
    taken = []
    for _ in range(cycles):
        _, _, out = top.step(keys=keys_now(top, keys))
        if out is not None:
            taken.append(out)
    return taken


def fresh_top(word_bits=WORD_BITS):
    top = new_top(word_bits=word_bits)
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
    checks.check("beat not taken stays on offer, unchanged, until taken",
                 len(held) > 2 and held == list(range(held[0], 60)) and taken[:1] == [60]
                 and {seen[cycle][0] for cycle in held + taken[:1]} == {response_header(1, 5, 7, 9)})
    checks.check("cfg_out_valid low in the cycle after a beat is taken",
                 taken and all(seen[cycle + 1][0] is None for cycle in taken))
    checks.check("data beat offered two cycles after the header is taken",
                 len(taken) == 2 and taken[1] == taken[0] + 2 and seen[taken[1]][0] == 0xFEED)
    checks.check("cfg_out_data holds the beat in the cycle after an offer",
                 all(seen[cycle + 1][1] == seen[cycle][0] for cycle in offers))
    checks.check("cfg_out_data 0 with valid low, but after a take",
                 all(data == 0 for cycle, (out, data, _) in enumerate(seen)
                     if out is None and cycle - 1 not in taken))

    # a status read's word is taken when its header is taken: the credit of a
    # write sent just before the read returns while the header waits
    top = fresh_top()
    send(top, [make_header(False, 2, 3, 0x011, 1), 0x77, make_header(True, 0, TARGET_STATUS, 0, 2)])
    credits_sent = top.credits[2]
    outs = [top.step(cfg_out_ready=0)[2] for _ in range(40)]
    outs += settle(top, 10)
    outs = [out for out in outs if out is not None]
    checks.check("status read word holds the credits at its header's take",
                 credits_sent == 3 and outs[-2:-1] == [response_header(0, TARGET_STATUS, 0, 2)]
                 and outs[-1] >> 32 == 0x44444444, "seen %s" % [hex(out) for out in outs[-2:]])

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
                 sent == 10 and len(top.held) == 1 and top.credits[3] == 0)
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

    # a flag that rises and clears while the packet waits behind a read
    # response is still in the packet's word
    top = fresh_top()
    writes = []
    for index in range(QUEUE_DEPTH):
        writes += [make_header(False, 3, 2, index, index), index]
    send(top, writes, keys=starve)
    settle(top, 900, keys=starve)
    send(top, [make_header(False, 0, 2, 0, 0x7A), 0x99, make_header(True, 0, 2, 0, 0x79)], keys=starve)
    outs = []
    risen = None
    for cycle in range(400):
        keys = starve if cycle < 200 else None
        _, _, out = top.step(keys=keys, cfg_out_ready=cycle >= 300)
        risen = cycle if risen is None and top.flags else risen
        if out is not None and cycle >= 300:
            outs.append(out)
    checks.check("own packet waits behind a held read response",
                 risen is not None and risen < 200 and len(outs) == 4
                 and outs[0] == response_header(0, 2, 0, 0x79)
                 and outs[2] == response_header(0, TARGET_STATUS, 0, STATUS_IDENTIFIER),
                 "seen %s" % [hex(out) for out in outs])
    checks.check("own packet word keeps a flag that cleared before its offer",
                 len(outs) == 4 and top.flags == 0 and (outs[3] >> 16) & 0xFF == 0x08,
                 "seen %s" % [hex(out) for out in outs])


def test_ordering(checks, word_bits=WORD_BITS):
    rng = random.Random(11)
    partition = Partition(word_bits=word_bits)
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
    pending = [(target, address, word) for target, address, data in requests
               for word in split_words(word_bits, target, data)]
    while pending and len(partition.queue) < QUEUE_DEPTH:
        partition.request(False, *pending.pop(0))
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


def test_latency(checks, word_bits=WORD_BITS):
    top = fresh_top(word_bits)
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


# Self-test of the large parameters

def pulses(partition, start=0):
    """Credit and response pulses of a partition from a trace index on."""
    return [(cycle, credit, response) for cycle, credit, response in partition.trace[start:]
            if credit or response is not None]


def pulses_apart(partition):
    """Neither cfg_credit nor cfg_rsp_valid is high in two cycles in a row."""
    last_credit = last_response = None
    for cycle, credit, response in partition.trace:
        if credit and last_credit == cycle - 1:
            return False
        if response is not None and last_response == cycle - 1:
            return False
        if credit:
            last_credit = cycle
        if response is not None:
            last_response = cycle
    return True


def idle_every(instance, spacing):
    """A key on one instance in every cycle but one in spacing."""
    def keys(cycle):
        stream = [None] * INSTANCES
        if cycle % spacing:
            stream[instance] = (cycle << 8 & 0xFF_FFFF_FFFF, cycle & 0xFFF)
        return stream
    return keys


def trie_write(instance, target, address, word, identifier=0):
    return [make_header(False, instance, target, address, identifier), word & MASK64, word >> 64]


def wait_quiet(top, instance, keys=None, limit=2000):
    partition = top.partitions[instance]
    for _ in range(limit):
        if not (top.held or top.forward_line or partition.queue or partition.in_flight
                or partition.assembly is not None or top.return_line):
            return True
        top.step(keys=keys_now(top, keys))
    return False


def test_large_layout(checks, word_bits):
    checks.check("slot n of base b is row b of SRAM n[3], lane n[2:0]",
                 all(node_address(word_bits, base, value) == (value >> 3) << 8 | base
                     for base in range(256) for value in range(16)))

    # a node at base 255 reads row 255 of both SRAMs, with no wrap
    tables = Tables(word_bits)
    words = [0, 0]
    for value in range(16):
        words[value >> 3] |= (0x5A00 | value) << (16 * (value & 7))
    tables.write(0, 0x0FF, words[0])
    tables.write(0, 0x1FF, words[1])
    checks.check("sixteen slots in lanes 0 to 7 of SRAM A and B",
                 [tables.slot(0, 255, value) for value in range(16)] == [0x5A00 | value for value in range(16)])
    checks.check("level word keeps 128 bits", tables.read(0, 0x1FF) == words[1] and words[1] >> 64)
    tables.write(TARGET_RANGE, 3, 1 << 127 | 1 << 64 | 0x0500_0005)
    checks.check("action entry keeps 64 bits", tables.read(TARGET_RANGE, 3) == 0x0500_0005)

    # free rows: level 0 holds 256 nodes, levels 1 to 9 hold 255
    builder = TrieBuilder(Tables(word_bits), random.Random(7), root_base=0)
    checks.check("root base 0, levels 1 to 9 take rows 1 to 255",
                 builder.root_base == 0 and len(builder.free[0]) == 255
                 and all(sorted(pool) == list(range(1, 256)) for pool in builder.free[1:]))

    # fill every row of level 2 with a node, each holding a range leaf
    tables = builder.tables
    inserted = []
    for index in range(256):
        key = index << 32 | random.Random(index).getrandbits(32)
        if builder.insert(key, 3, index + 1):
            inserted.append(key)
    for index in range(1, 256):
        tables.write(TARGET_RANGE, index, 0x01 << 24 | 0xC00000 | index)
    tables.write(TARGET_ROOT, 0, 0x100)
    bases = {base for level, base in builder.nodes if level == 2}
    checks.check("level 2 takes 255 nodes and refuses the 256th",
                 len(inserted) == 255 and bases == set(range(1, 256)))
    checks.check("each of the 255 nodes gives its own leaf",
                 all(tables.lookup(key) == (0xC00000 | index + 1, KIND_RANGE)
                     for index, key in enumerate(inserted)))

    # a slot write carries the seven other slots of its SRAM's row
    builder = TrieBuilder(Tables(word_bits), random.Random(8), root_base=9)
    builder.set_slot(0, 9, 1, leaf=0x11)
    builder.set_slot(0, 9, 6, leaf=0x66)
    builder.set_slot(0, 9, 9, leaf=0x99)
    last = builder.writes[-3:]
    checks.check("slot write rewrites its row with the other slots as they are",
                 last[1] == (0, 0x009, 0x66 << 96 | 0x11 << 16) and last[2] == (0, 0x109, 0x99 << 16))


def test_large_lookup(checks, word_bits):
    tables = Tables(word_bits)
    builder = TrieBuilder(tables, random.Random(3), root_base=0)
    key = 0x8F_3456_789A
    builder.insert(key, 4, 5)
    builder.insert(key, LEVELS, 6)
    tables.write(TARGET_RANGE, 5, 0x40 << 24 | 0x0000AA)
    tables.write(TARGET_EXACT, 6, 0x40 << 24 | 0x0000BB)
    tables.write(TARGET_DEFAULT, key >> 37, 0x00DD00)
    tables.write(TARGET_ROOT, 0, 0x100)
    checks.check("root base 0, exact entry through every level wins a tie",
                 tables.lookup(key) == (0xBB, KIND_EXACT))
    tables.write(TARGET_EXACT, 6, 0x3F << 24 | 0x0000BB)
    checks.check("range wins with higher priority", tables.lookup(key) == (0xAA, KIND_RANGE))

    # deeper leaf, a walk that ends early, and a miss
    builder.insert(key, 7, 8)
    tables.write(TARGET_RANGE, 8, 0x50 << 24 | 0x000088)
    checks.check("deepest range leaf kept", tables.lookup(key) == (0x88, KIND_RANGE))
    checks.check("walk that ends at level 5 keeps the level 3 leaf",
                 tables.lookup(key ^ 1 << 16) == (0xAA, KIND_RANGE))
    checks.check("miss gives the port default", tables.lookup(key ^ 1 << 36) == (0xDD00, KIND_DEFAULT))


def test_large_framing(checks, word_bits):
    top = fresh_top(word_bits)
    partition = top.partitions[2]
    low = 0x1111_2222_3333_4444
    disguised = make_header(False, 2, 3, 0x010, 0x055)
    bad_parity = make_header(True, 2, 0, 0, 0) ^ 1
    beats = [make_header(False, 2, 3, 0x110, 1), low, disguised,
             make_header(False, 2, 3, 0x011, 2), low, bad_parity,
             make_header(False, 2, TARGET_RANGE, 5, 3), 0xABCD]
    send(top, beats)
    settle(top, 100)
    tables = partition.tables
    checks.check("trie write takes two data beats, low half first",
                 tables.read(3, 0x110) == disguised << 64 | low)
    checks.check("beats that fail a header check taken as high halves",
                 tables.read(3, 0x011) == bad_parity << 64 | low and top.discards == 0)
    checks.check("other targets take one data beat", tables.read(TARGET_RANGE, 5) == 0xABCD)
    checks.check("five request words reach the partition", partition.received == 5)


def test_large_pause(checks, word_bits):
    top = fresh_top(word_bits)
    partition = top.partitions[5]
    word = 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210
    high = make_header(True, 5, TARGET_STATUS, 0, 0x033)
    send(top, [make_header(False, 5, 7, 0x0AB, 3), word & MASK64])
    quiet = True
    for _ in range(300):
        _, _, out = top.step()
        quiet &= out is None and not top.forward_line and not partition.received
    checks.check("nothing reaches the partition while the sender pauses", quiet and top.credits[5] == 4)
    taken, _ = send(top, [high, make_header(False, 5, TARGET_EXACT, 9, 4), 0x77])
    taken += settle(top, 100)
    checks.check("beat after the pause is the high half, not a read",
                 partition.tables.read(7, 0x0AB) == high << 64 | (word & MASK64) and not taken)
    checks.check("write after the paused one lands", partition.tables.read(TARGET_EXACT, 9) == 0x77)


def test_large_reset(checks, word_bits):
    top = fresh_top(word_bits)
    partition = top.partitions[4]
    old = 0xAAAA << 112 | 0x5555
    send(top, trie_write(4, 6, 0x021, old, 1))
    settle(top, 100)

    # the sender pauses before the high half, a reset comes, and the sender
    # then completes the beat, sends an all-zero beat and starts again
    send(top, [make_header(False, 4, 6, 0x021, 2), 0x1111])
    settle(top, 10)
    run_top(top, 5, rst_n=0)
    run_top(top, 3, rst_n=1)
    cut_high = make_header(False, 4, 6, 0x021, 7)
    new = 0xBBBB << 112 | 0x6666
    send(top, [cut_high, 0] + trie_write(4, 6, 0x022, new, 3))
    settle(top, 100)
    tables = partition.tables
    checks.check("write cut by a reset between its data beats is lost",
                 tables.read(6, 0x021) == old and partition.received == 4)
    checks.check("first beat after the reset uncounted, zero beat counted", top.discards == 1)
    checks.check("write after the reset lands", tables.read(6, 0x022) == new)

    # a partition reset clears the assembly register, and no half word is written
    partition = Partition(word_bits=word_bits)
    partition.tables.write(6, 0x033, old)
    partition.request(False, 6, 0x033, 0x1111)
    for cycle in range(3):
        partition.step(1 << 20, cycle)
    moved = partition.assembly == 0x1111 and [credit for _, credit, _ in partition.trace] == [True, False, False]
    partition.request(False, 6, 0x033, 0x2222)
    partition.reset()
    cleared = partition.assembly is None and not partition.queue
    for _ in range(40):
        partition.step()
    checks.check("low half leaves the queue without a slot, with one credit", moved)
    checks.check("partition reset clears the queue and assembly register",
                 cleared and partition.tables.read(6, 0x033) == old)
    partition.request(False, 6, 0x033, 0x3333)
    partition.request(False, 6, 0x033, 0x4444)
    for _ in range(40):
        partition.step()
    checks.check("write after the partition reset is whole",
                 partition.tables.read(6, 0x033) == 0x4444 << 64 | 0x3333)


def test_large_credits(checks, word_bits):
    # eight trie writes in a row under keys with an idle slot in every 128 cycles
    top = fresh_top(word_bits)
    instance = 6
    partition = top.partitions[instance]
    keys = idle_every(instance, IDLE_SPACING)
    rng = random.Random(13)
    words = {}
    beats = []
    for index in range(8):
        address = (index & 1) << 8 | 0x40 + index
        words[address] = rng.getrandbits(128)
        beats += trie_write(instance, 4, address, words[address], index)
    _, sent = send(top, beats, keys=keys, limit=8 * IDLE_SPACING + 400)
    quiet = wait_quiet(top, instance, keys)
    checks.check("eight trie writes in a row never hang cfg_in", sent == len(beats) and quiet,
                 "%d of %d beats taken" % (sent, len(beats)))
    checks.check("all eight words written whole",
                 all(partition.tables.read(4, address) == word for address, word in words.items()))
    credits = [cycle for cycle, credit, _ in pulses(partition) if credit]
    checks.check("one credit pulse for every request word",
                 len(credits) == partition.received == 16, "%d pulses" % len(credits))
    checks.check("cfg_credit and cfg_rsp_valid never high two cycles running", pulses_apart(partition))

    taken, _ = send(top, [make_header(True, instance, TARGET_STATUS, 0, 0x70)], keys=keys)
    taken += settle(top, 20, keys=keys)
    checks.check("status read then shows four free credits on every instance",
                 len(taken) == 2 and taken[1] >> 32 == 0x44444444 and (taken[1] >> 16) & 0xFF == 0)


def test_large_stall(checks, word_bits):
    top = fresh_top(word_bits)
    starve = [None] * INSTANCES
    starve[3] = (0x1, 0)
    partition = top.partitions[3]
    words = [0x0F0F << 64 | index for index in range(3)]
    beats = []
    for index, word in enumerate(words):
        beats += trie_write(3, 2, index, word, index)
    _, sent = send(top, beats, keys=starve, limit=300)
    settle(top, 20, keys=starve)
    checks.check("starved instance holds five words: one assembled, four queued",
                 sent == 9 and partition.assembly == 0 and len(partition.queue) == 4
                 and len(top.held) == 1 and top.credits[3] == 0)
    packets = settle(top, STALL_CYCLES + 40, keys=starve)
    status = [beat for beat in packets if (beat >> 56) != SIGNATURE]
    checks.check("own status packet flags instance 3 with no free credit word",
                 len(status) == 1 and (status[0] >> 16) & 0xFF == 0x08
                 and (status[0] >> 44) & 0xF == 0 and (status[0] >> 32) & 0xF == 4)
    quiet = wait_quiet(top, 3)
    checks.check("writes drain in order once slots come",
                 quiet and all(partition.tables.read(2, index) == word for index, word in enumerate(words)))


def test_large_responses(checks, word_bits):
    top = fresh_top(word_bits)
    partition = top.partitions[1]
    word = 0xFEED_0001_0002_0003_0004_0005_0006_0007
    send(top, trie_write(1, 5, 0x107, word, 1) + [make_header(False, 1, TARGET_RANGE, 7, 2), 0xBEEF])
    settle(top, 100)
    start = len(partition.trace)
    send(top, [make_header(True, 1, 5, 0x107, 9)])

    # hold the header for a while, then take every beat
    seen = []
    for cycle in range(120):
        ready = cycle >= 60
        _, _, out = top.step(cfg_out_ready=ready)
        seen.append((out, ready))
    offers = [cycle for cycle, (out, _) in enumerate(seen) if out is not None]
    taken = [cycle for cycle in offers if seen[cycle][1]]
    held = [cycle for cycle in offers if not seen[cycle][1]]
    expected = [response_header(1, 5, 0x107, 9), word & MASK64, word >> 64]
    checks.check("trie read answered by a header and two data beats, low first",
                 [seen[cycle][0] for cycle in taken] == expected)
    checks.check("each data beat offered two cycles after the last is taken",
                 len(taken) == 3 and taken[1] - taken[0] == 2 and taken[2] - taken[1] == 2)
    checks.check("header not taken stays on offer until taken",
                 len(held) > 2 and held == list(range(held[0], 60)) and taken[:1] == [60])
    answer = pulses(partition, start)
    checks.check("partition sends two words two cycles apart, credit with the second",
                 len(answer) == 2 and answer[1][0] - answer[0][0] == 2
                 and [(credit, response) for _, credit, response in answer]
                 == [(False, word & MASK64), (True, word >> 64)], "seen %s" % answer)

    # two reads and a bad header between them
    discards = top.discards
    beats = [make_header(True, 1, 5, 0x107, 3), make_header(True, 1, 5, 0x107, 4) ^ 1,
             make_header(True, 1, TARGET_RANGE, 7, 5)]
    outs = []
    index = 0
    for _ in range(300):
        _, fired, out = top.step(cfg_in=beats[index] if index < len(beats) else None)
        index += fired
        outs.append(out)
    offered = [(cycle, out) for cycle, out in enumerate(outs) if out is not None]
    checks.check("second read answered after the first's last data beat",
                 [out for _, out in offered] == [response_header(1, 5, 0x107, 3), word & MASK64, word >> 64,
                                                 response_header(1, TARGET_RANGE, 7, 5), 0xBEEF]
                 and offered[3][0] - offered[2][0] >= 3)
    checks.check("bad header during a response discarded and counted", top.discards == discards + 1)
    checks.check("partition response pulses stay apart", pulses_apart(partition))

    # a reset between the response's data beats loses the rest
    send(top, [make_header(True, 1, 5, 0x107, 6)])
    before = []
    while len(before) < 2:
        _, _, out = top.step()
        if out is not None:
            before.append(out)
    run_top(top, 5, rst_n=0)
    run_top(top, 3, rst_n=1)
    after = settle(top, 60)
    send(top, [0, make_header(True, 1, 5, 0x107, 8)])
    again = settle(top, 100)
    checks.check("response cut by a reset after its low half is lost",
                 before == [response_header(1, 5, 0x107, 6), word & MASK64] and not after)
    checks.check("read again after the reset answered whole",
                 again == [response_header(1, 5, 0x107, 8), word & MASK64, word >> 64])


STANDARD_TESTS = [test_lookup, test_withdraw, test_header, test_framing, test_responses,
                  test_credits_and_stall, test_ordering, test_latency]
LARGE_TESTS = [test_large_layout, test_large_lookup, test_withdraw, test_header, test_large_framing,
               test_large_pause, test_large_reset, test_large_credits, test_large_stall,
               test_large_responses, test_ordering, test_latency]


def run_tests(checks, tests, prefix, *arguments):
    """Run tests in order; one that raises counts as a failed check."""
    checks.prefix = prefix
    for test in tests:
        try:
            test(checks, *arguments)
        except Exception as error:
            checks.check("%s ran to its end" % test.__name__, False, repr(error))
    checks.prefix = ""


def self_test():
    checks = Checks()
    run_tests(checks, STANDARD_TESTS, "")
    run_tests(checks, LARGE_TESTS, "large: ", LARGE_WORD_BITS)
    print("self-test: %d passed, %d failed" % (checks.passed, checks.failed))
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Ermera-CLS reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="run the model's own checks with both parameter sets")
    parser.add_argument("--large", action="store_true",
                        help="use the large-table derivative's 128-bit level words")
    parser.add_argument("--vectors", metavar="FILE", help="write lookup vectors for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lookup", nargs="*", metavar="KEY",
                        help="look up hex keys in a random table of --seed")
    options = parser.parse_args()
    word_bits = LARGE_WORD_BITS if options.large else WORD_BITS

    if options.self_test:
        return 0 if self_test() else 1
    if options.vectors:
        count = write_vectors(options.vectors, options.seed, word_bits=word_bits)
        print("wrote %d records to %s" % (count, options.vectors))
        return 0
    if options.lookup is not None:
        tables = Tables(word_bits)
        random_tables(random.Random(options.seed), tables)
        for text in options.lookup:
            action, kind = tables.lookup(int(text, 16))
            print("%010x action %06x kind %d" % (int(text, 16), action, kind))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())

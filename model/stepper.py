from dataclasses import dataclass, field

from .compiler import (CLASS_TABLE, CLASSES, FIRST_LIST_BASE, MATCH_ENTRIES, MATCH_TABLE, NODE_TABLE,
                       PAD_CLASS, RECORDS, ROOT_TABLE)
from .words import OFFSET_MASK, report_word


class TableError(Exception):
    pass


class Tables:
    def __init__(self, writes):
        self.class_words = [None] * 32
        self.root = [None] * 256
        self.node = [None] * RECORDS
        self.match = [None] * MATCH_ENTRIES
        held_record = {}
        held_match = {}
        for table, index, data in writes:
            if not 0 <= data <= 0xFFFFFFFF:
                raise TableError(f"table {table} index {index}: data out of range")
            if table == CLASS_TABLE and index < 32:
                self.class_words[index] = data
            elif table == ROOT_TABLE and index < 256:
                self.root[index] = data
            elif table == NODE_TABLE and index < 4 * RECORDS:
                record, word = divmod(index, 4)
                held_record.setdefault(record, {})[word] = data
                if word == 3:
                    held = held_record.pop(record)
                    self.node[record] = sum(held.get(part, 0) << (32 * part) for part in range(4))
            elif table == MATCH_TABLE and index < 2 * MATCH_ENTRIES:
                entry, word = divmod(index, 2)
                held_match.setdefault(entry, {})[word] = data
                if word == 1:
                    held = held_match.pop(entry)
                    self.match[entry] = held.get(0, 0) | (held[1] << 32)
            else:
                raise TableError(f"table {table} has no index {index}")

    def byte_class(self, byte):
        word = self.class_words[byte >> 3]
        if word is None:
            raise TableError(f"class map word {byte >> 3} read before it was written")
        return (word >> (4 * (byte & 7))) & 0xF

    def root_entry(self, pair):
        value = self.root[pair]
        if value is None:
            raise TableError(f"root entry {pair} read before it was written")
        return value & 0x1FF, bool(value >> 9 & 1), value >> 10 & 0x1FF

    def record(self, address):
        if not 0 < address < RECORDS:
            raise TableError(f"record address {address} out of range")
        value = self.node[address]
        if value is None:
            raise TableError(f"node record {address} read before it was written")
        return value

    def match_entry(self, index):
        value = self.match[index]
        if value is None:
            raise TableError(f"match-list entry {index} read before it was written")
        return value & 0x7FFFFFF, bool(value >> 27 & 1), value >> 28 & 0x7FF


@dataclass
class Context:
    state: int = 0
    carry: bool = False
    byte: int = 0
    offset: int = 0


@dataclass
class Counts:
    steps: int = 0
    half_steps: int = 0
    node_steps: int = 0
    chained_passes: int = 0
    bank_reads: list = field(default_factory=lambda: [0, 0])


class Stepper:
    def __init__(self, tables):
        self.tables = tables
        self.contexts = {}
        self.counts = Counts()

    def lookup(self, state, pair):
        if state == 0:
            return self.tables.root_entry(pair)
        address = state
        while True:
            self.counts.bank_reads[address & 1] += 1
            value = self.tables.record(address)
            count = value >> 124 & 0x7
            if count > 4:
                raise TableError(f"record {address} has transition count {count}")
            for index in range(count):
                word = value >> (31 * index) & 0x7FFFFFFF
                key = word & 0xFF
                if key <= pair <= key + (word >> 8 & 0xF):
                    return word >> 12 & 0x1FF, bool(word >> 21 & 1), word >> 22 & 0x1FF
            if not value >> 127:
                return self.tables.root_entry(pair)
            address += 1
            self.counts.chained_passes += 1

    def walk(self, start, flow, offset, slice_index):
        words = []
        index = start
        for _ in range(MATCH_ENTRIES):
            ident, last, link = self.tables.match_entry(index)
            words.append(report_word(flow, ident, offset, slice_index, not last))
            if last:
                return words
            index = link
        raise TableError(f"match list from entry {start} does not end")

    def segment(self, flow, data, slice_index):
        if not data:
            return []
        context = self.contexts.setdefault(flow, Context())
        reports = []
        stream = ([context.byte] if context.carry else []) + list(data)
        start = (context.offset - len(stream) + len(data)) & OFFSET_MASK
        state = context.state
        for index in range(0, len(stream), 2):
            offset = (start + index) & OFFSET_MASK
            first = self.tables.byte_class(stream[index])
            if index + 1 == len(stream):
                target, hit, head = self.step(state, CLASSES * first + PAD_CLASS)
                self.counts.half_steps += 1
                if head:
                    reports += self.walk(FIRST_LIST_BASE + head, flow, offset, slice_index)
                context.carry = True
                context.byte = stream[index]
                break
            second = self.tables.byte_class(stream[index + 1])
            target, hit, head = self.step(state, CLASSES * first + second)

            # the pair after a carry repeats the half step, whose first-byte list was already reported
            if head and not (index == 0 and context.carry):
                reports += self.walk(FIRST_LIST_BASE + head, flow, offset, slice_index)
            if hit:
                reports += self.walk(target, flow, (offset + 1) & OFFSET_MASK, slice_index)
            state = target
        else:
            context.carry = False
            context.byte = 0
        context.state = state
        context.offset = (context.offset + len(data)) & OFFSET_MASK
        return reports

    def step(self, state, pair):
        self.counts.steps += 1
        if state:
            self.counts.node_steps += 1
        return self.lookup(state, pair)

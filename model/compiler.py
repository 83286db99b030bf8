from collections import deque
from dataclasses import dataclass, field

CLASSES = 16
PAD_CLASS = 0
PAIRS = 256
RECORDS = 512
TRANSITIONS_PER_RECORD = 4
RUN_LIMIT = 16
MATCH_ENTRIES = 2048
FIRST_LIST_BASE = 512
CONTINUATION_BASE = 1024
HEADS = 511
PATTERN_ID_LIMIT = 1 << 27

CLASS_TABLE = 0
ROOT_TABLE = 1
NODE_TABLE = 2
MATCH_TABLE = 3


class CompileError(Exception):
    pass


@dataclass(frozen=True)
class Pattern:
    text: bytes
    ident: int


@dataclass
class Compiled:
    patterns: list
    class_of: list
    class_count: int
    root: list
    records: dict
    match: dict
    state_address: dict
    state_records: dict
    heads: dict
    writes: list = field(default_factory=list)

    @property
    def states(self):
        return len(self.state_address)

    @property
    def record_count(self):
        return len(self.records)

    @property
    def chained_records(self):
        return sum(1 for value in self.records.values() if value >> 127)

    def node_sizes(self):
        sizes = {}
        for count in self.state_records.values():
            sizes[count] = sizes.get(count, 0) + 1
        return dict(sorted(sizes.items()))


def byte_classes(patterns):
    signature = [set() for _ in range(256)]
    for index, pattern in enumerate(patterns):
        for position, byte in enumerate(pattern.text):
            signature[byte].add((index, position))

    # unused bytes take class 0, which is also the pad class of the half step
    groups = {}
    order = []
    unused = frozenset()
    if any(not signature[byte] for byte in range(256)):
        groups[unused] = 0
        order.append(unused)
    for byte in range(256):
        key = frozenset(signature[byte])
        if key not in groups:
            groups[key] = len(order)
            order.append(key)
    if len(order) > CLASSES:
        raise CompileError(f"pattern set needs {len(order)} byte classes, the limit is {CLASSES}")
    return [groups[frozenset(signature[byte])] for byte in range(256)], len(order)


def one_byte_automaton(patterns, class_of, class_count):
    children = [{}]
    own = [[]]
    for pattern in patterns:
        node = 0
        for byte in pattern.text:
            symbol = class_of[byte]
            if symbol not in children[node]:
                children[node][symbol] = len(children)
                children.append({})
                own.append([])
            node = children[node][symbol]
        own[node].append(pattern.ident)

    size = len(children)
    fail = [0] * size
    delta = [[0] * class_count for _ in range(size)]
    output = [()] * size
    queue = deque([0])
    while queue:
        node = queue.popleft()
        output[node] = tuple(own[node]) + (output[fail[node]] if node else ())
        for symbol in range(class_count):
            child = children[node].get(symbol)
            if child is None:
                delta[node][symbol] = delta[fail[node]][symbol] if node else 0
            else:
                delta[node][symbol] = child
                fail[child] = delta[fail[node]][symbol] if node else 0
                queue.append(child)
    return delta, output


def pair_entries(state, delta, output, class_count, head_of):
    entries = {}
    for first in range(class_count):
        middle = delta[state][first]
        head = head_of(output[middle])
        for second in range(class_count):
            target = delta[middle][second]
            entries[CLASSES * first + second] = (target, bool(output[target]), head)
    return entries


def runs(entries, root_entries):
    found = []
    for pair in sorted(entries):
        entry = entries[pair]
        if entry == root_entries[pair]:
            continue
        if found:
            key, run, last = found[-1]
            if last == entry and pair == key + run + 1 and run + 1 < RUN_LIMIT:
                found[-1] = (key, run + 1, entry)
                continue
        found.append((pair, 0, entry))
    return found


def place(sizes, alternate=False, spread=False):
    total = sum(sizes)
    if alternate:
        total += len(sizes)
    slack = max(0, RECORDS - 1 - total)
    addresses = []
    address = 1
    for index, size in enumerate(sizes):
        if spread and sizes:
            address = max(address, 1 + sum(sizes[:index]) + index * slack // len(sizes))
        if alternate and address % 2 != (index + 1) % 2:
            address += 1
        addresses.append(address)
        address += size
    if address > RECORDS:
        raise CompileError(f"nodes need records up to {address - 1}, the table ends at {RECORDS - 1}")
    return addresses


def encode_entry(target, hit, head):
    return target | (int(hit) << 9) | (head << 10)


def encode_record(transitions, chain):
    if len(transitions) > TRANSITIONS_PER_RECORD:
        raise CompileError(f"{len(transitions)} transitions in one record")
    value = (int(chain) << 127) | (len(transitions) << 124)
    for index, (key, run, (target, hit, head)) in enumerate(transitions):
        if not (0 <= key < PAIRS and 0 <= run < RUN_LIMIT and key + run < PAIRS
                and 0 <= target < RECORDS and 0 <= head <= HEADS):
            raise CompileError(f"transition {key}+{run} to {target} head {head} does not fit")
        word = key | (run << 8) | (target << 12) | (int(hit) << 21) | (head << 22)
        value |= word << (31 * index)
    return value


def compile_patterns(patterns, alternate=False, spread=False, per_record=TRANSITIONS_PER_RECORD):
    patterns = [pattern if isinstance(pattern, Pattern) else Pattern(bytes(pattern[0]), pattern[1])
                for pattern in patterns]
    if not 1 <= per_record <= TRANSITIONS_PER_RECORD:
        raise CompileError(f"transitions per record must be 1 to {TRANSITIONS_PER_RECORD}")
    for pattern in patterns:
        if not pattern.text:
            raise CompileError("empty pattern")
        if not 0 <= pattern.ident < PATTERN_ID_LIMIT:
            raise CompileError(f"pattern ID {pattern.ident} does not fit in 27 bits")

    class_of, class_count = byte_classes(patterns)
    delta, output = one_byte_automaton(patterns, class_of, class_count)

    # head numbering for first-byte lists
    heads = {}

    def head_of(outputs):
        if not outputs:
            return 0
        if outputs not in heads:
            heads[outputs] = len(heads) + 1
        return heads[outputs]

    # two-byte states in breadth-first order from the root
    order = [0]
    seen = {0}
    entries = {}
    position = 0
    while position < len(order):
        state = order[position]
        position += 1
        entries[state] = pair_entries(state, delta, output, class_count, head_of)
        for target, _, _ in entries[state].values():
            if target not in seen:
                seen.add(target)
                order.append(target)
    if len(heads) > HEADS:
        raise CompileError(f"{len(heads)} first-byte lists, the limit is {HEADS}")

    # node transitions and record placement
    root_entries = entries[0]
    node_runs = {state: runs(entries[state], root_entries) for state in order[1:]}
    sizes = [max(1, -(-len(node_runs[state]) // per_record)) for state in order[1:]]
    addresses = place(sizes, alternate, spread)
    state_address = {0: 0}
    state_records = {}
    for state, address, size in zip(order[1:], addresses, sizes):
        state_address[state] = address
        state_records[state] = size

    def renumber(entry):
        target, hit, head = entry
        return state_address[target], hit, head

    root = [0] * PAIRS
    for pair, entry in root_entries.items():
        root[pair] = encode_entry(*renumber(entry))

    records = {}
    for state in order[1:]:
        transitions = [(key, run, renumber(entry)) for key, run, entry in node_runs[state]]
        address = state_address[state]
        size = state_records[state]
        for index in range(size):
            chunk = transitions[index * per_record:(index + 1) * per_record]
            records[address + index] = encode_record(chunk, index + 1 < size)

    # match lists
    match = {}
    continuation = CONTINUATION_BASE

    def store(start, identifiers):
        nonlocal continuation
        indexes = [start]
        for _ in identifiers[1:]:
            if continuation >= MATCH_ENTRIES:
                raise CompileError("match list continuations do not fit in entries 1024 to 2047")
            indexes.append(continuation)
            continuation += 1
        for index, ident in enumerate(identifiers):
            last = index + 1 == len(identifiers)
            link = 0 if last else indexes[index + 1]
            match[indexes[index]] = ident | (int(last) << 27) | (link << 28)

    for state in order[1:]:
        if output[state]:
            store(state_address[state], output[state])
    for outputs, head in heads.items():
        store(FIRST_LIST_BASE + head, outputs)

    compiled = Compiled(patterns, class_of, class_count, root, records, match,
                        state_address, state_records, {head: outputs for outputs, head in heads.items()})
    compiled.writes = table_writes(compiled)
    return compiled


def table_writes(compiled):
    writes = []
    for word in range(32):
        value = 0
        for offset in range(8):
            value |= compiled.class_of[8 * word + offset] << (4 * offset)
        writes.append((CLASS_TABLE, word, value))
    for pair in range(PAIRS):
        writes.append((ROOT_TABLE, pair, compiled.root[pair]))
    for address in sorted(compiled.records):
        value = compiled.records[address]
        for word in range(4):
            writes.append((NODE_TABLE, 4 * address + word, (value >> (32 * word)) & 0xFFFFFFFF))
    for index in sorted(compiled.match):
        value = compiled.match[index]
        writes.append((MATCH_TABLE, 2 * index, value & 0xFFFFFFFF))
        writes.append((MATCH_TABLE, 2 * index + 1, value >> 32))
    return writes

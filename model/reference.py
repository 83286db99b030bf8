from collections import deque

from .words import OFFSET_MASK, report_word, slice_of


class ByteMatcher:
    def __init__(self, patterns):
        self.goto = [{}]
        self.fail = [0]
        self.output = [[]]
        for text, ident in patterns:
            node = 0
            for byte in text:
                if byte not in self.goto[node]:
                    self.goto[node][byte] = len(self.goto)
                    self.goto.append({})
                    self.fail.append(0)
                    self.output.append([])
                node = self.goto[node][byte]
            self.output[node].append(ident)

        queue = deque(self.goto[0].values())
        while queue:
            node = queue.popleft()
            self.output[node] = self.output[node] + self.output[self.fail[node]]
            for byte, child in self.goto[node].items():
                self.fail[child] = self.next(self.fail[node], byte)
                queue.append(child)

    def next(self, node, byte):
        while True:
            if byte in self.goto[node]:
                return self.goto[node][byte]
            if node == 0:
                return 0
            node = self.fail[node]

    def matches(self, stream):
        node = 0
        for offset, byte in enumerate(stream):
            node = self.next(node, byte)
            if self.output[node]:
                yield offset, self.output[node]


def flow_reports(matcher, flow, stream):
    words = []
    slice_index = slice_of(flow)
    for offset, identifiers in matcher.matches(stream):
        for index, ident in enumerate(identifiers):
            words.append(report_word(flow, ident, offset & OFFSET_MASK, slice_index,
                                     index + 1 < len(identifiers)))
    return words


def naive_matches(patterns, stream):
    found = {}
    order = sorted(range(len(patterns)), key=lambda index: (-len(patterns[index][0]), index))
    for index in order:
        text, ident = patterns[index]
        start = stream.find(text)
        while start >= 0:
            found.setdefault(start + len(text) - 1, []).append(ident)
            start = stream.find(text, start + 1)
    return sorted(found.items())

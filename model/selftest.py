import random
import sys
import time

from .check import MismatchError, run_and_compare
from .compiler import CompileError, Pattern, compile_patterns, runs
from .ingress import Segment, admit, beats_for
from .reference import ByteMatcher, naive_matches
from .stepper import TableError

TRIALS = 3000


def random_patterns(rng):
    alphabet = rng.sample(range(256), rng.choice((1, 2, 3, 4, 6, 9, 12, 15)))
    patterns = []
    for _ in range(rng.randint(1, 24)):
        if patterns and rng.random() < 0.1:
            text = rng.choice(patterns).text
        else:
            text = bytes(rng.choice(alphabet) for _ in range(rng.choice((1, 1, 2, 2, 3, 4, 5, 7, 9))))
        patterns.append(Pattern(text, rng.randrange(1 << 27)))
    return alphabet, patterns


def random_stream(rng, alphabet, patterns, length):
    stream = bytearray()
    while len(stream) < length:
        if rng.random() < 0.3:
            stream += rng.choice(patterns).text
        elif rng.random() < 0.1:
            stream.append(rng.randrange(256))
        else:
            stream.append(rng.choice(alphabet))
    return bytes(stream[:length])


def random_segments(rng, streams):
    pieces = {}
    for flow, stream in streams.items():
        position = 0
        pieces[flow] = []
        while position < len(stream):
            size = rng.randint(1, min(128, rng.choice((3, 16, 40, 128))))
            pieces[flow].append(stream[position:position + size])
            position += size
    segments = []
    while any(pieces.values()):
        flow = rng.choice([flow for flow in pieces if pieces[flow]])
        segments.append(Segment(flow, pieces[flow].pop(0)))
    return segments


def trial(seed):
    rng = random.Random(seed)
    alphabet, patterns = random_patterns(rng)
    options = {
        "alternate": rng.random() < 0.3,
        "spread": rng.random() < 0.3,
        "per_record": rng.choice((1, 2, 3, 4, 4, 4)),
    }
    try:
        compiled = compile_patterns(patterns, **options)
    except CompileError:
        return None

    streams = {rng.randrange(4096): random_stream(rng, alphabet, patterns, rng.randint(1, 300))
               for _ in range(rng.randint(1, 4))}
    segments = random_segments(rng, streams)
    beats = [beat for segment in segments for beat in beats_for(segment.flow, segment.data)]
    if admit(beats) != (segments, 0):
        raise MismatchError(f"seed {seed}: beats do not give back their segments")
    words = run_and_compare(compiled, beats=beats)[2]

    # the byte matcher itself against a plain search
    matcher = ByteMatcher([(pattern.text, pattern.ident) for pattern in patterns])
    for stream in streams.values():
        found = [(offset, list(identifiers)) for offset, identifiers in matcher.matches(stream)]
        if found != naive_matches([(pattern.text, pattern.ident) for pattern in patterns], stream):
            raise MismatchError(f"seed {seed}: byte matcher differs from a plain search")
    return len(words)


def check_runs():
    root = {pair: (0, False, 0) for pair in range(256)}
    entries = {pair: (1, True, 2) for pair in range(256)}
    entries[40] = root[40]
    found = runs(entries, root)
    covered = [pair for key, run, _ in found for pair in range(key, key + run + 1)]
    if covered != [pair for pair in range(256) if pair != 40] or max(run for _, run, _ in found) != 15:
        raise MismatchError("runs do not cover the differing pairs in ranges of at most 16")


def main():
    begin = time.monotonic()
    try:
        check_runs()
    except MismatchError as error:
        print(f"FAIL {error}")
        return 1
    compiled = 0
    reports = 0
    for seed in range(TRIALS):
        try:
            count = trial(seed)
        except (MismatchError, TableError) as error:
            print(f"FAIL seed {seed}: {error}")
            return 1
        if count is not None:
            compiled += 1
            reports += count
    print(f"PASS {compiled} of {TRIALS} pattern sets compiled, {reports} reports matched "
          f"({time.monotonic() - begin:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

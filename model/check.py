from .compiler import Pattern
from .ingress import admit
from .reference import ByteMatcher, flow_reports
from .stepper import Stepper, Tables
from .words import slice_of


class MismatchError(Exception):
    pass


def expected_reports(compiled, segments):
    stepper = Stepper(Tables(compiled.writes))
    words = []
    for segment in segments:
        words += stepper.segment(segment.flow, segment.data, slice_of(segment.flow))
    return words, stepper.counts


def reference_reports(patterns, segments):
    matcher = ByteMatcher([(pattern.text, pattern.ident) if isinstance(pattern, Pattern) else pattern
                           for pattern in patterns])
    streams = {}
    for segment in segments:
        streams[segment.flow] = streams.get(segment.flow, b"") + segment.data
    return {flow: flow_reports(matcher, flow, stream) for flow, stream in streams.items()}


def per_flow(words):
    flows = {}
    for word in words:
        flows.setdefault(word & 0xFFF, []).append(word)
    return flows


def run_and_compare(compiled, beats=None, segments=None):
    errors = 0
    if segments is None:
        segments, errors = admit(beats)
    words, counts = expected_reports(compiled, segments)
    reference = reference_reports(compiled.patterns, segments)
    stepped = per_flow(words)
    for flow in sorted(set(stepped) | set(reference)):
        got = stepped.get(flow, [])
        want = reference.get(flow, [])
        if got != want:
            index = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
            raise MismatchError(f"flow {flow:03X}: two-byte model gives {len(got)} reports, byte matcher "
                                f"{len(want)}, first difference at report {index}")
    return segments, errors, words, counts
